Functional ECOs
===============

A functional change after release is made on the released routed top, so
that the released layout is kept and only the change is new. The release
itself stays buildable: its RTL, constraints, flow scripts and sign-off
configurations are never edited, and ``make`` still rebuilds it. Each ECO
has a folder of its own under ``eco/``, which holds the RTL, model and
testbench patches and the ECO's scripts. Make copies the release's sources
to ``build/ECO/src``, applies the patches there and builds from the copy.
Each ECO also has its own sign-off configuration, which includes the
locked limits of the top unchanged.

Releases 1.5 and 1.6 are laid out again from the sources, which hold ECO 1's
changes since release 1.5, so ECO 1's folder and ``signoff/fmap_top_eco1.toml`` are no
longer part of ``make signoff`` or CI. They run at commit 4a1af16, on
release 1.4's sources, and are kept as the worked example of a functional
ECO and of the netlist patch below.

ECO 1
-----

ECO 1 reverses the crossbar's rotation and raises the block identifier to
``0x464D0101``. During superframe m, tributary k now carries lane pair
(k - m) mod 4 instead of (k + m) mod 4. Everything else, ``CAL_STATUS``
included, behaves as in release 1.2. The lanes, their views and every pin
stay as they are.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/eco1/rtl.patch``
     - The select shift in ``fmap_xbar`` and ``BLOCK_ID`` in
       ``fmap_ring_head``
   * - ``eco/eco1/model.patch``, ``tb.patch``
     - The reference model and the testbench for the new mapping and
       identifier
   * - ``eco/eco1/eco.mk``
     - Patched sources, synthesis, plan, layout ECO, path reports and the
       picture
   * - ``eco/eco1/netlist_patch.py``
     - Comparison of the two synthesized netlists and the plan
   * - ``eco/eco1/eco.tcl``
     - The edits on the routed database
   * - ``signoff/fmap_top_eco1.toml``
     - The ECO's sign-off configuration, with ``[frozen]`` and the ECO's
       targets

Netlist patch
~~~~~~~~~~~~~

The patched RTL is synthesized with the release's settings (``make
eco1-synth``). Registers keep their names from one synthesis to the next,
and the gates between them do not, so the two netlists are compared by
function. Both are simulated on the same 4,096 random values at every
register output, port and macro pin, and each register input, macro input
and output port whose value differs is a changed point. Of 22,354 points,
17 changed, all of them register D pins:

.. list-table::
   :header-rows: 1

   * - Registers
     - Cone, release
     - Cone, patched
     - Patch
   * - ``u_xbar.select[k]`` for the 16 bits with p - k odd
     - 5 or 6 gates
     - 5 or 6 gates
     - D moves between the two nets of the release that decode rotation 1
       and rotation 3 (``_31063_`` and ``_31066_``), eight each way
   * - ``u_ring_head.lane_in_flit[1]``
     - 30 gates
     - 32 gates
     - New cone of 22 cells, from 6 nets of the release and the register
       and port nets, and 6 old gates swept

