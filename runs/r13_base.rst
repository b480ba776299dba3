Runs 28 to 31: the metal-change base of release 1.3
===================================================

The base lays out the 1200 MHz grade again with spare cells and the revision set in metal (section Metal-change base of the specification).
Every run synthesizes the patched copy with the revision cells at 833 ps (65,214 cells, 16 of them revision cells) and copies the pins from the release 1.0 floorplan.
The base's settings are the grade's with ``flow/settings_spare.tcl`` on top, its shift constraints are ``constraints/1200_spare/shift.sdc``, and its build folder is ``build/g1200_spare``.
Router figures are the router's own. Sign-off figures come from ``signoff run signoff/diuca_ntb_1200_spare.toml``.
Every figure that touches an SRAM rests on the typical-only macro views and is an estimate.

Run 28: the plan as first written
---------------------------------

Run 28 placed the 88 lattice clusters at the floorplan, each moved off a macro to the nearest free place, with the spare clock gate and the XOR cells in RVT.
The first placement stopped at the flow's constraint check, because the 352 spare flops had their clocks tied and left their pins untimed (the router's line is in ``tools/log_excerpts.rst``).
The spare flops were put on the core clock root, and the tree builder balanced them with the other sinks (review row B-9).
Run 28 then routed with no router marker, +21.8 ps of setup and +4.3 ps of hold at the router. Its sign-off passed the 24 checks that ran, up to the IR drop, and was stopped before the constraint and clock checks once the field was redrawn.
It missed two of the plan's own targets:

.. code-block:: text

   spares distance places 23427 failing 30 worst 135.054 168.046 ... needs_um 28.136 last flops limit 25 fail

* Distance. The two lattice points of the east column in the north band fall on reverse bank 3 and moved 10.5 um west, so places south of the bank found their second four flops 27.1 to 28.1 um away (row B-1). The floorplan now adds fill clusters where a place of the rows lacks two clusters within 22.5 um, and the own spare check measures the whole fix from the cells at every place.
* Overflow. The first global route kept 40 edges over and the route after repair 19 (``tools/log_excerpts.rst``), against 2 and 0 in run 27, most at the reverse banks' edges in the north band, where the lattice put two clusters in each bank channel.

Tries at the global route
-------------------------

The tries start from run 28's netlist with the fill of B, and run the flow to the global route after repair.
They differ from the layout of record in the clock gate and XOR flavor only.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - overflow, first route and after repair
     - setup at the global route (ps)
   * - run 28
     - lattice only, points moved off the macros
     - 40, 19
     - +11.8
   * - B
     - fill clusters where a place lacks a whole fix
     - 14, 3
     - +11.7
   * - C
     - B's clusters put in after global placement, over the placed logic, and made room for by detailed placement
     - 21, 6
     - +17.0
   * - D
     - C, each cluster at the least dense spot within 5 um of its point
     - 77, 18
     - not read
   * - E
     - B, and routing demand aimed at 0.9 of capacity in placement
     - 13, 5
     - not read
   * - F
     - C, and routing demand aimed at 0.9
     - 48, 15
     - not read
   * - G
     - B, and 6 um kept free of clusters in front of every macro's pins
     - 34, 24
     - not read
   * - H
     - run 30's placement and repair, the router given 100 rounds against overflow on the first route and after repair, then three more updates of the route after repair
     - 11, 2
     - +26.9, as run 30
   * - I
     - B, and placement held to half density in a 4 um band beyond the halo in front of every macro's pins
     - not routed
     - not read: worst slack at global placement -320 ps, against run 30's -138 ps
   * - J
     - run 30's placement, with each scan chain run through its slab one macro column at a time, so that it crosses each macro once rather than in every band of two rows
     - 6, 3
     - +19.7

* C and D place the logic without the spares, and both crowd the same gcells (x 36 to 39 um, y 108 to 110 um, in lane 2 east of the west segment column), which is where run 29 kept two of its three edges. The crowding comes from the base's own placement, which differs from the grade's by the revision cells and the read data logic around them.
* D moved clusters to where the placement was least dense, which is where the routability-driven placement had already spread the logic out of crowded routes, and made the overflow worse.
* E and F gain nothing over B, and G moved 16 clusters to fill holes elsewhere.
* B's rule is the plan's, since it is the simplest and routed best.
* H, I and J came after run 30, on the working build of commit a06f1bd, to the global route only. H shows that the router alone does not clear run 30's last two edges: its first route stops after nine rounds with 11 edges whatever the limit, and every later update ends at the same 2 edges (``tools/log_excerpts.rst``). Both lie where the only horizontal layer over a macro (M6) meets a macro's pin face or the 1.2 um strip above the reverse banks: reverse bank 3's read data crosses bank 2 to the read multiplexer between banks 1 and 2, and the ports above bank 1 are reached along the strip from their buffers west of it.
* J: run 30's chains cross the macros in every band of two rows that holds flops on both sides, on M6, and seven such hops crossed reverse bank 1 at its north edge. Chains that cross each macro once halved the first route's overflow (6 edges), but after repair 3 edges stayed, two of them on reverse bank 2's edges, where all 64 bits of reverse bank 3's read data cross bank 2 to the read multiplexer west of it, and setup at the global route fell by 7 ps. The change was not kept.
* I kept logic out of the macros' pin faces; the read and write logic then stood farther from its pins, global placement lost 182 ps of slack, and the bands also covered the row-end cells, which detailed placement refused. It was stopped there.

