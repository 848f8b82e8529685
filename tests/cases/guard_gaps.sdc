# Constraints with a clock and no port delays
create_clock -name core_clk -period 833.3 [get_ports core_clk]
