#!/usr/bin/env bash
# Proves a patched RTL equal to the clean one on host_issue_miter, by k-induction in SymbiYosys.
# usage: scripts/mutant_induction.sh PATCH OUT FILES..
# Exits 0 when proved, 1 when a search from reset finds the outputs apart, 2 on anything else.
set -uo pipefail

patch_file=$(realpath "$1")
out=$(realpath -m "$2")
shift 2
files=("$@")
depth=${PROOF_DEPTH:-1}
search_depth=${PROOF_SEARCH_DEPTH:-8}
budget=${PROOF_BUDGET:-900}
proofs=$(realpath "$(dirname "$0")/../tests/proofs")
export TMPDIR=/tmp

rm -rf "$out"
mkdir -p "$out/mutant"

# Patched copy, every module renamed with a _mutant suffix so both copies elaborate together.
# Package files are read once, from the clean side.
modules=()
mutant_files=()
for file in "${files[@]}"; do
  if grep -qE '^\s*module\s' "$file"; then
    cp --parents "$file" "$out/mutant/"
    mutant_files+=("$out/mutant/$file")
    modules+=($(grep -oE '^\s*module\s+\w+' "$file" | awk '{print $2}'))
  fi
done
patch -s -p1 -d "$out/mutant" < "$patch_file" || exit 2
pattern=$(IFS='|'; echo "${modules[*]}")
sed -i -E "s/\b($pattern)\b/\1_mutant/g" "${mutant_files[@]}"

miter() {
  PROOF_SOURCES="$1 $proofs/icg_stub.sv ${files[*]} ${mutant_files[*]} $proofs/host_issue_miter.sv" \
  PROOF_TOP=host_issue_miter PROOF_OUTPUT="$out/$2.il" \
    yosys -q -l "$out/$2.log" -y "$proofs/gated_flops.py" > /dev/null 2>&1 || {
      tail -5 "$out/$2.log"; echo "no miter"; exit 2; }
}

sby_file() {
  cat <<SBY
[tasks]
$1

[options]
$2
timeout $budget

[engines]
smtbmc yices

[script]
read_rtlil $3.il
prep -top host_issue_miter

[files]
$out/$3.il
SBY
}

status() {
  awk '{print $1}' "$out/$1/status" 2>/dev/null || echo NONE
}

# induction with the invariant, and covers that show the queue fills
miter "" miter
sby_file "prove
cover" "prove: mode prove
prove: depth $depth
cover: mode cover
cover: depth 12" miter > "$out/miter.sby"

start=$(date +%s)
(cd "$out" && timeout $((budget + 60)) sby -f -j 2 miter.sby > sby.log 2>&1)
prove=$(status miter_prove)
cover=$(status miter_cover)
echo "induction depth $depth: prove $prove, cover $cover, $(( $(date +%s) - start )) s"
grep -hE 'summary: +(failed|reached|unreached|counterexample)' "$out"/miter_*/logfile.txt | sed -E 's/^.*summary: +//'
if [ "$prove" = PASS ] && [ "$cover" = PASS ]; then
  exit 0
fi

# no proof: search from reset for outputs that differ
miter "-DOUTPUTS_ONLY" ports
sby_file "search" "mode bmc
depth $search_depth" ports > "$out/ports.sby"

start=$(date +%s)
(cd "$out" && timeout $((budget + 60)) sby -f ports.sby > search.log 2>&1)
search=$(status ports_search)
echo "search from reset, depth $search_depth: $search, $(( $(date +%s) - start )) s"
grep -hE 'summary: +(failed|counterexample)' "$out"/ports_search/logfile.txt | sed -E 's/^.*summary: +//'
if [ "$search" = FAIL ]; then
  exit 1
fi
exit 2
