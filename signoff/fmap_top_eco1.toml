# Block top, release 1.2's layout with ECO 1: the crossbar's rotation reversed
# and the block identifier's revision
# Everything below the files follows signoff/fmap_top.toml, which stays as
# release 1.2 signed it off.
include = ["signoff/fmap_top.limits.toml", "flow/top/feed_points.toml"]
design = "eco/eco1/design.json"

# dsp_clk_b is dsp_clk_a divided by two in the same PLL.
related_clocks = [["dsp_clk_a", "dsp_clk_b"]]

[vars]
lane_views = "build/lane/views"
release_top = "build/top"
eco_build = "build/eco1"

# The patched RTL's synthesized netlist, against which the equivalence check
# proves the ECO's netlist
[files]
synth = "$eco_build/synth/fmap_top.v"
def = "$eco_build/top/results/asap7/fmap_top/base/6_final.def"
gds = "$eco_build/top/results/asap7/fmap_top/base/6_final.gds"

# The ECO keeps release 1.2's routed top but for the crossbar's and the
# identifier's cones. The six cells under except are the old gates of the
# ID read path into u_ring_head.lane_in_flit[1], which the patch leaves
# without a load and the ECO sweeps (eco/eco1/eco.tcl). No register is added
# or removed, so the clock tree needs no entry.
[frozen]
start = "$release_top/results/asap7/fmap_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_41816_", "_41822_", "_41828_", "_41834_", "_41835_", "_41836_"]
reason = "functional ECO 1 on the signed-off top; the excepted cells are the swept gates of the old ID read cone, which no longer drive anything"

# ECO targets from the netlist patch's plan: 22 cells to add, 6 to remove,
# none to resize or move, 56 nets whose pins change. Cells may exceed the
# plan by 10%, and by at least two, for a repair that the path reports may
# call for. The router rips up and routes again some neighbours of each
# changed net, so up to three times the plan's nets may be rerouted.
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 168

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

[[macro]]
name = "fmap_lane"
lef = "$lane_views/fmap_lane.lef"
gds = "build/lane/results/asap7/fmap_lane/base/6_final.gds"
lib = { slow = "$lane_views/fmap_lane_slow.lib", typical = "$lane_views/fmap_lane_typical.lib", fast = "$lane_views/fmap_lane_fast.lib" }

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
