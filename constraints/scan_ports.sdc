# Gien-PRS scan enable and scan mode budgets in shift

# Release scan_en and scan_mode from the shift mode's case analysis, which leaves a constant port untimed, so that their 5 ns input budgets reach every SE pin, clock gate test enable, reset bypass and macro write gate.
unset_case_analysis [get_ports {scan_en scan_mode}]
