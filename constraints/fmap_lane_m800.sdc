# fmap_lane in 800G mode (ps, fF)

# Clocks
create_clock -name lane_clk -period 1777.78 [get_ports lane_clk]
create_clock -name fec_clk -period 1000 [get_ports fec_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Functional capture: scan is off, and shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# fec_clk: ingress from the top's slice (north)
set fec [at_mean_arrival fec_clk]
set ingress_inputs [get_ports {in_valid in_data* in_last in_stop}]
set_input_delay {*}$fec -max 600 $ingress_inputs
set_input_delay {*}$fec -min 0 $ingress_inputs
set ingress_outputs [get_ports {in_ready in_busy}]
set_output_delay {*}$fec -max 600 $ingress_outputs
set_output_delay {*}$fec -min 0 $ingress_outputs

# lane_clk: bank ports (east)
# The banks are clocked about 50 ps ahead of the lane's flops. The output
# minimum of -25 ps is their 55 ps derated hold less the 30 ps of that lead
# that is left at the fast corner.
set lane [at_mean_arrival lane_clk]
set bank_outputs [get_ports {bank_?_addr* bank_?_ce bank_?_we bank_?_wd*}]
set_output_delay {*}$lane -max 150 $bank_outputs
set_output_delay {*}$lane -min -25 $bank_outputs
set bank_inputs [get_ports bank_?_rd*]
set_input_delay {*}$lane -max 250 $bank_inputs
set_input_delay {*}$lane -min 140 $bank_inputs

# lane_clk: calendar and egress (south)
set calendar_inputs [get_ports cal_*]
set_input_delay {*}$lane -max 600 $calendar_inputs
set_input_delay {*}$lane -min 0 $calendar_inputs
set south_outputs [get_ports {bank_ready eg_*}]
set_output_delay {*}$lane -max 650 $south_outputs
set_output_delay {*}$lane -min 0 $south_outputs

# ring_clk: ring hops (west)
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_flit* ring_out_ready}]
set_input_delay {*}$ring -max 2400 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_flit* ring_in_ready}]
set_output_delay {*}$ring -max 2400 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# lane_clk: scan chains (west)
# The chains carry nothing outside shift, but their ends keep the shift
# share of the period so that no port is left untimed.
set_input_delay {*}$lane -max 1066.67 [get_ports scan_in*]
set_input_delay {*}$lane -min 0 [get_ports scan_in*]
set_output_delay {*}$lane -max 1066.67 [get_ports scan_out*]
set_output_delay {*}$lane -min 0 [get_ports scan_out*]

# Raw resets and the lane number
# The resets are asserted asynchronously and the lane number is tied at the
# top, so each is bounded from its pin instead of timed against a clock.
set static_inputs [get_ports {rst_dsp_n rst_ring_n lane_id*}]
set_max_delay 400 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

# Crossings
# The ingress FIFO pointers and the stop and acknowledge cross between fec_clk
# and lane_clk, the ring node's handshakes between ring_clk and lane_clk, and
# the ingress status from fec_clk to ring_clk. Each is bounded by the shorter
# period of the pair, so that a Gray pointer settles within one cycle of its
# reader.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fec_clk] -to [get_clocks lane_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks fec_clk]
set_max_delay 1777.78 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lane_clk]
set_max_delay 1777.78 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fec_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks fec_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks fec_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks fec_clk] -to [get_clocks ring_clk]
