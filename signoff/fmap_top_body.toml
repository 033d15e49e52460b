# Block top: what the configurations of the top with spares share with the
# top's own configuration (signoff/fmap_top.toml)

# dsp_clk_b is dsp_clk_a divided by two in the same PLL.
related_clocks = [["dsp_clk_a", "dsp_clk_b"]]

# Modes, 1.6T first
[[mode]]
name = "m1600"
sdc = ["constraints/fmap_top_m1600.sdc"]

[[mode]]
name = "m800"
sdc = ["constraints/fmap_top_m800.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmap_top_shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

# Scan is swapped in after the floorplan and stitched after global placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, after synthesis"

# Lockup latches join each chain's segments on different clock roots and
# lead each chain into its lane and between the lane's two chains.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, put in by the layout flow where a chain passes from one clock root or partition to another"

# The head writes ack afresh on every flit that enters the ring.
[[allow]]
what = "unread_input"
names = ["ring_in_flit[0]"]
reason = "bit 0 of a flit is ack, which the ring head clears on entry and sets only when it answers the flit itself"

# Scan ports outside shift
# The chains carry nothing in these modes. The scan outputs keep the shift
# share of the lane period so that no port is left untimed. Each scan input
# enters its chain through a lockup latch on scan_clk by its pin, and is
# timed on scan_clk with 10% of its period.
[[timing.port]]
name = "scan_in*"
modes = ["m1600", "m800"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["m1600", "m800"]
output_pct = [0.0, 40.0]

# Functional ports in shift
# Only the scan ports have a budget of the specification in shift. The others
# carry nothing then, since the parent holds them, but they keep the scan
# ports' share of scan_clk, counted from its mean arrival, so that no
# register is left untimed. Half a percent at each end (50 ps) stays outside
# the budget, because the encoder ports' and the tributaries' registers sit
# on different clock roots, up to 27 ps apart at the fast corner, and hold
# on either side of the mean would otherwise take thousands of buffers.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.5, 39.5]
output_pct = [0.5, 39.5]

# Crossings
# sf_sync needs no entry: it is sampled on the lane clock with an input delay.
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_ring_n"]
to = ["u_reset_ctrl.u_lane_reset*", "u_reset_ctrl.u_ring_reset*", "u_reset_ctrl.u_power_on_reset*"]
reason = "raw resets, asserted asynchronously and released through the reset synchronizer of each domain"

# Each lane synchronizes its raw resets itself, inside, where the check does
# not look.
[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_ring_n"]
to = ["u_lane*.rst_dsp_n", "u_lane*.rst_ring_n"]
reason = "raw resets into the lanes, each released through the lane's own reset synchronizer in the domain it resets"

[[crossing]]
scheme = "synchroniser"
from = ["rst_dsp_n", "rst_fec_n"]
to = ["u_reset_ctrl.u_dsp_sync*", "u_reset_ctrl.u_fec_sync*"]
reason = "a reset of either side stops the ingress, so both levels are also synchronized to fec_clk as data"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.ingress_stop", "u_reset_ctrl.lane_clear"]
reason = "the ingress stop and the lane clock's clear, a level handshake between fec_clk and the lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.lane_release", "u_reset_ctrl.u_release_fec_sync.q"]
reason = "the ingress stop and lane hold, passed from the ring head to fec_clk and from there to the lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.clock_select"]
to = ["u_clk_switch.u_sync_a1", "u_clk_switch.u_sync_b1"]
reason = "the clock selection, moved only while the lanes are held and the switch is idle, into the switch's enable synchronizers"

# The switch's enables, which the ring head also reads through this
# synchronizer, are held by case analysis in every mode, so only held crosses
# as the check sees it.
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.held_history"]
reason = "held, read by the ring head for the rate change"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.mirror_request", "u_calendar.mirror_acknowledge"]
reason = "toggle handshake of the calendar's counter mirror"

# The chains' head latches, on scan_clk, feed the chains' first flops, on
# the lane clock outside shift. The crossing check does not judge scan
# paths, so they need no entry; the SDCs bound them by the lane period.

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.mirror_clear", "u_calendar.mirror_running", "u_calendar.mirror_rotation", "u_calendar.mirror_sync_errors", "u_calendar.mirror_data_frames", "u_calendar.mirror_idle_frames"]
reason = "clears and counter copies, held while the synchronized request or acknowledge enables their capture"
