Integration notes
=================

``fmap_top`` is delivered as one hard block of 188.352 x 469.53 um, with its
eight lanes merged into its GDS and its sixteen banks placed as macros. It
takes coded rows from the staircase encoder at its north edge, drives the
four DP-16QAM tributaries at its south edge, and is set up through the
control ring at its west edge. Its floorplan is given in :doc:`floorplan`,
and the LEF gives every pin.

Pins
----

The pins are placed by the floorplan from the data flow and fixed there, so
later steps keep them. The counts below are those of the LEF of the release
1.2 layout. Release 1.2 moved the north edge's 2,074 pins along that edge,
on the same layers, to relieve the channel between rows 2 and 3 (see
:doc:`floorplan`); every other pin is where layout 14 put it. A parent
placed against an earlier LEF must take the new north pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins and layers
     - Placement
   * - north
     - ``s_axis{i}_*``, ``fec_clk``, ``rst_fec_n``
     - 2,074, alternating M5 and M7
     - Lane ``i``'s 259 pins in a band above its own column: those of row 0
       above the side channel west of the lane, half of row 3's right above
       the lane's own ingress pins and the other half in a 12 um band east of
       the lane, and those of rows 1 and 2 above the rest of the bank column.
       ``fec_clk`` and ``rst_fec_n`` between the columns.
   * - south
     - ``trib{k}_*``, ``sf_sync``, ``dsp_clk_a``, ``dsp_clk_b``,
       ``rst_dsp_n``
     - 2,060, labels alternating M5 and M7, the rest on M5
     - Symbols 0 to 31 of every tributary on the west half and 32 to 63 on
       the east half. The clocks, ``rst_dsp_n``, ``sf_sync`` and the
       tributaries' ``valid`` and ``sfm`` in a 6 um band at the centre.
   * - west
     - ``ring_*``, ``ring_clk``, ``rst_ring_n``, ``scan_*``, ``scan_clk``
     - 129, on M4
     - Within 93 um of the south-west corner, beside the hub and the lowest
       row. ``ring_out_*`` lowest, then ``ring_in_*``, ``ring_clk``,
       ``rst_ring_n`` and the scan ports.

The ports are listed in :doc:`interface`.

Power
-----

The block draws about 157 mW at TT in 1.6T mode on the sustained workload
and 106 mW in 800G mode, with each bank counted at the 3 mW that the
requirements give. These are estimates, since the bank has a typical-only
view. The figures by level and by clock are in ``runs/power.rst`` (release
run):

.. list-table:: Power at TT
   :header-rows: 1

   * - Level
     - 1.6T (mW)
     - 800G (mW)
   * - Top's own cells
     - 41.8
     - 24.2
   * - Eight lanes
     - 65.8
     - 33.1
   * - Sixteen banks at 3 mW
     - 48.0
     - 48.0
   * - Block
     - 155.5
     - 105.3

The block's supply pins are its M7 straps, 18 for ``VDD`` and 18 for
``VSS``, each 0.544 um wide, in pairs on a 10.8 um pitch across the whole
height of the core. The parent's M8 straps must cross them, because the
block's IR drop is computed from feed points where they do.

The feed points are listed in ``flow/top/feed_points.toml``, which
``make feed-points-top`` writes from the floorplan and the top's sign-off
reads. The file assumes the parent's M8 straps of each rail on a 25 um
pitch, those of ``VDD`` from 6.25 um above the die's south edge and those of
``VSS`` from 18.75 um, which gives 342 points on ``VDD`` and 324 on ``VSS``.
If the parent's straps lie elsewhere, the pitch and offsets in
``flow/top/floorplan.py`` (``FEED_PITCH`` and ``FEED_OFFSET``) are changed,
the file is written again and the IR drop is checked again.

The requirements allow an IR drop of 3% on each rail. Because the drops of
the two levels add, the specification's limits share it out: 2% for the top,
counted from the feed points, and 1% for the lane, counted from its own M6
supply pins (see :doc:`floorplan`, "Power"). The parent's drop down to the
feed points comes on top of the 3% and is the parent's to budget.

.. list-table:: Static IR drop at sign-off
   :header-rows: 1

   * - Level
     - Share
     - Drop
     - Run
   * - top
     - 2%
     - 1.731% (12.1 mV) on ``VDD``, 1.804% (12.6 mV) on ``VSS``
     - the release 1.2 run's whole sign-off of the top (run record
       "Release 1.2")
   * - lane
     - 1%
     - 0.46% (3.2 mV) on ``VDD``, 0.54% (3.8 mV) on ``VSS``
     - the release 1.2 run's whole sign-off of the lane

The top's worst points on the release 1.2 layout are egress repeaters at
(106.0, 143.4) um on ``VDD`` and (106.0, 333.2) um on ``VSS``. On layout 26 they
were slew buffers in the row channels of the east column, at about
(140, 137) um and (140, 232) um; layout 14 had dropped 2.057% there at a clock tree buffer
before the tree buffers moved beside the channels' M6 straps. The top's
figures are estimates, because the SRAM has a typical-only view, and they
are pessimistic. The sign-off counts each bank at the SRAM's own Liberty
power (3.24 mW a bank on the 1.6T workload), which covers the
specification's 3 mW per SRAM.

