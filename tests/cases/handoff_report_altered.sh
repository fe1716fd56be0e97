#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_report_altered.sh
# Sign-off reports with the pipeline's GDS checksum altered
# ------------------------------------------------------------------

# Copies the three levels' sign-off reports to $1 and changes the checksum
# that the pipeline's report holds for its GDS, which the hand-off must
# then refuse to match.
set -euo pipefail
copy=$1
rm -rf "$copy"
for level in kce_top kce_pipe kce_home; do
  mkdir -p "$copy/$level"
  cp "build/signoff/$level/report.json" "$copy/$level/report.json"
done
python3 - "$copy/kce_pipe/report.json" <<'PYTHON'
import json, sys
path = sys.argv[1]
report = json.load(open(path))
report["inputs"]["build/kce_pipe/final.gds"] = "0" * 64
json.dump(report, open(path, "w"))
PYTHON
