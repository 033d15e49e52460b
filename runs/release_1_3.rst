Release 1.3
===========

Release 1.3 is release 1.2's layout with ECO 1, the first functional change
made after a release. ECO 1 reverses the crossbar's rotation (tributary k
carries pair (k - m) mod 4 in superframe m) and reads ``ID`` as
0x464D0101. Release 1.2 is rebuilt unchanged, and the ECO is applied as a
scripted stage on its final routed top (``doc/eco.rst``). Figures are from
the flow's logs, from ``signoff run`` (whole, or ``--only`` as the line
says), from ``make eco1-paths`` or from ``make eco1-checks``. Every layout
step ran on 8 threads.

Run
---

- Date 2026-12-22, on commits 1ea99ba to 04235ec, the release commit.
- The candidate was built in the release 1.2 candidate's build folder:
  the patched RTL's synthesis, the plan, the layout ECO with its final
  report and GDS, the path reports, the ECO's whole sign-off (which wrote
  its rows of ``runs/signoff.csv``), its own checks and its hand-off.
- The release run is ``make signoff`` in a clean clone of the release
  commit with an empty ``build/`` (section "Release run").

Netlist patch
-------------

The patched RTL's synthesis with the release's settings has 115 more cells
than the release's (22,686 against 22,571 in the synthesis report), so the
gates of the two netlists cannot be paired by name. The planner simulated
both on the same 4,096 random values at 19,629 leaves and compared 22,354
points. Seventeen register inputs changed: 16 crossbar selects and the ring
head's ``lane_in_flit[1]``, which carries bit 0 of a read of ``ID``.

.. code-block:: text

   Compare points: 22354, of which 17 changed
   Changed registers: 17
     u_ring_head.lane_in_flit[1]$_SDFFE_PP0P_/D: cone of 30 gates released, 32 patched
     u_xbar.select[10]$_SDFF_PP0_/D: cone of 6 gates released, 6 patched
     ...
   Plan: 22 cells to add, 6 to remove, 0 to resize, 17 pins to reconnect,
   6 nets of the released layout reused, 56 nets with pins changed

The first plan reused every net of the release that carried a wanted
function, inverters included, and added 15 cells. On the layout it tied a
new cell to ``_19617_``, whose inverter stands 200 um north of the ring
head, and three pins of that net went over their slew limit on the router's
extraction. Buffers and inverters are now copied beside their loads, which
adds 7 inverters, and the layout ECO moves each new input to the nearest
copy in a buffer tree (6 inputs moved). No pin was then over its limit.

Layout ECO
----------

.. code-block:: text

   ECO 1: 23 filler cells taken out around the new cells
   ECO 1: new cells placed, moved by legalization (um): 0.5 ... 1.8
   ECO 1: 6 inputs of new cells moved to a nearer copy of their net
   ECO 1: 22 cells added, 6 removed, 17 pins reconnected, 51 nets changed, 29 with wires cleared
   ECO: 0 pins over their slew limit after it

The stage takes 18 seconds, and the final report and the GDS merge another
minute. The changed cells and nets lie in the south hub, around the ring
head and the crossbar's select registers (``doc/images/eco1_routed.png``).

Paths of the changed registers
------------------------------

.. code-block:: text

   corner  paths                          setup before  setup after  hold before  hold after
   slow    into the changed registers          +485.65      +484.71       +89.18      +66.19
   slow    out of the select registers         +196.84      +197.04       +45.73      +45.78
   fast    into the changed registers          +673.52      +672.90       +38.93      +26.89
   fast    out of the select registers         +516.02      +515.99       +13.98      +14.00

No path came out short, so the ECO script holds no repair.

The patched bench
-----------------

