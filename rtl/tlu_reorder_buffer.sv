// Fragment reorder buffer
module tlu_reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [511:0] write_data,

  input  logic [7:0]   read_enable,
  input  logic [47:0]  read_address,
  output logic [511:0] read_data,

  input  logic         arrive_valid,
  input  logic [5:0]   arrive_slot,
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic [6:0]   head,
  output logic [6:0]   arrived_pointer
);

  logic [63:0] arrived_q;
  logic [6:0]  pointer_q;
  logic [63:0] pointer_hot_q;
  logic [6:0]  room;
  logic [3:0]  present;
  logic [2:0]  advance;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    tlu_reorder_slice u_slice (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*s +: 64]),
      .read_enable   (read_enable[s]),
      .read_address  (read_address[6*s +: 6]),
      .read_data     (read_data[64*s +: 64])
    );
  end

  // Mark a slot arrived when its write is registered, a cycle before the slice write, because a
  // read of the slot is registered two cycles later at the earliest. Clear it at allocation
  for (genvar i = 0; i < 64; i++) begin : g_arrived
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived_q[i] <= 1'b0;
      end else if (arrive_valid && arrive_slot == 6'(i)) begin
        arrived_q[i] <= 1'b1;
      end else if (alloc_valid && alloc_slot == 6'(i)) begin
        arrived_q[i] <= 1'b0;
      end
    end
  end

  // Advance over up to four arrived slots a cycle, never past the head. A one-hot copy of the
  // pointer turns the four look-ups into AND-OR trees
  assign room = head - pointer_q;

  for (genvar j = 0; j < 4; j++) begin : g_look
    logic [63:0] select;

    if (j == 0) begin : g_here
      assign select = pointer_hot_q;
    end else begin : g_ahead
      assign select = {pointer_hot_q[63-j:0], pointer_hot_q[63:64-j]};
    end
    assign present[j] = (|(arrived_q & select)) & (room > 7'(j));
  end

  always_comb begin
    if (!present[0]) begin
      advance = 3'd0;
    end else if (!present[1]) begin
      advance = 3'd1;
    end else if (!present[2]) begin
      advance = 3'd2;
    end else if (!present[3]) begin
      advance = 3'd3;
    end else begin
      advance = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
      pointer_hot_q <= 64'd1;
    end else begin
      pointer_q <= pointer_q + 7'(advance);
      case (advance)
        3'd1: pointer_hot_q <= {pointer_hot_q[62:0], pointer_hot_q[63]};
        3'd2: pointer_hot_q <= {pointer_hot_q[61:0], pointer_hot_q[63:62]};
        3'd3: pointer_hot_q <= {pointer_hot_q[60:0], pointer_hot_q[63:61]};
        3'd4: pointer_hot_q <= {pointer_hot_q[59:0], pointer_hot_q[63:60]};
        default: pointer_hot_q <= pointer_hot_q;
      endcase
    end
  end

  assign arrived_pointer = pointer_q;

endmodule
