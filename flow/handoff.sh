#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff.sh
# Views of every level for chip integration, with a manifest
# ------------------------------------------------------------------

# Copies, from the final databases of the build in build/, what chip
# integration receives of kce_pipe, kce_home and kce_top: GDS, abstract LEF,
# Liberty at SS, TT and FF, the final netlist, the extracted parasitics and
# the constraints of each mode; for each partition also the port budgets
# and the pin assignment that the top's flow generated. The partitions'
# LEF and Liberty are the views that the top was built on and signed off
# with (build/kce_top/views); the top's own are written here from its final
# database, one corner a session.
#
# Every file whose content a sign-off run read must match that run: a
# file whose checksum differs from the one in build/signoff/LEVEL/report.json
# fails the hand-off, so what is handed over is what was signed off.
#
# The manifest lists each file with its size, its SHA-256, the database
# it came from (with that database's SHA-256) and the commit.
#
# Usage: flow/handoff.sh [OUT] (default build/handoff)
# HANDOFF_SIGNOFF_DIR names another folder of sign-off reports (bad-input
# case).

set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/handoff}
signoff_dir=${HANDOFF_SIGNOFF_DIR:-build/signoff}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
views=build/kce_top/views

fail() { echo "handoff: FAIL $*"; exit 1; }

commit=$(git rev-parse HEAD 2>/dev/null) || fail "not in a git checkout"
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit (with uncommitted changes)"
fi

rm -rf "$out"
mkdir -p "$out"
manifest=$out/MANIFEST.tsv
printf 'file\tbytes\tsha256\tsource_database\tsource_sha256\tcommit\n' > "$manifest"

# copy LEVEL SOURCE_DB FILE NAME: copies FILE to OUT/LEVEL/NAME and lists it
copy() {
  local level=$1 source_db=$2 file=$3 name=$4
  [ -f "$file" ] || fail "$file is missing"
  mkdir -p "$out/$level"
  cp "$file" "$out/$level/$name" || fail "$file not copied"
  list "$level" "$source_db" "$level/$name"
}

# list LEVEL SOURCE_DB PATH: a manifest line for a file under OUT
list() {
  local level=$1 source_db=$2 path=$3
  local bytes sha source_sha
  bytes=$(stat -c %s "$out/$path")
  sha=$(sha256sum "$out/$path" | cut -d' ' -f1)
  source_sha=$(sha256sum "$source_db" | cut -d' ' -f1)
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$path" "$bytes" "$sha" "$source_db" "$source_sha" "$commit" >> "$manifest"
}

# Files that a sign-off run read must be the ones it read: every hand-off
# file whose origin a level's report lists is compared with it, and each
# report must list at least one.
verify() {
  local level=$1
  local report=$signoff_dir/$level/report.json
  [ -f "$report" ] || fail "no sign-off report of $level ($report)"
  python3 - "$report" "$origins_file" "$out" <<'PYTHON'
import hashlib, json, os, sys
report_path, origins_path, out = sys.argv[1:]
inputs = json.load(open(report_path))["inputs"]
origins = json.load(open(origins_path))
checked = 0
for handed, origin in sorted(origins.items()):
    if origin not in inputs:
        continue
    with open(os.path.join(out, handed), "rb") as handle:
        sha = hashlib.sha256(handle.read()).hexdigest()
    if sha != inputs[origin]:
        print(f"handoff: FAIL {handed} differs from {origin} as {report_path} read it")
        sys.exit(1)
    checked += 1
if checked == 0:
    print(f"handoff: FAIL no hand-off file is among the inputs of {report_path}")
    sys.exit(1)
print(f"handoff: {checked} files match what {report_path} read")
PYTHON
}

# Where each hand-off file came from, for the check against sign-off
origins_file=$out/.origins.json
echo '{}' > "$origins_file"
origin() {
  python3 - "$origins_file" "$1" "$2" <<'PYTHON'
import json, sys
path, handed, origin = sys.argv[1:]
data = json.load(open(path))
data[handed] = origin
json.dump(data, open(path, "w"), indent=1)
PYTHON
}
take() {
  local level=$1 source_db=$2 file=$3 name=$4
  copy "$level" "$source_db" "$file" "$name"
  origin "$level/$name" "$file"
}

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

