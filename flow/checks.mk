# Project checks beside sign-off, included by the root Makefile

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK = $(CHECKS_PROJECT)/build/ownchecks
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

.PHONY: fourstate fourstate-fails reset-crossings reset-crossings-fails reset-crossings-request-fails reset-domains reset-domains-fails scan-quad scan-quad-fails flat-timing flat-timing-fails

# Four-state reset simulation of the top RTL
FOURSTATE_TESTS = $(CHECKS_PROJECT)/tests/fourstate
FOURSTATE_WORK = $(CHECKS_WORK)/fourstate
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Icarus 13 rejects the kit's SRAM model because its $display calls read mem
# before mem is declared. The build copy only moves that declaration up.
$(FOURSTATE_WORK)/sram_model.v: $(SRAM_MODEL)
	@mkdir -p $(@D)
	sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	    -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n&/' $< > $@
	@grep -q '^  reg \[DATA_WIDTH-1:0\] mem' $@

# $(call fourstate_sim,RTL DIRECTORY,RUN NAME)
define fourstate_sim
	@mkdir -p $(FOURSTATE_WORK)
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s vpu_top_fourstate_tb \
		-o $(FOURSTATE_WORK)/$(2).vvp $(FOURSTATE_TESTS)/vpu_top_fourstate_tb.sv \
		$(1)/vpu_pkg.sv $(1)/lib/*.sv $(1)/quad/*.sv $(1)/top/*.sv \
		$(FOURSTATE_WORK)/sram_model.v $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
		> $(FOURSTATE_WORK)/$(2).compile.log 2>&1 \
		|| { grep -v 'sorry: constant selects' $(FOURSTATE_WORK)/$(2).compile.log; exit 1; }
	vvp -n $(FOURSTATE_WORK)/$(2).vvp > $(FOURSTATE_WORK)/$(2).log 2>&1; echo $$? > $(FOURSTATE_WORK)/$(2).status
	@grep '^fourstate:' $(FOURSTATE_WORK)/$(2).log | head -12
endef

fourstate: $(FOURSTATE_WORK)/sram_model.v
	$(call fourstate_sim,$(CHECKS_PROJECT)/rtl,good)
	@test "$$(cat $(FOURSTATE_WORK)/good.status)" = 0 && grep -q '^fourstate: PASS' $(FOURSTATE_WORK)/good.log

# The same bench on a copy of the RTL whose op_ready register has no reset
fourstate-fails: $(FOURSTATE_WORK)/sram_model.v
	rm -rf $(FOURSTATE_WORK)/bad_rtl
	cp -r $(CHECKS_PROJECT)/rtl $(FOURSTATE_WORK)/bad_rtl
	patch -s -p2 -d $(FOURSTATE_WORK)/bad_rtl < $(FOURSTATE_TESTS)/op_ready_no_reset.patch
	$(call fourstate_sim,$(FOURSTATE_WORK)/bad_rtl,bad)
	@if [ "$$(cat $(FOURSTATE_WORK)/bad.status)" != 0 ] && grep -q '^fourstate: op_ready unknown' $(FOURSTATE_WORK)/bad.log; then \
		echo "fourstate-fails: op_ready without reset fails as expected"; \
	else \
		echo "fourstate-fails: the bench missed op_ready without reset, see $(FOURSTATE_WORK)/bad.log"; exit 1; \
	fi

# Reset crossings of the register port: each reset asserts just before a clk edge in
# one copy of the port and just after it in another, at every edge of an access. A last
# group puts a host reset into a write that a core reset held back.
RDC_TESTS = $(CHECKS_PROJECT)/tests/rdc
RDC_WORK = $(CHECKS_WORK)/rdc

# $(call rdc_sim,RTL DIRECTORY,RUN NAME)
define rdc_sim
	@mkdir -p $(RDC_WORK)
	iverilog -g2012 -s vpu_cfg_port_rdc_tb -o $(RDC_WORK)/$(2).vvp \
		$(1)/vpu_pkg.sv $(1)/lib/vpu_sync.sv $(1)/top/vpu_cfg_port.sv $(RDC_TESTS)/vpu_cfg_port_rdc_tb.sv \
		> $(RDC_WORK)/$(2).compile.log 2>&1 || { cat $(RDC_WORK)/$(2).compile.log; exit 1; }
	vvp -n $(RDC_WORK)/$(2).vvp > $(RDC_WORK)/$(2).log 2>&1; echo $$? > $(RDC_WORK)/$(2).status
	@grep '^rdc:' $(RDC_WORK)/$(2).log | grep -v ', edge ' || true
endef

reset-crossings:
	$(call rdc_sim,$(CHECKS_PROJECT)/rtl,good)
	@test "$$(cat $(RDC_WORK)/good.status)" = 0 && grep -q '^rdc: PASS' $(RDC_WORK)/good.log

# The same bench on a copy of the RTL from before the mend, which must fail in all three
# ways: a host reset in the access cycle, a host reset that reaches clk_ack first, and a
# core reset at the edge that would acknowledge a read.
reset-crossings-fails:
	@mkdir -p $(RDC_WORK)
	rm -rf $(RDC_WORK)/bad_rtl
	cp -r $(CHECKS_PROJECT)/rtl $(RDC_WORK)/bad_rtl
	patch -s -p2 -d $(RDC_WORK)/bad_rtl < $(CHECKS_PROJECT)/tests/faults/cfg_reset_crossings.patch
	$(call rdc_sim,$(RDC_WORK)/bad_rtl,bad)
	@if [ "$$(cat $(RDC_WORK)/bad.status)" != 0 ] && grep -q '^rdc: FAIL' $(RDC_WORK)/bad.log \
		&& grep -q '^rdc: host reset, LIN_BASE write, edge .*: \(lin_base\|copy .: write enable\)' $(RDC_WORK)/bad.log \
		&& grep -q '^rdc: host reset, HALT write, edge .*: copy .: write enable changed between clk edges' $(RDC_WORK)/bad.log \
		&& grep -q '^rdc: core reset, LIN_COUNT read, edge .*: clk_\(ack\|rdata\) ' $(RDC_WORK)/bad.log; then \
		echo "reset-crossings-fails: the port from before the mend fails in all three cases, as expected"; \
	else \
		echo "reset-crossings-fails: the old port was not caught in all three cases, see $(RDC_WORK)/bad.log"; exit 1; \
	fi

# The port with its host request cleared at once by the host reset must fail in the held
# write group and in no other.
RDC_HELD_GROUP = host reset, LIN_BASE write held by a core reset

reset-crossings-request-fails:
	@mkdir -p $(RDC_WORK)
	rm -rf $(RDC_WORK)/request_rtl
	cp -r $(CHECKS_PROJECT)/rtl $(RDC_WORK)/request_rtl
	patch -s -p2 -d $(RDC_WORK)/request_rtl < $(CHECKS_PROJECT)/tests/faults/cfg_host_request_async.patch
	$(call rdc_sim,$(RDC_WORK)/request_rtl,request)
	@grep -m 1 '^rdc: $(RDC_HELD_GROUP), edge ' $(RDC_WORK)/request.log || true
	@if [ "$$(cat $(RDC_WORK)/request.status)" != 0 ] && grep -q '^rdc: FAIL' $(RDC_WORK)/request.log \
		&& grep -q '^rdc: $(RDC_HELD_GROUP), edge .*: copy .: \(held request changed during an access\|lin_base .* after the write of 0FF\)' $(RDC_WORK)/request.log \
		&& ! grep '^rdc: .*: [1-9][0-9]* of [0-9]* trials failed' $(RDC_WORK)/request.log | grep -v -q '^rdc: $(RDC_HELD_GROUP):'; then \
		echo "reset-crossings-request-fails: the request cleared at once fails in the held write group alone, as expected"; \
	else \
		echo "reset-crossings-request-fails: the request cleared at once was not caught in the held write group alone, see $(RDC_WORK)/request.log"; exit 1; \
	fi

# Reset-domain listing of the top RTL: no register cleared by one reset may take a D
# input or load enable from the other reset or the registers it clears, other than
# through a register without reset
RDC_LIST_WORK = $(CHECKS_WORK)/rdc_list

# $(call rdc_list,RTL DIRECTORY,RUN NAME)
define rdc_list
	@mkdir -p $(RDC_LIST_WORK)
	yosys -m slang -q -l $(RDC_LIST_WORK)/$(2).yosys.log -p "read_verilog -sv -lib $(RDC_TESTS)/boxes.v; \
		read_slang --top vpu_top -j 1 --single-unit --ignore-timing --ignore-assertions \
		$(1)/vpu_pkg.sv $$(ls $(1)/lib/*.sv $(1)/quad/*.sv $(1)/top/*.sv | tr '\n' ' '); \
		proc; flatten; opt_clean; write_json $(RDC_LIST_WORK)/$(2).json" > /dev/null \
		|| { grep -i error $(RDC_LIST_WORK)/$(2).yosys.log | head -5; exit 1; }
	python3 $(CHECKS_PROJECT)/scripts/rdc_list.py $(RDC_LIST_WORK)/$(2).json vpu_top > $(RDC_LIST_WORK)/$(2).log 2>&1; \
		echo $$? > $(RDC_LIST_WORK)/$(2).status
	@grep '^rdc_list:' $(RDC_LIST_WORK)/$(2).log
endef

reset-domains:
	$(call rdc_list,$(CHECKS_PROJECT)/rtl,good)
	@test "$$(cat $(RDC_LIST_WORK)/good.status)" = 0 && grep -q '^rdc_list: PASS' $(RDC_LIST_WORK)/good.log

# The port from before the mend must show both groups: the eight set-up and HALT
# registers behind clk_request and clk_ack, and clk_ack and clk_rdata behind the core reset.
reset-domains-fails:
	@mkdir -p $(RDC_LIST_WORK)
	rm -rf $(RDC_LIST_WORK)/bad_rtl
	cp -r $(CHECKS_PROJECT)/rtl $(RDC_LIST_WORK)/bad_rtl
	patch -s -p2 -d $(RDC_LIST_WORK)/bad_rtl < $(CHECKS_PROJECT)/tests/faults/cfg_reset_crossings.patch
	$(call rdc_list,$(RDC_LIST_WORK)/bad_rtl,bad)
	@if [ "$$(cat $(RDC_LIST_WORK)/bad.status)" != 0 ] \
		&& grep -q '^rdc_list: 8 registers of the core reset take a D input or enable from the host reset' $(RDC_LIST_WORK)/bad.log \
		&& grep -q '^rdc_list: 2 registers of the host reset take a D input or enable from the core reset' $(RDC_LIST_WORK)/bad.log \
		&& grep -q '^rdc_list:   u_cfg_port.clk_ack from u_core_reset.stage2' $(RDC_LIST_WORK)/bad.log; then \
		echo "reset-domains-fails: the port from before the mend shows both groups, as expected"; \
	else \
		echo "reset-domains-fails: the old port's crossings were not listed as expected, see $(RDC_LIST_WORK)/bad.log"; exit 1; \
	fi

# Scan shift of the quad netlist, written from its latest placed or later database
SCAN_TESTS = $(CHECKS_PROJECT)/tests/scan
SCAN_WORK = $(CHECKS_WORK)/scan
QUAD_STAGES = $(addprefix $(CHECKS_PROJECT)/build/vpu_quad/results/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
SCAN_QUAD_DB ?= $(lastword $(wildcard $(QUAD_STAGES)))

# Flops get a 1 ns clock-to-Q so that a flop behind a clock buffer or clock
# gate never takes its neighbour's new value in the same time step.
# $(call scan_sim,NETLIST,RUN NAME)
define scan_sim
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s vpu_quad_scan_tb \
		$$(awk '{ count[$$1]++ } END { for (k in count) printf "-Pvpu_quad_scan_tb.LENGTH%s=%d ", k, count[k] }' $(SCAN_WORK)/chains.txt) \
		-o $(SCAN_WORK)/$(2).vvp $(SCAN_TESTS)/vpu_quad_scan_tb.sv $(1) \
		$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v > $(SCAN_WORK)/$(2).compile.log 2>&1 \
		|| { tail -20 $(SCAN_WORK)/$(2).compile.log; exit 1; }
	vvp -n $(SCAN_WORK)/$(2).vvp > $(SCAN_WORK)/$(2).log 2>&1; echo $$? > $(SCAN_WORK)/$(2).status
	@grep '^scan:' $(SCAN_WORK)/$(2).log
endef

# The netlist and the chain order are written afresh on every run, so that a
# rebuilt or missing database is never passed over.
define scan_netlist
	@test -n "$(SCAN_QUAD_DB)" || { echo "scan-quad: no placed quad database under build/vpu_quad/results"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	@echo "scan-quad: chains and netlist from $(SCAN_QUAD_DB)"
	SCAN_DB=$(SCAN_QUAD_DB) SCAN_CHAINS=$(SCAN_WORK)/chains.txt SCAN_NETLIST=$(SCAN_WORK)/vpu_quad.v \
		openroad -exit -no_init -threads 1 $(SCAN_TESTS)/chains.tcl > $(SCAN_WORK)/chains.log 2>&1 \
		|| { tail -5 $(SCAN_WORK)/chains.log; exit 1; }
	@grep '^scan:' $(SCAN_WORK)/chains.log
endef

scan-quad:
	$(scan_netlist)
	$(call scan_sim,$(SCAN_WORK)/vpu_quad.v,good)
	@test "$$(cat $(SCAN_WORK)/good.status)" = 0 && grep -q '^scan: PASS' $(SCAN_WORK)/good.log

# Flops 100 and 400 of chain 2 trade scan inputs, which takes the 300 flops
# between them out of the chain and into a loop.
scan-quad-fails:
	$(scan_netlist)
	python3 $(SCAN_TESTS)/swap_flops.py $(SCAN_WORK)/chains.txt $(SCAN_WORK)/vpu_quad.v $(SCAN_WORK)/swapped.v 2 100 400
	$(call scan_sim,$(SCAN_WORK)/swapped.v,swapped)
	@if [ "$$(cat $(SCAN_WORK)/swapped.status)" != 0 ] && grep -q '^scan: chain 2 FAIL' $(SCAN_WORK)/swapped.log \
		&& ! grep -q '^scan: chain [013] FAIL' $(SCAN_WORK)/swapped.log; then \
		echo "scan-quad-fails: the swapped pair on chain 2 fails as expected"; \
	else \
		echo "scan-quad-fails: the swapped pair was not caught on chain 2 alone, see $(SCAN_WORK)/swapped.log"; exit 1; \
	fi

# Scan shift of the top netlist, with the quad netlist in all four instances
.PHONY: scan-top scan-top-fails
SCAN_TOP_WORK = $(CHECKS_WORK)/scan_top
TOP_STAGES = $(addprefix $(CHECKS_PROJECT)/build/vpu_top/results/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
SCAN_TOP_DB ?= $(lastword $(wildcard $(TOP_STAGES)))
SCAN_TOP_QUAD_DB ?= $(SCAN_QUAD_DB)

# The chain table gives each chain's length, quad chains included, and the
# order of the top flops. Its script fails on a flop or quad chain left out, a
# missing lockup, a mixed clock, a clock gate or flop off scan_en, or a
# synchronizer's first stage that ends a chain or feeds more than its second.
define scan_top_netlist
	@test -n "$(SCAN_TOP_DB)" || { echo "scan-top: no placed top database under build/vpu_top/results"; exit 1; }
	@test -n "$(SCAN_TOP_QUAD_DB)" || { echo "scan-top: no placed quad database under build/vpu_quad/results"; exit 1; }
	@mkdir -p $(SCAN_TOP_WORK)
	@echo "scan-top: top from $(SCAN_TOP_DB), quads from $(SCAN_TOP_QUAD_DB)"
	SCAN_DB=$(SCAN_TOP_QUAD_DB) SCAN_CHAINS=$(SCAN_TOP_WORK)/quad_chains.txt SCAN_NETLIST=$(SCAN_TOP_WORK)/vpu_quad.v \
		openroad -exit -no_init -threads 1 $(SCAN_TESTS)/chains.tcl > $(SCAN_TOP_WORK)/quad_chains.log 2>&1 \
		|| { tail -5 $(SCAN_TOP_WORK)/quad_chains.log; exit 1; }
	SCAN_DB=$(SCAN_TOP_DB) SCAN_QUAD_CHAINS=$(SCAN_TOP_WORK)/quad_chains.txt SCAN_TABLE=$(SCAN_TOP_WORK)/table.txt \
		SCAN_TOP_FLOPS=$(SCAN_TOP_WORK)/top_flops.txt SCAN_NETLIST=$(SCAN_TOP_WORK)/vpu_top.v \
		openroad -exit -no_init -threads 1 $(SCAN_TESTS)/top_chains.tcl > $(SCAN_TOP_WORK)/chains.log 2>&1 \
		|| { grep '^scan-top' $(SCAN_TOP_WORK)/chains.log; tail -3 $(SCAN_TOP_WORK)/chains.log; exit 1; }
	@grep '^scan-top:' $(SCAN_TOP_WORK)/chains.log
endef

# The SRAM model's read and write messages go to the log, unread.
# $(call scan_top_sim,NETLIST,RUN NAME)
define scan_top_sim
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s vpu_top_scan_tb \
		$$(awk '!/^#/ { printf "-Pvpu_top_scan_tb.LENGTH%s=%d ", $$1, $$2 }' $(SCAN_TOP_WORK)/table.txt) \
		-o $(SCAN_TOP_WORK)/$(2).vvp $(SCAN_TESTS)/vpu_top_scan_tb.sv $(1) $(SCAN_TOP_WORK)/vpu_quad.v \
		$(FOURSTATE_WORK)/sram_model.v $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
		> $(SCAN_TOP_WORK)/$(2).compile.log 2>&1 || { tail -20 $(SCAN_TOP_WORK)/$(2).compile.log; exit 1; }
	vvp -n $(SCAN_TOP_WORK)/$(2).vvp > $(SCAN_TOP_WORK)/$(2).log 2>&1; echo $$? > $(SCAN_TOP_WORK)/$(2).status
	@grep '^scan:' $(SCAN_TOP_WORK)/$(2).log
endef

scan-top: $(FOURSTATE_WORK)/sram_model.v
	$(scan_top_netlist)
	$(call scan_top_sim,$(SCAN_TOP_WORK)/vpu_top.v,good)
	@test "$$(cat $(SCAN_TOP_WORK)/good.status)" = 0 && grep -q '^scan: PASS' $(SCAN_TOP_WORK)/good.log

# Two bad inputs. Flops 100 and 400 of chain 3, which holds top flops only,
# trade scan inputs. The core reset loses its test bypass (DR-10): a shifted 0 in
# u_core_reset.stage2 then resets the core and the quads, while the host_clk
# chain on chain 7 keeps its own reset and must still pass.
scan-top-fails: $(FOURSTATE_WORK)/sram_model.v
	$(scan_top_netlist)
	python3 $(SCAN_TESTS)/swap_flops.py $(SCAN_TOP_WORK)/top_flops.txt $(SCAN_TOP_WORK)/vpu_top.v $(SCAN_TOP_WORK)/swapped.v 3 100 400
	SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(SCAN_TOP_WORK)/no_bypass.v \
		openroad -exit -no_init -threads 1 $(SCAN_TESTS)/reset_bypass.tcl > $(SCAN_TOP_WORK)/no_bypass_netlist.log 2>&1 \
		|| { tail -3 $(SCAN_TOP_WORK)/no_bypass_netlist.log; exit 1; }
	@grep '^reset_bypass:' $(SCAN_TOP_WORK)/no_bypass_netlist.log
	$(call scan_top_sim,$(SCAN_TOP_WORK)/swapped.v,swapped)
	$(call scan_top_sim,$(SCAN_TOP_WORK)/no_bypass.v,no_bypass)
	@if [ "$$(cat $(SCAN_TOP_WORK)/swapped.status)" != 0 ] && grep -q '^scan: chain 3 FAIL' $(SCAN_TOP_WORK)/swapped.log \
		&& ! grep -q '^scan: chain [0124567] FAIL' $(SCAN_TOP_WORK)/swapped.log; then \
		echo "scan-top-fails: the swapped pair fails on chain 3 alone, as expected"; \
	else \
		echo "scan-top-fails: the swapped pair was not caught on chain 3 alone, see $(SCAN_TOP_WORK)/swapped.log"; exit 1; \
	fi
	@if [ "$$(cat $(SCAN_TOP_WORK)/no_bypass.status)" != 0 ] && grep -q '^scan: chain 3 FAIL' $(SCAN_TOP_WORK)/no_bypass.log \
		&& grep -q '^scan: chain 7 passes' $(SCAN_TOP_WORK)/no_bypass.log; then \
		echo "scan-top-fails: without the reset bypass the core chains fail and the host_clk chain passes, as expected"; \
	else \
		echo "scan-top-fails: the missing reset bypass was not caught as expected, see $(SCAN_TOP_WORK)/no_bypass.log"; exit 1; \
	fi

# Quad scan_in pins: the source of each in the top's synthesised netlist and in
# its latest placed or later database must agree, so that the flow's stitching
# leaves every macro input as the RTL made it.
.PHONY: scan-pins scan-pins-fails
SCAN_PINS_WORK = $(CHECKS_WORK)/quad_pins
SCAN_PINS_SYNTH ?= $(CHECKS_PROJECT)/build/vpu_top/results/1_synth.v
SCAN_PINS_DB ?= $(SCAN_TOP_DB)
SCAN_PINS_PLATFORM = $(FLOW_HOME)/platforms/sky130hd/lef

# $(call scan_pins,DATABASE,RUN NAME)
define scan_pins
	@test -n "$(1)" || { echo "scan-pins: no placed top database under build/vpu_top/results"; exit 1; }
	@mkdir -p $(SCAN_PINS_WORK)
	SCAN_PINS_SOURCE=$(SCAN_PINS_SYNTH) SCAN_PINS_OUT=$(SCAN_PINS_WORK)/synth.txt \
		SCAN_PINS_TECH_LEF=$(SCAN_PINS_PLATFORM)/sky130_fd_sc_hd.tlef \
		SCAN_PINS_LEFS="$(SCAN_PINS_PLATFORM)/sky130_fd_sc_hd_merged.lef $(TOP_VIEWS)/$(TOP_SRAM).lef $(TOP_VIEWS)/vpu_quad.lef" \
		openroad -exit -no_init -threads 1 $(SCAN_TESTS)/quad_pins.tcl > $(SCAN_PINS_WORK)/synth.log 2>&1 \
		|| { tail -3 $(SCAN_PINS_WORK)/synth.log; exit 1; }
	SCAN_PINS_SOURCE=$(1) SCAN_PINS_OUT=$(SCAN_PINS_WORK)/$(2).txt SCAN_PINS_AGAINST=$(SCAN_PINS_WORK)/synth.txt \
		openroad -exit -no_init -threads 1 $(SCAN_TESTS)/quad_pins.tcl > $(SCAN_PINS_WORK)/$(2).log 2>&1; \
		echo $$? > $(SCAN_PINS_WORK)/$(2).status
	@grep '^quad_pins:' $(SCAN_PINS_WORK)/$(2).log || tail -3 $(SCAN_PINS_WORK)/$(2).log
endef

scan-pins: vpu_top-views
	$(call scan_pins,$(SCAN_PINS_DB),good)
	@test "$$(cat $(SCAN_PINS_WORK)/good.status)" = 0 && grep -q '^quad_pins: PASS' $(SCAN_PINS_WORK)/good.log

# A copy of the database in which u_quad1 takes its chain 1 and chain 2 inputs
# crosswise must fail on exactly those two pins.
scan-pins-fails: vpu_top-views
	@mkdir -p $(SCAN_PINS_WORK)
	SCAN_DB=$(SCAN_PINS_DB) SCAN_SWAPPED_DB=$(SCAN_PINS_WORK)/swapped.odb \
		openroad -exit -no_init -threads 1 $(SCAN_TESTS)/swap_quad_pins.tcl > $(SCAN_PINS_WORK)/swap.log 2>&1 \
		|| { tail -3 $(SCAN_PINS_WORK)/swap.log; exit 1; }
	$(call scan_pins,$(SCAN_PINS_WORK)/swapped.odb,swapped)
	@if [ "$$(cat $(SCAN_PINS_WORK)/swapped.status)" != 0 ] \
		&& grep -q '^quad_pins: FAIL, 2 of 16' $(SCAN_PINS_WORK)/swapped.log \
		&& grep -q '^quad_pins: u_quad1/scan_in\[1\] differs' $(SCAN_PINS_WORK)/swapped.log \
		&& grep -q '^quad_pins: u_quad1/scan_in\[2\] differs' $(SCAN_PINS_WORK)/swapped.log; then \
		echo "scan-pins-fails: the crossed u_quad1 inputs fail on those two pins alone, as expected"; \
	else \
		echo "scan-pins-fails: the crossed inputs were not caught as expected, see $(SCAN_PINS_WORK)/swapped.log"; exit 1; \
	fi

# Flat timing of the top and its four quads
# Sign-off's own output of both levels is the input. FLAT_SOURCE=placed writes a
# stand-in from the latest placed databases, with estimated parasitics.
FLAT_TIMING = python3 $(CHECKS_PROJECT)/scripts/flat_timing.py
FLAT_WORK = $(CHECKS_WORK)/flat
FLAT_SOURCE ?= signoff
ifeq ($(FLAT_SOURCE),placed)
FLAT_ROOT = $(FLAT_WORK)/placed
else
FLAT_ROOT = $(CHECKS_PROJECT)/build/signoff
endif

flat-timing:
ifeq ($(FLAT_SOURCE),placed)
	$(FLAT_TIMING) placed $(FLAT_ROOT)
endif
	$(FLAT_TIMING) run $(FLAT_ROOT) --work $(FLAT_WORK)/run

# Three bad inputs at the slow corner: the top's SPEF read for u_quad2, a ring
# skew limit of zero, and op_valid in place of the quad_id strap.
flat-timing-fails:
	@mkdir -p $(FLAT_WORK)
ifeq ($(FLAT_SOURCE),placed)
	$(FLAT_TIMING) placed $(FLAT_ROOT)
endif
	$(FLAT_TIMING) run $(FLAT_ROOT) --work $(FLAT_WORK)/wrong_spef --corners slow \
		--quad-spef u_quad2=$(FLAT_ROOT)/vpu_top/parasitics/ss_100C_1v60.spef > $(FLAT_WORK)/wrong_spef.out 2>&1 & \
	$(FLAT_TIMING) run $(FLAT_ROOT) --work $(FLAT_WORK)/skew_limit --corners slow \
		--set FLAT_RING_SKEW_LIMIT=0.0 --set FLAT_STRAP_PORT=op_valid > $(FLAT_WORK)/skew_limit.out 2>&1 & \
	wait
	@grep '^flat_timing: FAIL' $(FLAT_WORK)/wrong_spef.out $(FLAT_WORK)/skew_limit.out | cut -c1-200
	@if grep -q '^flat_timing: FAIL [0-9]* loaded drivers have no parasitics' $(FLAT_WORK)/wrong_spef.out \
		&& grep -q '^flat_timing: FAIL ring register skew' $(FLAT_WORK)/skew_limit.out \
		&& grep -q '^flat_timing: FAIL op_valid pins carry a timed path' $(FLAT_WORK)/skew_limit.out; then \
		echo "flat-timing-fails: the wrong quad SPEF, the zero skew limit and a switching strap fail as expected"; \
	else \
		echo "flat-timing-fails: a bad input was not caught, see $(FLAT_WORK)/wrong_spef.out and skew_limit.out"; exit 1; \
	fi

# Channel widths of the top and IR drop across both levels
.PHONY: check-channels check-channels-fails check-ir check-ir-fails
OWN_WORK = $(CHECKS_PROJECT)/build/ownchk

# Central cross, logic channels and SRAM columns of the top
# CHANNELS_DB may name any top database with its macros placed.
CHANNELS_WORK = $(OWN_WORK)/channels
CHANNELS_DB ?= $(CHECKS_PROJECT)/build/vpu_top/results/3_place.odb

$(CHANNELS_WORK):
	mkdir -p $@

# $(call channels_check,DATABASE,RUN NAME)
define channels_check
	CHANNELS_DB=$(1) openroad -exit -no_init -threads 1 $(CHECKS_PROJECT)/scripts/check_channels.tcl \
		> $(CHANNELS_WORK)/$(2).log 2>&1; echo $$? > $(CHANNELS_WORK)/$(2).status
	@grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' -e '^\[INFO ORD' $(CHANNELS_WORK)/$(2).log
endef

check-channels: | $(CHANNELS_WORK)
	$(call channels_check,$(CHANNELS_DB),check)
	@test "$$(cat $(CHANNELS_WORK)/check.status)" = 0

# A copy of the same database with the north-west quad raised to a row gap of
# 40 um over the south-west one, while the east column keeps its own gap
define CHANNELS_ROW_GAP
read_db $$::env(CHANNELS_DB)
set block [ord::get_db_block]
set lower [[$$block findInst u_quad0] getBBox]
set upper [$$block findInst u_quad3]
set rise [expr {[$$lower yMax] + [ord::microns_to_dbu 40.0] - [[$$upper getBBox] yMin]}]
lassign [$$upper getLocation] x y
$$upper setPlacementStatus PLACED
$$upper setLocation $$x [expr {$$y + $$rise}]
write_db $$::env(CHANNELS_COPY)
endef

check-channels-fails: | $(CHANNELS_WORK)
	$(file >$(CHANNELS_WORK)/row_gap.tcl,$(CHANNELS_ROW_GAP))
	CHANNELS_DB=$(CHANNELS_DB) CHANNELS_COPY=$(CHANNELS_WORK)/row_gap_40.odb \
		openroad -exit -no_init -threads 1 $(CHANNELS_WORK)/row_gap.tcl > $(CHANNELS_WORK)/row_gap.log 2>&1 \
		|| { tail -5 $(CHANNELS_WORK)/row_gap.log; exit 1; }
	$(call channels_check,$(CHANNELS_WORK)/row_gap_40.odb,row_gap_40)
	@if [ "$$(cat $(CHANNELS_WORK)/row_gap_40.status)" != 0 ] \
		&& grep -q '^central_channels  row gap 40.00 um in the west column' $(CHANNELS_WORK)/row_gap_40.log; then \
		echo "check-channels-fails: the row gap of 40 um fails as expected"; \
	else \
		echo "check-channels-fails: the row gap of 40 um was not caught, see $(CHANNELS_WORK)/row_gap_40.log"; exit 1; \
	fi

# IR drop of both levels added per rail
# Sign-off's reports of both levels are the input, under IR_ROOT.
IR_ROOT ?= $(CHECKS_PROJECT)/build/signoff
IR_CHECK = python3 $(CHECKS_PROJECT)/scripts/check_ir.py
IR_TESTS = $(CHECKS_PROJECT)/tests/ir

check-ir:
	$(IR_CHECK) $(IR_ROOT)

# Excerpts of both reports: within the limit, 3.2% on VDD, and a top whose ir
# check gave no figure
check-ir-fails:
	@mkdir -p $(OWN_WORK)/ir
	$(IR_CHECK) $(IR_TESTS)/within > $(OWN_WORK)/ir/within.log 2>&1; echo $$? > $(OWN_WORK)/ir/within.status
	$(IR_CHECK) $(IR_TESTS)/over > $(OWN_WORK)/ir/over.log 2>&1; echo $$? > $(OWN_WORK)/ir/over.status
	$(IR_CHECK) $(IR_TESTS)/no_figure > $(OWN_WORK)/ir/no_figure.log 2>&1; echo $$? > $(OWN_WORK)/ir/no_figure.status
	@grep -h '^ir_drop_sum' $(OWN_WORK)/ir/over.log $(OWN_WORK)/ir/no_figure.log
	@if [ "$$(cat $(OWN_WORK)/ir/within.status)" = 0 ] \
		&& [ "$$(cat $(OWN_WORK)/ir/over.status)" != 0 ] \
		&& grep -q '^ir_drop_sum  VDD 3.20% over both levels' $(OWN_WORK)/ir/over.log \
		&& [ "$$(cat $(OWN_WORK)/ir/no_figure.status)" != 0 ] \
		&& grep -q '^ir_drop_sum  vpu_top report .* has no ir_drop_pct figure' $(OWN_WORK)/ir/no_figure.log; then \
		echo "check-ir-fails: 2.1% passes, 3.2% and the missing figure fail as expected"; \
	else \
		echo "check-ir-fails: an excerpt was judged wrongly, see $(OWN_WORK)/ir"; exit 1; \
	fi

# Process antennas on the finished GDS of each level, the metal and gates
# inside the macros included (scripts/antenna_gds.py). check_antennas, in the
# flow and in sign-off, reads a macro's LEF only, so a net that crosses a
# macro's edge is judged there without the macro's own part. Each level's
# check takes its merged GDS, names each failing gate's pin and net from the
# databases (scripts/antenna_names.py), and fails on any failing conductor.
.PHONY: check-antenna-quad check-antenna-top check-antenna-fails
ANTENNA_WORK = $(OWN_WORK)/antenna
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
ANTENNA_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ANTENNA_JOBS ?= 6
# Conductors over this share of their limit are listed (and named); only those
# over the limit fail the check
ANTENNA_LIST_ABOVE ?= 1.0
ANTENNA_QUAD_RESULTS ?= $(CHECKS_PROJECT)/build/vpu_quad/results
ANTENNA_TOP_RESULTS ?= $(CHECKS_PROJECT)/build/vpu_top/results
ANTENNA_TESTS = $(CHECKS_PROJECT)/tests/antenna
ANTENNA_CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
# Each library cell's gates by centre with their pins, for naming the gates
# that the check lists (scripts/antenna_gate_pins.py; made again at each
# check, in about a second)
ANTENNA_GATE_PINS = $(ANTENNA_WORK)/gate_pins.tsv

# $(call antenna_check,GDS,TOP ODB,QUAD ODB or -,RUN NAME[,MASTER=PINS_TSV ...])
define antenna_check
	@mkdir -p $(ANTENNA_WORK)
	$(ANTENNA_PYTHON) $(CHECKS_PROJECT)/scripts/antenna_gate_pins.py $(ANTENNA_CELL_GDS) $(ANTENNA_GATE_PINS)
	$(ANTENNA_PYTHON) $(CHECKS_PROJECT)/scripts/antenna_gds.py $(1) $(ANTENNA_TECH_LEF) \
		$(ANTENNA_WORK)/$(4).tsv --jobs $(ANTENNA_JOBS) --list-above $(ANTENNA_LIST_ABOVE); echo $$? > $(ANTENNA_WORK)/$(4).status
	@test "$$(cat $(ANTENNA_WORK)/$(4).status)" -le 1 || { echo "$(4): the GDS check did not run"; exit 1; }
	openroad -python -exit $(CHECKS_PROJECT)/scripts/antenna_names.py $(2) $(3) \
		$(ANTENNA_WORK)/$(4).tsv $(ANTENNA_WORK)/$(4)_named.tsv $(ANTENNA_WORK)/$(4)_macro_pins.tsv \
		--gate-pins=$(ANTENNA_GATE_PINS) $(5) \
		> $(ANTENNA_WORK)/$(4)_names.log 2>&1 || { tail -5 $(ANTENNA_WORK)/$(4)_names.log; exit 1; }
	@grep '^antenna_names:' $(ANTENNA_WORK)/$(4)_names.log
	@cut -f1-8 $(ANTENNA_WORK)/$(4)_named.tsv | head -30
endef

check-antenna-quad:
	$(call antenna_check,$(ANTENNA_QUAD_RESULTS)/6_final.gds,$(ANTENNA_QUAD_RESULTS)/6_final.odb,-,quad)
	@test "$$(cat $(ANTENNA_WORK)/quad.status)" = 0

ANTENNA_TOP_RUN ?= top
ANTENNA_TOP_VIEWS ?= $(CHECKS_PROJECT)/build/vpu_top/views
ANTENNA_TOP_TABLES = vpu_quad=$(ANTENNA_TOP_VIEWS)/vpu_quad_pins.tsv \
	sky130_sram_2kbyte_1rw1r_32x512_8=$(ANTENNA_TOP_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_pins.tsv
check-antenna-top:
	$(call antenna_check,$(ANTENNA_TOP_RESULTS)/6_final.gds,$(ANTENNA_TOP_RESULTS)/6_final.odb,$(ANTENNA_QUAD_RESULTS)/6_final.odb,$(ANTENNA_TOP_RUN),$(ANTENNA_TOP_TABLES))
	@test "$$(cat $(ANTENNA_WORK)/$(ANTENNA_TOP_RUN).status)" = 0

# Five small cases drawn from the kit's cells (tests/antenna/make_cases.py):
# a 200 um met3 wire on a buffer's input must fail, the same wire with a
# diode joined by met1 must pass, and with the diode joined only by met4 it
# must fail on met3; 60 via2 cuts on a buffer's input must fail on the via2
# area ratio, and with a diode joined by met1 they must pass. The gate-pin
# table must give the gates of three cells to their pins, the two of
# sdfrbp_1's RESET_B that only met1 joins among them, and must stop on a
# missing GDS.
check-antenna-fails:
	@mkdir -p $(ANTENNA_WORK)/cases
	$(ANTENNA_PYTHON) $(ANTENNA_TESTS)/make_cases.py $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
		$(ANTENNA_WORK)/cases
	@for c in long_wire diode_low diode_high via_array via_array_diode; do \
		$(ANTENNA_PYTHON) $(CHECKS_PROJECT)/scripts/antenna_gds.py $(ANTENNA_WORK)/cases/$$c.gds $(ANTENNA_TECH_LEF) \
			$(ANTENNA_WORK)/cases/$$c.tsv > $(ANTENNA_WORK)/cases/$$c.log 2>&1; echo $$? > $(ANTENNA_WORK)/cases/$$c.status; \
		cut -f1-6 $(ANTENNA_WORK)/cases/$$c.tsv | sed "s/^/$$c: /"; \
	done
	@if [ "$$(cat $(ANTENNA_WORK)/cases/long_wire.status)" = 1 ] \
		&& grep -q '^met3	1631\.[0-9]	400\.0	0\.1965	0\.0000' $(ANTENNA_WORK)/cases/long_wire.tsv \
		&& [ "$$(cat $(ANTENNA_WORK)/cases/diode_low.status)" = 0 ] \
		&& [ "$$(cat $(ANTENNA_WORK)/cases/diode_high.status)" = 1 ] \
		&& grep -q '^met3	1632\.[0-9]	400\.0	0\.1965	0\.0000' $(ANTENNA_WORK)/cases/diode_high.tsv \
		&& [ "$$(cat $(ANTENNA_WORK)/cases/via_array.status)" = 1 ] \
		&& grep -q '^via2	12\.2	6\.0	0\.1965	0\.0000	2\.40' $(ANTENNA_WORK)/cases/via_array.tsv \
		&& [ "$$(cat $(ANTENNA_WORK)/cases/via_array_diode.status)" = 0 ]; then \
		echo "check-antenna-fails: the bare wire, the diode joined only above it and the bare via array fail, the diode joined below passes with the wire and with the vias, as expected"; \
	else \
		echo "check-antenna-fails: a case was judged wrongly, see $(ANTENNA_WORK)/cases"; exit 1; \
	fi
	@$(ANTENNA_PYTHON) $(CHECKS_PROJECT)/scripts/antenna_gate_pins.py $(ANTENNA_WORK)/cases/no_such.gds \
		$(ANTENNA_WORK)/cases/no_such_pins.tsv > $(ANTENNA_WORK)/cases/no_such_pins.log 2>&1; \
		echo $$? > $(ANTENNA_WORK)/cases/no_such_pins.status
	$(ANTENNA_PYTHON) $(CHECKS_PROJECT)/scripts/antenna_gate_pins.py $(ANTENNA_CELL_GDS) $(ANTENNA_WORK)/cases/gate_pins.tsv
	@t=$(ANTENNA_WORK)/cases/gate_pins.tsv; \
	count() { awk -F'\t' -v c=sky130_fd_sc_hd__$$1 -v p=$$2 '$$1==c && $$4==p' $$t | wc -l; }; \
	echo "gate pins: mux2_1 S $$(count mux2_1 S) A0 $$(count mux2_1 A0) A1 $$(count mux2_1 A1); sdfrbp_1 RESET_B $$(count sdfrbp_1 RESET_B); a21oi_1 B1 $$(count a21oi_1 B1)"; \
	if [ "$$(cat $(ANTENNA_WORK)/cases/no_such_pins.status)" = 2 ] \
		&& [ "$$(count mux2_1 S)" = 4 ] && [ "$$(count mux2_1 A0)" = 2 ] && [ "$$(count mux2_1 A1)" = 2 ] \
		&& [ "$$(count sdfrbp_1 RESET_B)" = 4 ] && [ "$$(count a21oi_1 B1)" = 2 ] \
		&& grep -q '^sky130_fd_sc_hd__sdfrbp_1	6750	445	RESET_B$$' $$t; then \
		echo "check-antenna-fails: the gate-pin table names the cells' gates as expected (RESET_B's met1-joined gates included), and a missing GDS stops it"; \
	else \
		echo "check-antenna-fails: the gate-pin table is wrong, see $$t"; exit 1; \
	fi