The block uses M1 to M7 inside its outline, and its LEF blocks those layers
over the whole of it. M8 and M9 over it are free for the parent, apart from
the M8 straps that feed it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What the parent provides
   * - ``dsp_clk_a``
     - 1.125 GHz
     - From the DSP PLL, with a duty cycle as close to 50% as the PLL allows
   * - ``dsp_clk_b``
     - 562.5 MHz
     - The same PLL divided by two, in fixed phase, with its rising edges on
       rising edges of ``dsp_clk_a``
   * - ``fec_clk``
     - 1.0 GHz
     - The encoder's clock, asynchronous to the others
   * - ``ring_clk``
     - 250 MHz
     - Asynchronous
   * - ``scan_clk``
     - 100 MHz
     - Shift only

The lane clock may take at most 600 ps from its pin to any flop, and every
functional clock is held to 100 ps of skew across the top and the eight
lanes (see :doc:`clocking`). The table gives the arrival of each clock from
its block pin at the flops of the top and its lanes, for the parent's
balancing. The figures come from the project's flat timing of
release 1.6's layout with spares (``make spares-checks`` in the release
run, record "Release 1.6"), on the final netlists of both levels and the
sign-off's extraction of each, with the 5% derates. Earliest is the
early arrival at the first flop and latest the late arrival at the last.
The mean is the average over all flops of the midpoint between the early and
the late arrival, which is how the constraints find a clock's mean arrival.
Skew is the larger of the spread of the late arrivals and that of the early
ones. The banks and the clock switch's own synchronizers are not sinks of
the balanced tree and are left out.

.. list-table:: Clock arrival from the block pin
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``dsp_clk_a``
     - m1600
     - SS
     - 16,206
     - 456.7
     - 515.9
     - 586.2
     - 59.2
   * - ``dsp_clk_a``
     - m1600
     - FF
     - 16,206
     - 275.3
     - 326.9
     - 382.9
     - 70.1
   * - ``dsp_clk_b``
     - m800
     - SS
     - 16,206
     - 453.8
     - 513.4
     - 584.2
     - 59.2
   * - ``dsp_clk_b``
     - m800
     - FF
     - 16,206
     - 273.3
     - 325.3
     - 381.7
     - 70.1
   * - ``fec_clk``
     - m1600
     - SS
     - 18,734
     - 376.7
     - 425.3
     - 481.2
     - 47.5
   * - ``fec_clk``
     - m1600
     - FF
     - 18,734
     - 224.7
     - 254.8
     - 291.0
     - 33.7
   * - ``ring_clk``
     - m1600
     - SS
     - 1,524
     - 348.2
     - 392.8
     - 438.9
     - 41.7
   * - ``ring_clk``
     - m1600
     - FF
     - 1,524
     - 205.9
     - 238.5
     - 269.9
     - 35.7
   * - ``scan_clk``
     - shift
     - SS
     - 36,464
     - 688.8
     - 764.0
     - 853.2
     - 65.4
   * - ``scan_clk``
     - shift
     - FF
     - 36,464
     - 416.3
     - 477.4
     - 543.6
     - 70.6

The lane clock reaches its last flop 586.2 ps after the pin at SS, 13.8 ps
inside the cap. ``fec_clk`` and ``ring_clk`` arrive the same in 800G mode.
The skew limit applies to the functional clocks only.

The block's port registers are top flops, and the port budgets count from
the mean arrival over the top's own registers. On release 1.6's layout the
lane clock reaches those 527.0 to 567.0 ps after the pin at SS, up to 59.2
ps ahead of the lanes' flops (543.5 to 586.2 ps), and 312.8 to 332.4 ps at
FF, up to 70.1 ps ahead of the lanes' flops (342.9 to 382.9 ps; late
arrivals). The tributary
outputs' hold delay covers that lead (see :doc:`clocking`). ``scripts/clock_insertion.py`` prints the
range of every instance from the same files.

The table is made again from a new layout with one command, once
``make spares-checks`` (or ``make flat-timing`` for the layout without
spares, in ``build/checks``) has written the arrivals of every mode and
corner::

   python3 scripts/clock_table.py build/spares/checks/final/flat/*/*/arrivals.tsv

The script fails if a mode, a corner or one of the five clocks is missing,
or if a line cannot be read.

The pulse limit at the lane pins leaves almost no room for a duty-cycle
error of ``dsp_clk_a`` at its pin (see :doc:`clocking`). On the timed
netlist of release 1.6's layout with spares (``make spares-checks`` in the
release run, record "Release 1.6") the high phase at the lane pins measures
441.32 ps at worst (FF, lane 3) and the low phase 443.86 ps (SS, lane 0),
against the 444 ps limit, which stays open in ``signoff/pending``.

Port timing
-----------

The share of each cycle that the parent may use outside the block is given
port by port in :doc:`budgets`. The tributary ports and ``sf_sync`` are timed against
``dsp_clk_b`` in ``m800``, so the parent's tributary blocks must capture
and launch them on that clock in 800G mode. The raw resets are bounded by
one lane period from their pins and are not timed against a clock. The
budgets count from the clock's mean arrival inside the block, and the
hand-off's SDC gives them as delays from the clock's edge at the block pin
for each corner (see "Constraints for the parent" below).

Resets and bring-up
-------------------

The three resets are active low, asserted asynchronously and released
synchronously inside the block, and may be released in any order. At power-on
``rst_ring_n`` and ``rst_dsp_n`` must be low together with the clocks
running, because that is the only event that resets the clock selection (to
``dsp_clk_a``). What each reset does alone is given in :doc:`specification`,
"What each reset does alone".

