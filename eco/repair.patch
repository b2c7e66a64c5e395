--- a/rtl/pfu.sv
+++ b/rtl/pfu.sv
@@ -80,19 +80,22 @@ module pfu #(
   // resets
   logic reset;
   logic apb_reset;
+  logic apb_synced;
 
   pfu_reset_sync u_core_reset (
     .clk       (clk),
     .rst_n     (rst_n),
     .test_mode (test_mode),
-    .reset     (reset)
+    .reset     (reset),
+    .synced    ()
   );
 
   pfu_reset_sync u_apb_reset (
     .clk       (pclk),
     .rst_n     (presetn),
     .test_mode (test_mode),
-    .reset     (apb_reset)
+    .reset     (apb_reset),
+    .synced    (apb_synced)
   );
 
   // register crossing
@@ -107,6 +110,9 @@ module pfu #(
   pfu_apb u_apb (
     .pclk       (pclk),
     .preset     (apb_reset),
+    .in_reset   (apb_synced),
+    .rst_n      (rst_n),
+    .test_mode  (test_mode),
     .scan_en    (scan_en),
     .psel       (psel),
     .penable    (penable),
@@ -528,6 +534,7 @@ module pfu #(
     .reset           (reset),
     .scan_en         (scan_en),
     .fault_active_in (fault_active),
+    .active_next     (ports_open),
     .push_valid      (fault_push),
     .push_data       (fault_push_data),
     .free_count      (fault_free),
--- a/rtl/pfu_apb.sv
+++ b/rtl/pfu_apb.sv
@@ -1,6 +1,9 @@
 module pfu_apb (
   input  logic        pclk,
   input  logic        preset,
+  input  logic        in_reset,
+  input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        scan_en,
 
   input  logic        psel,
@@ -24,6 +27,7 @@ module pfu_apb (
 
   logic ack_seen;
   logic core_in_reset;
+  logic core_reset_early;
 
   pfu_sync u_ack_sync (
     .clk   (pclk),
@@ -39,7 +43,17 @@ module pfu_apb (
     .q     (core_in_reset)
   );
 
+  pfu_reset_sync u_core_reset_early (
+    .clk       (pclk),
+    .rst_n     (rst_n),
+    .test_mode (test_mode),
+    .reset     (core_reset_early),
+    .synced    ()
+  );
+
   // four-phase handshake
+  logic core_held;
+  logic deciding;
   logic start;
   logic finish;
   logic abort;
@@ -47,21 +61,28 @@ module pfu_apb (
   logic done_error;
   logic immediate;
 
+  // core_reset_early is asserted as soon as rst_n falls and released two pclk edges after it rises, so an
+  // access in flight ends with an error at the next edge and no request rises while the core is in reset.
+  // it is asynchronous here, so only done decides an access that has no acknowledge yet, and req and the
+  // error follow done whichever way that edge resolves.
+  assign core_held = core_reset_early | core_in_reset;
+
   // a new request waits until the core has dropped the acknowledge of the last one
-  assign start = psel & ~req & ~ack_seen & ~core_in_reset & ~done;
-  assign finish = req & ack_seen & ~core_in_reset;
-  assign abort = req & core_in_reset;
+  assign deciding = req & ~done;
+  assign start = psel & ~req & ~ack_seen & ~core_held & ~done;
+  assign finish = deciding & ack_seen & ~core_held;
+  assign abort = deciding & core_held;
 
   always_ff @(posedge pclk) begin
     if (preset) begin
       req <= 1'b0;
       done <= 1'b0;
+      done_error <= 1'b0;
     end else begin
-      if (start)
-        req <= 1'b1;
-      else if (finish || abort)
-        req <= 1'b0;
+      req <= start | (req & ~done & ~ack_seen);
       done <= finish | abort | (done & ~(psel & penable));
+      if (deciding)
+        done_error <= ack_seen ? core_held | error : 1'b1;
     end
   end
 
@@ -88,32 +109,28 @@ module pfu_apb (
     end
   end
 
-  // answer, taken once the acknowledge is seen
+  // read data, taken once the acknowledge is seen. with pslverr it is not defined.
   logic answer_clock;
 
   pfu_clock_gate u_answer_gate (
     .clk         (pclk),
-    .enable      (finish | abort | preset),
+    .enable      ((deciding & ack_seen) | preset),
     .test_enable (scan_en),
     .gated_clk   (answer_clock)
   );
 
   always_ff @(posedge answer_clock) begin
-    if (preset) begin
+    if (preset)
       prdata <= '0;
-      done_error <= 1'b0;
-    end else if (abort) begin
-      prdata <= '0;
-      done_error <= 1'b1;
-    end else begin
+    else
       prdata <= rdata;
-      done_error <= error;
-    end
   end
 
-  // while the core is in reset every access ends at once with an error
+  // while the core is in reset every access ends at once with an error. both outputs are masked by the
+  // apb reset as soon as it is asserted, ahead of done and immediate. the mask is the synchronizer's own
+  // output, which keeps the scan bypass, and so the presetn pin, out of the paths to the outputs.
   assign immediate = core_in_reset & ~req & ~done;
-  assign pready = done | immediate;
-  assign pslverr = done ? done_error : immediate;
+  assign pready = (done | immediate) & ~in_reset;
+  assign pslverr = (done ? done_error : immediate) & ~in_reset;
 
 endmodule
--- a/rtl/pfu_fault_queue.sv
+++ b/rtl/pfu_fault_queue.sv
@@ -3,6 +3,7 @@ module pfu_fault_queue (
   input  logic         reset,
   input  logic         scan_en,
   input  logic         fault_active_in,
+  input  logic         active_next,
 
   input  logic         push_valid,
   input  logic [127:0] push_data,
@@ -22,10 +23,13 @@ module pfu_fault_queue (
   logic       stored_empty;
   logic       read_busy;
   logic       credit_ready;
+  logic       held;
 
+  logic       can_send;
   logic       bypass;
   logic       write;
   logic       read;
+  logic       resend;
   logic       send;
   logic       out_load;
   logic [7:0] stored_next;
@@ -33,11 +37,17 @@ module pfu_fault_queue (
   logic [63:0] read_low;
   logic [63:0] read_high;
 
-  // a record passes the macros only when nothing is stored or being read, which keeps the order
-  assign bypass = push_valid & stored_empty & ~read_busy & credit_ready;
+  // a record is sent only while fault_active will be high when it is presented. a macro read presents
+  // one edge later, so a read that meets the fall keeps its record in the output register, and the record
+  // goes out first against a credit counted after the next rise.
+  assign can_send = credit_ready & active_next;
+
+  // a record passes the macros only when nothing is stored, being read or held, which keeps the order
+  assign bypass = push_valid & stored_empty & ~read_busy & ~held & can_send;
   assign write = push_valid & ~bypass;
-  assign read = ~push_valid & ~stored_empty & credit_ready;
-  assign send = bypass | read;
+  assign read = ~push_valid & ~stored_empty & ~held & can_send;
+  assign resend = held & can_send;
+  assign send = bypass | read | resend;
   assign out_load = bypass | read_busy;
 
   always_comb begin
@@ -52,6 +62,7 @@ module pfu_fault_queue (
     if (reset) begin
       write_pointer <= '0;
       read_pointer <= '0;
+      held <= 1'b0;
       stored <= '0;
       stored_empty <= 1'b1;
       free_count <= 8'(DEPTH);
@@ -66,7 +77,8 @@ module pfu_fault_queue (
       stored_empty <= stored_next == 8'd0;
       free_count <= 8'(DEPTH) - stored_next;
       read_busy <= read;
-      fault_valid <= out_load;
+      held <= held ? ~resend : read_busy & ~active_next;
+      fault_valid <= bypass | (read_busy & active_next) | resend;
     end
   end
 
--- a/rtl/pfu_registers.sv
+++ b/rtl/pfu_registers.sv
@@ -154,12 +154,9 @@ module pfu_registers #(
 
   assign ports_open = sweep_done & cfg_enable & ~reset;
 
-  always_ff @(posedge clk) begin
-    if (reset)
-      fault_active <= 1'b0;
-    else
-      fault_active <= sweep_done & cfg_enable;
-  end
+  // ports_open is also the next value of fault_active, which the fault queue reads
+  always_ff @(posedge clk)
+    fault_active <= ports_open;
 
   // counters
   logic [COUNTERS-1:0][2:0]  increment;
@@ -229,23 +226,20 @@ module pfu_registers #(
     end
   end
 
+  // the answer is not cleared by the core reset, so the word that the pclk side may be taking does not
+  // change under it. it loads again only when the core executes a request or refuses one after a reset.
   logic answer_clock;
 
   pfu_clock_gate u_answer_gate (
     .clk         (clk),
-    .enable      (execute | reset),
+    .enable      (execute),
     .test_enable (scan_en),
     .gated_clk   (answer_clock)
   );
 
   always_ff @(posedge answer_clock) begin
-    if (reset) begin
-      rdata_core <= '0;
-      error_core <= 1'b0;
-    end else begin
-      rdata_core <= (allowed && !write && !refused) ? read_value : '0;
-      error_core <= ~armed | refused;
-    end
+    rdata_core <= (allowed && !write && !refused) ? read_value : '0;
+    error_core <= ~armed | refused;
   end
 
 endmodule
--- a/rtl/pfu_reset_sync.sv
+++ b/rtl/pfu_reset_sync.sv
@@ -2,13 +2,13 @@ module pfu_reset_sync (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
-  output logic reset
+  output logic reset,
+  output logic synced
 );
 
   logic stage1;
   logic stage2;
   logic reset_pin;
-  logic reset_synced;
   logic test_mode_low;
 
   // asynchronous assert, clocked release
@@ -23,7 +23,7 @@ module pfu_reset_sync (
   end
 
   assign reset_pin = ~rst_n;
-  assign reset_synced = ~stage2;
+  assign synced = ~stage2;
   assign test_mode_low = ~test_mode;
 
   // The scan bypass is one kept cell. Left to synthesis, it was folded into the logic
@@ -32,7 +32,7 @@ module pfu_reset_sync (
     .A1 (test_mode),
     .A2 (reset_pin),
     .B1 (test_mode_low),
-    .B2 (reset_synced),
+    .B2 (synced),
     .Y  (reset)
   );
 
