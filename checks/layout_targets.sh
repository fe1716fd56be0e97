#!/usr/bin/env bash
# ------------------------------------------------------------------
# layout_targets.sh
# Start utilization, channel widths and SLVT share
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."
source checks/latest_db.sh

checks_dir=${CHECKS_DIR:-build/checks}
out=$checks_dir/layout
results=$checks_dir/results
mkdir -p "$out" "$results"

# The outline width moves in whole sites, and a site can add a column of
# row pieces beside the SRAMs, so the start figure is held to one point.
UTILIZATION_PCT=52
UTILIZATION_TOLERANCE=1.0
CHANNEL_MAX_UM=12
SLVT_MAX_PCT=28

failed=0
result() {
  echo "$1: $2"
  echo "$2" > "$results/$1.txt"
  [ "${2%% *}" = PASS ] || failed=1
}

# One measurement script on one database; its figures go to the log.
measure() {
  local script=$1 db=$2 log=$3
  [ -f "$db" ] || return 1
  DB=$db timeout 600 openroad -no_init -no_splash -exit -threads 4 "checks/$script" > "$log" 2>&1 || return 1
  ! grep -q '^FIGURE error' "$log"
}
value() { awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"; }
joined() { local text; text=$(printf '%s, ' "$@"); echo "${text%, }"; }

# Start utilization of each partition
lines=()
verdict=PASS
for level in kce_pipe kce_home; do
  db=build/$level/floorplan.odb
  log=$out/utilization_$level.log
  if ! measure utilization.tcl "$db" "$log"; then
    lines+=("$level not measured ($db missing or unread, see $log)")
    verdict=FAIL
    continue
  fi
  pct=$(value "$log" utilization_pct)
  awk -v pct="$pct" -v target=$UTILIZATION_PCT -v tolerance=$UTILIZATION_TOLERANCE \
    'BEGIN { exit !(pct < target - tolerance || pct > target + tolerance) }' && verdict=FAIL
  lines+=("$level $pct%")
done
result utilization "$verdict $(joined "${lines[@]}") of the rows at the floorplan (target ${UTILIZATION_PCT} +- ${UTILIZATION_TOLERANCE}%)"

# Channels between the partitions of the top
db=$(latest_db kce_top)
[ -n "$db" ] || db=build/kce_top/floorplan.odb
log=$out/channels.log
if measure channels.tcl "$db" "$log"; then
  widest=$(value "$log" channel_max_um)
  narrowest=$(value "$log" channel_min_um)
  verdict=PASS
  awk -v widest="$widest" -v narrowest="$narrowest" -v limit=$CHANNEL_MAX_UM \
    'BEGIN { exit !(widest > limit || narrowest < 0) }' && verdict=FAIL
  grep '^channel ' "$log" | sed 's/^/  /'
  result channels "$verdict $(value "$log" channels) channels of $narrowest to $widest um between $(value "$log" partitions) partitions; read $db"
else
  result channels "FAIL channels not measured ($db missing or unread, see $log)"
fi

# SLVT share of each level
lines=()
verdict=PASS
for level in kce_pipe kce_home kce_top; do
  db=$(latest_db "$level")
  log=$out/slvt_$level.log
  if [ -z "$db" ] || ! measure slvt_share.tcl "$db" "$log"; then
    lines+=("$level not measured (${db:-no database}, see $log)")
    verdict=FAIL
    continue
  fi
  pct=$(value "$log" slvt_pct)
  awk -v pct="$pct" -v limit=$SLVT_MAX_PCT 'BEGIN { exit !(pct > limit) }' && verdict=FAIL
  lines+=("$level $pct% of $(value "$log" cells) ($(basename "$db"))")
done
result slvt "$verdict $(joined "${lines[@]}") (limit ${SLVT_MAX_PCT}%)"

exit $failed
