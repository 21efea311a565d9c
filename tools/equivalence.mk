# Equivalence of each level's last netlist with the RTL
#
# tools/equivalence.sh synthesizes again with the stages that guide the checker, requires the
# flow's netlist byte for byte, writes the reference and the job, and proves the netlist of
# the layout that the flow wrote last (6_final.def at both levels; the synthesized netlist while
# a level has no final layout newer than it). The checker runs on four threads for at most
# EQUIVALENCE_BUDGET seconds a level.

EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 1200

# The partition's last layout, with scan flops and stitched chains
VAULT_PAIR_EQ_LAYOUT ?= $(VAULT_PAIR_BUILD)/6_final.def

# The top's last layout, after the routed repair, scan fix, ECO and threshold recovery, with the
# partition as a box
XBAR_EQ_LAYOUT ?= $(XBAR_BUILD)/6_final.def

.PHONY: equivalence-vault_pair equivalence-xbar equivalence-catch

equivalence-vault_pair:
	@PLATFORM_DIR=$(PLATFORM_DIR) EQ_TOP=vault_pair EQ_RTL="$(VAULT_PAIR_RTL)" \
		EQ_SDC=constraints/vault_pair_func.sdc EQ_MACROS=fakeregfile_64x64 EQ_BLACKBOX= \
		EQ_CLOCKS="cclk vclk rclk" EQ_FLOW_NETLIST=$(VAULT_PAIR_BUILD)/synth.v \
		EQ_LAYOUT=$(VAULT_PAIR_EQ_LAYOUT) EQ_BLOCK_LEFS= EQ_TIE_BOX_PINS= \
		EQ_THREADS=$(EQUIVALENCE_THREADS) EQ_BUDGET=$(EQUIVALENCE_BUDGET) \
		tools/equivalence.sh vault_pair

equivalence-xbar:
	@PLATFORM_DIR=$(PLATFORM_DIR) EQ_TOP=xbar EQ_RTL="$(XBAR_RTL)" \
		EQ_SDC=constraints/xbar_func.sdc EQ_MACROS=fakeregfile_128x64 EQ_BLACKBOX=vault_pair \
		EQ_CLOCKS="cclk lclk0 lclk1 lclk2 lclk3 $(foreach pair,0 1 2 3 4 5 6 7,vclk$(pair)) rclk sclk" \
		EQ_FLOW_NETLIST=$(XBAR_BUILD)/synth.v EQ_LAYOUT=$(XBAR_EQ_LAYOUT) EQ_BLOCK_LEFS=$(XBAR_PAIR_LEF) \
		EQ_TIE_BOX_PINS='scan_in*' \
		EQ_THREADS=$(EQUIVALENCE_THREADS) EQ_BUDGET=$(EQUIVALENCE_BUDGET) \
		tools/equivalence.sh xbar

# The check must fail on a copy of each level's netlist with inverters made buffers, and on the
# top's with the read clocks of two links' input-buffer macros swapped, which are gated nets of
# one clock that the clock stage connects again by name
equivalence-catch: equivalence-vault_pair-catch equivalence-xbar-catch equivalence-xbar-swap-catch

.PHONY: equivalence-vault_pair-catch equivalence-xbar-catch equivalence-xbar-swap-catch

equivalence-vault_pair-catch:
	scripts/expect_failure.sh "not proven" $(MAKE) --no-print-directory equivalence-vault_pair EQ_FAULT=inverters

equivalence-xbar-catch:
	scripts/expect_failure.sh "not proven" $(MAKE) --no-print-directory equivalence-xbar EQ_FAULT=inverters

equivalence-xbar-swap-catch:
	scripts/expect_failure.sh "not proven" $(MAKE) --no-print-directory equivalence-xbar EQ_FAULT=swap \
		EQ_SWAP_PINS='u_link0.u_buffer.g_macro[0].u_macro rclk u_link1.u_buffer.g_macro[0].u_macro rclk'

# The top's RTL against an earlier commit's (tools/equivalence_base.sh), on four threads
XBAR_EQ_RESETS := crst_n $(foreach link,0 1 2 3,lrst$(link)_n) $(foreach pair,0 1 2 3 4 5 6 7,vrst$(pair)_n) rrst_n
XBAR_EQ_CLOCKS := cclk lclk0 lclk1 lclk2 lclk3 $(foreach pair,0 1 2 3 4 5 6 7,vclk$(pair)) rclk sclk
SPINE_EQ_PROOF_FILES := tests/spine_compare/proof/vault_pair.sv tests/spine_compare/proof/input_buffer.sv

.PHONY: equivalence-release equivalence-gates equivalence-gates-catch

# Against release 1.1 from the end of a reset of every domain. Each partition sees its lanes
# masked by its destination bits, and the input buffers return lengths of 1 to 9 flits only.
equivalence-release:
	@PLATFORM_DIR=$(PLATFORM_DIR) EQ_BASE=6a35021 EQ_PROOF_FILES="$(SPINE_EQ_PROOF_FILES)" \
		EQ_BLACKBOX=vault_pair_core EQ_MODE=reset EQ_RESETS="$(XBAR_EQ_RESETS)" EQ_RESET_CYCLES=8 \
		EQ_MACROS=fakeregfile_128x64 EQ_SDC=constraints/xbar_func.sdc EQ_CLOCKS="$(XBAR_EQ_CLOCKS)" \
		EQ_THREADS=$(EQUIVALENCE_THREADS) EQ_BUDGET=$(EQUIVALENCE_BUDGET) \
		tools/equivalence_base.sh release

# The link read side's request and stream clock gates against the commit before them, with the
# partitions as boxes and each added clock gate taken as the enable of its flip-flops
equivalence-gates:
	@PLATFORM_DIR=$(PLATFORM_DIR) EQ_BASE=7183de9 EQ_PROOF_FILES= EQ_BLACKBOX=vault_pair EQ_MODE=replace \
		EQ_CLOCK_GATES=as_enables \
		EQ_MACROS=fakeregfile_128x64 EQ_SDC=constraints/xbar_func.sdc EQ_CLOCKS="$(XBAR_EQ_CLOCKS)" \
		EQ_THREADS=$(EQUIVALENCE_THREADS) EQ_BUDGET=$(EQUIVALENCE_BUDGET) \
		tools/equivalence_base.sh gates

# The check must fail on a copy of the candidate with inverters made buffers
equivalence-gates-catch:
	scripts/expect_failure.sh "not proven" $(MAKE) --no-print-directory equivalence-gates EQ_FAULT=1
