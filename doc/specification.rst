Frame mapper and interleaver: specification
=============================================

The mitiaro-fmap block maps staircase-coded rows onto four DP-16QAM
tributaries of a 1.6T coherent DSP. It is built in ASAP7 for a lane clock of
1.125 GHz. Eight identical lane partitions (``fmap_lane``) each take one
AXI4-Stream lane from the encoder, write a 64 x 256 interleaver bank, read the
other bank of their ping-pong pair in diagonal order, rotate each word, insert
pilots and training words, and hand 256 bits per lane clock to the top. The
top (``fmap_top``) holds the sixteen banks, the ingress register slices, the
tributary crossbar, the superframe calendar, the clock switch and test muxes,
and the head of the control ring.

This document is the reference for the RTL, the reference model
(``model/fmap_model.py``) and the testbench. The ports and registers are listed
in :doc:`interface`, and the review findings that shaped the design are in
:doc:`design_review`. The floorplan and the clock structure are derived in
:doc:`floorplan` and :doc:`clocking`. The lane's port budgets are derived from
the block's in :doc:`budgets`, and :doc:`integration` gives what the parent
must provide.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and use
   * - ``dsp_clk_a``
     - 0.88889 ns
     - DSP PLL, south pin. Lane clock in 1.6T mode.
   * - ``dsp_clk_b``
     - 1.77778 ns
     - Same PLL divided by two, south pin, fixed phase to ``dsp_clk_a``.
       Lane clock in 800G mode.
   * - ``fec_clk``
     - 1.0 ns
     - Encoder clock, north pin, asynchronous to the others.
   * - ``ring_clk``
     - 4.0 ns
     - Control ring, west pin, asynchronous.
   * - ``scan_clk``
     - 10 ns
     - Scan shift only, west pin.

The lane clock is whichever of ``dsp_clk_a`` and ``dsp_clk_b`` the clock
switch selects. A lane partition has the clock pins ``lane_clk``, ``fec_clk``
and ``ring_clk``. It has no scan clock pin: in scan mode the top's test muxes
put ``scan_clk`` on all three roots.

The modes are ``m1600`` (lane clock from ``dsp_clk_a``), ``m800`` (from
``dsp_clk_b``) and ``shift`` (scan shift at 10 ns on every root). The same mode
names are used at both levels.

Data flow
---------

Ingress
~~~~~~~

Each encoder lane ``s_axis{i}`` (i = 0..7) carries one 256-bit beat per
``fec_clk`` cycle at most. A coded row is four beats, with ``TLAST`` on the
fourth. A beat is transferred on a rising ``fec_clk`` edge at which both
``TVALID`` and ``TREADY`` are high (AXI4-Stream handshake, as in the
*AXI SmartConnect IP* product overview, section "Interface signals",
AXI4-Stream channel). The encoder may hold ``TVALID`` low for any number of
cycles. ``TREADY`` is driven by a register and may fall in any cycle.

In the top, a fully registered two-entry slice (``fmap_axis_slice``) beside
the lane's pins takes the beat. It feeds the lane's ingress FIFO
(``fmap_ingress_fifo``), which crosses from ``fec_clk`` to the lane clock. The
FIFO holds ``DEPTH`` entries of 257 bits (``TDATA`` and ``TLAST``). Its
pointers count modulo ``2 x DEPTH`` and are passed between the domains in a
code that changes exactly one bit per step, the wrap included: pointer value
``n`` is sent as the reflected Gray code of ``n + (8 - DEPTH)`` in four bits,
which takes the middle ``2 x DEPTH`` codes of the 16-entry Gray sequence. Each
code crosses through a two-stage synchronizer. This follows the asynchronous
FIFO practice of the same overview, section "Clock-domain conversion module".

``DEPTH`` is a parameter of ``fmap_lane`` with a default of 7, the value
chosen in the run record "Lane sizing by FIFO depth". The top overrides no
lane parameter.