Runs 29 and 30
--------------

Run 29 took the committed settings: B's lattice and fill, the LVT clock gate and XOR cells (the fast RVT view has no A to Y arc on XOR2x2 and XNOR2x2, which the router's constraint check reported in try C), and the shift constraints that cut the hold of the chain flops' ``D`` pins.
Its global route kept 4 edges and 3 after repair, and detailed routing left no marker.
Its whole sign-off was stopped after the early check of the same constraints failed:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 481 s
           fail port_hold: 255 ports are timed against a clock for setup, with hold cut ...

The functional inputs whose only paths in shift mode end at chain flops' ``D`` pins kept their setup check with their hold cut, which sign-off does not allow for a clocked port.
The cut now takes setup with hold, and the early check then passed (exceptions, constrained, sdc).
Run 30 is the layout with that constraint file: the floorplan, placement and tree equal run 29's, and repair, which reads both modes, came out otherwise.

Run 30 is the working build of commit efc4935 on this machine.
Its global route kept 11 edges after the first route and 2 after repair, one at reverse bank 2's pin face (a gcell of 7 tracks) and one on the north edge beside reverse bank 1 (``tools/log_excerpts.rst``), and detailed routing left no marker.
The whole sign-off passed every check but the record, since ``runs/signoff.csv`` had no row for the base yet. A second run on the same build with ``--record`` wrote those rows and ended with SIGNOFF PASS (29 passed; not applicable: antenna, rebuilt, levels, faults, record). All eleven own checks passed, the spare check included, and the revision step trial passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  frozen       3 of 3 items passed
   PASS  clocks       13 of 13 items passed, 2839 s
   PASS  constrained  19 of 19 items passed, 2839 s
   figures: ... cell_area_um2=14304 wire_length_um=7.6216e+05 power_mw=97.038 period_ns=0.833 setup_slack_ns=0.036769 hold_slack_ns=0.002418
   spares distance places 21828 outside_rows 1599 failing 0 worst 1.080 122.056 ... needs_um 23.474 last invx1 limit 25 pass
   spares area_pct 2.80 limit 1 to 3 pass

* Slack. Setup is +36.8 ps at SS in functional mode, from lane 1's selected segment into its segment macro (an estimate, on the typical-only view), with ``xbar_ready[0]`` into lane 0's read pointer next at +37.2 ps. Hold is +2.4 ps at FF in functional mode, from ``req_hdr[416]`` into lane 3's skid register, and +3.9 ps in shift mode on a chain's ``SI``. The shift paths into the chain flops' ``D`` pins are cut, so release 1.2's thinnest path is not timed in the base.
* Spares. 88 lattice clusters and 9 fill clusters hold 2,813 cells and 400.2 um2, 2.80% of the 14,303.5 um2 of standard cells. Every place of the rows finds a whole fix within 23.5 um, and the 388 spare flops are sinks of the core tree and outside the chains. On copies of run 30's DEF the check failed as it must, without cluster ``spare_r05_c03`` (a place 28.3 um from its last OAI22) and with one NAND2 input taken off its tie. The scan shift check, which now drives random functional inputs, still fails on its bypassed chain.
* Revision step. ``make base-revision-trial`` moved bit 0's net from its ``TIELOx1`` to its ``TIEHIx1`` on a scratch copy, rerouted that net alone on M1 to M3, and changed no cell and no other net. The frozen check kept the base layers, pins and outline, and also M6, M7, V5 and V6 (7 of 7 items). The stepped netlist read ``ID`` as 0x4E54030C. The base wires of bit 1 reach M5 and of the other bits M3, inside the named layers.

.. code-block:: text

   bit  net          old driver                             new driver                             old layers         new layers
   0    _022823_     u_regs.u_revision.g_bit[0].u_low/L     u_regs.u_revision.g_bit[0].u_high/H    M1,V1,M2,V2,M3     M1,V1,M2,V2,M3
   cells compared: 345822, changed, added or removed: 0
   nets compared: 85114, rerouted: 1, other nets rewired: 0
   PASS  frozen       7 of 7 items passed, 235 s
   revision read 03 expected 03 pass (ID 4e54030c after 4 wait cycles)

``make base-changes`` compared the hand-off with release 1.2's: the LEF is unchanged and equal to release 1.0's, every other view is renewed, and the spare list is new.
After the shared flow scripts changed for the base, the working build also rebuilt release 1.0's layout byte for byte (``final.def`` c14eb511...), and the grade's floorplan and placement DEFs came out the same files as run 27's.

