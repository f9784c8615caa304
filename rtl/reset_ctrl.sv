// Reset sequencing and FIFO flush handshakes

module reset_ctrl (
  input  logic core_clk,
  input  logic host_clk,
  input  logic core_rst_n,
  input  logic host_rst_n,
  input  logic scan_mode,
  output logic core_unit_rst_n,
  output logic core_link_rst_n,
  output logic core_stop,
  output logic core_clear,
  output logic host_port_rst_n,
  output logic host_port_open,
  output logic host_fifo_rst_n,
  output logic host_stop,
  output logic host_clear,
  output logic host_core_flush
);

  typedef enum logic [1:0] {
    CORE_RUN   = 2'd0,
    CORE_CLOSE = 2'd1,
    CORE_HOLD  = 2'd2,
    CORE_OPEN  = 2'd3
  } core_state_t;

  logic        both_rst_n;

  logic        core_catch_n;
  logic        core_both_n;
  logic        core_seen_n;
  logic        host_req_core;
  logic        host_ack_core;
  core_state_t core_state;
  core_state_t core_state_next;
  logic        core_pending;
  logic        core_pending_next;
  logic        core_req;
  logic        core_ack;
  logic        core_unit_reset_q;
  logic        core_link_reset_q;

  logic        host_catch_n;
  logic        host_own_n;
  logic        host_own_sync_n;
  logic        host_both_n;
  logic        host_seen_n;
  logic        core_req_host;
  logic        core_ack_host;
  logic        host_req;
  logic        host_req_next;
  logic        host_pending;
  logic        host_ack;
  logic        host_open;

  // The sequencers themselves restart only when both resets are low together,
  // because each must remember a handshake in flight across its own domain's
  // reset. A request is raised only after the previous acknowledge has fallen,
  // so an acknowledge is never taken from an earlier round.
  assign both_rst_n = core_rst_n | host_rst_n;

  // Core domain

  // Catch the core reset, however short, and see it on core_clk
  // The caught reset is data to u_core_seen, so it is taken from the
  // synchronizer's own stage, not its scan bypass: in scan mode the reset
  // ports then drive reset pins alone.
  reset_sync u_core_catch (
    .clk        (core_clk),
    .arst_n     (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (),
    .sync_rst_n (core_catch_n)
  );

  reset_sync u_core_both (
    .clk        (core_clk),
    .arst_n     (both_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_both_n),
    .sync_rst_n ()
  );

  sync_2ff u_core_seen (
    .clk   (core_clk),
    .rst_n (core_both_n),
    .d     (core_catch_n),
    .q     (core_seen_n)
  );

  // Take the host request and acknowledge
  sync_2ff u_host_req_core (
    .clk   (core_clk),
    .rst_n (core_both_n),
    .d     (host_req),
    .q     (host_req_core)
  );

  sync_2ff u_host_ack_core (
    .clk   (core_clk),
    .rst_n (core_both_n),
    .d     (host_ack),
    .q     (host_ack_core)
  );

  // Step the core reset sequence
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_RUN: begin
        if ((core_pending | ~core_seen_n) & ~host_ack_core) begin
          core_state_next = CORE_CLOSE;
        end
      end
      CORE_CLOSE: begin
        if (host_ack_core) begin
          core_state_next = CORE_HOLD;
        end
      end
      CORE_HOLD: begin
        if (core_seen_n & core_link_reset_q) begin
          core_state_next = CORE_OPEN;
        end
      end
      default: begin
        core_state_next = CORE_RUN;
      end
    endcase
  end

  // Keep a caught reset until its round starts
  assign core_pending_next = (core_state_next != CORE_CLOSE) & (core_state_next != CORE_HOLD)
                             & (core_pending | ~core_seen_n);

  // Register the sequence and answer host requests
  always_ff @(posedge core_clk or negedge core_both_n) begin
    if (!core_both_n) begin
      core_state   <= CORE_HOLD;
      core_req     <= 1'b1;
      core_pending <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      core_state   <= core_state_next;
      core_req     <= (core_state_next != CORE_RUN);
      core_pending <= core_pending_next;
      core_ack     <= host_req_core;
    end
  end

  // Drive the core resets from registers
  // They have no asynchronous reset on purpose, so that a core reset never
  // cuts a transfer. The units, dmd_ready among them, enter reset on the
  // core_clk edge that also stops the core FIFO ends, even while a request
  // waits for the previous round to finish. The core FIFO ends and host_if
  // enter reset only after the host side has closed the packet port.
  always_ff @(posedge core_clk) begin
    core_unit_reset_q <= (core_state_next == CORE_CLOSE) | (core_state_next == CORE_HOLD)
                         | core_pending_next;
    core_link_reset_q <= (core_state_next == CORE_HOLD);
  end

  // Bypass the sequence in scan mode
  assign core_unit_rst_n = scan_mode ? core_rst_n : ~core_unit_reset_q;
  assign core_link_rst_n = scan_mode ? core_rst_n : ~core_link_reset_q;

  // Close and clear the core ends
  assign core_stop       = core_req | core_unit_reset_q | host_req_core | core_ack;
  assign core_clear      = host_req_core | core_ack;

  // Host domain

  // Catch the host reset, however short, and see it on host_clk
  // Taken from the synchronizer's own stage, as for the core reset
  reset_sync u_host_catch (
    .clk        (host_clk),
    .arst_n     (host_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (),
    .sync_rst_n (host_catch_n)
  );

  // Reset the port registers at once
  reset_sync u_host_own (
    .clk        (host_clk),
    .arst_n     (host_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (host_own_n),
    .sync_rst_n (host_own_sync_n)
  );

  reset_sync u_host_both (
    .clk        (host_clk),
    .arst_n     (both_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (host_both_n),
    .sync_rst_n ()
  );

  sync_2ff u_host_seen (
    .clk   (host_clk),
    .rst_n (host_both_n),
    .d     (host_catch_n),
    .q     (host_seen_n)
  );

  // Take the core request and acknowledge
  sync_2ff u_core_req_host (
    .clk   (host_clk),
    .rst_n (host_both_n),
    .d     (core_req),
    .q     (core_req_host)
  );

  sync_2ff u_core_ack_host (
    .clk   (host_clk),
    .rst_n (host_both_n),
    .d     (core_ack),
    .q     (core_ack_host)
  );

  // Step the host flush request
  always_comb begin
    if (!host_req) begin
      host_req_next = (host_pending | ~host_seen_n) & ~core_ack_host;
    end else begin
      host_req_next = ~(core_ack_host & host_seen_n);
    end
  end

  // Register the request and answer core requests
  always_ff @(posedge host_clk or negedge host_both_n) begin
    if (!host_both_n) begin
      host_req     <= 1'b1;
      host_pending <= 1'b0;
      host_ack     <= 1'b1;
    end else begin
      host_req     <= host_req_next;
      host_pending <= ~host_req_next & (host_pending | ~host_seen_n);
      host_ack     <= core_req_host;
    end
  end

  // See the host reset on host_clk edges
  // The port outputs close at once, but the FIFO enables, the port's own
  // tracking registers and the stop follow the host reset from this
  // register, so nothing that steers a FIFO pointer or stored word changes
  // between edges. A second stage would let the FIFO take a word that the
  // host still offers, and saw refused, a second time. The register samples
  // the synchronizer's own stage, not its scan bypass, as u_host_seen does.
  always_ff @(posedge host_clk or negedge host_both_n) begin
    if (!host_both_n) begin
      host_port_open <= 1'b0;
    end else begin
      host_port_open <= host_own_sync_n;
    end
  end

  // Open the ports after a whole round
  // The port registers leave reset before the caught host reset reaches the
  // sequencer, so they also wait for the round that it starts to end.
  always_ff @(posedge host_clk or negedge host_both_n) begin
    if (!host_both_n) begin
      host_open <= 1'b0;
    end else if (!host_port_open) begin
      host_open <= 1'b0;
    end else if (host_req & ~host_req_next) begin
      host_open <= 1'b1;
    end
  end

  // Close and clear the host ends
  // The host ends are cleared only while the core ends are closed.
  assign host_port_rst_n = host_own_n;
  assign host_fifo_rst_n = host_both_n;
  assign host_stop       = ~host_open | host_req | host_pending | ~host_seen_n
                           | core_req_host | core_ack_host | host_ack;
  assign host_clear      = core_req_host | core_ack_host | host_ack;
  assign host_core_flush = core_req_host;

endmodule
