# ------------------------------------------------------------------
# Makefile
# Build flow of the key-cache engine
# ------------------------------------------------------------------

LEVEL        ?= kce_pipe
PARAMS       ?=
THREADS      ?= 4
OUT          ?= build/$(LEVEL)

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
YOSYS        ?= yosys
OPENROAD     ?= openroad

RTL_SHARED   := rtl/kce_pkg.sv rtl/kce_clock_gate.sv rtl/kce_reset_sync.sv $(wildcard rtl/kce_sram_*.sv)
RTL_FILES    ?= $(RTL_SHARED) $(wildcard rtl/$(LEVEL)*.sv)
OUTLINE      ?= flow/$(LEVEL)/outline.tcl
TOP_PINS     ?= flow/kce_top/pins_$(LEVEL).tcl
FLOW_FILES   := flow/common.tcl flow/$(LEVEL)/settings.tcl $(wildcard $(OUTLINE))
SDC_FILES    := $(wildcard constraints/$(LEVEL).*.sdc)

export LEVEL PARAMS THREADS OUT PLATFORM_DIR RTL_FILES OUTLINE TOP_PINS CHECK_CASE
export FLOW_DIR := flow

OPENROAD_RUN  = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all synth outline floorplan power scan global place cts route eco finish abstract ci-place check-design check-design-cases check-floorplan check-floorplan-cases clean-level

all: place

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# Lines of a stage log that fail the stage: constraints that match nothing,
# unconstrained endpoints and ports without a delay.
FATAL_LOG    := STA-03[0-9][0-9]\].*not found|unconstrained endpoint|missing set_(input|output)_delay|unclocked register

# A stage runs again only when the content of its inputs, its settings or
# the previous stage's stamp has changed, since build/ can be restored with
# new dates. The stamp holds the hash of everything the stage read.
define stage
	@mkdir -p $(OUT)
	@hash=$$( { sha256sum $(2); echo "$(LEVEL) $(PARAMS) $(RTL_FILES)"; cat $(3) 2>/dev/null; } | sha256sum | cut -c1-32 ); \
	if [ -f $(OUT)/$(1).stamp ] && [ "$$(cat $(OUT)/$(1).stamp)" = "$$hash" ] && [ -f $(4) ]; then \
	  echo "$(LEVEL) $(1): up to date"; \
	else \
	  rm -f $(OUT)/$(1).stamp; \
	  echo "$(LEVEL) $(1): running, log in $(OUT)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(5) > $(OUT)/$(1).log 2>&1; then tail -25 $(OUT)/$(1).log; echo "$(LEVEL) $(1): FAILED"; exit 1; fi; \
	  if grep -E -A3 '$(FATAL_LOG)' $(OUT)/$(1).log; then echo "$(LEVEL) $(1): FAILED on the lines above"; exit 1; fi; \
	  echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(OUT)/$(1).stamp; \
	fi
endef

synth:
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl flow/$(LEVEL)/settings.tcl,,$(OUT)/synth.v,$(YOSYS) -c flow/synth.tcl)

