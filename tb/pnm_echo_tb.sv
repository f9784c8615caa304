// PNM echo locator testbench

module pnm_echo_tb;

  localparam int DEMOD_DEPTH = 1 << 20;
  localparam int HOST_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 14;

  // Case file operations
  localparam logic [3:0] OP_WORD = 4'h1;
  localparam logic [3:0] OP_IDLE = 4'h2;
  localparam logic [3:0] OP_WAIT = 4'h3;
  localparam logic [3:0] OP_MARK = 4'h4;
  localparam logic [3:0] OP_END = 4'hF;

  // Packet types
  localparam logic [7:0] TYPE_CONFIG = 8'h10;
  localparam logic [7:0] TYPE_TABLE = 8'h20;
  localparam logic [7:0] TYPE_START = 8'h30;
  localparam logic [7:0] TYPE_STATUS_REQUEST = 8'h40;
  localparam logic [7:0] TYPE_REPORT = 8'hE1;
  localparam logic [7:0] TYPE_JOB_END = 8'hE2;
  localparam logic [7:0] TYPE_STATUS = 8'hA5;
  localparam logic [7:0] TYPE_ERROR = 8'hEE;
  localparam logic [7:0] TYPE_ABORT = 8'hEA;

  // Status flags
  localparam logic [7:0] FLAG_BUSY = 8'h01;
  localparam logic [7:0] FLAG_SNAPSHOT = 8'h02;
  localparam logic [7:0] FLAG_TWIDDLE = 8'h04;
  localparam logic [7:0] FLAG_KERNEL = 8'h08;
  localparam logic [7:0] FLAG_WAITING = 8'h10;
  localparam logic [7:0] FLAG_LOST = 8'h20;

  localparam logic [32:0] ABORT_WORD = {1'b1, TYPE_ABORT, 24'hFF_FFFF};
  localparam logic [32:0] FULL_MASK = {33{1'b1}};

  // Inputs change this long after the clock edge
  localparam realtime DRIVE_DELAY = 1.0;

  // Longest dmd_ready low window of a copy
  localparam int COPY_LIMIT = 1024;

  localparam int ERROR_LIMIT = 20;

  // CORDIC angle of a zero tap, the sum of the arctangent table
  localparam logic [15:0] ZERO_ANGLE = 16'd18182;

  // Received 2048 against reference 32 gives H = 4095 in every bin, which
  // needs no block floating point shift
  localparam logic [47:0] FLAT_BEAT = {1'b0, 1'b0, 7'd0, 7'd32, 16'd0, 16'd2048};

  // core_clk cycles from the fall of dmd_ready for a copy to the rise of
  // scan_mode in the packets run, about half of the copy
  localparam int SCAN_COPY_CYCLES = 256;

  // Shortest long back-pressure stretch, in host_clk cycles
  localparam int LONG_STALL = 4000;

  // Outbound stall in the packets run, in host_clk cycles: until the job
  // fills the outbound FIFO (symbol wait, copy, transform and three echoes),
  // and between single words (more than one echo)
  localparam int FILL_CYCLES = 10_000;
  localparam int ECHO_CYCLES = 1_200;

  // Longest wait for a status reply on an idle block, in host_clk cycles
  localparam int REPLY_LIMIT = 200;

  // Time that replies wait in the outbound FIFO in the status bit 5 checks,
  // in host_clk cycles
  localparam int HOLD_CYCLES = 100;

  // Most error replies held ahead of two status replies there
  localparam int ERROR_BURST = 10;

  // host_clk cycles from the end of a case until every unit is idle
  localparam int QUIET_SETTLE = 100;

  // Longest quiet time on pkt_out while words are expected
  localparam realtime STALL_LIMIT_NS = 1_000_000.0;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic        dmd_valid;
  logic        dmd_ready;
  logic [47:0] dmd_data;
  logic        host_clk;
  logic        host_rst_n;
  logic        pkt_in_valid;
  logic        pkt_in_last;
  logic [31:0] pkt_in_data;
  logic        pkt_in_ready;
  logic        pkt_out_valid;
  logic        pkt_out_last;
  logic [31:0] pkt_out_data;
  logic        pkt_out_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  int          port_violations;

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

  logic core_reset_window;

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

  // Run settings
  string   test_name;
  string   case_name;
  realtime core_period;
  realtime host_period;
  realtime watchdog_us;
  bit      stall_enable;

  // Case programs
  logic [63:0] demod_program [DEMOD_DEPTH];
  logic [63:0] host_program [HOST_DEPTH];
  logic [63:0] expect_program [EXPECT_DEPTH];
  logic [31:0] case_table [2][256];
  bit          case_table_found [2];

  // Driver state
  bit       demod_stop;
  bit       demod_running;
  bit       host_stop;
  bit       host_running;
  bit [255:0] marks;
  bit       sender_busy;
  realtime  core_edge_time;
  realtime  host_edge_time;
  int       core_cycle;

  // Outbound checking
  logic [32:0] expect_value [$];
  logic [32:0] expect_mask [$];
  logic [32:0] side_value [$];
  logic [32:0] cut_rest [$];
  bit          cut_pending;
  int          out_position;
  int          out_length;
  int          words_received;
  realtime     last_word_time;
  int          packets_received;
  int          job_ends;
  int          report_trigger_index;
  bit          report_triggered;

  // Inbound monitoring
  int          inbound_words;
  int          inbound_position;

  // Scan mode and clock gate windows
  bit          scan_idle_watch;
  bit          quiet_window;
  int          unit_violations;

  // Copy windows and job timing
  int          copy_windows;
  int          copy_start [$];
  int          copy_low_count;
  bit          copy_low;
  bit          ready_before;
  bit          first_taken_before;
  int          echo_cycles_worst;
  int          echo_cycles_jobs;

  int          errors;

  // Clocks
  initial begin
    string setting;
    core_period = 12.5;
    host_period = 20.0;
    if ($value$plusargs("period_ns=%s", setting)) begin
      core_period = setting.atoreal();
    end
    core_clk = 1'b0;
    host_clk = 1'b0;
    // Note each rising edge before it happens, so that no process can see
    // the edge without its time
    fork
      forever begin
        #(core_period / 2.0);
        if (!core_clk) begin
          core_edge_time = $realtime;
          core_cycle++;
        end
        core_clk = ~core_clk;
      end
      begin
        // Offset host_clk so that its edges never meet core_clk edges
        #3.3;
        forever begin
          #(host_period / 2.0);
          if (!host_clk) host_edge_time = $realtime;
          host_clk = ~host_clk;
        end
      end
    join_none
  end

  // Failure reporting
  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + port_violations + unit_violations;
    if (total == 0) begin
      $display("%0t: run %s finished with no errors", $time, test_name);
      $display("BENCH PASS");
    end else begin
      $display("%0t: run %s finished with %0d errors", $time, test_name, total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge host_clk) begin
    if (errors + port_violations + unit_violations >= ERROR_LIMIT) begin
      $display("%0t: stopping after %0d errors", $time, errors + port_violations + unit_violations);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Word formats
  function automatic logic [32:0] status_word(input logic [7:0] flags, input logic [7:0] job);
    return {1'b1, TYPE_STATUS, flags, job, 8'h00};
  endfunction

  function automatic logic [32:0] error_word(input logic [7:0] code, input logic [7:0] packet_type);
    return {1'b1, TYPE_ERROR, code, 8'h00, packet_type};
  endfunction

  function automatic logic [32:0] job_end_word(input logic [7:0] job, input logic [7:0] count, input bit reason);
    return {1'b1, TYPE_JOB_END, job, count, 7'b0, reason};
  endfunction

  // Expectations
  function automatic void expect_word(input logic [32:0] word);
    expect_value.push_back(word);
    expect_mask.push_back(FULL_MASK);
  endfunction

  function automatic void expect_masked(input logic [32:0] word, input logic [32:0] mask);
    expect_value.push_back(word);
    expect_mask.push_back(mask);
  endfunction

  function automatic void expect_between_packets(input logic [32:0] word);
    side_value.push_back(word);
  endfunction

  // Expect a job whose report fields come from data that no model covers
  function automatic void expect_loose_job(input logic [7:0] job, input int count, input bit reason);
    for (int index = 0; index < count; index++) begin
      expect_masked({1'b0, TYPE_REPORT, job, 3'b0, 5'b0, 4'h0, 4'(index)}, {1'b1, 32'hFFFF_E0FF});
      expect_masked({1'b0, 32'h0}, {1'b1, 32'h0000_C000});
      expect_masked({1'b1, 32'h0}, {1'b1, 32'h0000_FFFF});
    end
    expect_word(job_end_word(job, 8'(count), reason));
  endfunction

  function automatic void clear_expectations();
    expect_value.delete();
    expect_mask.delete();
    side_value.delete();
    cut_rest.delete();
    cut_pending = 1'b0;
  endfunction

  // Load the case's expected words, up to the job end number jobs_kept if that is positive
  task automatic expect_case(input int jobs_kept);
    int index;
    int jobs;
    logic [63:0] word;
    index = 0;
    jobs = 0;
    forever begin
      word = expect_program[index];
      if (word[63:60] == OP_END) break;
      if (word[63:60] != OP_WORD) begin
        fail($sformatf("expect.hex line %0d has operation %h", index + 1, word[63:60]));
        break;
      end
      expect_word(word[32:0]);
      if (word[32] && word[31:24] == TYPE_JOB_END) begin
        jobs++;
        if (jobs_kept > 0 && jobs == jobs_kept) break;
      end
      index++;
    end
  endtask

  // Outbound words
  function automatic string word_text(input logic [32:0] word);
    return $sformatf("%h%s", word[31:0], word[32] ? " last" : "");
  endfunction

  function automatic void check_structure(input logic [32:0] word);
    if (out_position == 0) begin
      case (word[31:24])
        TYPE_REPORT: out_length = 3;
        TYPE_JOB_END, TYPE_STATUS, TYPE_ERROR, TYPE_ABORT: out_length = 1;
        default: begin
          fail($sformatf("outbound packet of unknown type: %s", word_text(word)));
          out_length = 1;
        end
      endcase
    end

    // An abort word may close a report that a core reset cut
    if (!(out_position > 0 && word == ABORT_WORD)) begin
      if (word[32] != (out_position == out_length - 1)) begin
        fail($sformatf("pkt_out_last wrong at word %0d of a %0d-word packet: %s", out_position, out_length, word_text(word)));
      end
    end
    out_position = word[32] ? 0 : out_position + 1;
  endfunction

  function automatic void take_word(input logic [32:0] word);
    bit boundary;
    boundary = (out_position == 0);
    check_structure(word);
    words_received++;
    last_word_time = $realtime;
    if (word[32]) packets_received++;

    if (boundary && word[31:24] == TYPE_REPORT && word[3:0] == 4'(report_trigger_index)) begin
      report_triggered = 1'b1;
    end
    if (boundary && word[32] && word[31:24] == TYPE_JOB_END) begin
      job_ends++;
      note_job_end(word[31:0]);
    end

    // Rest of a report cut by a core reset, or its abort word
    if (cut_pending) begin
      if (cut_rest.size() > 0 && word == cut_rest[0]) begin
        void'(cut_rest.pop_front());
        if (word[32]) cut_pending = 1'b0;
      end else if (word == ABORT_WORD) begin
        cut_rest.delete();
        cut_pending = 1'b0;
      end else begin
        fail($sformatf("after the core reset expected the rest of the cut report or an abort word, got %s", word_text(word)));
        cut_pending = 1'b0;
      end
      return;
    end

    // Replies that may come between any two packets
    if (boundary && side_value.size() > 0 && word == side_value[0]) begin
      void'(side_value.pop_front());
      return;
    end

    if (expect_value.size() == 0) begin
      fail($sformatf("unexpected outbound word %s", word_text(word)));
      return;
    end
    if (((word ^ expect_value[0]) & expect_mask[0]) != '0) begin
      fail($sformatf("outbound word %0d is %s, expected %s (mask %h)", words_received, word_text(word), word_text(expect_value[0]), expect_mask[0]));
    end
    void'(expect_value.pop_front());
    void'(expect_mask.pop_front());
  endfunction

  always @(posedge host_clk) begin
    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
      take_word({pkt_out_last, pkt_out_data});
    end
    if (host_rst_n === 1'b0) out_position = 0;
  end

  // Inbound words
  always @(posedge host_clk) begin
    if (pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1) begin
      inbound_words++;
      inbound_position = pkt_in_last ? 0 : inbound_position + 1;
    end
    if (host_rst_n === 1'b0) inbound_position = 0;
  end

  // Ports stay open while scan_mode is raised on an idle block
  always @(posedge host_clk) begin
    if (scan_idle_watch && (dmd_ready !== 1'b1 || pkt_in_ready !== 1'b1)) begin
      fail($sformatf("a port closed after scan_mode was raised on the idle block (dmd_ready %b, pkt_in_ready %b)", dmd_ready, pkt_in_ready));
      scan_idle_watch = 1'b0;
    end
  end

  // Copy windows
  // A copy begins at the first core_clk edge at which dmd_ready is low after
  // the beat that carries first was taken; every other low window is a reset.
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 || core_reset_window) begin
      ready_before = 1'b0;
      first_taken_before = 1'b0;
      copy_low = 1'b0;
      copy_start.delete();
    end else begin
      if (ready_before && !dmd_ready) begin
        copy_windows++;
        copy_start.push_back(core_cycle);
        copy_low = 1'b1;
        copy_low_count = 0;
        if (!first_taken_before) begin
          fail("dmd_ready fell without holding the beat that carries first");
        end
      end
      if (copy_low) begin
        if (dmd_ready) begin
          $display("%0t: copy %0d held dmd_ready low for %0d core_clk cycles", $time, copy_windows, copy_low_count);
          copy_low = 1'b0;
        end else begin
          copy_low_count++;
          if (copy_low_count == COPY_LIMIT) fail("dmd_ready held low too long for a copy");
        end
      end
      first_taken_before = dmd_valid && dmd_ready && dmd_data[47];
      ready_before = dmd_ready;
    end
  end

  function automatic void note_job_end(input logic [31:0] word);
    int cycles;
    if (copy_start.size() == 0) begin
      $display("%0t: job %0d ended: %0d echoes, reason %0d", $time, word[23:16], word[15:8], word[0]);
      return;
    end
    cycles = core_cycle - copy_start.pop_front();
    $display("%0t: job %0d ended: %0d echoes, reason %0d, %0d core_clk cycles from copy", $time, word[23:16], word[15:8], word[0], cycles);
    if (word[15:8] == 8'd16 && !word[0]) begin
      echo_cycles_jobs++;
      if (cycles > echo_cycles_worst) echo_cycles_worst = cycles;
    end
  endfunction

  // Edge alignment
  task automatic at_host_edge();
    if ($realtime != host_edge_time) @(posedge host_clk);
  endtask

  task automatic at_core_edge();
    if ($realtime != core_edge_time) @(posedge core_clk);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Inbound sender
  // Every sender task starts and ends at a host_clk edge, so words follow
  // each other with no idle cycle between them.
  task automatic send_word(input logic [31:0] data, input bit last);
    if (host_stop) return;
    at_host_edge();
    #(DRIVE_DELAY);
    pkt_in_valid = 1'b1;
    pkt_in_data = data;
    pkt_in_last = last;
    do @(posedge host_clk); while (pkt_in_ready !== 1'b1 && !host_stop);
  endtask

  task automatic send_idle(input int count);
    at_host_edge();
    #(DRIVE_DELAY);
    pkt_in_valid = 1'b0;
    pkt_in_last = 1'b0;
    repeat (count) @(posedge host_clk);
  endtask

  task automatic send_config(input logic [7:0] address, input logic [31:0] value);
    send_word({TYPE_CONFIG, address, 16'h0}, 1'b0);
    send_word(value, 1'b1);
  endtask

  task automatic send_single(input logic [7:0] packet_type);
    send_word({packet_type, 24'h0}, 1'b1);
  endtask

  task automatic send_table(input logic [7:0] table_number, input int data_words, input int last_at, input logic [31:0] invert);
    send_word({TYPE_TABLE, table_number, 16'h0}, 1'b0);
    for (int index = 0; index < data_words && !host_stop; index++) begin
      send_word(table_word(table_number, index) ^ invert, index == last_at);
    end
  endtask

  function automatic logic [31:0] table_word(input logic [7:0] table_number, input int index);
    if (table_number < 2 && case_table_found[table_number[0]] && index < 256) begin
      return case_table[table_number[0]][index];
    end
    return {16'(index * 7 + 3), 16'(index * 13 + 1)};
  endfunction

  // Demodulator beats
  task automatic send_beat(input logic [47:0] beat);
    at_core_edge();
    #(DRIVE_DELAY);
    dmd_valid = 1'b1;
    dmd_data = beat;
    do @(posedge core_clk); while (dmd_ready !== 1'b1 && !demod_stop);
  endtask

  task automatic beat_idle(input int count);
    at_core_edge();
    #(DRIVE_DELAY);
    dmd_valid = 1'b0;
    repeat (count) @(posedge core_clk);
  endtask

  // Play symbols of made-up data until stopped
  task automatic play_symbols(input int length, input bit excluded);
    logic [31:0] state;
    logic [47:0] beat;
    demod_running = 1'b1;
    state = 32'h1D87_2B41;
    while (!demod_stop) begin
      for (int index = 0; index < length && !demod_stop; index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        beat = {index == 0, excluded || state[7:4] == 4'h0, state[30:24], state[22:16], state[31:0]};
        send_beat(beat);
      end
    end
    beat_idle(0);
    demod_running = 1'b0;
  endtask

  // Play whole symbols of one beat until stopped
  task automatic play_flat_symbols(input logic [47:0] beat);
    demod_running = 1'b1;
    while (!demod_stop) begin
      for (int index = 0; index < 4096 && !demod_stop; index++) begin
        send_beat({index == 0, beat[46:0]});
      end
    end
    beat_idle(0);
    demod_running = 1'b0;
  endtask

  // Case players
  task automatic play_demod();
    int index;
    logic [63:0] word;
    demod_running = 1'b1;
    index = 0;
    while (!demod_stop) begin
      word = demod_program[index];
      case (word[63:60])
        OP_WORD: send_beat(word[47:0]);
        OP_IDLE: beat_idle(int'(word[31:0]));
        OP_WAIT: begin
          beat_idle(0);
          while (!marks[word[7:0]] && !demod_stop) @(posedge core_clk);
        end
        OP_END: break;
        default: begin
          fail($sformatf("dmd.hex line %0d has operation %h", index + 1, word[63:60]));
          break;
        end
      endcase
      index++;
    end
    beat_idle(0);
    demod_running = 1'b0;
  endtask

  task automatic play_host();
    int index;
    logic [63:0] word;
    host_running = 1'b1;
    index = 0;
    while (!host_stop) begin
      word = host_program[index];
      case (word[63:60])
        OP_WORD: begin
          send_word(word[31:0], word[32]);
        end
        OP_IDLE: send_idle(int'(word[31:0]));
        OP_WAIT: begin
          send_idle(0);
          while (packets_received < int'(word[15:0]) && !host_stop) @(posedge host_clk);
        end
        OP_MARK: marks[word[7:0]] = 1'b1;
        OP_END: break;
        default: begin
          fail($sformatf("host.hex line %0d has operation %h", index + 1, word[63:60]));
          break;
        end
      endcase
      index++;
    end
    send_idle(0);
    host_running = 1'b0;
  endtask

  // Case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    string cases;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    folder = {cases, "/", case_name};
    if (case_name == "") begin
      fail("no +case given");
      finish_run();
    end
    foreach (demod_program[index]) demod_program[index] = '0;
    foreach (host_program[index]) host_program[index] = '0;
    foreach (expect_program[index]) expect_program[index] = '0;
    if (!file_exists({folder, "/dmd.hex"}) || !file_exists({folder, "/host.hex"}) || !file_exists({folder, "/expect.hex"})) begin
      fail($sformatf("case %s is missing dmd.hex, host.hex or expect.hex", case_name));
      finish_run();
    end
    $readmemh({folder, "/dmd.hex"}, demod_program);
    $readmemh({folder, "/host.hex"}, host_program);
    $readmemh({folder, "/expect.hex"}, expect_program);
    check_ends();
    find_tables();
    $display("%0t: case %s loaded", $time, case_name);
  endtask

  task automatic check_ends();
    bit found;
    found = 1'b0;
    foreach (demod_program[index]) if (demod_program[index][63:60] == OP_END) begin found = 1'b1; break; end
    if (!found) fail("dmd.hex has no END word");
    found = 1'b0;
    foreach (host_program[index]) if (host_program[index][63:60] == OP_END) begin found = 1'b1; break; end
    if (!found) fail("host.hex has no END word");
    found = 1'b0;
    foreach (expect_program[index]) if (expect_program[index][63:60] == OP_END) begin found = 1'b1; break; end
    if (!found) fail("expect.hex has no END word");
  endtask

  // Pick the table loads out of the host program for the directed runs
  task automatic find_tables();
    bit boundary;
    int table_number;
    int count;
    boundary = 1'b1;
    table_number = -1;
    count = 0;
    case_table_found[0] = 1'b0;
    case_table_found[1] = 1'b0;
    for (int index = 0; index < HOST_DEPTH; index++) begin
      logic [63:0] word;
      word = host_program[index];
      if (word[63:60] == OP_END) break;
      if (word[63:60] != OP_WORD) continue;
      if (table_number >= 0) begin
        if (count < 256) case_table[table_number][count] = word[31:0];
        count++;
        if (word[32]) begin
          if (count == 256) case_table_found[table_number] = 1'b1;
          table_number = -1;
        end
      end else if (boundary && !word[32] && word[31:24] == TYPE_TABLE && word[23:16] < 2) begin
        table_number = int'(word[23:16]);
        count = 0;
      end
      boundary = word[32];
    end
    if (!case_table_found[0] || !case_table_found[1]) fail("the case loads no full twiddle and kernel table");
  endtask

  // Run control
  task automatic power_on();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    dmd_valid = 1'b0;
    dmd_data = '0;
    pkt_in_valid = 1'b0;
    pkt_in_last = 1'b0;
    pkt_in_data = '0;
    pkt_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    #100;
    host_rst_n = 1'b1;
    #37;
    core_rst_n = 1'b1;
    host_cycles(4);
  endtask

  task automatic start_case(input int jobs_kept);
    marks = '0;
    packets_received = 0;
    demod_stop = 1'b0;
    host_stop = 1'b0;
    expect_case(jobs_kept);
    fork
      play_demod();
      play_host();
    join_none
    #0;
  endtask

  task automatic stop_programs();
    demod_stop = 1'b1;
    host_stop = 1'b1;
    wait (!demod_running && !host_running);
    demod_stop = 1'b0;
    host_stop = 1'b0;
  endtask

  task automatic wait_expected(input string what);
    wait (expect_value.size() == 0 && side_value.size() == 0 && !cut_pending);
    $display("%0t: %s complete", $time, what);
  endtask

  // Wait for the case to end, then watch for stray words
  // The block is then idle, so after a settling time every gated clock must
  // be quiet. Only the bound checks of unit_checks.sv read quiet_window.
  task automatic finish_case();
    wait (!demod_running && !host_running);
    wait_expected({"case ", case_name});
    host_cycles(QUIET_SETTLE);
    quiet_window = 1'b1;
    host_cycles(400 - QUIET_SETTLE);
    quiet_window = 1'b0;
  endtask

  task automatic expect_status(input logic [7:0] flags, input logic [7:0] job);
    expect_word(status_word(flags, job));
    send_single(TYPE_STATUS_REQUEST);
    send_idle(0);
    wait_expected($sformatf("status %h", flags));
  endtask

  // Set status bit 5 with a refused packet
  task automatic set_lost_flag();
    expect_word(error_word(8'h02, 8'h66));
    send_single(8'h66);
    send_idle(0);
    wait_expected("error 02 that sets status bit 5");
  endtask

  // Play the case again after a reset
  // The case files start from power-up, which leaves status bit 5 set, so a
  // refused packet sets it before the case's first status request.
  task automatic restart_case(input int jobs_kept);
    set_lost_flag();
    start_case(jobs_kept);
  endtask

  task automatic wait_ready_after_reset(input string which);
    int count;
    count = 0;
    while (pkt_in_ready !== 1'b1) begin
      @(posedge host_clk);
      count++;
      if (count == 64) begin
        fail($sformatf("pkt_in_ready still low 64 host_clk cycles after the %s reset ended", which));
        break;
      end
    end
  endtask

  // Runs
  task automatic run_case();
    load_case();
    power_on();
    if (stall_enable) begin
      $display("%0t: pkt_out_ready held low in stretches", $time);
      fork
        play_stalls();
      join_none
    end
    $display("%0t: case %s started", $time, case_name);
    start_case(0);
    finish_case();
    if (copy_windows != job_ends) begin
      fail($sformatf("%0d copies for %0d job ends", copy_windows, job_ends));
    end
  endtask

  // Play the case, then the one that +then names from a new power-up
  task automatic run_cases();
    string next_case;
    run_case();
    if ($value$plusargs("then=%s", next_case)) begin
      $display("%0t: both resets, then case %s", $time, next_case);
      case_name = next_case;
      run_case();
    end
  endtask

  task automatic run_workload();
    run_case();
    if (echo_cycles_jobs == 0) begin
      fail("no job found 16 echoes, so echo_cycles is not measured");
    end else begin
      $display("%0t: echo_cycles is the worst of %0d jobs with 16 echoes", $time, echo_cycles_jobs);
      $display("FIGURE echo_cycles %0d", echo_cycles_worst);
    end
  endtask

  // Stretches of back-pressure on the outbound port
  // Every 32nd stretch is long enough for several reports, so the outbound
  // FIFO fills and the job itself must wait.
  task automatic play_stalls();
    logic [15:0] state;
    int stretch;
    int length;
    state = 16'hACE1;
    stretch = 0;
    forever begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      stretch++;
      length = (stretch % 32 == 0) ? LONG_STALL + int'(state[9:0]) : 1 + int'(state[7:0]);
      @(posedge host_clk);
      #(DRIVE_DELAY);
      pkt_out_ready = 1'b0;
      repeat (length) @(posedge host_clk);
      #(DRIVE_DELAY);
      pkt_out_ready = 1'b1;
      repeat (1 + int'(state[13:8])) @(posedge host_clk);
    end
  endtask

  // Let exactly one outbound word go, with pkt_out_valid high
  task automatic take_one_word();
    int taken;
    taken = words_received;
    at_host_edge();
    #(DRIVE_DELAY);
    pkt_out_ready = 1'b1;
    do begin
      @(posedge host_clk);
      #(DRIVE_DELAY);
    end while (words_received == taken);
    pkt_out_ready = 1'b0;
    $display("%0t: one outbound word taken from the full FIFO", $time);
  endtask

  // Errors, status, registers and held packets, with made-up tables and symbols
  task automatic run_packets();
    int accepted_before;
    int words_during_job;
    int copies_before;

    power_on();
    host_cycles(8);

    $display("%0t: status and refused packets", $time);
    expect_status(FLAG_LOST, 8'd0);
    expect_word(error_word(8'h01, TYPE_START));
    send_single(TYPE_START);
    expect_word(error_word(8'h02, 8'h50));
    send_single(8'h50);
    expect_word(error_word(8'h02, 8'h7F));
    send_word(32'h7F00_0000, 1'b0);
    send_word(32'h1234_5678, 1'b0);
    send_word(32'h3000_0000, 1'b1);
    expect_word(error_word(8'h04, TYPE_CONFIG));
    send_config(8'h02, 32'h0000_0001);
    expect_word(error_word(8'h04, TYPE_CONFIG));
    send_config(8'h80, 32'h0000_0001);
    expect_word(error_word(8'h03, TYPE_CONFIG));
    send_word({TYPE_CONFIG, 24'h0}, 1'b1);
    expect_word(error_word(8'h03, TYPE_CONFIG));
    send_word({TYPE_CONFIG, 8'h00, 16'h0}, 1'b0);
    send_word(32'h0000_0000, 1'b0);
    send_word(32'h0000_0000, 1'b1);
    expect_word(error_word(8'h03, TYPE_START));
    send_word({TYPE_START, 24'h0}, 1'b0);
    send_word(32'h0, 1'b1);
    expect_word(error_word(8'h03, TYPE_STATUS_REQUEST));
    send_word({TYPE_STATUS_REQUEST, 24'h0}, 1'b0);
    send_word(32'h0, 1'b1);
    expect_word(error_word(8'h04, TYPE_TABLE));
    send_table(8'd2, 3, 2, 32'h0);
    send_idle(0);
    wait_expected("refused packets");

    $display("%0t: loading tables", $time);
    expect_word(error_word(8'h03, TYPE_TABLE));
    send_table(8'd0, 100, 99, 32'h0);
    send_idle(0);
    wait_expected("short twiddle load");
    expect_status(FLAG_LOST, 8'd0);
    send_table(8'd0, 256, 255, 32'h0);
    expect_status(FLAG_TWIDDLE, 8'd0);
    expect_word(error_word(8'h01, TYPE_START));
    send_single(TYPE_START);
    send_table(8'd1, 256, 255, 32'h0);
    expect_status(FLAG_LOST | FLAG_TWIDDLE | FLAG_KERNEL, 8'd0);
    expect_word(error_word(8'h03, TYPE_TABLE));
    send_table(8'd1, 257, 256, 32'h0);
    send_idle(0);
    wait_expected("long kernel load");
    expect_status(FLAG_LOST | FLAG_TWIDDLE, 8'd0);
    send_table(8'd1, 256, 255, 32'h0);
    expect_status(FLAG_TWIDDLE | FLAG_KERNEL, 8'd0);
    expect_word(error_word(8'h03, TYPE_TABLE));
    send_table(8'd1, 1, 0, 32'h0);
    send_idle(0);
    wait_expected("kernel load of one data word");
    expect_status(FLAG_LOST | FLAG_TWIDDLE, 8'd0);
    send_table(8'd1, 256, 255, 32'h0);
    expect_status(FLAG_TWIDDLE | FLAG_KERNEL, 8'd0);

    $display("%0t: job 0 started, threshold above every tap", $time);
    send_config(8'h00, 32'hFFFF_FFFF);
    send_config(8'h01, 32'h0000_0005);
    send_single(TYPE_START);
    expect_status(FLAG_BUSY | FLAG_TWIDDLE | FLAG_KERNEL | FLAG_WAITING, 8'd0);
    expect_word(job_end_word(8'd0, 8'd0, 1'b1));
    fork
      play_symbols(300, 1'b0);
    join_none
    wait_expected("job 0");
    expect_status(FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd1);

    $display("%0t: job 1 started, threshold zero", $time);
    send_config(8'h00, 32'h0000_0000);
    send_single(TYPE_START);
    send_idle(0);
    expect_loose_job(8'd1, 16, 1'b0);
    report_trigger_index = 0;
    report_triggered = 1'b0;
    wait (report_triggered);

    // Hold a start and a kernel load behind the running job
    expect_between_packets(status_word(FLAG_BUSY | FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd1));
    send_single(TYPE_STATUS_REQUEST);
    expect_between_packets(error_word(8'h02, 8'h66));
    send_single(8'h66);
    expect_between_packets(error_word(8'h04, TYPE_CONFIG));
    send_config(8'h03, 32'h0);
    send_config(8'h00, 32'hFFFF_FFFF);
    expect_word(job_end_word(8'd2, 8'd0, 1'b1));
    $display("%0t: start and kernel load sent while busy", $time);
    send_single(TYPE_START);
    accepted_before = inbound_words;
    fork
      begin
        send_table(8'd1, 256, 255, 32'h0);
        send_idle(0);
      end
    join_none
    wait (job_ends == 2);
    words_during_job = inbound_words - accepted_before;
    $display("%0t: %0d words of the held kernel load went in during job 1", $time, words_during_job);
    if (words_during_job >= 257) fail("the kernel load was not held while busy");
    wait_expected("jobs 1 and 2");
    wait (pkt_in_valid == 1'b0);
    expect_status(FLAG_LOST | FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd3);

    // Zero the snapshot with whole symbols of excluded subcarriers after a LEAK write
    $display("%0t: snapshot cleared by excluded symbols, threshold zero", $time);
    demod_stop = 1'b1;
    wait (!demod_running);
    demod_stop = 1'b0;
    send_config(8'h00, 32'h0000_0000);
    send_config(8'h01, 32'h0000_0003);
    send_idle(0);
    fork
      play_symbols(4096, 1'b1);
    join_none
    core_cycles(3 * 4096 + 200);

    // A zero response gives 16 equal echoes at tap 0 from the spec alone
    $display("%0t: job 3 started on a zero snapshot", $time);
    for (int index = 0; index < 16; index++) begin
      expect_word({1'b0, TYPE_REPORT, 8'd3, 3'b0, 5'd0, 4'h0, 4'(index)});
      expect_word({1'b0, 16'd0, 2'b0, 14'd0});
      expect_word({1'b1, ZERO_ANGLE + table_word(8'd1, 16)[31:16], 16'h0});
    end
    expect_word(job_end_word(8'd3, 8'd16, 1'b0));

    // Ask for status while the outbound FIFO is full
    // The job fills the FIFO and waits, then gets room for one word at a
    // time. A request at each step meets the waiting report at its header,
    // its second and its third word. The reply must come between two
    // reports, and every report must still go out whole.
    at_host_edge();
    #(DRIVE_DELAY);
    pkt_out_ready = 1'b0;
    send_single(TYPE_START);
    send_idle(0);
    host_cycles(FILL_CYCLES);
    for (int step = 0; step < 4; step++) begin
      if (step > 0) take_one_word();
      host_cycles(ECHO_CYCLES);
      expect_between_packets(status_word(FLAG_BUSY | FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd3));
      send_single(TYPE_STATUS_REQUEST);
      send_idle(0);
    end
    #(DRIVE_DELAY);
    pkt_out_ready = 1'b1;
    wait_expected("job 3");
    expect_status(FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd4);

    demod_stop = 1'b1;
    wait (!demod_running);
    demod_stop = 1'b0;

    // Run job 4 in scan mode from the middle of its copy
    // Job 3 read only zeros, and with every chip select held off the banks'
    // read registers keep them. The job must then see zero taps, although
    // the copy has half filled the working banks, and report 16 echoes at
    // delay 0 with amplitude 0 and block exponent 0. Their phase comes from
    // a held coefficient word and is not compared.
    $display("%0t: job 4 on a flat snapshot, scan_mode raised in mid copy", $time);
    send_config(8'h01, 32'h0000_0003);
    send_idle(0);
    fork
      play_flat_symbols(FLAT_BEAT);
    join_none
    core_cycles(2 * 4096 + 200);
    for (int index = 0; index < 16; index++) begin
      expect_word({1'b0, TYPE_REPORT, 8'd4, 3'b0, 5'd0, 4'h0, 4'(index)});
      expect_word({1'b0, 16'd0, 2'b0, 14'd0});
      expect_masked({1'b1, 32'h0}, {1'b1, 32'h0000_FFFF});
    end
    expect_word(job_end_word(8'd4, 8'd16, 1'b0));
    copies_before = copy_windows;
    send_single(TYPE_START);
    send_idle(0);
    wait (copy_windows > copies_before);
    core_cycles(SCAN_COPY_CYCLES);
    #(DRIVE_DELAY);
    scan_mode = 1'b1;
    wait_expected("job 4 in scan mode");
    at_core_edge();
    #(DRIVE_DELAY);
    scan_mode = 1'b0;
    expect_status(FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd5);

    demod_stop = 1'b1;
    wait (!demod_running);
    demod_stop = 1'b0;
    host_cycles(200);
  endtask

  // Cut reports and held words around resets
  // Move the rest of a report cut by a core reset out of the expectations,
  // so that the monitor takes either those words or one abort word next.
  function automatic void cut_report_by_core_reset();
    logic [32:0] word;
    cut_rest.delete();
    cut_pending = 1'b0;
    if (out_position > 0) begin
      while (expect_value.size() > 0) begin
        word = expect_value.pop_front();
        void'(expect_mask.pop_front());
        cut_rest.push_back(word);
        if (word[32]) break;
      end
      cut_pending = 1'b1;
    end
    expect_value.delete();
    expect_mask.delete();
    side_value.delete();
  endfunction

  // Drop the rest of a report cut by a host reset from the expectations
  // Later packets must all arrive in full, so the next word must open the
  // next expected packet.
  function automatic void cut_report_by_host_reset();
    logic [32:0] word;
    if (out_position > 0) begin
      while (expect_value.size() > 0) begin
        word = expect_value.pop_front();
        void'(expect_mask.pop_front());
        if (word[32]) break;
      end
    end
    out_position = 0;
  endfunction

  task automatic start_sender(input logic [7:0] table_number);
    sender_busy = 1'b1;
    fork
      begin
        send_table(table_number, 256, 255, 32'h0);
        send_idle(0);
        sender_busy = 1'b0;
      end
    join_none
    #0;
  endtask

  // Hold a word on pkt_in through a reset, and take it down once it is taken
  task automatic hold_request(input logic [31:0] data);
    pkt_in_valid = 1'b1;
    pkt_in_data = data;
    pkt_in_last = 1'b1;
  endtask

  task automatic release_request(input string which);
    int count;
    count = 0;
    do begin
      @(posedge host_clk);
      count++;
      if (count == 64) begin
        fail($sformatf("the word held through the %s reset was not taken within 64 host_clk cycles", which));
        break;
      end
    end while (pkt_in_ready !== 1'b1);
    $display("%0t: held request taken %0d host_clk cycles after the %s reset ended", $time, count, which);
    #(DRIVE_DELAY);
    pkt_in_valid = 1'b0;
    pkt_in_last = 1'b0;
  endtask

  // Hold a beat without first through a core reset; it must be ignored
  task automatic hold_stray_beat();
    dmd_valid = 1'b1;
    dmd_data = {1'b0, 1'b0, 7'h11, 7'h22, 32'h1234_5678};
  endtask

  task automatic release_stray_beat();
    do @(posedge core_clk); while (dmd_ready !== 1'b1);
    #(DRIVE_DELAY);
    dmd_valid = 1'b0;
  endtask

  // Core reset alone, in mid table load and in mid report
  task automatic run_core_reset();
    realtime phases [5];
    realtime pulses [2];
    phases = '{0.7, 5.3, 10.1, 14.9, 19.3};
    pulses = '{12.5, 3.0};
    load_case();
    power_on();

    foreach (phases[index]) begin
      $display("%0t: loading tables, core reset %0d after 100 twiddle words, %0.1f ns after host_clk", $time, index + 1, phases[index]);
      send_table(8'd1, 256, 255, 32'h0);

      // Status bit 5 is set only after power-up; then a refused packet sets
      // it, and the core reset must clear it
      expect_status((index == 0 ? FLAG_LOST : 8'h00) | FLAG_KERNEL, 8'd0);
      set_lost_flag();
      start_sender(8'd0);
      wait (inbound_position >= 101);
      @(posedge host_clk);
      #(phases[index]);
      core_rst_n = 1'b0;
      hold_stray_beat();
      core_cycles(20);
      #(0.9 + 3.1 * index);
      core_rst_n = 1'b1;
      wait_ready_after_reset("core");
      wait (!sender_busy);
      release_stray_beat();
      expect_status(8'h00, 8'd0);
    end

    // Short pulses must flush both sides of both FIFOs
    foreach (pulses[index]) begin
      $display("%0t: loading tables, core reset of %0.1f ns after 100 twiddle words", $time, pulses[index]);
      send_table(8'd1, 256, 255, 32'h0);
      expect_status(FLAG_KERNEL, 8'd0);
      set_lost_flag();
      start_sender(8'd0);
      wait (inbound_position >= 101);
      @(posedge host_clk);
      #(2.3 + 6.0 * index);
      core_rst_n = 1'b0;
      #(pulses[index]);
      core_rst_n = 1'b1;
      wait (!sender_busy);
      expect_status(8'h00, 8'd0);
    end

    $display("%0t: job 0 started, core reset of 12.5 ns mid report 4", $time);
    report_trigger_index = 4;
    report_triggered = 1'b0;
    restart_case(0);
    wait (report_triggered);
    #(6.1);
    core_rst_n = 1'b0;
    cut_report_by_core_reset();
    #(12.5);
    core_rst_n = 1'b1;
    demod_stop = 1'b1;
    host_stop = 1'b1;
    wait (!demod_running && !host_running);
    demod_stop = 1'b0;
    host_stop = 1'b0;
    wait (pkt_in_ready === 1'b0);
    hold_request({TYPE_STATUS_REQUEST, 24'h0});
    expect_word(status_word(8'h00, 8'd0));
    release_request("core");
    wait_expected("abort and status after a short core reset");
    report_trigger_index = -1;

    $display("%0t: job 0 started, core reset mid report 3 with pkt_out_ready low", $time);
    report_trigger_index = 3;
    report_triggered = 1'b0;
    restart_case(0);
    wait (report_triggered);
    #(DRIVE_DELAY);
    pkt_out_ready = 1'b0;
    host_cycles(3);
    #(7.7);
    core_rst_n = 1'b0;
    cut_report_by_core_reset();
    if (!cut_pending) fail("report 3 was not cut");
    demod_stop = 1'b1;
    host_stop = 1'b1;
    wait (!demod_running && !host_running);
    demod_stop = 1'b0;
    host_stop = 1'b0;
    hold_stray_beat();
    hold_request({TYPE_STATUS_REQUEST, 24'h0});
    expect_word(status_word(8'h00, 8'd0));
    core_cycles(15);
    #(4.2);
    core_rst_n = 1'b1;
    host_cycles(2);
    #(DRIVE_DELAY);
    pkt_out_ready = 1'b1;
    release_request("core");
    release_stray_beat();
    wait_expected("abort and status after the core reset");

    $display("%0t: job 0 started again, core reset mid report 6", $time);
    report_trigger_index = 6;
    report_triggered = 1'b0;
    restart_case(0);
    wait (report_triggered);
    #(12.9);
    core_rst_n = 1'b0;
    cut_report_by_core_reset();
    demod_stop = 1'b1;
    host_stop = 1'b1;
    wait (!demod_running && !host_running);
    demod_stop = 1'b0;
    host_stop = 1'b0;
    hold_request({TYPE_STATUS_REQUEST, 24'h0});
    expect_word(status_word(8'h00, 8'd0));
    core_cycles(9);
    #(8.3);
    core_rst_n = 1'b1;
    release_request("core");
    wait_expected("status after the core reset");
    report_trigger_index = -1;

    $display("%0t: case %s again in full", $time, case_name);
    restart_case(0);
    finish_case();
  endtask

  // Pulse host_rst_n, after a first reset of first_cycles if that is
  // positive, with a status request held on pkt_in from the last fall
  // Every reset, however short or close to the one before, must run its own
  // flush before the port opens, so the request is taken and answered.
  task automatic pulse_host_reset(input int first_cycles, input realtime gap, input realtime width, input logic [7:0] flags);
    at_host_edge();
    #(4.6);
    if (first_cycles > 0) begin
      host_rst_n = 1'b0;
      host_cycles(first_cycles);
      #(4.6);
      host_rst_n = 1'b1;
      #(gap);
    end
    host_rst_n = 1'b0;
    hold_request({TYPE_STATUS_REQUEST, 24'h0});
    expect_word(status_word(flags, 8'd0));
    #(width);
    host_rst_n = 1'b1;
    release_request("host");
    for (int count = 0; expect_value.size() > 0; count++) begin
      if (count == REPLY_LIMIT) begin
        fail($sformatf("no status reply %0d host_clk cycles after the request held through the host reset was taken", REPLY_LIMIT));
        break;
      end
      @(posedge host_clk);
    end
    wait_expected("status after the host reset");
  endtask

  // Host reset alone, in mid table load and in mid report
  task automatic run_host_reset();
    realtime phases [5];
    realtime report_phases [3];
    int report_indices [3];
    realtime pulses [4];
    phases = '{0.4, 3.4, 6.6, 9.7, 12.1};
    pulses = '{1.6, 7.3, 13.9, 27.2};
    report_phases = '{1.1, 6.2, 11.8};
    report_indices = '{1, 4, 7};
    load_case();
    power_on();

    $display("%0t: loading tables", $time);
    send_table(8'd1, 256, 255, 32'h0);
    expect_status(FLAG_LOST | FLAG_KERNEL, 8'd0);
    foreach (phases[index]) begin
      $display("%0t: host reset %0d after 100 twiddle words, %0.1f ns after core_clk", $time, index + 1, phases[index]);
      start_sender(8'd0);
      wait (inbound_position >= 101);
      @(posedge core_clk);
      #(phases[index]);
      host_rst_n = 1'b0;
      host_stop = 1'b1;
      wait (!sender_busy);
      host_stop = 1'b0;
      hold_request({TYPE_STATUS_REQUEST, 24'h0});
      expect_word(status_word(FLAG_LOST | FLAG_KERNEL, 8'd0));
      host_cycles(4 + index);
      #(1.3 + 2.3 * index);
      host_rst_n = 1'b1;
      release_request("host");
      wait_expected("status after the host reset");
    end

    // Host resets shorter than the flush handshake
    foreach (pulses[index]) begin
      $display("%0t: host reset of %0.1f ns", $time, pulses[index]);
      pulse_host_reset(0, 0.0, pulses[index], FLAG_LOST | FLAG_KERNEL);
    end

    // A second host reset while the first one's flush is still closing
    for (int gap = 0; gap < 10; gap++) begin
      $display("%0t: host reset of 5 cycles, then one of 3.1 ns after %0d cycles", $time, gap);
      pulse_host_reset(5, 20.0 * gap + 7.9, 3.1, FLAG_LOST | FLAG_KERNEL);
    end

    send_table(8'd0, 256, 255, 32'h0);
    expect_status(FLAG_TWIDDLE | FLAG_KERNEL, 8'd0);

    $display("%0t: job 0 started, host resets mid reports", $time);
    restart_case(1);
    foreach (report_indices[index]) begin
      report_trigger_index = report_indices[index];
      report_triggered = 1'b0;
      wait (report_triggered);
      @(posedge core_clk);
      #(report_phases[index]);
      host_rst_n = 1'b0;
      cut_report_by_host_reset();
      host_stop = 1'b1;
      wait (!host_running);
      host_stop = 1'b0;
      hold_request({TYPE_STATUS_REQUEST, 24'h0});
      expect_between_packets(status_word(FLAG_LOST | FLAG_BUSY | FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd0));
      host_cycles(5);
      #(9.6);
      host_rst_n = 1'b1;
      $display("%0t: host reset %0d mid report %0d", $time, index + 1, report_indices[index]);
      release_request("host");
    end
    report_trigger_index = -1;
    wait_expected("job 0 after the host resets");
    demod_stop = 1'b1;
    wait (!demod_running);
    demod_stop = 1'b0;

    $display("%0t: threshold written, host reset, job 1 started", $time);
    send_config(8'h00, 32'hFFFF_FFFF);
    send_idle(20);
    #(5.1);
    host_rst_n = 1'b0;
    host_cycles(5);
    #(13.4);
    host_rst_n = 1'b1;
    wait_ready_after_reset("host");
    expect_status(FLAG_LOST | FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'd1);
    expect_word(job_end_word(8'd1, 8'd0, 1'b1));
    send_single(TYPE_START);
    send_idle(0);
    fork
      play_symbols(300, 1'b0);
    join_none
    wait_expected("job 1");
    demod_stop = 1'b1;
    wait (!demod_running);
    demod_stop = 1'b0;
  endtask

  // Both resets together, in mid table load and in mid report
  task automatic run_both_reset();
    realtime phases [2];
    phases = '{2.2, 8.8};
    load_case();
    power_on();

    foreach (phases[index]) begin
      $display("%0t: loading tables, both resets %0d after 100 twiddle words, %0.1f ns after core_clk", $time, index + 1, phases[index]);
      send_table(8'd1, 256, 255, 32'h0);
      expect_status((index == 0 ? FLAG_LOST : 8'h00) | FLAG_KERNEL, 8'd0);
      start_sender(8'd0);
      wait (inbound_position >= 101);
      @(posedge core_clk);
      #(phases[index]);
      core_rst_n = 1'b0;
      host_rst_n = 1'b0;
      host_stop = 1'b1;
      wait (!sender_busy);
      host_stop = 1'b0;

      // Let the reset ports reach the logic directly for a while, as in test mode
      scan_mode = 1'b1;
      hold_request({TYPE_STATUS_REQUEST, 24'h0});
      expect_word(status_word(FLAG_LOST, 8'd0));
      hold_stray_beat();
      host_cycles(6);
      scan_mode = 1'b0;
      host_cycles(2);
      #(4.1);
      host_rst_n = 1'b1;
      core_cycles(3);
      #(1.7 + 4.0 * index);
      core_rst_n = 1'b1;
      release_request("both");
      release_stray_beat();
      wait_expected("status after both resets");
    end

    $display("%0t: job 0 started, both resets mid report 4", $time);
    report_trigger_index = 4;
    report_triggered = 1'b0;
    restart_case(0);
    wait (report_triggered);
    @(posedge core_clk);
    #(5.5);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;

    // Everything returns to its reset state, so no abort word follows
    clear_expectations();
    out_position = 0;
    demod_stop = 1'b1;
    host_stop = 1'b1;
    wait (!demod_running && !host_running);
    demod_stop = 1'b0;
    host_stop = 1'b0;
    hold_request({TYPE_STATUS_REQUEST, 24'h0});
    expect_word(status_word(FLAG_LOST, 8'd0));
    core_cycles(12);
    #(3.3);
    core_rst_n = 1'b1;
    host_cycles(3);
    #(7.9);
    host_rst_n = 1'b1;
    release_request("both");
    wait_expected("status after both resets");
    report_trigger_index = -1;

    // Run the job on in scan mode, then reset both domains
    // Every SRAM select is held off, so the subtraction and search after
    // report 4 reach no bank and the job's figures are lost. pkt_out_ready
    // stays low, so none of them comes out before the resets. scan_mode
    // falls before the resets, which would otherwise reach the ports between
    // clock edges.
    $display("%0t: job 0 started, scan_mode raised after report 4, then both resets", $time);
    report_trigger_index = 4;
    report_triggered = 1'b0;
    restart_case(0);
    wait (report_triggered);
    #(DRIVE_DELAY);
    pkt_out_ready = 1'b0;
    scan_mode = 1'b1;
    core_cycles(200);
    #(2.1);
    scan_mode = 1'b0;
    core_cycles(2);
    #(5.5);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    clear_expectations();
    out_position = 0;
    stop_programs();
    hold_request({TYPE_STATUS_REQUEST, 24'h0});
    expect_word(status_word(FLAG_LOST, 8'd0));
    pkt_out_ready = 1'b1;
    core_cycles(12);
    #(3.3);
    core_rst_n = 1'b1;
    host_cycles(3);
    #(7.9);
    host_rst_n = 1'b1;
    release_request("both");
    wait_expected("status after both resets in scan mode");
    report_trigger_index = -1;

    $display("%0t: case %s again in full", $time, case_name);
    restart_case(0);
    finish_case();

    // Raise scan_mode with both resets high and the block idle
    // In scan mode the reset pins follow the reset ports (design plan, section
    // Scan), which are high, and no SRAM is in use, so the block must keep its
    // tables, snapshot, job number and open ports.
    $display("%0t: scan_mode raised for 12 host_clk cycles with the block idle", $time);
    at_host_edge();
    #(6.2);
    scan_idle_watch = 1'b1;
    scan_mode = 1'b1;
    host_cycles(12);
    #(6.2);
    scan_mode = 1'b0;
    host_cycles(40);
    scan_idle_watch = 1'b0;
    expect_status(FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL, 8'(job_ends));
  endtask

  // Table reloads behind a start, then a reload cut by a host reset
  task automatic run_reload();
    run_case();

    $display("%0t: twiddle reload cut by a host reset, then start", $time);
    start_sender(8'd0);
    wait (inbound_position >= 51);
    @(posedge core_clk);
    #(4.4);
    host_rst_n = 1'b0;
    host_stop = 1'b1;
    wait (!sender_busy);
    host_stop = 1'b0;
    host_cycles(6);
    #(3.7);
    host_rst_n = 1'b1;
    wait_ready_after_reset("host");
    expect_word(error_word(8'h01, TYPE_START));
    send_single(TYPE_START);
    send_idle(0);
    wait_expected("refused start");
    expect_status(FLAG_LOST | FLAG_SNAPSHOT | FLAG_KERNEL, 8'(job_ends));
  endtask

  // Two status requests with pkt_out_ready held low
  // The second request is taken only after the first reply was written, so
  // both replies wait in the outbound FIFO when pkt_out_ready rises.
  task automatic held_status_pair(input logic [7:0] flags, input logic [7:0] job);
    expect_word(status_word(FLAG_LOST | flags, job));
    expect_word(status_word(flags, job));
    send_single(TYPE_STATUS_REQUEST);
    send_single(TYPE_STATUS_REQUEST);
    send_idle(HOLD_CYCLES);
    if (pkt_out_valid !== 1'b1) fail("no reply waits on pkt_out while pkt_out_ready is low");
    #(DRIVE_DELAY);
    pkt_out_ready = 1'b1;
    wait_expected("status replies held in the outbound FIFO");
  endtask

  // Send a refused packet of error code 0x02, 0x03 or 0x04
  task automatic send_refused(input int code);
    case (code)
      2: begin
        expect_word(error_word(8'h02, 8'h55));
        send_single(8'h55);
      end
      3: begin
        expect_word(error_word(8'h03, TYPE_STATUS_REQUEST));
        send_word({TYPE_STATUS_REQUEST, 24'h0}, 1'b0);
        send_word(32'h0, 1'b1);
      end
      default: begin
        expect_word(error_word(8'h04, TYPE_CONFIG));
        send_config(8'h05, 32'h0);
      end
    endcase
  endtask

  task automatic hold_outbound();
    at_host_edge();
    #(DRIVE_DELAY);
    pkt_out_ready = 1'b0;
  endtask

  task automatic host_reset_pulse(input int cycles);
    at_host_edge();
    #(7.3);
    host_rst_n = 1'b0;
    host_cycles(cycles);
    #(3.9);
    host_rst_n = 1'b1;
    wait_ready_after_reset("host");
  endtask

  task automatic core_reset_pulse(input int cycles);
    at_host_edge();
    #(4.3);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    #(2.2);
    core_rst_n = 1'b1;
    wait (pkt_in_ready === 1'b0);
    wait_ready_after_reset("core");
  endtask

  // Status bit 5 with replies held in the outbound FIFO, lost replies and resets
  task automatic run_lost_reply();
    logic [7:0] idle_flags;
    logic [7:0] job;
    int delays [8];
    int lost;
    int sent;
    int copies;
    int jobs_before;
    delays = '{0, 1, 2, 3, 4, 6, 9, 14};
    $display("%0t: both resets, then case %s", $time, case_name);

    // The case starts from power-up, where the job number restarts, while
    // job_ends also counts the jobs of run_packets before it
    jobs_before = job_ends;
    run_case();
    idle_flags = FLAG_SNAPSHOT | FLAG_TWIDDLE | FLAG_KERNEL;
    job = 8'(job_ends - jobs_before);

    // Error replies, then two status replies, held in the outbound FIFO
    // The FIFO and the port register hold nine words, so after nine errors
    // the first status reply also waits in the reply slot for room.
    for (int count = 1; count <= ERROR_BURST; count++) begin
      $display("%0t: %0d error replies and two status replies held in the outbound FIFO", $time, count);
      hold_outbound();
      for (int index = 0; index < count; index++) send_refused(2 + index % 3);
      held_status_pair(idle_flags, job);
    end

    $display("%0t: host reset, then two status replies held in the outbound FIFO", $time);
    hold_outbound();
    host_reset_pulse(5);
    held_status_pair(idle_flags, job);

    // Host reset a few host_clk cycles after a status request
    // The reply goes out before the reset or is lost with the flush, and
    // either way the flush sets status bit 5 for the next reply.
    lost = 0;
    sent = 0;
    foreach (delays[index]) begin
      $display("%0t: host reset %0d host_clk cycles after a status request", $time, delays[index]);
      expect_between_packets(status_word(idle_flags, job));
      send_single(TYPE_STATUS_REQUEST);
      send_idle(delays[index]);
      #(1.7 + 2.3 * index);
      host_rst_n = 1'b0;
      host_cycles(4);
      #(3.9);
      host_rst_n = 1'b1;
      wait_ready_after_reset("host");
      if (side_value.size() > 0) begin
        $display("%0t: the reply was lost with the flush", $time);
        side_value.delete();
        lost++;
      end else begin
        $display("%0t: the reply went out before the host reset", $time);
        sent++;
      end
      expect_status(FLAG_LOST | idle_flags, job);
      expect_status(idle_flags, job);
    end
    if (lost == 0 || sent == 0) fail($sformatf("of the host resets after a status request %0d lost the reply and %0d let it out, but both must occur", lost, sent));

    // Host reset while a job runs
    // The job-end word is the first word written after the reset, and it
    // must leave the flag set.
    $display("%0t: host reset while job %0d runs, threshold above every tap", $time, job);
    send_config(8'h00, 32'hFFFF_FFFF);
    send_single(TYPE_START);
    expect_status(FLAG_BUSY | FLAG_WAITING | idle_flags, job);
    copies = copy_windows;
    fork
      play_symbols(300, 1'b0);
    join_none
    wait (copy_windows > copies);
    host_reset_pulse(5);
    expect_word(job_end_word(job, 8'd0, 1'b1));
    wait_expected($sformatf("job %0d", job));
    demod_stop = 1'b1;
    wait (!demod_running);
    demod_stop = 1'b0;
    job++;
    expect_status(FLAG_LOST | idle_flags, job);
    expect_status(idle_flags, job);

    $display("%0t: core reset with status bit 5 set by an error", $time);
    set_lost_flag();
    core_reset_pulse(10);
    expect_status(8'h00, 8'd0);

    $display("%0t: core reset with status bit 5 set by a host reset", $time);
    host_reset_pulse(5);
    core_reset_pulse(10);
    expect_status(8'h00, 8'd0);

    $display("%0t: both resets, the core reset ending after the host flush", $time);
    at_host_edge();
    #(5.9);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    host_cycles(6);
    host_rst_n = 1'b1;
    host_cycles(60);
    core_rst_n = 1'b1;
    wait_ready_after_reset("both");
    expect_status(8'h00, 8'd0);

    $display("%0t: both resets ending together", $time);
    at_host_edge();
    #(5.9);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    host_cycles(6);
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ready_after_reset("both");
    expect_status(FLAG_LOST, 8'd0);
    expect_status(8'h00, 8'd0);
  endtask

  // Stop soon after the first error, and when the outbound stream stalls
  initial begin
    wait (errors + port_violations + unit_violations > 0);
    #(50_000.0);
    $display("%0t: stopping 50 us after the first error", $time);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    forever begin
      #(10_000.0);
      if ((expect_value.size() > 0 || side_value.size() > 0) && $realtime - last_word_time > STALL_LIMIT_NS) begin
        fail($sformatf("no outbound word for %0.0f us while %0d words are expected", STALL_LIMIT_NS / 1000.0, expect_value.size() + side_value.size()));
        last_word_time = $realtime;
      end
    end
  end

  // Watchdog
  initial begin
    watchdog_us = 6000.0;
    begin
      string setting;
      if ($value$plusargs("watchdog_us=%s", setting)) watchdog_us = setting.atoreal();
    end
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    $display("%0t: waiting for %0d expected words, %0d replies", $time, expect_value.size(), side_value.size());
    $display("BENCH FAIL");
    $finish;
  end

  // Test selection
  initial begin
    $timeformat(-9, 1, " ns", 0);
    errors = 0;
    core_cycle = 0;
    words_received = 0;
    last_word_time = 0.0;
    packets_received = 0;
    job_ends = 0;
    inbound_words = 0;
    inbound_position = 0;
    scan_idle_watch = 1'b0;
    quiet_window = 1'b0;
    unit_violations = 0;
    copy_windows = 0;
    copy_low_count = 0;
    echo_cycles_worst = 0;
    echo_cycles_jobs = 0;
    out_position = 0;
    out_length = 1;
    report_trigger_index = -1;
    report_triggered = 1'b0;
    demod_running = 1'b0;
    host_running = 1'b0;
    demod_stop = 1'b0;
    host_stop = 1'b0;
    sender_busy = 1'b0;
    clear_expectations();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    dmd_valid = 1'b0;
    dmd_data = '0;
    pkt_in_valid = 1'b0;
    pkt_in_last = 1'b0;
    pkt_in_data = '0;
    pkt_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "case";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    stall_enable = $test$plusargs("stall");
    $display("run %s, case %s, core_clk %0.2f ns, host_clk %0.2f ns", test_name, case_name, core_period, host_period);

    case (test_name)
      "case": run_cases();
      "workload": run_workload();
      "packets": begin
        run_packets();
        run_lost_reply();
      end
      "core_reset": run_core_reset();
      "host_reset": run_host_reset();
      "both_reset": run_both_reset();
      "reload": run_reload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
