--- a/rtl/gien_prs.sv
+++ b/rtl/gien_prs.sv
@@ -97,9 +97,9 @@
   logic [NUM_MACROS-1:0]            bist_fail;
   logic                             bist_flush;
   logic                             bist_busy;
-  logic                             bist_done;
-  logic                             bist_pass;
-  logic [NUM_MACROS-1:0]            bist_status_fail;
+  logic [NUM_MACROS+2:0]            bist_status;
+  logic                             bist_status_offer;
+  logic                             tap_status_taken;
   logic                             tap_bist_start;
 
   prs_mbist u_mbist (
@@ -110,9 +110,9 @@
     .cmd         (bist_cmd[0]),
     .flush       (bist_flush),
     .busy        (bist_busy),
-    .done        (bist_done),
-    .pass        (bist_pass),
-    .fail        (bist_status_fail)
+    .status      (bist_status),
+    .offer       (bist_status_offer),
+    .taken_async (tap_status_taken)
   );
 
   // TAP
@@ -122,10 +122,9 @@
     .tdi         (tap_tdi),
     .tdo         (tap_tdo),
     .bist_start  (tap_bist_start),
-    .bist_busy   (bist_busy),
-    .bist_done   (bist_done),
-    .bist_pass   (bist_pass),
-    .bist_fail   (bist_status_fail)
+    .status      (bist_status),
+    .offer_async (bist_status_offer),
+    .taken       (tap_status_taken)
   );
 
   // ingress
--- a/rtl/prs_mbist.sv
+++ b/rtl/prs_mbist.sv
@@ -10,9 +10,9 @@
   output logic [BIST_CMD_BITS-1:0] cmd,
   output logic                     flush,
   output logic                     busy,
-  output logic                     done,
-  output logic                     pass,
-  output logic [NUM_MACROS-1:0]    fail
+  output logic [NUM_MACROS+2:0]    status,
+  output logic                     offer,
+  input  logic                     taken_async
 );
 
   // March C- elements, then the drain
@@ -39,6 +39,11 @@
   logic       write_bit;
   logic       expect_bit;
   logic       down;
+  logic       pass;
+  logic [NUM_MACROS-1:0] fail;
+  logic [NUM_MACROS+2:0] status_q;
+  logic       offer_q;
+  logic       taken_sync;
 
   // The synchronizer has no reset, so a start level that is already high when
   // the core leaves reset meets a detector reset to 1 and is never taken.
@@ -118,10 +123,30 @@
 
   assign flush = flush_q;
   assign busy = busy_q;
-  assign done = done_q;
 
   // status, valid only once done
   assign pass = done_q & ~|fail_in;
   assign fail = fail_in & {NUM_MACROS{done_q}};
 
+  // Offer the TAP one status word at a time. A new word is loaded only after the
+  // TAP has taken the last one, so the word never changes while TCK samples it,
+  // and a core reset or the end of a run crosses as one value. The offer is the
+  // inverted acknowledge, which also clears an unknown offer at power-up.
+  prs_sync u_taken_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (taken_async),
+    .q     (taken_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    if (offer_q == taken_sync) begin
+      status_q <= {fail, pass, done_q, busy_q};
+    end
+    offer_q <= ~taken_sync;
+  end
+
+  assign status = status_q;
+  assign offer = offer_q;
+
 endmodule
--- a/rtl/prs_tap.sv
+++ b/rtl/prs_tap.sv
@@ -8,10 +8,9 @@
   input  logic                  tdi,
   output logic                  tdo,
   output logic                  bist_start,
-  input  logic                  bist_busy,
-  input  logic                  bist_done,
-  input  logic                  bist_pass,
-  input  logic [NUM_MACROS-1:0] bist_fail
+  input  logic [NUM_MACROS+2:0] status,
+  input  logic                  offer_async,
+  output logic                  taken
 );
 
   typedef enum logic [3:0] {
@@ -40,9 +39,8 @@
   logic [3:0]             ir_shift;
   logic [3:0]             ir;
   logic [31:0]            dr;
-  logic [STATUS_BITS-1:0] status;
-  logic                   busy_sync;
-  logic                   done_sync;
+  logic                   offer_sync;
+  logic [NUM_MACROS+2:0]  status_held;
   logic                   select_status;
   logic                   select_bypass;
 
@@ -91,23 +89,29 @@
     end
   end
 
-  // bring the BIST state over from the core
-  prs_sync u_busy_sync (
+  // take the BIST status word from the core
+  prs_sync u_offer_sync (
     .clk   (tck),
     .rst_n (1'b1),
-    .d     (bist_busy),
-    .q     (busy_sync)
+    .d     (offer_async),
+    .q     (offer_sync)
   );
 
-  prs_sync u_done_sync (
-    .clk   (tck),
-    .rst_n (1'b1),
-    .d     (bist_done),
-    .q     (done_sync)
-  );
+  // Load a word on each new offer, and acknowledge it. Test-Logic-Reset holds the
+  // acknowledge low, which gives the handshake a known state after power-up.
+  always_ff @(posedge tck) begin
+    if (offer_sync != taken) begin
+      status_held <= status;
+    end
+  end
 
-  // Pass and fail are stable once done is seen, so they cross without synchronizers.
-  assign status = STATUS_BITS'({bist_fail & {NUM_MACROS{done_sync}}, bist_pass & done_sync, done_sync, busy_sync});
+  always_ff @(posedge tck) begin
+    if (state == RESET) begin
+      taken <= 1'b0;
+    end else begin
+      taken <= offer_sync;
+    end
+  end
 
   // capture and shift the data register
   assign select_status = ir == IR_MBIST_STATUS;
@@ -118,7 +122,7 @@
       if (ir == IR_IDCODE) begin
         dr <= IDCODE_VALUE;
       end else if (select_status) begin
-        dr <= 32'(status);
+        dr <= 32'(status_held);
       end else begin
         dr <= '0;
       end
