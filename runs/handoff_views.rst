Hand-off views of every mode
============================

The release hand-off could not serve a parent with its own timer. Its SDCs
were copies of the committed ones, which source a procedure file of the
sign-off command for their port budgets, and its Liberty views were written
in 1.6T mode only, so the top's held no data arcs from ``dsp_clk_b`` and the
parent could not time 800G mode or shift. This pass resolved the
constraints at every corner, wrote the views of every mode, and added a
check that the resolved constraints give the committed ones' port slacks.

Run
---

- Date 2026-12-21, on commits f4c0448 to the commit that adds this record.
- The release layout (layout 22, record "Release pass", built from
  fa47373), in a copy of its build folder. No layout step ran: make was told
  with ``-o`` not to remake the final databases, netlists, DEFs, GDS, the
  1.6T views and the top's ECO and final stamps. The 1.6T views that the
  top's layout reads were compared byte for byte afterwards and are
  unchanged.
- ``make handoff``, ``make handoff-check`` and ``make handoff-check-bad``,
  every timing session on 4 threads. The whole run took 38 minutes. Each of
  the top's sessions took about 2 minutes to resolve a file and 1 minute to
  check it.

Liberty views
-------------

The views step read the 1.6T SDC only. Each level now has a view of each
mode at each corner, written from the mode's SDC without driving cells and
the SPEF that the 1.6T step wrote. ``scripts/liberty_arcs.py`` counts the
arcs by related clock (SS, the other corners alike):

.. code-block:: text

   fmap_top_m800_slow.lib: dsp_clk_b 2075 (setup 18, hold 1, clock to output 2056), fec_clk 4138 ...
   fmap_top_shift_slow.lib: scan_clk 6381 (setup 2129, hold 2126, clock to output 2126), combinational 0

.. list-table:: Data arcs of the top's views at SS
   :header-rows: 1

   * - Mode
     - Before (the 1.6T view)
     - After (the mode's own view)
   * - ``m800``, from ``dsp_clk_b``
     - none
     - 2,075
   * - shift, from ``scan_clk``
     - 32
     - 6,381

The ``m1600`` views agree with the 1.6T ones to 0.15 ps where their tables
share breakpoints. The lane's three modes give the same arcs.

Constraints
-----------

A first session resolved the references in the place-and-route tool and
missed the sign-off by far. With the sign-off's own SPEF and the committed
file, it gave the top's worst tributary output 59.04 ps of setup slack at SS
in 1.6T mode, where the sign-off reports 89.22 ps. Its report showed why:

.. code-block:: text

   1343.01 ^ u_xbar.trib_label[137]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   -27.00 1316.01   clock uncertainty
    41.73 1357.74   clock reconvergence pessimism
  -444.45  913.29   output external delay

That timer counts an output delay from the reference pin's early arrival
and removes the pessimism of the shared tree, and it chose another register
near the mean. OpenROAD, which the sign-off runs, counts it from the pin's
late arrival (530.48 ps after the edge) without that removal. In OpenROAD on
the hand-off netlist with the sign-off's SPEF, the committed file gave the
sign-off's four reference registers and its figures exactly: output setup
89.22 ps, output hold 96.36 ps and 65.80 ps at ``s_axis2_tdata[71]``. The
hand-off sessions run in OpenROAD.

On the hand-off SPEF, which is the layout flow's own extraction, the same
session picks other reference registers (``scan_lockup_3_0`` for
``dsp_clk_a`` at SS) and single ports move by up to 19.8 ps in setup
(``ring_in_valid``) and 12.6 ps in hold (``trib1_label[276]``) from the
sign-off's figures. A check against the sign-off's report could not have
held a few picoseconds, and the report has no figure for the input ports,
so the check compares with a reference session on the hand-off views.

.. list-table:: Hand-off check on the release layout
   :header-rows: 1

   * - Check
     - Result
   * - 18 sessions (2 levels, 3 modes, 3 corners), each port's setup and
       hold slack against the committed constraints
     - all agree, largest difference 0.002 ps, tolerance 1 ps
   * - The lane's 1.6T file at SS, ``in_valid`` 20 ps later
     - fails: ``in_valid setup 39.88 ps against 59.88 ps``
   * - A missing SDC, an unknown command in it, an unreadable slack table
     - each fails with its own message

While the check was written, its first full run reported the top's worst
input setup as -2015.39 ps in 1.6T mode. That was ``ring_in_flit[0]``, an
input that the netlist leaves unconnected, to which the timer gives its
arrival negated as slack. Such ports are now marked and left out.

Not run
-------

CI and ``make signoff`` were not run, and CI does not run the check, because
it has no routed layout. The resolved files were read only by OpenROAD, not
by another vendor's timer. The hand-off SPEF still differs from the
sign-off's extraction as above.
