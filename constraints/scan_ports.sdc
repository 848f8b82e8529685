# Gien-PRS scan enable and scan mode budgets in shift

# Release scan_en and scan_mode from the shift mode's case analysis, which leaves a constant port untimed, so that their 5 ns input budgets reach every SE pin, clock gate test enable, reset bypass and macro write gate.
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan_en also gates each scan_out, a path from one 5 ns budget into another within the 10 ns cycle. The tester holds scan_en steady for a whole cycle before every strobe of scan_out, so no change of scan_en reaches a strobe, and the STIL pattern test fails a pattern that strobes sooner.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