Rows and the interleaver bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank holds one interleaver block of one lane: 16 rows of four beats, at
address ``4 x row + beat``. The row writer (``fmap_row_writer``) pops beats
from the FIFO, at most one per lane clock, and writes them in arrival order.

Beats are grouped by ``TLAST``. A group of exactly four beats with ``TLAST`` on
the fourth is a good row. Any other group is bad. A bad group of ``n`` beats
still takes ``ceil(n / 4)`` row places, and every one of those rows reads as
the filler word (all zeros). The writer knows that a group is bad either at an
early ``TLAST`` (on beat 1, 2 or 3 of a row) or at a fourth beat without
``TLAST``. In the second case every later beat up to and including the next
``TLAST`` belongs to the same bad group and fills further rows, four beats a
row. The lane's ``FRAMING_ERRORS`` counter counts bad groups, one per group.
Because a bad group keeps its row places, one damaged row never shifts a lane
against the other seven.

Example: the rows 0 to 15 of a block arrive, and row 5 has ``TLAST`` on its
third beat. Row 5 of that block reads as zeros, the next beat starts row 6, and
the block completes with the sixteenth row as usual.

Each lane has two banks, A and B, and the writer and reader alternate between
them. A bank is in one of four states: free, filling, full or reading. The
writer fills its bank; when the sixteenth row completes, the bank is full, and
the writer moves to the other bank at once if that bank is free, otherwise it
waits (and the FIFO backs up). The reader (``fmap_diag_reader``) takes the
oldest full bank at the start of a data frame and releases it, as free, on the
lane clock after it issues the frame's last read address. The writer may write
a released bank from the second lane clock after the release. A bank is never
written while it is being read. The lane reports ``bank_ready`` while it holds
a full bank that is not being read, once its configuration has landed and
while no bank clear (``cal_clear``) is up.

Reading, rotation and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data word ``t`` (0 to 63) of a block is read from address

``addr(t) = 4 x ((floor(t / 4) + (t mod 4)) mod 16) + (t mod 4)``

so word ``t`` is beat ``t mod 4`` of row ``(floor(t / 4) + t mod 4) mod 16``.
It is then rotated left by

``a(t) = (4 x t + 32 x L + ROT_OFFSET) mod 256``

bits, where ``L`` is the lane number (``lane_id``) and ``ROT_OFFSET`` is the
lane's ring register. Bit ``i`` of the rotated word is bit ``(i - a(t)) mod
256`` of the word read. Every one of the 256 amounts can be reached through
``ROT_OFFSET``. The rotator (``fmap_rotator``) takes two lane clocks, four
stages of 2:1 selection each. The rotated word is sent as it is: symbol ``j``
of the lane's half of the tributary word (j = 0..31) is bits ``8j+7`` to
``8j``.

The lane uses the ``ROT_OFFSET`` that its lane-clock copy holds when the read
of a block starts, for the whole block. A ring write reaches that copy within
16 lane clocks of the write being acknowledged at the lane's ring node.

Frame and superframe
~~~~~~~~~~~~~~~~~~~~

A frame is 72 lane clocks, slots 0 to 71. Slots 0 to 7 carry inserted words
and slots 8 to 71 carry data words 0 to 63 of one block from every lane. Slot
0 is always a pilot. Slots 1 to 7 are pilots, except in frame 0 of a
superframe, where they are training words. A superframe is 16 frames (1,152
lane clocks). In 1.6T mode a lane carries 64 x 1.125 / 72 = 1.0 G words a
second, exactly the ``fec_clk`` rate, so a bank fills in one frame at full
load. In 800G mode the lane clock is halved and the encoder is throttled by
``TREADY``.

The superframe calendar (``fmap_calendar``) in the top counts slots and
frames. A frame is a data frame if all eight lanes report ``bank_ready`` to the
calendar at its slot 3, as sampled by the top's register of the eight flags.
Otherwise it is an idle frame: its 64 data slots go out with ``valid`` low and
zero labels, and its inserted words go out as usual. Every lane reads a block
in a data frame, so the lanes never drift apart.

