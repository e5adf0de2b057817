# Bench runs beside sign-off, included by the root Makefile

BENCH_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PDK_ROOT ?= /opt/pdk

.PHONY: bench-rf8 bench-rf8-fails bench-rf8-cases

# Bench runs mimd and simd_arith at RF_DEPTH = 8
RF8_WORK = $(BENCH_PROJECT)/build/rf8
RF8_TESTS = $(BENCH_PROJECT)/tests/rf8
RF8_RUNS = mimd simd_arith
RF8_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# The kit's SRAM model prints every access unless VERBOSE is 0.
$(RF8_WORK)/sram_model.v: $(RF8_SRAM)
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	@grep -q 'parameter VERBOSE = 0 ;' $@

# vpu_top passes no RF_DEPTH down, so the module defaults set the depth. The
# copy must have every default at 8, as many as the RTL has at 16.
# $(call rf8_rtl,RUN NAME,PATCH)
define rf8_rtl
	rm -rf $(RF8_WORK)/$(1)
	mkdir -p $(RF8_WORK)/$(1)
	cp -r $(BENCH_PROJECT)/rtl $(RF8_WORK)/$(1)/rtl
	$(if $(2),patch -s -p2 -d $(RF8_WORK)/$(1)/rtl < $(2))
	grep -rl 'RF_DEPTH = 16' $(RF8_WORK)/$(1)/rtl | xargs sed -i 's/RF_DEPTH = 16\b/RF_DEPTH = 8/'
	@defaults=$$(grep -ro 'RF_DEPTH = 16\b' $(BENCH_PROJECT)/rtl | wc -l); \
	changed=$$(grep -ro 'RF_DEPTH = 8\b' $(RF8_WORK)/$(1)/rtl | wc -l); \
	if [ "$$defaults" -eq 0 ] || [ "$$changed" -ne "$$defaults" ] || grep -rq 'RF_DEPTH = 16' $(RF8_WORK)/$(1)/rtl; then \
		echo "bench-rf8: $$changed of $$defaults RF_DEPTH defaults set to 8 in $(RF8_WORK)/$(1)/rtl"; exit 1; \
	fi
endef

