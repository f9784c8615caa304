// Transform and working memory control

module fft_ctrl #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          root_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          job_start,
  output logic          copy_wait,
  output logic          copy_req,
  input  logic          copy_grant,
  output logic          copy_rd_en,
  output logic [8:0]    copy_rd_addr,
  input  logic [127:0]  copy_rd_data,
  output logic          copy_done,
  output logic          xform_done,
  output logic [4:0]    block_exp,
  input  logic          cmd_search,
  output logic          search_done,
  output logic [10:0]   peak_index,
  output logic [31:0]   peak_mag,
  input  logic          cmd_fetch,
  input  logic          fetch_coef,
  input  logic [10:0]   fetch_addr,
  output logic          fetch_done,
  output logic [31:0]   fetch_data,
  input  logic          cmd_sub,
  input  logic [10:0]   sub_centre,
  input  logic [2:0]    sub_phase,
  input  logic [31:0]   sub_scale,
  output logic          sub_done,
  input  logic          tbl_we,
  input  logic [8:0]    tbl_addr,
  input  logic [31:0]   tbl_wdata,
  output logic [3:0]    work_p0_en,
  output logic [3:0]    work_p0_we,
  output logic [35:0]   work_p0_addr,
  output logic [127:0]  work_p0_wdata,
  output logic [3:0]    work_p1_en,
  output logic [35:0]   work_p1_addr,
  input  logic [127:0]  work_p1_rdata,
  output logic          coef_p0_en,
  output logic          coef_p0_we,
  output logic [8:0]    coef_p0_addr,
  output logic [31:0]   coef_p0_wdata,
  input  logic [31:0]   coef_p0_rdata,
  output logic          coef_p1_en,
  output logic [8:0]    coef_p1_addr,
  input  logic [31:0]   coef_p1_rdata,
  output logic          active
);

  // Cycles after the last issue until the next step may issue or report.
  // A butterfly's write reaches the bank 10 cycles after its issue, and the
  // flags of its outputs are in one cycle later.
  localparam int DRAIN_COPY = 5;
  localparam int DRAIN_PASS = 10;
  localparam int DRAIN_BANK = 9;
  localparam int DRAIN_FETCH = 4;
  localparam int PASS_LAST = 1024 / LANES - 1;
  localparam int SUB_LAST = 32 / LANES - 1;

  typedef enum logic [1:0] {
    IDLE,
    COPY_WAIT,
    ISSUE,
    DRAIN
  } state_t;

  typedef enum logic [2:0] {
    OP_COPY,
    OP_PASS,
    OP_SEARCH,
    OP_FETCH,
    OP_SUB
  } op_t;

  state_t state;
  op_t op;
  logic [10:0] count;
  logic [3:0] drain_count;
  logic [3:0] drain_last;
  logic issue_last;
  logic [3:0] pass;
  logic [1:0] shift;
  logic [1:0] shift_next;
  logic flag_g1;
  logic flag_g2;
  logic [10:0] fixed_bits;
  logic [10:0] read_pos;
  logic [10:0] write_pos;
  logic [10:0] sub_start;
  logic [2:0] phase_q;
  logic [31:0] scale_q;
  logic fetch_coef_q;
  logic [10:0] fetch_addr_q;
  logic lane_run;
  logic search_run;
  logic search_start;
  logic search_clk;

  logic [3:0] rd_en;
  logic [43:0] rd_pos;
  logic [127:0] rd_data;
  logic [3:0] wr_en;
  logic [43:0] wr_pos;
  logic [127:0] wr_data;
  logic [3:0] wr_en_next;
  logic [43:0] wr_pos_next;
  logic wr_copy;
  logic wr_pass;
  logic wr_sub;
  logic [1:0] wr_zero;
  logic [3:0] slot_rd_en;
  logic [43:0] slot_rd_pos;

  logic [1:0][1:0] lane_octant;
  logic [1:0] lane_octant_start;
  logic [1:0][8:0] lane_coef_addr;
  logic lane_coef_read;
  logic [1:0][1:0] octant_d1;
  logic [1:0][1:0] octant_d2;
  logic [1:0][1:0] octant_d3;
  logic [1:0] octant_start_d1;
  logic [1:0] octant_start_d2;
  logic [1:0] octant_start_d3;
  logic [1:0][31:0] lane_u_out;
  logic [1:0][31:0] lane_v_out;
  logic [1:0] write_flags;
  logic [1:0][10:0] lane_read_pos;
  logic [1:0][10:0] lane_write_pos;
  logic [1:0][9:0] lane_twiddle;
  logic [1:0][4:0] lane_read_tap;
  logic [1:0][10:0] lane_write_tap;

  logic [7:0] read_valid;
  logic write_early;
  logic [8:0] copy_addr_d2;
  logic [8:0] copy_addr_d3;
  logic [1:0] copy_valid_d;
  logic [1:0] copy_last_d;
  logic [127:0] copy_q;

  function automatic logic [1:0] range_flags(input logic [2:0] top);
    range_flags[0] = top != 3'b000 && top != 3'b111;
    range_flags[1] = top[2] != top[1];
  endfunction

  function automatic logic [10:0] bitrev11(input logic [10:0] x);
    for (int k = 0; k < 11; k++) begin
      bitrev11[k] = x[10-k];
    end
  endfunction

  // find the last issue and drain cycles
  always_comb begin
    case (op)
      OP_COPY: issue_last = count == 11'd511;
      OP_PASS: issue_last = count == 11'(PASS_LAST);
      OP_SEARCH: issue_last = count == 11'd1023;
      OP_SUB: issue_last = count == 11'(SUB_LAST);
      default: issue_last = 1'b1;
    endcase
    case (op)
      OP_COPY: drain_last = 4'(DRAIN_COPY - 1);
      OP_PASS: drain_last = 4'(DRAIN_PASS - 1);
      OP_FETCH: drain_last = 4'(DRAIN_FETCH - 1);
      default: drain_last = 4'(DRAIN_BANK - 1);
    endcase
  end

  // pick the next pass's shift
  always_comb begin
    if (flag_g1) begin
      shift_next = 2'd2;
    end else if (flag_g2) begin
      shift_next = 2'd1;
    end else begin
      shift_next = 2'd0;
    end
  end

  // sequence the job and the commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      op <= OP_COPY;
      count <= '0;
      drain_count <= '0;
      pass <= '0;
      shift <= '0;
      block_exp <= '0;
      copy_wait <= 1'b0;
      copy_req <= 1'b0;
      xform_done <= 1'b0;
      search_done <= 1'b0;
      fetch_done <= 1'b0;
      sub_done <= 1'b0;
    end else begin
      xform_done <= 1'b0;
      search_done <= 1'b0;
      fetch_done <= 1'b0;
      sub_done <= 1'b0;
      if (copy_done) begin
        copy_req <= 1'b0;
      end
      case (state)
        IDLE: begin
          count <= '0;
          if (job_start) begin
            state <= COPY_WAIT;
            copy_wait <= 1'b1;
            copy_req <= 1'b1;
            block_exp <= '0;
          end else if (cmd_search) begin
            state <= ISSUE;
            op <= OP_SEARCH;
          end else if (cmd_fetch) begin
            state <= ISSUE;
            op <= OP_FETCH;
          end else if (cmd_sub) begin
            state <= ISSUE;
            op <= OP_SUB;
          end
        end
        COPY_WAIT: begin
          if (copy_grant) begin
            state <= ISSUE;
            op <= OP_COPY;
            copy_wait <= 1'b0;
          end
        end
        ISSUE: begin
          count <= count + 11'd1;
          if (issue_last) begin
            state <= DRAIN;
            drain_count <= '0;
          end
        end
        default: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == drain_last) begin
            count <= '0;
            case (op)
              OP_COPY: begin
                state <= ISSUE;
                op <= OP_PASS;
                pass <= '0;
                shift <= shift_next;
                block_exp <= block_exp + 5'(shift_next);
              end
              OP_PASS: begin
                if (pass == 4'd10) begin
                  state <= IDLE;
                  xform_done <= 1'b1;
                end else begin
                  state <= ISSUE;
                  pass <= pass + 4'd1;
                  shift <= shift_next;
                  block_exp <= block_exp + 5'(shift_next);
                end
              end
              OP_SEARCH: begin
                state <= IDLE;
                search_done <= 1'b1;
              end
              OP_FETCH: begin
                state <= IDLE;
                fetch_done <= 1'b1;
              end
              default: begin
                state <= IDLE;
                sub_done <= 1'b1;
              end
            endcase
          end
        end
      endcase
    end
  end

  // latch command arguments
  always_ff @(posedge clk) begin
    if (state == IDLE && cmd_fetch) begin
      fetch_coef_q <= fetch_coef;
      fetch_addr_q <= fetch_addr;
    end
    if (state == IDLE && cmd_sub) begin
      sub_start <= sub_centre - 11'd16;
      phase_q <= sub_phase;
      scale_q <= sub_scale;
    end
  end

  // walk the butterflies of a pass
  // Lane 1 takes the pair whose positions differ from lane 0's in bit q,
  // bit 0 in passes 1 and 10 and bit 1 in the others, so that the four
  // words of a cycle lie in four banks.
  always_comb begin
    fixed_bits = 11'd1 << pass;
    if (LANES == 2) begin
      if (pass == 4'd1 || pass == 4'd10) begin
        fixed_bits[0] = 1'b1;
      end else begin
        fixed_bits[1] = 1'b1;
      end
    end
  end

  // step the read and write positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pos <= '0;
      write_pos <= '0;
    end else begin
      if (state != ISSUE) begin
        read_pos <= '0;
      end else if (op == OP_PASS) begin
        read_pos <= ((read_pos | fixed_bits) + 11'd1) & ~fixed_bits;
      end
      if (state != ISSUE && state != DRAIN) begin
        write_pos <= '0;
      end else if (write_early && op == OP_PASS) begin
        write_pos <= ((write_pos | fixed_bits) + 11'd1) & ~fixed_bits;
      end else if (write_early && op == OP_SUB) begin
        write_pos <= write_pos + 11'(LANES);
      end
      if (state == DRAIN && drain_count == drain_last) begin
        write_pos <= '0;
      end
    end
  end

  // place the lanes' pairs and taps
  for (genvar l = 0; l < 2; l++) begin : g_place
    logic [10:0] low_bits;

    assign lane_read_pos[l] = l == 0 ? read_pos : read_pos | (fixed_bits & ~(11'd1 << pass));
    assign lane_write_pos[l] = l == 0 ? write_pos : write_pos | (fixed_bits & ~(11'd1 << pass));
    assign low_bits = lane_read_pos[l] & ((11'd1 << pass) - 11'd1);
    assign lane_twiddle[l] = 10'(low_bits << (4'd10 - pass));
    assign lane_read_tap[l] = 5'(count * LANES + l);
    assign lane_write_tap[l] = write_pos + 11'(l);
  end

  // form the read slots and the coefficient reads
  always_comb begin
    slot_rd_en = '0;
    slot_rd_pos = '0;
    lane_coef_read = 1'b0;
    for (int l = 0; l < 2; l++) begin
      lane_octant[l] = '0;
      lane_octant_start[l] = 1'b0;
      lane_coef_addr[l] = '0;
    end
    if (state == ISSUE) begin
      case (op)
        OP_PASS: begin
          for (int l = 0; l < LANES; l++) begin
            slot_rd_en[2*l] = 1'b1;
            slot_rd_en[2*l+1] = 1'b1;
            slot_rd_pos[22*l +: 11] = lane_read_pos[l];
            slot_rd_pos[22*l+11 +: 11] = lane_read_pos[l] | (11'd1 << pass);
            lane_octant[l] = lane_twiddle[l][9:8];
            lane_octant_start[l] = lane_twiddle[l][7:0] == 8'd0;
            lane_coef_addr[l] = lane_twiddle[l][8] ? {1'b0, 8'd0 - lane_twiddle[l][7:0]} : {1'b0, lane_twiddle[l][7:0]};
          end
          lane_coef_read = 1'b1;
        end
        OP_SUB: begin
          for (int l = 0; l < LANES; l++) begin
            slot_rd_en[2*l] = 1'b1;
            slot_rd_pos[22*l +: 11] = sub_start + 11'(lane_read_tap[l]);
            lane_coef_addr[l] = {1'b1, phase_q, lane_read_tap[l]};
          end
          lane_coef_read = 1'b1;
        end
        OP_SEARCH: begin
          slot_rd_en[1:0] = 2'b11;
          slot_rd_pos[21:0] = {count[9:0], 1'b1, count[9:0], 1'b0};
        end
        OP_FETCH: begin
          slot_rd_en[0] = !fetch_coef_q;
          slot_rd_pos[10:0] = fetch_addr_q;
        end
        default: begin
        end
      endcase
    end
  end

  // register the requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      read_valid <= '0;
      copy_rd_en <= 1'b0;
      coef_p0_en <= 1'b0;
      coef_p0_we <= 1'b0;
      coef_p1_en <= 1'b0;
    end else begin
      rd_en <= slot_rd_en;
      read_valid <= {read_valid[6:0], state == ISSUE && (op == OP_PASS || op == OP_SUB || op == OP_SEARCH)};
      copy_rd_en <= state == ISSUE && op == OP_COPY;
      coef_p0_en <= tbl_we || lane_coef_read || (state == ISSUE && op == OP_FETCH && fetch_coef_q);
      coef_p0_we <= tbl_we;
      coef_p1_en <= LANES == 2 && lane_coef_read;
    end
  end

  always_ff @(posedge clk) begin
    rd_pos <= slot_rd_pos;
    if (state == ISSUE && op == OP_COPY) begin
      copy_rd_addr <= count[8:0];
    end
    if (tbl_we) begin
      coef_p0_addr <= tbl_addr;
      coef_p0_wdata <= tbl_wdata;
    end else if (lane_coef_read) begin
      coef_p0_addr <= lane_coef_addr[0];
    end else if (state == ISSUE && op == OP_FETCH) begin
      coef_p0_addr <= fetch_addr_q[8:0];
    end
    if (lane_coef_read) begin
      coef_p1_addr <= lane_coef_addr[1];
    end
    for (int l = 0; l < 2; l++) begin
      octant_d1[l] <= lane_octant[l];
      octant_d2[l] <= octant_d1[l];
      octant_d3[l] <= octant_d2[l];
      octant_start_d1[l] <= lane_octant_start[l];
      octant_start_d2[l] <= octant_start_d1[l];
      octant_start_d3[l] <= octant_start_d2[l];
    end
  end

  // take the snapshot words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid_d <= '0;
      copy_last_d <= '0;
      copy_done <= 1'b0;
    end else begin
      copy_valid_d <= {copy_valid_d[0], copy_rd_en};
      copy_last_d <= {copy_last_d[0], copy_rd_en && copy_rd_addr == 9'd511};
      copy_done <= copy_last_d[1];
    end
  end

  always_ff @(posedge clk) begin
    copy_addr_d2 <= copy_rd_addr;
    copy_addr_d3 <= copy_addr_d2;
    if (copy_valid_d[1]) begin
      copy_q <= copy_rd_data;
    end
  end

  // gather block exponent flags

  always_comb begin
    write_flags = '0;
    for (int k = 0; k < 4; k++) begin
      if (wr_en[k] && (op == OP_COPY || op == OP_PASS)) begin
        write_flags = write_flags | range_flags(wr_data[32*k+13 +: 3]) | range_flags(wr_data[32*k+29 +: 3]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_g1 <= 1'b0;
      flag_g2 <= 1'b0;
    end else if ((state == DRAIN && drain_count == drain_last) || state == IDLE) begin
      flag_g1 <= 1'b0;
      flag_g2 <= 1'b0;
    end else begin
      flag_g2 <= flag_g2 | write_flags[0];
      flag_g1 <= flag_g1 | write_flags[1];
    end
  end

  // form the write slots a cycle ahead
  // Positions and enables are registered so that the bank decode in the
  // crossbar starts from registers, and only the data comes from the lanes.
  assign write_early = read_valid[7];

  always_comb begin
    wr_en_next = '0;
    wr_pos_next = '0;
    if (copy_valid_d[1]) begin
      wr_en_next = 4'b1111;
      for (int j = 0; j < 4; j++) begin
        wr_pos_next[11*j +: 11] = bitrev11({copy_addr_d3, 2'(j)});
      end
    end else if (write_early && op == OP_PASS) begin
      for (int l = 0; l < LANES; l++) begin
        wr_en_next[2*l] = 1'b1;
        wr_en_next[2*l+1] = 1'b1;
        wr_pos_next[22*l +: 11] = lane_write_pos[l];
        wr_pos_next[22*l+11 +: 11] = lane_write_pos[l] | (11'd1 << pass);
      end
    end else if (write_early && op == OP_SUB) begin
      for (int l = 0; l < LANES; l++) begin
        wr_en_next[2*l] = 1'b1;
        wr_pos_next[22*l +: 11] = sub_start + lane_write_tap[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
      wr_copy <= 1'b0;
      wr_pass <= 1'b0;
      wr_sub <= 1'b0;
    end else begin
      wr_en <= wr_en_next;
      wr_copy <= copy_valid_d[1];
      wr_pass <= write_early && op == OP_PASS;
      wr_sub <= write_early && op == OP_SUB;
    end
  end

  always_ff @(posedge clk) begin
    wr_pos <= wr_pos_next;
    wr_zero[0] <= lane_write_tap[0] == 11'd16;
    wr_zero[1] <= lane_write_tap[1] == 11'd16;
  end

  // route the words to the write slots
  always_comb begin
    wr_data = '0;
    if (wr_copy) begin
      wr_data = copy_q;
    end else if (wr_pass) begin
      for (int l = 0; l < LANES; l++) begin
        wr_data[64*l +: 32] = lane_u_out[l];
        wr_data[64*l+32 +: 32] = lane_v_out[l];
      end
    end else if (wr_sub) begin
      for (int l = 0; l < LANES; l++) begin
        wr_data[64*l +: 32] = wr_zero[l] ? 32'd0 : lane_v_out[l];
      end
    end
  end

  bank_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_en         (rd_en),
    .rd_pos        (rd_pos),
    .rd_data       (rd_data),
    .wr_en         (wr_en),
    .wr_pos        (wr_pos),
    .wr_data       (wr_data),
    .work_p0_en    (work_p0_en),
    .work_p0_we    (work_p0_we),
    .work_p0_addr  (work_p0_addr),
    .work_p0_wdata (work_p0_wdata),
    .work_p1_en    (work_p1_en),
    .work_p1_addr  (work_p1_addr),
    .work_p1_rdata (work_p1_rdata)
  );

  // run the lanes
  assign lane_run = (state == ISSUE || state == DRAIN) && (op == OP_PASS || op == OP_SUB);

  for (genvar l = 0; l < 2; l++) begin : g_lane
    if (l < LANES) begin : g_on
      logic lane_clk;

      // Gate from the root clock: lane_run implies active
      clock_gate u_cg (
        .clk     (root_clk),
        .en      (lane_run),
        .test_en (scan_en),
        .gclk    (lane_clk)
      );

      bfly_lane u_lane (
        .clk          (lane_clk),
        .sub_mode     (op == OP_SUB),
        .shift        (shift),
        .coef_word    (l == 0 ? coef_p0_rdata : coef_p1_rdata),
        .octant       (octant_d3[l]),
        .octant_start (octant_start_d3[l]),
        .u_in         (rd_data[64*l +: 32]),
        .v_in         (rd_data[64*l+32 +: 32]),
        .scale        (scale_q),
        .u_out        (lane_u_out[l]),
        .v_out        (lane_v_out[l])
      );
    end else begin : g_off
      assign lane_u_out[l] = '0;
      assign lane_v_out[l] = '0;
    end
  end

  // search for the peak
  assign search_run = (state == ISSUE || state == DRAIN) && op == OP_SEARCH;
  assign search_start = state == ISSUE && op == OP_SEARCH && count == 11'd0;

  // Gate from the root clock: search_run implies active
  clock_gate u_cg_search (
    .clk     (root_clk),
    .en      (search_run),
    .test_en (scan_en),
    .gclk    (search_clk)
  );

  peak_search u_search (
    .clk        (search_clk),
    .start      (search_start),
    .pair_valid (read_valid[3] && op == OP_SEARCH),
    .pair_taps  (rd_data[63:0]),
    .peak_index (peak_index),
    .peak_mag   (peak_mag)
  );

  // return a fetched word
  always_ff @(posedge clk) begin
    if (op == OP_FETCH && state == DRAIN && drain_count == 4'(DRAIN_FETCH - 1)) begin
      fetch_data <= fetch_coef_q ? coef_p0_rdata : rd_data[31:0];
    end
  end

  // ask for the clock while a step runs, a pulse is out or a request comes in
  // A job waiting for its copy needs the clock only when the grant arrives.
  assign active = state == ISSUE || state == DRAIN || (state == COPY_WAIT && copy_grant)
                  || job_start || cmd_search || cmd_fetch || cmd_sub || tbl_we || coef_p0_en
                  || copy_done || xform_done || search_done || fetch_done || sub_done;

  // check that table writes never meet the transform or a command
  no_table_write_in_step: assert property (@(posedge clk) disable iff (!rst_n) !(tbl_we && state != IDLE));

endmodule
