# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 1.344
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset 1.344
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.752 -offset 2.688
# The top's M7 pitch leaves no strap in the 6 um channels between the lanes, where the grid
# generator would add one of its own. Where it puts that strap depends on the order in which
# it meets equal candidates, which changed with the checkout path of the lane views, so each
# channel gets its pair here, at the lane pitch (x = 108.480/109.120, 213.408/214.048 and
# 318.336/318.976 um), and the generator adds none.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 104.928 -offset 107.4 \
  -number_of_straps 3

# row ends beside the banks
# The grid generator cuts the top's M5 straps inside each bank's halo, so the rails of the rows
# that end beside a bank were fed from one side only, from the last strap outside the halo, up
# to 5 um away. A clock buffer cluster at such a row end beside u_bank_amp1 drew its VSS current
# 4.7 um along the rails, 6 mV more than its neighbours. Where the last strap stands more than
# 1.5 um from a row end, the row end gets an M5 pair of its own, 0.15 um outside the halo (closer,
# the generator cut it as well).
set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set core_x [expr { [[$pdn_block getCoreArea] xMin] / double($pdn_dbu) }]
set halo $::env(MACRO_ROWS_HALO_X)
# left edge of regular pair k, and the pair's width: VSS 0.12, spacing 0.072, VDD 0.12
proc m5_pair_left { core_x k } { expr { $core_x + 1.344 - 0.06 + $k * 5.376 } }
set pair_width 0.312
set row_end_pairs {}
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } \
  [$pdn_block getInsts]] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  set box [$inst getBBox]
  set left_end [expr { [$box xMin] / double($pdn_dbu) - $halo }]
  set right_start [expr { [$box xMax] / double($pdn_dbu) + $halo }]
  # rows that end at left_end: the last pair wholly west of it
  set k [expr { int(floor(($left_end - $pair_width - ($core_x + 1.344 - 0.06)) / 5.376)) }]
  set last [expr { [m5_pair_left $core_x $k] + $pair_width }]
  if { $left_end - $last > 1.5 } {
    set right [expr { min($left_end - 0.15, [m5_pair_left $core_x [expr { $k + 1 }]] - 0.15) }]
    lappend row_end_pairs [expr { $right - $pair_width }]
  }
  # rows that start at right_start: the first pair wholly east of it
  set k [expr { int(ceil(($right_start - ($core_x + 1.344 - 0.06)) / 5.376)) }]
  set first [m5_pair_left $core_x $k]
  if { $first - $right_start > 1.5 } {
    set left [expr { max($right_start + 0.15,
      [m5_pair_left $core_x [expr { $k - 1 }]] + $pair_width + 0.15) }]
    lappend row_end_pairs $left
  }
}
foreach left $row_end_pairs {
  set offset [format %.3f [expr { $left + 0.06 - $core_x }]]
  puts "pdn: M5 pair at x = [format %.3f $left] um beside a bank"
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset $offset \
    -number_of_straps 1
}

# bump layers
# M8 and M9 carry no signals, so they are filled with 1.8 um straps, under the 2 um maximum
# width and the 1.805 um width from which the kit asks for two cuts. A VDD strap on M8 runs
# through each row of bumps, and the M9 straps alternate every 5 um, so that VDD falls on
# x = 38.58 um plus multiples of 50 and VSS on 13.58.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 1.435 \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 2.5 \
  -starts_with GROUND

# pdngen's default via arrays break the deck's V6 spacing between M6 and M7 and the GDS
# wire check between M8 and M9, so both connections get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
# The lanes' M6 strap pins take M7 straps at a quarter of the top's pitch, since the top routes
# no signals over the lanes. The 36 pairs end inside the pins.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells moorhen_lane
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.096 -pitch 2.688 -offset 1.344 \
  -number_of_straps 36
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# banks
# Each bank draws about 7.7 mW through its M4 rails, so it has its own M5, M6 and M7 straps up
# to M8. The M5 pairs keep 1.7 um clear of the pin edge on either side, because the amplitude
# banks are mirrored.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.168 -pitch 0.576 -offset 1.824 \
  -number_of_straps 8 -starts_with POWER
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 2.688 -offset 0.672
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.096 -pitch 1.344 -offset 0.4
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
