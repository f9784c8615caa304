// Packet port edge testbench

module port_edge_tb;

  // Packet types
  localparam logic [7:0] TYPE_CONFIG = 8'h10;
  localparam logic [7:0] TYPE_TABLE = 8'h20;
  localparam logic [7:0] TYPE_START = 8'h30;
  localparam logic [7:0] TYPE_STATUS_REQUEST = 8'h40;
  localparam logic [7:0] TYPE_REPORT = 8'hE1;
  localparam logic [7:0] TYPE_JOB_END = 8'hE2;
  localparam logic [7:0] TYPE_STATUS = 8'hA5;

  // Status flags
  localparam int FLAG_BUSY = 0;
  localparam int FLAG_SNAPSHOT = 1;
  localparam int FLAG_TWIDDLE = 2;
  localparam int FLAG_KERNEL = 3;
  localparam int FLAG_WAITING = 4;
  localparam int FLAG_LOST = 5;

  localparam int ERROR_LIMIT = 20;

  // Subcarriers per symbol
  // Short symbols keep the wait for the copy short. Every symbol is whole,
  // so the snapshot is valid from the second first beat on.
  localparam int SYMBOL_LENGTH = 300;

  // Status requests of a burst, sent on back-to-back host_clk edges
  localparam int BURST_LENGTH = 4;

  // Jobs that measure the job-end timing before the sweeps
  localparam int CALIBRATION_JOBS = 4;

  // core_clk cycles after the fall of dmd_ready for a copy within which
  // the start waiting flag may still read either way, while the capture
  // pipeline empties
  localparam int COPY_SETTLE = 64;

  // Outbound silence that fails the run while a word is expected
  localparam realtime QUIET_LIMIT_NS = 400_000.0;
  localparam realtime RUN_LIMIT_NS = 40_000_000.0;

  // Host cycles for the port to open after a reset
  localparam int OPEN_LIMIT = 64;

  // Widest spread of replies around a job end that the statistics keep
  localparam int HIT_SPAN = 16;

  typedef struct {
    logic [31:0] data;
    bit          last;
    realtime     due;
  } send_entry_t;

  // One status request on its way, with the table and snapshot flags it
  // must read, or -1 where either value is allowed
  typedef struct {
    int      job_label;
    longint  take_edge;
    longint  request_edge;
    realtime accepted;
    int      tables;
    int      snapshot;
  } request_t;

  // One status reply, kept for the job-end statistics
  typedef struct {
    int     job;
    longint take_edge;
    bit     busy;
  } reply_note_t;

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

  // Run settings
  string   test_name;
  realtime core_period;
  realtime host_period;

  int errors;

  // Clock edges, numbered and timed
  longint  core_cycle;
  longint  host_cycle;
  realtime core_edge_time [8192];
  realtime host_edge_time [1024];
  realtime first_core_edge;

  // Demodulator
  bit      demod_on;
  int      beat_index;
  logic [31:0] beat_state;
  int      firsts_taken;
  realtime snapshot_time;
  bit      ready_sampled;

  // Copies, one per job, by the core_clk edges at which dmd_ready fell and rose
  longint  copy_edge [$];
  longint  copy_end_edge [$];

  // Inbound sender
  send_entry_t send_queue [$];
  send_entry_t offered;
  bit          offering;
  bit          in_boundary;
  logic [7:0]  in_type;
  logic [7:0]  in_select;
  int          in_position;
  longint      last_take_edge;
  bit          last_take_reply;
  int          withdrawn;
  int          taken_at_reset;
  bit          ready_at_fall;

  // Host-side view of the block
  int          starts_accepted;
  int          job_ends;
  bit [1:0]    tables_loaded;
  bit          tables_known;
  bit          lost_pending;
  request_t    outstanding [$];
  int          replies_received;
  int          replies_lost;
  int          open_cycles_most;

  // Outbound monitor
  realtime     last_free_edge;
  bit          last_free_idle;
  realtime     last_word_time;
  int          words_received;
  int          out_position;
  int          out_length;

  // Outbound back-pressure
  bit          out_ready_manual;
  bit          stall_mode;
  realtime     hold_from;
  realtime     hold_until;
  logic [15:0] stall_state;
  int          stall_left;
  bit          stall_low;

  // Job-end timing: core_clk cycles from the rise of dmd_ready after the
  // copy to the write of the job-end word, learned from the calibration jobs
  int          end_delay;
  bit          end_delay_known;
  int          delay_low;
  int          delay_high;
  longint      job_takes [$];
  longint      job_end_edge [int];
  int          end_predicted;
  int          end_matched;
  int          reply_predicted;
  int          reply_matched;

  // Sweep statistics
  int          sweep;
  reply_note_t reply_notes [$];
  int          hits [2][-HIT_SPAN:HIT_SPAN];
  int          hits_idle [2][-HIT_SPAN:HIT_SPAN];
  int          near_before [2];
  int          near_after [2];
  int          sweep_jobs [2];
  int          held_ends [2];
  int          held_cycles [2];
  bit          calibrating;

  // Clocks
  // Each rising edge is counted before it happens, so that every process
  // that wakes on the edge sees its number and time.
  task automatic run_clocks();
    core_clk = 1'b0;
    host_clk = 1'b0;
    core_cycle = 0;
    host_cycle = 0;
    fork
      forever begin
        #(core_period / 2.0);
        if (!core_clk) begin
          core_cycle++;
          core_edge_time[core_cycle % 8192] = $realtime;
          if (core_cycle == 1) first_core_edge = $realtime;
        end
        core_clk = ~core_clk;
      end
      begin
        // Offset host_clk from core_clk
        #3.3;
        forever begin
          #(host_period / 2.0);
          if (!host_clk) begin
            host_cycle++;
            host_edge_time[host_cycle % 1024] = $realtime;
          end
          host_clk = ~host_clk;
        end
      end
    join_none
  endtask

  // Failure reporting
  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic int error_total();
    return errors + port_violations + edge_checks_pkg::violations;
  endfunction

  task automatic finish_run();
    int total;
    total = error_total();
    if (total == 0) begin
      $display("%0t: run %s finished with no errors", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("%0t: run %s finished with %0d errors (%0d bench, %0d port, %0d edge)", $realtime,
               test_name, total, errors, port_violations, edge_checks_pkg::violations);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a while after the 20th error
  initial begin
    wait (errors + port_violations + edge_checks_pkg::violations >= ERROR_LIMIT);
    #(2_000.0);
    $display("%0t: stopping after %0d errors", $realtime, error_total());
    $display("BENCH FAIL");
    $finish;
  end

  // Watch for silence while a word is expected, and for a run that hangs
  initial begin
    last_word_time = 0.0;
    forever begin
      #(10_000.0);
      if ((outstanding.size() > 0 || starts_accepted > job_ends)
          && $realtime - last_word_time > QUIET_LIMIT_NS) begin
        fail($sformatf("watchdog: no outbound word for %0.0f us while %0d status replies and %0d job ends are expected",
                       QUIET_LIMIT_NS / 1000.0, outstanding.size(), starts_accepted - job_ends));
        finish_run();
      end
      if ($realtime > RUN_LIMIT_NS) begin
        fail($sformatf("watchdog: run still going after %0.0f us", RUN_LIMIT_NS / 1000.0));
        finish_run();
      end
    end
  end

  // Clock edge arithmetic
  function automatic realtime core_time(input longint edge_number);
    return core_edge_time[edge_number % 8192];
  endfunction

  // Number of the last core_clk edge at or before a time within the last 8192 edges
  function automatic longint core_edge_at(input realtime when);
    longint edge_number;
    edge_number = core_cycle;
    while (edge_number > 1 && core_time(edge_number) > when) edge_number--;
    return edge_number;
  endfunction

  // Time of the nth host_clk edge strictly after a time within the last 1024 edges
  function automatic realtime host_edge_after(input realtime when, input int nth);
    longint edge_number;
    edge_number = host_cycle;
    while (edge_number > 1 && host_edge_time[(edge_number - 1) % 1024] > when) edge_number--;
    return host_edge_time[edge_number % 1024] + (nth - 1) * host_period;
  endfunction

  function automatic realtime core_period_measured();
    if (core_cycle < 2) return core_period;
    return (core_time(core_cycle) - first_core_edge) / real'(core_cycle - 1);
  endfunction

  // Demodulator beats
  // A beat is offered at a core_clk edge and held until an edge at which
  // dmd_ready is high.
  function automatic logic [47:0] next_beat();
    logic [47:0] beat;
    beat_state = {beat_state[30:0], beat_state[31] ^ beat_state[21] ^ beat_state[1] ^ beat_state[0]};
    beat = {beat_index == 0, beat_state[7:4] == 4'h0, beat_state[30:24], beat_state[22:16], beat_state};
    beat_index = (beat_index + 1) % SYMBOL_LENGTH;
    return beat;
  endfunction

  always @(posedge core_clk) begin
    // Note beats taken and the fall of dmd_ready for a copy
    if (dmd_valid === 1'b1 && dmd_ready === 1'b1 && dmd_data[47]) begin
      firsts_taken++;
      if (firsts_taken == 2) snapshot_time = $realtime + 20 * core_period;
    end
    if (ready_sampled && dmd_ready === 1'b0 && copy_edge.size() < starts_accepted && core_rst_n === 1'b1) begin
      copy_edge.push_back(core_cycle - 1);
      $display("%0t: copy for job %0d began, dmd_ready fell at core_clk edge %0d", $realtime,
               copy_edge.size() - 1, core_cycle - 1);
    end
    if (!ready_sampled && dmd_ready === 1'b1 && copy_end_edge.size() < copy_edge.size()) begin
      copy_end_edge.push_back(core_cycle - 1);
    end
    ready_sampled = (dmd_ready === 1'b1);

    if (dmd_valid !== 1'b1 || dmd_ready === 1'b1) begin
      if (demod_on) begin
        dmd_valid <= 1'b1;
        dmd_data <= next_beat();
      end else begin
        dmd_valid <= 1'b0;
      end
    end
  end

  // Inbound words
  function automatic void send(input logic [31:0] data, input bit last, input realtime due);
    send_entry_t entry;
    entry.data = data;
    entry.last = last;
    entry.due = due;
    send_queue.push_back(entry);
  endfunction

  // Follow a word that moved on pkt_in, with the core_clk edge at which
  // the block takes it
  // The word crosses in two core_clk edges and is taken in the cycle after,
  // one word a cycle, and not while a reply waits in the reply slot, which
  // holds it for one cycle.
  function automatic void note_inbound(input send_entry_t entry);
    longint request_edge;
    longint take_edge;
    bit     reply;
    request_t request;

    request_edge = core_edge_at($realtime);
    take_edge = request_edge + 3;
    if (take_edge < last_take_edge + (last_take_reply ? 2 : 1)) begin
      take_edge = last_take_edge + (last_take_reply ? 2 : 1);
    end
    reply = 1'b0;

    if (in_boundary) begin
      in_type = entry.data[31:24];
      in_select = entry.data[23:16];
      in_position = 0;
      if (in_type == TYPE_STATUS_REQUEST && entry.last) begin
        reply = 1'b1;
        request.job_label = starts_accepted;
        request.take_edge = take_edge;
        request.request_edge = request_edge;
        request.accepted = $realtime;
        request.tables = tables_known ? int'(tables_loaded) : -1;
        request.snapshot = (firsts_taken == 0) ? 0 : ($realtime > snapshot_time && firsts_taken >= 2) ? 1 : -1;
        outstanding.push_back(request);
        job_takes.push_back(take_edge);
      end
      if (in_type == TYPE_START && entry.last) begin
        starts_accepted++;
        job_takes.delete();
      end
    end else begin
      in_position++;
      if (in_type == TYPE_TABLE && in_select < 2) begin
        if (in_position == 1) begin
          tables_loaded[in_select[0]] = 1'b0;
          tables_known = 1'b0;
        end
        if (in_position == 256 && entry.last) begin
          tables_loaded[in_select[0]] = 1'b1;
          tables_known = 1'b1;
        end
      end
    end
    in_boundary = entry.last;
    last_take_edge = take_edge;
    last_take_reply = reply;
  endfunction

  // Drive pkt_in and pkt_out_ready at each host_clk edge, and take outbound words
  always @(posedge host_clk) begin
    realtime now;
    now = $realtime;

    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
      take_word({pkt_out_last, pkt_out_data}, last_free_edge, last_free_idle);
    end
    if (pkt_out_valid === 1'b1 && pkt_out_ready !== 1'b1) held_cycles[sweep]++;
    if (pkt_out_valid !== 1'b1 || pkt_out_ready === 1'b1) begin
      last_free_edge = now;
      last_free_idle = (pkt_out_valid !== 1'b1);
    end

    if (host_rst_n !== 1'b1) begin
      // Take or withdraw the word on offer and forget the rest of the queue
      // A word on offer as host_rst_n falls, with pkt_in_ready high before
      // the fall, is written whole at the next edge; the rest of its packet
      // is dropped, and a cut load leaves its table's flag as it stands.
      if (offering && ready_at_fall) begin
        note_inbound(offered);
        taken_at_reset++;
      end else if (offering) begin
        withdrawn++;
      end
      offering = 1'b0;
      ready_at_fall = 1'b0;
      tables_known = 1'b1;
      send_queue.delete();
      in_boundary = 1'b1;
      last_take_edge = 0;
      last_take_reply = 1'b0;
      pkt_in_valid <= 1'b0;
      pkt_in_last <= 1'b0;
    end else begin
      if (offering && pkt_in_ready === 1'b1) begin
        note_inbound(offered);
        offering = 1'b0;
      end
      if (!offering) begin
        if (send_queue.size() > 0 && now + host_period >= send_queue[0].due - 0.001) begin
          offered = send_queue.pop_front();
          offering = 1'b1;
          pkt_in_valid <= 1'b1;
          pkt_in_data <= offered.data;
          pkt_in_last <= offered.last;
        end else begin
          pkt_in_valid <= 1'b0;
          pkt_in_last <= 1'b0;
        end
      end
    end

    pkt_out_ready <= next_out_ready(now);
  end

  // Back-pressure for the next cycle
  // In the stalled sweep pkt_out_ready follows random stretches, and is
  // held low over a window around the job end so that the replies and the
  // job-end word wait in the outbound FIFO.
  function automatic bit next_out_ready(input realtime now);
    if (!stall_mode) return out_ready_manual;
    if (stall_left == 0) begin
      stall_state = {stall_state[14:0], stall_state[15] ^ stall_state[13] ^ stall_state[12] ^ stall_state[10]};
      stall_low = ~stall_low;
      stall_left = stall_low ? 1 + int'(stall_state[4:0]) : 1 + int'(stall_state[9:6]);
    end
    stall_left--;
    if (now + host_period >= hold_from && now < hold_until) return 1'b0;
    return !stall_low;
  endfunction

  // Outbound words
  task automatic take_word(input logic [32:0] word, input realtime load_edge, input bit fresh);
    words_received++;
    last_word_time = $realtime;
    if ($isunknown(word)) begin
      fail($sformatf("outbound word with unknown bits: %h", word));
      return;
    end
    if (out_position == 0) out_length = (word[31:24] == TYPE_REPORT) ? 3 : 1;
    if (word[32] != (out_position == out_length - 1)) begin
      fail($sformatf("pkt_out_last wrong at word %0d of a %0d-word packet: %h", out_position, out_length, word[31:0]));
    end
    if (out_position == 0) begin
      case (word[31:24])
        TYPE_JOB_END: take_job_end(word[31:0], load_edge, fresh);
        TYPE_STATUS: take_status(word[31:0], load_edge, fresh);
        TYPE_REPORT: fail($sformatf("echo report %h, but THRESHOLD 0xFFFF_FFFF allows no echo", word[31:0]));
        default: fail($sformatf("unexpected outbound word %h", word[31:0]));
      endcase
    end
    out_position = word[32] ? 0 : out_position + 1;
  endtask

  function automatic void take_job_end(input logic [31:0] word, input realtime load_edge, input bit fresh);
    logic [31:0] expected;
    int job;
    if (starts_accepted <= job_ends) begin
      fail($sformatf("job-end word %h with no job running", word));
      return;
    end
    job = job_ends;
    expected = {TYPE_JOB_END, 8'(job), 8'd0, 7'd0, 1'b1};
    if (word !== expected) begin
      fail($sformatf("job-end word %h, expected %h (job %0d, no echo, reason 1)", word, expected, job));
    end
    if (copy_end_edge.size() <= job) begin
      fail($sformatf("job-end word of job %0d before its copy was seen", job));
    end else begin
      note_job_end_timing(job, load_edge, fresh);
    end
    job_ends++;
    $display("%0t: job %0d ended (%h)", $realtime, job, word);
  endfunction

  // Place the job-end write in core_clk cycles from the end of the copy
  // A word written at core_clk edge E reaches pkt_out_valid at the third
  // host_clk edge after E when the port and the FIFO were idle, so E lies
  // strictly between three and two host_clk cycles before that edge.
  function automatic void note_job_end_timing(input int job, input realtime load_edge, input bit fresh);
    longint low_edge;
    longint high_edge;
    longint end_edge;

    if (!end_delay_known) begin
      if (!fresh || !calibrating) return;
      low_edge = core_edge_at(load_edge - 3.0 * host_period) + 1;
      high_edge = core_edge_at(load_edge - 2.0 * host_period - 0.001);
      $display("%0t: job %0d wrote its job-end word %0d to %0d core_clk cycles after the copy ended", $realtime, job,
               low_edge - copy_end_edge[job], high_edge - copy_end_edge[job]);
      if (delay_high < 0) begin
        delay_low = int'(low_edge - copy_end_edge[job]);
        delay_high = int'(high_edge - copy_end_edge[job]);
      end else begin
        if (low_edge - copy_end_edge[job] > delay_low) delay_low = int'(low_edge - copy_end_edge[job]);
        if (high_edge - copy_end_edge[job] < delay_high) delay_high = int'(high_edge - copy_end_edge[job]);
      end
      return;
    end

    // A reply formed in the cycle before the job-end write goes first
    end_edge = copy_end_edge[job] + end_delay;
    for (int pass = 0; pass < 4; pass++) begin
      foreach (job_takes[index]) if (job_takes[index] == end_edge - 1) end_edge++;
    end

    // Compare with a job-end word that met an idle port, and keep to the
    // cycles that it allows
    if (fresh) begin
      low_edge = core_edge_at(load_edge - 3.0 * host_period) + 1;
      high_edge = core_edge_at(load_edge - 2.0 * host_period - 0.001);
      end_predicted++;
      if (end_edge >= low_edge && end_edge <= high_edge) begin
        end_matched++;
      end else begin
        $display("%0t: job %0d: job-end write at core_clk edge %0d to %0d, the model gave %0d", $realtime, job,
                 low_edge, high_edge, end_edge);
        end_edge = (end_edge < low_edge) ? low_edge : high_edge;
      end
    end
    job_end_edge[job] = end_edge;
    if (!fresh) held_ends[sweep]++;
  endfunction

  function automatic void take_status(input logic [31:0] word, input realtime load_edge, input bit fresh);
    request_t    request;
    logic [7:0]  flags;
    logic [7:0]  job;
    bit          running;
    int          label_job;
    reply_note_t note;
    string       where;
    realtime     predicted;

    if (outstanding.size() == 0) begin
      fail($sformatf("status reply %h with no status request outstanding", word));
      return;
    end
    request = outstanding.pop_front();
    replies_received++;
    flags = word[23:16];
    job = word[15:8];

    // The reply's place in the stream fixes its busy flag and job number
    running = (request.job_label > job_ends);
    where = running ? $sformatf("before the job-end word of job %0d", job_ends)
                    : $sformatf("after the job-end word of job %0d", job_ends - 1);
    if (job_ends == 0 && !running) where = "with no job started";
    if (flags[FLAG_BUSY] !== running || job !== 8'(job_ends)) begin
      fail($sformatf("status reply %h received %s reads busy %b and job %0d, expected busy %b and job %0d",
                     word, where, flags[FLAG_BUSY], job, running, job_ends % 256));
    end
    if (word[7:0] !== 8'h00 || flags[7:6] !== 2'b00) begin
      fail($sformatf("status reply %h has bits set that must be zero", word));
    end

    // Bit 5 reads 1 in the first reply after a host flush
    if (flags[FLAG_LOST] !== lost_pending) begin
      fail($sformatf("status reply %h reads bit 5 as %b, expected %b", word, flags[FLAG_LOST], lost_pending));
    end
    lost_pending = 1'b0;

    if (request.tables >= 0 && flags[FLAG_KERNEL:FLAG_TWIDDLE] !== 2'(request.tables)) begin
      fail($sformatf("status reply %h reads the table flags as %b, expected %b", word,
                     flags[FLAG_KERNEL:FLAG_TWIDDLE], 2'(request.tables)));
    end
    if (request.snapshot >= 0 && flags[FLAG_SNAPSHOT] !== request.snapshot[0]) begin
      fail($sformatf("status reply %h reads snapshot valid as %b, expected %b", word, flags[FLAG_SNAPSHOT],
                     request.snapshot[0]));
    end

    // The start waiting flag is set only from an accepted start until its copy
    label_job = request.job_label - 1;
    if (!running) begin
      if (flags[FLAG_WAITING] !== 1'b0) begin
        fail($sformatf("status reply %h received %s reads start waiting", word, where));
      end
    end else if (copy_edge.size() <= label_job) begin
      if (flags[FLAG_WAITING] !== 1'b1) begin
        fail($sformatf("status reply %h reads no start waiting before the copy of job %0d", word, label_job));
      end
    end else if (request.request_edge + 3 > copy_edge[label_job] + COPY_SETTLE) begin
      if (flags[FLAG_WAITING] !== 1'b0) begin
        fail($sformatf("status reply %h reads start waiting after the copy of job %0d", word, label_job));
      end
    end else if (request.take_edge + 4 < copy_edge[label_job]) begin
      if (flags[FLAG_WAITING] !== 1'b1) begin
        fail($sformatf("status reply %h reads no start waiting before the copy of job %0d", word, label_job));
      end
    end

    // Check the crossing model on replies that met an idle port
    if (fresh && outstanding.size() == 0 && $realtime - request.accepted < 2_000.0) begin
      reply_predicted++;
      predicted = host_edge_after(core_time(request.take_edge + 1), 3);
      if (predicted - load_edge < 0.01 && load_edge - predicted < 0.01) reply_matched++;
    end

    if (request.job_label > 0) begin
      note.job = request.job_label - 1;
      note.take_edge = request.take_edge;
      note.busy = flags[FLAG_BUSY];
      reply_notes.push_back(note);
    end
  endfunction

  // Status bit 5 is set by the flush that each host reset causes
  always @(negedge host_rst_n) begin
    lost_pending = 1'b1;
    out_position = 0;
    replies_lost += outstanding.size();
    outstanding.delete();
  end

  // Host-side helpers
  task automatic host_cycles(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  // Wait until every queued word has moved
  task automatic wait_sent();
    while (send_queue.size() > 0 || offering) @(posedge host_clk);
  endtask

  task automatic wait_replies(input string what);
    wait_sent();
    while (outstanding.size() > 0) @(posedge host_clk);
    $display("%0t: %s answered", $realtime, what);
  endtask

  task automatic status_request(input realtime due);
    send({TYPE_STATUS_REQUEST, 24'h0}, 1'b1, due);
  endtask

  task automatic read_status(input string what);
    status_request(0.0);
    wait_replies(what);
  endtask

  task automatic load_table(input int table_number);
    send({TYPE_TABLE, 8'(table_number), 16'h0}, 1'b0, 0.0);
    for (int index = 0; index < 256; index++) begin
      send({16'(index * 7 + 3 + table_number), 16'(index * 13 + 1)}, index == 255, 0.0);
    end
  endtask

  task automatic write_config(input logic [7:0] address, input logic [31:0] value);
    send({TYPE_CONFIG, address, 16'h0}, 1'b0, 0.0);
    send(value, 1'b1, 0.0);
  endtask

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
    if (count > open_cycles_most) open_cycles_most = count;
  endtask

  // Both resets low together, released together between edges
  task automatic power_up();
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
    #(101.7);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    wait_port_open("power-up");
    $display("%0t: packet port open after power-up", $realtime);
  endtask

  // Tables, threshold above every tap and a snapshot
  task automatic prepare_block();
    demod_on = 1'b1;
    read_status("status after power-up");
    $display("%0t: loading both tables, THRESHOLD 0xFFFF_FFFF", $realtime);
    load_table(0);
    load_table(1);
    write_config(8'h00, 32'hFFFF_FFFF);
    wait_sent();
    while (!(firsts_taken >= 2 && $realtime > snapshot_time)) @(posedge host_clk);
    read_status("status with tables and snapshot");
  endtask

  // Status sweep

  // Run one job with status requests placed around its end
  // offset places the first request against the modelled job end, kind is
  // 0 for calibration, 1 for one request and 2 for a burst.
  task automatic run_job(input int kind, input realtime offset);
    int      job;
    longint  end_edge;
    realtime end_time;
    realtime target;
    string   text;

    job = starts_accepted;
    send({TYPE_START, 24'h0}, 1'b1, 0.0);
    status_request(0.0);
    wait_sent();
    while (copy_end_edge.size() <= job) @(posedge core_clk);

    if (kind > 0) begin
      end_edge = copy_end_edge[job] + end_delay;
      end_time = core_time(copy_end_edge[job]) + end_delay * core_period_measured();

      // Aim the take of the first request at the job end. A take comes 2.5
      // core_clk cycles after its request moves, on average.
      target = end_time - 2.5 * core_period_measured() + offset;
      if (stall_mode) begin
        hold_from = end_time - 150.0;
        hold_until = end_time + 100.0 + 40.0 * (job % 8);
      end
      if (kind == 1) begin
        status_request(target);
      end else begin
        status_request(target);
        for (int index = 1; index < BURST_LENGTH; index++) status_request(0.0);
      end
    end

    while (job_ends <= job) @(posedge host_clk);
    wait_replies($sformatf("job %0d", job));
    read_status($sformatf("status after job %0d", job));

    if (kind > 0) begin
      sweep_jobs[sweep]++;
      text = "";
      foreach (reply_notes[index]) begin
        if (reply_notes[index].job == job && job_end_edge.exists(job)) begin
          int k;
          k = int'(reply_notes[index].take_edge - job_end_edge[job]);
          if (k >= -HIT_SPAN && k <= HIT_SPAN) begin
            hits[sweep][k]++;
            if (!reply_notes[index].busy) hits_idle[sweep][k]++;
            text = {text, $sformatf(" %0d%s", k, reply_notes[index].busy ? "b" : "i")};
          end
          if (k >= -3 && k <= -1) near_before[sweep]++;
          if (k >= 0 && k <= 2) near_after[sweep]++;
        end
      end
      $display("%0t: job %0d, %s at %0.1f ns: replies taken at core_clk cycles%s %s",
               $realtime, job, kind == 1 ? "request" : "burst", offset, text,
               "from the job-end write (b busy, i idle)");
    end
    reply_notes.delete();
  endtask

  task automatic run_sweep(input int which);
    sweep = which;
    stall_mode = (which == 1);
    hold_from = 0.0;
    hold_until = 0.0;
    $display("%0t: sweep %0d, pkt_out_ready %s", $realtime, which, which == 1 ? "stalled in stretches" : "high");
    for (int step = 0; step <= 28; step++) run_job(1, -70.0 + 5.0 * step);
    for (int step = 0; step <= 12; step++) run_job(2, -75.0 + 6.0 * step);
    stall_mode = 1'b0;
    host_cycles(4);

    $display("%0t: sweep %0d: replies by core_clk cycles from the job-end write (idle of them)", $realtime, which);
    for (int k = -HIT_SPAN; k <= HIT_SPAN; k++) begin
      if (hits[which][k] > 0) begin
        $display("  %3d: %0d (%0d)", k, hits[which][k], hits_idle[which][k]);
      end
    end
    $display("%0t: sweep %0d: %0d jobs, %0d replies taken 1 to 3 cycles before the job-end write, %0d %s",
             $realtime, which, sweep_jobs[which], near_before[which], near_after[which], "taken 0 to 2 cycles after it");
    $display("%0t: sweep %0d: %0d job-end words waited behind another word, %0d host_clk cycles %s",
             $realtime, which, held_ends[which], held_cycles[which], "with a word held on pkt_out");
    if (near_after[which] == 0 || near_before[which] == 0) begin
      fail($sformatf("sweep %0d never placed a reply next to the job end", which));
    end
  endtask

  task automatic run_status_sweep();
    power_up();
    prepare_block();

    // Measure the job end from the end of the copy
    $display("%0t: calibration jobs", $realtime);
    calibrating = 1'b1;
    for (int index = 0; index < CALIBRATION_JOBS; index++) run_job(0, 0.0);
    calibrating = 1'b0;
    if (delay_high < 0 || delay_low > delay_high) begin
      fail($sformatf("the job-end write has no fixed place after the copy (%0d to %0d cycles)", delay_low, delay_high));
      end_delay = delay_high;
    end else begin
      end_delay = delay_low;
    end
    end_delay_known = 1'b1;
    $display("%0t: the job-end word is written %0d core_clk cycles after dmd_ready rises after the copy (%0d to %0d)",
             $realtime, end_delay, delay_low, delay_high);

    run_sweep(0);
    run_sweep(1);

    $display("%0t: job-end timing model matched %0d of %0d job ends, crossing model %0d of %0d replies",
             $realtime, end_matched, end_predicted, reply_matched, reply_predicted);
    if (end_predicted == 0 || end_matched * 10 < end_predicted * 9) begin
      fail("the job-end timing model does not fit the job ends seen, so the sweep statistics are void");
    end
    $display("%0t: %0d jobs, %0d status replies", $realtime, job_ends, replies_received);
  endtask

  // Host reset edges

  // Drop host_rst_n between edges, hold it, release it between edges and
  // check that the port opens and answers
  task automatic host_reset(input realtime offset, input int hold, input realtime release_offset, input string what);
    ready_at_fall = (pkt_in_ready === 1'b1);
    host_rst_n = 1'b0;
    $display("%0t: host_rst_n fell %0.1f ns after a host_clk edge, %s", $realtime, offset, what);
    host_cycles(hold);
    #(release_offset);
    host_rst_n = 1'b1;
    out_ready_manual = 1'b1;
    wait_port_open("host reset");
    read_status("first status after the host reset");
    read_status("second status after the host reset");
  endtask

  // A configuration write whose value word is on offer when the reset falls
  // The word is written whole, so the write takes effect; it carries the
  // value that THRESHOLD already holds, and a job run later shows no echo.
  task automatic reset_with_word_in(input realtime offset, input int hold, input realtime release_offset);
    logic [31:0] header;
    header = {TYPE_CONFIG, 8'h00, 16'h0};
    write_config(8'h00, 32'hFFFF_FFFF);
    do @(posedge host_clk); while (!(pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1 && pkt_in_data === header));
    #(offset);
    if (!(pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1 && pkt_in_data === 32'hFFFF_FFFF && pkt_in_last === 1'b1)) begin
      fail("the value word of the configuration write is not on offer with pkt_in_ready high");
    end
    host_reset(offset, hold, release_offset, "value word of a configuration write on offer");
  endtask

  // A kernel table load whose first data word is on offer when the reset falls
  // That word is written whole, so the load reaches its first data word and
  // the kernel table reads not loaded after the reset.
  task automatic reset_with_table_word(input realtime offset, input int hold, input realtime release_offset);
    logic [31:0] header;
    header = {TYPE_TABLE, 8'd1, 16'h0};
    load_table(1);
    do @(posedge host_clk); while (!(pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1 && pkt_in_data === header));
    #(offset);
    if (!(pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1 && pkt_in_data === 32'h0004_0001)) begin
      fail("the first data word of the table load is not on offer with pkt_in_ready high");
    end
    host_reset(offset, hold, release_offset, "first data word of a kernel load on offer");
  endtask

  // Replies waiting in the outbound FIFO, one on offer
  // With flowing set, pkt_out_ready rises at the edge before the reset, so
  // the FIFO is read while the reset falls.
  task automatic reset_with_word_out(input realtime offset, input int hold, input realtime release_offset,
                                     input bit flowing, input int lead);
    @(posedge host_clk);
    #1;
    out_ready_manual = 1'b0;
    host_cycles(2);
    for (int index = 0; index < 4; index++) status_request(0.0);
    wait_sent();
    while (pkt_out_valid !== 1'b1) @(posedge host_clk);
    host_cycles(12);
    if (flowing) begin
      #1;
      out_ready_manual = 1'b1;
      host_cycles(1 + lead);
    end else begin
      host_cycles(1);
    end
    #(offset);
    if (pkt_out_valid !== 1'b1 || pkt_out_ready !== flowing) begin
      fail($sformatf("no reply on offer with pkt_out_ready %b when the reset falls", flowing));
    end
    host_reset(offset, hold, release_offset, flowing ? $sformatf("replies flowing out (%0d taken)", lead)
                                                     : "reply on offer with pkt_out_ready low");
  endtask

  task automatic run_host_reset_edge();
    realtime offsets [12];
    realtime releases [4];
    int      count;
    int      job;

    offsets = '{0.5, 1.0, 3.0, 5.0, 7.0, 9.0, 11.0, 13.0, 15.0, 17.0, 19.0, 19.5};
    releases = '{2.1, 7.7, 12.9, 17.3};
    power_up();
    prepare_block();

    count = 0;
    $display("%0t: host resets with a word on offer inbound", $realtime);
    foreach (offsets[index]) begin
      host_cycles(1 + index % 3);
      @(posedge host_clk);
      reset_with_word_in(offsets[index], 3 + count % 4, releases[count % 4]);
      count++;
    end
    $display("%0t: host resets with the first word of a table load on offer", $realtime);
    foreach (offsets[index]) begin
      host_cycles(1 + index % 3);
      @(posedge host_clk);
      reset_with_table_word(offsets[index], 3 + count % 4, releases[count % 4]);
      count++;
    end
    load_table(1);
    read_status("status after the kernel table was loaded again");

    $display("%0t: host resets with a reply on offer and pkt_out_ready low", $realtime);
    foreach (offsets[index]) begin
      reset_with_word_out(offsets[index], 3 + count % 4, releases[count % 4], 1'b0, 0);
      count++;
    end
    $display("%0t: host resets while replies flow out", $realtime);
    foreach (offsets[index]) begin
      reset_with_word_out(offsets[index], 3 + count % 4, releases[count % 4], 1'b1, index % 2);
      count++;
    end

    // Jobs run through host resets and after them
    job = starts_accepted;
    $display("%0t: job %0d started, host resets while it runs", $realtime, job);
    send({TYPE_START, 24'h0}, 1'b1, 0.0);
    status_request(0.0);
    wait_sent();
    while (copy_edge.size() <= job) @(posedge core_clk);
    for (int index = 0; index < 3; index++) begin
      host_cycles(50);
      if (index == 1) reset_with_word_out(offsets[index * 5], 4, releases[index], 1'b1, 1);
      else reset_with_word_in(offsets[index * 5], 4, releases[index]);
      count++;
    end
    while (job_ends <= job) @(posedge host_clk);
    wait_replies($sformatf("job %0d", job));

    job = starts_accepted;
    $display("%0t: job %0d started after the host resets", $realtime, job);
    send({TYPE_START, 24'h0}, 1'b1, 0.0);
    status_request(0.0);
    wait_sent();
    while (job_ends <= job) @(posedge host_clk);
    wait_replies($sformatf("job %0d", job));
    read_status($sformatf("status after job %0d", job));
    $display("%0t: %0d host resets, %0d replies lost with the flushes, %0d inbound words taken and %0d withdrawn at a reset",
             $realtime, count, replies_lost, taken_at_reset, withdrawn);
    $display("%0t: the port opened at most %0d host_clk cycles after host_rst_n rose", $realtime, open_cycles_most);
  endtask

  // Test selection
  initial begin
    string setting;
    $timeformat(-9, 1, " ns", 0);
    core_period = 11.111;
    host_period = 20.0;
    if ($value$plusargs("period_ns=%s", setting)) core_period = setting.atoreal();
    errors = 0;
    demod_on = 1'b0;
    beat_index = 0;
    beat_state = 32'h1D87_2B41;
    firsts_taken = 0;
    snapshot_time = 0.0;
    ready_sampled = 1'b0;
    offering = 1'b0;
    in_boundary = 1'b1;
    last_take_edge = 0;
    last_take_reply = 1'b0;
    withdrawn = 0;
    taken_at_reset = 0;
    ready_at_fall = 1'b0;
    starts_accepted = 0;
    job_ends = 0;
    tables_loaded = 2'b00;
    tables_known = 1'b1;
    lost_pending = 1'b1;
    replies_received = 0;
    replies_lost = 0;
    open_cycles_most = 0;
    last_free_edge = 0.0;
    last_free_idle = 1'b0;
    words_received = 0;
    out_position = 0;
    out_length = 1;
    out_ready_manual = 1'b1;
    stall_mode = 1'b0;
    stall_state = 16'hACE1;
    stall_left = 0;
    stall_low = 1'b0;
    hold_from = 0.0;
    hold_until = 0.0;
    end_delay = 0;
    end_delay_known = 1'b0;
    delay_low = 0;
    delay_high = -1;
    end_predicted = 0;
    end_matched = 0;
    reply_predicted = 0;
    reply_matched = 0;
    sweep = 0;
    foreach (hits[which, k]) begin
      hits[which][k] = 0;
      hits_idle[which][k] = 0;
    end
    near_before = '{0, 0};
    near_after = '{0, 0};
    sweep_jobs = '{0, 0};
    held_ends = '{0, 0};
    held_cycles = '{0, 0};
    calibrating = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    run_clocks();
    $display("run %s, core_clk %0.3f ns, host_clk %0.3f ns", test_name, core_period, host_period);
    case (test_name)
      "status_sweep": run_status_sweep();
      "host_reset_edge": run_host_reset_edge();
      default: fail($sformatf("unknown or missing +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
