Whole sign-off of the routed lane
=================================

The second layout of the lane's route (see the record of that run) went
through the whole sign-off twice. Every layout, timing, power and
equivalence check passed. The lane is still not signed off, because the
committed testbench catches too few mutants.

Run
---

- Date 2026-12-20, on the DEF, GDS and netlists of
  ``build/lane/results/asap7/fmap_lane/base/6_final.*``, which a rebuild
  with the final settings gave again bit for bit.
- ``signoff run signoff/fmap_lane.toml --out build/signoff/fmap_lane_full -j 8``.
  The first run read the working tree, in which the testbench was being
  edited. The second ran with ``--record`` from a copy of commit 92af25b
  with the lane's flow, sign-off configuration and pending list laid over
  it, and with ``build/`` pointing at the same results. Each took about
  15 minutes.

Cause
-----

The first run failed four checks:

.. code-block:: text

   fail latch: 12 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   error run: the bench does not build: %Error: tb/fmap_top_tb.sv:768:13: syntax error, unexpected before
   error run: runs/signoff.csv has no row for fmap_lane: run once with --record, and commit it

The lockup latches are the chain's own, and the lane has no load on
``scan_mode`` because the top's test muxes switch its clocks. Both now
stand under ``[[allow]]`` in the lane's configuration with their reasons.
Power and IR drop failed only because the testbench was half edited when
the simulator read it, and the record had no row yet.

Fix
---

The second run read the committed testbench and wrote ``runs/signoff.csv``.
It ended:

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   figures: bench_ingress_accept_pct=99.97 synth_cells=10399 die_area_um2=3573.3 core_area_um2=3304 cell_area_um2=2320.9 wire_length_um=94611 power_mw=8.2013 period_ns=0.88889 setup_slack_ns=0.071564 hold_slack_ns=0.006887
   SIGNOFF FAIL fmap_lane (not signed off): 25 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The surviving mutants sit in the writer's bank states, the ring node's
configuration request and the fec_clk reset synchronizer. The first run,
with the testbench as it was being edited, caught 90% of its mutants and
passed that check. The miss stands in ``signoff/pending`` until the bench
catches enough of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - checks passed, failed
     - 23, 4
     - 25, 1
   * - setup slack, worst mode at SS (ps)
     - 71.6
     - 71.6
   * - hold slack, worst mode and corner (ps)
     - 6.9 (FF, port ``cal_slot[2]``)
     - 6.9
   * - clock latency, mean at SS (ps)
     - lane_clk 120, fec_clk 159, ring_clk 72
     - the same
   * - clock skew, port skew (ps)
     - 12.2, 3.4
     - the same
   * - worst clock-pin slew at typical (ps)
     - 30.8
     - 30.8
   * - power, IR drop
     - not run
     - 8.20 mW, 0.54% (3.8 mV)
   * - DRC markers beyond stock blocks', router violations
     - 0, 0
     - 0, 0
   * - mutants caught, all and control
     - 90%, 95%
     - 76.7%, 85%

The worst hold is on a calendar input from its port, against the input's
minimum delay of 0. The worst hold between the lane's own registers is
about 11 ps at FF in our extracted timing, which keeps the 4 to 6 ps that
flat timing at the top can lose. The DRC ran the flow's deck on 36 of the
lane's 45 windows of 10 um, and 15,406 markers fell in the 14 rules that
stock blocks break too.

Open
----

- Mutants, as above.
- Flat timing of the top with this lane was not run here. The top's views
  in ``build/lane/views`` come from this layout.
- The global route of this layout left 5 gcell edges over the router's
  reserve, which detailed routing cleared.

Third and fourth runs, after the ingress reset change
-----------------------------------------------------

The RTL changed twice after the second run: the ingress path now resets
only through the ingress stop, which removed the lane's ``rst_fec_n`` pin
and its fec reset synchronizer, and the bad-row flags of the bank being
read outlive an ingress clear. The testbench gained the checks that answer
most of the surviving mutants. The lane was rebuilt from synthesis to GDS
with the same settings (``make final-lane views-lane handoff-lane``).

The third run, on commit 26c7d6a, passed every check but ``record``:

.. code-block:: text

   fail excepted_endpoints: 2564, recorded as 2576 (within 0.02)
   SIGNOFF FAIL fmap_lane (not signed off): 26 passed; failed: record

The fec reset synchronizer had carried twelve of the excepted endpoints.
The figure was renewed with ``--only exceptions --record`` (commit
310b14e), and the fourth run, on that commit, gave:

.. code-block:: text

   figures: bench_ingress_accept_pct=99.97 synth_cells=10418 die_area_um2=3573.3 core_area_um2=3304 cell_area_um2=2326.2 wire_length_um=95887 power_mw=8.2108 period_ns=0.88889 setup_slack_ns=0.059876 hold_slack_ns=0.008072
   SIGNOFF PASS fmap_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Fourth run
   * - Mutants, all modules / control
     - 76.7% / not reached
     - 90.0% / 95.0%
   * - Setup slack, slow corner (ps)
     - 71.6
     - 59.9
   * - Hold slack, fast corner (ps)
     - 6.9
     - 8.1
   * - Clock latency / skew (ps)
     - not recorded
     - 158.7 / 12.9 (fec_clk); lane_clk 118.3 at SS
   * - Power (mW) / IR drop (%)
     - 8.20 / 0.54
     - 8.21 / 0.57
   * - Line / branch coverage (%)
     - not run
     - 99.5 / 99.4

Four mutants survive in the fourth run's draw, and no test of the
specification's behaviour catches them: the lane's ``rst_dsp_n``
synchronizer stuck released (the broadcast hold resets the lane two
clocks later), a configuration request that repeats (it lands again inside
the 16-lane-clock window), a bank-state compare that only names the bank
being read, and bank B's chip enable high during a lane reset (unused
reads). They are listed here as weaknesses of the testbench, found by
reasoning, not by proof.
