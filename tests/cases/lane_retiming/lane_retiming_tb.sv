// Retimed butterfly lane against release 2.2's

`timescale 1ns / 1ps

module lane_retiming_tb;

  localparam int EXTREME_CYCLES = 64 * 4096;
  localparam int HELD_CYCLES = 1_000_000;
  localparam int FREE_CYCLES = 200_000;

  // Cycles before the first comparison. The lanes have no reset, and the
  // longest path from an input to an output is six registers.
  localparam int FILL_CYCLES = 8;

  logic        clk = 1'b0;
  logic        sub_mode = 1'b0;
  logic [1:0]  shift = '0;
  logic [31:0] coef_word = '0;
  logic [1:0]  octant = '0;
  logic        octant_start = 1'b0;
  logic [31:0] u_in = '0;
  logic [31:0] v_in = '0;
  logic [31:0] scale = '0;
  logic [31:0] u_out;
  logic [31:0] v_out;
  logic [31:0] u_ref;
  logic [31:0] v_ref;

  int unsigned seed;
  longint cycles;
  longint compared;
  longint mismatches;

  bfly_lane dut (.*);

  bfly_lane_r22 ref_lane (
    .clk          (clk),
    .sub_mode     (sub_mode),
    .shift        (shift),
    .coef_word    (coef_word),
    .octant       (octant),
    .octant_start (octant_start),
    .u_in         (u_in),
    .v_in         (v_in),
    .scale        (scale),
    .u_out        (u_ref),
    .v_out        (v_ref)
  );

  always #5 clk = ~clk;

  // pick a field extreme
  function automatic logic [15:0] extreme(input logic [1:0] k);
    case (k)
      2'd0: return 16'h8000;
      2'd1: return 16'h7fff;
      2'd2: return 16'h0000;
      default: return 16'hffff;
    endcase
  endfunction

  // random field, one in four drawn from the extremes
  function automatic logic [15:0] field();
    if ($urandom_range(3) == 0) begin
      return extreme(2'($urandom));
    end
    return 16'($urandom);
  endfunction

  // Compares the outputs before the next inputs go in. An unknown output
  // after the fill counts as a mismatch, since both lanes see known inputs.
  task automatic step();
    @(negedge clk);
    cycles++;
    if (cycles > FILL_CYCLES) begin
      compared++;
      if (u_out !== u_ref || v_out !== v_ref || $isunknown({u_ref, v_ref})) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("lane_retiming: cycle %0d: u_out %h v_out %h, release 2.2 u_out %h v_out %h (sub %b shift %0d)",
                   cycles, u_out, v_out, u_ref, v_ref, sub_mode, shift);
        end
      end
    end
    if (cycles % 250_000 == 0) begin
      $display("lane_retiming: %0d cycles, %0d compared, %0d mismatches", cycles, compared, mismatches);
    end
  endtask

  task automatic random_data();
    u_in = {field(), field()};
    v_in = {field(), field()};
    scale = {field(), field()};
    coef_word = {field(), field()};
    octant = 2'($urandom);
    octant_start = $urandom_range(3) == 0;
  endtask

  task automatic report(input string part);
    $display("lane_retiming: %s done, %0d cycles, %0d compared, %0d mismatches", part, cycles, compared, mismatches);
  endtask

  initial begin
    // A seed plusarg overrides the simulator's seed
    if ($value$plusargs("seed=%d", seed)) begin
      $display("lane_retiming: seed %0d from the plusarg", seed);
      void'($urandom(seed));
    end else begin
      $display("lane_retiming: simulator's seed");
    end

    // Every octant, start flag, mode and shift, each with every pairing of
    // the extremes on the coefficient halves and the u and v fields. The
    // scale fields take the v extremes in another order.
    for (int mode = 0; mode < 64; mode++) begin
      sub_mode = mode[5];
      shift = mode[4:3];
      octant = mode[2:1];
      octant_start = mode[0];
      for (int pick = 0; pick < 4096; pick++) begin
        coef_word = {extreme(pick[11:10]), extreme(pick[9:8])};
        u_in = {extreme(pick[7:6]), extreme(pick[5:4])};
        v_in = {extreme(pick[3:2]), extreme(pick[1:0])};
        scale = {extreme(pick[1:0] ^ 2'd1), extreme(pick[3:2] ^ 2'd2)};
        step();
      end
    end
    report("extremes");

    // Random data with the mode and shift held for a run of butterflies,
    // then eight cycles of zero data that drain the lane before they change
    while (cycles < EXTREME_CYCLES + HELD_CYCLES) begin
      sub_mode = $urandom_range(1);
      shift = 2'($urandom_range(2));
      repeat ($urandom_range(4096, 16)) begin
        random_data();
        step();
      end
      {u_in, v_in, scale, coef_word} = '0;
      repeat (8) begin
        step();
      end
    end
    report("held runs");

    // Mode and every shift changing on every cycle. The new lane reads its
    // mode and shift registers at the same stages as the old one, so the
    // two must agree even here.
    for (int k = 0; k < FREE_CYCLES; k++) begin
      sub_mode = $urandom_range(1);
      shift = 2'($urandom);
      random_data();
      step();
    end
    report("free mode and shift");

    if (mismatches == 0 && compared > 0) begin
      $display("LANE RETIMING PASS");
      $finish;
    end
    $display("LANE RETIMING FAIL");
    $fatal(1, "lane_retiming: %0d mismatches in %0d comparisons", mismatches, compared);
  end

endmodule