Pilots and training
~~~~~~~~~~~~~~~~~~~

Pilots are QPSK corner labels. Each lane has two generators of the sequence
PRBS-31, ``b[n] = b[n-31] xor b[n-28]``, one for pilots and one for training.
At the start of every superframe both are reloaded, with ``b[0..30]`` equal to
the seed bits (``b[k]`` is seed bit ``k``):

.. list-table::
   :header-rows: 1

   * - Generator
     - Seed (31 bits)
   * - pilot
     - ``31'h2A3B4C5D xor L``
   * - training
     - ``31'h1F2E3D4C xor L``

Each inserted word takes the next 128 bits of its generator: the ``w``-th
pilot word of the superframe (w = 0, 1, ...) takes ``b[128w .. 128w+127]`` of
the pilot sequence, and the training words likewise from the training
sequence. Symbol ``j`` of the word (j = 0..31) takes the four bits
``c0..c3 = b[128w + 4j + 0..3]`` and is the label
``{c0, 1, c1, 1, c2, 1, c3, 1}`` (bit 7 first): the sign bits of the X and Y
in-phase and quadrature parts come from the sequence and the magnitude bits
are 1, which are the 16QAM corner points. A superframe has 121 pilot words and
7 training words in each lane.

Tributaries and the crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes ``2p`` and ``2p+1`` form pair ``p`` (p = 0..3). Lane ``2p`` gives
symbols 0 to 31 (``label[255:0]``) and lane ``2p+1`` symbols 32 to 63
(``label[511:256]``) of the pair's word. Symbol ``j`` of a tributary word is
``label[8j+7:8j]``.

Superframes are numbered ``m = 0, 1, ...`` from the first ``sf_sync`` after
the lane-clock domain leaves reset or hold. During superframe ``m``,
tributary ``k`` carries a pair that depends on the revision, which the ring
head's ``ID`` register gives (see "Revisions"):

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Pair on tributary ``k`` in superframe ``m``
   * - Release 1.2
     - 0x464D0100
     - ``(k + m) mod 4``
   * - ECO 1
     - 0x464D0101
     - ``(k - m) mod 4``, that is ``(k + 4 - (m mod 4)) mod 4``

The pairs on tributaries 0 to 3 in ECO 1 are therefore:

.. list-table::
   :header-rows: 1

   * - ``m mod 4``
     - Tributary 0
     - Tributary 1
     - Tributary 2
     - Tributary 3
   * - 0
     - 0
     - 1
     - 2
     - 3
   * - 1
     - 3
     - 0
     - 1
     - 2
   * - 2
     - 2
     - 3
     - 0
     - 1
   * - 3
     - 1
     - 2
     - 3
     - 0

The two revisions agree when ``m mod 4`` is 0 or 2. For odd ``m`` each
tributary of ECO 1 carries pair ``(p + 2) mod 4`` where release 1.2 carries
pair ``p``. In both, the crossbar (``fmap_xbar``) changes its selection only
between the last word of one superframe and the first word of the next.
``trib{k}_sfm`` is high with the first word of every
superframe (slot 0 of frame 0), and ``trib{k}_valid`` is high with every
inserted word and with every data word of a data frame.

Superframe synchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~

``sf_sync`` is a lane-clock input. A sync event is a rising edge, a cycle in
which ``sf_sync`` is sampled high after a cycle in which it was sampled low. A
level that is already high when the calendar leaves reset or hold is not an
event, because ``sf_sync`` must first be sampled low. With ``hold`` at 0,
``sf_sync`` is sampled from the sixth lane clock edge after ``rst_dsp_n``
rises (one edge later if the release misses the reset synchronizer's first
edge): the synchronizer releases the lane-clock reset at the second edge,
and the lanes' hold falls at the fifth. A rising edge sampled high at the
seventh lane clock edge or later therefore starts the calendar, and one
sampled earlier does not. After a hold, ``sf_sync`` is sampled before
``RATE_STATUS.held`` reads 0.

