# Lane partition: what the configuration of the lane with spares shares with
# the lane's own configuration (signoff/fmap_lane.toml)

# Modes, 1.6T first
[[mode]]
name = "m1600"
sdc = ["constraints/fmap_lane_m1600.sdc"]

[[mode]]
name = "m800"
sdc = ["constraints/fmap_lane_m800.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmap_lane_shift.sdc"]

# The top's banks, simulated around the lane by the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Scan is swapped in after the floorplan and stitched after global placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, after synthesis"

# Lockup latches join each chain's segments on different clock roots.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, put in by the layout flow where a chain passes from one clock root to another"

# The top's test muxes switch the clock roots, so the lane has no load on scan_mode.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the top's test muxes switch the lane's clocks to scan_clk, so nothing in the lane reads scan_mode, which the interface lists as a lane port"

# Port budgets, derived from the top's in the port budget document
[[timing.port]]
name = ["in_valid", "in_data", "in_last", "in_stop"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["in_ready", "in_busy"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["bank_*_addr", "bank_*_ce", "bank_*_we", "bank_*_wd"]
output_ns = [-0.025, 0.15]

[[timing.port]]
name = ["bank_*_rd"]
input_ns = [0.14, 0.25]

[[timing.port]]
name = ["cal_*"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["bank_ready", "eg_*"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ring_in_valid", "ring_in_flit", "ring_out_ready"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_flit", "ring_in_ready"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings
# Raw resets are released through each domain's two-flop reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_ring_n"]
reason = "raw resets, asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_code", "u_fifo.read_code"]
reason = "ingress FIFO pointers, in a code that changes one bit per step, the wrap included"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "ingress FIFO entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.stop_request", "u_fifo.clear_ack"]
reason = "ingress stop and its acknowledge, levels held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_request", "u_ring_node.config_ack", "u_ring_node.snapshot_request", "u_ring_node.snapshot_ack"]
reason = "toggle handshakes of the ring node's configuration and counter snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.sent_rot", "u_ring_node.sent_framing", "u_ring_node.sent_rows", "u_ring_node.snapshot"]
reason = "configuration and counter words, held while the synchronized request enables their capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_landed", "u_fifo.in_busy"]
reason = "status levels that the ring node reads back"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "the lane number is tied at the top and never changes"
