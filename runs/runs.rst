Runs
====

Every run that decided something has its own record in this folder, under
the title given in the first column. Slacks are in picoseconds at the slow
corner (SS) for setup and at the worst corner for hold, from the timing that
the stage had: synthesis or placement estimates before routing, and
sign-off's extraction once the lane was routed. Overflow counts the gcell
edges over the global router's capacity after its reserve, and the DRC count
is the router's and the deck's markers together, stock markers aside. Area
is the cell area without fill, with the taps from the floorplan on.

Eight commits that rows and records below name (0756147, bb62153, b6d5a2f,
8f6feb7, c870262, cdec44d, 7883a4a and e7a26cc) were made in a working copy
that was lost before they reached this history. Their content landed
unchanged as the commits from 7e27ba5 ("Limits: the specification's outline
goals on die area") to the commit that adds this paragraph; the rows keep
the names under which the runs were made. The build folders of those runs
are gone, so their figures stand as recorded and are not rerun here; the
release run is recorded with commits of this history.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - Lane sizing by FIFO depth (DEPTH 5 to 7)
     - 2026-12-20
     - f89c85c and RTL
     - lane
     - synthesis
     - -3 to -1 (estimate)
     - not recorded
     - not timed
     - none
     - none
     - 1,596 to 1,785
   * - Lane through global placement (DEPTH 6)
     - 2026-12-20
     - e953f83 and outline
     - lane
     - global placement
     - 28.8
     - 0
     - 27.3 (slow)
     - none
     - none
     - 2,113
   * - Lane from placement to GDS, first layout
     - 2026-12-20
     - 02c9001 and lane stages
     - lane
     - GDS, sign-off slack
     - -277.4 (m800 scan ports)
     - -777
     - -44.2 (shift)
     - 0
     - 0
     - 2,339
   * - Lane from placement to GDS, second layout, and Whole sign-off of the routed lane
     - 2026-12-20
     - 3cc52d1 and lane stages
     - lane
     - GDS, whole sign-off
     - 71.6
     - 0
     - 6.9 (fast)
     - 5
     - 0
     - 2,343
   * - Top placement and clock trees on the routed lane's views
     - 2026-12-20
     - 23b2206 and top stages
     - top
     - clock trees and hold in shift
     - -895.1 (-22.7 before the shift hold step)
     - -103,417
     - -93.0 (-841.2 in shift)
     - trial route: 24,517 gcell edges short
     - not routed
     - 59,844 with macros
   * - Lane rebuilt after the ingress reset change, whole sign-off
     - 2026-12-20
     - 310b14e
     - lane
     - GDS, whole sign-off: SIGNOFF PASS
     - 59.9
     - 0
     - 8.1 (fast)
     - 5 edges over the reserve, with free tracks
     - 0
     - 2,326
   * - Routing the top
     - 2026-12-20
     - fe3525c and top stages
     - top
     - GDS
     - -39.6 (scan ends in 1.6T mode)
     - -88
     - 4.7 (fast)
     - 0 short, 704 over the reserve
     - 16
     - 60,597 with macros
   * - Whole sign-off of the routed top (record "Routing the top")
     - 2026-12-20
     - 7a2c1ac and its sign-off configuration
     - top
     - whole sign-off: SIGNOFF FAIL, 19 checks passed
     - -38.0
     - not recorded
     - -643.2 (shift, SS)
     - 0 short
     - 16 router markers, 0 deck markers
     - 7,040 without macros
   * - Lane rebuilt for the bank gap, whole sign-off (record "Second pass of
       the top")
     - 2026-12-21
     - c476776
     - lane
     - GDS, whole sign-off: SIGNOFF PASS; again on the current RTL
     - 26.0 (all modes)
     - 0
     - 9.6 (fast)
     - not recorded
     - 0
     - 2,330
   * - Second pass of the top, layouts A to 13
     - 2026-12-21
     - c476776 to 251ff84 and top stages
     - top
     - see the record's table; layouts 3, 8, 11 to GDS
     - -570 to +10.8 (per layout)
     - not recorded
     - -0.6 to +11.1
     - 0 to 3% of the die above 100%
     - 0 (layouts 3, 8, 11)
     - about 59,500 with macros
   * - Second whole sign-off of the top (layout 11)
     - 2026-12-21
     - ffdb545 and its sign-off configuration
     - top
     - whole sign-off: SIGNOFF FAIL, 19 checks passed
     - 10.2
     - not recorded
     - -58.6 (shift, FF)
     - none
     - 0
     - 5,938 without macros
   * - Third whole sign-off of the top (layout 14, record "Second pass of
       the top")
     - 2026-12-21
     - 251ff84 and its sign-off configuration
     - top
     - whole sign-off: SIGNOFF FAIL, 23 checks passed
     - 23.8
     - 0
     - -0.4 (shift, FF)
     - 0 short, 25% reserve
     - 0
     - 6,049 without macros
   * - Flat timing check, one session for each mode and corner (layout 14,
       record "Third pass of the top")
     - 2026-12-21
     - 0756147
     - top and lanes, flat
     - flat timing
     - 7.1
     - 0
     - -111.9 (shift, SS); -32.2 (1.6T, FF)
     - n/a
     - n/a
     - n/a
   * - Lane whole sign-off for the bench's rate round trip (record "Third
       pass of the top")
     - 2026-12-21
     - c870262, layout of c476776
     - lane
     - whole sign-off: SIGNOFF PASS, 28 checks passed
     - 26.0
     - 0
     - 9.6 (FF)
     - n/a
     - 0
     - 2,330
   * - Third pass of the top, layouts 15 to 18
     - 2026-12-21
     - bb62153 to b6d5a2f
     - top
     - layouts 17 and 18 to GDS; 15 and the two tap variants stopped
     - 23.0 (flow's final report, layout 17)
     - 0
     - 10.1 (flow's final report, FF)
     - 10 / 10 / 7,424 edges (layout 17)
     - 0 (layouts 17 and 18)
     - about 59,400 with macros
   * - Fourth whole sign-off of the top (layout 18, record "Third pass of
       the top")
     - 2026-12-21
     - 8f6feb7, stages of b6d5a2f
     - top
     - whole sign-off: SIGNOFF FAIL, 28 checks passed, slew open, record
       failed
     - 35.1
     - 0
     - 10.2 (FF)
     - 10 / 10 / 7,424 edges, 25% reserve
     - 0
     - 5,812 without macros
   * - Fifth whole sign-off of the top, with ``--record`` (layout 18,
       record "Third pass of the top")
     - 2026-12-21
     - 8f6feb7, stages of b6d5a2f
     - top
     - whole sign-off: SIGNOFF OPEN, 28 checks passed, slew open
     - 35.1
     - 0
     - 10.2 (FF)
     - 10 / 10 / 7,424 edges, 25% reserve
     - 0
     - 5,812 without macros
   * - Rebuild from scratch, old and shared scripts side by side (layout
       19, record "Release pass")
     - 2026-12-21
     - d192cb6 and 2e06455
     - lane and top
     - GDS; every stage's database equal between the two builds
     - lane +21.3 (flow's final report)
     - 0
     - lane +10.0 (flow's final report, FF)
     - as layout 18
     - 0
     - lane 2,352; top as layout 18
   * - ECO planned by load cluster (layout 20, record "Release pass")
     - 2026-12-21
     - faa43e8 (first round only)
     - top
     - ECO's first round: 77 pins over 304 ps before it, 10 over the limit
       after it (ECO's extraction)
     - 21.2 (flat, SS)
     - 0
     - -20.9 (flat, FF); -109.5 (flat shift, SS)
     - as layout 18
     - 0 (router)
     - about 59,400 with macros
   * - Tributary hold budget and lane shift cut (layout 21, record
       "Release pass"; reverted)
     - 2026-12-21
     - fa2e9ea
     - lane and top
     - ``--only electrical,routing,slack,sdc,clocks``: slew and routing
       passed, shift hold failed at TT and FF
     - 19.0 (flat, SS)
     - 0
     - -19.6 (top sign-off, shift, FF); -35.1 (flat, FF)
     - n/a
     - 0
     - n/a
   * - Release run: ``make signoff`` in a clean clone (layout 22, record
       "Release pass")
     - 2026-12-21
     - fa47373
     - lane and top
     - whole sign-offs: lane SIGNOFF PASS; top SIGNOFF FAIL, 29 checks passed, electrical failed on two slew pins
     - lane +26.0; top +35.2; flat +21.2
     - 0
     - lane +9.6; top +10.1 (FF); flat -21.1 (FF), -108.8 (shift, SS)
     - as layout 18
     - 0
     - lane 2,330; top 5,820 without macros
   * - Hand-off views of every mode and resolved constraints on the release
       layout (record "Hand-off views of every mode")
     - 2026-12-21
     - f4c0448 to the record
     - lane and top
     - hand-off views and their check; no layout step
     - as the release run
     - as the release run
     - port slacks of the resolved constraints within 0.002 ps of the
       committed ones
     - as the release run
     - as the release run
     - as the release run
   * - ECO on the sign-off's parasitics and shift branches matched on every
       register (layout 23, record "Release 1.1")
     - 2026-12-21
     - 3045b5a and 78b8b1d, without the tributary hold cells
     - top
     - ``--only electrical,slack``: electrical passed (20 items); flat
       timing (``make checks``)
     - top +73.7; flat +21.2
     - 0
     - top +8.4; flat -21.3 (FF), -79.3 (shift, SS), -49.1 (shift, FF)
     - as layout 22
     - 0 (router)
     - n/a
   * - Tributary hold cells beside the pins (layout 24, record
       "Release 1.1"; stopped)
     - 2026-12-21
     - 78b8b1d
     - top
     - ECO's first round in detailed routing, stopped after 38 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Lane shift skew budgets between the clocks (layout 25, record
       "Release 1.1"; reverted)
     - 2026-12-21
     - 2504a78
     - lane and top
     - lane whole sign-off SIGNOFF PASS; top ``--only slack``; flat timing
     - lane +45.6
     - 0
     - lane +8.2; top -23.3 (FF); flat -51.9 (FF), +14.5 (shift, SS),
       -4.4 (shift, FF)
     - n/a
     - 0 (router)
     - lane 2,558
   * - The release's flow from scratch (layout 26, record "Release 1.1")
     - 2026-12-21
     - 2ed7def
     - lane and top
     - whole sign-offs: lane SIGNOFF PASS; top SIGNOFF PASS, 28 checks
       passed (lock not applicable in that clone); flat timing
     - lane +26.0; top +14.5; flat +21.2
     - 0
     - lane +9.6; top +8.7; flat -24.0 (FF), -78.1 (shift, SS), -62.0
       (shift, FF)
     - as layout 22
     - 0
     - lane 2,330; top 5,904 without macros
   * - Tributary lead of 65 ps (layout 27, record "Release 1.1"; reverted)
     - 2026-12-21
     - a4a8a82
     - lane and top
     - to GDS through the ECO; two pins left over the slew limit by the
       ECO's own extraction; flat hold at the tributary outputs at FF
     - n/a
     - n/a
     - not read by the flat check (a session by hand, withdrawn)
     - n/a
     - 0 (router)
     - n/a
   * - ECO places with room, and out of blockages (layouts 28 and 29,
       record "Release 1.1"; stopped)
     - 2026-12-21
     - 86b3bc0, b884533
     - top
     - ECO's first round: 91 pins over after it (layout 28); 115 routing
       violations at the 21st iteration (layout 29)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 1.1 run: ``make signoff`` in a clean clone (layout 26, record
       "Release 1.1")
     - 2026-12-22
     - c4e1680
     - lane and top
     - whole sign-offs: lane SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30
       checks; own checks fail as listed (flat hold, pulse width)
     - lane +26.0; top +14.5; flat +21.2
     - 0
     - lane +9.6; top +8.7; flat -24.0 (FF), -78.1 (shift, SS), -62.0
       (shift, FF)
     - as layout 22
     - 0
     - lane 2,330; top 5,904 without macros
   * - Lane with the scan cells' exception and shift budgets (layout 30,
       record "Release 1.2")
     - 2026-12-22
     - e90f9b2 and constraints
     - lane and top
     - to GDS through the ECO; flat timing (router's extraction)
     - flat +20.5 (800G, SS)
     - 0
     - flat -31.3 (FF, tributary outputs); no synchronizer miss in shift
     - n/a
     - 0 (router)
     - n/a
   * - Clock match on layout 26 (layout 31, record "Release 1.2")
     - 2026-12-22
     - 8130e38 to 38d8f34
     - top
     - routed database to GDS; ``--only slack,electrical``; ``make checks``
     - top +14.6; flat +11.7
     - 0
     - top +10.2; flat -3.4 (FF), -94.0 (shift, SS), -50.2 (shift, FF)
     - as layout 26
     - 0 (router)
     - n/a
   * - West channel's wiring (layout 32, record "Release 1.2")
     - 2026-12-22
     - 4fc80d2, a49b6c7
     - top
     - to GDS through the ECO; ``--only slack,electrical``
     - top +40.6
     - 0
     - top +9.8
     - 0 edges short of free tracks
     - 0 (router)
     - n/a
   * - Tributary hold ECO with its keep-out (layout 33, record
       "Release 1.2")
     - 2026-12-22
     - 4175cb0 to 4c231f2
     - top
     - to GDS through the ECO stages; ``--only slack,electrical``; flat
       timing (router's extraction)
     - top +49.2
     - 0
     - top +0.2; flat +11.0 (FF)
     - n/a
     - 0 (router)
     - n/a
   * - First integration (layout 34, record "Release 1.2"; stopped)
     - 2026-12-22
     - 38d8f34 with a49b6c7
     - lane and top
     - stopped at the clock match's plan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Candidate (layout 35, record "Release 1.2")
     - 2026-12-22
     - dd73ed4
     - lane and top
     - whole sign-offs: every check passed but the record (and the top's
       levels, which reads the lane's); flat timing
     - lane +31.5; top +27.2; flat +19.7
     - 0
     - lane +7.5; top +8.6; flat +5.7 (FF), +8.6 (shift, FF)
     - 1 edge short of free tracks
     - 0
     - lane 2,334; top 5,959 without macros
   * - Release 1.2 run: ``make signoff`` in a clean clone (layout 35, record
       "Release 1.2")
     - 2026-12-22
     - c24367c
     - lane and top
     - whole sign-offs: lane SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30
       checks; own checks pass but the pulse width (listed)
     - lane +31.5; top +27.2; flat +19.7
     - 0
     - lane +7.5; top +8.6; flat +5.7 (FF), +8.6 (shift, FF)
     - 1 edge short of free tracks
     - 0
     - lane 2,334; top 5,959 without macros
   * - ECO 1 candidate on release 1.2's top (record "Release 1.3")
     - 2026-12-22
     - 2290cca
     - top (ECO 1)
     - layout ECO, whole sign-off of ``fmap_top_eco1``: every check passed
       but levels, which found no run of the lane's own in the build (the
       lane's run was then added, and levels and power rerun with
       ``--only``); ECO's own checks and hand-off check
     - ECO +27.2; flat +19.7
     - 0
     - ECO +8.6; flat +6.2 (FF), +8.6 (shift, FF)
     - n/a (incremental route of 51 nets)
     - 0
     - top 5,960 without macros
   * - Release 1.3 (record "Release 1.3")
     - 2026-12-22
     - 18d8c33, ECO sign-off rerun for 04235ec
     - both levels and ECO 1
     - ``make signoff`` in a clean clone: lane and top SIGNOFF PASS; ECO
       SIGNOFF FAIL on the release's golden vectors, then SIGNOFF PASS (31
       passed) on the same build after 04235ec; own checks pass but the
       pulse width
     - ECO +27.2; flat +19.7
     - 0
     - ECO +8.6; flat +6.2 (FF)
     - n/a (incremental route of 51 nets)
     - 0
     - top 5,960 without macros
   * - Release 1.4 candidate, spares on both levels (record "Release 1.4")
     - 2026-12-22
     - b09018a to b261eef
     - lane and top (spares)
     - spare stage, ``--only frozen,equiv,rtl,slack,electrical``, whole
       sign-offs of ``fmap_lane_spares`` (SIGNOFF PASS, 28) and
       ``fmap_top_spares`` (SIGNOFF PASS, 30), own checks
     - lane +31.5; top +27.2; flat +19.7
     - 0
     - lane +7.4; top +8.6; flat +6.1 (FF), +8.6 (shift, FF)
     - n/a (incremental route of 36 and 88 tie nets)
     - 0
     - lane 2,354; top 6,022 without macros
   * - Release 1.4 (record "Release 1.4")
     - 2026-12-22
     - b261eef
     - both levels of release 1.2, ECO 1 and the spares
     - ``make signoff`` in a clean clone: lane SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 31 checks; own checks pass but
       the pulse width; views comparison rerun after 6c5bcfc
     - lane +31.5; top +27.2; flat +19.7
     - 0
     - lane +7.4; top +8.6; flat +6.1 (FF), +8.6 (shift, FF)
     - n/a (incremental route of 36 and 88 tie nets)
     - 0
     - lane 2,354; top 6,022 without macros
   * - Release 1.5 candidate, both levels from the RTL with spares (record
       "Release 1.5")
     - 2026-12-23
     - 0642d48 to 6e7ad13
     - lane and top, then spares on both
     - GDS, spare stage, whole sign-offs with ``--record``: ``fmap_lane_spares``
       SIGNOFF PASS, 28; ``fmap_top_spares`` SIGNOFF PASS, 30; own checks
     - lane +57.1; top +54.4; flat +37.7
     - 0
     - lane +8.8; top +1.5 (shift, SS); flat +4.4 (FF)
     - 0 edges short of free tracks (305 over the adjusted capacity)
     - 0
     - lane 2,344; top 5,976 without macros
   * - Release 1.5 (record "Release 1.5")
     - 2026-12-23
     - 6e7ad13
     - both levels from the RTL, with spares
     - ``make signoff`` in a clean clone: lane SIGNOFF PASS, 29 checks; top
       SIGNOFF PASS, 31 checks; own checks pass but the pulse width; DEFs
       equal the candidate's
     - lane +57.1; top +54.4; flat +37.7
     - 0
     - lane +8.8; top +1.5 (shift, SS); flat +4.4 (FF)
     - 0 edges short of free tracks (305 over the adjusted capacity)
     - 0
     - lane 2,344; top 5,976 without macros
   * - Release 1.6 candidate, both levels from the RTL with spares (record
       "Release 1.6")
     - 2026-12-23
     - 62c904f
     - lane and top, then spares on both
     - GDS, spare stage, whole sign-offs with ``--record``: ``fmap_lane_spares``
       SIGNOFF PASS, 27; ``fmap_top_spares`` SIGNOFF PASS, 29; own checks
     - lane +61.0; top +17.3; flat +18.8
     - 0
     - lane +8.7; top +3.1 (shift, FF); flat +4.0 (FF)
     - 0 edges short of free tracks (419 over the adjusted capacity)
     - 0
     - lane 2,371; top 5,987 without macros
   * - Release 1.6 (record "Release 1.6")
     - 2026-12-23
     - 02cf7f9
     - both levels from the RTL, with spares
     - ``make signoff`` in a clean clone: lane SIGNOFF PASS, 29 checks; top
       SIGNOFF PASS, 31 checks; own checks pass but the pulse width; DEFs
       equal the candidate's
     - lane +61.0; top +17.3; flat +18.8
     - 0
     - lane +8.7; top +3.1 (shift, FF); flat +4.0 (FF)
     - 0 edges short of free tracks (419 over the adjusted capacity)
     - 0
     - lane 2,371; top 5,987 without macros
