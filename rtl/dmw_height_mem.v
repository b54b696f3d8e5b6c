// Height memory

module dmw_height_mem (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         height_valid,
  output wire         height_ready,
  input  wire [8:0]   height_addr,
  input  wire [255:0] height_data,
  input  wire         older_ray,
  output wire         hold_valid,
  output wire [7:0]   hold_sub,
  output wire         hold_done,
  input  wire         read_valid,
  input  wire [7:0]   read_sub,
  output wire         block_valid,
  output wire [494:0] block_data,
  input  wire         block_taken,
  output wire         height_event
);

  reg          ready;
  reg          held;
  reg          held_before;
  wire [8:0]   held_addr;
  wire [255:0] held_data;

  // Hold the accepted write in the pin registers
  wire accept = height_valid & ready;

  dmw_gated_register #(.WIDTH(265)) u_held (
    .clk     (clk),
    .enable  (ready),
    .scan_en (scan_en),
    .d       ({height_addr, height_data}),
    .q       ({held_addr, held_data})
  );

  // Write once no older ray for the sub-triangle waits and no batch reads.
  // The lookup of older rays is registered for timing, so a write waits at
  // least one cycle, until the lookup has seen its sub-triangle.
  reg looked_up;
  reg older_seen;

  wire writing = held & looked_up & ~older_seen & ~read_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      ready <= 1'b0;
      held_before <= 1'b0;
      looked_up <= 1'b0;
      older_seen <= 1'b0;
    end else begin
      held <= accept | (held & ~writing);
      ready <= ~accept & ~(held & ~writing);
      held_before <= held;
      looked_up <= held & ~writing;
      older_seen <= older_ray;
    end
  end

  // Read or write both halves
  wire [7:0]   sram_addr = read_valid ? read_sub : held_addr[8:1];
  wire [255:0] half0;
  wire [255:0] half1;

  dmw_sram_256x256 u_half0 (
    .clk   (clk),
    .ce    (read_valid | (writing & ~held_addr[0])),
    .we    (writing & ~held_addr[0]),
    .addr  (sram_addr),
    .wdata (held_data),
    .rdata (half0)
  );

  dmw_sram_256x256 u_half1 (
    .clk   (clk),
    .ce    (read_valid | (writing & held_addr[0])),
    .we    (writing & held_addr[0]),
    .addr  (sram_addr),
    .wdata (held_data),
    .rdata (half1)
  );

  // Capture the block in the cycle after the read, even during a stall
  reg read_pending;
  reg captured;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      captured <= 1'b0;
    end else begin
      read_pending <= read_valid;
      captured <= read_pending | (captured & ~block_taken);
    end
  end

  dmw_gated_register #(.WIDTH(495)) u_block (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .d       ({half1[238:0], half0}),
    .q       (block_data)
  );

  assign height_ready = ready;
  assign hold_valid = held;
  assign hold_sub = held_addr[8:1];
  assign hold_done = writing;
  assign block_valid = captured;
  // Count a write when it becomes held
  // A write is accepted only while none is held, so a rising held marks
  // exactly the cycle after an accept, and the event needs no flop at the
  // pin.
  assign height_event = held & ~held_before;

endmodule
