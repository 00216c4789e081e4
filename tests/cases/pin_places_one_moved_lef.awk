# The pin hit2_valid is moved one track (0.48 um) east in a copy of the LEF abstract
$1 == "PIN" { pin = $2 }
$1 == "END" && $2 == pin { pin = "" }
pin == "hit2_valid" && $1 == "RECT" {
  indent = $0
  sub(/RECT.*/, "", indent)
  printf "%sRECT  %.3f %s %.3f %s ;\n", indent, $2 + 0.48, $3, $4 + 0.48, $5
  next
}
{ print }
