// Register FIFO

module dmw_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter POINTER_WIDTH = 2
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   push,
  input  wire [WIDTH-1:0]       push_data,
  input  wire                   pop,
  output wire                   head_valid,
  output wire [WIDTH-1:0]       head_data,
  output wire [POINTER_WIDTH:0] count,
  output wire [DEPTH-1:0]       entry_valid,
  output wire [DEPTH*WIDTH-1:0] entry_data
);

  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [POINTER_WIDTH:0]   fill;
  reg [DEPTH-1:0]         occupied;

  wire [DEPTH-1:0] write_select = {{(DEPTH-1){1'b0}}, push} << write_pointer;
  wire [DEPTH-1:0] read_select = {{(DEPTH-1){1'b0}}, pop} << read_pointer;

  // Wrap the pointers at the last entry, which also serves a depth that is
  // not a power of two
  localparam [POINTER_WIDTH-1:0] LAST = DEPTH - 1;

  wire [POINTER_WIDTH-1:0] write_next = (write_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
  wire [POINTER_WIDTH-1:0] read_next = (read_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;

  // Track pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      fill <= {(POINTER_WIDTH+1){1'b0}};
      occupied <= {DEPTH{1'b0}};
    end else begin
      if (push) begin
        write_pointer <= write_next;
      end
      if (pop) begin
        read_pointer <= read_next;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
      occupied <= (occupied & ~read_select) | write_select;
    end
  end

  // Store entries
  genvar entry;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      dmw_gated_register #(.WIDTH(WIDTH)) u_entry (
        .clk     (clk),
        .enable  (write_select[entry]),
        .scan_en (scan_en),
        .d       (push_data),
        .q       (entry_data[entry*WIDTH +: WIDTH])
      );
    end
  endgenerate

  assign head_valid = occupied[read_pointer];
  assign head_data = entry_data[read_pointer*WIDTH +: WIDTH];
  assign count = fill;
  assign entry_valid = occupied;

endmodule
