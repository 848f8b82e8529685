# Gien-PRS ring handshake bounds

# After a ring reset the node takes a new command in its third ring cycle, and the core drops the old acknowledge at its third edge after the request falls, so both crossings and that delay must fit in one ring period. Bound the request path by 400 ps, clock-to-output and setup included, so that with the acknowledge path both fit in the 1,000 ps core period of the slowest documented clocks, core_clk at four times a 250 MHz ring_clk.
set_max_delay 400 -ignore_clock_latency -from [get_cells {g_stage[*].u_node.request$* u_node_0.request$*}] -to [get_pins {g_stage[*].u_node.u_req_sync.stage1_q$*/D u_node_0.u_req_sync.stage1_q$*/D}]
# The acknowledge must reach the node's synchronizer within the same margin after a ring reset, so bound it by 400 ps, clock-to-output and setup included, as the request path.
set_max_delay 400 -ignore_clock_latency -from [get_cells {g_stage[*].u_node.ack$* u_node_0.ack$*}] -to [get_pins {g_stage[*].u_node.u_ack_sync.stage1_q$*/D u_node_0.u_ack_sync.stage1_q$*/D}]
