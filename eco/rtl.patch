diff -ru a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -30,7 +30,8 @@
   output logic [4:0]  event_copy,
   input  logic        core_reset_n,   // core domain's synchronized reset
   input  logic        core_ready,
-  input  logic [5:0]  cand_last
+  input  logic [5:0]  cand_last,
+  input  logic [7:0]  cand_dropped
 );
 
   // REGISTER MAP, word index
@@ -49,7 +50,7 @@
   localparam logic [5:0] INDEX_FRAME_COUNT = 6'h0C;
   localparam logic [5:0] INDEX_CAND_LAST   = 6'h0D;
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5253_0101;
 
   // REGISTER WORDS
   // FRAME, GATE, CLAMP and SCORE of one settings set, in that order from index 0.
@@ -240,7 +241,7 @@
       INDEX_CLAMP_ACT:   read_value = committed_words[2];
       INDEX_SCORE_ACT:   read_value = committed_words[3];
       INDEX_FRAME_COUNT: read_value = {16'd0, frame_count};
-      INDEX_CAND_LAST:   read_value = {26'd0, cand_last};
+      INDEX_CAND_LAST:   read_value = {16'd0, cand_dropped, 2'd0, cand_last};
       default:           read_value = 32'd0;
     endcase
   end
diff -ru a/rtl/cand_list.sv b/rtl/cand_list.sv
--- a/rtl/cand_list.sv
+++ b/rtl/cand_list.sv
@@ -18,7 +18,8 @@
   output logic [1:0]  frame_release,
   output logic        frame_done,
   output logic        cand_overflow,
-  output logic [5:0]  cand_last
+  output logic [5:0]  cand_last,
+  output logic [7:0]  cand_dropped
 );
 
   localparam logic [31:0] EMPTY_RECORD = 32'h0003_0000;
@@ -96,6 +97,8 @@
   logic       send_last;
   logic [5:0] list_count;
   logic [5:0] frame_records;
+  logic [7:0] dropped_count;        // survivors that met a full list
+  logic [7:0] frame_dropped;
   logic       list_valid [LIST_SIZE];
   entry_t     list_entry [LIST_SIZE];
 
@@ -117,6 +120,8 @@
       frame_release <= 2'b00;
       frame_done <= 1'b0;
       cand_overflow <= 1'b0;
+      dropped_count <= 8'd0;
+      frame_dropped <= 8'd0;
     end else begin
       case (state)
         COLLECT: begin
@@ -150,6 +155,15 @@
       if (dump_move) begin
         frame_records <= 6'd0;
       end
+      if (frame_end) begin
+        dropped_count <= 8'd0;
+        frame_dropped <= dropped_count;
+      end else if (insert && list_valid[LIST_SIZE-1] && dropped_count != 8'hFF) begin
+        dropped_count <= dropped_count + 8'd1;
+      end
+      if (dump_move) begin
+        frame_dropped <= 8'd0;
+      end
       frame_release <= {last_accepted && next_frame, last_accepted && !next_frame};
       frame_done <= last_accepted;
       cand_overflow <= insert && list_valid[LIST_SIZE-1];
@@ -272,7 +286,9 @@
     .m_tready      (m_tready),
     .last_accepted (last_accepted),
     .frame_records (frame_records),
-    .cand_last     (cand_last)
+    .cand_last     (cand_last),
+    .frame_dropped (frame_dropped),
+    .cand_dropped  (cand_dropped)
   );
 
 endmodule
diff -ru a/rtl/cand_output.sv b/rtl/cand_output.sv
--- a/rtl/cand_output.sv
+++ b/rtl/cand_output.sv
@@ -12,7 +12,9 @@
   input  logic        m_tready,
   output logic        last_accepted,        // a frame's last record leaves in this cycle
   input  logic [5:0]  frame_records,
-  output logic [5:0]  cand_last
+  output logic [5:0]  cand_last,
+  input  logic [7:0]  frame_dropped,
+  output logic [7:0]  cand_dropped
 );
 
   // LOCAL RESET
@@ -72,4 +74,13 @@
     end
   end
 
+  // DROPPED FIELD OF CAND_LAST
+  always_ff @(posedge clock) begin
+    if (!active) begin
+      cand_dropped <= 8'd0;
+    end else if (last_accepted) begin
+      cand_dropped <= frame_dropped;
+    end
+  end
+
 endmodule
diff -ru a/rtl/sittella_rsd.sv b/rtl/sittella_rsd.sv
--- a/rtl/sittella_rsd.sv
+++ b/rtl/sittella_rsd.sv
@@ -74,6 +74,7 @@
   logic [4:0] event_copy;
   logic       core_ready;
   logic [5:0] cand_last;
+  logic [7:0] cand_dropped;
 
   axil_regs u_axil_regs (
     .clock        (cfg_clk),
@@ -102,7 +103,8 @@
     .event_copy   (event_copy),
     .core_reset_n (core_reset_n),
     .core_ready   (core_ready),
-    .cand_last    (cand_last)
+    .cand_last    (cand_last),
+    .cand_dropped (cand_dropped)
   );
 
   // EVENTS
@@ -324,7 +326,8 @@
     .frame_release  (frame_release),
     .frame_done     (frame_done),
     .cand_overflow  (cand_overflow),
-    .cand_last      (cand_last)
+    .cand_last      (cand_last),
+    .cand_dropped   (cand_dropped)
   );
 
   // CORE READY
