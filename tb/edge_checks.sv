// FIFO step edge checks

// Count of failed checks, read by a testbench that wants it in its verdict
package edge_checks_pkg;
  int violations = 0;
endpackage

// Move each FIFO end only at a rising edge of its own clock
// An end may step or clear only at the time of its clock edge, except while
// its own reset is low. An enable that a reset switches between edges would
// tear a pointer or a stored word, so each change is compared with the time
// of the last edge. This works only if the testbench changes the inputs at
// the clock edges themselves.
module edge_checks (
  input logic wr_clk,
  input logic wr_rst_n,
  input logic wr_clear,
  input logic wr_en,
  input logic wr_full,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic rd_clear,
  input logic rd_en,
  input logic rd_empty
);

  realtime last_wr_edge = 0.0;
  realtime last_rd_edge = 0.0;
  string   instance_name;

  logic write_step;
  logic read_step;

  assign write_step = wr_en & ~wr_full;
  assign read_step  = rd_en & ~rd_empty;

  initial instance_name = $sformatf("%m");

  always @(posedge wr_clk) last_wr_edge = $realtime;
  always @(posedge rd_clk) last_rd_edge = $realtime;

  // Judge one change against the last edge of its side
  function automatic void judge(input string signal, input logic value, input logic side_rst_n,
                                input realtime last_edge, input string clock);
    if (side_rst_n === 1'b1 && $realtime > 0 && $realtime != last_edge) begin
      edge_checks_pkg::violations++;
      $error("%s: %s changed to %b at %0t, %0t after the last %s edge", instance_name, signal,
             value, $realtime, $realtime - last_edge, clock);
    end
  endfunction

  always @(write_step) judge("write step wr_en & ~wr_full", write_step, wr_rst_n, last_wr_edge, "wr_clk");
  always @(wr_clear)   judge("wr_clear", wr_clear, wr_rst_n, last_wr_edge, "wr_clk");
  always @(read_step)  judge("read step rd_en & ~rd_empty", read_step, rd_rst_n, last_rd_edge, "rd_clk");
  always @(rd_clear)   judge("rd_clear", rd_clear, rd_rst_n, last_rd_edge, "rd_clk");

endmodule

bind cdc_fifo edge_checks u_edge_checks (
  .wr_clk   (wr_clk),
  .wr_rst_n (wr_rst_n),
  .wr_clear (wr_clear),
  .wr_en    (wr_en),
  .wr_full  (wr_full),
  .rd_clk   (rd_clk),
  .rd_rst_n (rd_rst_n),
  .rd_clear (rd_clear),
  .rd_en    (rd_en),
  .rd_empty (rd_empty)
);
