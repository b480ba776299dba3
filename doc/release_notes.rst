Diuca-NTB release notes
=======================

Release 1.4
-----------

Release 1.4 repairs ``TAG_READ`` and raises the revision in ``ID`` to 03.
In releases 1.0 to 1.3 a ``TAG_READ`` whose read cycle met the allocator's write of the same tag's reverse entry, the cycle after the tag was handed out, returned undefined ``STAGE0`` and ``STAGE1`` beside a ``STAGE2`` that read outstanding.
In release 1.4 the registers repeat the read cycle in that case, so ``STAGE0`` to ``STAGE2`` show either the tag's previous entry with the state free or the entry of the request that took it with the state outstanding (*Diuca-NTB interface*, Where requests meet).
Such a ``TAG_READ`` holds the completion lookup for two cycles instead of one.

Release 1.4 is otherwise release 1.3: the function of release 1.1 at 833 ps, laid out as a metal-change base with the same spare field and revision cells, in release 1.0's slot with its outline, pins, pin order and LEF.
Its layout is new, and its global placement starts from release 1.3's (section TAG_READ repair of *Diuca-NTB specification*).
Run 36, ``make signoff BASE_SIGNOFF_FLAGS=--record`` in a clean checkout of commit c1a28b9 with an empty build folder, gave SIGNOFF PASS (29 passed), all eleven own checks passed, the spare check included, and the revision step trial passed (``runs/r14_tag_read.rst``). Release 1.4 is nevertheless not signed off: its global route keeps 10 gcell edges over by one track before detailed routing (20 after the first route), against the plan's target of none, as release 1.3's kept 2. The miss stands in ``signoff/pending`` with its cause, and detailed routing leaves no marker.

* ``make signoff`` builds release 1.0's layout as the slot's reference and release 1.4, and signs off release 1.4 alone. Releases 1.0 to 1.3 were last built and signed off by ``make signoff`` at commit 60c799a (run 31).
* ``make base-revision-trial`` steps a scratch copy from revision 03 to 04 in metal.
* ``build/g1200_spare/handoff/changes.txt`` compares the views with release 1.0's: the LEF is unchanged, every other view renewed, and the spare list new.
* The tree builder copies no gate of the clock network, and the ECO rounds delay the early leaves of the free list.
* Routability-driven placement aims at nine tenths of the routing capacity, which took the global route from 22 edges over to 10.
* Setup slack is +15.4 ps at SS, against +36.8 ps in release 1.3, and hold +3.4 ps at FF. Clock insertion is 330.0 ps at SS, and reverse bank 2's write clock is 14.3 ps off its table entry at FF. Power reads 98.1 mW and the static drop 1.19% on VDD, both estimates on the typical-only macro views.

Release 1.3
-----------

Release 1.3 is the 1200 MHz grade laid out again as a base for metal-only changes: release 1.1's function (revision 02 in ``ID``) at 833 ps, in release 1.0's slot with its outline, pins, pin order and LEF.
It carries 97 clusters of spare cells (2,813 cells, 2.8% of the standard-cell area), so that a fix of up to 40 gates and 8 flops anywhere in the core finds its spares within 25 um, and takes the eight revision bits from pairs of tie cells that a change in M1 to M5 and V1 to V4 alone can step (section Metal-change base of *Diuca-NTB specification*, and the integration notes).
Run 31, ``make signoff BASE_SIGNOFF_FLAGS=--release`` in a clean checkout of commit a06f1bd with an empty build folder, rebuilt releases 1.0, 1.1 and 1.2 byte for byte and signed them off again, and built the base as the same file as run 30's layout of record (``runs/r13_base.rst``): SIGNOFF PASS with ``--release`` (30 passed), eleven own checks passed, the spare check included, and the revision step trial passed. Release 1.3 is nevertheless not signed off: its global route keeps 2 gcell edges over by one track before detailed routing, against the plan's target of none, after eleven attempts. The miss stands in ``signoff/pending`` with its cause, M6 over reverse bank 2 and above reverse bank 1, and detailed routing leaves no marker.

* ``make base-handoff`` writes the base's views with ``diuca_ntb_spares.csv``, the list of spare cells, and ``make base-changes`` compares them with release 1.2's.
* ``make base-revision-trial`` steps a scratch copy of the base from revision 02 to 03 in metal, proves it with sign-off's frozen check (base layers, pins and outline kept) and reads 03 from the stepped netlist.
* The shift-mode constraints cut the paths into the chain flops' ``D`` pins, which no chain flop captures while shifting. Release 1.2's thinnest margin, +1.5 ps in shift mode on ``xbar_ready[0]``, was such a path.
* The bench's mutant 94, which no port shows, is proved equal to the original lane (``make mutant-proof``).

