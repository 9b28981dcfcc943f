// Write-back bus station
module tlu_writeback_station (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [288:0] bus_in,
  output logic [288:0] bus_out
);

  logic         valid;
  logic [287:0] payload;
  logic         payload_clk;

  // Register the valid bit every cycle
  always_ff @(posedge clk) begin
    valid <= bus_in[288];
  end

  // Gate the payload clock on the incoming valid bit
  tlu_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (bus_in[288]),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // Load the payload of a valid beat
  always_ff @(posedge payload_clk) begin
    payload <= bus_in[287:0];
  end

  assign bus_out = {valid, payload};

endmodule
