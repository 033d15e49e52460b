Floorplan
=========

The block is eight lane tiles in two columns and four rows, with the ingress
slices in a strip along the north edge and the crossbar hub along the south
edge. Lane ``i`` sits in column ``i mod 2`` and row ``floor(i / 2)``, so lanes
0 and 1 form the north row and lanes 6 and 7 the south row. Data enters at the
north, passes down through the lanes and leaves at the south, so nearly all
long wires run north to south.

Every size here is derived from the synthesized lane by two scripts.
``flow/tile.py`` gives the lane's outline, its bank pins and the tile, and
``flow/top/floorplan.py`` places the tiles, channels, hub and north strip on
the die. Figures that were measured name the run they come from.

Outlines
--------

Both levels keep their core 1.08 um (four rows, twenty sites) inside the die
on every side.

.. list-table:: Outline of each level (um and um2)
   :header-rows: 1

   * - Level
     - Die width
     - Die height
     - Die area
     - Core width
     - Core height
     - Core area
   * - ``fmap_lane``
     - 42.282
     - 84.51
     - 3,573.3
     - 40.122
     - 82.35
     - 3,304.0
   * - ``fmap_top``
     - 188.352
     - 469.53
     - 88,436.9
     - 186.192
     - 467.37
     - 87,020.6

These are the outlines that were built. The routed lane has this die and core
(run record "Second pass of the top", lane rebuilt for the bank gap), and so
does the routed top of that pass (layout 14 there).

The lane
--------

We size the lane from its own synthesized netlist, so the outline follows
``DEPTH``. At DEPTH 7 synthesis gives 10,399 cells in 1,784.7 um2 (run record
"Lane sizing by FIFO depth"). At the starting utilization of 54% the core
needs about 3,305 um2. The height is a whole number of 0.27 um rows and the
width a whole number of 0.054 um sites. Of the row counts near a 2:1 core,
``flow/tile.py`` takes the one whose outline, margins included, comes nearest
2:1, with the width that gives 54%. That is 305 rows by 743 sites at 54.0%,
an outline with an aspect of 1.999 and a core of 2.052. The requirements'
estimate of 21,000 cells would have needed about 55 x 110 um, and the lane is
about half of that estimate.

The two banks are stacked one above the other (46.8 um each, with a gap of
0.288 um, six M4 tracks, between them: 93.888 um together), so they are
9.378 um taller than the lane. The gap keeps the upper bank's lowest pin
(``rd_out[0]``, 0.048 um above its edge) clear of the lower bank's
obstruction; with the banks abutting, the router left 16 markers there
(run record "Routing the top"). The lane's east edge
therefore keeps the order of the SRAM pins but not their heights. Each SRAM
pin's offset from the centre of the stack is scaled onto the lane's height
(by 0.890, which brings the outermost pins 0.54 um inside the corners), and
the pins then take the nearest M4 tracks in that order, one pin a track. The
SRAM has a pin on every M4 track within each group (read data, write data,
address and enables), so a group of 256 keeps its pitch and moves as a
block, and only the gaps between groups shrink. Bank B's read data, for
example, sits 4.80 um higher on the lane than on the SRAM, and bank A's write
data 3.22 um lower.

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
     - 275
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
north, bank B south, both in R0 with their pins facing the lane). The bank
column is centred on the lane's height, to the 2.16 um grid that holds the
banks on both the rows and the M4 tracks, so bank B reaches 4.32 um below the
lane and bank A 5.06 um above it. Both columns use the same tile, which puts
the east column's west edge, with its clock, ring and reset pins, on the
middle channel.

The channel between the lane and its banks is sized for the jogs. Jogs that
overlap in height need vertical tracks of their own, so the channel must hold
as many tracks as the most jogs that one horizontal cut crosses. That cut
lies in bank B's read data, where 101 jogs of 4.80 um overlap (4.80 / 0.048 =
100 tracks of shift, plus one). M3 (0.036 um pitch) and M5 (0.048 um) give
48.6 vertical tracks per um, and we count half of them, because the top's M5
straps and the vias down to the M4 pins on both sides take much of the rest.
The 101 tracks then need 4.16 um, and with 0.5 um kept clear of each macro
edge 5.16 um. On the 0.432 um grid of the tile the channel is 5.184 um.
``flow/tile.py`` repeats this sum for every outline and stops the flow if the
channel would exceed 12 um.