for level in kce_pipe kce_home; do
  db=build/$level/final.odb
  [ -f "$db" ] || fail "$db is missing"
  take "$level" "$db" "build/$level/final.gds" "$level.gds"
  take "$level" "$db" "$views/$level.lef" "$level.lef"
  for corner in SS TT FF; do
    take "$level" "$db" "$views/${level}_$corner.lib" "${level}_$corner.lib"
  done
  take "$level" "$db" "build/$level/final.v" "$level.v"
  take "$level" "$db" "build/$level/final.spef" "$level.spef"
  for mode in func shift budget; do
    take "$level" "$db" "constraints/$level.$mode.sdc" "$level.$mode.sdc"
  done
  take "$level" "$db" "flow/kce_top/pins_$level.tcl" "${level}_pins.tcl"
done

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

db=build/kce_top/final.odb
[ -f "$db" ] || fail "$db is missing"
take kce_top "$db" build/kce_top/final.gds kce_top.gds
take kce_top "$db" build/kce_top/final.v kce_top.v
take kce_top "$db" build/kce_top/final.spef kce_top.spef
for mode in func shift ports; do
  take kce_top "$db" "constraints/kce_top.$mode.sdc" "kce_top.$mode.sdc"
done

# Top views, one corner a session
libs() {
  local corner=$1 files=""
  for vt in LVT SLVT; do
    for group in AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 OA_${vt}_${corner}_nldm_211120 \
                 SIMPLE_${vt}_${corner}_nldm_211120 SEQ_${vt}_${corner}_nldm_220123; do
      files+="build/kce_top/lib/asap7sc7p5t_$group.lib "
    done
  done
  echo "${files% }"
}
for corner in none SS TT FF; do
  lib_files=""
  partition_libs=""
  if [ "$corner" != none ]; then
    lib_files=$(libs "$corner")
    for file in $lib_files; do [ -f "$file" ] || fail "$file is missing (make kce_top builds it)"; done
    partition_libs="$views/kce_pipe_$corner.lib $views/kce_home_$corner.lib"
  fi
  log=$out/kce_top/view_$corner.log
  mkdir -p "$out/kce_top"
  if ! THREADS=$threads CORNER=$corner OUT=$out/kce_top ODB=$db SPEF=build/kce_top/final.spef PLATFORM_DIR=$platform \
       LIB_FILES="$lib_files" PARTITION_LIBS="$partition_libs" SDC_FILE=constraints/kce_top.func.sdc \
       QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_init -no_splash -exit -threads "$threads" flow/kce_top/handoff_view.tcl \
       > "$log" 2>&1; then
    tail -5 "$log"
    fail "top view $corner not written, see $log"
  fi
  if grep -q '^\[ERROR' "$log"; then fail "errors in $log"; fi
done
list kce_top "$db" kce_top/kce_top.lef
for corner in SS TT FF; do
  [ -s "$out/kce_top/kce_top_$corner.lib" ] || fail "kce_top_$corner.lib not written"
  list kce_top "$db" "kce_top/kce_top_$corner.lib"
done
rm -f "$out"/kce_top/view_*.log

# ------------------------------------------------------------------
# Against sign-off
# ------------------------------------------------------------------

for level in kce_pipe kce_home kce_top; do
  verify "$level" || exit 1
done
rm -f "$origins_file"

# One extraction rule set serves every corner, so each level has one SPEF.
cat > "$out/README.txt" <<EOF
Hand-off views of the key-cache engine, written by flow/handoff.sh
from the build of commit $commit.

Each level's folder holds its GDS, abstract LEF, Liberty at SS, TT and
FF, final netlist, extracted parasitics and the constraints of each
mode; each partition's folder also holds its port budgets (*.budget.sdc)
and the pin assignment that the top gave it (*_pins.tcl).

The kit has one set of extraction rules, so one SPEF a level serves
the SS, TT and FF corners. The SRAM macros have a typical view only,
used at every corner. The constraints source their siblings and the
sign-off helper by their repository paths (constraints/..., and
/opt/signoff/sdc.tcl on the build machine).

MANIFEST.tsv lists every file with its size, SHA-256, the database it
came from and the commit.
EOF
list kce_top build/kce_top/final.odb README.txt
echo "handoff: PASS $(($(wc -l < "$manifest") - 1)) files in $out, commit $commit"
