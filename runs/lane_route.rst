Lane from placement to GDS
==========================

This run took the lane at DEPTH 7 from global placement through repair,
the clock tree, global and detailed routing, filler cells and the final
report to a merged GDS, and then timed it with sign-off's slack and
electrical checks. The first layout met every functional path but failed
the scan ports in 800G mode and hold between the clock trees in shift. We
restitched the chains and added a hold step in shift before routing, which
cleared both.

Run
---

- Date 2026-12-20. The first layout was built on commit 02c9001 and the
  second on 3cc52d1, each with the lane's new stage settings
  (``flow/lane/cts.mk``, ``flow/lane/route.mk`` and their scripts) not yet
  committed.
- ``make final-lane grt-lane cts-lane views-lane PNR_CORES=8``. Each stage's
  timing comes from ``flow/lane/report_stage.tcl``, one session a corner,
  with placement estimates after the tree, global-route estimates after
  global routing and extracted parasitics at the end. Eight threads, about
  two and a half minutes from synthesis to GDS.
- ``signoff run signoff/fmap_lane.toml --only slack,electrical`` on each
  layout's DEF, into ``build/signoff/lane_timing``.

Settings
--------

The tree is estimated on M5 (``set_wire_rc -clock -layer M5``) and built
of ``BUFx12_ASAP7_75t_L``. The flow's own repair after the tree is skipped,
and our hook reads the constraints again once the tree stands, so that the
port delays count from the mean clock arrival, then repairs setup and hold
and legalizes. The slow and the fast corner are both loaded, with a setup
margin of 10 ps and a hold margin of 12 ps. The lane's hold must stay some
picoseconds ahead because flat timing at the top sees 4 to 6 ps less inside
a block than the block alone.

Cause
-----

Sign-off on the first layout:

.. code-block:: text

   fail setup/m800/SS: -0.27744 ns (at least 0), scan_in[0] to u_fifo.write_code[0]$_SDFFE_PP1P_/SI
   fail output_setup/m800/SS: -0.23765 ns (at least 0), u_fifo.g_entry[4].stored[54]$_DFF_P_/QN to scan_out[0]
   fail hold/shift/SS: -0.04415 ns (at least 0), scan_in[1] to u_fifo.g_entry[5].stored[54]$_DFF_P_/SI
   fail hold/shift/FF: -0.027961 ns (at least 0), scan_in[1] to u_fifo.g_entry[5].stored[54]$_DFF_P_/SI; 7 of 7418 endpoints miss

The stitch ordered the domains by size, so chains 0 and 1 began in the FIFO
on fec_clk. The scan ports are timed on lane_clk, so in 800G a scan input
reached a fec_clk flop under the 1,000 ps bound of the lane_clk to fec_clk
crossing after an input delay of 1,066.67 ps, and the same held for
``scan_out[0]``. In the functional modes these paths carry nothing, but
the scan flops keep their setup and hold checks on ``SI``.

In shift, one scan clock reaches all three roots, and the trees differ. At
the slow corner of the second layout the registers of fec_clk sit 133 to
177 ps behind the pin,
those of lane_clk 105 to 135 ps and those of ring_clk 61 to 79 ps. The
paths between the trees then have hold checks in shift, which the
functional modes cut as crossings, so the flow never repaired them. Seven endpoints
missed at the fast corner: the two scan inputs, three synchronizer first
stages and two bits of the ring node's rotation offset.

Fix
---

Each chain now starts and ends on lane_clk flops and passes fec_clk and
ring_clk in between. The other domains are cut into one slice a chain, the
lane_clk flops fill every chain to the same length, and each part runs in
serpentine rows. That takes 12 lockup latches instead of 2, and the chains
hold 921 to 922 flops. A first version cut lane_clk into equal slices too,
and its chains of 920 to 923 flops failed the project's floorplan check,
which allows them to differ by one flop. That check also stopped early in chain 3, where placement's repair had put
two inverters, one of them a clock inverter, between two scan flops. It now
follows clock inverters as it follows other inverters. The lockup latches
also get their supplies now, since the stitch ends with
``global_connect``.

After the tree's own repair, ``flow/lane/shift_hold.tcl`` reads the layout
with the shift constraints alone, at both corners, and repairs hold with
the same margin. It added 30 hold buffers for 56 endpoints, and the
functional repair at global routing then added 226 for 61 more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - sign-off setup slack, worst mode and corner (ps)
     - -277.4
     - 71.6
   * - sign-off hold slack, worst mode and corner (ps)
     - -44.2
     - 6.9
   * - failing sign-off items (slack, electrical)
     - 10
     - 0
   * - scan chains (flops), lockup latches
     - 921 to 922, 2
     - 921 to 922, 12
   * - global route overflow against the 25% reserve (gcell edges)
     - 0
     - 5
   * - detailed route violations
     - 0
     - 0
   * - cell area with taps at the end (um2), utilization
     - 2,339, 71%
     - 2,343, 71%

The second column is the layout that went to the whole sign-off, whose
figures it shows (see the record of the whole sign-off). Its own stage
reports give the following.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS slow (ps)
     - TNS (ps)
     - Hold slow (ps)
     - Hold fast (ps)
     - lane_clk insertion, slow (ps)
     - lane_clk skew, slow (ps)
     - Area with taps (um2)
   * - placed (ideal clocks)
     - 44.5
     - 0
     - 30.4
     - not reported
     - ideal
     - ideal
     - 2,230
   * - clock tree and shift hold
     - 63.9
     - 0
     - 31.9
     - 12.0
     - 109 to 136
     - 27.0
     - 2,325
   * - global route
     - 60.9
     - 0
     - 34.3
     - 11.3
     - 115 to 147
     - 31.7
     - 2,343
   * - final, extracted
     - 64.4
     - 0
     - 32.8
     - 7.5
     - 105 to 135
     - 29.5
     - 2,343

The insertion is the clock latency from the ``lane_clk`` pin to the
registers, with the 5% late derate, well inside the lane's 200 ps share.
At the final stage fec_clk takes 133 to 177 ps and ring_clk 61 to 79 ps.
The worst clock-pin slew was left to sign-off's clock check. ``scan_en``
keeps the buffer tree that placement built for it, four levels deep, with
179 nets of at most 69 scan enables each.

Global routing first overflowed by about 17,400 tracks and came down to 3
gcell edges within seven extra rounds, at the bank fan-in near the east
edge, where the tightest area (36.5 to 38.8 um across, 27.4 to 29.6 um up)
was at 110% of what detailed routing can fill. The repair after it left 5
edges over. The router's own lines stand in the document on the team's
tools, under "Known messages".

These edges exceed the capacity after the 25% reserve by one track each,
and every one of them still has free tracks. Detailed routing ended with
no violation after six rounds. We tried a half-full placement strip along
the east edge, which moved the overflow west and raised it to 12 edges,
and a 20% reserve on M2, which left one edge. Neither was kept.

Open
----

- The global route still exceeds the reserve on 5 gcell edges, by one
  track each, at the bank fan-in. Detailed routing was started on it.
- The views in ``build/lane/views`` are now written from the final
  database with extracted parasitics, one corner a session. CI takes them
  from the placed database, since it does not route the lane.
- Hold at the fast corner is 7.5 ps in our own extracted timing and
  6.9 ps at sign-off, on the input ``cal_slot[2]`` against its minimum
  delay of 0. Between the lane's own registers it is about 11 ps.
