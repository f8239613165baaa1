# Nothing is held by case analysis, so that the flow repairs both rate modes and the shift
# paths from this one view. The flow sources the file again after clock tree synthesis with
# ::clock_tree_built set, and the port budgets then follow the built tree.

# clocks
create_clock -name pll_a -period 888.889 [get_ports pll_a]
create_clock -name pll_b -period 1333.333 [get_ports pll_b]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks pll_a]
set_clock_uncertainty -setup 40 [get_clocks {pll_b ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# The two PLLs and the ring clock have no phase relation. The groups keep their paths, so
# that each crossing below is still held to its bound.
set_clock_groups -name oscillators -asynchronous -allow_paths \
  -group pll_a -group pll_b -group ring_clk

# scan_clk reaches a flop only through a test mux that test_mode has switched away from
# the functional clocks, so it never runs beside them.
set_clock_groups -name test -physically_exclusive \
  -group scan_clk -group {pll_a pll_b ring_clk}

# Crossings between the three functional clocks, bounded by one period of the capturing
# clock, with no hold check. Between the PLLs they are the switch handshake, rate_sel into
# the switch synchronisers, and the core paths that the two clocks share behind the
# switches, which never run together.
set_max_delay 1333.333 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pll_a]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pll_a]
set_max_delay 1333.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pll_b]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pll_b]
# Into the ring clock hold stays checked. In each rate mode the sign-off times the scan path
# from the closed PLL's lockup latch into a ring register's scan input, which must hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {pll_a pll_b}] -to [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The histogram SRAMs have only a typical view, so their arcs carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
# Core ports are budgeted against pll_a alone. Each pll_a budget is tighter in picoseconds
# than its pll_b twin, and both clocks share the core tree behind the switch.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival pll_a]
set ring [at_mean_arrival ring_clk]
set scan [at_mean_arrival scan_clk]
set period 888.889

# readout
set_input_delay {*}$core -max [expr {0.45 * $period}] [get_ports rd*]
set_input_delay {*}$core -min 0 [get_ports rd*]
# Readout runs straight into the lane pins, whose hold differs between the rates and in
# shift, so its hold is checked against each clock that a mode budgets it on.
set_input_delay {*}[at_mean_arrival pll_b] -min 0 -add_delay [get_ports rd*]
set_input_delay {*}$scan -min 0 -add_delay [get_ports rd*]

# merged outputs
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports mo*]
set_output_delay {*}$core -min 0 [get_ports mo*]

# timing generator
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports tg_frame_*]
set_input_delay {*}$core -min 0 [get_ports tg_frame_*]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports tg_ratio*]
set_output_delay {*}$core -min 0 [get_ports tg_ratio*]
set_input_delay {*}$scan -min 0 -add_delay [get_ports tg_frame_*]

# ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_si ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -min 0 [get_ports {ring_si ring_shift ring_capture ring_update}]
# In SHIFT the ring inputs are budgeted on scan_clk, whose tree reaches the lanes apart from
# ring_clk's, so their hold is checked on both.
set_input_delay {*}$scan -min 0 -add_delay [get_ports {ring_si ring_shift ring_capture ring_update}]
set_output_delay {*}$ring -max 5000 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# scan chains and test controls
set_input_delay {*}$scan -max 5000 [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in scan_en test_mode}]
set_output_delay {*}$scan -max 5000 [get_ports scan_out]
set_output_delay {*}$scan -min 0 [get_ports scan_out]

# Both resets are asynchronous and reach only clear pins, with no hold or removal check.
# core_rst_n clears the ring-clock release that the top's and the lanes' core reset follow,
# and through it forces the merged outputs and the ratio strobe low. It is bounded by one
# pll_a period.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n reaches the ring reset synchroniser of all five segments. Its bound of 2 ns,
# a fifth of a ring_clk period, keeps their sight of one release within one ring edge, so
# that every segment takes a command on the fifth edge after the rise.
set_max_delay 2000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
