Floorplan
=========

The block is eight lane tiles in two columns and four rows, with the ingress
slices in a strip along the north edge and the crossbar hub along the south
edge. Lane ``i`` sits in column ``i mod 2`` and row ``floor(i / 2)``, so lanes
0 and 1 form the north row and lanes 6 and 7 the south row. Data enters at the
north, passes down through the lanes and leaves at the south, so nearly all
long wires run north to south.

The sizes here are derived targets for the flows. The measured outlines,
utilizations and channel widths will be recorded with the runs.

The lane
--------

We size the lane from the estimate of about 21,000 cells. At an average of
about 0.156 um2 a cell they take about 3,280 um2, and at the starting
utilization of 54% the lane needs about 6,070 um2. With a 2:1 aspect, taller
than wide, that is about 55 x 110 um.

The trial synthesis gave about half of that, 9,884 cells and 1,688.8 um2 at
DEPTH 6. ``flow/tile.py`` takes the area from the synthesized netlist, so the
outline follows whichever depth is set. The height is a whole number of
0.27 um rows and the width a whole number of 0.054 um sites, each with a
1.08 um margin on both sides, and of the row counts near a 2:1 core we take
the one whose outline comes nearest 2:1, with the width that gives 54%. At
DEPTH 6 the lane is 41.148 x 82.35 um (aspect 2.001), and its core is
38.988 x 80.19 um (aspect 2.057) at 54.0%.

The two banks are stacked one above the other (46.8 um each, 93.6 um
together), so they are 11.25 um taller than the lane. The lane's east edge
therefore keeps the order of the SRAM pins but not their heights. Each SRAM
pin's offset from the centre of the stack is scaled onto the lane's height
(by 0.869 at DEPTH 6, which brings the outermost pins 0.54 um inside the
corners), and the pins then take the nearest M4 tracks in that order, one
pin a track. The SRAM has a pin on every M4 track within each group (read
data, write data, address and enables), so a group of 256 keeps its pitch
and moves as a block, and only the gaps between groups shrink. Bank B's read
data, for example, sits 6.96 um higher on the lane than on the SRAM, and bank
A's write data 2.50 um lower.

.. list-table:: Lane pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - north
     - FIFO write side (``in_*``), ``in_stop``, ``in_busy``, ``fec_clk``
     - 262
   * - south
     - calendar broadcast (``cal_*``), ``bank_ready``, egress (``eg_*``)
     - 274
   * - east
     - ``bank_a_*`` and ``bank_b_*``
     - 1,040
   * - west
     - ``lane_clk``, ``ring_clk``, resets, ``lane_id``, ring, scan
     - 110

The SRAM (``fakeram7_64x256``) has all its signal pins on its west edge on M4,
and the lane's east pins are on M4 too. A bank wire leaves the lane on the
track of its lane pin, jogs north or south in the channel on M3 or M5, and
enters the SRAM on the track of its SRAM pin. No top logic lies between the
lane and its banks.

The tile
--------

A tile is the lane, a channel, and the lane's bank column east of it (bank A
north, bank B south, both unrotated with their pins facing the lane). The bank
column is centred on the lane's height, to the 2.16 um grid that holds the
banks on both the rows and the M4 tracks, so at DEPTH 6 bank B reaches 6.48 um
below the lane and bank A 4.77 um above it. Both columns use the same tile,
which puts the east column's west edge, with its clock, ring and reset pins,
on the channel in the middle of the die.

The channel between the lane and its banks is sized for the jogs. Jogs that
overlap in height need vertical tracks of their own, so the channel must hold
as many tracks as the most jogs that one horizontal cut crosses. At DEPTH 6
that cut lies at the south end, in bank B's read data, where 146 jogs of
6.96 um overlap (6.96 / 0.048 = 145 tracks of shift, plus one). The north end
needs 53. M3 (0.036 um pitch) and M5 (0.048 um) give 48.6 vertical tracks
per um, and we count half of them, because the top's M5 straps and the vias
down to both rows of M4 pins take much of the rest. The 146 tracks then need
6.0 um, and with 0.5 um kept clear of each macro edge 7.0 um. On the 0.432 um
grid of the tile the channel is 7.344 um, well inside the 12 um limit.
``flow/tile.py`` repeats this sum for every outline and stops the flow if the
channel would exceed 12 um.

