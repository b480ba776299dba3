--- a/rtl/ntb_cfg_regs.sv
+++ b/rtl/ntb_cfg_regs.sv
@@ -72,9 +72,7 @@
   localparam int NUM_STAGE    = 8;
   localparam int NUM_COUNTERS = 6;
 
-  localparam logic [31:0] ID_VALUE = {16'h4E54, 8'h03, 8'(NUM_WINDOWS)};
-  // The ID word of release 1.0, which the 1.0 read multiplexer still gives.
-  localparam logic [31:0] ID_VALUE_1_0 = {16'h4E54, 8'h01, 8'(NUM_WINDOWS)};
+  localparam logic [7:0] REVISION = 8'h03;
 
   typedef enum logic [3:0] {
     IDLE,
@@ -107,9 +105,8 @@
   logic [31:0]                       read_value;
   logic [31:0]                       drop_log_word;
   logic                              read_served;
-  logic                              read_of_id;
+  logic [7:0]                        revision;
   (* keep *) logic [31:0]            access_read_data_eco_set;
-  (* keep *) logic [31:0]            access_read_data_eco_clear;
   logic [NUM_STAGE-1:0]              table_load;
   logic [NUM_STAGE-1:0][31:0]        table_words;
 
@@ -133,11 +130,20 @@
   assign command_write    = register_write && (access_address == ADDR_CMD);
   assign command_accepted = command_write && index_in_range;
 
+  // REVISION
+  // The revision comes from a pair of tie cells a bit, so that a metal change
+  // can step it.
+  ntb_revision #(
+    .VALUE (REVISION)
+  ) u_revision (
+    .revision (revision)
+  );
+
   // READ DECODE
   always_comb begin
     read_value = 32'h0;
     if (access_address == ADDR_ID) begin
-      read_value = ID_VALUE_1_0;
+      read_value = {16'h4E54, revision, 8'(NUM_WINDOWS)};
     end else if (access_address == ADDR_TAG_COUNT) begin
       read_value = {6'h0, quarantine_count, 6'h0, busy_count};
     end else if ((access_address >= ADDR_STAGE) && (access_address < ADDR_STAGE + 6'(NUM_STAGE))) begin
@@ -147,14 +153,9 @@
     end
   end
 
-  // RELEASE 1.1 TERMS OF THE READ DATA
-  // Release 1.1 is an ECO on the 1.0 layout, so the read data keep the 1.0
-  // multiplexer above, and the drop log and the new revision come as terms
-  // on its result: a bit of access_read_data_eco_set sets that bit of the
-  // read data, and a bit of access_read_data_eco_clear clears it, in the cycle
-  // that serves a read. They are kept nets, so that the synthesized netlist
-  // of the patched copy holds them as nets of their own, and the ECO adds them
-  // in front of the 1.0 register.
+  // DROP LOG TERM OF THE READ DATA
+  // The drop log comes as a term on the result of the multiplexer above, in
+  // the cycle that serves a read, as in release 1.1.
   always_comb begin
     drop_log_word = 32'h0;
     if (access_address == ADDR_DROP_LOG && drop_log.valid) begin
@@ -165,9 +166,7 @@
   end
 
   assign read_served = (state == IDLE) && access_valid && !access_write && !command_accepted && !reset;
-  assign read_of_id  = read_served && (access_address == ADDR_ID);
-  assign access_read_data_eco_set   = ({32{read_served}} & drop_log_word) | ({32{read_of_id}} & ID_VALUE & ~ID_VALUE_1_0);
-  assign access_read_data_eco_clear = {32{read_of_id}} & ID_VALUE_1_0 & ~ID_VALUE;
+  assign access_read_data_eco_set = {32{read_served}} & drop_log_word;
 
   // Any write to the log clears it, in the cycle that serves the write.
   assign drop_log_clear = register_write && (access_address == ADDR_DROP_LOG);
@@ -197,7 +196,7 @@
           if (access_valid && !command_accepted) begin
             access_done      <= 1'b1;
             access_error     <= command_write;
-            access_read_data <= access_write ? 32'h0 : (read_value & ~access_read_data_eco_clear) | access_read_data_eco_set;
+            access_read_data <= access_write ? 32'h0 : read_value | access_read_data_eco_set;
           end
 
           if (command_accepted) begin
--- /dev/null
+++ b/rtl/ntb_revision.sv
@@ -0,0 +1,26 @@
+// Revision number set in metal, from one pair of tie cells a bit.
+module ntb_revision #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] revision
+);
+
+  // Both cells of a pair are placed side by side, and the bit takes the one
+  // that VALUE names. A revision step moves the bit's net to the other cell in
+  // metal and via layers alone, so the unused cell is kept with its output open.
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+    logic high;
+    logic low;
+
+    TIEHIx1_ASAP7_75t_L u_high (
+      .H (high)
+    );
+
+    TIELOx1_ASAP7_75t_L u_low (
+      .L (low)
+    );
+
+    assign revision[bit_index] = VALUE[bit_index] ? high : low;
+  end
+
+endmodule
