// Quadrant partition testbench
`timescale 1ns/1ps

module tlu_quadrant_tb;

  localparam int QUEUE_DEPTH = 6;
  localparam int WORDS = 128;
  localparam int HELD_WORD_LIMIT = 2 * (QUEUE_DEPTH + 2) + 1;
  localparam longint RUN_LIMIT_CYCLES = 200000;
  localparam longint IDLE_LIMIT_CYCLES = 4000;
  localparam int ERROR_LIMIT = 10;
  localparam realtime DRIVE_DELAY = 0.1;

  typedef struct {
    logic         buffer;
    logic [3:0]   block;
    logic [2:0]   pair;
    logic         last;
    logic [3:0]   count;
    logic [15:0]  pointer;
    logic [255:0] color;
  } fill_pair_t;

  typedef struct {
    longint       due;
    bit           checked;
    bit           optional;
    logic         buffer;
    logic [6:0]   address;
    logic [255:0] expected;
    logic [3:0]   known;
  } read_item_t;

  // Clock and reset
  logic    core_clk;
  logic    core_rst_n;
  realtime core_period;
  realtime core_high;

  // Design ports
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         fill_valid;
  logic         fill_ready;
  logic         fill_buffer;
  logic [3:0]   fill_block;
  logic [2:0]   fill_pair;
  logic         fill_last;
  logic [3:0]   fill_count;
  logic [15:0]  fill_pointer;
  logic [255:0] fill_color;
  logic         read_ready;
  logic         read_req_valid;
  logic         read_req_buffer;
  logic [5:0]   read_req_quad;
  logic         read_req_pair;
  logic         read_release_valid;
  logic         read_release_buffer;
  logic         read_data_valid;
  logic [255:0] read_data;
  logic [1:0]   read_full;
  logic         read_older;

  tlu_quadrant dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_buffer         (fill_buffer),
    .fill_block          (fill_block),
    .fill_pair           (fill_pair),
    .fill_last           (fill_last),
    .fill_count          (fill_count),
    .fill_pointer        (fill_pointer),
    .fill_color          (fill_color),
    .read_ready          (read_ready),
    .read_req_valid      (read_req_valid),
    .read_req_buffer     (read_req_buffer),
    .read_req_quad       (read_req_quad),
    .read_req_pair       (read_req_pair),
    .read_release_valid  (read_release_valid),
    .read_release_buffer (read_release_buffer),
    .read_data_valid     (read_data_valid),
    .read_data           (read_data),
    .read_full           (read_full),
    .read_older          (read_older)
  );

  // Bench state
  string  test_name;
  int     errors;
  longint cycle;
  longint last_progress;
  bit     finished;

  // Buffer model: the words that each buffer shows while full
  logic [63:0] content [2][4][WORDS];
  bit          known [2][4][WORDS];
  fill_pair_t  pending_pairs [2][$];
  int          held_words [4];
  int          held_words_peak;

  // Port history
  logic         reset_1;
  logic         reset_2;
  logic [1:0]   full_1;
  logic [1:0]   full_2;
  logic         fill_ready_1;
  logic         fill_taken_1;
  logic         release_taken_1;
  logic         release_taken_2;
  logic         release_buffer_1;
  logic         release_buffer_2;
  logic         data_valid_1;
  logic         older_1;
  logic [255:0] read_data_1;
  longint       rise_cycle [2];
  read_item_t   reads_in_flight [$];

  // Shader and filler coordination
  bit          last_sent [2];
  bit          tile_seen [2];
  bit          released [2];
  int          read_list [2][$];
  int          hot_lists [2][$][$];
  int          extra_read_percent;
  int          stray_release_percent;
  int          read_gap_percent;
  bit          reset_access;
  int          pair_wait;

  // Counters for the summary
  int pairs_sent;
  int tiles_full;
  int reads_checked;
  int words_checked;
  int reads_unchecked;
  int releases_ignored;
  int both_same_cycle;
  int both_same_cycle_older_one;
  int adjacent_first [2];
  int resets_applied;
  int first_stall_minimum;
  int hot_first_reads;

  // Report an error and stop after a few
  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Expand a pixel's pointers into its four samples
  function automatic logic [127:0] pixel_samples(input fill_pair_t p, input int e);
    logic [127:0] samples;
    for (int s = 0; s < 4; s++) begin
      logic [1:0] fragment;
      fragment = p.pointer[8*e + 2*s +: 2];
      if (fragment > p.count[2*e +: 2]) begin
        fragment = 2'd0;
      end
      samples[32*s +: 32] = p.color[128*e + 32*fragment +: 32];
    end
    return samples;
  endfunction

  // Locate the bank and quad of pixel e of a pair
  function automatic int pair_bank(input fill_pair_t p, input int e);
    return 2 * int'(p.pair[0]) + e;
  endfunction

  function automatic logic [5:0] pair_quad(input fill_pair_t p);
    return {p.block[3:2], p.pair[2], p.block[1:0], p.pair[1]};
  endfunction

  function automatic logic [5:0] number_quad(input int number);
    fill_pair_t p;
    p.block = 4'(number / 8);
    p.pair = 3'(number % 8);
    return pair_quad(p);
  endfunction

  function automatic int pair_target(input fill_pair_t p);
    return 2 * int'(p.buffer) + int'(p.pair[0]);
  endfunction

  // Write a tile's pairs into the shown contents of its buffer
  function automatic void apply_tile(input int b);
    bit complete;
    complete = 0;
    while (pending_pairs[b].size() > 0 && !complete) begin
      fill_pair_t p;
      p = pending_pairs[b].pop_front();
      for (int e = 0; e < 2; e++) begin
        logic [127:0] samples;
        samples = pixel_samples(p, e);
        for (int w = 0; w < 2; w++) begin
          content[b][pair_bank(p, e)][{pair_quad(p), w[0]}] = samples[64*w +: 64];
          known[b][pair_bank(p, e)][{pair_quad(p), w[0]}] = 1;
        end
      end
      complete = p.last;
    end
    if (!complete) begin
      fail($sformatf("buffer %0d shows full before the last pair of its tile was sent", b));
    end
  endfunction

  // Forget the words that an interrupted tile may have written
  function automatic void forget_pending(input bit b);
    foreach (pending_pairs[b][i]) begin
      for (int e = 0; e < 2; e++) begin
        for (int w = 0; w < 2; w++) begin
          known[b][pair_bank(pending_pairs[b][i], e)][{pair_quad(pending_pairs[b][i]), w[0]}] = 0;
        end
      end
    end
    pending_pairs[b].delete();
  endfunction

  function automatic bit tile_complete(input bit b);
    foreach (pending_pairs[b][i]) begin
      if (pending_pairs[b][i].last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Generate the core clock from the run's period
  initial begin
    realtime plusarg_period;
    core_clk = 1'b0;
    core_period = 0.943;
    if ($value$plusargs("period_ns=%f", plusarg_period)) begin
      core_period = plusarg_period;
    end
    core_high = realtime'(int'(core_period * 500.0)) / 1000.0;
    /* verilator lint_off ZERODLY */
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // Check every port in the middle of each cycle
  always begin
    logic fill_taken;
    logic read_taken;
    logic release_taken;
    int target;
    @(negedge core_clk);
    cycle++;
    fill_taken = fill_valid & fill_ready & core_rst_n;
    read_taken = read_req_valid & read_ready;
    release_taken = read_release_valid & read_ready;
    if (fill_taken || read_taken) begin
      last_progress = cycle;
    end

    if (cycle > 3) begin
      // Check readiness and flags against the reset
      if (!reset_1) begin
        if (fill_ready || read_ready || read_data_valid || read_full != 2'b00) begin
          fail($sformatf("in reset: fill_ready %b read_ready %b data_valid %b full %b", fill_ready, read_ready,
                         read_data_valid, read_full));
        end
      end else begin
        if (!read_ready) begin
          fail("read_ready low out of reset");
        end
        if (!reset_2 && !fill_ready) begin
          fail("fill_ready low in the first cycle after the reset");
        end
        if (reset_2 && fill_ready_1 && !fill_ready && !fill_taken_1) begin
          fail("fill_ready fell without a transfer in the cycle before");
        end
      end
      if ($isunknown({fill_ready, read_ready, read_data_valid, read_full, read_older})) begin
        fail("an output is unknown");
      end
      if (scan_out != 8'h00) begin
        fail($sformatf("scan_out is %h", scan_out));
      end

      // Check the full flags against the tiles sent and the releases
      for (int b = 0; b < 2; b++) begin
        if (!reset_1) begin
          continue;
        end
        if (read_full[b] && !full_1[b]) begin
          if (!tile_complete(1'(b))) begin
            fail($sformatf("buffer %0d shows full with %0d pairs pending and no last pair", b,
                           pending_pairs[b].size()));
            pending_pairs[b].delete();
          end else begin
            apply_tile(b);
          end
          rise_cycle[b] = cycle;
          tiles_full++;
          tile_seen[b] = 0;
          released[b] = 0;
          last_sent[b] = 0;
        end
        if (!read_full[b] && full_1[b] && !(release_taken_2 && release_buffer_2 == 1'(b))) begin
          fail($sformatf("buffer %0d fell from full without a release two cycles before", b));
        end
        if (read_full[b] && full_1[b] && full_2[b] && release_taken_2 && release_buffer_2 == 1'(b) && reset_2) begin
          fail($sformatf("buffer %0d still full two cycles after its release", b));
        end
        if (release_taken_2 && release_buffer_2 == 1'(b) && !full_2[b] && !full_1[b]) begin
          releases_ignored++;
        end
      end

      // Check the older flag against the order in which the buffers became full
      if (reset_1) begin
        case (read_full)
          2'b01: if (read_older != 1'b0) fail("older is 1 while only buffer 0 is full");
          2'b10: if (read_older != 1'b1) fail("older is 0 while only buffer 1 is full");
          2'b11: begin
            logic expected;
            expected = (rise_cycle[1] < rise_cycle[0]) ? 1'b1 : 1'b0;
            if (read_older != expected) begin
              fail($sformatf("older is %b with buffer 0 full from cycle %0d and buffer 1 from cycle %0d",
                             read_older, rise_cycle[0], rise_cycle[1]));
            end
          end
          default: ;
        endcase
        if (read_full == 2'b11 && full_1 == 2'b00) begin
          both_same_cycle++;
          both_same_cycle_older_one += (older_1 == 1'b1) ? 1 : 0;
        end
        if (read_full == 2'b11 && full_1 == 2'b01) adjacent_first[0] += (rise_cycle[1] == rise_cycle[0] + 1) ? 1 : 0;
        if (read_full == 2'b11 && full_1 == 2'b10) adjacent_first[1] += (rise_cycle[0] == rise_cycle[1] + 1) ? 1 : 0;
      end

      // Check read latency and data
      while (reads_in_flight.size() > 0 && reads_in_flight[0].due < cycle) begin
        read_item_t item;
        item = reads_in_flight.pop_front();
        if (!item.optional) begin
          fail($sformatf("no data for the read of buffer %0d word %h due in cycle %0d", item.buffer, item.address,
                         item.due));
        end
      end
      if (read_data_valid) begin
        if (reads_in_flight.size() == 0 || reads_in_flight[0].due != cycle) begin
          fail("read data valid with no read made three cycles before");
        end else begin
          read_item_t item;
          item = reads_in_flight.pop_front();
          if (item.checked) begin
            for (int bank = 0; bank < 4; bank++) begin
              if (item.known[bank] && read_data[64*bank +: 64] !== item.expected[64*bank +: 64]) begin
                fail($sformatf("buffer %0d bank %0d word %h reads %h, expected %h", item.buffer, bank, item.address,
                               read_data[64*bank +: 64], item.expected[64*bank +: 64]));
              end
              words_checked += item.known[bank] ? 1 : 0;
            end
            reads_checked++;
          end else begin
            reads_unchecked++;
          end
        end
      end else if (reset_1 && data_valid_1 !== 1'bx && read_data !== read_data_1) begin
        fail("read data changed while data valid is low");
      end
    end

    // Record a read with the words that it must return
    if (read_taken) begin
      read_item_t item;
      item.due = cycle + 3;
      item.buffer = read_req_buffer;
      item.address = {read_req_quad, read_req_pair};
      item.optional = !core_rst_n;
      item.checked = read_full[read_req_buffer] ||
                     (release_taken_2 && release_buffer_2 == read_req_buffer && full_2[read_req_buffer] &&
                      full_1[read_req_buffer]);
      for (int bank = 0; bank < 4; bank++) begin
        item.expected[64*bank +: 64] = content[read_req_buffer][bank][{read_req_quad, read_req_pair}];
        item.known[bank] = known[read_req_buffer][bank][{read_req_quad, read_req_pair}];
      end
      reads_in_flight.push_back(item);
    end

    // Bound the words held for each bank pair by its drain rate of one word per cycle
    for (int t = 0; t < 4; t++) begin
      if (held_words[t] > 0) begin
        held_words[t]--;
      end
    end
    if (fill_taken) begin
      fill_pair_t p;
      p.buffer = fill_buffer;
      p.block = fill_block;
      p.pair = fill_pair;
      p.last = fill_last;
      p.count = fill_count;
      p.pointer = fill_pointer;
      p.color = fill_color;
      pending_pairs[fill_buffer].push_back(p);
      target = pair_target(p);
      held_words[target] += 2;
      if (held_words[target] > held_words_peak) begin
        held_words_peak = held_words[target];
      end
      if (held_words[target] > HELD_WORD_LIMIT) begin
        fail($sformatf("bank pair %0d took more pairs than its queues can hold", target));
      end
      pairs_sent++;
    end

    // Clear the model with the reset
    if (!core_rst_n) begin
      for (int b = 0; b < 2; b++) begin
        forget_pending(1'(b));
        last_sent[b] = 0;
        hot_lists[b].delete();
      end
      foreach (reads_in_flight[i]) begin
        reads_in_flight[i].optional = 1;
      end
      for (int t = 0; t < 4; t++) begin
        held_words[t] = 0;
      end
    end

    // Shift the history
    reset_2 = reset_1;
    reset_1 = core_rst_n;
    full_2 = full_1;
    full_1 = read_full;
    fill_ready_1 = fill_ready;
    fill_taken_1 = fill_taken;
    release_taken_2 = release_taken_1;
    release_buffer_2 = release_buffer_1;
    release_taken_1 = release_taken & core_rst_n;
    release_buffer_1 = read_release_buffer;
    data_valid_1 = read_data_valid;
    older_1 = read_older;
    read_data_1 = read_data;

    // Stop a stuck run
    if (!finished && cycle - last_progress > IDLE_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", IDLE_LIMIT_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
    if (!finished && cycle > RUN_LIMIT_CYCLES) begin
      fail("watchdog: run limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Step to the drive point of the next cycle
  task automatic next_cycle();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  // Drive the fill port
  task automatic fill_idle();
    fill_valid = 1'b0;
    fill_buffer = 1'($urandom);
    fill_block = 4'($urandom);
    fill_pair = 3'($urandom);
    fill_last = 1'($urandom);
    fill_count = 4'($urandom);
    fill_pointer = 16'($urandom);
    fill_color = {8{$urandom}};
  endtask

  task automatic fill_drive(input fill_pair_t p);
    fill_valid = 1'b1;
    fill_buffer = p.buffer;
    fill_block = p.block;
    fill_pair = p.pair;
    fill_last = p.last;
    fill_count = p.count;
    fill_pointer = p.pointer;
    fill_color = p.color;
  endtask

  function automatic fill_pair_t random_pair(input int buffer, input int number, input bit last);
    fill_pair_t p;
    p.buffer = (buffer != 0);
    p.block = 4'(number / 8);
    p.pair = 3'(number % 8);
    p.last = last;
    p.count = 4'($urandom);
    p.pointer = 16'($urandom);
    for (int i = 0; i < 8; i++) begin
      p.color[32*i +: 32] = $urandom;
    end
    return p;
  endfunction

  // Send one pair from the drive point, and return at the drive point after its transfer
  task automatic send_pair(input fill_pair_t p);
    fill_drive(p);
    pair_wait = 0;
    while (!fill_ready) begin
      next_cycle();
      pair_wait++;
    end
    if (p.last) begin
      last_sent[p.buffer] = 1;
    end
    next_cycle();
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      fill_idle();
      next_cycle();
    end
  endtask

  // Wait until a buffer takes pairs and every queue has drained
  task automatic wait_open(input int b);
    int waited;
    waited = 0;
    fill_idle();
    while (read_full[b] || last_sent[b]) begin
      next_cycle();
      fill_idle();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("buffer %0d never opened", b));
        return;
      end
    end
    idle_cycles(4 * QUEUE_DEPTH + 8);
  endtask

  // Wait until both buffers are empty and read back
  task automatic wait_drained();
    int waited;
    waited = 0;
    fill_idle();
    while (read_full != 2'b00 || last_sent[0] || last_sent[1]) begin
      next_cycle();
      fill_idle();
      waited++;
      if (waited > 4000) begin
        fail("the buffers never drained");
        return;
      end
    end
  endtask

  // Shuffle a list of pair numbers (block * 8 + pair)
  function automatic void shuffle(ref int list[$]);
    for (int i = list.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i, 0);
      swap = list[i];
      list[i] = list[j];
      list[j] = swap;
    end
  endfunction

  // Step to the shader's drive point, after the filler's
  task automatic shader_cycle();
    @(posedge core_clk);
    #(2 * DRIVE_DELAY);
  endtask

  // Read every full buffer in turn and release it
  task automatic shader();
    int cycles_out_of_reset;
    int hot_count [2];
    bit hot_first_pending [2];
    cycles_out_of_reset = 0;
    hot_first_pending = '{0, 0};
    hot_count = '{0, 0};
    forever begin
      int chosen;
      read_req_valid = 1'b0;
      read_req_buffer = 1'($urandom);
      read_req_quad = 6'($urandom);
      read_req_pair = 1'($urandom);
      read_release_valid = 1'b0;
      read_release_buffer = 1'($urandom);

      // Build the read list of a buffer once it shows full, hot words first
      for (int b = 0; b < 2; b++) begin
        if (!read_full[b]) begin
          tile_seen[b] = 0;
          read_list[b].delete();
          hot_count[b] = 0;
        end else if (!tile_seen[b]) begin
          int rest[$];
          tile_seen[b] = 1;
          read_list[b].delete();
          if (hot_lists[b].size() > 0) begin
            read_list[b] = hot_lists[b].pop_front();
          end
          hot_count[b] = read_list[b].size();
          hot_first_pending[b] = (hot_count[b] > 0);
          for (int w = 0; w < WORDS; w++) begin
            rest.push_back(w);
          end
          shuffle(rest);
          foreach (rest[i]) begin
            read_list[b].push_back(rest[i]);
          end
        end
      end

      // Read hot words first, then the older buffer
      chosen = -1;
      if (hot_count[0] > 0) begin
        chosen = 0;
      end else if (hot_count[1] > 0) begin
        chosen = 1;
      end else if (read_full == 2'b11) begin
        chosen = (read_list[read_older].size() > 0) ? int'(read_older) : int'(!read_older);
      end else if (read_full[0]) begin
        chosen = 0;
      end else if (read_full[1]) begin
        chosen = 1;
      end
      if (chosen >= 0 && read_list[chosen].size() > 0) begin
        if (hot_count[chosen] > 0 || $urandom_range(99, 0) >= read_gap_percent) begin
          int word;
          word = read_list[chosen].pop_front();
          if (hot_count[chosen] > 0) begin
            hot_count[chosen]--;
          end
          if (hot_first_pending[chosen]) begin
            hot_first_reads++;
          end
          read_req_valid = 1'b1;
          read_req_buffer = 1'(chosen);
          read_req_quad = 6'(word >> 1);
          read_req_pair = 1'(word);
        end
      end else if ($urandom_range(99, 0) < extra_read_percent) begin
        read_req_valid = 1'b1;
      end

      hot_first_pending = '{0, 0};

      // Release a buffer once every word of it has been read
      for (int b = 0; b < 2; b++) begin
        if (read_full[b] && tile_seen[b] && read_list[b].size() == 0 && !released[b] &&
            $urandom_range(3, 0) == 0) begin
          read_release_valid = 1'b1;
          read_release_buffer = 1'(b);
          released[b] = 1;
          break;
        end
      end

      // Release an empty or loading buffer now and then, which must be ignored
      if (!read_release_valid && $urandom_range(99, 0) < stray_release_percent) begin
        bit b;
        b = 1'($urandom);
        if (!read_full[b] && !last_sent[b]) begin
          read_release_valid = 1'b1;
          read_release_buffer = 1'(b);
        end
      end

      // Access the port through a reset and in the first two cycles after it
      cycles_out_of_reset = core_rst_n ? cycles_out_of_reset + 1 : 0;
      if (!core_rst_n || (reset_access && cycles_out_of_reset <= 2)) begin
        read_req_valid = 1'b1;
        read_release_valid = 1'($urandom);
      end
      shader_cycle();
    end
  endtask

  // Send a whole tile of pairs from a list, with random gaps
  task automatic send_tile(input int b, input int pairs[$], input int gap_percent, input int max_gap);
    foreach (pairs[i]) begin
      send_pair(random_pair(b, pairs[i], i == pairs.size() - 1));
      if ($urandom_range(99, 0) < gap_percent) begin
        idle_cycles($urandom_range(max_gap, 1));
      end
    end
    fill_idle();
  endtask

  // List the pairs of one bank row in random order
  function automatic void row_pairs(input int row, ref int pairs[$]);
    pairs.delete();
    for (int block = 0; block < 16; block++) begin
      for (int j = row; j < 8; j += 2) begin
        pairs.push_back(8 * block + j);
      end
    end
    shuffle(pairs);
  endfunction

  // Bursts into one bank row, to fill its queues
  task automatic test_queues();
    for (int tile = 0; tile < 16; tile++) begin
      int b;
      int row;
      int pairs[$];
      b = tile % 2;
      row = (tile / 2) % 2;
      if (tile >= 8) begin
        row = $urandom_range(1, 0);
      end
      row_pairs(row, pairs);
      if (tile % 4 < 2) begin
        int accepted;
        bit stalled;
        longint first;

        // Send the tile without gaps from idle queues and count the pairs before the first stall
        wait_open(b);
        accepted = 0;
        stalled = 0;
        first = cycle + 1;
        foreach (pairs[i]) begin
          send_pair(random_pair(b, pairs[i], i == pairs.size() - 1));
          if (pair_wait > 0) begin
            stalled = 1;
          end
          if (!stalled) begin
            accepted++;
          end
        end
        fill_idle();
        if (accepted < first_stall_minimum || first_stall_minimum == 0) begin
          first_stall_minimum = accepted;
        end
        // Check room for a full queue, the fill register and the skid stage
        if (accepted < QUEUE_DEPTH + 2) begin
          fail($sformatf("only %0d pairs taken before the first stall of a burst into idle queues", accepted));
        end
        // Check the rate of one word per cycle in each bank of the row
        if (cycle - first > 2 * pairs.size() + 4) begin
          fail($sformatf("a burst of %0d pairs into one bank row took %0d cycles", pairs.size(), cycle - first));
        end
        $display("[%0t] tile %0d: buffer %0d row %0d burst, %0d pairs before the first stall, %0d cycles", $realtime,
                 tile, b, row, accepted, cycle - first);
      end else begin
        send_tile(b, pairs, 30, 3);
        $display("[%0t] tile %0d: buffer %0d row %0d with gaps", $realtime, tile, b, row);
      end
    end
    wait_drained();
    $display("[%0t] fewest pairs taken before the first stall of a burst: %0d", $realtime, first_stall_minimum);
  endtask

  // Short tiles that make both buffers full in one cycle or in adjacent cycles
  task automatic test_older();
    for (int trial = 0; trial < 48; trial++) begin
      int first;
      int sizes [2];
      int rows [2];
      int order[$];
      bit used [128];
      wait_drained();

      // Leave older at 1 with a tile in buffer 1 alone on most trials
      if (trial % 4 != 3) begin
        send_tile(1, '{$urandom_range(127, 0)}, 0, 1);
        wait_drained();
        idle_cycles(2);
      end

      // Send two short tiles back to back, the first one longer by the trial's offset
      first = trial % 2;
      if (trial < 24) begin
        sizes[first] = 1 + (trial / 2) % 4;
        sizes[1 - first] = 1;
      end else begin
        sizes[0] = $urandom_range(4, 1);
        sizes[1] = $urandom_range(4, 1);
      end
      rows[0] = $urandom_range(1, 0);
      rows[1] = $urandom_range(1, 0);
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < sizes[b]; i++) begin
          order.push_back(b);
        end
      end
      if (trial >= 24) begin
        shuffle(order);
      end else if (first == 1) begin
        order.reverse();
      end
      foreach (used[i]) begin
        used[i] = 0;
      end
      begin
        int remaining [2];
        remaining = sizes;
        foreach (order[i]) begin
          int b;
          int number;
          b = order[i];
          do begin
            number = 8 * $urandom_range(15, 0) + 2 * $urandom_range(3, 0) + rows[b];
          end while (used[number]);
          used[number] = 1;
          remaining[b]--;
          send_pair(random_pair(b, number, remaining[b] == 0));
          if (trial >= 24 && $urandom_range(3, 0) == 0) begin
            idle_cycles(1);
          end
        end
      end
      fill_idle();
    end
    wait_drained();
    $display("[%0t] both full in one cycle %0d times, %0d with older at 1 before; buffer 0 then 1 a cycle apart %0d times, 1 then 0 %0d times",
             $realtime, both_same_cycle, both_same_cycle_older_one, adjacent_first[0], adjacent_first[1]);
    if (both_same_cycle_older_one == 0 || adjacent_first[0] == 0 || adjacent_first[1] == 0) begin
      fail("the run did not make both buffers full in one cycle and in adjacent cycles");
    end
  endtask

  // Tiles whose last pair goes to one row while the queues of the other row are full
  task automatic test_complete();
    for (int tile = 0; tile < 24; tile++) begin
      int b;
      int row;
      int burst;
      int blocks[$];
      int hot[$];
      int pairs[$];
      b = tile % 2;
      row = (tile / 2) % 2;
      burst = QUEUE_DEPTH + 2 + $urandom_range(4, 0);

      // Pick the burst's pairs in one row, and end on a quad that the last pair shares
      for (int block = 0; block < 16; block++) begin
        blocks.push_back(block);
      end
      shuffle(blocks);
      for (int i = 0; i < burst; i++) begin
        pairs.push_back(8 * blocks[i] + 2 * $urandom_range(3, 0) + row);
      end
      pairs.push_back(pairs[pairs.size() - 1] ^ 1);

      // Read the words written last, from the first cycle the buffer shows full
      for (int i = pairs.size() - 1; i >= 0 && hot.size() < 8; i--) begin
        hot.push_back(2 * int'(number_quad(pairs[i])) + 1);
        hot.push_back(2 * int'(number_quad(pairs[i])));
      end
      wait_open(b);
      hot_lists[b].push_back(hot);

      // Send the burst without gaps and the last pair right behind it
      foreach (pairs[i]) begin
        send_pair(random_pair(b, pairs[i], i == pairs.size() - 1));
      end
      fill_idle();
      $display("[%0t] tile %0d: buffer %0d, %0d pairs in row %0d and the last pair in row %0d", $realtime, tile, b,
               burst, row, 1 - row);
    end
    wait_drained();
    $display("[%0t] %0d of 24 tiles read in the first cycle that they showed full", $realtime, hot_first_reads);
    if (hot_first_reads != 24) begin
      fail("a tile was not read in the first cycle that it showed full");
    end
  endtask

  // Reads of loading buffers, releases of buffers that are not full, and resets in mid-tile
  task automatic test_misuse();
    extra_read_percent = 40;
    stray_release_percent = 15;
    for (int tile = 0; tile < 4; tile++) begin
      int pairs[$];
      for (int n = 0; n < 128; n++) begin
        pairs.push_back(n);
      end
      shuffle(pairs);
      send_tile(tile % 2, pairs, 20, 4);
      $display("[%0t] tile %0d: buffer %0d, 128 pairs with reads and releases of buffers that are not full",
               $realtime, tile, tile % 2);
    end

    // Reset in mid-tile with one buffer full and reads in flight
    reset_access = 1;
    for (int round = 0; round < 4; round++) begin
      int pairs[$];
      int b;
      b = round % 2;

      // Fill one buffer with a short tile and load the other with a burst into one row
      row_pairs(0, pairs);
      while (pairs.size() > 6) begin
        void'(pairs.pop_back());
      end
      send_tile(b, pairs, 0, 1);
      row_pairs(round / 2, pairs);
      while (pairs.size() > 12 + 3 * round) begin
        void'(pairs.pop_back());
      end
      foreach (pairs[i]) begin
        send_pair(random_pair(1 - b, pairs[i], 0));
      end

      // Hold a pair on the port through the reset
      fill_drive(random_pair(1 - b, 127, 0));
      $display("[%0t] reset %0d with buffer %0d loading, full %b, fill_ready %b, %0d reads in flight", $realtime,
               round, 1 - b, read_full, fill_ready, reads_in_flight.size());
      core_rst_n = 1'b0;
      resets_applied++;
      repeat (4 + round) next_cycle();
      core_rst_n = 1'b1;

      // Send a whole tile from the first cycle after the reset
      pairs.delete();
      for (int n = 0; n < 128; n++) begin
        pairs.push_back(n);
      end
      shuffle(pairs);
      send_tile(1 - b, pairs, 10, 2);
      wait_drained();
    end
    reset_access = 0;
    extra_read_percent = 0;
    stray_release_percent = 0;
    wait_drained();
    $display("[%0t] %0d resets in mid-tile, %0d releases of buffers that were not full", $realtime, resets_applied,
             releases_ignored);
  endtask

  // Run the selected test
  initial begin
    logic [31:0] seed;
    test_name = "queues";
    seed = 32'h1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    last_progress = 0;
    finished = 0;
    held_words_peak = 0;
    first_stall_minimum = 0;
    hot_first_reads = 0;
    extra_read_percent = 0;
    stray_release_percent = 0;
    read_gap_percent = 20;
    reset_access = 0;
    reset_1 = 1'b0;
    reset_2 = 1'b0;
    full_1 = 2'b00;
    full_2 = 2'b00;
    fill_ready_1 = 1'b0;
    fill_taken_1 = 1'b0;
    release_taken_1 = 1'b0;
    release_taken_2 = 1'b0;
    release_buffer_1 = 1'b0;
    release_buffer_2 = 1'b0;
    data_valid_1 = 1'bx;
    older_1 = 1'b0;
    rise_cycle = '{0, 0};
    for (int b = 0; b < 2; b++) begin
      last_sent[b] = 0;
      tile_seen[b] = 0;
      released[b] = 0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int w = 0; w < WORDS; w++) begin
          known[b][bank][w] = 0;
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      held_words[t] = 0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    core_rst_n = 1'b0;
    read_req_valid = 1'b0;
    read_release_valid = 1'b0;
    fill_idle();
    $display("[%0t] test %s, seed %0d, period %0.3f ns", $realtime, test_name, seed, core_period);

    // Reset, then run the test with the shader alongside
    repeat (5) next_cycle();
    core_rst_n = 1'b1;
    next_cycle();
    fork
      shader();
    join_none
    case (test_name)
      "queues": test_queues();
      "older": test_older();
      "complete": test_complete();
      "misuse": test_misuse();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finished = 1;
    idle_cycles(10);
    $display("[%0t] test %s done: %0d errors, %0d cycles, %0d pairs, %0d tiles full, %0d reads checked (%0d words), %0d unchecked, peak %0d words held per bank pair",
             $realtime, test_name, errors, cycle, pairs_sent, tiles_full, reads_checked, words_checked,
             reads_unchecked, held_words_peak);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
