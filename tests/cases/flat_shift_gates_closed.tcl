# Bad input for the flat timing check: scan_en held at 1 again in shift mode,
# which stops the clock at every clock gate
set_case_analysis 1 [get_ports scan_en]
