// Butterfly lane

module bfly_lane (
  input  logic        clk,
  input  logic        sub_mode,
  input  logic [1:0]  shift,
  input  logic [31:0] coef_word,
  input  logic [1:0]  octant,
  input  logic        octant_start,
  input  logic [31:0] u_in,
  input  logic [31:0] v_in,
  input  logic [31:0] scale,
  output logic [31:0] u_out,
  output logic [31:0] v_out
);

  localparam logic signed [15:0] COS_45 = 16'sd23170;

  logic sub_q;
  logic [1:0] shift_q;
  logic [31:0] coef_q;
  logic [1:0] octant_q;
  logic octant_start_q;
  logic signed [15:0] cos_sel;
  logic signed [15:0] sin_sel;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [15:0] w_re_q;
  logic signed [15:0] w_im_q;
  logic [31:0] u_q;
  logic [31:0] v_q;
  logic [31:0] u_mul_q;
  logic [1:0][32:0] rows_rr;
  logic [1:0][32:0] rows_ii;
  logic [1:0][32:0] rows_ri;
  logic [1:0][32:0] rows_ir;
  logic [32:0] base_re;
  logic [32:0] base_im;
  logic [1:0][32:0] prod_re;
  logic [1:0][32:0] prod_im;
  logic [32:14] base_re_q;
  logic [32:14] base_im_q;
  logic [32:14] prod_re_sum_q;
  logic [32:14] prod_re_carry_q;
  logic [32:14] prod_im_sum_q;
  logic [32:14] prod_im_carry_q;
  logic [1:0] carry_ure_q;
  logic [1:0] carry_uim_q;
  logic [1:0] carry_vre_q;
  logic [1:0] carry_vim_q;
  logic [18:0] sum_ure;
  logic [18:0] sum_uim;
  logic [18:0] sum_vre;
  logic [18:0] sum_vim;
  logic [18:0] sum_ure_q;
  logic [18:0] sum_uim_q;
  logic [18:0] sum_vre_q;
  logic [18:0] sum_vim_q;

  // Forms u * 2^15 (2^14 in subtract mode) plus the rounding constant. At
  // shifts 1 and 2 the constant falls on the bits of u, so it is added to u.
  function automatic logic [32:0] round_base(input logic [15:0] u, input logic sub,
                                             input logic [1:0] s);
    logic [16:0] rounded;
    rounded = {u[15], u};
    if (!sub && s == 2'd1) begin
      rounded = rounded + 17'd1;
    end else if (!sub && s == 2'd2) begin
      rounded = rounded + 17'd2;
    end
    if (sub) begin
      round_base = {{2{rounded[16]}}, rounded, 14'd0};
      round_base[13] = 1'b1;
    end else begin
      round_base = {rounded[16], rounded, 15'd0};
      round_base[14] = s == 2'd0;
    end
  endfunction

  // Reduces four rows to two with two levels of 3:2 counters. Bit 0 of each
  // carry row is free and takes one of the two single-bit inputs.
  function automatic logic [1:0][32:0] compress(input logic [32:0] a, input logic [32:0] b,
                                                input logic [32:0] c, input logic [32:0] d,
                                                input logic one, input logic two);
    logic [32:0] sum;
    logic [32:0] carry;
    logic [32:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    sum = a ^ b ^ c;
    carry = {majority[31:0], one};
    majority = (sum & carry) | (sum & d) | (carry & d);
    compress[0] = sum ^ carry ^ d;
    compress[1] = {majority[31:0], two};
  endfunction

  // Finds the carry out of bits 13:0 of base + sum + carry + one + two. The
  // carry can reach 2, so it is kept as two bits, the counter's and the
  // adder's, which the upper sum takes in its two free places.
  function automatic logic [1:0] low_carry(input logic [13:0] base, input logic [13:0] sum,
                                           input logic [13:0] carry, input logic one,
                                           input logic two);
    logic [13:0] majority;
    logic [14:0] total;
    majority = (base & sum) | (base & carry) | (sum & carry);
    total = {1'b0, base ^ sum ^ carry} + {1'b0, majority[12:0], one} + {14'd0, two};
    low_carry = {majority[13], total[14]};
  endfunction

  // add the upper bits and the carry from below
  function automatic logic [18:0] high_sum(input logic [18:0] base, input logic [18:0] sum,
                                           input logic [18:0] carry, input logic [1:0] low);
    logic [18:0] majority;
    majority = (base & sum) | (base & carry) | (sum & carry);
    high_sum = (base ^ sum ^ carry) + {majority[17:0], low[1]} + {18'd0, low[0]};
  endfunction

  // shift right by the remaining 0 to 3 bits
  function automatic logic [18:0] shift_sum(input logic [18:0] x, input logic sub,
                                            input logic [1:0] s);
    if (sub) begin
      shift_sum = x;
    end else begin
      case (s)
        2'd0: shift_sum = {x[18], x[18:1]};
        2'd1: shift_sum = {{2{x[18]}}, x[18:2]};
        default: shift_sum = {{3{x[18]}}, x[18:3]};
      endcase
    end
  endfunction

  function automatic logic [15:0] sat16(input logic [18:0] x);
    if (x[18:15] == {4{x[18]}}) begin
      sat16 = x[15:0];
    end else if (x[18]) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = 16'h7fff;
    end
  endfunction

  // Keeps local copies of the mode and the shift, which hold still while
  // butterflies are in flight, so that the wide decode of the controller
  // stays out of the adder paths.
  always_ff @(posedge clk) begin
    sub_q <= sub_mode;
    shift_q <= shift;
  end

  // take the coefficient word beside the lane
  always_ff @(posedge clk) begin
    coef_q <= coef_word;
    octant_q <= octant;
    octant_start_q <= octant_start;
  end

  // fold the eighth wave
  always_comb begin
    if (octant_q == 2'd0 || octant_q == 2'd3) begin
      cos_sel = coef_q[15:0];
      sin_sel = coef_q[31:16];
    end else begin
      cos_sel = coef_q[31:16];
      sin_sel = coef_q[15:0];
    end
    if (octant_q[0] && octant_start_q) begin
      cos_sel = COS_45;
      sin_sel = COS_45;
    end
    w_re = octant_q[1] ? -cos_sel : cos_sel;
    w_im = sin_sel;
  end

  // register operands
  always_ff @(posedge clk) begin
    w_re_q <= w_re;
    w_im_q <= w_im;
    u_q <= u_in;
    v_q <= sub_q ? scale : v_in;
  end

  // Multiply into carry-save rows. The rows are 33 bits wide, one above the
  // product, so that they stay exact in the 33-bit sums below.
  booth_mul #(.AW(16), .BW(16), .PW(33), .CARRY_SAVE(1'b1)) u_mul_rr (
    .clk(clk), .en(1'b1), .a(w_re_q), .b(v_q[15:0]), .p(rows_rr)
  );
  booth_mul #(.AW(16), .BW(16), .PW(33), .CARRY_SAVE(1'b1)) u_mul_ii (
    .clk(clk), .en(1'b1), .a(w_im_q), .b(v_q[31:16]), .p(rows_ii)
  );
  booth_mul #(.AW(16), .BW(16), .PW(33), .CARRY_SAVE(1'b1)) u_mul_ri (
    .clk(clk), .en(1'b1), .a(w_re_q), .b(v_q[31:16]), .p(rows_ri)
  );
  booth_mul #(.AW(16), .BW(16), .PW(33), .CARRY_SAVE(1'b1)) u_mul_ir (
    .clk(clk), .en(1'b1), .a(w_im_q), .b(v_q[15:0]), .p(rows_ir)
  );

  // Form the complex product in carry-save rows. The real part takes the
  // inverted rows of ii, and their two +1 go into the free carry bits.
  assign prod_re = compress(rows_rr[0], rows_rr[1], ~rows_ii[0], ~rows_ii[1], 1'b1, 1'b1);
  assign prod_im = compress(rows_ri[0], rows_ri[1], rows_ir[0], rows_ir[1], 1'b0, 1'b0);

  // round u
  assign base_re = round_base(u_mul_q[15:0], sub_q, shift_q);
  assign base_im = round_base(u_mul_q[31:16], sub_q, shift_q);

  // Hold u, the upper bits of the base and the product, and the carries out
  // of bits 13:0. The v sums subtract the product as ~sum + ~carry + 2.
  always_ff @(posedge clk) begin
    u_mul_q <= u_q;
    base_re_q <= base_re[32:14];
    base_im_q <= base_im[32:14];
    prod_re_sum_q <= prod_re[0][32:14];
    prod_re_carry_q <= prod_re[1][32:14];
    prod_im_sum_q <= prod_im[0][32:14];
    prod_im_carry_q <= prod_im[1][32:14];
    carry_ure_q <= low_carry(base_re[13:0], prod_re[0][13:0], prod_re[1][13:0], 1'b0, 1'b0);
    carry_uim_q <= low_carry(base_im[13:0], prod_im[0][13:0], prod_im[1][13:0], 1'b0, 1'b0);
    carry_vre_q <= low_carry(base_re[13:0], ~prod_re[0][13:0], ~prod_re[1][13:0], 1'b1, 1'b1);
    carry_vim_q <= low_carry(base_im[13:0], ~prod_im[0][13:0], ~prod_im[1][13:0], 1'b1, 1'b1);
  end

  // add
  assign sum_ure = high_sum(base_re_q, prod_re_sum_q, prod_re_carry_q, carry_ure_q);
  assign sum_uim = high_sum(base_im_q, prod_im_sum_q, prod_im_carry_q, carry_uim_q);
  assign sum_vre = high_sum(base_re_q, ~prod_re_sum_q, ~prod_re_carry_q, carry_vre_q);
  assign sum_vim = high_sum(base_im_q, ~prod_im_sum_q, ~prod_im_carry_q, carry_vim_q);

  always_ff @(posedge clk) begin
    sum_ure_q <= sum_ure;
    sum_uim_q <= sum_uim;
    sum_vre_q <= sum_vre;
    sum_vim_q <= sum_vim;
  end

  // scale and saturate
  always_ff @(posedge clk) begin
    u_out <= {sat16(shift_sum(sum_uim_q, sub_q, shift_q)), sat16(shift_sum(sum_ure_q, sub_q, shift_q))};
    v_out <= {sat16(shift_sum(sum_vim_q, sub_q, shift_q)), sat16(shift_sum(sum_vre_q, sub_q, shift_q))};
  end

endmodule
