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

# Scan cells' data inputs
# scan_en holds SE at 1, so every scan cell stores SI and never samples D.
# The kit's scan cells keep a setup and hold check at D that no condition on
# SE guards, and case analysis leaves it in place, so hold from the registers
# to D is not timed in this mode. Setup at D has the whole scan period, and
# the paths from the ports keep the hold check that every clocked port must
# have. SI, SE and the D of every flop without SE (the synchronizers and the
# clock switch) stay timed. The lanes' own cells are excepted by their own
# constraints. scripts/shift_exceptions.py proves from the cells' Liberty and
# this case analysis that no excepted pin is sampled.
set scan_cells [get_cells -of_objects [get_pins */SE]]
set_false_path -hold -from [all_registers -clock_pins] -to [get_pins -of_objects $scan_cells -filter "lib_pin_name == D"]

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
# shift, since the parent holds them. They keep the scan ports' share of the
# period so that no register is left untimed, counted from the scan clock's
# mean arrival. Each budget stays 40 ps inside the share at both ends: in
# shift the encoder ports' registers (fec_clk root) stand up to about 27 ps
# after the tributaries' (lane clock root) at the fast corner, and with no
# margin the hold checks on both sides of the mean took thousands of hold
# buffers over the slices and the hub. The project's configuration holds
# these ports to 0.5% to 39.5% of the period, which leaves 10 ps for the
# reference register's distance from the mean.
source /opt/signoff/sdc.tcl
set shift_mean [at_mean_arrival scan_clk]
set functional_inputs [get_ports {s_axis*_tdata* s_axis*_tvalid s_axis*_tlast sf_sync ring_in_valid ring_in_flit* ring_out_ready}]
set functional_outputs [get_ports {s_axis*_tready trib* ring_in_ready ring_out_valid ring_out_flit*}]
set_input_delay {*}$shift_mean -max 3960 $functional_inputs
set_input_delay {*}$shift_mean -min 40 $functional_inputs
set_output_delay {*}$shift_mean -max 3960 $functional_outputs
set_output_delay {*}$shift_mean -min 40 $functional_outputs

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
