Lane through global placement
=============================

The lane was taken from synthesis through the floorplan, the scan swap, a
first placement with the chains stitched by location, and timing-driven
global placement, at full size and at the requirements' clocks (lane_clk
888.89 ps, fec_clk 1,000 ps, ring_clk 4,000 ps). This run set the lane's
outline, which the top places eight times.

Run
---

- Date 2026-12-20, on commit f89c85c with the RTL, constraints and flow not
  yet committed. DEPTH 6.
- ``make place-lane`` with ``constraints/fmap_lane_m1600.sdc`` (27 ps setup
  uncertainty, 5% early and late derates on cells and nets), both corners
  loaded in the flow and the slow corner (SS, 0.63 V, 100 C) reported, four
  threads.
- Run times: synthesis 5 s, floorplan with scan swap and grid 15 s,
  placement with stitching 25 s, equivalence check 8 s.

Outline
-------

At 9,884 cells and 1,688.8 um2, a 2:1 core at 54% utilization is about
39.6 x 79.1 um, or 41.7 x 81.3 um with the 1.08 um margins. The two stacked
banks spread their pins over 93.4 um, so such a lane could face only part of
them, and the bank read path would need wires that jog across the channel.
``flow/tile.py`` now grows a lane that is too short for the bank pins row by
row, keeping 54% utilization, until every bank pin has a lane pin across from
it. The result is 36.45 x 93.42 um (aspect 2.56), with bank B at y = 0 and
bank A at y = 46.8 in lane coordinates, 4.32 um east of the lane.

.. list-table::
   :header-rows: 1

   * - Outline rule
     - Lane (um)
     - Aspect
     - Utilization
     - Bank pins faced
   * - 2:1 at 54%
     - 41.7 x 81.3
     - 2.0
     - 54%
     - 904 of 1,040
   * - bank stack at 54% (used)
     - 36.45 x 93.42
     - 2.56
     - 53.5%
     - all 1,040

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area (um2)
     - Utilization
   * - floorplan, after removing synthesis buffers
     - 1,672
     - 53.5%
   * - after the scan swap (3,428 flops)
     - 1,922
     - 61%
   * - after global placement
     - 2,117
     - 68%

Placed timing at the slow corner, from ``build/lane/placed/timing.txt``:

.. code-block:: text

   worst slack max 47.0
   tns max 0.0
   worst slack min 27.3

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ps)
     - Worst path
   * - lane_clk
     - 47.0
     - ``broadcast_slot[2]`` to ``bank_a_addr[1]``, 16 cells
   * - fec_clk
     - 111.1
     - ``in_valid`` to ``u_fifo.write_code[1]``
   * - ring_clk
     - 339.3
     - a lockup latch through a scan input, see below
   * - lane_id limits
     - 47.8
     - ``lane_id[2]`` to ``u_inserter.inserted_bits[95]``

The latest lane_clk path is the diagonal read address, from the calendar
broadcast register to bank A's address flop. The next one, with 53.9 ps,
runs from the FIFO's read pointer into the ``FRAMING_ERRORS`` counter. The
four chains hold 857 flops each, with two lockup latches where the order
passes from one clock root to the next. 130 of the 12,697 placed instances
are SLVT cells. The netlist of the placed database, with the scan outputs
taken off, was proved equal to the RTL with ``scan_en`` held at 0. The same
check on a copy with one AND gate changed to an OR gate failed, as it must.

Open
----

- The 2.56 aspect departs from the requirements' 2:1 target, because the lane
  has half the estimated cells.
- Functional timing still sees the scan inputs. A ring_clk path starts at a
  lockup latch and ends at a ring flop's scan input, because the scan flops'
  Liberty keeps setup checks on that input with ``SE`` low. Its slack is
  large, but the functional modes should not time it.
- Six input ports have no input delay (the raw resets and ``lane_id``), being
  bounded by ``set_max_delay`` alone.
- The views in ``build/lane/views`` come from the placed database with ideal
  clocks, so their arcs are estimates until the lane has a clock tree.
- Hold was not repaired and the fast corner was not reported. Nothing was
  routed.
