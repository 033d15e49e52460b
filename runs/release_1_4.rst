Release 1.4
===========

Release 1.4 is release 1.3 with spare cells in both levels, so that a later
fix can be made in the metal layers alone. The spares are added by a
scripted stage on the routed and signed-off databases: the lane of release
1.2 (unchanged in release 1.3) and the top of ECO 1, which takes the lane
with spares as its macro. Function, ``ID`` (0x464D0101), ports and pins are
those of release 1.3. The spares' count, mix, places and bound are derived
in ``doc/floorplan.rst`` ("Spare cells"), and how a metal-only fix uses
them in ``doc/eco.rst``. Figures are from the flow's logs, from ``signoff
run`` (whole, or ``--only`` as the line says) or from the make targets
named. Every layout step ran on 8 threads.

Candidate
---------

The candidate was built on 2026-12-22 in a fresh build folder, with
release 1.2 rebuilt (top final DEF MD5 d69b57be31b76f554a6a83cc8c83b1c8,
release 1.2's) and ECO 1 applied (final DEF MD5
458f5e75f3cb68ce3c3d7fbd19282c2d, release 1.3's). The stage's plan, run
on both release databases before any change (``make spares-plan``), gave
the goals of both configurations:

.. code-block:: text

   spares: 13724 cells, 3735 registers, 9 clusters of 16 spares
   spares: plan of 144 spares in 9 clusters, 36 tie cells and nets, 180 cells to add
   spares: 40405 cells, 6780 registers, 22 clusters of 18 spares
   spares: plan of 396 spares in 22 clusters, 88 tie cells and nets, 484 cells to add

The first attempt at placing a cluster took out the nearest fillers one by
one and failed to legalize five flip-flops of the lane (DPL-0036): single
fillers left gaps narrower than a flip-flop. The stage now takes out whole
runs of adjacent fillers near the anchor, nearest first, until the
cluster's cells fit with a quarter to spare. A first allocation at the top
put the reset control's cluster on a register in the middle of the die, in
a channel between lane rows; the anchors now come from the registers
outside the macros' height only.

``signoff run --only frozen,equiv,rtl,slack,electrical`` passed on both
candidates: frozen 9 of 9 (with netlist, logic and clock tree kept but for
the ``spare_*`` cells), equiv and rtl proved against release 1.3's
synthesis, setup +31.49 / hold +7.43 ps in the lane and +27.18 / +8.61 ps
at the top. Both whole runs then passed and wrote their rows of
``runs/signoff.csv`` (lane SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30
checks).

On the candidate, ``make spares-checks`` first failed in two own checks
that the spares touch. The scan chain trace counted the spare scan
flip-flops as flops off the chains, and the shift exceptions' proof
counted them as scan cells whose SE is not 1 in shift. The trace now keeps
flops named ``spare_*`` off the chains and fails if one is stitched, and
the proof passes a scan cell whose SE and D are both tied, since no path
reaches it. ``make spares-checks`` then passed but for the pulse width,
which is open as on release 1.3.

Release run
-----------

``make signoff`` in a clean clone of b261eef with an empty ``build/``,
2026-12-22 from 20:35, 8 threads for every layout step, with the lane's
sign-off on 6 threads beside the top's layout. CI ran beside it for its
first 27 minutes.

- Release 1.2 and ECO 1 rebuilt: the top's final DEF has MD5
  d69b57be31b76f554a6a83cc8c83b1c8 (release 1.2's) and ECO 1's
  458f5e75f3cb68ce3c3d7fbd19282c2d (release 1.3's). The layouts with
  spares have MD5 58c50c5af5593abface531f45d55c9e8 (lane) and
  67cb1bc0dd90d5167394b6a5f7be1b5d (top), the candidate's.
- ``fmap_lane_spares``: SIGNOFF PASS, 29 passed; not applicable: macros,
  antenna, rebuilt, levels, faults.
- ``fmap_top_spares``: SIGNOFF PASS, 31 passed; not applicable: antenna,
  rebuilt, faults. The levels check read the lane's run of this build, on
  the same GDS.
- The spare stage, lane and top:

  .. code-block:: text

     spares: 273 filler cells in 130 runs taken out around 9 clusters
     spares: 180 cells placed, up to 7.78 um from their anchor
     spares: 180 cells added, 36 tie nets routed
     spares: 652 filler cells in 267 runs taken out around 22 clusters
     spares: 484 cells placed, up to 6.26 um from their anchor
     spares: 484 cells added, 88 tie nets routed

- ``make spares-check`` and ``make spares-report`` passed at both levels
  (figures in ``doc/floorplan.rst``); ``make spares-rerouted``: 17 of the
  lane's nets and 67 of the top's rerouted beside the new tie nets, none
  with other pins; ``make spares-lef-compare``: 1,688 pins equal, no other
  line differs.
- ``make spares-views-compare`` stopped on release 1.3's typical view of the
  lane, which ``make signoff`` had not built. 6c5bcfc adds it as a
  prerequisite; on the same build the view was then made and the
  comparison run again (below).
- ``make spares-checks`` (``make checks`` on the new layouts): every item
  passes but the pulse width (row ``pulse-width-top-spares``).
- ``make spares-handoff-check``: 6 SPEFs equal this revision's sign-off
  extraction apart from the date, and 18 sessions agree with the committed
  constraints within 1 ps.
- The run ended "make signoff: not passed: checks spare-checks", the first
  for the pulse width and the second for the views comparison.

Own checks on the layout with spares:

.. code-block:: text

   ok   m1600  slow  setup WNS     19.71 ps  TNS         0.00 ps
   ok   m1600  slow  hold  WNS     34.14 ps  TNS         0.00 ps
   ok   m800   slow  setup WNS     19.71 ps  TNS         0.00 ps
   ok   shift  slow  setup WNS    140.86 ps  TNS         0.00 ps
   ok   m1600  fast  hold  WNS      6.15 ps  TNS         0.00 ps
   ok   m800   fast  hold  WNS      6.08 ps  TNS         0.00 ps
   ok   shift  fast  hold  WNS      8.63 ps  TNS         0.00 ps
   ok   m1600 slow dsp_clk_a: insertion 564.7 ps at u_lane3/bank_read[97]$_DFF_P_/CLK (limit 600), skew 51.1 ps (limit 100) over 16204 registers
   ok   m1600 fast dsp_clk_a: insertion 368.3 ps at u_lane3/u_rotator.data_out[116]$_DFF_P_/CLK (limit 600), skew 54.5 ps (limit 100) over 16204 registers
   FAIL m1600  fast  u_lane3/lane_clk (dsp_clk_a): high 440.97 ps, low 446.82 ps (limit 444), narrowest at u_lane3/clkbuf_0_lane_clk/A
   ok   fmap_top: 6672 scan flops, 0 off the chains, 100 flops without scan, 22 spares off the chains
   ok   scan shift of the block
   ok   fmap_top shift: 6650 pins excepted, ... 6672 scan cells, every SE at 1 but 22 with SE and D tied

Skew in the other domains, SS / FF: ``fec_clk`` 71.4 / 52.8 ps and
``ring_clk`` 88.1 / 72.0 ps, as on release 1.3. The pulse width fails as
on release 1.3, since the stage keeps the clock trees (frozen
``clock_tree`` passes): 440.97 ps high (FF, lane 3) and 443.60 ps low (SS,
lane 0), against 444 ps.

The lane's 1.6T views against release 1.3's, on the release run's build,
after ``make build/lane/views/fmap_lane_typical.lib`` there and with the
comparison's command of ``make spares-views-compare`` run by hand:

.. code-block:: text

   fmap_lane_slow.lib: 10098 tables, 139910 values changed by 0.005 or more, 203 of them by over 0.5 ps and 1.0%, the largest 6.80 (1.24%)
   fmap_lane_typical.lib: 10098 tables, 129455 values changed by 0.005 or more, 77 of them by over 0.5 ps and 1.0%, the largest 7.42 (1.91%)
   fmap_lane_fast.lib: 10098 tables, 118079 values changed by 0.005 or more, 16 of them by over 0.5 ps and 1.0%, the largest 8.03 (2.68%)

Most changes are below 0.05 ps and come from the table indices, which
follow the port's own load. The largest are on ``scan_out[3]``, one of the
17 nets that the router rerouted.

Before and after
----------------

Release 1.3 from its record and from ``--only placement,power,electrical``
runs on the candidate build's release databases; release 1.4 from the
release run's ``fmap_lane_spares_full`` and ``fmap_top_spares_full`` and
``make spares-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, lane / top
     - Release 1.4, lane / top
   * - Cells added, removed, resized, moved (frozen check)
     - -
     - 180, 0, 0, 0 / 484, 0, 0, 0
   * - Nets rerouted (frozen check; the new tie nets included)
     - -
     - 53 (goal at most 108) / 155 (goal at most 264)
   * - Placed cells
     - 13,729 / 40,439
     - 13,909 / 40,923
   * - Cell area and utilization (sign-off placement)
     - 2,333.7 um2, 71.31% / 5,960.0 um2, 68.39%
     - 2,353.8 um2, 71.91% / 6,021.9 um2, 68.47%
   * - Sign-off setup / hold, worst of all modes and corners
     - +31.49 / +7.52 ps / +27.154 / +8.608 ps
     - +31.49 / +7.43 ps / +27.18 / +8.61 ps
   * - Flat setup SS, 1.6T / 800G / shift
     - +19.71 / +19.71 / +141.04 ps
     - +19.71 / +19.71 / +140.86 ps
   * - Flat hold FF, 1.6T / 800G / shift
     - +6.17 / +6.17 / +8.63 ps
     - +6.15 / +6.08 / +8.63 ps
   * - Worst slew at SS (limit 320 ps)
     - 259.5 ps / 267.1 ps
     - 260.7 ps / 267.1 ps
   * - IR drop VDD / VSS
     - 0.455% / 0.536% / 1.731% / 1.804%
     - 0.455% / 0.536% / 1.731% / 1.804%
   * - Power, TT workload (banks at the SRAM's typical view; estimate)
     - 8.2191 mW / 159.36 mW
     - 8.2199 mW / 159.37 mW

The spares' leakage is in the 1.4 column: the lane's leakage at TT went
from 4.006 to 4.025 uW, and the top's own (without the lanes) from 2.07336
to 2.07341 mW. The top's figure of 159.36 mW is release 1.3's own
record; the ``--only power`` run on the candidate build read 93.6 mW,
because without the lane's own run in that folder it left the lanes' power
out, so it is not used.

Findings of the review of release 1.3
-------------------------------------

- Release 1.3 had no clean run. This record comes from one clean-clone
  ``make signoff`` of the release commit (section "Release run"), which now
  also depends on ``eco1-src``. The same candidate showed another way to
  lose the ECO's golden vectors: a make that copied the patched sources
  again for a later target (here, a new file in ``tests/cases``) left the
  release's vectors in the copy, and the top's gate-level runs failed on 16
  words. The ECO's synthesis now waits for the vectors (b29e664), so any
  make that copies the sources writes them again.
- The six surviving mutants of the top's draw each have their answer in
  ``tb/README.rst``: 29, 96 and 104 are equivalent, by reasoning and not
  by proof; 3, 18 and 28 move a handshake or a reset within a latency that
  the specification leaves free, so no test of the specification catches
  them. The port traces of all twelve runs were compared for each mutant.
  No test was added and the mutant figures are unchanged (86.7% and 90%).
- A SPEF is now fingerprinted without its ``*DATE`` line
  (``scripts/stamp.sh``, 53cb054), so a new extraction of the lane with the
  same wires no longer reruns the top's stages from the clock match. On the
  candidate build the lane's SPEF at SS was extracted again: the new file
  differed from the old in its ``*DATE`` line alone, and the clock match's
  stamp stayed byte for byte the same.

Not checked or still open
-------------------------

- Pulse width at the lane pins: 440.97 ps high (FF, lane 3), 443.60 ps
  low (SS, lane 0), against 444 ps (``signoff/pending``,
  ``pulse-width-top-spares``).
- Mutants 3, 18 and 28 of the top's draw survive without a test, since
  they move behaviour only within what the specification leaves free
  (``tb/README.rst``).
- ``make spares-views-compare`` failed in the run on a missing
  prerequisite. It was run again by hand on the same build once the view
  was made, and 6c5bcfc adds the prerequisite; no clean-clone run of
  6c5bcfc was made.
- Only the lane's 1.6T views were compared with release 1.3's. The top's
  views and the other modes were not, since release 1.3's were not built in
  this run; the hand-off check times all of them against this revision's
  own constraints.
- The top's 75 registers in the channels between lane rows are up to
  214.7 um from a spare, under their own bound of 230 um.
- The sign-offs of release 1.2 and ECO 1 were not run again; their
  configurations' lock, design, bench and coverage passed in CI.
