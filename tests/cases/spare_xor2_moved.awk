# Every spare xor2 is moved to the west end of the core, at ( 20160 408240 )
/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && $1 == "-" && $2 ~ /^spare.*_xor2/ {
  sub(/\+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/, "+ PLACED ( 20160 408240 )")
}
{ print }
