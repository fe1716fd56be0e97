# ------------------------------------------------------------------
# top.mk
# Make rules of the kce_top level
# ------------------------------------------------------------------

TOP_FLOW      := flow/kce_top
TOP_BUILD     := build/kce_top
TOP_PLATFORM  := $(FLOW_HOME)/platforms/asap7
TOP_NLDM      := $(TOP_PLATFORM)/lib/NLDM
TOP_THREADS   ?= 4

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

$(TOP_BUILD)/synth.v: $(TOP_FLOW)/synth.tcl $(TOP_RTL) $(TOP_BUILD)/ports/kce_pipe.sv $(TOP_BUILD)/ports/kce_home.sv $(TOP_LIBS_SS) $(TOP_RVT_SS)
	BUILD_DIR=$(TOP_BUILD) CLOCK_PERIOD=952 PLATFORM_DIR=$(TOP_PLATFORM) \
	CELL_LIB_FILES="$(filter-out %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib,$(TOP_LIBS_SS))" \
	SEQ_LIB_FILE=$(TOP_BUILD)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	RVT_SEQ_LIB_FILE=$(TOP_RVT_SS) \
	PARTITION_STUBS="$(TOP_BUILD)/ports/kce_pipe.sv $(TOP_BUILD)/ports/kce_home.sv" \
	RTL_FILES="$(TOP_RTL)" \
	yosys -c $(TOP_FLOW)/synth.tcl -l $(TOP_BUILD)/synth.log > /dev/null

# ==================================================================
# Partition pins, budgets and stand-ins
# ==================================================================

TOP_STAND_IN  := $(TOP_BUILD)/stand_in

# One run writes the committed pin scripts and budgets, and the
# estimated views that stand in for partitions not yet placed
$(TOP_STAND_IN)/kce_pipe.lef: $(TOP_FLOW)/partitions.tcl $(TOP_BUILD)/ports/kce_pipe.ports $(TOP_BUILD)/ports/kce_home.ports $(wildcard flow/kce_pipe/outline.tcl flow/kce_home/outline.tcl)
	tclsh $(TOP_FLOW)/partitions.tcl $(TOP_BUILD)/ports $(TOP_STAND_IN)

.PHONY: kce_top-pins
kce_top-pins: $(TOP_STAND_IN)/kce_pipe.lef

# ==================================================================
# Partition views
# ==================================================================

# A partition is taken from its latest database once one is placed, and
# from its stand-in until then
TOP_PIPE_ODB  ?= $(lastword $(wildcard build/kce_pipe/placed.odb build/kce_pipe/cts.odb build/kce_pipe/final.odb))
TOP_HOME_ODB  ?= $(lastword $(wildcard build/kce_home/placed.odb build/kce_home/cts.odb build/kce_home/final.odb))
TOP_PIPE_SDC  ?= constraints/kce_pipe.func.sdc
TOP_HOME_SDC  ?= constraints/kce_home.func.sdc

TOP_VIEWS     := $(TOP_BUILD)/views

define top_lef
ifneq ($(2),)
$(TOP_VIEWS)/$(1).lef: $(2) $(TOP_FLOW)/abstract.tcl
	@mkdir -p $(TOP_VIEWS)
	THREADS=$(TOP_THREADS) ODB=$(2) LEVEL=$(1) OUT=$(TOP_VIEWS) CORNER=none \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/abstract.tcl > $(TOP_VIEWS)/$(1).lef.log
else
$(TOP_VIEWS)/$(1).lef: $(TOP_STAND_IN)/kce_pipe.lef
	@mkdir -p $(TOP_VIEWS)
	cp $(TOP_STAND_IN)/$(1).lef $$@
endif
endef

# One session a corner, or every view gets the slow clock-to-output
define top_lib
ifneq ($(2),)
$(TOP_VIEWS)/$(1)_$(4).lib: $(2) $(3) $(TOP_FLOW)/abstract.tcl $(TOP_LIBS_$(4))
	@mkdir -p $(TOP_VIEWS)
	THREADS=$(TOP_THREADS) PLATFORM_DIR=$(TOP_PLATFORM) ODB=$(2) LEVEL=$(1) OUT=$(TOP_VIEWS) SDC_FILE=$(3) CORNER=$(4) \
	  LIB_FILES="$(TOP_LIBS_$(4))" \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/abstract.tcl > $(TOP_VIEWS)/$(1)_$(4).lib.log
else
$(TOP_VIEWS)/$(1)_$(4).lib: $(TOP_STAND_IN)/kce_pipe.lef
	@mkdir -p $(TOP_VIEWS)
	cp $(TOP_STAND_IN)/$(1).lib $$@
endif
endef

$(eval $(call top_lef,kce_pipe,$(TOP_PIPE_ODB)))
$(eval $(call top_lef,kce_home,$(TOP_HOME_ODB)))
$(foreach corner,$(TOP_CORNERS),$(eval $(call top_lib,kce_pipe,$(TOP_PIPE_ODB),$(TOP_PIPE_SDC),$(corner))))
$(foreach corner,$(TOP_CORNERS),$(eval $(call top_lib,kce_home,$(TOP_HOME_ODB),$(TOP_HOME_SDC),$(corner))))

