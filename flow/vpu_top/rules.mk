# vpu_top make targets, included by the root Makefile

TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK ?= $(TOP_PROJECT)/build/vpu_top
TOP_RESULTS = $(TOP_WORK)/results
TOP_REPORTS = $(TOP_WORK)/reports
TOP_VIEWS = $(TOP_WORK)/views
TOP_QUAD_VIEWS ?= $(TOP_PROJECT)/build/vpu_quad/results
TOP_CORES ?= 6
TOP_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
TOP_SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TOP_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
# Python with the klayout module
TOP_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
TOP_TIMING_STAGE ?= 3_place
TOP_SLOW_LIBS = $(TOP_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TOP_VIEWS)/$(TOP_SRAM)_TT_1p8V_25C.lib \
  $(TOP_QUAD_VIEWS)/vpu_quad_slow.lib
TOP_FAST_LIBS = $(TOP_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(TOP_VIEWS)/$(TOP_SRAM)_TT_1p8V_25C.lib \
  $(TOP_QUAD_VIEWS)/vpu_quad_fast.lib

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_PROJECT)/flow/vpu_top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_WORK)/logs \
  OBJECTS_DIR=$(TOP_WORK)/objects \
  REPORTS_DIR=$(TOP_WORK)/reports \
  QUAD_VIEWS=$(TOP_QUAD_VIEWS) \
  TOP_VIEWS=$(TOP_VIEWS) \
  NUM_CORES=$(TOP_CORES)

.PHONY: vpu_top-views vpu_top-synth vpu_top-floorplan vpu_top-place vpu_top-cts \
        vpu_top-grt vpu_top-route vpu_top-eco vpu_top-final vpu_top-timing vpu_top-clock vpu_top-image vpu_top-congestion vpu_top-early vpu_top-clean ci-top-early

# Run-time views
# The SRAM and the quad abstract carry no antenna data, so each input gets a gate
# area and the flow repairs the nets into them. The SRAM Liberty loses its
# 0.04 ns slew limit on addr0, addr1 and wmask0, which stops repair_design at
# the slow corner; the SDC sets the limit that the flow works to.
$(TOP_VIEWS)/$(TOP_SRAM).lef: $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< \
	  | sed 's/^VERSION 5.4 ;/VERSION 5.8 ;/' > $@

$(TOP_VIEWS)/$(TOP_SRAM)_TT_1p8V_25C.lib: $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Every quad input but clk has a diode_2 at its pin inside the quad
# (flow/vpu_quad/port_diodes.tcl), whose diffusion area the copy declares.
# The quad's router joins that diode to the pin on the pin's own layer at 165
# of the 180 inputs; at the other 15 only a higher metal joins it (met3 at one
# met2 pin, met4 at 14 met3 pins; the quad's pins table below), so there
# check_antennas credits the diode on the pin's own layer, where it does not
# protect a top wire onto the pin. The GDS antenna check and closure
# (vpu_top-antenna) judge those nets with the quad's own metal. A copy that
# declares only the joined diffusion changes the top's routing from global
# route on; with it the first ECO round stopped on a pin without access point
# (u_line_in.beat_data[50] RESET_B), so the flow keeps this copy.
$(TOP_VIEWS)/vpu_quad.lef: $(TOP_QUAD_VIEWS)/vpu_quad.lef
	mkdir -p $(@D)
	awk '/^ *PIN / { pin = $$2 } { print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;"; \
	  if (pin != "clk") print "      ANTENNADIFFAREA 0.4347 ;" }' $< > $@

# The quad's own metal, gates and diffusion at each pin, for the antenna
# closure; without the quad's GDS (an abstract from before routing) the table
# is empty.
TOP_QUAD_GDS = $(wildcard $(TOP_QUAD_VIEWS)/6_final.gds)
$(TOP_VIEWS)/vpu_quad_pins.tsv: $(TOP_QUAD_VIEWS)/vpu_quad.lef $(TOP_QUAD_GDS)
	mkdir -p $(@D)
	$(if $(TOP_QUAD_GDS),$(TOP_PYTHON) $(TOP_PROJECT)/scripts/antenna_pins.py $(TOP_QUAD_GDS) $< $(TOP_TECH_LEF) $@,\
	  printf 'pin\tdirection\tlayer\tside_um2\tgate_um2\tdiff_um2\n' > $@)

