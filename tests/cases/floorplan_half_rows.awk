# Every second row of the DEF is dropped, which doubles the standard-cell density
/^ROW / {
  rows++
  if (rows % 2 == 0) {
    next
  }
}
{ print }
