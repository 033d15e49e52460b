Release 1.1
===========

Release 1.0 signed off the lane but not the top: two pins were over their
slew limit, and flat timing over the top and its lanes missed hold at the
tributary outputs at FF and inside the lanes in shift. This pass made the
slew ECO plan on the sign-off's own parasitics, matched the scan clock's
branches on every register of each root, put hold cells on the tributary
outputs for the lanes' lead at FF, and counted the wires in the channels
between lane rows. Figures are from the flow's logs, from ``signoff run``
(whole, or ``--only`` as the line says) or from ``make checks``. Every
layout step ran on 8 threads.

Run
---

- Date 2026-12-21 and 22, on commits 56e8197 to c4e1680, the release
  commit.
- Candidate layouts 23 to 25 were built in a copy of the release build
  folder, each from the stage that its change touched: layout 23 (8da6c3e's
  parent with the ECO and clock changes), layout 24 (tributary cells beside
  the pins, stopped) and layout 25 (lane shift budgets, reverted). Layouts
  26 (2ed7def) and 27 (a4a8a82) were built from scratch in clean clones with
  empty build folders.
- The release run is ``make signoff`` in a clean clone of the release
  commit with an empty ``build/`` (section "Release run").
- CI (``.ci/run``) also ran on 2ed7def before the candidates, in a clean
  clone with an empty ``HOME``: 17 steps passed in 8 minutes.
- Two timing sessions at FF in 1.6T mode, on layouts 26 and 27, were run by
  hand to list every tributary output's worst hold path. They are not kept
  in the project, and their figures are withdrawn: layout 26's are replaced
  below by the flat check's listing (record "Release 1.2"), and layout 27's
  have none.

Slew: the ECO's extraction
--------------------------

The release's ECO read the two failing nets 2 to 7% under the sign-off.
Extracted again on the release layout, the ECO's session gave 195.7 ps at
``load_slew127548/A`` and 296.3 ps at ``u_lane6/ring_in_flit[13]``, where
the sign-off gave 327.3 ps and 319.8 ps; the net's global route and corner
were the same. The difference is the extractor. The sign-off reads the
layout as DEF and extracts it in OpenROAD, which keeps a wire between two
vias as one resistor with its coupling at the far node:

.. code-block:: text

   sign-off:  *39834:24 *39834:26 2287.74      (one resistor, 190 um on M4)
   ECO:       *43837:3 ... *43837:48           (45 pieces of 49.7 ohm)

OpenROAD reading the flow's DEF wrote the sign-off's SPEF byte for byte, and
read into the ECO's session it gave the sign-off's slews. The ECO now writes
the routed top as DEF, extracts it there (``flow/top/eco_extract.tcl``, now
``scripts/extract_spef.tcl``), and
plans for every pin over 95% of its own limit: 304 ps for the cells and
302 ps for the lanes' inputs, whose view gives 318.1 ps. On layout 23 the
rounds planned 37, 28 and no pins, and the sign-off's electrical check
passed (``--only electrical,slack``: 20 items, slew at every mode and
corner; setup +73.7 ps, hold +8.4 ps).

Slew: the channels between rows
-------------------------------

``make channel-count`` sets the wires of each class against the free tracks
of every channel between lane rows (``doc/floorplan.rst``, section
"Channels between rows as routed"). On the release layout the channel
between rows 2 and 3 of the west column carries 614 wires across the
725 free horizontal tracks at its densest cut (85%), and its east twin 611
of 690; lane 6's ingress takes 251 of the west cut, lane 4's egress 126,
lanes 0 and 2's egress 135 along the channel, and three ring hops 81.
Vertical tracks are not short (M3, M5 and M7 at most 35%). Two ways fit by
the count and were not applied in this release, because each changes the
top's wiring plan and needs a layout of its own:

- lane 0's egress down the west side channel, as the floorplan intends
  (137 to 150 of its wires now cross lanes 2, 4 and 6 on M7), and about 170
  of lane 6's ingress bits down on M7 over lanes 0, 2 and 4, which would
  take the west cut to about 363 of 725;
- the ring in the order head, 6, 4, 2, 0, 1, 3, 5, 7, so that every hop runs
  along a side channel, which changes the top's RTL and the specification's
  node order.

Tributary hold at FF
--------------------

