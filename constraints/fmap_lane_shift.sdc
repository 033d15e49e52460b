# fmap_lane in scan shift (ps, fF)

# Clocks
# The top's test muxes put scan_clk on all three roots, so the three clocks
# share one source here and are timed together.
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
create_clock -name fec_clk -period 10000 [get_ports fec_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew between the three pins in shift
# The parent's three roots take scan_clk over branches of their own, with
# about 600 ps of tree at SS that the pins do not share, so a capture pin's
# late arrival comes well after a launch pin's early arrival. In flat timing
# of release 1.1's layout, before and after the parent's branches were
# matched on the routed wires, it came up to 232 ps after from fec_clk to
# ring_clk, 217 ps from lane_clk to ring_clk, 145 ps from fec_clk to
# lane_clk, 106 ps from lane_clk to fec_clk, 74 ps from ring_clk to
# lane_clk and 28 ps from ring_clk to fec_clk, at SS or FF. Paths between
# the clocks keep that skew for hold, with the 8 ps above, 15 ps of margin
# and at least 100 ps in all.
set_clock_uncertainty -hold 130 -from [get_clocks lane_clk] -to [get_clocks fec_clk]
set_clock_uncertainty -hold 245 -from [get_clocks lane_clk] -to [get_clocks ring_clk]
set_clock_uncertainty -hold 170 -from [get_clocks fec_clk] -to [get_clocks lane_clk]
set_clock_uncertainty -hold 255 -from [get_clocks fec_clk] -to [get_clocks ring_clk]
set_clock_uncertainty -hold 100 -from [get_clocks ring_clk] -to [get_clocks lane_clk]
set_clock_uncertainty -hold 100 -from [get_clocks ring_clk] -to [get_clocks fec_clk]

# Test controls
# Shift only: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Scan cells' data inputs
# scan_en holds SE at 1, so every scan cell stores SI and never samples D.
# The kit's scan cells keep a setup and hold check at D that no condition on
# SE guards, and case analysis leaves it in place, so hold from the registers
# to D is not timed in this mode. Setup at D has the whole scan period and
# keeps the crossings into these cells bounded, and the paths from the ports
# keep the hold check that every clocked port must have. SI, SE and the D of
# every flop without SE stay timed. scripts/shift_exceptions.py proves from
# the cells' Liberty and this case analysis that no excepted pin is sampled.
set scan_cells [get_cells -of_objects [get_pins */SE]]
set_false_path -hold -from [all_registers -clock_pins] -to [get_pins -of_objects $scan_cells -filter "lib_pin_name == D"]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains (west)
set lane [at_mean_arrival lane_clk]
set_input_delay {*}$lane -max 6000 [get_ports scan_in*]
set_input_delay {*}$lane -min 0 [get_ports scan_in*]
set_output_delay {*}$lane -max 6000 [get_ports scan_out*]
set_output_delay {*}$lane -min 0 [get_ports scan_out*]

# Functional ports
# They keep their 1.6T budgets in picoseconds, and the ring ports their share
# of the period, so that no endpoint is left untimed while the chains shift
# through the port registers.
set fec [at_mean_arrival fec_clk]
set ingress_inputs [get_ports {in_valid in_data* in_last in_stop}]
set_input_delay {*}$fec -max 600 $ingress_inputs
set_input_delay {*}$fec -min 0 $ingress_inputs
set ingress_outputs [get_ports {in_ready in_busy}]
set_output_delay {*}$fec -max 600 $ingress_outputs
set_output_delay {*}$fec -min 0 $ingress_outputs

set bank_outputs [get_ports {bank_?_addr* bank_?_ce bank_?_we bank_?_wd*}]
set_output_delay {*}$lane -max 150 $bank_outputs
set_output_delay {*}$lane -min -25 $bank_outputs
set bank_inputs [get_ports bank_?_rd*]
set_input_delay {*}$lane -max 250 $bank_inputs
set_input_delay {*}$lane -min 140 $bank_inputs

set calendar_inputs [get_ports cal_*]
set_input_delay {*}$lane -max 600 $calendar_inputs
set_input_delay {*}$lane -min 0 $calendar_inputs
set south_outputs [get_ports {bank_ready eg_*}]
set_output_delay {*}$lane -max 650 $south_outputs
set_output_delay {*}$lane -min 0 $south_outputs

set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_flit* ring_out_ready}]
set_input_delay {*}$ring -max 6000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_flit* ring_in_ready}]
set_output_delay {*}$ring -max 6000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Raw resets and the lane number
# The resets are asserted asynchronously and the lane number is tied at the
# top, so each is bounded from its pin instead of timed against a clock.
set static_inputs [get_ports {rst_dsp_n rst_ring_n lane_id*}]
set_max_delay 400 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs
