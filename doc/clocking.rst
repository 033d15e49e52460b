Clocking
========

The block has five clock pins and three clock roots. The lane root starts at
the south centre, where the glitch-free switch (``fmap_clk_switch``) picks
``dsp_clk_a`` or ``dsp_clk_b`` and a test mux (``fmap_clk_test_mux``) then
picks ``scan_clk`` when ``scan_mode`` is high. The ``fec_clk`` and
``ring_clk`` roots each start at a test mux beside their own pin. Each root
feeds the top's flops on that clock and the matching pin of all eight lanes.

.. list-table::
   :header-rows: 1

   * - Root
     - Pins and muxes
     - Sinks
   * - lane clock
     - ``dsp_clk_a`` and ``dsp_clk_b`` at the south centre, switch and test
       mux beside them
     - ``lane_clk`` on each lane's west edge, the sixteen banks, the
       calendar, the ``sf_sync`` capture and the hub's output registers
   * - ``fec_clk``
     - north centre, test mux beside the pin
     - the eight slices, the ingress stop, ``fec_clk`` on each lane's north
       edge
   * - ``ring_clk``
     - west edge, test mux beside the pin
     - the ring head, ``ring_clk`` on each lane's west edge

In the ``shift`` mode all three roots carry ``scan_clk``.

Lane clock insertion
--------------------

The lane clock may take at most 600 ps from the block's pin to any flop. The
DSP tributary blocks balanced their trees to the same cap, so the switch,
the test mux and the step into the lanes must all fit inside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
     - Basis
   * - switch and test mux
     - 120 ps
     - ASAP7 has no clock mux cell. Built from AND-OR cells, the pair takes
       about 120 ps in RVT, 90 ps in LVT and 73 ps in SLVT at the slow
       corner.
   * - top spine, switch to a ``lane_clk`` pin
     - 280 ps
     - From the south centre the spine runs about 70 to 140 um to the pins
       of row 3 and about 360 to 430 um to those of row 0, and must bring
       all eight to the same arrival.
   * - lane tree, ``lane_clk`` pin to a lane flop
     - 200 ps
     - One tree in the lane, built once for all eight copies.
   * - total
     - 600 ps
     -

The top's own flops on the lane clock are balanced to the lanes' flops, not
to the lane pins, so their tree is about as long as the spine and a lane tree
together.

Skew
----

Skew is held within 100 ps for each clock across all nine instances (the top
and the eight lanes), flop to flop on flat timing. Every lane has the same
tree, so what differs between lanes is the spine's arrival at each pin. We
aim at no more than 50 ps for a lane tree's own skew and no more than 50 ps of
spread at the eight lane pins, and balance the top's flops into the same
window. The ``fec_clk`` and ``ring_clk`` roots have no insertion cap, but the
same skew limit. For ``fec_clk`` the spine must bring the slices in the north
strip and the FIFO write sides of all four rows, down to the north edge of
row 3 (see :doc:`floorplan`), into that window.

The bank clock
--------------

The banks take the lane clock from the top's tree, tapped about 50 ps ahead
of the lanes' flops at the slow corner. The lead shrinks with the tree's
delay to about 30 ps at the fast corner, where hold is checked. The SRAM's
Liberty view is typical only, with a 218 ps access and a 50 ps setup and hold
on every input, so every figure in this section is an estimate. We add 10%
to each of them at both corners, which gives 240 ps and 55 ps.

.. list-table:: Bank paths in ``m1600`` (estimates)
   :header-rows: 1

   * - Path
     - Margin
   * - lane flop to a bank input, setup
     - 888.9 - 50 (lead) - 55 (setup) - 27 (uncertainty) = 756.9 ps for the
       flop's clock to output and about 20 um of wire
   * - bank output to the bank read register, setup
     - 888.9 + 50 (lead) - 27 (uncertainty) - 240 (access) = 671.9 ps for
       the return wire, the ping-pong select and the register's setup
   * - lane flop to a bank input, hold
     - 30 (lead) - 55 (hold) - 8 (uncertainty) = -33 ps, to be covered by
       the flop's clock to output and the wire

Without the lead the bank inputs would need 63 ps of clock to output and wire
at the fast corner, and the flow would have to add hold buffers on most of a
lane's 528 bank inputs. The lane's budgets on its bank pins follow from the
same figures (see :doc:`budgets`).

The switch and the pulse width
------------------------------

