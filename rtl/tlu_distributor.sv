// Pixel distributor
module tlu_distributor (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [43:0]    line_valid,
  output logic           meta_read_request,
  output logic [5:0]     meta_read_address,
  input  logic           meta_read_grant,
  input  logic [511:0]   meta_read_data,

  input  logic [63:0]    arrived,
  output logic [6:0]     tail,
  output logic           free_valid,
  output logic [63:0]    free_mask,
  output logic [7:0]     slice_read_enable,
  output logic [47:0]    slice_read_address,
  input  logic [511:0]   slice_read_data,

  output logic           records_read,
  output logic           records_half,
  output logic           tile_done,
  output logic           pointer_error_event,

  output logic [3:0]     fill_valid,
  input  logic [3:0]     fill_ready,
  output logic [3:0]     fill_buffer,
  output logic [15:0]    fill_block,
  output logic [11:0]    fill_pair,
  output logic [3:0]     fill_last,
  output logic [15:0]    fill_count,
  output logic [63:0]    fill_pointer,
  output logic [1023:0]  fill_color
);

  logic [1279:0] records;
  logic [7:0]    entry_ready;
  logic [15:0]   entry_planes;

  logic [4:0]    group_q;
  logic [4:0]    prepare_group_q;
  logic [6:0]    prepare_pointer_q;
  logic [6:0]    tail_q;

  logic          prepared_q;
  logic [23:0]   prepared_base_q;
  logic [7:0]    prepared_planes_q;
  logic [4:0]    prepared_total_q;
  logic [63:0]   prepared_mask_q;
  logic [63:0]   slot_mask;
  logic          prepared_double_q;
  logic [3:0]    prepared_index_q;

  logic          current_q;
  logic [23:0]   current_base_q;
  logic [7:0]    current_planes_q;
  logic [4:0]    current_total_q;
  logic [63:0]   current_mask_q;
  logic          current_double_q;
  logic [3:0]    current_index_q;
  logic [2:0]    step_q;
  logic          second_q;

  logic [19:0]   half_start_q [2];
  logic [4:0]    half_total_q [2];
  logic [7:0]    half_planes_q [2];
  logic [1:0]    half_double_q;
  logic [1:0]    half_ready_q;
  logic [4:0]    total;
  logic          prepare;
  logic          prepared_arrived;
  logic          take;
  logic          start_now;
  logic          active;
  logic [23:0]   active_base;
  logic [7:0]    active_planes;
  logic          active_double;
  logic [3:0]    active_index;
  logic [4:0]    active_total;
  logic          credit_all;
  logic          go;
  logic          allocate_op;
  logic          final_step;
  logic          group_done;
  logic [2:0]    rotation;
  logic [3:0]    credit;
  logic [3:0]    credit_double;
  logic [3:0]    pop;

  logic [5:0]    lane_address [8];
  logic [7:0]    lane_enable;

  logic          stage1_allocate_q;
  logic          stage1_complete_q;
  logic          stage1_high_q;
  logic [2:0]    stage1_rotation_q;
  logic [111:0]  stage1_side_q;
  logic          stage2_allocate_q;
  logic          stage2_complete_q;
  logic          stage2_high_q;
  logic [2:0]    stage2_rotation_q;
  logic [111:0]  stage2_side_q;
  logic [511:0]  rotated;
  logic [7:0]    bad_pointer;

  logic [3:0]    toggle_q;
  logic [3:0]    sent_q;
  logic [3:0]    sent_now;

  tlu_record_store u_records (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .line_valid   (line_valid),
    .read_request (meta_read_request),
    .read_address (meta_read_address),
    .read_grant   (meta_read_grant),
    .read_data    (meta_read_data),
    .group        (group_q),
    .clear_valid  (group_done),
    .records      (records),
    .entry_ready  (entry_ready),
    .entry_planes (entry_planes)
  );

  // Sum the plane counts of each half of the record entries a cycle ahead
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [7:0] planes;
    logic [2:0] size [4];
    logic [4:0] start [4];

    assign planes = entry_planes[8*h +: 8];

    for (genvar q = 0; q < 4; q++) begin : g_size
      assign size[q] = 3'(planes[2*q +: 2]) + 3'd1;
    end

    assign start[0] = 5'd0;
    assign start[1] = 5'(size[0]);
    assign start[2] = start[1] + 5'(size[1]);
    assign start[3] = start[2] + 5'(size[2]);

    always_ff @(posedge clk) begin
      half_start_q[h] <= {start[3], start[2], start[1], start[0]};
      half_total_q[h] <= start[3] + 5'(size[3]);
      half_planes_q[h] <= planes;
      half_double_q[h] <= planes[1] | planes[3] | planes[5] | planes[7];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_ready_q[h] <= 1'b0;
      end else begin
        half_ready_q[h] <= (&entry_ready[4*h +: 4]) & ~(group_done & (group_q[0] == 1'(h)));
      end
    end
  end

  // Prepare the slots of the next group
  assign prepare = half_ready_q[prepare_group_q[0]] & ~prepared_q;
  assign total = half_total_q[prepare_group_q[0]];

  for (genvar i = 0; i < 64; i++) begin : g_slot
    logic [5:0] offset;

    assign offset = 6'(i) - prepare_pointer_q[5:0];
    assign slot_mask[i] = 7'(offset) < 7'(total);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared_q <= 1'b0;
      prepare_group_q <= '0;
      prepare_pointer_q <= '0;
    end else begin
      if (prepare) begin
        prepared_q <= 1'b1;
        prepare_group_q <= prepare_group_q + 5'd1;
        prepare_pointer_q <= prepare_pointer_q + 7'(total);
      end else if (take) begin
        prepared_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      for (int q = 0; q < 4; q++) begin
        prepared_base_q[6*q +: 6] <= prepare_pointer_q[5:0] + 6'(half_start_q[prepare_group_q[0]][5*q +: 5]);
      end
      prepared_planes_q <= half_planes_q[prepare_group_q[0]];
      prepared_total_q <= total;
      prepared_mask_q <= slot_mask;
      prepared_double_q <= half_double_q[prepare_group_q[0]];
      prepared_index_q <= prepare_group_q[3:0];
    end
  end

  // Start a group once all its color beats have arrived. An idle distributor issues the first step
  // from the prepared registers in the same cycle
  assign prepared_arrived = &(arrived | ~prepared_mask_q);
  assign start_now = prepared_q & prepared_arrived & ~current_q;
  assign active = current_q | start_now;
  assign active_base = current_q ? current_base_q : prepared_base_q;
  assign active_planes = current_q ? current_planes_q : prepared_planes_q;
  assign active_double = current_q ? current_double_q : prepared_double_q;
  assign active_index = current_q ? current_index_q : prepared_index_q;
  assign active_total = current_q ? current_total_q : prepared_total_q;
  assign final_step = (step_q == 3'd7) & (~active_double | second_q);
  assign group_done = go & final_step;
  assign take = prepared_q & prepared_arrived & (~current_q | group_done);

  // Step through the eight pixel pairs. A group with a block of more than two planes takes two
  // cycles per pair: planes 0 and 1, then planes 2 and 3 from the slices two further on, which
  // the queue writes into the same entry. The quadrants still never share a slice
  assign allocate_op = ~second_q;
  assign credit_all = active_double ? &credit_double : &credit;
  assign go = active & (second_q | credit_all);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_q <= 1'b0;
      step_q <= '0;
      second_q <= 1'b0;
    end else begin
      if (take) begin
        current_q <= 1'b1;
      end else if (group_done) begin
        current_q <= 1'b0;
      end
      if (go) begin
        if (active_double && !second_q) begin
          second_q <= 1'b1;
        end else begin
          second_q <= 1'b0;
          step_q <= step_q + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_base_q <= prepared_base_q;
      current_planes_q <= prepared_planes_q;
      current_total_q <= prepared_total_q;
      current_mask_q <= prepared_mask_q;
      current_double_q <= prepared_double_q;
      current_index_q <= prepared_index_q;
    end
  end

  // Free the group's slots and records after its last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= '0;
      tail_q <= '0;
    end else if (group_done) begin
      group_q <= group_q + 5'd1;
      tail_q <= tail_q + 7'(active_total);
    end
  end

  assign tail = tail_q;
  assign free_valid = group_done;
  assign free_mask = current_mask_q;
  assign records_read = group_done & (active_index == 4'd15);
  assign records_half = group_q[4];

  // Address the slices: lane 2q+m carries plane m (or 2+m on the second pass) of quadrant q
  assign rotation = step_q + {second_q, 1'b0};

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [1:0] plane;

    assign plane = {second_q, 1'(l % 2)};
    assign lane_address[l] = active_base[6*(l/2) +: 6] + 6'(plane);
    assign lane_enable[l] = plane <= active_planes[2*(l/2) +: 2];
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [2:0] lane;

    assign lane = 3'(s) - rotation;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_read_enable[s] <= 1'b0;
      end else begin
        slice_read_enable[s] <= go & lane_enable[lane];
      end
    end

    always_ff @(posedge clk) begin
      slice_read_address[6*s +: 6] <= lane_address[lane];
    end
  end

  // Carry each quadrant's pair records alongside the slice reads. The fields load every cycle and
  // count only under their valid bits, which keeps the late go signal off their enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_allocate_q <= 1'b0;
      stage1_high_q <= 1'b0;
      stage2_allocate_q <= 1'b0;
      stage2_high_q <= 1'b0;
    end else begin
      stage1_allocate_q <= go & allocate_op;
      stage1_high_q <= go & second_q;
      stage2_allocate_q <= stage1_allocate_q;
      stage2_high_q <= stage1_high_q;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_side
    logic [2:0]  pair;
    logic [19:0] pixels;

    assign pair = step_q + 3'(2 * q);
    assign pixels = records[160 * (4 * group_q[0] + q) + 20 * pair +: 20];

    always_ff @(posedge clk) begin
      stage1_side_q[28*q +: 28] <= {step_q == 3'd7 && active_index == 4'd15,
                                    pair,
                                    active_index,
                                    pixels[19:12], pixels[9:2],
                                    pixels[11:10], pixels[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    stage1_complete_q <= ~active_double;
    stage1_rotation_q <= rotation;
    stage2_complete_q <= stage1_complete_q;
    stage2_rotation_q <= stage1_rotation_q;
    stage2_side_q <= stage1_side_q;
  end

  // Check the pointers of each pixel against its count
  for (genvar q = 0; q < 4; q++) begin : g_check
    for (genvar e = 0; e < 2; e++) begin : g_pixel
      logic [1:0] count;
      logic [7:0] pointers;

      assign count = stage2_side_q[28*q + 2*e +: 2];
      assign pointers = stage2_side_q[28*q + 4 + 8*e +: 8];
      assign bad_pointer[2*q+e] = (pointers[1:0] > count) | (pointers[3:2] > count)
                                | (pointers[5:4] > count) | (pointers[7:6] > count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_error_event <= 1'b0;
    end else begin
      pointer_error_event <= stage2_allocate_q & (|bad_pointer);
    end
  end

  // Undo the rotation of the slices: quadrant q takes chunks 2q and 2q+1
  for (genvar c = 0; c < 8; c++) begin : g_rotate
    logic [2:0] source;

    assign source = 3'(c) + stage2_rotation_q;
    assign rotated[64*c +: 64] = slice_read_data[64*source +: 64];
  end

  // Queue two pixels per quadrant toward the partitions
  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic [127:0] colors;
    logic [27:0]  side;

    assign colors = {rotated[128*q + 127 -: 32], rotated[128*q + 63 -: 32],
                     rotated[128*q + 95 -: 32], rotated[128*q + 31 -: 32]};

    tlu_fill_queue u_queue (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .reserve           (go & allocate_op),
      .credit            (credit[q]),
      .credit_double     (credit_double[q]),
      .allocate          (stage2_allocate_q),
      .allocate_complete (stage2_complete_q),
      .write_high        (stage2_high_q),
      .side_in           (stage2_side_q[28*q +: 28]),
      .color_in          (colors),
      .fill_valid        (fill_valid[q]),
      .fill_ready        (fill_ready[q]),
      .side_out          (side),
      .fill_color        (fill_color[256*q +: 256]),
      .pop               (pop[q])
    );

    assign fill_last[q] = side[27];
    assign fill_pair[3*q +: 3] = side[26:24];
    assign fill_block[4*q +: 4] = side[23:20];
    assign fill_pointer[16*q +: 16] = side[19:4];
    assign fill_count[4*q +: 4] = side[3:0];
  end

  // Toggle each quadrant's tile buffer at its last pair
  assign sent_now = pop & fill_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_q <= '0;
    end else begin
      toggle_q <= toggle_q ^ sent_now;
    end
  end

  assign fill_buffer = toggle_q;

  // Count a tile once all four quadrants have sent their last pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
      tile_done <= 1'b0;
    end else begin
      tile_done <= &(sent_q | sent_now);
      sent_q <= (&(sent_q | sent_now)) ? 4'd0 : (sent_q | sent_now);
    end
  end

endmodule
