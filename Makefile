# Rawanga-XBAR

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/checks.mk
include tools/equivalence.mk
include flow/vault_pair.mk
include flow/xbar.mk
include flow/handoff.mk
-include model/model.mk

.PHONY: help ci bench bench-fast early check-floorplan equivalence signoff signoff-vault_pair signoff-xbar \
	own-checks own-checks-catch clean

help:
	@echo "make ci          what CI runs: sign-off's design, bench and lock checks, the flow, early checks, equivalence"
	@echo "make bench       sign-off's lock, design and bench checks"
	@echo "make vault_pair  the partition's flow as far as it goes"
	@echo "make xbar        the top from RTL to GDS, on the partition's views"
	@echo "make model       the protocol models (outside CI)"
	@echo "make signoff     every level to GDS and its whole sign-off, then the project's own checks"
	@echo "make own-checks  the project's own checks on the layouts in build/"

# Sign-off's function checks on the sources
bench:
	signoff run signoff/xbar.toml --only lock,design,bench --out build/signoff/bench

# Sign-off's early checks on each level's placed layout
early: vault_pair-early xbar-early

# Hold the placed layouts to the floorplan and scan targets
check-floorplan: vault_pair-check xbar-check

ci:
	scripts/ci.sh

# Prove each level's last netlist equal to the RTL, both levels even if one fails
equivalence:
	@status=0; \
	for level in vault_pair xbar; do $(MAKE) --no-print-directory equivalence-$$level || status=1; done; \
	exit $$status

.PHONY: flow-gate flow-gate-catch

# Judge each level's flow reports: constraints, endpoints, supplies, macros, slack, overflow, routing
flow-gate:
	scripts/flow_gate.sh vault_pair xbar

# The gate must pass the complete case and fail on negative setup slack and an unmatched constraint
flow-gate-catch:
	scripts/flow_gate.sh --cases

# A whole sign-off of each level, on eight cores; SIGNOFF_FLAGS += --record writes the figures
# to runs/signoff.csv
SIGNOFF_FLAGS ?= -j 8
SIGNOFF_LEVELS := vault_pair xbar

# The project's own checks, run after the sign-off of every level
OWN_CHECKS := four-state scan-flush check-floorplan vault_pair-clock-check vault_pair-hold-share \
	vault_pair-slvt-share xbar-clock-check xbar-hold-share xbar-slvt-share xbar-shift-check xbar-shift-window \
	flat-timing power-targets

# Build and sign off each level, then run the own checks, all of them even when one fails
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff.sh $(addprefix --level ,$(SIGNOFF_LEVELS)) $(OWN_CHECKS)

signoff-vault_pair: vault_pair-layout
	signoff run signoff/vault_pair.toml $(SIGNOFF_FLAGS)

# The top reads the partition's abstract, views and GDS, so the partition is built first
signoff-xbar: vault_pair-layout
	$(MAKE) --no-print-directory xbar-layout
	signoff run signoff/xbar.toml $(SIGNOFF_FLAGS)

# Run the own checks alone on the layouts in build/
own-checks:
	SIGNOFF_LOGS=build/own_checks scripts/signoff.sh $(OWN_CHECKS)

# The run must fail on the reset check's broken case and still run the check after it
own-checks-catch:
	FOUR_STATE_CASE=four_state_vault_valid FOUR_STATE_SEEDS=1 SIGNOFF_LOGS=build/own_checks_catch \
		scripts/expect_failure.sh "^four-state  *FAIL" scripts/signoff.sh four-state vault_pair-slvt-share
	grep "^vault_pair-slvt-share  *pass" build/own_checks_catch/summary.txt

