Design review
=============

The plan of the block was read against the requirements before any design
work, in three independent readings that had only the requirements and the
plan. One looked at ordinary operation, one at limits, errors and mode
changes, and one at the budgets. Each worked concrete cases through the plan
and kept only the faults it could show with a failing case. A second reading
of the corrected plan found R1 to R4. Every fix below is now part of
:doc:`specification`, :doc:`floorplan` or :doc:`clocking`.

The last column names the testbench run that covers each case by its
plusargs, or the check or record that does. A run is listed without its
``+period_ns``, which every run gets. Entries still marked as planned have not
been run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - O1
     - In 1.6T mode a frame lasts 64 ns and a bank takes 64 beats at one a
       nanosecond. If banks swap only at a frame boundary, the writer's 64th
       beat lands at slot 70 to 73, after the calendar has decided the next
       frame. That frame goes out idle, and only every other frame carries
       data (about 50% acceptance at every depth).
     - Breaks the 90% ingress requirement
     - The reader releases its bank once it has issued the frame's last read
       address, and the writer moves to a free bank as soon as its own is
       full. A data frame still starts only when all eight lanes have a full,
       unread bank.
     - ``+test=workload``, which prints ``ingress_accept_pct`` for the lowest
       lane and fails below 90%, the sizing record at DEPTH 5 to 7, and the
       lane assertions ``bank_a_not_written_while_read`` and
       ``bank_b_not_written_while_read`` in every run
   * - L1
     - Under full load ``rst_fec_n`` falls 0.3 ns after a ``fec_clk`` edge. A
       registered ``TREADY`` with a synchronous reset is still 1 at the next
       edge, so the port accepts a beat that the resetting slice then loses.
       ``rst_dsp_n`` and ``hold`` reached the ``fec_clk`` side two to three
       beats late, and a ring flit offered in the first ring clock after
       ``rst_ring_n`` was dropped, because the ring had no ready.
     - Breaks a requirement
     - The ingress stop keeps ``TREADY`` low once any reset or the hold has
       reached ``fec_clk`` (refined by R3), and ``rst_dsp_n`` and ``hold``
       reach the ``fec_clk`` side no later than the lane side. The ring has
       ready in both directions, and ``ring_in_ready`` is low in reset and for
       one ring clock after.
     - ``+test=reset_fec +fec_phase_ps=300``, ``+test=reset_dsp`` and
       ``+test=reset_ring``. Each asserts its reset in mid-traffic at two to
       four phases of ``fec_clk``, checks every beat that the encoder saw
       accepted, and has a beat or a flit waiting for the first cycle after
       the reset. After ``rst_fec_n`` and ``rst_dsp_n`` in 1.6T, every lane
       must take at least 36 of the first 40 beats once ``TREADY`` is back
   * - L2
     - ``ROT_OFFSET`` written as 5 reaches a lane-clock register, which the
       hold resets to 0. After the resume the rotator uses 0 while a ring read
       returns 5, and the first word differs from the model. A write made
       during the hold was acknowledged and then lost.
     - Breaks a requirement
     - The ring node sends every lane register again when the lane-clock
       domain leaves reset or hold, and the lane reports no ``bank_ready``
       until the transfer has landed.
     - ``+test=rate_change`` with ``ROT_OFFSET`` written before and during
       the hold, the model matching from the first word after each resume
   * - L3
     - In 800G, ``rst_ring_n`` alone returns ``hold`` and ``rate_sel`` to
       their reset values on one ring edge. The switch stops ``dsp_clk_b``
       1.8 to 3.6 ns before the lanes' synchronized hold lands, so the lanes
       run one or two cycles on ``dsp_clk_a``. Writing ``hold`` and
       ``rate_sel`` in consecutive ring clocks had no margin either.
     - Breaks a requirement
     - The switch follows ``rate_sel`` only while the lane-clock domain
       acknowledges the hold (``RATE_STATUS.held``), and the rate change
       waits for it. R4 completes the handshake.
     - ``+test=rate_change`` with ``hold`` and ``rate_sel`` written back to
       back, ``+test=reset_ring``, whose first ring reset comes in 800G while
       the bench fails any output change at a ``dsp_clk_a`` edge that is not
       a ``dsp_clk_b`` edge, and the pulse-width testbench across the rate
       change (``make sim-pulse``)
   * - L4
     - The source's half period is 444.4 ps. Eight non-inverting buffers and
       the switch's OR gate widen the high phase by about 29 ps in the slow
       tables, leaving a 415 ps low phase at a ``lane_clk`` pin. A zero-delay
       simulation cannot show it.
     - Breaks the pulse requirement on timed netlists
     - Rise and fall balanced inverting stages from the switch to the lane
       pins.
     - The pulse-width testbench on the RTL (``make sim-pulse``) and on the
       final netlist, and the pulse-width script on the timed netlist at
       both corners (``make checks``). Open: the timed high phase is
       440.8 ps at worst (FF) on the release 1.1 layout; the stages were
       traced in :doc:`clocking` and no choice of the kit's cells reaches
       the 0.4 ps that the limit leaves
   * - L5
     - With DEPTH 6 the pointers count modulo 12, and a plain Gray count
       steps from 1110 to 0000 at the wrap. A synchronizer that samples
       inside the skew of those bits can read 0110 (pointer 4), and the
       reader takes the new beat and four stale ones. Depths 5 and 7 behave
       alike.
     - Silent data corruption
     - The pointers use the middle 2 x DEPTH codes of the reflected Gray
       sequence, which change one bit at every step, the wrap included.
     - The assertions ``write_code_one_bit`` and ``read_code_one_bit`` in
       ``fmap_ingress_fifo`` on every pointer step of every run, and
       ``+test=workload``, in which each pointer wraps about 230 times. The
       sign-off's crossings check at both levels (run record "Release 1.2")
   * - B1
     - With the ``fec_clk`` test mux at the south, ``fec_clk`` ran about
       500 um south and 550 um back, about 724 ps of insertion. With no top
       register on the ingress ports, ``TREADY`` missed its 573 ps by 300 to
       500 ps and ingress hold was short by up to 320 ps.
     - Blocks sign-off
     - The ``fec_clk`` test mux sits beside its north pin, a registered
       two-entry slice for each lane sits beside the north pins, and the
       lane's FIFO write side and ``fec_clk`` pin are on its north edge. The
       top gains about 6,000 cells.
     - The top's placed and final timing of the ``s_axis`` ports at both
       corners, and the sign-off's clocks check, which holds each port's
       register near the clock's mean arrival (run record "Release 1.2")
   * - B2
     - About 780 top wires pass over each row of lanes in each column,
       against about 860 M7 tracks over a 55 um lane. That is 90% of M7
       before the power straps.
     - Routing overflow
     - The through-traffic is spread over the lane, its bank column (M5 and
       M7 are free over the SRAMs) and the channels, with at most about 60%
       of M7 over a lane for signals. The north pins of rows 1 to 3 sit above
       the bank columns.
     - The top's global route without overflow (run records "Routing the
       top" and "Release 1.2"), and the routed wires of each channel between
       rows counted against its tracks (``make channel-count``,
       :doc:`floorplan`)
   * - B3
     - ASAP7 has no clock mux cell. An AND-OR switch and a test mux take
       120 ps in RVT, 90 in LVT and 73 in SLVT, which with the rest of the
       first split gave 620 ps against the 600 ps cap.
     - Breaks a requirement
     - Switch and test mux at most 120 ps, top spine at most 280 ps and lane
       tree at most 200 ps, with clock cells of the faster flavours.
     - The insertion and skew script on flat timing over all nine instances
       (``make checks``, run record "Release 1.2")
   * - B4
     - A top grid with M8 and M9 straps goes beyond the top's M7 and takes
       layers that belong to the parent.
     - Breaks a requirement
     - The top's grid ends at M7, and its supply pins are the M7 straps. The
       IR drop is computed from feed points where the parent's M8 crosses
       them, on a 25 um pitch for each rail.
     - The floorplan and layer check in CI, and the sign-off IR check with
       those feed points (run record "Release 1.2")
   * - B5
     - Two readings counted the output registers' 560 ps of insertion
       against the 417 ps that a half-period output delay leaves, and found
       the tributary outputs 240 to 280 ps short in ``m1600`` (and
       ``TREADY`` likewise).
     - Not taken
     - The port budgets count from the mean clock arrival at the port
       registers, so the insertion is not part of the 417 ps, and since B1
       every port has a top register beside its pin. The DSP tributary
       blocks balance their trees to the same 600 ps cap. The part that
       stands is taken: :doc:`integration` gives the measured insertion, so
       that the parent can balance against it.
     - The top's timing of the ``trib`` ports at SS, TT and FF in its
       sign-off, and flat timing with the lanes, which lists every
       tributary output's worst setup and hold (``make checks``; run record
       "Release 1.2")
   * - R1
     - A row with ``TLAST`` on its third beat was dropped, and the writer
       reused its place. That lane then ran one row behind the other seven
       for good.
     - Silent data corruption
     - A bad group of n beats keeps ceil(n / 4) row places, which read as
       zeros, so only the damaged rows are affected.
     - ``+test=framing``. Row 5 of lane 2's second block has ``TLAST`` on
       its third beat, and other lanes have groups of 1, 2, 5, 7 and 8 beats.
       Every word must match the model, and each lane must send exactly four
       zero words for every damaged row, also when ``rst_fec_n`` comes while
       the block with the damaged rows is read
   * - R2
     - An off-schedule ``sf_sync`` left the block being read, and its bank,
       undefined. A sync at slot 40 never released the bank. A sync at slot
       69 came after the release, when the bank was already being
       overwritten.
     - Lane stall or data corruption
     - An off-schedule sync ends the block being read in every lane, drops
       its unsent words and releases its bank at once. Full banks that are
       not yet read keep their blocks.
     - ``+test=sync``. Off-schedule syncs replace the words at slots 40, 68,
       69 and 71 of data frames, so that the calendar restarts from slot 39
       (mid-read), 67 (the last address), 68 (the release) and 70 (the
       released bank already refilling). Two data frames must follow within
       four frames, every word must match the model, and ``DATA_FRAMES`` and
       ``IDLE_FRAMES`` must match the frames seen at the pins. One sync comes
       on schedule and one in an idle frame
   * - R3
     - ``rst_dsp_n`` falling 900 ps into a ``fec_clk`` cycle set a reset
       synchronizer at once, and ``TREADY``, gated by it, fell between
       ``fec_clk`` edges under a running encoder.
     - Breaks the stream handshake
     - ``TREADY`` is a ``fec_clk`` register fed from the ingress stop, which
       takes each condition through a two-stage synchronizer. The slice and
       the FIFO clear one edge after ``TREADY`` falls.
     - The reset runs of L1, among them ``+test=reset_dsp`` with ``rst_dsp_n``
       falling 0.9 ns into a ``fec_clk`` cycle in 1.6T, and the bench check
       in every run that ``TREADY`` changes only within 50 ps after a rising
       ``fec_clk`` edge
   * - R4
     - ``held`` was still 1 from the last hold when ``hold`` = 0 was written
       and ``rate_sel`` followed 4 ns later. The switch saw both and changed
       the clock under running lanes.
     - Breaks a requirement
     - The full handshake of the specification's "The rate change". A change
       of the effective hold takes effect only when ``held`` equals it and
       the switch is idle, and ``rate_sel`` only while the effective hold and
       ``held`` are both 1.
     - ``+test=rate_change``. With the lanes held on ``dsp_clk_a``, ``hold``
       = 0 and ``rate_sel`` = 1 arrive in consecutive flits, which the head
       takes two ring clocks (8 ns) apart, the closest it can. The words must
       keep the 1.6T rate with ``RATE_STATUS`` reading ``pending`` and
       ``clk_sel`` 0, and the switch may move only at the next hold
