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
the release run, layout 22, record "Release pass") the lane clock reaches
its last flop 554.3 ps after the pin at the slow corner and 358.8 ps at the
fast corner, within the 600 ps cap. The skew over the nine instances is
47.9 ps on the lane clock at SS and 64.8 ps at FF, 54.9 and 38.9 ps on
``fec_clk``, and 67.3 and 47.5 ps on ``ring_clk``, all within the 100 ps
limit.

The high phase at the lane pins lost 28 ps at SS on layout 14 (416.2 ps),
because every NAND2 of the switch and the test mux, and every spine
inverter, rises slower than it falls, and the stages whose output rises
with the clock carry the heavy loads (the test mux's merging NAND drives
the spine, and the trunk's 190 um reached the middle stage with about
160 ps of slew). Three changes took it back: the test mux's NAND-NAND pair
became the equivalent AND-OR pair (``AND2x4`` gates, an ``OR2x2`` merge),
whose cells rise faster than they fall; the switch's gates became
``NAND2x2``; and a ``BUFx12f`` repeater now stands halfway up the trunk. On
the release layout the high phase is 441.2 to 446.1 ps and the low phase
442.6 to 446.8 ps over the eight pins and both corners. The east column's
leaf stages see about 114 ps of input slew against 74 ps on the west, which
moves their lanes' duty cycle by about 4 ps at FF, and 444 ps leaves only
0.44 ps either way of the 444.44 ps half period, so the check still fails
by up to 2.9 ps. The attempts and their figures are in the record "Third
pass of the top". The zero-delay netlist run across a rate change shows
445 ps high and 444 ps low at every lane pin.

The top's own registers on the lane clock hang on a tap beside the root,
through cells only, while the lanes' path runs through the spine's long
wires. Matched at SS, they come out about 40 ps ahead of the lanes' flops
at FF, where the tributary outputs then miss hold by 21.1 ps against the
block's mean arrival on flat timing. Taps on the trunk with more wire in
their path left them as far behind the lanes at FF (record "Third pass of
the top"), and a tributary hold budget of -40 ps made the miss larger
(record "Release pass").

In shift the three roots' branches of ``scan_clk`` are matched on each
root's registers at the top. The ring head's registers stand about 115 ps
earlier in the ring tree than the lanes' ring-clock registers, so inside a
lane the ring-clock registers trail the lane-clock ones, and flat timing
misses hold by 108.8 ps at SS on the crossings into the ring-clock
synchronizers' first stages. Matching the branches on every register of
each root, the lanes' included, is the open fix.

The scan chains' head latches take ``scan_clk`` through four HB4 delay cells
and a ``BUFx4`` beside the port, about 330 ps down at SS, so that they
stand within the port skew limit of the scan clock's mean arrival in shift.
