# ------------------------------------------------------------------
# project.mk
# Bench, models, continuous integration and sign-off targets
# ------------------------------------------------------------------

LEVELS       := kce_pipe kce_home kce_top
SIGNOFF      ?= signoff

.PHONY: bench model ci ci-function ci-flow ci-early build-levels signoff signoff-levels pictures

# ==================================================================
# Bench and protocol models
# ==================================================================

bench:
	tb/run_bench.sh

# The models run outside CI, since rumur is not on the CI image.
model:
	model/run_models.sh

# ==================================================================
# Continuous integration
# ==================================================================

# Each sign-off run empties its own folder, so every run gets one.
# Line and branch coverage joined at RTL freeze.
ci-function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out build/ci/$$level.function || exit 1; \
	done

ci-flow:
	@status=0; \
	$(MAKE) ci-place || status=1; \
	$(MAKE) LEVEL=kce_pipe check-design-cases CHECK_DB=build/kce_pipe/placed.odb || status=1; \
	$(MAKE) LEVEL=kce_pipe check-floorplan-cases CHECK_DB=build/kce_pipe/global.odb CHECK_LEGAL=0 || status=1; \
	exit $$status

# The pipeline is judged on its placed database, the other levels on
# their synthesized netlists, since CI places only the pipeline.
# The level settings of this make are exported, so another level's make
# starts without them.
OTHER_LEVEL  := env -u RTL_FILES -u OUT -u OUTLINE -u TOP_PINS

ci-early:
	$(OTHER_LEVEL) $(MAKE) LEVEL=kce_home synth
	$(MAKE) kce_top-synth
	$(SIGNOFF) run signoff/kce_pipe.toml --early build/kce_pipe/placed.odb --out build/ci/kce_pipe.early
	$(SIGNOFF) run signoff/kce_home.toml --early build/kce_home/synth.v --out build/ci/kce_home.early
	$(SIGNOFF) run signoff/kce_top.toml --early build/kce_top/synth.v --out build/ci/kce_top.early

# Every part runs, and the target fails at the end if one of them failed.
ci:
	@status=0; \
	$(MAKE) --no-print-directory ci-function || status=1; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	$(MAKE) --no-print-directory ci-early || status=1; \
	exit $$status

# ==================================================================
# Sign-off
# ==================================================================

# Every level from its sources to GDS: the two partitions side by side,
# then the top, which takes their views. Thread counts are pinned, since
# the placer and router repeat exactly only at a fixed count.
PARTITION_THREADS ?= 7

.PHONY: build-kce_pipe build-kce_home build-partitions
build-kce_pipe build-kce_home: build-%:
	$(OTHER_LEVEL) $(MAKE) --no-print-directory LEVEL=$* THREADS=$(PARTITION_THREADS) abstract > build/$*.chain.log 2>&1 \
	  || { tail -30 build/$*.chain.log; exit 1; }
	@cat build/$*.chain.log

build-partitions:
	@mkdir -p build
	$(MAKE) --no-print-directory -j2 build-kce_pipe build-kce_home

# The top builds alone once the partitions are done, so it takes all but
# one of the machine's 15 cores.
build-levels: build-partitions
	$(OTHER_LEVEL) $(MAKE) TOP_THREADS=14 kce_top

# The partitions are signed off first, side by side, since the top's
# levels check reads their runs. A failed level does not stop the others,
# and the target fails at the end if any failed. SIGNOFF_ARGS may add
# --record.
SIGNOFF_ARGS ?=

.PHONY: signoff-kce_pipe signoff-kce_home signoff-kce_top
signoff-kce_pipe signoff-kce_home signoff-kce_top: signoff-%:
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_ARGS) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	  status=$$?; tail -3 build/signoff/$*.log; exit $$status

signoff-levels:
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k signoff-kce_pipe signoff-kce_home || status=1; \
	$(MAKE) --no-print-directory signoff-kce_top || status=1; \
	exit $$status

signoff: build-levels
	@status=0; \
	$(MAKE) signoff-levels || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# ==================================================================
# Hand-off
# ==================================================================

# The views of every level for chip integration, from the final databases
# in build/, checked against the sign-off runs that read them
.PHONY: handoff
handoff:
	flow/handoff.sh build/handoff

# ==================================================================
# Pictures
# ==================================================================

# One labelled picture a level from its final database, for runs/
.PHONY: pictures
pictures:
	@for level in $(LEVELS); do \
	  flow/picture.sh $$level build/$$level/final.odb runs/$$level.png || exit 1; \
	done
	@die=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print $$7 / unit, $$8 / unit; exit }' build/kce_top/final.def); \
	flow/ir_map.sh build/signoff/kce_top/ir/VDD.voltage.csv 0.7 $$die runs/kce_top_ir_vdd.png; \
	flow/congestion_map.sh build/kce_top/groute.odb $$die runs/kce_top_congestion.png
