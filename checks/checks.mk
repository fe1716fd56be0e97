# ------------------------------------------------------------------
# checks.mk
# Make rules of the project's own target checks
# ------------------------------------------------------------------

CHECKS_BUILD := build/checks

.PHONY: checks checks-cells checks-scan checks-reset checks-layout checks-power checks-summary checks-cases

# ==================================================================
# Cell models
# ==================================================================

$(CHECKS_BUILD)/cells/cells.v: checks/cell_models.tcl
	@mkdir -p $(@D)
	OUT=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) $(YOSYS) -q -c checks/cell_models.tcl -l $(@D)/cell_models.log > /dev/null

checks-cells: $(CHECKS_BUILD)/cells/cells.v

# ==================================================================
# Checks
# ==================================================================

# Every check runs, and the target fails at the end if one of them failed.
checks-scan: checks-cells
	@status=0; for level in kce_pipe kce_home kce_top; do checks/scan_shift.sh $$level || status=1; done; exit $$status

checks-reset:
	checks/x_after_reset.sh

checks-layout:
	checks/layout_targets.sh

checks-power: checks-cells
	checks/power_targets.sh

checks-summary:
	python3 checks/summary.py $(CHECKS_BUILD)

checks: checks-cells
	@status=0; \
	$(MAKE) --no-print-directory checks-scan || status=1; \
	$(MAKE) --no-print-directory checks-reset || status=1; \
	$(MAKE) --no-print-directory checks-layout || status=1; \
	$(MAKE) --no-print-directory checks-power || status=1; \
	$(MAKE) --no-print-directory checks-summary; \
	exit $$status

# Each bad input in tests/cases must make its check fail.
checks-cases: checks-cells
	checks/run_cases.sh
