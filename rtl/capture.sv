// Snapshot capture

module capture (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dmd_valid,
  output logic         dmd_ready,
  input  logic [47:0]  dmd_data,
  input  logic [2:0]   leak,
  input  logic         leak_write,
  output logic         snapshot_valid,
  input  logic         copy_req,
  output logic         copy_grant,
  input  logic         copy_rd_en,
  input  logic [8:0]   copy_rd_addr,
  output logic [127:0] copy_rd_data,
  input  logic         copy_done,
  output logic [3:0]   snap_en,
  output logic [3:0]   snap_we,
  output logic [35:0]  snap_addr,
  output logic [127:0] snap_wdata,
  input  logic [127:0] snap_rdata,
  output logic         active
);

  localparam int LAST = 14;

  typedef struct packed {
    logic        first_symbol;
    logic        zero;
    logic [2:0]  leak;
    logic [10:0] bin;
  } beat_t;

  // Input stage
  logic        dmd_ready_q;
  logic        accept;
  logic        in_clk;
  logic [47:0] in_data;
  logic        in_full;
  logic [12:0] index;
  logic        started;
  logic        boundary;
  logic        short_symbol;
  logic        hold_start;
  logic        advance;

  // Symbol state
  logic        pending_first;
  logic        symbol_first;
  logic [2:0]  symbol_leak;
  logic        snapshot_valid_q;

  // Clear, hold and copy
  logic        clearing;
  logic [8:0]  clear_addr;
  logic        hold;
  logic        copy_grant_q;
  logic        drained;
  logic        copy_ready;
  logic        release_hold;

  // Beat pipeline
  logic [LAST:1] stage_valid;
  beat_t         stage [1:LAST];
  beat_t         entry;
  beat_t         powered;

  // Products and power
  logic signed [22:0] prod_xi_ri;
  logic signed [22:0] prod_xq_rq;
  logic signed [22:0] prod_xq_ri;
  logic signed [22:0] prod_xi_rq;
  logic [13:0]        square_ri;
  logic [13:0]        square_rq;
  logic signed [22:0] prod_xi_ri_q;
  logic signed [22:0] prod_xq_rq_q;
  logic signed [22:0] prod_xq_ri_q;
  logic signed [22:0] prod_xi_rq_q;
  logic [13:0]        energy_q;
  logic signed [23:0] corr_i [3:8];
  logic signed [23:0] corr_q [3:8];

  // Reciprocal and scaling
  logic [15:0]        inverse;
  logic [3:0]         shift;
  logic [3:0]         drop_d9;
  logic [3:0]         drop_d10;
  logic [3:0]         drop_d11;
  logic [27:0]        part_hi_i;
  logic [27:0]        part_lo_i;
  logic [27:0]        part_hi_q;
  logic [27:0]        part_lo_q;
  logic signed [27:0] part_hi_i_q;
  logic [18:0]        part_lo_i_q;
  logic signed [27:0] part_hi_q_q;
  logic [18:0]        part_lo_q_q;
  logic signed [30:0] scaled_i_q;
  logic signed [30:0] scaled_q_q;
  logic signed [30:0] shifted_i_q;
  logic signed [30:0] shifted_q_q;
  logic signed [15:0] resp_i;
  logic signed [15:0] resp_q;
  logic [31:0]        resp_q13;
  logic [31:0]        resp_q14;

  // Average
  logic [31:0]        old_q13;
  logic [31:0]        old_q14;
  logic signed [16:0] step_i;
  logic signed [16:0] step_q;
  logic [15:0]        step_i_q;
  logic [15:0]        step_q_q;
  logic [15:0]        avg_i;
  logic [15:0]        avg_q;

  // Snapshot port
  logic [3:0]   read_bank;
  logic         write_valid;
  logic [31:0]  write_word;
  logic [3:0]   write_bank;
  logic [35:0]  write_addr;
  logic [127:0] write_data;
  logic         lookup_hit;
  logic [31:0]  lookup_data;
  logic         buffer_empty;
  logic         forward_hit_d11;
  logic [31:0]  forward_data_d11;
  logic         forward_hit_d12;
  logic [31:0]  forward_data_d12;
  logic [31:0]  read_word;
  logic [3:0]   port_en_q;
  logic [3:0]   port_we_q;
  logic [35:0]  port_addr_q;
  logic [127:0] port_wdata_q;

  function automatic logic needs_read(input logic valid, input beat_t beat);
    return valid & ~beat.first_symbol & ~beat.zero;
  endfunction

  function automatic logic [15:0] round_sat(input logic signed [30:0] value);
    logic signed [31:0] rounded;
    rounded = (32'(value) + 32'sd1) >>> 1;
    if (rounded > 32'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -32'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Accept a beat and count subcarriers from first
  assign accept       = dmd_valid & dmd_ready_q;
  assign boundary     = accept & dmd_data[47] & started;
  assign short_symbol = ~index[12] & (index[11:0] < 12'd4);
  assign hold_start   = boundary & (copy_req | short_symbol);
  assign advance      = in_full & ~hold;

  // Gate from the root clock: accept implies active
  clock_gate u_in_gate (
    .clk     (root_clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= dmd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_full          <= 1'b0;
      index            <= 13'd0;
      started          <= 1'b0;
      snapshot_valid_q <= 1'b0;
    end else begin
      in_full <= accept | (in_full & ~advance);
      if (accept) begin
        if (dmd_data[47]) begin
          index   <= 13'd0;
          started <= 1'b1;
        end else if (!index[12]) begin
          index <= index + 13'd1;
        end
      end
      if (boundary) begin
        snapshot_valid_q <= 1'b1;
      end
    end
  end

  // Start a symbol and take its leak when its first beat enters the pipeline
  // A LEAK write seen up to that cycle makes the symbol a first symbol, so a
  // write during a copy applies to the symbol held at the boundary.
  always_comb begin
    entry.bin  = index[11:1];
    entry.zero = in_data[46];
    if (in_data[47]) begin
      entry.first_symbol = pending_first | leak_write;
      entry.leak         = leak;
    end else begin
      entry.first_symbol = symbol_first;
      entry.leak         = symbol_leak;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_first <= 1'b1;
      symbol_first  <= 1'b1;
      symbol_leak   <= 3'd2;
    end else if (advance && in_data[47]) begin
      pending_first <= 1'b0;
      symbol_first  <= entry.first_symbol;
      symbol_leak   <= entry.leak;
    end else if (leak_write) begin
      pending_first <= 1'b1;
    end
  end

  // Clear the snapshot, then run
  // A boundary beat is held in the input stage while the pipeline and the
  // write buffer drain, for a copy and also after a symbol shorter than five
  // beats. A bin of such a symbol can come back before its write has left
  // the pipeline, where the buffer lookup cannot see it.
  assign drained      = ~|stage_valid & buffer_empty & ~|port_en_q;
  assign copy_ready   = copy_req & snapshot_valid_q;
  assign release_hold = hold & drained & ~copy_grant_q & ~copy_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing     <= 1'b1;
      clear_addr   <= 9'd0;
      dmd_ready_q  <= 1'b0;
      hold         <= 1'b0;
      copy_grant_q <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      if (&clear_addr) begin
        clearing    <= 1'b0;
        dmd_ready_q <= 1'b1;
      end
    end else if (hold_start) begin
      hold        <= 1'b1;
      dmd_ready_q <= 1'b0;
    end else if (copy_grant_q) begin
      if (copy_done) begin
        copy_grant_q <= 1'b0;
        hold         <= 1'b0;
        dmd_ready_q  <= 1'b1;
      end
    end else if (hold && drained && copy_ready) begin
      copy_grant_q <= 1'b1;
    end else if (release_hold) begin
      hold        <= 1'b0;
      dmd_ready_q <= 1'b1;
    end
  end

  // Keep even subcarriers below 4096
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= advance & started & ~index[12] & ~index[0];
      for (int k = 2; k <= LAST; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  // Move the beat flags along, adding E = 0 to the zero flag
  always_comb begin
    powered      = stage[2];
    powered.zero = stage[2].zero | ~|energy_q;
  end

  always_ff @(posedge clk) begin
    stage[1] <= entry;
    stage[2] <= stage[1];
    stage[3] <= powered;
    for (int k = 4; k <= LAST; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  // Multiply by the reference conjugate and square the reference
  booth_mul #(.AW(16), .BW(7)) u_mul_xi_ri (
    .clk (clk),
    .en  (1'b1),
    .a   (in_data[15:0]),
    .b   (in_data[38:32]),
    .p   (prod_xi_ri)
  );

  booth_mul #(.AW(16), .BW(7)) u_mul_xq_rq (
    .clk (clk),
    .en  (1'b1),
    .a   (in_data[31:16]),
    .b   (in_data[45:39]),
    .p   (prod_xq_rq)
  );

  booth_mul #(.AW(16), .BW(7)) u_mul_xq_ri (
    .clk (clk),
    .en  (1'b1),
    .a   (in_data[31:16]),
    .b   (in_data[38:32]),
    .p   (prod_xq_ri)
  );

  booth_mul #(.AW(16), .BW(7)) u_mul_xi_rq (
    .clk (clk),
    .en  (1'b1),
    .a   (in_data[15:0]),
    .b   (in_data[45:39]),
    .p   (prod_xi_rq)
  );

  booth_mul #(.AW(7), .BW(7)) u_sq_ri (
    .clk (clk),
    .en  (1'b1),
    .a   (in_data[38:32]),
    .b   (in_data[38:32]),
    .p   (square_ri)
  );

  booth_mul #(.AW(7), .BW(7)) u_sq_rq (
    .clk (clk),
    .en  (1'b1),
    .a   (in_data[45:39]),
    .b   (in_data[45:39]),
    .p   (square_rq)
  );

  // Register the products and sum the reference power
  always_ff @(posedge clk) begin
    prod_xi_ri_q <= prod_xi_ri;
    prod_xq_rq_q <= prod_xq_rq;
    prod_xq_ri_q <= prod_xq_ri;
    prod_xi_rq_q <= prod_xi_rq;
    energy_q     <= square_ri + square_rq;
  end

  // Sum the products
  always_ff @(posedge clk) begin
    corr_i[3] <= 24'(prod_xi_ri_q) + 24'(prod_xq_rq_q);
    corr_q[3] <= 24'(prod_xq_ri_q) - 24'(prod_xi_rq_q);
  end

  // Delay the products to meet the reciprocal
  always_ff @(posedge clk) begin
    for (int k = 4; k <= 8; k++) begin
      corr_i[k] <= corr_i[k-1];
      corr_q[k] <= corr_q[k-1];
    end
  end

  recip u_recip (
    .clk     (clk),
    .energy  (energy_q),
    .inverse (inverse),
    .shift   (shift)
  );

  // Scale the products by the reciprocal, in 12-bit halves of P
  // A single 24x16 product puts a 40-bit carry chain in one stage, so the
  // halves are multiplied apart and added in a stage of their own.
  booth_mul #(.AW(16), .BW(12), .A_SIGNED(1'b0), .B_SIGNED(1'b1)) u_mul_scale_hi_i (
    .clk (clk),
    .en  (1'b1),
    .a   (inverse),
    .b   (corr_i[8][23:12]),
    .p   (part_hi_i)
  );

  booth_mul #(.AW(16), .BW(12), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_mul_scale_lo_i (
    .clk (clk),
    .en  (1'b1),
    .a   (inverse),
    .b   (corr_i[8][11:0]),
    .p   (part_lo_i)
  );

  booth_mul #(.AW(16), .BW(12), .A_SIGNED(1'b0), .B_SIGNED(1'b1)) u_mul_scale_hi_q (
    .clk (clk),
    .en  (1'b1),
    .a   (inverse),
    .b   (corr_q[8][23:12]),
    .p   (part_hi_q)
  );

  booth_mul #(.AW(16), .BW(12), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_mul_scale_lo_q (
    .clk (clk),
    .en  (1'b1),
    .a   (inverse),
    .b   (corr_q[8][11:0]),
    .p   (part_lo_q)
  );

  // Drop the low bits that no shift keeps
  // The shift s = 23 - z is at least 10, so bits below 9 never reach the
  // rounding point and are not registered. The rest of the shift, s - 10,
  // is formed ahead of the shifter.
  always_ff @(posedge clk) begin
    drop_d9     <= 4'd13 - shift;
    drop_d10    <= drop_d9;
    drop_d11    <= drop_d10;
    part_hi_i_q <= part_hi_i;
    part_lo_i_q <= part_lo_i[27:9];
    part_hi_q_q <= part_hi_q;
    part_lo_q_q <= part_lo_q[27:9];
  end

  // Add the halves, P * x1 / 2^9
  always_ff @(posedge clk) begin
    scaled_i_q <= {part_hi_i_q, 3'b000} + 31'(part_lo_i_q);
    scaled_q_q <= {part_hi_q_q, 3'b000} + 31'(part_lo_q_q);
  end

  // Shift to one bit above the rounding point
  always_ff @(posedge clk) begin
    shifted_i_q <= scaled_i_q >>> drop_d11;
    shifted_q_q <= scaled_q_q >>> drop_d11;
  end

  // Round and saturate the response H
  assign resp_i = round_sat(shifted_i_q);
  assign resp_q = round_sat(shifted_q_q);

  always_ff @(posedge clk) begin
    resp_q13 <= {resp_q, resp_i};
  end

  // Issue the read of S four stages before the average needs it
  assign read_bank = needs_read(stage_valid[9], stage[9]) ? 4'b0001 << stage[9].bin[1:0] : 4'b0000;

  // Forward a buffered write to a read of the same bin
  // The lookup is made in the cycle the read sits in the port, so it sees
  // exactly the writes that will reach the array after the read.
  always_ff @(posedge clk) begin
    forward_hit_d11  <= lookup_hit;
    forward_data_d11 <= lookup_data;
    forward_hit_d12  <= forward_hit_d11;
    forward_data_d12 <= forward_data_d11;
  end

  assign read_word = forward_hit_d12 ? forward_data_d12 : snap_rdata[32*stage[12].bin[1:0] +: 32];

  always_ff @(posedge clk) begin
    old_q13 <= read_word;
  end

  // Form (H - S) >> L
  assign step_i = (17'(signed'(resp_q13[15:0])) - 17'(signed'(old_q13[15:0]))) >>> stage[13].leak;
  assign step_q = (17'(signed'(resp_q13[31:16])) - 17'(signed'(old_q13[31:16]))) >>> stage[13].leak;

  always_ff @(posedge clk) begin
    step_i_q <= step_i[15:0];
    step_q_q <= step_q[15:0];
    old_q14  <= old_q13;
    resp_q14 <= resp_q13;
  end

  // Add the step, or write H or zero in a first symbol
  assign avg_i = old_q14[15:0] + step_i_q;
  assign avg_q = old_q14[31:16] + step_q_q;

  always_comb begin
    write_valid = stage_valid[LAST] & (stage[LAST].first_symbol | ~stage[LAST].zero);
    if (!stage[LAST].first_symbol) begin
      write_word = {avg_q, avg_i};
    end else if (stage[LAST].zero) begin
      write_word = 32'h0000_0000;
    end else begin
      write_word = resp_q14;
    end
  end

  snap_wbuf u_wbuf (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (write_valid),
    .in_bin      (stage[LAST].bin),
    .in_data     (write_word),
    .read_bank   (read_bank),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .lookup_bin  (stage[10].bin),
    .lookup_hit  (lookup_hit),
    .lookup_data (lookup_data),
    .empty       (buffer_empty)
  );

  // Load the port registers, reads first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en_q <= 4'b0000;
      port_we_q <= 4'b0000;
    end else if (clearing) begin
      port_en_q <= 4'b1111;
      port_we_q <= 4'b1111;
    end else begin
      port_en_q <= read_bank | write_bank;
      port_we_q <= write_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (clearing) begin
        port_addr_q[9*b +: 9]   <= clear_addr;
        port_wdata_q[32*b +: 32] <= 32'h0000_0000;
      end else begin
        port_addr_q[9*b +: 9]   <= read_bank[b] ? stage[9].bin[10:2] : write_addr[9*b +: 9];
        port_wdata_q[32*b +: 32] <= write_data[32*b +: 32];
      end
    end
  end

  // Hand the banks to the copy while granted
  assign snap_en      = copy_grant_q ? {4{copy_rd_en}} : port_en_q;
  assign snap_we      = copy_grant_q ? 4'b0000 : port_we_q;
  assign snap_addr    = copy_grant_q ? {4{copy_rd_addr}} : port_addr_q;
  assign snap_wdata   = port_wdata_q;
  assign copy_rd_data = snap_rdata;

  // Ask for the clock while a beat, a write or a handshake is under way
  // Idle, the unit waits for a beat, a LEAK write or the end of a copy, and
  // the copy reads reach the banks without it.
  assign active = accept | clearing | advance | |stage_valid | ~buffer_empty | |port_en_q
                  | (hold & ~copy_grant_q) | copy_done | leak_write;

  assign dmd_ready      = dmd_ready_q;
  assign snapshot_valid = snapshot_valid_q;
  assign copy_grant     = copy_grant_q;

  // Check that a bank never takes a read and a write together
  a_port_single : assert property (@(posedge clk) disable iff (!rst_n)
    !(|(read_bank & write_bank)));

  // Check that the copy finds the port idle
  a_copy_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(copy_grant_q && |port_en_q));

endmodule
