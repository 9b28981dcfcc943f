// Fragment reorder buffer
module tlu_reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [511:0] write_data,

  input  logic [7:0]   read_enable,
  input  logic [47:0]  read_address,
  output logic [511:0] read_data,

  input  logic         arrive_valid,
  input  logic [5:0]   arrive_slot,
  input  logic         free_valid,
  input  logic [63:0]  free_mask,
  output logic [63:0]  arrived
);

  logic [63:0] arrived_q;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    tlu_reorder_slice u_slice (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*s +: 64]),
      .read_enable   (read_enable[s]),
      .read_address  (read_address[6*s +: 6]),
      .read_data     (read_data[64*s +: 64])
    );
  end

  // Mark a slot arrived when its write is registered, a cycle before the slice write, because a
  // read of the slot is registered two cycles later at the earliest. Clear it when its group is
  // freed, so that a slot not yet reallocated never shows its old beat
  for (genvar i = 0; i < 64; i++) begin : g_arrived
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived_q[i] <= 1'b0;
      end else if (arrive_valid && arrive_slot == 6'(i)) begin
        arrived_q[i] <= 1'b1;
      end else if (free_valid && free_mask[i]) begin
        arrived_q[i] <= 1'b0;
      end
    end
  end

  assign arrived = arrived_q;

endmodule
