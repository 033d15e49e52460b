Routing the top
===============

This run found why the placed top could not be routed, fixed the floorplan,
the power grid and the way the long wires are buffered, rebuilt the clock
trees and the hold steps, and took the top through detailed routing to a
GDS merged with the lane's. The global route now leaves no gcell edge short
of tracks. Detailed routing leaves 16 markers, all at the lowest pin of the
upper bank of each stack, where the two banks of a stack abut. Those need a
gap in the tile, which moves the lane's bank pins, so they stay open.

Run
---

- Date 2026-12-20, on commits fe3525c to 82e7262 with the top's new
  floorplan, grid, placement, clock tree and routing settings not yet
  committed, and the lane's views rebuilt after commit 5b28ade (held with
  make's ``-o``).
- ``make place-top cts-top grt-top route-top final-top picture-top-routed
  PNR_CORES=8``. A pass from synthesis to GDS takes about 15 minutes, of
  which detailed routing is under one.
- The causes were found with global routes of the placed top in scratch
  sessions, each written out as route guides and read back as the wires that
  cross each row, by region and layer, and the wires that cross each row
  channel along its length.

Congestion
----------

The trial route of the placed top overflowed at the mouths of the channels
between rows (677% near (106, 147) um) and over the lanes. Three causes
stacked up.

The soft keep-outs over the row channels were still in place when the cells
were legalized, and the legalizer treats them as hard. Every repeater that
the buffering had put just below a lane's egress pins moved to the nearest
free row, on the far side of the lane above. Lane 0's ``eg_label[0]`` went
from (13.5, 337.8) to (12.9, 426.6) um, so its wire ran up 87 um over the
lane and back down.

.. code-block:: text

   max displacement          170.3 u
   delta HPWL                   11 %

