// Reset synchronizer
module tlu_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // Synchronize assertion and release, so that the reset only changes on clock edges
  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  // Bypass in test mode so that the tester controls the reset
  assign reset_n = test_mode ? reset_pin_n : stage2;

endmodule