The tile is then 42.282 + 5.184 + 33.25 = 80.716 um wide and 93.888 um tall.

The die
-------

.. list-table:: West to east
   :header-rows: 1

   * - Region
     - Width (um)
   * - die edge to the core
     - 1.08
   * - west channel (ring, clock spine, resets, scan)
     - 11.88
   * - west column (lane, channel, banks)
     - 80.716
   * - middle channel
     - 11.732
   * - east column (lane, channel, banks)
     - 80.716
   * - east channel and die edge
     - 2.228
   * - total
     - 188.352

The side channels are as wide as the 12 um limit allows on the 0.432 um grid,
because they carry the egress that the lanes' own M7 cannot (see "Wires over
the lanes") besides the ring, clocks and scan. With a west channel of 8.6 um
the first global route of the top ran short of vertical tracks there. The
east column's banks end 1.148 um inside the core.

.. list-table:: North to south
   :header-rows: 1

   * - Region
     - Height (um)
   * - die edge to the core
     - 1.08
   * - north strip (slices)
     - 39.042
   * - four rows of tiles, 96.48 um apart
     - 383.328
   * - south hub
     - 45.0
   * - core to the die edge
     - 1.08
   * - total
     - 469.53

The lanes of neighbouring rows face each other across a channel, and so do
their bank stacks, which are taller. The row pitch is therefore the lane's
height plus 12 um, down to the 0.048 um grid, which leaves 11.97 um between
the lanes and 2.592 um between the bank stacks. The die height is then rounded
up to whole rows.

The placed top's own report (``make place-top``) measures the gap between
every pair of facing macros. It gives 5.184 um between each
lane and its banks, 11.97 um between the lanes of neighbouring rows, 11.732 um
from the west column's banks to the east column's lanes and 2.592 um between
bank stacks, so the widest channel is 11.97 um. The margins to the core edge
come from ``python3 flow/top/floorplan.py summary``, since the report only
measures between macros.

These distances agree with the budgets of the long paths (see
:doc:`budgets`). The north edge of row 3, where its FIFO write side sits, is
about 297 um below the slices' fences, and the south edge of row 0, with its
egress registers, about 294 um above the hub. Both paths then run up to about
95 um across a column or a hub half.

CI holds each placed top to this floorplan with the project's floorplan
check (``scripts/check_floorplan.py --level top``), as it holds the placed
lane. The check reads the placed DEF, the top's flow settings and the
lane's LEF, and fails on any of these rules:

.. list-table:: Floorplan check of the top, on the placed top of CI
   :header-rows: 1

   * - Rule
     - Target
     - Placed top
   * - ``pins``
     - encoder ports and ``fec_clk`` north, tributaries, ``sf_sync`` and
       the DSP clocks south, ring and scan west
     - 4,263 signal pins, each on its edge
   * - ``keepouts``
     - no cell inside a macro halo or a placement blockage
     - 124 keep-outs, no cell inside
   * - ``macros``
     - 8 lanes placed N, 16 banks with their pins facing their lane, bank A
       over bank B, at most 12 um east of the lane
     - as planned
   * - ``channels``
     - at most 12 um between tiles
     - at most 11.97 um
   * - ``scan``
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each through its
       lane's two chains, every scan flop on a chain, segments within one
       flop of each other
     - 6,650 flops, segments of 415 and 416
   * - ``layers``
     - ``MAX_ROUTING_LAYER`` M7, no pin or wire above it
     - M1 to M7

A chain passes the AND gates with ``scan_mode`` ahead of each lane's scan
inputs and the block's scan outputs, and the check follows it through a gate
only where the gate's other input is ``scan_mode`` or a buffer of it. A
second CI step mirrors ``u_bank3_b`` (FN) in a copy of the placed DEF, which
must fail with ``FAIL macros/banks: u_bank3_b.u_sram is FN, its pins face
east``.

The slice strip
---------------

The eight slices are about 6,000 cells, most of them the flops of two 258-bit
entries a lane, or about 260 um2 a slice. Lane ``i``'s encoder pins lie above
its own column. Those of row 0 sit above the side channel west of the lane,
and those of rows 1 and 2 above the bank column, so that their wires run
down over the banks. Row 3 is split. Half of its pins (130 of 259, the
westmost by the place of the lane pin that each bit reaches) sit right above
their lane pins, so that these bits come straight down over the three lanes
above on M7 and reach the lane without turning (see "Wires over the lanes").
The other half take a 12 um band east of the lane, over the channel between
lane and banks. A band of about 12 um holds 260 pins only with M5 and M7 in
turn, since M5 alone gives 21 tracks per um.

