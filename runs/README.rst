Layout runs
===========

Each run starts from the synthesized netlist with ``NUM_WINDOWS`` at 12 (68,512 cells before scan, 21,900 flops) and goes through the floorplan and placement scripts as they stood.
Timing is at SS 0.63 V 100 C for setup and FF for hold, with the 5% derates of the SDC.
Placement and global-route figures come from the router's estimates, extracted figures from its own extraction, and every figure that touches an SRAM rests on the typical-only macro views, so all of them are estimates until sign-off reads them.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow (gcell edges)
     - router markers
     - DRC count beyond a stock block
     - cell area (um2)
   * - 1
     - detailed route
     - -0.0 (placed)
     - -0.0 (placed)
     - +5.2 (placed)
     - 3,090
     - 1,797
     - not run
     - 14,418
   * - 2
     - detailed route
     - -96.3 (global route)
     - -4,154.6
     - -5.5
     - 4,950
     - 256
     - not run
     - 14,418
   * - 3
     - whole sign-off
     - +3.8 (extracted)
     - 0.0
     - +1.6
     - 4,950
     - 237
     - 0 (drc passed)
     - 14,706
   * - 4
     - GDS
     - +17.1 (extracted)
     - 0.0
     - +3.3
     - 2,814
     - 264
     - not run
     - 14,686
   * - 5
     - GDS, slack and electrical sign-off
     - +34.8 (sign-off)
     - 0.0
     - +1.1 (sign-off)
     - 2,553
     - 303
     - not run
     - 14,827
   * - 6
     - GDS, slack and electrical sign-off
     - +22.4 (sign-off)
     - 0.0
     - -16.6 (sign-off, shift FF)
     - 2,768
     - 318
     - not run
     - 14,817
   * - 7
     - GDS, slack and electrical sign-off
     - +19.3 (sign-off)
     - 0.0
     - +2.2 (sign-off)
     - 2,768
     - 302
     - not run
     - 14,817
   * - 8
     - GDS
     - +2.2 (extracted)
     - 0.0
     - +2.7 (extracted)
     - 57
     - 902
     - not run
     - not kept
   * - 9
     - whole sign-off
     - +38.4 (sign-off)
     - 0.0
     - +3.7 (sign-off, FF)
     - 31
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,019
   * - 10
     - GDS, slack and electrical sign-off
     - +25.9 (sign-off)
     - 0.0
     - +1.9 (sign-off)
     - 3
     - 0
     - not run
     - 14,105
   * - 11
     - whole sign-off
     - +28.7 (sign-off)
     - 0.0
     - -0.5 (sign-off, shift SS)
     - 12 (5 after repair)
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,093
   * - 12
     - whole sign-off, SIGNOFF PASS
     - +28.7 (sign-off)
     - 0.0
     - +3.7 (sign-off, FF)
     - 12 (5 after repair)
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,093
   * - 13
     - GDS, slack and electrical sign-off, clock check at SS failed
     - +12.0 (sign-off)
     - 0.0
     - +3.1 (sign-off)
     - 6 (2 after repair)
     - 0
     - not run
     - not kept
   * - 14
     - whole sign-off, SIGNOFF PASS, release 1.0
     - +28.7 (sign-off)
     - 0.0
     - +3.7 (sign-off, FF)
     - 12 (5 after repair)
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,093
   * - 15
     - release 1.1 ECO on run 14's layout, whole sign-off with ``--record``: SIGNOFF FAIL (frozen before the removed gates were listed, goal on rerouted nets)
     - +25.1 (sign-off)
     - 0.0
     - +3.3 (sign-off, FF)
     - as run 14 (incremental route)
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,113
   * - 16
     - ``make signoff`` of commit b3f0e5a: release 1.0 and the ECO, the same layouts as runs 14 and 15
     - +25.1 (sign-off, ECO)
     - 0.0
     - +3.3 (sign-off, FF, ECO)
     - as run 14
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,113
   * - 17
     - release 1.1 ECO with the 1.0 wires held and new cells on free tracks, whole sign-off: every check passed, own clock check failed (insertion 354.7 ps, free list 18.1 ps off its entry)
     - +24.1 (sign-off, ECO)
     - 0.0
     - +3.2 (sign-off, FF, ECO)
     - as run 14
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,114
   * - 18
     - ``make signoff`` of commit a5b7826: release 1.0 and the ECO with the held clock trunk widened, SIGNOFF PASS and SIGNOFF OPEN on the rerouted-net goal
     - +17.9 (sign-off, ECO)
     - 0.0
     - +3.7 (sign-off, FF, ECO)
     - as run 14
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,114
   * - 19
     - release 1.1 ECO with the read data terms, working build of commit fe804dc, whole sign-off with ``--record``: SIGNOFF PASS, ten own checks passed
     - +27.4 (sign-off, ECO)
     - 0.0
     - +3.4 (sign-off, FF, ECO)
     - as run 14
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,114
   * - 20
     - ``make signoff`` of commit 11f4d31: release 1.0 and the ECO of run 19, byte for byte, SIGNOFF PASS for both
     - +27.4 (sign-off, ECO)
     - 0.0
     - +3.4 (sign-off, FF, ECO)
     - as run 14
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,114
   * - 21
     - 1200 MHz grade with release 1.0's settings, slack and electrical sign-off: electrical failed (scan enable slew), own clock check failed (insertion 365.5 ps); tries A to M3 to the global route (``r12_grade_1200.rst``)
     - +21.4 (sign-off)
     - 0.0
     - +4.9 (sign-off, FF)
     - 66 (69 after repair)
     - 0
     - not run
     - 13,952
   * - 22
     - grade with the plan's settings, slack and electrical sign-off and own clock and cell checks passed
     - +32.4 (sign-off)
     - 0.0
     - +4.3 (sign-off, FF)
     - 5 (2 after repair)
     - 0
     - not run
     - 13,819
   * - 23
     - grade with the review's fixes (own shift constraints, FF offset 15 ps), GDS
     - +27.1 (extracted)
     - 0.0
     - +4.3 (extracted, FF)
     - 5 (2 after repair)
     - 0
     - not run
     - not measured
   * - 24
     - grade with try K's placement, GDS, not taken
     - +4.6 (extracted)
     - 0.0
     - +4.7 (extracted, FF)
     - 2 (1 after repair)
     - 0
     - not run
     - not measured
   * - 25
     - grade, working build with run 23's settings and the grade's design file, whole sign-off with ``--record``: SIGNOFF PASS, ten own checks passed
     - +32.4 (sign-off)
     - 0.0
     - +4.3 (sign-off, FF)
     - 5 (2 after repair)
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 13,819
   * - 26
     - grade, working build, run 25's placement routed globally without slack weighting, slack and electrical sign-off
     - +38.0 (sign-off)
     - 0.0
     - +1.5 (sign-off, FF)
     - 2 (0 after repair)
     - 0
     - not run
     - 13,904
   * - 27
     - ``make signoff`` in a clean checkout of commit 086f7b9: releases 1.0 and 1.1 byte for byte, the grade equal to run 26, SIGNOFF PASS for all three with ``--record`` for the grade, ten own checks passed on each
     - +38.0 (sign-off)
     - 0.0
     - +1.5 (sign-off, FF)
     - 2 (0 after repair)
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 13,904
   * - 28
     - metal-change base, working build, lattice clusters only; sign-off stopped after the IR drop, 24 checks passed
     - +21.8 (router)
     - 0.0
     - +4.3 (router, FF)
     - 40 (19 after repair)
     - 0
     - not run
     - not read
   * - 29
     - base, fill clusters, LVT clock gate and XOR cells; sign-off stopped after the early check failed the shift constraints
     - +21.1 (router)
     - 0.0
     - +4.1 (router, FF)
     - 4 (3 after repair)
     - 0
     - not run
     - not read
   * - 30
     - base, shift paths into the chain flops' ``D`` pins cut whole; whole sign-off (all but the record passed), then again with ``--record``, eleven own checks and the revision step trial passed
     - +36.8 (sign-off)
     - 0.0
     - +2.4 (sign-off, FF)
     - 11 (2 after repair)
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,304
   * - 31
     - ``make signoff BASE_SIGNOFF_FLAGS=--release`` in a clean checkout of commit a06f1bd, 242 minutes: releases 1.0, 1.1 and 1.2 byte for byte and SIGNOFF PASS, the base byte for byte run 30's and SIGNOFF PASS with ``--release`` (30 passed), ten own checks on each release and eleven on the base, the revision step trial passed
     - +36.8 (sign-off)
     - 0.0
     - +2.4 (sign-off, FF)
     - 11 (2 after repair)
     - 0
     - 0 (drc passed, 59 of 294 windows)
     - 14,304
   * - 32
     - release 1.4, patched netlist placed from nothing; ECO rounds, not signed off
     - -0.5 (router, after ECO)
     - not read
     - -10.9 (router, FF)
     - 133 (47 after repair)
     - 0
     - not run
     - not read
   * - 33
     - release 1.4 placed from release 1.3's placement; whole sign-off with ``--record`` passed, three own checks failed (tree builder copied the core clock mux)
     - +30.7 (sign-off)
     - 0.0
     - +3.2 (sign-off, FF)
     - 26 (20 after repair)
     - 0
     - 0 (drc passed)
     - 14,604
   * - 34
     - run 33's placement, one clock root, free-list leaves delayed (try G by make); eleven own checks passed, sign-off stopped after the RTL check for one hold miss
     - +10.5 (router, after ECO)
     - not read
     - -0.5 (sign-off, FF)
     - 32 (22 after repair)
     - 0
     - not run
     - not read
   * - 35
     - ``make signoff BASE_SIGNOFF_FLAGS=--record`` in a clean checkout of commit d991058, 69 minutes: release 1.0 byte for byte, release 1.4 with the hold pad, SIGNOFF PASS (28 passed), eleven own checks and the revision step trial passed
     - +14.1 (sign-off)
     - 0.0
     - +3.6 (sign-off, FF)
     - 32 (22 after repair)
     - 0
     - 0 (drc passed)
     - 14,509
   * - 36
     - ``make signoff BASE_SIGNOFF_FLAGS=--record`` in a clean checkout of commit c1a28b9, 79 minutes: release 1.0 byte for byte, release 1.4 placed with the routing aim at nine tenths, SIGNOFF PASS (29 passed), eleven own checks and the revision step trial passed
     - +15.4 (sign-off)
     - 0.0
     - +3.4 (sign-off, FF)
     - 20 (10 after repair)
     - 0
     - 0 (drc passed)
     - 14,548

