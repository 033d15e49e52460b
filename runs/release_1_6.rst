Release 1.6
===========

Release 1.6 mends one behaviour of release 1.5 at the ports and lays both
levels out again from the sources. The spare cells are added to the new
final databases by the same stage as in release 1.5. Figures are from the
flow's logs, from ``signoff run`` or from the make targets named. Every
layout step ran on 8 threads.

The fault and its mend
----------------------

``fmap_row_writer`` reset ``first_full``, which names the older of two full
banks, on ``ingress_clear``, which includes the FIFO's own clear
(``read_clear``). That clear drops only the bank being filled and keeps the
full banks, which only the calendar's clear (``bank_clear``) drops, two or
three lane clocks later. A take in between saw both banks full with
``first_full`` at 0 and read bank A, whichever was older. When
``rst_fec_n`` reached the lanes between a data frame's decision and its
take, every lane whose older block was in bank B sent the newer one, and the
older one was dropped by the calendar's clear a few lane clocks later.
``first_full`` now resets only with ``bank_clear`` (commit 62c904f). The
row writer serves every lane and every ``DEPTH``.

The check is the last phase of ``reset_fec`` (commit b2ccc38; ``tb/README.rst``,
"Check of the release 1.6 mend"): seventeen stops with lanes 0 to 6
waiting with the older block in bank B, the fall of ``rst_fec_n`` 0.25 ns
later at each step, across the decision of the frame that lane 7's one
block makes a data frame. On release 1.5's RTL (commit 13cb006) it fails in
steps 2, 3, 4 and 8 at the sign-off's ``fec_clk`` phase of 300 ps, in both
simulators:

.. code-block:: text

   ERROR [3476.880 ns] lane 0: first word of data frame 11 of superframe 2 matches no expected block
   rst_fec_n at a decision, step 2: fall 118.50 ns after slot 4, 1 data frame(s), 455 error(s)

On the mended RTL every run of the bench passes, with steps 0, 1 and 5
going out as idle frames and the others as data frames with the older
block in every lane. At ``fec_clk`` phases of 0 to 900 ps and seeds 1 and
2, release 1.5 fails three or four steps in every run and the mend passes;
at ``DEPTH`` 6 the same holds at phases 0, 300 and 700 ps. The other twelve
runs pass on both RTLs.

Candidate
---------

The candidate was built on 2026-12-23 from 15:07 to 16:07 in a clean clone
of 62c904f with an empty build folder, by the steps of ``make signoff`` with
``--record`` on both whole sign-offs. Both levels reached GDS from the RTL
with no change of any flow script or setting. Its bench is the one before
the new phase. The whole sign-offs wrote the rows of ``runs/signoff.csv``
(commit 92c8006): ``fmap_lane_spares`` SIGNOFF PASS, 27 checks, and
``fmap_top_spares`` SIGNOFF PASS, 29 checks, with lock and record not
applicable there (the clone had no lock to compare, and the rows were being
written). The own checks passed but the pulse width, as in release 1.5.

- The spare stage's plan equals release 1.5's (lane 180 cells, top 484).
  The legalizer placed the spares within 6.64 um of their anchors in the
  lane and 5.45 um at the top.
- The top's worst setup slack fell from +54.4 ps to +17.3 ps, on a path
  from lane 1's egress label to a crossbar register (1.6T, SS), and the
  flat check's from +37.7 ps to +18.8 ps. Synthesis gave 14 fewer lane
  cells and 12 fewer top cells, and the layout differs throughout. The
  slacks are met, and no step was changed to win them back.
- The lane clock's insertion rose from 561.7 ps to 586.2 ps at SS (limit
  600 ps).
- The pulse width at the lane pins: 441.32 ps high (FF, lane 3) and 443.86
  ps low (SS, lane 0), 13 of 48 items under 444 ps.
- ``make clock-gating-bad`` on the candidate's routed top with spares
  failed as it must: ``FAIL clock gating: u_gate_a slow setup slack
  -323.45 ps`` and ``u_gate_b slow hold slack -8.41 ps``.
- ``make channel-count``: the east lane part of the channel between rows 2
  and 3 at 84% of its free horizontal tracks (global and detailed), its
  west twin at 68% and 70%; 62 gcells over the adjusted capacity by 204
  tracks there.
- ``make sim-pulse-netlist`` with ``PULSE_RUNS=reset_fec.1.300`` on the
  candidate's final netlists with spares ran the new phase at gate level:
  BENCH PASS, the same steps idle as on the RTL, and 445 ps high and 444
  ps low at every lane pin with zero delay.
- The pictures in ``doc/images`` were made on the candidate build by ``make
  picture-lane picture-top picture-top-routed picture-overview
  spares-pictures``. ``doc/images/lane_routed.png`` needed its log folder
  ``build/lane/stages`` made by hand first, since the spare flow does not
  make it; the target's recipe was not changed.

