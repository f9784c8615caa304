// PNM echo locator

module pnm_echo #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dmd_valid,
  output logic        dmd_ready,
  input  logic [47:0] dmd_data,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        pkt_in_valid,
  input  logic        pkt_in_last,
  input  logic [31:0] pkt_in_data,
  output logic        pkt_in_ready,
  output logic        pkt_out_valid,
  output logic        pkt_out_last,
  output logic [31:0] pkt_out_data,
  input  logic        pkt_out_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets and flush control
  logic core_unit_rst_n;
  logic core_link_rst_n;
  logic core_stop;
  logic core_clear;
  logic host_port_rst_n;
  logic host_port_open;
  logic host_fifo_rst_n;
  logic host_stop;
  logic host_clear;
  logic host_core_flush;

  // Gated clocks
  logic gclk_capture;
  logic gclk_fft;
  logic gclk_extract;
  logic gclk_host;
  logic gclk_snap;
  logic gclk_work;
  logic gclk_coef;
  logic capture_active;
  logic fft_active;
  logic extract_active;
  logic host_active;
  logic snap_run;
  logic work_run;
  logic coef_run;
  logic snap_read_q;
  logic work_read_q;
  logic coef_read_q;

  // Capture and copy
  logic         snapshot_valid;
  logic         copy_wait;
  logic         copy_req;
  logic         copy_grant;
  logic         copy_rd_en;
  logic [8:0]   copy_rd_addr;
  logic [127:0] copy_rd_data;
  logic         copy_done;
  logic [3:0]   snap_en;
  logic [3:0]   snap_we;
  logic [35:0]  snap_addr;
  logic [127:0] snap_wdata;
  logic [127:0] snap_rdata;

  // Transform and extraction
  logic         xform_done;
  logic [4:0]   block_exp;
  logic         cmd_search;
  logic         search_done;
  logic [10:0]  peak_index;
  logic [31:0]  peak_mag;
  logic         cmd_fetch;
  logic         fetch_coef;
  logic [10:0]  fetch_addr;
  logic         fetch_done;
  logic [31:0]  fetch_data;
  logic         cmd_sub;
  logic [10:0]  sub_centre;
  logic [2:0]   sub_phase;
  logic [31:0]  sub_scale;
  logic         sub_done;

  // Records
  logic         rec_valid;
  logic         rec_ready;
  logic         rec_end;
  logic [3:0]   rec_index;
  logic [13:0]  rec_delay;
  logic [15:0]  rec_amp;
  logic [15:0]  rec_phase;
  logic [4:0]   rec_count;
  logic         rec_reason;
  logic         job_done;

  // Host interface
  logic         job_start;
  logic [31:0]  job_threshold;
  logic [2:0]   leak;
  logic         leak_write;
  logic         tbl_we;
  logic [8:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic         in_empty;
  logic [32:0]  in_word;
  logic         in_pop;
  logic         out_full;
  logic         out_push;
  logic [32:0]  out_word;
  logic         port_in_wr_en;
  logic [32:0]  port_in_wr_data;
  logic         port_in_full;
  logic         port_in_almost_full;
  logic         port_out_rd_en;
  logic [32:0]  port_out_rd_data;
  logic         port_out_empty;

  // Memories
  logic [3:0]   work_p0_en;
  logic [3:0]   work_p0_we;
  logic [35:0]  work_p0_addr;
  logic [127:0] work_p0_wdata;
  logic [3:0]   work_p1_en;
  logic [35:0]  work_p1_addr;
  logic [127:0] work_p1_rdata;
  logic         coef_p0_en;
  logic         coef_p0_we;
  logic [8:0]   coef_p0_addr;
  logic [31:0]  coef_p0_wdata;
  logic [31:0]  coef_p0_rdata;
  logic         coef_p1_en;
  logic [8:0]   coef_p1_addr;
  logic [31:0]  coef_p1_rdata;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  reset_ctrl u_reset (
    .core_clk        (core_clk),
    .host_clk        (host_clk),
    .core_rst_n      (core_rst_n),
    .host_rst_n      (host_rst_n),
    .scan_mode       (scan_mode),
    .core_unit_rst_n (core_unit_rst_n),
    .core_link_rst_n (core_link_rst_n),
    .core_stop       (core_stop),
    .core_clear      (core_clear),
    .host_port_rst_n (host_port_rst_n),
    .host_port_open  (host_port_open),
    .host_fifo_rst_n (host_fifo_rst_n),
    .host_stop       (host_stop),
    .host_clear      (host_clear),
    .host_core_flush (host_core_flush)
  );

  // Clock gates per unit and memory group
  // Each unit asks for its clock while it has work or a pulse arrives for it.
  // A bank group clocks its wrappers' read registers on every cycle with a
  // request and on the cycle after a read, when they load the read data.
  // Each SRAM port has a gate of its own inside the wrapper.
  assign snap_run = |snap_en | snap_read_q;
  assign work_run = |work_p0_en | |work_p1_en | work_read_q;
  assign coef_run = coef_p0_en | coef_p1_en | coef_read_q;

  clock_gate u_cg_capture (.clk(core_clk), .en(capture_active), .test_en(scan_en), .gclk(gclk_capture));
  clock_gate u_cg_fft     (.clk(core_clk), .en(fft_active),     .test_en(scan_en), .gclk(gclk_fft));
  clock_gate u_cg_extract (.clk(core_clk), .en(extract_active), .test_en(scan_en), .gclk(gclk_extract));
  clock_gate u_cg_host    (.clk(core_clk), .en(host_active),    .test_en(scan_en), .gclk(gclk_host));
  clock_gate u_cg_snap    (.clk(core_clk), .en(snap_run),       .test_en(scan_en), .gclk(gclk_snap));
  clock_gate u_cg_work    (.clk(core_clk), .en(work_run),       .test_en(scan_en), .gclk(gclk_work));
  clock_gate u_cg_coef    (.clk(core_clk), .en(coef_run),       .test_en(scan_en), .gclk(gclk_coef));

  // Mark a read in flight in each bank group
  always_ff @(posedge gclk_snap or negedge core_unit_rst_n) begin
    if (!core_unit_rst_n) begin
      snap_read_q <= 1'b0;
    end else begin
      snap_read_q <= |(snap_en & ~snap_we);
    end
  end

  always_ff @(posedge gclk_work or negedge core_unit_rst_n) begin
    if (!core_unit_rst_n) begin
      work_read_q <= 1'b0;
    end else begin
      work_read_q <= |work_p1_en | |(work_p0_en & ~work_p0_we);
    end
  end

  always_ff @(posedge gclk_coef or negedge core_unit_rst_n) begin
    if (!core_unit_rst_n) begin
      coef_read_q <= 1'b0;
    end else begin
      coef_read_q <= coef_p1_en | (coef_p0_en & ~coef_p0_we);
    end
  end

  // Units

  capture u_capture (
    .clk            (gclk_capture),
    .root_clk       (core_clk),
    .rst_n          (core_unit_rst_n),
    .scan_en        (scan_en),
    .dmd_valid      (dmd_valid),
    .dmd_ready      (dmd_ready),
    .dmd_data       (dmd_data),
    .leak           (leak),
    .leak_write     (leak_write),
    .snapshot_valid (snapshot_valid),
    .copy_req       (copy_req),
    .copy_grant     (copy_grant),
    .copy_rd_en     (copy_rd_en),
    .copy_rd_addr   (copy_rd_addr),
    .copy_rd_data   (copy_rd_data),
    .copy_done      (copy_done),
    .snap_en        (snap_en),
    .snap_we        (snap_we),
    .snap_addr      (snap_addr),
    .snap_wdata     (snap_wdata),
    .snap_rdata     (snap_rdata),
    .active         (capture_active)
  );

  fft_ctrl #(.LANES(LANES)) u_fft_ctrl (
    .clk           (gclk_fft),
    .root_clk      (core_clk),
    .rst_n         (core_unit_rst_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .copy_wait     (copy_wait),
    .copy_req      (copy_req),
    .copy_grant    (copy_grant),
    .copy_rd_en    (copy_rd_en),
    .copy_rd_addr  (copy_rd_addr),
    .copy_rd_data  (copy_rd_data),
    .copy_done     (copy_done),
    .xform_done    (xform_done),
    .block_exp     (block_exp),
    .cmd_search    (cmd_search),
    .search_done   (search_done),
    .peak_index    (peak_index),
    .peak_mag      (peak_mag),
    .cmd_fetch     (cmd_fetch),
    .fetch_coef    (fetch_coef),
    .fetch_addr    (fetch_addr),
    .fetch_done    (fetch_done),
    .fetch_data    (fetch_data),
    .cmd_sub       (cmd_sub),
    .sub_centre    (sub_centre),
    .sub_phase     (sub_phase),
    .sub_scale     (sub_scale),
    .sub_done      (sub_done),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .work_p0_en    (work_p0_en),
    .work_p0_we    (work_p0_we),
    .work_p0_addr  (work_p0_addr),
    .work_p0_wdata (work_p0_wdata),
    .work_p1_en    (work_p1_en),
    .work_p1_addr  (work_p1_addr),
    .work_p1_rdata (work_p1_rdata),
    .coef_p0_en    (coef_p0_en),
    .coef_p0_we    (coef_p0_we),
    .coef_p0_addr  (coef_p0_addr),
    .coef_p0_wdata (coef_p0_wdata),
    .coef_p0_rdata (coef_p0_rdata),
    .coef_p1_en    (coef_p1_en),
    .coef_p1_addr  (coef_p1_addr),
    .coef_p1_rdata (coef_p1_rdata),
    .active        (fft_active)
  );

  extract u_extract (
    .clk           (gclk_extract),
    .rst_n         (core_unit_rst_n),
    .xform_done    (xform_done),
    .block_exp     (block_exp),
    .job_threshold (job_threshold),
    .cmd_search    (cmd_search),
    .search_done   (search_done),
    .peak_index    (peak_index),
    .peak_mag      (peak_mag),
    .cmd_fetch     (cmd_fetch),
    .fetch_coef    (fetch_coef),
    .fetch_addr    (fetch_addr),
    .fetch_done    (fetch_done),
    .fetch_data    (fetch_data),
    .cmd_sub       (cmd_sub),
    .sub_centre    (sub_centre),
    .sub_phase     (sub_phase),
    .sub_scale     (sub_scale),
    .sub_done      (sub_done),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_end       (rec_end),
    .rec_index     (rec_index),
    .rec_delay     (rec_delay),
    .rec_amp       (rec_amp),
    .rec_phase     (rec_phase),
    .rec_count     (rec_count),
    .rec_reason    (rec_reason),
    .job_done      (job_done),
    .active        (extract_active)
  );

  host_if u_host (
    .clk            (gclk_host),
    .rst_n          (core_link_rst_n),
    .link_flush     (core_clear),
    .in_empty       (in_empty),
    .in_word        (in_word),
    .in_pop         (in_pop),
    .out_full       (out_full),
    .out_push       (out_push),
    .out_word       (out_word),
    .job_threshold  (job_threshold),
    .leak           (leak),
    .leak_write     (leak_write),
    .job_start      (job_start),
    .job_done       (job_done),
    .snapshot_valid (snapshot_valid),
    .copy_wait      (copy_wait),
    .block_exp      (block_exp),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_end        (rec_end),
    .rec_index      (rec_index),
    .rec_delay      (rec_delay),
    .rec_amp        (rec_amp),
    .rec_phase      (rec_phase),
    .rec_count      (rec_count),
    .rec_reason     (rec_reason),
    .active         (host_active)
  );

  // Packet FIFOs and host-side ports
  // The core halves run on the free clock, so that their synchronizers see
  // words and space arrive while host_if is stopped.

  cdc_fifo #(.W(33)) u_fifo_in (
    .wr_clk   (host_clk),
    .test_en  (scan_en),
    .wr_rst_n (host_fifo_rst_n),
    .wr_stop  (host_stop),
    .wr_clear (host_clear),
    .wr_en    (port_in_wr_en),
    .wr_data  (port_in_wr_data),
    .wr_full  (port_in_full),
    .wr_almost_full (port_in_almost_full),
    .rd_clk   (core_clk),
    .rd_rst_n (core_link_rst_n),
    .rd_stop  (core_stop),
    .rd_clear (core_clear),
    .rd_en    (in_pop),
    .rd_data  (in_word),
    .rd_empty (in_empty)
  );

  cdc_fifo #(.W(33), .GATE_STORE(1)) u_fifo_out (
    .wr_clk   (core_clk),
    .test_en  (scan_en),
    .wr_rst_n (core_link_rst_n),
    .wr_stop  (core_stop),
    .wr_clear (core_clear),
    .wr_en    (out_push),
    .wr_data  (out_word),
    .wr_full  (out_full),
    .wr_almost_full (),
    .rd_clk   (host_clk),
    .rd_rst_n (host_fifo_rst_n),
    .rd_stop  (host_stop),
    .rd_clear (host_clear),
    .rd_en    (port_out_rd_en),
    .rd_data  (port_out_rd_data),
    .rd_empty (port_out_empty)
  );

  pkt_port_in u_port_in (
    .clk          (host_clk),
    .rst_n        (host_port_rst_n),
    .link_rst_n   (host_fifo_rst_n),
    .open         (host_port_open),
    .stop         (host_stop),
    .core_flush   (host_core_flush),
    .pkt_in_valid (pkt_in_valid),
    .pkt_in_last  (pkt_in_last),
    .pkt_in_data  (pkt_in_data),
    .pkt_in_ready (pkt_in_ready),
    .fifo_wr_en   (port_in_wr_en),
    .fifo_wr_data (port_in_wr_data),
    .fifo_full    (port_in_full),
    .fifo_almost_full   (port_in_almost_full)
  );

  pkt_port_out u_port_out (
    .clk           (host_clk),
    .rst_n         (host_port_rst_n),
    .link_rst_n    (host_fifo_rst_n),
    .open          (host_port_open),
    .stop          (host_stop),
    .core_flush    (host_core_flush),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_ready (pkt_out_ready),
    .fifo_rd_en    (port_out_rd_en),
    .fifo_rd_data  (port_out_rd_data),
    .fifo_empty    (port_out_empty)
  );

  // Memories

  sram_512x32 u_snap0 (
    .clk       (gclk_snap),
    .root_clk  (core_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .p0_en     (snap_en[0]),
    .p0_we     (snap_we[0]),
    .p0_addr   (snap_addr[8:0]),
    .p0_wdata  (snap_wdata[31:0]),
    .p0_rdata  (snap_rdata[31:0]),
    .p1_en     (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  sram_512x32 u_snap1 (
    .clk       (gclk_snap),
    .root_clk  (core_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .p0_en     (snap_en[1]),
    .p0_we     (snap_we[1]),
    .p0_addr   (snap_addr[17:9]),
    .p0_wdata  (snap_wdata[63:32]),
    .p0_rdata  (snap_rdata[63:32]),
    .p1_en     (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  sram_512x32 u_snap2 (
    .clk       (gclk_snap),
    .root_clk  (core_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .p0_en     (snap_en[2]),
    .p0_we     (snap_we[2]),
    .p0_addr   (snap_addr[26:18]),
    .p0_wdata  (snap_wdata[95:64]),
    .p0_rdata  (snap_rdata[95:64]),
    .p1_en     (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  sram_512x32 u_snap3 (
    .clk       (gclk_snap),
    .root_clk  (core_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .p0_en     (snap_en[3]),
    .p0_we     (snap_we[3]),
    .p0_addr   (snap_addr[35:27]),
    .p0_wdata  (snap_wdata[127:96]),
    .p0_rdata  (snap_rdata[127:96]),
    .p1_en     (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  sram_512x32 u_work0 (
    .clk       (gclk_work),
    .root_clk  (core_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .p0_en     (work_p0_en[0]),
    .p0_we     (work_p0_we[0]),
    .p0_addr   (work_p0_addr[8:0]),
    .p0_wdata  (work_p0_wdata[31:0]),
    .p0_rdata  (),
    .p1_en     (work_p1_en[0]),
    .p1_addr   (work_p1_addr[8:0]),
    .p1_rdata  (work_p1_rdata[31:0])
  );

  sram_512x32 u_work1 (
    .clk       (gclk_work),
    .root_clk  (core_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .p0_en     (work_p0_en[1]),
    .p0_we     (work_p0_we[1]),
    .p0_addr   (work_p0_addr[17:9]),
    .p0_wdata  (work_p0_wdata[63:32]),
    .p0_rdata  (),
    .p1_en     (work_p1_en[1]),
    .p1_addr   (work_p1_addr[17:9]),
    .p1_rdata  (work_p1_rdata[63:32])
  );

  sram_512x32 u_work2 (
    .clk       (gclk_work),
    .root_clk  (core_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .p0_en     (work_p0_en[2]),
    .p0_we     (work_p0_we[2]),
    .p0_addr   (work_p0_addr[26:18]),
    .p0_wdata  (work_p0_wdata[95:64]),
    .p0_rdata  (),
    .p1_en     (work_p1_en[2]),
    .p1_addr   (work_p1_addr[26:18]),
    .p1_rdata  (work_p1_rdata[95:64])
  );

  sram_512x32 u_work3 (
    .clk       (gclk_work),
    .root_clk  (core_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .p0_en     (work_p0_en[3]),
    .p0_we     (work_p0_we[3]),
    .p0_addr   (work_p0_addr[35:27]),
    .p0_wdata  (work_p0_wdata[127:96]),
    .p0_rdata  (),
    .p1_en     (work_p1_en[3]),
    .p1_addr   (work_p1_addr[35:27]),
    .p1_rdata  (work_p1_rdata[127:96])
  );

  sram_512x32 u_coef (
    .clk       (gclk_coef),
    .root_clk  (core_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .p0_en     (coef_p0_en),
    .p0_we     (coef_p0_we),
    .p0_addr   (coef_p0_addr),
    .p0_wdata  (coef_p0_wdata),
    .p0_rdata  (coef_p0_rdata),
    .p1_en     (coef_p1_en),
    .p1_addr   (coef_p1_addr),
    .p1_rdata  (coef_p1_rdata)
  );

endmodule
