// Packet parser, registers and report packer

module host_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_flush,
  input  logic        in_empty,
  input  logic [32:0] in_word,
  output logic        in_pop,
  input  logic        out_full,
  output logic        out_push,
  output logic [32:0] out_word,
  output logic [31:0] job_threshold,
  output logic [2:0]  leak,
  output logic        leak_write,
  output logic        job_start,
  input  logic        job_done,
  input  logic        snapshot_valid,
  input  logic        copy_wait,
  input  logic [4:0]  block_exp,
  output logic        tbl_we,
  output logic [8:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_end,
  input  logic [3:0]  rec_index,
  input  logic [13:0] rec_delay,
  input  logic [15:0] rec_amp,
  input  logic [15:0] rec_phase,
  input  logic [4:0]  rec_count,
  input  logic        rec_reason,
  output logic        active
);

  localparam logic [7:0] TYPE_WRITE  = 8'h10;
  localparam logic [7:0] TYPE_LOAD   = 8'h20;
  localparam logic [7:0] TYPE_START  = 8'h30;
  localparam logic [7:0] TYPE_STATUS = 8'h40;
  localparam logic [7:0] TYPE_REPORT = 8'hE1;
  localparam logic [7:0] TYPE_END    = 8'hE2;
  localparam logic [7:0] TYPE_REPLY  = 8'hA5;
  localparam logic [7:0] TYPE_ERROR  = 8'hEE;

  localparam logic [7:0] ERROR_NOT_LOADED = 8'h01;
  localparam logic [7:0] ERROR_TYPE       = 8'h02;
  localparam logic [7:0] ERROR_LENGTH     = 8'h03;
  localparam logic [7:0] ERROR_ADDRESS    = 8'h04;

  localparam logic [31:0] THRESHOLD_RESET = 32'h0001_0000;
  localparam logic [2:0]  LEAK_RESET      = 3'd3;

  typedef enum logic [1:0] {
    PARSE_HEADER = 2'd0,
    PARSE_WRITE  = 2'd1,
    PARSE_LOAD   = 2'd2,
    PARSE_DROP   = 2'd3
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;
  logic         select;
  logic [7:0]   load_count;
  logic [31:0]  threshold;
  logic [1:0]   loaded;
  logic         busy;
  logic         start_waiting;
  logic [7:0]   job_number;
  logic         reply_lost;
  logic         status_written;
  logic         end_push;
  logic         busy_now;
  logic [7:0]   job_number_now;

  logic         reply_valid;
  logic [31:0]  reply_word;
  logic         reply_set;
  logic [7:0]   reply_code;
  logic         reply_status;

  logic [31:0]  word;
  logic         word_last;
  logic [7:0]   word_type;
  logic [7:0]   word_select;
  logic         held;
  logic         take;
  logic         accept_start;
  logic         write_value;
  logic         load_word;
  logic [7:0]   status_flags;
  logic [7:0]   refused_type;

  logic [1:0]   report_step;
  logic         rec_take;
  logic         rec_drop;

  // Inbound word fields
  assign word        = in_word[31:0];
  assign word_last   = in_word[32];
  assign word_type   = word[31:24];
  assign word_select = word[23:16];

  // Hold a start or a load at its header while a job runs
  assign held = (state == PARSE_HEADER) & busy
                & ((word_type == TYPE_LOAD) | (word_type == TYPE_START));

  // Take a word only when the reply slot is free, so no reply is lost
  assign take   = ~in_empty & ~held & ~reply_valid & ~link_flush;
  assign in_pop = take;

  // Decode the word
  always_comb begin
    state_next   = state;
    reply_set    = 1'b0;
    reply_code   = 8'h00;
    reply_status = 1'b0;
    accept_start = 1'b0;
    write_value  = 1'b0;
    load_word    = 1'b0;
    if (take) begin
      case (state)
        PARSE_HEADER: begin
          if (!word_last) begin
            state_next = PARSE_DROP;
          end
          case (word_type)
            TYPE_WRITE, TYPE_LOAD: begin
              if (word_select > 8'd1) begin
                reply_set  = 1'b1;
                reply_code = ERROR_ADDRESS;
              end else if (word_last) begin
                reply_set  = 1'b1;
                reply_code = ERROR_LENGTH;
              end else if (word_type == TYPE_WRITE) begin
                state_next = PARSE_WRITE;
              end else begin
                state_next = PARSE_LOAD;
              end
            end
            TYPE_START: begin
              reply_set = 1'b1;
              if (!word_last) begin
                reply_code = ERROR_LENGTH;
              end else if (loaded != 2'b11) begin
                reply_code = ERROR_NOT_LOADED;
              end else begin
                reply_set    = 1'b0;
                accept_start = 1'b1;
              end
            end
            TYPE_STATUS: begin
              reply_set = 1'b1;
              if (!word_last) begin
                reply_code = ERROR_LENGTH;
              end else begin
                reply_status = 1'b1;
              end
            end
            default: begin
              reply_set  = 1'b1;
              reply_code = ERROR_TYPE;
            end
          endcase
        end
        PARSE_WRITE: begin
          if (word_last) begin
            write_value = 1'b1;
            state_next  = PARSE_HEADER;
          end else begin
            reply_set  = 1'b1;
            reply_code = ERROR_LENGTH;
            state_next = PARSE_DROP;
          end
        end
        PARSE_LOAD: begin
          load_word = 1'b1;
          if (load_count == 8'd255) begin
            state_next = PARSE_HEADER;
            if (!word_last) begin
              state_next = PARSE_DROP;
              reply_set  = 1'b1;
              reply_code = ERROR_LENGTH;
            end
          end else if (word_last) begin
            state_next = PARSE_HEADER;
            reply_set  = 1'b1;
            reply_code = ERROR_LENGTH;
          end
        end
        default: begin
          if (word_last) begin
            state_next = PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // Packet state
  // A host reset drops the packet under way; its words are flushed with the FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= PARSE_HEADER;
      select     <= 1'b0;
      load_count <= '0;
    end else if (link_flush) begin
      state      <= PARSE_HEADER;
    end else begin
      state <= state_next;
      if (take & (state == PARSE_HEADER)) begin
        select     <= word_select[0];
        load_count <= '0;
      end else if (load_word) begin
        load_count <= load_count + 8'd1;
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold  <= THRESHOLD_RESET;
      leak       <= LEAK_RESET;
      leak_write <= 1'b0;
    end else begin
      leak_write <= write_value & select;
      if (write_value & ~select) begin
        threshold <= word;
      end
      if (write_value & select) begin
        leak <= word[2:0];
      end
    end
  end

  // Table writes and loaded flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 2'b00;
      tbl_we <= 1'b0;
    end else begin
      tbl_we <= load_word;
      if (load_word & (load_count == 8'd0)) begin
        loaded[select] <= 1'b0;
      end
      if (load_word & (load_count == 8'd255) & word_last) begin
        loaded[select] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      tbl_addr  <= {select, load_count};
      tbl_wdata <= word;
    end
  end

  // End the job with its job-end word
  // The job is idle and its number steps in the cycle that writes the
  // job-end word, and a reply formed in that cycle reads the new values,
  // so a reply that follows the job-end word never reads the old job.
  assign end_push       = out_push & (report_step == 2'd0) & ~reply_valid & rec_valid & rec_end;
  assign busy_now       = busy & ~end_push;
  assign job_number_now = job_number + {7'd0, end_push};

  // Job start, busy and job number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start     <= 1'b0;
      job_threshold <= '0;
      busy          <= 1'b0;
      start_waiting <= 1'b0;
      job_number    <= '0;
    end else begin
      job_start <= accept_start;
      if (accept_start) begin
        job_threshold <= threshold;
      end
      busy          <= accept_start | busy_now;
      job_number    <= job_number_now;
      if (accept_start) begin
        start_waiting <= 1'b1;
      end else if (copy_wait | job_done) begin
        start_waiting <= 1'b0;
      end
    end
  end

  // Name the packet that an error answers
  always_comb begin
    case (state)
      PARSE_WRITE: refused_type = TYPE_WRITE;
      PARSE_LOAD:  refused_type = TYPE_LOAD;
      default:     refused_type = word_type;
    endcase
  end

  // Reply slot for status and error words
  // The wait flag covers the cycles before the transform control raises its
  // own copy_wait after a start.
  assign status_flags = {2'b00, reply_lost, copy_wait | start_waiting, loaded[1], loaded[0],
                         snapshot_valid, busy_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_word  <= '0;
    end else if (link_flush) begin
      reply_valid <= 1'b0;
    end else if (reply_set) begin
      reply_valid <= 1'b1;
      reply_word  <= reply_status ? {TYPE_REPLY, status_flags, job_number_now, 8'h00}
                                  : {TYPE_ERROR, reply_code, 8'h00, refused_type};
    end else if (out_push & (report_step == 2'd0) & reply_valid) begin
      reply_valid <= 1'b0;
    end
  end

  // Error or lost reply since the last status (status bit 5)
  // Set when an error reply enters the reply slot and by the link flush
  // that a host reset causes, which may drop a reply; cleared when a status
  // reply is written to the outbound FIFO; cleared by the core reset. No
  // word is taken while the slot is full, so the flag cannot be set between
  // the forming of a status reply and its write. Each of these events holds
  // the clock gate's enable on (reply_set needs a waiting word and a free
  // slot, the write is a push, and the flush is itself in the enable), so
  // the flag stays on the gated clock.
  assign status_written = out_push & (report_step == 2'd0) & reply_valid & (reply_word[31:24] == TYPE_REPLY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_lost <= 1'b0;
    end else if (link_flush | (reply_set & ~reply_status)) begin
      reply_lost <= 1'b1;
    end else if (status_written) begin
      reply_lost <= 1'b0;
    end
  end

  // Outbound packets
  // Replies go first between packets; a report is written word by word and
  // the record is released with its last word.
  always_comb begin
    out_push = 1'b0;
    out_word = '0;
    rec_take = 1'b0;
    if (!out_full & !link_flush) begin
      if (report_step != 2'd0) begin
        out_push = 1'b1;
        if (report_step == 2'd1) begin
          out_word = {1'b0, rec_amp, 2'b00, rec_delay};
        end else begin
          out_word = {1'b1, rec_phase, 16'h0000};
          rec_take = 1'b1;
        end
      end else if (reply_valid) begin
        out_push = 1'b1;
        out_word = {1'b1, reply_word};
      end else if (rec_valid) begin
        out_push = 1'b1;
        if (rec_end) begin
          out_word = {1'b1, TYPE_END, job_number, 3'b000, rec_count, 7'b0000000, rec_reason};
          rec_take = 1'b1;
        end else begin
          out_word = {1'b0, TYPE_REPORT, job_number, 3'b000, block_exp, 4'h0, rec_index};
        end
      end
    end
  end

  // A host reset ends a report that has begun, so the rest of it is not sent
  assign rec_drop  = link_flush & (report_step != 2'd0);
  assign rec_ready = rec_take | rec_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_step <= 2'd0;
    end else if (rec_drop | rec_take) begin
      report_step <= 2'd0;
    end else if (out_push & (report_step != 2'd0)) begin
      report_step <= report_step + 2'd1;
    end else if (out_push & ~reply_valid & rec_valid & ~rec_end) begin
      report_step <= 2'd1;
    end
  end

  // Ask for the clock when a word waits, a pulse is out or the link flushes
  // Every register here changes only on a pop, a push, a flush, a job end or
  // the clearing of a pulse, and in_pop and out_push stay low without it. A
  // waiting word counts even when held, because the held test reads the FIFO
  // word written on host_clk, which must not reach a clock gate.
  assign active = (~in_empty & ~reply_valid) | out_push | link_flush | leak_write | tbl_we
                  | job_start | start_waiting | job_done;

endmodule