# The SRAM's own metal, gates and diffusion at each pin, for the antenna closure
$(TOP_VIEWS)/$(TOP_SRAM)_pins.tsv: $(TOP_SRAM_DIR)/gds/$(TOP_SRAM).gds $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef
	mkdir -p $(@D)
	$(TOP_PYTHON) $(TOP_PROJECT)/scripts/antenna_pins.py $^ $(TOP_TECH_LEF) $@

vpu_top-views: $(TOP_VIEWS)/$(TOP_SRAM).lef $(TOP_VIEWS)/$(TOP_SRAM)_TT_1p8V_25C.lib $(TOP_VIEWS)/vpu_quad.lef \
  $(TOP_VIEWS)/vpu_quad_pins.tsv $(TOP_VIEWS)/$(TOP_SRAM)_pins.tsv

# Flow stages
vpu_top-synth: vpu_top-views
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

vpu_top-floorplan: vpu_top-synth
	$(TOP_ORFS) floorplan

vpu_top-place: vpu_top-floorplan
	$(TOP_ORFS) place

vpu_top-cts: vpu_top-place
	$(TOP_ORFS) cts

vpu_top-grt: vpu_top-cts
	$(TOP_ORFS) grt

vpu_top-route: vpu_top-grt
	$(TOP_ORFS) route