The planner builds each changed cone from the D pin back. A net of the
patched netlist whose function some net of the release already carries
is taken from the release, and any other gate is copied. Buffers and
inverters are always copied beside their loads, because the release's
copy may stand far away (the inverter that drives ``_19617_`` sits 200 um from
the ring head, and an early plan that reused it left three pins of that
net over their slew limit on the router's extraction). The plan (``build/eco1/plan/plan.txt``, ``make eco1-plan``) lists:

.. list-table::
   :header-rows: 1

   * - Edit
     - Count
   * - Cells added
     - 22 (9 INVx1 R, 1 INVx1 SL, 3 AND2x2, 2 OR2x2, 2 OA331x1, 2 AO32x1,
       1 AO21x1, 1 OA33x2, 1 OAI21x1)
   * - Cells removed
     - 6 (3 OA332x1, 2 INVx1, 1 AND3x1)
   * - Cells resized
     - 0
   * - Register pins reconnected
     - 17
   * - Nets whose pins change
     - 56

No register is added or removed, so the clock tree keeps every sink.

Layout ECO
~~~~~~~~~~

``eco/eco1/eco.tcl`` runs on release 1.2's final top database, after its
clock match, tributary hold and slew stages. It makes the plan's cells and
reconnections, checking each old net by name first, and sweeps from the
nets that lost a pin every cell left without a load. Each new cell is
placed at the middle of its loads, from the register back, and legalized
with every cell of the release locked. Filler cells are removed only within
2 um and two rows of each new cell. A new input on a buffered net of the
release then takes the copy in that buffer tree with a pin nearest to it.
Only the nets whose pins changed lose their wires, and the router routes
them again. Filler cells, the final report and the GDS merge with the lanes
follow as in the release flow (``make eco1-final``).

The select registers' paths into their D pins and out to the output
registers are timed at SS and FF before and after, on the sign-off's
extraction of each DEF (``make eco1-paths``). No path came out short, so
the script holds no repair.

.. list-table:: Worst slack in ps, 1.6T mode (candidate build, ``make eco1-paths``)
   :header-rows: 1

   * - Corner
     - Paths
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS
     - Into the 17 changed registers
     - +485.65
     - +484.71
     - +89.18
     - +66.19
   * - SS
     - Out of the 32 select registers
     - +196.84
     - +197.04
     - +45.73
     - +45.78
   * - FF
     - Into the 17 changed registers
     - +673.52
     - +672.90
     - +38.93
     - +26.89
   * - FF
     - Out of the 32 select registers
     - +516.02
     - +515.99
     - +13.98
     - +14.00

Targets and frozen check
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's configuration keeps ports, pins, pin order, outline, clock tree
and placement of release 1.2's final DEF. The six swept gates are listed
under ``except``. The targets were set from the plan: cells may exceed it
by 10%, and by at least two, for a repair that the path reports might call
for. The router also rips up and routes again some neighbours of each
changed net, so up to three times the plan's nets may be rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Target
   * - ``cells_added``
     - 22
     - at most 25
   * - ``cells_removed``
     - 6
     - at most 8
   * - ``cells_resized``
     - 0
     - at most 2
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 56
     - at most 168

Metal-only fixes with the spare cells
-------------------------------------

From release 1.4 both levels carry clusters of spare cells
(:doc:`floorplan`, "Spare cells"), so that a fix like ECO 1 can be made in
the metal layers alone: the base layers (wells, implants, active, gate and
the cells' own contacts and M1) and every cell's place stay as released, and
only routing changes. The spares are ``spare_cNN_<function>_<k>`` and their
tie cells ``spare_cNN_tielo<k>`` and ``spare_cNN_tiehi<k>``, all
``dont_touch``.

A metal-only fix is planned as ECO 1 was, from the patched RTL's synthesis
against the released netlist, but its new cells are mapped onto spares of
the nearest clusters instead of new instances. The patch needs, for each
cone, a spare of each function it uses within the distance bound, and a
spare buffer as a repeater where a wire is longer.

The layout script then works on the release's final database, as
``eco/eco1/eco.tcl`` does, with these differences:

- No cell is created, moved or resized, and no filler is touched.
  ``detailed_placement`` is not run.
- Each spare that the fix takes has its ``dont_touch`` cleared, its input
  pins disconnected from the cluster's tie nets and connected to the
  fix's nets, and its output connected to the loads. The tie cells stay,
  with fewer loads, or none.
- ``global_route -start_incremental``, the edits,
  ``odb::dbWire_destroy`` on every net whose pins changed (the tie nets
  that lost a pin included), ``global_route -end_incremental`` and
  ``detailed_route``. Fill is not placed again.
- Wires may change on the routing layers of the level (M2 to M6 in the
  lane, M2 to M7 at the top) and their vias, V1 down to the cells' M1 pins
  included. The cells' own M1 is part of the base layers. Note that the router may rip up and route
  again neighbours of the changed nets, which counts in ``nets_rerouted``.

The fix's sign-off configuration keeps ``base_layers`` with the other kinds
of ``[frozen]`` against the release's final DEF. That check fails on any cell
that was added, removed or moved, fill included, so a passing run shows
that only masks of metal and via layers differ. ``netlist`` is not kept,
since the spares' connections change, and the spares that the fix takes are
listed under ``except`` for ``logic``. The goals are ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` all at 0.
