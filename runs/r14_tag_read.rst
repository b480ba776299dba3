Runs 32 to 36: release 1.4, the repaired TAG_READ
=================================================

Release 1.4 repairs ``TAG_READ`` (section TAG_READ repair of the specification) and lays the patched copy out anew as a metal-change base, with the base's settings, spare field, revision cells and slot.
Every run synthesizes the patched copy with ``eco/tag_read_hold.patch`` and the revision cells at 833 ps (65,151 cells, against 65,214 for release 1.3) and copies the pins from the release 1.0 floorplan.
The synthesized netlist keeps the instance names of all but 130 of release 1.3's 65,240.
Router figures are the router's own. Sign-off figures come from ``signoff run signoff/diuca_ntb_1200_spare.toml``.
Every figure that touches an SRAM rests on the typical-only macro views and is an estimate.

The repair
----------

Without the mend, the bench's new run ``tag_read_grant`` fails at the one offset where the read is granted in the read port cycle of the ``TAG_READ``, for both tags it sweeps:

.. code-block:: text

   BENCH FAIL t=37723.655ns cycle 45287: tag 0 offset 22: TAG_READ gave 7715af15 8ed0f039 00000002, expected 8c0a0100 0101d016 00000002 or 929b0200 0202d015 00000001
   BENCH FAIL t=46003.675ns cycle 55227: tag 1 offset 22: TAG_READ gave 7715af15 8ed0f039 00000002, expected b77f0100 0101d816 00000002 or d3b30200 0202d815 00000001

With it, every offset gives one of the two whole answers (tag 0 and tag 1: 23 offsets outstanding with the new entry, 27 free with the previous one), and the whole bench passes (12 runs, 17 of 17 items).
The bench was run at 0.7, 0.8, 0.833, 0.889 and 1.0 ns on 12 seeds each: the mended copy passed all 60, the unmended copy failed all 60.

Run 32: placed from nothing
---------------------------

Run 32 ran the base's flow unchanged on the patched netlist.
The first global route kept 133 gcell edges over and the route after repair 47, every one horizontal and in the window bank, in the gcell columns under the M7 straps (x 44 to 66 um, y 98 to 122 um).
Release 1.3, rebuilt byte for byte at commit 60c799a on this machine (``final.def`` 872ba2cd...), keeps 11 and 2 there.
Its placement is about as dense in the window bank as release 1.3's (0.55 to 0.62 of each 10 um bin in both), so the difference is in where the units' cells fell, not in how many.
After the ECO rounds the router read -0.5 ps of setup at SS and -10.9 ps of hold at FF, against +28.7 and +4.1 ps for release 1.3, and the run was not signed off.

Run 33: placed from release 1.3
-------------------------------

Global placement now starts from release 1.3's (``flow/base_place_seed.gz``, written by ``scripts/place_seed.py`` from release 1.3's ``3_1_global_place.def``).
64,801 of the 65,409 movable cells start at their old places, the rest are put among them, and the placer goes on in its incremental mode.
It still moves the cells, a median of 36 um, but the first global route kept 26 edges and the route after repair 20, and the ECO rounds ended at +21.9 ps of setup and +4.1 ps of hold.

The whole sign-off passed (61 minutes on a loaded machine):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 976 s
   PASS  clocks       13 of 13 items passed, 3643 s
   SIGNOFF PASS diuca_ntb_1200_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Three own checks failed:

.. code-block:: text

   clocks schedule free_list pins 1024 offset_ps -16.8 to 10.3 table 0 tolerance 15 miss_ps 16.8 fail
   spares clock flops 388 root_net _021487_ on_root 0 off_tree 204 fail
   handoff class req_in setup worst_difference_ps 28.99 at req_valid[2] flat 109.95 model 138.94 tolerance 10 fail

The tree builder had copied the core clock mux (``clone_1_u_core_clock_mux_u_select``), and the copy drove 469 of the 512 free-list flops and 204 of the 388 spare flops.
The spare check follows the tree from the one root through buffers, so it lost those flops, and the hand-off Liberty, which times the clock through the mux, put lane 2's header inputs up to 29 ps off flat timing.
Release 1.3's tree had a copy of the fabric clock mux only.