- After reset or hold the calendar is stopped and every tributary output is
  low. The first sync event starts it at slot 0 of frame 0, superframe 0.
- A sync event at which the calendar would start a superframe anyway (it is
  at slot 71 of frame 15) is on schedule and changes nothing.
- Any other sync event while the calendar runs is off schedule. It is counted
  in ``SYNC_ERRORS`` and restarts the calendar at slot 0 of frame 0 of a new
  superframe (``m`` counts on). The block being read in every lane ends there:
  its words not yet read from the bank are dropped, and its bank is released
  at once if it is still held. Banks that are full but not yet read keep
  their blocks, which are sent in later data frames.

The latency from ``sf_sync`` to the tributary pins is six lane clocks: edge 1
captures ``sf_sync`` beside its pin, edge 2 sets the calendar to slot 0, edge
3 registers the broadcast in every lane, edge 4 is the lane's insertion
select, edge 5 its egress register, and edge 6 the top's output register after
the crossbar. Counting the edge that first samples ``sf_sync`` high as edge 1, the first
word of the new superframe is on the pins from edge 6, two inside the limit of
eight. Until edge 6 the pins carry the words already in the pipeline, under
the old schedule and with data words valid; only words not yet read from the
bank are dropped.

Lane pipeline
~~~~~~~~~~~~~

Counting the edge at which a lane's egress register takes the word for slot
``s`` as ``X``, the lane pipeline is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - X - 5
     - bank address, ``ce`` and ``we`` (lane flops driving the bank pins)
   * - X - 4
     - the bank's own input latch (218 ps access, typical view)
   * - X - 3
     - bank read register, after the ping-pong select
   * - X - 2
     - rotator stage 1; also the calendar broadcast register for slot ``s``
   * - X - 1
     - rotator stage 2; insertion select and the inserted word
   * - X
     - egress register
   * - X + 1
     - the top's tributary output register, after the crossbar

A bank read takes one lane clock each way, with no top register between the
lane and the bank.

Resets, hold and the rate change
--------------------------------

Each raw reset (``rst_fec_n``, ``rst_dsp_n``, ``rst_ring_n``, active low,
asserted asynchronously) is synchronized in its own domain at each level, with
asynchronous assertion and synchronous release. Every flop other than the
synchronizers has a synchronous reset, so every flop but the synchronizers can
be a scan flop.

The ingress path is the exception. Nothing behind ``TREADY`` may reset while
``TREADY`` can still be high, and a synchronizer that asserts at once would
reset the slice or the FIFO two or three ``fec_clk`` edges before the stop
closes ``TREADY``. So the slices, both sides of each FIFO and the writer with
its banks are reset only through the ingress stop below, and the lane has no
``rst_fec_n`` pin. The lane's own reset of ``rst_dsp_n`` resets the reader,
rotator and inserter at once, and frees the bank being read.

The ingress stop
~~~~~~~~~~~~~~~~

The ingress path of a lane is its slice, its FIFO (both sides), its row writer
and every bank that is not being read. It is stopped and cleared whenever
``rst_fec_n`` or ``rst_dsp_n`` is low or the ring's effective ``hold`` is 1:

1. Each condition is passed to ``fec_clk`` through a two-stage synchronizer
   without reset, so it acts only at a ``fec_clk`` edge. The synchronized
   conditions set the ingress stop register, and ``TREADY`` of every lane is
   low from that edge on. No transfer is accepted from then on, and
   ``TREADY`` never changes except at a ``fec_clk`` edge. The stop register
   stays set until the lane clock has seen it (step 3), so a short reset
   pulse still completes the sequence.
2. From the next edge the slice and the FIFO's write side are cleared. Each
   lane passes the stop to its lane clock through a two-stage synchronizer,
   clears the FIFO's read side and the writer with its partly filled bank,
   and acknowledges back to ``fec_clk`` (``in_busy``).
