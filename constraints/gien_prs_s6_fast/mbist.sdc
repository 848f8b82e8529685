# Gien-PRS six-stage part, 1.3 GHz grade, memory BIST mode
# The released mode file with core_clk at 769.2 ps; the clock, interface and crossing files are the released ones.

set core_period 769.2
set ring_period 4000.0
set tck_period 20000.0
source constraints/clocks.sdc

# Scan is off while the memory test runs.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off while the memory test runs.
set_case_analysis 0 [get_ports scan_en]
# The tester drives the chain heads only in shift, and the chains read them only while scan_en is high.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The collars' BIST select, bit 0 of each collar's command register, is held at 1 so that the macros are timed
# on the memory test's paths alone. The register's QN carries the select inverted.
set_case_analysis 0 [get_pins {g_stage[*].u_stage.u_table.u_collar.cmd_q[0]*/QN}]

source constraints/interfaces.sdc
source constraints/ring_crossings.sdc
