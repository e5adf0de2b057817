# Owatonna-VPU build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
BUILD_DIR = $(PROJECT_DIR)/build

# A fixed thread count keeps placement and repair repeatable.
NUM_CORES = 8
# The quad's 50% floorplan was judged at global route on 3 threads, so the
# stages up to global route keep that count and the rest take NUM_CORES.
QUAD_PLACE_CORES = 3
QUAD_CORES = $(NUM_CORES)

export TMPDIR ?= /tmp

.PHONY: help
help:
	@echo "quad:     quad-synth quad-floorplan quad-place quad-cts quad-route quad-final quad-clean"
	@echo "          quad-step STEP=<ORFS target>"
	@echo "checks:   ci-flow (ci-quad-tests check-floorplan-tests ci-quad check-floorplan-quad at global placement)"
	@echo "          early-quad quad-timing [QUAD_TIMING_STAGE=4_cts] signoff-quad"
	@echo "top:      see flow/vpu_top/rules.mk"
	@echo "all:      signoff (every level to GDS, sign-off of both levels, own checks)"
	@echo "hand-off: handoff [HANDOFF_SOURCE=<build folder>] handoff-fails"

# Quad partition
QUAD_WORK ?= $(BUILD_DIR)/vpu_quad
QUAD_RESULTS = $(QUAD_WORK)/results
QUAD_ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/vpu_quad/config.mk \
	WORK_HOME=$(QUAD_WORK) \
	RESULTS_DIR=$(QUAD_RESULTS) \
	LOG_DIR=$(QUAD_WORK)/logs \
	REPORTS_DIR=$(QUAD_WORK)/reports \
	OBJECTS_DIR=$(QUAD_WORK)/objects
QUAD_ORFS = $(QUAD_ORFS_BASE) NUM_CORES=$(QUAD_CORES)
QUAD_ORFS_PLACE = $(QUAD_ORFS_BASE) NUM_CORES=$(QUAD_PLACE_CORES)

.PHONY: quad-synth quad-floorplan quad-place quad-cts quad-route quad-eco quad-final quad-step quad-clean
quad-synth:
	$(QUAD_ORFS_PLACE) synth

quad-floorplan:
	$(QUAD_ORFS_PLACE) floorplan

quad-place:
	$(QUAD_ORFS_PLACE) place

quad-cts:
	$(QUAD_ORFS_PLACE) cts

quad-route:
	$(QUAD_ORFS_PLACE) grt
	$(QUAD_ORFS) route

