--- a/rtl/gien_prs.sv
+++ b/rtl/gien_prs.sv
@@ -138,6 +138,7 @@
   logic                             lookup_en   [NUM_STAGES+1];
   logic [STATE_BITS-1:0]            lookup_addr [NUM_STAGES+1];
   logic [NUM_STAGES-1:0][SLICE_BITS-1:0] slice;
+  logic [NUM_STAGES-1:0][ERROR_BITS-1:0] stage_error;
 
   prs_ingress u_ingress (
     .clk          (core_clk),
@@ -237,6 +238,11 @@
     );
   end
 
+  // each stage's error register, which clears that stage's tag in the output unit
+  for (genvar k = 0; k < NUM_STAGES; k++) begin : g_stage_error
+    assign stage_error[k] = hop_error[k+1];
+  end
+
   // output unit
   prs_output u_output (
     .clk                (core_clk),
@@ -247,6 +253,7 @@
     .in_offset          (hop_offset[NUM_STAGES]),
     .in_error           (hop_error[NUM_STAGES]),
     .slice              (slice),
+    .stage_error        (stage_error),
     .out_valid          (out_valid),
     .out_vector         (out_vector),
     .out_payload_offset (out_payload_offset),
--- a/rtl/prs_output.sv
+++ b/rtl/prs_output.sv
@@ -12,6 +12,7 @@
   input  logic [OFFSET_BITS-1:0]                 in_offset,
   input  logic [ERROR_BITS-1:0]                  in_error,
   input  logic [NUM_STAGES-1:0][SLICE_BITS-1:0]  slice,
+  input  logic [NUM_STAGES-1:0][ERROR_BITS-1:0]  stage_error,
 
   output logic                                   out_valid,
   output logic [VECTOR_BITS-1:0]                 out_vector,
@@ -19,6 +20,19 @@
   output logic [ERROR_BITS-1:0]                  out_error
 );
 
+  // A stage that sets an error writes tag 0 in its slice; its fields stay as they are. Stage k's error
+  // and slice registers load on the same edge, and a stage that is not live writes a zero slice, so the
+  // tag is ANDed with "no error" of that stage's error register on its way into the first register of
+  // its delay line, or into out_vector's register for the last stage. The depth error, set below,
+  // clears no tag.
+  localparam int SLICE_TAG_LO = SLICE_BITS - 8;
+
+  logic [NUM_STAGES-1:0][SLICE_BITS-1:0] kept;
+
+  for (genvar k = 0; k < NUM_STAGES; k++) begin : g_keep
+    assign kept[k] = {slice[k][SLICE_BITS-1:SLICE_TAG_LO] & {8{stage_error[k] == '0}}, slice[k][SLICE_TAG_LO-1:0]};
+  end
+
   // delay each slice until the packet leaves the last stage
   logic [NUM_STAGES-1:0][SLICE_BITS-1:0] aligned;
 
@@ -26,12 +40,12 @@
     localparam int DELAY = 2 * (NUM_STAGES - 1 - k);
 
     if (DELAY == 0) begin : g_direct
-      assign aligned[k] = slice[k];
+      assign aligned[k] = kept[k];
     end else begin : g_delay
       logic [SLICE_BITS-1:0] delay [DELAY];
 
       always_ff @(posedge clk) begin
-        delay[0] <= slice[k];
+        delay[0] <= kept[k];
         for (int d = 1; d < DELAY; d++) begin
           delay[d] <= delay[d-1];
         end
--- a/rtl/prs_pkg.sv
+++ b/rtl/prs_pkg.sv
@@ -77,8 +77,9 @@
   localparam int BIST_ADDR_LO = 7;
 
   // TAP
-  // Part number 16'h6A50 plus the stage count in its second digit, so 16A5_0001 or 16A6_0001
-  localparam logic [31:0] IDCODE_VALUE = {4'h1, 12'h6A0 + 12'(NUM_STAGES), 16'h0001};
+  // Part number 16'h6A50 plus the stage count in its second digit; version 2 from the metal-only ECO on
+  // the six-stage part's 1.3 GHz grade, whose failing stage writes tag 0, so 26A6_0001
+  localparam logic [31:0] IDCODE_VALUE = {4'h2, 12'h6A0 + 12'(NUM_STAGES), 16'h0001};
   localparam logic [31:0] MBIST_START_CODE = 32'hC3A5_5A3C;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_START = 4'b0100;
