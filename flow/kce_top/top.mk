# ------------------------------------------------------------------
# top.mk
# Make rules of the kce_top level
# ------------------------------------------------------------------

TOP_FLOW      := flow/kce_top
TOP_BUILD     := build/kce_top
TOP_PLATFORM  := $(FLOW_HOME)/platforms/asap7
TOP_NLDM      := $(TOP_PLATFORM)/lib/NLDM
TOP_THREADS   ?= 14

# ==================================================================
# Libraries
# ==================================================================

# Run-time copies, unpacked, of the kit's Liberty for a list of Vt
# flavours at one corner
top_libs = $(foreach vt,$(1),$(foreach group,AO_$(vt)_$(2)_nldm_211120 INVBUF_$(vt)_$(2)_nldm_220122 \
  OA_$(vt)_$(2)_nldm_211120 SIMPLE_$(vt)_$(2)_nldm_211120 SEQ_$(vt)_$(2)_nldm_220123,$(TOP_BUILD)/lib/asap7sc7p5t_$(group).lib))

TOP_CORNERS   := SS TT FF
$(foreach corner,$(TOP_CORNERS),$(eval TOP_LIBS_$(corner) := $(call top_libs,LVT SLVT,$(corner))))

# The RVT sequential library only declares the clock gate that the RTL names
TOP_RVT_SS    := $(TOP_BUILD)/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(TOP_BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(TOP_NLDM)/$*.lib.gz ]; then zcat $(TOP_NLDM)/$*.lib.gz > $@; else cp $(TOP_NLDM)/$*.lib $@; fi

# ==================================================================
# Stage stamps
# ==================================================================

