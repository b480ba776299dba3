Run 13: the allocator's write side held by the north band
=========================================================

Runs 11 and 12 end their first global route 12 gcell edges over the adjusted capacity, and 5 after the repair on the global routes, most of them over reverse bank 1.
The placement of run 12 puts the allocator's request queues and its reverse-write register in the south-west, beside lane 0 and SEG1, while the free list sits in the north band between banks 1 and 2.
This attempt moves the logic rather than the macros.
The request queues, the grant register and the reverse-write register were held in a placement region just below the middle of the north band, so that the reverse entry is written from beside the banks.
It halved the overflow, but the routed layout missed two clock targets, so run 12's floorplan stays.

What crosses bank 1
-------------------

Banks block M1 to M4, so M6 is the only horizontal layer over them.
We counted the nets whose global-route guides cross bank 1 on M6, and traced each through its buffers to the logic at both ends.

.. list-table::
   :header-rows: 1

   * - nets crossing bank 1 on M6
     - run 12
     - run 13
   * - completion path and its free-list lookup
     - 173
     - 77
   * - reverse-table write data and address
     - 71
     - 70
   * - other reads and controls of bank 0
     - 43
     - 59
   * - lane 3
     - 3
     - 143
   * - other
     - 55
     - 1

The write data cross bank 1 in the same number wherever their register stands.
Bank 0's pins face east into the channel behind bank 1, so each write net that joins bank 0 to the other three banks runs over bank 1.
The largest group in run 12 is the completion path, whose input stage lies in that channel under the west half of the north pins, while its match stage and the free list lie east of bank 1.

Tries
-----

Every try starts from run 12's scripts and was taken to the repair on the global routes.
Overflow is in gcell edges, first route and after the repair.
Slack is the router's, worst over both modes, setup at SS and hold at FF, before and after that repair.
The flow's placement uses seed 1. Seeds 2 and 3 show how much a single placement moves.

.. list-table::
   :header-rows: 1

   * - try
     - overflow
     - setup (ps)
     - hold (ps)
   * - run 12 floorplan, seeds 1 / 2 / 3
     - 12, 5 / 58, 49 / 34, 13
     - -11.1 to +17.1 / -1.2 to +15.8 / -7.7 to +17.3
     - -4.6 to +7.9 / -6.8 to +7.9 / -7.4 to +5.0
   * - A: queues, grant and write registers in a region of 55 x 31 um below the north band, seeds 1 / 2 / 3
     - 6, 1 / 6, 5 / 7, 1
     - -21.4 to -4.5 / -29.1 to -10.2 / -15.9 to +9.4
     - -4.3 to +5.0 / -10.1 to +4.3 / -16.4 to +5.0
   * - B: the grant and write registers alone, in front of bank 1's pins
     - 17, 12
     - -17.7 to +32.5
     - 0.0 to +5.5
   * - C: completion pins between the inner banks only
     - 23, 25
     - -52.5 to +15.7
     - -7.2 to +5.2
   * - D: A with the free list's flops in the same region
     - 394, 346
     - -9.0 to +25.9
     - -15.2 to +5.1
   * - E: A with the free list and its fan-in in a second region in the north band
     - 7,274, 7,339
     - -275.4 to -237.9
     - -25.0 to -14.5

* A halved the first route's overflow in all three placements, and the seed-to-seed spread fell from 12 to 58 edges to 6 to 7.
  The region is exclusive, so it took the top of lane 3's band. Lane 3 moved up into the north band and the free list to the south-east corner, beside SEG0.
* B changed little. The register stands by bank 1, but its nets to bank 0 still cross it.
* C crowded 292 pins into the 55 um between the inner banks and pulled the completion path under them, where the free list also stands.
* D and E hold the free list in the north band together with the write side, and the band cannot route that much logic.

Run 13
------

A went on through detailed routing, the ECO stage and the hand-off views.
Its first layout failed the electrical sign-off check: the setup repair on the global routes had rebuilt the logic behind ``cpl_in_valid`` together with its port buffer, so the port met an AND gate.
A short stage step that puts a buffer back in front of any such input fixed that (five inputs, four of them on the completion input bus).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 290 s
   PASS  slack        36 of 36 items passed, 291 s
   figures: period_ns=0.889 setup_slack_ns=0.011957 hold_slack_ns=0.003108
   clocks core_clk insertion_ps 351.8 limit 350 fail at u_lane[0].u_seg.u_ram/clk
   clocks core_clk skew_ps 56.2 limit 80 pass from 260.5 to 316.7
   clocks schedule free_list pins 1024 offset_ps -20.6 to 14.1 table 0 tolerance 15 miss_ps 20.6 fail

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - overflow, first route and after the repair
     - 12, 5
     - 6, 2
   * - setup and hold slack, sign-off
     - +28.7 ps, +3.7 ps
     - +12.0 ps, +3.1 ps
   * - clock insertion at SS
     - 345.1 ps
     - 351.8 ps (limit 350)
   * - free-list arrivals against the table at SS
     - 12.4 ps
     - 20.6 ps (limit 15)
   * - skew outside the schedule at SS
     - 37.7 ps
     - 56.2 ps

The free list spread over 30 x 63 um in the south-east, and its arrivals spread with it.
The tree also grew longer, and SEG0's clock, 60 ps late by the table, ended 1.8 ps past the insertion limit.
Both are targets of the specification, so run 13 was not taken to a whole sign-off and run 12's floorplan stays.
The region and the port-buffer step were not kept in the scripts.

Pictures of run 13's placement after the repair on the global routes:

- ``r9_allocator_region_placement.png``: the placement by unit. The region is the red rectangle below the middle of the north band.
- ``r9_allocator_region_congestion.png``: the usage of that placement's global route.

Open
----

* The overflow row stays in ``signoff/pending`` with run 12's figures (12 and 5 edges), after four attempts: the segment columns (runs 9 and 10), the inner banks lowered, the west column lowered (run 11) and the allocator's write side (this run).
* The cause that remains is the completion path split across bank 1. A next attempt would keep the completion input stage east of bank 1 without moving the pins onto the inner banks' span, for example with a region for the completion path alone in the middle of the north band, and the free list beside it.
* Only the slack and electrical checks of the sign-off and the own clock check at SS were run on run 13.
  The clock check at FF, the cell shares and the rest were not.
* Every slack figure through the SRAM macros rests on the typical-only views and is an estimate.
