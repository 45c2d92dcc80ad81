# Carpinus-NMS power grid

# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5, mesh on M8 and M9
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# Place the M5 pairs about every 7.2 um rather than 10.8. A row that ends beside an SRAM
# halo is fed from one side only, and the heaviest clock buffers and read registers sit
# at those ends, facing the SRAM pins.
# Keep each pair inside one 0.57 um global-route gcell: 7.41 um is 13 gcells, and the
# offset puts the pair 0.13 um into its gcell. A pair across a gcell edge takes M4 and
# M6 capacity from both gcells, and every overflowing edge of the first trials in this
# outline lay on such a pair over the register file.
# Of the offsets that keep that, 1.96 um puts two pairs clear of the halos in every gap
# of the north macro row. With one pair in the gap between bands 1 and 2, where both bus
# stages sit, the static drop reached 3.5%.
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 7.41 -offset 1.96

# Repeat the M8 pairs every 10.8 um, half the M9 pitch. Every M5 strap then meets a
# via stack every 10.8 um, and the last pairs lie within 1 um of the north and south
# core edges, where the feature-bus stages sit. A pitch of 7.2 um doubled the first
# global-route overflow in the register file, on the stacks of the M5 column there.
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}

# Space the via cuts of the stacks above M5 wider than pdngen's default, which breaks
# the V6 spacing rule and the GDS wire check at M8 and M9. Keep each M5 to M8 stack
# to two rows of cuts: a stack the height of an M8 strap takes about 25 M6 tracks, and
# global routing overflowed on M6 under the strap pairs with four rows and with three.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# macro grid: M5 straps of its own over each SRAM
# The core straps alone cross a band bank with one M5 pair or none, and its supply
# current then crowds into two stacks. Cross every SRAM with a pair every 2.16 um, joined
# to each of its M4 supply pins and to every M8 pair above it. The stacks keep two rows
# here too, because a full stack's M6 landing is taller than the 0.64 um that the
# deck allows on M6.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default -halo 2.0
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

# The platform gives M8 and M9 no resistance, which stops the power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
