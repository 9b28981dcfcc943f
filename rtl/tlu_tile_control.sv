// Tile walk control
module tlu_tile_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [28:0] start_meta_base,
  input  logic [25:0] start_color_base,
  input  logic [15:0] start_tile_count,
  input  logic        ring_in_reset,
  input  logic        isolate,
  input  logic        reads_idle,
  input  logic        colors_idle,

  output logic        tile_valid,
  input  logic        tile_ready,
  input  logic        tile_drop,
  output logic [28:0] tile_meta_address,
  output logic [25:0] tile_color_address,

  input  logic        tile_done,
  input  logic        pointer_error_event,
  input  logic        axi_error_event,
  input  logic        stray_event,

  output logic        busy,
  output logic [15:0] tiles_done,
  output logic        pointer_error,
  output logic        axi_error,
  output logic        stray_beat
);

  logic        walk_active_q;
  logic        walk_stopping_q;
  logic [15:0] tile_count_q;
  logic [15:0] tiles_started_q;
  logic [15:0] tiles_done_q;
  logic [28:0] meta_address_q;
  logic [25:0] color_address_q;
  logic        pointer_error_q;
  logic        axi_error_q;
  logic        stray_beat_q;
  logic        isolate_hold_q;
  logic        tiles_left_q;
  logic        tile_fire;
  logic        walk_end;

  // Offer the next tile until the count is reached or a ring reset has stopped the walk
  assign tile_valid = walk_active_q & tiles_left_q & ~ring_in_reset & ~walk_stopping_q & ~isolate_hold_q;
  assign tile_fire = tile_valid & tile_ready;
  assign tile_meta_address = meta_address_q;
  assign tile_color_address = color_address_q;

  // End the walk when every started tile has been sent
  assign walk_end = (tiles_done_q == tiles_started_q) & (~tiles_left_q | ring_in_reset | walk_stopping_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active_q <= 1'b0;
      tile_count_q <= '0;
      tiles_started_q <= '0;
      tiles_done_q <= '0;
    end else if (start) begin
      walk_active_q <= start_tile_count != 16'd0;
      tile_count_q <= start_tile_count;
      tiles_started_q <= '0;
      tiles_done_q <= '0;
    end else begin
      if (walk_end) begin
        walk_active_q <= 1'b0;
      end
      if (tile_fire) begin
        tiles_started_q <= tiles_started_q + 16'd1;
      end else if (tile_drop) begin
        tiles_started_q <= tiles_started_q - 16'd1;
      end
      if (tile_done) begin
        tiles_done_q <= tiles_done_q + 16'd1;
      end
    end
  end

  // Keep the compare of the started tiles with the count in a register
  // The 16-bit compare took about 280 ps of the tile offer's path into the scheduler. The register is loaded with
  // the compare that the next count will give, from the count and the started tiles, which are both registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_left_q <= 1'b0;
    end else if (start) begin
      tiles_left_q <= start_tile_count != 16'd0;
    end else if (tile_fire) begin
      tiles_left_q <= tiles_started_q + 16'd1 != tile_count_q;
    end else if (tile_drop) begin
      tiles_left_q <= 1'b1;
    end
  end

  // Remember a ring reset until the walk ends, so that a short one still ends the walk
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      walk_stopping_q <= 1'b0;
    end else if (walk_end) begin
      walk_stopping_q <= 1'b0;
    end else if (ring_in_reset & walk_active_q) begin
      walk_stopping_q <= 1'b1;
    end
  end

  // Hold the offer of an isolated walk while an earlier read is left to issue or to return. The flag is a
  // cycle old, which is safe: a tile taken in cycle t holds tile_ready low in t+1, and color_todo_q holds the
  // next offer from t+2 until that tile's last request has issued. start_isolate takes the walk's value by
  // the cycle of the start pulse, a cycle before the first offer.
  always_ff @(posedge clk) begin
    isolate_hold_q <= isolate & ~(reads_idle & colors_idle);
  end

  // Step the tile addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_address_q <= '0;
      color_address_q <= '0;
    end else if (start) begin
      meta_address_q <= start_meta_base;
      color_address_q <= start_color_base;
    end else if (tile_fire) begin
      meta_address_q <= meta_address_q + 29'd1;
      color_address_q <= color_address_q + 26'd1;
    end
  end

  // Hold the sticky errors of the walk
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pointer_error_q <= 1'b0;
      axi_error_q <= 1'b0;
      stray_beat_q <= 1'b0;
    end else begin
      pointer_error_q <= pointer_error_q | pointer_error_event;
      axi_error_q <= axi_error_q | axi_error_event;
      stray_beat_q <= stray_beat_q | stray_event;
    end
  end

`ifndef SYNTHESIS
  // Check the registered compare against the counts it stands for
  logic sim_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sim_reset_seen <= 1'b1;
    end
    if (sim_reset_seen && rst_n) begin
      a_tiles_left: assert (tiles_left_q == (tiles_started_q != tile_count_q));
    end
  end
`endif

  assign busy = walk_active_q;
  assign tiles_done = tiles_done_q;
  assign pointer_error = pointer_error_q;
  assign axi_error = axi_error_q;
  assign stray_beat = stray_beat_q;

endmodule
