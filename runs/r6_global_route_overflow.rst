Run 10: global route without overflow
=====================================

Run 9 ended its first global route with 31 gcell edges over the adjusted capacity, and detailed routing was left to absorb them.
Run 10 moves both segment columns to the ends of the lanes and turns the east column to face the select logic.
Its first global route is over on 3 edges, the repair on the global routes leaves none, and detailed routing ends with no marker.

Cause
-----

In run 9 the east column stood at mid width (x = 65.4 to 82.1 um), inside the spread of the window bank (x = 30 to 97 um at the 10th and 90th percentiles of its flops) and in the middle of lanes 0 and 2.
A segment macro is taller than its lane's band and blocks M1 to M4, so lane 0 crossed SEG0 on M6 alone, with its header between R1 and R5, the configuration write data and the AHB read data.
SEG0 stands on the core's south edge, so that traffic had no way around the macro, and the lane's flops gathered in the lower half of the band, below the window bank.
Counted from the route guides at the middle of SEG0, up to 54 M6 wires crossed each 4.56 um of its height, and 42 or more in eight of its ten such strips, where about 52 tracks are left after the power straps and the 15% reserve.
The rest of the overflow sat in the window bank between SEG0 and SEG2, through which lanes 0 and 2 also detoured on M2 and M4.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              616682        296882           48.14%             1 /  0 / 14
   M6              494444        235617           47.65%             1 /  0 / 11
   Total          3540059       1309467           36.99%             3 /  2 / 31

   violation type: Horizontal congestion
           comment: capacity:21 usage:22 congestion:1
           bbox = (64.9800, 44.4600) - (65.5500, 45.0300) on Layer -