Tries on run 33's placement
---------------------------

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - S2
     - the seeded cells held in place while the placer puts the new ones
     - no timing-driven buffering or sizing at placement, -1,722 ps of setup after placement; stopped in repair
   * - S3
     - run 33's placement, and a tree builder that copies no gate
     - 32 and 22 edges, +10.5 ps of setup and +4.2 ps of hold after the ECO rounds; the hand-off check passed at SS (lane inputs within 3.1 ps); the free list -21.1 to +6.8 ps at SS and -15.7 to +4.5 ps at FF, its median 8 ps early
   * - K
     - S3 with a tighter skew limit for the tree builder (35 and 40 ps)
     - the same tree as S3 (27.2 ps of skew when built); dropped
   * - S4
     - S2, then design and timing repair at placement
     - 45,097 buffers inserted at placement; stopped
   * - G
     - S3's routed layout through ECO rounds that delay the free list's early leaves
     - 22 leaves delayed in the first round; the free list -10.3 to +10.0 ps at SS and -10.1 to +4.5 ps at FF, and the clock check passed at both corners

The free list is a plain branch of the balanced tree, and the tree is built on the placement estimate.
On the extracted wires of S3 it came out 8 ps before the mean and 124 of its pins more than 15 ps before it.
The ECO rounds now judge it pin by pin (``balanced_groups``, release 1.4 only), and a leaf buffer with a free-list pin beyond the round's limit gets a ``BUFx2`` LVT delay cell in front of it, kept from later repair.
The tree builder copies no gate of the clock network in release 1.4 (``clock_tree_args``).

Run 34: one root and the free list balanced
-------------------------------------------

Run 34 is the working build of commit 7547ccc, the layout of try G made by ``make``.
Release 1.0's layout rebuilt byte for byte on the changed flow scripts (``final.def`` c14eb511...).
Its global route kept 32 edges and 22 after repair, and detailed routing left no marker. All three equivalence steps passed, and all eleven own checks passed, the clock check at both corners and the spare check included.
The whole sign-off was stopped after its RTL check, because the slack check had already failed on one scan hop:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 618 s
        fail hold/func/FF: -0.00048 ns (at least 0), u_lane[3].g_buffer[1].entry_header[33]$_DFF_P_/QN to u_cdc.response_data[11]$_DFF_P_/SI; 1 of 42685 endpoints miss, by 0.00048 ns in all

The router counted at least 4.1 ps of hold at FF on every path after its ECO rounds, against the 2.4 ps by which sign-off has read below it before.
The ECO stage's hold pads, the scripted fix for misses that only sign-off sees, now take that ``SI`` pin in the base's settings. Every other item up to the RTL check passed.

Run 35: make signoff from a clean checkout
------------------------------------------

Run 35 is ``make signoff BASE_SIGNOFF_FLAGS=--record`` in a clean checkout of commit d991058 with an empty build folder, 69 minutes.
It built release 1.0's layout byte for byte (``final.def`` c14eb511...) beside release 1.4's (``final.def`` 5aa6ccb3..., the same file as the ECO stage of try G with the hold pad, run in an experimental folder), and proved release 1.4's netlists in three steps.
The global route kept 32 edges and 22 after repair, twelve where M6 is the only horizontal layer over the reverse banks and on the north edge above them, eight in the window bank west of its middle, one vertical and one more on the north edge. Detailed routing left no marker.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 631 s
   PASS  frozen       3 of 3 items passed
   SIGNOFF PASS diuca_ntb_1200_spare: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=14509 wire_length_um=8.1253e+05 power_mw=97.563 period_ns=0.833 setup_slack_ns=0.014133 hold_slack_ns=0.003582 ...