Each slice is fenced right under its own pins. Row 0's slice takes a 12 um
fence at the west end of its column, above the side channel (in the east
column it reaches 3.8 um over lane 1, since the centre fence takes part of
the middle channel). Row 3's fence spans the lane and the band east of it,
and rows 1 and 2 share the rest of the column, 12 um each in the west column
and 13.8 um in the east one. The fences run from 3 um above the tile rows to
the core edge, leaving the lowest 3 um free for the buffers of later steps,
and a 6 um fence at the centre holds the ``fec_clk`` test mux beside its pin.
A 12 um fence holds a slice at 60% when it is 36 um tall, which sets the
strip at 39.06 um. With the slices spread evenly along the strip instead,
the wires of rows 1 to 3 left their slices above the lanes of row 0 and ran
down over them.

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
leaves the rest for the M6 straps and the registers' own wiring. In the
placed top the hub's cells fill 21.6% of its rows (1,799.7 of 8,349.4 um2).

The clock switch, the lane clock's test mux, the ``sf_sync`` capture and the
calendar sit in a 24 x 20 um fence at the south centre, beside the DSP clock
pins. The ring head and the scan ports sit at the south-west, with the ring
and scan pins on the west edge beside the hub and row 3.

Ten rows of the hub are kept free of cells until the tributary hold ECO
after routing (see :doc:`clocking`), which puts its delay cells there. The
ECO puts a chain of one to three cells ahead of the inverter that drives
each short output, and on release 1.1's routed layout it planned 2,729 cells
of 214.1 um2 in all. All but 28 of the 2,056 inverters lie in the lower 27 um
of the hub, so every tenth row of that band is kept free, which gives
433.3 um2 of sites and holds the cells at about half of them. Each cell then
has room within about 1.4 um of its inverter, and the ECO opens the rows
before it places the cells. The rows stop 0.5 um short of the tap columns,
which stand every 24.948 um, and of the lane clock root's fence, because a tap
inside a keep-out would fail the floorplan check.

On release 1.1's routed layout, which kept no rows free, legalization moved
the ECO's cells 0.3 um at the median and 4.8 um at most. The top rebuilt
from the floorplan with the rows kept free (``make final-top``) needed only
1,187 cells, which moved 0.3 um at the median and 1.5 um at most. There the
rows took 0.3 points of utilization at detailed placement (33.8% against
33.5% on release 1.1), global routing left fewer congested tiles than on
release 1.1 (4,431 against 7,352), and the floorplan check found no cell in
any of the 124 keep-outs of the placed top.

Wires over the lanes
--------------------

The top reaches the lower rows over the lanes. Ingress runs down from the
north pins to rows 1 to 3, and egress runs down from rows 0 to 2 to the hub,
so about 780 wires (three lanes of about 260) pass every row in each column.
M7 has a pitch of 0.064 um, so a 42.282 um lane has about 660 M7 tracks,
fewer than the wires that pass it even before the power straps. We let
signals use at most 60% of M7 over a lane, which the global router holds as a
capacity adjustment and which comes to about 190 wires once the straps and
the router's own reserve are taken off. The rest of the through-traffic runs
over the bank column, where the SRAM blocks only M1 to M4 and a 33.25 um
column has about 690 M5 and 520 M7 tracks, and over the side channels.

Each wire is given its way down, because buffering left to itself follows
the shorter of the two bends of a wire, and that put every ingress wire over
the lanes of its column and every repeater in line with the lane pins. The
table lists the ways of the west column. The east column is the same, with
the middle channel in place of the west channel.

.. list-table:: Ways down the west column
   :header-rows: 1

   * - Wires
     - Way
     - First repeater
   * - ingress of lanes 2 and 4
     - over the bank column, straight below the slice
     - in the gap between the bank stacks beside the lane's own row channel
   * - ingress of lane 6
     - half straight down over lanes 0, 2 and 4 on M7, half over the bank
       column
     - in the row channel above the lane, straight below the slice
   * - egress of lane 0
     - the west channel, on M4 to M7
     - in the row channel below the lane, under the west channel, and again
       in each lower row channel and at the top of the hub
   * - egress of lane 2
     - over the lanes below on M7, the 68 eastmost wires in the channel
       between lane and banks
     - none for the wires over the lanes, and for the others in the gap
       between the bank stacks below the lane
   * - egress of lane 4
     - half the west channel, half the bank column
     - in the gap between the bank stacks below the lane

