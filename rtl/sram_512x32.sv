// Single SRAM bank wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_select;
  logic        p1_select;
  logic [31:0] p0_dout;
  logic [31:0] p1_dout;
  logic        p0_clk;
  logic        p1_clk;
  logic        p0_read_q;
  logic        p1_read_q;

  // Hold both chip selects inactive in scan mode
  assign p0_select = p0_en & ~scan_mode;
  assign p1_select = p1_en & ~scan_mode;

  // Clock each port only in the cycles it is selected
  // The SRAM view charges every clock edge alike, selected or not. The gates
  // take the root clock, so no SRAM pin sits behind two gates; a port whose
  // select is tied low is clocked in shift alone.
  clock_gate u_cg_p0 (.clk(root_clk), .en(p0_select), .test_en(scan_en), .gclk(p0_clk));
  clock_gate u_cg_p1 (.clk(root_clk), .en(p1_select), .test_en(scan_en), .gclk(p1_clk));

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (p0_clk),
    .csb0   (~p0_select),
    .web0   (~p0_we),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (~p1_select),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // Mark the cycle in which the macro delivers read data
  always_ff @(posedge clk) begin
    p0_read_q <= p0_select & ~p0_we;
    p1_read_q <= p1_select;
  end

  // Capture read data beside the macro
  // The macro drives dout after the falling edge and for that cycle only, so
  // the word is taken at the next rising edge, with only the load enable in
  // front of the register.
  always_ff @(posedge clk) begin
    if (p0_read_q) begin
      p0_rdata <= p0_dout;
    end
    if (p1_read_q) begin
      p1_rdata <= p1_dout;
    end
  end

endmodule
