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

- Date 2026-12-21, on the top's layout 18 and the lane's layout of
  c476776.
- 1.6T, top: the power check of the top's fourth whole sign-off (layout 18,
  ``build/signoff/fmap_top_full4``, ``SIGNOFF FAIL`` on other checks,
  power passed).
- 1.6T, lane: the power check of the lane's whole sign-off on c870262
  (``build/signoff/fmap_lane_full5``, ``SIGNOFF PASS``), which the top's run
  counts for every lane.
- 800G, both levels: ``signoff run --only power -j 4`` on a configuration
  that adds ``[power] workload = "test=m800"`` and ``mode = "m800"`` to the
  level's own (``make power-figures`` writes it), on the same layouts. Each
  run ended ``SIGNOFF PARTIAL`` with the power check passed.
- The tables were made by
  ``make power-figures POWER_TOP_RUN=build/signoff/fmap_top_full4 POWER_LANE_RUN=build/signoff/fmap_lane_full5``.
  The first tables of this record, on layout 14, differed by less than
  1 mW in every row.

From the top's 800G run:

.. code-block:: text

   PASS  power        6 of 6 items passed, 288 s
           note: each fmap_lane counts with the 8.222 mW of its own run
           note: the power of fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=169.48

By level
--------

The lane figure is that of ``u_lane0`` in the top's bench. The workload
loads every lane alike, so it is counted eight times. The banks are counted
at the specification's 3 mW each in both modes. That figure rests on the
SRAM's typical-only abstract view, so every total that holds it is an
estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - 1.6T (mW)
     - 800G (mW)
   * - Top's own cells
     - 43.0
     - 24.8
   * - One lane
     - 8.22
     - 4.13
   * - Eight lanes
     - 65.8
     - 33.1
   * - Sixteen banks at 3 mW (estimate)
     - 48.0
     - 48.0
   * - Block (estimate)
     - 156.8
     - 105.8
   * - One bank by its Liberty view (estimate)
     - 3.24
     - 1.93
   * - Sign-off's ``power_mw`` (estimate)
     - 208.6
     - 169.5

The sign-off's figure is higher than ours for two reasons. It counts each
bank twice over, with its Liberty view's power (nearly all of it clock pin
energy) plus the 3 mW that the configuration adds for it, which is 100 mW
for the sixteen banks at 1.6T instead of 48 mW. It also counts every lane at
its own run's 1.6T figure of 8.22 mW, in the 800G run too. Note that the IR
drop check works from the same power, so its drop is computed with about
6.2 mW for each bank.

By clock
--------

A register, a clock gate or a clock-tree cell belongs to the clocks that
reach its clock pins in the mode's constraints, and any other cell to the
clocks that launch its inputs. The banks are on the lane clock. In the lane,
the cells on two clocks are the ingress FIFO's read multiplexer and the
row writer's input behind it, where entries written on fec_clk are selected
by the read pointer on the lane clock. In
the top they are gates and hold buffers on paths from both ring_clk and the
lane clock, which seldom switch and draw under 0.01 mW. The lane clock that
is not selected stops at the clock switch and also draws under 0.01 mW.

.. list-table::
   :header-rows: 1

   * - Clock, 1.6T
     - Top's own cells (mW)
     - Eight lanes (mW)
     - Banks (mW)
     - Total (mW)
   * - dsp_clk_a (lane clock)
     - 20.73
     - 51.96
     - 48.0
     - 120.7 (estimate)
   * - fec_clk
     - 22.05
     - 10.72
     - 0
     - 32.8
   * - ring_clk
     - 0.22
     - 0.62
     - 0
     - 0.8
   * - Two clocks
     - 0.00
     - 2.48
     - 0
     - 2.5

.. list-table::
   :header-rows: 1

   * - Clock, 800G
     - Top's own cells (mW)
     - Eight lanes (mW)
     - Banks (mW)
     - Total (mW)
   * - dsp_clk_b (lane clock)
     - 9.80
     - 26.28
     - 48.0
     - 84.1 (estimate)
   * - fec_clk
     - 14.73
     - 5.12
     - 0
     - 19.8
   * - ring_clk
     - 0.22
     - 0.61
     - 0
     - 0.8
   * - Two clocks
     - 0.00
     - 1.07
     - 0
     - 1.1

dsp_clk_b in 1.6T, dsp_clk_a in 800G, scan_clk and the cells with no clock
are below 0.01 mW each and are left out of the tables.

What was not run
----------------

- Glitch power: the activity comes from a simulation without cell delays.
- The spread between lanes: the eight lanes are counted with ``u_lane0``'s
  activity.
- The banks at 800G: the specification gives 3 mW for each bank and no
  figure at the slower clock, so the 800G total keeps 48 mW for them.
- Shift mode, and the slow and fast corners.
- The IR drop with the banks at 3 mW each.
