# fmap_top in 800G mode (ps, fF)

# Clocks
# dsp_clk_b is dsp_clk_a divided by two in the same PLL, so the two rise
# together every other cycle and are timed as related clocks.
create_clock -name dsp_clk_a -period 888.89 [get_ports dsp_clk_a]
create_clock -name dsp_clk_b -period 1777.78 [get_ports dsp_clk_b]
create_clock -name fec_clk -period 1000 [get_ports fec_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock switch and test muxes
# The switch runs dsp_clk_b in this mode, so its enable for dsp_clk_b is held
# on and the one for dsp_clk_a off. scan_mode low keeps scan_clk off the roots.
set_case_analysis 0 [get_pins u_clk_switch.u_enable_a/QN]
set_case_analysis 1 [get_pins u_clk_switch.u_enable_b/QN]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
# The banks have a typical view only and get twice the derate of the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# fec_clk: encoder lanes (north)
set fec [at_mean_arrival fec_clk]
set encoder_inputs [get_ports {s_axis*_tdata* s_axis*_tvalid s_axis*_tlast}]
set_input_delay {*}$fec -max 450 $encoder_inputs
set_input_delay {*}$fec -min 0 $encoder_inputs
set_output_delay {*}$fec -max 400 [get_ports s_axis*_tready]
set_output_delay {*}$fec -min 0 [get_ports s_axis*_tready]

# dsp_clk_b: superframe sync and tributaries (south)
set lane [at_mean_arrival dsp_clk_b]
set_input_delay {*}$lane -max 490 [get_ports sf_sync]
set_input_delay {*}$lane -min 0 [get_ports sf_sync]
set_output_delay {*}$lane -max 888.89 [get_ports trib*]
set_output_delay {*}$lane -min 0 [get_ports trib*]

# Scan chains (west)
# The chains carry nothing outside shift. The scan outputs keep the shift
# share of the lane period so that no port is left untimed. Each scan input
# enters its chain through a lockup latch on scan_clk by its pin, so it is
# timed on scan_clk, with 10% of its period from the latches' arrival.
set scan_heads [at_mean_arrival scan_clk]
set_input_delay {*}$scan_heads -max 1000 [get_ports scan_in*]
set_input_delay {*}$scan_heads -min 0 [get_ports scan_in*]
set_output_delay {*}$lane -max 711.12 [get_ports scan_out*]
set_output_delay {*}$lane -min 0 [get_ports scan_out*]

# ring_clk: control ring (west)
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_flit* ring_out_ready}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_flit*}]
set_output_delay {*}$ring -max 1600 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Raw resets
# Each is asserted asynchronously and synchronized in every domain it
# resets, so it is bounded from its pin instead of timed against a clock.
set resets [get_ports {rst_dsp_n rst_fec_n rst_ring_n}]
set_max_delay 1777.78 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings
# The lane release goes from the ring head to fec_clk and on to the lane
# clock, and the ingress clear handshake between fec_clk and the lane clock.
# The clock selection goes from the ring head into the switch's dsp_clk_b
# synchronizer, and the hold, held and counter mirror handshakes between the
# ring head and the lane clock. Each is bounded by the shorter period of its
# pair, so that a synchronizer's input settles within one cycle of its reader.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks fec_clk]
# The chains' head latches, on scan_clk, feed the first flops of the chains
# on the lane clock. Outside shift scan_en is 0, so those flops take D and
# the path carries nothing; it is bounded by the lane period.
set_max_delay 1777.78 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks dsp_clk_b]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks dsp_clk_b]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fec_clk] -to [get_clocks dsp_clk_b]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dsp_clk_b] -to [get_clocks fec_clk]
set_max_delay 1777.78 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks dsp_clk_b]
set_max_delay 1777.78 -ignore_clock_latency -from [get_clocks dsp_clk_b] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks fec_clk]
set_false_path -hold -from [get_clocks fec_clk] -to [get_clocks dsp_clk_b]
set_false_path -hold -from [get_clocks dsp_clk_b] -to [get_clocks fec_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks dsp_clk_b]
set_false_path -hold -from [get_clocks dsp_clk_b] -to [get_clocks ring_clk]