clean:
	rm -rf build/*

.PHONY: four-state four-state-catch scan-flush scan-flush-catch spine-compare spine-compare-catch \
	spine-review spine-review-catch

# Four-state reset check of both levels. FOUR_STATE_CASE swaps in a broken copy from tests/cases.
four-state:
	FOUR_STATE_CASE=$(FOUR_STATE_CASE) FOUR_STATE_SEEDS="$(FOUR_STATE_SEEDS)" \
		scripts/four_state.sh vault_pair xbar

# The reset check must fail on a register whose reset line is deleted
four-state-catch:
	scripts/expect_failure.sh "is unknown" \
		$(MAKE) --no-print-directory four-state FOUR_STATE_CASE=four_state_vault_valid FOUR_STATE_SEEDS=1

# Every bench run with release 1.1's spine beside the design: ports equal at every clock edge, and
# each partition's lane data equal wherever its destination bits are set
spine-compare:
	scripts/spine_compare.sh

# The comparison must fail on a copy of the east bank whose gate leaves out one eastern
# destination bit
spine-compare-catch:
	SPINE_COMPARE_FAULT=1 scripts/expect_failure.sh "beat differs" scripts/spine_compare.sh

# The read sides and spine beside release 1.1's, with random traffic, grants held off, core and
# link resets and open test enables, every launched beat checked against the buffer and every
# eastern beat against the east bank
spine-review:
	scripts/spine_review.sh

# The review bench must fail on an east bank whose gate leaves out one eastern destination bit
spine-review-catch:
	SPINE_REVIEW_FAULT=1 SPINE_REVIEW_CYCLES=3000 scripts/expect_failure.sh "east bank does not hold" \
		scripts/spine_review.sh

# Scan shift through every chain of each level's final netlist; the top's chains pass through
# the partition's, so the partition goes first
scan-flush: $(VAULT_PAIR_BUILD)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_flush.sh vault_pair
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_flush.sh xbar

# The scan check must fail on a copy of the netlist with one scan input of chain 1 left open
scan-flush-catch: $(VAULT_PAIR_BUILD)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) SCAN_CUT=1 scripts/expect_failure.sh "do not shift" \
		scripts/scan_flush.sh vault_pair

.PHONY: flat-timing flat-timing-catch flat-parasitics

# Flat timing: the top's and the partition's final netlists linked, each copy with its own
# parasitics, in both modes at SS, TT and FF. The top is taken from its newest stage and its
# wires are estimated until it is routed. FLAT_TOP and FLAT_PAIR may name sign-off's folders.
FLAT_TOP_LAYOUT ?= $(firstword $(shell ls -t $(wildcard $(XBAR_BUILD)/6_final.def $(XBAR_BUILD)/6_final.odb \
	$(XBAR_BUILD)/5_4_leakage.odb $(XBAR_BUILD)/5_3_eco.odb $(XBAR_BUILD)/5_2_route.odb $(XBAR_BUILD)/5_1_grt.odb $(XBAR_BUILD)/4_cts.odb) 2>/dev/null))
FLAT_PAIR_SIGNOFF ?= $(wildcard build/signoff/vault_pair)
FLAT_TOP_SIGNOFF ?= $(wildcard build/signoff/xbar)
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=4 FLAT_PAIR_SIGNOFF=$(FLAT_PAIR_SIGNOFF) \
	FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF)

# The layouts are no prerequisites, so that flat timing never starts a level's flow
flat-parasitics:
	@mkdir -p build/flat/logs
	$(FLAT_ENV) FLAT_LEVEL=vault_pair FLAT_LAYOUT=$(VAULT_PAIR_BUILD)/6_final.def $(EXTRACTION) \
		scripts/flat_parasitics.tcl > build/flat/logs/parasitics_vault_pair.log 2>&1 \
		|| { tail -5 build/flat/logs/parasitics_vault_pair.log; exit 1; }
	@cat build/flat/vault_pair/source.txt
	$(FLAT_ENV) FLOW_OUT=$(XBAR_BUILD) FLAT_LEVEL=xbar FLAT_LAYOUT=$(FLAT_TOP_LAYOUT) FLAT_PAIR_LEF=$(XBAR_PAIR_LEF) \
		$(if $(filter %.odb,$(FLAT_TOP_LAYOUT)),$(LAYOUT),$(EXTRACTION)) scripts/flat_parasitics.tcl \
		> build/flat/logs/parasitics_xbar.log 2>&1 || { tail -5 build/flat/logs/parasitics_xbar.log; exit 1; }
	@cat build/flat/xbar/source.txt

flat-timing: flat-parasitics
	$(FLAT_ENV) scripts/flat_timing.sh

# Flat timing must fail on a partition without parasitics and on shift constraints with a cut period
flat-timing-catch: flat-parasitics
	@rm -rf build/flat/cases && mkdir -p build/flat/cases/no_spef/layout
	ln -s $(abspath build/flat/vault_pair/layout/final.v) build/flat/cases/no_spef/layout/final.v
	$(FLAT_ENV) FLAT_PAIR=build/flat/cases/no_spef FLAT_MODES=func FLAT_CORNERS=SS FLAT_OUT_DIR=build/flat/cases/out \
		scripts/expect_failure.sh "FAIL: missing build/flat/cases/no_spef/parasitics/SS.spef" scripts/flat_timing.sh
	sed 's/^set shift_period .*/set shift_period 400/' constraints/xbar_shift.sdc > build/flat/cases/xbar_shift_cut.sdc
	$(FLAT_ENV) FLAT_SDC_SHIFT=build/flat/cases/xbar_shift_cut.sdc FLAT_MODES=shift FLAT_CORNERS=FF \
		FLAT_OUT_DIR=build/flat/cases/out scripts/expect_failure.sh "shift *FF *setup .*FAIL" scripts/flat_timing.sh

.PHONY: power-breakdown power-breakdown-catch power-targets power-targets-catch

# Power by unit, group, threshold and activity from each level's sign-off power run. POWER_SIGNOFF
# and POWER_BUILD may name another run's sign-off and layout folders.
POWER_SIGNOFF ?= build/signoff
POWER_BUILD ?= build
POWER_OUT ?= build/power

power-breakdown:
	scripts/power_breakdown.py --level vault_pair --signoff $(POWER_SIGNOFF)/vault_pair \
		--netlist $(POWER_BUILD)/vault_pair/6_final.v --def $(POWER_BUILD)/vault_pair/6_final.def \
		--limits signoff/vault_pair.limits.toml --out $(POWER_OUT)/vault_pair
	scripts/power_breakdown.py --level xbar --signoff $(POWER_SIGNOFF)/xbar \
		--partition $(POWER_SIGNOFF)/vault_pair --partition-units $(POWER_OUT)/vault_pair/units.json \
		--netlist $(POWER_BUILD)/xbar/6_final.v --def $(POWER_BUILD)/xbar/6_final.def \
		--limits signoff/xbar.limits.toml --out $(POWER_OUT)/xbar

# The breakdown must fail on an activity file with a line cut short
power-breakdown-catch:
	@rm -rf $(POWER_OUT)/cases && mkdir -p $(POWER_OUT)/cases/cut_activity/activity
	ln -s $(abspath $(POWER_SIGNOFF)/vault_pair/power) $(POWER_OUT)/cases/cut_activity/power
	ln -s $(abspath $(POWER_SIGNOFF)/vault_pair/report.json) $(POWER_OUT)/cases/cut_activity/report.json
	cp $(POWER_SIGNOFF)/vault_pair/activity/run.log $(POWER_OUT)/cases/cut_activity/activity/
	sed '100s/ [^ ]*}$$/}/' $(POWER_SIGNOFF)/vault_pair/activity/activity.tcl \
		> $(POWER_OUT)/cases/cut_activity/activity/activity.tcl
	scripts/expect_failure.sh "activity.tcl:100: line does not parse" scripts/power_breakdown.py --level vault_pair \
		--signoff $(POWER_OUT)/cases/cut_activity --netlist $(POWER_BUILD)/vault_pair/6_final.v \
		--def $(POWER_BUILD)/vault_pair/6_final.def --limits signoff/vault_pair.limits.toml \
		--out $(POWER_OUT)/cases/out

# Release 1.2's power targets against release 1.1's figures, from each level's sign-off power run
POWER_TARGETS_ARGS = --xbar-netlist $(POWER_BUILD)/xbar/6_final.v --xbar-def $(POWER_BUILD)/xbar/6_final.def \
	--vault_pair-signoff $(POWER_SIGNOFF)/vault_pair --vault_pair-netlist $(POWER_BUILD)/vault_pair/6_final.v \
	--vault_pair-def $(POWER_BUILD)/vault_pair/6_final.def

power-targets:
	scripts/power_targets.py --xbar-signoff $(POWER_SIGNOFF)/xbar $(POWER_TARGETS_ARGS)

# The targets must fail on a top whose logic draws ten times the power in sign-off's table
power-targets-catch:
	@rm -rf $(POWER_OUT)/target_cases && mkdir -p $(POWER_OUT)/target_cases/raised/power
	ln -s $(abspath $(POWER_SIGNOFF)/xbar/activity) $(POWER_OUT)/target_cases/raised/activity
	ln -s $(abspath $(POWER_SIGNOFF)/xbar/report.json) $(POWER_OUT)/target_cases/raised/report.json
	ln -s $(abspath $(POWER_SIGNOFF)/xbar/power/power.tcl) $(POWER_OUT)/target_cases/raised/power/power.tcl
	awk 'BEGIN { FS = OFS = "\t" } NR > 1 && $$2 !~ /^(fakeregfile|vault_pair$$)/ { for (i = 3; i <= 6; i++) $$i *= 10 } 1' \
		$(POWER_SIGNOFF)/xbar/power/instances.tsv > $(POWER_OUT)/target_cases/raised/power/instances.tsv
	scripts/expect_failure.sh "top logic power at TT, workload: .*FAIL" scripts/power_targets.py \
		--xbar-signoff $(POWER_OUT)/target_cases/raised $(POWER_TARGETS_ARGS)
