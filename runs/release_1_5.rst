Release 1.5
===========

Release 1.5 mends four behaviours of release 1.4 at the ports and lays
both levels out again from the sources, which now hold ECO 1's changes.
The spare cells are added to the new final databases by the same stage as
in release 1.4. Figures are from the flow's logs, from ``signoff run`` or
from the make targets named. Every layout step ran on 8 threads.

The faults and their mends
--------------------------

- Read order after a wait with both banks full. ``fmap_row_writer`` wrote
  ``first_full``, which names the older of two full banks, only when a
  bank completed while the other was not full. After block 0 had been read
  from bank A and A refilled with block 2 while B still held block 1,
  ``first_full`` still named A, so the lanes that had waited read block 2
  first and stayed one block ahead of a lane that had not. It is now
  written at every completion, and a bank that completes while the other is
  full is the newer one.
- The head's copies around resets. The lane side of the calendar's counter
  mirror was reset with the lane-clock domain, so a request outstanding
  when ``rst_dsp_n`` fell got no answer until after the release, and the
  head kept serving its copy from before the stop until its synchronized
  ``held`` had counted 16 ring clocks, and after a short reset until the
  first answer. After ``rst_ring_n`` the head took its first response at
  once from the lane side's last answer, made before the hold. The lane
  side now resets with the ring reset, synchronized to the lane clock
  (``u_reset_ctrl.u_ring_reset_lane``), and keeps answering, with zeros,
  through the lane-clock reset and hold.
- ``LANE_STATUS`` during a stop. ``fmap_ring_node`` returned
  ``config_landed`` from its synchronizer but the bank count and the
  counter copies from registers cleared a ring clock later. Reads now gate
  all three with ``landed_ring`` itself.
- Counter clears during a stop. A lane node kept a clear written while its
  lane was in reset or held and sent it after the release, and the head
  kept one in ``clear_pending`` and sent it with the first request answered
  after the release. A node now drops a clear while ``landed_ring`` is 0,
  and the head while its synchronized ``held`` is 1, pending ones included.

Each case has a check in one of the twelve sign-off runs, written from the
specification and the interface page. On release 1.4's RTL (commit
695f341, ECO 1's changes in the sources and no mend) regs, reset_dsp,
reset_ring, framing and sync fail; on the mended RTL all thirteen runs pass
in both simulators (``tb/README.rst``, "Checks of the release 1.5 mends"):

.. code-block:: text

   lane 0: first word of data frame 4 of superframe 0 matches no expected block
   CAL_STATUS reads 00000001 in read 1 of 12 after rst_dsp_n for 45.0 ns, expected 0
   CAL_STATUS reads 00000001 (ack 1) in read 1 after rst_ring_n, expected 0
   LANE_STATUS through rst_dsp_n: lane 2 reads 00000008, full banks with config_landed 0
   FRAMING_ERRORS after a clear written in rst_dsp_n: node 1 address 3 reads 00000000, expected 00000006
   after clears written in rst_dsp_n: IDLE_FRAMES reads 1, 2 idle frames seen

Checks that had not run
-----------------------

- Gating check of the clock switch (``make clock-gating``, part of ``make
  checks``). The mode constraints hold both enables by case analysis, so
  the sessions read the 1.6T constraints without exactly those two lines,
  and the timer infers a gating check at each gate's enable pin. It fails
  on a missing, unread or negative item, and ``make clock-gating-bad``
  shows it failing on a late and an early enable.
- The top's floorplan check in CI, on the placed top, with a bad copy of
  its DEF (one bank mirrored). Its scan chain trace now follows the
  ``scan_mode`` gates ahead of each lane's scan inputs and the block's scan
  outputs, where every chain had stopped at its first gate.
- The four-state simulation in ``make signoff``, which fails the target
  when it fails; ``make sim-xcheck-bad`` shows it failing on a copy of the
  RTL with the ring head's ``reset_done`` left unknown in reset
  (``ring_in_ready`` unknown from 61.3 ns).

The lane's floorplan check failed on the new lane: it measured the core's
aspect, 2.061 against 2 +- 3%, where ``flow/tile.py`` aims the outline at
2:1. It now judges the outline (2.006) and prints the core's.

Candidate
---------

The candidate was built on 2026-12-23 in a fresh build folder of the
working copy. Both levels reached GDS from the RTL with no change of any
flow script or setting. The flow's own final reports:

