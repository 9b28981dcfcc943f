// Fill output queue of one quadrant
module tlu_fill_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reserve,
  output logic         credit,
  output logic         credit_double,

  input  logic         allocate,
  input  logic         allocate_complete,
  input  logic         write_high,
  input  logic [27:0]  side_in,
  input  logic [127:0] color_in,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [27:0]  side_out,
  output logic [255:0] fill_color,
  output logic         pop
);

  logic [1:0]   outstanding_q;
  logic [2:0]   occupied_q;
  logic [2:0]   complete_q;
  logic [27:0]  side_q [3];
  logic [127:0] low_q [3];
  logic [127:0] high_q [2];
  logic [2:0]   occupied_shift;
  logic [2:0]   complete_shift;
  logic [2:0]   allocate_here;
  logic [2:0]   high_here;
  logic [2:0]   low_clk;
  logic [1:0]   high_clk;
  logic [2:0]   low_load;
  logic [1:0]   high_load;

  // Count entries held or in flight. A pop frees a credit in its own cycle, so three entries
  // cover the two-cycle read pipeline at one pair a cycle. An entry of more than two planes is
  // taken only into the first two places, which alone hold planes 2 and 3, at half that rate
  assign pop = complete_q[0] & fill_ready;
  assign credit = (outstanding_q != 2'd3) | pop;
  assign credit_double = ~outstanding_q[1] | (outstanding_q == 2'd2 & pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else if (reserve && !pop) begin
      outstanding_q <= outstanding_q + 2'd1;
    end else if (pop && !reserve) begin
      outstanding_q <= outstanding_q - 2'd1;
    end
  end

  // Shift down on a pop, then place the new entry after the last one
  assign occupied_shift = pop ? {1'b0, occupied_q[2:1]} : occupied_q;
  assign complete_shift = pop ? {1'b0, complete_q[2:1]} : complete_q;

  for (genvar i = 0; i < 3; i++) begin : g_position
    if (i == 0) begin : g_first
      assign allocate_here[i] = allocate & ~occupied_shift[0];
    end else begin : g_next
      assign allocate_here[i] = allocate & ~occupied_shift[i] & occupied_shift[i-1];
    end
    if (i == 2) begin : g_last
      assign high_here[i] = write_high & occupied_shift[2];
    end else begin : g_inner
      assign high_here[i] = write_high & occupied_shift[i] & ~occupied_shift[i+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
      complete_q <= '0;
    end else begin
      occupied_q <= occupied_shift | allocate_here;
      complete_q <= (complete_shift & ~allocate_here) | (allocate_here & {3{allocate_complete}}) | high_here;
    end
  end

  // Move the entry fields
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic [27:0]  side_next;
    logic [127:0] low_next;
    logic [127:0] low_entry_q;

    if (i == 2) begin : g_top
      assign side_next = side_in;
      assign low_next = color_in;
    end else begin : g_shift
      assign side_next = allocate_here[i] ? side_in : side_q[i+1];
      assign low_next = allocate_here[i] ? color_in : low_q[i+1];
    end

    assign low_load[i] = allocate_here[i] | pop;

    always_ff @(posedge clk) begin
      if (allocate_here[i] || pop) begin
        side_q[i] <= side_next;
      end
    end

    tlu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load[i]),
      .test_enable (scan_en),
      .gated_clk   (low_clk[i])
    );

    always_ff @(posedge low_clk[i]) begin
      low_entry_q <= low_next;
    end

    assign low_q[i] = low_entry_q;
  end

  for (genvar i = 0; i < 2; i++) begin : g_high
    logic [127:0] high_next;
    logic [127:0] high_entry_q;

    if (i == 1) begin : g_top
      assign high_next = color_in;
    end else begin : g_shift
      assign high_next = high_here[i] ? color_in : high_q[i+1];
    end

    assign high_load[i] = high_here[i] | pop;

    tlu_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_load[i]),
      .test_enable (scan_en),
      .gated_clk   (high_clk[i])
    );

    always_ff @(posedge high_clk[i]) begin
      high_entry_q <= high_next;
    end

    assign high_q[i] = high_entry_q;
  end

`ifndef SYNTHESIS
  // Check that planes 2 and 3 never land in the third place
  // The check waits for the first edge in reset, because until then the entry flags hold their power-up state.
  logic sim_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sim_reset_seen <= 1'b1;
    end
    if (sim_reset_seen && rst_n) begin
      a_high_not_third: assert (!high_here[2]);
    end
  end
`endif

  // Drive the head entry
  assign fill_valid = complete_q[0];
  assign side_out = side_q[0];
  assign fill_color = {high_q[0][127:64], low_q[0][127:64], high_q[0][63:0], low_q[0][63:0]};

endmodule