# ECO on the routed database (flow/common/eco.tcl): slew, load and timing
# repair with the routed wires' parasitics, then routing of what changed. The
# routed database is kept as 5_2_route_pre_eco.odb.
QUAD_ECO_STAMP = $(QUAD_RESULTS)/5_2_route_eco.done
# Setup margin and moves of the ECO's timing repair. The quad of this pass
# took the flow's 0.05 ns and every move: it reached +0.054 ns in its own view
# and -0.277 ns at sign-off (quad_id into a PE's operand register). A margin
# of 0.4 ns with every move split the core_mode net and cost the ring outputs
# 0.45 ns at sign-off; 0.4 ns with sizing and pin swaps only
# (QUAD_ECO_TIMING_MOVES = sizeup,swap) was stopped with 21 violations left in
# its detailed route (runs/quad_route_4.rst).
QUAD_ECO_SETUP_MARGIN ?= 0.05
QUAD_ECO_TIMING_MOVES ?=
# The second round starts from the first round's database (kept as
# 5_2_route_eco1.odb) with its own extraction. Its view reads the
# routed parasitics before the SDC, as sign-off does, and found the ring input
# that sign-off gave -0.065 ns (runs/quad_route_7.rst).
# The second round sizes and swaps pins only: with the router's incremental
# mode started, a rebuffering stopped the top's round on a tree it could not
# build from the global routes (RSZ-0074, runs/top_route_7.rst).
QUAD_ECO_MOVES2 ?= sizeup,swap
# The fourth round sizes and swaps again on the third round's database, with
# its own extraction, to a margin of 0.1 ns, and a fifth round repairs the
# antennas of what it rerouted. The second round's view read +0.003 ns after
# its repair, where the next extraction and sign-off read -0.14 ns
# (runs/make_signoff_9.rst); a round with a fresh extraction changes few
# cells and reroutes few nets.
# A sixth round, with a seventh for its antennas, does the same after it
# makes the weak buffers on the worst paths buf_8 (flow/vpu_quad/eco_upsize.tcl):
# the fourth round's own view read +0.062 ns, and its next extraction and
# sign-off -0.0085 ns on a path through two buf_4 on 150 to 190 fF
# (runs/make_signoff_10.rst).
QUAD_ECO_SETUP_MARGIN4 ?= 0.1
quad-eco: quad-route
	@if [ ! -f $(QUAD_ECO_STAMP) ] || [ $(QUAD_RESULTS)/5_2_route.odb -nt $(QUAD_ECO_STAMP) ]; then \
	  cp $(QUAD_RESULTS)/5_2_route.odb $(QUAD_RESULTS)/5_2_route_pre_eco.odb && \
	  $(MAKE) --no-print-directory quad-eco-round QUAD_ECO_SOURCE=5_2_route_pre_eco QUAD_ECO_LOG=5_2_route_eco \
	    QUAD_ECO_EDIT=$(PROJECT_DIR)/flow/vpu_quad/eco_clock.tcl && \
	  cp $(QUAD_RESULTS)/5_2_route.odb $(QUAD_RESULTS)/5_2_route_eco1.odb && \
	  $(MAKE) --no-print-directory quad-eco-round QUAD_ECO_SOURCE=5_2_route_eco1 QUAD_ECO_LOG=5_2_route_eco2 \
	    QUAD_ECO_TIMING_MOVES="$(QUAD_ECO_MOVES2)" QUAD_ECO_START_INCREMENTAL=1 QUAD_ECO_ANTENNA_ROUNDS=0 && \
	  cp $(QUAD_RESULTS)/5_2_route.odb $(QUAD_RESULTS)/5_2_route_eco2.odb && \
	  $(MAKE) --no-print-directory quad-eco-round QUAD_ECO_SOURCE=5_2_route_eco2 QUAD_ECO_LOG=5_2_route_eco3 \
	    QUAD_ECO_REPAIR=0 && \
	  cp $(QUAD_RESULTS)/5_2_route.odb $(QUAD_RESULTS)/5_2_route_eco3.odb && \
	  $(MAKE) --no-print-directory quad-eco-round QUAD_ECO_SOURCE=5_2_route_eco3 QUAD_ECO_LOG=5_2_route_eco4 \
	    QUAD_ECO_TIMING_MOVES="$(QUAD_ECO_MOVES2)" QUAD_ECO_START_INCREMENTAL=1 QUAD_ECO_ANTENNA_ROUNDS=0 \
	    QUAD_ECO_SETUP_MARGIN=$(QUAD_ECO_SETUP_MARGIN4) && \
	  cp $(QUAD_RESULTS)/5_2_route.odb $(QUAD_RESULTS)/5_2_route_eco4.odb && \
	  $(MAKE) --no-print-directory quad-eco-round QUAD_ECO_SOURCE=5_2_route_eco4 QUAD_ECO_LOG=5_2_route_eco5 \
	    QUAD_ECO_REPAIR=0 && \
	  cp $(QUAD_RESULTS)/5_2_route.odb $(QUAD_RESULTS)/5_2_route_eco5.odb && \
	  $(MAKE) --no-print-directory quad-eco-round QUAD_ECO_SOURCE=5_2_route_eco5 QUAD_ECO_LOG=5_2_route_eco6 \
	    QUAD_ECO_TIMING_MOVES="$(QUAD_ECO_MOVES2)" QUAD_ECO_START_INCREMENTAL=1 QUAD_ECO_ANTENNA_ROUNDS=0 \
	    QUAD_ECO_SETUP_MARGIN=$(QUAD_ECO_SETUP_MARGIN4) QUAD_ECO_EDIT=$(PROJECT_DIR)/flow/vpu_quad/eco_upsize.tcl && \
	  cp $(QUAD_RESULTS)/5_2_route.odb $(QUAD_RESULTS)/5_2_route_eco6.odb && \
	  $(MAKE) --no-print-directory quad-eco-round QUAD_ECO_SOURCE=5_2_route_eco6 QUAD_ECO_LOG=5_2_route_eco7 \
	    QUAD_ECO_REPAIR=0 && \
	  touch $(QUAD_ECO_STAMP); \
	else echo "quad-eco: done already"; fi