Runs 1 to 3 time the functional mode only. Runs 4 and later time both modes at both corners in every stage after the clock tree, and their WNS is the worst of the four.
The cell area counts standard cells without taps and fill. The macros add 3,853 um2.

Records:

- ``schedule_trials.rst``: the first skew schedule, and why the reverse-table and free-list offsets went back to zero.
- ``r1_pins_off_track.rst``: pins between the routing tracks.
- ``r2_global_route_repair.rst``: setup lost between placement and global route.
- ``r3_first_signoff.rst``: the first whole sign-off, and what run 4 changed.
- ``r4_schedule_on_routed.rst``: the schedule and the insertion limit on the routed layout, and the ECO rounds of run 5.
- ``r5_clean_build.rst``: runs 8 and 9 from ``make layout``, the bank offsets, the overflow on M6, the feeds of the power grid, and the whole sign-off of run 9.
- ``schedule_both_corners.rst``: the skew table at SS and FF, the land buffers and the RVT chains, tried on run 9's floorplan.
- ``r6_global_route_overflow.rst``: run 10, the segment columns moved to the ends of the lanes.
- ``r7_integration.rst``: run 11, the review fixes with the new floorplan and schedule, and its three sign-off failures.
- ``r8_signoff_of_record.rst``: run 12, the sign-off of record from a clean checkout.
- ``r9_allocator_region.rst``: run 13, the allocator's write side held by the north band, which halved the overflow and missed two clock targets.
- ``r10_release.rst``: run 14, the release run of 1.0 from a clean checkout, the same layout as run 12.
- ``r11_eco1.rst``: runs 15 to 18, release 1.1 as an ECO on the 1.0 layout: the patch, the refused reuse, the clock of the new gate, and the goal on rerouted nets with the held route of runs 17 and 18, with ``r11_eco1_cells.png``, the cells that the ECO added (``make eco-pictures``).
- ``r13_base.rst``: runs 28 to 31, the metal-change base of release 1.3: the lattice of spare clusters and its hole, the fill, the tries at the global route, the shift constraints, the sign-off and the revision step trial of run 30, and the release run from a clean checkout (run 31), with ``r13_base_layout.png``, ``r13_base_placement_units.png``, ``r13_base_congestion.png`` and ``r13_base_spare_cells.png`` (made by ``make base-pictures`` at commit 60c799a).
- ``r14_tag_read.rst``: runs 32 to 36, release 1.4 with the repaired ``TAG_READ``: the placement from nothing and from release 1.3's, the copied clock mux, the free list's early leaves, the hold pad, the release run from a clean checkout (run 35) and the placement's routing aim (run 36), with ``r14_tag_read_layout.png``, ``r14_tag_read_placement_units.png``, ``r14_tag_read_congestion.png`` and ``r14_tag_read_spare_cells.png`` (``make base-pictures``).
- ``r12_grade_1200.rst``: runs 21 to 27, the 1200 MHz grade of release 1.2: release 1.0's settings at 833 ps, the tries to the global route, the plan's and the review's settings, the sign-off of run 25, the route without slack weighting (run 26) and the release run from a clean checkout (run 27), with ``r12_grade_layout.png``, ``r12_grade_placement_units.png`` and ``r12_grade_congestion.png`` (``make grade-pictures``).

Pictures of run 14, which are the same files as run 12's, made by ``make pictures`` (``scripts/layout_pictures.py``):

- ``layout.png``: the routed layout, M2 to M7.
- ``placement_units.png``: the placement coloured by unit, with the macros outlined.
- ``congestion.png``: the usage of the global route that OpenROAD makes of the final placement, horizontal and vertical layers apart.

.. image:: layout.png
   :alt: routed layout of run 14