# ECO on the routed database (flow/common/eco.tcl): slew, load and timing
# repair with the routed wires' parasitics, in place of the stock repair after
# global routing. The routed database is kept as 5_2_route_pre_eco.odb.
TOP_ECO_STAMP = $(TOP_RESULTS)/5_2_route_eco.done
# Slew, load and timing repair in the top's ECO. The first full repair took
# setup from -2.901 to -0.828 ns in the ECO's view and inserted 756 buffers,
# but the reroute of its 5,337 nets started at over 100,000 violations and was
# stopped; the antenna-only ECO stopped on a pin without access point
# (DRT-1231). Both are in runs/top_route_4.rst.
# The ECO times func: in the flow's own mode scan_en is free at the func
# period, and the repair worked on 1,433 SCE endpoints behind the scan_en port
# (runs/top_route_5.rst).
# On the top of runs/top_route_6.rst (T7) the ECO with its repair routed to
# 0 violations. Its antenna rounds stay off at the top: after a round the
# router left two clock trunk nets open (DRT-0206), so the antennas are
# repaired after global routing only (routed.tcl). The ECO's detailed route
# also runs without the trunk's non-default rule: with it, sign-off found the
# three trunk nets that the ECO rerouted open (LVS and routing, runs/top_route_6.rst).
# The second round starts from the first round's database (kept as
# 5_2_route_eco1.odb) with its own extraction: the first round's new buffers
# and rerouted nets had no routed parasitics in its view, and sign-off found
# 99 slew and 4 load misses on them (runs/top_route_7.rst).
# The hold margin covers the typical corner, which the ECO does not load; at
# 0.1 ns the second round put hold buffers on 77 endpoints, and the router
# then stopped on a pin without access point beside them (runs/top_route_7.rst).
TOP_ECO_REPAIR ?= 1
TOP_ECO_HOLD_MARGIN ?= 0.05
# The second round sizes and swaps pins only: with the router's incremental
# mode started, a rebuffering stopped the top's round on a tree it could not
# build from the global routes (RSZ-0074, runs/top_route_7.rst).
TOP_ECO_MOVES2 ?= sizeup,swap
# The third round puts a repeater half-way along each routed net that still
# leaves a load over the slew limit (flow/vpu_top/eco_slew.tcl), with the
# second round's moves, and the same edit runs again on the third round's
# database with its own extraction (round 3b): the third round's new
# repeaters and rerouted nets have no routed parasitics in its own view, and
# after it sign-off read two pins over the slew limit that were under
# 0.68 ns at the round's start (u_quad0/mem1_wmask[0] at 0.85 ns and u_sram_1_0's din0[19] at
# 0.77 ns, runs/make_signoff_5.rst). The fourth round repairs antennas only, with diodes,
# in a session of its own: run in the same session after an ECO route, the
# antenna round's route began at 54,245 violations (runs/top_route_7.rst).
# It takes three diode rounds: on the top of make_signoff_9.rst the first
# left 24 of 142 nets and the second 5, and the fifth round's lift left one
# of those 5 over its ratio (a met4 run into a quad input).
TOP_ECO_ANTENNA_ROUNDS4 ?= 3
# Round 3c sizes and swaps again with its own extraction to a margin of
# 0.3 ns. Round 3b's view read +0.056 ns on u_line_out.lout_data[13] after
# its repair, and the next extraction -0.147 ns on the same path, a run
# from lane 0 across the die whose rerouted nets changed (runs/make_signoff_10.rst).
TOP_ECO_SETUP_MARGIN3C ?= 0.3
# The fifth round, in a session of its own, routes again each net still over
# an antenna ratio with met3 in place of met1 on the legs of its new guides
# and guides of one global-route cell round each pin (ECO_ANTENNA_LIFT in
# flow/common/eco.tcl). After the fourth round two nets were left, each a
# met1 run of 100 to 210 um that reaches its gate on met1 and its driver
# through met2, so that no diode on the net protects it (runs/make_signoff_4.rst).
# The sixth round puts a repeater half-way along each net that the fifth
# round's antenna report still lists and each routed net with a load over
# 0.68 ns at the slow corner (flow/vpu_top/eco_slew.tcl, ECO_SPLIT_ANTENNA_REPORT),
# without repair, and the seventh and eighth repair the antennas of what the
# sixth changed as the fourth and fifth do. After the fifth round on the clean
# run of 20c3274 one net was over its antenna ratio, 667 um of met4 into
# u_quad2/op_data[6], and sign-off read u_sram_1_0's addr0[7] at 0.771 ns,
# a buf_4 driving 450 um of wire and the 23 diodes of the antenna rounds
# (runs/make_signoff_10.rst).
vpu_top-eco: vpu_top-route
	@if [ ! -f $(TOP_ECO_STAMP) ] || [ $(TOP_RESULTS)/5_2_route.odb -nt $(TOP_ECO_STAMP) ]; then \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_pre_eco TOP_ECO_LOG=5_2_route_eco \
	    TOP_ECO_EDIT=$(TOP_PROJECT)/flow/vpu_top/eco_edit.tcl && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco1.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco1 TOP_ECO_LOG=5_2_route_eco2 \
	    TOP_ECO_MOVES="$(TOP_ECO_MOVES2)" TOP_ECO_START_INCREMENTAL=1 && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco2.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco2 TOP_ECO_LOG=5_2_route_eco3 \
	    TOP_ECO_EDIT=$(TOP_PROJECT)/flow/vpu_top/eco_slew.tcl \
	    TOP_ECO_MOVES="$(TOP_ECO_MOVES2)" TOP_ECO_START_INCREMENTAL=1 && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco3.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco3 TOP_ECO_LOG=5_2_route_eco3b \
	    TOP_ECO_EDIT=$(TOP_PROJECT)/flow/vpu_top/eco_slew.tcl \
	    TOP_ECO_MOVES="$(TOP_ECO_MOVES2)" TOP_ECO_START_INCREMENTAL=1 && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco3b.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco3b TOP_ECO_LOG=5_2_route_eco3c \
	    TOP_ECO_MOVES="$(TOP_ECO_MOVES2)" TOP_ECO_START_INCREMENTAL=1 TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN3C) && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco3c.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco3c TOP_ECO_LOG=5_2_route_eco4 \
	    TOP_ECO_REPAIR=0 TOP_ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS4) && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco4.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco4 TOP_ECO_LOG=5_2_route_eco5 \
	    TOP_ECO_REPAIR=0 TOP_ECO_ANTENNA_ROUNDS=0 TOP_ECO_ANTENNA_LIFT=1 TOP_ECO_ANTENNA_LIFT_PIN_STEPS=0 && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco5.odb && \
	  cp $(TOP_REPORTS)/eco_antennas.log $(TOP_REPORTS)/eco5_antennas.log && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco5 TOP_ECO_LOG=5_2_route_eco6 \
	    TOP_ECO_REPAIR=0 TOP_ECO_EDIT=$(TOP_PROJECT)/flow/vpu_top/eco_slew.tcl \
	    TOP_ECO_SPLIT_ANTENNA_REPORT=$(TOP_REPORTS)/eco5_antennas.log && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco6.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco6 TOP_ECO_LOG=5_2_route_eco7 \
	    TOP_ECO_REPAIR=0 TOP_ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS4) && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco7.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco7 TOP_ECO_LOG=5_2_route_eco8 \
	    TOP_ECO_REPAIR=0 TOP_ECO_ANTENNA_ROUNDS=0 TOP_ECO_ANTENNA_LIFT=1 TOP_ECO_ANTENNA_LIFT_PIN_STEPS=0 && \
	  touch $(TOP_ECO_STAMP); \
	else echo "vpu_top-eco: done already"; fi

