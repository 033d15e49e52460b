models/fakeram7_64x256.sv
-f rtl/files.f
tb/fmap_xcheck_tb.sv