The same floorplan placed with seeds 2 and 3 of global placement gave 24 and 19 edges, most of them over SEG0.
Single runs moved by tens of edges with any change to the floorplan, so we judged each idea on three placements (seed 1, the flow's own, and seeds 2 and 3) wherever it looked promising.

Ideas
-----

Each row starts from run 9's scripts. Overflow is in gcell edges after the first global route, with the log's congestion by layer. Timing is the log's report after that route and before the repair on the global routes, worst over both modes and corners.

.. list-table::
   :header-rows: 1

   * - idea
     - overflow, seed 1
     - M2 / M3 / M4 / M5 / M6 / M7
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow, seeds 2 and 3
   * - run 9 floorplan
     - 31
     - 2 / 3 / 14 / 1 / 11 / 0
     - -62.1
     - -151.6
     - -4.5
     - 24, 19
   * - A: segment macros clear of the window band
     - 26
     - 3 / 0 / 6 / 0 / 17 / 0
     - -40.9
     - -887.3
     - -4.7
     - not run
   * - B: A with the east column at 0.60 of the core width
     - 9
     - 0 / 0 / 8 / 0 / 0 / 1
     - -42.9
     - -350.1
     - -30.0
     - 104, 201
   * - B with the east column facing west (R0)
     - 50
     - 4 / 2 / 8 / 0 / 36 / 0
     - -65.9
     - -136.2
     - -7.4
     - not run
   * - B with SEG0 centred on the boundary of lanes 0 and 1
     - 89
     - 13 / 2 / 35 / 0 / 42 / 0
     - -34.6
     - -115.1
     - -4.3
     - not run
   * - A with the east column at 0.66
     - 18
     - 3 / 0 / 2 / 0 / 13 / 0
     - -44.4
     - -102.2
     - -17.2
     - not run
   * - C: B with the south pins west of the east column
     - 22
     - 4 / 4 / 7 / 3 / 1 / 3
     - -44.4
     - -2,606.0
     - -59.7
     - 29, 45
   * - D: C with the east column facing west
     - 3
     - 0 / 0 / 1 / 0 / 2 / 0
     - -2.0
     - -3.6
     - -2.7
     - 58, 22
   * - run 9 floorplan with the east column facing west
     - 73
     - 8 / 0 / 12 / 3 / 50 / 0
     - -67.7
     - -445.2
     - -7.2
     - 17, not run
   * - run 9 floorplan with M6 straps at 10.8 um
     - 42
     - 3 / 6 / 9 / 9 / 14 / 1
     - -70.9
     - -2,385.9
     - -59.2
     - not run
   * - D with M6 straps at 10.8 um
     - 12
     - 4 / 2 / 1 / 0 / 5 / 0
     - -63.2
     - -392.2
     - -15.1
     - not run
   * - D with the router's reserves given to global placement
     - 3, identical to D
     - 0 / 0 / 1 / 0 / 2 / 0
     - -2.0
     - -3.6
     - -2.7
     - not run
   * - E: D with the columns at 0.125 and 0.735 (run 10)
     - 3
     - 2 / 0 / 1 / 0 / 0 / 0
     - -34.3
     - -34.3
     - -4.3
     - 8, 3
   * - E with placement aiming at 90% of the routing capacity
     - 3
     - 0 / 1 / 0 / 0 / 2 / 0
     - -31.3
     - -48.7
     - -9.8
     - not run

What the rows show:

* Moving the east column out of the window bank (B) helped with seed 1 only. With seeds 2 and 3 the overflow over SEG0 grew to 100 and 155 tracks.
* Facing the east column west removed every overflow over SEG0 in all three placements of D. The load then moved to SEG1 whenever lane 1 placed its pipeline on the far side of its macro (39 tracks with seed 2).
* Raising SEG0 off the south edge opened a channel below it but pushed its top into the window bank, which was worse.
* Wider M6 strap spacing gave M6 9% more capacity, yet the placement changed and the count did not fall. Global placement gave the same result with or without the router's reserves, so neither change was kept.

Fix
---

Run 10 keeps D and moves both columns to the ends of the lanes (E), so that a lane crosses its macro where its traffic is narrowest:

* The west column (lanes 1 and 3) stands at 0.125 of the core width, with its left edge at 17.82 um, just east of the R0 skid pairs. The channel to the core edge is 16.74 um, above the 16.16 um at which the rows beside a macro still get taps.
* The east column (lanes 0 and 2) stands at 0.735, from 99.58 to 116.30 um, just west of the output buffers, with an 18.76 um channel to the east edge. The window bank and CAM spread over the middle of the die with no macro among them.
* Both columns face the select logic between them. The west column keeps MY, and the east column turns to R0, so the address, the configuration write data and the read data reach the east macros from the west.
* Every segment macro keeps its keep-out clear of the window band (SEG1 now ends at 73.87 um, SEG2 starts at 90.48 um).
* The south pins end at 97.4 um, west of the east column's keep-out, so no AHB or scan pin sits below SEG0.

The floorplan check now reads ``segment_orient`` as one orientation for each column, west first. Its cases were regenerated with lane 0's macro in R0, and ``floorplan_segment_orient.def`` holds that macro in MY, on which the check fails:

.. code-block:: text

   FAIL  u_lane\[0\].u_seg.u_ram FIXED MY (intended R0)
   1 checks failed

Results
-------

Run 10 was built with ``make route`` from the synthesized netlist in an empty ``build/flow``, with 6 threads for the large stages and 4 for the rest.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - overflow after the first global route (gcell edges)
     - 31
     - 3
   * - by layer, M2 / M3 / M4 / M5 / M6 / M7
     - 2 / 3 / 14 / 1 / 11 / 0
     - 2 / 0 / 1 / 0 / 0 / 0
   * - setup WNS and TNS after the first global route
     - -62.1 ps, -151.6 ps
     - -34.3 ps, -34.3 ps
   * - hold WNS after the first global route
     - -4.5 ps
     - -4.3 ps
   * - overflow after the repair on the global routes
     - 14
     - 0
   * - setup and hold WNS after that repair
     - +22.1 ps, +5.3 ps
     - +10.3 ps, +6.0 ps
   * - router markers after detailed routing
     - 0
     - 0
   * - setup and hold WNS after the ECO, flow's extraction
     - +19.8 ps, +4.9 ps
     - +20.7 ps, +3.3 ps
   * - setup and hold WNS, sign-off
     - +38.4 ps, +3.7 ps
     - +25.9 ps, +1.9 ps
   * - electrical sign-off check
     - pass
     - fail, 36 pins over the slew limit
   * - cell area at routing
     - 14,019 um\ :sup:`2`
     - 14,105 um\ :sup:`2`

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              488158        143358           29.37%             1 /  0 /  2
   M4              616234        303200           49.20%             1 /  0 /  1
   M6              494444        225350           45.58%             0 /  0 /  0
   Total          3540182       1296393           36.62%             2 /  0 /  3

   func_slow    setup     10.3 ps  hold     21.4 ps
   func_fast    setup    114.7 ps  hold      6.0 ps

The floorplan check passed on run 10's placement. After ``make layout`` the sign-off ran its slack and electrical checks on the new layout.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   setup/func/SS 0.025945 ns (at least 0), xbar_ready[0] to u_lane[0].buffer_count[1]$_SDFF_PP0_/D
   hold/func/FF 0.001899 ns (at least 0), u_lane[0].g_tag[3].entry_tag[3]$_DFF_P_/QN to u_lane[0].g_tag[1].entry_tag[7]$_DFF_P_/SI
   FAIL  electrical   11 of 13 items passed
   fail slew/func/SS: 36 pins over; worst rebuffer8614/A 0.46 ns (at most 0.32), rebuffer8613/A 0.4597 ns (at most 0.32)

The slack figures rest on the typical-only SRAM views and are estimates.

Open
----

* The first global route of run 10 is still 3 edges over, each by one track (two in the window bank, one in the north band). Detailed routing started with none, after the repair on the global routes.
* Seeds 2 and 3 of the same floorplan gave 8 and 3 edges, all by one track. Two of them were at the west edge of SEG2, none over SEG0.
* Lane 1 placed its output buffer at x = 87 um, not at the east edge, and its ``xbar_*`` outputs meet timing across that distance.
* The south-pin change was judged only together with other changes.
* The electrical check fails on the scan-enable net. The repair after the clock tree replaced the buffer at the ``scan_en`` port with a chain of single-drive inverters (``rebuffer8605`` to ``rebuffer8610``, then ``rebuffer9507``) that runs from (52, 14) um to (119, 31) um and back to (52, 71) um. The last of them drives eight loads spread over about 47 um, which gives 0.46 ns at SS against the 0.32 ns limit. Run 9's repair also rebuffered that port, within the limit. The fix belongs to the repair stage, which should leave the scan-enable tree alone.
* Only the slack and electrical checks of the sign-off were run on run 10. IR drop, DRC, LVS and the rest were not.
