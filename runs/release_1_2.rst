Release 1.2
===========

Release 1.1 signed off both levels, but flat timing over the top and its
eight lanes missed hold at the tributary outputs at FF and inside the lanes
in shift. This pass made the flat check list every failing endpoint and
every tributary output, moved it and the hand-off onto the sign-off's
extraction, took the scan cells' D pins out of hold in shift with a proof,
gave the lane's shift repair the skew between its pins, matched the clocks
on the routed wires, closed the tributary outputs with a hold ECO on the
routed top, and rewired the west channel between rows 2 and 3. Figures are
from the flow's logs, from ``signoff run`` (whole, or ``--only`` as the line
says) or from ``make checks``. Every layout step of the candidate and the
release ran on 8 threads, the trial layouts on 3 or 4.

Run
---

- Date 2026-12-22, on commits e90f9b2 to c24367c, the release
  commit.
- Release 1.1's layout (layout 26) was read again with the new flat check,
  with its ``CHECK_*`` variables pointed at that layout's routed netlists
  and at either extraction: the router's, which release 1.1's check read,
  and the sign-off's, which the check reads now.
- Trial layouts 30 to 33 were built in copies of release 1.1's build
  folder, each from the stage that its change touched (section "Layouts").
  Layout 34 (the first integration) was stopped, and layout 35, the
  candidate, was built with both levels' whole sign-offs before the
  record was written.
- The release run is ``make signoff`` in a clean clone of the release
  commit with an empty ``build/`` (section "Release run").
- After the release, d157e02 folded the routed ECO stages' wire clearing
  into one procedure, and cd265f0 the flat sessions' reading of the design
  into another and the ECO stages' extraction into the hand-off's script.
  Rebuilt from the slew ECO on in the candidate's build folder after each,
  the top's final DEF was byte for byte the release's, and the flat check's
  listings and arrivals were unchanged.

The flat check's listing
------------------------

Each flat session now writes every endpoint short of setup or hold with its
worst path, and the worst setup and hold of all 2,056 tributary outputs, and
``make flat-timing`` counts them by kind. It fails on a path point that it
cannot name, on a line that does not read, on a missing tributary output,
and on a listing that does not reach its session's worst slack. On layout
26, with the router's extraction:

.. code-block:: text

   mode   corner check endpoints  worst_ps  kind
   m1600  fast   hold       1111    -23.98  tributary output
   shift  fast   hold         44    -53.87  lane DFFASRHQN D
   shift  fast   hold       2129    -62.02  lane scan cell D
   shift  slow   hold         32    -78.09  lane DFFASRHQN D
   shift  slow   hold        453    -58.24  lane scan cell D

