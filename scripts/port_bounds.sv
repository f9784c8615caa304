// Port timing figures of a bench run
// Bound to the RTL top beside the bench by make port_bounds. Each figure is
// printed at the end of the run as one line: its name, the number of events
// seen, and the least and greatest value.

module port_bounds (
  input logic        core_clk,
  input logic        host_clk,
  input logic        core_rst_n,
  input logic        host_rst_n,
  input logic        dmd_ready,
  input logic        clearing,
  input logic        copy_grant,
  input logic        pkt_in_valid,
  input logic        pkt_in_ready,
  input logic        pkt_in_last,
  input logic [31:0] pkt_in_data,
  input logic        fifo_in_empty,
  input logic        host_busy,
  input logic        reply_valid,
  input logic        accept_start,
  input logic        link_flush,
  input logic        host_stop
);

  typedef struct {
    int count;
    int least;
    int most;
  } figure_t;

  figure_t copy_low;
  figure_t short_low;
  figure_t port_open;
  figure_t start_accept;
  figure_t flush_ns;

  function automatic void note(ref figure_t figure, input int value);
    if (figure.count == 0 || value < figure.least) figure.least = value;
    if (figure.count == 0 || value > figure.most) figure.most = value;
    figure.count++;
  endfunction

  function automatic void show(input string name, input figure_t figure);
    $display("PORT_BOUND %s %0d %0d %0d", name, figure.count, figure.least, figure.most);
  endfunction

  initial begin
    copy_low = '{0, 0, 0};
    short_low = '{0, 0, 0};
    port_open = '{0, 0, 0};
    start_accept = '{0, 0, 0};
    flush_ns = '{0, 0, 0};
  end

  // Measure each stretch of dmd_ready low outside a core reset
  int  low_cycles;
  bit  low_copy;
  bit  low_reset;

  initial begin
    low_cycles = 0;
    low_copy = 0;
    low_reset = 1;
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 || clearing !== 1'b0) begin
      low_reset = 1;
    end
    if (dmd_ready === 1'b0) begin
      low_cycles++;
      if (copy_grant === 1'b1) low_copy = 1;
    end else if (low_cycles > 0) begin
      if (!low_reset) begin
        if (low_copy) note(copy_low, low_cycles);
        else note(short_low, low_cycles);
      end
      low_cycles = 0;
      low_copy = 0;
      low_reset = 0;
    end else begin
      low_reset = 0;
    end
  end

  // Count host_clk edges from the end of the later reset to an open port
  // A core reset shorter than a cycle closes the port only after it ends,
  // so the port counts as open again once it has closed behind the reset.
  int  open_edges;
  bit  opening;
  bit  closed;

  initial opening = 0;

  always @(posedge core_rst_n or posedge host_rst_n) begin
    if (core_rst_n === 1'b1 && host_rst_n === 1'b1) begin
      opening = 1;
      closed = 0;
      open_edges = 0;
    end
  end

  always @(negedge core_rst_n or negedge host_rst_n) opening = 0;

  always @(posedge host_clk) begin
    if (opening) begin
      open_edges++;
      if (host_stop === 1'b1) closed = 1;
      if (closed && pkt_in_ready === 1'b1) begin
        note(port_open, open_edges);
        opening = 0;
      end
    end
  end

  // Count core_clk edges from a start's move to its acceptance, with the
  // inbound FIFO empty, no job and no reply waiting when it moves
  int  accept_edges;
  bit  accepting;

  initial accepting = 0;

  always @(posedge host_clk) begin
    if (pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1 && pkt_in_last === 1'b1
        && pkt_in_data[31:24] == 8'h30 && fifo_in_empty === 1'b1 && host_busy === 1'b0
        && reply_valid === 1'b0 && core_rst_n === 1'b1 && host_rst_n === 1'b1) begin
      accepting = 1;
      accept_edges = 0;
    end
  end

  always @(posedge core_clk) begin
    if (accepting) begin
      accept_edges++;
      if (accept_start === 1'b1) begin
        note(start_accept, accept_edges);
        accepting = 0;
      end else if (accept_edges > 1000 || core_rst_n !== 1'b1 || host_rst_n !== 1'b1) begin
        accepting = 0;
      end
    end
  end

  // Time from a host reset alone to the flush at the core side
  realtime fall_time;
  bit      flushing;

  initial flushing = 0;

  always @(negedge host_rst_n) begin
    if (core_rst_n === 1'b1 && link_flush === 1'b0) begin
      fall_time = $realtime;
      flushing = 1;
    end
  end

  always @(posedge core_clk) begin
    if (flushing && link_flush === 1'b1) begin
      note(flush_ns, int'($realtime - fall_time));
      flushing = 0;
    end
    if (core_rst_n !== 1'b1) flushing = 0;
  end

  final begin
    show("dmd_ready_low_copy_cycles", copy_low);
    show("dmd_ready_low_short_cycles", short_low);
    show("port_open_host_edges", port_open);
    show("start_accept_core_edges", start_accept);
    show("host_reset_flush_ns", flush_ns);
  end

endmodule

bind pnm_echo port_bounds u_port_bounds (
  .core_clk      (core_clk),
  .host_clk      (host_clk),
  .core_rst_n    (core_rst_n),
  .host_rst_n    (host_rst_n),
  .dmd_ready     (dmd_ready),
  .clearing      (u_capture.clearing),
  .copy_grant    (u_capture.copy_grant_q),
  .pkt_in_valid  (pkt_in_valid),
  .pkt_in_ready  (pkt_in_ready),
  .pkt_in_last   (pkt_in_last),
  .pkt_in_data   (pkt_in_data),
  .fifo_in_empty (u_fifo_in.wr_used == 4'd0),
  .host_busy     (u_host.busy),
  .reply_valid   (u_host.reply_valid),
  .accept_start  (u_host.accept_start),
  .link_flush    (core_clear),
  .host_stop     (host_stop)
);
