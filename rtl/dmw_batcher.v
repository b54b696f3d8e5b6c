// Batch control

module dmw_batcher #(
  parameter NUM_TILES = 16
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 stall,
  input  wire [NUM_TILES-1:0] cfg_enable,
  input  wire [7:0]           cfg_timeout,
  input  wire                 oldest_valid,
  input  wire [7:0]           oldest_sub,
  input  wire                 queue_full,
  output wire [7:0]           match_sub,
  input  wire [6:0]           match_count,
  output wire                 freeze,
  output wire [4:0]           read_limit,
  input  wire                 read_done,
  input  wire                 candidates_left,
  input  wire                 queue_busy,
  input  wire                 record_valid,
  output wire                 record_taken,
  output wire                 height_read,
  output wire [7:0]           height_sub,
  input  wire                 block_valid,
  output wire                 block_taken,
  output wire [7:0]           batch_timeout,
  output wire [NUM_TILES-1:0] dispatch_tile,
  output wire                 start,
  input  wire [NUM_TILES-1:0] result_taken,
  input  wire                 draining,
  output wire                 batch_event
);

  reg                 gathering;
  reg                 bursting;
  reg                 start_pending;
  reg [7:0]           sub;
  reg [NUM_TILES-1:0] enable;
  reg [7:0]           timeout;
  reg [4:0]           limit;
  reg [5:0]           timer;
  reg                 block_sent;
  reg                 reading_height;
  reg [NUM_TILES-1:0] assigned;
  reg [NUM_TILES-1:0] outstanding;
  reg [1:0]           quiet;

  // Wait until the oldest-ray search in the queue no longer shows the rays
  // just read. The queue reports a read in the cycle after the read leaves
  // its valid slots, so three cycles from the report leave one to spare.
  wire searched = quiet == 2'd3;

  // Gather on the oldest queued ray
  // Gathering may begin during a stall, which holds only its timer, so that
  // the stall copy stays off the configuration sample.
  wire gather = ~gathering & ~bursting & oldest_valid & searched & (|cfg_enable);

  // Issue once the queue's count is current for this sub-triangle and a
  // trigger holds. The previous batch must have started first, because its
  // block still waits in the tiles' idle buffers until then.
  wire settled = timer >= 6'd3;
  wire enough = match_count >= {2'b00, limit};
  wire waited = timer >= 6'd48;
  wire issue = gathering & ~start_pending & settled & (match_count != 7'd0) & (enough | waited | queue_full) & ~stall;

  // End the burst once every record and the block are in the spine
  // The queue reads up to the size limit, which it loads at the freeze, and
  // registers whether reads are left, so the flag is one cycle late after
  // the freeze. The block comes three cycles after issue at the earliest,
  // which covers it.
  wire dispatched = bursting & ~candidates_left & ~queue_busy & block_sent;

  // Dispatch to the next enabled tile
  wire                 dispatch = record_valid & ~stall;
  wire [NUM_TILES-1:0] free_tiles = enable & ~assigned;
  wire [NUM_TILES-1:0] next_tile;

  dmw_find_first #(.WIDTH(NUM_TILES)) u_next_tile (
    .request (free_tiles),
    .grant   (next_tile)
  );

  // Start once every tile has handed over its last result to a spine
  // register, and every result of the batch before that has been granted
  // out of the spine registers, so that the spine holds results of at most
  // two batches and the collector can grant the older one first
  wire begin_batch = start_pending & ~(|outstanding) & ~draining & ~stall;

  // Count the enabled tiles
  wire [15:0] enable_wide = enable;
  wire [3:0]  enable_low;
  wire [3:0]  enable_high;

  dmw_popcount8 u_enable_low (
    .bits  (enable_wide[7:0]),
    .count (enable_low)
  );

  dmw_popcount8 u_enable_high (
    .bits  (enable_wide[15:8]),
    .count (enable_high)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      gathering <= 1'b0;
      bursting <= 1'b0;
      start_pending <= 1'b0;
      sub <= 8'd0;
      enable <= {NUM_TILES{1'b0}};
      timeout <= 8'd0;
      limit <= 5'd0;
      timer <= 6'd0;
      block_sent <= 1'b0;
      reading_height <= 1'b0;
      assigned <= {NUM_TILES{1'b0}};
      outstanding <= {NUM_TILES{1'b0}};
      quiet <= 2'd0;
    end else begin
      limit <= {1'b0, enable_low} + {1'b0, enable_high};
      reading_height <= issue;

      if (read_done) begin
        quiet <= 2'd0;
      end else if (!searched) begin
        quiet <= quiet + 1'b1;
      end

      // Sample the configuration and wait
      if (gather) begin
        gathering <= 1'b1;
        sub <= oldest_sub;
        enable <= cfg_enable;
        timeout <= cfg_timeout;
        timer <= 6'd0;
      end else if (issue) begin
        gathering <= 1'b0;
      end else if (gathering && !stall && !waited) begin
        timer <= timer + 1'b1;
      end

      // Send the block and dispatch the records
      if (issue) begin
        bursting <= 1'b1;
        block_sent <= 1'b0;
        assigned <= {NUM_TILES{1'b0}};
      end else begin
        if (dispatched) begin
          bursting <= 1'b0;
        end
        if (block_valid && !stall) begin
          block_sent <= 1'b1;
        end
        if (dispatch) begin
          assigned <= assigned | next_tile;
        end
      end

      // Start and track the results out
      if (dispatched) begin
        start_pending <= 1'b1;
      end else if (begin_batch) begin
        start_pending <= 1'b0;
      end

      if (begin_batch) begin
        outstanding <= assigned;
      end else begin
        outstanding <= outstanding & ~result_taken;
      end
    end
  end

  assign match_sub = sub;
  assign freeze = reading_height;
  assign read_limit = limit;
  assign record_taken = dispatch;
  assign height_read = reading_height;
  assign height_sub = sub;
  assign block_taken = block_valid & ~stall;
  assign batch_timeout = timeout;
  assign dispatch_tile = next_tile & {NUM_TILES{dispatch}};
  assign start = begin_batch;
  assign batch_event = begin_batch;

endmodule
