// Write-back bus station
module tlu_writeback_station (
  input  logic         clk,
  input  logic [288:0] bus_in,
  output logic [288:0] bus_out
);

  logic         valid;
  logic [287:0] payload;

  // Register the bus every cycle
  // The payload is defined at the output only with the valid bit, so it needs no load enable, and the valid bit,
  // which has only the loader's share of the edge budget, drives one register rather than 288 selects or a clock
  // gate's enable.
  always_ff @(posedge clk) begin
    valid <= bus_in[288];
    payload <= bus_in[287:0];
  end

  assign bus_out = {valid, payload};

endmodule
