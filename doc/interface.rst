Interface
=========

This page lists what is seen at the ports and registers of ``fmap_top`` and
of the lane partition ``fmap_lane``. The behaviour behind them is in
:doc:`specification`. It holds for release 1.6. Release 1.2 differs in the
lane pair that each tributary carries and in the value of ``ID``, releases
1.3 and 1.4 in the four behaviours that release 1.5 mends, and releases 1.3
to 1.5 in the read order that release 1.6 mends (see :doc:`specification`,
"Revisions").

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

The lane pair on ``trib{k}_label`` in each superframe is given for each
revision in :doc:`specification`, "Tributaries and the crossbar".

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

Every register is 32 bits wide and is reached by a ring flit
``{write, node[3:0], addr[5:0], data[31:0], ack}`` (see :doc:`specification`,
"Control ring"). Node 0 is the ring head in the top, and node ``L + 1`` is
lane ``L``. A node serves a flit at the ring clock edge at which it takes it.
A read returns the register's value at that edge in ``data``. A write returns
its own ``data`` unchanged. Both come back with ``ack`` set. A flit for an
address that is not listed below, or for nodes 9 to 15, comes back unchanged
with ``ack`` low and changes nothing. Bits that are not listed read as 0 and
ignore writes.

With ``ring_out_ready`` high, the response is offered at ``ring_out`` nine ring
clocks after the edge at which the head took the request. A node takes a flit
only when it is empty, so the ring takes at most one flit every two ring
clocks. ``ring_out_ready`` low stalls the ring back to ``ring_in_ready``, and
no flit is lost.

.. list-table::
   :header-rows: 1

   * - Access
     - Read
     - Write
   * - RO
     - The current value
     - Acknowledged, no effect
   * - RW
     - The value last written, whether or not it has taken effect
     - Stores ``data`` and starts the side effect listed
   * - WC
     - The node's ring-clock copy of a lane-clock counter (see "Counters" in
       :doc:`specification`)
     - A write of any value clears the counter

The RW registers are reset by ``rst_ring_n`` only. The counters are reset by
``rst_dsp_n`` and by the hold, and ``rst_ring_n`` clears them through the hold
that it sets. ``rst_fec_n`` alone resets no register.

Ring head (node 0)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Field
   * - 0x00
     - ``ID``
     - 31:0
     - RO
     - see field
     - Block identifier and revision: 0x464D0100 in release 1.2, 0x464D0101
       from ECO 1 on (releases 1.3 to 1.6)
   * - 0x01
     - ``RATE_CTRL``
     - 0
     - RW
     - 1
     - ``hold``. 1 holds the lane-clock domain of both levels in synchronous
       reset and stops the ingress, and 0 releases it. The head changes the
       effective hold only when ``held`` equals it and the switch is idle
   * -
     -
     - 1
     - RW
     - 0
     - ``rate_sel``, the lane clock: 0 for ``dsp_clk_a`` (1.6T), 1 for
       ``dsp_clk_b`` (800G). The switch follows it only while the effective
       hold is 1, ``held`` is 1 and the switch is idle
   * - 0x02
     - ``RATE_STATUS``
     - 0
     - RO
     - 0
     - ``held``. The lane-clock domain of both levels is held or in reset. It
       reads 1 once the flag, after its two-stage synchronizer, has been 1
       for 16 ring clocks in a row, and 0 as soon as the synchronized flag
       falls
   * -
     -
     - 1
     - RO
     - 0
     - ``clk_sel``. 1 while the switch runs ``dsp_clk_b``, 0 while it runs
       ``dsp_clk_a`` or has both clocks stopped
   * -
     -
     - 2
     - RO
     - 1
     - ``pending``. 1 while ``hold`` differs from the effective hold,
       ``rate_sel`` differs from the selected clock, ``held`` differs from the
       effective hold, or the switch has not settled on the selected clock
   * - 0x03
     - ``CAL_STATUS``
     - 0
     - RO
     - 0
     - ``running``. The calendar has been started by ``sf_sync``
   * -
     -
     - 2:1
     - RO
     - 0
     - Crossbar rotation, ``m mod 4``, in both revisions
   * - 0x04
     - ``SYNC_ERRORS``
     - 15:0
     - WC
     - 0
     - Off-schedule sync events, saturating at 0xFFFF
   * - 0x05
     - ``DATA_FRAMES``
     - 31:0
     - WC
     - 0
     - Frames decided as data frames at slot 3, wrapping
   * - 0x06
     - ``IDLE_FRAMES``
     - 31:0
     - WC
     - 0
     - Frames decided as idle at slot 3, wrapping
   * - 0x07
     - ``SCRATCH``
     - 31:0
     - RW
     - 0
     - No effect

