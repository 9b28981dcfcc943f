// Control ring node
module tlu_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Register file access
  output logic        register_write,
  output logic [7:0]  register_index,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data
);

  localparam logic [1:0] KIND_IDLE     = 2'b00;
  localparam logic [1:0] KIND_WRITE    = 2'b01;
  localparam logic [1:0] KIND_READ     = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  logic       expect_data;
  logic       target_write;
  logic       target_read;

  logic [1:0]  header_kind;
  logic [5:0]  header_hop;
  logic        header_request;
  logic        header_here;
  logic [31:0] header_out;
  logic [31:0] data_out;
  logic        header_valid;
  logic        data_valid;

  // Split the incoming word
  assign header_kind    = ring_in_data[31:30];
  assign header_hop     = ring_in_data[29:24];
  assign header_request = (header_kind == KIND_WRITE) | (header_kind == KIND_READ);
  assign header_here    = header_request & (header_hop == 6'd0);
  assign header_valid   = ring_in_valid & ~expect_data;
  assign data_valid     = ring_in_valid & expect_data;

  // Build the forwarded header
  always_comb begin
    header_out = ring_in_data;
    if (header_here) begin
      header_out[31:30] = KIND_RESPONSE;
    end else if (header_request) begin
      header_out[29:24] = header_hop - 6'd1;
    end
  end

  // Replace the data word of a read aimed at this node
  assign data_out = target_read ? register_read_data : ring_in_data;

  // Track whether the next word is a data word and what this node does with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data  <= 1'b0;
      target_write <= 1'b0;
      target_read  <= 1'b0;
    end else if (header_valid) begin
      expect_data  <= header_kind != KIND_IDLE;
      target_write <= header_here & (header_kind == KIND_WRITE);
      target_read  <= header_here & (header_kind == KIND_READ);
    end else if (data_valid) begin
      expect_data  <= 1'b0;
      target_write <= 1'b0;
      target_read  <= 1'b0;
    end
  end

  // Hold the register index of a request aimed at this node
  always_ff @(posedge clk) begin
    if (header_valid & header_here) begin
      register_index <= ring_in_data[7:0];
    end
  end

  // Write the data word of a write aimed at this node
  assign register_write      = data_valid & target_write;
  assign register_write_data = ring_in_data;

  // Register the outgoing word, dropping words while in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  // Load the outgoing data only with a word, so that it is known from reset on and holds between words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_data <= '0;
    end else if (ring_in_valid) begin
      ring_out_data <= expect_data ? data_out : header_out;
    end
  end

endmodule
