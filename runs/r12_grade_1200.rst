Runs 21 to 27: the 1200 MHz grade
==================================

The grade of release 1.2 is a new layout of release 1.1's patched RTL at ``core_clk`` = 833 ps, in the slot of release 1.0.
Every run below synthesizes the patched copy at 833 ps (64,987 cells, 2.5% SLVT) and copies the 1,585 pins from the release 1.0 floorplan, whose PINS section they reproduce byte for byte.
Slack is at SS for setup and at FF for hold, worst over both modes.
Router figures are the router's own, on the placement estimate, the global routes or its extraction; sign-off figures come from ``signoff run signoff/diuca_ntb_1200.toml``.
Every figure that touches an SRAM rests on the typical-only macro views and is an estimate.

Run 21: release 1.0's settings at 833 ps
----------------------------------------

Run 21 took the release 1.0 floorplan, placement, tree and repair settings unchanged, with the grade's constraints and the release 1.0 skew table.
It met timing at sign-off, failed on slew in the scan enable tree and on clock insertion, and overflowed the global route far more than release 1.0.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 532 s
   figures: period_ns=0.833 setup_slack_ns=0.021427 hold_slack_ns=0.004932
   FAIL  electrical   7 of 13 items passed, 530 s
           fail slew/func/SS: 77 pins over; worst scan_en_branch_29/A 0.6766 ns (at most 0.32)
   clocks core_clk insertion_ps 365.5 limit 350 fail at u_lane[1].u_seg.u_ram/clk
   clocks core_clk unscheduled_mean_ps 299.3

* Slack. The worst setup paths were ``xbar_ready`` into the output buffers' valid, count and read pointer flops (+21.4 ps), then the R2 select into the segment macro addresses (+50.8 ps on lane 1). The macro reads had +107.7 ps (lane 0 into the configuration read stage) and more.
* Slew. The scan enable root buffer drove all 41 branch buffers across the die, and repair had sized it down to ``BUFx4``, since ``scan_en`` is held constant in both modes and repair sees no slew on it. Release 1.0's repair had buffered that net by chance.
* Insertion. The tree reached the unscheduled flops 299.3 ps after the pin (release 1.0: 285 ps), and the segment pins, scheduled 60 ps later, at 365.5 ps.
* Overflow. The first global route overflowed 66 gcell edges and the route after repair 69, most in the middle of the window bank (x 55 to 65 um, y 100 to 129 um), where the timing-driven placement had packed the compare logic more tightly than at 889 ps.

Tries to the global route
-------------------------

The tries start from run 21's netlist and run the floorplan, placement, tree and repair stages, then the global route, its repair and the incremental update, and stop before detailed routing.
Overflow is in gcell edges, first route and after the repair. The mean is the tree's mean arrival at the unscheduled flops at the tree stage.

.. list-table::
   :header-rows: 1

   * - try
     - change against run 21
     - overflow
     - setup after repair (ps)
     - hold (ps)
     - mean arrival (ps)
   * - run 21
     -
     - 66, 69
     - +21.9
     - +7.0
     - 297
   * - A
     - placement density 0.55 (raised by the placer to 0.58)
     - 35, 20
     - +23.4
     - +5.3
     - 269
   * - C
     - A, and bank 1 beside bank 2
     - 8, 9
     - +14.2
     - +5.4
     - 272
   * - D
     - A, and the scan enable trunk
     - 44, 20
     - +5.4
     - +6.9
     - 283
   * - E
     - C, and the core clock mux moved beside the ``core_clk`` pin
     - 8, 3
     - +9.9
     - +5.3
     - 289
   * - F
     - C, routing demand aimed at 0.9 of capacity
     - 22, 0
     - +16.0
     - +6.7
     - 277
   * - G
     - C, cells swell more steeply (coefficient 3)
     - 5, 4
     - +28.0
     - +6.0
     - 265
   * - H
     - C, coefficient 4
     - 17, 17
     - +12.9
     - +5.1
     - 298
   * - I
     - G, and a largest swelling of 4
     - 5, 2
     - +21.5
     - +7.5
     - 265
   * - J
     - I, and 100 rounds for the global route's overflow
     - 5, 2
     - +21.5
     - +7.5
     - 265
   * - K
     - I, and routing demand aimed at 0.9
     - 5, 0
     - +18.6
     - +5.3
     - 273
   * - M1
     - I, and routing demand aimed at 0.95, with the grade's shift constraints
     - 3, 3
     - +23.4
     - +6.4
     - 274
   * - M2
     - I, and routes looked at from a placement overflow of 0.4 instead of 0.3, with the grade's shift constraints
     - 14, 1
     - +9.0
     - +5.9
     - 302
   * - M3
     - I, and swelling cells held to a local density of 0.9, with the grade's shift constraints
     - 5, 2
     - +21.5
     - +7.5
     - 265
   * - N1
     - run 25's placement, global route without slack weighting
     - 2, 0
     - +16.1
     - +5.0
     - 265
   * - N2
     - M1's placement, global route without slack weighting
     - 24, 1
     - +19.5
     - +5.0
     - 274
   * - N3
     - M2's placement, global route without slack weighting
     - 11, 5
     - +11.6
     - +5.0
     - 302
   * - N4
     - M1's placement, 100 rounds for the global route's overflow
     - 3, 3
     - +23.4
     - +6.4
     - 274
   * - N5
     - M2's placement, 100 rounds for the global route's overflow
     - 14, 1
     - +9.0
     - +5.9
     - 302

