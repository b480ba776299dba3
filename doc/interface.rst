Diuca-NTB interface
===================

Diuca-NTB translates memory request headers that cross a non-transparent bridge and restores the original requester on the completions that come back.
Four request lanes each take one header a cycle.
A header is checked against the BAR windows, its address is translated directly or through the segment table, its requester ID is replaced by a proxy ID, and a non-posted request gets a proxy tag from a pool of 512.
Completions that carry a proxy tag are matched with the stored entry and leave with the original requester ID, tag and partition.
Software sets up the tables over a 32-bit AHB-Lite port on its own clock.

This note is the reference for verification.
Every rule that a testbench checks is stated here once.

Ports
-----

Lane ``i`` of a lane bus sits at bits ``[W*i+W-1:W*i]`` (``W`` is 1, 16 or 128).
All ``core_clk`` ports are sampled and driven on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - use
   * - ``core_clk``
     - in
     -
     - datapath clock, 889 ps
   * - ``fabric_clk``
     - in
     -
     - AHB-Lite clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 10 ns
   * - ``core_rst_n``
     - in
     - async
     - reset of the core side, active low
   * - ``fabric_rst_n``
     - in
     - async
     - reset of the AHB side, active low
   * - ``test_mode``
     - in
     - static
     - selects ``scan_clk`` on both clock trees
   * - ``scan_en``
     - in
     - scan_clk
     - shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - 16 scan chains
   * - ``req_valid[3:0]``
     - in
     - core_clk
     - a header is offered on the lane
   * - ``req_hdr[511:0]``
     - in
     - core_clk
     - request TLP header, 128 bits a lane
   * - ``req_tag[63:0]``
     - in
     - core_clk
     - port tag of the source partition, 16 bits a lane
   * - ``req_ready[3:0]``
     - out
     - core_clk
     - the lane takes a header of any kind
   * - ``req_ready_np[3:0]``
     - out
     - core_clk
     - the lane also has room for a non-posted header
   * - ``xbar_valid[3:0]``
     - out
     - core_clk
     - a header is offered to the crossbar
   * - ``xbar_hdr[511:0]``
     - out
     - core_clk
     - translated header
   * - ``xbar_tag[63:0]``
     - out
     - core_clk
     - destination port tag, or an error code
   * - ``xbar_ready[3:0]``
     - in
     - core_clk
     - the crossbar takes the header
   * - ``cpl_in_valid``, ``cpl_in_hdr[127:0]``, ``cpl_in_tag[15:0]``
     - in
     - core_clk
     - completion from the crossbar, with the port tag of the partition that sent it
   * - ``cpl_in_ready``
     - out
     - core_clk
     - the completion path takes a completion
   * - ``cpl_out_valid``, ``cpl_out_hdr[127:0]``, ``cpl_out_tag[15:0]``
     - out
     - core_clk
     - rewritten completion and the port tag of the original source
   * - ``cpl_out_ready``
     - in
     - core_clk
     - the switch takes the completion
   * - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric_clk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - fabric_clk
     - AHB-Lite slave outputs

Handshakes
~~~~~~~~~~

Every ``core_clk`` interface is valid/ready.
A transfer happens at a rising edge where both are high.
The block never lowers ``xbar_valid`` or ``cpl_out_valid``, nor changes the data beside it, until the transfer happens, and its valid outputs never depend on the ready inputs of the same cycle.
``req_ready``, ``req_ready_np`` and ``cpl_in_ready`` come from flops, gated only by the synchronized core reset.

A request header is taken when ``req_valid`` and ``req_ready`` are high and, for a non-posted header, ``req_ready_np`` is high too.
A non-posted header offered while ``req_ready_np`` is low is not taken, and the source may offer another header in its place in the next cycle.
This is the non-posted credit of PCIe: posted headers never wait behind non-posted ones that the block cannot take.

Request headers
---------------

Header layout
~~~~~~~~~~~~~

