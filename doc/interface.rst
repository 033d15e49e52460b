Interface
=========

This page lists what is seen at the ports and registers of ``fmap_top`` and
of the lane partition ``fmap_lane``. The behaviour behind them is in
:doc:`specification`.

Ports of the lane partition
---------------------------

The lane is hardened once and placed eight times. Its ports are fixed here so
that the top and the lane can be built apart.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``lane_clk``
     - in
     - 1
     - -
     - west
     - Lane clock from the top's clock switch and test mux
   * - ``fec_clk``
     - in
     - 1
     - -
     - north
     - Encoder clock (through the top's test mux)
   * - ``ring_clk``
     - in
     - 1
     - -
     - west
     - Ring clock (through the top's test mux)
   * - ``rst_dsp_n``, ``rst_fec_n``, ``rst_ring_n``
     - in
     - 1 each
     - async
     - west
     - Raw resets from the top's pins, synchronized in the lane
   * - ``lane_id``
     - in
     - 3
     - static
     - west
     - Lane number, tied at the top
   * - ``in_valid``, ``in_data``, ``in_last``
     - in
     - 1, 256, 1
     - fec_clk
     - north
     - Beat from the top's slice into the FIFO's write side
   * - ``in_ready``
     - out
     - 1
     - fec_clk
     - north
     - FIFO can take a beat (register, full flag from next-state pointers)
   * - ``in_stop``
     - in
     - 1
     - fec_clk
     - north
     - Ingress stop from the top (reset or hold)
   * - ``in_busy``
     - out
     - 1
     - fec_clk
     - north
     - Register: the lane's ingress is stopped or still clearing
   * - ``bank_a_addr``, ``bank_a_ce``, ``bank_a_we``, ``bank_a_wd``
     - out
     - 6, 1, 1, 256
     - lane_clk
     - east
     - Bank A port, each bit straight from a lane flop
   * - ``bank_a_rd``
     - in
     - 256
     - lane_clk
     - east
     - Bank A read data (``rd_out``), into the bank read register
   * - ``bank_b_*``
     - 
     - 
     - lane_clk
     - east
     - Bank B, as bank A
   * - ``cal_run``, ``cal_slot``, ``cal_frame``, ``cal_data``, ``cal_abort``, ``cal_hold``
     - in
     - 1, 7, 4, 1, 1, 1
     - lane_clk
     - south
     - Calendar broadcast from the top, registered on entry
   * - ``bank_ready``
     - out
     - 1
     - lane_clk
     - south
     - Register: a full bank is waiting to be read
   * - ``eg_label``, ``eg_valid``, ``eg_sfm``
     - out
     - 256, 1, 1
     - lane_clk
     - south
     - Egress register
   * - ``ring_in_valid``, ``ring_in_flit``, ``ring_in_ready``
     - in, in, out
     - 1, 44, 1
     - ring_clk
     - west
     - Ring from the previous node
   * - ``ring_out_valid``, ``ring_out_flit``, ``ring_out_ready``
     - out, out, in
     - 1, 44, 1
     - ring_clk
     - west
     - Ring to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - static
     - west
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan
     - west
     - Four lane chains (``scan_out`` tied low in the RTL)

Register map
------------

Registers are 32 bits, reached by ring flits (see :doc:`specification`,
"Control ring"). Bits that are not listed read as 0 and ignore writes. A write
to a read-only register is acknowledged and has no effect, except that a write
of any value to a counter clears it. A flit for an address that is not listed
returns with ``ack`` low.

Ring head (node 0)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x464D0100
     - Block identifier and version
   * - 0x01
     - ``RATE_CTRL``
     - RW
     - 0x00000001
     - bit 0 ``hold``; bit 1 ``rate_sel`` (0: ``dsp_clk_a``, 1:
       ``dsp_clk_b``). Reads return the values written.
   * - 0x02
     - ``RATE_STATUS``
     - RO
     - 
     - bit 0 ``held``; bit 1 ``clk_sel``, the clock that the switch runs;
       bit 2 ``pending``, a written ``hold`` or ``rate_sel`` not yet in effect
   * - 0x03
     - ``CAL_STATUS``
     - RO
     - 0
     - bit 0 ``running``; bits 2:1 crossbar rotation ``m mod 4``
   * - 0x04
     - ``SYNC_ERRORS``
     - counter
     - 0
     - bits 15:0, off-schedule sync events, saturating
   * - 0x05
     - ``DATA_FRAMES``
     - counter
     - 0
     - data frames started, wrapping
   * - 0x06
     - ``IDLE_FRAMES``
     - counter
     - 0
     - idle frames started, wrapping
   * - 0x07
     - ``SCRATCH``
     - RW
     - 0
     - no effect

Lane (node L + 1)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``LANE_ID``
     - RO
     - lane_id
     - bits 2:0
   * - 0x01
     - ``ROT_OFFSET``
     - RW
     - 0
     - bits 7:0, rotation offset (see :doc:`specification`)
   * - 0x02
     - ``LANE_STATUS``
     - RO
     - 
     - bit 0 ``config_landed``; bit 1 ``ingress_stopped``; bits 3:2 number
       of full banks waiting
   * - 0x03
     - ``FRAMING_ERRORS``
     - counter
     - 0
     - bits 15:0, bad row groups, saturating
   * - 0x04
     - ``ROWS``
     - counter
     - 0
     - rows completed, good and bad, wrapping
   * - 0x05
     - ``SCRATCH``
     - RW
     - 0
     - no effect

The counters live in the lane-clock domain. The ring node keeps a copy in
``ring_clk``, refreshed by a handshake, and a read returns that copy, which is
at most 32 lane clocks old. A write clears the counter in the lane-clock
domain; an event in the same lane clock as the clear is counted after it, so
the counter then reads 1. While the lane-clock domain is in reset or hold, the
counters read 0.