# $(call rf8_build,RUN NAME)
define rf8_build
	verilator --binary -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		--Mdir $(RF8_WORK)/$(1)/obj --top-module vpu_top_tb -o bench \
		$(RF8_WORK)/sram_model.v $(RF8_TESTS)/clock_gate_cell.sv \
		$(RF8_WORK)/$(1)/rtl/vpu_pkg.sv $(RF8_WORK)/$(1)/rtl/lib/*.sv \
		$(RF8_WORK)/$(1)/rtl/quad/*.sv $(RF8_WORK)/$(1)/rtl/top/*.sv \
		$(BENCH_PROJECT)/tb/vpu_top_tb.sv > $(RF8_WORK)/$(1)/build.log 2>&1 \
		|| { tail -20 $(RF8_WORK)/$(1)/build.log; exit 1; }
endef

# The bench reads tests/cases below its working folder, so it runs in RF8_WORK.
# $(call rf8_run,RUN NAME,TEST)
define rf8_run
	cd $(RF8_WORK) && $(1)/obj/bench +verilator+seed+1 +test=$(2) +period_ns=12.345 > $(1)/$(2).log 2>&1
endef

bench-rf8-cases:
	rm -rf $(RF8_WORK)/tests/cases
	python3 $(BENCH_PROJECT)/model/make_cases.py --rf-depth 8 --out $(RF8_WORK)/tests/cases $(RF8_RUNS)

# A run passes only on its own BENCH PASS line with no error before it.
bench-rf8: bench-rf8-cases $(RF8_WORK)/sram_model.v
	$(call rf8_rtl,good,)
	$(call rf8_build,good)
	@failed=""; \
	for run in $(RF8_RUNS); do \
		$(call rf8_run,good,$$run); \
		if grep -q '^BENCH PASS$$' $(RF8_WORK)/good/$$run.log && ! grep -q '^BENCH ERROR' $(RF8_WORK)/good/$$run.log; then \
			echo "bench-rf8: $$run passes"; \
		else \
			echo "bench-rf8: $$run FAIL, see $(RF8_WORK)/good/$$run.log"; \
			grep -m 5 '^BENCH' $(RF8_WORK)/good/$$run.log; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-rf8: FAIL at RF_DEPTH = 8:$$failed"; exit 1; fi; \
	echo "bench-rf8: PASS, $(RF8_RUNS) at RF_DEPTH = 8"

# The same mimd run on a copy without the DR-19 fix. It must end in BENCH FAIL,
# its first error must be a wrong output beat, and the watchdog must not fire,
# so that a hang or a broken build does not count as the fault being seen.
bench-rf8-fails: bench-rf8
	$(call rf8_rtl,dr19,$(RF8_TESTS)/dr19_entries_above_depth.patch)
	$(call rf8_build,dr19)
	-$(call rf8_run,dr19,mimd)
	@grep -m 3 '^BENCH' $(RF8_WORK)/dr19/mimd.log || true
	@if grep -q '^BENCH FAIL' $(RF8_WORK)/dr19/mimd.log \
		&& grep -m 1 '^BENCH ERROR' $(RF8_WORK)/dr19/mimd.log | grep -q ': lout beat [0-9]*: got' \
		&& ! grep -q 'watchdog' $(RF8_WORK)/dr19/mimd.log; then \
		echo "bench-rf8-fails: mimd without the DR-19 fix fails on its results, as expected"; \
	else \
		echo "bench-rf8-fails: mimd without the DR-19 fix did not fail as expected, see $(RF8_WORK)/dr19/mimd.log"; exit 1; \
	fi

# Directed claim cases
# tb/line_claim_tb.sv drives vpu_top through the cases of the claim-timing
# review (doc/design_review.rst, DR-25 to DR-34), a sweep of line lengths and
# random phases, and checks the issue order, the SRAM ports, the row buffers
# and the line rates. A run passes only on its own BENCH PASS line.
REVIEW_WORK = $(BENCH_PROJECT)/build/review
REVIEW_TESTS = $(BENCH_PROJECT)/tests/review
REVIEW_CASES = op_hold out_claim in_claim both_urgent short_in short_out idle_row start_grant empty_line read_path lengths random
REVIEW_BAD = op_input_without_skid:op_hold out_urgency_without_grant:out_claim in_urgency_after_grant:in_claim \
	one_access_per_edge:both_urgent grant_only_urgent_rows:idle_row grants_in_mimd:start_grant \
	read_registers_added:read_path two_input_rows:short_in no_drain_credit:short_out empty_line_at_once:empty_line \
	three_output_rows:lengths output_request_without_buffer:random

$(REVIEW_WORK)/sram_model.v: $(RF8_SRAM)
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	@grep -q 'parameter VERBOSE = 0 ;' $@

# $(call review_build,RUN FOLDER,RTL FOLDER), one shell command
review_build = mkdir -p $(1) && verilator --binary -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--Mdir $(1)/obj --top-module line_claim_tb -o bench \
	$(REVIEW_WORK)/sram_model.v $(RF8_TESTS)/clock_gate_cell.sv \
	$(2)/vpu_pkg.sv $(2)/lib/*.sv $(2)/quad/*.sv $(2)/top/*.sv \
	$(BENCH_PROJECT)/tb/line_claim_tb.sv > $(1)/build.log 2>&1 \
	|| { tail -20 $(1)/build.log; exit 1; }

.PHONY: bench-review bench-review-fails

bench-review: $(REVIEW_WORK)/sram_model.v
	rm -rf $(REVIEW_WORK)/good
	$(call review_build,$(REVIEW_WORK)/good,$(BENCH_PROJECT)/rtl)
	@failed=""; \
	for run in $(REVIEW_CASES); do \
		log=$(REVIEW_WORK)/good/$$run.log; \
		$(REVIEW_WORK)/good/obj/bench +verilator+seed+1 +case=$$run > $$log 2>&1; \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH ERROR' $$log; then \
			echo "bench-review: $$run passes"; \
		else \
			echo "bench-review: $$run FAIL, see $$log"; \
			grep -m 3 '^BENCH' $$log; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-review: FAIL:$$failed"; exit 1; fi; \
	echo "bench-review: PASS, $(REVIEW_CASES)"

# Each passing run on a copy of the RTL with its patch from tests/review. It
# must end in BENCH FAIL with an error of its own and no watchdog.
bench-review-fails: $(REVIEW_WORK)/sram_model.v
	@failed=""; \
	for pair in $(REVIEW_BAD); do \
		patch=$${pair%%:*}; run=$${pair##*:}; \
		work=$(REVIEW_WORK)/bad_$$patch; \
		rm -rf $$work; mkdir -p $$work; \
		cp -r $(BENCH_PROJECT)/rtl $$work/rtl; \
		patch -s -p2 -d $$work/rtl < $(REVIEW_TESTS)/$$patch.patch || exit 1; \
		$(call review_build,$$work,$$work/rtl); \
		$$work/obj/bench +verilator+seed+1 +case=$$run > $$work/$$run.log 2>&1; \
		if grep -q '^BENCH FAIL' $$work/$$run.log && grep -q '^BENCH ERROR' $$work/$$run.log \
			&& ! grep -q 'watchdog' $$work/$$run.log; then \
			echo "bench-review-fails: $$run with $$patch fails, as expected"; \
			grep -m 1 '^BENCH ERROR' $$work/$$run.log; \
		else \
			echo "bench-review-fails: $$run with $$patch did not fail as expected, see $$work/$$run.log"; \
			failed="$$failed $$patch"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-review-fails: FAIL:$$failed"; exit 1; fi; \
	echo "bench-review-fails: PASS, every bad input caught"

# Input slot of every line past the 16-bit wrap of the line count
# tb/line_slot_tb.sv drives vpu_line_in alone through 70,000 lines of one beat
# with LIN_SLOTS changed between lines and held at 3 across line 65,536, and
# checks the row of every line. A run passes only on its own BENCH PASS line.
SLOT_WORK = $(BENCH_PROJECT)/build/line_slot
# bad inputs, each with the first line at which its run must fail
SLOT_BAD = $(BENCH_PROJECT)/tests/faults/line_slot_of_the_moment.patch:0 \
	$(BENCH_PROJECT)/tests/line_slot/count16_modulo.patch:65536

# $(call slot_build,RUN FOLDER,RTL FOLDER), one shell command
slot_build = mkdir -p $(1) && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	--Mdir $(1)/obj --top-module line_slot_tb -o bench \
	$(2)/vpu_pkg.sv $(2)/top/vpu_line_in.sv $(BENCH_PROJECT)/tb/line_slot_tb.sv > $(1)/build.log 2>&1 \
	|| { tail -20 $(1)/build.log; exit 1; }

.PHONY: bench-line-slot bench-line-slot-fails

bench-line-slot:
	rm -rf $(SLOT_WORK)/good
	$(call slot_build,$(SLOT_WORK)/good,$(BENCH_PROJECT)/rtl)
	@$(SLOT_WORK)/good/obj/bench > $(SLOT_WORK)/good/run.log 2>&1; \
	grep -m 3 '^BENCH\|lines written' $(SLOT_WORK)/good/run.log; \
	if grep -q '^BENCH PASS$$' $(SLOT_WORK)/good/run.log && ! grep -q '^BENCH ERROR' $(SLOT_WORK)/good/run.log; then \
		echo "bench-line-slot: PASS"; \
	else \
		echo "bench-line-slot: FAIL, see $(SLOT_WORK)/good/run.log"; exit 1; \
	fi

# Each bad input on a copy of the RTL. Its run must end in BENCH FAIL, its
# first error must be a line in the wrong row at or after the given line, and
# the watchdog must not fire.
bench-line-slot-fails:
	@failed=""; \
	for pair in $(SLOT_BAD); do \
		patch=$${pair%%:*}; from=$${pair##*:}; \
		name=$$(basename $$patch .patch); work=$(SLOT_WORK)/bad_$$name; \
		rm -rf $$work; mkdir -p $$work; \
		cp -r $(BENCH_PROJECT)/rtl $$work/rtl; \
		patch -s -p2 -d $$work/rtl < $$patch || exit 1; \
		$(call slot_build,$$work,$$work/rtl); \
		$$work/obj/bench > $$work/run.log 2>&1; \
		first=$$(grep -m 1 '^BENCH ERROR' $$work/run.log); \
		line=$$(echo "$$first" | sed -n 's/.*: line \([0-9]*\) with .*/\1/p'); \
		if grep -q '^BENCH FAIL' $$work/run.log && [ -n "$$line" ] && [ "$$line" -ge "$$from" ] \
			&& ! grep -q 'watchdog' $$work/run.log; then \
			echo "bench-line-slot-fails: $$name fails from line $$line, as expected"; \
			echo "$$first"; \
		else \
			echo "bench-line-slot-fails: $$name did not fail as expected, see $$work/run.log"; \
			failed="$$failed $$name"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-line-slot-fails: FAIL:$$failed"; exit 1; fi; \
	echo "bench-line-slot-fails: PASS, every bad input caught"
