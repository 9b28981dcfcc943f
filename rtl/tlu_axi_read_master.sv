// AXI read master
module tlu_axi_read_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_reset_pin_n,
  input  logic         scan_en,

  input  logic [6:0]   read_limit,
  output logic         issue_allowed,
  output logic         reads_idle,
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [6:0]   issue_id,
  input  logic [39:0]  issue_address,

  input  logic [5:0]   color_query,
  output logic         color_busy,
  input  logic [5:0]   color_query_next,
  output logic         color_busy_next,
  input  logic [5:0]   meta_query,
  output logic         meta_busy,

  output logic         beat_arriving,
  output logic         beat_valid,
  output logic [6:0]   beat_id,
  output logic [511:0] beat_data,
  output logic         meta_reserve,
  output logic         axi_error_event,
  output logic         stray_event,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [6:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [6:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  logic         ar_valid_q;
  logic [6:0]   ar_id_q;
  logic [39:0]  ar_address_q;
  logic         ar_owned_q;
  logic         skid_valid_q;
  logic [6:0]   skid_id_q;
  logic [39:0]  skid_address_q;
  logic         out_free;
  logic         ar_load;
  logic         issue_fire;
  logic         handshake_valid_q;
  logic [6:0]   handshake_id_q;
  logic         handshake_owned_q;
  logic [127:0] in_flight_q;
  logic [127:0] owned_q;
  logic         rready_q;
  logic         r_fire;
  logic         rvalid_q;
  logic [6:0]   rid_q;
  logic [1:0]   rresp_q;
  logic [511:0] rdata_q;
  logic [7:0]   rdata_clk;
  logic         beat_possible;
  logic         hit_in_flight;
  logic         hit_owned;
  logic [6:0]   color_id;
  logic [6:0]   color_next_id;
  logic [6:0]   meta_id;
  logic [6:0]   outstanding_q;
  logic         retire_q;
  logic [4:0]   reached_at;
  logic [2:0]   stage_count;
  logic         reached_without_issue;
  logic         reached_with_issue;
  logic         limit_reached_q;

  // Hold a new request in the skid while the output register is stalled
  assign issue_ready = ~skid_valid_q & rst_n;
  assign issue_fire = issue_valid & issue_ready;
  assign out_free = ~ar_valid_q | axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      skid_valid_q <= 1'b0;
    end else if (issue_fire) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_id_q <= issue_id;
      skid_address_q <= issue_address;
    end
  end

  // Hold the AR register until the L2 accepts it, through a core reset. Its valid bit also clears from the pin, so
  // that arvalid is low from the first edge that samples axi_aresetn low, as AXI requires of a master in reset.
  always_ff @(posedge clk) begin
    if (!axi_rst_n || !axi_reset_pin_n) begin
      ar_valid_q <= 1'b0;
    end else if (out_free) begin
      ar_valid_q <= skid_valid_q | issue_fire;
    end
  end

  // Load the request fields when the AR register is free
  // arready arrives late from the L2, so it only selects the last multiplexer ahead of each field and reaches no
  // clock gate.
  assign ar_load = out_free & (skid_valid_q | issue_fire);

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      ar_id_q <= '0;
      ar_address_q <= '0;
    end else if (ar_load) begin
      if (skid_valid_q) begin
        ar_id_q <= skid_id_q;
        ar_address_q <= skid_address_q;
      end else begin
        ar_id_q <= issue_id;
        ar_address_q <= issue_address;
      end
    end
  end

  // Mark requests issued since the last core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_owned_q <= 1'b0;
    end else if (out_free) begin
      ar_owned_q <= skid_valid_q | issue_fire;
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_arid = ar_id_q;
  assign axi_araddr = ar_address_q;

  // Register the AR handshake
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      handshake_valid_q <= 1'b0;
      handshake_id_q <= '0;
    end else begin
      handshake_valid_q <= ar_valid_q & axi_arready;
      handshake_id_q <= ar_id_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_owned_q <= 1'b0;
    end else begin
      handshake_owned_q <= ar_owned_q;
    end
  end

  // Capture R beats. The capture and the ID table run on the L2 interface reset, so a beat taken
  // in the cycle before rready falls for a core reset is still retired
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      rready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      rready_q <= rst_n;
      rvalid_q <= r_fire;
    end
  end

  assign axi_rready = rready_q;
  assign r_fire = axi_rvalid & rready_q;

  // Reset the beat ID with the table it indexes, so that no look-up is unknown after power-up
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      rid_q <= '0;
      rresp_q <= '0;
    end else begin
      rid_q <= axi_rid;
      rresp_q <= axi_rresp;
    end
  end

  // Gate the beat register by 64-bit groups while a read is outstanding or in the AR stage
  // rvalid arrives late from the L2, so the gates are enabled from registers alone. A beat can only return for a
  // read that requests_ahead counts, and the register's contents are used only under rvalid_q.
  assign beat_possible = ~reads_idle;

  for (genvar g = 0; g < 8; g++) begin : g_rdata
    tlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_possible),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk[g])
    );

    logic [63:0] group_q;

    always_ff @(posedge rdata_clk[g]) begin
      group_q <= axi_rdata[64*g +: 64];
    end

    assign rdata_q[64*g +: 64] = group_q;
  end

  // Look up the beat's ID
  assign hit_in_flight = in_flight_q[rid_q];
  assign hit_owned = owned_q[rid_q];
  assign beat_arriving = rvalid_q;
  assign beat_valid = rvalid_q & hit_in_flight & hit_owned & rst_n;
  assign beat_id = rid_q;
  assign beat_data = rdata_q;
  assign meta_reserve = rvalid_q & rid_q[6];
  assign axi_error_event = beat_valid & (rresp_q != 2'b00);
  assign stray_event = rvalid_q & ~hit_in_flight;

  // Update the ID table: set at the handshake, clear when the beat returns
  for (genvar i = 0; i < 128; i++) begin : g_table
    logic set_entry;
    logic clear_entry;

    assign set_entry = handshake_valid_q & (handshake_id_q == 7'(i));
    assign clear_entry = rvalid_q & (rid_q == 7'(i));

    always_ff @(posedge clk) begin
      if (!axi_rst_n) begin
        in_flight_q[i] <= 1'b0;
      end else if (set_entry) begin
        in_flight_q[i] <= 1'b1;
      end else if (clear_entry) begin
        in_flight_q[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owned_q[i] <= 1'b0;
      end else if (set_entry) begin
        owned_q[i] <= handshake_owned_q;
      end
    end
  end

  // Answer ID queries, counting requests not yet in the table
  assign color_id = {1'b0, color_query};
  assign meta_id = {1'b1, meta_query};
  assign color_next_id = {1'b0, color_query_next};

  assign color_busy_next = in_flight_q[color_next_id]
                         | (handshake_valid_q & (handshake_id_q == color_next_id))
                         | (ar_valid_q & (ar_id_q == color_next_id))
                         | (skid_valid_q & (skid_id_q == color_next_id));

  assign color_busy = in_flight_q[color_id]
                    | (handshake_valid_q & (handshake_id_q == color_id))
                    | (ar_valid_q & (ar_id_q == color_id))
                    | (skid_valid_q & (skid_id_q == color_id));

  assign meta_busy = in_flight_q[meta_id]
                   | (handshake_valid_q & (handshake_id_q == meta_id))
                   | (ar_valid_q & (ar_id_q == meta_id))
                   | (skid_valid_q & (skid_id_q == meta_id));

  // Count the reads in the ID table: up with the registered handshake, down a cycle after a beat
  // whose ID is in flight, so that a stray beat ends no read. The late decrement keeps the table
  // look-up off the count's adder and only ever overstates the count.
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      retire_q <= 1'b0;
      outstanding_q <= '0;
    end else begin
      retire_q <= rvalid_q & hit_in_flight;
      outstanding_q <= outstanding_q + 7'(handshake_valid_q) - 7'(retire_q);
    end
  end

  // Stop issuing once the reads that are counted, waiting in the AR stage or issued now reach the
  // limit. The stage is counted from its own flops, so nothing needs counting at a core reset, and
  // the issue of this cycle, which is late, only selects between two compares.
  // Compare the count with the limit for each number of requests that the stage and an issue can add, so that
  // the stage's flags and the issue only select among results ready early. The sum of all four terms ahead of one
  // compare took 71 ps more than the period.
  for (genvar k = 0; k < 5; k++) begin : g_reached
    assign reached_at[k] = 8'(outstanding_q) + 8'(k) >= 8'(read_limit);
  end

  assign stage_count = 3'(handshake_valid_q) + 3'(ar_valid_q) + 3'(skid_valid_q);
  assign reached_without_issue = reached_at[stage_count];
  assign reached_with_issue = reached_at[stage_count + 3'd1];

  always_ff @(posedge clk) begin
    limit_reached_q <= (read_limit != 7'd0) & (issue_fire ? reached_with_issue : reached_without_issue);
  end

  assign issue_allowed = ~limit_reached_q;

  // Flag requests_ahead at 0: no read outstanding and none in the AR stage
  assign reads_idle = (outstanding_q == 7'd0) & ~handshake_valid_q & ~ar_valid_q & ~skid_valid_q;

`ifndef SYNTHESIS
  // Check the count against the ID table, and the limit at each new presentation
  logic sim_reset_seen = 1'b0;
  logic ar_waiting_q;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      sim_reset_seen <= 1'b1;
    end
    ar_waiting_q <= ar_valid_q & ~axi_arready;
  end

  // Check the selected compares against the sum that they stand for
  logic [7:0] requests_ahead;

  assign requests_ahead = 8'(outstanding_q) + 8'(handshake_valid_q) + 8'(ar_valid_q) + 8'(skid_valid_q);

  always_ff @(posedge clk) begin
    if (sim_reset_seen && axi_rst_n) begin
      a_reached: assert (reached_without_issue == (requests_ahead >= 8'(read_limit)));
    end
  end

  always_ff @(posedge clk) begin
    if (sim_reset_seen && axi_rst_n) begin
      a_outstanding_count: assert (outstanding_q == 7'($countones(in_flight_q)) + 7'(retire_q));
    end
    if (sim_reset_seen && axi_rst_n && ar_valid_q && !ar_waiting_q && read_limit != 7'd0) begin
      a_read_limit: assert (8'(outstanding_q) + 8'(handshake_valid_q) < 8'(read_limit));
    end
  end
`endif

  logic unused_rlast;
  assign unused_rlast = axi_rlast;

endmodule
