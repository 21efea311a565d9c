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
