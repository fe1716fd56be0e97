#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_cases.sh
# Bad inputs that each check must reject
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

export CHECKS_DIR=build/checks/cases
mkdir -p "$CHECKS_DIR"
missed=0

# A case passes when its check fails with the expected line.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$CHECKS_DIR/$name.log
  if env "$@" > "$log" 2>&1; then
    echo "$name: accepted, expected a rejection"
    missed=$((missed + 1))
  elif grep -E -q "$pattern" "$log"; then
    echo "$name: rejected as expected ($(grep -E -m1 "$pattern" "$log"))"
  else
    echo "$name: rejected, but not for its fault, see $log"
    missed=$((missed + 1))
  fi
}

expect_failure scan_shift_chain_cut '^FAIL: chain [0-9]+: no delay' \
  SCAN_CASE=tests/cases/scan_shift_chain_cut.tcl checks/scan_shift.sh kce_pipe
expect_failure scan_shift_gate_tied '^FAIL: clock gate' \
  SCAN_CASE=tests/cases/scan_shift_gate_tied.tcl checks/scan_shift.sh kce_pipe
expect_failure x_after_reset_sweep_unreset 'FAIL [1-9][0-9]* unknown control samples' \
  X_CASE=tests/cases/x_after_reset_sweep_unreset.patch checks/x_after_reset.sh
expect_failure targets_rows_halved 'utilization: FAIL kce_pipe (9[0-9]|1[0-9][0-9])\.' \
  TARGET_CASE=tests/cases/targets_rows_halved.tcl checks/layout_targets.sh
expect_failure targets_channel_widened 'channels: FAIL [0-9]+ channels of [0-9.]+ to (1[2-9]|[2-9][0-9])\.' \
  TARGET_CASE=tests/cases/targets_channel_widened.tcl checks/layout_targets.sh
expect_failure targets_slvt_swapped 'slvt: FAIL kce_pipe ([3-9][0-9])\.' \
  TARGET_CASE=tests/cases/targets_slvt_swapped.tcl checks/layout_targets.sh
expect_failure power_idle_window_busy 'idle_power: FAIL idle 100\.00%' \
  POWER_CASE=tests/cases/power_idle_window_busy.sh checks/power_targets.sh
tests/cases/ir_sum_drop_raised.sh "$CHECKS_DIR/ir_signoff"
expect_failure ir_sum_drop_raised '^FAIL .*top 100\.00 mV' \
  python3 checks/ir_sum.py "$CHECKS_DIR/ir_signoff"

tests/cases/handoff_report_altered.sh "$CHECKS_DIR/handoff_signoff"
expect_failure handoff_report_altered '^handoff: FAIL kce_pipe/kce_pipe.gds differs' \
  HANDOFF_SIGNOFF_DIR="$CHECKS_DIR/handoff_signoff" flow/handoff.sh "$CHECKS_DIR/handoff"

[ "$missed" -eq 0 ] || { echo "checks-cases: $missed cases not rejected for their fault"; exit 1; }
echo "checks-cases: PASS"
