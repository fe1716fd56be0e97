#!/usr/bin/env bash
# ------------------------------------------------------------------
# x_after_reset.sh
# Four-state reset simulation of the kce_top RTL
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

checks_dir=${CHECKS_DIR:-build/checks}
out=$checks_dir/x_after_reset
results=$checks_dir/results
mkdir -p "$out" "$results"
rm -rf "$out/source" "$out/sim" "$out"/*.log

result() {
  echo "x_after_reset kce_top: $1"
  echo "$1" > "$results/x_after_reset.txt"
  [ "${1%% *}" = PASS ]
}

mapfile -t files < <(python3 -c 'import json; [print(f) for f in json.load(open("designs/kce_top.json"))["files"]]')
[ "${#files[@]}" -gt 0 ] || { result "FAIL no RTL files in designs/kce_top.json"; exit 1; }

# A case patch is applied to a copy of the sources
source_dir=.
if [ -n "${X_CASE:-}" ]; then
  source_dir=$out/source
  mkdir -p "$source_dir"
  cp -r rtl "$source_dir/"
  patch -s -p1 -d "$source_dir" < "$X_CASE" || { result "FAIL case patch $X_CASE does not apply"; exit 1; }
fi
sources=()
for file in "${files[@]}" rtl/models/*.sv; do
  [ -f "$source_dir/$file" ] || { result "FAIL missing $file"; exit 1; }
  sources+=("$source_dir/$file")
done

# Icarus only warns on unique case qualities and always_* sensitivity,
# so those lines are left out of the error count.
if ! iverilog -g2012 -o "$out/sim" -s x_after_reset_tb "${sources[@]}" checks/x_after_reset_tb.sv > "$out/build.log" 2>&1; then
  grep -v 'sorry:' "$out/build.log" | head -5
  result "FAIL Icarus does not build the RTL ($(grep -v 'sorry:' "$out/build.log" | grep -c -E 'error|assert') errors, first: $(grep -v 'sorry:' "$out/build.log" | head -1)), see $out/build.log"
  exit 1
fi

timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && { result "FAIL simulation timed out, see $out/sim.log"; exit 1; }

figure() { awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/sim.log"; }
opened="ports open $(figure open_cycle) cycles after reset"
[ "$(figure open_cycle)" = -1 ] && opened="ports not all open"
summary="$(figure unknown_samples) unknown control samples in $(figure checked_cycles) cycles, $opened, $(figure responses) responses and $(figure host_reads) host reads to one request a pipeline"
grep '^FAIL' "$out/sim.log" | head -12
if grep -qx 'X AFTER RESET PASS' "$out/sim.log"; then
  result "PASS $summary"
elif grep -qx 'X AFTER RESET FAIL' "$out/sim.log"; then
  result "FAIL $summary"
else
  result "FAIL simulation ended without a verdict (exit $status), see $out/sim.log"
fi