Lane 0's egress needs a repeater in every row channel on its way. With the
first one alone, the repair after placement buffered each wire along its
other bend, east along the channel below lane 0 and straight down over
lanes 2, 4 and 6, and in release 1.1 about 150 of the 258 wires ran over the
lanes on M7. The four repeaters of a wire stand in line under the west
channel, low-threshold cells spread over nine rows of each row channel, and
the router keeps these nets on M4 to M7, because the side channel's M3 made
a 96 um hop between two repeaters take over 100 ps at SS.

Row 3's ingress would otherwise take its 258 bends in the channel above row
3, on the way from the bank column to the lane's pins. Half of it comes down
over the lanes instead. It is only half because lane 4's M7 also carries
lane 2's egress, and at the 60% share about 250 wires pass over a lane.
Lane 2's egress and row 3's ingress that don't fit there turn into the west
channel at row 2 and back along the channel above row 3.

Rows stop 0.5 um above and below every macro, so the 2.592 um gap between two
bank stacks holds five rows, and those rows run on from the rows of the
channel between the lanes across the bank column and the side channels. They
hold the repeaters of the ingress and of the wires that pass the bank
column. Beside the lanes the side channels have no rows, since rows keep
12 um clear of a macro's side.

With these ways the global route of the top, after its clock trees and hold
cells, left no gcell edge short of tracks, and 278 edges over the router's
reserve by 318 tracks in all, each with free tracks (the layout of commit
e0c2cbb, see "Channels between rows as routed").

Lanes route on M1 to M6 and the top on M1 to M7.

Channels between rows as routed
-------------------------------

``make channel-count`` counts the wires in every channel between rows the
way the channel between lane and banks was sized above. A channel is the
box between the lanes of two rows, from the west edge of its column to the
east edge of the column's banks, so it takes in the side channel, the
stretch between the two lanes, the channel between lane and banks and the
gap between two bank stacks. Each layer gives the tracks across the channel that the power
grid and the banks' obstructions leave free. A cut across the channel
counts the wires that cross it against the free tracks there, and the
densest cut of a part is the one where the wires take the largest share.
A net runs along the channel when it has more east-west wire in the box
than north-south. A wire with a repeater in the channel is two nets, so the
class table also counts signals.

The figures come from the layout of commit e0c2cbb, built from its
floorplan with the release 1.1 lane (``make final-top`` on 4 threads), from
its global route after repair and from its final routed layout with the
ECO's buffers. The release 1.1 figures are ``make channel-count`` on the
release layout (layout 26).

.. list-table:: Densest cuts of the channels between rows, as wires on free
   tracks (detailed routes unless the column says global)
   :header-rows: 1

   * - Channel
     - Side channel, horizontal
     - Lanes, horizontal, global
     - Lanes, horizontal
     - Lane to banks, vertical
     - Bank gap, horizontal
     - Gcells over the global router's adjusted capacity
   * - rows 0-1, west
     - 429 / 659
     - 446 / 692
     - 466 / 720
     - 190 / 308
     - 195 / 283
     - 1
   * - rows 1-2, west
     - 323 / 659
     - 471 / 725
     - 466 / 725
     - 192 / 308
     - 202 / 282
     - 0
   * - rows 2-3, west
     - 443 / 657
     - 453 / 690
     - 456 / 690
     - 179 / 308
     - 199 / 282
     - 3
   * - rows 0-1, east
     - 351 / 728
     - 388 / 692
     - 396 / 692
     - 203 / 321
     - 198 / 289
     - 1
   * - rows 1-2, east
     - 405 / 729
     - 431 / 690
     - 432 / 690
     - 141 / 321
     - 193 / 288
     - 0
   * - rows 2-3, east
     - 517 / 729
     - 562 / 690
     - 567 / 690
     - 161 / 321
     - 190 / 288
     - 42

