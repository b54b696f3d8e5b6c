// Spine broadcast and dispatch stages

module dmw_bcast #(
  parameter NUM_TILES = 16
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 stall,
  input  wire                 block_load,
  input  wire [502:0]         block_data,
  input  wire                 record_load,
  input  wire [NUM_TILES-1:0] record_tile,
  input  wire [266:0]         record_data,
  input  wire                 start_load,
  output wire                 tile_bcast_valid,
  output wire                 tile_bcast_high,
  output wire [251:0]         tile_bcast_data,
  output wire [NUM_TILES-1:0] tile_disp_valid,
  output wire [266:0]         tile_disp_data,
  output wire                 tile_start
);

  // Advance the stage flags, holding them through a stall
  reg                 block_first;
  reg                 block_second;
  reg                 block_third;
  reg [NUM_TILES-1:0] record_first;
  reg [NUM_TILES-1:0] record_second;
  reg                 start_first;
  reg                 start_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      block_first <= 1'b0;
      block_second <= 1'b0;
      block_third <= 1'b0;
      record_first <= {NUM_TILES{1'b0}};
      record_second <= {NUM_TILES{1'b0}};
      start_first <= 1'b0;
      start_second <= 1'b0;
    end else if (!stall) begin
      block_first <= block_load;
      block_second <= block_first;
      block_third <= block_second;
      record_first <= record_tile;
      record_second <= record_first;
      start_first <= start_load;
      start_second <= start_first;
    end
  end

  // Load stage data
  wire [502:0] block_first_data;
  wire [266:0] record_first_data;

  dmw_gated_register #(.WIDTH(503)) u_block_first (
    .clk     (clk),
    .enable  (block_load & ~stall),
    .scan_en (scan_en),
    .d       (block_data),
    .q       (block_first_data)
  );

  // Send the block to the tiles in two beats
  // The low 252 bits go in the cycle after the first stage loads, and the
  // high 251 in the cycle after that, with tile_bcast_high set. The first
  // stage holds the block for both, since blocks come at least six cycles
  // apart, and the batch starts in the tiles two cycles after the high
  // beat at the earliest, since the batcher starts a batch no sooner than
  // two cycles after the block leaves it.
  wire [251:0] block_beat = block_second ? {1'b0, block_first_data[502:252]} : block_first_data[251:0];

  dmw_gated_register #(.WIDTH(252)) u_block_second (
    .clk     (clk),
    .enable  ((block_first | block_second) & ~stall),
    .scan_en (scan_en),
    .d       (block_beat),
    .q       (tile_bcast_data)
  );

  // Load a record on every dispatch
  // The batcher reads no more records than there are enabled tiles, so a
  // dispatch always has a tile, and the gate need not wait for the tile's
  // choice.
  dmw_gated_register #(.WIDTH(267)) u_record_first (
    .clk     (clk),
    .enable  (record_load & ~stall),
    .scan_en (scan_en),
    .d       (record_data),
    .q       (record_first_data)
  );

  dmw_gated_register #(.WIDTH(267)) u_record_second (
    .clk     (clk),
    .enable  ((|record_first) & ~stall),
    .scan_en (scan_en),
    .d       (record_first_data),
    .q       (tile_disp_data)
  );

  assign tile_bcast_valid = block_second | block_third;
  assign tile_bcast_high = block_third;
  assign tile_disp_valid = record_second;
  assign tile_start = start_second;

endmodule
