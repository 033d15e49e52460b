Interface
=========

This page lists what is seen at the ports and registers of ``fmap_top`` and
of the lane partition ``fmap_lane``. The behaviour behind them is in
:doc:`specification`.

Ports of the block
------------------

``fmap_top`` is placed once in the parent. Every port starts or ends at a top
register beside its pin, and the edge column gives the side of the die on
which the pin is placed. In the names below, ``i`` is the encoder lane
(0 to 7) and ``k`` the tributary (0 to 3).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``s_axis{i}_tdata``
     - in
     - 256
     - fec_clk
     - north
     - Beat of encoder lane ``i``
   * - ``s_axis{i}_tvalid``
     - in
     - 1
     - fec_clk
     - north
     - The encoder offers a beat
   * - ``s_axis{i}_tlast``
     - in
     - 1
     - fec_clk
     - north
     - Last beat of a row (the fourth beat of a good row)
   * - ``s_axis{i}_tready``
     - out
     - 1
     - fec_clk
     - north
     - Register. The lane's slice can take a beat. Low while the ingress is
       stopped
   * - ``fec_clk``
     - in
     - 1
     - -
     - north
     - Encoder clock
   * - ``rst_fec_n``
     - in
     - 1
     - async
     - north
     - Reset of the ``fec_clk`` domain, active low
   * - ``trib{k}_label``
     - out
     - 512
     - lane
     - south
     - Labels of tributary ``k``, symbol ``j`` in ``label[8j+7:8j]``
   * - ``trib{k}_valid``
     - out
     - 1
     - lane
     - south
     - The word is an inserted word or a data word of a data frame
   * - ``trib{k}_sfm``
     - out
     - 1
     - lane
     - south
     - First word of a superframe
   * - ``sf_sync``
     - in
     - 1
     - lane
     - south
     - Superframe sync from the DSP. A rising edge is a sync event
   * - ``dsp_clk_a``
     - in
     - 1
     - -
     - south
     - Lane clock source in 1.6T mode
   * - ``dsp_clk_b``
     - in
     - 1
     - -
     - south
     - Lane clock source in 800G mode, ``dsp_clk_a`` divided by two
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     - south
     - Reset of the lane-clock domain, active low
   * - ``ring_in_valid``, ``ring_in_flit``
     - in
     - 1, 44
     - ring_clk
     - west
     - Request flit into the ring head
   * - ``ring_in_ready``
     - out
     - 1
     - ring_clk
     - west
     - The ring head can take a flit. Low in reset and for one ring clock
       after
   * - ``ring_out_valid``, ``ring_out_flit``
     - out
     - 1, 44
     - ring_clk
     - west
     - Flit leaving the ring after lane 7's node, answered or with ``ack``
       low
   * - ``ring_out_ready``
     - in
     - 1
     - ring_clk
     - west
     - The host can take a flit
   * - ``ring_clk``
     - in
     - 1
     - -
     - west
     - Ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - west
     - Reset of the ring, active low
   * - ``scan_clk``
     - in
     - 1
     - -
     - west
     - Scan shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - High in test. The test muxes put ``scan_clk`` on every clock root
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - west
     - Shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan_clk
     - west
     - The sixteen scan chains; ``scan_out`` reads 0 while ``scan_mode`` is
       low

"Lane" in the clock column is the lane clock. Those ports are timed against
``dsp_clk_a`` in ``m1600`` and against ``dsp_clk_b`` in ``m800``, because a
port on the divided clock is given that clock at the boundary. The ``async``
resets are asserted asynchronously and released synchronously in each domain.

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
   * - ``rst_dsp_n``, ``rst_ring_n``
     - in
     - 1 each
     - async
     - west
     - Raw resets from the top's pins, synchronized in the lane. The lane's
       fec side has no reset pin: it is cleared by ``in_stop``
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
   * - ``cal_run``, ``cal_slot``, ``cal_frame``, ``cal_data``, ``cal_abort``, ``cal_clear``, ``cal_hold``
     - in
     - 1, 7, 4, 1, 1, 1, 1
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
     - bit 0 ``held``; bit 1 ``clk_sel``, the clock that the switch runs
       (0 while it has both clocks stopped); bit 2 ``pending``, a written
       ``hold`` or ``rate_sel`` not yet in effect, ``held`` not yet equal to
       the effective hold, or the switch still changing clocks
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

Where requests meet
-------------------

The cases below are those in which two requests can reach one register, one
FIFO entry, one bank or the clock switch at the same time. Each outcome
follows from :doc:`specification`. Where the order is free, the testbench
must accept every order.

A ring write and a counter update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to a counter clears it in the lane-clock domain, and an event in the
clearing lane clock leaves it at 1, as the register map says. A read returns
the ring node's copy, which can be up to 32 lane clocks old, so
a read that closely follows the clearing write can still return the count
from before the clear. Two ring requests never meet on one register, because
every node holds one flit at a time and flits leave in the order they
entered.

The clear reaches the lane-clock domain within 16 lane clocks of
the write being acknowledged at the node, as a ``ROT_OFFSET`` write does. A
read that leaves the host 48 lane clocks or more after the write's response
then returns the count since the clear.

The ring head's counters (``SYNC_ERRORS``, ``DATA_FRAMES`` and
``IDLE_FRAMES``) follow the same rules as the lanes' counters. They live in the
lane-clock domain, are read through a copy at most 32 lane clocks old, count an
event in the clearing cycle after the clear, and read 0 while the lane-clock
domain is in reset or hold.

