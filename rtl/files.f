rtl/fmap_sync2.sv
rtl/fmap_reset_sync.sv
rtl/fmap_clock_gate.sv
rtl/fmap_ingress_fifo.sv
rtl/fmap_row_writer.sv
rtl/fmap_diag_reader.sv
rtl/fmap_rotator.sv
rtl/fmap_pilot_gen.sv
rtl/fmap_inserter.sv
rtl/fmap_ring_node.sv
rtl/fmap_lane.sv
rtl/fmap_clk_switch.sv
rtl/fmap_clk_test_mux.sv
rtl/fmap_reset_ctrl.sv
rtl/fmap_axis_slice.sv
rtl/fmap_bank.sv
rtl/fmap_calendar.sv
rtl/fmap_xbar.sv
rtl/fmap_ring_head.sv
rtl/fmap_top.sv
