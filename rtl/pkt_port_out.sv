// Outbound packet port

module pkt_port_out (
  input  logic        clk,
  input  logic        rst_n,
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
  logic in_packet;
  logic in_packet_after;
  logic abort;

  assign send            = pkt_out_valid & pkt_out_ready;
  assign free            = ~pkt_out_valid | pkt_out_ready;
  assign in_packet_after = send ? ~pkt_out_last : in_packet;
  assign fifo_rd_en      = ~stop & free & ~abort & ~fifo_empty;

  // Track packet boundaries and arm the abort word after a core flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      abort     <= 1'b0;
    end else begin
      in_packet <= in_packet_after;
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
