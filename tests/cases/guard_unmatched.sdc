# Constraints that name a port the design lacks
create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_input_delay -clock core_clk 100 [get_ports in_frame_start]
