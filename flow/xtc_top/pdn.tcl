source $::env(TOP_FLOORPLAN_TCL)

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the block's supply pins, for bumps placed over them.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps in the strips and channels
# Their offset is the generator's, which puts one VDD and one VSS strap
# over the rows of each channel.
lassign $floorplan(strap) strap_width strap_pitch strap_offset
add_pdn_stripe -grid top -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2 - $strap_width}]

# M8 over the whole die, and a narrow pair over the rows of each channel
lassign $floorplan(m8) width pitch offset spacing
add_pdn_stripe -grid top -layer M8 -width $width -pitch $pitch -offset $offset -spacing $spacing
lassign $floorplan(m8_channel) width pitch offset spacing
add_pdn_stripe -grid top -layer M8 -width $width -pitch $pitch -offset $offset -spacing $spacing

# M9 over the whole die, on the bump grid of the generator
lassign $floorplan(m9) width pitch offset spacing
add_pdn_stripe -grid top -layer M9 -width $width -pitch $pitch -offset $offset -spacing $spacing

# Cut pitches of 78 nm on V5 to V7 and 114 nm on V8 keep the via arrays to
# the deck's cut spacing, which the default arrays break. Seven rows keep
# the stacks' M6 pads under the deck's 640 nm limit on M6 height, which a
# stack under a 1 um M8 strap broke.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, from their M5 straps up to M8
# Over the tiles the top's signals have only M6 and M7, and a stack as wide
# as the 0.408 um strap left 2 of the 9 M7 tracks of a gcell free, where the
# global route ran over. Two columns of cuts keep the stack narrow.
define_pdn_grid -name tile -macro -cells $floorplan(tile_master) -grid_over_boundary \
  -voltage_domains CORE -halo $floorplan(halo)
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 7 -max_columns 2
