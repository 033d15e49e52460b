# fmap_top in scan shift (ps, fF)

# Clocks
# scan_clk reaches every register through the test muxes. dsp_clk_a and
# dsp_clk_b still clock the switch's own synchronizers ahead of the lane
# clock's test mux.
create_clock -name dsp_clk_a -period 888.89 [get_ports dsp_clk_a]
create_clock -name dsp_clk_b -period 1777.78 [get_ports dsp_clk_b]
create_clock -name fec_clk -period 1000 [get_ports fec_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock switch and test muxes
# scan_mode high puts scan_clk on all three roots, and every scan flop takes
# its scan input. The switch is held on dsp_clk_a as after power-on, which
# leaves only its dsp_clk_a synchronizer running.
set_case_analysis 1 [get_pins u_clk_switch.u_enable_a/QN]
set_case_analysis 0 [get_pins u_clk_switch.u_enable_b/QN]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# scan_clk: scan chains (west), at the pins as a tester drives them
set_input_delay -clock scan_clk -max 4000 [get_ports scan_in*]
set_input_delay -clock scan_clk -min 0 [get_ports scan_in*]
set_output_delay -clock scan_clk -max 4000 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]

# scan_clk: functional ports
# Their registers shift with the chains, and the ports carry nothing in
# shift. They keep the scan ports' share of the period so that no endpoint is
# left untimed, each group counted from the scan clock at a register of the
# root that clocks its port registers in the functional modes: the encoder
# ports from a slice's register (fec_clk root), the tributaries and sf_sync
# from a crossbar output register (lane clock root), and the ring ports from
# the ring head (ring_clk root). The scan clock's branches to the three
# roots are matched at the slow corner; at the fast corner the fec_clk
# root's registers stand 27 ps after the lane clock root's. Counted from one
# register of the whole scan clock, on another root, the encoder inputs and
# the tributaries missed hold by up to 32 ps, which took 7,700 to 9,600 hold
# buffers over the slices and the hub.
proc root_reference {pin} {
    list -clock scan_clk -reference_pin [get_pins $pin]
}
set fec_side [root_reference {u_slice0.m_valid$_SDFFE_PP0P_/CLK}]
set lane_side [root_reference {u_xbar.trib_valid[0]$_SDFF_PP0_/CLK}]
set ring_side [root_reference {u_ring_head.in_ready_q$_SDFF_PP0_/CLK}]

# The registers of a root stand up to about 12 ps from the scan clock's mean
# arrival over all three roots at the slow corner, against which the budget
# is held, so each group keeps 15 ps inside it on both sides.
set encoder_inputs [get_ports {s_axis*_tdata* s_axis*_tvalid s_axis*_tlast}]
set_input_delay {*}$fec_side -max 4015 $encoder_inputs
set_input_delay {*}$fec_side -min -15 $encoder_inputs
set_output_delay {*}$fec_side -max 4015 [get_ports s_axis*_tready]
set_output_delay {*}$fec_side -min -15 [get_ports s_axis*_tready]

set_input_delay {*}$lane_side -max 4015 [get_ports sf_sync]
set_input_delay {*}$lane_side -min -15 [get_ports sf_sync]
set_output_delay {*}$lane_side -max 4015 [get_ports trib*]
set_output_delay {*}$lane_side -min -15 [get_ports trib*]

set ring_inputs [get_ports {ring_in_valid ring_in_flit* ring_out_ready}]
set_input_delay {*}$ring_side -max 4015 $ring_inputs
set_input_delay {*}$ring_side -min -15 $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_flit*}]
set_output_delay {*}$ring_side -max 4015 $ring_outputs
set_output_delay {*}$ring_side -min -15 $ring_outputs

# Raw resets
# Each is asserted asynchronously and synchronized in every domain it
# resets, so it is bounded from its pin instead of timed against a clock.
set resets [get_ports {rst_dsp_n rst_fec_n rst_ring_n}]
set_max_delay 888.89 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings
# The ring head's clock selection shifts on scan_clk and still reaches the
# switch's dsp_clk_a synchronizer, so that path is bounded by the dsp_clk_a
# period as in 1.6T mode.
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks dsp_clk_a]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks dsp_clk_a]