# One ECO round from TOP_ECO_SOURCE into 5_2_route; the second round starts the
# global router's incremental mode before its timing repair (flow/common/eco.tcl)
TOP_ECO_START_INCREMENTAL ?= 0
TOP_ECO_EDIT ?=
TOP_ECO_ANTENNA_ROUNDS ?= 0
TOP_ECO_ANTENNA_LIFT ?= 0
TOP_ECO_ANTENNA_LIFT_PIN_STEPS ?= 1
TOP_ECO_SETUP_MARGIN ?=
TOP_ECO_SPLIT_ANTENNA_REPORT ?=
TOP_ECO_MACRO_PINS ?=
.PHONY: vpu_top-eco-round
vpu_top-eco-round:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=$(TOP_ECO_LOG)_extract \
	  ECO_SOURCE=$(TOP_ECO_SOURCE)
	VPU_MODE=func $(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(TOP_ECO_LOG) \
	  ECO_SDC=$(TOP_PROJECT)/constraints/vpu_top.sdc ECO_SOURCE=$(TOP_ECO_SOURCE) ECO_TARGET=5_2_route \
	  ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS) ECO_CLEAR_NDR=1 \
	  ECO_ANTENNA_LIFT=$(TOP_ECO_ANTENNA_LIFT) ECO_ANTENNA_LIFT_PIN_STEPS=$(TOP_ECO_ANTENNA_LIFT_PIN_STEPS) \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_TIMING_MOVES="$(TOP_ECO_MOVES)" ECO_START_INCREMENTAL=$(TOP_ECO_START_INCREMENTAL) \
	  ECO_EDIT_TCL=$(TOP_ECO_EDIT) ECO_SPLIT_ANTENNA_REPORT=$(TOP_ECO_SPLIT_ANTENNA_REPORT) \
	  ECO_MACRO_PINS=$(TOP_ECO_MACRO_PINS)

# The final GDS merges the quad's own GDS, so the quad must be finished first.
# The finish step takes the ECO's database.
vpu_top-final: vpu_top-eco
	@test -f $(TOP_QUAD_VIEWS)/6_final.gds || { echo "vpu_top-final: no quad GDS in $(TOP_QUAD_VIEWS)"; exit 1; }
	$(TOP_ORFS) finish

# Antenna closure on the GDS. check_antennas judges a net that crosses a
# macro's edge without the macro's own metal and gates (a LEF shows neither),
# and counts a driver on every layer where the GDS check counts it only from
# the metal that joins it. So the finished GDS is checked as one (make
# check-antenna-top, scripts/antenna_gds.py). Where a failing conductor's
# top-level net has a macro pin that brings metal of its own, ECO round 9
# puts a buffer beside that pin (eco_macro_pins.tcl), which leaves the top's
# wire a short stub there; a failing gate on a net without one gets a diode
# beside its cell. Round 9 takes the timing moves of round 3b; rounds 10 and
# 11 repair the antennas of what it changed, as rounds 4 and 5 do; then the
# finish steps run again. A second pass does the same on what the first left.
# The closure takes every conductor over 90% of its limit: on the top of
# 1833ec9 the check read 1 to 2% under the ratios that an independent
# measurement of the same GDS gave for the same 11 nets (runs/antenna_gds.rst).
# The closure runs on every call: on a GDS with nothing over 90% it changes
# nothing.
.PHONY: vpu_top-antenna vpu_top-antenna-pass
vpu_top-antenna: vpu_top-final
	$(MAKE) --no-print-directory vpu_top-antenna-pass TOP_ANTENNA_PASS=1
	$(MAKE) --no-print-directory vpu_top-antenna-pass TOP_ANTENNA_PASS=2

