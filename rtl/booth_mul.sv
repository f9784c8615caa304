// Booth multiplier, two stages

// Radix-4 Booth recoding and a carry-save tree of 3:2 counters follow
// "Principles of Computer Organization: The Four Arithmetic Operations",
// sections "Radix-4 Booth Algorithm" and "Wallace Tree Multiplier", and
// "Microelectronics Study Notes (2): Data Path and Control Unit Design",
// section 1.5. The tree's two rows are registered, and the carry-propagate
// adder after them is left combinational for the caller to register. With
// CARRY_SAVE set there is no adder, and p holds the two rows, carry row
// above sum row, for a caller that adds them into a sum of its own. A
// product width PW above AW + BW keeps the rows exact modulo 2^PW, that is,
// sign-extended for signed operands.
module booth_mul #(
  parameter int AW = 16,
  parameter int BW = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int PW = AW + BW,
  parameter bit CARRY_SAVE = 1'b0
) (
  input  logic clk,
  input  logic en,
  input  logic [AW-1:0] a,
  input  logic [BW-1:0] b,
  output logic [(CARRY_SAVE ? 2 * PW : PW)-1:0] p
);

  localparam int MW = AW + 2;
  localparam int BE = B_SIGNED ? BW : BW + 1;
  localparam int DIGITS = (BE + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  // rows left after a level of 3:2 counters
  function automatic int rows_after(input int rows, input int levels);
    int r;
    r = rows;
    for (int l = 0; l < levels; l++) begin
      r = 2 * (r / 3) + r % 3;
    end
    return r;
  endfunction

  function automatic int tree_levels(input int rows);
    int r;
    int l;
    r = rows;
    l = 0;
    while (r > 2) begin
      r = 2 * (r / 3) + r % 3;
      l++;
    end
    return l;
  endfunction

  // Each row is a signed MW-bit multiple of a. Its sign bit is inverted and
  // the sum of the weights removed that way is added back as one constant.
  function automatic logic [PW-1:0] sign_constant();
    logic [PW-1:0] c;
    c = '0;
    for (int k = 0; k < DIGITS; k++) begin
      if (MW - 1 + 2 * k < PW) begin
        c = c - (PW'(1) << (MW - 1 + 2 * k));
      end
    end
    return c;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);
  localparam logic [PW-1:0] CONST_ROW = sign_constant();
  localparam logic [PW-1:0] CONST_ROW_NEG = CONST_ROW + (PW'(1) << (2 * DIGITS - 2));

  logic [MW-1:0] a_one;
  logic [MW-1:0] a_two;
  logic [2*DIGITS:0] b_ext;
  logic [DIGITS-1:0] neg;
  logic [(LEVELS+1)*ROWS*PW-1:0] tree;
  logic [PW-1:0] sum_q;
  logic [PW-1:0] carry_q;

  // extend the operands
  assign a_one = A_SIGNED ? MW'($signed(a)) : MW'(a);
  assign a_two = {a_one[MW-2:0], 1'b0};
  assign b_ext[0] = 1'b0;
  assign b_ext[2*DIGITS:1] = B_SIGNED ? (2*DIGITS)'($signed(b)) : (2*DIGITS)'(b);

  // recode b and form the partial products
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic one;
    logic two;
    logic [MW-1:0] multiple;
    logic [MW-1:0] pp;
    logic [PW+2*DIGITS+MW:0] row;

    assign one = b_ext[2*k+1] ^ b_ext[2*k];
    assign two = (b_ext[2*k+2] & ~b_ext[2*k+1] & ~b_ext[2*k]) | (~b_ext[2*k+2] & b_ext[2*k+1] & b_ext[2*k]);
    assign neg[k] = b_ext[2*k+2];
    assign multiple = one ? a_one : (two ? a_two : '0);
    assign pp = multiple ^ {MW{neg[k]}};

    // place the row and the previous row's negate bit
    if (k == 0) begin : g_first
      assign row = (PW+2*DIGITS+MW+1)'({~pp[MW-1], pp[MW-2:0]});
    end else begin : g_next
      assign row = ((PW+2*DIGITS+MW+1)'({~pp[MW-1], pp[MW-2:0]}) << (2 * k)) | ((PW+2*DIGITS+MW+1)'(neg[k-1]) << (2 * k - 2));
    end
    assign tree[k*PW +: PW] = row[PW-1:0];
  end

  // last negate bit rides on the constant row
  assign tree[DIGITS*PW +: PW] = neg[DIGITS-1] ? CONST_ROW_NEG : CONST_ROW;

  // reduce with 3:2 counters
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int R = rows_after(ROWS, l);
    localparam int G = R / 3;
    for (genvar g = 0; g < G; g++) begin : g_csa
      logic [PW-1:0] x;
      logic [PW-1:0] y;
      logic [PW-1:0] z;
      logic [PW-1:0] majority;

      assign x = tree[(l*ROWS+3*g)*PW +: PW];
      assign y = tree[(l*ROWS+3*g+1)*PW +: PW];
      assign z = tree[(l*ROWS+3*g+2)*PW +: PW];
      assign majority = (x & y) | (x & z) | (y & z);
      assign tree[((l+1)*ROWS+2*g)*PW +: PW] = x ^ y ^ z;
      assign tree[((l+1)*ROWS+2*g+1)*PW +: PW] = {majority[PW-2:0], 1'b0};
    end
    for (genvar k = 0; k < R % 3; k++) begin : g_pass
      assign tree[((l+1)*ROWS+2*G+k)*PW +: PW] = tree[(l*ROWS+3*G+k)*PW +: PW];
    end
    for (genvar k = 2 * G + R % 3; k < ROWS; k++) begin : g_unused
      assign tree[((l+1)*ROWS+k)*PW +: PW] = '0;
    end
  end

  // register the two rows
  always_ff @(posedge clk) begin
    if (en) begin
      sum_q <= tree[LEVELS*ROWS*PW +: PW];
      carry_q <= tree[(LEVELS*ROWS+1)*PW +: PW];
    end
  end

  // add the rows, or pass them on
  if (CARRY_SAVE) begin : g_rows
    assign p = {carry_q, sum_q};
  end else begin : g_sum
    assign p = sum_q + carry_q;
  end

endmodule
