# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The spine's cells hang on M1 and M2 rails, which drop straight to the M7
# straps. The top has no M5 or M6 straps, so the spine's long routes on M4
# and M6 and the pins on the die edges have those layers to themselves.
# M7 runs over the whole die and lands on the partitions' M6 straps. M8
# and M9 form the mesh that the bumps feed. With 0.401 ohm a square on M8
# and M9 and 1.6 um straps every 25 um, the mesh read 6.3 ohm a square in
# each direction, and run 14 dropped 2.4% (VDD) and 2.8% (VSS) with bumps
# 50 um apart, about the same with bumps 35 um apart: the drop sat in the
# mesh, not in the bump count. The straps now repeat every 8 um (2.0 ohm a
# square), at the width that passed the deck.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
# The M2-to-M7 stacks get the same cut pitch as the partitions' M6-M7
# arrays: at pdngen's default, run 14's V6 cuts stood closer than the
# deck's 45 nm (V6.S.1-2-3, 42,499 markers in the windows checked).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default cut arrays break the via spacing rules above M6, so the
# M6-M7 and M8-M9 arrays get their pitch from the deck's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's supply pins are its M6 straps, under the top's M7.
set halo $::env(MACRO_HALO)
define_pdn_grid -name partition -macro -cells output_channel -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
