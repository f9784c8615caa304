// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic sync_rst_n
);

  logic [1:0] stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Let the reset port drive the tree directly in scan mode
  assign rst_n = scan_mode ? arst_n : stage[1];

  // The released stage alone, for a register that samples the reset as data,
  // so that the reset port reaches only reset pins in scan mode too
  assign sync_rst_n = stage[1];

endmodule
