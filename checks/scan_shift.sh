#!/bin/sh
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 NETLIST CHAINS WORK_DIR MODEL..." >&2
  exit 2
fi
netlist=$1
chains=$2
work=$3
shift 3
if [ -z "${SCAN_SIM:-}" ]; then
  echo "scan: SCAN_SIM names no simulator run"
  exit 1
fi
for file in "$netlist" "$chains" "$@"; do
  if [ ! -r "$file" ]; then
    echo "scan: cannot read $file"
    exit 1
  fi
done
mkdir -p "$work" || exit 1

# CHAIN LENGTHS
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $6 }' "$chains")
count=$(awk '$1 == "chain"' "$chains" | wc -l)
if [ "$count" -ne 8 ]; then
  echo "scan: $chains lists $count chains, not 8"
  exit 1
fi

# SPARE FLIP-FLOPS
# Spare cells are named spareNN_KINDi, and their flip-flops must stay off every chain
spares=$(grep -oE "sg13g2_s?dfrbpq?_[0-9] +spare[0-9]+_[a-z0-9]+" "$netlist" | awk '{ print $2 }' | sort)
spare_count=$(printf '%s' "$spares" | grep -c . || true)
if [ "$spare_count" -gt 0 ]; then
  chained=$(printf '%s\n' "$spares" | grep -xFf - "$chains" | head -3)
  if [ -n "$chained" ]; then
    echo "scan: spare flip-flops in a chain: $chained"
    exit 1
  fi
fi
echo "SCAN spare flip-flops: $spare_count in the netlist, none in a chain"

# BUILD AND RUN
here=$(dirname "$0")
$SCAN_SIM "$work/shift.log" "$@" "$here/scan/scan_shift_tb.sv" "$netlist" $lengths
status=$?
grep "^SCAN" "$work/shift.log"
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$work/shift.log"; then
  grep -q "^SCAN" "$work/shift.log" || tail -20 "$work/shift.log"
  echo "scan: shift failed, see $work/shift.log"
  exit 1
fi
