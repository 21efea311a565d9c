# Simulator commands of the reset and scan checks
#
# The check scripts set $list, $top and $seed (and $include for the scan bench) before they
# run these commands.

# Four-state RTL simulation. RTL assertions are left out because a synchronized reset is
# unknown for its first two edges after power-up, which fails every `disable iff (rst)`
# property before the reset has arrived; the main testbench checks them.
export FOUR_STATE_SIM = poppy sim --threads 1 --no-assert --seed $$seed -f $$list --top $$top

# Gate-level simulation of a placed netlist with the kit's cell models, without timing
export SCAN_SIM = poppy sim --threads 1 -nospecify +incdir+$$include -f $$list --top $$top

# Netlist and chain trace of a final netlist or a placed layout
export SCAN_NETLIST = laypnr -no_splash -exit

# Two-state build and run of the testbench with release 1.1's spine beside the design. Every
# register starts at 0, so that both copies start alike.
export SPINE_COMPARE_BUILD = poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial 0 --x-assign 0 \
	--build-jobs 2 --Mdir $$work/obj --binary --top-module xbar_tb -o bench -Irtl -f $$list
export SPINE_COMPARE_RUN = timeout 600 $$work/obj/bench

# Four-state run of the spine review bench, and the options that start the read sides, the
# spines and their clock gates from a random state instead
export SPINE_REVIEW_SIM = poppy sim --threads 1 --seed $$seed -f $$list --top spine_review_tb
export SPINE_REVIEW_RANDOM_START = --two-state=random:$$seed --two-state-module link_read \
	--two-state-module old_link_read --two-state-module spine_lane --two-state-module old_spine_lane \
	--two-state-module ICGx1_ASAP7_75t_R
