// Outbound packet port

module pkt_port_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        open,
  input  logic        stop,
  input  logic        core_flush,
  output logic        pkt_out_valid,
  output logic        pkt_out_last,
  output logic [31:0] pkt_out_data,
  input  logic        pkt_out_ready,
  output logic        fifo_rd_en,
  input  logic [32:0] fifo_rd_data,
  input  logic        fifo_empty
);

  // No second or third word of an echo report can equal this word
  localparam logic [31:0] ABORT_WORD = 32'hEAFF_FFFF;

  logic send;
  logic free;
  logic offered;
  logic offered_last;
  logic offered_next;
  logic in_packet;
  logic in_packet_after;
  logic abort;

  // Steer the FIFO from registers that change only on clock edges
  // A host reset clears the port outputs at once, but the read enable
  // follows the host reset only from the next clock edge, through open, so
  // the read pointer never sees it between edges.
  assign send            = offered & pkt_out_ready;
  assign free            = ~offered | pkt_out_ready;
  assign in_packet_after = send ? ~offered_last : in_packet;
  assign fifo_rd_en      = open & ~stop & free & ~abort & ~fifo_empty;
  assign offered_next    = abort | ~fifo_empty;

  // Track packet boundaries and arm the abort word after a core flush
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      offered      <= 1'b0;
      offered_last <= 1'b0;
      in_packet    <= 1'b0;
      abort        <= 1'b0;
    end else if (!open) begin
      offered      <= 1'b0;
      offered_last <= 1'b0;
      in_packet    <= 1'b0;
      abort        <= 1'b0;
    end else begin
      in_packet <= in_packet_after;
      if (stop) begin
        offered      <= 1'b0;
        offered_last <= 1'b0;
      end else if (free) begin
        offered      <= offered_next;
        offered_last <= abort | (~fifo_empty & fifo_rd_data[32]);
      end
      if (core_flush) begin
        abort <= abort | in_packet_after;
      end else if (~stop & free) begin
        abort <= 1'b0;
      end
    end
  end

  // Load the output registers
  // A word on offer when the port closes is withdrawn. If it belonged to a
  // packet already under way, the abort word closes that packet instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_out_valid <= 1'b0;
      pkt_out_last  <= 1'b0;
      pkt_out_data  <= '0;
    end else if (stop) begin
      pkt_out_valid <= 1'b0;
      pkt_out_last  <= 1'b0;
    end else if (free) begin
      if (abort) begin
        pkt_out_valid <= 1'b1;
        pkt_out_last  <= 1'b1;
        pkt_out_data  <= ABORT_WORD;
      end else begin
        pkt_out_valid <= ~fifo_empty;
        pkt_out_last  <= ~fifo_empty & fifo_rd_data[32];
        pkt_out_data  <= fifo_rd_data[31:0];
      end
    end
  end

endmodule
