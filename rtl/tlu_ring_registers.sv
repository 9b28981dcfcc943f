// Control ring registers
module tlu_ring_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the ring node
  input  logic        write,
  input  logic [7:0]  index,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Configuration toward the crossing
  output logic        start_command,
  output logic [28:0] meta_base,
  output logic [25:0] color_base,
  output logic [15:0] tile_count,
  output logic [6:0]  read_limit,
  output logic        debug_isolate,

  // Status fields
  input  logic        status_busy,
  input  logic        status_start_pending,
  input  logic        status_pointer_error,
  input  logic        status_axi_error,
  input  logic        status_start_dropped,
  input  logic        status_stray_beat,
  input  logic [15:0] status_tiles_done
);

  localparam logic [7:0]  INDEX_VERSION       = 8'd0;
  localparam logic [7:0]  INDEX_CONTROL       = 8'd1;
  localparam logic [7:0]  INDEX_META_BASE_LO  = 8'd2;
  localparam logic [7:0]  INDEX_META_BASE_HI  = 8'd3;
  localparam logic [7:0]  INDEX_COLOR_BASE_LO = 8'd4;
  localparam logic [7:0]  INDEX_COLOR_BASE_HI = 8'd5;
  localparam logic [7:0]  INDEX_TILE_COUNT    = 8'd6;
  localparam logic [7:0]  INDEX_STATUS        = 8'd7;
  localparam logic [7:0]  INDEX_READ_LIMIT    = 8'd8;
  localparam logic [7:0]  INDEX_DEBUG         = 8'd9;
  localparam logic [31:0] VERSION             = 32'h0001_0002;

  logic [20:0] meta_base_low;
  logic [7:0]  meta_base_high;
  logic [17:0] color_base_low;
  logic [7:0]  color_base_high;

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_base_low   <= '0;
      meta_base_high  <= '0;
      color_base_low  <= '0;
      color_base_high <= '0;
      tile_count      <= '0;
      read_limit      <= '0;
      debug_isolate   <= 1'b0;
    end else if (write) begin
      if (index == INDEX_META_BASE_LO) begin
        meta_base_low <= write_data[31:11];
      end
      if (index == INDEX_META_BASE_HI) begin
        meta_base_high <= write_data[7:0];
      end
      if (index == INDEX_COLOR_BASE_LO) begin
        color_base_low <= write_data[31:14];
      end
      if (index == INDEX_COLOR_BASE_HI) begin
        color_base_high <= write_data[7:0];
      end
      if (index == INDEX_TILE_COUNT) begin
        tile_count <= write_data[15:0];
      end
      if (index == INDEX_READ_LIMIT) begin
        read_limit <= write_data[6:0];
      end
      if (index == INDEX_DEBUG) begin
        debug_isolate <= write_data[0];
      end
    end
  end

  // Decode the start command
  assign start_command = write & (index == INDEX_CONTROL) & write_data[0];

  assign meta_base  = {meta_base_high, meta_base_low};
  assign color_base = {color_base_high, color_base_low};

  // Select the register to read
  always_comb begin
    case (index)
      INDEX_VERSION:       read_data = VERSION;
      INDEX_META_BASE_LO:  read_data = {meta_base_low, 11'd0};
      INDEX_META_BASE_HI:  read_data = {24'd0, meta_base_high};
      INDEX_COLOR_BASE_LO: read_data = {color_base_low, 14'd0};
      INDEX_COLOR_BASE_HI: read_data = {24'd0, color_base_high};
      INDEX_TILE_COUNT:    read_data = {16'd0, tile_count};
      INDEX_STATUS:        read_data = {status_tiles_done, 10'd0, status_stray_beat, status_start_dropped, status_axi_error, status_pointer_error, status_start_pending, status_busy};
      INDEX_READ_LIMIT:    read_data = {25'd0, read_limit};
      INDEX_DEBUG:         read_data = {31'd0, debug_isolate};
      default:             read_data = 32'd0;
    endcase
  end

endmodule
