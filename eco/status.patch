--- a/rtl/valga_regs.sv
+++ b/rtl/valga_regs.sv
@@ -2,10 +2,10 @@
 // Commands cross by a four-phase handshake: a CTRL write loads a held copy of the command and the
 // configuration, and the request rises one host cycle later, so the core always captures stable data.
 // Status returns the same way, the core loading its current status into a held register whenever the
-// previous transfer has completed. Neither held register is reset, so a reset of the sender can never
-// leave a partly cleared word for the receiver to capture. An abort is a command of its own and
-// crosses like the others, and the core keeps its acknowledge raised until an abort that takes effect
-// has finished, so the next command then finds the core idle.
+// previous transfer has completed. Neither held register is reset or loaded while its sender is in
+// reset, so a reset of the sender can never change a word that the receiver may be capturing. An
+// abort is a command of its own and crosses like the others, and the core keeps its acknowledge raised
+// until an abort that takes effect has finished, so the next command then finds the core idle.
 module valga_regs (
     input  logic           host_clk,
     input  logic           host_reset_n,
@@ -400,8 +400,10 @@
         status_word[STATUS_DROPPED]         = st_dropped;
     end
 
+    // The host may still be capturing the held word when the core reset strikes, and status_load is
+    // true throughout the reset, so the held word also waits for the synchronized reset to release.
     always_ff @(posedge core_clk) begin
-        if (status_load) begin
+        if (status_load && core_reset_n) begin
             status_hold_q <= status_word;
         end
     end
