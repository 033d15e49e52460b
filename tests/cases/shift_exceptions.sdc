# shift_case in scan shift (ps, fF)

create_clock -name scan_clk -period 10000 [get_ports clk]

# Shift only: every scan cell takes its scan input.
set_case_analysis 1 [get_ports scan_en]
