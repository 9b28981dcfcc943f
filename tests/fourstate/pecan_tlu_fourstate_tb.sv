// Pecan-TLU four-state output check
`timescale 1ns/1ps

module pecan_tlu_fourstate_tb;

  localparam int RESET_RING_CYCLES = 10;
  localparam int IDLE_CORE_CYCLES = 300;
  localparam int TILE_COUNT = 2;
  localparam int RUN_LIMIT_CORE_CYCLES = 40000;
  localparam int STATUS_POLLS = 20;
  localparam int MESSAGE_LIMIT = 20;
  localparam int RESPONSE_RING_CYCLES = 40;

  localparam logic [1:0] KIND_IDLE = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  localparam logic [7:0] REGISTER_VERSION = 8'd0;
  localparam logic [7:0] REGISTER_CONTROL = 8'd1;
  localparam logic [7:0] REGISTER_META_LO = 8'd2;
  localparam logic [7:0] REGISTER_META_HI = 8'd3;
  localparam logic [7:0] REGISTER_COLOR_LO = 8'd4;
  localparam logic [7:0] REGISTER_COLOR_HI = 8'd5;
  localparam logic [7:0] REGISTER_TILE_COUNT = 8'd6;
  localparam logic [7:0] REGISTER_STATUS = 8'd7;
  localparam logic [7:0] REGISTER_READ_LIMIT = 8'd8;
  localparam logic [7:0] REGISTER_DEBUG = 8'd9;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  // Design ports
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [6:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [6:0]   axi_rid = '0;
  logic [511:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b1;
  logic [3:0]   read_ready;
  logic [3:0]   read_req_valid = '0;
  logic [3:0]   read_req_buffer = '0;
  logic [5:0]   read_req_quad [4] = '{default: '0};
  logic [3:0]   read_req_pair = '0;
  logic [3:0]   read_release_valid = '0;
  logic [3:0]   read_release_buffer = '0;
  logic [3:0]   read_data_valid;
  logic [255:0] read_data [4];
  logic [1:0]   read_full [4];
  logic [3:0]   read_older;
  logic [288:0] wb_in = '0;
  logic [288:0] wb_out;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  pecan_tlu dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .axi_aresetn          (axi_aresetn),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .read0_ready          (read_ready[0]),
    .read0_req_valid      (read_req_valid[0]),
    .read0_req_buffer     (read_req_buffer[0]),
    .read0_req_quad       (read_req_quad[0]),
    .read0_req_pair       (read_req_pair[0]),
    .read0_release_valid  (read_release_valid[0]),
    .read0_release_buffer (read_release_buffer[0]),
    .read0_data_valid     (read_data_valid[0]),
    .read0_data           (read_data[0]),
    .read0_full           (read_full[0]),
    .read0_older          (read_older[0]),
    .read1_ready          (read_ready[1]),
    .read1_req_valid      (read_req_valid[1]),
    .read1_req_buffer     (read_req_buffer[1]),
    .read1_req_quad       (read_req_quad[1]),
    .read1_req_pair       (read_req_pair[1]),
    .read1_release_valid  (read_release_valid[1]),
    .read1_release_buffer (read_release_buffer[1]),
    .read1_data_valid     (read_data_valid[1]),
    .read1_data           (read_data[1]),
    .read1_full           (read_full[1]),
    .read1_older          (read_older[1]),
    .read2_ready          (read_ready[2]),
    .read2_req_valid      (read_req_valid[2]),
    .read2_req_buffer     (read_req_buffer[2]),
    .read2_req_quad       (read_req_quad[2]),
    .read2_req_pair       (read_req_pair[2]),
    .read2_release_valid  (read_release_valid[2]),
    .read2_release_buffer (read_release_buffer[2]),
    .read2_data_valid     (read_data_valid[2]),
    .read2_data           (read_data[2]),
    .read2_full           (read_full[2]),
    .read2_older          (read_older[2]),
    .read3_ready          (read_ready[3]),
    .read3_req_valid      (read_req_valid[3]),
    .read3_req_buffer     (read_req_buffer[3]),
    .read3_req_quad       (read_req_quad[3]),
    .read3_req_pair       (read_req_pair[3]),
    .read3_release_valid  (read_release_valid[3]),
    .read3_release_buffer (read_release_buffer[3]),
    .read3_data_valid     (read_data_valid[3]),
    .read3_data           (read_data[3]),
    .read3_full           (read_full[3]),
    .read3_older          (read_older[3]),
    .wb_in                (wb_in),
    .wb_out               (wb_out),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Run state
  int  errors = 0;
  bit  checking = 0;
  int  core_cycle = 0;
  int  core_cycles_checked = 0;
  int  ring_cycles_checked = 0;
  int  walk_cycles_checked = 0;
  bit  walk_started = 0;
  int  requests_issued = 0;
  int  beats_returned = 0;
  int  ring_words_seen = 0;
  int  writeback_beats_checked = 0;
  int  tiles_read [4] = '{default: 0};
  int  reads_made [4] = '{default: 0};
  int  data_beats [4] = '{default: 0};
  bit  stitched_chains = 0;
  int  scan_out_unknown_cycles = 0;
  int  read_limit = 0;
  int  isolate = 0;
  int  most_outstanding = 0;

  function automatic logic [511:0] random_bits();
    logic [511:0] bits;
    for (int word = 0; word < 16; word++) begin
      bits[32 * word +: 32] = $urandom;
    end
    return bits;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("fourstate: ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  // Run the clocks, the ring one out of phase with the core
  always #0.4715 core_clk = ~core_clk;

  initial begin
    #1.237;
    forever #2.5 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Drive the write-back bus from time zero with known beats
  always @(posedge core_clk) begin
    logic [511:0] payload;
    payload = random_bits();
    wb_in <= {1'($urandom_range(1)), payload[287:0]};
  end

  // Check the write-back valid from its second edge on, through the reset
  always @(negedge core_clk) begin
    if (core_cycle >= 2) begin
      if ($isunknown(wb_out[288])) begin
        fail("wb_out[288] is unknown");
      end else if (wb_out[288]) begin
        writeback_beats_checked++;
        if ($isunknown(wb_out[287:0])) begin
          fail("wb_out payload is unknown while its valid is high");
        end
      end
    end
  end

  // Check every core-domain output after the reset
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles_checked++;
      if (walk_started) begin
        walk_cycles_checked++;
      end
      if ($isunknown(axi_arvalid)) fail("axi_arvalid is unknown");
      if ($isunknown(axi_rready)) fail("axi_rready is unknown");
      if ($isunknown(scan_out)) begin
        if (stitched_chains) scan_out_unknown_cycles++;
        else fail($sformatf("scan_out is unknown (%b)", scan_out));
      end
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr})) begin
        fail($sformatf("axi_arid or axi_araddr is unknown while axi_arvalid is high (%h %h)", axi_arid, axi_araddr));
      end
      for (int port = 0; port < 4; port++) begin
        if ($isunknown(read_ready[port])) fail($sformatf("read%0d_ready is unknown", port));
        if ($isunknown(read_data_valid[port])) fail($sformatf("read%0d_data_valid is unknown", port));
        if ($isunknown(read_full[port])) fail($sformatf("read%0d_full is unknown (%b)", port, read_full[port]));
        if ($isunknown(read_older[port])) fail($sformatf("read%0d_older is unknown", port));
        if (read_data_valid[port] === 1'b1 && $isunknown(read_data[port])) begin
          fail($sformatf("read%0d_data is unknown while read%0d_data_valid is high", port, port));
        end
      end
    end
  end

  // Check the ring outputs after the reset
  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycles_checked++;
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data is unknown while ring_out_valid is high (%h)", ring_out_data));
      end
    end
  end

  // Answer every AXI request with one random beat after 8 to 40 cycles
  typedef struct {
    logic [6:0] id;
    int         due;
  } beat_t;

  beat_t pending[$];

  always @(posedge core_clk) begin
    beat_t beat;
    int    pick;
    if (axi_arvalid === 1'b1 && axi_arready) begin
      beat.id = axi_arid;
      beat.due = core_cycle + $urandom_range(40, 8);
      pending.push_back(beat);
      requests_issued++;
    end
    if (axi_rvalid && axi_rready === 1'b1) begin
      beats_returned++;
    end
    if (requests_issued - beats_returned > most_outstanding) begin
      most_outstanding = requests_issued - beats_returned;
    end
    axi_arready <= $urandom_range(3) != 0;
    if (!axi_rvalid || axi_rready === 1'b1) begin
      pick = -1;
      foreach (pending[index]) begin
        if (pick < 0 && pending[index].due <= core_cycle) begin
          pick = index;
        end
      end
      if (pick >= 0) begin
        axi_rvalid <= 1'b1;
        axi_rid <= pending[pick].id;
        axi_rdata <= random_bits();
        pending.delete(pick);
      end else begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Read every word of the older full buffer on each port, then release it
  for (genvar port = 0; port < 4; port++) begin : g_shader
    bit       reading = 0;
    bit       waiting = 0;
    logic     buffer = 1'b0;
    int       word = 0;

    // Start a tile only after the reset pins rise, because ready can look high at power-up
    // while the synchronized reset is still unknown.
    always @(posedge core_clk) begin
      read_req_valid[port] <= 1'b0;
      read_release_valid[port] <= 1'b0;
      if (read_data_valid[port] === 1'b1) begin
        data_beats[port]++;
      end
      if (waiting) begin
        waiting <= read_full[port][buffer] === 1'b1;
      end else if (!reading && checking && read_ready[port] === 1'b1 && !$isunknown({read_full[port], read_older[port]})
                   && read_full[port] != 2'b00) begin
        reading <= 1'b1;
        buffer <= read_older[port];
        word <= 0;
      end else if (reading && $urandom_range(3) != 0) begin
        read_req_valid[port] <= 1'b1;
        read_req_buffer[port] <= buffer;
        read_req_quad[port] <= 6'(word / 2);
        read_req_pair[port] <= 1'(word % 2);
        reads_made[port]++;
        if (word == 127) begin
          read_release_valid[port] <= 1'b1;
          read_release_buffer[port] <= buffer;
          reading <= 1'b0;
          waiting <= 1'b1;
          tiles_read[port]++;
        end
        word <= word + 1;
      end
    end
  end

  // Ring controller
  logic [31:0] ring_queue[$];
  logic [31:0] last_status = '0;
  int          status_responses = 0;
  logic [31:0] last_response = '0;
  logic [7:0]  last_response_index = '0;
  int          responses = 0;
  bit          ring_data_next = 0;
  logic [31:0] ring_header = '0;

  task automatic ring_request(input logic [1:0] kind, input logic [7:0] index, input logic [31:0] data);
    ring_queue.push_back({kind, 6'd0, 16'd0, index});
    ring_queue.push_back(data);
  endtask

  always @(posedge ring_clk) begin
    if (ring_queue.size() > 0 && $urandom_range(3) != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 32'h0;
    end
  end

  // Follow the words leaving the node and keep each STATUS response
  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      ring_words_seen++;
      if (!ring_data_next) begin
        ring_header = ring_out_data;
        ring_data_next = ring_out_data[31:30] != KIND_IDLE;
      end else begin
        ring_data_next = 0;
        if (ring_header[31:30] == KIND_RESPONSE) begin
          last_response = ring_out_data;
          last_response_index = ring_header[7:0];
          responses++;
        end
        if (ring_header[31:30] == KIND_RESPONSE && ring_header[7:0] == REGISTER_STATUS) begin
          last_status = ring_out_data;
          status_responses++;
        end
      end
    end
  end

  // Read one register and wait for its response
  task automatic ring_read(input logic [7:0] index, output logic [31:0] data, output bit answered);
    int responses_before;
    responses_before = responses;
    ring_request(KIND_READ, index, 32'h0);
    answered = 0;
    data = 'x;
    while (ring_queue.size() > 0) @(posedge ring_clk);
    for (int cycle = 0; cycle < RESPONSE_RING_CYCLES && !answered; cycle++) begin
      @(posedge ring_clk);
      if (responses > responses_before && last_response_index == index) begin
        answered = 1;
        data = last_response;
      end
    end
  endtask

  function automatic bit all_tiles_read();
    foreach (tiles_read[port]) begin
      if (tiles_read[port] < TILE_COUNT) return 0;
    end
    return 1;
  endfunction

  // Main sequence
  initial begin
    int responses_before;
    int seed;
    logic [31:0] version;
    logic [31:0] debug;
    bit answered;

    if (!$value$plusargs("seed=%d", seed)) seed = 0;

    // Count an unknown scan_out of a routed netlist instead of failing it, because each bit there is the
    // last flop of a stitched chain, which need not have a reset
    stitched_chains = $test$plusargs("stitched_chains");
    if (!$value$plusargs("read_limit=%d", read_limit)) read_limit = 0;
    if (!$value$plusargs("isolate=%d", isolate)) isolate = 0;
    $display("fourstate: power-up reset for %0d ring_clk cycles", RESET_RING_CYCLES);

    // Hold all three resets low together, then release them between core edges
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    checking = 1;
    $display("fourstate: resets released at %0.3f ns, checking outputs from here", $realtime);

    // Idle with every input known
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    $display("fourstate: %0d idle core cycles checked, programming the walk", core_cycles_checked);

    // Program the walk and start it
    ring_request(KIND_WRITE, REGISTER_META_LO, 32'h4a3c_5800);
    ring_request(KIND_WRITE, REGISTER_META_HI, 32'h0000_0012);
    ring_request(KIND_WRITE, REGISTER_COLOR_LO, 32'h9e21_c000);
    ring_request(KIND_WRITE, REGISTER_COLOR_HI, 32'h0000_0034);
    ring_request(KIND_WRITE, REGISTER_TILE_COUNT, TILE_COUNT);

    // Program a read limit where one is given, so that the limit's count and flag hold requests back
    if (read_limit != 0) ring_request(KIND_WRITE, REGISTER_READ_LIMIT, read_limit);

    // Set ISOLATE where asked and read it back
    // A layout without DEBUG ignores the write and reads 0 there, so the run fails rather than pass as not isolated.
    if (isolate != 0) begin
      ring_request(KIND_WRITE, REGISTER_DEBUG, 32'h0000_0001);
      ring_read(REGISTER_VERSION, version, answered);
      if (!answered) fail("no response to a VERSION read");
      ring_read(REGISTER_DEBUG, debug, answered);
      if (!answered) begin
        fail("no response to a DEBUG read");
      end else if (debug[0] !== 1'b1) begin
        fail($sformatf("DEBUG reads %h after ISOLATE was written, so VERSION %h has no ISOLATE", debug, version));
      end else begin
        $display("fourstate: VERSION %h, DEBUG reads %h", version, debug);
      end
    end
    ring_request(KIND_WRITE, REGISTER_CONTROL, 32'h0000_0001);
    while (ring_queue.size() > 0) @(posedge ring_clk);
    walk_started = 1;
    $display("fourstate: walk of %0d tiles started at %0.3f ns", TILE_COUNT, $realtime);

    // Let the shaders read and release every tile
    while (!all_tiles_read() && walk_cycles_checked < RUN_LIMIT_CORE_CYCLES) @(posedge core_clk);
    if (!all_tiles_read()) fail($sformatf("walk did not finish within %0d core cycles", RUN_LIMIT_CORE_CYCLES));
    $display("fourstate: tiles read per port %0d %0d %0d %0d after %0d walk cycles",
             tiles_read[0], tiles_read[1], tiles_read[2], tiles_read[3], walk_cycles_checked);

    // Poll STATUS until the walk reads as done
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      responses_before = status_responses;
      ring_request(KIND_READ, REGISTER_STATUS, 32'h0);
      repeat (20) @(posedge ring_clk);
      if (status_responses == responses_before) begin
        fail("no response to a STATUS read");
        break;
      end
      if (last_status[1:0] == 2'b00) break;
    end
    $display("fourstate: STATUS %h", last_status);
    if (last_status[1:0] != 2'b00) fail($sformatf("STATUS still shows the walk busy or pending (%h)", last_status));
    if (last_status[31:16] != 16'(TILE_COUNT)) begin
      fail($sformatf("STATUS shows %0d tiles completed, expected %0d", last_status[31:16], TILE_COUNT));
    end

    // Let the last read data drain, then see that traffic was there to check
    repeat (20) @(posedge core_clk);
    foreach (data_beats[port]) begin
      if (data_beats[port] != reads_made[port]) begin
        fail($sformatf("port %0d returned %0d data beats for %0d reads", port, data_beats[port], reads_made[port]));
      end
    end
    if (requests_issued == 0 || beats_returned != requests_issued) begin
      fail($sformatf("%0d AXI requests, %0d beats returned", requests_issued, beats_returned));
    end
    if (writeback_beats_checked == 0) fail("no write-back beat was checked");

    $display("fourstate: seed %0d, %0d core and %0d ring cycles checked, %0d of them in the walk",
             seed, core_cycles_checked, ring_cycles_checked, walk_cycles_checked);
    $display("fourstate: %0d AXI requests, %0d quad reads, %0d ring words, %0d write-back beats",
             requests_issued, reads_made[0] + reads_made[1] + reads_made[2] + reads_made[3],
             ring_words_seen, writeback_beats_checked);
    if (read_limit != 0) begin
      $display("fourstate: READ_LIMIT %0d, at most %0d AXI reads outstanding", read_limit, most_outstanding);
    end
    if (isolate != 0) begin
      $display("fourstate: ISOLATE 1, at most %0d AXI reads outstanding", most_outstanding);
    end
    if (stitched_chains) begin
      $display("fourstate: scan_out unknown in %0d of %0d core cycles checked, counted and not failed (stitched chains)",
               scan_out_unknown_cycles, core_cycles_checked);
    end
    if (errors == 0) begin
      $display("fourstate: PASS");
      $finish;
    end else begin
      $display("fourstate: FAIL (%0d errors)", errors);
      $fatal(1, "four-state output check failed");
    end
  end

endmodule
