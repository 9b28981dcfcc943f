// Configuration and status crossing
module tlu_config_crossing (
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        start_command,
  input  logic [28:0] ring_meta_base,
  input  logic [25:0] ring_color_base,
  input  logic [15:0] ring_tile_count,
  input  logic [6:0]  ring_read_limit,
  input  logic        ring_isolate,
  output logic        status_start_pending,
  output logic        status_start_dropped,
  output logic        status_busy,
  output logic        status_pointer_error,
  output logic        status_axi_error,
  output logic        status_stray_beat,
  output logic [15:0] status_tiles_done,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        handshake_rst_n,
  output logic        start,
  output logic [28:0] start_meta_base,
  output logic [25:0] start_color_base,
  output logic [15:0] start_tile_count,
  output logic [6:0]  start_read_limit,
  output logic        start_isolate,
  output logic        ring_in_reset,
  input  logic        busy,
  input  logic        pointer_error,
  input  logic        axi_error,
  input  logic        stray_beat,
  input  logic [15:0] tiles_done
);

  // Ring domain state
  logic        pending;
  logic        start_accept;
  logic        start_request;
  logic [28:0] pending_meta_base;
  logic [25:0] pending_color_base;
  logic [15:0] pending_tile_count;
  logic [6:0]  pending_read_limit;
  logic        pending_isolate;
  logic        ring_reset_level;
  logic        status_request_synced;
  logic        status_acknowledge;
  logic        status_loaded;

  // Core domain state
  logic        start_request_synced;
  logic        load;
  logic        start_acknowledge;
  logic        status_request;
  logic        status_acknowledge_synced;
  logic [20:0] status_snapshot;
  logic        handshake_reset_n;

  // Accept a start only when no earlier one is pending
  assign start_accept = start_command & ~pending;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
    end else if (start_accept) begin
      pending <= 1'b1;
    end else if (start_request & status_loaded) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_start_dropped <= 1'b0;
    end else if (start_command) begin
      status_start_dropped <= ~start_accept;
    end
  end

  assign status_start_pending = pending;

  // Copy the registers into the pending set at an accepted start. The core
  // samples the set only under a request that has not yet been acknowledged, so
  // the set may change as soon as the returned status shows the load. It has no
  // reset, because after a ring reset the core can still sample it for a few of
  // its cycles under the old request.
  always_ff @(posedge ring_clk) begin
    if (start_accept) begin
      pending_meta_base  <= ring_meta_base;
      pending_color_base <= ring_color_base;
      pending_tile_count <= ring_tile_count;
      pending_read_limit <= ring_read_limit;
      pending_isolate    <= ring_isolate;
    end
  end

  // Raise the request a cycle after the pending set is loaded, once the returned
  // status shows the previous acknowledge withdrawn, and drop it when the status shows the load
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      start_request <= 1'b0;
    end else if (start_request) begin
      start_request <= ~status_loaded;
    end else begin
      start_request <= pending & ~status_loaded;
    end
  end

  // Clear the core side of both handshakes only while the ring side is in reset too, as at power-up. A core
  // reset, with or without the L2 interface reset, then never loads a start twice, and never changes a snapshot
  // that the ring is still capturing.
  assign handshake_reset_n = handshake_rst_n | ~ring_in_reset;

  // Synchronize the start request into the core domain
  tlu_sync_2ff #(.WIDTH(1)) u_start_request_sync (
    .clk      (core_clk),
    .rst_n    (handshake_reset_n),
    .async_in (start_request),
    .sync_out (start_request_synced)
  );

  // Load the core's copy only between walks and out of core reset, and acknowledge it
  assign load = core_rst_n & start_request_synced & ~start_acknowledge & ~busy;

  always_ff @(posedge core_clk) begin
    if (!handshake_reset_n) begin
      start_acknowledge <= 1'b0;
    end else if (load) begin
      start_acknowledge <= 1'b1;
    end else if (!start_request_synced) begin
      start_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_meta_base  <= '0;
      start_color_base <= '0;
      start_tile_count <= '0;
      start_read_limit <= '0;
      start_isolate    <= 1'b0;
    end else if (load) begin
      start_meta_base  <= pending_meta_base;
      start_color_base <= pending_color_base;
      start_tile_count <= pending_tile_count;
      start_read_limit <= pending_read_limit;
      start_isolate    <= pending_isolate;
    end
  end

  // Give the start pulse a cycle after the copy, so that the copy is already valid
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start <= 1'b0;
    end else begin
      start <= load;
    end
  end

  // Flag the ring reset from a ring-domain flop, so that its synchronizer sees no logic
  always_ff @(posedge ring_clk) begin
    ring_reset_level <= ~ring_rst_n;
  end

  // Leave the level's synchronizer out of every reset, because the core side of the handshakes takes its reset
  // from it, during a core reset too
  tlu_sync_2ff #(.WIDTH(1)) u_ring_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (ring_reset_level),
    .sync_out (ring_in_reset)
  );

  // Take a status snapshot and raise its request when the previous handshake has completed.
  // The acknowledge of a start travels in the snapshot and busy includes it, so the
  // ring never shows a start as neither pending nor busy.
  always_ff @(posedge core_clk) begin
    if (!status_request & !status_acknowledge_synced) begin
      status_snapshot <= {tiles_done, stray_beat, axi_error, pointer_error, start_acknowledge, busy | start_acknowledge};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!handshake_reset_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= ~status_acknowledge_synced;
    end
  end

  // Synchronize the status request into the ring domain. A ring reset sets the synchronizer and the acknowledge,
  // so that the core withdraws a request that may be older than the reset, and the ring captures only a snapshot
  // taken after the acknowledge falls again.
  tlu_sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_status_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (status_request),
    .sync_out (status_request_synced)
  );

  // Capture the snapshot under the synchronized request, and acknowledge it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b1;
    end else begin
      status_acknowledge <= status_request_synced;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_tiles_done    <= '0;
      status_stray_beat    <= 1'b0;
      status_axi_error     <= 1'b0;
      status_pointer_error <= 1'b0;
      status_loaded        <= 1'b0;
      status_busy          <= 1'b0;
    end else if (status_request_synced & ~status_acknowledge) begin
      {status_tiles_done, status_stray_beat, status_axi_error, status_pointer_error, status_loaded, status_busy} <= status_snapshot;
    end
  end

  // Synchronize the status acknowledge into the core domain, starting from the value that the ring side resets to
  tlu_sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_status_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (handshake_reset_n),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_synced)
  );

endmodule
