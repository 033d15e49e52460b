Second pass of the top
======================

This pass took every item that the whole sign-off of the first routed top
failed (record "Whole sign-off of the routed top") back to its cause, and
rebuilt both levels. Eight layouts of the top were started; the record
gives each one's finding, the change that followed and the figures before
and after. Figures are from the flow's own stage reports at 1.6T mode
(placement estimates after the trees, global routes at the global route,
extraction at the end) unless a sign-off run is named.

Run
---

- Date 2026-12-21, on commits c476776 to the commit that adds this record.
- The lane was rebuilt first for the bank gap (``make handoff-lane``, 8
  threads), and its whole sign-off gave ``SIGNOFF PASS`` on c476776
  (record row in ``runs/signoff.csv``).
- Each top layout ran ``make place-top cts-top grt-top final-top`` in a
  build folder of its own (``TOP_BUILD``), with 6 or 8 threads; the last
  ran in ``build/top`` with the pinned 8.
- Hold and setup groups, root arrivals, port cells and net lengths were
  read in scratch sessions of the router's timer on each stage's database.

Findings and changes, in order
------------------------------

Router markers at the banks (first sign-off: 16). The SRAM's lowest signal
pin, ``rd_out[0]``, lies 0.048 um above its bottom edge, so with the two
banks of a stack abutting the router reached the upper bank's pin only
within spacing of the lower bank. The tile now leaves 0.288 um (six M4
tracks) between them, and the lane's bank pins follow. Every later top
routed with no marker (top 3: 0 violations after the sixth pass, 56 s).

Scan inputs (first sign-off: shift hold -643 ps at SS, -392 ps at FF; 1.6T
setup -38 ps at the scan ends; 800G hold -1.9 ps). The specification times
``scan_in`` at the pin in shift with a minimum of 0, and the chains' first
flops sit behind the whole scan clock tree. The inputs now count from the
clock at the pin in the functional modes too, with 10% of the period. In
the last layout the scan inputs carry about 930 ps of delay cells at SS
(the hold that shift needs at FF), against about 1,300 ps that 1.6T allows
them; with the shift share of 40% the same cells missed 1.6T setup by
10.8 ps (top 8, final extraction).

Lane scan inputs in equivalence (first sign-off: 32 differ) and the scan
ends in 1.6T mode. The RTL now gates each lane scan input and each
``scan_out`` with ``scan_mode``; both sides then hold them at 0.

Port buffers (first sign-off: 499 ports). ``flow/top/port_buffers.tcl``
gives each port that meets logic a buffer beside its pin once the fences
are dropped, and two hold buffers on each encoder input. The first version
left an output port's old net with the port's name, so the written netlist
had the driver and the buffer both driving the port; equivalence on top 3
found every output different, 2,126 loops and as many nets that can fight,
while the gate-level bench passed. The port now takes a net of its name.

Slew (first sign-off: 12 pins, worst 696 ps). The flow's repair on the
global routes had not finished its first pass after 15 minutes (run A,
stopped). The step after global routing now buffers each pin over the
limit itself, in groups of up to eight loads; on top 6 it took 113 pins to
8. At the final extraction of top 8, 35 pins were still over the limit, the
worst a ring hop between lanes 4 and 6, 30 um apart, whose wire ran 275 um
round the crowded channel between rows 2 and 3 (599 ps). The loop now aims
at 60% of the limit.

VSS drop (first sign-off: 2.056%). The M7 pairs start 0.70 um inside the
core instead of 1.62 um, so the last VSS strap fits and VSS reaches the
east edge. The IR check on top 3 read 1.536% VDD and 1.745% VSS.

Clock slew on one ring_clk leaf (first sign-off: 106.6 ps at TT). Leaves of
the tree builder now span at most 40 um.