# One ECO round from QUAD_ECO_SOURCE into 5_2_route; QUAD_ECO_EDIT is the
# netlist edit of the first round
QUAD_ECO_EDIT ?=
QUAD_ECO_START_INCREMENTAL ?= 0
# The second round takes no antenna round: with the router's incremental mode
# started, its antenna round on the 50% quad put one diode on one net and
# then began its route at 68,257 violations (runs/make_signoff_8.rst). A
# third round, without the incremental mode and without repair, takes the
# antenna rounds, as the top's fourth round does.
QUAD_ECO_ANTENNA_ROUNDS ?= 2
QUAD_ECO_REPAIR ?= 1
.PHONY: quad-eco-round
quad-eco-round:
	$(QUAD_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=$(QUAD_ECO_LOG)_extract \
	  ECO_SOURCE=$(QUAD_ECO_SOURCE)
	$(QUAD_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(QUAD_ECO_LOG) \
	  ECO_SDC=$(PROJECT_DIR)/constraints/vpu_quad.sdc ECO_SOURCE=$(QUAD_ECO_SOURCE) ECO_TARGET=5_2_route \
	  ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_SETUP_MARGIN=$(QUAD_ECO_SETUP_MARGIN) ECO_TIMING_MOVES="$(QUAD_ECO_TIMING_MOVES)" \
	  ECO_EDIT_TCL=$(QUAD_ECO_EDIT) ECO_START_INCREMENTAL=$(QUAD_ECO_START_INCREMENTAL) \
	  ECO_ANTENNA_ROUNDS=$(QUAD_ECO_ANTENNA_ROUNDS) ECO_REPAIR=$(QUAD_ECO_REPAIR)

# The finish step takes the ECO's database (runs/quad_route_4.rst).
quad-final: quad-eco
	$(QUAD_ORFS) finish

quad-step:
	$(QUAD_ORFS) $(STEP)

quad-clean:
	rm -rf $(QUAD_WORK)

# Routed picture (met1 to met4) from the quad's GDS, about 800 pixels high
.PHONY: quad-image
quad-image:
	mkdir -p $(BUILD_DIR)/flow_quad
	QUAD_IMAGE_GDS=$(QUAD_RESULTS)/6_final.gds QUAD_IMAGE=$(BUILD_DIR)/flow_quad/vpu_quad_routed.png \
	  klayout -zz -r $(PROJECT_DIR)/flow/vpu_quad/image.py

# Placement with each PE's register file marked, and the tiles that a global
# route report lists over capacity (runs/quad_recipes.rst)
QUAD_MAP_STAGE ?= 4_cts
QUAD_MAP_REPORT ?= $(QUAD_WORK)/reports/congestion.rpt
QUAD_MAP ?= $(BUILD_DIR)/flow_quad/vpu_quad_register_files.png
.PHONY: quad-rf-map
quad-rf-map:
	mkdir -p $(dir $(QUAD_MAP))
	openroad -python -exit $(PROJECT_DIR)/flow/vpu_quad/rf_map.py $(QUAD_RESULTS)/$(QUAD_MAP_STAGE).odb \
	  $(QUAD_MAP_REPORT) $(QUAD_MAP)

# Abstract views for the top: LEF and one Liberty view per corner, each corner
# in a session of its own
QUAD_ABSTRACT_SOURCE ?= 4_cts

.PHONY: quad-abstract
quad-abstract:
	$(QUAD_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vpu_quad/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
		ABSTRACT_SOURCE=$(QUAD_ABSTRACT_SOURCE) ABSTRACT_CORNER=slow
	$(QUAD_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vpu_quad/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
		ABSTRACT_SOURCE=$(QUAD_ABSTRACT_SOURCE) ABSTRACT_CORNER=fast
	$(QUAD_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vpu_quad/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
		ABSTRACT_SOURCE=$(QUAD_ABSTRACT_SOURCE) ABSTRACT_CORNER=typical

# Checks
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
OPENROAD_CHECK = openroad -exit -no_init -threads 1
KIT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SLOW_LIB = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
CASES = $(PROJECT_DIR)/tests/cases
CHECK_LOGS = $(BUILD_DIR)/checks

.PHONY: ci-flow ci-quad ci-quad-tests check-floorplan-quad check-floorplan-tests early-quad quad-timing

ci-flow: ci-quad-tests check-floorplan-tests
	$(MAKE) --no-print-directory ci-quad
	$(MAKE) --no-print-directory check-floorplan-quad QUAD_FLOORPLAN_STAGE=3_3_place_gp

# The quad through global placement, then its constraints, macros and supplies
ci-quad:
	$(QUAD_ORFS_PLACE) 3_3_place_gp
	CHECK_ODB=$(QUAD_RESULTS)/3_3_place_gp.odb CHECK_LIBS=$(SLOW_LIB) CHECK_GRID_OPTIONS=-floorplanning \
	CHECK_SDC=$(PROJECT_DIR)/constraints/vpu_quad.sdc \
	$(OPENROAD_CHECK) $(PROJECT_DIR)/flow/common/check_flow.tcl

# Each flow check must pass on flow_tiny and fail on its own bad input.
# $(call expect,NAME,EXPECTED CHECK OR pass,ENVIRONMENT,SCRIPT)
define expect
	@mkdir -p $(CHECK_LOGS)
	@$(3) $(OPENROAD_CHECK) $(4) > $(CHECK_LOGS)/$(1).log 2>&1; status=$$?; \
	if [ "$(2)" = pass ]; then \
		if [ $$status -eq 0 ]; then echo "$(1): passes as expected"; \
		else echo "$(1): should pass, see $(CHECK_LOGS)/$(1).log"; exit 1; fi; \
	elif [ $$status -ne 0 ] && grep -q "check $(2): FAIL" $(CHECK_LOGS)/$(1).log; then \
		echo "$(1): $(2) fails as expected"; \
	else \
		echo "$(1): $(2) should fail, see $(CHECK_LOGS)/$(1).log"; exit 1; \
	fi
endef

TINY = CHECK_LIBS=$(SLOW_LIB) CHECK_LEFS="$(KIT_LEFS) $(SRAM_LEF)"
FLOW_CHECK = $(PROJECT_DIR)/flow/common/check_flow.tcl

ci-quad-tests:
	$(call expect,flow_tiny,pass,$(TINY) CHECK_DEF=$(CASES)/flow_tiny.def CHECK_SDC=$(CASES)/flow_tiny.sdc,$(FLOW_CHECK))
	$(call expect,flow_unconstrained,constrained,$(TINY) CHECK_DEF=$(CASES)/flow_tiny.def CHECK_SDC=$(CASES)/flow_unconstrained.sdc,$(FLOW_CHECK))
	$(call expect,flow_empty_match,sdc_matches,$(TINY) CHECK_DEF=$(CASES)/flow_tiny.def CHECK_SDC=$(CASES)/flow_empty_match.sdc,$(FLOW_CHECK))
	$(call expect,flow_bad_macro,macros,$(TINY) CHECK_DEF=$(CASES)/flow_bad_macro.def CHECK_SDC=$(CASES)/flow_tiny.sdc,$(FLOW_CHECK))
	$(call expect,flow_unconnected_supply,supplies,$(TINY) CHECK_DEF=$(CASES)/flow_unconnected_supply.def CHECK_SDC=$(CASES)/flow_tiny.sdc,$(FLOW_CHECK))

# Floorplan and scan targets
FLOORPLAN_CHECK = $(PROJECT_DIR)/scripts/check_floorplan.tcl
QUAD_FLOORPLAN_STAGE ?= 3_place

check-floorplan-quad:
	FLOORPLAN_DB=$(QUAD_RESULTS)/$(QUAD_FLOORPLAN_STAGE).odb \
	FLOORPLAN_RULES=$(PROJECT_DIR)/flow/vpu_quad/floorplan_rules.tcl \
	FLOORPLAN_CONFIG=$(PROJECT_DIR)/flow/vpu_quad/config.mk \
	$(OPENROAD_CHECK) $(FLOORPLAN_CHECK)

TINY_FLOORPLAN = FLOORPLAN_LEFS="$(KIT_LEFS)"

check-floorplan-tests:
	$(call expect,floorplan_tiny,pass,$(TINY_FLOORPLAN) FLOORPLAN_DEF=$(CASES)/flow_tiny.def FLOORPLAN_RULES=$(CASES)/floorplan_tiny_rules.tcl,$(FLOORPLAN_CHECK))
	$(call expect,floorplan_bad_pins,pin_sides,$(TINY_FLOORPLAN) FLOORPLAN_DEF=$(CASES)/floorplan_bad.def FLOORPLAN_RULES=$(CASES)/floorplan_bad_rules.tcl,$(FLOORPLAN_CHECK))
	$(call expect,floorplan_bad_layers,layers,$(TINY_FLOORPLAN) FLOORPLAN_DEF=$(CASES)/floorplan_bad.def FLOORPLAN_RULES=$(CASES)/floorplan_bad_rules.tcl,$(FLOORPLAN_CHECK))
	$(call expect,floorplan_bad_keepout,keepouts,$(TINY_FLOORPLAN) FLOORPLAN_DEF=$(CASES)/floorplan_bad.def FLOORPLAN_RULES=$(CASES)/floorplan_bad_rules.tcl,$(FLOORPLAN_CHECK))
	$(call expect,floorplan_bad_scan,scan,$(TINY_FLOORPLAN) FLOORPLAN_DEF=$(CASES)/floorplan_bad.def FLOORPLAN_RULES=$(CASES)/floorplan_bad_rules.tcl,$(FLOORPLAN_CHECK))

# Placed timing of the quad at ss_100C_1v60 and ff_n40C_1v95
QUAD_TIMING_STAGE ?= 3_place

quad-timing:
	@mkdir -p $(QUAD_WORK)/timing
	REPORT_ODB=$(QUAD_RESULTS)/$(QUAD_TIMING_STAGE).odb \
	REPORT_SDC=$(PROJECT_DIR)/constraints/vpu_quad.sdc \
	REPORT_CLOCK_TREE=$(if $(filter 4_% 5_% 6_%,$(QUAD_TIMING_STAGE)),1,0) \
	REPORT_SLOW_LIBS=$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	REPORT_FAST_LIBS=$(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -threads $(NUM_CORES) $(PROJECT_DIR)/flow/common/report_timing.tcl \
		| tee $(QUAD_WORK)/timing/$(QUAD_TIMING_STAGE).rpt

# Sign-off's early checks on the placed quad
early-quad:
	signoff run signoff/vpu_quad.toml --early $(QUAD_RESULTS)/3_place.odb --out $(BUILD_DIR)/signoff/vpu_quad.early

# Whole sign-off of the finished quad
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
.PHONY: signoff-quad
signoff-quad:
	signoff run signoff/vpu_quad.toml -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/vpu_quad $(SIGNOFF_ARGS)

# Whole sign-off of the finished top, with the quad's final views
.PHONY: signoff-top
signoff-top:
	signoff run signoff/vpu_top.toml -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/vpu_top $(SIGNOFF_ARGS)

# Every level from the committed files to GDS, then sign-off of both levels and
# the project's own checks. Each step runs even when an earlier check fails, and
# the target fails if any of them did.
SIGNOFF_CHECKS = signoff-quad signoff-top flat-timing fourstate scan-quad scan-top scan-pins check-channels check-ir \
	check-antenna-quad check-antenna-top

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory quad-final
	$(MAKE) --no-print-directory quad-abstract QUAD_ABSTRACT_SOURCE=6_final
	$(MAKE) --no-print-directory vpu_top-antenna
	@failed=""; \
	for step in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Top level
-include $(PROJECT_DIR)/flow/vpu_top/rules.mk

# Project checks beside sign-off: four-state, scan shift, flat timing
-include $(PROJECT_DIR)/flow/checks.mk

# Bench runs beside sign-off: the MIMD run at RF_DEPTH = 8, the directed and random claim runs
-include $(PROJECT_DIR)/flow/bench.mk

# Hand-off set for the chip team: views, parasitics, constraints, manifest
-include $(PROJECT_DIR)/flow/handoff.mk

# Continuous integration: the project's test command
.PHONY: ci
ci:
	scripts/ci.sh
