Lane through global placement
=============================

The lane was taken from synthesis through the floorplan, the scan swap, a
first placement with the chains stitched by location, and timing-driven
global placement, at full size and at the requirements' clocks (lane_clk
888.89 ps, fec_clk 1,000 ps, ring_clk 4,000 ps). This run set the lane's
outline at 2:1, and with it the bank pins and the channel to the banks that
the top places eight times.

Run
---

- Date 2026-12-20, on commit e953f83 with the new outline and bank pins
  (``flow/tile.py``, ``flow/lane/floorplan.mk``, ``flow/lane/pins.tcl``) not
  yet committed. DEPTH 6.
- ``make synth-lane place-lane views-lane``, with synthesis forced to run
  again, and ``constraints/fmap_lane_m1600.sdc`` (27 ps setup uncertainty, 5%
  early and late derates on cells and nets). Both corners were loaded in the
  flow and the slow corner (SS, 0.63 V, 100 C) is reported. Four threads,
  44 s in all.

Cause
-----

The lane synthesizes to 9,884 cells and 1,688.8 um2, about half of the
21,000 cells that the requirements estimate. The previous run kept 54%
utilization but stretched the lane to 36.45 x 93.42 um (aspect 2.56), so that
every bank pin sat at the height of its SRAM pin. The requirements fix the
lane's start at 54% utilization and 2:1 aspect, and they win over that
alignment, so a 2:1 lane is now shorter than the 93.6 um bank stack.

Fix
---

``flow/tile.py`` now takes the cell area from the synthesized netlist, so
the outline follows whichever DEPTH is set. Of the row counts near a 2:1 core
it takes the one whose outline comes nearest 2:1, with the width that gives
54%. At DEPTH 6 that is 41.148 x 82.35 um. The banks stay stacked east of the
lane in R0, B south and A north, centred on the lane to the 2.16 um bank grid,
so bank B reaches 6.48 um below the lane and bank A 4.77 um above it.

The bank pins keep the SRAM pins' order on the lane's east edge. Each SRAM
pin's offset from the centre of the stack is scaled by 0.869 onto the lane's
height, and the pins then take the nearest M4 tracks that keep their order,
one pin a track and 0.54 um clear of the corners. A group of 256 data pins
fills 256 tracks in the lane as it does in the SRAM, so each such group moves
as a block. The top jogs every bank net across the channel, by 6.96 um at most
(bank B's read data). The densest horizontal cut through the channel crosses
146 jogs, at the south end, which sets the channel at 7.344 um (see the
floorplan document, "The tile").

``flow/tile.py`` stops the flow when a lane pin is off the M4 tracks or
outside the east edge, when the lane pins leave the SRAM pins' order, or when
the channel that the fan-in needs is wider than 12 um. Two altered copies of
the SRAM's LEF under ``build/lane/tile_check/`` show it:

.. code-block:: text

   tile.py: SRAM pin of bank_b_rd[0] at y -6.41 is off the M4 tracks
   tile.py: the fan-in needs 264 vertical tracks, a channel of 12.096 um, over 12.0

The first copy has one pin moved 10 nm, and the second has a macro 24 um
taller with its pins spread over it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank stack outline (before)
     - 2:1 outline (after)
   * - lane outline (um)
     - 36.45 x 93.42
     - 41.148 x 82.35
   * - aspect of the outline
     - 2.56
     - 2.001
   * - aspect of the core
     - 2.66
     - 2.057
   * - utilization at the floorplan (1,672 um2)
     - 53.4%
     - 53.5%
   * - after the scan swap (1,922 um2)
     - 61.4%
     - 61.5%
   * - after global placement (2,117 and 2,113 um2)
     - 67.7%
     - 67.6%
   * - lane to bank channel (um)
     - 4.32
     - 7.344
   * - longest bank jog (um)
     - 0
     - 6.96
   * - worst setup slack (ps)
     - 47.0
     - 28.8
   * - total negative slack (ps)
     - 0.0
     - 0.0
   * - worst hold slack (ps)
     - 27.3
     - 27.3

Placed timing at the slow corner, from ``build/lane/placed/timing.txt``:

.. code-block:: text

   worst slack max 28.8
   tns max 0.0
   worst slack min 27.3
   Design area 2113 um^2 68% utilization.

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ps), before
     - After
     - Worst path after
   * - lane_clk
     - 47.0
     - 55.4
     - ``u_reader.word_amount[7]`` to ``u_rotator.stage_data[52]``
   * - fec_clk
     - 111.1
     - 87.9
     - ``in_valid`` to ``u_fifo.in_ready``
   * - ring_clk
     - 339.3
     - 342.2
     - a lockup latch through a scan input
   * - lane_id limits
     - 47.8
     - 28.8
     - ``lane_id[2]`` to ``u_inserter.inserted_bits[95]``

The wider lane moves the inserter further from the west ``lane_id`` pins,
which is why the 400 ps limit on ``lane_id`` is now the worst path. The bank
ports keep at least 409 ps inside the lane (to the write data), and a jog of
at most 7 um adds only a few picoseconds of wire to the bank read at the
top. The four
chains still hold 857 flops each, with two lockup latches. The netlist of the
placed database was proved equal to the RTL with ``scan_en`` held at 0, and
the project's floorplan check passes on the placed DEF with the core aspect
at 2.057. The early sign-off run on that DEF gives SIGNOFF PARTIAL with all
five of its checks passed.

At DEPTH 7 (1,784.7 um2) the same rules give 42.282 x 84.51 um, bank B
4.32 um below the lane, 101 jogs at the densest cut and a channel of
5.184 um.

Open
----

- The fan-in is an estimate from the channel density. No tile has been
  routed yet, and the top's floorplan must now route the jogs instead of
  requiring every bank pin to face its lane pin.
- The core is 2.057:1 because its margins are equal on all four sides. The
  floorplan check allows 3%, which a lane at DEPTH 5 (2.061) would miss.
- Functional timing still sees the scan inputs. A ring_clk path starts at a
  lockup latch and ends at a ring flop's scan input, because the scan flops'
  Liberty keeps setup checks on that input with ``SE`` low. Its slack is
  large, but the functional modes should not time it.
- Six input ports have no input delay (the raw resets and ``lane_id``), being
  bounded by ``set_max_delay`` alone.
- The views in ``build/lane/views`` come from the placed database with ideal
  clocks, so their arcs are estimates until the lane has a clock tree.
- Hold was not repaired and the fast corner was not reported. Nothing was
  routed.