.. code-block:: text

   lane  slow  worst slack max 52.7   worst slack min 35.6
   lane  fast  worst slack max 138.1  worst slack min 8.2
   top   slow  worst slack max 61.4   worst slack min 37.2
   top   fast  worst slack max 232.8  worst slack min 8.1

The spare stage's plan on the new final databases equals release 1.4's
(lane 180 cells, top 484), so the goals stand. The whole sign-offs with
``--record`` wrote the rows of ``runs/signoff.csv``: ``fmap_lane_spares``
SIGNOFF PASS, 28 checks; ``fmap_top_spares`` SIGNOFF PASS, 30 checks. A
first whole run of the lane's configuration failed its bench, coverage,
mutants and gatesim in ``reset_dsp``, because the testbench was being
edited in the same working copy during the run; it was not used.

Release run
-----------

``make signoff`` in a clean clone of 6e7ad13 with an empty ``build/``,
2026-12-23 from 08:14 to 09:07, 8 threads for every layout step, with the
lane's sign-off on 6 threads beside the top's layout. CI ran beside it for
its first 9 minutes.

- Both levels' final DEFs, before and after the spare stage, are byte for
  byte the candidate's: MD5 e8f701f613c91390e0f312be1a79666d (lane),
  74d2cf1ee7b6c778cf2fd7af4240a520 (top), af72541ce4010b3a4cda379f833b18c9
  (lane with spares) and fee30c77deec19913fdf771e67e6880e (top with
  spares).
- ``fmap_lane_spares``: SIGNOFF PASS, 29 passed; not applicable: macros,
  antenna, rebuilt, levels, faults.
- ``fmap_top_spares``: SIGNOFF PASS, 31 passed; not applicable: antenna,
  rebuilt, faults. The levels check read the lane's run of this build, on
  the same GDS, and the record check passed against the candidate's rows.
- The spare stage:

  .. code-block:: text

     spares: 246 filler cells in 109 runs taken out around 9 clusters
     spares: 180 cells placed, up to 7.51 um from their anchor
     spares: 180 cells added, 36 tie nets routed
     spares: 689 filler cells in 304 runs taken out around 22 clusters
     spares: 484 cells placed, up to 9.94 um from their anchor
     spares: 484 cells added, 88 tie nets routed

- ``make spares-check`` and ``make spares-report`` passed at both levels;
  ``make spares-rerouted``: 20 of the lane's nets and 36 of the top's
  rerouted beside the new tie nets, none with other pins; ``make
  spares-lef-compare``: 1,688 pins equal, no other line differs; ``make
  spares-views-compare``: the lane's views with spares differ from those
  without by 2.46 ps at most (SS), and by no value over 0.5 ps and 1%.
- ``make spares-checks``: every item passes but the pulse width (row
  ``pulse-width-top-spares``). The gating check:

  .. code-block:: text

     gate       corner  setup_ps   hold_ps
     u_gate_a   slow     +312.27    +71.07
     u_gate_a   fast     +366.25    +32.38
     u_gate_b   slow     +754.55    +73.55
     u_gate_b   fast     +809.61    +33.49
     PASS clock gating: 8 checks, worst slack +32.38 ps

- ``make sim-xcheck``: ``xcheck: pass``.
- ``make spares-handoff-check``: 6 SPEFs equal this revision's sign-off
  extraction apart from the date, and 18 sessions agree with the committed
  constraints within 1 ps.
- The run ended "make signoff: not passed: checks", for the pulse width
  alone.

Own checks on the layout with spares:

.. code-block:: text

   ok   m1600  slow  setup WNS     37.68 ps  TNS         0.00 ps
   ok   shift  slow  setup WNS    311.91 ps  TNS         0.00 ps
   ok   shift  slow  hold  WNS      8.37 ps  TNS         0.00 ps
   ok   m1600  fast  hold  WNS      4.46 ps  TNS         0.00 ps
   ok   shift  fast  hold  WNS      4.44 ps  TNS         0.00 ps
   ok   m1600 slow dsp_clk_a: insertion 561.7 ps at u_lane3/write_data[213]$_DFFE_PP_/CLK (limit 600), skew 50.9 ps (limit 100) over 16206 registers
   ok   m1600 fast dsp_clk_a: insertion 363.9 ps at u_lane3/bank_read[50]$_DFF_P_/CLK (limit 600), skew 66.9 ps (limit 100) over 16206 registers
   FAIL m1600  fast  u_lane3/lane_clk (dsp_clk_a): high 442.67 ps, low 445.46 ps (limit 444), narrowest at u_lane3/clkbuf_0_lane_clk/A
   ok   fmap_top shift: 6650 pins excepted, ... 6672 scan cells, every SE at 1 but 22 with SE and D tied

