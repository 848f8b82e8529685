--- a/tb/gien_prs_tb.sv
+++ b/tb/gien_prs_tb.sv
@@ -47,6 +47,16 @@
   localparam bit [STATE_BITS-1:0] DEEP_STATE = 8'h90;
   localparam bit [STATE_BITS-1:0] LENGTH_STATE = 8'h98;
   localparam bit [STATE_BITS-1:0] EDGE_STATE = 8'ha0;
+  localparam bit [STATE_BITS-1:0] SLICE_STATE = 8'hb0;
+  localparam bit [STATE_BITS-1:0] FAR_STATE = 8'hb1;
+
+  // slice chain key and minimum length
+  localparam bit [15:0] SLICE_KEY = 16'h51ce;
+  localparam int        SLICE_MIN_LENGTH = 4;
+
+  // Overrun cases past stage 1 start their header here, so that the length byte and
+  // key lie in the window and the fields cross its end
+  localparam int        SLICE_FAR_OFFSET = 60;
 
   // design under test
   logic                   core_clk = 1'b0;
@@ -179,8 +189,21 @@
     bit [OFFSET_BITS-1:0] offset;
     bit [ERROR_BITS-1:0]  error;
     int                   zero_fields_stage;
+    bit                   whole_slices;
+    bit [VECTOR_BITS-1:0] vector;
+    int                   error_stage;
   } expect_t;
 
+  // end of a slice case
+  typedef enum int {
+    SLICE_OVERRUN, SLICE_BYTE_TRUNCATED, SLICE_HEADER_TRUNCATED, SLICE_BAD_LENGTH, SLICE_ENDED, SLICE_DEPTH
+  } slice_kind_t;
+
+  typedef struct {
+    slice_kind_t kind;
+    int          stage;
+  } slice_case_t;
+
   // ring host jobs
   typedef enum int {RING_ACCESS, RING_SEND, RING_RECEIVE, RING_ECHO, RING_OVERRUN} ring_kind_t;
 
@@ -409,7 +432,7 @@
       if (image_count == 0 || image_state[0] == 0)
         $fatal(1, "BENCH FAIL: the table images in %s are missing or empty", TABLE_DIR);
       for (int k = 0; k < NUM_STAGES; k++)
-        for (int a = DEEP_STATE; a < EDGE_STATE + NUM_PORTS; a++)
+        for (int a = DEEP_STATE; a <= FAR_STATE; a++)
           if (image[k][a] != 0)
             $fatal(1, "BENCH FAIL: stage %0d of the table images uses state %0d, which the bench needs", k + 1, a);
     endtask
@@ -693,6 +716,22 @@
 
     // compare the hand-written expectation of a directed packet
     static function void check_expectation(expect_t expectation, result_t got, string who);