Release run, ``make eco1-sim-netlist`` on the ECO's routed netlist: 13 of
13 runs pass (the release's 12 runs and ``mapping``). ``make
eco1-sim-release``, the same bench on release 1.2's routed netlist, fails
all 13 as it must:

.. code-block:: text

   ok   workload.1.0: 1 ID and 24 mapping mismatches printed
          ERROR [101.300 ns] ID mismatch after reset: 464d0100, expected 464d0101
          ERROR [1741.552 ns] mapping mismatch: trib 0 half 0 has lane 2, not 6, in superframe 1 frame 0 slot 0
   ok   mapping.1.0: 1 ID and 24 mapping mismatches printed
   eco1-sim-release: every run fails on release 1.2 with an ID or mapping mismatch

Nine runs print mapping mismatches; the four that end before superframe 1
(rate_change, rate_round_trip, reset_dsp, reset_ring) fail on ``ID``.

Release run
-----------

``make signoff`` in a clean clone of 18d8c33 with an empty ``build/``,
2026-12-22 11:30 to 14:10, 8 threads.

- Release 1.2 rebuilt: the top's final DEF has MD5
  d69b57be31b76f554a6a83cc8c83b1c8, release 1.2's; the ECO's final DEF has
  MD5 458f5e75f3cb68ce3c3d7fbd19282c2d, the candidate's.
- ``fmap_lane``: SIGNOFF PASS, 28 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults.
- ``fmap_top``: SIGNOFF PASS, 30 passed; not applicable: frozen, antenna,
  rebuilt, faults.
- ``fmap_top_eco1``: SIGNOFF FAIL, 23 passed; failed: bench, coverage,
  mutants, gatesim, power, ir, goals, record. Every bench run stopped with
  "bench expectations differ from build/eco1/src/tests/cases/fmap_golden.hex
  in 16 words": ``make signoff`` did not make ``eco1-src``, so the ECO's
  copy still held the release's golden vectors. Commit 04235ec adds
  ``eco1-src`` to the prerequisites of ``make signoff`` and changes nothing
  else. The ECO's whole sign-off was then run again on the same build
  (``signoff run signoff/fmap_top_eco1.toml --out
  build/signoff/fmap_top_eco1_full -j 8``, 14:14 to 15:21), once the run's
  later ``eco1-sim`` step had written the patched model's vectors; that
  file equals the one ``make eco1-src`` writes in a clean clone of 04235ec
  (compared byte for byte). Result: SIGNOFF PASS, 31 passed; not
  applicable: antenna, rebuilt, faults. No clean-clone run of 04235ec was
  made.
- ``make checks`` (release 1.2's layout) and ``make eco1-checks``: every
  item passes but the pulse width (rows ``pulse-width-top`` and
  ``pulse-width-top-eco1``).
- ``make handoff-check``: 6 SPEFs equal the sign-off's, 18 sessions within
  1 ps. ``make eco1-handoff-check``: the same, against the first ECO
  sign-off's extraction (the folder of the rerun was written after it).
- ``make eco1-sim-netlist`` 13 of 13 pass; ``make eco1-sim-release`` 13 of
  13 fail as required; ``make eco1-paths`` gives the table above.

Before and after
----------------

Release run; release 1.2 from ``fmap_top_full`` and ``make checks``, the
ECO from ``fmap_top_eco1_full`` (rerun) and ``make eco1-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 1 (plan / goal)
   * - Cells added, removed, resized, moved (frozen check)
     - -
     - 22, 6, 0, 0 (plan 22, 6, 0, 0; goals at most 25, 8, 2, 0)
   * - Nets rerouted (frozen check)
     - -
     - 104 (plan 56 nets with pins changed; goal at most 168)
   * - Placed cells of the top
     - 40,423
     - 40,439
   * - Top sign-off setup / hold, worst of all modes and corners
     - +27.158 / +8.608 ps
     - +27.154 / +8.608 ps
   * - Lane sign-off setup / hold
     - +31.5 / +7.5 ps
     - same lane
   * - Flat setup SS, 1.6T / 800G / shift
     - +19.71 / +19.71 / +140.83 ps
     - +19.71 / +19.71 / +141.04 ps
   * - Flat hold FF, 1.6T / 800G / shift
     - +5.71 / +5.71 / +8.63 ps
     - +6.17 / +6.17 / +8.63 ps
   * - Slew, capacitance (sign-off electrical)
     - 19 of 19 items passed
     - 19 of 19 items passed
   * - IR drop VDD / VSS
     - 1.731% / 1.804%
     - 1.731% / 1.804%
   * - Power, TT workload (banks at the SRAM's typical view; estimate)
     - 159.34 mW
     - 159.36 mW

Not checked or still open
-------------------------

- Pulse width at the lane pins, on both layouts: 440.97 ps high (FF,
  lane 3), 443.58 ps low (SS, lane 0) against 444 ps (``signoff/pending``).
- Six mutants of the top's draw survive (3, 18, 28, 29, 96, 104, in lane
  logic, as in release 1.2's draw); no better test was written.
- The release run failed the ECO's configuration on the missing
  golden-vector prerequisite; the fix was checked by the rerun of that
  configuration on the same build, not by a second clean-clone run.
- ``make eco1-handoff-check`` was not run against the rerun's extraction.