The integration notes' clock table and figures were read afterwards from
the same run's files, without a new run: ``scripts/clock_table.py`` and
``scripts/clock_insertion.py`` on the arrivals that ``make spares-checks``
wrote, and the top's sign-off report for the scan head latches:

.. code-block:: text

   ok   m1600 slow dsp_clk_a: insertion 561.7 ps at u_lane3/write_data[213]$_DFFE_PP_/CLK (limit 600), skew 50.9 ps (limit 100) over 16206 registers
          top        2294 registers, late arrival    510.7 to    532.7 ps
          u_lane3    1739 registers, late arrival    557.6 to    561.7 ps
          u_lane4    1739 registers, late arrival    522.0 to    526.1 ps
   ok   m1600 fast dsp_clk_a: insertion 363.9 ps at u_lane3/bank_read[50]$_DFF_P_/CLK (limit 600), skew 66.9 ps (limit 100) over 16206 registers
          top        2294 registers, late arrival    297.0 to    312.6 ps
          u_lane3    1739 registers, late arrival    359.3 to    363.9 ps
          u_lane4    1739 registers, late arrival    326.9 to    331.5 ps
   port_skew/shift/SS/scan_clk  0.23045 ns (at most 0.5), scan_lockup_13_head/CLK at 0.5391, mean 0.7696; 0 of 6422 port registers over

CI (``.ci/run`` in a clean clone of 6e7ad13 with an empty ``HOME``): 27
passed, 0 failed, the steps in 9m02s, beside the release run's layout.

Before and after
----------------

Release 1.4 from its record; release 1.5 from the release run's
``fmap_lane_spares_full`` and ``fmap_top_spares_full`` and ``make
spares-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, lane / top
     - Release 1.5, lane / top
   * - Cells at synthesis
     - 10,418 / 22,662
     - 10,379 / 22,603
   * - Placed cells, with spares
     - 13,909 / 40,923
     - 13,817 / 40,228
   * - Lane outline
     - 42.282 x 84.51 um
     - 42.12 x 84.51 um
   * - Nets rerouted by the spare stage (goal at most 108 / 264)
     - 53 / 155
     - 56 / 124
   * - Sign-off setup / hold, worst of all modes and corners
     - +31.49 / +7.43 ps / +27.18 / +8.61 ps
     - +57.10 / +8.79 ps / +54.41 / +1.46 ps
   * - Flat setup SS, 1.6T / 800G / shift
     - +19.71 / +19.71 / +140.86 ps
     - +37.68 / +37.68 / +311.91 ps
   * - Flat hold FF, 1.6T / 800G / shift
     - +6.15 / +6.08 / +8.63 ps
     - +4.46 / +4.46 / +4.44 ps
   * - Lane clock insertion SS / FF
     - 564.7 / 368.3 ps
     - 561.7 / 363.9 ps
   * - Narrowest lane clock phase, high / low
     - 440.97 / 443.60 ps
     - 442.67 / 443.20 ps
   * - Worst slew at the top, SS (limit 320 ps)
     - 267.1 ps
     - 293.4 ps
   * - IR drop VDD / VSS
     - 0.455% / 0.536% / 1.731% / 1.804%
     - 0.478% / 0.600% / 1.681% / 1.857%
   * - Power, TT workload (banks at the SRAM's typical view; estimate)
     - 8.2199 mW / 159.37 mW
     - 8.2361 mW / 159.98 mW
   * - Mutants caught, all / control
     - 90% / 95% / 86.7% / 90%
     - 90% / 95% / 86.7% / 90%

Not checked or still open
-------------------------

- Pulse width at the lane pins: 442.67 ps high (FF, lane 3), 443.20 ps
  low (FF, lane 6), against 444 ps (``signoff/pending``,
  ``pulse-width-top-spares``).
- The head's own drop of a clear written while it sees ``held`` has no
  test that catches it alone, and several of the new checks catch their
  fault in a swept window only (``tb/README.rst``).
- ``+test=reset_ring`` fails at ``fec_clk`` phases of 300, 550 and 700 ps
  on a fault of the bench's ring driver; the sign-off runs it at phase 0.
- The whole sign-offs of ``signoff/fmap_lane.toml`` and
  ``signoff/fmap_top.toml`` (the levels without spares) were not run, so
  their rows in ``runs/signoff.csv`` are release 1.2's.
- The lanes' DEPTH 5 and 6 were not run with the new checks.