The tile is then 41.148 + 7.344 + 33.25 = 81.742 um wide and 93.6 um tall.
The die below was planned with the estimate's tile of at most 100.25 x 110 um
and shrinks with the measured one.

The die
-------

.. list-table:: West to east
   :header-rows: 1

   * - Region
     - Width (um)
   * - west channel (ring, clock spine, resets, scan)
     - 12
   * - west column (lane, channel, banks)
     - 100.25
   * - middle channel
     - 12
   * - east column (lane, channel, banks)
     - 100.25
   * - total
     - 224.5

.. list-table:: North to south
   :header-rows: 1

   * - Region
     - Height (um)
   * - slice strip
     - 12
   * - four rows of tiles
     - 4 x 110
   * - channels below each row
     - 4 x 12
   * - south hub
     - 45
   * - total
     - 545

The die is therefore at most about 225 x 545 um (0.122 mm2). Narrower
channels shrink it, and the floorplan check holds every channel to 12 um.

These distances agree with the budgets of the long paths. The FIFO write
side of row 3 lies 12 + 3 x 110 + 3 x 12 = 378 um below the slices, within
the 380 um allowed for the slice-to-FIFO path. The egress registers of row 0
lie about 380 um above the hub, and with up to 100 um of horizontal run inside
a hub half the egress path stays within its 480 um.

The slice strip
---------------

The eight slices (about 6,000 cells, most of them the 4,128 flops of two
258-bit entries a lane) sit beside the north pins in a strip across the die.
At about 0.36 um2 a scan flop they need about 1,640 um2, which is about 60% of
a 12 um strip, so the strip is planned at 12 um or a little deeper. The
``fec_clk`` pin and its test mux sit at the north centre.

The north edge holds 2,074 pins. Lane ``i``'s pins lie above its own column,
those of row 0 above the lane and those of rows 1 to 3 above the bank column
and its channel, so that their wires can run down over the banks. That puts
777 pins into about 45 um, more than 80% of the M5 tracks there, so we spread
them over both vertical layers, M5 and M7.

The south hub
-------------

The hub holds the crossbar (2,048 four-input muxes) and the 2,056 output
registers beside the south pins. Each half of the south edge carries one half
of every tributary, symbols 0 to 31 under the west column and 32 to 63 under
the east column, so each half of the hub is fed by one column's four lanes and
no tributary bit crosses the middle.

Within a half every lane's 256 bits must reach all four tributary groups,
because every pair is carried by every tributary in turn. Those 1,024 wires
run east to west on the horizontal layers M4 (0.048 um pitch) and M6
(0.064 um pitch), which give about 36.5 tracks per um of height. A 45 um hub
has about 1,640 such tracks, so the crossbar takes about 62% of them and
leaves the rest for the M6 straps and the registers' own wiring.

The clock switch, the lane clock's test mux, the ``sf_sync`` capture and the
calendar sit at the south centre, beside the DSP clock pins. The ring head and
the scan ports sit at the south-west, with the ring and scan pins on the west
edge.

Wires over the lanes
--------------------

The top reaches the lower rows over the lanes. Ingress runs down from the
north pins to rows 1 to 3, and egress runs down from rows 0 to 2 to the hub,
so about 780 wires (three lanes of about 260) pass every row in each column.
Over a 55 um lane M7 has about 860 tracks, and 780 wires would fill 90% of
them before the power straps. We keep at most about 60% of M7 over a lane
(about 515 wires) for signals. The rest run over the bank column, where the
SRAM blocks only M1 to M4 and M5 (about 690 tracks) and M7 (about 520
tracks) are free apart from the straps, and over the channels. Repeaters for
these wires sit in the channels between rows.

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 are left to the
parent.

Power
-----

A lane has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M5 and M6 straps in its own regions and M7 straps over the whole
die, and the block's supply pins are its M7 straps. The banks' supply pins
are M4 stripes across each macro, which the top's M5 straps over the bank
columns reach.

The IR drop limit of 3% per rail is shared between the levels, because their
drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the drop
     - Counted from
   * - lane
     - 1%
     - the lane's M6 supply pins
   * - top
     - 2%
     - feed points where the parent's M8 straps cross the top's M7 straps,
       on a 25 um pitch for each rail

Over a 225 x 545 um die the 25 um pitch gives about 200 feed points for each
rail. Each of the sixteen banks is counted at 3 mW, so the banks alone put
48 mW on the top's grid. The lanes' currents come from the activity of the
sustained-load run.
