// Fetch scheduler
module tlu_fetch_scheduler (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic         ring_in_reset,
  output logic         tile_drop,
  output logic         colors_idle,
  input  logic [28:0]  tile_meta_address,
  input  logic [25:0]  tile_color_address,

  input  logic         line_written,
  input  logic         line_half,
  input  logic [4:0]   line_index,
  input  logic [5:0]   line_planes,
  output logic [43:0]  line_valid,

  input  logic         records_read,
  input  logic         records_half,
  input  logic [6:0]   tail,

  output logic [5:0]   color_query,
  input  logic         color_busy,
  output logic [5:0]   color_query_next,
  input  logic         color_busy_next,
  output logic [5:0]   meta_query,
  input  logic         meta_busy,

  output logic         issue_valid,
  input  logic         issue_ready,
  output logic [6:0]   issue_id,
  output logic [39:0]  issue_address,

  output logic         alloc_valid,
  output logic [5:0]   alloc_slot,
  output logic [1:0]   alloc_plane
);

  logic [1:0]  half_busy_q;
  logic [1:0]  color_todo_q;
  logic [1:0]  records_read_q;
  logic [1:0]  release_now;
  logic [25:0] color_base_q [2];
  logic [21:0] line_valid_q [2];
  logic [1:0]  planes_q [2][64];
  logic [127:0] block_valid;
  logic [1:0]  block_planes_flat [128];

  logic        meta_active_q;
  logic        meta_half_q;
  logic [4:0]  meta_line_q;
  logic [28:0] meta_address_q;

  logic        color_half_q;
  logic [5:0]  color_block_q;
  logic [6:0]  walk_next_q;
  logic [1:0]  color_plane_q;
  logic        block_ready;
  logic [1:0]  block_planes;
  logic        block_advance;
  logic        advance_q;
  logic        next_ready_q;
  logic [1:0]  next_planes_q;
  logic        here_ready_q;
  logic [1:0]  here_planes_q;

  logic [6:0]  head_q;
  logic [5:0]  head_next_q;
  logic        head_busy_q;
  logic [1:0]  meta_gap_q;

  logic        tile_fire;
  logic        slots_full;
  logic        color_candidate;
  logic        meta_candidate;
  logic        pick_meta;
  logic        pick_color;
  logic        meta_issue;
  logic        color_issue;
  logic        last_plane;

  // Take a new tile when its buffer half is free
  assign tile_ready = ~meta_active_q & ~half_busy_q[meta_half_q];
  assign tile_fire = tile_valid & tile_ready;

  // Drop a taken tile whose first metadata request has not issued once a ring reset is seen, because a tile
  // taken before the reset can wait on the read limit, a full AR stage or the metadata spacing for hundreds of
  // cycles. The walk then ends with the tiles already started.
  assign tile_drop = ring_in_reset & meta_active_q & (meta_line_q == 5'd0);

  // Free a half once the distributor has sent its tile's last group and every color request of
  // the tile has issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_read_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (records_read && records_half == 1'(h)) begin
          records_read_q[h] <= 1'b1;
        end else if (release_now[h]) begin
          records_read_q[h] <= 1'b0;
        end
      end
    end
  end

  assign release_now = records_read_q & ~color_todo_q;

  // Track the halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_busy_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (tile_fire && meta_half_q == 1'(h)) begin
          half_busy_q[h] <= 1'b1;
        end else if (tile_drop && meta_half_q == 1'(h)) begin
          half_busy_q[h] <= 1'b0;
        end else if (release_now[h]) begin
          half_busy_q[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_todo_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (tile_fire && meta_half_q == 1'(h)) begin
          color_todo_q[h] <= 1'b1;
        end else if (tile_drop && meta_half_q == 1'(h)) begin
          color_todo_q[h] <= 1'b0;
        end else if (color_issue && last_plane && color_block_q == 6'd63 && color_half_q == 1'(h)) begin
          color_todo_q[h] <= 1'b0;
        end
      end
    end
  end

  // Flag no color request left to issue in either half
  assign colors_idle = color_todo_q == 2'b00;

  always_ff @(posedge clk) begin
    if (tile_fire) begin
      color_base_q[meta_half_q] <= tile_color_address;
    end
  end

  // Fill the plane table as metadata lines are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q[0] <= '0;
      line_valid_q[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int l = 0; l < 22; l++) begin
          if (line_written && line_half == 1'(h) && line_index == 5'(l)) begin
            line_valid_q[h][l] <= 1'b1;
          end else if (release_now[h]) begin
            line_valid_q[h][l] <= 1'b0;
          end
        end
      end
    end
  end

  // Keep the planes by block, so that the walk below needs no division by three
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar b = 0; b < 64; b++) begin : g_block
      always_ff @(posedge clk) begin
        if (line_written && line_half == 1'(h) && line_index == 5'(b / 3)) begin
          planes_q[h][b] <= line_planes[2 * (b % 3) +: 2];
        end
      end

      assign block_valid[64*h + b] = line_valid_q[h][b / 3];
      assign block_planes_flat[64*h + b] = planes_q[h][b];
    end
  end

  assign line_valid = {line_valid_q[1], line_valid_q[0]};

  // Walk the metadata lines of the newest tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_active_q <= 1'b0;
      meta_half_q <= 1'b0;
      meta_line_q <= '0;
    end else if (tile_fire) begin
      meta_active_q <= 1'b1;
      meta_line_q <= '0;
    end else if (tile_drop) begin
      meta_active_q <= 1'b0;
    end else if (meta_issue) begin
      if (meta_line_q == 5'd21) begin
        meta_active_q <= 1'b0;
        meta_half_q <= ~meta_half_q;
        meta_line_q <= '0;
      end else begin
        meta_line_q <= meta_line_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_fire) begin
      meta_address_q <= tile_meta_address;
    end
  end

  assign meta_query = {meta_half_q, meta_line_q};
  assign meta_candidate = meta_active_q & ~meta_busy;

  // Walk the planes of each block of the oldest tile. The plane count and ready flag of the
  // block in hand are registered, looked up for both the current and the next block, so that
  // the table look-up stays off the issue decision. A line written now is seen a cycle later
  assign last_plane = color_plane_q == block_planes;
  assign block_advance = color_issue & last_plane;
  assign slots_full = (head_q[6] != tail[6]) & (head_q[5:0] == tail[5:0]);
  assign color_query = head_q[5:0];
  assign color_query_next = head_next_q;
  assign color_candidate = color_todo_q[color_half_q] & block_ready & ~slots_full & ~head_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_half_q <= 1'b0;
      color_block_q <= '0;
      walk_next_q <= 7'd1;
      color_plane_q <= '0;
    end else if (color_issue) begin
      if (!last_plane) begin
        color_plane_q <= color_plane_q + 2'd1;
      end else begin
        color_plane_q <= '0;
        {color_half_q, color_block_q} <= walk_next_q;
        walk_next_q <= walk_next_q + 7'd1;
      end
    end
  end

  // Look up both blocks that the next cycle can need, and let the issue decision only choose between registers
  // Synthesis folds a select between two look-ups into the 128-entry table's decode, which put the whole look-up
  // behind the issue decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
      next_ready_q <= 1'b0;
      next_planes_q <= '0;
      here_ready_q <= 1'b0;
      here_planes_q <= '0;
    end else begin
      advance_q <= block_advance;
      next_ready_q <= block_valid[walk_next_q];
      next_planes_q <= block_planes_flat[walk_next_q];
      here_ready_q <= block_valid[{color_half_q, color_block_q}];
      here_planes_q <= block_planes_flat[{color_half_q, color_block_q}];
    end
  end

  assign block_ready = advance_q ? next_ready_q : here_ready_q;
  assign block_planes = advance_q ? next_planes_q : here_planes_q;

  // Space metadata requests at least four issue cycles apart, so that metadata writes never
  // hold the buffer port long enough to starve the distributor's record reads
  assign pick_meta = meta_candidate & (meta_gap_q == 2'd3) & ~tile_drop;
  assign pick_color = color_candidate & ~pick_meta;
  assign meta_issue = pick_meta & issue_ready;
  assign color_issue = pick_color & issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_gap_q <= 2'd3;
    end else if (meta_issue) begin
      meta_gap_q <= '0;
    end else if (issue_ready && meta_gap_q != 2'd3) begin
      meta_gap_q <= meta_gap_q + 2'd1;
    end
  end

  assign issue_valid = pick_meta | pick_color;
  assign issue_id = pick_meta ? {1'b1, meta_half_q, meta_line_q} : {1'b0, head_q[5:0]};
  assign issue_address = pick_meta ? {meta_address_q, meta_line_q, 6'd0}
                                   : {color_base_q[color_half_q], color_plane_q, color_block_q, 6'd0};

  // Allocate slots in ring order. The distributor frees them in the same order, so the free list
  // is the range from head to tail, and an old ID still in flight after a core reset makes it wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      head_next_q <= 6'd1;
    end else if (color_issue) begin
      head_q <= head_q + 7'd1;
      head_next_q <= head_next_q + 6'd1;
    end
  end

  // Register whether the head slot's ID is still in flight, looked up for the current and the next
  // head. An ID becomes busy only when this walk issues it, so a flag one cycle old can only be
  // late to clear, never late to set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_busy_q <= 1'b1;
    end else if (color_issue) begin
      head_busy_q <= color_busy_next;
    end else begin
      head_busy_q <= color_busy;
    end
  end

  assign alloc_valid = color_issue;
  assign alloc_slot = head_q[5:0];
  assign alloc_plane = color_plane_q;

`ifndef SYNTHESIS
  // Check that a color request issues only for a block whose metadata line is written
  // The line stays valid until its half is released, after the half's last request, so blocks 3m+1 and 3m+2
  // always find it valid. The check waits for the first edge in reset, like the other assertions.
  logic sim_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sim_reset_seen <= 1'b1;
    end
    if (sim_reset_seen && rst_n && color_issue) begin
      a_issue_after_line: assert (line_valid_q[color_half_q][color_block_q / 6'd3]);
    end
  end
`endif

endmodule
