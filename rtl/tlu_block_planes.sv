// Block plane count decoder
module tlu_block_planes (
  input  logic [159:0] records,
  output logic [1:0]   planes
);

  logic [15:0] count_high;
  logic [15:0] count_low;
  logic [15:0] unused_pointers;

  // Gather the fragment counts less one of the 16 pixels
  for (genvar p = 0; p < 16; p++) begin : g_pixel
    assign count_high[p] = records[10*p+1];
    assign count_low[p] = records[10*p];
    assign unused_pointers[p] = ^records[10*p+2 +: 8];
  end

  // Take the largest count less one, which is the block's planes less one
  assign planes[1] = |count_high;
  assign planes[0] = planes[1] ? |(count_high & count_low) : |count_low;

endmodule
