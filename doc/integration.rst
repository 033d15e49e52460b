Integration notes
=================

``fmap_top`` is delivered as one hard block, with its eight lanes and sixteen
banks merged into its GDS. It takes coded rows from the staircase encoder at
its north edge, drives the four DP-16QAM tributaries at its south edge, and is
set up through the control ring at its west edge. Its outline is given in
:doc:`floorplan`, and the LEF gives the exact size and every pin.

Pins
----

The pins are placed by the floorplan from the data flow and fixed there, so
later steps keep them. The counts below are those of the routed top (run
record "Routing the top").

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins and layers
     - Placement
   * - north
     - ``s_axis{i}_*``, ``fec_clk``, ``rst_fec_n``
     - 2,074, alternating M5 and M7
     - Lane ``i``'s 259 pins in a band above its own column, those of row 0
       above the lane and those of rows 1 to 3 above its bank column, in row
       order from the lane out. ``fec_clk`` and ``rst_fec_n`` between the
       columns.
   * - south
     - ``trib{k}_*``, ``sf_sync``, ``dsp_clk_a``, ``dsp_clk_b``,
       ``rst_dsp_n``
     - 2,060, labels alternating M5 and M7, the rest on M5
     - Symbols 0 to 31 of every tributary on the west half and 32 to 63 on
       the east half. The clocks, ``rst_dsp_n``, ``sf_sync`` and the
       tributaries' ``valid`` and ``sfm`` in a 6 um band at the centre.
   * - west
     - ``ring_*``, ``ring_clk``, ``rst_ring_n``, ``scan_*``, ``scan_clk``
     - 129, on M4
     - Within 93 um of the south-west corner, beside the hub and the lowest
       row. ``ring_out_*`` lowest, then ``ring_in_*``, ``ring_clk``,
       ``rst_ring_n`` and the scan ports.

The ports are listed in :doc:`interface`.

Power
-----

The block's supply pins are its M7 straps, 18 for ``VDD`` and 18 for
``VSS``, each 0.544 um wide, in pairs on a 10.8 um pitch across the whole
height of the core. The parent's M8 straps must cross them, because the
block's IR drop is computed from feed points where they do.

The feed points are listed in ``flow/top/feed_points.toml``, which
``make feed-points-top`` writes from the floorplan. It assumes the parent's
M8 straps of each rail on a 25 um pitch, those of ``VDD`` from 6.25 um above
the die's south edge and those of ``VSS`` from 18.75 um, which gives 342
points on ``VDD`` and 306 on ``VSS``. If the parent's straps lie elsewhere,
the offsets in ``flow/top/floorplan.py`` are changed and the file written
again. The block's share of the IR drop (see :doc:`floorplan`) is counted
from those points, so the parent's drop down to them comes on top and is the
parent's to budget.

The block uses M1 to M7 inside its outline. M8 and M9 over it are free for
the parent, apart from the M8 straps that feed it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What the parent provides
   * - ``dsp_clk_a``
     - 1.125 GHz
     - From the DSP PLL
   * - ``dsp_clk_b``
     - 562.5 MHz
     - The same PLL divided by two, in fixed phase, with its rising edges on
       rising edges of ``dsp_clk_a``
   * - ``fec_clk``
     - 1.0 GHz
     - The encoder's clock, asynchronous to the others
   * - ``ring_clk``
     - 250 MHz
     - Asynchronous
   * - ``scan_clk``
     - 100 MHz
     - Shift only

