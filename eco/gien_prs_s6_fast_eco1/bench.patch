--- a/tb/gien_prs_tb.sv
+++ b/tb/gien_prs_tb.sv
@@ -17,9 +17,9 @@
   localparam int     BIST_OPERATIONS = 10 * 256;
   localparam int     OVERRUN_MESSAGES = 8;
 
-  // IDCODE of each part
+  // IDCODE of each part. The six-stage part reads version 2 since its metal-only ECO.
   localparam logic [31:0] PART_IDCODE = (NUM_STAGES == 5) ? 32'h16A5_0001 :
-                                        (NUM_STAGES == 6) ? 32'h16A6_0001 : 32'h0000_0000;
+                                        (NUM_STAGES == 6) ? 32'h26A6_0001 : 32'h0000_0000;
 
   // The five-stage part reads the first five of the seven-deep images
   localparam string TABLE_DIR = (NUM_STAGES == 6) ? "tb/tables_s6" : "tb/tables";
@@ -47,6 +47,20 @@
   localparam bit [STATE_BITS-1:0] DEEP_STATE = 8'h90;
   localparam bit [STATE_BITS-1:0] LENGTH_STATE = 8'h98;
   localparam bit [STATE_BITS-1:0] EDGE_STATE = 8'ha0;
+  localparam bit [STATE_BITS-1:0] TAG_STATE = 8'hb0;
+  localparam bit [STATE_BITS-1:0] FAR_STATE = 8'hb1;
+
+  // tag chain key and minimum length
+  localparam bit [15:0] TAG_KEY = 16'h7a95;
+  localparam int        TAG_MIN_LENGTH = 4;
+
+  // Headers in front of the last one are at most this long, so that the last stage's
+  // fields end inside the window unless the case puts them past it
+  localparam int        TAG_FRONT_MAX = (WINDOW_BYTES - 9) / (NUM_STAGES - 1);
+
+  // Overrun cases past stage 1 start their header here, so that the length byte and
+  // key lie in the window and the fields cross its end
+  localparam int        TAG_FAR_OFFSET = 60;
 
   // design under test
   logic                   core_clk = 1'b0;
@@ -179,8 +193,21 @@
     bit [OFFSET_BITS-1:0] offset;
     bit [ERROR_BITS-1:0]  error;
     int                   zero_fields_stage;
+    bit                   whole_slices;
+    bit [VECTOR_BITS-1:0] vector;
+    int                   error_stage;
   } expect_t;
 
+  // end of a tag rule case
+  typedef enum int {
+    TAG_OVERRUN, TAG_BYTE_TRUNCATED, TAG_HEADER_TRUNCATED, TAG_BAD_LENGTH, TAG_ENDED, TAG_DEPTH
+  } tag_kind_t;
+
+  typedef struct {
+    tag_kind_t kind;
+    int        stage;
+  } tag_case_t;
+
   // ring host jobs
   typedef enum int {RING_ACCESS, RING_SEND, RING_RECEIVE, RING_ECHO, RING_OVERRUN} ring_kind_t;
 
@@ -409,11 +436,35 @@
       if (image_count == 0 || image_state[0] == 0)
         $fatal(1, "BENCH FAIL: the table images in %s are missing or empty", TABLE_DIR);
       for (int k = 0; k < NUM_STAGES; k++)
-        for (int a = DEEP_STATE; a < EDGE_STATE + NUM_PORTS; a++)
+        for (int a = DEEP_STATE; a <= FAR_STATE; a++)
           if (image[k][a] != 0)
             $fatal(1, "BENCH FAIL: stage %0d of the table images uses state %0d, which the bench needs", k + 1, a);
     endtask
 