The block comes out of reset held, with ``TREADY`` and every tributary output
low. ``RATE_CTRL`` holds both ``hold`` (bit 0) and ``rate_sel`` (bit 1), so
every write to it gives both. To start it:

1. Write each lane's ``ROT_OFFSET`` (node ``L + 1``, address 0x01).
2. For 800G, wait for ``RATE_STATUS.held``, write ``RATE_CTRL`` = 0x3, and
   wait until ``RATE_STATUS`` reads ``clk_sel`` = 1 with ``pending`` = 0.
3. Write ``RATE_CTRL`` = 0x0 for 1.6T or 0x2 for 800G. ``TREADY`` rises once
   every lane's ingress is out of reset.
4. Send ``sf_sync``, low first and then high. The calendar starts superframe
   0 at the first sync event. Later events must come a whole number of
   superframes (1,152 lane clocks) after it, or not at all, because any
   other event is counted in ``SYNC_ERRORS`` and restarts the calendar.

The rate change
---------------

The rate change runs with the lanes held. From 1.6T to 800G, software writes
``RATE_CTRL`` = 0x1, waits for ``RATE_STATUS.held``, writes 0x3, waits until
``RATE_STATUS`` reads ``clk_sel`` = 1 with ``pending`` = 0, and writes 0x2.
Back to 1.6T the writes are 0x3, 0x1 and 0x0, and the wait is for
``clk_sel`` = 0 with ``pending`` = 0. The DSP then sends ``sf_sync`` again.
While the lanes are held, ``TREADY`` and the tributaries are low, and data
accepted but not yet sent is dropped in every lane alike. The handshake
behind each step is in :doc:`specification`, "The rate change".

