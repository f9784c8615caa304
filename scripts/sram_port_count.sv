// Port and clock gate duty on a bench run
// Bound beside the bench by make port_count: for each SRAM wrapper, the
// core_clk cycles in which each port is selected; for each clock gate, the
// cycles of its own clock in which its enable is high (the cycles whose edge
// it passes, outside shift). The counts are printed at the end of the run,
// one line each, with the core_clk cycles of the run and the outbound FIFO's
// write cycles. They feed the SRAM power estimate of the design plan.

module sram_port_count (
  input logic p0_select,
  input logic p1_select
);

  longint unsigned p0_cycles = 0;
  longint unsigned p1_cycles = 0;

  always @(posedge pnm_echo_tb.dut.core_clk) begin
    if (p0_select === 1'b1) p0_cycles++;
    if (p1_select === 1'b1) p1_cycles++;
  end

  final $display("PORT_COUNT %m %0d %0d", p0_cycles, p1_cycles);

endmodule

module gate_on_count (
  input logic clk,
  input logic en
);

  longint unsigned on_cycles = 0;

  always @(posedge clk) begin
    if (en === 1'b1) on_cycles++;
  end

  final $display("GATE_COUNT %m %0d", on_cycles);

endmodule

module run_count;

  longint unsigned core_cycles = 0;
  longint unsigned out_writes = 0;

  always @(posedge pnm_echo_tb.dut.core_clk) begin
    core_cycles++;
    if (pnm_echo_tb.dut.u_fifo_out.wr_push === 1'b1) out_writes++;
  end

  final $display("RUN_COUNT core_cycles %0d out_fifo_writes %0d", core_cycles, out_writes);

endmodule

bind sram_512x32 sram_port_count u_port_count (.p0_select(p0_select), .p1_select(p1_select));
bind clock_gate gate_on_count u_on_count (.clk(clk), .en(en));
bind pnm_echo run_count u_run_count ();
