models/fakeram7_64x256.sv
-f rtl/files.f
tb/fmap_tb_pkg.sv
tb/fmap_lane_expect_pkg.sv
tb/fmap_top_tb.sv
