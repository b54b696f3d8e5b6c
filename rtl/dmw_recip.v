// Shared reciprocal

module dmw_recip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        enable,
  input  wire [47:0] a,
  output reg  [23:0] y,
  output reg  [5:0]  p,
  output wire [5:0]  p_early
);

  wire gated_clk;

  dmw_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Register the operand
  // The operand is given a cycle ahead, so that its select stays out of
  // the normalization.
  reg [47:0] operand;

  always @(posedge gated_clk) begin
    operand <= a;
  end

  // Find the leading one with a tree of 2:1 choices
  wire [63:0] padded = {16'h0000, operand};
  wire [63:0] found_0 = padded;
  wire [31:0] found_1;
  wire [15:0] found_2;
  wire [7:0]  found_3;
  wire [3:0]  found_4;
  wire [1:0]  found_5;
  wire [31:0] position_1;
  wire [31:0] position_2;
  wire [23:0] position_3;
  wire [15:0] position_4;
  wire [9:0]  position_5;
  wire [5:0]  position_6;

  genvar node;

  generate
    for (node = 0; node < 32; node = node + 1) begin : level_1
      assign found_1[node] = found_0[2*node+1] | found_0[2*node];
      assign position_1[node] = found_0[2*node+1];
    end

    for (node = 0; node < 16; node = node + 1) begin : level_2
      wire high = found_1[2*node+1];
      assign found_2[node] = high | found_1[2*node];
      assign position_2[2*node +: 2] = {high, high ? position_1[2*node+1] : position_1[2*node]};
    end

    for (node = 0; node < 8; node = node + 1) begin : level_3
      wire high = found_2[2*node+1];
      assign found_3[node] = high | found_2[2*node];
      assign position_3[3*node +: 3] = {high, high ? position_2[2*(2*node+1) +: 2] : position_2[2*(2*node) +: 2]};
    end

    for (node = 0; node < 4; node = node + 1) begin : level_4
      wire high = found_3[2*node+1];
      assign found_4[node] = high | found_3[2*node];
      assign position_4[4*node +: 4] = {high, high ? position_3[3*(2*node+1) +: 3] : position_3[3*(2*node) +: 3]};
    end

    for (node = 0; node < 2; node = node + 1) begin : level_5
      wire high = found_4[2*node+1];
      assign found_5[node] = high | found_4[2*node];
      assign position_5[5*node +: 5] = {high, high ? position_4[4*(2*node+1) +: 4] : position_4[4*(2*node) +: 4]};
    end
  endgenerate

  assign position_6 = {found_5[1], found_5[1] ? position_5[9:5] : position_5[4:0]};

  // Normalize so that the leading one lands on bit 63
  // The shifts go from the largest down, because the tree settles the high
  // bits of the position first.
  wire [5:0]  shift = ~position_6;
  wire [63:0] shifted_32 = shift[5] ? {padded[31:0], 32'h00000000} : padded;
  wire [63:0] shifted_16 = shift[4] ? {shifted_32[47:0], 16'h0000} : shifted_32;
  wire [63:0] shifted_8 = shift[3] ? {shifted_16[55:0], 8'h00} : shifted_16;
  wire [63:0] shifted_4 = shift[2] ? {shifted_8[59:0], 4'h0} : shifted_8;
  wire [63:0] shifted_2 = shift[1] ? {shifted_4[61:0], 2'b00} : shifted_4;
  wire [63:0] normalized = shift[0] ? {shifted_2[62:0], 1'b0} : shifted_2;

  reg [23:0] mantissa_1;
  reg [5:0]  lead_1;

  always @(posedge gated_clk) begin
    mantissa_1 <= normalized[63:40];
    lead_1 <= position_6;
  end

  // Look up the seed
  wire [15:0] seed;

  dmw_recip_seed u_seed (
    .index (mantissa_1[22:15]),
    .seed  (seed)
  );

  reg [23:0] mantissa_2;
  reg [15:0] seed_2;
  reg [5:0]  lead_2;

  always @(posedge gated_clk) begin
    mantissa_2 <= mantissa_1;
    seed_2 <= seed;
    lead_2 <= lead_1;
  end

  // Form an * T
  wire [39:0] error_product;

  dmw_setup_mult #(
    .A_WIDTH    (24),
    .B_WIDTH    (16),
    .EXTRA_ROWS (1),
    .WIDTH      (40)
  ) u_error (
    .clk        (gated_clk),
    .recode_clk (1'b0),
    .a          (mantissa_2),
    .b          (seed_2),
    .extra      (40'h0),
    .product    (error_product)
  );

  reg [15:0] seed_3;
  reg [5:0]  lead_3;

  always @(posedge gated_clk) begin
    seed_3 <= seed_2;
    lead_3 <= lead_2;
  end

  // Keep ~e, since T * (2^24 - e) = T * ~e + T
  reg [23:0] error_inverse_4;
  reg [15:0] seed_4;
  reg [5:0]  lead_4;

  always @(posedge gated_clk) begin
    error_inverse_4 <= ~error_product[39:16];
    seed_4 <= seed_3;
    lead_4 <= lead_3;
  end

  // Form T * c
  wire [39:0] refined_product;

  dmw_setup_mult #(
    .A_WIDTH    (24),
    .B_WIDTH    (16),
    .EXTRA_ROWS (1),
    .WIDTH      (40)
  ) u_refine (
    .clk        (gated_clk),
    .recode_clk (1'b0),
    .a          (error_inverse_4),
    .b          (seed_4),
    .extra      ({24'h000000, seed_4}),
    .product    (refined_product)
  );

  reg [5:0] lead_5;

  always @(posedge gated_clk) begin
    lead_5 <= lead_4;
  end

  // Register the result
  // p is also shown a cycle early, for users that decode it.
  always @(posedge gated_clk) begin
    y <= refined_product[38:15];
    p <= lead_5;
  end

  assign p_early = lead_5;

endmodule