The 128-bit header holds four double words in order: DW0 in bits ``[31:0]``, DW1 in ``[63:32]``, DW2 in ``[95:64]`` and DW3 in ``[127:96]``.
Each double word uses the bit numbering of the PCIe specification, so bit 31 of DW0 is the first bit of Fmt.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - Fmt
     - DW0[31:29]
   * - Type
     - DW0[28:24]
   * - T9, T8 (tag bits 9 and 8)
     - DW0[23], DW0[19]
   * - TC
     - DW0[22:20]
   * - Attr[2], Attr[1:0]
     - DW0[18], DW0[13:12]
   * - Length
     - DW0[9:0]
   * - Requester ID
     - DW1[31:16]
   * - Tag[7:0]
     - DW1[15:8]
   * - address, 3DW (Fmt[0] = 0)
     - DW2[31:2] holds address bits 31:2, DW3 is not used
   * - address, 4DW (Fmt[0] = 1)
     - DW2 holds address bits 63:32, DW3[31:2] holds bits 31:2
   * - PH
     - bits [1:0] of the double word that holds address bits 31:2

The address bits 1:0 are zero.
All other fields pass through unchanged.

Kinds of header
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - Fmt
     - Type
     - class
     - treatment
   * - memory write (MWr)
     - 010, 011
     - 00000
     - posted
     - translated
   * - message (Msg, MsgD)
     - 001, 011
     - 10rrr
     - posted
     - error BAD_TYPE
   * - memory read (MRd)
     - 000, 001
     - 00000
     - non-posted
     - translated, takes a tag
   * - AtomicOp (FetchAdd, Swap, CAS)
     - 010, 011
     - 01100, 01101, 01110
     - non-posted
     - translated, takes a tag
   * - any other header
     -
     -
     - non-posted
     - error BAD_TYPE

A header whose Fmt is 100 or above (a prefix) is of the last row.

Translation
~~~~~~~~~~~

Each window ``w`` holds ``BASE``, ``MASK``, ``TRANSLATED`` (64 bits each), ``DEST`` (16 bits), ``SEGMENTED``, ``SEG_SHIFT`` (6 bits), ``SEG_OFFSET`` (8 bits) and ``ENABLE``.
The number of windows is ``NUM_WINDOWS``, 12 in this block (the parameter allows 12 to 20). Window indexes run from 0 to ``NUM_WINDOWS - 1``.
With ``A`` the 64-bit request address, window ``w`` is hit when it is enabled and ``((A ^ BASE) & MASK) == 0``.
The lowest-numbered window that is hit is used.

