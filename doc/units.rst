Diuca-NTB units
===============

The block is one flat level, ``diuca_ntb``, built from the units below.
Each unit is one module in ``rtl/`` and each module is one file.
Shared sizes, codes and records are in the package ``ntb_pkg``.
Every flop has a synchronous reset or none, and every unit on ``core_clk`` takes the synchronized core reset ``core_reset`` (active high).

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - work
   * - ``u_lane[0..3]``
     - ``ntb_req_lane``
     - request pipeline R0 to R6, segment macro, parking queue, output buffer
   * - ``u_windows``
     - ``ntb_window_bank``
     - windows in flops, compare in R1, select in R2, for all four lanes
   * - ``u_cam``
     - ``ntb_rid_cam``
     - 32 requester-ID entries, compare in R1, select in R2
   * - ``u_alloc``
     - ``ntb_tag_alloc``
     - tag states, request queues, arbiter, free-tag search, reverse-table writes
   * - ``u_rev``
     - ``ntb_reverse_table``
     - four ``ntb_sram_rev`` banks ``u_bank[0..3]``
   * - ``u_cpl``
     - ``ntb_cpl_path``
     - completion pipeline C0 to C4
   * - ``u_regs``
     - ``ntb_cfg_regs``
     - staging words, commands, counters, on ``core_clk``
   * - ``u_cdc``
     - ``ntb_cfg_cdc``
     - four-phase handshake between the clocks
   * - ``u_ahb``
     - ``ntb_ahb_slave``
     - AHB-Lite slave on ``fabric_clk``
   * - wrappers
     - ``ntb_sram_seg``, ``ntb_sram_rev``, ``ntb_clock_gate``, ``ntb_clock_mux``, ``ntb_sync``, ``ntb_reset_sync``
     - every macro, kit clock cell and synchronizer

Internal interfaces
-------------------

Signals are named from the unit that drives them.
A signal marked *reg* leaves its unit straight from a flop.

Lane and tables
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``lookup_address[63:0]``, ``lookup_rid[15:0]``
     - lane to bank and CAM, *reg*
     - the R1 header's address and requester ID
   * - ``lookup_load``
     - lane to bank and CAM
     - the R1 header moves to R2 at this edge, so the bank and CAM register its hit vectors
   * - ``window_hit``, ``window_fields`` (``window_select_t``)
     - bank to lane
     - R2: a window is hit, and the lowest hit window's fields
   * - ``cam_hit``, ``cam_proxy[15:0]``
     - CAM to lane
     - R2: an entry is hit, and the lowest hit entry's proxy ID

The bank and CAM compare in R1 and register one hit vector a lane.
The bank also registers, with the hit vector, the segment fields of the lowest hit window (segment mode, shift and offset), because the R2 path from select through the index adder into the macro address has no room for them. No table write can land between the R1 compare and the first R2 cycle, so the result is the same.
In R2 they select the remaining fields combinationally from the hit vector and the current entries.
The lane copies the selected fields into its own hold register at the end of the first R2 cycle, and uses the copy while the header stays in R2, so a commit during a stall never changes a header's translation.

