// Loader reference model
`timescale 1ns/1ps

package tlu_reference_pkg;

  // Functions take whole surface descriptors and plain int indices, of which they use only some bits
  /* verilator lint_off UNUSEDSIGNAL */

  localparam int TILE_BLOCKS = 64;
  localparam int BLOCK_PIXELS = 16;
  localparam int METADATA_LINES = 22;
  localparam int QUADRANT_QUADS = 64;
  localparam int TILE_METADATA_BYTES = 2048;
  localparam int TILE_COLOR_BYTES = 16384;
  localparam int PLANE_BYTES = 4096;
  localparam int LINE_BYTES = 64;

  typedef enum logic [2:0] {
    FRAGMENTS_ONE,
    FRAGMENTS_TWO,
    FRAGMENTS_WORKLOAD,
    FRAGMENTS_ANY,
    FRAGMENTS_FOUR
  } fragment_mix_t;

  typedef struct packed {
    logic [39:0]   meta_base;
    logic [39:0]   color_base;
    logic [15:0]   tile_count;
    logic [31:0]   seed;
    fragment_mix_t mix;
    logic [7:0]    invalid_rate;
  } surface_t;

  typedef enum logic [1:0] {
    LINE_NONE,
    LINE_METADATA,
    LINE_COLOR
  } line_kind_t;

  typedef struct packed {
    line_kind_t  kind;
    logic [15:0] tile;
    logic [4:0]  line;
    logic [1:0]  plane;
    logic [5:0]  block;
    logic        aligned;
  } line_ref_t;

  // Mix a word into a well-spread hash
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Hash one field of one pixel
  function automatic logic [31:0] pixel_hash(input surface_t surface, input int tile, input int block,
                                             input int pixel, input int field);
    logic [31:0] key;
    key = {tile[15:0], block[5:0], pixel[3:0], field[5:0]};
    return mix32(surface.seed ^ mix32(key));
  endfunction

  // Fragment count of a pixel, 1 to 4
  function automatic int fragment_count(input surface_t surface, input int tile, input int block,
                                        input int pixel);
    logic [15:0] hash;
    logic [1:0] block_hash;
    hash = 16'(pixel_hash(surface, tile, block, pixel, 0));
    block_hash = 2'(pixel_hash(surface, tile, block, 0, 63));
    case (surface.mix)
      FRAGMENTS_ONE: return 1;
      FRAGMENTS_TWO: return 1 + int'(hash[15]);
      FRAGMENTS_WORKLOAD: return (tile % 8 == 0) ? 1 : 1 + int'(hash[15]);
      FRAGMENTS_FOUR: return 4;
      default: return 1 + int'(hash[14:0]) % (1 + int'(block_hash));
    endcase
  endfunction

  // Stored pointer of one sample, which may name a missing fragment
  function automatic int sample_pointer(input surface_t surface, input int tile, input int block,
                                        input int pixel, input int sample);
    logic [31:0] hash;
    int count;
    count = fragment_count(surface, tile, block, pixel);
    hash = pixel_hash(surface, tile, block, pixel, 1 + sample);
    if (count < 4 && hash[31:24] < surface.invalid_rate) begin
      return count + int'(hash[23:0]) % (4 - count);
    end
    return int'(hash[23:0]) % count;
  endfunction

  function automatic logic pointer_invalid(input surface_t surface, input int tile, input int block,
                                           input int pixel, input int sample);
    return sample_pointer(surface, tile, block, pixel, sample) >= fragment_count(surface, tile, block, pixel);
  endfunction

  function automatic logic [31:0] fragment_color(input surface_t surface, input int tile, input int block,
                                                 input int pixel, input int fragment);
    return pixel_hash(surface, tile, block, pixel, 8 + fragment);
  endfunction

  // Expand a pointer: a missing fragment selects fragment 0
  function automatic logic [31:0] sample_color(input surface_t surface, input int tile, input int block,
                                               input int pixel, input int sample);
    int pointer;
    pointer = sample_pointer(surface, tile, block, pixel, sample);
    if (pointer >= fragment_count(surface, tile, block, pixel)) begin
      pointer = 0;
    end
    return fragment_color(surface, tile, block, pixel, pointer);
  endfunction

  // Number of planes fetched for a block
  function automatic int block_planes(input surface_t surface, input int tile, input int block);
    int planes;
    planes = 1;
    for (int pixel = 0; pixel < BLOCK_PIXELS; pixel++) begin
      if (fragment_count(surface, tile, block, pixel) > planes) begin
        planes = fragment_count(surface, tile, block, pixel);
      end
    end
    return planes;
  endfunction

  function automatic int tile_color_beats(input surface_t surface, input int tile);
    int beats;
    beats = 0;
    for (int block = 0; block < TILE_BLOCKS; block++) begin
      beats += block_planes(surface, tile, block);
    end
    return beats;
  endfunction

  function automatic logic tile_pointer_error(input surface_t surface, input int tile);
    for (int block = 0; block < TILE_BLOCKS; block++) begin
      for (int pixel = 0; pixel < BLOCK_PIXELS; pixel++) begin
        for (int sample = 0; sample < 4; sample++) begin
          if (pointer_invalid(surface, tile, block, pixel, sample)) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Quad record: pixel p in bits 10p+9 to 10p, count less one then pointers 0 to 3
  function automatic logic [39:0] quad_record(input surface_t surface, input int tile, input int block,
                                              input int quad);
    logic [39:0] record;
    int pixel;
    record = '0;
    for (int p = 0; p < 4; p++) begin
      pixel = 4 * quad + p;
      record[10*p +: 2] = 2'(fragment_count(surface, tile, block, pixel) - 1);
      for (int sample = 0; sample < 4; sample++) begin
        record[10*p + 2 + 2*sample +: 2] = 2'(sample_pointer(surface, tile, block, pixel, sample));
      end
    end
    return record;
  endfunction

  // Metadata line: records 0 to 5 from bit 0, records 6 to 11 from bit 256
  function automatic logic [511:0] metadata_line(input surface_t surface, input int tile, input int line);
    logic [511:0] data;
    int block;
    data = '0;
    for (int record = 0; record < 12; record++) begin
      block = 3 * line + record / 4;
      if (block < TILE_BLOCKS) begin
        if (record < 6) begin
          data[40*record +: 40] = quad_record(surface, tile, block, record % 4);
        end else begin
          data[256 + 40*(record-6) +: 40] = quad_record(surface, tile, block, record % 4);
        end
      end
    end
    return data;
  endfunction

  // Color line: the 16 pixels of one block in quad order
  function automatic logic [511:0] color_line(input surface_t surface, input int tile, input int plane,
                                              input int block);
    logic [511:0] data;
    for (int pixel = 0; pixel < BLOCK_PIXELS; pixel++) begin
      data[32*pixel +: 32] = fragment_color(surface, tile, block, pixel, plane);
    end
    return data;
  endfunction

  function automatic logic [39:0] metadata_address(input surface_t surface, input int tile, input int line);
    return surface.meta_base + 40'(TILE_METADATA_BYTES) * 40'(tile) + 40'(LINE_BYTES) * 40'(line);
  endfunction

  function automatic logic [39:0] color_address(input surface_t surface, input int tile, input int plane,
                                                input int block);
    return surface.color_base + 40'(TILE_COLOR_BYTES) * 40'(tile) + 40'(PLANE_BYTES) * 40'(plane)
           + 40'(LINE_BYTES) * 40'(block);
  endfunction

  // Name the line of a surface that an address falls in
  function automatic line_ref_t decode_address(input surface_t surface, input logic [39:0] address);
    line_ref_t found;
    logic [39:0] offset;
    logic [39:0] remainder;
    found = '0;
    found.kind = LINE_NONE;
    if (address >= surface.meta_base
        && address < surface.meta_base + 40'(TILE_METADATA_BYTES) * 40'(surface.tile_count)) begin
      offset = address - surface.meta_base;
      remainder = offset % 40'(TILE_METADATA_BYTES);
      found.tile = 16'(offset / 40'(TILE_METADATA_BYTES));
      found.aligned = (remainder % 40'(LINE_BYTES)) == 0 && remainder < 40'(LINE_BYTES * METADATA_LINES);
      found.line = 5'(remainder / 40'(LINE_BYTES));
      found.kind = LINE_METADATA;
    end else if (address >= surface.color_base
                 && address < surface.color_base + 40'(TILE_COLOR_BYTES) * 40'(surface.tile_count)) begin
      offset = address - surface.color_base;
      remainder = offset % 40'(TILE_COLOR_BYTES);
      found.tile = 16'(offset / 40'(TILE_COLOR_BYTES));
      found.plane = 2'(remainder / 40'(PLANE_BYTES));
      found.block = 6'((remainder % 40'(PLANE_BYTES)) / 40'(LINE_BYTES));
      found.aligned = (remainder % 40'(LINE_BYTES)) == 0;
      found.kind = LINE_COLOR;
    end
    return found;
  endfunction

  // Tile block and block pixel of a quadrant quad and pixel (pixel = 2*y[0] + x[0])
  function automatic int quadrant_block(input int quadrant, input int quad, input int pixel);
    int x;
    int y;
    x = 2 * (quad % 8) + pixel % 2;
    y = 2 * (quad / 8) + pixel / 2;
    return 4 * (4 * (y / 4) + x / 4) + quadrant;
  endfunction

  function automatic int quadrant_block_pixel(input int quad, input int pixel);
    int x;
    int y;
    x = 2 * (quad % 8) + pixel % 2;
    y = 2 * (quad / 8) + pixel / 2;
    return 4 * (2 * ((y / 2) % 2) + (x / 2) % 2) + 2 * (y % 2) + x % 2;
  endfunction

  // Tile buffer word: bank {y[0], x[0]}, word {quad, pair}, samples 2p and 2p+1
  function automatic logic [63:0] bank_word(input surface_t surface, input int tile, input int quadrant,
                                            input int bank, input int word);
    int block;
    int pixel;
    int pair;
    block = quadrant_block(quadrant, word / 2, bank);
    pixel = quadrant_block_pixel(word / 2, bank);
    pair = word % 2;
    return {sample_color(surface, tile, block, pixel, 2*pair + 1), sample_color(surface, tile, block, pixel, 2*pair)};
  endfunction

  // Quad read: sample 2p+s of pixel pix in bits 64*pix+32*s+31 to 64*pix+32*s
  function automatic logic [255:0] read_data(input surface_t surface, input int tile, input int quadrant,
                                             input int quad, input int pair);
    logic [255:0] data;
    for (int pixel = 0; pixel < 4; pixel++) begin
      data[64*pixel +: 64] = bank_word(surface, tile, quadrant, pixel, 2*quad + pair);
    end
    return data;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