Run 31: make signoff from a clean checkout
------------------------------------------

Run 31 is ``make signoff BASE_SIGNOFF_FLAGS=--release`` in a clean checkout of commit a06f1bd with an empty build folder, on this machine, and the first whole run of the reworked target.
It built the four layouts side by side (three jobs), proved the base equal to the patched copy, then ran one sign-off at a time, release 1.0, the ECO of release 1.1, the grade of release 1.2 and the base, each level's own checks beside the next level's sign-off, and ended with the base's own checks, its hand-off comparison and the revision step trial.
The base's sign-off ran with ``--release``, so it is also the base's release run; its record check compared the figures with the rows that run 30 wrote.
Commits after a06f1bd change run records, documents and the pending row only.

* Layouts, 15 minutes from the start to the end of the equivalence steps: release 1.0 ``final.def`` c14eb511..., the ECO 43418d3c..., the grade df1d8b6b... and the base 872ba2cd..., each the same file as in the working build (the base's is run 30's). All equivalence steps passed, the base's three included.
* Sign-off, 54, 50, 55 and 55 minutes:

.. code-block:: text

   SIGNOFF PASS diuca_ntb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS diuca_ntb-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS diuca_ntb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed, 681 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diuca_ntb_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

* Own checks: ten of ten on release 1.0, on the ECO and on the grade, and eleven of eleven on the base, the spare check included (2,813 spare cells, 2.80% of the standard-cell area, a whole fix within 23.5 um of every place of the rows). ``make base-changes`` found the LEF unchanged and equal to release 1.0's, every other view renewed against release 1.2, and the spare list new. The revision step trial passed as in run 30: one net rerouted on M1 to M3, no cell changed, frozen 7 of 7 with the base layers, and ``ID`` read as 0x4E54030C.
* The whole run took 242 minutes, against the five hours allowed, with the machine's cores mostly idle during the four sign-offs.
* The figures equal run 30's, since the layout is the same file; the table below holds them.

Against run 27, the grade of release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - run 27 (release 1.2)
     - runs 30 and 31 (base)
   * - setup, SS, functional and shift
     - +38.0 ps, +473 ps
     - +36.8 ps, +5,565 ps (paths into chain ``D`` pins cut)
   * - hold, FF, functional and shift
     - +3.6 ps, +1.5 ps
     - +2.4 ps, +3.9 ps
   * - insertion, SS and FF
     - 307.2 ps, 184.4 ps
     - 322.6 ps, 195.1 ps
   * - skew among unscheduled flops, SS and FF
     - 33.2 ps, 30.6 ps
     - 38.7 ps, 28.9 ps
   * - worst schedule miss, SS and FF
     - 7.6 ps, 6.8 ps
     - 6.8 ps, 6.5 ps
   * - hold buffers
     - 5.63%
     - 4.84%
   * - SLVT cells
     - 5.88%
     - 6.72%
   * - power, workload (estimate)
     - 95.9 mW
     - 97.0 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.19%, 1.03%
     - 1.18%, 1.04%
   * - global route overflow, first route and after repair
     - 2, 0
     - 11, 2
   * - cells after synthesis, placed standard cells
     - 64,987, 83,445
     - 65,214, 86,134
   * - spare cells, share of standard-cell area
     - none
     - 2,813 in 97 clusters, 2.80%
   * - standard-cell area
     - 13,904 um2
     - 14,304 um2
   * - wire length
     - 759,525 um
     - 762,160 um
   * - hand-off views against flat timing
     - within 2.0 ps
     - within 7.4 ps (hold of ``req_hdr[295]``)
   * - router markers, DRC beyond a stock block
     - 0, 0
     - 0, 0

What failed or was not run
--------------------------

* The global route before detailed routing keeps 2 edges over by one track, against the plan's target of none, after eleven attempts (run 28, tries B to J, runs 29 and 30). It stands in ``signoff/pending`` with its cause, and the base is not signed off while it does, though its sign-off from a clean checkout (run 31) gave SIGNOFF PASS with ``--release``.
* Sign-off does not judge the global route; the count comes from the router's congestion report of the layout stage (``tools/log_excerpts.rst``).
* The revision step trial ran 02 to 03 only. Bits whose base wire reaches M5 would change M4 and M5 in a step, which the named layers allow.
* Functional hold at FF is +2.4 ps on ``req_hdr`` into lane 3's skid register, the base's thinnest margin, and the hand-off hold view of ``req_hdr[295]`` is 7.4 ps apart from flat timing, within the 10 ps tolerance.
* The spare field is sized to a whole fix of 40 gates in the clusters' proportions. A fix that needs more of one kind, such as delay cells for a segment macro's hold, finds them farther away (review row B-2).
* Sign-off lists mutant 94 as a survivor of the control set, as in runs 27 and 30; ``make mutant-proof`` proves it equal to the original lane, and the bench is locked.
