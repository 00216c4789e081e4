# Swaps the scan data inputs of the flops at two positions of one chain, which takes the
# flops between them out of the chain. Inputs: chains.txt, then the netlist twice.
BEGIN {
  chain = 6
  first = 10
  second = 12
}

FNR == 1 {
  pass++
}

pass == 1 && $1 == "chain" {
  current = $2
  position = 0
  next
}

pass == 1 && $1 !~ /^#/ && current == chain {
  position++
  if (position == first) flop[1] = $1
  if (position == second) flop[2] = $1
  next
}

pass >= 2 && /^ [A-Za-z_]/ {
  instance = $2
  sub(/^\\/, "", instance)
}

pass == 2 && /\.SCD\(/ {
  for (index_ = 1; index_ <= 2; index_++) {
    if (instance == flop[index_]) {
      match($0, /\.SCD\([^)]*\)/)
      pin[index_] = substr($0, RSTART, RLENGTH)
    }
  }
}

pass == 3 {
  if (/\.SCD\(/ && instance == flop[1]) sub(/\.SCD\([^)]*\)/, pin[2])
  else if (/\.SCD\(/ && instance == flop[2]) sub(/\.SCD\([^)]*\)/, pin[1])
  print
}

END {
  if (pin[1] == "" || pin[2] == "") {
    print "scan case: flops " first " and " second " of chain " chain " not found" > "/dev/stderr"
    exit 1
  }
}
