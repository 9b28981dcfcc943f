// R beat write stage
module tlu_beat_steer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_arriving,
  input  logic         beat_valid,
  input  logic [6:0]   beat_id,
  input  logic [511:0] beat_data,

  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic [1:0]   alloc_plane,

  output logic         slice_write_enable,
  output logic [5:0]   slice_write_address,
  output logic [511:0] write_data
);

  logic [1:0]   slot_plane_q [64];
  logic [1:0]   rotation;
  logic [511:0] rotated;
  logic [7:0]   data_clk;

  // Record the plane of each slot at allocation
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_plane_q[alloc_slot] <= alloc_plane;
    end
  end

  // Rotate plane k by k slices, and pass metadata unrotated
  assign rotation = beat_id[6] ? 2'd0 : slot_plane_q[beat_id[5:0]];

  for (genvar s = 0; s < 8; s++) begin : g_rotate
    logic [2:0] source;

    assign source = 3'(s) - {1'b0, rotation};
    assign rotated[64*s +: 64] = beat_data[64*source +: 64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_write_enable <= 1'b0;
    end else begin
      slice_write_enable <= beat_valid & ~beat_id[6];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      slice_write_address <= beat_id[5:0];
    end
  end

  // Load the write register in each cycle that a beat arrives
  // The gates take the registered beat flag rather than beat_valid, whose ID table look-up came too late for a
  // clock gate's enable. The register is read only in the cycle after an accepted beat, under slice_write_enable.
  for (genvar s = 0; s < 8; s++) begin : g_data
    tlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_arriving),
      .test_enable (scan_en),
      .gated_clk   (data_clk[s])
    );

    logic [63:0] slice_q;

    always_ff @(posedge data_clk[s]) begin
      slice_q <= rotated[64*s +: 64];
    end

    assign write_data[64*s +: 64] = slice_q;
  end

endmodule
