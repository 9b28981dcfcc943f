// South read port station
module tlu_read_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Shader side
  output logic         shader_ready,
  input  logic         shader_req_valid,
  input  logic         shader_req_buffer,
  input  logic [5:0]   shader_req_quad,
  input  logic         shader_req_pair,
  input  logic         shader_release_valid,
  input  logic         shader_release_buffer,
  output logic         shader_data_valid,
  output logic [255:0] shader_data,
  output logic [1:0]   shader_full,
  output logic         shader_older,

  // Quadrant side
  output logic         quadrant_req_valid,
  output logic         quadrant_req_buffer,
  output logic [5:0]   quadrant_req_quad,
  output logic         quadrant_req_pair,
  output logic         quadrant_release_valid,
  output logic         quadrant_release_buffer,
  input  logic         quadrant_data_valid,
  input  logic [255:0] quadrant_data,
  input  logic [1:0]   quadrant_full,
  input  logic         quadrant_older
);

  logic [1:0] release_now;
  logic [1:0] release_mask;
  logic [1:0] hidden;
  logic       data_clk;

  // Raise ready one cycle after the core reset ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shader_ready <= 1'b0;
    end else begin
      shader_ready <= 1'b1;
    end
  end

  // Register requests and releases toward the quadrant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant_req_valid     <= 1'b0;
      quadrant_release_valid <= 1'b0;
    end else begin
      quadrant_req_valid     <= shader_req_valid & shader_ready;
      quadrant_release_valid <= |release_now;
    end
  end

  always_ff @(posedge clk) begin
    quadrant_req_buffer     <= shader_req_buffer;
    quadrant_req_quad       <= shader_req_quad;
    quadrant_req_pair       <= shader_req_pair;
    quadrant_release_buffer <= shader_release_buffer;
  end

  // Decode a release accepted in this cycle.
  // Only a buffer that the pins show full can be released: a buffer that fills while an early
  // release is on its way to the quadrant would otherwise lose its tile.
  assign release_now[0] = shader_release_valid & shader_ready & ~shader_release_buffer & shader_full[0];
  assign release_now[1] = shader_release_valid & shader_ready & shader_release_buffer & shader_full[1];

  // Hide a released buffer until the quadrant's own flag has dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_mask <= 2'b00;
    end else begin
      release_mask <= release_now | (release_mask & quadrant_full);
    end
  end

  assign hidden = release_now | release_mask;

  // Register the flags, with the released buffer shown empty and not older
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shader_data_valid <= 1'b0;
      shader_full       <= 2'b00;
      shader_older      <= 1'b0;
    end else begin
      shader_data_valid <= quadrant_data_valid;
      shader_full       <= quadrant_full & ~hidden;
      shader_older      <= quadrant_older ^ hidden[quadrant_older];
    end
  end

  // Gate the read data register on the quadrant's data valid
  tlu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (quadrant_data_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    shader_data <= quadrant_data;
  end

endmodule
