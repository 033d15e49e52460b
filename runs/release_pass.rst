Release pass
============

This pass rebuilt both levels from scratch, put the scripts that the two
levels repeated into one script each, took the top's slew misses out by a
scripted ECO in three rounds, and ran ``make signoff`` from a clean clone
for the release. Figures are from the flow's logs, from ``signoff run``
(whole or ``--only``) or from the project's own checks (``make checks``),
as each line says. Every build ran with 8 threads.

Run
---

- Date 2026-12-21, on commits 7e27ba5 to the commit that adds this record.
- The build folders of the earlier runs were gone, so both levels were
  rebuilt from the committed files first.

Rebuild and the shared scripts (layout 19)
------------------------------------------

Scan swap and stitch, hold in shift, the stage reports, the views and the
timing session that they open are now one script each in ``flow/common``,
with the level as a parameter. Both levels were built twice from scratch,
once with the old scripts in a clone of d192cb6 and once with the new ones,
and every stage's database came out identical: the flow's checksums of the
lane's stages through detailed routing, and of the top's through global
routing, and the top's ``4_cts.odb`` byte for byte; the lane's Liberty view
at SS, LEF and SPEF are equal too. The rebuilt top is layout 18 again
(layout 19): its ECO planned for the same 77 pins and left the same 12 over
the limit, and the lane's whole sign-off of the first release attempt gave
``SIGNOFF PASS`` with the figures of its earlier run (setup +26.0 ps, hold
+9.6 ps). That attempt was stopped during the top's sign-off once the
changes below were ready.

Slew: the ECO's plan (layout 20)
--------------------------------

The 12 pins that layout 18's ECO left over the limit lay on four kinds of
net (``flow/top/eco_plan.tcl`` on the routed database):

- One buffer planned for the late loads of a broadcast down the west
  column (``slew_net135391``, six loads from y = 25 to 430 um): their
  centroid lay near the driver, the route looked like a detour, and the
  buffer went to its apex at the column's top, so the new wire ran up the
  column and back (524 um).
- Buffers planned at one spot of the 12 um west edge channel: eight at
  (12, 80) um, and legalization pushed one of them to (7, 232), 150 um from
  its loads.
- A buffer halfway along a 400 um span, which left 207 um and four loads
  for a ``BUFx12f``.
- Lane 6's ingress wires and a ring hop that the new routes led round the
  channel between rows 2 and 3 of the west column.

The plan now groups a net's late loads into clusters within 60 um, gives
each cluster a chain of buffers at most 120 um apart along the way from the
driver (along the routed detour where there is one), and keeps each new
buffer 3 um from the others. On layout 19's routes this left 10 pins over
the limit (layout 20), all on nets whose new routes took detours that the
first routes had not.

Slew: two more rounds in the routed database
--------------------------------------------

A second and a third plan are made on the routes before them and put into
the routed database (``flow/top/eco_routed.tcl``): fillers come out,
every placed cell is locked while the new buffers are legalized, and only
the nets that a plan changes are routed again. A buffer routed into the
database in an earlier attempt left 93 shorts beside cells that it did not
touch; with the cells locked, each round routed clean in about three
minutes. On layout 20 the second round left no pin over the limit on the
ECO's own extraction.

Constraints tried for the flat hold misses (layout 21, reverted)
----------------------------------------------------------------

Flat timing of layout 20 (``make checks``) still missed hold at FF in 1.6T
and 800G at the tributary outputs (-20.9 ps, TNS -17,953 ps), and in shift
on lane-internal paths from lane-clock registers into ring-clock
synchronizer first stages (-109.5 ps at SS, -59.7 ps at FF). The worst
shift path, in lane 6, takes the lane clock's register at 669 ps (early)
and the synchronizer at 861 ps (late): with the 5% derates taken out the
two roots stand about 115 ps apart there, because the shift branches of the
three roots are matched on the top's own registers only (``flow/top/cts_repair.tcl``),
and the ring head's registers sit about that much earlier in the ring tree
than the lanes' ring-clock registers.

Two constraints were tried on one build (layout 21): the tributary outputs'
``-min`` at -40 ps, so that the top's repair keeps the margin that flat
timing needs, and in the lane's shift SDC a hold cut at the D pin of every
synchronizer first stage (flops with asynchronous resets, on no chain). The
flow's three ECO rounds left 27, 1 and then no pin over the slew limit, and
``signoff run --only electrical,routing,slack,sdc,clocks`` passed slew and
routing. But flat hold at the tributary outputs came out worse (-35.1 ps at
FF), the flat shift misses moved to other crossings inside the lanes
(-56.9 ps at SS, ring-clock snapshot registers into lane-clock copies,
which sign-off also times at D in shift), and the top's own shift hold
failed at TT and FF (-19.6 ps at FF, 82 endpoints from the calendar's
mirror to the ring head). Both constraints were reverted; the lane's own
``--only sdc,exceptions,constrained,clocks`` had passed with the cut.

