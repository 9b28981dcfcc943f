// Shader read port model
`timescale 1ns/1ps

module tlu_tb_shader #(
  parameter int PORT = 0,
  parameter logic [31:0] SEED = 32'h0bad_5eed
) (
  input  logic         clk,
  input  logic         ready,
  output logic         req_valid,
  output logic         req_buffer,
  output logic [5:0]   req_quad,
  output logic         req_pair,
  output logic         release_valid,
  output logic         release_buffer,
  input  logic         data_valid,
  input  logic [255:0] data,
  input  logic [1:0]   full,
  input  logic         older
);

  import tlu_reference_pkg::*;
  import tlu_tb_pkg::*;

  localparam int WORDS = 2 * QUADRANT_QUADS;
  localparam int READ_LATENCY = 5;
  localparam int RELEASE_WINDOW = 64;

  typedef enum logic [1:0] {
    SHADER_IDLE,
    SHADER_WAIT_START,
    SHADER_READING,
    SHADER_WAIT_RELEASE
  } shader_state_t;

  typedef struct packed {
    logic [63:0] cycle;
    logic        buffer;
    logic [6:0]  word;
    logic        check;
  } request_t;

  request_t outstanding[$];
  logic [255:0] words[WORDS];
  int order[WORDS];
  int issued;
  int returned;
  shader_state_t state;
  int selected;
  int expected_read_buffer;
  int expected_fill_buffer;
  longint release_cycle[2];
  longint bogus_release_cycle;
  longint storm_cycle[2];
  logic [1:0] previous_full;
  int epoch;
  longint wait_until;
  longint idle_until;
  bit was_in_reset;
  bit first_access_pending;
  logic [31:0] random_state;

  // Draw from the model's own random sequence
  function automatic int draw(input int low, input int high);
    random_state = next_state(random_state);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  initial begin
    issued = 0;
    returned = 0;
    state = SHADER_IDLE;
    selected = 0;
    expected_read_buffer = 0;
    expected_fill_buffer = 0;
    release_cycle = '{default: -1000};
    bogus_release_cycle = -1;
    storm_cycle = '{default: -1000};
    previous_full = '0;
    epoch = 0;
    wait_until = 0;
    idle_until = 0;
    was_in_reset = 0;
    first_access_pending = 0;
    random_state = SEED;
    req_valid = 1'b0;
    req_buffer = 1'b0;
    req_quad = '0;
    req_pair = 1'b0;
    release_valid = 1'b0;
    release_buffer = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      words[i] = '0;
      order[i] = i;
    end
  end

  // Read the words in the reverse of their write order, in which quadrant q takes the pairs of a block from pair 2q on
  function automatic void plan_latest_first();
    bit placed[WORDS];
    int count;
    int pair;
    int quad;
    placed = '{default: 0};
    count = 0;
    for (int block = 15; block >= 0; block--) begin
      for (int step = 7; step >= 0; step--) begin
        pair = (step + 2 * PORT) % 8;
        quad = 8 * (2 * (block / 4) + pair / 4) + 2 * (block % 4) + (pair / 2) % 2;
        for (int sample_pair = 0; sample_pair < 2; sample_pair++) begin
          if (!placed[2 * quad + sample_pair]) begin
            placed[2 * quad + sample_pair] = 1;
            order[count] = 2 * quad + sample_pair;
            count++;
          end
        end
      end
    end
  endfunction

  // Set up the read order of one tile
  function automatic void plan_reads();
    int swap;
    logic [6:0] other;
    for (int i = 0; i < WORDS; i++) begin
      order[i] = i;
    end
    if (shader_eager) begin
      plan_latest_first();
    end else if (shader_shuffle) begin
      for (int i = WORDS - 1; i > 0; i--) begin
        other = 7'(draw(0, i));
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
    end
    issued = 0;
    returned = 0;
  endfunction

  // Compare the words read with the next tile of the stream
  function automatic void check_tile();
    tile_entry_t entry;
    logic [255:0] expected;
    int mismatches;
    int index;
    index = tiles_consumed[PORT];
    if (index >= tile_stream.size()) begin
      fail($sformatf("port %0d: buffer %0d full with no tile expected (tile %0d since reset)", PORT, selected, index));
      tiles_consumed[PORT]++;
      return;
    end
    entry = tile_stream[index];
    mismatches = 0;
    for (int word = 0; word < WORDS; word++) begin
      expected = read_data(entry.surface, int'(entry.tile), PORT, word / 2, word % 2);
      if (words[word] !== expected) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("port %0d: walk %0d tile %0d buffer %0d quad %0d pair %0d read %h, expected %h",
                         PORT, entry.walk, entry.tile, selected, word / 2, word % 2, words[word], expected));
        end
      end
    end
    if (mismatches > 3) begin
      $display("[%0t] port %0d: %0d words of walk %0d tile %0d differ", $realtime, PORT, mismatches,
               entry.walk, entry.tile);
    end
    tiles_consumed[PORT]++;
    note_progress();
  endfunction

  always begin
    request_t request;
    bit issue;
    bit do_release;
    logic release_target;
    int candidate;
    logic [1:0] rise;
    int first_fill;
    @(posedge clk);
    @(negedge clk);

    issue = 0;
    do_release = 0;
    release_target = 1'b0;
    request = '0;

    // Restart after a core reset
    if (epoch != reset_epoch) begin
      epoch = reset_epoch;
      expected_read_buffer = 0;
      expected_fill_buffer = 0;
      state = SHADER_IDLE;
      idle_until = 0;
      release_cycle = '{default: -1000};
      bogus_release_cycle = -1;
    end

    if (core_reset_low_edges > 0) begin
      outstanding.delete();
      state = SHADER_IDLE;
      previous_full = '0;
      was_in_reset = 1;
    end else begin
      // Check read data at exactly five cycles
      if (outstanding.size() > 0 && outstanding[0].cycle + 64'(READ_LATENCY) == 64'(core_cycle)) begin
        request = outstanding.pop_front();
        if (!data_valid) begin
          fail($sformatf("port %0d: no read data %0d cycles after the request of buffer %0d word %0d",
                         PORT, READ_LATENCY, request.buffer, request.word));
        end else if (request.check) begin
          words[request.word] = data;
          returned++;
        end
      end else if (data_valid) begin
        fail($sformatf("port %0d: read data valid without an accepted request %0d cycles before", PORT,
                       READ_LATENCY));
      end

      if (ready) begin
        // Check the older flag against the full flags and the tile order
        if (full == 2'b01 && older != 1'b0 || full == 2'b10 && older != 1'b1) begin
          fail($sformatf("port %0d: older flag %0d while only buffer %0d is full", PORT, older, full[1]));
        end
        if (full == 2'b11 && int'(older) != expected_read_buffer) begin
          fail($sformatf("port %0d: older flag %0d with both buffers full, buffer %0d holds the older tile", PORT,
                         older, expected_read_buffer));
        end

        // Check that a released buffer stays not full
        for (int b = 0; b < 2; b++) begin
          if (core_cycle > release_cycle[b] && core_cycle <= release_cycle[b] + longint'(RELEASE_WINDOW) && full[b]) begin
            fail($sformatf("port %0d: buffer %0d shown full %0d cycles after its release", PORT, b,
                           core_cycle - release_cycle[b]));
          end
        end

        // Record buffers as they fill, which must alternate
        rise = full & ~previous_full;
        first_fill = expected_fill_buffer;
        for (int n = 0; n < 2; n++) begin
          int b;
          b = (n == 0) ? first_fill : 1 - first_fill;
          if (rise[b]) begin
            if (b != expected_fill_buffer) begin
              fail($sformatf("port %0d: buffer %0d filled, expected buffer %0d", PORT, b, expected_fill_buffer));
            end
            expected_fill_buffer = 1 - b;
            full_rise_cycle[PORT].push_back(core_cycle);
            if (storm_cycle[b] == core_cycle - 1) begin
              shader_storm_before_full++;
            end
            if (shader_bogus_release && full[1-b] == 1'b0 && core_cycle > release_cycle[1-b] + 16) begin
              bogus_release_cycle = core_cycle + longint'(draw(2, 12));
            end
          end
        end

        // Check that a buffer empties only in the cycle after its release
        for (int b = 0; b < 2; b++) begin
          if (previous_full[b] && !full[b] && release_cycle[b] != core_cycle - 1) begin
            fail($sformatf("port %0d: buffer %0d emptied with no release in the cycle before", PORT, b));
          end
        end
        previous_full = full;

        // Access the port in its first cycle out of reset
        if (first_access_pending) begin
          first_access_pending = 0;
          was_in_reset = 0;
          if (full != 2'b00) begin
            fail($sformatf("port %0d: full flags %b after a core reset", PORT, full));
          end
          issue = 1;
          request.buffer = 1'b0;
          request.word = 7'(draw(0, WORDS - 1));
          request.check = 1'b0;
          do_release = 1;
          release_target = 1'b1;
          $display("[%0t] port %0d: read and release in the first cycle out of reset", $realtime, PORT);
        end

        // Step the reading of full buffers
        case (state)
          SHADER_IDLE: begin
            candidate = -1;
            if (full == 2'b11) begin
              candidate = int'(older);
            end else if (full == 2'b01) begin
              candidate = 0;
            end else if (full == 2'b10) begin
              candidate = 1;
            end
            if (candidate >= 0 && core_cycle >= idle_until) begin
              if (candidate != expected_read_buffer) begin
                fail($sformatf("port %0d: flags offer buffer %0d (full %b, older %0d), expected buffer %0d next",
                               PORT, candidate, full, older, expected_read_buffer));
              end
              selected = candidate;
              if (full == 2'b11) begin
                shader_both_full_selections++;
              end
              if (shader_eager) begin
                plan_reads();
                issue = 1;
                request.buffer = 1'(selected);
                request.word = 7'(order[0]);
                request.check = 1'b1;
                issued = 1;
                shader_eager_tiles++;
                state = SHADER_READING;
              end else begin
                wait_until = core_cycle + longint'(draw(0, shader_start_delay / 4));
                state = SHADER_WAIT_START;
              end
            end
          end
          SHADER_WAIT_START: begin
            if (core_cycle >= wait_until) begin
              plan_reads();
              state = SHADER_READING;
            end
          end
          SHADER_READING: begin
            if (issued < WORDS && !issue && draw(0, 99) >= shader_gap_rate) begin
              issue = 1;
              request.buffer = 1'(selected);
              request.word = 7'(order[issued]);
              request.check = 1'b1;
              issued++;
            end
            if (returned == WORDS) begin
              check_tile();
              wait_until = core_cycle + longint'(draw(0, shader_release_delay));
              state = SHADER_WAIT_RELEASE;
            end
          end
          default: begin
            if (core_cycle > wait_until && !do_release) begin
              do_release = 1;
              release_target = 1'(selected);
              release_cycle[selected] = core_cycle;
              if (full == 2'b11) begin
                shader_both_full_releases++;
              end
              expected_read_buffer = 1 - selected;
              idle_until = core_cycle + longint'(draw(0, shader_start_delay));
              state = SHADER_IDLE;
            end
          end
        endcase

        // Release a buffer that is not full, which must be ignored
        if (core_cycle == bogus_release_cycle && !do_release) begin
          if (full[expected_fill_buffer] == 1'b0 && core_cycle > release_cycle[expected_fill_buffer] + 16) begin
            do_release = 1;
            release_target = 1'(expected_fill_buffer);
            shader_bogus_releases++;
          end
        end

        // Release the filling buffer in every cycle until it shows full, which must all be dropped
        if (shader_release_storm && !do_release && full[expected_fill_buffer] == 1'b0
            && core_cycle > release_cycle[expected_fill_buffer] + 16) begin
          do_release = 1;
          release_target = 1'(expected_fill_buffer);
          storm_cycle[expected_fill_buffer] = core_cycle;
          shader_storm_releases++;
        end

        // Read a buffer that is not full
        if (shader_snoop && !issue) begin
          candidate = full[0] == 1'b0 ? 0 : (full[1] == 1'b0 ? 1 : -1);
          if (candidate >= 0) begin
            issue = 1;
            request.buffer = 1'(candidate);
            request.word = 7'(draw(0, WORDS - 1));
            request.check = 1'b0;
            shader_snoop_reads++;
          end
        end
      end else if (was_in_reset) begin
        // Request while ready is still low, which the port must not accept
        first_access_pending = 1;
        previous_full = '0;
        issue = 1;
        request.buffer = 1'b0;
        request.word = 7'(draw(0, WORDS - 1));
        request.check = 1'b0;
      end
    end

    // Drive the port for this cycle
    if (issue && ready && core_reset_low_edges == 0) begin
      request.cycle = 64'(core_cycle);
      outstanding.push_back(request);
    end
    req_valid <= issue;
    req_buffer <= request.buffer;
    req_quad <= request.word[6:1];
    req_pair <= request.word[0];
    release_valid <= do_release;
    release_buffer <= release_target;
  end

endmodule
