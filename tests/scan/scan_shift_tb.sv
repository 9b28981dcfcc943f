// Scan shift testbench
module scan_shift_tb;

  `include "scan_shift_dut.svh"

  logic [CHAINS-1:0] pattern [CYCLES];
  int observed;

  // Shift one pattern bit a cycle into every chain and log the outputs just before each rising edge
  initial begin
    $readmemb("pattern.mem", pattern);
    observed = $fopen("observed.txt", "w");
    clock = 1'b0;
    $display("scan_shift_tb: %0d chains, %0d cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_input = pattern[cycle];
      #5;
      $fdisplay(observed, "%b", scan_output);
      clock = 1'b1;
      #5;
      clock = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: cycle %0d", cycle + 1);
      end
    end
    $fclose(observed);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
