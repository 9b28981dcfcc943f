// Fill input stage
module tlu_fill_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic         fill_buffer,
  input  logic [3:0]   fill_block,
  input  logic [2:0]   fill_pair,
  input  logic         fill_last,
  input  logic [3:0]   fill_count,
  input  logic [15:0]  fill_pointer,
  input  logic [255:0] fill_color,

  output logic         pair_valid,
  input  logic         pair_ready,
  output logic         pair_buffer,
  output logic [3:0]   pair_target,
  output logic [3:0]   pair_block,
  output logic [2:0]   pair_index,
  output logic         pair_last,
  output logic [3:0]   pair_count,
  output logic [15:0]  pair_pointer,
  output logic [255:0] pair_color
);

  localparam int PayloadWidth = 289;

  logic [PayloadWidth-1:0] incoming;
  logic [PayloadWidth-1:0] main_payload;
  logic [PayloadWidth-1:0] skid_payload;
  logic                    main_valid;
  logic                    skid_valid;
  logic                    skid_valid_next;
  logic                    accept;
  logic                    main_free;
  logic [3:0]              incoming_target;

  // Decode the pair of bank queues ahead of the register, one-hot by buffer and row parity
  assign incoming_target = 4'b0001 << {fill_buffer, fill_pair[0]};

  // Pack the fill fields
  assign incoming = {incoming_target, fill_buffer, fill_block, fill_pair, fill_last, fill_count, fill_pointer,
                     fill_color};

  // Decide where the incoming pair goes
  assign accept = fill_valid & fill_ready;
  assign main_free = !main_valid | pair_ready;
  assign skid_valid_next = !main_free & (skid_valid | accept);

  // Track occupancy and register the ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      fill_ready <= !skid_valid_next;
    end
  end

  // Load the main stage, from the skid stage first
  always_ff @(posedge clk) begin
    if (main_free && (skid_valid || accept)) begin
      main_payload <= skid_valid ? skid_payload : incoming;
    end
  end

  // Capture every cycle while the skid stage is empty, so that its enable is a plain register
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_payload <= incoming;
    end
  end

  // Unpack the main stage
  assign pair_valid = main_valid;
  assign {pair_target, pair_buffer, pair_block, pair_index, pair_last, pair_count, pair_pointer, pair_color} = main_payload;

endmodule
