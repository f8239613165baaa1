# Every clock reaches the registers that it clocks in some mode, so that the views hold arcs
# for all three modes. Ports get no driving cell, which the views would otherwise count into
# every arc.

# clocks
create_clock -name pll_a -period 888.889 [get_ports pll_a]
create_clock -name pll_b -period 1333.333 [get_ports pll_b]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
