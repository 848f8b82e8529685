// MBIST status capture testbench

`timescale 1ns/1ps

module status_capture_tb;

  import prs_pkg::*;

  localparam real TCK_PERIOD = 20.0;
  localparam real RING_PERIOD = 4.0;
  localparam int  STATUS_BITS = 16;
  localparam logic [15:0] STATUS_IDLE = 16'h0000;
  localparam logic [15:0] STATUS_BUSY = 16'h0001;
  localparam logic [15:0] STATUS_PASS = 16'h0006;
  localparam int  SHORTEST_RESET = 2;
  localparam int  LONGEST_RESET = 6;
  localparam int  OFFSETS = 5;
  localparam real OFFSET_STEP = 4.25;
  localparam real FIRST_OFFSET = 0.5;
  localparam int  LATER_READS = 3;
  localparam int  CAPTURES_AFTER_DONE = 2;
  localparam int  CAPTURE_LIMIT = 30;
  localparam int  REPORT_LIMIT = 60;

  // design under test
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic [PORT_BITS-1:0]   in_port = '0;
  logic [LENGTH_BITS-1:0] in_length = '0;
  logic [WINDOW_BITS-1:0] in_window = '0;
  logic                   out_valid;
  logic [VECTOR_BITS-1:0] out_vector;
  logic [OFFSET_BITS-1:0] out_payload_offset;
  logic [ERROR_BITS-1:0]  out_error;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]   ring_in_data = '0;
  logic                   ring_out_valid;
  logic [RING_BITS-1:0]   ring_out_data;
  logic                   tap_tck = 1'b0;
  logic                   tap_tms = 1'b1;
  logic                   tap_tdi = 1'b0;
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

  real core_period = 0.8333;
  int  trials = 2 * OFFSETS * (LONGEST_RESET - SHORTEST_RESET + 1);

  // Edges are placed from absolute times, so that the period holds to the picosecond on average
  // although each half period rounds to the time precision.
  initial begin
    real edge_time;
    edge_time = 0.31;
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time += core_period / 2;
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

  // failure records
  // Trial failures are all listed, one line a trial; those of the BIST runs stop at REPORT_LIMIT
  int failures = 0;
  int bad_trials = 0;
  int run_failures = 0;

  function automatic void fail(string detail, bit listed = 1'b1);
    failures++;
    if (listed)
      $display("FAIL  %0.3f ns: %s", $realtime, detail);
  endfunction

  function automatic void fail_run(string detail);
    run_failures++;
    fail(detail, run_failures <= REPORT_LIMIT);
    if (run_failures == REPORT_LIMIT + 1)
      $display("Status: further failures of the BIST runs are counted, not listed");
  endfunction

  function automatic string hex_word(logic [15:0] word);
    return $sformatf("0x%h", word);
  endfunction

  // TAP cycles
  // TMS and TDI change at the falling edge, and TDO is taken just before the rising edge
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 2);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_PERIOD / 2);
    tap_tck = 1'b0;
  endtask

  task automatic tap_idle(int cycles);
    logic tdo;
    repeat (cycles)
      tap_cycle(1'b0, 1'b0, tdo);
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

  // Shift the captured status out of Shift-DR, leaving the TAP in Update-DR
  task automatic shift_status(output logic [15:0] word);
    logic tdo;
    for (int i = 0; i < STATUS_BITS; i++) begin
      tap_cycle(i == STATUS_BITS - 1, 1'b0, tdo);
      word[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
  endtask

  task automatic read_status(output logic [15:0] word);
    logic [31:0] shifted;
    tap_scan(1'b0, STATUS_BITS, '0, shifted);
    word = shifted[15:0];
  endtask

  // Clean start
  // Hold the core in reset over a TAP reset and release it, as at power-up, so that no start is pending.
  // The TCK low phase is first stretched by a fraction of a core period to move TCK against core_clk.
  task automatic clean_start(real stretch);
    logic tdo;
    core_rst_n = 1'b0;
    #(stretch);
    repeat (6)
      tap_cycle(1'b1, 1'b0, tdo);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic start_bist();
    logic [31:0] shifted;
    tap_scan(1'b1, 4, 32'(IR_MBIST_START), shifted);
    tap_scan(1'b0, 32, MBIST_START_CODE, shifted);
    tap_scan(1'b1, 4, 32'(IR_MBIST_STATUS), shifted);
  endtask

  // Back-to-back captures through the run
  // Capture-DR comes in every pass, 20 TCK cycles apart, from the first capture after the start until
  // a few captures after done. Leaves the TAP in Run-Test/Idle.
  task automatic watch_bist(input int trial, output bit done);
    logic        tdo;
    logic [15:0] word;
    int          busy_reads = 0;
    int          done_reads = 0;
    int          captures = 0;
    int          first_done = 0;

    done = 1'b0;
    tap_cycle(1'b1, 1'b0, tdo);
    while (captures < CAPTURE_LIMIT && done_reads <= CAPTURES_AFTER_DONE) begin
      tap_cycle(1'b0, 1'b0, tdo);
      tap_cycle(1'b0, 1'b0, tdo);
      captures++;
      shift_status(word);
      if (word === STATUS_BUSY && done_reads == 0) begin
        busy_reads++;
      end else if (word === STATUS_PASS) begin
        done_reads++;
      end else begin
        fail_run($sformatf("trial %0d, BIST run, capture %0d: captured %s, expected busy (%s)%s the done word (%s)",
                       trial, captures, hex_word(word), hex_word(STATUS_BUSY),
                       done_reads == 0 ? " or" : ", after done, only", hex_word(STATUS_PASS)));
        if (word === STATUS_BUSY)
          busy_reads++;
        else if (word[1] === 1'b1)
          done_reads++;
      end
      if (done_reads == 1 && first_done == 0)
        first_done = captures;
      tap_cycle(done_reads > CAPTURES_AFTER_DONE || captures == CAPTURE_LIMIT ? 1'b0 : 1'b1, 1'b0, tdo);
    end
    done = done_reads > 0;
    if (!done)
      fail_run($sformatf("trial %0d, BIST run: no done in %0d captures", trial, captures));
    $display("Status: trial %0d, BIST run: %0d captures back to back, %0d busy, %0d done, first done at capture %0d",
             trial, captures, busy_reads, done_reads, first_done);
  endtask

  // Core reset at the capture
  // From Run-Test/Idle TMS goes 1, 0, 0: Select-DR, Capture-DR, and the capture edge into Shift-DR. The
  // pulse starts offset ns after the rising edge that enters the chosen state.
  task automatic reset_at_capture(input int trial, input bit in_capture, input int length, input real offset);
    logic        tdo;
    logic [15:0] word;
    logic [15:0] later;
    real         fall_time;
    real         capture_time;
    string       where;
    string       reads;
    string       problems;
    bit          late;

    where = $sformatf("reset of %0d core cycles in %s at +%0.2f ns", length,
                      in_capture ? "Capture-DR" : "Select-DR", offset);
    fork
      begin
        tap_cycle(1'b1, 1'b0, tdo);
        tap_cycle(1'b0, 1'b0, tdo);
        tap_cycle(1'b0, 1'b0, tdo);
      end
      begin
        repeat (in_capture ? 2 : 1)
          @(posedge tap_tck);
        #(offset);
        core_rst_n = 1'b0;
        fall_time = $realtime;
        #(length * core_period);
        core_rst_n = 1'b1;
      end
      begin
        repeat (3)
          @(posedge tap_tck);
        capture_time = $realtime;
      end
    join

    // refuse a pulse that the core could take after the capture edge
    if (fall_time + 2.0 * core_period >= capture_time)
      $fatal(1, "Status: trial %0d, the reset falls %0.3f ns before the capture edge, under two core cycles",
             trial, capture_time - fall_time);

    shift_status(word);
    tap_cycle(1'b0, 1'b0, tdo);
    problems = "";
    if (word !== STATUS_PASS && word !== STATUS_IDLE)
      problems = $sformatf(", neither the status before the reset (%s) nor after it (%s)",
                           hex_word(STATUS_PASS), hex_word(STATUS_IDLE));

    // The synchronizer lags two TCK cycles, and each later capture comes 20 cycles after the one before
    reads = "";
    late = 1'b0;
    for (int i = 0; i < LATER_READS; i++) begin
      read_status(later);
      reads = {reads, " ", hex_word(later)};
      late |= later !== STATUS_IDLE;
    end
    if (late)
      problems = {problems, $sformatf("; later captures%s, expected %s", reads, hex_word(STATUS_IDLE))};

    $display("Status: trial %0d, %s: captured %s, then%s", trial, where, hex_word(word), reads);
    if (problems != "") begin
      bad_trials++;
      fail($sformatf("trial %0d, %s: captured %s%s", trial, where, hex_word(word), problems));
    end
  endtask

  initial begin
    logic [31:0] shifted;
    string       part;
    bit          done;
    int          runs_done;

    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("period_ns=%f", core_period));
    part = NUM_STAGES == 6 ? "six-stage part" : NUM_STAGES == 5 ? "five-stage part" : $sformatf("%0d-stage part", NUM_STAGES);

    // refuse a design of another stage count than the package's
    if ($bits(dut.out_vector) != VECTOR_BITS)
      $fatal(1, "Status: the design has a %0d-bit out_vector, the package with %0d stages %0d bits",
             $bits(dut.out_vector), NUM_STAGES, VECTOR_BITS);
    $display("Status: %s, core_clk at %0.4f ns, TCK at %0.1f ns, %0d trials", part, core_period, TCK_PERIOD, trials);

    // bring the block up
    runs_done = 0;
    #5;
    clean_start(0.0);
    tap_scan(1'b0, 32, '0, shifted);
    if (shifted !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", shifted, IDCODE_VALUE));
    else
      $display("Status: IDCODE %h read", shifted);

    for (int trial = 0; trial < trials; trial++) begin
      bit  in_capture;
      int  length;
      real offset;
      real stretch;

      // pick the state, the pulse length and the offset of this trial
      in_capture = trial % 2;
      length = SHORTEST_RESET + (trial / 2) % (LONGEST_RESET - SHORTEST_RESET + 1);
      offset = FIRST_OFFSET + OFFSET_STEP * ((trial / (2 * (LONGEST_RESET - SHORTEST_RESET + 1))) % OFFSETS);
      stretch = core_period * ((trial * 0.618) - $floor(trial * 0.618));

      if (trial > 0)
        clean_start(stretch);

      // start BIST and read its status back to back
      start_bist();

      // move the captures one TCK cycle a trial against the end of the run
      tap_idle(trial % 20);
      watch_bist(trial, done);
      if (!done) begin
        bad_trials++;
        continue;
      end
      runs_done++;

      // pulse the core reset around a capture
      tap_idle(1);
      reset_at_capture(trial, in_capture, length, offset);
    end

    // summary
    $display("Status: %0d trials, %0d bad, %0d BIST runs done, %0d failures", trials, bad_trials, runs_done, failures);
    if (failures == 0) begin
      $display("PASS: %s at %0.4f ns, %0d trials: each capture at a core reset read %s or %s, and every capture during BIST busy or done",
               part, core_period, trials, hex_word(STATUS_PASS), hex_word(STATUS_IDLE));
    end else begin
      $error("MBIST status capture failed");
      $display("FAIL: %s at %0.4f ns, %0d of %0d trials bad, %0d failures", part, core_period, bad_trials, trials, failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    int limit_trials;
    limit_trials = 2 * OFFSETS * (LONGEST_RESET - SHORTEST_RESET + 1);
    void'($value$plusargs("trials=%d", limit_trials));
    #(20us + limit_trials * 15us);
    $fatal(1, "Status: the test did not finish");
  end

endmodule