.. list-table:: Channel between rows 2 and 3 of the west column by class
   (detailed routes; wire in um; the cut lies at x = 13.26 um, at the
   north-west corner of lane 6)
   :header-rows: 1

   * - Class
     - Nets along
     - Nets across
     - Signals
     - Wire on M2, M4, M6
     - Wire on M3, M5, M7
     - Wires at the densest horizontal cut
   * - ingress of lane 6
     - 201
     - 321
     - 260
     - 2,981
     - 3,190
     - 80
   * - egress of lane 4
     - 265
     - 251
     - 258
     - 5,819
     - 3,366
     - 138
   * - egress of lane 2
     - 114
     - 393
     - 258
     - 1,732
     - 3,041
     - 77
   * - egress of lane 0
     - 31
     - 485
     - 258
     - 488
     - 2,955
     - 13
   * - ring, lane 4 to lane 5
     - 45
     - 1
     - 22
     - 1,650
     - 120
     - 23
   * - ring, lane 5 to lane 6
     - 70
     - 23
     - 46
     - 2,669
     - 547
     - 45
   * - ring, lane 6 to lane 7
     - 38
     - 26
     - 24
     - 1,671
     - 292
     - 21
   * - ring, head to lane 0
     - 32
     - 60
     - 46
     - 398
     - 513
     - 34
   * - banks of lane 4
     - 45
     - 46
     - 90
     - 205
     - 201
     - 0
   * - clocks
     - 20
     - 14
     - 4
     - 464
     - 209
     - 5
   * - resets, scan, calendar, crossbar and the rest
     - 144
     - 258
     - 213
     - 1,579
     - 1,887
     - 20
   * - total
     - 1,005
     - 1,878
     - 1,479
     - 19,655
     - 16,323
     - 456

.. list-table:: Tracks of that channel by layer (power grid and banks in
   tracks lost over the channel's length; use is the wire in the layer's
   direction over the free track length)
   :header-rows: 1

   * - Layer
     - Direction
     - Tracks
     - Power grid
     - Banks
     - Free
     - Use, global
     - Use, detailed
     - Densest cut by the lanes, detailed
   * - M2
     - horizontal
     - 311
     - 23.9
     - 89.0
     - 198.1
     - 36%
     - 22%
     - 161 / 268
   * - M3
     - vertical
     - 2,572
     - 12.4
     - 733.4
     - 1,826.2
     - 25%
     - 18%
     - 251 / 1,147
   * - M4
     - horizontal
     - 249
     - 2.2
     - 70.2
     - 176.6
     - 39%
     - 47%
     - 180 / 248
   * - M5
     - vertical
     - 1,929
     - 113.1
     - 5.3
     - 1,810.6
     - 29%
     - 31%
     - 289 / 860
   * - M6
     - horizontal
     - 187
     - 12.0
     - 0.5
     - 174.6
     - 42%
     - 49%
     - 118 / 174
   * - M7
     - vertical
     - 1,447
     - 180.0
     - 0.0
     - 1,267.0
     - 30%
     - 37%
     - 242 / 591

Before row 0's egress was kept to the side channels and half of row 3's
ingress was taken over the lanes, the channel between rows 2 and 3 was the
crowded one in both columns.

.. list-table:: Densest cut by the lanes, channel between rows 2 and 3
   :header-rows: 1

   * - Figure
     - Release 1.1 (layout 26)
     - Commit e0c2cbb (layout 32)
     - Release 1.2
   * - west, rows 2-3, global
     - 606 / 725 (84%)
     - 453 / 690 (66%)
     - 470 / 690 (68%)
   * - west, rows 2-3, detailed
     - 614 / 725 (85%)
     - 456 / 690 (66%)
     - 475 / 690 (69%)
   * - east, rows 2-3, global
     - 612 / 690 (89%)
     - 562 / 690 (81%)
     - 581 / 690 (84%)
   * - east, rows 2-3, detailed
     - 615 / 690 (89%)
     - 567 / 690 (82%)
     - 583 / 690 (84%)
   * - gcell edges over the global router's reserve
     - 5,030 by 7,352 tracks
     - 278 by 318 tracks
     - not counted
   * - gcell edges short of free tracks
     - 2
     - 0
     - 1

