# Hand-off to the chip team, included by the root Makefile

HANDOFF_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Inputs come from one build folder (HANDOFF_SOURCE=<build> reads another
# checkout's build), and the set is written into this checkout's own build.
HANDOFF_SOURCE ?= $(BUILD_DIR)
HANDOFF_QUAD_RESULTS ?= $(HANDOFF_SOURCE)/vpu_quad/results
HANDOFF_TOP_RESULTS ?= $(HANDOFF_SOURCE)/vpu_top/results
HANDOFF_SIGNOFF ?= $(HANDOFF_SOURCE)/signoff
HANDOFF_FLAT ?= $(HANDOFF_SOURCE)/ownchecks/flat/run
HANDOFF_DIR ?= $(HANDOFF_PROJECT)/build/handoff

HANDOFF = python3 $(HANDOFF_PROJECT)/scripts/handoff.py

.PHONY: handoff handoff-fails

HANDOFF_INPUTS = --quad-results $(HANDOFF_QUAD_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) \
	--signoff $(HANDOFF_SIGNOFF) --flat $(HANDOFF_FLAT)

handoff:
	$(HANDOFF) $(HANDOFF_INPUTS) --out $(HANDOFF_DIR)

# Bad inputs, each in a folder of links to the real ones with one change: the
# top's ff_n40C_1v95 SPEF left out, a quad Liberty view other than the one the
# top was signed off with, a flat timing report older than the databases, and
# the top's SPEF in place of the quad's. Each run must fail on its own cause
# and leave no hand-off folder.
HANDOFF_FAILS = $(HANDOFF_PROJECT)/build/handoff_fails
HANDOFF_REAL_SIGNOFF = $(abspath $(HANDOFF_SIGNOFF))
HANDOFF_REAL_QUAD = $(abspath $(HANDOFF_QUAD_RESULTS))

# $(call handoff_case,NAME,EXPECTED TEXT,REPLACED INPUT)
define handoff_case
	$(HANDOFF) $(HANDOFF_INPUTS) $(3) --out $(HANDOFF_FAILS)/$(1)/handoff > $(HANDOFF_FAILS)/$(1).log 2>&1; \
		echo $$? > $(HANDOFF_FAILS)/$(1).status
	@grep '^handoff:' $(HANDOFF_FAILS)/$(1).log
	@if [ "$$(cat $(HANDOFF_FAILS)/$(1).status)" != 0 ] && grep -qF '$(2)' $(HANDOFF_FAILS)/$(1).log \
		&& [ ! -e $(HANDOFF_FAILS)/$(1)/handoff ] && [ ! -e $(HANDOFF_FAILS)/$(1)/handoff.partial ]; then \
		echo "handoff-fails: $(1) fails as expected"; \
	else \
		echo "handoff-fails: $(1) was not caught, see $(HANDOFF_FAILS)/$(1).log"; exit 1; \
	fi
endef

handoff-fails:
	rm -rf $(HANDOFF_FAILS)
	mkdir -p $(HANDOFF_FAILS)/missing_spef/signoff/vpu_top/parasitics
	ln -s $(HANDOFF_REAL_SIGNOFF)/vpu_quad $(HANDOFF_FAILS)/missing_spef/signoff/vpu_quad
	ln -s $(HANDOFF_REAL_SIGNOFF)/vpu_top/report.json $(HANDOFF_FAILS)/missing_spef/signoff/vpu_top/
	ln -s $(addprefix $(HANDOFF_REAL_SIGNOFF)/vpu_top/parasitics/,ss_100C_1v60.spef tt_025C_1v80.spef) \
		$(HANDOFF_FAILS)/missing_spef/signoff/vpu_top/parasitics/
	$(call handoff_case,missing_spef,handoff: missing or empty $(HANDOFF_FAILS)/missing_spef/signoff/vpu_top/parasitics/ff_n40C_1v95.spef,--signoff $(HANDOFF_FAILS)/missing_spef/signoff)
	@test "$$(grep -c '^handoff: missing' $(HANDOFF_FAILS)/missing_spef.log)" = 1

	mkdir -p $(HANDOFF_FAILS)/changed_liberty/results
	ln -s $(addprefix $(HANDOFF_REAL_QUAD)/,6_final.odb 6_final.gds vpu_quad.lef vpu_quad_fast.lib vpu_quad_typical.lib) \
		$(HANDOFF_FAILS)/changed_liberty/results/
	{ cat $(HANDOFF_REAL_QUAD)/vpu_quad_slow.lib; echo '/* changed */'; } > $(HANDOFF_FAILS)/changed_liberty/results/vpu_quad_slow.lib
	$(call handoff_case,changed_liberty,vpu_quad_slow.lib differs from the build/vpu_quad/results/vpu_quad_slow.lib that sign-off of vpu_top read,--quad-results $(HANDOFF_FAILS)/changed_liberty/results)

	mkdir -p $(HANDOFF_FAILS)/old_flat/flat
	cp -p $(HANDOFF_FLAT)/flat_timing_slow.log $(HANDOFF_FLAT)/flat_timing_fast.log $(HANDOFF_FAILS)/old_flat/flat/
	touch -d '2000-01-01 00:00 UTC' $(HANDOFF_FAILS)/old_flat/flat/flat_timing_fast.log
	$(call handoff_case,old_flat,flat_timing_fast.log (2000-01-01 00:00 UTC) is older than,--flat $(HANDOFF_FAILS)/old_flat/flat)

	mkdir -p $(HANDOFF_FAILS)/wrong_spef/signoff/vpu_quad/parasitics
	ln -s $(HANDOFF_REAL_SIGNOFF)/vpu_top $(HANDOFF_FAILS)/wrong_spef/signoff/vpu_top
	ln -s $(HANDOFF_REAL_SIGNOFF)/vpu_quad/report.json $(HANDOFF_FAILS)/wrong_spef/signoff/vpu_quad/report.json
	ln -s $(HANDOFF_REAL_SIGNOFF)/vpu_top/parasitics/ss_100C_1v60.spef $(HANDOFF_FAILS)/wrong_spef/signoff/vpu_quad/parasitics/
	ln -s $(HANDOFF_REAL_SIGNOFF)/vpu_quad/parasitics/tt_025C_1v80.spef $(HANDOFF_REAL_SIGNOFF)/vpu_quad/parasitics/ff_n40C_1v95.spef \
		$(HANDOFF_FAILS)/wrong_spef/signoff/vpu_quad/parasitics/
	$(call handoff_case,wrong_spef,wrong_spef/signoff/vpu_quad/parasitics/ss_100C_1v60.spef does not start as expected,--signoff $(HANDOFF_FAILS)/wrong_spef/signoff)
	@echo "handoff-fails: every bad input was caught"

# Timing of one level read back from the hand-off set: cell Liberty of the
# corner, the kit's SRAM view and, at the top, the quad's own Liberty view
.PHONY: handoff-timing handoff-timing-fails
HANDOFF_LEVEL ?= vpu_top
HANDOFF_MODE ?= func
HANDOFF_CORNER ?= ss_100C_1v60
HANDOFF_SPEF ?=
HANDOFF_TIMING_WORK = $(HANDOFF_PROJECT)/build/handoff_timing
HANDOFF_ROLE = $(if $(findstring ss_,$(HANDOFF_CORNER)),slow,$(if $(findstring ff_,$(HANDOFF_CORNER)),fast,typical))
HANDOFF_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(HANDOFF_CORNER).lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(if $(filter vpu_top,$(HANDOFF_LEVEL)),$(HANDOFF_DIR)/vpu_quad/lib/vpu_quad_$(HANDOFF_ROLE).lib)
HANDOFF_TIMING_LOG = $(HANDOFF_TIMING_WORK)/$(HANDOFF_LEVEL)_$(HANDOFF_MODE)_$(HANDOFF_CORNER)$(if $(HANDOFF_SPEF),_other_spef).log

handoff-timing:
	@mkdir -p $(HANDOFF_TIMING_WORK)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_MODE=$(HANDOFF_MODE) HANDOFF_CORNER=$(HANDOFF_CORNER) \
		HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_LIBS="$(HANDOFF_LIBS)" SIGNOFF_ROLE=$(HANDOFF_ROLE) \
		sta -no_init -exit $(HANDOFF_PROJECT)/scripts/handoff_timing.tcl > $(HANDOFF_TIMING_LOG) 2>&1; \
		status=$$?; grep '^handoff_timing:' $(HANDOFF_TIMING_LOG) || tail -5 $(HANDOFF_TIMING_LOG); exit $$status

# The quad's netlist with the top's SPEF, whose nets it does not have
handoff-timing-fails:
	@$(MAKE) --no-print-directory handoff-timing HANDOFF_LEVEL=vpu_quad HANDOFF_MODE=func HANDOFF_CORNER=ss_100C_1v60 \
		HANDOFF_SPEF=$(HANDOFF_DIR)/vpu_top/parasitics/vpu_top_ss_100C_1v60.spef > $(HANDOFF_TIMING_WORK)/fails.out 2>&1; \
	status=$$?; cat $(HANDOFF_TIMING_WORK)/fails.out; \
	if [ $$status != 0 ] && grep -q '^handoff_timing: FAIL vpu_quad func ss_100C_1v60, [0-9]* loaded drivers have no parasitics' $(HANDOFF_TIMING_WORK)/fails.out; then \
		echo "handoff-timing-fails: the top's SPEF on the quad fails as expected"; \
	else \
		echo "handoff-timing-fails: the top's SPEF on the quad was not caught, see $(HANDOFF_TIMING_LOG)"; exit 1; \
	fi
