# Moves the port of hit2_valid one pin pitch (0.96 um) east in a copy of the LEF abstract
$1 == "PIN" { pin = $2 }
pin == "hit2_valid" && $1 == "RECT" {
  printf "        RECT  %.2f %s %.2f %s ;\n", $2 + 0.96, $3, $4 + 0.96, $5
  next
}
{ print }