FIFO write and read at full and at empty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat offered with ``in_valid`` while ``in_ready`` is high is always taken.
``in_ready`` is a register loaded from the next-state pointers, so it is low
from the edge at which the last free entry is written, and no beat is ever
taken into a full FIFO. A read from a full FIFO frees its entry for the write
side only after the read pointer has passed its two-stage synchronizer, so
``in_ready`` rises two or more ``fec_clk`` edges after the read and never in
the cycle of the read.

At empty, a beat written at a ``fec_clk`` edge is seen by the read side only
after the write pointer has passed its synchronizer, at least two lane clocks
later. A write and a read in the same cycle at empty therefore never touch
one entry, and the read side sees the FIFO empty in that cycle. The exact
crossing latency is free. The testbench checks the order and completeness of
the beats and the acceptance figure, not the cycle at which a beat crosses.

A bank swap as the writer finishes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the writer completes the sixteenth row of its bank in the lane clock in
which the reader releases the other bank, the completed bank is full and the
released bank free from the same edge. The writer moves at once, but it
writes the released bank no earlier than the second lane clock after the
release, and the beats wait in the FIFO until then. The full bank raises
``bank_ready`` at the next edge. The release comes about eight lane clocks
before the next frame's decision at slot 3, so that bank counts for the next
frame.

If the other bank is still full or being read when the writer completes, the
writer waits, the FIFO fills, and ``TREADY`` falls. The bank being read is
never written.

sf_sync at a scheduled superframe start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sync event on schedule changes nothing and is not counted. Edge 1 samples
``sf_sync`` high and edge 2 sets the calendar to slot 0 (see
:doc:`specification`, "Superframe synchronization"), so an event is on
schedule when edge 1 is the edge that takes the calendar into slot 71 of
frame 15. For example, once a first event has started the calendar, every
event that follows it by a multiple of 1,152 lane clocks is on schedule. An
event one lane clock earlier or later is off schedule. It is counted in
``SYNC_ERRORS`` and restarts the calendar at slot 0 of frame 0, and the block
being read in every lane ends there.

Hold asserted in mid-frame
~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold`` reaches the lane-clock domain through the ``fec_clk`` side, so the
edge at which it takes effect is not fixed, and a frame can end at any word.
Every word sent before that edge is the word that the model predicts. From
that edge the lane-clock domain of both levels is in synchronous reset. The
calendar stops, the block being read is lost in every lane, and the FIFOs,
writers and unread banks are cleared. Every tributary output is low, and the
counters read 0, by the time ``held`` reads 1. After ``hold`` = 0 the lanes
receive their configuration again, and the calendar waits for the next sync
event, which starts superframe 0.

rate_sel written without held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``RATE_CTRL`` stores the written value at once and reads it back. The clock
switch follows ``rate_sel`` only while the effective hold and ``held`` are
both 1 and the switch is idle, so a ``rate_sel`` written while the lanes run,
or while ``hold`` = 1 has not yet been acknowledged, changes nothing yet.
``RATE_STATUS.pending`` then reads 1 and ``clk_sel`` keeps the running clock.
The new value is applied at the next hold, once ``held`` reads 1. For
example, with the lanes held on ``dsp_clk_a``, ``hold`` = 0 followed 4 ns
later by ``rate_sel`` = 1 releases the lanes on ``dsp_clk_a``, and the switch
moves to ``dsp_clk_b`` only after the next ``hold`` = 1 has been
acknowledged.

A flit to a missing node
~~~~~~~~~~~~~~~~~~~~~~~~

Nodes 9 to 15 do not exist. A flit addressed to one of them passes every
node, one ring clock each, and leaves at ``ring_out`` unchanged with ``ack``
low, in order with the other flits. A flit to an address that its node does
not have returns in the same way. No register changes in either case.

ROT_OFFSET written while a block is read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node takes the write at once, and a ring read returns the new value.
The block being read keeps the offset with which its read started. The
lane-clock copy takes the new value within 16 lane clocks of the
acknowledgement at the lane's node, so every block whose read starts after
that uses the new value, and a block whose read starts inside that window can
use either value. The testbench must accept both there. The response leaves
``ring_out`` after the acknowledgement is set at the node, so 16 lane clocks
after the response is a safe bound for the bench. A write made while the
lane-clock domain is in reset or hold lands when the domain leaves it, before
the lane reports ``bank_ready``.

A ring reset during a rate change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_ring_n`` returns every ring register to its reset value, so ``hold`` is
1 and ``rate_sel`` is 0 whatever was written before. The lanes are held, or
stay held, and the switch moves to ``dsp_clk_a`` once ``held`` reads 1 and
any switch in progress has finished. The clock selection itself is not reset,
so a switch never stops half-way. ``ROT_OFFSET`` is back at 0 in every node,
so the lane registers must be written again before ``hold`` = 0, and the
rate change is then started again from its first step.

Flits inside the ring when ``rst_ring_n`` is asserted are dropped
without a response, and ``ring_out_valid`` is low in reset.

A ring reset can meet a release (``hold`` = 0) that is still on
its way to the lanes. The lanes can then leave hold for a few lane clocks
before the reset's ``hold`` = 1 reaches them, while the head still sees the old
``held`` = 1. To avoid a clock change under running lanes, the head's copy of
``held`` resets to 0, and the head treats ``held`` as 1 only once that copy has
been 1 for 16 consecutive ring clocks, after a ring reset as at any other
time.
