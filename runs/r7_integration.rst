Run 11: the review fixes, the new floorplan and the two-corner schedule together
================================================================================

Run 11 is the first layout with everything that followed run 9: the RTL fixes for the four cases of the review of the changes (DR-13 to DR-16), the segment columns of run 10, the skew table with SS and FF arrivals, and the scan enable tree raised after repair.
Its whole sign-off passed 26 checks and failed three: ``slack`` by half a picosecond of hold, ``gatesim`` on a bench rule that was wrong at power-up, and ``record``, which wanted the new throughput figure.

Builds on the way
-----------------

Two builds of the new RTL on run 9's floorplan came first and were not recorded as runs.

* The first global route was 241 gcell edges over (M6 178, M2 38, M4 25), against 31 for the same floorplan and the RTL before the fixes. Single placements move by tens of edges with any change (run 10's record), and this one crowded the west column in lane 3.
* Its sign-off failed ``electrical`` on six pins at up to 0.350 ns against 0.32 ns. All of them were on the scan enable tree, which repair had rebuffered with unit-drive inverters. ``scan_en`` is held by case analysis in both modes, so the router sees no slew on that tree. The repair stage now raises every buffer and inverter of the tree to at least four times the unit drive (952 cells) and keeps it dont-touch from then on. Electrical sign-off passed on the rebuilt layout.

Global route
------------

The repair on the global routes brought the 12 edges of the first route down to 5, one track each, and detailed routing left no marker (the router's lines are in ``tools/log_excerpts.rst``).
Four of the five lie over reverse bank 1, next to its pin edge, on M6 (capacity 7, usage 8).
The nets there are the table's write data, which the allocator sends to all four banks, so the nets to bank 0 cross bank 1 where M6 is the only horizontal layer.
The fifth is in lane 3, east of SEG3.

Two tries were made and not kept, each judged at global route:

* Banks 1 and 2 lowered by 16 rows under a channel open to every layer, with bank 1 moved east of the west segment column. The first global route was 39 edges over and 21 after repair, now along the moved bank's edges.
* The west segment column lowered 9.72 um below the north band, so that the write data to bank 0 can pass under bank 1 on every layer. The first global route was 40 edges over and 7 after repair, in the channel that this opened and at its ends.

We went back to run 10's floorplan, and global route without overflow before detailed routing stays open for this RTL.

Sign-off
--------

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail hold/shift/SS: -0.000476 ns (at least 0), req_hdr[282] to u_lane[2].skid_header[26]$_DFF_P_/D
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL t=2.750ns cycle 3: AHB slave not idle in fabric reset: hreadyout 1 hresp 1
   SIGNOFF FAIL diuca_ntb (not signed off): 26 passed; failed: gatesim, slack, record

* Hold. Sign-off times the request inputs against its own reference register, whose clock arrives about 40 ps before that of lane 2's skid register, and found the path from ``req_hdr[282]`` 0.5 ps short in shift mode at SS and 2.8 ps long at FF. The router counted 14 ps to spare on it. The ECO stage now puts a delay cell in front of that pin as a listed pad, and mends hold up to 4 ps on the router's own figures, since sign-off read FF hold up to 2.4 ps below them. On the padded layout ``slack`` passed with +8.8 ps of hold in shift mode at SS.
* Gate-level simulation. The netlists start from random flop states, and the AHB slave could show the second cycle of an ERROR response in the first cycles of its synchronized reset. The bench judged the slave idle from the first edge after time zero, before the synchronizer had passed the reset. The interface now states that after power-up the slave is idle from the third edge of its synchronized reset, and the bench judges it from then. ``gatesim`` then passed 24 of 24.
* Record. The bench prints a new figure (``np_reads_per_cycle``), and the recorded figures are renewed with the run of record.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 11
   * - setup slack, func SS
     - +38.4 ps
     - +28.7 ps
   * - hold slack
     - +3.7 ps (func FF)
     - -0.5 ps (shift SS), +2.8 ps (func FF)
   * - first global route, after repair
     - 31, 14 edges
     - 12, 5 edges
   * - router markers, DRC beyond a stock block
     - 0, 0
     - 0, 0
   * - cell area
     - 14,019 um2
     - 14,093 um2
   * - IR drop
     - 1.12%
     - 1.28%
   * - power at TT, workload
     - not recorded here
     - 90.7 mW, of which 65.4 mW the macros' stated power

Every figure that touches an SRAM rests on the typical-only views and is an estimate.
