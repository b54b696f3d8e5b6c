// Walker control top

module dmw_top #(
  parameter NUM_TILES = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ray_valid,
  output wire         ray_ready,
  input  wire [215:0] ray_data,
  input  wire         height_valid,
  output wire         height_ready,
  input  wire [8:0]   height_addr,
  input  wire [255:0] height_data,
  output wire         result_valid,
  input  wire         result_ready,
  output wire [71:0]  result_data,
  input  wire         ring_in_valid,
  input  wire [39:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [39:0]  ring_out_data,
  input  wire         scan_en,
  input  wire [44:0]  scan_in,
  output wire [44:0]  scan_out
);

  localparam GROUPS = (NUM_TILES + 3) / 4;
  localparam STALL_COPIES = GROUPS + 4;
  localparam STALL_FRONT = GROUPS;
  localparam STALL_SPINE = GROUPS + 1;
  localparam STALL_QUEUE = GROUPS + 2;

  // Synchronize both resets
  wire compute_rst_n;
  wire ring_domain_rst_n;

  dmw_reset_sync u_compute_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .rst_n_sync (compute_rst_n)
  );

  dmw_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n_pin  (ring_rst_n),
    .rst_n_sync (ring_domain_rst_n)
  );

  // Register the compute reset once more for each unit and each group of
  // four tiles, so that no reset net spans the die. All copies have the same
  // depth, so every unit leaves reset on the same edge.
  localparam RESET_RING = 0;
  localparam RESET_INPUT = 1;
  localparam RESET_SETUP = 2;
  localparam RESET_QUEUE = 3;
  localparam RESET_HEIGHTS = 4;
  localparam RESET_BATCHER = 5;
  localparam RESET_SPINE = 6;
  localparam RESET_COLLECT = 7;
  localparam RESET_TILES = 8;
  localparam RESET_COPIES = RESET_TILES + GROUPS;

  wire [RESET_COPIES-1:0] unit_rst_n;
  genvar copy;

  generate
    for (copy = 0; copy < RESET_COPIES; copy = copy + 1) begin : g_reset
      reg reset_register;

      // Keep the copy apart in synthesis
      (* keep *)
      always @(posedge clk) begin
        reset_register <= compute_rst_n;
      end

      assign unit_rst_n[copy] = reset_register;
    end
  endgenerate

  wire [GROUPS-1:0] tile_rst_n = unit_rst_n[RESET_COPIES-1:RESET_TILES];

  // Let the port units see the synchronized reset at once as well, so that
  // the readies and result_valid fall on the first edge that sees it
  wire input_rst_n = unit_rst_n[RESET_INPUT] & compute_rst_n;
  wire heights_rst_n = unit_rst_n[RESET_HEIGHTS] & compute_rst_n;
  wire collect_rst_n = unit_rst_n[RESET_COLLECT] & compute_rst_n;

  // Ring stop and counters
  wire [15:0] cfg_enable;
  wire [7:0]  cfg_timeout;
  wire        cfg_landed;
  wire        ray_event;
  wire        result_event;
  wire        height_event;
  wire        batch_event;
  reg  [4:0]  step_count;

  dmw_ring #(.NUM_TILES(NUM_TILES)) u_ring (
    .clk            (clk),
    .rst_n          (unit_rst_n[RESET_RING]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_enable     (cfg_enable),
    .cfg_timeout    (cfg_timeout),
    .cfg_landed     (cfg_landed),
    .ev_ray         (ray_event),
    .ev_result      (result_event),
    .ev_height      (height_event),
    .ev_batch       (batch_event),
    .ev_steps       (step_count)
  );

  // Ray input
  wire         hold_valid;
  wire [7:0]   hold_sub;
  wire         hold_done;
  wire         input_hit;
  wire         input_valid;
  wire [215:0] input_ray;
  wire         setup_in_ready;
  wire         shadow_full;

  wire setup_in_valid = input_valid & ~shadow_full;
  wire setup_take = setup_in_valid & setup_in_ready;

  dmw_ray_in u_ray_in (
    .clk        (clk),
    .rst_n      (input_rst_n),
    .scan_en    (scan_en),
    .ray_valid  (ray_valid),
    .ray_ready  (ray_ready),
    .ray_data   (ray_data),
    .cfg_landed (cfg_landed),
    .hold_valid (hold_valid),
    .hold_sub   (hold_sub),
    .hold_done  (hold_done),
    .older_hit  (input_hit),
    .out_valid  (input_valid),
    .out_ready  (setup_in_ready & ~shadow_full),
    .out_ray    (input_ray),
    .ray_event  (ray_event)
  );

  // Set-up, with the sub-triangles of its rays tracked beside it
  wire         setup_out_valid;
  wire         setup_out_ready;
  wire [250:0] setup_record;
  wire [15:0]  setup_tag;
  wire [7:0]   setup_sub;
  wire         setup_hit;

  dmw_setup u_setup (
    .clk        (clk),
    .rst_n      (unit_rst_n[RESET_SETUP]),
    .scan_en    (scan_en),
    .in_valid   (setup_in_valid),
    .in_ready   (setup_in_ready),
    .in_ray     (input_ray),
    .out_valid  (setup_out_valid),
    .out_ready  (setup_out_ready),
    .out_record (setup_record),
    .out_tag    (setup_tag),
    .out_sub    (setup_sub)
  );

  dmw_sub_fifo u_setup_subs (
    .clk       (clk),
    .rst_n     (input_rst_n),
    .scan_en   (scan_en),
    .push      (setup_take),
    .push_sub  (input_ray[199:192]),
    .pop       (setup_out_valid & setup_out_ready),
    .full      (shadow_full),
    .query_sub (hold_sub),
    .hit       (setup_hit)
  );

  // Ray queue
  // The queue takes a stall copy of its own, so that its read choice reads
  // only flops placed beside the SRAM.
  wire [STALL_COPIES-1:0] stall;
  wire                    queue_hit;
  wire                    oldest_valid;
  wire [7:0]              oldest_sub;
  wire                    queue_full;
  wire [7:0]              match_sub;
  wire [6:0]              match_count;
  wire                    freeze;
  wire [4:0]              read_limit;
  wire                    read_done;
  wire                    candidates_left;
  wire                    queue_busy;
  wire                    record_valid;
  wire                    record_taken;
  wire [266:0]            record_data;

  dmw_ray_queue u_queue (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_QUEUE]),
    .scan_en         (scan_en),
    .in_valid        (setup_out_valid),
    .in_ready        (setup_out_ready),
    .in_record       (setup_record),
    .in_tag          (setup_tag),
    .in_sub          (setup_sub),
    .query_sub       (hold_sub),
    .query_hit       (queue_hit),
    .oldest_valid    (oldest_valid),
    .oldest_sub      (oldest_sub),
    .full            (queue_full),
    .match_sub       (match_sub),
    .match_count     (match_count),
    .freeze          (freeze),
    .read_limit      (read_limit),
    .stall           (stall[STALL_QUEUE]),
    .read_done       (read_done),
    .candidates_left (candidates_left),
    .busy            (queue_busy),
    .out_valid       (record_valid),
    .out_ready       (record_taken),
    .out_data        (record_data)
  );

  // Height memory
  wire         height_read;
  wire [7:0]   height_sub;
  wire         block_valid;
  wire [494:0] block_heights;
  wire         block_taken;

  dmw_height_mem u_heights (
    .clk          (clk),
    .rst_n        (heights_rst_n),
    .scan_en      (scan_en),
    .height_valid (height_valid),
    .height_ready (height_ready),
    .height_addr  (height_addr),
    .height_data  (height_data),
    .older_ray    (input_hit | setup_hit | queue_hit),
    .hold_valid   (hold_valid),
    .hold_sub     (hold_sub),
    .hold_done    (hold_done),
    .read_valid   (height_read),
    .read_sub     (height_sub),
    .block_valid  (block_valid),
    .block_data   (block_heights),
    .block_taken  (block_taken),
    .height_event (height_event)
  );

  // Batcher
  wire [7:0]           batch_timeout;
  wire [NUM_TILES-1:0] dispatch_tile;
  wire                 start;
  wire [NUM_TILES-1:0] result_taken;
  wire                 draining;

  dmw_batcher #(.NUM_TILES(NUM_TILES)) u_batcher (
    .clk             (clk),
    .rst_n           (unit_rst_n[RESET_BATCHER]),
    .stall           (stall[STALL_FRONT]),
    .cfg_enable      (cfg_enable[NUM_TILES-1:0]),
    .cfg_timeout     (cfg_timeout),
    .oldest_valid    (oldest_valid),
    .oldest_sub      (oldest_sub),
    .queue_full      (queue_full),
    .match_sub       (match_sub),
    .match_count     (match_count),
    .freeze          (freeze),
    .read_limit      (read_limit),
    .read_done       (read_done),
    .candidates_left (candidates_left),
    .queue_busy      (queue_busy),
    .record_valid    (record_valid),
    .record_taken    (record_taken),
    .height_read     (height_read),
    .height_sub      (height_sub),
    .block_valid     (block_valid),
    .block_taken     (block_taken),
    .batch_timeout   (batch_timeout),
    .dispatch_tile   (dispatch_tile),
    .start           (start),
    .result_taken    (result_taken),
    .draining        (draining),
    .batch_event     (batch_event)
  );

  // Spine stages
  wire                 tile_bcast_valid;
  wire                 tile_bcast_high;
  wire [251:0]         tile_bcast_data;
  wire [NUM_TILES-1:0] tile_disp_valid;
  wire [266:0]         tile_disp_data;
  wire                 tile_start;

  dmw_bcast #(.NUM_TILES(NUM_TILES)) u_bcast (
    .clk              (clk),
    .rst_n            (unit_rst_n[RESET_SPINE]),
    .scan_en          (scan_en),
    .stall            (stall[STALL_SPINE]),
    .block_load       (block_taken),
    .block_data       ({batch_timeout, block_heights}),
    .record_load      (record_taken),
    .record_tile      (dispatch_tile),
    .record_data      (record_data),
    .start_load       (start),
    .tile_bcast_valid (tile_bcast_valid),
    .tile_bcast_high  (tile_bcast_high),
    .tile_bcast_data  (tile_bcast_data),
    .tile_disp_valid  (tile_disp_valid),
    .tile_disp_data   (tile_disp_data),
    .tile_start       (tile_start)
  );

  // Collector
  wire [NUM_TILES-1:0]    tile_res_valid;
  wire [NUM_TILES*72-1:0] tile_res_data;
  wire [NUM_TILES-1:0]    tile_res_ack;
  wire [NUM_TILES-1:0]    tile_step;

  dmw_collect #(
    .NUM_TILES    (NUM_TILES),
    .STALL_COPIES (STALL_COPIES)
  ) u_collect (
    .clk            (clk),
    .rst_n          (collect_rst_n),
    .scan_en        (scan_en),
    .tile_res_valid (tile_res_valid),
    .tile_res_data  (tile_res_data),
    .tile_res_ack   (tile_res_ack),
    .result_taken   (result_taken),
    .start          (start),
    .draining       (draining),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .stall          (stall),
    .result_event   (result_event)
  );

  // Tiles
  genvar tile;
  wire [NUM_TILES*2-1:0] tile_scan_out;

  generate
    for (tile = 0; tile < NUM_TILES; tile = tile + 1) begin : g_tile
      dmw_tile u_tile (
        .clk         (clk),
        .rst_n       (tile_rst_n[tile / 4]),
        .stall       (stall[tile / 4]),
        .start       (tile_start),
        .bcast_valid (tile_bcast_valid),
        .bcast_high  (tile_bcast_high),
        .bcast_data  (tile_bcast_data),
        .disp_valid  (tile_disp_valid[tile]),
        .disp_data   (tile_disp_data),
        .res_valid   (tile_res_valid[tile]),
        .res_data    (tile_res_data[tile*72 +: 72]),
        .res_ack     (tile_res_ack[tile]),
        .step        (tile_step[tile]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[tile*2 +: 2]),
        .scan_out    (tile_scan_out[tile*2 +: 2])
      );
    end
  endgenerate

  // Hold the scan outputs low outside shift
  // The tiles' chains end on data flops that have no reset, so their ends
  // would otherwise stay unknown after reset.
  assign scan_out[NUM_TILES*2-1:0] = tile_scan_out & {(NUM_TILES*2){scan_en}};

  // Tie off the top's own chains, which are stitched after synthesis
  assign scan_out[44:NUM_TILES*2] = {(45-NUM_TILES*2){1'b0}};

  // Count the steps from registered step outputs
  reg [NUM_TILES-1:0] step_seen;
  wire [15:0] step_wide = step_seen;
  wire [3:0]  step_low;
  wire [3:0]  step_high;

  dmw_popcount8 u_step_low (
    .bits  (step_wide[7:0]),
    .count (step_low)
  );

  dmw_popcount8 u_step_high (
    .bits  (step_wide[15:8]),
    .count (step_high)
  );

  always @(posedge clk) begin
    if (!collect_rst_n) begin
      step_seen <= {NUM_TILES{1'b0}};
      step_count <= 5'd0;
    end else begin
      step_seen <= tile_step;
      step_count <= {1'b0, step_low} + {1'b0, step_high};
    end
  end

endmodule
