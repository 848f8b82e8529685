# Gien-PRS six-stage part, 1.3 GHz grade, scan shift mode
# The released shift mode file unchanged: shift runs at 10 ns in both grades. It stands here so that every mode of the grade reads from one folder.

# The tester drives core_clk and ring_clk in phase at 100 MHz, so both are timed together here and meet at the lockup latches.
set core_period 10000.0
set ring_period 10000.0
set tck_period 20000.0
source constraints/clocks.sdc

# Shift runs with scan mode and the scan enable held high.
set_case_analysis 1 [get_ports scan_mode]
# Shift runs with scan mode and the scan enable held high.
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.sdc

# Scan ports
set outside [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