On the release layout the densest cut of the west channel lay at the
north-east corner of lane 6 (x = 54.76 um), where 240 wires of lane 6's
ingress turned west from the bank column and 103 of lane 0's egress crossed,
since 137 to 150 of its wires came down over lanes 2, 4 and 6 on M7. Now lane
0's egress runs down the west channel on M5 and M7 (258 wires beside lanes
2, 4 and 6 at global route) and 13 of its wires cross the cut. The
horizontal wire over the stretch between the lanes fell from 17,838 um to
10,955 um. The densest cut has moved to the
west end of the channel. There, lane 4's egress turns into the west channel
(138), and 80 of lane 6's and 77 of lane 2's wires come back from it, since
M7 over lane 4 holds about 255 wires and these took the side channel past
lane 4. The west channel stays under 75% of its free tracks, and the east
one stays above it (82%) with lane 1's egress, 203 wires at its densest cut.
On the release 1.2 layout, with the hub's rows kept for the tributary hold
cells and the other changes of that release, the two read 69% and 84%
(``make channel-count`` on the release layout's databases).

Power
-----

A lane has M1 and M2 rails and M5 and M6 straps, and its supply pins are its
16 M6 straps of each rail. The top adds M5 and M6 straps in its own regions
and M7 straps over the whole die, and the block's supply pins are its M7
straps. The banks' supply pins are M4 stripes across each
macro, which the top's M5 straps over the bank columns reach. The M6 pairs
keep at least 3 um from the north and south edges of the lanes, where the
lanes' ingress and egress pins sit on M5. A pair on the north edge of row 1
left the router 31 markers among its vias and the ingress wires there.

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

The routed lane drew 8.20 mW and dropped 0.54% (3.8 mV) at sign-off (run
record "Whole sign-off of the routed lane"). The top's feed points are
listed for the parent in :doc:`integration`. Each of the sixteen banks
is counted at 3 mW, so the banks alone put 48 mW on the top's grid. The top's
drop has not been computed yet.

Spare cells
-----------

From release 1.4 both levels carry spare cells, so that a late fix can be
made in the metal layers alone. They are added on each level's final
routed database by ``spares/spares.tcl`` (``make spares-final``), and the
sign-off judges the layouts with spares. How a fix uses them is in
:doc:`eco`.

Count and mix
~~~~~~~~~~~~~

We keep about 1% of each level's placed cells as spares, with fillers,
decaps, taps and ties not counted. The lane has 13,632 such cells and the
top 39,710, so the lane gets about 136 and the top about 397. The stage
rounds that to whole clusters.

A cluster is what one small fix needs near one place. ECO 1 needed 22 cells
in one cone: ten inverters and twelve AND, OR, AO and OA gates. Drawn in the
spares' functions that is about 25 to 30 gates, so it takes one cluster and
most of its neighbour, and the crossbar's select registers and the ring
head, where it landed, have four clusters between them. Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Function
     - Per cluster
     - Lane's master
     - Top's master
   * - inverter
     - 3
     - ``INVx1``
     - ``INVx1``
   * - buffer
     - 2
     - ``BUFx2``
     - ``BUFx4``
   * - two-input NAND
     - 2
     - ``NAND2x1``
     - ``NAND2x1``
   * - two-input NOR
     - 2
     - ``NOR2x1``
     - ``NOR2x1``
   * - AOI
     - 2
     - ``AOI21x1``
     - ``AOI21x1``
   * - OAI
     - 2
     - ``OAI22x1``
     - ``OAI21x1``
   * - XOR or XNOR
     - 1
     - ``XOR2x2``
     - ``XNOR2x2``
   * - scan flip-flop
     - 1
     - ``SDFHx1``
     - ``SDFHx1``
   * - flip-flop with set and reset
     - 1
     - ``DFFASRHQNx1``
     - ``DFFASRHQNx1``
   * - plain flip-flop, rising and falling edge
     - 1 each
     - none in the lane
     - ``DFFHQNx1``, ``DFFLQNx1``

Each function takes the master that its level uses most, counted without
the threshold flavour, in the flavour that the level uses most, which is
RVT (``_ASAP7_75t_R``) at both levels. ASAP7 has no multiplexer cell, so
none is kept. The lane's cluster is 16 spares and the top's 18, which gives
9 clusters (144 spares) in the lane and 22 (396) at the top. Each cluster
also has its own tie cells, one ``TIELOx1`` for every 16 low inputs and a
``TIEHIx1`` for the set and reset pins, four in every cluster, so the stage
adds 180 cells to the lane and 484 to the top. These are the targets of
the two sign-off configurations.

Places
~~~~~~

Clusters go over the units in proportion to their registers, at least one
for each unit, by largest remainder.

.. list-table:: Clusters of the lane
   :header-rows: 1

   * - Unit
     - Registers
     - Clusters
   * - ingress FIFO (``u_fifo``)
     - 1,845
     - 4
   * - row assembly and write addressing (``u_writer``, write data and
       bank addresses)
     - 365
     - 1
   * - read-address generator (``u_reader``, bank read data)
     - 300
     - 1
   * - rotator (``u_rotator``)
     - 516
     - 1
   * - pilot insertion (``u_inserter``, ``u_pilot_gen``)
     - 451
     - 1
   * - ring node (``u_ring_node``, calendar broadcast)
     - 242
     - 1

At the top each of the eight ingress slices on the north edge takes one
cluster. The other 14 go to the hub on the south edge, with the crossbar's
select registers counted sixteen times and the ring head's three times, so
that a fix of the mapping like ECO 1 finds spares there. That gives the
crossbar's select registers 2 clusters, the crossbar's label registers 7,
the ring head 2, and the calendar, the reset control and the clock switch
one each.

Within a unit the clusters are the centres of a k-means split of its
registers, and each is anchored at the register nearest to its centre, so
that it lands in the unit's own rows. At the top no register between the
lowest and the highest macro edge is used as an anchor, since those lie in
the channels between lane rows, which are for wires. The spares then go to
the nearest runs of filler cells around the anchor. The legalizer placed
every spare within 6.6 um of its anchor in the lane and 5.5 um at the top
(release 1.6).
The tributary hold rows are open to a cluster only where fillers stand in
them.

The spare report (``make spares-report``, ``spares/spare_report.py``)
measures, for every register of a level and every function, the Manhattan
distance to the nearest spare of that function, and lists each cluster's
place and unit.

Distance bound
~~~~~~~~~~~~~~

A fix that takes a spare adds a wire from the cone it changes to the spare
and back, about twice the distance. On the kit's signal wire (32.3 ohm and
0.173 fF a micron) driven by the level's most used buffer at SS, that wire
costs ``R·c·L + r·c·L²/2``, with ``R`` about 3.3 kohm for ``BUFx2`` and 1.8
kohm for ``BUFx4``. We allow a fix a tenth of the 1.6T lane period (89 ps)
for its detour. This gives 51 um in the lane and 65 um at the top. We set
the bounds at 40 um and 60 um, which leaves room for wires that do not run
straight. A path with less slack than 89 ps takes a spare buffer as a
repeater on the way: the levels' worst setup slacks at sign-off are 61.0 ps
in the lane and 17.3 ps at the top (release 1.6; the top's from a lane's
egress label to a crossbar register).