The lock check found no lock in the folder of that checkout and was not applicable there; the runs in the working tree passed it (3 of 3).
All eleven own checks passed beside the sign-off, and the revision step trial stepped 03 to 04 (``frozen 7 of 7``, ``revision read 04 expected 04 pass``).
The list of changes against release 1.0 reads the LEF unchanged and every other view renewed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (runs 30 and 31)
     - release 1.4 (run 35)
   * - setup slack, SS (sign-off)
     - +36.8 ps
     - +14.1 ps
   * - hold slack, FF (sign-off)
     - +2.4 ps
     - +3.6 ps
   * - global route, first and after repair
     - 11, 2
     - 32, 22
   * - clock insertion, SS and FF
     - 322.6, 195.1 ps
     - 312.6, 185.3 ps
   * - skew among unscheduled flops, SS and FF
     - 38.7, 28.9 ps
     - 47.5, 33.7 ps
   * - worst schedule miss, SS and FF
     - 6.8, 6.5 ps
     - 11.1 ps (reverse bank 2 read), 10.1 ps (free list)
   * - hold buffers, SLVT cells
     - 4.84%, 6.72%
     - 5.97%, 7.61%
   * - power, static drop VDD and VSS (estimates)
     - 97.0 mW, 1.18%, 1.04%
     - 97.6 mW, 1.19%, 1.04%
   * - wire
     - 762,160 um
     - 812,535 um
   * - hand-off views against flat timing, worst
     - 7.4 ps
     - 6.7 ps (``req_hdr[295]``, hold at SS)
   * - spare cells
     - 2,813 cells, 2.80%, a whole fix within 23.5 um
     - 2,813 cells, 2.76%, a whole fix within 23.5 um

