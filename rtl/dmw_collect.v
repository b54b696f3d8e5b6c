// Result collector and global stall

module dmw_collect #(
  parameter NUM_TILES = 16,
  parameter STALL_COPIES = 7
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire [NUM_TILES-1:0]    tile_res_valid,
  input  wire [NUM_TILES*72-1:0] tile_res_data,
  output wire [NUM_TILES-1:0]    tile_res_ack,
  output wire [NUM_TILES-1:0]    result_taken,
  input  wire                    start,
  output wire                    draining,
  output wire                    result_valid,
  input  wire                    result_ready,
  output wire [71:0]             result_data,
  output wire [STALL_COPIES-1:0] stall,
  output wire                    result_event
);

  wire [STALL_COPIES-1:0] stall_copy;
  wire                    stall_next;

  wire stall_here = stall_copy[STALL_COPIES-1];

  // Register the stall once, as kept copies so that synthesis does not
  // merge them back into one heavily loaded register
  genvar copy;

  generate
    for (copy = 0; copy < STALL_COPIES; copy = copy + 1) begin : g_stall
      reg stall_register;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          stall_register <= 1'b0;
        end else begin
          stall_register <= stall_next;
        end
      end

      assign stall_copy[copy] = stall_register;
    end
  endgenerate

  // Take results into the spine registers
  reg  [NUM_TILES-1:0]    held;
  reg  [NUM_TILES-1:0]    ack;
  wire [NUM_TILES*72-1:0] held_data;

  wire [NUM_TILES-1:0] take = tile_res_valid & ack;

  genvar tile;

  generate
    for (tile = 0; tile < NUM_TILES; tile = tile + 1) begin : g_tile
      dmw_gated_register #(.WIDTH(72)) u_result (
        .clk     (clk),
        .enable  (take[tile]),
        .scan_en (scan_en),
        .d       (tile_res_data[tile*72 +: 72]),
        .q       (held_data[tile*72 +: 72])
      );
    end
  endgenerate

  // Grant the previous batch's results first
  // Every result taken into a spine register belongs to the batch started
  // last, since a batch starts only once every result of the one before is
  // in a spine register. One cycle after a start, the registers still held
  // are marked as the previous batch's, and only they are granted until
  // none is left. The batcher starts no further batch before then, so the
  // spine holds results of at most two batches.
  reg  [NUM_TILES-1:0] previous;
  reg                  previous_left;
  reg                  start_seen;
  wire [NUM_TILES-1:0] request = previous_left ? previous : held;

  // Grant round-robin from the tile after the last grant
  reg  [NUM_TILES-1:0] after_last;
  wire [NUM_TILES-1:0] grant_any;
  wire [NUM_TILES-1:0] grant = grant_any & {NUM_TILES{~stall_here}};

  dmw_find_wrap #(.WIDTH(NUM_TILES)) u_arbiter (
    .request    (request),
    .start_mask (after_last),
    .grant      (grant_any),
    .found      ()
  );

  // Move the granted result in the next cycle. The grant is registered
  // first because the spine registers are spread along the whole spine.
  reg [NUM_TILES-1:0] granted;
  reg                 moving;
  reg [71:0]          grant_data;
  integer             source;

  always @(*) begin
    grant_data = 72'd0;
    for (source = 0; source < NUM_TILES; source = source + 1) begin
      grant_data = grant_data | (held_data[source*72 +: 72] & {72{granted[source]}});
    end
  end

  // Queue results for the port
  localparam FIFO_DEPTH = 7;

  wire        fifo_valid;
  wire [71:0] fifo_head;
  wire [3:0]  fifo_count;
  wire        pop;

  dmw_fifo #(.WIDTH(72), .DEPTH(FIFO_DEPTH), .POINTER_WIDTH(3)) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (moving),
    .push_data   (grant_data),
    .pop         (pop),
    .head_valid  (fifo_valid),
    .head_data   (fifo_head),
    .count       (fifo_count),
    .entry_valid (),
    .entry_data  ()
  );

  // Present results from a pair of port entries
  // result_ready reaches only the present pointer, the entries' valid flops
  // and the event flop, which sit beside the result pins. An entry is
  // refilled from the FIFO only while its own registered valid is low, so
  // no data enable and no FIFO pop waits for result_ready.
  localparam PRESENT_COPIES = 4;
  localparam SLICE = 72 / PRESENT_COPIES;

  wire [PRESENT_COPIES-1:0] present_copy;
  wire [1:0]                entry_valid;
  wire [143:0]              entry_data;
  reg                       fill_pointer;

  wire present = present_copy[0];
  wire port_valid = present ? entry_valid[1] : entry_valid[0];
  wire leaving = port_valid & result_ready;
  wire present_next = present ^ leaving;
  wire fill_free = fill_pointer ? ~entry_valid[1] : ~entry_valid[0];

  assign pop = fifo_valid & fill_free;

  // Register the present pointer as kept copies, one for each slice of the
  // data multiplexer
  generate
    for (copy = 0; copy < PRESENT_COPIES; copy = copy + 1) begin : g_present
      reg present_register;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          present_register <= 1'b0;
        end else begin
          present_register <= present_next;
        end
      end

      assign present_copy[copy] = present_register;
      assign result_data[copy*SLICE +: SLICE] = present_register ? entry_data[72 + copy*SLICE +: SLICE] : entry_data[copy*SLICE +: SLICE];
    end
  endgenerate

  // Fill the entries in turn and empty the presented one as it leaves
  genvar slot;

  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_port
      reg  out_valid;
      wire fill = pop & (fill_pointer == slot);
      wire out_load = fill | (leaving & (present == slot));

      always @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else if (out_load) begin
          out_valid <= fill;
        end
      end

      dmw_gated_register #(.WIDTH(72), .GROUP(72)) u_entry (
        .clk     (clk),
        .enable  (fill),
        .scan_en (scan_en),
        .d       (fifo_head),
        .q       (entry_data[slot*72 +: 72])
      );

      assign entry_valid[slot] = out_valid;
    end
  endgenerate

  // Stall when at most one entry stays free after this cycle. That entry
  // takes the result granted in this cycle, which is written next. A result
  // that moves to the port entries in this cycle is not counted.
  wire [3:0] filled = fifo_count + {3'b000, moving};

  assign stall_next = filled >= FIFO_DEPTH - 1;

  // Check that the FIFO never overflows
  // The check is armed by the first reset, because the state before it is
  // arbitrary. Synthesis drops the check and the flag with it.
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed) begin
      assert (filled <= FIFO_DEPTH);
    end
  end

  // Acknowledge only into an empty register and never during a stall
  wire [NUM_TILES-1:0] held_next = take | (held & ~grant);

  wire [NUM_TILES-1:0] previous_next = start_seen ? (held & ~grant) : (previous & ~grant);

  reg                 event_reg;
  reg [NUM_TILES-1:0] taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= {NUM_TILES{1'b0}};
      ack <= {NUM_TILES{1'b0}};
      after_last <= {NUM_TILES{1'b1}};
      granted <= {NUM_TILES{1'b0}};
      moving <= 1'b0;
      event_reg <= 1'b0;
      fill_pointer <= 1'b0;
      taken <= {NUM_TILES{1'b0}};
      previous <= {NUM_TILES{1'b0}};
      previous_left <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      held <= held_next;
      ack <= ~held_next & {NUM_TILES{~stall_next}};
      granted <= grant;
      moving <= |grant;
      event_reg <= leaving;
      fill_pointer <= fill_pointer ^ pop;
      taken <= take;
      start_seen <= start;
      previous <= previous_next;
      previous_left <= |previous_next;
      if (|grant) begin
        after_last <= ~((grant << 1) - 1'b1);
      end
    end
  end

  assign tile_res_ack = ack;
  assign result_taken = taken;
  assign draining = previous_left;
  assign result_valid = port_valid;
  assign stall = stall_copy;
  assign result_event = event_reg;

endmodule
