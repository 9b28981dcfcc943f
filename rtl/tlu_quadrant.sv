// Quadrant partition
module tlu_quadrant #(
  // Pixels per bank queue, 4 to 6
  parameter int WRITE_QUEUE_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_buffer,
  input  logic [3:0]   fill_block,
  input  logic [2:0]   fill_pair,
  input  logic         fill_last,
  input  logic [3:0]   fill_count,
  input  logic [15:0]  fill_pointer,
  input  logic [255:0] fill_color,

  output logic         read_ready,
  input  logic         read_req_valid,
  input  logic         read_req_buffer,
  input  logic [5:0]   read_req_quad,
  input  logic         read_req_pair,
  input  logic         read_release_valid,
  input  logic         read_release_buffer,
  output logic         read_data_valid,
  output logic [255:0] read_data,
  output logic [1:0]   read_full,
  output logic         read_older
);

  logic         pair_valid;
  logic         pair_ready;
  logic         pair_taken;
  logic         pair_buffer;
  logic [3:0]   pair_target;
  logic [3:0]   pair_space;
  logic [3:0]   pair_block;
  logic [2:0]   pair_index;
  logic         pair_last;
  logic [3:0]   pair_count;
  logic [15:0]  pair_pointer;
  logic [255:0] pair_color;
  logic [5:0]   pair_quad;

  logic [1:0][127:0] pixel_samples;

  logic [7:0]        queue_push;
  logic [7:0]        queue_space;
  logic [7:0]        queue_empty;
  logic [7:0]        write_valid;
  logic [7:0][6:0]   write_address;
  logic [7:0][63:0]  write_data;
  logic [7:0][63:0]  bank_data;

  logic [1:0]   accepting;
  logic [1:0]   queues_empty;
  logic [1:0]   bank_read;
  logic [6:0]   read_address;
  logic         release_valid;
  logic         release_buffer;

  // Tie off scan, because the chains are stitched after placement
  assign scan_out = '0;

  // Keep the inputs that only the stitched chains and the bank decode would use
  logic unused_inputs;
  assign unused_inputs = ^{test_mode, scan_in, pair_index[0]};

  // Register and skid the fill port
  tlu_fill_input u_fill_input (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_buffer  (fill_buffer),
    .fill_block   (fill_block),
    .fill_pair    (fill_pair),
    .fill_last    (fill_last),
    .fill_count   (fill_count),
    .fill_pointer (fill_pointer),
    .fill_color   (fill_color),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair_buffer  (pair_buffer),
    .pair_target  (pair_target),
    .pair_block   (pair_block),
    .pair_index   (pair_index),
    .pair_last    (pair_last),
    .pair_count   (pair_count),
    .pair_pointer (pair_pointer),
    .pair_color   (pair_color)
  );

  // Expand the pointers of both pixels
  for (genvar e = 0; e < 2; e++) begin : g_expand
    tlu_pointer_expand u_expand (
      .count   (pair_count[2*e +: 2]),
      .pointer (pair_pointer[8*e +: 8]),
      .color   (pair_color[128*e +: 128]),
      .samples (pixel_samples[e])
    );
  end

  // Map the pair to its banks, pixel 2j to x[0] = 0 and pixel 2j+1 to x[0] = 1, both at y[0] = j[0].
  // Target t = {buffer, j[0]} is the queue pair 2t and 2t+1, decoded one-hot in the fill input
  assign pair_quad = {pair_block[3:2], pair_index[2], pair_block[1:0], pair_index[1]};

  // Take the pair when its buffer is open and both queues have room. The room of every target
  // comes from registers, so the pair's own fields only pick one of four flags
  for (genvar t = 0; t < 4; t++) begin : g_target
    assign pair_space[t] = accepting[t / 2] & queue_space[2*t] & queue_space[2*t + 1];
  end

  assign pair_ready = |(pair_target & pair_space);
  assign pair_taken = pair_valid & pair_ready;

  // Queue every bank's pixels ahead of its port
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic       bank_enable;
    logic [6:0] bank_address;

    assign queue_push[k] = pair_valid & pair_target[k / 2] & pair_space[k / 2];

    tlu_write_queue #(
      .DEPTH (WRITE_QUEUE_DEPTH)
    ) u_queue (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .push          (queue_push[k]),
      .push_quad     (pair_quad),
      .push_samples  (pixel_samples[k % 2]),
      .has_space     (queue_space[k]),
      .empty         (queue_empty[k]),
      .write_valid   (write_valid[k]),
      .write_address (write_address[k]),
      .write_data    (write_data[k])
    );

    // Let the write win the bank over a read
    assign bank_enable = write_valid[k] | bank_read[k / 4];
    assign bank_address = write_valid[k] ? write_address[k] : read_address;

    tlu_bank_ram u_bank (
      .clk        (core_clk),
      .enable     (bank_enable),
      .write      (write_valid[k]),
      .address    (bank_address),
      .write_data (write_data[k]),
      .read_data  (bank_data[k])
    );
  end

  // Track empty, loading and full per buffer
  assign queues_empty[0] = &queue_empty[3:0];
  assign queues_empty[1] = &queue_empty[7:4];

  tlu_buffer_state u_buffer_state (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .pair_taken     (pair_taken),
    .pair_buffer    (pair_buffer),
    .pair_last      (pair_last),
    .queues_empty   (queues_empty),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .accepting      (accepting),
    .full           (read_full),
    .older          (read_older)
  );

  // Serve the shader's quad reads
  tlu_read_port u_read_port (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .read_ready          (read_ready),
    .read_req_valid      (read_req_valid),
    .read_req_buffer     (read_req_buffer),
    .read_req_quad       (read_req_quad),
    .read_req_pair       (read_req_pair),
    .read_release_valid  (read_release_valid),
    .read_release_buffer (read_release_buffer),
    .read_data_valid     (read_data_valid),
    .read_data           (read_data),
    .bank_read           (bank_read),
    .bank_address        (read_address),
    .bank_data           (bank_data),
    .release_valid       (release_valid),
    .release_buffer      (release_buffer)
  );

endmodule