TOP_ANTENNA_PASS ?= 1
vpu_top-antenna-pass:
	$(MAKE) --no-print-directory check-antenna-top ANTENNA_TOP_RUN=closure$(TOP_ANTENNA_PASS) ANTENNA_LIST_ABOVE=0.9 || true
	@run=$(ANTENNA_WORK)/closure$(TOP_ANTENNA_PASS); p=p$(TOP_ANTENNA_PASS); status=$$(cat $$run.status); \
	if [ "$$status" -le 1 ] && [ ! -s $${run}_macro_pins.tsv ] && [ "$$(wc -l < $${run}.tsv)" = 1 ]; then \
	  echo "vpu_top-antenna: pass $(TOP_ANTENNA_PASS): no conductor over 90% of its limit, nothing to close"; \
	elif [ "$$status" -le 1 ] && [ -s $${run}_macro_pins.tsv ]; then \
	  cp $${run}_named.tsv $(TOP_REPORTS)/antenna_gds_$$p.tsv && \
	  cp $${run}_macro_pins.tsv $(TOP_REPORTS)/antenna_pins_$$p.tsv && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_$${p}_start.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_$${p}_start TOP_ECO_LOG=5_2_route_eco9_$$p \
	    TOP_ECO_EDIT=$(TOP_PROJECT)/flow/vpu_top/eco_macro_pins.tcl TOP_ECO_MACRO_PINS=$(TOP_REPORTS)/antenna_pins_$$p.tsv \
	    TOP_ECO_MOVES="$(TOP_ECO_MOVES2)" TOP_ECO_START_INCREMENTAL=1 && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco9_$$p.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco9_$$p TOP_ECO_LOG=5_2_route_eco10_$$p \
	    TOP_ECO_REPAIR=0 TOP_ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS4) && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco10_$$p.odb && \
	  $(MAKE) --no-print-directory vpu_top-eco-round TOP_ECO_SOURCE=5_2_route_eco10_$$p TOP_ECO_LOG=5_2_route_eco11_$$p \
	    TOP_ECO_REPAIR=0 TOP_ECO_ANTENNA_ROUNDS=0 TOP_ECO_ANTENNA_LIFT=1 TOP_ECO_ANTENNA_LIFT_PIN_STEPS=0 && \
	  touch $(TOP_ECO_STAMP) && \
	  $(MAKE) --no-print-directory vpu_top-finish-only; \
	else \
	  echo "vpu_top-antenna: pass $(TOP_ANTENNA_PASS): the GDS check failed with nothing to take, or did not run (see $(ANTENNA_WORK))"; \
	fi

