diff --git a/design.json b/design.json
index 077bb6e..601c885 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=tags,np_slip +seed=3",
       "+test=completions,drain_hold,log_pairs,log_clear,log_read,log_drain,log_unserved,log_mixed +seed=4",
       "+test=leaks,command_repeat +seed=5",
-      "+test=release,tag_find,release_race +seed=6",
+      "+test=release,tag_find,release_race,tag_read_grant +seed=6",
       "+test=random,unserved +seed=7",
       "+test=core_reset,log_core_reset +seed=8",
       "+test=fabric_reset,fabric_reset_busy,log_fabric_reset +seed=9",
diff --git a/model/ntb_model.sv b/model/ntb_model.sv
index b90dab9..94a7914 100644
--- a/model/ntb_model.sv
+++ b/model/ntb_model.sv
@@ -16,7 +16,7 @@ package ntb_model_pkg;
   // Release 1.1 words, under names that the RTL package does not use.
   localparam logic [7:0] DROP_LOG_ADDRESS   = 8'h58;
   localparam logic [7:0] DROP_ENTRY_ADDRESS = 8'h5C;
-  localparam logic [7:0] EXPECTED_REVISION  = 8'h02;
+  localparam logic [7:0] EXPECTED_REVISION  = 8'h03;
 
   // The register map's TAG_READ code, under a name that the RTL package does not use.
   localparam logic [3:0] COMMAND_TAG_READ = 4'd9;
diff --git a/rtl/diuca_ntb.sv b/rtl/diuca_ntb.sv
index 629ead0..f40269a 100644
--- a/rtl/diuca_ntb.sv
+++ b/rtl/diuca_ntb.sv
@@ -87,6 +87,7 @@ module diuca_ntb
   logic                           drop_log_clear;
   drop_log_t                      drop_log;
   logic                           tag_read;
+  logic                           tag_read_wait;
   logic [1:0]                     tag_read_state;
   logic                           release_valid;
   logic                           release_hit;
@@ -256,6 +257,7 @@ module diuca_ntb
     .retire_tag          (retire_tag),
     .tag_read            (tag_read),
     .tag_read_index      (tag_index),
+    .tag_read_wait       (tag_read_wait),
     .tag_read_state      (tag_read_state),
     .release_valid       (release_valid),
     .release_tag         (tag_index),
@@ -388,6 +390,7 @@ module diuca_ntb
     .segment_data      (segment_data),
     .segment_read_data (lane_segment_read_data[0]),
     .tag_read          (tag_read),
+    .tag_read_wait     (tag_read_wait),
     .tag_read_state    (tag_read_state),
     .reverse_entry     (reverse_read_entry),
     .release_valid     (release_valid),
diff --git a/rtl/ntb_cfg_regs.sv b/rtl/ntb_cfg_regs.sv
index ee645ca..1741017 100644
--- a/rtl/ntb_cfg_regs.sv
+++ b/rtl/ntb_cfg_regs.sv
@@ -37,6 +37,7 @@ module ntb_cfg_regs
 
   // TAG ALLOCATOR AND REVERSE TABLE
   output logic        tag_read,
+  input  logic        tag_read_wait,
   input  logic [1:0]  tag_read_state,
   input  reverse_entry_t reverse_entry,
   output logic        release_valid,
@@ -71,7 +72,7 @@ module ntb_cfg_regs
   localparam int NUM_STAGE    = 8;
   localparam int NUM_COUNTERS = 6;
 
