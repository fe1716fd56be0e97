#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation of one level's stitched netlist
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
checks_dir=${CHECKS_DIR:-build/checks}
out=$checks_dir/scan/$level
results=$checks_dir/results
cells=build/checks/cells/cells.v
mkdir -p "$out" "$results"
rm -f "$out"/*.v "$out"/*.svh "$out"/*.log "$out"/*.flops "$out"/*.gates "$out/sim.log"

result() {
  echo "scan_shift $level: $1"
  echo "$1" > "$results/scan_shift_$level.txt"
  [ "${1%% *}" = PASS ]
}

source checks/latest_db.sh

[ -f "$cells" ] || { result "FAIL cell models $cells missing (make checks-cells)"; exit 1; }

# Netlists
# The top is simulated with the netlists of its partitions, so its run
# shifts every chain of the die.
partitions=""
netlists=()
read_dbs=()
if [ "$level" = kce_top ]; then
  partitions="kce_pipe kce_home"
fi
for part in $partitions $level; do
  db=$(latest_db "$part")
  if [ "$part" = "$level" ] && [ -n "${SCAN_DB:-}" ]; then
    db=$SCAN_DB
  fi
  [ -n "$db" ] && [ -f "$db" ] || { result "FAIL no database of $part past its scan stage"; exit 1; }
  read_dbs+=("$db")
  if ! LEVEL=$part OUT=$out DB=$db PARTITIONS="$partitions" \
      timeout 600 openroad -no_init -no_splash -exit -threads 4 checks/scan_netlist.tcl > "$out/$part.netlist.log" 2>&1; then
    result "FAIL netlist of $db not written, see $out/$part.netlist.log"
    exit 1
  fi
  netlists+=("$out/$part.v")
done

# Stubs of every netlist, each module once
awk '/^module /{ skip = ($2 in seen); seen[$2] = 1 } !skip { print } /^endmodule/{ skip = 0 }' "$out"/*.stubs.v > "$out/stubs.v"
netlists+=("$out/stubs.v")
cp "$out/$level.ports.svh" "$out/ports.svh"
cp "$out/$level.gates.svh" "$out/gates.svh"

# Build and shift
if ! iverilog -g2012 -o "$out/sim" -DDUT="$level" -I "$out" -s scan_shift_tb \
    "$cells" "${netlists[@]}" checks/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  result "FAIL simulation build, see $out/build.log"
  exit 1
fi
timeout 3600 vvp -n "$out/sim" > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && { result "FAIL simulation timed out, see $out/sim.log"; exit 1; }

figure() { awk -v name="$1" '$1 == "FIGURE" && $2 == name { $1 = ""; $2 = ""; sub(/^ +/, ""); print }' "$out/sim.log"; }
chains=$(figure chains)
summary="$chains chains of $(figure chain_min) to $(figure chain_max) flops, $(figure scan_flops) scan flops, clock gates open $(figure gates_transparent); read ${read_dbs[*]}"
grep '^FAIL' "$out/sim.log" | head -20
if grep -qx 'SCAN SHIFT PASS' "$out/sim.log" && [ -n "$chains" ]; then
  result "PASS $summary"
elif grep -q 'SCAN SHIFT FAIL' "$out/sim.log"; then
  result "FAIL $summary"
else
  result "FAIL simulation ended without a verdict (exit $status), see $out/sim.log"
fi