* The density and the move of bank 1 gave most of the gain. Moving the clock mux to the pin made the tree longer, not shorter, and was dropped.
* D differs from A only by the scan enable trunk, yet its placement came out otherwise. The spread between runs of one setting is of the same order as the gain of each swelling setting.
* F and K ended with no overflow before detailed routing, F with the weakest setup and K at +18.6 ps. Both tries ran with the release 1.0 shift constraints, before the review (row G-5) gave the grade its own.
* M1 to M3 were run after run 25, with the grade's own constraints. None ended without overflow, and M3's cap changed nothing against I.
* N1 to N5 route placements that were already made and change only the global route. With slack weighting, the route keeps the near-critical nets of the window bank and the north band on their shortest gcells, so the last edges stay over by one track however many rounds it takes (J, N4, N5). Without it, run 25's placement routes with no edge over after the repair, for 5 ps of setup at the global route. The other two placements keep 1 and 5 edges, so the setting clears this placement and is no cure in general.

Runs 22 to 25
-------------

* Run 22 took the plan's settings: try I's placement, bank 1 beside bank 2, the scan enable trunk, the segment offset at +40 ps and no hold pad. It met setup with +32.4 ps and hold with +4.3 ps at sign-off, and its electrical check passed. Insertion was 306.1 ps at SS, on a mean of 263.6 ps.
* Run 23 took the review's fixes: the grade's own shift constraints and the segment FF offset of 15 ps. Its router figures equal run 22's.
* Run 24 took try K's setting with the grade's shift constraints. The route after repair kept 1 edge over (at bank 2's pin face, where the gcell lies partly over the macro and has 7 tracks), and setup on the extracted layout fell to +4.6 ps, so run 24 was not taken. Routing every net once more after the repair left 1 edge there, and on run 25's placement 7.
* Run 25 is run 23's settings with the grade's own design file, which sets ``core_clk`` to 833 ps for the bench. Its synthesized netlist, and so its layout, equal run 23's router figures. It was the grade's layout of record until runs 26 and 27 routed its placement again.

Run 25
------

Run 25 is the working build of the grade's settings of commit 37e4bc7 on this machine, with releases 1.0 and 1.1 rebuilt byte for byte beside it (``final.def`` c14eb511... and 43418d3c...).
Both equivalence steps of the grade proved the placed netlist equal to the patched RTL.
The grade's whole sign-off, run with ``--record``, ended with SIGNOFF PASS, the frozen pins, pin order and outline of release 1.0 included, and the ten own checks passed.
``final.def`` of run 25 has SHA-256 504f296b...
``signoff run signoff/diuca_ntb_1200.toml --release`` on the same build also ended with SIGNOFF PASS, its record check matching the figures just written.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 547 s
   PASS  slack        36 of 36 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 593 s
           note: survivor 94 (control): ntb_req_lane.sv:177: u_lane[2].buffer_space stuck at 1 in 'park_occupied && tag_waiting && buffer_space', in the logic of u_lane[2].park_leave_queued
   PASS  ir           2 of 2 items passed, 1852 s
   PASS  clocks       13 of 13 items passed, 3192 s
   figures: ... power_mw=95.873 period_ns=0.833 setup_slack_ns=0.032365
   SIGNOFF PASS diuca_ntb_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With ``--release``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diuca_ntb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, at SS and FF:

.. code-block:: text

   clocks core_clk insertion_ps 306.1 limit 350 pass at u_lane[0].u_seg.u_ram/clk
   clocks core_clk skew_ps 31.2 limit 80 pass from 247.6 to 278.7
   clocks schedule reverse_1_write pins 1 offset_ps -8.7 to -8.7 table 0 tolerance 15 miss_ps 8.7 pass
   clocks core_clk insertion_ps 183.2 limit 350 pass at u_lane[0].u_seg.u_ram/clk
   cells hold_buffer_area_pct 5.08 limit below 8 pass
   cells slvt_cells 5008 slvt_pct 6.08 limit 32 pass
   handoff class req_in setup worst_difference_ps 2.07 at req_hdr[415] flat 37.47 model 39.54 tolerance 10 pass
   handoff_gds labels lef 1587 gds 1587 disagree 0 pass
   handoff_sdc timing setup handoff 26.953 project 26.953 difference_ps 0.000 tolerance 0.1 pass
   abstract written from this layout: equal to release 1.0's LEF, pass

The insertion limit holds with 43.9 ps to spare, since the tree of run 25 reaches its unscheduled flops 263.6 ps after the pin, against 299.3 ps in run 21 (review row G-1).
The segment pins landed 34.1 to 42.4 ps after the mean at SS and 9.5 to 18.4 ps at FF, against +40 and +15 ps.

Run 26
------

Run 26 is the working build of commit 3646567, which routes the grade globally without slack weighting (try N1) and changes nothing before the route.
Its placement, tree and repair equal run 25's, and the route is try N1's: 2 gcell edges over after the first route, by one track each, and none after the repair, where the router stored no congestion marker.
The router's own lines for runs 21, 26 and 27 are in ``tools/log_excerpts.rst``.
Detailed routing left no marker.
``signoff run --only slack,electrical`` on the working build passed both checks, with +38.0 ps of setup at SS and +1.5 ps of hold at FF.
The hold end is ``xbar_ready[0]`` into ``u_lane[0].buffer_count[0]`` in shift mode, an input path that run 25 met with +4.3 ps.
``final.def`` of run 26 has SHA-256 df1d8b6b...

Run 27
------

Run 27 is ``make signoff GRADE_SIGNOFF_FLAGS=--record`` in a clean checkout of commit 086f7b9 with an empty build folder, in 202 minutes with the own checks three at a time.
It rebuilt release 1.0 byte for byte (``final.def`` c14eb511...), the ECO of release 1.1 byte for byte (``final.def`` 43418d3c...) and the grade equal to run 26 (``final.def`` df1d8b6b...).
Release 1.0 and the ECO gave SIGNOFF PASS again (29 and 30 passed), and all ten own checks passed on each.
Both equivalence steps of the grade proved its netlist equal to the patched RTL.
The grade's whole sign-off, with ``--record``, ended with SIGNOFF PASS, the frozen pins, pin order and outline of release 1.0 included (excerpt):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 470 s
           note: survivor 94 (control): [...] u_lane[2].buffer_space stuck at 1 in 'park_occupied && tag_waiting && buffer_space', in the logic of u_lane[2].park_leave_q[ueued]
   PASS  frozen       3 of 3 items passed, 514 s
   PASS  electrical   13 of 13 items passed, 529 s
   PASS  slack        36 of 36 items passed, 537 s
   PASS  routing      6 of 6 items passed, 1167 s
   PASS  drc          3 of 3 items passed, 1184 s
   PASS  ir           2 of 2 items passed, 1494 s
   PASS  clocks       13 of 13 items passed, 2829 s
   SIGNOFF PASS diuca_ntb_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/diuca_ntb_1200.toml --release`` on the same build, in 52 minutes, also ended with SIGNOFF PASS, its record check matching the figures that run 27 wrote:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diuca_ntb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's own checks, at SS and FF:

.. code-block:: text

   clocks core_clk insertion_ps 307.2 limit 350 pass at u_lane[0].u_seg.u_ram/clk
   clocks core_clk skew_ps 33.2 limit 80 pass from 248.8 to 282.0
   clocks schedule reverse_0_read pins 1 offset_ps 7.6 to 7.6 table 0 tolerance 15 miss_ps 7.6 pass
   clocks core_clk insertion_ps 184.4 limit 350 pass at u_lane[3].u_seg.u_ram/clk
   cells hold_buffer_area_pct 5.63 limit below 8 pass
   cells slvt_cells 4909 slvt_pct 5.88 limit 32 pass
   handoff class cpl_in hold worst_difference_ps 2.02 at cpl_in_tag[0] flat 66.91 model 68.93 tolerance 10 pass
   handoff_sdc timing setup handoff 37.706 project 37.706 difference_ps 0.000 tolerance 0.1 pass
   abstract written from this layout: equal to release 1.0's LEF, pass

The tree of run 27 reaches its unscheduled flops 265.0 ps after the pin at SS, and the segment pins 34.6 to 42.2 ps after the mean at SS and 9.0 to 18.1 ps at FF, against +40 and +15 ps.
The route changed the clock wires a little, so insertion rose by 1.1 ps against run 25 and hold buffers by 0.55 points, since repair on the new global routes added hold cells.
``changes.txt`` lists every view but the LEF as renewed against release 1.1.

.. image:: r12_grade_layout.png
   :alt: routed layout of run 27
   :width: 300

The pictures are of run 27's layout.
``r12_grade_placement_units.png`` shows the units: the allocator fills the band between banks 0 and 1, and the completion path the channels on either side of bank 2.
``r12_grade_congestion.png`` is a global route of the final placement, made again for the picture.

Before and after
----------------

Run 20's release 1.0 figures against run 27's grade, both from sign-off or the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 20)
     - grade (run 27)
   * - period
     - 889 ps
     - 833 ps
   * - setup slack, SS, functional and shift
     - +28.7 ps, +531 ps
     - +38.0 ps, +473 ps
   * - hold slack, FF
     - +3.7 ps
     - +1.5 ps (shift), +3.6 ps (func)
   * - insertion, SS and FF
     - 345.1 ps, 204.0 ps
     - 307.2 ps, 184.4 ps
   * - skew among unscheduled flops, SS and FF
     - 37.7 ps, 26.4 ps
     - 33.2 ps, 30.6 ps
   * - worst schedule miss, SS and FF
     - 13.9 ps, 10.7 ps
     - 7.6 ps, 6.8 ps
   * - hold buffers, share of cell area
     - 7.14%
     - 5.63%
   * - SLVT cells
     - 5.61%
     - 5.88%
   * - power, workload (estimate)
     - 90.7 mW
     - 95.9 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.28%, 0.97%
     - 1.19%, 1.03%
   * - global route overflow, first route and before detailed routing
     - 12, 5 gcell edges
     - 2, 0 gcell edges
   * - cells after synthesis, placed cells
     - 64,698, 85,655
     - 64,987, 83,445
   * - standard-cell area
     - 14,093 um2
     - 13,904 um2
   * - wire length
     - 763,454 um
     - 759,525 um
   * - router markers, DRC beyond a stock block
     - 0, 0
     - 0, 0

What is open
------------

* The grade routes without overflow only on this placement. Routing without slack weighting left 1 and 5 edges on two other placements (tries N2 and N3), so a change to the netlist or the placement can bring the overflow back, and must be judged at the global route again.
* Hold at FF is +1.5 ps in shift mode on ``xbar_ready[0]`` (run 25: +4.3 ps). It meets the target with the 10 ps uncertainty included, but it is the block's thinnest margin.
* Mutant 94 of the control set, which ties ``buffer_space`` high inside ``park_leave_queued``, survives in the grade's sign-off as in run 20's sign-offs of releases 1.0 and 1.1 (19 of 20 caught). It is the mutant that the README lists: the term is used only where the buffer has space, so no port shows it. The bench stands in the lock with the grade's limits and is unchanged.
