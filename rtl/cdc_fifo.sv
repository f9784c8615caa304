// Dual-clock word FIFO

module cdc_fifo #(
  parameter int W = 33,
  parameter bit GATE_STORE = 0
) (
  input  logic         wr_clk,
  input  logic         test_en,
  input  logic         wr_rst_n,
  input  logic         wr_stop,
  input  logic         wr_clear,
  input  logic         wr_en,
  input  logic [W-1:0] wr_data,
  output logic         wr_full,
  output logic         wr_almost_full,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_stop,
  input  logic         rd_clear,
  input  logic         rd_en,
  output logic [W-1:0] rd_data,
  output logic         rd_empty
);

  logic [W-1:0] mem [8];

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_gray_sync;
  logic [3:0] rd_bin_sync;
  logic [3:0] wr_used;
  logic       wr_push;
  logic       store_clk;

  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_sync;
  logic       rd_pop;

  // Write side

  sync_2ff #(.W(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // Count the words in use
  assign rd_bin_sync    = {rd_gray_sync[3],
                           ^rd_gray_sync[3:2],
                           ^rd_gray_sync[3:1],
                           ^rd_gray_sync[3:0]};
  assign wr_used        = wr_bin - rd_bin_sync;
  assign wr_full        = wr_stop | wr_used[3];
  assign wr_almost_full = wr_stop | wr_used[3] | (wr_used[2:0] == 3'd7);
  assign wr_push        = wr_en & ~wr_full;
  assign wr_bin_next    = wr_bin + 4'd1;

  // Advance or clear the write pointer
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Clock the storage only on a write
  if (GATE_STORE) begin : g_store_gate
    clock_gate u_cg_store (.clk(wr_clk), .en(wr_push), .test_en(test_en), .gclk(store_clk));
  end else begin : g_store_clock
    assign store_clk = wr_clk;
  end

  // Store the word
  always_ff @(posedge store_clk) begin
    if (wr_push) begin
      mem[wr_bin[2:0]] <= wr_data;
    end
  end

  // Read side

  sync_2ff #(.W(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // Compare the pointers in Gray code
  assign rd_empty    = rd_stop | (rd_gray == wr_gray_sync);
  assign rd_pop      = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_data     = mem[rd_bin[2:0]];

  // Advance or clear the read pointer
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
