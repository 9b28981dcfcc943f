// Quad read port
module tlu_read_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         read_ready,
  input  logic         read_req_valid,
  input  logic         read_req_buffer,
  input  logic [5:0]   read_req_quad,
  input  logic         read_req_pair,
  input  logic         read_release_valid,
  input  logic         read_release_buffer,
  output logic         read_data_valid,
  output logic [255:0] read_data,

  output logic [1:0]   bank_read,
  output logic [6:0]   bank_address,
  input  logic [511:0] bank_data,

  output logic         release_valid,
  output logic         release_buffer
);

  logic lookup_valid;
  logic lookup_buffer;
  logic output_clk;

  // Register requests and releases at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      bank_read <= 2'b00;
      release_valid <= 1'b0;
    end else begin
      read_ready <= 1'b1;
      bank_read[0] <= read_req_valid & read_ready & !read_req_buffer;
      bank_read[1] <= read_req_valid & read_ready & read_req_buffer;
      release_valid <= read_release_valid & read_ready;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= {read_req_quad, read_req_pair};
    release_buffer <= read_release_buffer;
  end

  // Follow the request through the bank cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      lookup_valid <= |bank_read;
      read_data_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_buffer <= bank_read[1];
  end

  // Capture bank data through one buffer mux into the gated output register
  tlu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= lookup_buffer ? bank_data[511:256] : bank_data[255:0];
  end

endmodule