The hub's tributary registers and the lanes' flops meet at SS and part at
FF. By part of the path on the release layout's flat timing (mean late
arrival, ps from the lane clock's test mux):

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - SS
     - FF
     - SS / FF
   * - Hub: tap, delay buffer, seven tree levels to the tributary registers
     - ``BUFx12``, ``BUFx4``
     - 392.1
     - 228.1
     - 1.72
   * - Lanes: spine to the lane pins, on long M5 wires
     - ``CKINVDCx12``, ``BUFx12f``
     - 274.8
     - 192.9
     - 1.42
   * - Lanes: the lane's own tree to its flops
     - ``BUFx12``
     - 132.4
     - 77.2
     - 1.71

The spine's stages drive long wires and scale less than cells, while both
trees are cells, so a hub branch matched at SS leads the lanes' flops by
about 40 ps at FF (407.2 against 392.1 ps at SS, 270.1 against 228.1 ps at
FF). A hub branch built
like the spine would need about 100 ps of SS delay on long wires ahead of a
tree over the 186 um wide hub; it was not tried. The flow now gives each
tributary output that misses hold against the lanes' flops, with their
33 ps lead at FF (the release's flat timing), a delay cell
(``flow/top/functional_repair.tcl``). Beside the pins, 818 such cells
filled the rows along the south edge and the first ECO round's detailed
routing ran 38 minutes against 10 (layout 24, stopped); ahead of each
output's driving inverter, in the hub, they route as before (layout 26).

Shift: the scan clock's branches
--------------------------------

The branches are matched on the mean over all of each root's registers,
the lanes' counted at their pin plus the lane's own tree at SS (132, 152
and 71 ps on the lane, fec and ring clocks, with 1,739, 1,823 and 161
registers a lane). On layout 23 flat hold in shift went from -108.8 to
-79.3 ps at SS and from -59.3 to -49.1 ps at FF. What is left is the skew
between the three pins of a lane, which share only the scan clock's trunk:
at SS a capture pin's late arrival comes up to 226 ps after a launch pin's
early arrival (``fec_clk`` to ``ring_clk``), 202 ps from the lane clock to
``ring_clk``.

Layout 25 gave the lane's shift constraints that skew for hold between its
clocks (15 ps of margin). The lane's shift repair put in 2,695 hold
buffers, the lane's whole sign-off passed (setup +45.6 ps, hold +8.2 ps),
and flat shift hold came to +14.5 ps at SS and -4.4 ps at FF. But the new
lane views moved the whole top: its lane-clock registers came out about
60 ps ahead of the lanes' flops at SS where the tree step's estimates had
put them 9 ps behind, so the top's own sign-off missed hold at FF by
23.3 ps (the calendar's outputs into the lanes), flat hold at the
tributary outputs missed by 51.9 ps at FF, and the narrowest lane clock
phase fell to 437.3 ps. The lane change was reverted (0096462). The top's
registers are matched to the lanes' flops on placement estimates, which
were 38 ps off on the release layout and 60 ps off on layout 25; matching
them on the routed wires comes before the lane can change again.

Layout 26: the top signed off
-----------------------------

Layout 26 is 0096462's flow (the ECO on the sign-off's parasitics, the shift
branches matched on every register, the tributary hold cells in the hub)
built from scratch in a clean clone of 2ed7def. The lane came out as the
release's, and its whole sign-off passed with the recorded figures. The
ECO's rounds planned 54, 77 and 3 pins and left none over the limit on the
sign-off's parasitics.

The top's whole sign-off (``signoff run signoff/fmap_top.toml --record``):

.. code-block:: text

   SIGNOFF PASS fmap_top: 28 passed; not applicable: lock, frozen,
     antenna, rebuilt, faults, record
   electrical: slew 0 pins over at every mode and corner; worst _31289_/B
     305.7 ps at SS (at most 320)
   setup +14.5 ps (m1600 SS, u_slice6.m_valid to u_lane6/in_valid),
   hold +8.7 ps (shift FF); IR 1.957% VDD, 1.858% VSS; power 160.7 mW

The clone stood outside the project's usual place, so the lock could not be
compared there (``lock`` not applicable); the record's figures were written,
not compared.

Flat timing (``make checks``) on layout 26:

.. code-block:: text

   ok   m1600  slow  setup WNS     21.20 ps    hold WNS     29.82 ps
   ok   m800   slow  setup WNS     38.49 ps    hold WNS     29.82 ps
   ok   shift  slow  setup WNS    198.52 ps
   FAIL shift  slow  hold  WNS    -78.09 ps
   FAIL m1600  fast  hold  WNS    -23.98 ps   (m800 alike)
   FAIL shift  fast  hold  WNS    -62.02 ps
   pulse at lane_clk: 440.77 ps high at FF (lane 3); low 443.23 ps at SS
     (lane 4), limit 444

The tributary outputs still missed hold at FF. The flat check now lists
every tributary output's worst paths (record "Release 1.2"); run on this
layout's routed netlists with the router's extraction that this check read,
it gives 1,111 of the 2,056 outputs short of hold at FF in 1.6T mode, by up
to 23.98 ps, and every output met hold at SS. The flow's placement estimates
had put those outputs within the 33 ps lead. (A session made by hand, which
stopped after 1,023 outputs, had been read here before; its figures are
withdrawn.)

Layouts 27 to 29: a longer lead for the tributaries (reverted)
--------------------------------------------------------------

Layout 27 (a4a8a82) raised the lead to 65 ps (33 ps, the 24 ps missed and
8 ps of margin), built from scratch in a clean clone. The first pass gave
2,021 outputs a hold cell and the second 498 of them another, 2,519 cells in
the hub. Its tributary hold was read only by a flat session made by hand,
which the project does not keep, and layout 27's build no longer exists, so
no figure of the flat check stands for it; ``make checks`` was not run on
layout 27. The ECO's rounds
planned 40, 44 and 6 pins and left two over the limit after the third, both
on ``_28701_``, an ``AO221x1`` driving a crossbar register 92 um away: the
buffer planned half way lay inside the hard placement blockage between the
hub's bank stacks (x 147 to 152 um, y 50 to 134 um), and legalization moved
it 50 um in the second and third rounds, since no site was free nearer.

Three plans that took such places out of the way were tried on layout 27's
routed database:

- Layout 28 (86b3bc0 and 0725f8d) let each planned buffer search the
  nearest 3 um square that the cells around it left under 70% full. It
  moved ten of the first round's buffers by 2 to 6 um, most of them within
  the west edge channel from x = 12 um towards the die's edge, and the round
  left 91 pins over the limit against 27, after 18 minutes of detailed
  routing against about 4.
- A plan that stepped along the channel first, counted room and kept out
  of hard blockages (2c55cfd) moved buffers by up to 30 um, and was stopped
  at its plan.
- Layout 29 (b884533) kept the steps along the channel without a room count
  and moved a place out of any hard blockage as out of a block. The
  blockage strips along the west edge and beside the lanes then moved most
  buffers by 2 um, and the first round's detailed routing still had 115
  violations at its 21st iteration after 14 minutes.

Neither fits the time that a release run leaves, and the lead and the plan
went back to layout 26's (57191ab). A first attempt at layout 28 also
showed that a failing step of the ECO stage did not stop it: the plan's
script stopped on an error and the stage applied the partial plan (no
buffer added). Each step now ends the stage when it fails (0725f8d).

Release run (layout 26)
-----------------------

``make signoff`` ran in a clean clone of c4e1680 with an empty ``build/``,
8 threads, from 23:28 to 00:52: both levels to GDS with the ECO stage, the
hand-off views, the whole sign-off of each level, the own checks, the
hand-off check and the power figures. The top's final DEF came out byte for
byte as layout 26's (MD5), and the lane's as the release 1.0 lane's. The
ECO's rounds planned 54, 77 and 3 pins and left none over the limit. The
run ended ``make signoff: not passed: checks``, the flat timing and pulse
width checks that ``signoff/pending`` lists; every other step passed.

Lane sign-off (``build/signoff/fmap_lane_full``):

.. code-block:: text

   SIGNOFF PASS fmap_lane: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   setup +26.0 ps, hold +9.6 ps; IR 0.53% VDD, 0.55% VSS; mutants 90% and
   95%; lines 99.5%, branches 99.4%; lock and record passed

Top sign-off (``build/signoff/fmap_top_full``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
     slew/m1600/SS: 0 pins over; worst _31289_/B 0.3057 ns (at most 0.32)
   PASS  slack        72 of 72 items passed
     setup/m1600/SS: 0.014548 ns, u_slice6.m_valid to u_lane6/in_valid
     output_hold/m1600/FF: 0.046523 ns, u_xbar.trib_label[582] to
       trib1_label[70]
     hold/shift/FF: 0.008653 ns, u_calendar.mirror_idle_frames[7] to
       u_ring_head.copy_idle_frames[7]
   PASS  ir           drop/VDD 1.9574 % (at most 2), drop/VSS 1.8584 %
   SIGNOFF PASS fmap_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults
   mutants 86.7% and 90%; lines 99.7%, branches 99.7%; lock, levels and
   record passed; power 160.7 mW

Own checks (``make checks``):

.. code-block:: text

   ok   m1600  slow  setup WNS     21.20 ps    hold WNS     29.82 ps
   ok   m800   slow  setup WNS     38.49 ps    hold WNS     29.82 ps
   ok   shift  slow  setup WNS    198.52 ps
   FAIL shift  slow  hold  WNS    -78.09 ps
   ok   m1600  fast  setup WNS    191.66 ps
   FAIL m1600  fast  hold  WNS    -23.98 ps
   ok   m800   fast  setup WNS    243.03 ps
   FAIL m800   fast  hold  WNS    -23.98 ps
   ok   shift  fast  setup WNS    381.58 ps
   FAIL shift  fast  hold  WNS    -62.02 ps
   m1600 slow dsp_clk_a: insertion 573.5 ps, skew 60.0 ps
   m1600 fast dsp_clk_a: insertion 371.9 ps, skew 82.2 ps
   fec_clk skew 56.7 / 40.2 ps, ring_clk 61.7 / 44.7 ps (SS / FF)
   pulse at lane_clk: 440.77 ps high at FF (lane 3), 443.23 ps low at SS
     (lane 4), limit 444; 14 of 48 pin, mode and corner items fail
   scan shift of the lane and of the block: ok
   sim-pulse-netlist: both runs pass, 445 ps high and 444 ps low at every
     lane pin
   hand-off check: 18 sessions agree with the committed constraints within
     1 ps (0.002 ps at most)

CI (``.ci/run``) in another clean clone of c4e1680, with an empty ``HOME``,
passed its 17 steps in 9.4 minutes, beside the release run's power step.

Before and after
----------------

Release 1.0 is the run of fa47373 on layout 22 (record "Release pass");
release 1.1 the run of c4e1680 on layout 26.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Lane sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Top sign-off
     - SIGNOFF FAIL (electrical, two slew pins)
     - SIGNOFF PASS
   * - Top's worst slew at SS (limit 320 ps)
     - 327.3 ps
     - 305.7 ps
   * - Top setup / hold (sign-off)
     - +35.2 / +10.1 ps
     - +14.5 / +8.7 ps
   * - Flat setup, 1.6T at SS
     - +21.2 ps
     - +21.2 ps
   * - Flat hold, 1.6T and 800G at SS / FF
     - +34.6 / -21.1 ps
     - +29.8 / -24.0 ps
   * - Flat hold, shift at SS / FF
     - -108.8 / -59.3 ps
     - -78.1 / -62.0 ps
   * - Lane clock insertion at SS / FF (limit 600 ps)
     - 554.3 / 358.8 ps
     - 573.5 / 371.9 ps
   * - Lane clock skew at SS / FF (limit 100 ps)
     - 47.9 / 64.8 ps
     - 60.0 / 82.2 ps
   * - Narrowest lane clock phase, timed (limit 444 ps)
     - 441.2 ps high (FF)
     - 440.8 ps high (FF)
   * - Top's IR drop, VDD / VSS (limit 2%)
     - 1.920% / 1.831% (banks at Liberty power plus 3 mW)
     - 1.957% / 1.858% (banks at Liberty power)
   * - Sign-off's power_mw of the top
     - 208.6 mW
     - 160.7 mW
   * - Block power at TT, banks at 3 mW (1.6T / 800G)
     - 156.8 / 105.9 mW
     - 156.9 / 105.8 mW
   * - Top's cells in the final netlist
     - 38,569 (as release 1.0's README counted them)
     - 39,391
   * - Liberty views in the hand-off
     - 1.6T only
     - every mode at every corner (48 files)
   * - Hand-off constraints
     - source a procedure file of the sign-off command
     - stand alone, port delays resolved at each corner
   * - CI on the release commit
     - 12.9 minutes, 17 passed
     - 9.4 minutes, 17 passed