Release run
-----------

``make signoff`` in a clean clone of 02cf7f9 with an empty ``build/``,
2026-12-23 from 16:16 to 17:25, 8 threads for every layout step, with the
lane's sign-off on 6 threads beside the top's layout. CI ran beside it for
its first 11 minutes.

- Both levels' final DEFs, before and after the spare stage, are byte for
  byte the candidate's: MD5 89c0f4968e50995f955b69b52f7e9dd3 (lane),
  303aed42eabda9efd649ccf116f8e6b6 (top), a84e8022e4539eacdf615a57e3aaddd3
  (lane with spares) and 62eaf683e688ef7d2c1f950a9ee6f3ba (top with
  spares). Every figure of both sign-offs equals the candidate's but the
  bench's simulation time, which holds the new phase here.
- ``fmap_lane_spares``: SIGNOFF PASS, 29 passed; not applicable: macros,
  antenna, rebuilt, levels, faults.
- ``fmap_top_spares``: SIGNOFF PASS, 31 passed; not applicable: antenna,
  rebuilt, faults. The levels check read the lane's run of this build, on
  the same GDS, and the record check passed against the candidate's rows.
- The sign-offs' bench and gate-level runs hold the new phase of
  ``reset_fec``: bench 19 of 19 items, gate-level 24 of 24 (``reset_fec``
  from the synthesized and the final netlist, from seeds 1 to 3 and all
  ones). The twelve bench runs took 2.19 s (lane's configuration) and 2.63
  s (top's) of simulation in Verilator, against the 40 s that
  ``design.json`` allows; the candidate's bench without the phase took
  1.53 s and 1.88 s.
- The spare stage:

  .. code-block:: text

     spares: 264 filler cells in 126 runs taken out around 9 clusters
     spares: 180 cells placed, up to 6.64 um from their anchor
     spares: 180 cells added, 36 tie nets routed
     spares: 678 filler cells in 288 runs taken out around 22 clusters
     spares: 484 cells placed, up to 5.45 um from their anchor
     spares: 484 cells added, 88 tie nets routed

- ``make spares-check`` and ``make spares-report`` passed at both levels;
  ``make spares-rerouted``: 19 of the lane's nets and 83 of the top's
  rerouted beside the new tie nets, none with other pins; ``make
  spares-lef-compare``: 1,688 pins equal, no other line differs; ``make
  spares-views-compare`` passed, the lane's views with spares differing
  from those without by 1.30 ps at most (SS):

  .. code-block:: text

     build/spares/lane/views/fmap_lane_slow.lib: 10098 tables, 114244 values changed by 0.005 or more, 590 of them by over 0.5 ps and 1.0%, the largest 1.30 (0.19%)
- ``make spares-checks``: every item passes but the pulse width (row
  ``pulse-width-top-spares``). Its lines equal the candidate's. The gating
  check:

  .. code-block:: text

     gate       corner  setup_ps   hold_ps
     u_gate_a   slow     +314.66    +67.64
     u_gate_a   fast     +367.19    +30.84
     u_gate_b   slow     +756.84    +70.50
     u_gate_b   fast     +810.63    +32.11
     PASS clock gating: 8 checks, worst slack +30.84 ps

- ``make sim-xcheck``: ``xcheck: pass``.
- ``make spares-handoff-check``: 6 SPEFs equal this revision's sign-off
  extraction apart from the date, and 18 sessions agree with the committed
  constraints within 1 ps.
- The run ended "make signoff: not passed: checks", for the pulse width
  alone.

Own checks on the layout with spares:

.. code-block:: text

   ok   m1600  slow  setup WNS     18.80 ps  TNS         0.00 ps
   ok   m800   slow  setup WNS     63.75 ps  TNS         0.00 ps
   ok   shift  slow  setup WNS    311.81 ps  TNS         0.00 ps
   ok   m1600  fast  hold  WNS      4.49 ps  TNS         0.00 ps
   ok   m800   fast  hold  WNS      3.97 ps  TNS         0.00 ps
   ok   shift  fast  hold  WNS      4.97 ps  TNS         0.00 ps
   ok   m1600 slow dsp_clk_a: insertion 586.2 ps at u_lane3/bank_read[247]$_DFF_P_/CLK (limit 600), skew 59.2 ps (limit 100) over 16206 registers
          top        2294 registers, late arrival    527.0 to    567.0 ps
          u_lane3    1739 registers, late arrival    581.1 to    586.2 ps
          u_lane4    1739 registers, late arrival    543.5 to    548.6 ps
   ok   m1600 fast dsp_clk_a: insertion 382.9 ps at u_lane3/u_ring_node.snapshot[17]$_DFFE_PP_/CLK (limit 600), skew 70.1 ps (limit 100) over 16206 registers
          top        2294 registers, late arrival    312.8 to    332.4 ps
          u_lane3    1739 registers, late arrival    377.1 to    382.9 ps
          u_lane4    1739 registers, late arrival    342.9 to    348.7 ps
   FAIL m1600  fast  u_lane3/lane_clk (dsp_clk_a): high 441.32 ps, low 446.60 ps (limit 444), narrowest at u_lane3/clkbuf_0_lane_clk/A
   FAIL m1600  slow  u_lane0/lane_clk (dsp_clk_a): high 444.47 ps, low 443.86 ps (limit 444), narrowest at u_lane0/clkbuf_0_lane_clk/A
   pulse width at lane_clk: 13 failures
   ok   fmap_top shift: 6650 pins excepted, each the data input of a scan cell that stores SI while SE is 1, with SE at 1; 6672 scan cells, every SE at 1 but 22 with SE and D tied
   port_skew/shift/SS/scan_clk  0.21436 ns (at most 0.5), scan_lockup_2_head/CLK at 0.5397, mean 0.7541; 0 of 6422 port registers over

The integration notes' clock table is ``scripts/clock_table.py`` on the
arrivals that ``make spares-checks`` wrote, read from the candidate build
and equal in this run; the scan figure is the port skew line above.

CI (``.ci/run`` in a clean clone of 02cf7f9 with an empty ``HOME``): 27
passed, 0 failed, the steps in 10m45s, beside the release run's layout.
The placed top's gating check there: ``u_gate_a`` +312.09 / +365.29 ps
setup and +78.07 / +35.10 ps hold (SS / FF); its bad input fails with
``FAIL clock gating: u_gate_a slow setup slack -319.09 ps``. The lane's
floorplan check: outline 42.17 x 84.51 um (2.004), 54.0% utilization.

Before and after
----------------

Release 1.5 from its record; release 1.6 from the release run's
``fmap_lane_spares_full`` and ``fmap_top_spares_full`` and ``make
spares-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, lane / top
     - Release 1.6, lane / top
   * - Cells at synthesis
     - 10,379 / 22,603
     - 10,365 / 22,591
   * - Placed cells, with spares
     - 13,817 / 40,228
     - 14,113 / 40,297
   * - Lane outline
     - 42.12 x 84.51 um
     - 42.174 x 84.51 um
   * - Nets rerouted by the spare stage (goal at most 108 / 264)
     - 56 / 124
     - 55 / 171
   * - Sign-off setup / hold, worst of all modes and corners
     - +57.10 / +8.79 ps / +54.41 / +1.46 ps
     - +61.00 / +8.67 ps / +17.30 / +3.10 ps
   * - Flat setup SS, 1.6T / 800G / shift
     - +37.68 / +37.68 / +311.91 ps
     - +18.80 / +63.75 / +311.81 ps
   * - Flat hold FF, 1.6T / 800G / shift
     - +4.46 / +4.46 / +4.44 ps
     - +4.49 / +3.97 / +4.97 ps
   * - Lane clock insertion SS / FF
     - 561.7 / 363.9 ps
     - 586.2 / 382.9 ps
   * - Narrowest lane clock phase, high / low
     - 442.67 / 443.20 ps
     - 441.32 / 443.86 ps
   * - Worst slew at the top, SS (limit 320 ps)
     - 293.4 ps
     - 296.3 ps
   * - IR drop VDD / VSS
     - 0.478% / 0.600% / 1.681% / 1.857%
     - 0.450% / 0.644% / 1.735% / 1.857%
   * - Power, TT workload (banks at the SRAM's typical view; estimate)
     - 8.2361 mW / 159.98 mW
     - 8.2653 mW / 160.40 mW
   * - Mutants caught, all / control
     - 90% / 95% / 86.7% / 90%
     - 90% / 95% / 86.7% / 90%, the same survivors

Not checked or still open
-------------------------

- Pulse width at the lane pins: 441.32 ps high (FF, lane 3), 443.86 ps
  low (SS, lane 0), against 444 ps (``signoff/pending``,
  ``pulse-width-top-spares``). The block is not signed off while it stays
  open.
- The new check catches the fault in a swept window, three or four of its
  seventeen steps, not at every stop; ``DEPTH`` 6 was run by hand only.
- The top's setup margin fell to +17.3 ps (flat +18.8 ps) on the new
  layout; it is met.
- ``+test=reset_ring`` fails at ``fec_clk`` phases of 300, 550 and 700 ps
  on a fault of the bench's ring driver; the sign-off runs it at phase 0.
- The whole sign-offs of ``signoff/fmap_lane.toml`` and
  ``signoff/fmap_top.toml`` (the levels without spares) were not run, so
  their rows in ``runs/signoff.csv`` are release 1.2's.
- ``make picture-lane``'s routed picture needs ``build/lane/stages``, which
  only the layout without spares' own stages make; it was made by hand on
  the candidate.