The flat timing check now applies the lanes' own crossing from
``fec_clk`` to ``ring_clk`` to all eight lanes in the functional modes (a
lane-internal path from the ingress FIFO's ``in_busy`` into the ring node's
status synchronizer had shown as a miss at FF), and fails when the lane's
SDC no longer holds that line.

Release run (layout 22)
-----------------------

``make signoff`` ran in a clean clone of fa47373 with an empty ``build/``,
8 threads, from 14:00 to about 16:10: both levels to GDS with the ECO
stage, the hand-off views, the whole sign-off of each level, the own checks
and the power figures. The lane's layout came out as before; the top's is
layout 19 with the ECO stage of this pass (layout 22). The ECO's first
round left 10 pins over the limit, the second none and the third changed
nothing (the ECO's own extraction).

Lane sign-off (``build/signoff/fmap_lane_full``):

.. code-block:: text

   SIGNOFF PASS fmap_lane: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   setup +26.0 ps, hold +9.6 ps; IR 0.53% VDD, 0.55% VSS; mutants 90% and
   95%; lines 99.5%, branches 99.4%; record within 2%

Top sign-off (``build/signoff/fmap_top_full``), 29 checks passed:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
     fail slew/m1600/SS: 2 pins over; worst load_slew127548/A 0.3273 ns
       (at most 0.32), u_lane6/ring_in_flit[13] 0.3198 ns (at most 0.3181)
     (the same two pins in m800 and shift)
   PASS  slack        72 of 72 items passed
   SIGNOFF FAIL fmap_top (not signed off): 29 passed; failed: electrical;
     not applicable: frozen, antenna, rebuilt, faults
   setup +35.2 ps, hold +10.1 ps; IR 1.920% VDD, 1.831% VSS; mutants
   86.7% and 90%; lines 99.7%, branches 99.7%; record within 2%

The slew row had been taken out of ``signoff/pending`` before the run,
since layout 21's electrical check had passed with the same ECO stage; it
is back, so that a rerun reads the two pins as open. The ECO's extraction
had read both nets under 304 ps, 2 to 7% below the sign-off's, and the
lane pin's own limit (318.1 ps, from the lane view) lies under the 320 ps
that the routed rounds plan against.

Own checks (``make checks``):

.. code-block:: text

   ok   m1600  slow  setup WNS     21.19 ps    hold WNS     34.60 ps
   ok   m800   slow  setup WNS     54.05 ps    hold WNS     34.60 ps
   FAIL shift  slow  hold  WNS   -108.77 ps
   FAIL m1600  fast  hold  WNS    -21.06 ps   (m800 alike)
   FAIL shift  fast  hold  WNS    -59.26 ps
   m1600 slow dsp_clk_a: insertion 554.3 ps, skew 47.9 ps
   m1600 fast dsp_clk_a: insertion 358.8 ps, skew 64.8 ps
   pulse at lane_clk: 441.15 ps high at FF (lane 3), 442.64 ps low at FF
     (lane 4), limit 444
   scan shift of the lane and of the block: ok

The shift misses are the crossings into the ring-clock synchronizers'
first stages; the 1.6T and 800G misses at FF are the tributary outputs.

The step ``sim-pulse-netlist`` failed although both of its runs printed
``BENCH PASS`` and 445 ps high and 444 ps low at every lane pin: CI's
make include defined ``bench_passed`` as well, and its version, which reads
a sign-off report, replaced the simulator's. The clash is fixed (7764f3d),
and the step was run again on the release build after it.

After the release
-----------------

The two ECO scripts' shared steps (locking the placed cells around the
plan's legalization, and the detailed route, fill and slew report) became
two procedures in ``flow/top/eco_buffers.tcl`` after the tag. Run again on
the release build with ``make eco-top``, the three rounds wrote databases
byte for byte equal to the release run's (``5_4_eco.odb``,
``5_5_eco_routed.odb`` and ``5_route.odb``, by MD5).

Left as they are: the release of kept loads around a buffer insertion,
which ``flow/top/eco_buffers.tcl`` and ``flow/top/slew_repair.tcl`` both
write (changing the latter redoes the top from its global route), and a
repeated step pattern in the bench's rate-change sequences.