Release 1.2
-----------

Release 1.2 is a 1.2 GHz grade of release 1.1 (``core_clk`` = 833 ps) for the switches of the family that clock the datapath that fast.
It has release 1.1's function from the same patched RTL, revision 02 in ``ID``, and drops into the slot of release 1.0: the outline, the pins, their order and layers, and the LEF are release 1.0's, which the grade's frozen check confirms.
Its layout is new, with its own settings, constraints, skew table and build folder (section 1200 MHz grade of *Diuca-NTB specification*), and ``make signoff`` builds and signs off releases 1.0, 1.1 and 1.2 in turn.
The figures, the run that made them and whether the grade is signed off are in the README and in ``runs/r12_grade_1200.rst``.
Run 27, ``make signoff`` in a clean checkout of commit 086f7b9, gave SIGNOFF PASS for all three configurations, with all ten own checks on each layout, and the grade's run with ``--release`` passed on the same build, so release 1.2 is signed off.

* ``make grade-handoff`` writes the grade's views, and ``build/g1200/handoff/changes.txt`` lists which of them differ from release 1.1's: all but the LEF.
* The port budgets keep the shares of the period that the chip gives each interface (40%, 65% and 45% of 833 ps, and 1.8 ns on ``fabric_clk``).
* Reverse-table bank 1 stands beside bank 2, facing it, instead of west of the middle of the north band.
* The global route is not weighted by slack.
* The segment macros are clocked 40 ps after the mean at SS (60 ps in releases 1.0 and 1.1), so that they stay within the 350 ps insertion limit.

Release 1.2 keeps every limitation of releases 1.0 and 1.1. In addition:

* The global route has no overflow before detailed routing only because the grade routes by congestion alone, and on two other placements that setting left 1 and 5 gcell edges over. A change to the grade's netlist or placement must be judged at the global route again.
* Hold at FF is +1.5 ps in shift mode on ``xbar_ready[0]``, the thinnest margin of the three releases.
* The port windows inside the block are smaller than at 1125 MHz: about 200 ps for ``xbar_ready`` into the output buffers' pointers and counts, which met with +38.0 ps in run 27 but is the block's tightest path.
* Power rises to about 95.9 mW in the workload run (90.7 mW for release 1.0), with a drop of 1.19% on VDD, both estimates on the typical-only macro views.

Release 1.1
-----------

Release 1.1 adds the dropped-completion log of *Diuca-NTB interface* (section Drop log) and raises the revision in ``ID`` to 02.
The 1.0 layout was already handed off, so the change is an ECO on the routed database of release 1.0: its pins, their order, the outline, the LEF and the place of every 1.0 cell are kept, which the sign-off's frozen check confirms.
``make signoff`` builds release 1.0, then the ECO (``eco/``), and signs off both.
The figures, the run that made them and whether it is signed off are in the README and in ``runs/r11_eco1.rst``.
Run 20, ``make signoff`` in a clean checkout of commit 11f4d31, gave SIGNOFF PASS for both configurations, so release 1.1 is signed off.

* ``CPL_DROP_LOG`` (0x58) and ``CPL_DROP_ENTRY`` (0x5C) hold the first dropped completion since the last clear: its reason, 10-bit tag field and ``cpl_in_tag``. A write to ``CPL_DROP_LOG`` clears it, and a core reset empties it.
* The ECO adds 146 cells (28 registers, one clock gate, 97 logic cells of the patch, and taps, clock and repair buffers) and removes none. The read data register keeps its 1.0 logic, and the log's words and the new revision enter as one gate a bit in front of it. Every net of release 1.0 that the new logic reads was proved equal to its function in the patched netlist before it was reused, and every register that keeps its 1.0 logic was proved to load what the patched netlist loads.
* Netlist, SPEF, GDS, both Liberty views and both SDCs are renewed, and the LEF is release 1.0's. ``changes.txt`` in the hand-off folder lists which views changed and confirms that the abstract of the new layout equals the 1.0 LEF.
* Eight bench runs cover the log, one for each case where two events meet (*Diuca-NTB design review*, rows DL-1 to DL-16).

