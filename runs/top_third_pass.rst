Third pass of the top
=====================

This pass took the six checks that the top's third whole sign-off failed
(layout 14, record "Second pass of the top"), the flat timing, and the
duty cycle at the lane pins back to their causes. Layouts 15 to 18 were
built from layout 14's placement with ``make cts-top final-top`` in build
folders of their own (``TOP_BUILD``), 8 threads each. Figures are from the
flow's stage reports at 1.6T mode, from ``signoff run --only`` or from the
project's flat timing check (``make flat-timing clock-insertion
pulse-width``), as each line says.

Run
---

- Date 2026-12-21, on commits bb62153 to the commit that adds this record.
- The lane's layout was not rebuilt. Its whole sign-off was run again for
  the bench's new run (``build/signoff/fmap_lane_full5``) and gave
  ``SIGNOFF PASS`` with 28 checks passed.
- The flat timing check was first corrected (one session for each mode and
  corner) and run again on layout 14, so that the layouts of this pass are
  compared with a sound baseline.

Flat timing baseline (layout 14)
--------------------------------

The check read all three modes' SDCs into one session. Each SDC counts its
port budgets from the mean clock arrival of the scenes that exist when it
is read, so the 800G SDC counted ``sf_sync`` from the switch's
``dsp_clk_b`` synchronizer (25 ps) instead of a register near the mean
(about 560 ps). The hold misses of -181 ps in 800G and -217 ps in shift at
SS were the check's own. With one session for each mode and corner:

.. code-block:: text

   ok   m1600  slow  setup WNS      7.12 ps   hold WNS     22.61 ps
   ok   m800   slow  setup WNS     53.00 ps   hold WNS     22.61 ps
   FAIL shift  slow  hold  WNS   -111.85 ps
   FAIL m1600  fast  hold  WNS    -32.23 ps
   FAIL shift  fast  hold  WNS    -60.19 ps
   m1600 slow dsp_clk_a: insertion 593.5 ps, skew 47.3 ps
   m1600 fast dsp_clk_a: insertion 384.7 ps, skew 83.8 ps
   pulse at lane_clk: 416.18 ps high at SS, 421.84 ps at FF (limit 444)

The 1.6T and 800G misses at FF are the tributary outputs: their registers
in the hub stand 55 ps ahead of the lanes' flops at FF, where they met them
at SS, and the block's mean arrival is the lanes'. The shift misses are
lane-internal paths from lane-clock flops into the first stage of a
ring-clock synchronizer, whose two clock pins carry ``scan_clk`` through
different roots.

Findings and changes
--------------------

Scan chain heads (sign-off: port skew 683 ps at SS, limit 500). The head
latches now hang on a branch of ``scan_clk`` of their own: four HB4 delay
cells and a BUFx4 beside the port (``flow/top/cts_spine.tcl``). On layout
17 the shift hold step found every scan input met without delay cells (35
to 55 ps of slack at both corners), and ``--only clocks`` passed.

Shift port budgets (sign-off: ``sf_sync`` and the tributaries 9 to 39 ps
off the mean; one shift hold end at -0.4 ps). Each group of functional
ports was counted from a register of its own clock root with 15 ps of
margin, and those registers stood up to 54 ps from the scan clock's mean.
The functional ports now count from the mean itself (``at_mean_arrival``),
40 ps inside a 0.5% to 39.5% share that the project's configuration holds
them to. Layout 17 passed ``--only sdc`` and met shift hold at FF (the
pending row for it then failed as no longer needed).

VDD drop (sign-off: 2.057% at a ``fec_clk`` tree buffer in the top row of
the channel between rows 2 and 3 of the east column). A channel has one
pair of M6 straps, 5 to 6 um from the lanes' edges, and its outer rows are
fed through short M5 straps. The tree buffers in a channel now move to the
rows beside its pair after the trees are built (41 buffers on layout 17).
The sign-off counts each bank at its Liberty power plus the
specification's 3 mW (about 6.2 mW), where the requirements give 3 mW per
SRAM (pending row ``limits-bank-power``).