The lane clock's insertion from its pin to any flop is capped, and every
clock is held to one skew limit across the top and the lanes (see
:doc:`clocking`). The table gives the latest arrival at any flop of the
routed top and its lanes, on flat timing in 1.6T mode (run record "Routing
the top"). The parent should balance the DSP tributary blocks' clocks
against the lane clock's figure, because the port budgets count from the
mean clock arrival at the block's port registers.

.. list-table:: Clock insertion, pin to the latest flop (ps)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``dsp_clk_a``
     - 537.5
     - 349.8
   * - ``fec_clk``
     - 464.6
     - 276.7
   * - ``ring_clk``
     - 423.9
     - 261.9

The pulse limit at the lane pins leaves almost no room for a duty-cycle
error of ``dsp_clk_a`` at its pin (see :doc:`clocking`), so the parent should
deliver it as close to 50% as its PLL allows.

Port timing
-----------

The share of each cycle that the parent may use outside the block is given
port by port in :doc:`budgets`. The tributary ports are timed against
``dsp_clk_b`` in ``m800``, so the parent's tributary blocks must capture them
on that clock in 800G mode.

Resets and bring-up
-------------------

The three resets are active low, asserted asynchronously and released
synchronously inside the block, and may be released in any order. At power-on
``rst_ring_n`` and ``rst_dsp_n`` must be low together with the clocks
running, because that is the only event that resets the clock selection (to
``dsp_clk_a``). What each reset does alone is given in :doc:`specification`,
"What each reset does alone".

The block comes out of reset held, with ``TREADY`` and every tributary output
low. ``RATE_CTRL`` holds both ``hold`` (bit 0) and ``rate_sel`` (bit 1), so
every write to it gives both. To start it:

1. Write each lane's ``ROT_OFFSET``.
2. For 800G, wait for ``RATE_STATUS.held``, write ``RATE_CTRL`` = 0x3, and
   wait until ``RATE_STATUS`` reads ``clk_sel`` = 1 with ``pending`` = 0.
3. Write ``RATE_CTRL`` = 0x0 for 1.6T or 0x2 for 800G. ``TREADY`` rises once
   every lane's ingress is out of reset.
4. Send ``sf_sync``, low first and then high. The calendar starts superframe
   0 at the first sync event. Later events must come a whole number of
   superframes after it, or not at all, because any other event restarts the
   calendar.

The rate change
---------------

The rate change runs with the lanes held. From 1.6T to 800G, software writes
``RATE_CTRL`` = 0x1, waits for ``RATE_STATUS.held``, writes 0x3, waits until
``RATE_STATUS`` reads ``clk_sel`` = 1 with ``pending`` = 0, and writes 0x2.
Back to 1.6T the writes are 0x3, 0x1 and 0x0, and the wait is for
``clk_sel`` = 0 with ``pending`` = 0. The DSP then sends ``sf_sync`` again.
While the lanes are held, ``TREADY`` and the tributaries are low, and data
accepted but not yet sent is dropped in every lane alike. The handshake
behind each step is in :doc:`specification`, "The rate change".

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
``scan_mode`` puts ``scan_clk`` on every clock root and ``scan_en`` selects
shift. Both must be held low in normal operation. The scan inputs are timed
against the clock at its pin in every mode, with a minimum input delay of 0:
the block itself holds them to its first flops, so the parent may drive
them from its own scan-clock register without delay cells. Each lane scan
input and each ``scan_out`` is gated by ``scan_mode`` inside the top, so the
chains into the lanes and the scan outputs stay at 0 while ``scan_mode`` is
low.

Hand-off views
--------------

``make handoff-lane`` builds the lane's views from its final layout, and
``make handoff-top`` the top's the same way, in ``build/top/views/`` with
the top's GDS in ``build/top/results/asap7/fmap_top/base/6_final.gds``. The
parent needs only the top's set, and the lane's set is there for flat
timing and for checks inside the block. The files below are those of the
lane, relative to ``build/lane/``; the top's have the same names with
``fmap_top``, and ``views/`` also holds copies of the top's three SDCs.
The top's Liberty views are written in 1.6T mode.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``results/asap7/fmap_lane/base/6_final.gds``
     - The layout with the cells' GDS merged in (for the top, the lanes and
       banks too)
   * - LEF
     - ``views/fmap_lane.lef``
     - Outline, pins, supply pins and obstructions
   * - Liberty
     - ``views/fmap_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at each corner, from the extracted layout with
       propagated clocks, so the arcs include the level's own clock tree
       from its clock pins. The views are written without driving cells on
       the ports and with no source latency, which the parent's tree gives.
   * - Netlist
     - ``views/fmap_lane.v``
     - The final Verilog netlist, with the scan chains
   * - SPEF
     - ``views/fmap_lane_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extracted parasitics of the final layout, one file for each corner
       session
   * - SDC
     - ``constraints/fmap_lane_m1600.sdc``, ``_m800.sdc``, ``_shift.sdc``
     - Constraints of each mode

The constraints of both levels count the port delays from the mean clock
arrival at the port registers with a helper of the sign-off command
(``/opt/signoff/sdc.tcl``), so a tool that reads them needs that file too.