TOP_PARTITION_LEFS   := $(TOP_VIEWS)/kce_pipe.lef $(TOP_VIEWS)/kce_home.lef
TOP_PARTITION_LIB_SS := $(TOP_VIEWS)/kce_pipe_SS.lib $(TOP_VIEWS)/kce_home_SS.lib

.PHONY: kce_top-views
kce_top-views: $(TOP_PARTITION_LEFS) $(foreach corner,SS TT FF,$(TOP_VIEWS)/kce_pipe_$(corner).lib $(TOP_VIEWS)/kce_home_$(corner).lib)

# ==================================================================
# Floorplan and placement
# ==================================================================

TOP_ENV = QT_QPA_PLATFORM=offscreen THREADS=$(TOP_THREADS) BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
  TECH_LEF=$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(foreach vt,L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  PARTITION_LEFS="$(TOP_PARTITION_LEFS)" PARTITION_LIBS="$(TOP_PARTITION_LIB_SS)" \
  LIB_FILES="$(TOP_LIBS_SS)" \
  PLACE_SITE=asap7sc7p5t TAP_CELL=TAPCELL_ASAP7_75t_L \
  NETLIST=$(TOP_BUILD)/synth.v SDC_FILE=constraints/kce_top.func.sdc

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_PARTITION_LEFS) $(TOP_PARTITION_LIB_SS) \
    $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/setup.tcl constraints/kce_top.func.sdc constraints/kce_top.ports.sdc
	$(TOP_ENV) openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/floorplan.tcl \
	  > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -20 $(TOP_BUILD)/floorplan.log; exit 1; }

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/place.tcl
	$(TOP_ENV) openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/place.tcl \
	  > $(TOP_BUILD)/place.log 2>&1 || { tail -20 $(TOP_BUILD)/place.log; exit 1; }

.PHONY: kce_top-synth kce_top-floorplan kce_top-place
kce_top-synth:     $(TOP_BUILD)/synth.v
kce_top-floorplan: $(TOP_BUILD)/floorplan.odb
kce_top-place:     $(TOP_BUILD)/place.odb

# ==================================================================
# Flat timing
# ==================================================================

# Both modes at the slow and fast corners, from each level's own netlist
# and, once extracted, its parasitics
TOP_PIPE_NETLIST ?= $(firstword $(wildcard build/kce_pipe/final.v build/kce_pipe/synth.v))
TOP_HOME_NETLIST ?= $(firstword $(wildcard build/kce_home/final.v build/kce_home/synth.v))
TOP_NETLIST      ?= $(firstword $(wildcard $(TOP_BUILD)/final.v) $(TOP_BUILD)/synth.v)

TOP_FLAT_ENV = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(TOP_PLATFORM) OUT=$(TOP_BUILD)/flat \
  TOP_NETLIST=$(TOP_NETLIST) PIPE_NETLIST=$(TOP_PIPE_NETLIST) HOME_NETLIST=$(TOP_HOME_NETLIST) \
  PARASITICS=build/signoff

.PHONY: kce_top-flat-timing
kce_top-flat-timing: $(TOP_NETLIST) $(TOP_LIBS_SS) $(TOP_LIBS_FF)
	@test -n "$(TOP_PIPE_NETLIST)" -a -n "$(TOP_HOME_NETLIST)" || { echo "flat timing needs the partitions' netlists"; exit 1; }
	@mkdir -p $(TOP_BUILD)/flat
	rm -f $(TOP_BUILD)/flat/*.rpt
	$(TOP_FLAT_ENV) MODE=func  CORNER=SS LIB_FILES="$(TOP_LIBS_SS)" sta -exit -no_init $(TOP_FLOW)/flat_timing.tcl
	$(TOP_FLAT_ENV) MODE=shift CORNER=SS LIB_FILES="$(TOP_LIBS_SS)" sta -exit -no_init $(TOP_FLOW)/flat_timing.tcl
	$(TOP_FLAT_ENV) MODE=func  CORNER=FF LIB_FILES="$(TOP_LIBS_FF)" sta -exit -no_init $(TOP_FLOW)/flat_timing.tcl
	$(TOP_FLAT_ENV) MODE=shift CORNER=FF LIB_FILES="$(TOP_LIBS_FF)" sta -exit -no_init $(TOP_FLOW)/flat_timing.tcl

# ==================================================================
# Budget check
# ==================================================================

# The top placed against the stand-ins, whose Liberty times each pin
# exactly to its budget, so its slack shows whether the top keeps to
# its own shares
.PHONY: kce_top-budget-place
kce_top-budget-place:
	$(MAKE) TOP_BUILD=$(TOP_BUILD)/budget TOP_PIPE_ODB= TOP_HOME_ODB= $(TOP_BUILD)/budget/place.odb