# The finish steps alone, on the routed database as it stands. The flow's own
# targets rebuild from synthesis whenever the quad's views are newer than the
# top's netlist (a rerun quad), although the top's synthesis reads only the
# quad's Liberty as a black box and gives the same netlist.
.PHONY: vpu_top-finish-only
vpu_top-finish-only:
	@test -f $(TOP_QUAD_VIEWS)/6_final.gds || { echo "vpu_top-finish-only: no quad GDS in $(TOP_QUAD_VIEWS)"; exit 1; }
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Timing of a stage in func, both corners in one session, placement parasitics
vpu_top-timing:
	mkdir -p $(TOP_WORK)/reports
	REPORT_ODB=$(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb \
	REPORT_SDC=$(TOP_PROJECT)/constraints/vpu_top.sdc \
	REPORT_SLOW_LIBS="$(TOP_SLOW_LIBS)" REPORT_FAST_LIBS="$(TOP_FAST_LIBS)" \
	REPORT_CLOCK_TREE=$(if $(filter 4_% 5_% 6_%,$(TOP_TIMING_STAGE)),1,0) \
	VPU_MODE=func FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -threads $(TOP_CORES) $(TOP_PROJECT)/flow/common/report_timing.tcl \
	  | tee $(TOP_WORK)/reports/$(TOP_TIMING_STAGE)_timing.rpt

# Clock arrivals after the tree, both corners
vpu_top-clock:
	mkdir -p $(TOP_WORK)/reports
	REPORT_ODB=$(TOP_RESULTS)/4_cts.odb \
	REPORT_SDC=$(TOP_PROJECT)/constraints/vpu_top.sdc \
	REPORT_SLOW_LIBS="$(TOP_SLOW_LIBS)" REPORT_FAST_LIBS="$(TOP_FAST_LIBS)" \
	FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -threads $(TOP_CORES) $(TOP_PROJECT)/flow/vpu_top/clock.tcl \
	  | tee $(TOP_WORK)/reports/4_cts_clock.rpt

# Placed picture
# OpenROAD writes the outline boxes and klayout draws them, about 800 pixels across.
vpu_top-image: vpu_top-place
	TOP_IMAGE_DB=$(TOP_RESULTS)/3_place.odb TOP_IMAGE_BOXES=$(TOP_WORK)/objects/placed_boxes.txt \
	  openroad -no_init -exit $(TOP_PROJECT)/flow/vpu_top/image.tcl
	TOP_IMAGE_BOXES=$(TOP_WORK)/objects/placed_boxes.txt TOP_IMAGE=$(TOP_PROJECT)/build/flow_top/vpu_top_placed.png \
	  klayout -zz -r $(TOP_PROJECT)/flow/vpu_top/image.py

# Congestion picture and counts by region, from the heatmap that routed.tcl
# writes after global routing, or from one of the router's congestion reports
# (TOP_CONGESTION=.../congestion-10.rpt TOP_CONGESTION_DB=.../4_cts.odb) when it
# did not finish.
TOP_CONGESTION ?= $(TOP_WORK)/objects/congestion.csv
TOP_CONGESTION_DB ?= $(TOP_RESULTS)/5_1_grt.odb

vpu_top-congestion:
	TOP_IMAGE_DB=$(TOP_CONGESTION_DB) TOP_IMAGE_BOXES=$(TOP_WORK)/objects/routed_boxes.txt TOP_IMAGE_MACROS_ONLY=1 \
	  openroad -no_init -exit $(TOP_PROJECT)/flow/vpu_top/image.tcl
	python3 $(TOP_PROJECT)/flow/vpu_top/congestion.py $(TOP_CONGESTION) $(TOP_WORK)/objects/routed_boxes.txt \
	  | tee $(TOP_WORK)/reports/congestion_regions.rpt
	TOP_IMAGE_BOXES=$(TOP_WORK)/objects/routed_boxes.txt TOP_IMAGE=$(TOP_PROJECT)/build/flow_top/vpu_top_congestion.png \
	  klayout -zz -r $(TOP_PROJECT)/flow/vpu_top/image.py

# Early sign-off
vpu_top-early: vpu_top-synth
	cd $(TOP_PROJECT) && signoff run signoff/vpu_top.toml --early build/vpu_top/results/1_synth.v \
	  --out build/signoff/vpu_top.early

# CI runs this after the quad's global placement and its abstract from there
# (make quad-abstract QUAD_ABSTRACT_SOURCE=3_3_place_gp).
ci-top-early: vpu_top-early

vpu_top-clean:
	rm -rf $(TOP_WORK)

# Routed picture for the README: the flow's final report image, scaled to 900
# pixels wide and 64 colours (ImageMagick)
.PHONY: vpu_top-routed-image
vpu_top-routed-image:
	mkdir -p $(TOP_PROJECT)/build/flow_top
	convert $(TOP_WORK)/reports/final_all.webp.png -resize 900x -colors 64 $(TOP_PROJECT)/build/flow_top/vpu_top_routed.png

# Load on each SRAM data output at the typical corner (flow/vpu_top/dout_loads.tcl),
# on the final database and the flow's final extraction, or on sign-off's
# (DOUT_SPEF=...)
DOUT_SPEF ?= $(TOP_RESULTS)/6_final.spef
.PHONY: vpu_top-dout-loads
vpu_top-dout-loads:
	mkdir -p $(TOP_WORK)/reports
	DOUT_ODB=$(TOP_RESULTS)/6_final.odb DOUT_SPEF=$(DOUT_SPEF) \
	DOUT_LIBS="$(TOP_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(TOP_VIEWS)/$(TOP_SRAM)_TT_1p8V_25C.lib $(TOP_QUAD_VIEWS)/vpu_quad_typical.lib" \
	  openroad -exit -no_init -threads $(TOP_CORES) $(TOP_PROJECT)/flow/vpu_top/dout_loads.tcl \
	  | tee $(TOP_WORK)/reports/dout_loads.rpt
