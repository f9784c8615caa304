// Core reset sweep testbench
//
// Drives the block through its ports only. A first job, run whole, gives
// the echo period: the core_clk cycles from one report's header to the
// next. Then each later job is cut by a core reset at a point that steps by
// STEP core_clk cycles over one whole echo period, counted from the core_clk
// edge at which the header of report 0 was taken, so that the resets fall in
// every part of the extraction of echo 1. After each reset the status must
// read as the interface specification gives it after a core reset, the
// tables and THRESHOLD are written again and the next job must run: a reset
// that left the extraction unable to go on stops the run at the watchdog. A
// last job after the sweep is checked whole.
//
// THRESHOLD 0 makes every job report 16 echoes. The tables and the symbols
// are pseudo-random, so the reports' figures are not compared; their type,
// job, index, length, zero bits and last are, and so are the job-end words
// and the abort word that closes a report cut by a reset.

`timescale 1ns / 1ps

module core_reset_sweep_tb;

  // Packet types
  localparam logic [7:0] TYPE_CONFIG = 8'h10;
  localparam logic [7:0] TYPE_TABLE = 8'h20;
  localparam logic [7:0] TYPE_START = 8'h30;
  localparam logic [7:0] TYPE_STATUS_REQUEST = 8'h40;
  localparam logic [7:0] TYPE_REPORT = 8'hE1;
  localparam logic [7:0] TYPE_JOB_END = 8'hE2;
  localparam logic [7:0] TYPE_STATUS = 8'hA5;
  localparam logic [31:0] ABORT_WORD = 32'hEAFF_FFFF;

  // Status flags after power-up (bit 5 only), after a job with both tables
  // and a valid snapshot, and after a core reset (none)
  localparam logic [7:0] FLAGS_POWER_UP = 8'h20;
  localparam logic [7:0] FLAGS_LOADED = 8'h0E;
  localparam logic [7:0] FLAGS_CORE_RESET = 8'h00;

  // Echoes of every job with THRESHOLD 0
  localparam int ECHOES = 16;

  // core_clk cycles between reset points. The extraction waits 7 cycles for
  // each word that it fetches (measured on the RTL), so a step of 6 puts at
  // least one reset in each wait.
  localparam int STEP = 6;

  // Widest spread of the echo period over the calibration job's reports,
  // in core_clk cycles: the headers are taken on host_clk edges
  localparam int PERIOD_SPREAD = 3;

  // Length of each core reset, in core_clk cycles
  localparam int RESET_CYCLES = 12;

  // Subcarriers per symbol; short symbols keep the wait for the copy short
  localparam int SYMBOL_LENGTH = 300;

  localparam int ERROR_LIMIT = 20;

  // Host cycles for the port to open after a reset
  localparam int OPEN_LIMIT = 64;

  // Outbound silence that fails the run while a word is expected, and the
  // longest run
  localparam realtime QUIET_LIMIT_NS = 400_000.0;
  localparam realtime RUN_LIMIT_NS = 80_000_000.0;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        dmd_valid = 1'b0;
  logic        dmd_ready;
  logic [47:0] dmd_data = '0;
  logic        host_clk = 1'b0;
  logic        host_rst_n;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_last = 1'b0;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_ready;
  logic        pkt_out_valid;
  logic        pkt_out_last;
  logic [31:0] pkt_out_data;
  logic        pkt_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int          port_violations;
  logic        core_reset_window;

  pnm_echo dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dmd_valid     (dmd_valid),
    .dmd_ready     (dmd_ready),
    .dmd_data      (dmd_data),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_ready (pkt_out_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  port_checks u_checks (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .dmd_valid     (dmd_valid),
    .dmd_ready     (dmd_ready),
    .dmd_data      (dmd_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_ready (pkt_out_ready),
    .violations    (port_violations),
    .reset_window  (core_reset_window)
  );

  realtime core_period = 12.5;
  realtime host_period = 20.0;
  int      errors = 0;

  // Clocks; host_clk is offset from core_clk
  longint core_cycle = 0;
  initial begin
    string setting;
    if ($value$plusargs("period_ns=%s", setting)) core_period = setting.atoreal();
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #3.3;
        forever #(host_period / 2.0) host_clk = ~host_clk;
      end
    join_none
  end

  always @(posedge core_clk) core_cycle++;

  // Failure reporting
  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors + port_violations == 0) begin
      $display("%0t: run finished with no errors", $realtime);
      $display("BENCH PASS");
    end else begin
      $display("%0t: run finished with %0d errors (%0d bench, %0d port)", $realtime,
               errors + port_violations, errors, port_violations);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (errors + port_violations >= ERROR_LIMIT);
    #(2_000.0);
    $display("%0t: stopping after %0d errors", $realtime, errors + port_violations);
    $display("BENCH FAIL");
    $finish;
  end

  // Demodulator: pseudo-random whole symbols, offered at every core_clk edge
  // at which the beat before was taken
  logic [31:0] beat_state = 32'h1357_9BDF;
  int          beat_index = 0;

  function automatic logic [47:0] next_beat();
    logic [47:0] beat;
    beat_state = {beat_state[30:0], beat_state[31] ^ beat_state[21] ^ beat_state[1] ^ beat_state[0]};
    beat = {beat_index == 0, beat_state[7:4] == 4'h0, beat_state[30:24], beat_state[22:16], beat_state};
    beat_index = (beat_index + 1) % SYMBOL_LENGTH;
    return beat;
  endfunction

  bit demod_on = 1'b0;

  always @(posedge core_clk) begin
    if (dmd_valid !== 1'b1 || dmd_ready === 1'b1) begin
      if (demod_on) begin
        dmd_valid <= 1'b1;
        dmd_data <= next_beat();
      end else begin
        dmd_valid <= 1'b0;
      end
    end
  end

  // Inbound words, one at a time, each held until taken
  task automatic send(input logic [31:0] data, input bit last);
    @(posedge host_clk);
    #1.0;
    pkt_in_valid = 1'b1;
    pkt_in_data = data;
    pkt_in_last = last;
    do @(posedge host_clk); while (pkt_in_ready !== 1'b1);
    #1.0;
    pkt_in_valid = 1'b0;
    pkt_in_last = 1'b0;
  endtask

  task automatic load_table(input int table_number);
    logic [31:0] word;
    send({TYPE_TABLE, 8'(table_number), 16'h0}, 1'b0);
    for (int index = 0; index < 256; index++) begin
      word = {16'(index * 97 + 31 * table_number + 5), 16'(index * 53 + 11)};
      send(word, index == 255);
    end
  endtask

  // Outbound monitor
  int          out_position = 0;
  int          out_length = 1;
  bit          expect_abort = 1'b0;
  int          aborts = 0;
  int          job_number = 0;
  int          next_index = 0;
  bit          running = 1'b0;
  int          jobs_ended = 0;
  longint      header_cycle [ECHOES];
  int          headers_seen = 0;
  logic [7:0]  status_flags [$];
  int          replies = 0;
  realtime     last_word_time = 0.0;

  // Where the run stands, for the watchdog's message
  string       stage = "power-up";

  function automatic void take_word(input logic [31:0] word, input bit last);
    last_word_time = $realtime;
    if ($isunknown({last, word})) begin
      fail($sformatf("outbound word with unknown bits: %h last %b", word, last));
      return;
    end

    // The first word after a reset that cut a report
    if (expect_abort) begin
      expect_abort = 1'b0;
      if (word !== ABORT_WORD || last !== 1'b1) begin
        fail($sformatf("outbound word %h last %b after a core reset that cut a report, expected the abort word",
                       word, last));
      end else begin
        aborts++;
      end
      return;
    end

    if (out_position == 0) begin
      out_length = (word[31:24] == TYPE_REPORT) ? 3 : 1;
      case (word[31:24])
        TYPE_REPORT: begin
          if (!running) fail($sformatf("echo report %h with no job running", word));
          if (word[23:16] !== 8'(job_number) || word[15:13] !== 3'b000 || word[7:4] !== 4'h0
              || word[3:0] !== 4'(next_index)) begin
            fail($sformatf("report header %h, expected job %0d and index %0d", word, job_number, next_index));
          end
          if (next_index < ECHOES) header_cycle[next_index] = core_cycle;
          next_index++;
          headers_seen = next_index;
        end
        TYPE_JOB_END: begin
          if (!running) fail($sformatf("job-end word %h with no job running", word));
          if (word !== {TYPE_JOB_END, 8'(job_number), 8'(ECHOES), 8'h00} || next_index != ECHOES) begin
            fail($sformatf("job-end word %h after %0d reports, expected %h", word, next_index,
                           {TYPE_JOB_END, 8'(job_number), 8'(ECHOES), 8'h00}));
          end
          running = 1'b0;
          jobs_ended++;
          job_number = (job_number + 1) % 256;
        end
        TYPE_STATUS: begin
          replies++;
          if (status_flags.size() == 0) begin
            fail($sformatf("status reply %h with no request outstanding", word));
          end else begin
            logic [7:0] flags;
            flags = status_flags.pop_front();
            if (word !== {TYPE_STATUS, flags, 8'(job_number), 8'h00}) begin
              fail($sformatf("status reply %h, expected %h", word, {TYPE_STATUS, flags, 8'(job_number), 8'h00}));
            end
          end
        end
        default: fail($sformatf("unexpected outbound word %h", word));
      endcase
    end else if (out_length == 3 && out_position == 1 && word[15:14] !== 2'b00) begin
      fail($sformatf("report word 1 %h has delay bits [15:14] set", word));
    end else if (out_length == 3 && out_position == 2 && word[15:0] !== 16'h0) begin
      fail($sformatf("report word 2 %h has bits [15:0] set", word));
    end
    if (last !== (out_position == out_length - 1)) begin
      fail($sformatf("pkt_out_last %b at word %0d of a %0d-word packet (%h)", last, out_position, out_length, word));
    end
    out_position = last ? 0 : out_position + 1;
  endfunction

  always @(posedge host_clk) begin
    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) take_word(pkt_out_data, pkt_out_last);
  end

  // A core reset aborts the job and sets the job number to 0. Words that
  // move after the fall, before the port closes, belong to the aborted job;
  // a report still cut when the reset ends is closed by one abort word.
  always @(posedge core_rst_n) begin
    if (out_position != 0) expect_abort = 1'b1;
    out_position = 0;
    running = 1'b0;
    job_number = 0;
    next_index = 0;
  end

  // Watchdogs
  initial begin
    forever begin
      #(10_000.0);
      if ((running || status_flags.size() > 0) && $realtime - last_word_time > QUIET_LIMIT_NS) begin
        fail($sformatf("no outbound word for %0.0f us while %s, %s", QUIET_LIMIT_NS / 1000.0,
                       running ? $sformatf("job %0d waits for report %0d", job_number, next_index)
                               : "a status reply is expected", stage));
        finish_run();
      end
      if ($realtime > RUN_LIMIT_NS) begin
        fail($sformatf("run still going after %0.0f us", RUN_LIMIT_NS / 1000.0));
        finish_run();
      end
    end
  end

  // Steps
  task automatic wait_port_open(input string which);
    int count;
    count = 0;
    while (pkt_in_ready !== 1'b1) begin
      @(posedge host_clk);
      count++;
      if (count == OPEN_LIMIT) begin
        fail($sformatf("pkt_in_ready still low %0d host_clk cycles after the %s", OPEN_LIMIT, which));
        return;
      end
    end
  endtask

  task automatic read_status(input logic [7:0] flags);
    status_flags.push_back(flags);
    send({TYPE_STATUS_REQUEST, 24'h0}, 1'b1);
    wait (status_flags.size() == 0);
  endtask

  // Status, both tables and THRESHOLD 0, then a start
  task automatic start_job(input logic [7:0] flags);
    read_status(flags);
    load_table(0);
    load_table(1);
    send({TYPE_CONFIG, 8'h00, 16'h0}, 1'b0);
    send(32'h0, 1'b1);
    headers_seen = 0;
    running = 1'b1;
    send({TYPE_START, 24'h0}, 1'b1);
  endtask

  task automatic run_whole_job(input logic [7:0] flags, input string what);
    int ended;
    ended = jobs_ended;
    start_job(flags);
    wait (jobs_ended > ended);
    $display("%0t: %s: job ended with %0d reports", $realtime, what, ECHOES);
  endtask

  initial begin
    int period_least;
    int period_most;
    int resets;
    longint from_cycle;

    // Power-up: both resets low together, released together
    $timeformat(-9, 1, " ns", 0);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(101.7);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    wait_port_open("power-up");
    demod_on = 1'b1;
    $display("run core reset sweep, core_clk %0.3f ns, host_clk %0.3f ns", core_period, host_period);

    // Echo period from a whole job
    stage = "in the calibration job";
    run_whole_job(FLAGS_POWER_UP, "calibration");
    period_least = 0;
    period_most = 0;
    for (int index = 1; index < ECHOES; index++) begin
      int period;
      period = int'(header_cycle[index] - header_cycle[index - 1]);
      if (index == 1 || period < period_least) period_least = period;
      if (index == 1 || period > period_most) period_most = period;
    end
    $display("%0t: report headers %0d to %0d core_clk cycles apart", $realtime, period_least, period_most);
    if (period_least < STEP || period_most - period_least > PERIOD_SPREAD) begin
      fail("the reports have no fixed echo period, so the sweep has no span");
      finish_run();
    end

    // One job cut at each reset point
    resets = 0;
    for (int offset = 0; offset < period_most; offset += STEP) begin
      start_job(resets == 0 ? FLAGS_LOADED : FLAGS_CORE_RESET);
      wait (headers_seen >= 1);
      from_cycle = header_cycle[0];
      while (core_cycle < from_cycle + offset) @(posedge core_clk);
      #(2.7);
      core_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge core_clk);
      #(1.9);
      core_rst_n = 1'b1;
      wait_port_open("core reset");
      resets++;
      $display("%0t: core reset %0d at %0d core_clk cycles after the header of report 0", $realtime, resets,
               offset);
      stage = $sformatf("after core reset %0d at %0d core_clk cycles", resets, offset);
    end

    // A whole job after the last reset
    run_whole_job(FLAGS_CORE_RESET, "after the sweep");
    $display("%0t: %0d core resets %0d core_clk cycles apart over an echo period of %0d to %0d, %0d cut reports closed by the abort word",
             $realtime, resets, STEP, period_least, period_most, aborts);
    $display("%0t: %0d jobs ended, %0d status replies", $realtime, jobs_ended, replies);
    finish_run();
  end

endmodule