``RATE_STATUS`` has no stored state of its own. It shows the handshake of
"The rate change" in :doc:`specification` as the head sees it, through
two-stage synchronizers. After power-on it reads 0x00000004 until ``held`` has
been seen for 16 ring clocks, and 0x00000001 from then on. After
``rst_ring_n`` alone in 800G it reads ``pending`` = 1 until the switch is
back on ``dsp_clk_a``, and ``clk_sel`` = 1 until the switch has stopped
``dsp_clk_b``.

``CAL_STATUS`` and the three counters read 0 while ``held`` reads 1. Otherwise
they return the head's copy, which is at most 32 lane clocks old.

Lane (node L + 1)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Field
   * - 0x00
     - ``LANE_ID``
     - 2:0
     - RO
     - ``lane_id``
     - Lane number, tied at the top
   * - 0x01
     - ``ROT_OFFSET``
     - 7:0
     - RW
     - 0
     - Rotation offset (see :doc:`specification`). A write is sent to the
       lane-clock copy, which every block read takes at its start
   * - 0x02
     - ``LANE_STATUS``
     - 0
     - RO
     - 0
     - ``config_landed``. The lane-clock copy of the configuration has been
       loaded since the lane-clock domain last left reset or hold
   * -
     -
     - 1
     - RO
     - 1
     - ``ingress_stopped``. The lane's ingress is stopped or still clearing
       (``in_busy``)
   * -
     -
     - 3:2
     - RO
     - 0
     - Full banks waiting to be read, 0 to 2. Reads 0 while
       ``config_landed`` is 0
   * - 0x03
     - ``FRAMING_ERRORS``
     - 15:0
     - WC
     - 0
     - Bad row groups, one per group, saturating at 0xFFFF
   * - 0x04
     - ``ROWS``
     - 31:0
     - WC
     - 0
     - Row places completed, good and bad, wrapping
   * - 0x05
     - ``SCRATCH``
     - 31:0
     - RW
     - 0
     - No effect

``config_landed`` and ``ingress_stopped`` pass to the ring clock through
two-stage synchronizers, and the bank count comes with the counter snapshot.
``LANE_STATUS`` reads 0x00000002 while the block is held, 0x00000001 while the
lane runs with no full bank, and 0x00000009 with both banks full and waiting.
``FRAMING_ERRORS`` and ``ROWS`` read 0 while ``config_landed`` reads 0, and
otherwise return the node's copy, which is at most 32 lane clocks old.

Where requests meet
-------------------

The cases below are those in which two requests can reach one register, one
FIFO entry, one bank or the clock switch at the same time. Each outcome
follows from :doc:`specification`. Where the order is free, the testbench
must accept every order.

Two flits for one register
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flits never overtake one another, and a node serves one flit per edge, so
two flits for one register are always served in the order in which the head
took them. A read that follows a write returns the written value, and a read
that is ahead of a write returns the value before it. This holds whether or
not the read's response has left the ring when the write enters. For
``RATE_CTRL`` the read returns the value written, not the effective state,
which only ``RATE_STATUS`` shows. For example, three flits in flight, a read
of lane 5's ``SCRATCH``, a write of 0x77770006 to it and a second read, return
the old value, the written value and 0x77770006.

A ring write and a counter update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to a counter clears it in the lane-clock domain, and an event in the
clearing lane clock is counted after the clear, so the counter then reads 1.
A read returns the node's copy, which can be up to 32 lane clocks old, so a
read that closely follows the clearing write can still return the count from
before the clear.

The clear reaches the lane-clock domain within 16 lane clocks of the write
being acknowledged at the node, as a ``ROT_OFFSET`` write does. A read that
leaves the host 48 lane clocks or more after the write's response then
returns the count since the clear. Two clears of one counter in quick
succession leave it counting from a point after the later write.

