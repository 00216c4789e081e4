#!/bin/bash
# Cluster table size against real-time hit rates. For each table size the sources are copied,
# CLUSTER_ENTRIES is set in the top and in the bench, the bench is built in Verilator as sign-off
# builds it, and its realtime case runs once for each stimulus seed. One row is printed for each
# size, seed, rate and cluster window, then the worst of each over the seeds.
#
#   runs/table_rate.sh SOURCE [-s "16 20 24"] [-e "0 1 2 3"] [-w WORK] [-j JOBS]
#
# SOURCE holds rtl/, model/ and tb/. Seed 0 is the bench's own stimulus. WORK, a new folder under
# /tmp unless given, keeps each size's copy, build and logs.

set -euo pipefail

usage() {
  grep -m 1 'runs/table_rate.sh SOURCE' "$0" | sed 's/^#  *//' >&2
  exit 2
}

# ARGUMENTS
[ $# -ge 1 ] || usage
source_dir=$(cd "$1" && pwd)
shift
sizes="16 20 24"
seeds="0 1 2 3"
work=""
jobs=4
while getopts "s:e:w:j:" option; do
  case $option in
    s) sizes=$OPTARG ;;
    e) seeds=$OPTARG ;;
    w) work=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) usage ;;
  esac
done
for part in rtl/argun_evc.sv tb/argun_evc_tb.sv model/evc_model_pkg.sv; do
  [ -f "$source_dir/$part" ] || { echo "table_rate: $source_dir/$part is missing" >&2; exit 2; }
done
if [ -z "$work" ]; then
  work=$(mktemp -d "${TMPDIR:-/tmp}/table_rate.XXXXXX")
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)

# KIT MODELS
pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram_models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
        $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# The kit's cell library is written for event simulators, so the one cell that the RTL
# instantiates, the latch clock gate, gets a behavioural model of its own here.
cat > "$work/clock_gate_cell.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

rtl_order="evc_pkg evc_sync evc_reset_sync evc_clock_gate evc_sram_1p evc_sram_2p evc_async_fifo
           evc_hit_fifo evc_event_fifo evc_tx evc_clock_reset evc_ring evc_cfg_cross evc_merge
           evc_reorder evc_calib evc_energy evc_cluster evc_classify argun_evc"

# BUILD
# Flags as in sign-off's bench build, with the optimisation level of its make step.
build() {
  local size=$1
  local copy=$work/entries_$size
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source_dir/rtl" "$source_dir/model" "$source_dir/tb" "$copy/"
  sed -i -E "s/(parameter int CLUSTER_ENTRIES = )[0-9]+/\1$size/" "$copy/rtl/argun_evc.sv"
  sed -i -E "s/(localparam int CLUSTER_ENTRIES = )[0-9]+;/\1$size;/" "$copy/tb/argun_evc_tb.sv"
  grep -q "parameter int CLUSTER_ENTRIES = $size\b" "$copy/rtl/argun_evc.sv" \
    || { echo "table_rate: CLUSTER_ENTRIES not set in the top" >&2; exit 1; }
  grep -q "localparam int CLUSTER_ENTRIES = $size;" "$copy/tb/argun_evc_tb.sv" \
    || { echo "table_rate: CLUSTER_ENTRIES not set in the bench" >&2; exit 1; }
  local rtl=""
  for name in $rtl_order; do rtl="$rtl $copy/rtl/$name.sv"; done
  # shellcheck disable=SC2086
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$copy/obj" --cc --main --exe \
    --prefix Vbench --top-module argun_evc_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$copy/model" -I"$copy/tb" -I"$copy/rtl" \
    "$work/clock_gate_cell.sv" $models $rtl "$copy/model/evc_model_pkg.sv" "$copy/tb/argun_evc_tb.sv" \
    > "$copy/verilate.log" 2>&1 || { echo "table_rate: Verilator failed, see $copy/verilate.log" >&2; exit 1; }
  make -s -C "$copy/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$copy/make.log" 2>&1 || { echo "table_rate: the C++ build failed, see $copy/make.log" >&2; exit 1; }
}

# RUN
rows=$work/rows.txt
: > "$rows"
for size in $sizes; do
  echo "table_rate: building $size entries in $work/entries_$size" >&2
  build "$size"
  for seed in $seeds; do
    log=$work/entries_$size/realtime_seed$seed.log
    seed_option=""
    [ "$seed" = 0 ] || seed_option="+seed=$seed"
    # shellcheck disable=SC2086
    "$work/entries_$size/obj/bench" +verilator+seed+1 +test=realtime $seed_option +period_ns=8 > "$log" 2>&1 || true
    verdict=FAIL
    grep -q '^BENCH PASS$' "$log" && verdict=PASS
    grep '^REALTIME ' "$log" | sed "s/^REALTIME /seed=$seed verdict=$verdict /" >> "$rows"
    echo "table_rate: $size entries, seed $seed: $verdict" >&2
  done
done

# TABLE
python3 - "$rows" <<'EOF'
import sys

rows = []
for line in open(sys.argv[1]):
    rows.append(dict(item.split("=", 1) for item in line.split()))
if not rows:
    sys.exit("table_rate: no REALTIME line in the logs")

columns = [("entries", "size"), ("seed", "seed"), ("rate", "Mhit/s"), ("tw", "TW"), ("mhits", "offered"),
           ("most_open", "most open"), ("demand", "asked for"), ("evictions", "evictions"),
           ("model_evictions", "model evictions"), ("split", "split records"), ("records", "records"),
           ("mevents", "Mevent/s"), ("taken_mhits", "taken Mhit/s"), ("worst_lag_ns", "worst lag ns"),
           ("verdict", "run")]
print("| " + " | ".join(title for _, title in columns) + " |")
print("|" + "---|" * len(columns))
for row in rows:
    print("| " + " | ".join(row[key] for key, _ in columns) + " |")

# worst over the seeds
print()
print("| size | Mhit/s | TW | seeds | most open | asked for, highest | evictions, total | split records, total | Mevent/s, lowest |")
print("|---|---|---|---|---|---|---|---|---|")
groups = {}
for row in rows:
    groups.setdefault((int(row["entries"]), int(row["rate"]), int(row["tw"])), []).append(row)
for (size, rate, tw), group in sorted(groups.items(), key=lambda item: (item[0][0], -item[0][1], item[0][2])):
    print("| %d | %d | %d | %d | %d | %d | %d | %d | %.2f |" % (
        size, rate, tw, len(group), max(int(r["most_open"]) for r in group), max(int(r["demand"]) for r in group),
        sum(int(r["evictions"]) for r in group), sum(int(r["split"]) for r in group),
        min(float(r["mevents"]) for r in group)))
EOF
echo "table_rate: logs in $work" >&2
