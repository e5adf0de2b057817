# Project checks beside sign-off, included by the root Makefile

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK = $(CHECKS_PROJECT)/build/ownchecks
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

.PHONY: fourstate fourstate-fails scan-quad scan-quad-fails flat-timing flat-timing-fails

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

# Two bad inputs at the slow corner: the top's SPEF read for u_quad2, and a
# ring skew limit of zero.
flat-timing-fails:
	@mkdir -p $(FLAT_WORK)
ifeq ($(FLAT_SOURCE),placed)
	$(FLAT_TIMING) placed $(FLAT_ROOT)
endif
	$(FLAT_TIMING) run $(FLAT_ROOT) --work $(FLAT_WORK)/wrong_spef --corners slow \
		--quad-spef u_quad2=$(FLAT_ROOT)/vpu_top/parasitics/ss_100C_1v60.spef > $(FLAT_WORK)/wrong_spef.out 2>&1 & \
	$(FLAT_TIMING) run $(FLAT_ROOT) --work $(FLAT_WORK)/skew_limit --corners slow \
		--set FLAT_RING_SKEW_LIMIT=0.0 > $(FLAT_WORK)/skew_limit.out 2>&1 & \
	wait
	@grep '^flat_timing: FAIL' $(FLAT_WORK)/wrong_spef.out $(FLAT_WORK)/skew_limit.out | cut -c1-200
	@if grep -q '^flat_timing: FAIL [0-9]* loaded drivers have no parasitics' $(FLAT_WORK)/wrong_spef.out \
		&& grep -q '^flat_timing: FAIL ring register skew' $(FLAT_WORK)/skew_limit.out; then \
		echo "flat-timing-fails: the wrong quad SPEF and the zero skew limit fail as expected"; \
	else \
		echo "flat-timing-fails: a bad input was not caught, see $(FLAT_WORK)/wrong_spef.out and skew_limit.out"; exit 1; \
	fi
