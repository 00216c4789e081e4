#!/bin/sh
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 WORK_DIR FILE..." >&2
  exit 2
fi
work=$1
shift
mkdir -p "$work" || exit 2
log=$work/xcheck.log

# The kit's SRAM and cell models run without their timing blocks
poppy sim --top xcheck_tb --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 \
  -DFUNCTIONAL -nospecify "$@" tests/xcheck/xcheck_tb.sv > "$log" 2>&1
status=$?

grep "XCHECK" "$log"
if [ $status -ne 0 ]; then
  grep -q "XCHECK" "$log" || tail -20 "$log"
  echo "xcheck: the simulator exited with $status, see $log"
  exit 1
fi
if ! grep -q "^XCHECK PASS" "$log"; then
  tail -20 "$log"
  echo "xcheck: no pass line, see $log"
  exit 1
fi
