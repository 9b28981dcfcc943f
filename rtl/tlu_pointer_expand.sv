// Sample pointer expansion
module tlu_pointer_expand (
  input  logic [1:0]   count,
  input  logic [7:0]   pointer,
  input  logic [127:0] color,
  output logic [127:0] samples
);

  // Select the named fragment, or fragment 0 when the pixel does not have it
  for (genvar s = 0; s < 4; s++) begin : g_sample
    logic [1:0] fragment;
    assign fragment = (pointer[2*s +: 2] > count) ? 2'd0 : pointer[2*s +: 2];
    assign samples[32*s +: 32] = color[32*fragment +: 32];
  end

endmodule
