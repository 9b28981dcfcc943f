// Control ring controller and checker
`timescale 1ns/1ps

module tlu_tb_ring (
  input  logic        clk,
  output logic        in_valid,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic [31:0] out_data
);

  import tlu_tb_pkg::*;

  localparam logic [1:0] KIND_IDLE = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam logic [31:0] VERSION = 32'h0001_0002;
  localparam int READ_LIMIT_INDEX = 8;
  localparam int DEBUG_INDEX = 9;
  localparam int REGISTERS = 10;
  localparam int STATUS_INDEX = 7;

  typedef struct packed {
    logic [63:0] cycle;
    logic [31:0] word;
    logic        compare;
    logic        result;
  } expected_t;

  expected_t expected[$];
  logic [31:0] registers[REGISTERS];
  bit data_next;
  logic [1:0] header_kind;
  logic [5:0] header_hop;
  logic [7:0] header_index;

  initial begin
    registers = '{default: '0};
    data_next = 0;
    header_kind = '0;
    header_hop = '0;
    header_index = '0;
    in_valid = 1'b0;
    in_data = '0;
  end

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      2: return 32'hffff_f800;
      3: return 32'h0000_00ff;
      4: return 32'hffff_c000;
      5: return 32'h0000_00ff;
      6: return 32'h0000_ffff;
      8: return 32'h0000_007f;
      9: return 32'h0000_0001;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic void expect_word(input logic [31:0] word, input bit compare, input bit result);
    expected_t item;
    item.cycle = 64'(ring_cycle + 1);
    item.word = word;
    item.compare = compare;
    item.result = result;
    expected.push_back(item);
  endfunction

  // Work out what the node sends for one accepted word
  function automatic void model_node(input logic [31:0] word);
    int index;
    if (!data_next) begin
      header_kind = word[31:30];
      header_hop = word[29:24];
      header_index = word[7:0];
      if (header_kind == KIND_IDLE) begin
        expect_word(word, 1, 0);
      end else if (header_kind == KIND_RESPONSE) begin
        expect_word(word, 1, 0);
        data_next = 1;
      end else if (header_hop != 0) begin
        expect_word({header_kind, header_hop - 6'd1, word[23:0]}, 1, 0);
        data_next = 1;
      end else begin
        expect_word({KIND_RESPONSE, 6'd0, 16'd0, header_index}, 1, 0);
        data_next = 1;
      end
      return;
    end
    data_next = 0;
    index = int'(header_index);
    if (header_kind == KIND_RESPONSE || header_hop != 0) begin
      expect_word(word, 1, 0);
    end else if (header_kind == KIND_WRITE) begin
      expect_word(word, 1, 1);
      if (index < REGISTERS) begin
        registers[index] = word & register_mask(index);
      end
      if (index == READ_LIMIT_INDEX) begin
        ring_read_limit = int'(registers[READ_LIMIT_INDEX]);
      end
      if (index == DEBUG_INDEX) begin
        ring_isolate = int'(registers[DEBUG_INDEX]);
      end
    end else if (header_kind != KIND_READ) begin
      fail("ring: bench sent a data word after an idle marker");
    end else if (index == STATUS_INDEX) begin
      expect_word('0, 0, 1);
    end else if (index == 0) begin
      expect_word(VERSION, 1, 1);
    end else if (index < REGISTERS) begin
      expect_word(registers[index], 1, 1);
    end else begin
      expect_word('0, 1, 1);
    end
  endfunction

  always begin
    ring_item_t item;
    expected_t head;
    bit send;
    @(posedge clk);
    @(negedge clk);

    // Clear the node model while the ring is in reset
    if (ring_reset_low_edges > 0) begin
      expected.delete();
      registers = '{default: '0};
      ring_read_limit = 0;
      ring_isolate = 0;
      data_next = 0;
      if (ring_reset_low_edges >= 3 && out_valid) begin
        fail("ring: word sent on ring_out while the ring domain is in reset");
      end
    end else begin
      // Check the node output
      head = '0;
      if (expected.size() > 0) begin
        head = expected[0];
      end
      if (expected.size() > 0 && head.cycle == 64'(ring_cycle)) begin
        void'(expected.pop_front());
        if (!out_valid) begin
          fail($sformatf("ring: no word on ring_out one cycle after its input, expected %h", head.word));
        end else begin
          ring_words_out++;
          if (head.compare && out_data !== head.word) begin
            fail($sformatf("ring: ring_out %h, expected %h", out_data, head.word));
          end
          if (head.result) begin
            ring_results.push_back(out_data);
          end
        end
      end else if (expected.size() > 0 && head.cycle < 64'(ring_cycle)) begin
        void'(expected.pop_front());
        fail($sformatf("ring: expected word %h never left the node", head.word));
      end else if (out_valid) begin
        fail($sformatf("ring: unexpected word %h on ring_out", out_data));
      end
    end

    // Send the next word
    send = 0;
    item = '0;
    if (ring_send_queue.size() > 0) begin
      if (ring_send_queue[0].send_cycle == 0 || ring_send_queue[0].send_cycle <= 64'(ring_cycle)) begin
        item = ring_send_queue.pop_front();
        send = 1;
        if (item.send_cycle != 0 && item.send_cycle != 64'(ring_cycle)) begin
          fail($sformatf("ring: bench sent a timed word in cycle %0d, planned for %0d", ring_cycle,
                         item.send_cycle));
        end
      end
    end
    in_valid <= send && item.valid;
    in_data <= send ? item.word : 32'h0;
    if (send && item.valid && !item.dropped) begin
      model_node(item.word);
    end
  end

endmodule