The hold and the release reach the lanes through the ``fec_clk`` side, and
the switch synchronizes each enable on its own source clock, so ``fec_clk``
and both DSP clocks must run until ``RATE_STATUS`` shows the change
complete. A ring reset during a change returns ``hold`` to 1, ``rate_sel``
to 0 and every ``ROT_OFFSET`` to 0, and the sequence then starts again from
step 1 of the bring-up (see :doc:`interface`, "A ring reset during a rate
change").

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted by ``scan_clk``. ``scan_mode`` puts ``scan_clk`` on every clock root
and ``scan_en`` selects shift. Both must be held low in normal operation.
The SDCs hold both by case analysis in every mode, so neither is timed, and
they constrain shift only. Capture is not timed.

Chain ``c`` runs from ``scan_in[c]`` through a lockup latch on ``scan_clk``
beside the pin (``scan_lockup_c_head``), a segment of about 415 top flops,
and lane ``floor(c / 2)``'s chains ``2 x (c mod 2)`` and
``2 x (c mod 2) + 1``, to ``scan_out[c]``. Each chain has 12 lockup latches:
the head latch and five more in the top where the chain changes clock root
or partition, and three in each of its two lane chains. A latch adds no
shift cycle, so a chain's length in ``scan_clk`` cycles is its count of scan
flops. Tracing the routed netlists of the release layout and the lane
(``scripts/scan_chains.py --top fmap_top --chains 16`` on
``build/top/results/asap7/fmap_top/base/6_final.v`` and
``build/lane/views/fmap_lane.v``) gives the lengths below. The top has 6,650
scan flops and a lane 3,707 (chains of 926, 927, 927 and 927), and every
scan flop is on a chain. The script counts scan flops, and the lockup
latches were counted along the same chains.

.. list-table:: Scan chains of the block
   :header-rows: 1

   * - Chains
     - Scan flops
     - Lockup latches
     - Inverted
   * - 0, 2, 8, 10
     - 2,268
     - 12
     - no
   * - 1, 3, 7, 9, 11, 15
     - 2,270
     - 12
     - no
   * - 4, 5, 6, 12, 13, 14
     - 2,269
     - 12
     - yes

An inverted chain gives at ``scan_out`` the complement of the bits shifted
into ``scan_in``. The shift simulation of the final netlists
(``make scan-shift``) shifts a pattern through every chain of both levels
with no mismatch.

Each lane scan input and each ``scan_out`` is gated by ``scan_mode`` inside
the top, so the chains into the lanes and the scan outputs stay at 0 while
``scan_mode`` is low.

.. list-table:: Scan port timing
   :header-rows: 1

   * - Ports
     - Mode
     - Clock and reference
     - Delay outside the block (min / max)
   * - ``scan_in``
     - ``shift``
     - ``scan_clk`` at its pin
     - 0 / 4,000 ps (40%)
   * - ``scan_out``
     - ``shift``
     - ``scan_clk`` at its pin
     - 0 / 4,000 ps (40%)
   * - ``scan_in``
     - ``m1600``, ``m800``
     - ``scan_clk``, mean arrival at the head latches
     - 0 / 1,000 ps (10%)
   * - ``scan_out``
     - ``m1600``, ``m800``
     - lane clock, mean arrival
     - 0 / 40% of the lane period

The head latches take the scan inputs on ``scan_clk`` close to its pin, and
the shift constraints time them there with a minimum delay of 0, so the
parent may drive ``scan_in`` from its own ``scan_clk`` register without
delay cells. The latches take ``scan_clk`` through four HB4 delay cells and
a ``BUFx4`` beside the port (see :doc:`clocking`), 539.7 ps after the pin at
SS, while the scan clock's mean arrival in shift is 754.1 ps in the release
run's sign-off of the top with spares (record "Release 1.6"). The sign-off
counts that 214.4 ps gap against its 500 ps port skew limit in shift, and
passes.

What the parent must not do
---------------------------

- Drive ``scan_mode`` or ``scan_en`` high in operation.
- Stop ``fec_clk`` or the selected DSP clock while a hold or a release is
  under way, or either DSP clock during a clock change.
- Deliver ``dsp_clk_a`` far from a 50% duty cycle, or ``dsp_clk_b`` with
  another phase than the one given above.
- Release ``rst_ring_n`` or ``rst_dsp_n`` at power-on before both have been
  low together with the clocks running.
- Route its own wires on M1 to M7 over the block.
- Move its M8 straps without writing ``flow/top/feed_points.toml`` again and
  checking the IR drop again.
- Write ``hold`` = 0 before each lane's ``ROT_OFFSET`` has been written
  after a ring reset.
- Continue a row across a stop (a reset, a hold or a rate change): every
  lane must start again at a row boundary (see :doc:`specification`, "The
  ingress stop").

ECO 1
-----

ECO 1 (``ID`` 0x464D0101) reverses the crossbar's rotation. During
superframe ``m``, tributary ``k`` carries lane pair ``(k - m) mod 4``, where
release 1.2 (``ID`` 0x464D0100) carries ``(k + m) mod 4`` (see
:doc:`specification`, "Tributaries and the crossbar"). The parent sees the
same pairs as before in superframes with ``m mod 4`` of 0 or 2. In the odd
ones each tributary carries pair ``(p + 2) mod 4`` where release 1.2 carries
pair ``p``. For example, in superframe 1 tributary 0 carries pair 3 (lanes
6 and 7) instead of pair 1. A DSP block that tracks the pairs from
``trib{k}_sfm`` must therefore count the rotation the other way, and
software can read ``ID`` to find which rotation the block uses.
``CAL_STATUS`` reads ``m mod 4`` in both revisions, and superframes are
numbered from the first sync event after reset or hold, as before.

Nothing else changes for the parent. The ports, the register map apart from
``ID``'s value, the latencies, the resets, the bring-up and the rate change
are those of release 1.2. The ECO is made on release 1.2's routed top, and
its sign-off holds the ports, pins, pin order, outline, clock tree and
placement of that layout unchanged, so the LEF, the pins and their layers
and the port budgets of :doc:`budgets` stay as they are, and the clock
insertion that the parent balances against does not move: on the ECO's
layout the lane clock's insertion is 564.5 ps at SS and 368.2 ps at FF, as
on release 1.2 (``make eco1-checks``). Only the input logic of the
crossbar's select registers and of the ring head's ``ID`` read is new. The
ECO's hand-off views ("Hand-off of ECO 1") come from its own layout, and its port slacks
agree with the committed constraints within 1 ps, as the release's do.

Release 1.4
-----------

Release 1.4 is release 1.3 (release 1.2 with ECO 1) with spare cells in
both levels, added on the routed databases (:doc:`floorplan`, "Spare
cells"). Its function, ``ID`` (0x464D0101), ports and pins are those of
release 1.3. The parent sees these changes:

- Pins and LEF: none. The lane's LEF equals release 1.3's line for line
  (``make spares-lef-compare``), and so do the top's pins, pin order and
  outline (the sign-off's frozen check).
- Timing views: the same arcs. The tie nets were routed among the
  release's wires, and the router rerouted 17 of the lane's nets and 67 of
  the top's beside them (candidate build). The lane's 1.6T views moved by at most
  8.0 ps, on ``scan_out[3]``'s output slew at its largest loads, and
  otherwise by well under 1 ps (``make spares-views-compare``). The views
  of every mode come from the new layouts.
- Netlist: 180 spare and tie instances in each lane (1,440 in the eight)
  and 484 at the top, each named ``spare_cNN_*``. Their outputs are
  unconnected and their inputs tied, and the spare flip-flops are in no
  scan chain, so a parent's own test insertion must leave them out too.
- GDS: the spare cells and their tie wires, and fill around the clusters.
  Both levels' GDS change, and the top's holds the lane's new layout.
- Power: the spares' leakage, which is within the rounding of the figures
  below.

Release 1.5
-----------

Release 1.5 mends four behaviours of release 1.4 at the ports, and both
levels are laid out again from the sources, with the spare cells added to
the new layouts as before. ``ID`` stays 0x464D0101, so software cannot tell
release 1.5 from release 1.4 by reading it. The parent sees these changes:

- Read order. After the writer has waited with both banks full, every lane
  reads the older block first, so the lanes stay aligned (see
  :doc:`specification`, "Rows and the interleaver bank"). Release 1.4 could
  read the newer block in the lanes that had waited and leave them one
  block ahead of the others.
- Head copies around resets. ``CAL_STATUS`` and the head's three counters
  read 0 from shortly after ``rst_dsp_n`` falls, through the reset and after
  it until the calendar runs again, and after a ring reset (see
  :doc:`interface`, "Ring head (node 0)"). Release 1.4 could serve the
  values from before the stop in the first 16 ring clocks of a reset, after
  a shorter one, and after a ring reset.
- ``LANE_STATUS``. The bank count, ``FRAMING_ERRORS`` and ``ROWS`` read 0 in
  every read in which ``config_landed`` reads 0.
- Counter clears during a stop. A clear written while the lane-clock domain
  is held or in reset has no effect, at the head and in every lane, as
  :doc:`interface` ("A ring write and a counter update") states. Release
  1.4 applied it after the release and lost the first events.
- Layout. Both levels' GDS, netlists, SPEF and timing views are new. The
  lane's outline is 42.12 x 84.51 um (42.282 x 84.51 um in release 1.4),
  since the new synthesis is slightly smaller, and the top's outline is
  unchanged at 188.352 x 469.53 um. The parent takes the new LEF and views
  of both levels from the hand-off folder rather than assuming release
  1.4's pin positions.
- Ports, register map, latencies, bring-up and the rate change are those
  of release 1.4.

Release 1.6
-----------

Release 1.6 mends one behaviour of release 1.5 at the ports, and both
levels are laid out again from the sources, with the spare cells added to
the new layouts as before. ``ID`` stays 0x464D0101, so software cannot tell
release 1.6 from releases 1.3 to 1.5 by reading it. The parent sees these
changes:

- Read order through ``rst_fec_n``. A frame decided as a data frame before
  the ingress stop's clear reaches the calendar sends the oldest full bank
  in every lane, also when the stop has already reached the lanes' FIFOs
  (see :doc:`specification`, "The ingress stop"). Release 1.5 sent the
  block in bank A in that case, in every lane with two full banks, so a
  lane whose older block was in bank B sent the newer one and the older
  one was dropped.
- Layout. Both levels' GDS, netlists, SPEF and timing views are new. The
  lane's outline is 42.174 x 84.51 um (42.12 x 84.51 um in release 1.5),
  and the top's is unchanged at 188.352 x 469.53 um. The lane clock's
  insertion is 586.2 ps at SS (561.7 ps in release 1.5), and the clock
  table above gives the new arrivals for the parent's balancing. The
  parent takes the new LEF and views of both levels from the hand-off
  folder rather than assuming release 1.5's pin positions.
- Ports, register map, latencies, bring-up and the rate change are those
  of release 1.5.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/``
(or the folder given in ``HANDOFF_DIR``), one folder for each level. It
first runs ``make handoff-lane`` and ``make handoff-top``, which build the
views from the final layout of each level and so rebuild any stage whose
inputs have changed. Each folder holds 24 files: GDS, LEF and netlist, the
SPEF of each corner, and a Liberty view and an SDC for each of the three
modes at each of the three corners. The target fails if any of them is
missing or empty, and removes any other file from the folders. The parent
needs only the top's set. The lane's set is there for flat timing and for
checks inside the block.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``fmap_top/`` (``fmap_lane/`` alike)
     - Contents
   * - GDS
     - ``fmap_top.gds``
     - The layout with the cells' GDS merged in, and for the top the lanes'
       too
   * - LEF
     - ``fmap_top.lef``
     - Outline, pins, supply pins and obstructions
   * - Liberty
     - ``fmap_top_m1600_slow.lib`` and so on, one for each mode and corner
     - Timing model of the mode at the corner, from the extracted layout
       with propagated clocks, so the arcs include the level's own clock tree
       from its clock pins. The views are written without driving cells on
       the ports and with no source latency, which the parent's tree gives.
   * - Netlist
     - ``fmap_top.v``
     - The final Verilog netlist, with the scan chains
   * - SPEF
     - ``fmap_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the final layout, extracted as the sign-off extracts
       them (see "Parasitics" below)
   * - SDC
     - ``fmap_top_m1600_slow.sdc`` and so on, one for each mode and corner
     - Constraints of the mode with every port delay resolved at the corner,
       which a timer reads with nothing else

The kit has no layout for the bank, only its LEF and a typical Liberty
view, so each of the sixteen banks is an empty ``fakeram7_64x256`` cell in
the top's GDS. The parent merges the memory's own layout under that name.

The top's SPEF holds the top's own nets with the lanes as instances. For
timing on the netlists, each lane's parasitics are read from the lane's SPEF
under its instance (``u_lane0`` to ``u_lane7``), as the flat timing does.

The release run (``make signoff`` in a clean clone, record "Release pass")
built the views of both levels from scratch and gathered the 24 files that
the hand-off held then. A missing lane SPEF and a missing lane LEF each
stopped the target with an error (layout 18's views, with make told not to
remake them). The views of every mode and the resolved constraints were
made later on the release layout, with make told not to remake the layouts
or the 1.6T views (record "Hand-off views of every mode"), and the hand-off
then held all 48 files. The release 1.1 run (``make signoff`` in a clean
clone of c4e1680 with an empty ``build/``, record "Release 1.1") built all
48 from scratch, and its hand-off check timed each level, mode and corner
from the hand-off folder alone: 18 sessions agreed with the committed
constraints within 0.002 ps. The SPEF was then still the layout flow's own
extraction. It was made the sign-off's extraction afterwards, on the release
1.1 layout with make told not to remake the layouts (record "Hand-off views
of every mode", section "The sign-off's parasitics"). The release 1.2 run
built all 48 files from scratch with the sign-off's extraction, and its
hand-off check passed (record "Release 1.2").

Parasitics
~~~~~~~~~~

Each level's SPEF is OpenROAD's extraction of the level's routed DEF
(``6_final.def``), made as the sign-off makes its own
(``scripts/extract_spef.tcl``). The DEF is read with the kit's LEFs, each
via gets the kit's resistance for its cut layer, which the technology LEF
lacks, and the kit's extraction rules are applied. ASAP7 has one set of
rules, so the sign-off times SS, TT and FF with one extraction. The three
files of a level are that one extraction under each corner's name, the
typical one included, and they equal the sign-off's files of the same
corner apart from the date in the header.

We do not hand off the layout flow's own extraction. It splits a wire into
pieces of about 50 ohm, each with its share of the coupling, where the
sign-off keeps a wire between two vias as one resistor with its coupling at
the far node. On the release 1.1 layout the two put single port slacks up
to 18.3 ps apart at the top in 1.6T and 800G mode (setup of
``trib1_label[325]`` at TT), 12.4 ps in the lane (``bank_a_wd[41]`` at SS),
and 42.3 ps at the top in shift, where they also chose another reference
register. The flow's extraction still stands beside the 1.6T views of each
level (``fmap_lane_slow_flow.spef`` and so on), because those views are
made from it and the top's layout and sign-off read the lane's.

Liberty views by mode
~~~~~~~~~~~~~~~~~~~~~

The parent times each mode with that mode's views, so every level has a
Liberty view for each of the three modes at each corner. Each is written in
a timing session of its own on the level's final layout, with the corner's
cell libraries, the hand-off SPEF of that corner and the mode's SDC without
its ``set_driving_cell`` lines. The top's sessions read the lane's view of the
same mode and corner. One session per corner matters, because with several
corners loaded the fast view would get the slow delays.

.. list-table:: Liberty views, with their arcs by related clock (setup / hold / clock to output)
   :header-rows: 1

   * - Files (``_slow``, ``_typical``, ``_fast``)
     - Made from
     - Arcs
   * - ``fmap_top_m1600_*.lib``
     - ``constraints/fmap_top_m1600.sdc``, the switch held on ``dsp_clk_a``
     - ``dsp_clk_a`` 18 / 1 / 2,056, ``fec_clk`` 2,066 / 2,064 / 8,
       ``ring_clk`` 47 / 45 / 46, ``scan_clk`` 16 / 16 / 0
   * - ``fmap_top_m800_*.lib``
     - ``constraints/fmap_top_m800.sdc``, the switch held on ``dsp_clk_b``
     - ``dsp_clk_b`` 18 / 1 / 2,056, and the other clocks as in ``m1600``
   * - ``fmap_top_shift_*.lib``
     - ``constraints/fmap_top_shift.sdc``, ``scan_mode`` and ``scan_en``
       held high
     - ``scan_clk`` 2,129 / 2,126 / 2,126, and none from another clock
   * - ``fmap_lane_m1600_*.lib``, ``fmap_lane_m800_*.lib``,
       ``fmap_lane_shift_*.lib``
     - ``constraints/fmap_lane_MODE.sdc`` of each mode
     - ``lane_clk`` 536 / 532 / 791, ``fec_clk`` 259 / 259 / 2,
       ``ring_clk`` 50 / 46 / 46

The counts are those of the release layout's views, the same at all three
corners. In the top's ``m1600`` and ``m800`` views the 16 ``scan_clk`` setup
arcs are the scan inputs' head latches, and the lane clock's 18 setup arcs
are ``sf_sync``, ``rst_dsp_n`` and the scan inputs through those latches. In
shift the test muxes put ``scan_clk`` on every root, so all arcs of the
top's shift view are related to ``scan_clk``. The lane's three modes give
the same arcs, because the lane's clocks enter at the same pins in every
mode and its scan flops keep both their data and their scan arcs whatever
``scan_en`` holds. ``make handoff`` counts the arcs of every view with
``scripts/liberty_arcs.py`` and fails if a mode's view has none from one of
its clocks (the lane's three, ``dsp_clk_a``, ``fec_clk`` and ``ring_clk`` in
``m1600``, ``dsp_clk_b`` in their place in ``m800``, ``scan_clk`` in shift).

The top's layout reads the lane's 1.6T views under their own names
(``build/lane/views/fmap_lane_slow.lib``, ``fmap_lane_fast.lib`` and
``fmap_lane.lef``), which the views step keeps as they are. The ``m1600``
views are made again beside them from the hand-off SPEF, so the two differ
where the extractions differ. At SS, and at the breakpoints that their
tables share (all but the first load, which is the pin's own extracted
load), the lane's differ by up to 13.1 ps (clock to ``bank_b_wd[41]``) and
the top's by up to 25.2 ps (clock to ``trib1_label[325]``), and the top's
minimum period arc of ``fec_clk`` by 43.3 ps. Making the 1.6T views from
the sign-off's extraction too would change the inputs of the top's layout,
and so needs a layout of its own.

Constraints for the parent
~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints count every port budget from the clock's mean
arrival at the block's registers. They find it with a procedure of the
sign-off command (``at_mean_arrival``), which picks the register clock pin
nearest the mean once the trees are built and gives each delay against that
pin (``-reference_pin``). A parent's tool has neither the procedure nor,
with the Liberty view, that register. So the hand-off holds each mode's
constraints once for each corner, resolved by a timing session on the final
netlist with that corner's SPEF (``scripts/handoff_timing.tcl``).

In a resolved file every port delay is a number against ``-clock``, counted
from the clock's edge at the block pin. The timer counts a delay from the
reference pin's late arrival for setup and from its early arrival for hold,
so each ``-max`` input delay gets the reference's late arrival added and
each ``-min`` its early one, and output delays lose the same arrivals. The
file's header names the reference registers with both arrivals. The
``source`` line of the committed file is gone and the rest is kept, with
two lines added at the end that propagate every clock and ask for on-chip
variation, so that a timer needs no setting of its own.

For example, at SS in 1.6T mode the top's ``dsp_clk_a`` reference is
``u_xbar.trib_label[1104]$_SDFF_PP0_/CLK``, which the clock reaches
455.506 ps (early) to 531.928 ps (late) after its edge at ``dsp_clk_a``.
The tributaries' budget of half the lane period, ``-max 444.45``, becomes
``set_output_delay -clock dsp_clk_a -max -87.478``, and ``-min 0`` becomes
``-min -455.506``. The references move with the corner and the mode (in
shift at SS, ``scan_clk`` reaches its reference 708.9 ps to 815.5 ps after
its pin), so each file holds for its own corner only. On the release 1.1
layout the sessions take the sign-off's own reference registers in every
mode and corner, but for the lane's ``fec_clk`` in shift (see below).

Checks of the hand-off
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` runs after the sign-off of both levels. It first
compares each level's SPEF at each corner with the sign-off's file of that
corner (``parasitics/SS.spef`` and so on in the level's sign-off folder),
line by line apart from the date in the header
(``scripts/spef_compare.py``).

It then shows that the resolved files give the port slacks of the committed
ones. For each level, mode and corner, the session that resolves a file
first records every port's worst setup and hold slack with the committed
file, read as the sign-off reads it, as the reference. A fresh session then
reads the hand-off folder alone (the level's netlist, the corner's SPEF and
the resolved file, with the kit's cell libraries and LEFs, and for the top
the lane's LEF and Liberty view of the mode). It must give each port the
reference's slacks within 1 ps. Clock ports, whose slack is their whole
domain's, the ports held by case analysis, and the one input that is left
unconnected (``ring_in_flit[0]``) are left out. The delays are written to
0.001 ps and both sessions use the same timer, so 1 ps is far above their
rounding and far below any budget error that matters.

The check fails if a file is missing, a session stops, a table cannot be
read or a SPEF differs from the sign-off's. ``make handoff-check-bad``
shows it failing on six bad inputs, each with its own message: the lane's
1.6T file at SS with the setup budget of ``in_valid`` alone 20 ps later
(``in_valid setup 42.87 ps against 62.87 ps``), a missing file, a command
that the timer does not know, a slack table with a word in place of a
number, the lane's SPEF at SS with its first resistor 1 ohm larger (line
42,718 differs), and a missing sign-off SPEF.

The reference is a session on the hand-off views, because the sign-off's
report gives the worst slack of the output ports but none for the paths
from the input ports. The check prints the sign-off's worst output slacks
beside the reference's. With the sign-off's SPEF the two agree, and in 1.6T
and 800G mode every output port of both levels had the sign-off's setup and
hold slack within 0.001 ps on the release 1.1 layout (compared once with
the per-port slacks of the sign-off's timing tables, not a target). In
shift they differ by up to 5.8 ps in the lane (``in_busy`` setup at SS) and
4.4 ps at the top (``scan_out[15]``). The lane's clock gates cause the
first. With ``scan_en`` high, the timer passes no rising edge through a
clock gate as the kit's Liberty describes it, so the session leaves the
gated registers out of the mean and takes another ``fec_clk`` reference
(``u_fifo.write_select[0]`` against the sign-off's
``u_fifo.g_entry[2].stored[219]`` at SS). The sign-off times such gates as
passing the clock, and a session with its Liberty gave the lane's shift
outputs within 0.001 ps. At the top, the sign-off times shift with the
lane's 1.6T view, where the hand-off uses the lane's shift view.

On the release 1.1 layout (``make handoff-check`` in a copy of the release
run's build folder, record "Hand-off views of every mode") all six SPEFs
equalled the sign-off's, and every one of the 18 sessions agreed with its
reference to 0.002 ps or better. The table gives the worst port slacks that
the resolved files gave there, beside the release run's sign-off.

.. list-table:: Worst port slacks with the resolved constraints, release 1.1 layout (ps, setup / hold)
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Input ports
     - Output ports
     - Sign-off, output ports
   * - ``fmap_lane``
     - ``m1600``
     - SS
     - 47.0 / 34.4
     - 60.4 / 97.5
     - 60.4 / 97.5
   * - ``fmap_lane``
     - ``m1600``
     - TT
     - 155.0 / 17.9
     - 110.5 / 61.2
     - 110.5 / 61.2
   * - ``fmap_lane``
     - ``m1600``
     - FF
     - 187.0 / 9.6
     - 139.0 / 34.9
     - 139.0 / 34.9
   * - ``fmap_lane``
     - ``m800``
     - SS
     - 47.0 / 34.4
     - 168.2 / 97.5
     - 168.2 / 97.5
   * - ``fmap_lane``
     - ``m800``
     - TT
     - 155.0 / 17.9
     - 235.2 / 61.2
     - 235.2 / 61.2
   * - ``fmap_lane``
     - ``m800``
     - FF
     - 209.0 / 9.6
     - 272.6 / 34.9
     - 272.6 / 34.9
   * - ``fmap_lane``
     - ``shift``
     - SS
     - 47.0 / 35.4
     - 3,755.3 / 97.5
     - 3,755.3 / 97.5
   * - ``fmap_lane``
     - ``shift``
     - TT
     - 155.0 / 19.0
     - 3,831.1 / 61.2
     - 3,831.1 / 61.2
   * - ``fmap_lane``
     - ``shift``
     - FF
     - 209.0 / 9.6
     - 3,873.8 / 34.9
     - 3,873.8 / 34.9
   * - ``fmap_top``
     - ``m1600``
     - SS
     - 60.6 / 43.6
     - 102.9 / 101.6
     - 102.9 / 101.6
   * - ``fmap_top``
     - ``m1600``
     - TT
     - 182.4 / 22.9
     - 175.3 / 66.6
     - 175.3 / 66.6
   * - ``fmap_top``
     - ``m1600``
     - FF
     - 233.2 / 11.4
     - 215.2 / 46.5
     - 215.2 / 46.5
   * - ``fmap_top``
     - ``m800``
     - SS
     - 60.6 / 43.6
     - 326.6 / 101.6
     - 326.6 / 101.6
   * - ``fmap_top``
     - ``m800``
     - TT
     - 217.0 / 22.9
     - 413.1 / 66.5
     - 413.1 / 66.5
   * - ``fmap_top``
     - ``m800``
     - FF
     - 299.3 / 11.4
     - 461.1 / 46.5
     - 461.1 / 46.5
   * - ``fmap_top``
     - ``shift``
     - SS
     - 315.4 / 26.8
     - 4,252.9 / 144.2
     - 4,249.8 / 144.2
   * - ``fmap_top``
     - ``shift``
     - TT
     - 492.8 / 39.2
     - 4,710.2 / 93.5
     - 4,708.4 / 93.5
   * - ``fmap_top``
     - ``shift``
     - FF
     - 590.4 / 41.1
     - 4,955.2 / 70.5
     - 4,954.1 / 70.5

The lane's worst input in setup is ``lane_id``, bounded by its 400 ps
maximum delay, and the top's is ``s_axis7_tvalid`` into the slice of
lane 7.

Hand-off of ECO 1
~~~~~~~~~~~~~~~~~

ECO 1 changes only the top's own logic, the crossbar's select registers and
the read path of the block identifier, on release 1.2's routed top. The
lanes, their views and every pin of the block stay as released. The ECO's
final database, DEF, netlist, GDS and SDC stand in
``build/eco1/top/results/asap7/fmap_top/base/`` under the release's names,
and ``make eco1-handoff`` gathers its hand-off into ``build/eco1/handoff/``,
beside the release's. It holds the same 48 files as the release's folder,
under the same names, so a parent that reads ``build/handoff/`` can be
pointed at the ECO by the folder alone.

.. list-table::
   :header-rows: 1

   * - Folder in ``build/eco1/handoff/``
     - Files
     - Made from
   * - ``fmap_top/``
     - The top's 24 views, as in the table above
     - The ECO's final layout, with the release's view, extraction and
       resolving scripts, each corner in a session of its own. The views
       and reference slacks stand in ``build/eco1/top/views/``.
   * - ``fmap_lane/``
     - The lane's 24 views
     - Copies of release 1.2's lane hand-off (``build/handoff/fmap_lane/``,
       or the folder named by ``ECO1_LANE_HANDOFF``)

The lane's files are copied, not linked, so that the folder can be handed
on as it is. The copy is refused unless the lane's netlist and GDS equal
its routed ones and its LEF equals the one that the ECO's layout read,
because a hand-off folder left from an older lane layout would otherwise
pass unnoticed. The top's Liberty views and resolved constraints of every
mode are made with the lane's views from this folder, which are the ones
that the parent gets.

``make eco1-handoff-check`` checks the folder as ``make handoff-check``
checks the release's. The lane's SPEF is compared with release 1.2's
sign-off (``build/signoff/fmap_lane_full``) and the top's with the ECO's own
sign-off run (``build/signoff/fmap_top_eco1_full``, or the folder named by
``ECO1_SIGNOFF``). A sign-off SPEF that does not exist fails the check.
Every level, mode and corner is then timed from the folder alone, the top
against the ECO's own resolving sessions and the lane against the
release's. ``make eco1-handoff-check-bad`` shows the check failing on the
top's 1.6T file at SS with the setup budget of ``trib0_valid`` alone 20 ps
tighter.

The project's own checks run on the ECO with ``make eco1-checks``, which is
``make checks`` with the top's routed netlist and its hand-off SPEF at SS
taken from the ECO, and its results in ``build/eco1/checks/``. The lanes are
release 1.2's in both.

Hand-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

``make spares-handoff`` gathers release 1.4's views into
``build/spares/handoff/``, with the same 48 files under the same names as
the other hand-off folders. Both levels' views are made from the layouts
with spares (``build/spares/lane`` and ``build/spares/top``), with the
release's view, extraction and resolving rules run in a make of their own
on those files. ``make spares-handoff-check`` checks the folder as
``make handoff-check`` checks release 1.2's, against this revision's
sign-off runs (``build/signoff/fmap_lane_spares_full`` and
``fmap_top_spares_full``).

