# Gien-PRS six-stage part, 1.3 GHz grade, functional mode
# The released mode file with core_clk at 769.2 ps; the clock, interface and crossing files are the released ones.

set core_period 769.2
set ring_period 4000.0
set tck_period 20000.0
source constraints/clocks.sdc

# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The tester drives the chain heads only in shift, and the chains read them only while scan_en is high.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/interfaces.sdc
source constraints/ring_crossings.sdc
