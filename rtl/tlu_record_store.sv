// Quad record store of the distributor
module tlu_record_store (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [43:0]    line_valid,
  output logic           read_request,
  output logic [5:0]     read_address,
  input  logic           read_grant,
  input  logic [511:0]   read_data,

  input  logic [4:0]     group,
  input  logic           clear_valid,

  output logic [1279:0]  records,
  output logic [7:0]     entry_ready,
  output logic [15:0]    entry_planes
);

  logic [6:0]  next_block_q;
  logic [4:0]  line_q;
  logic [1:0]  position_q;
  logic [6:0]  room;
  logic [1:0]  line_left;
  logic [1:0]  count;
  logic        line_ready;
  logic        fire;
  logic [1:0]  position_next;

  logic        stage1_valid_q;
  logic [2:0]  stage1_entry_q;
  logic [1:0]  stage1_position_q;
  logic [1:0]  stage1_count_q;
  logic        stage2_valid_q;
  logic [2:0]  stage2_entry_q;
  logic [1:0]  stage2_position_q;
  logic [1:0]  stage2_count_q;

  logic [63:0]  valid_by_address;
  logic [159:0] line_block [4];
  logic [7:0]   load;
  logic [7:0]   loaded_q;
  logic [7:0]   ready_q;
  logic [7:0]   clear;
  logic [7:0]   entry_clk;

  // Read the line of the next block while the two groups in hand have room
  assign room = {group, 2'b00} + 7'd8 - next_block_q;
  assign line_left = (line_q == 5'd21) ? 2'd1 : 2'd3 - position_q;
  assign count = (room < 7'(line_left)) ? room[1:0] : line_left;
  assign valid_by_address = {10'd0, line_valid[43:22], 10'd0, line_valid[21:0]};
  assign line_ready = valid_by_address[{next_block_q[6], line_q}];
  assign read_request = line_ready & (room != 7'd0);
  assign read_address = {next_block_q[6], line_q};
  assign fire = read_request & read_grant;
  assign position_next = position_q + count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_block_q <= '0;
      line_q <= '0;
      position_q <= '0;
    end else if (fire) begin
      next_block_q <= next_block_q + 7'(count);
      if (line_q == 5'd21) begin
        line_q <= '0;
        position_q <= '0;
      end else if (position_next == 2'd3) begin
        line_q <= line_q + 5'd1;
        position_q <= '0;
      end else begin
        position_q <= position_next;
      end
    end
  end

  // Follow the macro read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= fire;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_entry_q <= next_block_q[2:0];
    stage1_position_q <= position_q;
    stage1_count_q <= count;
    stage2_entry_q <= stage1_entry_q;
    stage2_position_q <= stage1_position_q;
    stage2_count_q <= stage1_count_q;
  end

  // Cut the three block records out of the line. The fourth select never loads an entry and
  // repeats the third, so that the select stays within the array
  assign line_block[0] = read_data[159:0];
  assign line_block[1] = {read_data[335:256], read_data[239:160]};
  assign line_block[2] = read_data[495:336];
  assign line_block[3] = read_data[495:336];

  // Load each entry from its block of the line
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [2:0] offset;
    logic [1:0] source;

    assign offset = 3'(e) - stage2_entry_q;
    assign source = stage2_position_q + offset[1:0];
    assign load[e] = stage2_valid_q & (offset < {1'b0, stage2_count_q});
    assign clear[e] = clear_valid & (group[0] == 1'(e / 4));

    tlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [159:0] record_q;

    always_ff @(posedge entry_clk[e]) begin
      record_q <= line_block[source];
    end

    assign records[160*e +: 160] = record_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded_q[e] <= 1'b0;
        ready_q[e] <= 1'b0;
      end else begin
        loaded_q[e] <= load[e] | (loaded_q[e] & ~clear[e]);
        ready_q[e] <= loaded_q[e] & ~clear[e];
      end
    end

    // Decode the entry's planes less one a cycle after it is loaded
    logic [1:0] planes;

    tlu_block_planes u_planes (
      .records (records[160*e +: 160]),
      .planes  (planes)
    );

    always_ff @(posedge clk) begin
      entry_planes[2*e +: 2] <= planes;
    end
  end

  assign entry_ready = ready_q;

  logic unused_padding;
  assign unused_padding = ^{read_data[511:496], read_data[255:240]};

endmodule
