models/fakeram7_64x256.sv
-f rtl/files.f
tb/fmap_pulse_meter.sv
tb/fmap_rate_pulse_tb.sv