A clear written while the lane-clock domain is held or in reset, or before
its node shows the release, has no effect beyond its acknowledgement, and
the counter counts every event from the release. The head shows the release
when ``RATE_STATUS.held`` reads 0, three lane clocks and then two or three
ring clocks after the lanes' hold falls (``held`` falls three lane clocks
after the hold, and the head takes it through a two-stage synchronizer). A
lane's node shows it when ``LANE_STATUS.config_landed`` reads 1, two lane
clocks and then two or three ring clocks after the lanes' hold falls (the
lane's entry register takes the hold a lane clock later, and the
configuration lands at the next edge). The calendar can decide and count its
first frame, and a lane can count its first rows and framing errors, before
then.

The ring head's counters (``SYNC_ERRORS``, ``DATA_FRAMES`` and
``IDLE_FRAMES``) follow the same rules as the lanes' counters. Until a
snapshot taken after the clear arrives, the head's copy of a cleared counter
reads 0.

RATE_CTRL written while a change is under way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``RATE_CTRL`` stores every write at once, and the head compares it with the
effective state at every ring clock. The effective hold changes only when
``held`` equals it and the switch is idle, and the clock selection only when
the effective hold and ``held`` are both 1 and the switch is idle. Where both
are due, the clock changes first. A change that has started is therefore
always completed, and a written value that is overwritten before it could take
effect is never applied. The table gives the outcome for each state in which
a write can arrive.

.. list-table::
   :header-rows: 1

   * - State when the write arrives
     - Write
     - Outcome
     - Test
   * - Running
     - ``hold`` = 1
     - Held at once. ``held`` reads 1 once every lane-clock register is held
     - ``rate_round_trip``
   * - Running
     - ``rate_sel`` changed, ``hold`` = 0
     - Stored, ``pending`` reads 1, nothing changes until the next hold.
       Writing the old value back clears ``pending``
     - ``rate_change``
   * - Running
     - ``hold`` = 1 with a new ``rate_sel``
     - Held, then the switch moves once ``held`` reads 1
     - ``rate_change``
   * - Hold in progress (``held`` still 0)
     - ``hold`` = 0, with or without a new ``rate_sel``
     - The release waits until ``held`` reads 1, so the hold completes first
       (banks dropped, calendar stopped). A new ``rate_sel`` is applied
       before the release, and the lanes start on the new clock with no
       further write
     - ``rate_change``, with a new ``rate_sel``
   * - Held, switch idle
     - ``rate_sel`` changed
     - The switch stops the running clock low and starts the other
     - ``rate_round_trip``
   * - Held, switch changing
     - ``rate_sel`` changed again
     - The change in progress completes, and the switch then changes back
     - ``rate_change``
   * - Held, switch changing
     - ``hold`` = 0
     - The release waits until the switch is idle, and the lanes start on
       the new clock
     - ``rate_change``
   * - Release in progress (``held`` still 1)
     - ``hold`` = 1
     - The release completes and the lanes leave hold for a short time. The
       hold follows once ``held`` reads 0
     - ``rate_change``
   * - Release in progress
     - ``rate_sel`` changed
     - Stored, applied at the next hold
     - ``rate_change``
   * - ``rst_dsp_n`` low
     - any
     - ``held`` reads 1 during the reset, so a ``hold`` = 1 written while
       the lanes were released waits, with ``pending`` set, until the reset
       has ended and ``held`` has fallen. The block ends held
     - ``reset_dsp``

For example, with the lanes held on ``dsp_clk_a``, ``hold`` = 0 followed 8 ns
later by ``rate_sel`` = 1 releases the lanes on ``dsp_clk_a``, and the switch
moves to ``dsp_clk_b`` only after the next ``hold`` = 1 has been acknowledged.
The procedure of "The rate change" in :doc:`specification` waits for each
step, so it never meets these cases. The hold and the release travel through
``fec_clk`` (see :doc:`specification`, "The ingress stop"), so neither
completes while ``fec_clk`` is stopped.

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

A second ``ROT_OFFSET`` write that reaches the node before the first has
landed waits for it, and the node then sends the value last written, which
still lands within 16 lane clocks of its own acknowledgement. The
lane-clock copy ends with that value, and a block whose read starts between
the two transfers uses the first.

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