The release run followed on the same build, ``signoff run signoff/diuca_ntb_1200_spare.toml --release`` in the checkout moved to the project's usual folder and brought to commit dbd109e, which adds only run 35's record (52 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 619 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diuca_ntb_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 36: the placement's routing aim
-----------------------------------

Run 35's global route kept 22 edges over after repair.
M6 is the only horizontal layer over the reverse banks, and over bank 1 every M6 gcell from the bank's foot to the north edge was full.
In the north band 442 signal nets have pins on both sides of bank 1: the completion header on its way from the ``cpl_in`` pins in the west half to the ``cpl_out`` pins in the east half, bank 0's read data on its way to the read select beside bank 1's pins, the selected entry on its way back to the hold register, and the write data to bank 0.
The completion stages were split across the bank bit by bit, so that some bits crossed it between every two stages.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - edges over, first route and after repair
   * - R1
     - the completion path's back end (C2, C3, the held entry and the output slots, 632 cells) held in a region east of bank 1 (x 77 to 126 um, y 175 to 203 um)
     - 250 and 553; the crossing traffic moved under bank 1 (x 60 to 80 um, y 140 to 170 um), and setup was -166 ps after repair; dropped
   * - R2
     - the 73 port buffers that the legalizer had put beside a macro moved to the side of the logic that they serve, so that their nets cross the macro once
     - 42 and 23; dropped
   * - R5
     - R3, with the core grid's M6 straps stopped at each reverse bank and two strap pairs of the bank's own over it (16.2 um pitch)
     - 33 and 19, now in the gcell column at bank 1's west edge. Routed again on R3's placement, the first route kept 19 edges with the straps across the banks and 42 with them stopped; dropped
   * - B2, B3
     - run 35's settings, placement seeds 2 and 3
     - 79 and 29, 76 and 39 (run 35, seed 1: 32 and 22)
   * - R3
     - routability-driven placement aimed at nine tenths of the routing capacity in place of all of it, seeds 1, 2 and 3
     - 20 and 10, 43 and 14, 24 and 11

The placer swells cells where the routes that it estimates are full, and stops when they just fit, so the global route had no room left to detour.
Aimed at nine tenths, it kept fewer edges over on each of three seeds, and R3 at seed 1 ended the ECO rounds at +18.6 ps of setup and +4.1 ps of hold at the router, against +10.5 and +4.1 ps for run 35.
The base's settings now carry the aim (commit c1a28b9), and the other tries were dropped.

Run 36 is ``make signoff BASE_SIGNOFF_FLAGS=--record`` in a clean checkout of commit c1a28b9 with an empty build folder, 79 minutes.
It rebuilt release 1.0's layout byte for byte (``final.def`` c14eb511...) and built release 1.4 (``final.def`` bbe24f40..., the same file as try R3 at seed 1), and all three equivalence steps passed.
The global route kept 20 edges and 10 after repair: seven at the edges of bank 1 and on the north edge above it, three at bank 2's pin face, one in the window bank (``r14_tag_read_congestion.png``, now of run 36, as are the other pictures of release 1.4). Detailed routing left no marker.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 803 s
   PASS  ir           2 of 2 items passed, 2030 s
   SIGNOFF PASS diuca_ntb_1200_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=14548 wire_length_um=8.262e+05 power_mw=98.081 period_ns=0.833 setup_slack_ns=0.015402 hold_slack_ns=0.003361 ...

All eleven own checks passed beside the sign-off, and the revision step trial stepped 03 to 04 (``frozen 7 of 7``, ``revision read 04 expected 04 pass``).
The list of changes against release 1.0 reads the LEF unchanged and every other view renewed.
The release run followed on the same build, ``signoff run signoff/diuca_ntb_1200_spare.toml --release`` in the project's usual folder at commit 2898fff, which adds only run 36's record (49 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 545 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diuca_ntb_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 35
     - run 36
   * - global route, first and after repair
     - 32, 22
     - 20, 10
   * - setup slack, SS (router after the ECO rounds, then sign-off)
     - +10.5, +14.1 ps
     - +18.6, +15.4 ps
   * - hold slack, FF (sign-off)
     - +3.6 ps
     - +3.4 ps
   * - clock insertion, SS and FF
     - 312.6, 185.3 ps
     - 330.0, 196.0 ps
   * - skew among unscheduled flops, SS and FF
     - 47.5, 33.7 ps
     - 36.9, 32.6 ps
   * - worst schedule miss, SS and FF
     - 11.1 ps (reverse bank 2 read), 10.1 ps (free list)
     - 8.2 ps (free list), 14.3 ps (reverse bank 2 write)
   * - hold buffers, SLVT cells
     - 5.97%, 7.61%
     - 6.08%, 7.11%
   * - power, static drop VDD and VSS (estimates)
     - 97.6 mW, 1.19%, 1.04%
     - 98.1 mW, 1.19%, 1.04%
   * - wire, placed cells
     - 812,535 um, 89,373
     - 826,198 um, 89,872
   * - hand-off views against flat timing, worst
     - 6.7 ps
     - 1.8 ps (``cpl_in_tag[3]``, hold)

The router's 8 ps of setup gained at the ECO rounds came out as 1.3 ps at sign-off, whose worst path is ``xbar_ready[2]`` into lane 2's output buffer pointer (``buffer_read_pointer[4]``).
The swollen cells lengthened the wire by 1.7% and the clock tree by 17 ps at SS, and reverse bank 2's write clock came 14.3 ps off its table entry at FF, against a tolerance of 15 ps.

What failed or was not run
--------------------------

* The global route target is missed (``signoff/pending``). Release 1.4 was placed from nothing (run 32), from release 1.3's placement (runs 33 to 35) and with the routing aim at nine tenths on three seeds (run 36), and tries R1, R2 and R5 changed the completion path's place, the port buffers and the grid over the banks. The best, run 36, keeps 10 edges against release 1.3's 2.
* Run 32 and tries S2 and S4 were not signed off, and run 34's sign-off was stopped after its RTL check.
* The bench's new run was not run on the four-state simulator, and covers one lane, no competing request for the tag and no completion in flight during the read.
* Release 1.4 has 21.4 ps less setup slack than release 1.3 at SS. The window bank and the reverse banks are where its routes crowd.
* Tries R1, R2, R5, B2, B3 and R3 at seeds 2 and 3 were taken to the global route (R3 at seed 1 to the end of the flow) and not signed off. The placement seeds were compared at the router's global route only.
