// Inbound packet port

module pkt_port_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        open,
  input  logic        stop,
  input  logic        core_flush,
  input  logic        pkt_in_valid,
  input  logic        pkt_in_last,
  input  logic [31:0] pkt_in_data,
  output logic        pkt_in_ready,
  output logic        fifo_wr_en,
  output logic [32:0] fifo_wr_data,
  input  logic        fifo_full,
  input  logic        fifo_almost_full
);

  logic accept;
  logic ready;
  logic ready_next;
  logic in_packet;
  logic in_packet_after;
  logic drop;
  logic drop_after;

  // Take a word, or discard it while dropping
  // A host reset clears pkt_in_ready at once, but the write enable follows
  // the host reset only from the next clock edge, through open, so the
  // write pointer and the stored word never see it between edges.
  assign accept       = open & pkt_in_valid & ready;
  assign fifo_wr_en   = accept & ~drop;
  assign fifo_wr_data = {pkt_in_last, pkt_in_data};
  assign ready_next   = ~stop & ~fifo_full & ~(fifo_almost_full & fifo_wr_en);

  // Follow the packet and the drop through this word
  assign in_packet_after = (accept & ~drop) ? ~pkt_in_last : in_packet;
  assign drop_after      = (accept & drop & pkt_in_last) ? 1'b0 : drop;

  // Track packet boundaries and the drop after a core flush
  // The words of a packet cut by a core reset are gone with the FIFO, so the
  // rest of that packet is discarded here up to its last word.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ready     <= 1'b0;
      in_packet <= 1'b0;
      drop      <= 1'b0;
    end else if (!open) begin
      ready     <= 1'b0;
      in_packet <= 1'b0;
      drop      <= 1'b0;
    end else if (core_flush) begin
      ready     <= ready_next;
      in_packet <= 1'b0;
      drop      <= drop_after | in_packet_after;
    end else begin
      ready     <= ready_next;
      in_packet <= in_packet_after;
      drop      <= drop_after;
    end
  end

  // Register ready for the next word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_in_ready <= 1'b0;
    end else begin
      pkt_in_ready <= ready_next;
    end
  end

endmodule
