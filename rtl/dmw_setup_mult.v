// Set-up carry-save multiplier

module dmw_setup_mult #(
  parameter A_WIDTH    = 24,
  parameter B_WIDTH    = 24,
  parameter A_SIGNED   = 0,
  parameter B_SIGNED   = 0,
  parameter EXTRA_ROWS = 1,
  parameter WIDTH      = 48,
  parameter B_AHEAD    = 0
) (
  input  wire                        clk,
  input  wire                        recode_clk,
  input  wire [A_WIDTH-1:0]          a,
  input  wire [B_WIDTH-1:0]          b,
  input  wire [EXTRA_ROWS*WIDTH-1:0] extra,
  output wire [WIDTH-1:0]            product
);

  // Recode b into radix-4 Booth digits
  localparam B_EXTENDED = B_SIGNED ? B_WIDTH : B_WIDTH + 1;
  localparam DIGITS = (B_EXTENDED + 1) / 2;
  localparam B_PADDED = 2 * DIGITS;
  localparam SELECT_WIDTH = A_WIDTH + 2;

  // Count one row per digit, the constant row and the extra rows
  localparam ROWS = DIGITS + 1 + EXTRA_ROWS;
  localparam CONSTANT_ROW = DIGITS;

  // Follow the row count through the 3:2 levels
  function integer rows_after;
    input integer level;
    integer rows;
    integer step;
    begin
      rows = ROWS;
      for (step = 0; step < level; step = step + 1) begin
        rows = (rows / 3) * 2 + rows % 3;
      end
      rows_after = rows;
    end
  endfunction

  function integer level_count;
    input integer rows_in;
    integer rows;
    integer step;
    begin
      rows = rows_in;
      level_count = 0;
      for (step = 0; step < 32; step = step + 1) begin
        if (rows > 2) begin
          rows = (rows / 3) * 2 + rows % 3;
          level_count = level_count + 1;
        end
      end
    end
  endfunction

  // Collect the sign constants
  //
  // Each digit row is a signed number whose sign bit enters inverted, which
  // adds 2^k too much. The sum of the -2^k terms forms the constant row.
  function [WIDTH-1:0] correction;
    input integer unused;
    integer digit;
    reg [WIDTH-1:0] one;
    begin
      one = {{(WIDTH - 1){1'b0}}, 1'b1};
      correction = {WIDTH{1'b0}};
      for (digit = 0; digit < DIGITS; digit = digit + 1) begin
        if (SELECT_WIDTH - 1 + 2 * digit < WIDTH) begin
          correction = correction - (one << (SELECT_WIDTH - 1 + 2 * digit));
        end
      end
    end
  endfunction

  localparam LEVELS = level_count(ROWS);
  localparam [WIDTH-1:0] CORRECTION = correction(0);

  wire [WIDTH*ROWS*(LEVELS+1)-1:0] tree;

  wire [DIGITS-1:0]       single_digits;
  wire [DIGITS-1:0]       double_digits;
  wire [DIGITS-1:0]       negate_digits;
  wire [B_PADDED-1:0]     b_padded = B_SIGNED ? {{(B_PADDED - B_WIDTH){b[B_WIDTH-1]}}, b} : {{(B_PADDED - B_WIDTH){1'b0}}, b};
  wire [B_PADDED:0]       b_triples = {b_padded, 1'b0};
  wire [SELECT_WIDTH-1:0] a_single = A_SIGNED ? {{2{a[A_WIDTH-1]}}, a} : {2'b00, a};
  wire [SELECT_WIDTH-1:0] a_double = {a_single[SELECT_WIDTH-2:0], 1'b0};
  wire [WIDTH-1:0]        negate_bits;

  genvar row;
  genvar position;
  genvar level;
  genvar group;

  generate

    // Recode each digit
    for (row = 0; row < DIGITS; row = row + 1) begin : recode
      wire [2:0] triple = b_triples[2*row +: 3];
      wire single = triple[1] ^ triple[0];
      wire double = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      wire negate = triple[2];

      if (B_AHEAD) begin : ahead
        reg [2:0] digit;

        // Register the digit on recode_clk, so b must arrive a cycle before a
        always @(posedge recode_clk) begin
          digit <= {negate, double, single};
        end

        assign {negate_digits[row], double_digits[row], single_digits[row]} = digit;
      end else begin : direct
        assign {negate_digits[row], double_digits[row], single_digits[row]} = {negate, double, single};
      end
    end

    // Select 0, a or 2a per digit, inverted for a negative digit
    for (row = 0; row < DIGITS; row = row + 1) begin : partial
      wire single = single_digits[row];
      wire double = double_digits[row];
      wire negate = negate_digits[row];
      wire [SELECT_WIDTH-1:0] selected = ((a_single & {SELECT_WIDTH{single}}) | (a_double & {SELECT_WIDTH{double}})) ^ {SELECT_WIDTH{negate}};

      for (position = 0; position < WIDTH; position = position + 1) begin : bits
        if (position >= 2 * row && position - 2 * row < SELECT_WIDTH - 1) begin : body
          assign tree[row*WIDTH + position] = selected[position-2*row];
        end else if (position - 2 * row == SELECT_WIDTH - 1) begin : sign
          assign tree[row*WIDTH + position] = ~selected[SELECT_WIDTH-1];
        end else begin : empty
          assign tree[row*WIDTH + position] = 1'b0;
        end
      end

      if (2 * row < WIDTH) begin : plus_one
        assign negate_bits[2*row] = negate;
      end
      if (2 * row + 1 < WIDTH) begin : gap
        assign negate_bits[2*row+1] = 1'b0;
      end
    end

    for (position = 2 * DIGITS; position < WIDTH; position = position + 1) begin : negate_rest
      assign negate_bits[position] = 1'b0;
    end

    // Place the +1 of negative digits in the constant row, below its lowest bit
    // The row is an OR, so every +1 must fall on a bit that the correction
    // leaves clear. With an even A_WIDTH the correction holds odd bits only.
    assign tree[CONSTANT_ROW*WIDTH +: WIDTH] = CORRECTION | negate_bits;
    assign tree[(CONSTANT_ROW+1)*WIDTH +: EXTRA_ROWS*WIDTH] = extra;

    // Reduce three rows to two per level
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam IN_ROWS = rows_after(level);
      localparam OUT_ROWS = rows_after(level + 1);
      localparam GROUPS = IN_ROWS / 3;
      localparam IN_BASE = level * ROWS * WIDTH;
      localparam OUT_BASE = (level + 1) * ROWS * WIDTH;

      for (group = 0; group < GROUPS; group = group + 1) begin : compress
        wire [WIDTH-1:0] x = tree[IN_BASE + (3*group)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] y = tree[IN_BASE + (3*group+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] z = tree[IN_BASE + (3*group+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
        assign tree[OUT_BASE + (2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
        assign tree[OUT_BASE + (2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      for (group = 3 * GROUPS; group < IN_ROWS; group = group + 1) begin : pass
        assign tree[OUT_BASE + (group-GROUPS)*WIDTH +: WIDTH] = tree[IN_BASE + group*WIDTH +: WIDTH];
      end

      for (group = OUT_ROWS; group < ROWS; group = group + 1) begin : idle
        assign tree[OUT_BASE + group*WIDTH +: WIDTH] = {WIDTH{1'b0}};
      end
    end

  endgenerate

  // Register the carry-save pair
  localparam LAST_BASE = LEVELS * ROWS * WIDTH;

  reg [WIDTH-1:0] sum;
  reg [WIDTH-1:0] carry;

  always @(posedge clk) begin
    sum <= tree[LAST_BASE +: WIDTH];
    carry <= tree[LAST_BASE + WIDTH +: WIDTH];
  end

  // Add the pair in the next cycle
  assign product = sum + carry;

endmodule
