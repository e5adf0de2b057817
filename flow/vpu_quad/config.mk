# vpu_quad partition, ORFS design configuration

export PLATFORM = sky130hd
export DESIGN_NAME = vpu_quad
export DESIGN_NICKNAME = vpu_quad

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export QUAD_FLOW = $(PROJECT_DIR)/flow/vpu_quad
export COMMON_FLOW = $(PROJECT_DIR)/flow/common

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/vpu_pkg.sv \
                        $(PROJECT_DIR)/rtl/lib/vpu_clock_gate.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/quad/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/vpu_quad.sdc
# SDC_FILE is no longer set when the clock tree hook runs
export QUAD_SDC = $(SDC_FILE)

# Corners
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
# The typical view serves only the top level's typical corner in sign-off
export TYPICAL_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Synthesis
export SYNTH_HIERARCHICAL = 1
# ABC's delay script with Brent-Kung carries maps the quad to about 17,500
# cells. Any value here drops the platform's Kogge-Stone map, so naming the
# top again leaves the stock carry map (runs/quad_recipes.rst).
export SYNTH_ARGS =
export SYNTH_OPERATIONS_ARGS = -top vpu_quad
export ABC_AREA = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12345

# Floorplan
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 2
export POST_FLOORPLAN_TCL = $(QUAD_FLOW)/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(QUAD_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -annealing
export PDN_TCL = $(QUAD_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
# At 0.62 detailed routing stalled in a spot of PE 0's register file packed to
# 84%, and 21 windows of 35 um stood over 80%. 0.55 leaves 17 such windows and
# that spot at 75%, and gives 0.06 ns more slack at global route.
export PLACE_DENSITY = 0.55
# The placer's routability mode raised its own target density to 1.0 (cells
# inflated by 82%), so that the register files packed to 76% and 87% in 45 um
# windows before the clock tree, and the detailed route of the first rebuild
# stalled there on met1 shorts. Capped at 0.70, the target stopped at 0.73 and
# the 20 um windows over 90% after the clock tree went from 48 to 12
# (runs/quad_route_6.rst).
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.70
# Each register file in a region of its own at about half density
# (runs/quad_recipes.rst, attempt A3). Unbounded, each file packed into a
# 45 um strip on the west edge and the route overflowed there after the
# timing repair. With the south files side by side (A1), the registers
# between each file and its datapath and the MIMD core met in one band above
# them, where global route filled 95% of the met1 and met3 tracks and the
# detailed route took over 15 iterations. The south files are stacked, each
# in line with its own PE's datapath (PE 2's below PE 0's); the north keeps
# A1's columns. Boxes lie on rows and sites: the legaliser left cells across
# an unaligned edge (DPL-0008).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(QUAD_FLOW)/register_files.tcl
export QUAD_RF_REGIONS = 2 2.3 2.72 222.18 103.36    0 2.3 103.36 222.18 204.0 \
                         1 2.3 614.72 112.24 816.0   3 112.24 614.72 222.18 816.0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QUAD_FLOW)/scan.tcl
export PRE_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/padding.tcl
# Left to itself, buffer_ports picks clkdlybuf4s15_1, a delay cell of 0.5 ns, for every port.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/connect.tcl
export POST_RESIZE_TCL = $(QUAD_FLOW)/port_diodes.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(QUAD_FLOW)/place_repair.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_FLOW)/padding.tcl
export POST_CTS_TCL = $(QUAD_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(QUAD_FLOW)/global_route.tcl
# Antennas are repaired with a margin in the hook instead of the stock repair
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(QUAD_FLOW)/antennas.tcl

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(QUAD_FLOW)/detail_route.tcl

# Finish
export POST_FINAL_REPORT_TCL = $(QUAD_FLOW)/final.tcl
