#!/bin/sh
set -u
if [ $# -lt 7 ]; then
  echo "usage: $0 WORK_DIR TOP WRAPPER JOB RTL_DIR MUTANT_RTL_DIR FILE..." >&2
  exit 2
fi
work=$1
top=$2
wrapper=$3
job=$4
rtl=$5
mutant=$6
shift 6
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

rm -rf "$work/rtl" "$work/synthesis"
mkdir -p "$work/rtl/in" "$work/synthesis/in" || exit 2
original=""
mutated=""
for file in "$@"; do
  original="$original $rtl/$file"
  mutated="$mutated $mutant/$file"
done

# REFERENCES
# rtl/ compares the mutated netlist with the unmutated RTL, synthesis/ with the mutated RTL it was built from
gatesyn ref --top "$top" --lib "$kit" -o "$work/rtl/in/reference.v" --findings "$work/rtl/in/findings.txt" \
  $original "$wrapper" > "$work/rtl/reference.log" 2>&1 \
  || { tail -20 "$work/rtl/reference.log"; echo "mutant proof: no reference of the unmutated RTL"; exit 1; }
gatesyn ref --top "$top" --lib "$kit" -o "$work/synthesis/in/reference.v" --findings "$work/synthesis/in/findings.txt" \
  $mutated "$wrapper" > "$work/synthesis/reference.log" 2>&1 \
  || { tail -20 "$work/synthesis/reference.log"; echo "mutant proof: no reference of the mutated RTL"; exit 1; }

# NETLIST
# Registers keep their names and polarity, as in the flow's synthesis, so that the checker pairs them.
gatesyn --top "$top" --lib "$kit" --same-polarity --registers keep --period 8000 --threads 2 \
  --stages "$work/synthesis/in/stages" -o "$work/synthesis/in/netlist.v" $mutated "$wrapper" \
  > "$work/synthesis/netlist.log" 2>&1 \
  || { tail -20 "$work/synthesis/netlist.log"; echo "mutant proof: the mutated RTL did not synthesize"; exit 1; }

# JOBS
for proof in rtl synthesis; do
  cp "$kit" "$work/$proof/in/cells.lib"
  cp "$job" "$work/$proof/job.yaml"
done
cp "$work/synthesis/in/netlist.v" "$work/rtl/in/netlist.v"
cp -r "$work/synthesis/in/stages" "$work/rtl/in/stages"