+      slice_t got_slice;
+      slice_t want_slice;
+
+      // whole slices, where given
+      if (expectation.whole_slices)
+        for (int k = 0; k < NUM_STAGES; k++) begin
+          got_slice = got.vector[SLICE_BITS * k +: SLICE_BITS];
+          want_slice = expectation.vector[SLICE_BITS * k +: SLICE_BITS];
+          if (k + 1 == expectation.error_stage && got_slice != 0)
+            fail($sformatf("%s: %s, slice %0d of the stage that set the error is %h, expected 0",
+                 expectation.name, who, k + 1, got_slice));
+          else if (got_slice != want_slice)
+            fail($sformatf("%s: %s, slice %0d is %h, expected %h", expectation.name, who, k + 1,
+                 got_slice, want_slice));
+        end
+
       for (int k = 0; k < NUM_STAGES; k++)
         if (got.vector[SLICE_BITS * k + 64 +: 8] != expectation.tags[k])
           fail($sformatf("%s: %s, slice %0d has tag %h, expected %h", expectation.name, who, k + 1,
@@ -1556,6 +1595,9 @@
       expectation.offset = offset;
       expectation.error = error;
       expectation.zero_fields_stage = zero_fields_stage;
+      expectation.whole_slices = 1'b0;
+      expectation.vector = '0;
+      expectation.error_stage = 0;
       want = model.parse(window, length, port);
       check_expectation(expectation, want, "the model");
       expectations.push_back(expectation);
@@ -1585,7 +1627,7 @@
       put_byte(w, 20, 8'd43);
       put_byte(w, 54, 8'd6);
       put_byte(w, 55, 8'd10);
-      t = '{8'h01, 8'h07, 8'h08, 8'h0a, 8'h00, 8'h00, 8'h00};
+      t = '{8'h01, 8'h07, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00};
       directed_packet("offset 142", w, 300, 4, t, 142, 4'b0101, 4);
 
       // UDP at byte 58, whose last field lies past the window
@@ -1594,8 +1636,8 @@
       put_byte(w, 14, 8'h4b);
       put_byte(w, 23, 8'd17);
       put_word(w, 60, 16'd53);
-      t = '{8'h01, 8'h06, 8'h09, 8'h00, 8'h00, 8'h00, 8'h00};
-      directed_packet("overrun", w, 300, 0, t, 66, 4'b0001, 0);
+      t = '{8'h01, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+      directed_packet("overrun", w, 300, 0, t, 66, 4'b0001, 3);
 
       // UDP whose last field lies past a 40-byte packet
       w = random_window();
@@ -1603,24 +1645,24 @@
       put_byte(w, 14, 8'h45);
       put_byte(w, 23, 8'd17);
       put_word(w, 36, 16'd53);
-      t = '{8'h01, 8'h06, 8'h09, 8'h00, 8'h00, 8'h00, 8'h00};
-      directed_packet("truncated field", w, 40, 1, t, 42, 4'b0010, 0);
+      t = '{8'h01, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+      directed_packet("truncated field", w, 40, 1, t, 42, 4'b0010, 3);
 
       // IPv4 of 24 bytes in a 36-byte packet: every used byte is inside it
       w = random_window();
       put_word(w, 12, 16'h0800);
       put_byte(w, 14, 8'h46);
       put_byte(w, 23, 8'd17);
-      t = '{8'h01, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
-      directed_packet("truncated header", w, 36, 2, t, 38, 4'b0010, 0);
+      t = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+      directed_packet("truncated header", w, 36, 2, t, 38, 4'b0010, 2);
 
       // IPv4 with an IHL of 0
       w = random_window();
       put_word(w, 12, 16'h0800);
       put_byte(w, 14, 8'h40);
       put_byte(w, 23, 8'd6);
-      t = '{8'h01, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
-      directed_packet("bad length", w, 128, 3, t, 14, 4'b0100, 0);
+      t = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+      directed_packet("bad length", w, 128, 3, t, 14, 4'b0100, 2);
 
       // MPLS labels in every stage after Ethernet, none at the bottom of the stack
       w = random_window();
@@ -1648,8 +1690,8 @@
           directed_packet("depth after VXLAN", w, 200, 0, t, 58, 4'b1000, 0);
         end
         default: begin
-          t = '{8'h01, 8'h02, 8'h03, 8'h06, 8'h09, 8'h0b, 8'h0d};
-          directed_packet("inner Ethernet past the window", w, 200, 0, t, 72, 4'b0001, 0);
+          t = '{8'h01, 8'h02, 8'h03, 8'h06, 8'h09, 8'h0b, 8'h00};
+          directed_packet("inner Ethernet past the window", w, 200, 0, t, 72, 4'b0001, 7);
         end
       endcase
 
@@ -1675,20 +1717,25 @@
       put_byte(w, 18, 8'h60);
       put_byte(w, 24, 8'd17);
       put_word(w, 60, 16'd53);
-      t = '{8'h01, 8'h04, 8'h05, 8'h07, 8'h09, 8'h00, 8'h00};
-      directed_packet("MPLS to IPv6", w, 100, 7, t, 66, 4'b0001, 0);
+      t = '{8'h01, 8'h04, 8'h05, 8'h07, 8'h00, 8'h00, 8'h00};
+      directed_packet("MPLS to IPv6", w, 100, 7, t, 66, 4'b0001, 5);
 
       // empty packet: every used byte reads 0
       w = random_window();
-      t = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+      t = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
       directed_packet("empty packet", w, 0, 2, t, 14, 4'b0010, 1);
     endfunction
 
     // one directed case for each error rule, then short packets in a random mix
     static task test_errors();
+      bring_up();
+      error_rules();
+    endtask
+
+    // the errors test's cases, on a part already up
+    static task error_rules();
       window_t  w;
       tags_t    t;
-      bring_up();
 
       // back to back, then with gaps
       queue_error_cases();
@@ -1723,6 +1770,196 @@
       last_byte_cases();
     endtask
 
+    // every error at every stage, then the released error cases
+    static task test_error_slices();
+      int count;
+      bring_up();
+      slice_chain_on();
+
+      count = queue_slice_cases(1'b0);
+      note($sformatf("%0d slice cases back to back", count));
+      wait (directed.size() == 0);
+      wait_core(LATENCY);
+      count = queue_slice_cases(1'b1);
+      note($sformatf("%0d slice cases shuffled, with gaps", count));
+      while (directed.size() != 0) begin
+        force_idle = 1'b1;
+        wait_core($urandom_range(1, 3));
+        force_idle = 1'b0;
+        wait_core(1);
+      end
+      wait_core(LATENCY);
+
+      initial_states_restore();
+      error_rules();
+    endtask
+
+    // Slice chain entry. Its last stage leads on as well, so that a walk with every
+    // key matching ends in the depth error.
+    static function entry_t slice_entry(int stage);
+      entry_t entry;
+      entry = '0;
+      entry[KEY_OFF_LO +: HDR_OFF_BITS] = 1;
+      for (int j = 0; j < 4; j++)
+        entry[FIELD_OFF_LO + HDR_OFF_BITS * j +: HDR_OFF_BITS] = 1 + 2 * j;
+      entry[FIELD_EN_LO +: 4] = 4'b1111;
+      entry[KEY_MASK_LO +: 16] = 16'hffff;
+      entry[CAND_LO +: 16] = SLICE_KEY;
+      entry[NEXT_LO +: STATE_BITS] = SLICE_STATE;
+      entry[LEN_MASK_LO +: 8] = 8'hff;
+      entry[LEN_MIN_LO +: 8] = SLICE_MIN_LENGTH;
+      entry[TAG_LO +: 8] = 8'he0 + 8'(stage);
+      return entry;
+    endfunction
+
+    // Stage 1 parses at offset 0 only, so its overrun takes an entry of its own on
+    // port 1, whose field 3 reads bytes 63 and 64.
+    static task slice_chain_on();
+      entry_t entry;
+      for (int k = 1; k <= NUM_STAGES; k++)
+        table_write(k, SLICE_STATE, slice_entry(k));
+      entry = slice_entry(1);
+      entry[FIELD_OFF_LO + HDR_OFF_BITS * 3 +: HDR_OFF_BITS] = WINDOW_BYTES - 1;
+      table_write(1, FAR_STATE, entry);
+      table_write(0, 0, entry_t'(SLICE_STATE));
+      table_write(0, 1, entry_t'(FAR_STATE));
+    endtask
+
+    // queue the slice cases
+    static function int queue_slice_cases(bit shuffle);
+      slice_case_t cases [$];
+      slice_case_t one;
+      int          other;
+      for (int k = 1; k <= NUM_STAGES; k++)
+        for (int kind = SLICE_OVERRUN; kind <= SLICE_BAD_LENGTH; kind++) begin
+          one.kind = slice_kind_t'(kind);
+          one.stage = k;
+          cases.push_back(one);
+        end
+      for (int k = 1; k < NUM_STAGES; k++) begin
+        one.kind = SLICE_ENDED;
+        one.stage = k;
+        cases.push_back(one);
+      end
+      one.kind = SLICE_DEPTH;
+      one.stage = NUM_STAGES;
+      cases.push_back(one);
+
+      if (shuffle)
+        for (int i = cases.size() - 1; i > 0; i--) begin
+          other = $urandom_range(0, i);
+          one = cases[i];
+          cases[i] = cases[other];
+          cases[other] = one;
+        end
+      foreach (cases[i])
+        slice_case(cases[i]);
+      return cases.size();
+    endfunction
+
+    // One packet along the slice chain. Its expected vector comes from the bytes
+    // written here, not from the model, which must agree with it.
+    static function void slice_case(slice_case_t one);
+      window_t              w;
+      int unsigned          length;
+      int unsigned          port;
+      int unsigned          header [NUM_STAGES];
+      int unsigned          start [NUM_STAGES + 1];
+      int                   last;
+      bit [ERROR_BITS-1:0]  error;
+      bit [VECTOR_BITS-1:0] vector;
+      slice_t               parsed;
+      string                name;
+      expect_t              expectation;
+      packet_t              packet;
+
+      last = (one.kind == SLICE_DEPTH) ? NUM_STAGES : one.stage;
+      port = (one.kind == SLICE_OVERRUN && one.stage == 1) ? 1 : 0;
+      length = $urandom_range(80, 1518);
+
+      // headers in front; the far offset splits evenly over one to six
+      start[0] = 0;
+      for (int k = 1; k < last; k++) begin
+        header[k - 1] = (one.kind == SLICE_OVERRUN) ? SLICE_FAR_OFFSET / (last - 1) : $urandom_range(9, 13);
+        start[k] = start[k - 1] + header[k - 1];
+      end
+
+      // last header and packet length
+      case (one.kind)
+        SLICE_OVERRUN: begin
+          name = "overrun";
+          header[last - 1] = 10;
+          error = 4'b0001;
+        end
+        SLICE_BYTE_TRUNCATED: begin
+          name = "byte truncation";
+          header[last - 1] = 6;
+          length = start[last - 1] + 6;
+          error = 4'b0010;
+        end
+        SLICE_HEADER_TRUNCATED: begin
+          name = "header truncation";
+          header[last - 1] = 20;
+          length = start[last - 1] + $urandom_range(9, 19);
+          error = 4'b0010;
+        end
+        SLICE_BAD_LENGTH: begin
+          name = "bad length";
+          header[last - 1] = $urandom_range(0, SLICE_MIN_LENGTH - 1);
+          error = 4'b0100;
+        end
+        SLICE_ENDED: begin
+          name = "clean end";
+          header[last - 1] = $urandom_range(9, 13);
+          error = 4'b0000;
+        end
+        default: begin
+          name = "depth";
+          header[last - 1] = $urandom_range(9, 13);
+          error = 4'b1000;
+        end
+      endcase
+      start[last] = start[last - 1] + header[last - 1];
+
+      // length bytes and keys
+      w = random_window();
+      for (int k = 1; k <= last; k++) begin
+        put_byte(w, start[k - 1], 8'(header[k - 1]));
+        put_word(w, start[k - 1] + 1, (one.kind == SLICE_ENDED && k == last) ? ~SLICE_KEY : SLICE_KEY);
+      end
+
+      // expected slices
+      vector = '0;
+      for (int k = 1; k <= last; k++) begin
+        parsed = '0;
+        for (int j = 0; j < 4; j++)
+          parsed[16 * j +: 16] = {get_byte(w, start[k - 1] + 1 + 2 * j), get_byte(w, start[k - 1] + 2 + 2 * j)};
+        parsed[64 +: 8] = 8'he0 + 8'(k);
+        vector[SLICE_BITS * (k - 1) +: SLICE_BITS] = parsed;
+      end
+      expectation.error_stage = 0;
+      if (error != 0 && one.kind != SLICE_DEPTH) begin
+        expectation.error_stage = last;
+        vector[SLICE_BITS * (last - 1) +: SLICE_BITS] = '0;
+      end
+
+      expectation.name = $sformatf("%s at stage %0d", name, last);
+      foreach (expectation.tags[k])
+        expectation.tags[k] = (k < NUM_STAGES) ? vector[SLICE_BITS * k + 64 +: 8] : 8'h00;
+      expectation.offset = start[last];
+      expectation.error = error;
+      expectation.zero_fields_stage = 0;
+      expectation.whole_slices = 1'b1;
+      expectation.vector = vector;
+      check_expectation(expectation, model.parse(w, length, port), "the model");
+      expectations.push_back(expectation);
+      packet.window = w;
+      packet.length = length;
+      packet.port = port;
+      packet.expect_index = expectations.size() - 1;
+      directed.push_back(packet);
+    endfunction
+
     // Every offset of these entries is 63, and the headers in front are empty, so
     // a 63-byte packet puts each byte at the last index of the window, one past
     // the packet's end. Port p passes p stages that use no byte, then stage
@@ -3083,6 +3320,7 @@
       "workload":    bench::test_workload();
       "mix":         bench::test_mix();
       "errors":      bench::test_errors();
+      "error_slices": bench::test_error_slices();
       "ring_load":   bench::test_ring_load();
       "core_reset":  bench::test_core_reset();
       "ring_reset":  bench::test_ring_reset();
