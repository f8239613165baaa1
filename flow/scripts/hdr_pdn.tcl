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