3. The top also passes the stop to the lane clock once and broadcasts it to
   every lane with the calendar (``cal_clear``). At that one edge every lane
   drops its full, unread banks, and no lane takes a bank for reading while
   the clear is up, so the lanes drop the same blocks. A frame whose data
   decision met the clear goes out idle in every lane. A frame decided
   before the clear sends the oldest full bank in every lane, as any other
   data frame does, also when a lane's own clear of step 2 has come before
   the take: that clear keeps the full banks and their order. The clear is
   also up while the top's lane-clock domain is in reset, and a hold does
   not stop it, so a stop from the fec side alone reaches the lanes while
   the calendar runs on.
4. ``TREADY`` rises again only after every condition has gone, the stop
   register has fallen, the lane-clock clear has fallen, and every lane has
   acknowledged that both sides of its FIFO are out of reset.

``rst_dsp_n`` and ``hold`` therefore reach the fec side no later than the lane
side. A beat that was accepted before the stop and not yet in a bank whose data
frame has started is dropped, in every lane alike, so the lanes stay aligned.
Beats that follow a stop up to the ``TLAST`` of a row that the stop cut form
a bad group and take a row place. A lane whose encoder completes such a row
after the stop, as an encoder that was only held by ``TREADY`` does, is
therefore one row place behind the other lanes from then on, and the block
cannot tell such a remainder from a new bad group. Every lane must start
again at a row boundary after a stop (see :doc:`integration`, "What the
parent must not do").

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_fec_n`` alone
     - Ingress stop and clear in every lane. The lane-clock domain runs on:
       the calendar keeps its schedule, a block already being read is sent,
       and later frames are idle until all eight lanes have a full bank again.
       Ring registers and counters keep their values.
   * - ``rst_dsp_n`` alone
     - The lane-clock domain of both levels is reset. The calendar stops and
       waits for ``sf_sync``, the tributary outputs go low, ``m`` starts again
       at 0, and every lane-clock counter clears. The ingress stops and clears
       as above. Ring registers keep their values, and the lanes'
       configuration is sent again from the ring nodes. The selected clock
       does not change, and the head sees ``held`` while the reset lasts.
   * - ``rst_ring_n`` alone
     - The ring head and nodes are reset. Every ring register returns to its
       reset value, so ``hold`` becomes 1 and the block is held as below.
       ``rate_sel`` becomes 0, and the clock switch moves to ``dsp_clk_a``
       once the head sees ``held`` (see "Control ring"). ``ring_in_ready``
       and ``ring_out_valid`` are low in reset, and ``ring_in_ready`` stays
       low for one ring clock after. Flits inside the ring are dropped
       without a response.
   * - ``hold`` = 1
     - The lane-clock domain of both levels is held in synchronous reset, as
       for ``rst_dsp_n``, and the ingress stops and clears. ``held`` rises
       once every lane-clock register of the block is held.

The clock selection itself is reset only when ``rst_ring_n`` and
``rst_dsp_n`` are both low (power-on), to ``dsp_clk_a``.

Configuration held in lane-clock registers (``ROT_OFFSET``) is sent again from
the ring node's copy whenever the lane-clock domain leaves reset or hold. The
lane reports no ``bank_ready`` until that transfer has landed.

The rate change
~~~~~~~~~~~~~~~

The ring head's ``RATE_CTRL`` register holds ``hold`` and ``rate_sel`` as
written. Their effect is a full handshake with the lane-clock domain:

- The effective hold, sent to the block, changes only when ``held`` equals it
  (the previous change has been acknowledged) and the switch is idle.
- The effective clock selection follows ``rate_sel`` only while the effective
  hold is 1, ``held`` is 1 and the switch is idle.
- Where both are due in one ring clock, the clock changes first.

The procedure is to write ``hold = 1``, wait for ``RATE_STATUS.held``, write
``rate_sel``, wait until ``RATE_STATUS`` shows the new clock in ``clk_sel``
with ``pending`` at 0, and write ``hold = 0``. ``clk_sel`` reads 0 while the
switch has both clocks stopped, so only ``pending`` shows that a change back
to ``dsp_clk_a`` has finished. The calendar then waits for the next
``sf_sync``.

A write out of order waits, and ``rate_sel`` written after ``hold = 0`` is
applied at the next hold. The outcome of each write that meets a change under
way is listed in :doc:`interface`. The hold and the release reach the lane
clock through the ``fec_clk`` side (see "The ingress stop"), so ``fec_clk``
must run during a rate change.

The clock switch (``fmap_clk_switch``) is glitch-free. It stops the running
clock low and then starts the other one, with each enable synchronized on its
own source clock. No pulse at any lane's ``lane_clk`` pin is narrower than 444 ps,
high or low.

Control ring
------------

The ring carries 44-bit flits ``{write, node[3:0], addr[5:0], data[31:0],
ack}`` (``write`` in bit 43, ``ack`` in bit 0) with a valid and ready handshake
at each hop. Requests enter at ``ring_in_*`` and leave, as responses, at
``ring_out_*``. Node 0 is the ring head in the top, and nodes 1 to 8 are lanes
0 to 7, in that order. Each node is a one-entry stage that adds one ring clock
of latency and accepts a flit only when empty. The addressed node performs a
write, or replaces ``data`` with the register's value for a read, and sets
``ack``. The head clears ``ack`` as a flit enters. A flit for no node, or for an
address that the node does not have, returns otherwise unchanged with ``ack``
low. Flits leave in the order they entered. The register map is in
:doc:`interface`.

The head gates ``ring_in_ready`` and ``ring_out_valid`` at the pins with its
synchronized ring reset, which asserts at once, so no flit is taken or
offered in the cycle in which ``rst_ring_n`` falls. It counts ``held`` as 1
only once its synchronized copy has been 1 for 16 ring clocks in a row, at
all times and not only after a ring reset. A release that was on its way to
the lanes when a ring reset came can otherwise leave a stale ``held`` behind.

Counters
~~~~~~~~

Every counter (``SYNC_ERRORS``, ``DATA_FRAMES`` and ``IDLE_FRAMES`` in the
top, ``FRAMING_ERRORS`` and ``ROWS`` in each lane) lives in the lane-clock
domain. The node that owns it keeps a ring-clock copy, and a read returns
that copy. A toggle handshake between the two clocks takes a snapshot of all
of the node's counters at one lane clock, hands it to the ring side and then
starts again, so the copy is refreshed continually. How old a copy can be is
given in :doc:`interface`.

A write to a counter clears it in the lane-clock domain, and an event in the
clearing lane clock is counted after the clear. In a lane the clear travels
with the node's configuration transfer, and the lane's copy keeps the old
count until the next snapshot. In the top the clear travels with the next
snapshot request, and the head's copy reads 0 from the write until a snapshot
taken after the clear arrives. While the lane-clock domain is in reset or
hold the counters stay at 0 and so do the copies. The head returns 0 for
``CAL_STATUS`` and its counters while it sees ``held``, and a lane node
returns 0 for its counters and bank count while the lane's configuration has
not landed.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` and ``scan_mode``. Chain ``c`` runs from ``scan_in[c]``
through a segment of top flops, then lane ``floor(c / 2)``'s chains
``2 x (c mod 2)`` and ``2 x (c mod 2) + 1``, to ``scan_out[c]``. Each lane
has four chains of equal length on its own ``scan_in[3:0]`` and
``scan_out[3:0]``. Flops are replaced by scan flops after the floorplan and
stitched by location after global placement, with a lockup latch wherever a
chain leaves a clock root or a partition. Each lane chain starts and ends on
lane_clk flops, because the lane's scan ports are timed against lane_clk. No
chain ends on a synchronizer's first stage. In the RTL the lanes'
``scan_out`` are tied low and the top passes the lane chains through. Each
lane scan input and each of the block's ``scan_out`` is gated by
``scan_mode`` at the top: it takes its chain in scan mode and rests at 0 in
the functional modes, so the wires of the chains into the lanes and out of
the block do not toggle with functional data there. The stitch joins the
top segments and the lockup latches ahead of these gates.

Revisions
---------

Release 1.2 is the released design that ECO 1 starts from. ECO 1 reverses
the crossbar's rotation and raises the revision in ``ID``, and changes nothing else: the
ports, the registers, the latencies, the resets and the rate change behave
as in release 1.2, superframes are numbered as above, and ``CAL_STATUS``
still reads ``m mod 4``. Releases 1.3 and 1.4 carry ECO 1. Release 1.5 keeps
its ``ID`` and mends four behaviours that broke rules of this page and of
:doc:`interface`: the read order after a wait with both banks full, the
head's copies around resets, ``LANE_STATUS`` during a stop, and counter
clears written during a stop. Release 1.6 keeps the ``ID`` too and mends
the read order when the ingress stop reaches the lanes between a frame's
data decision and its bank take (see "The ingress stop"). Software tells
release 1.2 from the later revisions by ``ID``, but not releases 1.3 to
1.6 from each other.

.. list-table::
   :header-rows: 1

   * - ``ID``
     - Revision
     - Change
   * - 0x464D0100
     - Release 1.2
     - The released design
   * - 0x464D0101
     - ECO 1, releases 1.3 to 1.6
     - The crossbar rotates the other way (see "Tributaries and the
       crossbar")

From release 1.5 the RTL, the reference model and the testbench hold ECO
1's changes, and the layout is built from them. ECO 1's patches, which make
applies to a copy of release 1.4's sources, stay in ``eco/eco1``. The
testbench's ``mapping`` run checks every tributary and half against its
pair for all four values of ``m mod 4``, at the first start, after a hold,
across off-schedule syncs, in 800G after the rate change and in 1.6T after
the change back, and for ``m`` = 0 after ``rst_dsp_n``. It also reads
``CAL_STATUS`` in every superframe and checks ``ID``. A word that belongs to
another lane is reported as a mapping mismatch, and a wrong ``ID`` as an ID
mismatch. The mapping run repeats the steps and checks of
``rate_round_trip``, so it takes that run's place in the sign-off, which
accepts twelve runs at most.

RTL freeze
----------

The RTL is frozen at commit 5b28ade. From there on, a change of the RTL
needs a reason from a report, a review or a failing test, and its commit
names that reason. Changes since the freeze:

- the lane FIFO's pointer assertions judge only steps from a code of the
  sequence (gate-level runs from a random start failed on them; no logic);
- the lanes' scan inputs are gated by ``scan_mode`` at the top (the
  sign-off's equivalence found 32 lane scan inputs that the chains rewire
  and that no setting could hold to the RTL's);
- the block's scan outputs are gated by ``scan_mode`` (in 1.6T mode the
  wires from the lanes' last chains to the west edge missed their output
  budget by up to 58 ps on the global routes, for outputs that carry
  nothing outside shift);
- ECO 1's select shift in the crossbar and ``ID`` 0x464D0101, taken into
  the sources for release 1.5 (see "Revisions");
- the four mends of release 1.5 in the row writer, the counter mirror of
  the calendar and the ring head, the ring node and the reset control
  (``u_ring_reset_lane``), each with a testbench check that failed on
  release 1.4's RTL;
- the row writer's read order reset only by the calendar's clear, which
  drops the full banks, and no longer by the FIFO's own clear, in release
  1.6 (the testbench's ``reset_fec`` failed on release 1.5's RTL when
  ``rst_fec_n`` met a data frame's bank take).

The outline of each level, which joins the specification's limits, is given
in :doc:`floorplan`.
