// Bank write queue
module tlu_write_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [5:0]   push_quad,
  input  logic [127:0] push_samples,
  output logic         has_space,
  output logic         empty,

  output logic         write_valid,
  output logic [6:0]   write_address,
  output logic [63:0]  write_data
);

  localparam int EntryWidth = 134;
  localparam int CountWidth = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                 write_slot;
  logic [DEPTH-1:0]                 read_slot;
  logic [CountWidth-1:0]            count;
  logic [CountWidth-1:0]            count_next;
  logic [CountWidth-1:0]            count_popped;
  logic [CountWidth-1:0]            count_pushed;
  logic                             second_word;
  logic                             pop;
  logic [DEPTH-1:0][EntryWidth-1:0] selected;
  logic [EntryWidth-1:0]            head;

  // Store each pixel in its own clock-gated entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [EntryWidth-1:0] stored;

    tlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_quad, push_samples};
    end

    assign selected[i] = stored & {EntryWidth{read_slot[i]}};
  end

`ifndef SYNTHESIS
  // Check that no entry's clock gate opens without a push, so that a free entry keeps its old word
  // The check waits for the first edge in reset, like the other assertions of the loader.
  logic             sim_reset_seen = 1'b0;
  logic [DEPTH-1:0] sim_gate_enable;

  for (genvar i = 0; i < DEPTH; i++) begin : g_sim_gate
    assign sim_gate_enable[i] = g_entry[i].u_gate.enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sim_reset_seen <= 1'b1;
    end
    if (sim_reset_seen && !push) begin
      a_gate_closed_without_push: assert (sim_gate_enable == '0);
    end
  end
`endif

  // Read the head entry through the one-hot read slot
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | selected[i];
    end
  end

  // Retire a pixel with its second word. The flags are worked out for both outcomes of the push,
  // which arrives late, so that it only selects between them
  assign pop = !empty & second_word;
  assign count_popped = count - CountWidth'(pop);
  assign count_pushed = count_popped + CountWidth'(1);
  assign count_next = push ? count_pushed : count_popped;

  // Advance slots, count and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
      has_space <= 1'b1;
      empty <= 1'b1;
      second_word <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      if (!empty) begin
        second_word <= !second_word;
      end
      count <= count_next;
      has_space <= push ? (count_pushed != CountWidth'(DEPTH)) : (count_popped != CountWidth'(DEPTH));
      empty <= !push && count_popped == '0;
    end
  end

  // Issue one bank word per cycle while the queue holds a pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= !empty;
    end
  end

  // Register the bank inputs without an enable
  always_ff @(posedge clk) begin
    write_address <= {head[133:128], second_word};
    write_data <= second_word ? head[127:64] : head[63:0];
  end

endmodule