# The outline is sized once from synthesis and then committed, so the
# top-level flow can rely on it; this target rewrites it.
outline: synth
	$(OPENROAD_RUN) flow/size_outline.tcl

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl flow/pins_by_side.tcl $(FLOW_FILES) $(SDC_FILES) $(wildcard flow/$(LEVEL)/*.tcl) $(wildcard $(TOP_PINS)),$(OUT)/synth.stamp,$(OUT)/floorplan.odb,$(OPENROAD_RUN) flow/floorplan.tcl)

power: floorplan
	$(call stage,power,flow/power.tcl $(FLOW_FILES),$(OUT)/floorplan.stamp,$(OUT)/power.odb,$(OPENROAD_RUN) flow/power.tcl)

scan: power
	$(call stage,scan,flow/scan.tcl $(FLOW_FILES),$(OUT)/power.stamp,$(OUT)/scan.odb,$(OPENROAD_RUN) flow/scan.tcl)

global: scan
	$(call stage,global,flow/global.tcl $(FLOW_FILES) $(SDC_FILES),$(OUT)/scan.stamp,$(OUT)/global.odb,$(OPENROAD_RUN) flow/global.tcl)

place: global
	$(call stage,place,flow/place.tcl $(FLOW_FILES) $(SDC_FILES),$(OUT)/global.stamp,$(OUT)/placed.odb,$(OPENROAD_RUN) flow/place.tcl)

cts: place
	$(call stage,cts,flow/cts.tcl $(FLOW_FILES) $(SDC_FILES),$(OUT)/place.stamp,$(OUT)/cts.odb,$(OPENROAD_RUN) flow/cts.tcl)

groute: cts
	$(call stage,groute,flow/groute.tcl flow/scan_hold.tcl $(FLOW_FILES) $(SDC_FILES),$(OUT)/cts.stamp,$(OUT)/groute.odb,$(OPENROAD_RUN) flow/groute.tcl)

route: groute
	$(call stage,route,flow/route.tcl $(FLOW_FILES),$(OUT)/groute.stamp,$(OUT)/routed.odb,$(OPENROAD_RUN) flow/route.tcl)

# The layout is streamed by the kit's own KLayout script; the fakeram macros
# have no layout, so their cells (fakeram and fakeregfile) may stay empty.
KLAYOUT      ?= klayout
STREAM        = GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz \
  -rd design_name=$(LEVEL) -rd in_def=$(OUT)/final.def \
  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= -rd out_file=$(OUT)/final.gds -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py

# Timing repair on the extracted routed design: Vt swaps, then hold and
# slew buffers routed again incrementally, each in a session of its own
eco: route
	$(call stage,eco,flow/eco.tcl flow/eco_swaps.tcl flow/eco_apply.tcl flow/eco_route.tcl flow/eco_buffers.tcl $(FLOW_FILES) $(SDC_FILES),$(OUT)/route.stamp,$(OUT)/eco.odb,{ $(OPENROAD_RUN) flow/eco.tcl && $(OPENROAD_RUN) flow/eco_apply.tcl && $(OPENROAD_RUN) flow/eco_route.tcl; })

finish: eco
	$(call stage,finish,flow/finish.tcl $(FLOW_FILES) $(SDC_FILES),$(OUT)/eco.stamp,$(OUT)/final.gds,{ $(OPENROAD_RUN) flow/finish.tcl && $(STREAM); })

# Each timing view is written in a session of its own.
abstract: finish
	$(call stage,abstract,flow/abstract.tcl $(FLOW_FILES) $(SDC_FILES),$(OUT)/finish.stamp,$(OUT)/$(LEVEL)_FF.lib,{ CORNER=none $(OPENROAD_RUN) flow/abstract.tcl && CORNER=SS $(OPENROAD_RUN) flow/abstract.tcl && CORNER=TT $(OPENROAD_RUN) flow/abstract.tcl && CORNER=FF $(OPENROAD_RUN) flow/abstract.tcl; })

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The design check fails on a constraint that matches nothing, an
# unconstrained endpoint or an open supply pin.
check-design:
	@CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) flow/check_design.tcl > $(OUT)/check_design.log 2>&1 || { tail -5 $(OUT)/check_design.log; exit 1; }
	@if grep -E -A3 '$(FATAL_LOG)' $(OUT)/check_design.log; then echo "check_design: FAILED"; exit 1; fi
	@echo "check_design: PASS"

check-design-cases:
	@for case in tests/cases/check_design_*; do \
	  if $(MAKE) --no-print-directory check-design CHECK_CASE=$$case > /dev/null 2>&1; then \
	    echo "$$case: accepted, expected a rejection"; exit 1; \
	  else \
	    echo "$$case: rejected as expected"; \
	  fi; \
	done

# The floorplan check holds a checkpoint to the floorplan and scan targets.
CHECK_DB ?= $(OUT)/placed.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) flow/check_floorplan.tcl

# Each case spoils a copy of the checkpoint, and the check must reject it.
# A case counts only when it adds a failure that the unmodified database
# does not already give.
check-floorplan-cases:
	@base=$(OUT)/check_floorplan_base; \
	CHECK_DB=$(CHECK_DB) CHECK_CASE= $(OPENROAD_RUN) flow/check_floorplan.tcl > $$base.log 2>&1; \
	grep '^FAIL' $$base.log > $$base.fail || true; \
	for case in tests/cases/check_floorplan_*.tcl; do \
	  log=$(OUT)/$$(basename $$case .tcl).log; \
	  if CHECK_DB=$(CHECK_DB) CHECK_CASE=$$case $(OPENROAD_RUN) flow/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: accepted, expected a rejection"; exit 1; \
	  fi; \
	  added=$$(grep '^FAIL' $$log | grep -v -x -F -f $$base.fail | head -1); \
	  if [ -z "$$added" ]; then \
	    echo "$$case: rejected only for the unmodified database's own failures"; exit 1; \
	  fi; \
	  echo "$$case: rejected as expected ($$added)"; \
	done

# The supply check needs legal cells on the rails, so it reads the
# legalized placement; global placement alone leaves cells between rows.
# The floorplan check reads global placement, before the scan enable is
# buffered, since it traces each SE pin straight to scan_en.
ci-place:
	$(MAKE) LEVEL=kce_pipe place
	$(MAKE) LEVEL=kce_pipe check-design CHECK_DB=build/kce_pipe/placed.odb
	$(MAKE) LEVEL=kce_pipe check-floorplan CHECK_DB=build/kce_pipe/global.odb CHECK_LEGAL=0

clean-level:
	rm -rf $(OUT)

# ------------------------------------------------------------------
# Top level, bench, CI and sign-off
# ------------------------------------------------------------------

include flow/kce_top/top.mk
include flow/project.mk
include checks/checks.mk
