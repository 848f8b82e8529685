// Reset from unknown testbench

`timescale 1ns/1ps

module reset_x_tb;

  import prs_pkg::*;

  localparam real CORE_HIGH = 0.417;
  localparam real CORE_LOW = 0.4163;
  localparam real RING_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int  PACKETS = 40;
  localparam int  REPORT_LIMIT = 5;

  // design under test
  logic                   core_clk = 1'b0;
  logic                   core_rst_n;
  logic                   in_valid;
  logic [PORT_BITS-1:0]   in_port;
  logic [LENGTH_BITS-1:0] in_length;
  logic [WINDOW_BITS-1:0] in_window;
  logic                   out_valid;
  logic [VECTOR_BITS-1:0] out_vector;
  logic [OFFSET_BITS-1:0] out_payload_offset;
  logic [ERROR_BITS-1:0]  out_error;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n;
  logic                   ring_in_valid;
  logic [RING_BITS-1:0]   ring_in_data;
  logic                   ring_out_valid;
  logic [RING_BITS-1:0]   ring_out_data;
  logic                   tap_tck = 1'b0;
  logic                   tap_tms;
  logic                   tap_tdi;
  logic                   tap_tdo;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  gien_prs dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .in_valid           (in_valid),
    .in_port            (in_port),
    .in_length          (in_length),
    .in_window          (in_window),
    .out_valid          (out_valid),
    .out_vector         (out_vector),
    .out_payload_offset (out_payload_offset),
    .out_error          (out_error),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .tap_tck            (tap_tck),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // free-running clocks, out of phase with each other
  initial begin
    #0.31;
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    #1.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // checks of the outputs
  bit    watching = 1'b0;
  int    samples = 0;
  int    failures = 0;
  int    seen [string];

  function automatic void fail(string what, string detail);
    failures++;
    if (!seen.exists(what))
      seen[what] = 0;
    seen[what]++;
    if (seen[what] <= REPORT_LIMIT)
      $display("FAIL  %0.3f ns: %s (%s)", $realtime, what, detail);
  endfunction

  function automatic void check_core_outputs();
    samples++;
    if ($isunknown(out_valid))
      fail("out_valid is unknown", $sformatf("%b", out_valid));
    else if (out_valid !== 1'b0)
      fail("out_valid is 1 with parse enable at 0", "");
    if (out_valid !== 1'b1) begin
      if (out_vector !== '0)
        fail("out_vector is not 0 while out_valid is 0", $sformatf("%0d unknown bits", count_unknown(out_vector)));
      if (out_payload_offset !== '0)
        fail("out_payload_offset is not 0 while out_valid is 0", $sformatf("%b", out_payload_offset));
      if (out_error !== '0)
        fail("out_error is not 0 while out_valid is 0", $sformatf("%b", out_error));
    end
    if (scan_out !== '0)
      fail("scan_out is not 0 with scan_en at 0", $sformatf("%b", scan_out));
  endfunction

  function automatic int count_unknown(logic [VECTOR_BITS-1:0] value);
    int count = 0;
    foreach (value[i])
      count += $isunknown(value[i]);
    return count;
  endfunction

  function automatic void check_ring_outputs();
    samples++;
    if ($isunknown(ring_out_valid))
      fail("ring_out_valid is unknown", $sformatf("%b", ring_out_valid));
    else if (ring_out_valid === 1'b0 && ring_out_data !== '0)
      fail("ring_out_data is not 0 while ring_out_valid is 0", $sformatf("%h", ring_out_data));
    else if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail("ring_out_data is unknown in a ring word", $sformatf("%h", ring_out_data));
  endfunction

  always @(negedge core_clk)
    if (watching)
      check_core_outputs();

  always @(negedge ring_clk)
    if (watching)
      check_ring_outputs();

  // TDO is sampled where the host takes it, just before the rising edge of TCK
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 2);
    tdo = tap_tdo;
    if (watching) begin
      samples++;
      if ($isunknown(tap_tdo))
        fail("tap_tdo is unknown", $sformatf("%b", tap_tdo));
    end
    tap_tck = 1'b1;
    #(TCK_PERIOD / 2);
    tap_tck = 1'b0;
  endtask

  // Shift-DR or Shift-IR from Run-Test/Idle and back, first bit first
  task automatic tap_scan(input bit instruction, input int bits, input logic [31:0] data,
                          output logic [31:0] shifted);
    logic tdo;
    tap_cycle(1'b1, 1'b0, tdo);
    if (instruction)
      tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    shifted = '0;
    for (int i = 0; i < bits; i++) begin
      tap_cycle(i == bits - 1, data[i], tdo);
      shifted[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // a ring word in each ring cycle, starting after a falling edge
  task automatic ring_send(logic [RING_BITS-1:0] words [$]);
    foreach (words[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_expect(int timeout, logic [RING_BITS-1:0] expected [$], string what);
    int taken = 0;
    repeat (timeout) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        if (ring_out_data !== expected[taken])
          fail($sformatf("%s word %0d", what, taken), $sformatf("%h, expected %h", ring_out_data, expected[taken]));
        taken++;
        if (taken == expected.size()) begin
          $display("Reset X: %s came back", what);
          return;
        end
      end
    end
    fail($sformatf("%s did not come back", what), $sformatf("%0d of %0d words", taken, expected.size()));
  endtask

  initial begin
    bit                   skip_tap_reset;
    logic                 tdo;
    logic [31:0]          shifted;
    logic [RING_BITS-1:0] words [$];
    logic [RING_BITS-1:0] expected [$];
    int                   seed;

    // refuse a design of another stage count than the package's
    if ($bits(dut.out_vector) != VECTOR_BITS)
      $fatal(1, "Reset X: the design has a %0d-bit out_vector, the package with %0d stages %0d bits",
             $bits(dut.out_vector), NUM_STAGES, VECTOR_BITS);
    $display("Reset X: %0d stages, IDCODE %h expected", NUM_STAGES, IDCODE_VALUE);

    skip_tap_reset = $test$plusargs("skip_tap_reset");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power up with every input but the test pins unknown
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;
    in_valid = 1'bx;
    in_port = 'x;
    in_length = 'x;
    in_window = 'x;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    tap_tms = 1'bx;
    tap_tdi = 1'bx;
    #5;

    // assert both resets and reset the TAP by TMS
    $display("Reset X: resets asserted at %0.1f ns%s", $realtime,
             skip_tap_reset ? ", TAP reset skipped" : "");
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    in_port = '0;
    in_length = '0;
    in_window = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    tap_tdi = 1'b0;
    if (skip_tap_reset) begin
      tap_tms = 1'b0;
      #(6 * TCK_PERIOD);
    end else begin
      repeat (6)
        tap_cycle(1'b1, 1'b0, tdo);
    end

    // release the resets between clock edges
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    watching = 1'b1;
    $display("Reset X: resets released at %0.1f ns, watching the outputs", $realtime);

    // offer packets, which parse enable at 0 refuses
    fork
      begin
        for (int p = 0; p < PACKETS; p++) begin
          @(negedge core_clk);
          in_valid = 1'b1;
          in_port = PORT_BITS'($urandom_range(0, NUM_PORTS - 1));
          in_length = LENGTH_BITS'($urandom_range(14, 1500));
          for (int w = 0; w < WINDOW_BITS / 32; w++)
            in_window[32*w +: 32] = $urandom();
        end
        @(negedge core_clk);
        in_valid = 1'b0;
        $display("Reset X: %0d packets offered with parse enable at 0", PACKETS);
      end

      // read the IDCODE, which Test-Logic-Reset selects
      begin
        tap_cycle(1'b0, 1'b0, tdo);
        tap_scan(1'b0, 32, '0, shifted);
        if (shifted !== IDCODE_VALUE)
          fail("IDCODE read", $sformatf("%h, expected %h", shifted, IDCODE_VALUE));
        else
          $display("Reset X: IDCODE %h read", shifted);

        // BIST must be idle after the core reset
        tap_scan(1'b1, 4, 32'(IR_MBIST_STATUS), shifted);
        tap_scan(1'b0, 16, '0, shifted);
        if ($isunknown(shifted[15:0]) || shifted[1:0] !== 2'b00)
          fail("MBIST status after reset", $sformatf("%b, expected busy 0 and done 0", shifted[15:0]));
        else
          $display("Reset X: MBIST status %b", shifted[15:0]);
      end

      // a word for no node passes the ring, and the control register reads 0
      begin
        repeat (2)
          @(negedge ring_clk);
        words = '{32'h0F00_0000 | 32'(OP_WRITE) << RING_OP_LO, 1, 2, 3, 4, 5, 6};
        fork
          ring_send(words);
          ring_expect(40, words, "a command for node 15");
        join
        words = '{32'(OP_READ) << RING_OP_LO | 32'(REG_CONTROL)};
        expected = '{32'h8000_0000 | 32'(OP_DATA) << RING_OP_LO | 32'(REG_CONTROL), 0};
        fork
          ring_send(words);
          ring_expect(200, expected, "the control register read");
        join
      end
    join

    repeat (20)
      @(negedge ring_clk);
    watching = 1'b0;

    // summary
    foreach (seen[what])
      $display("FAIL  %s: %0d samples", what, seen[what]);
    if (failures == 0) begin
      $display("PASS  no control output unknown in %0d samples after reset", samples);
    end
    $display("Reset X: %0d samples, %0d failures", samples, failures);
    if (failures != 0)
      $error("outputs unknown or wrong after reset");
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $fatal(1, "Reset X: the test did not finish");
  end

endmodule
