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
  tlu_reset_bypass u_bypass (
    .test_mode      (test_mode),
    .pin_n          (reset_pin_n),
    .synchronized_n (stage2),
    .reset_n        (reset_n)
  );

endmodule
