# vpu_top, ORFS design configuration

export PLATFORM = sky130hd
export DESIGN_NAME = vpu_top
export DESIGN_NICKNAME = vpu_top

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW = $(PROJECT_DIR)/flow/vpu_top

# Hardened quad and SRAM views
# TOP_VIEWS holds run-time copies made by flow/vpu_top/rules.mk: antenna
# gate areas on macro inputs, and the SRAM Liberty without its 0.04 ns pin slew limit.
export QUAD_VIEWS ?= $(PROJECT_DIR)/build/vpu_quad/results
export TOP_VIEWS ?= $(PROJECT_DIR)/build/vpu_top/views
export SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(TOP_VIEWS)/$(SRAM_NAME).lef $(TOP_VIEWS)/vpu_quad.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib $(QUAD_VIEWS)/vpu_quad_slow.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(wildcard $(QUAD_VIEWS)/6_final.gds)

# Sources and constraints
# The quad RTL stays out: its Liberty view makes vpu_quad a black box here.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/vpu_pkg.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/vpu_top.sdc
# SDC_FILE is no longer set when the clock tree hook runs
export TOP_SDC = $(SDC_FILE)

# Corners
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(TOP_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib \
                        $(QUAD_VIEWS)/vpu_quad_slow.lib
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(TOP_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib \
                        $(QUAD_VIEWS)/vpu_quad_fast.lib
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12345

# Floorplan
# 1.32:1, with logic channels of 360 um beside quads of 411.48 x 818.96 um, a
# plain channel of about 21.5 um between the quad rows and a south strip of
# 300 um. The SRAM columns now overhang the quad group by 186 um at each end,
# so the height is set by the columns and the rows above them: 61.74 um, over
# the 60 um row strip that the plan asks for.
export DIE_AREA = 0 0 2950.09 2232.32
export CORE_AREA = 10.12 10.88 2939.97 2222.24
# The stock floorplan step runs repair_timing on the unbuffered netlist, where the
# core reset's fanout of 800 alone kept it busy for hundreds of iterations.
# Buffering is left to repair_design in placement.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
# Scan: flops swapped before the grid, chains stitched after the lane fences
# (lanes.tcl), before the crossing repeaters
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
# The top's logic is a few clusters in a large core. At 0.55 the front end
# packed into one block in the south strip, and every crossing net ran through
# it, which overflowed met1 and met3 there. Lower density spreads the clusters.
export PLACE_DENSITY = 0.35
# The placer's congestion estimate counts every net over the SRAMs and quads,
# which block met1 to met4, and kept 67% of its tiles overflowed. It reverted
# round after round without converging, so congestion is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
# Left to itself, buffer_ports picks clkdlybuf4s15_1, a delay cell of 0.5 ns,
# for each of the 290 ports (as in the quad's flow).
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/lanes.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/crossing.tcl
# Placement parasitics understate the top's long channel wires: global-route
# parasitics found 494 slew and 54 capacitance violations after a repair to
# the limits themselves. Repair at placement over-fixes by 20%, so that the
# repair after global routing (skipped below) is not needed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_RESIZE_TCL = $(TOP_FLOW)/resize.tcl
# The detailed improver moves cells out of their fences, which fails the
# placement check, so legalisation is the last placement step.
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/connect.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# tree.tcl puts a tap at each region of registers and sets CTS_ARGS to build
# below the taps; cts.tcl buffers the trunk and balances the regions.
export PRE_CTS_TCL = $(TOP_FLOW)/tree.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
# Global routing settled at 400 to 560 units of overflow after 10 to 20 extra
# iterations, most of it at SRAM pins with no vertical capacity left in their
# tiles, and then oscillated: with scan, 878 after 10 and 1,337 after 30, in
# 39 minutes. Ten iterations, and detailed routing takes it from there.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# The stock repair after global routing rerouted its changed nets through the
# congested tiles single threaded for over an hour. Slews and loads are
# over-fixed at placement instead (SLEW_MARGIN, CAP_MARGIN), and what is left
# is for the ECO on the routed database (flow/common/eco.tcl, make vpu_top-eco).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/routed.tcl
# Antennas: the stock repair after global routing inserted 3,509 diodes and
# then rerouted them incrementally for over 40 minutes without ending, and the
# repair after detailed routing placed 3,904 diodes on 1,353 nets, whose
# reroute restarted from 36,580 violations (runs/top_route_3.rst). Each SRAM
# input and each input port now gets a diode before global routing
# (flow/vpu_top/diodes.tcl), and the quads protect their own inputs. What is
# left is repaired after global routing with jumpers first, then diodes
# (flow/vpu_top/routed.tcl), both with a 10% margin, so the stock repairs stay off.
export TOP_MACRO_DIODES ?= 1
export SKIP_ANTENNA_REPAIR ?= 1
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1

export SKIP_REPORT_METRICS ?= 0