+    // Tag 0 means no header parsed, so stop on an entry with tag 0 that a packet can reach.
+    // Every next state of a reached entry counts, whether its key can match or not.
+    static function void check_reachable_tags(string what);
+      bit      reached [NUM_STAGES][256];
+      fields_t f;
+      foreach (reached[k, a])
+        reached[k][a] = 1'b0;
+      for (int p = 0; p < NUM_PORTS; p++)
+        reached[0][model.initial_state[p]] = 1'b1;
+      for (int k = 0; k < NUM_STAGES; k++)
+        for (int a = 1; a < 256; a++)
+          if (reached[k][a]) begin
+            f = unpack_entry(model.table_entry[k][a]);
+            if (f.tag == 0)
+              $fatal(1, "BENCH FAIL: %s give tag 0, which is reserved for no header parsed, to stage %0d state %0d, which packets reach",
+                     what, k + 1, a);
+            if (k < NUM_STAGES - 1 && !f.last) begin
+              for (int c = 0; c < 3; c++)
+                reached[k + 1][f.next[c]] = 1'b1;
+              reached[k + 1][f.next_default] = 1'b1;
+            end
+          end
+    endfunction
+
     static function entry_t model_value(int key);
       if (key < 256)
         return entry_t'(model.initial_state[key]);
@@ -693,10 +744,34 @@
 
     // compare the hand-written expectation of a directed packet
     static function void check_expectation(expect_t expectation, result_t got, string who);
-      for (int k = 0; k < NUM_STAGES; k++)
-        if (got.vector[SLICE_BITS * k + 64 +: 8] != expectation.tags[k])
-          fail($sformatf("%s: %s, slice %0d has tag %h, expected %h", expectation.name, who, k + 1,
-               got.vector[SLICE_BITS * k + 64 +: 8], expectation.tags[k]));
+      slice_t got_slice;
+      slice_t want_slice;
+
+      // whole slices where given, else the tags
+      if (expectation.whole_slices) begin
+        for (int k = 0; k < NUM_STAGES; k++) begin
+          got_slice = got.vector[SLICE_BITS * k +: SLICE_BITS];
+          want_slice = expectation.vector[SLICE_BITS * k +: SLICE_BITS];
+          if (k + 1 != expectation.error_stage) begin
+            if (got_slice != want_slice)
+              fail($sformatf("%s: %s, slice %0d is %h, expected %h", expectation.name, who, k + 1,
+                   got_slice, want_slice));
+            continue;
+          end
+          if (got_slice[64 +: 8] != 0)
+            fail($sformatf("%s: %s, slice %0d of the stage that set the error has tag %h, expected 00",
+                 expectation.name, who, k + 1, got_slice[64 +: 8]));
+          if (got_slice[63:0] != want_slice[63:0])
+            fail($sformatf("%s: %s, fields of slice %0d of the stage that set the error are %h, expected %h",
+                 expectation.name, who, k + 1, got_slice[63:0], want_slice[63:0]));
+        end
+      end else begin
+        for (int k = 0; k < NUM_STAGES; k++)
+          if (got.vector[SLICE_BITS * k + 64 +: 8] != expectation.tags[k])
+            fail($sformatf("%s: %s, slice %0d has tag %h, expected %h", expectation.name, who, k + 1,
+                 got.vector[SLICE_BITS * k + 64 +: 8], expectation.tags[k]));
+      end
+
       if (got.offset != expectation.offset)
         fail($sformatf("%s: %s gives payload offset %0d, expected %0d", expectation.name, who,
              got.offset, expectation.offset));
@@ -977,6 +1052,7 @@
             table_write(k + 1, a, image[k][a]);
       for (int p = 0; p < NUM_PORTS; p++)
         table_write(0, p, entry_t'(image_state[p]));
+      check_reachable_tags($sformatf("the tables loaded from %s", TABLE_DIR));
     endtask
 
     static function tap_state_t tap_next(tap_state_t state, bit tms);
@@ -1510,6 +1586,7 @@
       entry[LEN_BASE_LO +: 8] = $urandom_range(0, 1) ? $urandom_range(0, 4) : $urandom_range(0, 24);
       entry[LEN_MIN_LO +: 8] = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 40) : 0;
       entry[LAST_BIT] = $urandom_range(0, 23) == 0;
