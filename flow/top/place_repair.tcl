# Timing repair of the placed top, before legalization

# The wires are still estimated on M4 and M7, as for the buffering before.
estimate_parasitics -placement

# scan_mode is held by case analysis in every mode, so the buffering above
# leaves its net alone. It reaches the three test muxes and all eight lanes
# across the die, and its slew at the lanes came to 2.2 ns.
repair_design -case_ports

report_worst_slack -max -digits 1
# Sizing alone closes the placed top. With buffering as well, one run put
# 7,000 buffers on the egress for a few scan ends 45 ps short, scattered
# them over the channels and overflowed the rows it passed.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
