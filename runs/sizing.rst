Lane sizing by FIFO depth
=========================

The ingress FIFO depth ``DEPTH`` moves the lane's size more than anything
else, because each entry holds 257 bits in flops. We synthesized the lane at
depths 5, 6 and 7 to see what each costs, from a copy of the RTL under
``build/lane/sizing/`` in which only the default of ``DEPTH`` in
``fmap_lane`` was changed. The top never overrides the parameter, so the
default is what ships. Depth 4 was left out because it cannot reach the 90%
acceptance (see the specification, "Ingress").

Run
---

- Date 2026-12-20, on commit f89c85c with the RTL not yet committed (MD5
  c44fe2fdf04ed7bf86e9e5ffc845b850 over ``rtl/*.sv`` and ``rtl/files.f``,
  concatenated in name order).
- ``make sizing-lane``: synthesis of ``fmap_lane`` at the slow corner (SS,
  0.63 V, 100 C) with the LVT, RVT and SLVT cells, the constraints of
  ``constraints/fmap_lane_m1600.sdc``, registers kept by name and polarity,
  and four threads.
- The outline is what ``flow/tile.py`` derives from each netlist's cell area
  at 54% utilization and 2:1 aspect.

Results
-------

.. list-table::
   :header-rows: 1

   * - DEPTH
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT cells
     - Outline at 54%, 2:1 (um)
     - Lowest lane acceptance (workload run)
   * - 5
     - 9,635
     - 3,207
     - 1,596.0
     - 3.5%
     - 40.014 x 80.19
     - 66.6 to 66.7%
   * - 6
     - 9,884
     - 3,466
     - 1,688.8
     - 3.5%
     - 41.148 x 82.35
     - 99.97 to 100.0%
   * - 7
     - 10,399
     - 3,725
     - 1,784.7
     - 3.2%
     - 42.282 x 84.51
     - 99.97 to 100.0%

Each step of depth adds 259 registers, 257 of them the new entry, and about
95 um2 of cells. By the synthesis estimate, depth 5 missed ring_clk by 3 ps
on a path from ``lane_id`` into the ring node's rotation copy, which is bounded
by a 400 ps limit from the pin rather than by the clock. Depths 6 and 7 missed
lane_clk by 1 and 3 ps. Placement met lane_clk at depth 6 with 55 ps to spare
(see the record of the lane's placement run), so these estimates do not rank
the depths.

The lane is about half of the 21,000 cells that the requirements estimate, so
at 54% utilization and 2:1 every depth gives a lane shorter than the 93.6 um
of the two stacked banks. The lane keeps the SRAM pins' order on its east
edge, and the top jogs the bank nets across the channel (see the record of
the lane's placement run).

Acceptance and the choice
-------------------------

The acceptance column comes from ``make sim-sizing``: the testbench's
workload run (``+test=workload``, sustained 1.6T load on all eight lanes,
``FIGURE ingress_accept_pct`` for the lowest lane) on a copy of the RTL with
each default, at ten ``fec_clk`` phases 100 ps apart, on commit 8d463e6. The
range gives the worst and best phase.

Depth 5 holds only about two thirds of the fec_clk cycles, well under 90%.
The pointer loop (a write, then the writer seeing that entry free again) takes
about six fec_clk cycles, so five entries stall the encoder one cycle in
three. Depths 6 and 7 accept every beat but the few around the first sync.

Of the depths that reach 90% in the worst phase, 7 comes nearest the 21,000
cells of the estimate, so ``DEPTH`` is 7. The lane is then still 10,399 cells
at synthesis, about half the estimate; the difference is not made up, since
no cell is added to reach a size.