The timing-driven placer kept 11,910 buffers of its own passes, and the only
free rows that it found for those on long wires were in the hub and the
north strip. The ingress of lanes 2 and 3 went down to the hub and came back
up (155 of lane 2's 256 wires, 347 um of travel for 115 um of distance).
Each crossing counted, and 3,316 wires crossed the middle of row 1 where
about 1,560 pass. The buffering also estimated these wires on the average
layer and put 18,521 buffers on them, most of which the timing repair took
out again.

With both mended, the rest came from where the repeaters stood. Buffering
follows the shorter bend of a wire, so the ingress of the lower rows turned
at its slice and ran down over the lanes, and every repeater sat in line
with the lane pins. The bank columns, with about 1,000 free tracks on M5 and
M7 at each row, carried about 190 wires, while up to 720 wires crossed each
end of a row channel against about 550 tracks there. The fixes, in the order
in which they went in:

- the soft keep-outs and the fences go before the buffering, and the placer
  keeps none of its buffers (``GPL_KEEP_OVERFLOW = 0``);
- signals are estimated on M4 and M7 before the buffering;
- rows stop 0.5 um above and below a macro, so six rows run through the gap
  between two bank stacks, and the east margin's keep-out leaves those gaps
  free;
- each slice is fenced under its own pins, on a 39.06 um strip;
- each ingress and egress wire of a lower row gets its first repeater at the
  head of the way it is given (ingress over the bank column, egress split
  between the side channel, the lanes' M7 and the bank column);
- the timing repair after placement sizes cells only. With buffering it put
  7,000 buffers on the egress for six scan ends 45 ps short, and scattered
  them over the channels.

After the clock trees, the flow's repair at global route took the wires over
the lanes for long wires that need buffering:

.. code-block:: text

   [INFO RSZ-0037] Found 25487 long wires.
   [INFO RSZ-9972] Found 17793 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-9935] Room is short: the rows, or -max_utilization, leave 0 um^2 for buffers and larger cells.
       final |    +20.6% |   49992 |   69215 |         54237 |         0

Only scan ends missed at that point, so the flow's repair there is off and
a step of our own sizes cells on the global routes.

.. list-table:: Global route of the top
   :header-rows: 1

   * - Layout
     - Die above 100%
     - Edges short of tracks
     - Edges over the reserve, all with free tracks
   * - placed, before (trial route)
     - 19%
     - 24,874
     - not reported
   * - soft keep-outs off before legalizing
     - 17%
     - 21,532
     - not reported
   * - no kept buffers, M4 and M7 estimate
     - 3%
     - 2,566
     - not reported
   * - rows between bank stacks
     - 2%
     - 854
     - not reported
   * - slices under their pins
     - 2%
     - 813
     - not reported
   * - ways and first repeaters, sizing only (scratch)
     - 0.3%
     - 0
     - 887
   * - placed, final flow (trial route)
     - not reported
     - 0
     - 592
   * - after the trees and hold cells (``5_1_grt``)
     - 0.2%
     - 0
     - 704, by 1,068 tracks

The scratch rows and the trial routes of the placed top take the two clock
roots as plain signals, since their trees are not built yet. The last global
route still has 817 edges
over the reserve after its repair, each with free tracks, which detailed
routing cleared.

Detailed routing
----------------

The first detailed route left 55 markers. Thirty-one stood on the north edge
of lanes 2 and 3, where an M6 strap pair lay 0.3 um above the lane's edge and
its vias took the room that the ingress wires need to drop onto the M5 pins.
The M6 pairs now start 9.18 um from the core instead of 2.7, which keeps
every pair at least 3 um from every lane edge, and those markers went.

The other 16 (24 in the first route) stand at ``rd_out[0]`` of each upper
bank, the pin 0.048 um above the bank's lower edge. Bank A sits directly on
bank B, so the wire into that pin comes within the spacing of bank B's
obstruction and of bank A's own VSS stripe beside the pin:

.. code-block:: text

   Metal Spacing M4 60.4260 92.8800 net:_09121_ inst:u_bank6_b.u_sram
   Metal Spacing M4 60.4670 92.9280 net:_09121_ net:VSS
   Short M4 60.4260 92.9280 net:_09121_ inst:u_bank6_a.u_sram
   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

Vias inside the pins on M4 and a fresh route of those nets gave 62 markers,
and the router's final pass solved none of them. A gap between the banks of
a stack needs a change of the tile, which moves the lane's bank pins, so it
waits for the next lane build.

A run with a fifth of the slew limit kept in hand at placement added buffers
everywhere. It came to 16,813 hold cells in shift, 2,038 edges over the
reserve and 68 markers, and the margin was taken out again.

Clock trees
-----------

The figures below are the flow's, at the slow corner on placement estimates
after the trees, and the final report's on extracted wires.

- Lane clock. Behind the leaf, two buffers and 140 um of wire to the four
  bank clock pins brought the banks 15 to 50 ps after the lanes' flops. The
  banks now take the spine's third stage through one more inverter of the
  same size in the gap between their stacks: lane flops at 525.9 ps, banks
  at 479.1 ps (46.8 ps ahead), the top's registers at 544.4 ps after one
  delay buffer.
- ``fec_clk`` and ``ring_clk``. The tree builder now has a skew bound of
  40 ps. Its own figure over the top's registers and the lane pins, the
  lanes' trees taken from their Liberty views, is 105.0 ps on ``fec_clk``
  and 90.9 ps on ``ring_clk`` with the derates. The final report gives
  103.0 and 95.9 ps, derates included and without pessimism removal.
- Scan clock. ``scan_clk`` reached the three test muxes unbuffered, and the
  roots took it 120 to 250 ps apart in shift. Each mux now has a branch of
  its own, and the shorter branches are delayed until the three roots meet:
  746.2, 761.0 and 765.6 ps in shift.
- Scan inputs. 125 delay cells at the slow corner and 16 more at the fast
  one bring the first flop of each chain within the hold margin. Hold in
  shift then needed 5,508 cells at the slow corner and 7,000 at the fast
  one, most at the ports, whose budgets count from the mean clock arrival.
  Setup in 1.6T mode went from -1,385.6 to -43.4 ps by sizing after them.
  With both corners in one session the port references mixed the corners,
  and the repair padded the 2,000 tributary outputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage (1.6T mode)
     - WNS slow (ps)
     - TNS slow (ps)
     - Hold slow / fast (ps)
     - Area (um2, with macros)
   * - placed, global route estimate
     - -53.2
     - -79.3
     - 21.4 / not timed
     - 58,651
   * - after the trees and hold steps
     - -43.4
     - -76.2
     - 34.6 / 10.1
     - 60,218
   * - global route
     - -61.7
     - -408.3
     - 34.6 / 4.9
     - 60,560
   * - final, extracted
     - -39.6
     - -88.3
     - 23.5 / 4.7
     - 60,597

The slow misses are scan ends in 1.6T mode, from the lockup latches into the
lanes' ``scan_in`` pins, which keep the shift share of the period there. The
top has 56,153 cells besides fill and taps, 20,178 of them hold cells.

Later runs
----------

Two more layouts were built from the same placement and not kept. Keeping
every cell of the shift hold step from the later repairs (``dont_touch``)
left 1.6T mode 1,016 ps short at SS, because many of those cells sit on
paths that 1.6T mode times too. A buffer between each DSP clock pin and the
switch's three synchronizers gave them a tree, but the layout came out
14 ps worse at the scan ends and with 2,160 edges over the reserve, and was
not signed off. The kept layout was built again from the same scripts and
gave the same figures.

Sign-off
--------

``signoff run signoff/fmap_top.toml --out build/signoff/fmap_top_full -j 8``
on the kept layout took 58 minutes and ended in ``SIGNOFF FAIL``: 19 checks
passed, DRC, LVS, power, mutants, coverage and the bench among them.

.. code-block:: text

   slack:setup/m1600/SS  -0.038014 ns, scan_lockup_1_3/Q to u_lane0/scan_in[2]; 2 of 24344 endpoints miss
   slack:hold/shift/SS   -0.6432 ns, scan_in[8] to u_calendar.mirror_idle_frames[22]$_SDFFE_PP0P_/SI; 16 of 24325 endpoints miss
   slack:hold/shift/FF   -0.39192 ns, scan_in[9] to u_xbar.trib_label[77]$_SDFF_PP0_/SI; 1680 of 24325 endpoints miss
   electrical:slew/m1600/SS  12 pins over; worst load_slew164844/A 0.696 ns (at most 0.32)
   ir:drop/VSS  2.0564 % (at most 2), 14.4 mV at clkbuf_leaf_105__17473_ (182.628, 462.24)
   routing:rules/Short/M4  4 in violations.txt: _09121_ and inst:u_bank6_a.u_sram at 60.465 92.940 um

The scan inputs cannot meet both of their budgets. In shift they are timed
at the pin, and the first flop of a chain sits about 750 ps down the tree at
SS, while 1.6T mode gives the same path 60% of 888.9 ps from the mean clock
arrival. The later repairs run in 1.6T mode and sized the delay cells down.
The structure and two of the crossing failures were entries missing from
the sign-off configuration (the lockup latches, the ack bit that the ring
head does not read, the raw resets into the lanes), which now has them.
``--only structure,crossings`` then passed structure and left crossings
open on its pending item alone.
Every item that still fails stands in ``signoff/pending`` with its figure
and cause.

Own checks
----------

``make checks`` and ``make sim-pulse-netlist`` on the final netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew over the nine instances
     - pass: lane clock 537.5 ps at most, skew 45.3 ps in 1.6T mode and
       86.3 ps in 800G mode at SS; ``fec_clk`` 48.0 ps, ``ring_clk`` 47.7 ps
   * - flat timing
     - fail: setup -39.3 ps at SS in 1.6T mode; hold -521 ps in shift and
       -295 ps in 800G mode at SS, -14.3 ps in 1.6T mode at FF
   * - pulse width at the lane pins, timed
     - fail: high phase 415.2 ps at SS and 422.7 ps at FF in 1.6T mode
       (limit 444)
   * - pulse width through a rate change, zero-delay netlist
     - pass: 445 ps high and 444 ps low at every lane pin
   * - scan shift of the block
     - pass: 16 chains of 2,268 to 2,270 flops, no mismatch
   * - scan shift of the lane
     - fail: the bench still names the lane's old ``rst_fec_n`` port

Open
----

- The 16 routing markers at the abutting banks.
- The two budgets of the scan inputs, which need a decision on the
  constraints before the layout can meet both.
- The scan ends in 1.6T mode, which sizing alone does not close.
- Twelve wires over the slew limit after routing. The flow's repair that
  would buffer them buffers far too much here.
- The high phase at the lane pins in 1.6T mode, whose shares are not traced.
- The number of hold cells (20,178 of 56,153 cells), most of them at the
  ports in shift.
- Flat timing's hold misses, whose port references differ from the top's
  own timing, have not been looked into beyond the worst paths.
