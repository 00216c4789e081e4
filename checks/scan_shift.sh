#!/bin/sh
set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS WORK_DIR" >&2
  exit 2
fi
netlist=$1
chains=$2
work=$3
for file in "$netlist" "$chains"; do
  if [ ! -r "$file" ]; then
    echo "scan: cannot read $file"
    exit 1
  fi
done
mkdir -p "$work" || exit 1

# CELL MODELS
# Cells are written from the kit's Liberty functions and the SRAMs are empty boxes, since
# nothing in shift reads them. The clock gate has no function there, so its model is ours.
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
srams="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist"
script="read_liberty -ignore_miss_func $cell_lib;"
for sram in $srams; do
  script="$script read_liberty -lib $sram_dir/${sram}_typ_1p20V_25C.lib;"
done
script="$script write_verilog -noattr $work/cells.v; write_verilog -noattr -blackboxes $work/srams.v"
if ! yosys -q -p "$script" > "$work/cells.log" 2>&1; then
  tail "$work/cells.log"
  echo "scan: the cell models could not be written"
  exit 1
fi

# CHAIN LENGTHS
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $6 }' "$chains")
count=$(awk '$1 == "chain"' "$chains" | wc -l)
if [ "$count" -ne 8 ]; then
  echo "scan: $chains lists $count chains, not 8"
  exit 1
fi

# BUILD AND RUN
here=$(dirname "$0")
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
    -Mdir "$work/obj" -o scan_shift "$here/scan/scan_shift_tb.sv" "$here/scan/sg13g2_slgcp_1.v" \
    "$work/cells.v" "$work/srams.v" "$netlist" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "scan: the bench did not build, see $work/build.log"
  exit 1
fi
"$work/obj/scan_shift" $lengths > "$work/shift.log" 2>&1
status=$?
grep "^SCAN" "$work/shift.log"
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$work/shift.log"; then
  grep -q "^SCAN" "$work/shift.log" || tail -20 "$work/shift.log"
  echo "scan: shift failed, see $work/shift.log"
  exit 1
fi
