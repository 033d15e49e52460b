Power at TT in 1.6T and 800G
============================

The block's power is measured at the typical corner (TT, 0.7 V, 25 C) by
the sign-off's power check. It reads the final netlist of each level with
the parasitics extracted from its layout and the switching activity of the
testbench run on that netlist. In 1.6T mode the activity comes from the
sustained workload (``+test=workload``), in 800G mode from the bench's 800G
test (``+test=m800``), which keeps all eight encoder lanes loaded while the
lanes run on dsp_clk_b. ``make power-figures`` builds the tables below from
those runs (``scripts/power_figures.py``), and gives each cell its clock
with ``scripts/clock_domains.tcl``.

Runs
----

- Date 2026-12-22, the release 1.2 run (``make signoff`` in a clean clone
  of c24367c, record "Release 1.2"), on its layouts of both levels.
- 1.6T, top: the power check of the release run's whole sign-off of the top
  (``build/signoff/fmap_top_full``, ``SIGNOFF PASS``).
- 1.6T, lane: the power check of the release run's whole sign-off of the
  lane (``build/signoff/fmap_lane_full``, ``SIGNOFF PASS``), which the top's
  run counts for every lane.
- 800G, both levels: ``signoff run --only power -j 4`` on a configuration
  that adds ``[power] workload = "test=m800"`` and ``mode = "m800"`` to the
  level's own (``make power-figures`` writes it), on the same layouts.
- The tables are those that ``make power-figures`` wrote in that run
  (``build/docs/power/power.rst``).
- The sign-off's own ``power_mw`` counts each bank at the SRAM's Liberty
  power (3.24 mW a bank in 1.6T), as the specification's limits now do;
  release 1.0's run had added 3 mW a bank to that, hence its 208.7 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - 1.6T (mW)
     - 800G (mW)
   * - Top's own cells
     - 41.8
     - 24.2
   * - One lane
     - 8.22
     - 4.13
   * - Eight lanes
     - 65.8
     - 33.1
   * - Sixteen banks at 3 mW
     - 48.0
     - 48.0
   * - Block
     - 155.5
     - 105.3
   * - Bank by its Liberty view
     - 3.24
     - 1.93
   * - Sign-off's power_mw
     - 159.3
     - 120.9

.. list-table::
   :header-rows: 1

   * - Clock, 1.6T
     - Top's own cells (mW)
     - Eight lanes (mW)
     - Banks (mW)
     - Total (mW)
   * - dsp_clk_a
     - 20.32
     - 51.94
     - 48.0
     - 120.3
   * - dsp_clk_b
     - 0.00
     - 0.00
     - 0.0
     - 0.0
   * - fec_clk
     - 21.21
     - 10.72
     - 0.0
     - 31.9
   * - ring_clk
     - 0.25
     - 0.62
     - 0.0
     - 0.9
   * - scan_clk
     - 0.00
     - 0.00
     - 0.0
     - 0.0
   * - no clock
     - 0.00
     - 0.00
     - 0.0
     - 0.0
   * - two clocks or more
     - 0.00
     - 2.48
     - 0.0
     - 2.5

.. list-table::
   :header-rows: 1

   * - Clock, 800G
     - Top's own cells (mW)
     - Eight lanes (mW)
     - Banks (mW)
     - Total (mW)
   * - dsp_clk_b
     - 9.59
     - 26.27
     - 48.0
     - 83.9
   * - dsp_clk_a
     - 0.01
     - 0.00
     - 0.0
     - 0.0
   * - fec_clk
     - 14.36
     - 5.11
     - 0.0
     - 19.5
   * - ring_clk
     - 0.25
     - 0.61
     - 0.0
     - 0.9
   * - scan_clk
     - 0.00
     - 0.00
     - 0.0
     - 0.0
   * - no clock
     - 0.00
     - 0.00
     - 0.0
     - 0.0
   * - two clocks or more
     - 0.00
     - 1.07
     - 0.0
     - 1.1

A row of 0.00 mW is below 0.01 mW. "Two clocks or more" counts the cells
that the clock assignment finds on more than one clock.

What was not run
----------------

- Glitch power: the activity comes from a simulation without cell delays.
- The spread between lanes: the eight lanes are counted with ``u_lane0``'s
  activity.
- The banks at 800G: the specification gives 3 mW for each bank and no
  figure at the slower clock, so the 800G total keeps 48 mW for them.
- Shift mode, and the slow and fast corners.
- The IR drop with the banks at 3 mW each.
