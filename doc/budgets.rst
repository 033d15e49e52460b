Port budgets
============

Every port of the block starts or ends at a top register beside its pin, and
every lane pin sits between a top register (or a bank) and a lane register.
The block's own port budgets are the customer's. We derive the lane's from
them by adding up what the top spends between its register and the lane pin,
so that the lane can be hardened alone and still fit once it is placed eight
times.

All budgets count from the mean clock arrival at the registers of the level
that is being timed, so neither level's clock insertion is part of them. The
scan ports of the block in shift are the exception: a tester drives them
against the clock at the pin. Every clock carries 27 ps of setup and 8 ps of
hold uncertainty, and every port is driven by a ``BUFx2_ASAP7_75t_R`` and
loaded with 4 fF.

Planning figures
----------------

The top's share of each lane budget is built from these figures. They are
estimates until the top is placed, and the top's own timing against the
lane's views replaces them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Repeated wire on M5 and M7, slow corner
     - 0.5 ps/um
     - the platform's M5 and M7 resistance and capacitance, with repeaters
       a little short of their best spacing
   * - Register clock to output, slow corner
     - 50 ps
     - ASAP7 flops at SS
   * - Register setup, slow corner
     - 20 ps
     - ASAP7 flops at SS
   * - Skew between a top register and the lanes' mean arrival
     - 100 ps
     - the requirement's skew limit per domain over the nine instances
   * - Ingress wire, slice to the farthest lane (row 3)
     - 380 um
     - the floorplan's four rows of 122 um tiles under the north slices
   * - Egress and calendar wire, south hub to the farthest lane (row 0)
     - 480 um
     - the 45 um hub, three tile rows and the run to the column
   * - Bank access
     - 218 ps, 240 ps derated
     - the bank's typical view with its 10% derate
   * - Bank setup and hold
     - 50 ps each, 55 ps derated
     - the bank's typical view
   * - Bank clock lead over the lane's flops
     - 50 ps slow, 30 ps fast
     - the top's clock tap for the banks

Block ports
-----------

These come from the requirements and the specification's limits. The last
column is what remains for the top between the pin and its register, after the
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max / min)
     - Output delay (max / min)
     - Left for the top
   * - ``s_axis*_tdata``, ``_tvalid``, ``_tlast``
     - fec_clk
     - 450 / 0 ps
     -
     - 523 ps
   * - ``s_axis*_tready``
     - fec_clk
     -
     - 400 / 0 ps
     - 573 ps
   * - ``sf_sync``
     - lane clock
     - 490 / 0 ps
     -
     - 372 ps in m1600
   * - ``trib*``
     - lane clock
     -
     - half the period / 0
     - 417 ps in m1600
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 40% / 0
     - 40% / 0
     - 2373 ps
   * - ``scan_in``, ``scan_out`` (shift, at the pin)
     - scan_clk
     - 40% / 0
     - 40% / 0
     - 5973 ps, clock insertion included

The lane clock is ``dsp_clk_a`` in m1600 and ``dsp_clk_b`` in m800. The
other ports only need a budget so that no endpoint is left untimed. In shift
the functional ports carry nothing, since the parent holds them, and get
the scan ports' share of ``scan_clk`` counted from its mean arrival, with
40 ps kept inside it at each end (input and output delays of 40 ps to
3,960 ps, held to 0.5% to 39.5% of the period by the project's sign-off
configuration). The encoder ports' registers (``fec_clk`` root) stand up
to 27 ps after the tributaries' (lane clock root) at the fast corner, and
with no margin the hold on either side of the mean took thousands of hold
buffers. In m1600 and m800 the scan inputs are timed on ``scan_clk`` from
its mean arrival, with 0 to 1,000 ps (10% of its period), since they enter
each chain through a lockup latch on ``scan_clk``, and the scan outputs
keep 40% of the lane period from the lane clock's mean arrival. The latch
stands on a short delayed branch of ``scan_clk``, about 330 ps down at SS,
so that the port skew check finds it within 500 ps of the scan clock's mean
arrival in shift.