+      entry[TAG_LO +: 8] = $urandom_range(1, 255);
       return entry;
     endfunction
 
@@ -1541,6 +1618,7 @@
       for (int p = 0; p < NUM_PORTS; p++)
         if (model.initial_state[p] != p + 1)
           table_write(0, p, entry_t'(p + 1));
+      check_reachable_tags($sformatf("the entries of random graph %0d", round + 1));
     endtask
 
     // add one directed packet, checked against a hand-written expectation too
@@ -1556,6 +1634,9 @@
       expectation.offset = offset;
       expectation.error = error;
       expectation.zero_fields_stage = zero_fields_stage;
+      expectation.whole_slices = 1'b0;
+      expectation.vector = '0;
+      expectation.error_stage = 0;
       want = model.parse(window, length, port);
       check_expectation(expectation, want, "the model");
       expectations.push_back(expectation);
@@ -1585,7 +1666,7 @@
       put_byte(w, 20, 8'd43);
       put_byte(w, 54, 8'd6);
       put_byte(w, 55, 8'd10);
-      t = '{8'h01, 8'h07, 8'h08, 8'h0a, 8'h00, 8'h00, 8'h00};
+      t = '{8'h01, 8'h07, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00};
       directed_packet("offset 142", w, 300, 4, t, 142, 4'b0101, 4);
 
       // UDP at byte 58, whose last field lies past the window
@@ -1594,7 +1675,7 @@
       put_byte(w, 14, 8'h4b);
       put_byte(w, 23, 8'd17);
       put_word(w, 60, 16'd53);
-      t = '{8'h01, 8'h06, 8'h09, 8'h00, 8'h00, 8'h00, 8'h00};
+      t = '{8'h01, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
       directed_packet("overrun", w, 300, 0, t, 66, 4'b0001, 0);
 
       // UDP whose last field lies past a 40-byte packet
@@ -1603,7 +1684,7 @@
       put_byte(w, 14, 8'h45);
       put_byte(w, 23, 8'd17);
       put_word(w, 36, 16'd53);
-      t = '{8'h01, 8'h06, 8'h09, 8'h00, 8'h00, 8'h00, 8'h00};
+      t = '{8'h01, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
       directed_packet("truncated field", w, 40, 1, t, 42, 4'b0010, 0);
 
       // IPv4 of 24 bytes in a 36-byte packet: every used byte is inside it
@@ -1611,7 +1692,7 @@
       put_word(w, 12, 16'h0800);
       put_byte(w, 14, 8'h46);
       put_byte(w, 23, 8'd17);
-      t = '{8'h01, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+      t = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
       directed_packet("truncated header", w, 36, 2, t, 38, 4'b0010, 0);
 
       // IPv4 with an IHL of 0
@@ -1619,7 +1700,7 @@
       put_word(w, 12, 16'h0800);
       put_byte(w, 14, 8'h40);
       put_byte(w, 23, 8'd6);
-      t = '{8'h01, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+      t = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
       directed_packet("bad length", w, 128, 3, t, 14, 4'b0100, 0);
 
       // MPLS labels in every stage after Ethernet, none at the bottom of the stack
@@ -1648,7 +1729,7 @@
           directed_packet("depth after VXLAN", w, 200, 0, t, 58, 4'b1000, 0);
         end
         default: begin
-          t = '{8'h01, 8'h02, 8'h03, 8'h06, 8'h09, 8'h0b, 8'h0d};
+          t = '{8'h01, 8'h02, 8'h03, 8'h06, 8'h09, 8'h0b, 8'h00};
           directed_packet("inner Ethernet past the window", w, 200, 0, t, 72, 4'b0001, 0);
         end
       endcase
@@ -1675,20 +1756,25 @@
       put_byte(w, 18, 8'h60);
       put_byte(w, 24, 8'd17);
       put_word(w, 60, 16'd53);
-      t = '{8'h01, 8'h04, 8'h05, 8'h07, 8'h09, 8'h00, 8'h00};
+      t = '{8'h01, 8'h04, 8'h05, 8'h07, 8'h00, 8'h00, 8'h00};
       directed_packet("MPLS to IPv6", w, 100, 7, t, 66, 4'b0001, 0);
 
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
+    // the errors test on a part already up
+    static task error_rules();
       window_t  w;
       tags_t    t;
-      bring_up();
 
       // back to back, then with gaps
       queue_error_cases();
@@ -1723,6 +1809,201 @@
       last_byte_cases();
     endtask
 
+    // the IDCODE, every error kind at every stage under the tag rule, then the errors test
+    static task test_tag_rule();
+      int count;
+      bring_up();
+      check_idcode();
+      tag_chain_on();
+
+      count = queue_tag_cases(1'b0);
+      note($sformatf("%0d tag cases back to back", count));
+      wait (directed.size() == 0);
+      wait_core(LATENCY);
+      count = queue_tag_cases(1'b1);
+      note($sformatf("%0d tag cases shuffled, with gaps", count));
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
+    // Tag chain entry. Its key leads on at the last stage as well, so that a walk
+    // that matches every key ends in the depth error.
+    static function entry_t tag_entry(int stage);
+      entry_t entry;
+      entry = '0;
+      entry[KEY_OFF_LO +: HDR_OFF_BITS] = 1;
+      for (int j = 0; j < 4; j++)
+        entry[FIELD_OFF_LO + HDR_OFF_BITS * j +: HDR_OFF_BITS] = 1 + 2 * j;
+      entry[FIELD_EN_LO +: 4] = 4'b1111;
+      entry[KEY_MASK_LO +: 16] = 16'hffff;
+      entry[CAND_LO +: 16] = TAG_KEY;
+      entry[NEXT_LO +: STATE_BITS] = TAG_STATE;
+      entry[LEN_MASK_LO +: 8] = 8'hff;
+      entry[LEN_MIN_LO +: 8] = TAG_MIN_LENGTH;
+      entry[TAG_LO +: 8] = 8'he0 + 8'(stage);
+      return entry;
+    endfunction
+
+    // Stage 1 parses at offset 0 alone, so its overrun takes an entry of its own on
+    // port 1, whose field 3 reads bytes 63 and 64.
+    static task tag_chain_on();
+      entry_t entry;
+      for (int k = 1; k <= NUM_STAGES; k++)
+        table_write(k, TAG_STATE, tag_entry(k));
+      entry = tag_entry(1);
+      entry[FIELD_OFF_LO + HDR_OFF_BITS * 3 +: HDR_OFF_BITS] = WINDOW_BYTES - 1;
+      table_write(1, FAR_STATE, entry);
+      table_write(0, 0, entry_t'(TAG_STATE));
+      table_write(0, 1, entry_t'(FAR_STATE));
+      check_reachable_tags("the tag chain entries");
+    endtask
+
+    // queue every tag case, in order or shuffled
+    static function int queue_tag_cases(bit shuffle);
+      tag_case_t cases [$];
+      tag_case_t one;
+      int        other;
+      for (int k = 1; k <= NUM_STAGES; k++) begin
+        for (int kind = TAG_OVERRUN; kind <= TAG_ENDED; kind++) begin
+          one.kind = tag_kind_t'(kind);
+          one.stage = k;
+          cases.push_back(one);
+        end
+      end
+      one.kind = TAG_DEPTH;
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
+        tag_case(cases[i]);
+      return cases.size();
+    endfunction
+
+    // a byte of the packet as a stage reads it: 0 past the window or the packet's end
+    static function bit [7:0] packet_byte(window_t window, int unsigned length, int index);
+      return (index < WINDOW_BYTES && index < length) ? window[8 * index +: 8] : 8'h00;
+    endfunction
+
+    // One packet along the tag chain. Its expected vector comes from the bytes written
+    // here and not from the model, which must agree with it.
+    static function void tag_case(tag_case_t one);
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
+      last = one.stage;
+      port = (one.kind == TAG_OVERRUN && one.stage == 1) ? 1 : 0;
+      length = $urandom_range(80, 1518);
+
+      // headers in front; the far offset splits evenly over one to five
+      start[0] = 0;
+      for (int k = 1; k < last; k++) begin
+        header[k - 1] = (one.kind == TAG_OVERRUN) ? TAG_FAR_OFFSET / (last - 1) : $urandom_range(9, TAG_FRONT_MAX);
+        start[k] = start[k - 1] + header[k - 1];
+      end
+
+      // last header, packet length and error
+      case (one.kind)
+        TAG_OVERRUN: begin
+          name = "overrun";
+          header[last - 1] = 10;
+          error = 4'b0001;
+        end
+        TAG_BYTE_TRUNCATED: begin
+          name = "byte truncation";
+          header[last - 1] = 6;
+          length = start[last - 1] + 6;
+          error = 4'b0010;
+        end
+        TAG_HEADER_TRUNCATED: begin
+          name = "header truncation";
+          header[last - 1] = 20;
+          length = start[last - 1] + $urandom_range(9, 19);
+          error = 4'b0010;
+        end
+        TAG_BAD_LENGTH: begin
+          name = "bad length";
+          header[last - 1] = $urandom_range(0, TAG_MIN_LENGTH - 1);
+          error = 4'b0100;
+        end
+        TAG_ENDED: begin
+          name = "clean end";
+          header[last - 1] = $urandom_range(9, TAG_FRONT_MAX);
+          error = 4'b0000;
+        end
+        default: begin
+          name = "depth";
+          header[last - 1] = $urandom_range(9, TAG_FRONT_MAX);
+          error = 4'b1000;
+        end
+      endcase
+      start[last] = start[last - 1] + header[last - 1];
+
+      // length bytes and keys; a clean end misses the key of its last stage
+      w = random_window();
+      for (int k = 1; k <= last; k++) begin
+        put_byte(w, start[k - 1], 8'(header[k - 1]));
+        put_word(w, start[k - 1] + 1, (one.kind == TAG_ENDED && k == last) ? ~TAG_KEY : TAG_KEY);
+      end
+
+      // Expected slices: four fields from bytes 1 to 8 of each header, where a byte past
+      // the window or the packet reads 0, and tag 0 at the stage that set the error
+      vector = '0;
+      for (int k = 1; k <= last; k++) begin
+        parsed = '0;
+        for (int j = 0; j < 4; j++)
+          parsed[16 * j +: 16] = {packet_byte(w, length, start[k - 1] + 1 + 2 * j),
+                                  packet_byte(w, length, start[k - 1] + 2 + 2 * j)};
+        parsed[64 +: 8] = 8'he0 + 8'(k);
+        vector[SLICE_BITS * (k - 1) +: SLICE_BITS] = parsed;
+      end
+      if (port == 1)
+        vector[48 +: 16] = {packet_byte(w, length, WINDOW_BYTES - 1), 8'h00};
+      expectation.error_stage = 0;
+      if (error != 0 && one.kind != TAG_DEPTH) begin
+        expectation.error_stage = last;
+        vector[SLICE_BITS * (last - 1) + 64 +: 8] = 8'h00;
+      end
+
+      expectation.name = $sformatf("%s at stage %0d", name, last);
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
@@ -3083,6 +3364,7 @@
       "workload":    bench::test_workload();
       "mix":         bench::test_mix();
       "errors":      bench::test_errors();
+      "tag_rule":    bench::test_tag_rule();
       "ring_load":   bench::test_ring_load();
       "core_reset":  bench::test_core_reset();
       "ring_reset":  bench::test_ring_reset();
