Integration notes
=================

``fmap_top`` is delivered as one hard block, with its eight lanes and sixteen
banks merged into its GDS. It takes coded rows from the staircase encoder at
its north edge, drives the four DP-16QAM tributaries at its south edge, and is
set up through the control ring at its west edge. Its outline is about
225 x 545 um (see :doc:`floorplan`), and the LEF gives the exact size and
every pin.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - north
     - ``s_axis{i}_*``, ``fec_clk``, ``rst_fec_n``
     - Lane ``i``'s pins above its column, ``fec_clk`` at the centre
   * - south
     - ``trib{k}_*``, ``sf_sync``, ``dsp_clk_a``, ``dsp_clk_b``,
       ``rst_dsp_n``
     - Symbols 0 to 31 of every tributary on the west half, 32 to 63 on the
       east half, clocks and ``sf_sync`` at the centre
   * - west
     - ``ring_*``, ``ring_clk``, ``rst_ring_n``, ``scan_*``, ``scan_clk``
     - Towards the south-west corner

The ports are listed in :doc:`interface`.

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

The lane clock takes at most 600 ps from its pin to any flop. The
``fec_clk`` and ``ring_clk`` trees have no such cap, but every clock is held
to the same skew limit across the top and the lanes (see :doc:`clocking`).
The measured insertion of every clock, at the port registers and at the
flops, will be taken from the sign-off run at both corners and entered here.
It has not been measured yet. The parent should balance the DSP tributary
blocks' clocks against the measured lane clock insertion, because the port
budgets count from the mean clock arrival at the block's port registers.

The pulse limit at the lane pins leaves about 0.4 ps for the duty-cycle error
of ``dsp_clk_a`` at its pin, so the parent should deliver it as close to 50%
as its PLL allows.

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
low. To start it:

1. Write each lane's ``ROT_OFFSET``.
2. For 800G, wait for ``RATE_STATUS.held``, write ``rate_sel`` = 1 and wait
   for ``RATE_STATUS.clk_sel`` to read 1.
3. Write ``hold`` = 0. ``TREADY`` rises once every lane's ingress is out of
   reset.
4. Send ``sf_sync``. The calendar starts superframe 0 at the first sync
   event. Later events must come a whole number of superframes (1,152
   lane clocks each) after it, or not at all, because any other event
   restarts the calendar.

The rate change
---------------

The rate change runs with the lanes held. Software writes ``hold`` = 1,
waits for ``RATE_STATUS.held``, writes ``rate_sel``, waits for
``RATE_STATUS.clk_sel`` to show the new clock, and writes ``hold`` = 0. The
DSP then sends ``sf_sync`` again. While the lanes are held, ``TREADY`` is low
and the tributaries are low, and data accepted but not yet sent is dropped in
every lane alike. The handshake behind each step is in
:doc:`specification`, "The rate change".

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
``scan_mode`` puts ``scan_clk`` on every clock root and ``scan_en`` selects
shift. Both must be held low in normal operation.

Power
-----

The block's supply pins are its M7 straps, one set for each rail. The parent's
M8 straps must cross them, because the block's IR drop is computed from feed
points where they do, on a 25 um pitch for each rail. The block's 3% per rail
is counted from those points, so the parent's drop down to them comes on top
and is the parent's to budget.

Routing layers
--------------

The block uses M1 to M7 inside its outline. M8 and M9 over it are free for
the parent, apart from the M8 straps that feed it.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final layouts and
places them under ``build/handoff/fmap_top/`` and
``build/handoff/fmap_lane/``. The parent needs only the top's set. The lane's
set is there for flat timing and for checks inside the block.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``NAME.gds``
     - The layout, for the top with the lanes and banks merged in
   * - LEF
     - ``NAME.lef``
     - Outline, pins and obstructions
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_fast.lib``
     - Timing model at each corner
   * - Netlist
     - ``NAME.v``
     - The final Verilog netlist
   * - SPEF
     - ``NAME.spef``
     - Extracted parasitics of the final layout
   * - SDC
     - ``NAME_m1600.sdc``, ``NAME_m800.sdc``, ``NAME_shift.sdc``
     - Constraints of each mode
