# The pin hit2_valid is moved one track (0.48 um) east in a copy of the DEF
$1 == "UNITS" && $2 == "DISTANCE" { track = 0.48 * $4 }
/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && $1 == "-" { pin = $2 }
pins && pin == "hit2_valid" && match($0, /(PLACED|FIXED) \( -?[0-9]+/) {
  split(substr($0, RSTART, RLENGTH), words, " ")
  $0 = substr($0, 1, RSTART - 1) words[1] " ( " words[3] + track substr($0, RSTART + RLENGTH)
}
{ print }