No pulse at any lane's ``lane_clk`` pin may be narrower than 444 ps, high or
low, also while the switch changes clocks. During a change the switch stops
the running clock low and then starts the other one, with each enable
synchronized on its own source clock, so a phase can only be stretched.

In ``m1600`` the source's half period is 444.4 ps, so the whole path from the
``dsp_clk_a`` pin to the lane pins may widen one phase at the expense of the
other by no more than 0.4 ps. A non-inverting buffer has unequal rise and
fall delays, and the difference adds up along a chain (about 29 ps over eight
buffers and the switch's OR gate in the slow tables). An inverting stage
swaps the two edges, so over a pair of like stages each edge sees one rise
and one fall delay and the error cancels. We therefore build the path from
the switch to the lane pins from an even number of inverting stages, sized
for equal rise and fall so that what is left where two stages drive
different loads stays small. In ``m800`` the half period is 888.9 ps and the limit is far
off.

The 0.4 ps assumes a 50% duty cycle at the ``dsp_clk_a`` pin. Any duty-cycle
error of the parent's clock comes straight off it.

The switch's enables
--------------------

Each gate of the switch (``u_gate_a``, ``u_gate_b``) is a NAND of its
source clock and that clock's enable (``run_a``, ``run_b``), which the
falling-edge flop ``u_enable_a`` or ``u_enable_b`` drives. A gate passes
whole pulses only if its enable changes while the clock is low at the gate.
The enable must therefore change after the falling edge has reached the
gate's clock input (hold), and settle before the next rising edge there
(setup). A zero-delay simulation of the rate change cannot show a race
between the two, so the gates are timed on the layout.

Each mode runs one of the two clocks, and its constraints hold both enables
by case analysis. That leaves no gating check for the sign-off to time.
``make clock-gating``, one of the checks of ``make checks``, times them in
sessions of its own. They read both levels flat, as the flat timing does,
with the 1.6T constraints less exactly the two lines of case analysis on
``u_enable_a/QN`` and ``u_enable_b/QN``. Both DSP clocks are defined there
at their own periods, with the modes' uncertainty and 5% derates, so the one
set of constraints covers both gates. The timer infers a clock gating check
at each gate's enable pin, against the next rising edge for setup and the
launching falling edge for hold, with no margin beyond the uncertainty. At
SS and FF the worst setup and hold path to each gate is written to
``gating/table.txt`` under the check folder. The check fails if any of the
eight slacks is negative, missing or unreadable, or if a path is not a
gating check that starts at the gate's own enable flop.

Setup is about half the source period less the flop's clock to output.
Hold is the flop's clock to output less the 8 ps of uncertainty and
whatever the flop's clock pin leads the gate's, so both must stay on the
same branch of their clock. On the routed top both hang on the buffer at
their clock's pin (``port_buffer_0_0`` for ``dsp_clk_a``), and at FF the
flop's 39.2 ps of clock to output leaves ``u_gate_a`` 30.8 ps of hold
(release 1.6's layout with spares).

.. list-table:: Gating slacks at the switch (ps)
   :header-rows: 1

   * - Layout
     - Gate
     - Setup SS / FF
     - Hold SS / FF
   * - Placed top (CI, release 1.6), placement estimates
     - ``u_gate_a``
     - +312.09 / +365.29
     - +78.07 / +35.10
   * - Placed top (CI, release 1.6), placement estimates
     - ``u_gate_b``
     - +755.41 / +809.25
     - +79.21 / +35.63
   * - Routed top with spares (release 1.6), sign-off's extraction
     - ``u_gate_a``
     - +314.66 / +367.19
     - +67.64 / +30.84
   * - Routed top with spares (release 1.6), sign-off's extraction
     - ``u_gate_b``
     - +756.84 / +810.63
     - +70.50 / +32.11

``make clock-gating-bad`` must fail. Its bad input holds the enable of
``dsp_clk_a`` 700 ps after its flop's falling edge, past the next rising
edge at ``u_gate_a``, and gives the enable of ``dsp_clk_b`` no clock to
output, so that it changes before the falling edge reaches ``u_gate_b``.
It fails with ``FAIL clock gating: u_gate_a slow setup slack -323.45 ps``
on release 1.6's routed top with spares (-319.09 ps placed), and with
``u_gate_b`` short of hold by 8.41 ps (9.98 ps placed). Before that, the mode's own constraints (no
gating path is found), a table without one of its rows and one with an
unreadable slack must each fail.

Cell flavours
-------------

SLVT cells may make up at most 32% of the cells of each level, counted on
its netlist. The switch and the test muxes use LVT or SLVT cells where the
120 ps needs them. They are a few dozen cells and hardly move the share.

Measurements
------------

Only the lane's own trees have been measured so far. In the extracted timing
of the routed lane at the slow corner, with the 5% late derate, the lane clock
reaches the lane's registers 105 to 135 ps after the ``lane_clk`` pin (run
record "Lane from placement to GDS", final stage of the second layout). That
leaves 65 ps of the lane tree's 200 ps share, and the spread of 30 ps is
inside the 50 ps we aim at for a lane tree's own skew. In the same timing the
lane's ``fec_clk`` tree takes 133 to 177 ps and its ``ring_clk`` tree 61 to
79 ps. The whole sign-off of that layout reports mean latencies of 120 ps for
``lane_clk``, 159 ps for ``fec_clk`` and 72 ps for ``ring_clk`` at the slow
corner, and a clock skew of 12.2 ps (run record "Whole sign-off of the
routed lane").

The top's trees were first measured on placement estimates, at the slow
corner, in the flow's own reports (run record "Routing the top"). The switch
and the lane clock's test mux take 124.6 ps from the ``dsp_clk_a`` pin, a
little over their 120 ps share. The lane pins see the spine's last stage at
about 400 ps, the lanes' flops sit at 525.9 ps with the lane's own tree, the
top's registers at 544.4 ps and the banks at 479.1 ps, 46.8 ps ahead of the
lanes' flops. The tree builder, bounded to 40 ps of skew of its own, puts
the registers of ``fec_clk`` within 105.0 ps and those of ``ring_clk``
within 90.9 ps, derates included, with the lanes' trees taken from their
Liberty views.

The banks take the lane clock from the spine's third stage through one more
inverter, placed in the gap between the two bank stacks of a half column.
Taken behind the last stage, through two buffers, they came 15 to 50 ps
after the lanes' flops.

In shift the three roots take ``scan_clk`` through branches of their own
from a buffer at its pin, the encoder clock's with a repeater at each row
channel of the middle channel. The shorter branches get delay buffers at
their test mux until the three roots reach their registers within about
20 ps of each other at the slow corner. The delay buffers are cells and the
encoder clock's branch is mostly wire, so at the fast corner the fec_clk
root's registers come about 27 ps after the lane clock root's (second top
layout, placement estimates: 697.4 ps against 698.3 ps at SS, 406.7 ps
against 433.3 ps at FF). The shift constraints therefore keep the
functional ports' budgets 40 ps inside their share of the scan clock's
period, counted from its mean arrival.

On flat timing of the routed top with its eight lanes (``make checks`` in
the release 1.1 run, layout 26, record "Release 1.1") the lane clock
reaches its last flop 573.5 ps after the pin at the slow corner and
371.9 ps at the fast corner, within the 600 ps cap. The skew over the nine
instances is 60.0 ps on the lane clock at SS and 82.2 ps at FF, 56.7 and
40.2 ps on ``fec_clk``, and 61.7 and 44.7 ps on ``ring_clk``, all within
the 100 ps limit (release 1.0, layout 22: 554.3 and 358.8 ps of insertion,
47.9 and 64.8 ps of lane clock skew).

The high phase at the lane pins lost 28 ps at SS on layout 14 (416.2 ps),
because every NAND2 of the switch and the test mux, and every spine
inverter, rises slower than it falls, and the stages whose output rises
with the clock carry the heavy loads (the test mux's merging NAND drives
the spine, and the trunk's 190 um reached the middle stage with about
160 ps of slew). Three changes took it back: the test mux's NAND-NAND pair
became the equivalent AND-OR pair (``AND2x4`` gates, an ``OR2x2`` merge),
whose cells rise faster than they fall; the switch's gates became
``NAND2x2``; and a ``BUFx12f`` repeater now stands halfway up the trunk. On
the release 1.1 layout the high phase is 440.8 to 445.5 ps and the low
phase 443.2 to 447.1 ps over the eight pins and both corners in 1.6T mode
(441.2 to 446.1 ps and 442.6 to 446.8 ps on release 1.0). The east column's
leaf stages see about 114 ps of input slew against 74 ps on the west, which
moves their lanes' duty cycle by about 4 ps at FF, and 444 ps leaves only
0.44 ps either way of the 444.44 ps half period, so the check still fails
by up to 3.2 ps. The attempts and their figures are in the record "Third
pass of the top". The zero-delay netlist run across a rate change shows
445 ps high and 444 ps low at every lane pin.

The top's own registers on the lane clock hang on a tap beside the root,
through cells only, while the lanes' path runs through the spine's long
wires. Matched at SS, they come out ahead of the lanes' flops at FF, where
the tributary outputs then miss hold against the block's mean arrival on
flat timing. Stage by stage on the release 1.0 layout (run record "Release
1.1"), the hub's branch scales by 1.72 from FF to SS and the lane's own
tree by 1.71, both cells, while the spine to the lane pins scales by 1.42:
its stages drive long M5 wires. Taps on the trunk with more wire in their
path left the hub as far ahead at FF (record "Third pass of the top"), and
a tributary hold budget of -40 ps made the miss larger (record "Release
pass").

Two steps give the tributary outputs their hold. At the tree step each
output that misses hold against the lanes' flops, with a lead of 33 ps
(``TRIB_LEAD_PS`` in ``flow/top/cts.mk``, from the release 1.0 layout's flat
timing), gets a delay cell ahead of the cell that drives its pin
(``flow/top/functional_repair.tcl``). Those cells are placed and routed with
everything else, but their count rests on placement estimates, which read the
lead shorter than the routed wires give it: on release 1.1 the 818 cells of
this step left 1,111 of the 2,056 outputs short of hold at FF in 1.6T mode,
by up to 23.98 ps (``make flat-timing`` on layout 26, with the router's
extraction that release 1.1's check read; 1,503 outputs and 39.31 ps on the
sign-off's extraction).

The rest is closed by a hold ECO on the routed top (``flow/top/trib_hold.tcl``,
the step ``5_6_trib_hold`` in ``mk/top.mk``), which runs after the second slew
round, and the last slew round then runs on its routes. The ECO extracts the
routed top as the sign-off does and times it flat with the eight lanes (their
routed netlist and parasitics) at FF in 1.6T and in 800G mode. Every output
whose worst hold slack is under 10 ps gets a chain of one to three delay cells
(``HB1`` to ``HB4``, regular and low threshold) ahead of its inverter. Of the
chains that cover the shortfall, we take the one with the fewest cells, and of
those the one with the least delay at SS, because the output's setup pays it.
The delays come from the kit's Liberty at each cell's own load, less the
delay that the register or buffer feeding the inverter gains from its lighter
load. On release 1.1 this model put the gain of a chain within 9 ps of the
timed gain, 1.7 ps high on average. The cells are legalized into the rows that the floorplan
keeps free for them (see :doc:`floorplan`), every other cell stays locked,
and only the nets that they split are routed again. The plan, with each
output's slack before and its cells, is written to
``build/top/trib_hold/plan.tsv``, and the same sessions time the outputs
again afterwards.

Note that the sign-off's extraction reads these outputs' hold about 16 ps
worse than the SPEF of the flow's final report, which the flat check reads
(on release 1.1, -39.6 ps against -24.0 ps at worst, 16.1 ps apart on
average). The ECO sizes on the sign-off's figures.

.. list-table:: Tributary outputs at FF (hold) and SS (setup, 1.6T), worst over the outputs, sign-off extraction
   :header-rows: 1

   * - Layout
     - Tree step cells
     - Outputs short
     - ECO cells
     - Hold before
     - Hold after
     - Setup before
     - Setup after
   * - Release 1.1 (layout 26), the ECO's scripts run on its routed top
     - 818
     - 2,019
     - 2,729 (214.1 um2)
     - -39.6 ps
     - +4.8 ps
     - 73.5 ps
     - 67.2 ps
   * - Rebuilt from the floorplan with the rows kept free (``make final-top``)
     - 898
     - 1,187
     - 1,187 (114.5 um2)
     - -25.4 ps
     - +3.6 ps
     - 92.4 ps
     - 92.4 ps
   * - Release 1.2, after the clock match, with the lane's shift budgets and the west channel's wiring
     - 667
     - 1,259
     - 1,259 (73.9 um2)
     - -8.1 ps
     - +6.1 ps
     - 60.9 ps
     - 59.1 ps

The figures of both modes agree within 1 ps, and 800G has about 440 ps more
setup. On the rebuilt layout the outputs that got cells lost 78.9 ps of setup
at SS on average and 119.7 ps at most, and kept 104.4 ps at least, so the
worst setup stays on an output without a cell. Their cells add 2.65 times as
much delay at SS as at FF (the median over those outputs), more than the 1.7
of the hub's clock branch. The flat check on the rebuilt
layout (``make flat-timing``) reads hold at FF +11.0 ps in both modes over
every path, and +17.7 ps at the tributary outputs, and the top's sign-off of
slack and slew (``signoff run signoff/fmap_top.toml --only
slack,electrical``) passed with no pin over its slew limit. Shift hold on
flat timing of that layout still failed (-93.3 ps at SS, -56.9 ps at FF) on
the crossings inside the lanes, which the lane's shift budgets close
(below). On the release 1.2 layout the clock match had already moved the
hub's registers 25.9 ps later at SS, so the ECO started from -8.1 ps. We keep the tree step's cells, since they
are placed and routed with the rest of the layout and the ECO only adds what
the routed timing still asks for. A layout without them was not tried.

In shift the three roots' branches of ``scan_clk`` are matched on the mean
arrival over every register of each root, the lanes' included: each lane's
registers count at its pin plus the lane's own tree at SS (132, 152 and
71 ps on the lane, fec and ring clocks, with 1,739, 1,823 and 161 registers
a lane; ``flow/top/cts.mk``). Before, the branches were matched on the top's
registers only and the ring head's registers sat about 115 ps earlier in
the ring tree than the lanes' ring-clock registers. The match is made on
the tree step's placement estimates. On the routed release 1.1 layout a
lane's ``ring_clk`` pin still comes up to 236 ps after its ``fec_clk`` pin
at SS (late against early arrival), and flat timing misses hold by 78.1 ps
at SS and 62.0 ps at FF on crossings inside the lanes into the ring-clock
synchronizers' first stages (108.8 and 59.3 ps on release 1.0). Giving the
lane's shift repair the skew between its pins closed flat shift at SS
(+14.5 ps) but moved the top's own registers about 60 ps against the lanes'
flops, because the top is matched to new lane views on placement estimates,
and was reverted (record "Release 1.1"). Both matches are now made again
on the routed wires, and the crossings inside the lanes are closed by the
lane's shift budgets and the scan cells' exception (below).

The scan chains' head latches take ``scan_clk`` through four HB4 delay cells
and a ``BUFx4`` beside the port, about 330 ps down at SS, so that they
stand within the port skew limit of the scan clock's mean arrival in shift.

Matching on the routed wires
----------------------------

The routed wires move the arrivals that the tree step matched on placement
estimates. On layout 26 the top's lane-clock registers came 46.5 ps ahead of
the lanes' flops at SS, where the tree step had put them 20 ps behind. A
stage on the routed database (``flow/top/clock_match.tcl``, after the
second slew round and ahead of the tributary hold ECO) therefore extracts the top as the sign-off
extracts it, times it flat with the lanes' routed netlist and parasitics in
1.6T mode and in shift at both corners, and corrects two sets of ``BUFx4``
delay buffers:

- behind the tap of the top's lane-clock registers (``lane_clk_delay*``),
  until those registers meet the lanes' flops at SS within 12 ps, as at the
  tree step, but never later than the lanes' latest flop, which bounds the
  insertion (where that bound leaves them early, the stage says how far, and
  the tributary hold ECO covers the rest);
- on each root's scan input (``scan_clk_delay_*``), added or removed so that
  the three roots' mean arrivals in shift, over every register of each root
  with the lanes' included, meet as closely as SS and FF both allow.

We correct the tap on the routed wires too, because the top's registers set
the tributary outputs' hold at FF, and the hold delay on those paths is
sized from flat timing after this stage. The delay comes off the setup
of their paths at SS, which had over 100 ps to spare into the lanes on
layout 26 and less at the tributary outputs (below). The roots cannot meet at both
corners: the ring clock's branch is mostly delay buffers and the encoder
clock's mostly wire, so one buffer moves the ring root 25.8 ps at SS and
only 15.0 ps at FF, and the ring root stays about 24 ps ahead at FF.

On layout 26 the stage put two buffers behind the tap and took one off the
lane clock's scan branch. The stage's own sessions give these mean late
arrivals (ps), before it and on the final database after it.

.. list-table:: Mean late arrival, sign-off extraction of the top
   :header-rows: 1

   * - Registers
     - SS before
     - SS after
     - FF before
     - FF after
   * - top's lane-clock registers, 1.6T
     - 526.7
     - 577.5
     - 305.9
     - 335.3
   * - lanes' lane-clock flops, 1.6T
     - 573.2
     - 573.2
     - 370.3
     - 370.3
   * - lane clock root, shift
     - 850.7
     - 832.0
     - 533.4
     - 522.5
   * - ``fec_clk`` root, shift
     - 838.6
     - 838.6
     - 524.1
     - 524.1
   * - ``ring_clk`` root, shift
     - 846.1
     - 846.1
     - 500.2
     - 500.2

Matching the means does not close flat hold in shift. The crossings that
fail lie inside the lanes, between a lane's registers on two roots, and
they are set by the skew between that lane's own clock pins and by the 5%
derates on the 700 ps or so of tree that two roots do not share. The project's
flat timing (``make checks`` after ``make final-top`` on the release 1.1
database) gives:

.. list-table:: Flat timing in shift and 1.6T mode, layout 26
   :header-rows: 1

   * - Figure
     - before
     - after
   * - worst hold in shift, SS
     - -78.1 ps (``fec_clk`` to ``ring_clk``)
     - -94.0 ps (``lane_clk`` to ``ring_clk``)
   * - worst hold in shift, FF
     - -62.0 ps (``fec_clk`` to ``lane_clk``)
     - -50.2 ps (``lane_clk`` to ``ring_clk``)
   * - worst hold in 1.6T mode, FF (tributary outputs)
     - -24.0 ps
     - -3.4 ps
   * - worst setup in 1.6T mode, SS
     - 21.2 ps
     - 11.7 ps (a tributary output)
   * - lane clock insertion, SS
     - 573.5 ps
     - 592.0 ps (a top register)
   * - lane clock skew, SS and FF
     - 60.0 and 82.2 ps
     - 77.4 and 52.3 ps

The worst late arrival at one of a lane's clock pins less the earliest at
another, over the eight lanes in shift after the stage, is what the lane's
hold budgets between its three clocks must cover:

.. list-table:: Late less early arrival between a lane's clock pins in shift (ps)
   :header-rows: 1

   * - Late pin
     - Early pin
     - SS
     - FF
   * - ``lane_clk``
     - ``fec_clk``
     - 118.7
     - 82.2
   * - ``lane_clk``
     - ``ring_clk``
     - 27.8
     - 59.0
   * - ``fec_clk``
     - ``lane_clk``
     - 106.2
     - 66.8
   * - ``fec_clk``
     - ``ring_clk``
     - 0.5
     - 28.1
   * - ``ring_clk``
     - ``lane_clk``
     - 217.3
     - 106.1
   * - ``ring_clk``
     - ``fec_clk``
     - 231.9
     - 115.7

These figures of layout 26 come from the stage's first version, whose
sessions read the lanes' parasitics from the router's extraction, and from
the flat check as it then was, on the router's extraction of both levels.
The two extractions disagree by up to 30 ps on a root. The stage and the
flat check now both read the sign-off's extraction of each level (the
hand-off's SPEF).

On the release 1.2 layout the stage found the top's lane-clock registers
17.1 ps ahead of the lanes' flops at SS and 41.1 ps at FF. The lanes'
latest flop allowed one more buffer behind the tap, which leaves them 8.8 ps
behind at SS and 26.1 ps ahead at FF by the plan. In shift it took one
buffer off the lane clock's scan branch, which brings the three roots'
spread from 26.2 to 15.2 ps at the worse corner.

The lane's shift budgets
------------------------

Matching the roots' means cannot close the crossings inside a lane in shift.
The roots share only the scan clock's trunk, so a lane's registers on two
roots sit behind 600 ps or so of tree each that the other does not share,
and the 5% derates on those trees alone take about 70 ps at SS out of a
crossing's hold. The pins of one lane also differ by the parent's routing,
which no single delay on a root's scan branch corrects lane by lane.

The lane's shift constraints therefore give each ordered pair of its clocks
a hold uncertainty that covers the worst late arrival at the capture pin
less the early arrival at the launch pin, measured on the parent, plus the
clocks' own 8 ps and 15 ps of margin, and at least 100 ps in all. The
lane's shift repair then puts hold delay on the few paths between its
clocks that are still timed in shift (the ``DFFASRHQNx1`` synchronizer
first stages and scan inputs); with the scan cells' D pins excepted that is
246 cells. ``make checks`` prints the skew between each lane's three pins
in shift and fails where a pair's skew and 8 ps exceed the lane's
uncertainty for it (``scripts/lane_pin_skew.py``).

.. list-table:: Hold uncertainty between the lane's clocks in shift, and the worst skew on the release 1.2 layout (ps)
   :header-rows: 1

   * - Launch
     - Capture
     - Uncertainty
     - Skew at SS
     - Skew at FF
   * - ``lane_clk``
     - ``fec_clk``
     - 130
     - 115.4
     - 80.1
   * - ``lane_clk``
     - ``ring_clk``
     - 245
     - 213.9
     - 115.9
   * - ``fec_clk``
     - ``lane_clk``
     - 170
     - 102.7
     - 69.5
   * - ``fec_clk``
     - ``ring_clk``
     - 255
     - 206.9
     - 111.2
   * - ``ring_clk``
     - ``lane_clk``
     - 100
     - 53.5
     - 69.4
   * - ``ring_clk``
     - ``fec_clk``
     - 100
     - 54.8
     - 66.8

With these, flat hold in shift is +34.2 ps at SS and +8.6 ps at FF on the
release 1.2 layout.

Scan cells in shift
-------------------

In shift ``scan_en`` is held at 1, so every scan flop stores its scan input
and never samples D. Both levels use the kit's ``SDFHx1``, whose Liberty gives
the state as IQN = !SI whenever SE is 1. Its D pin carries three setup and
three hold checks. Two of each apply only while SE is 0, and one has no
condition. Case analysis switches off the conditional ones and keeps the
other, so the timer still checks hold at a D pin that no clock edge samples.
Every SDFH and SDFL cell of the kit, in each flavour and at SS and FF, is
written this way. In a lane, ``u_fifo.u_stop_sync.stage1`` is such a flop,
and its D is timed in shift with the 7 ps hold of that unconditional arc at
FF.

The shift constraints of both levels therefore take hold off the paths from
registers to the D pin of every cell with an SE pin. Setup at D stays timed,
since it has the whole 10 ns and keeps the crossings into these flops
bounded. Paths from the ports stay timed as well, so that every clocked
port keeps its hold check. SI, SE and the D pin of every flop without SE
(the ``DFFASRHQNx1`` synchronizer stages and the clock switch) are timed as
before. Flat timing over the top and its lanes must apply the lane's
exception in each of the eight lanes.

``make shift-exceptions`` proves the exception on each level's final
netlist. It lists every excepted pin with its cell, shows from the ff group
of the cell's Liberty that the state is SI or its complement whatever D is
while SE is 1, and checks that the shift constraints' case analysis puts SE
at 1 on that pin and on every other scan cell. The lists go to
``build/checks/exceptions/``. ``make shift-exceptions-bad`` must fail on a
small netlist whose constraints also except a plain flop's D and where one
scan cell takes SE from a data input.

On the release 1.1 layout (layout 26) ``make shift-exceptions`` passes on
3,707 pins of the lane and 6,650 of the top. We ran ``make flat-timing`` on
that layout's routed netlists, with the router's extraction that release
1.1's check read (its ``CHECK_*`` variables pointed at them), once with
release 1.1's shift constraints and once with these. Almost every endpoint
that missed hold was such a D pin, and the rest are the lanes'
``DFFASRHQNx1`` first stages, which the exception leaves timed (see the
lane's shift budgets above):

.. list-table:: Flat hold in shift, release 1.1 layout
   :header-rows: 1

   * - Corner
     - Worst hold, before
     - Worst hold, after
     - Failing endpoints, before
     - Failing endpoints, after
   * - SS
     - -78.09 ps
     - -78.09 ps
     - 485 (453 scan cell D, 32 plain flop D)
     - 32 (plain flop D)
   * - FF
     - -62.02 ps
     - -53.87 ps
     - 2,173 (2,129 scan cell D, 44 plain flop D)
     - 44 (plain flop D)

No SI pin missed hold before or after. In the release 1.1 run the lane's
shift repair added 17 hold buffers (its log, and the lane's database before
and after that step), 13 of them ahead of the D pins of scan cells and 4
ahead of two synchronizer first stages.