Release 1.1 keeps every limitation of release 1.0 below. In addition:

* The bench cannot see the exact edge at which a clearing write or a read takes effect, so it accepts the set of outcomes that the interface allows inside the transfer. A model whose counter or drop edge were a few cycles off would pass it too.
* The functional patch is the project's own: a comparison by random values, each reused net then proved by Z3, and the whole ECO netlist proved equal to the patched RTL.
* 234 nets differ from the 1.0 routing (146 new, 84 that the patch touches and 4 untouched neighbours), against the goal of 1,300 set from the patch. No clock net of release 1.0 was routed again but the leaf that feeds the new gate, so insertion delay and skew stay where release 1.0 had them; the free-list flops stand 14.5 ps after the mean at SS against a tolerance of 15 ps (12.4 ps in release 1.0).

Release 1.0
-----------

Release 1.0 hands over Diuca-NTB as a routed hard block of 136.134 x 204.120 um in ASAP7, built by ``make signoff`` from commit a42f04e (run 14), with the views of *Diuca-NTB integration notes* (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC by mode).
The whole sign-off of that build ended with SIGNOFF PASS, ``signoff run signoff/diuca_ntb.toml --release`` on the same build passed its release bars as well, and the project's ten own checks passed, so the block is signed off.
One row of the project's own rules stays open (the global route overflow below). Four attempts have not removed it, and it does not hold the release back.

Contents
~~~~~~~~

* The datapath of *Diuca-NTB interface*: four request lanes at one header a cycle each, 12 BAR windows, the 256-entry segment table in four SRAM copies, the 32-entry requester-ID CAM, 512 proxy tags with quarantine, and the completion path at one completion a cycle.
* ``TAG_READ``, which returns a tag's state and reverse entry, and the release target that makes ``TAG_RELEASE`` act only on the request that software read (DR-14).
* The configuration crossing that ends a command cut off by a fabric reset without an acknowledge (DR-13), the ERROR response to transfers during the fabric reset (DR-15), and the parking queue that takes a tag granted in the same cycle (DR-16).
* The layout of run 12, rebuilt byte for byte by run 14: segment columns at the ends of the lanes, the skew table with SS and FF arrivals, and the scan enable tree kept out of repair.
* Hand-off SDCs that name their reference register and source nothing, checked in a session that holds only the hand-off folder and the kit.
* The two-cycle ERROR response, with no effect, to every AHB transfer that the slave does not serve (another size, an unaligned address, an unknown command, either reset).
* A self-checking testbench of twelve entries and 20 runs (100% of lines and branches, with counter saturation excluded), two protocol models, and the project's own checks of scan shift, four-state reset, the clock tree at both corners, cell shares and the hand-off views and SDCs.

Known limitations
~~~~~~~~~~~~~~~~~

* The global route of the released layout is over on 5 gcell edges, one track each, before detailed routing (12 after the first route). Detailed routing leaves no marker and sign-off finds no DRC beyond a stock block's, but the project's rule of routing only from a global route without overflow is not met. It is listed in ``signoff/pending``. The best attempt (run 13) halved it but missed the clock insertion and free-list schedule targets.
* With the kit's Liberty, OpenSTA leaves shift-mode endpoints behind clock gates unconstrained. The integration notes give the Liberty change that a chip's OpenSTA run of shift mode needs.
* The block holds about 64,700 cells after synthesis, 35% over the plan's 48,000, because of the non-posted queues.
* Every figure through an SRAM pin rests on typical-only views and is an estimate, and so are power and IR drop.
* A completion that repeats the last completion of a request five or more cycles later can reach the tag's next requester, so the switch must not send repeats.
* After a core reset every tag is quarantined, and software must issue ``TAG_DRAIN`` before reads can proceed.
* From power-up the AHB slave may show an ERROR response until the fifth ``fabric_clk`` edge after ``fabric_rst_n`` falls, and is idle from that edge on.

What was not run
~~~~~~~~~~~~~~~~

* The DRC deck ran on 59 of the die's 294 windows, as the sign-off draws them.
* No LVS deck exists for ASAP7; the sign-off traced the GDS's metal to the cells' pins and extracted no device.
* The hand-off views were read by OpenROAD and OpenSTA in a small wrapper, not by a chip's own flow.
* The protocol models run outside CI (``make model``) at reduced sizes, which *Diuca-NTB specification* lists.