-  localparam logic [31:0] ID_VALUE = {16'h4E54, 8'h02, 8'(NUM_WINDOWS)};
+  localparam logic [31:0] ID_VALUE = {16'h4E54, 8'h03, 8'(NUM_WINDOWS)};
   // The ID word of release 1.0, which the 1.0 read multiplexer still gives.
   localparam logic [31:0] ID_VALUE_1_0 = {16'h4E54, 8'h01, 8'(NUM_WINDOWS)};
 
@@ -285,9 +286,13 @@ module ntb_cfg_regs
         end
 
         // The reverse table is read in this cycle and its output is valid in the next.
+        // A read at the edge that writes the same entry returns undefined data, so
+        // the read is repeated in the next cycle when the allocator writes the tag.
         TAG_READ_PORT: begin
-          state    <= TAG_READ_CAPTURE;
-          tag_read <= 1'b0;
+          if (!tag_read_wait) begin
+            state    <= TAG_READ_CAPTURE;
+            tag_read <= 1'b0;
+          end
         end
 
         TAG_READ_CAPTURE: begin
diff --git a/rtl/ntb_cpl_path.sv b/rtl/ntb_cpl_path.sv
index e96c135..c55234a 100644
--- a/rtl/ntb_cpl_path.sv
+++ b/rtl/ntb_cpl_path.sv
@@ -180,7 +180,7 @@ module ntb_cpl_path
   end
 
   assign c1_tag           = {c1_hdr[19], c1_hdr[79:72]};  // {T8, Tag[7:0]}
-  // TAG_READ takes the read port for one cycle and holds C1 in that cycle. A
+  // TAG_READ takes the read port and holds C1 in every cycle of tag_read. A
   // completion held in C2 already keeps its entry in the hold register.
   assign reverse_read     = c1_advance || tag_read;
   assign reverse_read_tag = tag_read ? tag_read_index : c1_tag;
diff --git a/rtl/ntb_tag_alloc.sv b/rtl/ntb_tag_alloc.sv
index eb422bd..efb7059 100644
--- a/rtl/ntb_tag_alloc.sv
+++ b/rtl/ntb_tag_alloc.sv
@@ -26,6 +26,7 @@ module ntb_tag_alloc
   // CONFIGURATION
   input  logic                           tag_read,
   input  logic [TAG_BITS-1:0]            tag_read_index,
+  output logic                           tag_read_wait,    // reverse write of the read tag
   output logic [1:0]                     tag_read_state,   // {outstanding, free}
   input  logic                           release_valid,
   input  logic [TAG_BITS-1:0]            release_tag,
@@ -171,12 +172,12 @@ module ntb_tag_alloc
   logic                target_event;
   logic                read_event;
 
-  assign target_event = (retire_valid && retire_tag == release_target)
-                        || (reverse_write && reverse_write_tag == release_target);
-  assign read_event   = (retire_valid && retire_tag == tag_read_index)
-                        || (reverse_write && reverse_write_tag == tag_read_index);
-  assign release_hit  = release_valid && release_armed && release_target == release_tag
-                        && !(reverse_write && reverse_write_tag == release_tag);
+  assign target_event  = (retire_valid && retire_tag == release_target)
+                         || (reverse_write && reverse_write_tag == release_target);
+  assign tag_read_wait = reverse_write && reverse_write_tag == tag_read_index;
+  assign read_event    = (retire_valid && retire_tag == tag_read_index) || tag_read_wait;
+  assign release_hit   = release_valid && release_armed && release_target == release_tag
+                         && !(reverse_write && reverse_write_tag == release_tag);
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
diff --git a/tb/diuca_ntb_tb.sv b/tb/diuca_ntb_tb.sv
index 273dd23..07ebb9d 100644
--- a/tb/diuca_ntb_tb.sv
+++ b/tb/diuca_ntb_tb.sv
@@ -3044,6 +3044,169 @@ module diuca_ntb_tb;
     if (quarantined_now) software.run_command(CMD_TAG_DRAIN, 0);
   endtask
 
+  // RUN: TAG_READ AGAINST THE GRANT OF ITS TAG
+  realtime core_edge_time = 0.0;
+
+  always @(posedge core_clk) core_edge_time = $realtime;
+
+  function automatic logic [1:0][31:0] reverse_words(logic [127:0] request, logic [15:0] source, logic [15:0] dest);
+    return {dest, source, request[22:20], request[18], request[13:12], request[23], request[19], request[47:40],
+            request[63:48]};
+  endfunction
+
+  // A fabric edge that falls in the half of the core cycle that starts at the given fraction. After 64 fabric
+  // cycles any edge is taken, since the phase of the two clocks then hardly moves.
+  task automatic fabric_edge_in_phase(input real start);
+    real position;
+    for (int waited = 0; waited < 64; waited++) begin
+      @(posedge fabric_clk);
+      position = ($realtime - core_edge_time) / core_period;
+      position -= start;
+      if (position < 0.0) position += 1.0;
+      if (position < 0.5) return;
+    end
+  endtask
+
+  task automatic test_tag_read_grant();
+    read_record_t held;
+    int delivered_before;
+    software.setup_minimal();
+    open_outputs();
+    stimulus.completion_style = STYLE_SINGLE;
+    stimulus.hold_completions = 1'b1;
+
+    // tag 0 with every tag free, then tag 1 with tag 0 held, in opposite halves of the core cycle
+    tag_read_grant_sweep(0, 0.0);
+    expect_lowest(0, 1);
+    stimulus.queue_read(0, stimulus.good_address(0), 16'h0100);
+    wait_quiet();
+    held = stimulus.held_reads.pop_back();
+    tag_read_grant_sweep(1, 0.5);
+
+    delivered_before = completions_delivered;
+    stimulus.hold_completions = 1'b0;
+    stimulus.plan_completions(held, STYLE_SINGLE);
+    wait_quiet();
+    if (completions_delivered != delivered_before + 1)
+      fail($sformatf("completion of the read on tag %0d was not delivered", held.tag));
+    software.check_counters();
+  endtask
+
+  // Each step offers a read offset core cycles after a fabric edge, and posts a TAG_READ of the tag three
+  // fabric cycles after that edge. The crossing into core_clk adds a cycle or not depending on the phase of
+  // the two clocks, so each sweep keeps that phase within half a core cycle. The two sweeps use opposite
+  // halves, so in at least one of them the offsets step one cycle at a time across the read port cycle. The
+  // sweep ends with a read offered after the command has ended.
+  task automatic tag_read_grant_sweep(input int tag, input real phase);
+    logic [127:0] request;
+    logic [15:0] source;
+    read_record_t read;
+    logic [1:0][31:0] previous;
+    int outcome;
+    int outcomes[2];
+    int last_outstanding;
+    int first_free;
+    bit late;
+
+    // a first read leaves its entry on the tag
+    expect_lowest(0, 1);
+    request = stimulus.memory_request(1'b0, stimulus.good_address(1), stimulus.good_requester(1));
+    source = 16'hE000 | 16'(tag);
+    stimulus.queue_request(0, request, source);
+    wait_quiet();
+    read = stimulus.held_reads.pop_back();
+    if (read.tag != tag) fail($sformatf("first read took tag %0d, expected %0d", read.tag, tag));
+    stimulus.plan_completions(read, STYLE_SINGLE);
+    wait_quiet();
+    previous = reverse_words(request, source, read.dest);
+
+    outcomes = '{0, 0};
+    last_outstanding = -1;
+    first_free = -1;
+    late = 1'b0;
+    for (int offset = 0; !late && offset < 200; offset++) begin
+      tag_read_grant_step(tag, phase, offset, previous, outcome, late);
+      if (outcome >= 0) outcomes[outcome]++;
+      if (outcome == 1) last_outstanding = offset;
+      if (outcome == 0 && first_free < 0) first_free = offset;
+    end
+    $display("TAG_READ against the grant of tag %0d: %0d offsets outstanding with the new entry (last %0d), %0d %s",
+             tag, outcomes[1], last_outstanding, outcomes[0],
+             $sformatf("free with the previous one (first %0d)", first_free));
+    if (outcomes[1] == 0) fail($sformatf("no TAG_READ of tag %0d showed the read that took it", tag));
+    if (outcomes[0] == 0) fail($sformatf("no TAG_READ of tag %0d showed it free", tag));
+  endtask
+
+  // Outcome 0 is the previous entry with the tag free, 1 the new entry with the tag outstanding, -1 anything else.
+  task automatic tag_read_grant_step(input int tag, input real phase, input int offset,
+                                     inout logic [1:0][31:0] previous, output int outcome, output bit late);
+    logic [127:0] request;
+    logic [15:0] source;
+    read_record_t read;
+    logic [31:0] words[3];
+    logic [1:0][31:0] entry;
+    bit command_done;
+    bit read_left;
+    int delivered_before;
+    string where;
+
+    where = $sformatf("tag %0d offset %0d", tag, offset);
+    request = stimulus.memory_request(1'b0, stimulus.good_address(offset), stimulus.good_requester(offset));
+    source = {4'hD, 1'(tag), 11'(offset)};
+    expect_lowest(0, 1);
+    command_done = 1'b0;
+    read_left = 1'b0;
+    late = 1'b0;
+    outcome = -1;
+
+    fabric_edge_in_phase(phase);
+    fork
+      begin
+        repeat (3) @(posedge fabric_clk);
+        read_left = stimulus.held_reads.size() > 0;
+        software.run_command(COMMAND_TAG_READ, tag);
+        command_done = 1'b1;
+      end
+      begin
+        wait_cycles(offset);
+        late = command_done;
+        stimulus.queue_request(0, request, source);
+      end
+    join
+
+    // The model takes the entry as it stands when the command ends, so these reads are judged here.
+    for (int i = 0; i < 3; i++) software.ahb_request(1'b0, ADDR_STAGE0 + 8'(4 * i), 32'h0, 1'b1, words[i]);
+    wait_quiet();
+    if (stimulus.held_reads.size() != 1) begin
+      fail($sformatf("%s: %0d reads reached the crossbar, expected one", where, stimulus.held_reads.size()));
+      return;
+    end
+    read = stimulus.held_reads.pop_back();
+    if (read.tag != tag) fail($sformatf("%s: the read took tag %0d", where, read.tag));
+    entry = reverse_words(request, source, read.dest);
+
+    // one whole picture, old or new
+    if ($isunknown({words[2], words[1], words[0]}))
+      fail($sformatf("%s: TAG_READ has unknown bits: %08h %08h %08h", where, words[0], words[1], words[2]));
+    else if (words[2] === 32'd2 && {words[1], words[0]} === entry) outcome = 1;
+    else if (words[2] === 32'd1 && {words[1], words[0]} === previous) outcome = 0;
+    else
+      fail($sformatf("%s: TAG_READ gave %08h %08h %08h, expected %08h %08h 00000002 or %08h %08h 00000001", where,
+                     words[0], words[1], words[2], entry[0], entry[1], previous[0], previous[1]));
+    if (read_left && outcome != 1)
+      fail($sformatf("%s: the read left the block before the TAG_READ, which missed it", where));
+    if (late && outcome != 0)
+      fail($sformatf("%s: the read was offered after the TAG_READ ended, which saw it", where));
+
+    // the completion retires the tag and reaches the requester
+    delivered_before = completions_delivered;
+    stimulus.plan_completions(read, STYLE_SINGLE);
+    wait_quiet();
+    if (completions_delivered != delivered_before + 1)
+      fail($sformatf("%s: completion of the read was not delivered", where));
+    previous = entry;
+  endtask
+
   // RUN: FABRIC RESET EDGES AGAINST BACK-TO-BACK WRITES
   // The pin falls 2 to 9 fabric cycles into a chain of sixteen staging writes, at one of four phases, and is
   // held for 16 to 19 ns, so that every pair of fall and rise phases is met.
@@ -4078,6 +4241,7 @@ module diuca_ntb_tb;
       "fabric_reset_busy": test_fabric_reset_busy();
       "tag_find": test_tag_find();
       "release_race": test_release_race();
+      "tag_read_grant": test_tag_read_grant();
       "fabric_reset_edges": test_fabric_reset_edges();
       "np_slip": test_np_slip();
       "drain_hold": test_drain_hold();
