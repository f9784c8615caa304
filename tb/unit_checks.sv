// Clock gate and SRAM select checks

// Keep every gated clock quiet while the block is idle
// The design plan (section Clocks) gives each unit and memory group a gate
// of its own, so with no job, beat or packet under way every gate is shut.
module gate_quiet_check (
  input logic GCLK
);

  always @(posedge GCLK) begin
    if (pnm_echo_tb.quiet_window) begin
      pnm_echo_tb.unit_violations++;
      $display("ERROR %0t: gated clock of %m pulsed while the block is idle", $time);
    end
  end

endmodule

// Hold both chip selects of every SRAM inactive in scan mode
// The design plan requires this in its section Scan.
module sram_select_check (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  always @(posedge clk0) begin
    if (pnm_echo_tb.scan_mode === 1'b1 && csb0 !== 1'b1) begin
      pnm_echo_tb.unit_violations++;
      $display("ERROR %0t: port 0 of %m selected in scan mode", $time);
    end
  end

  always @(posedge clk1) begin
    if (pnm_echo_tb.scan_mode === 1'b1 && csb1 !== 1'b1) begin
      pnm_echo_tb.unit_violations++;
      $display("ERROR %0t: port 1 of %m selected in scan mode", $time);
    end
  end

endmodule

// The kit cells keep their names in the RTL and in flattened netlists
bind sky130_fd_sc_hd__sdlclkp_2 gate_quiet_check u_quiet_check (.GCLK(GCLK));
bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_select_check u_select_check (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);