Lane ports
----------

For a lane input the top's share is the launching register's clock to output,
the wire to the lane pin and the skew allowance. For a lane output it is the
wire, any top logic ahead of the capturing register, its setup and the skew.
The lane keeps the rest of the period less the uncertainty.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Clock
     - Budget (max / min)
     - Top's share
     - Left for the lane
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_stop``
     - fec_clk
     - input 600 / 0 ps
     - 50 + 190 + 100 = 340 ps
     - 373 ps
   * - ``in_ready``, ``in_busy``
     - fec_clk
     - output 600 / 0 ps
     - 190 + 100 (slice select) + 20 + 100 = 410 ps
     - 373 ps
   * - ``bank_*_addr``, ``_ce``, ``_we``, ``_wd``
     - lane_clk
     - output 150 / -25 ps
     - 50 + 55 + 10 = 115 ps
     - 712 ps in m1600
   * - ``bank_*_rd``
     - lane_clk
     - input 250 / 140 ps
     - 240 - 50 + 10 = 200 ps
     - 612 ps in m1600
   * - ``cal_*``
     - lane_clk
     - input 600 / 0 ps
     - 50 + 240 + 30 (fanout) + 100 = 420 ps
     - 262 ps in m1600
   * - ``eg_*``, ``bank_ready``
     - lane_clk
     - output 650 / 0 ps
     - 240 + 40 (crossbar) + 20 + 100 = 400 ps
     - 212 ps in m1600
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 60% / 0 each way
     - the wire of one hop
     - 1573 ps
   * - ``scan_in``, ``scan_out``
     - lane_clk
     - 60% / 0 each way
     - the wire and lockup latch of one hop
     - 3973 ps in shift
   * - ``rst_*_n``, ``lane_id``
     - none
     - 400 ps from the pin
     -
     -

Each lane-clock budget is written in picoseconds and kept in m800 and in
shift. The wires and the top's logic do not slow down with the clock, so the
lane simply gains the longer period. The ingress ports and the lane's
registers beside them are planned with the most slack, because the FIFO's
write side fans each data bit out to every entry.

The bank ports are different from the rest because the bank is not a
register of the top. Its clock pin is tapped about 50 ps ahead of the lane's
flops. That lead costs the lane's outputs setup time (lead plus the 55 ps
derated setup plus the wire) and gives the return data its margin, since the
data starts 50 ps early. At the fast corner only about 30 ps of the lead
remains, so the lane must hold its bank outputs for 55 - 30 = 25 ps, which is
the -25 ps minimum. The read data arrives no earlier than 218 x 0.9 - 50 =
146 ps, which sets the 140 ps minimum.

The ring and scan ports connect one lane to the next with no top register
between them, so both ends of a hop are lane budgets. The scan ports keep the
same share in m1600 and m800, where the chains carry nothing. With 60% as the outside
delay on each side, a hop's two lanes take at most 1573 ps each of the
4000 ps ring period, which leaves 827 ps for the wire between them. The
longest hop, from lane 1 in the north-east tile to lane 2 below lane 0, is
about 250 um (125 ps). The scan hops work the same way at 10 ns.

The raw resets and ``lane_id`` are not timed against a clock. The resets are
asserted asynchronously and synchronized inside, and ``lane_id`` is tied at
the top. A bound of 400 ps from the lane pin keeps their nets buffered. The
top bounds a reset at the lane period from its own pin, which leaves about
490 ps to reach the farthest lane.

Crossings
---------

Every path between two asynchronous clocks is bounded with a maximum delay
that ignores clock latency, and its hold check is cut. The bound is the
shorter period of the pair (888.89 ps between fec_clk and the lane clock in
m1600, 1000 ps in m800), so that a Gray pointer bit or a handshake's held
data has settled within one cycle of its reader. ``dsp_clk_a`` and
``dsp_clk_b`` come from one PLL with a fixed phase, so the paths between them
are timed as ordinary synchronous paths.
