# clocks
create_clock -name pll_a -period 888.889 [get_ports pll_a]
create_clock -name pll_b -period 1333.333 [get_ports pll_b]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two PLLs and the ring clock have no phase relation. The groups keep their paths, so
# that each crossing below is still held to its bound.
set_clock_groups -name oscillators -asynchronous -allow_paths \
  -group pll_a -group pll_b -group ring_clk

# clock switch handshake, each branch enable into the other branch's request synchroniser,
# and rate_sel from the core into the pll_a synchronisers of every switch. Bounded by one
# period of the capturing clock, with no hold check across the crossing.
set_max_delay 1333.333 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]

# ring update and capture requests into their core synchronisers, the ring registers that
# the core copies only after the update request has passed its synchroniser, and clk_sel
# into the rate control synchroniser
set_max_delay 1333.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pll_b]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pll_b]

# During a core reset rate_sel follows clk_sel straight from the ring register, into the
# pll_a synchronisers of every switch.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pll_a]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pll_a]

# core acknowledges into the ring synchronisers, and the status hold register, which the
# ring loads only after the capture acknowledge has passed its synchroniser
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks ring_clk]

# mode
# Scan is off, and every clock mux passes its functional clock. scan_clk is held low
# because it runs only while shifting.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# The pll_a branch gate of the switch is held closed, so the core runs on pll_b alone. Only
# its enable is held, so the pll_a synchronisers of the switch stay clocked and timed.
set_case_analysis 0 [get_pins u_clocking/u_switch/u_gate_a/u_icg/ENA]

# Inside each lane the pll_a branch gate is closed as well, so no lane port register runs
# on pll_a. Only the arcs into the lane's switch and reset synchronisers (rate_sel,
# core_rst_n) stay on its pll_a pin.
foreach pin {rd_valid rd_sof rd_eof rd_sol rd_eol rd_bad rd_long rd_short
             th_ratio th_lo th_hi th_recip th_valid
             mo_valid mo_sof mo_eof mo_sol mo_eol mo_phase mo_flags
             hb_valid hb_eof hb_amp_bin hb_amb_bin scan_out} {
  set_disable_timing -from pll_a -to $pin [get_lib_cells */moorhen_lane]
}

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival pll_b]
set ring [at_mean_arrival ring_clk]
set period 1333.333

# readout
set_input_delay {*}$core -max [expr {0.45 * $period}] [get_ports rd*]
set_input_delay {*}$core -min 0 [get_ports rd*]

# merged outputs
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports mo*]
set_output_delay {*}$core -min 0 [get_ports mo*]

# timing generator
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports tg_frame_*]
set_input_delay {*}$core -min 0 [get_ports tg_frame_*]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports tg_ratio*]
set_output_delay {*}$core -min 0 [get_ports tg_ratio*]

# ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_si ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -min 0 [get_ports {ring_si ring_shift ring_capture ring_update}]
set_output_delay {*}$ring -max 5000 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# scan chains
# scan_in reaches only scan inputs, which scan_en deselects in this mode, so it is held low.
set_case_analysis 0 [get_ports scan_in]

# scan_out carries no function in this mode. It gets a bound of one core period and no
# clock, because a chain may end on a ring or synchroniser flop.
set_max_delay 1333.333 -ignore_clock_latency -to [get_ports scan_out]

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