Slew after detailed routing (sign-off: 19 pins, worst 698 ps). The routes
of a few tens of nets come out of the detailed router several times longer
than their global routes, round the channel between rows 2 and 3 of the
west column, where lane 6's ingress wires turn in from the bank column,
lane 4's egress turns out and two ring hops cross. On layout 15 the
extraction of the routed top found 50 pins over 304 ps: lane 6's ingress
wires routed up to 327 um for 58 um and the ring hop from lane 5 into lane
6 up to 296 um for 78 um. Three ECOs were tried on the routed database:

.. list-table::
   :header-rows: 1

   * - ECO
     - Result
   * - Buffers at the middle of each detour, only the changed nets routed
       again (layout 14's database)
     - 93 shorts on M1 beside cells that it had not touched, whose wires
       the incremental global route had cut back
   * - The same with every signal wire taken off and routed again on the
       guides (layout 15)
     - 53,902 router violations after the first pass and 5,684 after the
       fifth, at three times the first route's time; stopped
   * - The buffers written as a plan and applied to the global route's
       database, which is then routed as the flow routes it
       (``flow/top/eco_plan.tcl``, ``flow/top/eco.tcl``; layout 17)
     - 77 pins over 304 ps before, 34 nets buffered, no router violation
       after the seventh pass; the sign-off found 15 pins over the limit
       (worst 736 ps), on nets whose new routes took detours of their own

Layout 18 applies a second plan, made on the first one's routes, together
with the first, and moves a buffer whose place falls inside a lane to 1 um
outside it.

Lane clock duty cycle and tracking (flat timing: 416 ps high at SS; the
top's registers 55 ps ahead of the lanes' flops at FF). Every NAND2 of the
switch and the test mux rises far slower than it falls, and the stages that
rise with the clock carry the heavy loads; the trunk's 190 um reached the
spine's middle stage with about 160 ps of slew. Attempts, measured on
layout 14's routed database with the changed nets routed and extracted
again:

.. list-table::
   :header-rows: 1

   * - Attempt
     - High phase SS / FF (ps)
     - Insertion SS (ps)
     - Skew FF (ps)
   * - Inverting spine of four stages (layout 14 as built)
     - 416.2 / 421.8
     - 593.5
     - 83.8
   * - Merging NANDs sized up, spine's first stage an INVx4 to oppose them
     - 435.2 / 433.5
     - 554.2
     - 80.8
   * - Test mux as the equivalent AND-OR pair, switch gates NAND2x2
     - 437.4 / 438.7
     - 534.5
     - 88.4
   * - The AND-OR pair with a repeater halfway up the trunk
     - 442.4 / 442.1
     - 540.9
     - 59.4

The last went into the flow. Two attempts to give the top's own registers
a path with as much wire as the lanes' were measured after the tree and
dropped: a tap on the spine's middle stage put them 56 ps after the lanes'
flops at SS before any delay, and the global route then failed with 49,865
edges over capacity (layout 15's second run); a tap halfway up the trunk
with a buffer in the hub put them 85 ps after the lanes' flops at SS and
44 ps after at FF, so their path still lost as much from SS to FF as the
tap beside the root. The lane's own tree is now taken as 132 ps at SS, the
flat figure of layout 14, instead of its Liberty view's 120 ps.

Layouts 17 and 18
-----------------

Layout 18 is layout 17 with the ECO's buffers kept out of the lanes and
banks (their places had fallen inside lane 6, and legalization pushed them
to wherever a row had room); it is the layout of ``build/top`` and of the
fourth whole sign-off below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 14
     - Layout 17
     - Layout 18
   * - Setup, flow's final report at SS (ps)
     - 23.8 (sign-off)
     - 23.0
     - 23.0
   * - Global route overflow (edges)
     - 10 / 10 / 7,629
     - 10 / 10 / 7,424
     - 10 / 10 / 7,424
   * - Pins over 304 ps before the ECO, and over the limit after it
       (the ECO's own extraction)
     - no ECO
     - 77 and 16
     - 77 and 12
   * - Flat setup, all modes at SS (ps)
     - 7.1
     - 21.2
     - 21.2
   * - Flat hold, 1.6T and 800G at FF (ps)
     - -32.2
     - -18.4
     - -15.2
   * - Flat hold, shift at SS / FF (ps)
     - -111.9 / -60.2
     - -108.3 / -59.1
     - -111.9 / -61.0
   * - Lane clock insertion SS / FF (ps)
     - 593.5 / 384.7
     - 551.3 / 355.9
     - 547.1 / 354.3
   * - Lane clock skew SS / FF (ps)
     - 47.3 / 83.8
     - 47.9 / 62.0
     - 51.4 / 59.2
   * - Narrowest phase at lane_clk, SS / FF (ps)
     - 416.2 / 421.8 (high)
     - 443.2 / 441.8
     - 442.6 / 442.1
   * - Sign-off slew at SS
     - 19 pins, 698 ps
     - 15 pins, 736 ps
     - 12 pins, 739 ps

On layout 17 ``signoff run --only slack,electrical,clocks,sdc,ir,routing``
passed slack, clocks, sdc, IR and routing (the pending rows of the head
latches, the shift budgets, shift hold and VDD drop then failed as no
longer needed) and left slew open. On layouts 17 and 18 the high and the
low phase each miss 444 ps by up to 2.2 ps, in opposite lanes: the east
column's leaf stages see about 114 ps of input slew against 74 ps on the
west, which moves their lanes' duty cycle by about 4 ps at FF, and no
stage sizing moved it by more than 0.2 ps. 444 ps leaves 0.44 ps either
way of the 444.44 ps half period. The scan shift simulation of layout 18's
netlists shifts a pattern through the lane's four chains and the block's
sixteen with no mismatch.

Fourth whole sign-off of the top (layout 18)
--------------------------------------------

``signoff run signoff/fmap_top.toml`` on layout 18 (commit 8f6feb7, the
stages of b6d5a2f) ended ``SIGNOFF FAIL`` with 28 checks passed in 51
minutes (8 threads):

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/m1600/SS: 12 pins over; worst slew_buffer135357/A 0.7393 ns (at most 0.32)
         fail slew/m1600/TT: 11 pins over; fail slew/m1600/FF: 10 pins over
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.9324 %, VSS 1.8473 %, at most 2)
   PASS  clocks       33 of 33 items passed
   PASS  sdc          33 of 33 items passed
   FAIL  record       15 of 16 items passed
         fail cell_area_um2: 5812.3, recorded as 6049.1 (within 121)
   figures: setup_slack_ns=0.035136 hold_slack_ns=0.010209 power_mw=208.61
            wire_length_um=1.3425e+06 cell_area_um2=5812.3

Slew is the only check that the layout fails; it stays open under its
pending row. The record check compares the figures with
``runs/signoff.csv``, which still held layout 14's, and the cell area fell
by 237 um2 from layout 14's. The same run with ``--record``
(``build/signoff/fmap_top_full``, 50 minutes) wrote layout 18's figures to
``runs/signoff.csv`` and ended:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fmap_top (not signed off): 28 passed; open: electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

The lane's whole sign-off on c870262 (the bench with the rate round trip,
the lane's layout unchanged) gave ``SIGNOFF PASS`` with 28 checks passed:
setup +26.0 ps, hold +9.6 ps, IR drop 0.55%, mutants 90% and 95%.


What failed or was not run
--------------------------

- The flat hold misses in shift are lane-internal paths into ring-clock
  synchronizer first stages, which are not on a scan chain. Their two lane
  pins carry ``scan_clk`` from different roots, about 85 ps apart at worst
  with 70 ps of derate on the paths that the roots do not share. The lane's
  own shift timing assumes its clock pins aligned, so the margin would have
  to be built into the lane.
- The flat hold miss at the tributary outputs at FF (-18.4 ps on layout 17)
  remains: the top's registers still come out about 40 ps ahead of the
  lanes' flops at FF when they meet them at SS.