Configuration to tables
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``commit_hold``
     - regs to lanes, *reg*
     - a window or CAM entry is written at the end of this cycle, so no lane moves R1 to R2
   * - ``window_write``, ``cam_write``, ``table_index[8:0]``, ``window_data`` (``window_t``), ``cam_data[32:0]``
     - regs to bank and CAM, *reg*
     - the write, valid in the ``commit_hold`` cycle. ``cam_data`` is ``{valid, proxy, source}``
   * - ``read_index[4:0]`` to bank and CAM, ``window_read_data``, ``cam_read_data[32:0]`` back
     - regs, bank, CAM
     - combinational read for ``WIN_READ`` and ``CAM_READ``
   * - ``segment_access``
     - regs to lanes, *reg*
     - the configuration port owns every segment macro in this cycle, so no lane moves R2 to R3
   * - ``segment_write``, ``segment_index[7:0]``, ``segment_data[63:0]``
     - regs to lanes, *reg*
     - with ``segment_access``: write all copies, else read lane 0's copy
   * - ``segment_read_data[63:0]``
     - lane 0 to regs
     - valid in the cycle after a read access
   * - ``error_count[3:0][3:0]``
     - lanes to regs
     - for each lane, one-hot code of an error header written into its output buffer this cycle (bit 0 BAD_TYPE to bit 3 SEG_INVALID)
   * - ``drop_tag``, ``drop_source``
     - completion path to regs
     - a completion was dropped this cycle
   * - ``drop_log`` (release 1.1)
     - completion path to regs, *reg*
     - the drop log: valid, reason, 10-bit tag field, ``cpl_in_tag``. Only valid is meaningful while it is low
   * - ``drop_log_clear`` (release 1.1)
     - regs to completion path
     - a write to ``CPL_DROP_LOG`` is served in this cycle
   * - ``tag_index[8:0]``
     - regs to allocator and completion path, *reg*
     - tag named by ``TAG_READ`` or ``TAG_RELEASE``
   * - ``tag_read``
     - regs to allocator and completion path, *reg*
     - ``TAG_READ``, high for one cycle, or for two when ``tag_read_wait`` is high in the first. The completion path lends its reverse-table read port and holds C1, and the allocator sets the release target
   * - ``tag_read_wait``
     - allocator to regs
     - the allocator writes the reverse entry of ``tag_index`` in this cycle, so a read in this cycle is undefined and the registers repeat it
   * - ``tag_read_state[1:0]``
     - allocator to regs, *reg*
     - state of the tag at the read, ``{outstanding, free}``
   * - ``reverse_read_entry[63:0]``
     - reverse table to regs
     - entry read for ``TAG_READ``, valid in the cycle after the read
   * - ``release_valid``
     - regs to allocator, *reg*
     - one-cycle ``TAG_RELEASE``
   * - ``release_hit``
     - allocator to completion path
     - the release names the target, whose flag is still set, so it takes effect
   * - ``drain``
     - regs to allocator, *reg*
     - one-cycle ``TAG_DRAIN``, which frees every quarantined tag
   * - ``drain_request``
     - regs to completion path, *reg*
     - one-cycle pulse as ``TAG_DRAIN`` is accepted. The completions in C2 and C3 in this cycle are marked
   * - ``drain_wait``
     - completion path to regs
     - a marked completion has not yet left C3, so ``drain`` is held back
   * - ``busy_count[9:0]``, ``quarantine_count[9:0]``
     - allocator to regs, *reg*
     - tag counts

Tags
~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``tag_request[i]``, ``tag_request_entry[i]`` (``reverse_entry_t``)
     - lane ``i`` to allocator, *reg*
     - one-cycle pulse for each non-posted header, loaded as it moves from R3 to R4
   * - ``tag_grant[i]``, ``grant_tag[8:0]``
     - allocator to lanes, *reg*
     - one lane at most a cycle is given a tag
   * - ``lookup_tag[8:0]`` to allocator, ``lookup_busy`` back
     - completion path, allocator
     - C1: the tag's state, read from the flops and used in the last C1 cycle
   * - ``retire_valid``, ``retire_tag[8:0]``
     - completion path to allocator, *reg*
     - one-cycle retire pulse from C3
   * - ``reverse_write``, ``reverse_write_tag[8:0]``, ``reverse_write_entry``
     - allocator to reverse table (all) and completion path (tag), *reg*
     - written in the cycle after the grant
   * - ``reverse_read``, ``reverse_read_tag[8:0]`` to table, ``reverse_read_entry`` back
     - completion path, reverse table
     - address registered in C1, entry valid in the next cycle only

The allocator keeps a queue of eight requests for each lane, since a lane never holds more than eight non-posted headers.
A request that arrives in a cycle when its queue is empty can be granted in that same cycle.
Grants come back to a lane in the order of its requests, and the lane gives them to its non-posted headers in order.

The completion path keeps a steady flag with each completion in the C0 skid pair and in C1.
The flag is set as the completion is taken and cleared in any cycle in which ``retire_tag``, ``tag_index`` or ``reverse_write_tag`` names its tag with ``retire_valid``, ``release_hit`` or ``reverse_write`` high.
A completion enters C2 as outstanding only if its flag is still set, ``lookup_busy`` is high in its last C1 cycle, and no matched last completion in C2 holds the same tag.
A tag that was not busy at the take can read busy later only through a grant, and the reverse write that follows the grant has then cleared the flag. The single read of the state thus covers the whole wait.
A matched completion therefore never reads an entry at the edge that writes it.

``drain_request`` marks the completions in C2 and C3.
A mark moves with its completion from C2 to C3 and is dropped when the completion leaves C3 or is dropped in C2, and ``drain_wait`` is high while any mark is left.
The registers issue ``drain`` in the first cycle after the request in which ``drain_wait`` is low, so every retire pulse of a marked completion has landed before it.

Clocks and test
~~~~~~~~~~~~~~~

Units that gate clocks take ``scan_en`` and pass it to the test enable of every ``ntb_clock_gate``.
``ntb_clock_gate`` has ports ``clock``, ``enable``, ``test_enable`` and ``gated_clock``.
``ntb_clock_mux`` has ports ``functional_clock``, ``scan_clock``, ``test_mode`` and ``clock``.
``ntb_sync`` has ports ``clock``, ``data`` and ``synced`` (two flops, no reset).
``ntb_reset_sync`` has ports ``clock``, ``reset_n`` and ``reset`` (two flops, active-high output, asserted synchronously two edges after the pin falls).