# As at the partitions, a stage runs again only when the content of its
# inputs, its command or the previous stage's stamp has changed, since
# build/ can be restored with new dates. The stamp holds that hash. The
# command is hashed without its single quotes, which would end the echo
# (the finish stage's GDS_ALLOW_EMPTY pattern).
define top_stage
	@mkdir -p $(TOP_BUILD)
	@hash=$$( { sha256sum $(2); echo '$(subst ',,$(5))'; cat $(3) 2>/dev/null; } | sha256sum | cut -c1-32 ); \
	if [ -f $(TOP_BUILD)/$(1).stamp ] && [ "$$(cat $(TOP_BUILD)/$(1).stamp)" = "$$hash" ] && [ -f $(4) ]; then \
	  echo "kce_top $(1): up to date"; \
	else \
	  rm -f $(TOP_BUILD)/$(1).stamp; \
	  echo "kce_top $(1): running, log in $(TOP_BUILD)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! { $(5); } > $(TOP_BUILD)/$(1).log 2>&1; then tail -25 $(TOP_BUILD)/$(1).log; echo "kce_top $(1): FAILED"; exit 1; fi; \
	  if grep -E -A3 '$(FATAL_LOG)' $(TOP_BUILD)/$(1).log; then echo "kce_top $(1): FAILED on the lines above"; exit 1; fi; \
	  echo "kce_top $(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(TOP_BUILD)/$(1).stamp; \
	fi
endef

TOP_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# ==================================================================
# Synthesis
# ==================================================================

TOP_PKGS := rtl/kce_pkg.sv $(filter-out rtl/kce_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
TOP_RTL  := $(TOP_PKGS) $(sort $(wildcard rtl/kce_top*.sv)) rtl/kce_reset_sync.sv rtl/kce_clock_gate.sv

# Port lists of the partitions, cut from their RTL headers
$(TOP_BUILD)/ports/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	awk '/^module/{p=1} p{print} p&&/^\);/{print "endmodule"; exit}' $< > $@

$(TOP_BUILD)/ports/%.ports: $(TOP_BUILD)/ports/%.sv $(TOP_PKGS)
	yosys -q -p "read_slang $(TOP_PKGS) $< --top $*; tee -q -o $@ portlist $*"

TOP_STUBS := $(TOP_BUILD)/ports/kce_pipe.sv $(TOP_BUILD)/ports/kce_home.sv

.PHONY: kce_top-synth
kce_top-synth: $(TOP_STUBS) $(TOP_LIBS_SS) $(TOP_RVT_SS)
	$(call top_stage,synth,$(TOP_FLOW)/synth.tcl $(TOP_RTL) $(TOP_STUBS),,$(TOP_BUILD)/synth.v,\
	  BUILD_DIR=$(TOP_BUILD) CLOCK_PERIOD=952 PLATFORM_DIR=$(TOP_PLATFORM) \
	  CELL_LIB_FILES="$(filter-out %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib,$(TOP_LIBS_SS))" \
	  SEQ_LIB_FILE=$(TOP_BUILD)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  RVT_SEQ_LIB_FILE=$(TOP_RVT_SS) PARTITION_STUBS="$(TOP_STUBS)" RTL_FILES="$(TOP_RTL)" \
	  yosys -c $(TOP_FLOW)/synth.tcl)

# ==================================================================
# Partition pins, budgets and stand-ins
# ==================================================================

TOP_STAND_IN  := $(TOP_BUILD)/stand_in
TOP_PORTS     := $(TOP_BUILD)/ports/kce_pipe.ports $(TOP_BUILD)/ports/kce_home.ports

# One run writes the committed pin scripts and budgets, and the
# estimated views that stand in for partitions not yet placed
.PHONY: kce_top-pins
kce_top-pins: $(TOP_PORTS)
	$(call top_stage,pins,$(TOP_FLOW)/partitions.tcl $(TOP_PORTS) $(wildcard flow/kce_pipe/outline.tcl flow/kce_home/outline.tcl),,\
	  $(TOP_STAND_IN)/kce_home.lib,tclsh $(TOP_FLOW)/partitions.tcl $(TOP_BUILD)/ports $(TOP_STAND_IN))

# ==================================================================
# Partition views
# ==================================================================

# A partition is taken from its final database once it is routed, else
# from its latest one, else from its stand-in. A final database is timed
# with its extracted parasitics.
top_latest    = $(lastword $(wildcard build/$(1)/placed.odb build/$(1)/cts.odb build/$(1)/final.odb))
TOP_PIPE_ODB  ?= $(call top_latest,kce_pipe)
TOP_HOME_ODB  ?= $(call top_latest,kce_home)
top_spef      = $(if $(filter %/final.odb,$(1)),$(wildcard $(dir $(1))final.spef))
TOP_VIEWS     := $(TOP_BUILD)/views

# One session a corner, or every view gets the slow clock-to-output.
# CORNER none writes the abstract LEF.
top_view_run = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(TOP_PLATFORM) ODB=$(2) SPEF=$(3) LEVEL=$(1) OUT=$(TOP_VIEWS) \
  SDC_FILE=constraints/$(1).func.sdc CORNER=$(4) LIB_FILES="$(TOP_LIBS_$(4))" $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl

define top_views
.PHONY: kce_top-views-$(1)
ifneq ($(2),)
kce_top-views-$(1): kce_top-pins $(TOP_LIBS_SS) $(TOP_LIBS_TT) $(TOP_LIBS_FF)
	$$(call top_stage,views_$(1),$(2) $(3) $(TOP_FLOW)/abstract.tcl constraints/$(1).func.sdc constraints/$(1).budget.sdc,,\
	  $(TOP_VIEWS)/$(1)_FF.lib,mkdir -p $(TOP_VIEWS) $$(foreach corner,none SS TT FF,&& $$(call top_view_run,$(1),$(2),$(3),$$(corner))))
else
kce_top-views-$(1): kce_top-pins
	$$(call top_stage,views_$(1),$(TOP_STAND_IN)/$(1).lef $(TOP_STAND_IN)/$(1).lib,,$(TOP_VIEWS)/$(1)_FF.lib,\
	  mkdir -p $(TOP_VIEWS) && cp $(TOP_STAND_IN)/$(1).lef $(TOP_VIEWS)/$(1).lef $$(foreach corner,SS TT FF,&& cp $(TOP_STAND_IN)/$(1).lib $(TOP_VIEWS)/$(1)_$$(corner).lib))
endif
endef

$(eval $(call top_views,kce_pipe,$(TOP_PIPE_ODB),$(call top_spef,$(TOP_PIPE_ODB))))
$(eval $(call top_views,kce_home,$(TOP_HOME_ODB),$(call top_spef,$(TOP_HOME_ODB))))

.PHONY: kce_top-views
kce_top-views: kce_top-views-kce_pipe kce_top-views-kce_home

# ==================================================================
# Floorplan to final layout
# ==================================================================

TOP_PARTITION_LEFS = $(TOP_VIEWS)/kce_pipe.lef $(TOP_VIEWS)/kce_home.lef
top_partition_libs = $(TOP_VIEWS)/kce_pipe_$(1).lib $(TOP_VIEWS)/kce_home_$(1).lib

TOP_ENV = THREADS=$(TOP_THREADS) BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
  TECH_LEF=$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(foreach vt,L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  PARTITION_LEFS="$(TOP_PARTITION_LEFS)" VIEW_DIR=$(TOP_VIEWS) \
  PARTITION_LIBS_SS="$(call top_partition_libs,SS)" LIB_FILES_SS="$(TOP_LIBS_SS)" \
  PARTITION_LIBS_TT="$(call top_partition_libs,TT)" LIB_FILES_TT="$(TOP_LIBS_TT)" \
  PARTITION_LIBS_FF="$(call top_partition_libs,FF)" LIB_FILES_FF="$(TOP_LIBS_FF)" \
  PLACE_SITE=asap7sc7p5t TAP_CELL=TAPCELL_ASAP7_75t_L \
  NETLIST=$(TOP_BUILD)/synth.v SDC_FILE=constraints/kce_top.func.sdc

TOP_SDC      := constraints/kce_top.func.sdc constraints/kce_top.ports.sdc
TOP_COMMON   := $(TOP_FLOW)/setup.tcl $(TOP_SDC)
TOP_VIEW_STAMPS := $(TOP_BUILD)/views_kce_pipe.stamp $(TOP_BUILD)/views_kce_home.stamp

# A partition's GDS joins the top's once it is routed; until then the
# partition stays a black box of its abstract
TOP_PARTITION_GDS := $(wildcard build/kce_pipe/final.gds build/kce_home/final.gds)

# The layout is streamed by the kit's own KLayout script, with the
# platform's layer map in a run-time copy of its technology file
TOP_STREAM = GDS_ALLOW_EMPTY='fake.*|kce_pipe|kce_home' klayout -zz \
  -rd design_name=kce_top -rd in_def=$(TOP_BUILD)/final.def \
  -rd in_files="$(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds $(TOP_PARTITION_GDS)" \
  -rd seal_file= -rd out_file=$(TOP_BUILD)/final.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py

.PHONY: kce_top-floorplan kce_top-scan kce_top-place kce_top-cts kce_top-groute kce_top-route kce_top-eco kce_top-finish kce_top
kce_top-floorplan: kce_top-synth kce_top-views $(TOP_LIBS_SS)
	$(call top_stage,floorplan,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_COMMON),$(TOP_BUILD)/synth.stamp $(TOP_VIEW_STAMPS),\
	  $(TOP_BUILD)/floorplan.odb,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl)

# The top's own flops become scan flops on the top's chains, and every
# clock gate's test enable joins scan_en.
kce_top-scan: kce_top-floorplan
	$(call top_stage,scan,$(TOP_FLOW)/scan.tcl $(TOP_COMMON),$(TOP_BUILD)/floorplan.stamp,\
	  $(TOP_BUILD)/scan.odb,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl)

kce_top-place: kce_top-scan
	$(call top_stage,place,$(TOP_FLOW)/place.tcl $(TOP_COMMON),$(TOP_BUILD)/scan.stamp,\
	  $(TOP_BUILD)/place.odb,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)

kce_top-cts: kce_top-place $(TOP_LIBS_FF)
	$(call top_stage,cts,$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/far_leaves.tcl $(TOP_FLOW)/clock_spine.tcl $(TOP_FLOW)/figures.tcl $(TOP_COMMON),$(TOP_BUILD)/place.stamp,\
	  $(TOP_BUILD)/cts.odb,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl)

kce_top-groute: kce_top-cts
	$(call top_stage,groute,$(TOP_FLOW)/groute.tcl $(TOP_FLOW)/partition_drivers.tcl $(TOP_FLOW)/port_hold.tcl $(TOP_FLOW)/pin_blockages.tcl $(TOP_FLOW)/figures.tcl flow/scan_hold.tcl flow/groute_slew.tcl $(TOP_COMMON),$(TOP_BUILD)/cts.stamp,\
	  $(TOP_BUILD)/groute.odb,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/groute.tcl)

kce_top-route: kce_top-groute
	$(call top_stage,route,$(TOP_FLOW)/route.tcl $(TOP_FLOW)/pin_blockages.tcl $(TOP_COMMON),$(TOP_BUILD)/groute.stamp,\
	  $(TOP_BUILD)/routed.odb,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl)

# Vt swaps on the extracted routed design, then hold and slew buffers
# routed incrementally, each in a session of its own
kce_top-eco: kce_top-route $(TOP_LIBS_TT)
	$(call top_stage,eco,$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_route.tcl flow/eco_swaps.tcl flow/eco_buffers.tcl $(TOP_COMMON),$(TOP_BUILD)/route.stamp,\
	  $(TOP_BUILD)/eco.odb,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl && $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/eco_route.tcl)

kce_top-finish: kce_top-eco
	$(call top_stage,finish,$(TOP_FLOW)/finish.tcl $(TOP_FLOW)/figures.tcl $(TOP_COMMON) $(TOP_PARTITION_GDS),$(TOP_BUILD)/eco.stamp,\
	  $(TOP_BUILD)/final.gds,$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl && $(TOP_STREAM))

kce_top: kce_top-finish kce_top-flat-timing

# ==================================================================
# Flat timing
# ==================================================================

# Both modes at the slow and fast corners, from each level's own netlist
# and, once extracted, its parasitics. The kit has one set of extraction
# rules, so one SPEF a level serves both corners.
top_final_or  = $(firstword $(wildcard build/$(1)/final.$(2)) $(3))
TOP_PIPE_NETLIST ?= $(call top_final_or,kce_pipe,v,build/kce_pipe/synth.v)
TOP_HOME_NETLIST ?= $(call top_final_or,kce_home,v,build/kce_home/synth.v)
TOP_NETLIST      ?= $(call top_final_or,kce_top,v,$(TOP_BUILD)/synth.v)
TOP_FLAT_SPEFS   := $(wildcard $(TOP_BUILD)/final.spef build/kce_pipe/final.spef build/kce_home/final.spef)

TOP_FLAT_ENV = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(TOP_PLATFORM) OUT=$(TOP_BUILD)/flat \
  TOP_NETLIST=$(TOP_NETLIST) PIPE_NETLIST=$(TOP_PIPE_NETLIST) HOME_NETLIST=$(TOP_HOME_NETLIST) \
  TOP_SPEF=$(TOP_BUILD)/final.spef PIPE_SPEF=build/kce_pipe/final.spef HOME_SPEF=build/kce_home/final.spef

top_flat_run = $(TOP_FLAT_ENV) MODE=$(1) CORNER=$(2) LIB_FILES="$(TOP_LIBS_$(2))" sta -exit -no_init $(TOP_FLOW)/flat_timing.tcl

.PHONY: kce_top-flat-timing
kce_top-flat-timing: $(TOP_LIBS_SS) $(TOP_LIBS_FF)
	@test -f $(TOP_NETLIST) -a -f $(TOP_PIPE_NETLIST) -a -f $(TOP_HOME_NETLIST) || { echo "flat timing needs every level's netlist"; exit 1; }
	$(call top_stage,flat,$(TOP_FLOW)/flat_timing.tcl $(TOP_NETLIST) $(TOP_PIPE_NETLIST) $(TOP_HOME_NETLIST) $(TOP_FLAT_SPEFS) \
	  constraints/kce_top.func.sdc constraints/kce_top.shift.sdc constraints/kce_top.ports.sdc,,$(TOP_BUILD)/flat/flat_shift_FF.rpt,\
	  mkdir -p $(TOP_BUILD)/flat && rm -f $(TOP_BUILD)/flat/*.rpt && \
	  $(call top_flat_run,func,SS) && $(call top_flat_run,shift,SS) && \
	  $(call top_flat_run,func,FF) && $(call top_flat_run,shift,FF))

# ==================================================================
# Budget check
# ==================================================================

# The top placed against the stand-ins, whose Liberty times each pin
# exactly to its budget, so its slack shows whether the top keeps to
# its own shares
.PHONY: kce_top-budget-place
kce_top-budget-place:
	$(MAKE) TOP_BUILD=$(TOP_BUILD)/budget TOP_PIPE_ODB= TOP_HOME_ODB= kce_top-place
