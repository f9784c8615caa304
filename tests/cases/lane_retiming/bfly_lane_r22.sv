// Release 2.2 butterfly lane, kept as the reference of the lane retiming test

module bfly_lane_r22 (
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
  logic [32:0] base_re_q;
  logic [32:0] base_im_q;
  logic [31:0] prod_rr;
  logic [31:0] prod_ii;
  logic [31:0] prod_ri;
  logic [31:0] prod_ir;
  logic [31:0] prod_rr_q;
  logic [31:0] prod_ii_q;
  logic [31:0] prod_ri_q;
  logic [31:0] prod_ir_q;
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

  // Adds the base to a signed sum of two products with one carry-save step
  // and one carry-propagate adder. The +1 of each negation rides in the
  // free bit 0 of the base and of the carry row. Bits below 14 are never
  // kept.
  function automatic logic [18:0] product_sum(input logic [32:0] base_in, input logic [31:0] x,
                                              input logic [31:0] y, input logic neg_x,
                                              input logic neg_y);
    logic [32:0] base;
    logic [32:0] xe;
    logic [32:0] ye;
    logic [32:0] carry;
    logic [32:0] total;
    logic [32:0] majority;
    base = base_in;
    base[0] = neg_x;
    xe = {x[31], x} ^ {33{neg_x}};
    ye = {y[31], y} ^ {33{neg_y}};
    majority = (base & xe) | (base & ye) | (xe & ye);
    carry = {majority[31:0], neg_y};
    total = (base ^ xe ^ ye) + carry;
    product_sum = total[32:14];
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

  // multiply
  booth_mul_r22 #(.AW(16), .BW(16)) u_mul_rr (.clk(clk), .en(1'b1), .a(w_re_q), .b(v_q[15:0]), .p(prod_rr));
  booth_mul_r22 #(.AW(16), .BW(16)) u_mul_ii (.clk(clk), .en(1'b1), .a(w_im_q), .b(v_q[31:16]), .p(prod_ii));
  booth_mul_r22 #(.AW(16), .BW(16)) u_mul_ri (.clk(clk), .en(1'b1), .a(w_re_q), .b(v_q[31:16]), .p(prod_ri));
  booth_mul_r22 #(.AW(16), .BW(16)) u_mul_ir (.clk(clk), .en(1'b1), .a(w_im_q), .b(v_q[15:0]), .p(prod_ir));

  // hold u and the products
  always_ff @(posedge clk) begin
    u_mul_q <= u_q;
    base_re_q <= round_base(u_mul_q[15:0], sub_q, shift_q);
    base_im_q <= round_base(u_mul_q[31:16], sub_q, shift_q);
    prod_rr_q <= prod_rr;
    prod_ii_q <= prod_ii;
    prod_ri_q <= prod_ri;
    prod_ir_q <= prod_ir;
  end

  // add
  assign sum_ure = product_sum(base_re_q, prod_rr_q, prod_ii_q, 1'b0, 1'b1);
  assign sum_uim = product_sum(base_im_q, prod_ri_q, prod_ir_q, 1'b0, 1'b0);
  assign sum_vre = product_sum(base_re_q, prod_rr_q, prod_ii_q, 1'b1, 1'b0);
  assign sum_vim = product_sum(base_im_q, prod_ri_q, prod_ir_q, 1'b1, 1'b1);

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
