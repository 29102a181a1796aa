diff --git a/rtl/valga_acq.sv b/rtl/valga_acq.sv
index 02bbeb2..8192652 100644
--- a/rtl/valga_acq.sv
+++ b/rtl/valga_acq.sv
@@ -40,6 +40,7 @@ module valga_acq #(
     logic               st_done;
     logic [10:0]        st_progress;
     logic               st_aborted;
+    logic               st_dropped;
 
     logic               capture_start;
     logic               capture_done;
@@ -118,7 +119,8 @@ module valga_acq #(
         .st_snapshot  (st_snapshot),
         .st_done      (st_done),
         .st_progress  (st_progress),
-        .st_aborted   (st_aborted)
+        .st_aborted   (st_aborted),
+        .st_dropped   (st_dropped)
     );
 
     // Sequencer
@@ -150,7 +152,8 @@ module valga_acq #(
         .st_snapshot   (st_snapshot),
         .st_done       (st_done),
         .st_progress   (st_progress),
-        .st_aborted    (st_aborted)
+        .st_aborted    (st_aborted),
+        .st_dropped    (st_dropped)
     );
 
     // Snapshot
diff --git a/rtl/valga_regs.sv b/rtl/valga_regs.sv
index 40b46e8..43e15be 100644
--- a/rtl/valga_regs.sv
+++ b/rtl/valga_regs.sv
@@ -4,8 +4,8 @@
 // Status returns the same way, the core loading its current status into a held register whenever the
 // previous transfer has completed. Neither held register is reset, so a reset of the sender can never
 // leave a partly cleared word for the receiver to capture. An abort is a command of its own and
-// crosses like the others, and the core keeps its acknowledge raised until the abort has finished, so
-// the next command waits for it instead of being dropped.
+// crosses like the others, and the core keeps its acknowledge raised until an abort that takes effect
+// has finished, so the next command then finds the core idle.
 module valga_regs (
     input  logic           host_clk,
     input  logic           host_reset_n,
@@ -35,11 +35,12 @@ module valga_regs (
     input  logic           st_snapshot,
     input  logic           st_done,
     input  logic [10:0]    st_progress,
-    input  logic           st_aborted = 1'b0
+    input  logic           st_aborted = 1'b0,
+    input  logic           st_dropped = 1'b0
 );
 
     localparam int           SLOTS = 14;
-    localparam logic [31:0]  BLOCK_ID = 32'h5641_4302;
+    localparam logic [31:0]  BLOCK_ID = 32'h5641_4303;
     localparam logic [9:0]   COUNT_MAX = 10'd1021;
     localparam logic [153:0] START_RESET = {
         11'd875,  11'd735,  11'd594,  11'd454,  11'd313,  11'd172,  11'd32,
@@ -52,8 +53,17 @@ module valga_regs (
     localparam logic [7:0] ADDR_FIRST  = 8'h03;
     localparam logic [7:0] ADDR_COUNT  = 8'h04;
 
-    // Status word: aborted, echo, progress, done, snapshot, busy
-    localparam int STATUS_WIDTH = 16;
+    // Status word fields
+    // Both sides read the word by these positions, so a new field goes above the others and never
+    // moves the echo, which the core compares before it drops a command's acknowledge.
+    localparam int STATUS_BUSY     = 0;
+    localparam int STATUS_SNAPSHOT = 1;
+    localparam int STATUS_DONE     = 2;
+    localparam int STATUS_PROGRESS = 3;
+    localparam int STATUS_ECHO     = 14;
+    localparam int STATUS_ABORTED  = 15;
+    localparam int STATUS_DROPPED  = 16;
+    localparam int STATUS_WIDTH    = 17;
 
     logic                    req_q;
     logic                    we_q;
@@ -204,7 +214,8 @@ module valga_regs (
         if (core_down_host) begin
             status_read = 32'h0000_0008;
         end else begin
-            status_read = {16'd0, status_q[15], status_q[13:3], 1'b0, status_q[2], status_q[1], busy_q};
+            status_read = {15'd0, status_q[STATUS_DROPPED], status_q[STATUS_ABORTED], status_q[STATUS_PROGRESS +: 11],
+                           1'b0, status_q[STATUS_DONE], status_q[STATUS_SNAPSHOT], busy_q};
         end
     end
 
@@ -291,7 +302,7 @@ module valga_regs (
         end else if (send) begin
             busy_q        <= 1'b1;
             echo_expect_q <= !echo_expect_q;
-        end else if (status_q[14] == echo_expect_q && !status_q[0]) begin
+        end else if (status_q[STATUS_ECHO] == echo_expect_q && !status_q[STATUS_BUSY]) begin
             busy_q        <= 1'b0;
         end
     end
@@ -311,7 +322,7 @@ module valga_regs (
     // matches the second command, and BUSY clears while the core is still busy.
     logic echo_unsent;
 
-    assign echo_unsent = status_hold_q[STATUS_WIDTH-2] != echo_q || status_load_q || status_req_core;
+    assign echo_unsent = status_hold_q[STATUS_ECHO] != echo_q || status_load_q || status_req_core;
 
     always_ff @(posedge core_clk or negedge core_reset_n) begin
         if (!core_reset_n) begin
@@ -376,9 +387,22 @@ module valga_regs (
     end
 
     // Held status, never reset
+    logic [STATUS_WIDTH-1:0] status_word;
+
+    always_comb begin
+        status_word                         = '0;
+        status_word[STATUS_BUSY]            = st_busy;
+        status_word[STATUS_SNAPSHOT]        = st_snapshot;
+        status_word[STATUS_DONE]            = st_done;
+        status_word[STATUS_PROGRESS +: 11]  = st_progress;
+        status_word[STATUS_ECHO]            = echo_q;
+        status_word[STATUS_ABORTED]         = st_aborted;
+        status_word[STATUS_DROPPED]         = st_dropped;
+    end
+
     always_ff @(posedge core_clk) begin
         if (status_load) begin
-            status_hold_q <= {st_aborted, echo_q, st_progress, st_done, st_snapshot, st_busy};
+            status_hold_q <= status_word;
         end
     end
 
diff --git a/rtl/valga_seq.sv b/rtl/valga_seq.sv
index 8c5b3ae..c248aa8 100644
--- a/rtl/valga_seq.sv
+++ b/rtl/valga_seq.sv
@@ -37,7 +37,8 @@ module valga_seq (
     output logic           st_snapshot,
     output logic           st_done,
     output logic [10:0]    st_progress,
-    output logic           st_aborted
+    output logic           st_aborted,
+    output logic           st_dropped
 );
 
     typedef enum logic [2:0] {
@@ -190,6 +191,21 @@ module valga_seq (
     // The next command waits until an abort has finished, so that it is never dropped
     assign cmd_hold = abort_request || state_q == ABORT;
 
+    // Dropped command
+    // A capture or search command that finds the core busy is dropped. The flag clears when the next
+    // one is taken. A write with ABORT set is an abort only, so it never sets or clears the flag.
+    logic operation;
+
+    assign operation = cmd_valid && !cmd_abort && (cmd_capture || cmd_search);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            st_dropped <= 1'b0;
+        end else if (operation) begin
+            st_dropped <= state_q != IDLE;
+        end
+    end
+
     // Search copy of the configuration
     // An abort with SEARCH set also loads it while idle. That is harmless, because the next search
     // command loads it again before a search reads it, and it keeps the enable of this gated bank.