With the sign-off's extraction the same layout reads worse: the tributary
outputs at -39.31 ps (1,503 short), shift at -57.81 ps at SS and -77.08 ps
at FF, and the lane clock's insertion at 599.2 ps at SS against 573.5 ps.
The check now reads the hand-off's SPEF of both levels, which equals the
sign-off's byte for byte apart from its date, and the clock match and the
tributary ECO read the same extraction (the lane's hand-off SPEF, and the
top's routed DEF extracted in the stage).

Shift: the scan cells' D pins and the lane's budgets
----------------------------------------------------

Most shift misses were D pins of scan cells, which store SI while SE is 1
but keep an unconditional hold check that case analysis leaves in place.
Both levels' shift constraints drop hold from registers to those pins, and
``make shift-exceptions`` proves each pin from the Liberty and the case
analysis (3,707 in the lane, 6,650 in the top). The rest were the
synchronizers' ``DFFASRHQNx1`` first stages, plain flops that stay timed.
Their cause is the skew between a lane's three clock pins: the three roots
share only the scan clock's trunk, and the derates on the unshared trees
alone take about 70 ps at SS. Matching the roots on the routed wires moved
the worst crossing from one pair to another (layout 31) but could not close
it. The lane's shift constraints now give each ordered pair of its clocks
the measured skew as hold uncertainty, and its shift repair adds 246 cells
(17 in release 1.1). ``make checks`` compares the pins' skew with those
budgets.

Tributary outputs at FF
-----------------------

The hub's registers are on cells and the lanes' flops behind the spine's
long M5 wires, so the two part at FF. The clock match first moves the top's
lane-clock registers as late as the lanes' latest flop allows, and a hold
ECO on the routed top then gives each output under 10 ps one to three delay
cells, sized from flat timing at FF in 1.6T and 800G mode. Ten rows of the
hub are kept free for them from the floorplan on. On the candidate:

.. code-block:: text

   check              worst before    worst after  missed before  missed after
   hold FF m1600           -8.1 ps         6.1 ps            427             0
   hold FF m800            -8.1 ps         6.1 ps            427             0
   setup SS m1600          60.9 ps        59.1 ps              0             0

Layouts
-------

- Layout 30: the lane with the scan cells' exception and the first shift
  budgets, on release 1.1's floorplan. The lanes' synchronizer misses went
  away; the tributaries read -31.3 ps at FF on the router's extraction.
- Layout 31: the clock match on layout 26's routed database. Flat shift hold
  went from -78.1 to -94.0 ps at SS and from -62.0 to -50.2 ps at FF, and the
  tributaries from -24.0 to -3.4 ps at FF (router's extraction).
- Layout 32: the west channel's wiring. Half of row 3's encoder pins sit
  over the lane's own pins, and lane 0's egress keeps to the west side
  channel with a repeater in each row channel below it. The channel between
  rows 2 and 3 fell from 606 to 453 wires at its densest cut at global
  route, and the top's sign-off of slack and slew passed (setup +40.6 ps).
- Layout 33: the tributary hold ECO and its keep-out, rebuilt from the
  floorplan: 1,187 cells, every output met hold at FF, and the sign-off of
  slack and slew passed.
- Layout 34: all of the above; stopped, because the clock match's plan
  stopped where the lanes' latest flop allowed only one buffer at the tap.
  The plan now applies that buffer and says what is left.
- Layout 35: the candidate. Lane sign-off: every check passed but the
  record; top sign-off: every check passed but the record and levels, which
  reads the lane's verdict. The record was then written from both runs.

Release run
-----------

``make signoff`` in a clean clone of c24367c with an empty ``build/``, 8
threads, from 03:05 to 04:23. Both levels' final DEFs are byte for byte
those of layout 35. The run ended "not passed: checks", which is the pulse
width (listed in ``signoff/pending``); every other step passed, the
hand-off check and the power figures included.

.. code-block:: text

   SIGNOFF PASS fmap_lane: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
   SIGNOFF PASS fmap_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults
   top: setup +27.2 ps, hold +8.6 ps; slew 0 pins over, worst
     load_slew167828/A 267.1 ps at SS (limit 320); IR 1.731% VDD,
     1.804% VSS; power_mw 159.3
   lane: setup +31.5 ps, hold +7.5 ps; IR 0.455% VDD, 0.536% VSS

   make checks (flat timing on the sign-off's extraction):
   ok   m1600  slow  setup WNS  19.71 ps    hold WNS  34.18 ps
   ok   m1600  fast  setup WNS 205.56 ps    hold WNS   5.71 ps
   ok   m800   slow  setup WNS  19.71 ps    hold WNS  34.18 ps
   ok   m800   fast  setup WNS 255.22 ps    hold WNS   5.71 ps
   ok   shift  slow  setup WNS 140.83 ps    hold WNS  34.18 ps
   ok   shift  fast  setup WNS 381.84 ps    hold WNS   8.63 ps
   no endpoint short; tributary outputs: worst hold +5.71 ps (FF),
     worst setup +60.99 ps (SS, 1.6T)
   lane clock insertion 564.5 ps SS, 368.2 ps FF (limit 600); skew
     51.2 / 54.5 ps, fec_clk 71.4 / 52.8 ps, ring_clk 88.1 / 72.0 ps
   lane pins in shift, worst late less early: lane_clk to ring_clk
     213.9 ps SS (lane 4), fec_clk to ring_clk 206.9 ps SS (lane 5); every
     pair within the lane's hold uncertainty
   pulse at lane_clk: 440.97 ps high at FF (lane 3), 443.59 ps low at SS
     (lane 0), limit 444; 14 of 48 items fail
   scan shift of the lane and of the block: ok
   shift exceptions: 3,707 lane pins and 6,650 top pins proved
   sim-pulse-netlist: both runs pass, 445 ps high and 444 ps low at every
     lane pin
   hand-off check: 6 SPEFs equal the sign-off's, and 18 sessions agree
     with the committed constraints within 1 ps

CI (``.ci/run``) in another clean clone of c24367c, with an empty ``HOME``,
passed its 18 steps in 8.5 minutes, beside the release run's layout steps.

Before and after
----------------

Release 1.1 is the run of c4e1680 on layout 26 (record "Release 1.1"),
read again by the new flat check on the sign-off's extraction where the
row says so; release 1.2 is the run of c24367c.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Lane sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Top sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Top setup / hold (sign-off)
     - +14.5 / +8.7 ps
     - +27.2 / +8.6 ps
   * - Lane setup / hold (sign-off)
     - +26.0 / +9.6 ps
     - +31.5 / +7.5 ps
   * - Top's worst slew at SS (limit 320 ps)
     - 305.7 ps
     - 267.1 ps
   * - Top's IR drop, VDD / VSS (limit 2%)
     - 1.957% / 1.858%
     - 1.731% / 1.804%
   * - Flat setup, 1.6T at SS
     - +21.20 ps (router's extraction); +15.89 ps (sign-off's)
     - +19.71 ps
   * - Flat hold, 1.6T and 800G at SS / FF
     - +29.82 / -23.98 ps (router's); +11.79 / -39.31 ps (sign-off's)
     - +34.18 / +5.71 ps
   * - Tributary outputs short of hold at FF
     - 1,111 of 2,056 (router's); 1,503 (sign-off's)
     - none
   * - Flat hold, shift at SS / FF
     - -78.09 / -62.02 ps (router's); -57.81 / -77.08 ps (sign-off's)
     - +34.18 / +8.63 ps
   * - Lane clock insertion at SS / FF (limit 600 ps)
     - 573.5 / 371.9 ps (router's); 599.2 / 394.4 ps (sign-off's)
     - 564.5 / 368.2 ps
   * - Lane clock skew at SS / FF (limit 100 ps)
     - 60.0 / 82.2 ps (router's); 82.2 / 97.9 ps (sign-off's)
     - 51.2 / 54.5 ps
   * - Narrowest lane clock phase, timed (limit 444 ps)
     - 440.77 ps high at FF (router's); 439.67 ps (sign-off's)
     - 440.97 ps high at FF
   * - West channel between rows 2 and 3, densest cut
     - 614 of 725 tracks (85%)
     - 475 of 690 (69%)
   * - Lane's shift hold cells
     - 17
     - 246
   * - Tributary hold cells (tree step + ECO)
     - 818 + none
     - 667 + 1,259
   * - Sign-off's power_mw of the top
     - 160.7 mW
     - 159.3 mW
   * - Block power at TT, banks at 3 mW (1.6T / 800G)
     - 156.9 / 105.8 mW
     - 155.5 / 105.3 mW
   * - Cells in the final netlists (top, lane)
     - 39,391 and 13,689
     - 40,423 and 13,729
   * - Hand-off SPEF
     - the router's extraction
     - the sign-off's, equal to it apart from the date
   * - CI on the release commit
     - 9.4 minutes, 17 passed
     - 8.5 minutes, 18 passed

What was not done
-----------------

- The pulse width at the lane pins stays under 444 ps on the timed netlist
  (listed in ``signoff/pending``). No change of this release rebuilt the
  lane clock's leaf stages, so their input slews were not matched.
- The channel between rows 2 and 3 of the east column is still at 84% of
  its free tracks at its densest cut; the ring's reordering was not applied,
  since the west channel came under 75%.
- The clock match's sessions time shift hold without the lanes' scan
  exception, so the hold figures that it prints as a tie-break count scan
  cells' D pins; its choice is made on the roots' spread first. With the
  exception applied there (tried after the release, on the candidate's
  build), its search of the 20,000 worst hold endpoints found no path
  between roots, and the plan was the same; a search by pair of roots
  was not written.
- Two of the lane's synchronizer first stages (``u_fifo.u_stop_sync.stage1``
  and ``u_fifo.u_clear_ack_sync.stage1``) are scan cells on the chains. The
  sign-off's crossings check passes with them, and in shift their D pins are
  excepted like every scan cell's; they were left as they are.
