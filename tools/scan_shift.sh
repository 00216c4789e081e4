#!/bin/sh
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 LOG FILE_OR_PLUSARG..." >&2
  exit 2
fi
log=$1
shift

# The kit's cell and SRAM models run without their timing blocks
poppy sim --top scan_shift_tb --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 \
  -DFUNCTIONAL -nospecify "$@" > "$log" 2>&1