At the top 75 registers stand in the channels between lane rows: 47
lockup latches of the scan chains, 20 of the ring head's flit stages and
counter copies, six of the crossbar's label registers and a reset
synchronizer (release 1.6's layout). No cluster may go there, and the
farthest of them is about 222 um from the north strip or the hub. They get a bound of 230 um, and a fix there takes a spare buffer every
60 um or so.

.. list-table:: Largest distance from a register to the nearest spare of any function
   :header-rows: 1

   * - Level
     - Registers
     - Bound (um)
     - Largest (um)
     - Register
   * - lane
     - 3,735
     - 40
     - 30.3
     - ``u_inserter.eg_label[252]``
   * - top, north strip and hub
     - 6,707
     - 60
     - 44.5
     - ``scan_lockup_14_head``
   * - top, channels
     - 75
     - 230
     - 221.7
     - ``scan_lockup_9_4``

These figures come from the candidate build of release 1.6 (``make
spares-report``).


Connections
~~~~~~~~~~~

Every spare input goes to a tie cell of its own cluster: set and reset pins
high, every other pin (data, scan enable and scan input, and the clock of
every spare flip-flop) low. Outputs are left open. Since their clocks are
tied, the spare flip-flops are no sinks of any clock tree, and they are in
no scan chain. Spares, tie cells and tie nets are named ``spare_cNN_*`` with
the cluster's number, are found with ``get_cells spare_*`` or by the prefix
in the database, and are ``dont_touch``. ``make spares-check``
(``spares/spare_check.py``) checks the ties, the open outputs, the
``dont_touch`` flags and, from the timer, that no spare flip-flop is
clocked. ``make spares-check-bad`` shows it failing on committed bad inputs.
Note that the slices' own ``spare_data`` registers do not match
``spare_*``, since they sit below ``u_slice*``.
