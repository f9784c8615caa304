// Clock gate and SRAM checks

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

// Load read data only in the cycle after a read
// Each root clock edge judges the load made at the edge before it, against
// the read sampled one edge earlier still. The group clock rises a moment
// after the root clock, so its edges are counted and read at the falling
// edge of the root clock.
module read_load_check (
  input logic        root_clk,
  input logic        clk,
  input logic        read,
  input logic        read_q,
  input logic [31:0] dout,
  input logic [31:0] rdata
);

  int unsigned group_edges;
  int unsigned group_edges_seen;
  logic        group_edge;
  logic        in_reset;
  logic        in_reset_last;
  logic        stale;
  logic        stale_last;
  logic        read_last;
  logic        read_before_last;
  logic        read_q_last;
  logic [31:0] dout_last;
  logic [31:0] rdata_last;
  int          root_edges;

  // Count group clock edges
  always @(posedge clk) begin
    group_edges++;
  end

  // Note what held at the last root edge
  always @(negedge root_clk) begin
    group_edge = group_edges != group_edges_seen;
    group_edges_seen = group_edges;
    in_reset_last = in_reset;
    stale_last = stale;
    if (stale && !in_reset && group_edge) begin
      stale = 1'b0;
    end
  end

  always @(posedge root_clk) begin
    // Judge the load at the last root edge
    // A unit reset cuts any read in flight. It stops the group clock with the
    // load enable still high, since the wrapper's read registers have no
    // reset, so the enable is stale until the group clock runs again, and
    // the register may load a stale word at that edge, which no reader takes
    // before its own next read. The exception stays because a core reset in
    // mid report leaves such loads at port 1 of the working banks and at both
    // ports of u_coef, and both the enable and the data test report them
    // without it.
    if (root_edges >= 2 && in_reset_last !== 1'b1 && !$isunknown(read_before_last)) begin
      if (read_before_last && read_q_last !== 1'b1) begin
        pnm_echo_tb.unit_violations++;
        $display("ERROR %0t: %m: load enable low in the cycle after a read", $time);
      end
      if (!read_before_last && read_q_last === 1'b1 && !stale_last) begin
        pnm_echo_tb.unit_violations++;
        $display("ERROR %0t: %m: load enable high in a cycle after no read", $time);
      end
      if (read_before_last && !group_edge) begin
        pnm_echo_tb.unit_violations++;
        $display("ERROR %0t: %m: no group clock edge in the cycle after a read", $time);
      end
      if (read_before_last && group_edge && rdata !== dout_last) begin
        pnm_echo_tb.unit_violations++;
        $display("ERROR %0t: %m: read data loaded %h, not the word %h of the read",
                 $time, rdata, dout_last);
      end
      if (!read_before_last && rdata !== rdata_last && !(stale_last && group_edge)) begin
        pnm_echo_tb.unit_violations++;
        $display("ERROR %0t: %m: read data changed in a cycle after no read (%h to %h)",
                 $time, rdata_last, rdata);
      end
    end

    // Keep this edge's samples
    // The read registers stay unknown until the group clock first runs, so
    // the enable counts as stale until then.
    in_reset = pnm_echo_tb.dut.core_unit_rst_n !== 1'b1;
    if (in_reset || root_edges == 0) begin
      stale = 1'b1;
    end
    read_before_last = read_last;
    read_last = read;
    read_q_last = read_q;
    dout_last = dout;
    rdata_last = rdata;
    if (root_edges < 2) begin
      root_edges++;
    end
  end

endmodule

// Never write a working bank address in the cycle it is read
// The macro leaves both the read word and the written word undefined when
// port 0 writes the address that port 1 reads at the same clock edge. The
// pins are sampled at the bench's core_clk edge, before the bank group's
// registers take their next values. The check binds to the macro, which a
// flattened netlist keeps, and judges the working banks alone.
module bank_collision_check (
  input logic       csb0,
  input logic       web0,
  input logic [8:0] addr0,
  input logic       csb1,
  input logic [8:0] addr1
);

  bit working;

  // Find the working banks by instance name
  initial begin
    string path;
    path = $sformatf("%m");
    working = 1'b0;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_work") working = 1'b1;
    end
  end

  always @(posedge pnm_echo_tb.core_clk) begin
    if (working && csb0 === 1'b0 && web0 === 1'b0 && csb1 === 1'b0 && (addr0 == addr1) !== 1'b0) begin
      pnm_echo_tb.unit_violations++;
      $display("ERROR %0t: %m: working bank address %0d written on port 0 and read on port 1 in one cycle",
               $time, addr1);
    end
  end

endmodule

// The kit cells keep their names in the RTL and in flattened netlists
// The layout resizes gate copies from sdlclkp_1 to sdlclkp_4, so every size
// is bound. A build must have a model of each size, used or not.
bind sky130_fd_sc_hd__sdlclkp_1 gate_quiet_check u_quiet_check (.GCLK(GCLK));
bind sky130_fd_sc_hd__sdlclkp_2 gate_quiet_check u_quiet_check (.GCLK(GCLK));
bind sky130_fd_sc_hd__sdlclkp_4 gate_quiet_check u_quiet_check (.GCLK(GCLK));
bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_select_check u_select_check (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);

// The read checks need the wrapper's hierarchy, which a flattened netlist drops
bind sram_512x32 read_load_check u_read0_check (
  .root_clk (root_clk),
  .clk      (clk),
  .read     (p0_select & ~p0_we),
  .read_q   (p0_read_q),
  .dout     (p0_dout),
  .rdata    (p0_rdata)
);
bind sram_512x32 read_load_check u_read1_check (
  .root_clk (root_clk),
  .clk      (clk),
  .read     (p1_select),
  .read_q   (p1_read_q),
  .dout     (p1_dout),
  .rdata    (p1_rdata)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 bank_collision_check u_collision_check (
  .csb0  (csb0),
  .web0  (web0),
  .addr0 (addr0),
  .csb1  (csb1),
  .addr1 (addr1)
);
