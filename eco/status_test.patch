--- a/tb/unit/valga_regs_tb.sv
+++ b/tb/unit/valga_regs_tb.sv
@@ -248,6 +248,18 @@
         end
     end
 
+    // Held status monitor: the word sent stays put while the host's capture of it is pending
+    always @(dut.status_hold_q) begin
+        if (host_reset_n === 1'b1 && dut.core_down_host === 1'b0
+                && dut.status_req_host === 1'b1 && dut.status_ack_host === 1'b0) begin
+            if (errors < REPORT_LIMIT) begin
+                $display("%t: held status changed to %h while the host's capture was pending", $time,
+                         dut.status_hold_q);
+            end
+            errors++;
+        end
+    end
+
     // Status delay: a steady core status reaches the host copy within 32 host cycles
     localparam realtime STATUS_DELAY = 32 * 20.0;
 
@@ -728,6 +740,23 @@
         wait_idle(100, status);
     endtask
 
+    // Core reset between the host seeing a status request and its capture edge, with the core searching
+    // so that the word sent is far from the reset word
+    task automatic core_reset_during_capture(input real offset);
+        logic [31:0] status;
+
+        busy_cycles = 2000;
+        write_register(ADDR_CTRL, 32'h2);
+        repeat (40) @(posedge core_clk);
+        @(posedge dut.status_req_host);
+        #(offset);
+        core_rst_n = 1'b0;
+        #(250);
+        core_rst_n = 1'b1;
+        wait (core_reset_n === 1'b1);
+        wait_idle(100, status);
+    endtask
+
     initial begin
         real offset;
         int  first_status;
@@ -774,6 +803,15 @@
 
         check("core reset swept over a status transfer");
 
+        offset = 0.0;
+
+        while (offset < 20.0) begin
+            core_reset_during_capture(offset);
+            offset += 0.5;
+        end
+
+        check("core reset swept over a pending status capture");
+
         // Status is up to date soon after the core reset ends
         core_rst_n = 1'b0;
         #(300);
