Top placement and clock trees on the routed lane's views
========================================================

This run took the top from synthesis through placement and its clock trees
on the views of the routed lane (without ``rst_fec_n``). Placement now
swaps and stitches the scan chains and repairs timing with wires estimated
on the layers that long nets must take. The clock trees were built with a
spine of our own for the lane pins. Setup met after placement on the
estimator's wires, but a trial global route overflowed badly, and the
clock tree stage left the banks late, a wide skew on ``fec_clk`` and
large hold misses in shift. Routing was not started.

Run
---

- Date 2026-12-20, on commit 23b2206 with the top's new stage scripts and
  settings (``flow/top/scan_swap.tcl``, ``scan_stitch.tcl``,
  ``place_repair.tcl``, ``cts.mk``, ``cts_spine.tcl``, ``cts_repair.tcl``,
  ``shift_hold.tcl``, ``report_stage.tcl``, ``route.mk``) not yet
  committed.
- ``make place-top cts-top PNR_CORES=8``, with the lane's netlist and views
  held as they were (make's ``-o``), because the lane was being rebuilt at
  the same time. Placement took about 8 minutes from synthesis and the
  clock trees about 4.

Placement
---------

The scan swap replaced 6,650 flops and kept the 16 flops of the clock
switch and the synchronizers. The stitch built 16 chains of 415 or 416 top
flops, each starting and ending on lane clock flops, with 5 lockup latches
a chain (80 in all): into ``fec_clk``, into ``ring_clk``, back to the lane
clock, into the lane, and between the lane's two chains.

The buffering step put 18,521 buffers on 5,795 nets, most of them long
wires estimated on the average layer, and left -423.7 ps. With signal wires
estimated on M4 and M7 before the repair, the repair took 16,233 of those
buffers out again and added 889:

.. code-block:: text

       final |   16233 |   40086 |      889 |      0 |     2 |    -2.3% |    7.663 |        0.0 |      0 | scan_lockup_3_4/D
   worst slack max 0.0

The placed report times the same layout with the average layer and then
with a trial global route, and both miss by far:

.. code-block:: text

   worst slack max -403.5
   tns max -23804.6
   [WARNING GRT-9012] 20% of the die asks for more than detailed routing can fill, up to 677% near (106.0, 147.1) um. With 90092 tracks over 115% and 24517 gcell edges short of free tracks ...
   worst slack max -614.3
   tns max -426439.1

The worst paths run from the slices to the FIFO inputs of rows 1 to 3
(``u_lane4/in_data[252]`` at -403.5 ps), and to the ports ``scan_out[2]``
and ``scan_out[3]``. The router cannot carry the wires where the estimate
put them. The hot spot at (106, 147) um is the mouth of the channel
between rows 2 and 3 at the middle channel. We think that the repair
buffers of the wires that pass that row are legalized into the few rows
there, but this has not been checked on the layout. The estimate on M4 and
M7 is only right if the router has room on those layers, and here it has
not.

Clock trees
-----------

The lane clock reaches the eight ``lane_clk`` pins through four
``CKINVDCx12`` stages (trunk, middle branch, one stage for each half, one
for each half column). The top's 2,340 lane clock registers hang on a tap
beside the root, whose tree the tree builder made (82 buffers, 216.8 to
243.8 ps, 27 ps of skew), and two delay buffers at the tap brought them to
the lanes' flops:

.. code-block:: text

   Lane clock: lane flops at 515.8 ps, top registers at 511.2 ps after 2 delay buffers, banks at 650.3 ps

The banks came 134.5 ps after the lanes' flops instead of 50 ps ahead.
Each half column drove its four banks through two ``BUFx4`` cells, and four
bank clock pins are 100 fF (25 fF each in the bank's view). The spine script
now ends each bank tap on a ``BUFx16f``, which has not been run yet. The
late banks gave the worst hold after the tree's repair, -81.5 ps at
``u_bank4_a.u_sram/wd_in[107]``.

The tree builder reported 181.8 ps of skew on ``fec_clk`` (202.9 to
384.7 ps over 4,174 sinks, the eight lane pins among them) and 94.9 ps on
``ring_clk``. With the lanes' own trees added, the stage report gives
363.5 to 462.7 ps on ``fec_clk`` and 329.0 to 422.0 ps on ``ring_clk``.

The hold step in shift then met -830.1 ps at ``u_xbar.trib_label[13]/SI``,
the first flop of a chain behind its ``scan_in`` pin. The scan ports in
shift are timed against the pin, so a first flop about 500 ps down the
tree needs that much delay on its scan input, and the skew of ``fec_clk``
adds misses between neighbours on the chains. The step stopped at its
buffer limit with 8,266 hold buffers, and those buffers took the setup
slack of the functional mode with them:

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 8266 buffers, because its limit is 8273.
   worst slack min -841.2

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless marked)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Area with taps (um2)
   * - synthesis (estimate)
     - -105.6
     - not recorded
     - not timed
     - 22,572 cells
   * - placed, wires on M4 and M7 (repair's own figure)
     - 0.0
     - 0
     - not reported
     - 58,794 with macros, 69%
   * - placed, average layer
     - -403.5
     - -23,804.6
     - 21.8
     - 58,794 with macros, 69%
   * - placed, trial global route
     - -614.3
     - -426,439.1
     - not reported
     - same
   * - after the trees and their repair (flow, both corners)
     - -22.7
     - -22.7
     - -81.5
     - not reported
   * - after the hold step in shift, slow
     - -895.1
     - -103,416.8
     - -93.0
     - 59,844 with macros, 71%
   * - after the hold step in shift, fast
     - -148.2
     - -950.7
     - -92.0
     - same

Open
----

- Global routing was not run. The trial route says the wires do not fit
  (20% of the die over capacity), so the next step is to find where the
  through traffic of the rows should go, and to keep the repair buffers of
  those wires out of the mouths of the row channels, before a real route.
- The banks' tap is changed in the spine script but not run.
- The ``fec_clk`` tree is too wide for the 100 ps limit across the nine
  instances, and its cause (the tree builder's handling of the lanes'
  insertion against the slices) has not been looked at.
- The hold step in shift must not run into the buffer limit. The scan
  inputs need their delay put in on purpose, and the step should be
  followed by a setup repair in the functional mode.
- No pulse width, flat timing, scan shift or sign-off check was run on this
  layout.
