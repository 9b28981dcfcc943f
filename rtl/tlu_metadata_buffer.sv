// Metadata buffer
module tlu_metadata_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_reserve,
  input  logic         write_valid,
  input  logic [5:0]   write_address,
  input  logic [511:0] beat_data,
  input  logic [511:0] write_data,

  input  logic         read_request,
  input  logic [5:0]   read_address,
  output logic         read_grant,
  output logic [511:0] read_data,

  output logic         line_valid,
  output logic         line_half,
  output logic [4:0]   line_index,
  output logic [5:0]   line_planes
);

  logic       enable_q;
  logic       write_q;
  logic [5:0] address_q;


  // Decode the three blocks of a line as it is written
  assign line_valid = write_valid;
  assign line_half = write_address[5];
  assign line_index = write_address[4:0];

  tlu_block_planes u_planes0 (
    .records (beat_data[159:0]),
    .planes  (line_planes[1:0])
  );

  tlu_block_planes u_planes1 (
    .records ({beat_data[335:256], beat_data[239:160]}),
    .planes  (line_planes[3:2])
  );

  tlu_block_planes u_planes2 (
    .records (beat_data[495:336]),
    .planes  (line_planes[5:4])
  );

  logic unused_padding;
  assign unused_padding = ^{beat_data[511:496], beat_data[255:240]};

  // Give the port to a write whenever a metadata beat is in the capture stage
  assign read_grant = read_request & ~write_reserve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= write_valid | read_grant;
      write_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_reserve || read_grant) begin
      address_q <= write_reserve ? write_address : read_address;
    end
  end

  tlu_metadata_ram u_low (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data[255:0]),
    .read_data  (read_data[255:0])
  );

  tlu_metadata_ram u_high (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data[511:256]),
    .read_data  (read_data[511:256])
  );

endmodule
