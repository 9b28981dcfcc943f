// Write-back bus driver and checker
`timescale 1ns/1ps

module tlu_tb_writeback #(
  parameter logic [31:0] SEED = 32'h5eed_0289
) (
  input  logic         clk,
  output logic [288:0] bus_in,
  input  logic [288:0] bus_out
);

  import tlu_tb_pkg::*;

  localparam int LATENCY = 2;

  logic [288:0] sent[$];
  logic [31:0] random_state;
  int checked;

  // Draw from the model's own random sequence
  function automatic int draw(input int low, input int high);
    random_state = next_state(random_state);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] draw_word();
    random_state = next_state(random_state);
    return random_state;
  endfunction

  initial begin
    random_state = SEED;
    checked = 0;
    bus_in = '0;
  end

  always begin
    logic [288:0] beat;
    logic [288:0] expected;
    @(posedge clk);
    @(negedge clk);

    // Compare the output with the input of two cycles before
    if (sent.size() == LATENCY) begin
      expected = sent.pop_front();
      if (bus_out[288] !== expected[288]) begin
        fail($sformatf("write-back: valid %b at the output, %b sent %0d cycles before", bus_out[288], expected[288],
                       LATENCY));
      end else if (expected[288] && bus_out !== expected) begin
        fail($sformatf("write-back: beat %h at the output, %h sent %0d cycles before", bus_out[287:0],
                       expected[287:0], LATENCY));
      end else if (expected[288]) begin
        checked++;
        writeback_beats = checked;
      end
    end

    // Drive a beat or an idle cycle
    beat = '0;
    if (writeback_enable && draw(0, 99) < 60) begin
      for (int i = 0; i < 9; i++) begin
        beat[32*i +: 32] = draw_word();
      end
      beat[288] = 1'b1;
    end else begin
      beat[287:0] = bus_in[287:0];
    end
    bus_in <= beat;
    sent.push_back(beat);
  end

endmodule
