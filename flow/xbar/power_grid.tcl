# Crossbar top, power grid

# Size the grid from the currents
# The top's static drop budget is 2% of 0.7 V, 14 mV on each rail. At 0.7 V the grid carries about
# 0.6 A: eight partitions at about 50 mW each (30,000 cells at 1.41 GHz plus 8 x 1.2 mW of SRAM), the
# top's own 32,000 cells at about 60 mW and sixteen buffer macros at 2.0 mW.
# Partitions: 71 mA each enter through their M6 rails (5.4 um pitch) from M7 straps at 10.8 um, about
# 25 rails x 6 straps = 150 via stacks a net, so 0.5 mA a stack through about 0.5 ohm is 0.25 mV.
# Macros: a buffer macro draws 2.9 mA from its M4 rails. The standard M5 straps (0.12 um at 5.4 um,
# 3.9 ohm/um) would bring it through one or two straps and drop about 15 mV, over budget alone, so each
# macro gets M5 straps at 1.08 um: 8 straps a net, 0.36 mA each over at most 2.7 um to an M6 strap,
# about 2 mV.
# Cells: about 0.6 uW/um2 gives 0.23 uA per um of rail; M1 and M2 rails (27 ohm/um together) fed from M5
# every 5.4 um drop 0.23 uA x 27 x 5.4^2 / 8, about 0.02 mV. M6 at 5.4 um (0.288 um wide, 2.6 ohm/um)
# and M7 at 10.8 um (0.544 um, 1.4 ohm/um) carry the sum to the M7 pins with under 2 mV.

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 cuts apart
# pdngen's default via array puts V6 cuts closer than the deck's spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Buffer macro grid
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

# Partition grid
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells vault_pair
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
