// Tile ray and height buffers

module dmw_tile_load (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         stall,
  input  wire         scan_en,
  input  wire         start,
  input  wire         bcast_valid,
  input  wire         bcast_high,
  input  wire [251:0] bcast_data,
  input  wire         disp_valid,
  input  wire [266:0] disp_data,
  output reg          next_valid,
  output wire [266:0] next_ray,
  output wire [494:0] walk_heights,
  output wire [7:0]   walk_timeout,
  output wire [23:0]  walk_tx,
  output wire [23:0]  walk_incu,
  output wire [23:0]  walk_incv,
  output wire [23:0]  walk_incw,
  output wire [23:0]  walk_oz,
  output wire [23:0]  walk_dz,
  output wire         walk_su,
  output wire         walk_sv,
  output wire         walk_sw,
  output wire [15:0]  walk_tag
);

  wire low_enable = bcast_valid & !bcast_high & !stall;
  wire high_enable = bcast_valid & bcast_high & !stall;
  wire disp_enable = disp_valid & !stall;
  wire start_enable = start & !stall;

  // Capture the next batch's block
  // It comes in two beats: the low 252 bits, then the high 251 with
  // bcast_high set.
  wire [502:0] load_block;

  dmw_gated_register #(.WIDTH(252)) u_load_low (
    .clk     (clk),
    .enable  (low_enable),
    .scan_en (scan_en),
    .d       (bcast_data),
    .q       (load_block[251:0])
  );

  dmw_gated_register #(.WIDTH(251)) u_load_high (
    .clk     (clk),
    .enable  (high_enable),
    .scan_en (scan_en),
    .d       (bcast_data[250:0]),
    .q       (load_block[502:252])
  );

  // Copy the block on start instead of swapping halves, which saves a 495-bit
  // read mux. Every batch broadcasts its block before it starts, so the two
  // behave alike.
  wire [502:0] walk_block;

  dmw_gated_register #(.WIDTH(503)) u_walk_block (
    .clk     (clk),
    .enable  (start_enable),
    .scan_en (scan_en),
    .d       (load_block),
    .q       (walk_block)
  );

  assign walk_heights = walk_block[494:0];
  assign walk_timeout = walk_block[502:495];

  // Hold the dispatched record
  dmw_gated_register #(.WIDTH(267)) u_next_ray (
    .clk     (clk),
    .enable  (disp_enable),
    .scan_en (scan_en),
    .d       (disp_data),
    .q       (next_ray)
  );

  // Clear the record flag on start unless a record arrives with it
  wire next_clk;

  dmw_clock_gate u_next_gate (
    .clk       (clk),
    .enable    ((disp_valid | start) & !stall),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always @(posedge next_clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= disp_valid;
    end
  end

  // Copy the ray constants on start
  wire [162:0] next_constants = {
    next_ray[266:251],
    next_ray[249:247],
    next_ray[239:216],
    next_ray[215:192],
    next_ray[191:168],
    next_ray[167:144],
    next_ray[143:120],
    next_ray[47:24]
  };

  wire [162:0] walk_constants;

  dmw_gated_register #(.WIDTH(163)) u_walk_ray (
    .clk     (clk),
    .enable  (start_enable),
    .scan_en (scan_en),
    .d       (next_constants),
    .q       (walk_constants)
  );

  assign walk_tx = walk_constants[23:0];
  assign walk_incu = walk_constants[47:24];
  assign walk_incv = walk_constants[71:48];
  assign walk_incw = walk_constants[95:72];
  assign walk_oz = walk_constants[119:96];
  assign walk_dz = walk_constants[143:120];
  assign walk_su = walk_constants[144];
  assign walk_sv = walk_constants[145];
  assign walk_sw = walk_constants[146];
  assign walk_tag = walk_constants[162:147];

endmodule
