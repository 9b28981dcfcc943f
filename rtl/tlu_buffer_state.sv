// Tile buffer state
module tlu_buffer_state (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pair_taken,
  input  logic       pair_buffer,
  input  logic       pair_last,
  input  logic [1:0] queues_empty,

  input  logic       release_valid,
  input  logic       release_buffer,

  output logic [1:0] accepting,
  output logic [1:0] full,
  output logic       older
);

  logic [1:0] draining;
  logic [1:0] becomes_full;
  logic [1:0] released;
  logic [1:0] full_next;

  // Move each buffer through loading, draining and full
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic taken;

    assign taken = pair_taken & (pair_buffer == 1'(b));
    assign becomes_full[b] = draining[b] & queues_empty[b];
    assign released[b] = full[b] & release_valid & (release_buffer == 1'(b));
    assign full_next[b] = (full[b] & !released[b]) | becomes_full[b];

    // Hold a buffer whose last pair is queued until its banks have every word
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        draining[b] <= 1'b0;
        full[b] <= 1'b0;
      end else begin
        draining[b] <= (draining[b] & !queues_empty[b]) | (taken & pair_last);
        full[b] <= full_next[b];
      end
    end

    // Take pairs while empty or loading
    assign accepting[b] = !draining[b] & !full[b];
  end

  // Point at the buffer that became full first, and at buffer 0 when both did in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= 1'b0;
    end else if (full_next == 2'b01) begin
      older <= 1'b0;
    end else if (full_next == 2'b10) begin
      older <= 1'b1;
    end else if (full_next == 2'b11 && full == 2'b00) begin
      older <= 1'b0;
    end
  end

endmodule