* Direct window: the new address is ``(TRANSLATED & MASK) | (A & ~MASK)`` and the destination port tag is ``DEST``.
* Segmented window: the segment index is ``((A >> SEG_SHIFT) + SEG_OFFSET) mod 256``. The entry ``E`` of that index in the segment table is used. It is valid when ``E[0]`` is 1. With ``S = (1 << SEG_SHIFT) - 1``, the new address is ``({E[63:20], 20'b0} & ~S) | (A & S)`` and the destination port tag is ``E[19:4]``. ``E[3:1]`` is not used.

The requester ID is looked up in the requester-ID CAM.
Each of its 32 entries holds a source ID, a proxy ID and a valid bit.
The lowest-numbered valid entry whose source ID equals the header's Requester ID gives the proxy ID.

A translated header leaves with these changes and no others:

* The address is placed by the new address's upper half. If bits 63:32 are zero, Fmt[0] is 0, DW2 is ``{address[31:2], PH}`` and DW3 is zero. Otherwise Fmt[0] is 1, DW2 is ``address[63:32]`` and DW3 is ``{address[31:2], PH}``. This moves a header between the 3DW and 4DW forms wherever translation crosses the 4 GB line.
* Requester ID is the proxy ID.
* For a non-posted header, the 10-bit tag (T9, T8, Tag[7:0]) is the proxy tag: T9 is 0 and ``{T8, Tag[7:0]}`` is the 9-bit tag number.
* ``xbar_tag`` is the destination port tag.

Errors
~~~~~~

A header that cannot be translated leaves unchanged, in its turn, with ``xbar_tag`` set to ``16'hFFF0 | code``.
The first condition in this list that holds gives the code.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - condition
     - counter
   * - 1
     - BAD_TYPE
     - the header is not a MWr, MRd or AtomicOp
     - ``ERR_BAD_TYPE``
   * - 2
     - NO_WINDOW
     - no enabled window is hit
     - ``ERR_NO_WINDOW``
   * - 3
     - RID_MISS
     - no valid CAM entry holds the Requester ID
     - ``ERR_RID_MISS``
   * - 4
     - SEG_INVALID
     - the window is segmented and its segment entry is not valid
     - ``ERR_SEG_INVALID``

An error header never takes a tag.
Port tags ``16'hFFF0`` to ``16'hFFFF`` are kept for these codes, so software must not write them into ``DEST`` or a segment entry.

Order and latency
~~~~~~~~~~~~~~~~~

Within one lane, headers leave in the order they were taken, with one exception.
A non-posted header that has no tag yet is parked, and posted and error headers behind it pass it.
Non-posted headers that take tags keep their order among themselves.
Headers of different lanes are not ordered.

A lane holds at most eight non-posted headers at once, counted from the edge that takes one to the edge that writes it into the lane's output buffer.
``req_ready_np`` is low while eight are held and high while fewer are.
A lane that takes a non-posted header in every cycle holds six, and seven once its tags come one cycle late, for example after another lane's request has won one grant.
``req_ready_np`` stays high through such a slip, so a single slip costs the lane no cycle.
Each further cycle by which the lane's tags fall behind can cost it one.

A header taken at edge ``n`` is offered on ``xbar_*`` from edge ``n+6`` on, when nothing stalls it.
Stalls are ``xbar_ready`` low, a non-posted header waiting for its tag, a parked non-posted header that leaves ahead of it, and the single cycles taken by table writes and by ``SEG_READ``.
With ``xbar_ready`` high and tags free, every lane takes and delivers one header a cycle.

Tags
~~~~

The 512 proxy tags are each free, outstanding or quarantined.
One tag can be taken a cycle, across the four lanes, always the lowest-numbered free tag.
Lanes that wait for a tag are served in round-robin order.
After a core reset lane 0 is served first.
A tag is granted in every cycle in which a lane waits for one and a tag is free, so the block passes one non-posted header a cycle in total whenever the lanes offer that many.
A tag becomes outstanding when it is taken, and stays so until its last completion passes, or until software releases it.
A tag that software releases becomes quarantined.
Quarantined tags are never handed out, and completions that name them are dropped.
Every tag is quarantined after a core reset, and software moves all quarantined tags back to free with the command ``TAG_DRAIN`` once the switch has no completion left in flight for them.
The reverse entry of a tag is written before its header leaves the block.

Completions
-----------

Completion layout
~~~~~~~~~~~~~~~~~

Completions use the 3DW layout of the request headers.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - Fmt, Type
     - DW0[31:29], DW0[28:24]: 000 or 010, and 01010 for Cpl or CplD
   * - T9, TC, T8, Attr
     - as in requests
   * - Length
     - DW0[9:0] (0 means 1024 double words)
   * - Completion status
     - DW1[15:13]: 000 is successful
   * - Byte Count
     - DW1[11:0] (0 means 4096)
   * - Requester ID, Tag[7:0]
     - DW2[31:16], DW2[15:8]
   * - Lower Address
     - DW2[6:0]

Matching and rewrite
~~~~~~~~~~~~~~~~~~~~

A completion matches when it is a Cpl or CplD, its T9 is 0, its tag ``{T8, Tag[7:0]}`` is outstanding, and ``cpl_in_tag`` equals the destination port tag that the request was sent to.
A matching completion leaves with these changes and no others: Requester ID, the 10-bit tag, TC and Attr are those of the original request, and ``cpl_out_tag`` is the port tag of the original source.

A completion is the last one of its request when one of these holds:

* its status is not successful,
* it is a Cpl (no data),
* its Byte Count is at most ``Length * 4 - LowerAddress[1:0]`` (with the encodings above).

The last completion retires the tag. The tag is free again from the edge after the completion leaves the match stage, which is no later than the first cycle in which the completion is offered on ``cpl_out_*``.

Drops
~~~~~

A completion is looked up over its whole wait ahead of the match stage.
Its tag must be outstanding at the edge that takes it, and must not be retired, released or have its reverse entry written at any later edge up to the one that moves the completion into the match stage.
A completion that does not match is taken and dropped, and counted once.

.. list-table::
   :header-rows: 1

   * - case
     - counter
   * - not a Cpl or CplD, T9 set, or the tag not outstanding over the lookup (free, quarantined, retired or released meanwhile, retiring by an earlier completion, or its entry being written)
     - ``CPL_DROP_TAG``
   * - the tag is outstanding but ``cpl_in_tag`` differs from the request's destination
     - ``CPL_DROP_SOURCE``

A completion is dropped at the edge that moves it out of the match stage.
When nothing stalls the completion path, a completion taken at edge ``n`` is dropped at edge ``n+3``.
A completion to be dropped still leaves the match stage only when the stage behind it can take it, so ``cpl_out_ready`` low can hold a drop back.
A completion that meets both rows is dropped by the first.

Drop log
~~~~~~~~

From release 1.1 on, the block keeps a log of the first completion dropped since the log was last cleared.
It is read in ``CPL_DROP_LOG`` and ``CPL_DROP_ENTRY`` and holds:

.. list-table::
   :header-rows: 1

   * - field
     - contents
   * - valid
     - 1 once a drop is logged
   * - reason
     - 0 for a drop counted in ``CPL_DROP_TAG``, 1 for one counted in ``CPL_DROP_SOURCE``
   * - tag
     - the completion's 10-bit tag field ``{T9, T8, Tag[7:0]}`` as it arrived (DW0[23], DW0[19], DW2[15:8]), whatever its kind
   * - port
     - the completion's ``cpl_in_tag``

A drop is logged when the log is empty at the edge of the drop, or is cleared at that same edge.
A logged drop stays until a write to ``CPL_DROP_LOG`` clears the log, so later drops are counted but not logged.
A clearing write takes effect at one ``core_clk`` edge while its transfer is under way. A write to ``CPL_DROP_LOG`` that is not served leaves the log as it is.
An empty log reads zero in both words.
A core reset empties the log. A fabric reset leaves it as it is.
``CPL_DROP_ENTRY`` holds the whole log in one word, so one read of it cannot mix two drops. A read of ``CPL_DROP_LOG`` followed by one of ``CPL_DROP_ENTRY`` describes one drop only if no clearing write and no core reset came between them.

Release 1.0 has no log. There, ``CPL_DROP_LOG`` and ``CPL_DROP_ENTRY`` are reserved addresses, and ``ID`` reads revision 01.

Completion order and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Completions leave in the order they were taken.
A completion taken at edge ``n`` is offered on ``cpl_out_*`` from edge ``n+4`` on, unless ``cpl_out_ready`` stalls it or a ``TAG_READ`` holds its lookup.
A ``TAG_READ`` holds the lookup for one cycle. It holds it for a second cycle when the tag's reverse entry is written in its read cycle, which can happen only when the tag is handed out while the ``TAG_READ`` is under way.
With ``cpl_out_ready`` high the path takes and delivers one completion a cycle, less those cycles.

Behind the match stage a completion passes one more stage and then a two-entry output buffer, which drives ``cpl_out_*``.
With ``cpl_out_ready`` low, three matching completions in a row therefore fill the buffer and the stage behind the match stage.

Register map
------------

The AHB-Lite slave decodes ``ahb_haddr[7:0]``.
Only 32-bit transfers (``ahb_hsize`` 010) at word addresses are served.
Every served transfer crosses to ``core_clk`` and back, and takes about eight ``fabric_clk`` cycles with wait states.
Only ``TAG_DRAIN`` can take longer, while ``cpl_out_ready`` holds the completions that it waits for. No other transfer waits on the datapath.
Reserved addresses read zero and ignore writes, and writes to ``ID``, ``TAG_COUNT`` and ``CPL_DROP_ENTRY`` are ignored, all with an OKAY response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ``ID``
     - RO
     - ``{16'h4E54, REVISION[7:0], NUM_WINDOWS[7:0]}``, with revision 8'h03 (8'h02 in releases 1.1 to 1.3, 8'h01 in release 1.0)
   * - 0x08
     - ``TAG_COUNT``
     - RO
     - [9:0] outstanding tags, [25:16] quarantined tags
   * - 0x10 to 0x2C
     - ``STAGE0`` to ``STAGE7``
     - RW
     - staging words for table commands, cleared by a core reset
   * - 0x30
     - ``CMD``
     - WO
     - [3:0] command, [24:16] index, other bits are ignored; reads zero
   * - 0x40
     - ``ERR_BAD_TYPE``
     - RW
     - count of BAD_TYPE headers
   * - 0x44
     - ``ERR_NO_WINDOW``
     - RW
     - count of NO_WINDOW headers
   * - 0x48
     - ``ERR_RID_MISS``
     - RW
     - count of RID_MISS headers
   * - 0x4C
     - ``ERR_SEG_INVALID``
     - RW
     - count of SEG_INVALID headers
   * - 0x50
     - ``CPL_DROP_TAG``
     - RW
     - count of completions dropped for their tag or kind
   * - 0x54
     - ``CPL_DROP_SOURCE``
     - RW
     - count of completions dropped for their source
   * - 0x58
     - ``CPL_DROP_LOG``
     - RW
     - drop log: [9:0] tag, [16] reason, [31] valid, other bits zero. Any write clears the log
   * - 0x5C
     - ``CPL_DROP_ENTRY``
     - RO
     - drop log: [15:0] port, [25:16] tag, [26] reason, [31] valid, other bits zero

Counters are 32 bits wide, stop at ``32'hFFFF_FFFF``, and clear on any write.
A header is counted when it is written into its lane's output buffer, and a completion when it is dropped.
An error header written into its lane's output buffer at edge ``n``, which is no later than the first edge at which it is offered on ``xbar_*``, shows in its counter from edge ``n+2``.
A write that clears the counter at edge ``n+2`` or later removes it, and one at edge ``n+1`` or earlier leaves it counted.
Several events of one cycle all count.
A drop at edge ``n`` shows in its counter from edge ``n+3``, so the log can show a drop before its counter does.
A write that clears the counter at edge ``n+3`` or later removes that drop from it, and one that clears it at edge ``n+2`` or earlier leaves it counted.

Commands
~~~~~~~~

A write to ``CMD`` runs one command, and its AHB transfer ends when the command is done.
A write of an unknown command, or of an index beyond the table, is not served.

.. list-table::
   :header-rows: 1

   * - code
     - command
     - index
     - effect
   * - 1
     - ``WIN_WRITE``
     - window
     - the window takes the staging words (layout below)
   * - 2
     - ``WIN_READ``
     - window
     - ``STAGE0`` to ``STAGE6`` take the window
   * - 3
     - ``CAM_WRITE``
     - 0 to 31
     - source ID ``STAGE0[15:0]``, proxy ID ``STAGE0[31:16]``, valid ``STAGE1[0]``
   * - 4
     - ``CAM_READ``
     - 0 to 31
     - ``STAGE0`` and ``STAGE1`` take the entry, ``STAGE1[31:1]`` zero
   * - 5
     - ``SEG_WRITE``
     - 0 to 255
     - all four copies of the segment entry take ``{STAGE1, STAGE0}``
   * - 6
     - ``SEG_READ``
     - 0 to 255
     - ``{STAGE1, STAGE0}`` take the entry
   * - 7
     - ``TAG_RELEASE``
     - 0 to 511
     - the tag becomes quarantined if it is the release target, is outstanding, and has not been retired, released or handed out again since the ``TAG_READ`` that set the target. Otherwise nothing changes. The target is cleared either way
   * - 8
     - ``TAG_DRAIN``
     - ignored
     - every quarantined tag becomes free. The command ends only after every completion that was in the match stage or the stage behind it when the command arrived has moved on, so a retire that such a completion issues lands first
   * - 9
     - ``TAG_READ``
     - 0 to 511
     - ``STAGE0`` to ``STAGE2`` take the tag's reverse entry and state as they stand at one ``core_clk`` edge during the transfer (layout below), and the tag becomes the release target

Window staging layout:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - ``STAGE0``, ``STAGE1``
     - ``BASE[31:0]``, ``BASE[63:32]``
   * - ``STAGE2``, ``STAGE3``
     - ``MASK[31:0]``, ``MASK[63:32]``
   * - ``STAGE4``, ``STAGE5``
     - ``TRANSLATED[31:0]``, ``TRANSLATED[63:32]``
   * - ``STAGE6``
     - [15:0] ``DEST``, [23:16] ``SEG_OFFSET``, [29:24] ``SEG_SHIFT``, [30] ``SEGMENTED``, [31] ``ENABLE``

Tag read layout:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - ``STAGE0``
     - [15:0] Requester ID, [25:16] 10-bit tag ``{T9, T8, Tag[7:0]}``, [28:26] ``{Attr[2], Attr[1:0]}``, [31:29] TC, all of the original request
   * - ``STAGE1``
     - [15:0] port tag of the source, [31:16] destination port tag
   * - ``STAGE2``
     - [1:0] state: 0 quarantined, 1 free, 2 outstanding; [31:2] zero

The reverse entry is the one last written for the tag, and describes a request in flight only while the tag is outstanding.
``STAGE3`` to ``STAGE7`` are not changed.
Software finds the tag of a request that its requester has given up by reading tags until the entry shows the request's Requester ID, tag and source, then releases it with ``TAG_RELEASE`` of the same index.
Only the last ``TAG_READ`` sets the target, a core reset clears it, and the tag stops being the target at any edge that retires it, releases it or writes its reverse entry.
A release that finds no target therefore cannot touch a request that took the tag after the read.

After a core reset every window and CAM entry is zero, so disabled and not valid.
The segment table is not cleared by reset, and must be written before a segmented window that uses it is enabled.

Transfers that are not served
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave does not serve these transfers:

* a read or write of any other size (``ahb_hsize`` 000, 001, or 011 and above), at any address,
* a 32-bit read or write at an address that is not a word address (``ahb_haddr[1:0]`` other than 00),
* a write to ``CMD`` with an unknown command or an index beyond the table,
* every transfer while the slave sees the core side in reset, and every transfer whose address phase is sampled while the fabric reset is asserted.

Each of them ends with the two-cycle ERROR response, which is one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` ERROR followed by one cycle with ``ahb_hreadyout`` high and ``ahb_hresp`` ERROR.
Wait states (``ahb_hreadyout`` low, ``ahb_hresp`` OKAY) may come before it.
The transfer changes no staging word, window, CAM or segment entry, tag state, release target, counter or drop log, and ``ahb_hrdata`` carries no data.

The next transfer may follow back to back.
Its address phase is sampled at the edge that ends the ERROR response, so the master can still withdraw it in the second ERROR cycle by driving ``ahb_htrans`` IDLE, as AHB-Lite allows.
A transfer that is not withdrawn is served, or not, by the same rules as any other.

A transfer that a reset cuts off while it is under way also ends with the two-cycle ERROR response, and the Resets section says when its effect can remain.

Where requests meet
-------------------

The cases below are the only ones where the outcome depends on the order of two events.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - non-posted headers on two lanes in one cycle
     - both are taken, and they get tags in round-robin order, lowest free tag first
   * - a table command against headers in flight
     - each header is translated with one whole version of each window and CAM entry, and one whole segment entry. A header taken after the AHB transfer of the command has ended sees the new contents. A header taken earlier may see either version.
   * - a header held by back-pressure while a window, CAM or segment entry changes
     - it keeps the version that it first compared against (window and CAM) or read (segment)
   * - a retire and an allocation in one cycle
     - the retired tag is not handed out in that cycle. It can be handed out from the next one.
   * - a completion for a tag that is being retired by an earlier completion
     - it is dropped and counted in ``CPL_DROP_TAG``
   * - a completion for a tag that is allocated, or whose reverse entry is written, while the completion waits ahead of the match stage
     - it is dropped, because the tag was not outstanding over its whole lookup
   * - a completion that repeats an earlier one
     - a repeat taken within four cycles of the last completion of its tag is dropped and counted in ``CPL_DROP_TAG``. A later repeat, once the tag has been handed out again with the same destination, matches the new request and reaches the new requester, since nothing in it tells it apart. The switch must not send repeats of a completion.
   * - ``TAG_RELEASE`` against a completion of that tag
     - a completion that has entered the match stage before the release leaves normally and does not free the tag. One whose lookup the release falls in is dropped. If the release and the retire of the same tag fall in one cycle, the retire wins and the tag becomes free.
   * - ``TAG_RELEASE`` after the tag was retired, and perhaps handed out again, since its ``TAG_READ``
     - nothing changes, and the completions of the tag's new request match normally
   * - ``TAG_READ`` against completions
     - the completion in the lookup stage waits one or two cycles, and no completion is lost, dropped or reordered by it
   * - ``TAG_READ`` of a tag that is handed out while the read is under way
     - ``STAGE0`` to ``STAGE2`` show either the entry that the tag held before, with the state free, or the entry of the request that took it, with the state outstanding
   * - ``TAG_DRAIN`` while tags are outstanding
     - only quarantined tags change
   * - ``TAG_DRAIN`` while a released tag's last completion is held in the match stage or behind it
     - the drain waits until that completion has passed, so the tag cannot be handed out while the held completion can still retire it
   * - a configuration access while the core side is in reset
     - it is not served
   * - a configuration access while the fabric side is in reset
     - it is not served
   * - a transfer that starts after a fabric reset while the core still runs the command of an abandoned transfer
     - it waits until that command has ended, and then runs with its own address and data
   * - a drop at the edge at which a write clears the log
     - the drop is logged
   * - drops while a write to ``CPL_DROP_LOG`` is under way
     - a drop logged before the write's address phase is cleared away. After the write ends, the log holds the first drop at or after the clearing edge, which is one of the drops during the transfer or the first one after it, or is empty if there is none
   * - a drop while a read of ``CPL_DROP_LOG`` or ``CPL_DROP_ENTRY`` is under way
     - the read returns the log as it stood at one ``core_clk`` edge during the transfer. A drop before the address phase shows in it if it was logged, and a drop after the transfer ends does not
   * - two drops in successive cycles
     - both are counted. If the log was empty, only the first is logged, unless a clearing write takes effect at the edge of the second, which is then logged
   * - a drop while ``TAG_DRAIN`` runs
     - it is logged as at any other time, and can be read once the drain has ended
   * - a core reset while a drop, a clearing write, a read of the log or a ``TAG_DRAIN`` is under way
     - the log is empty from the third ``core_clk`` edge after the pin falls. A transfer that the core side had not yet answered ends with ERROR, and one that it had answered may end OKAY with the log as it was before the reset. Completions inside are lost and not logged. The first drop after the reset is logged
   * - a fabric reset while a drop, a clearing write, a read of the log or a ``TAG_DRAIN`` is under way
     - the log is not disturbed and keeps taking drops. The cut transfer ends with ERROR. A clearing write clears the log once if it had reached the core side, and otherwise not at all

Resets
------

Both resets are asserted asynchronously at the pin and synchronized inside by two flops of their own clock.
Both clocks must run during either reset.
No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - reset
     - shortest assertion
     - effect
   * - ``core_rst_n``
     - 16 ``fabric_clk`` cycles (64 ns, 72 ``core_clk`` cycles)
     - Every header and completion inside is lost. Windows, CAM and staging words are cleared, counters are zero, the drop log is empty and every tag is quarantined. The ready outputs are low from the second ``core_clk`` edge after the pin falls, the valid outputs from the third, and all stay low until the third edge after the pin rises. The AHB side stays live and serves no transfer while it sees the core in reset. A transfer that was waiting for the core ends with ERROR. Its effect is lost with the reset, except that a ``SEG_WRITE`` may have reached the segment table, which reset does not clear.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles (16 ns, 18 ``core_clk`` cycles)
     - The synchronized reset is asserted from the second ``fabric_clk`` edge after the pin falls to the second edge after it rises. While it is asserted the AHB slave serves no transfer, and a transfer that is under way when it asserts also ends with the two-cycle ERROR response. Otherwise ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY. A write that was under way takes effect once if it had already reached the core side, and otherwise not at all, although it ends with ERROR. The first transfer served is one whose address phase is sampled at the third ``fabric_clk`` edge after the pin rises, or later. A command that the core is running is not cut short, and the next transfer waits for it. The datapath, tables and registers are not disturbed. From power-up the slave's outputs are unknown until its reset has acted, and it may show an ERROR response until the fifth ``fabric_clk`` edge after the pin falls. It is idle from that edge on.

The shortest assertion lets the other side see the reset, withdraw a transfer between the clocks, and return both handshake flags to zero.
The AHB side sees the end of a core reset within four ``fabric_clk`` cycles.
A transfer that starts in that time may still end with ERROR, and then has no effect.
A transfer that starts later completes normally.
