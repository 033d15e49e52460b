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

The sign-off's parasitics
-------------------------

The hand-off still carried the SPEF that the views step writes, which is the
router's own extraction, although OpenROAD's extraction of the routed DEF
gives the sign-off's SPEF byte for byte (record "Release 1.1"). And
``make handoff`` deleted ``build/lane/views/*.spef`` and
``build/top/views/*.spef`` at its end, because a pattern rule made them and
make took them for intermediate files. The release 1.1 run printed:

.. code-block:: text

   rm build/lane/views/fmap_lane_slow.spef build/top/views/fmap_top_typical.spef ...

The sign-off extracts each level once, in OpenROAD, from the DEF read with
the kit's LEFs, with each cut layer given the kit's via resistance and with
the kit's one set of extraction rules. It times SS, TT and FF on that one
file, and its ``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same.
``scripts/extract_spef.tcl`` now does the same for both levels, and one
rule of ``mk/handoff.mk`` writes its result as the SPEF of each corner in
the views folder, as named targets that make keeps. The views of every mode
and the resolved constraints read these files. The 1.6T views, which the
top's layout and its sign-off read, keep the router's extraction, written
beside them as ``fmap_lane_slow_flow.spef`` and so on. ``make handoff-check``
now also compares each hand-off SPEF with the sign-off's of the same corner
(``scripts/spef_compare.py``).

Run
~~~

- Date 2026-12-22, on the commits that add this section, in a copy of the
  release 1.1 run's build folder (the lane's layout and the top's layout
  26). make was told with ``-o`` not to remake the final databases, DEFs,
  netlists and GDS of either level.
- ``make handoff`` (17 minutes), ``make handoff-check`` (7 minutes) and
  ``make handoff-check-bad``, with ``PNR_CORES=4 HANDOFF_THREADS=4
  CHECK_THREADS=4``. The check compared with the release run's sign-off,
  which read the same DEFs.
- The 1.6T views and LEFs of both levels were made again with the changed
  views step and are byte for byte the release run's, so the inputs of the
  top's layout did not move. The ``_flow.spef`` files equal the release
  hand-off's SPEFs. make removed no file.

.. code-block:: text

   extracted 14555 nets of fmap_lane into 3 files
   extracted 52338 nets of fmap_top into 3 files
   ok   fmap_top slow: the SPEF equals build/signoff/fmap_top_full/parasitics/SS.spef apart from its date, 52327 nets
   note fmap_top m1600 slow: the sign-off's outputs setup 102.86, hold 101.62 ps; here 102.86, 101.62 ps
   hand-off check: 6 SPEFs equal the sign-off's, and 18 sessions agree with the committed constraints within 1 ps
   ok   handoff-spef-changed: fails with 'FAIL hand-off SPEF: fmap_lane slow: line 42718 of build/handoff_check/bad/resistor.spef differs ...

Results
~~~~~~~

All six SPEFs (two levels, three corners) equal the sign-off's apart from
the date line, and all 18 check sessions agreed with their references to
0.002 ps. The six bad inputs of ``make handoff-check-bad`` each failed with
their own message, the lane's shifted ``in_valid`` now with ``in_valid
setup 42.87 ps against 62.87 ps``.

Against the old hand-off, single port slacks with the committed constraints
moved by up to 12.4 ps in the lane (``bank_a_wd[41]`` at SS, every mode)
and 18.3 ps at the top in 1.6T and 800G mode (setup of ``trib1_label[325]``
at TT, and 17.3 ps at ``ring_in_valid`` at SS). In shift the top's output
``scan_out[7]`` moved by up to 42.3 ps, since the session now takes the
sign-off's ``scan_clk`` reference (``u_slice4.spare_data[231]`` in place of
``scan_lockup_9_3`` at SS). The resolved files' references are now the
sign-off's in every mode and corner, but for the lane's ``fec_clk`` in
shift.

The sign-off's report holds every output port's slack in its timing tables
(``timing/MODE/CORNER/sta.tsv``), which were read once for this table; the
check itself reads only the worst.

.. list-table:: Largest difference of a single output port's slack from the sign-off, over every corner (ps)
   :header-rows: 1

   * - Level, modes
     - Before (router's extraction)
     - After (sign-off's extraction)
   * - Lane, 1.6T and 800G
     - 12.37 (``bank_a_wd[41]`` setup, 800G, SS)
     - 0.001
   * - Lane, shift
     - 12.37 (``bank_a_wd[41]`` setup, SS)
     - 5.82 (``in_busy`` setup, SS)
   * - Top, 1.6T and 800G
     - 18.26 (``trib1_label[325]`` setup, 1.6T, TT)
     - 0.001
   * - Top, shift
     - 43.88 (``scan_out[7]`` setup, FF)
     - 4.38 (``scan_out[15]`` setup, SS)

What is left in shift has two causes that the SPEF does not touch. In the
lane, with ``scan_en`` high, the timer passes no rising edge through a
clock gate as the kit's Liberty describes it, so the session leaves the
gated registers out of the mean and takes ``u_fifo.write_select[0]`` as the
``fec_clk`` reference where the sign-off takes
``u_fifo.g_entry[2].stored[219]``. A session by hand with the sign-off's
own copy of the Liberty, which passes the clock there, took the sign-off's
register and gave every lane output in shift at SS within 0.001 ps. At the
top, the sign-off times shift with the lane's 1.6T view and the hand-off
with its shift view.

The ``m1600`` views moved from the 1.6T views, with which they had agreed
to 0.18 ps in the lane and 0.65 ps at the top. At SS, at the breakpoints
that the tables share, the lane's now differ by up to 13.1 ps (clock to
``bank_b_wd[41]``) and the top's by up to 25.2 ps (clock to
``trib1_label[325]``) and 43.3 ps on the minimum period of ``fec_clk``.
These comparisons were made by hand and are not kept.

Not run
~~~~~~~

CI, ``make signoff`` and the sign-off were not run. Flat timing
(``make checks``) still reads each level's ``6_final.spef`` from the layout
flow and was not run again. The hand-off sessions still read the kit's
Liberty for the clock gates, so the lane's shift constraints keep their own
``fec_clk`` reference. The 1.6T views of both levels rest on the router's
extraction until a new layout is made from views on the sign-off's.