Hold in shift at the fast corner. With one register of the whole scan
clock as the reference, the tributaries missed hold by up to 32 ps and the
encoder inputs by up to 15 ps, because the scan clock's branches, matched
at SS, leave the fec_clk root 27 ps after the lane clock root at FF (top 2:
repair of 9,551 buffers over the slices, 320 flops still short). Each group
of functional ports now counts from a register of its own root (top 4: no
tributary short). The encoder inputs still missed by up to 15 ps, since an
input delay counted from a register gets no credit for the common clock
path and the slices sit about 480 ps deep at FF: two hold buffers at each
encoder pin (top 6: the repair of shift hold at FF found 143 ends and put
in 435 buffers, against 4,222 ends and 4,302 buffers on top 4).

Bank clocks. One inverter between a half column's two stacks fed all four
banks, so the upper stack's bank A, 94 um away, came about 10 ps after its
lane's flops at FF; on tops 2 and 4 the hold cells for its write data
filled the channel between lane and banks and the global route failed
(GRT-0232). Inverters above each stack fed from the spine's branch 100 um
away put long clock wires along those channels and the initial global route
failed (top 5 and 6, 301% at the worst gcell). Each stack now has a tap in
the gap above it beside the spine stage that passes there (rows 1 and 3 on
the branch through an inverter, row 2 on the middle stage through a buffer,
row 0 below its stack). The banks then come 95 ps ahead of the lanes' flops
at SS, and the worst write-data hold end at the global route was -0.6 ps
before repair (top 8).

Global route reserve. With a quarter of every layer in reserve the global
route counted 1,940 tracks across the west column's channel between rows 2
and 3 against 2,096 wires (top 5). It keeps 15% now.

Second whole sign-off (layout 11, commit ffdb545 with its configuration)
-------------------------------------------------------------------------

``signoff run signoff/fmap_top.toml --record`` on layout 11 ended
``SIGNOFF FAIL`` with 19 checks passed. Most failing items were pending
rows whose cause was gone (router markers, VSS drop, port buffers, clock
tree and slew, equivalence of the lane scan inputs, gate-level runs, 1.6T
setup, 800G hold). The rest:

.. code-block:: text

   slack hold/shift/FF   -0.058577 ns, scan_in[1] to u_xbar.trib_label[2004]/SI; 99 endpoints
   electrical slew/m1600/SS  12 pins over; worst slew_buffer144315/A 0.4638 ns (at most 0.32)
   sdc input_delay/m1600  scan_in[0] ...: no [[timing.port]] gives input_ns
                          (the SDC has [-0.4898, -0.401] ns against the mean clock arrival at SS)
   sdc input_delay/shift  s_axis0_tdata[0] ...: no [[timing.port]] gives input_ns
                          (the SDC has [0.008508, 4.009] ns against the mean clock arrival at SS)

Diagnosis and changes:

- The repairs after the shift hold step downsized its delay and hold
  cells, since 1.6T mode did not need them: the step now keeps them
  (dont_touch).
- Kept, those cells broke 1.6T setup at the scan inputs by 118 ps (layout
  12), since the chains' first flops hang about 480 ps down the scan
  clock at FF. Each chain now starts with a lockup latch on scan_clk by
  its pin; a latch on the lane clock's root (layout 13) still stood 560 ps
  down in shift behind the scan branch's matching delays and missed 1.6T
  setup by 570 ps.
- The sign-off holds every port with a delay to an entry, against the mean
  arrival, and an entry against the pin in a file that is not locked moves
  the locked budgets. The scan inputs are now timed on scan_clk in every
  mode, and the functional ports in shift keep 15 ps inside the 40% share
  on both sides.
- Slew: the metal fill's coupling, which the flow's own extraction before
  fill does not see, took 12 pins over the limit; the loop after global
  routing aims at 80% of it and makes a buffer that drives late loads a
  BUFx12f before grouping its loads. An ECO after detailed routing that
  rerouted the buffered nets left router violations and shorts when it
  touched 103 nets (layout 12), so it was taken out.

