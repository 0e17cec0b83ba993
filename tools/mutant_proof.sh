#!/usr/bin/env bash
# Proves a mutant of the RTL equal to the clean RTL from reset, inside a proof view.
# usage: tools/mutant_proof.sh PATCH VIEW RESET OUT FILES..   (SYNTH_LIBS from make)
set -euo pipefail

patch_file=$1
view=$2
reset=$3
out=$(realpath -m "$4")
shift 4
files=("$@")

rm -rf "$out"
mkdir -p "$out/mutant" "$out/in"
libs=()
for lib in $SYNTH_LIBS; do
  libs+=(--lib "$lib")
done

# mutant copy of the sources
cp --parents "${files[@]}" "$out/mutant/"
patch -s -p1 -d "$out/mutant" < "$patch_file"
mutant_files=()
for file in "${files[@]}"; do
  mutant_files+=("$out/mutant/$file")
done

gatesyn ref --top "$view" "${libs[@]}" -o "$out/in/golden.v" "${files[@]}" > "$out/ref.log" 2>&1
gatesyn --top "$view" "${libs[@]}" --threads 4 --same-polarity --stages "$out/in/stages" \
  -o "$out/in/mutant.v" "${mutant_files[@]}" > "$out/synth.log" 2>&1

# Registers are free, since the mutant may hold other values in them than the clean RTL. Data
# registers without a reset may start as anything after the reset.
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$view'"
  echo "verilog_design2_top: '$view'"
  echo "liberty_files: [$(printf "'%s', " $SYNTH_LIBS | sed 's/, $//')]"
  echo "mode: reset"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "reset: {$reset: 0}"
  echo "reset_cycles: 2"
  echo "constants: {scan_en: 0}"
  echo "unset_registers: chosen_after_reset"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: ${PROOF_BUDGET:-900}"
  echo "threads: 2"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > eq.log 2>&1 || status=$?
grep -m1 'Verdict' eq.log || echo "no verdict, exit $status"
exit $status