.. list-table:: Top layouts of this pass
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - A
     - bank gap, scan inputs at the pin, lane scan inputs gated, port
       buffers, flow's repair_design at the global route
     - stopped: repair_design unfinished after 15 minutes
   * - top 2
     - own slew loop at the global route, slew margin 40%
     - global route failed after hold repair at the banks (GRT-0232)
   * - top 3
     - two hold buffers on encoder inputs and tributaries
     - GDS, no router marker; setup -54.5 ps on tributaries; equivalence
       failed on the port nets' names
   * - top 4
     - functional ports in shift counted from their own roots; plain port
       buffers
     - 4,222 encoder ends short of shift hold; global route failed at the
       banks
   * - top 5
     - one hold buffer on encoder inputs, bank taps above each stack
     - initial global route failed (west channel, rows 2 and 3)
   * - top 6
     - two hold buffers on encoder inputs, 15% reserve
     - initial global route failed (301% beside the lane-to-bank channels)
   * - top 7 and 8
     - bank taps beside the spine; port nets keep the port's name
     - GDS, no router marker; final setup -10.8 ps (scan input budget),
       hold +8.5 ps at FF; 35 slew pins
   * - 9
     - scan inputs 10% of the lane period; slew loop aimed at 60%
     - global route failed: 1,292 pins buffered, a bank clock among them,
       and that bank's write data 90 ps short of hold
   * - 10 and 11
     - clock network left out of the slew loop; slew ECO after detailed
       routing
     - GDS; final setup +2.4 ps, hold +11.1 ps; second whole sign-off
       (above)
   * - 12
     - shift cells kept; 80% slew target; no ECO; 25% reserve
     - 1.6T setup -118.6 ps at the scan inputs after the repair
   * - 13
     - head latches on the lane clock's root
     - 1.6T setup -570 ps at the scan inputs after the repair
   * - 14
     - head latches on scan_clk; scan inputs on scan_clk in every mode
     - GDS, no router marker; final setup +10.8 ps, hold +9.5 ps (flow's
       report); third whole sign-off (below)
   * - 15 (top8 folder)
     - strong drivers on every wire into the lanes' ring inputs
     - worse: slew buffers' inputs at 1,001 ps at the final extraction;
       change not kept

Third whole sign-off (layout 14, commit 251ff84)
------------------------------------------------

``SIGNOFF FAIL`` with 23 checks passed. Equivalence (synthesized netlist
and RTL), gate-level runs, structure, routing, DRC, LVS, power, exceptions,
constraints, coverage (99.7% lines, 99.7% branches), mutants (86.7%, 90%
control) and the lane's own sign-off pass; setup is +23.8 ps over every
mode at SS. The failing items:

.. code-block:: text

   crossings other/scan_lockup_*_head  matches no crossing that an earlier entry has not taken
   ir drop/VDD           2.0574 % (at most 2), 14.4 mV at clkbuf_3_1__f__17489_ (106.38, 146.07)
   slack hold/shift/FF   -0.000391 ns, s_axis0_tvalid to u_slice0.s_tready/D; 1 endpoint
   clocks port_skew/shift/SS/scan_clk  0.68341 ns (at most 0.5), scan_lockup_12_head/CLK at 0.05826, mean 0.7417
   electrical slew/m1600/SS  19 pins over; worst u_lane6/ring_in_flit[18] 0.6979 ns (at most 0.3188)
   sdc input_delay/shift     sf_sync: [-0.03909, 3.991] ns against the mean clock arrival at SS
   sdc output_delay/shift    trib0_label[0] ...: [0.009087, 4.039] ns against the mean clock arrival at SS

Diagnosis, for the next pass:

- The crossing check does not judge scan paths; the head latches' entry
  was taken out of the configuration after this run.
- The head latches stand 683 ps before the scan clock's mean arrival in
  shift, over the 500 ps that the sign-off allows a port's registers. A
  clock delay of about 250 ps on their branch would bring them within it,
  at the cost of as much data delay at the scan pins in shift, which 1.6T
  mode, now timing the scan inputs on scan_clk, no longer pays for.
- The references of the tributaries and sf_sync in shift lie 24 to 54 ps
  off the scan clock's mean; the 15 ps kept inside the share is too little
  for them, and more would tighten hold at the same ports.
- Slew and the VDD drop both sit at the channel between rows 2 and 3 (west
  for the ring hops, east for the clock buffer), the most crowded place on
  the die after the bank stacks gained their gap.
