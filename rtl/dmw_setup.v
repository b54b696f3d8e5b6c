// Ray set-up unit

module dmw_setup (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [215:0] in_ray,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [250:0] out_record,
  output wire [15:0]  out_tag,
  output wire [7:0]   out_sub
);

  localparam [23:0] SATP = 24'h7fffff;
  localparam [23:0] MOST_NEGATIVE = 24'h800000;
  localparam [17:0] LATTICE_STEP = 18'h20000;
  localparam LAST = 21;

  // Flag bits for zero and negative rates
  localparam DU_ZERO = 0;
  localparam DU_NEGATIVE = 1;
  localparam DV_ZERO = 2;
  localparam DV_NEGATIVE = 3;
  localparam DS_ZERO = 4;
  localparam DS_NEGATIVE = 5;

  // Compare signed values
  function greater_equal;
    input [23:0] left;
    input [23:0] right;
    begin
      greater_equal = {~left[23], left[22:0]} >= {~right[23], right[22:0]};
    end
  endfunction

  // Clamp to 24 bits
  function [23:0] saturate;
    input [32:0] value;
    begin
      if (value[32:23] == {10{value[32]}}) begin
        saturate = value[23:0];
      end else if (value[32]) begin
        saturate = MOST_NEGATIVE;
      end else begin
        saturate = SATP;
      end
    end
  endfunction

  // Measure the distance to the next lattice line
  function [17:0] line_distance;
    input        below;
    input        above;
    input        positive;
    input [16:0] fraction;
    begin
      if (below | above) begin
        line_distance = (below == positive) ? LATTICE_STEP : 18'h00000;
      end else if (positive) begin
        line_distance = LATTICE_STEP - {1'b0, fraction};
      end else begin
        line_distance = {1'b0, fraction};
      end
    end
  endfunction

  // Pipeline control
  //
  // A ray leaves the input register only in cycles of even phase, so rays
  // are always an even number of stages apart. Stage k works in cycles of
  // phase k mod 2, and a unit shared by two stages of opposite parity sees
  // one of them at a time. A register loaded at the end of stage k-1 is
  // read in stages k and k+1, since the next ray reloads it two cycles later.
  reg           held;
  reg           phase;
  reg [LAST:1]  valid;

  wire          advance = ~valid[LAST] | out_ready;
  wire          launch = held & ~phase;
  wire          accept = in_valid & in_ready;
  wire [LAST:0] occupied = {valid, launch};

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      phase <= 1'b0;
      valid <= {LAST{1'b0}};
    end else begin
      if (accept) begin
        held <= 1'b1;
      end else if (advance & launch) begin
        held <= 1'b0;
      end
      if (advance) begin
        phase <= ~phase;
        valid <= occupied[LAST-1:0];
      end
    end
  end

  assign in_ready = ~held & rst_n;
  assign out_valid = valid[LAST];

  // Copy the phase for each group of operand selects
  // Each copy toggles with phase and drives only the selects of one unit,
  // so that no select net spans the unit. The copies are kept apart in
  // synthesis.
  localparam PHASE_RECIP = 0;
  localparam PHASE_UNIT1 = 1;
  localparam PHASE_UNIT2 = 2;
  localparam PHASE_UNIT3 = 3;
  localparam PHASE_UNIT4 = 4;
  localparam PHASE_UNIT5 = 5;
  localparam PHASE_COPIES = 6;

  wire [PHASE_COPIES-1:0] phase_copy;
  genvar copy;

  generate
    for (copy = 0; copy < PHASE_COPIES; copy = copy + 1) begin : g_phase
      reg phase_register;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          phase_register <= 1'b0;
        end else if (advance) begin
          phase_register <= ~phase_register;
        end
      end

      assign phase_copy[copy] = phase_register;
    end
  endgenerate

  // Gate each register group
  localparam [LAST:1] STAGE_USED = 21'b1_1111_1111_1111_1101_0101;

  wire          input_clock;
  wire [LAST:1] stage_clock;
  wire          unit1_operand_clock;
  wire          unit1_clock;
  wire          unit2_operand_clock;
  wire          unit2_clock;
  wire          quotient_clock;
  wire          unit3_clock;
  wire          unit4_operand_clock;
  wire          unit4_clock;
  wire          unit5_operand_clock;
  wire          unit5_clock;
  wire          unit6_clock;

  dmw_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  genvar stage;

  generate
    for (stage = 1; stage <= LAST; stage = stage + 1) begin : stage_gate
      if (STAGE_USED[stage]) begin : used
        dmw_clock_gate u_gate (
          .clk       (clk),
          .enable    (advance & occupied[stage-1]),
          .reset     (~rst_n),
          .scan_en   (scan_en),
          .gated_clk (stage_clock[stage])
        );
      end else begin : unused
        assign stage_clock[stage] = 1'b0;
      end
    end
  endgenerate

  dmw_clock_gate u_unit1_operand_gate (
    .clk       (clk),
    .enable    (advance & (held | accept | occupied[8])),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit1_operand_clock)
  );

  dmw_clock_gate u_unit1_gate (
    .clk       (clk),
    .enable    (advance & (occupied[0] | occupied[9])),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit1_clock)
  );

  dmw_clock_gate u_unit2_operand_gate (
    .clk       (clk),
    .enable    (advance & (occupied[7] | occupied[8])),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit2_operand_clock)
  );

  dmw_clock_gate u_unit2_gate (
    .clk       (clk),
    .enable    (advance & (occupied[8] | occupied[9])),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit2_clock)
  );

  dmw_clock_gate u_quotient_gate (
    .clk       (clk),
    .enable    (advance & (occupied[9] | occupied[10])),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (quotient_clock)
  );

  dmw_clock_gate u_unit3_gate (
    .clk       (clk),
    .enable    (advance & (occupied[11] | occupied[12])),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit3_clock)
  );

  dmw_clock_gate u_unit4_operand_gate (
    .clk       (clk),
    .enable    (advance & (occupied[14] | occupied[15])),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit4_operand_clock)
  );

  dmw_clock_gate u_unit4_gate (
    .clk       (clk),
    .enable    (advance & (occupied[15] | occupied[16])),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit4_clock)
  );

  dmw_clock_gate u_unit5_operand_gate (
    .clk       (clk),
    .enable    (advance & (occupied[17] | occupied[18])),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit5_operand_clock)
  );

  dmw_clock_gate u_unit5_gate (
    .clk       (clk),
    .enable    (advance & (occupied[18] | occupied[19])),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit5_clock)
  );

  dmw_clock_gate u_unit6_gate (
    .clk       (clk),
    .enable    (advance & occupied[19]),
    .reset     (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (unit6_clock)
  );

  // Register the input ray (stage 0)
  reg [215:0] ray_0;

  always @(posedge input_clock) begin
    ray_0 <= in_ray;
  end

  wire [23:0] dx_0 = ray_0[95:72];
  wire [23:0] dy_0 = ray_0[119:96];

  // Classify the rates
  // |ds| is picked from ds and ds - 1, formed side by side, since -ds is
  // the complement of ds - 1.
  wire [24:0] ds_0 = {dx_0[23], dx_0} + {dy_0[23], dy_0};
  wire [24:0] ds_less_0 = {dx_0[23], dx_0} + {dy_0[23], dy_0} + {25{1'b1}};
  wire [24:0] ds_magnitude_0 = ds_0[24] ? ~ds_less_0 : ds_0;
  wire [5:0]  flags_0 = {ds_0[24], ds_0 == 25'h0, dy_0[23], dy_0 == 24'h0, dx_0[23], dx_0 == 24'h0};

  reg [215:0] ray_1;
  reg [5:0]   flags_1;

  always @(posedge stage_clock[1]) begin
    ray_1 <= ray_0;
    flags_1 <= flags_0;
  end

  // Share unit 1 between |du dv| (stage 0) and the w clip product (stage 9)
  //
  // Every operand of unit 1 comes from a register loaded in the cycle
  // before, so that the unit can stand apart from both of its stages.
  reg  [22:0] unit1_multiplicand;
  wire [25:0] unit1_multiplier;
  reg  [22:0] unit1_row_1;
  reg  [22:0] unit1_row_2;
  reg         unit1_row_3;
  wire [49:0] unit1_product;

  dmw_setup_mult #(
    .A_WIDTH    (24),
    .B_WIDTH    (26),
    .B_SIGNED   (1),
    .EXTRA_ROWS (3),
    .WIDTH      (50),
    .B_AHEAD    (1)
  ) u_unit1 (
    .clk        (unit1_clock),
    .recode_clk (unit1_operand_clock),
    .a          ({1'b0, unit1_multiplicand}),
    .b          (unit1_multiplier),
    .extra      ({49'h0, unit1_row_3, 27'h0, unit1_row_2, 27'h0, unit1_row_1}),
    .product    (unit1_product)
  );

  // Issue a2 in stage 1 and a1 in stage 2
  // The reciprocal registers its operand, so each is given in the stage
  // before: a2 in stage 0 and a1, the sum of unit 1, in stage 1.
  wire [47:0] recip_a = phase_copy[PHASE_RECIP] ? {1'b0, unit1_product[46:0]} : {3'b000, ds_magnitude_0, 20'h00000};
  wire [23:0] recip_y;
  wire [5:0]  recip_p;
  wire [5:0]  recip_p_early;

  dmw_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (advance),
    .a       (recip_a),
    .y       (recip_y),
    .p       (recip_p),
    .p_early (recip_p_early)
  );

  // Carry the ray while the reciprocal works
  reg [215:0] ray_3;
  reg [5:0]   flags_3;
  reg [215:0] ray_5;
  reg [5:0]   flags_5;
  reg [215:0] ray_7;
  reg [5:0]   flags_7;

  always @(posedge stage_clock[3]) begin
    ray_3 <= ray_1;
    flags_3 <= flags_1;
  end

  always @(posedge stage_clock[5]) begin
    ray_5 <= ray_3;
    flags_5 <= flags_3;
  end

  always @(posedge stage_clock[7]) begin
    ray_7 <= ray_5;
    flags_7 <= flags_5;
  end

  // Shift y2 for rinc (stage 7)
  wire [5:0] rinc_shift = recip_p - 6'd34;
  wire       rinc_saturated_7 = flags_7[DS_ZERO] | (recip_p <= 6'd33);

  reg [23:0] rinc_shifted_8;
  reg        rinc_saturated_8;

  always @(posedge stage_clock[8]) begin
    rinc_shifted_8 <= recip_y >> rinc_shift;
    rinc_saturated_8 <= rinc_saturated_7;
  end

  // Set up the rounding term 2^(p1-14) of mulinc in stage 7
  // The reciprocal shows p1 a cycle before y1, and unit 2 uses the row in
  // both of its stages.
  reg [5:0] unit2_round_shift;
  reg       unit2_round_used;

  always @(posedge stage_clock[8]) begin
    unit2_round_shift <= recip_p_early - 6'd14;
    unit2_round_used <= recip_p_early >= 6'd14;
  end

  wire [47:0] unit2_round = {47'd0, unit2_round_used} << unit2_round_shift;

  // Round rinc into incw (stage 8)
  wire [24:0] rinc_rounded = {1'b0, rinc_shifted_8} + 25'h1;
  wire [23:0] incw_8 = (rinc_saturated_8 | rinc_rounded[24]) ? SATP : {1'b0, rinc_rounded[23:1]};

  // Form sgn(ds) (2^20 - ox - oy) and the zero-rate test of the w edge (stage 8)
  wire [23:0] ox_7 = ray_7[23:0];
  wire [23:0] oy_7 = ray_7[47:24];
  wire [25:0] w_below_7 = {{2{ox_7[23]}}, ox_7} + {{2{oy_7[23]}}, oy_7} - 26'h0100000;
  wire [25:0] w_above_7 = 26'h0100000 - {{2{ox_7[23]}}, ox_7} - {{2{oy_7[23]}}, oy_7};
  wire        ds_positive_7 = ~flags_7[DS_NEGATIVE] & ~flags_7[DS_ZERO];
  wire [25:0] w_factor_7 = ds_positive_7 ? w_above_7 : w_below_7;
  wire        w_outside_7 = flags_7[DS_ZERO] & ~w_below_7[25] & (w_below_7 != 26'h0);

  // Register the w factor at the end of stage 7, although ray_7 holds
  // through stage 8, so that the sums and unit 1 each have a cycle
  reg [25:0] w_factor_8;
  reg        w_outside_8;

  always @(posedge stage_clock[8]) begin
    w_factor_8 <= w_factor_7;
    w_outside_8 <= w_outside_7;
  end

  reg [215:0] ray_9;
  reg [5:0]   flags_9;
  reg [23:0]  y1_9;
  reg [5:0]   p1_9;
  reg         w_outside_9;
  reg [23:0]  incw_9;

  always @(posedge stage_clock[9]) begin
    ray_9 <= ray_7;
    flags_9 <= flags_7;
    y1_9 <= recip_y;
    p1_9 <= recip_p;
    w_outside_9 <= w_outside_8;
    incw_9 <= incw_8;
  end

  // Pick the operands of unit 2 a cycle early
  //
  // Unit 2 recodes and registers the rate on its operand clock, one cycle
  // before it forms the partial products. Both rates come from ray_7, which
  // holds through stages 7 and 8. The private select bit keeps the wide
  // fan-out of phase off the multiplier.
  wire [22:0] dv_ones_7 = ray_7[118:96] ^ {23{ray_7[119]}};
  wire [22:0] du_ones_7 = ray_7[94:72] ^ {23{ray_7[95]}};

  wire [22:0] unit2_b = phase_copy[PHASE_UNIT2] ? dv_ones_7 : du_ones_7;

  reg        unit2_negative;
  reg        unit2_second;

  always @(posedge unit2_operand_clock) begin
    unit2_negative <= phase_copy[PHASE_UNIT2] ? flags_7[DV_NEGATIVE] : flags_7[DU_NEGATIVE];
    unit2_second <= ~phase_copy[PHASE_UNIT2];
  end

  // Multiply y1 by |dv| (stage 8) and by |du| (stage 9)
  //
  // The rounding term of mulinc enters as a row, so that only a shift is
  // left after the sum. A p1 of 13 or less always saturates.
  wire [23:0] unit2_a = unit2_second ? y1_9 : recip_y;
  wire [47:0] unit2_product;

  dmw_setup_mult #(
    .A_WIDTH    (24),
    .B_WIDTH    (23),
    .EXTRA_ROWS (2),
    .WIDTH      (48),
    .B_AHEAD    (1)
  ) u_unit2 (
    .clk        (unit2_clock),
    .recode_clk (unit2_operand_clock),
    .a          (unit2_a),
    .b          (unit2_b),
    .extra      ({unit2_round, 24'h000000, unit2_a & {24{unit2_negative}}}),
    .product    (unit2_product)
  );

  reg [47:0] quotient;

  always @(posedge quotient_clock) begin
    quotient <= unit2_product;
  end

  // Load the operands of unit 1 a cycle ahead
  //
  // Ahead of stage 0 the rates come from the held ray, or from the input
  // when the ray arrives in that cycle, and ahead of stage 9 from stage 8.
  // A negative rate is one short as a ones' complement magnitude, and the
  // missing 1 times the other factor enters the product as an extra row.
  wire         unit1_next_second = ~phase_copy[PHASE_UNIT1];
  wire [215:0] next_ray = held ? ray_0 : in_ray;
  wire         next_dx_negative = next_ray[95];
  wire         next_dy_negative = next_ray[119];
  wire [22:0]  next_du_ones = next_ray[94:72] ^ {23{next_dx_negative}};
  wire [22:0]  next_dv_ones = next_ray[118:96] ^ {23{next_dy_negative}};

  // rnd(p, 17) of a signed product is (p + 2^16 - s) >> 17, with s set for
  // a negative product, so the rounding constant is one row.
  wire [22:0] unit1_round = {6'h00, ~w_factor_8[25], {16{w_factor_8[25]}}};

  assign unit1_multiplier = unit1_next_second ? w_factor_8 : {3'b000, next_dv_ones};

  always @(posedge unit1_operand_clock) begin
    unit1_multiplicand <= unit1_next_second ? incw_8[22:0] : next_du_ones;
    unit1_row_1 <= unit1_next_second ? unit1_round : next_du_ones & {23{next_dy_negative}};
    unit1_row_2 <= unit1_next_second ? 23'h000000 : next_dv_ones & {23{next_dx_negative}};
    unit1_row_3 <= ~unit1_next_second & next_dx_negative & next_dy_negative;
  end

  // Shift mulinc into place (stages 10 and 11)
  // Both increments of a ray share p1, so its shift is set up in stage 9.
  reg [5:0] mulinc_shift;
  reg       mulinc_small;

  always @(posedge stage_clock[10]) begin
    mulinc_shift <= p1_9 - 6'd13;
    mulinc_small <= p1_9 <= 6'd13;
  end

  wire [47:0] mulinc_shifted = quotient >> mulinc_shift;
  wire        mulinc_saturated = mulinc_small | (mulinc_shifted[47:23] != 25'h0);
  wire [23:0] mulinc = mulinc_saturated ? SATP : {1'b0, mulinc_shifted[22:0]};

  wire [23:0] incu_10 = flags_9[DU_ZERO] ? SATP : flags_9[DV_ZERO] ? incw_9 : mulinc;
  wire [23:0] tw_10 = saturate(unit1_product[49:17]);

  reg [215:0] ray_11;
  reg [5:0]   flags_11;
  reg         w_outside_11;
  reg [23:0]  incw_11;
  reg [23:0]  incu_11;
  reg [23:0]  tw_11;

  always @(posedge stage_clock[11]) begin
    ray_11 <= ray_9;
    flags_11 <= flags_9;
    w_outside_11 <= w_outside_9;
    incw_11 <= incw_9;
    incu_11 <= incu_10;
    tw_11 <= tw_10;
  end

  wire [23:0] incv_11 = flags_11[DV_ZERO] ? SATP : flags_11[DU_ZERO] ? incw_11 : mulinc;

  reg [23:0] incv_12;

  always @(posedge stage_clock[12]) begin
    incv_12 <= incv_11;
  end

  // Multiply the origin by incu (stage 11) and by incv (stage 12)
  //
  // -sgn(du) ox is formed as a ones' complement when du is positive, and the
  // missing incu enters as a row.
  wire [23:0] ox_11 = ray_11[23:0];
  wire [23:0] oy_11 = ray_11[47:24];
  wire        du_positive_11 = ~flags_11[DU_NEGATIVE] & ~flags_11[DU_ZERO];
  wire        dv_positive_11 = ~flags_11[DV_NEGATIVE] & ~flags_11[DV_ZERO];
  wire        unit3_negate = phase_copy[PHASE_UNIT3] ? du_positive_11 : dv_positive_11;
  wire [23:0] unit3_origin = phase_copy[PHASE_UNIT3] ? ox_11 : oy_11;
  wire [22:0] unit3_increment = phase_copy[PHASE_UNIT3] ? incu_11[22:0] : incv_12[22:0];
  wire        unit3_sign = unit3_origin[23] ^ unit3_negate;
  wire [47:0] unit3_round = {31'h0, ~unit3_sign, {16{unit3_sign}}};
  wire [47:0] unit3_product;

  dmw_setup_mult #(
    .A_WIDTH    (24),
    .B_WIDTH    (23),
    .A_SIGNED   (1),
    .EXTRA_ROWS (2),
    .WIDTH      (48)
  ) u_unit3 (
    .clk        (unit3_clock),
    .recode_clk (1'b0),
    .a          (unit3_origin ^ {24{unit3_negate}}),
    .b          (unit3_increment),
    .extra      ({unit3_round, 25'h0, unit3_increment & {23{unit3_negate}}}),
    .product    (unit3_product)
  );

  wire [23:0] unit3_time = saturate({{2{unit3_product[47]}}, unit3_product[47:17]});

  reg [215:0] ray_13;
  reg [5:0]   flags_13;
  reg         w_outside_13;
  reg [23:0]  incw_13;
  reg [23:0]  incu_13;
  reg [23:0]  tw_13;
  reg [23:0]  tu_13;

  always @(posedge stage_clock[13]) begin
    ray_13 <= ray_11;
    flags_13 <= flags_11;
    w_outside_13 <= w_outside_11;
    incw_13 <= incw_11;
    incu_13 <= incu_11;
    tw_13 <= tw_11;
    tu_13 <= unit3_time;
  end

  reg [23:0] incv_14;
  reg [23:0] tv_14;

  always @(posedge stage_clock[14]) begin
    incv_14 <= incv_12;
    tv_14 <= unit3_time;
  end

  // Clip to the sub-triangle (stage 14)
  //
  // The five limits are compared pairwise in one level. Each edge raises lo
  // or lowers hi by its rate's sign, and te and tx are picked from the
  // comparisons, with ties going to the lower index.
  wire [23:0] ox_13 = ray_13[23:0];
  wire [23:0] oy_13 = ray_13[47:24];
  wire        du_positive_13 = ~flags_13[DU_NEGATIVE] & ~flags_13[DU_ZERO];
  wire        dv_positive_13 = ~flags_13[DV_NEGATIVE] & ~flags_13[DV_ZERO];
  wire        ds_positive_13 = ~flags_13[DS_NEGATIVE] & ~flags_13[DS_ZERO];

  wire [119:0] limits = {tw_13, tv_14, tu_13, ray_13[191:168], ray_13[167:144]};
  wire [4:0]   raises_lo = {flags_13[DS_NEGATIVE], dv_positive_13, du_positive_13, 2'b01};
  wire [4:0]   lowers_hi = {ds_positive_13, flags_13[DV_NEGATIVE], flags_13[DU_NEGATIVE], 2'b10};

  reg [24:0] at_least;
  reg [24:0] above;
  reg [4:0]  lo_pick;
  reg [4:0]  hi_pick;
  reg        crossed;
  reg [23:0] lo;
  reg [23:0] hi;

  integer first;
  integer second;

  always @(*) begin
    // Compare every pair once
    for (first = 0; first < 5; first = first + 1) begin
      for (second = 0; second < 5; second = second + 1) begin
        if (first < second) begin
          at_least[5*first+second] = greater_equal(limits[24*first +: 24], limits[24*second +: 24]);
          above[5*first+second] = ~greater_equal(limits[24*second +: 24], limits[24*first +: 24]);
        end
      end
    end

    // Mirror the results
    for (first = 0; first < 5; first = first + 1) begin
      for (second = 0; second < 5; second = second + 1) begin
        if (first > second) begin
          at_least[5*first+second] = ~above[5*second+first];
          above[5*first+second] = ~at_least[5*second+first];
        end else if (first == second) begin
          at_least[5*first+second] = 1'b1;
          above[5*first+second] = 1'b0;
        end
      end
    end

    // Pick the greatest lower limit and the least upper limit
    lo_pick = raises_lo;
    hi_pick = lowers_hi;
    crossed = 1'b0;
    for (first = 0; first < 5; first = first + 1) begin
      for (second = 0; second < 5; second = second + 1) begin
        if (second < first) begin
          lo_pick[first] = lo_pick[first] & (~raises_lo[second] | above[5*first+second]);
          hi_pick[first] = hi_pick[first] & (~lowers_hi[second] | above[5*second+first]);
        end else if (second > first) begin
          lo_pick[first] = lo_pick[first] & (~raises_lo[second] | at_least[5*first+second]);
          hi_pick[first] = hi_pick[first] & (~lowers_hi[second] | at_least[5*second+first]);
        end
        crossed = crossed | (raises_lo[first] & lowers_hi[second] & (first != second) & at_least[5*first+second]);
      end
    end

    // Merge the picked limits
    lo = 24'h000000;
    hi = 24'h000000;
    for (first = 0; first < 5; first = first + 1) begin
      lo = lo | (limits[24*first +: 24] & {24{lo_pick[first]}});
      hi = hi | (limits[24*first +: 24] & {24{hi_pick[first]}});
    end
  end

  wire outside = (flags_13[DU_ZERO] & ox_13[23]) | (flags_13[DV_ZERO] & oy_13[23]) | w_outside_13;
  wire miss_14 = outside | crossed;

  reg [167:0] ray_15;
  reg [5:0]   flags_15;
  reg [23:0]  incw_15;
  reg [23:0]  incu_15;
  reg [23:0]  te_15;
  reg [23:0]  tx_15;
  reg         miss_15;

  always @(posedge stage_clock[15]) begin
    ray_15 <= {ray_13[215:192], ray_13[143:0]};
    flags_15 <= flags_13;
    incw_15 <= incw_13;
    incu_15 <= incu_13;
    te_15 <= lo;
    tx_15 <= hi;
    miss_15 <= miss_14;
  end

  reg [23:0] incv_16;

  always @(posedge stage_clock[16]) begin
    incv_16 <= incv_14;
  end

  // Find the entry point, u in stage 15 and v in stage 16
  //
  // ox + rnd(te du, 20) is computed as (te du + ox 2^20 + 2^19 - s) >> 20,
  // with s set for a negative product.
  wire [23:0] ox_15 = ray_15[23:0];
  wire [23:0] oy_15 = ray_15[47:24];
  wire [23:0] dx_15 = ray_15[95:72];
  wire [23:0] dy_15 = ray_15[119:96];
  wire [23:0] unit4_rate = phase_copy[PHASE_UNIT4] ? dx_15 : dy_15;

  // Pick the rate of the next stage, dx from ray_13 and dy from ray_15
  wire [23:0] unit4_next_rate = phase_copy[PHASE_UNIT4] ? ray_15[119:96] : ray_13[95:72];
  wire [23:0] unit4_origin = phase_copy[PHASE_UNIT4] ? ox_15 : oy_15;
  wire        unit4_sign = te_15[23] ^ unit4_rate[23];
  wire [47:0] unit4_addend = {{4{unit4_origin[23]}}, unit4_origin, ~unit4_sign, {19{unit4_sign}}};
  wire [47:0] unit4_product;

  dmw_setup_mult #(
    .A_WIDTH    (24),
    .B_WIDTH    (24),
    .A_SIGNED   (1),
    .B_SIGNED   (1),
    .EXTRA_ROWS (1),
    .WIDTH      (48),
    .B_AHEAD    (1)
  ) u_unit4 (
    .clk        (unit4_clock),
    .recode_clk (unit4_operand_clock),
    .a          (te_15),
    .b          (unit4_next_rate),
    .extra      (unit4_addend),
    .product    (unit4_product)
  );

  wire [23:0] unit4_point = saturate({{5{unit4_product[47]}}, unit4_product[47:20]});

  // Keep dz, oz, tag and sub for the record
  reg [71:0]  pass_17;
  reg [5:0]   flags_17;
  reg [23:0]  incw_17;
  reg [23:0]  incu_17;
  reg [23:0]  te_17;
  reg [23:0]  tx_17;
  reg         miss_17;
  reg [23:0]  ue_17;

  always @(posedge stage_clock[17]) begin
    pass_17 <= {ray_15[143:120], ray_15[71:48], ray_15[167:144]};
    flags_17 <= flags_15;
    incw_17 <= incw_15;
    incu_17 <= incu_15;
    te_17 <= te_15;
    tx_17 <= tx_15;
    miss_17 <= miss_15;
    ue_17 <= unit4_point;
  end

  // Find the start column and the u distance (stage 17)
  wire        du_positive_17 = ~flags_17[DU_NEGATIVE] & ~flags_17[DU_ZERO];
  wire        fu_below = ue_17[23];
  wire        fu_above = ~ue_17[23] & (ue_17[22:20] != 3'b000);
  wire [2:0]  i0_17 = fu_below ? 3'd0 : fu_above ? 3'd7 : ue_17[19:17];
  wire [17:0] dist_u_17 = line_distance(fu_below, fu_above, du_positive_17, ue_17[16:0]);

  reg [23:0] incv_18;
  reg [23:0] ve_18;
  reg [2:0]  i0_18;

  always @(posedge stage_clock[18]) begin
    incv_18 <= incv_16;
    ve_18 <= unit4_point;
    i0_18 <= i0_17;
  end

  // Find the start row and the v distance (stage 18)
  wire        dv_positive_17 = ~flags_17[DV_NEGATIVE] & ~flags_17[DV_ZERO];
  wire [3:0]  fv_sum = {1'b0, ve_18[19:17]} + {1'b0, i0_18};
  wire        fv_below = ve_18[23];
  wire        fv_above = ~ve_18[23] & ((ve_18[22:20] != 3'b000) | fv_sum[3]);
  wire [2:0]  j0_18 = fv_below ? 3'd0 : fv_above ? 3'd7 - i0_18 : ve_18[19:17];
  wire [17:0] dist_v_18 = line_distance(fv_below, fv_above, dv_positive_17, ve_18[16:0]);

  // Find the diagonal and the w distance (stage 18)
  wire        ds_positive_17 = ~flags_17[DS_NEGATIVE] & ~flags_17[DS_ZERO];
  wire [24:0] we_18 = {ue_17[23], ue_17} + {ve_18[23], ve_18};
  wire [7:0]  fw = we_18[24:17];
  wire [2:0]  k_base = i0_18 + j0_18;
  wire [6:0]  k_low = {4'h0, k_base};
  wire [6:0]  k_high = (k_base == 3'd7) ? 7'd7 : k_low + 7'd1;
  wire        fw_below = fw[7] | (fw[6:0] < k_low);
  wire        fw_above = ~fw[7] & (fw[6:0] > k_high);
  wire        up0_18 = ~fw[7] & (fw[6:0] > k_low) & (k_base != 3'd7);
  wire [17:0] dist_w_18 = line_distance(fw_below, fw_above, ds_positive_17, we_18[16:0]);

  reg [71:0]  pass_19;
  reg [5:0]   flags_19;
  reg [23:0]  incw_19;
  reg [23:0]  incu_19;
  reg [23:0]  te_19;
  reg [23:0]  tx_19;
  reg         miss_19;
  reg [2:0]   i0_19;
  reg [2:0]   j0_19;
  reg         up0_19;
  reg [17:0]  dist_w_19;

  always @(posedge stage_clock[19]) begin
    pass_19 <= pass_17;
    flags_19 <= flags_17;
    incw_19 <= incw_17;
    incu_19 <= incu_17;
    te_19 <= te_17;
    tx_19 <= tx_17;
    miss_19 <= miss_17;
    i0_19 <= i0_18;
    j0_19 <= j0_18;
    up0_19 <= up0_18;
    dist_w_19 <= dist_w_18;
  end

  // Find the first crossings, u in stage 18 and v and w in stage 19
  //
  // te + ((dist inc + 2^16) >> 17) is computed as (dist inc + te 2^17 + 2^16) >> 17.
  // Unit 5 takes all of its operands a cycle early, like unit 1. Both of
  // its stages serve one ray, whose te_17 holds until the second is loaded.
  reg [22:0] unit5_increment;
  reg [23:0] unit5_time;

  always @(posedge unit5_operand_clock) begin
    unit5_increment <= phase_copy[PHASE_UNIT5] ? incu_17[22:0] : incv_18[22:0];
    unit5_time <= te_17;
  end

  wire [17:0] unit5_next_distance = phase_copy[PHASE_UNIT5] ? dist_u_17 : dist_v_18;
  wire [41:0] unit5_addend = {unit5_time[23], unit5_time, 17'h10000};
  wire [41:0] unit6_addend = {te_19[23], te_19, 17'h10000};
  wire [41:0] unit5_product;
  wire [41:0] unit6_product;

  dmw_setup_mult #(
    .A_WIDTH    (23),
    .B_WIDTH    (18),
    .EXTRA_ROWS (1),
    .WIDTH      (42),
    .B_AHEAD    (1)
  ) u_unit5 (
    .clk        (unit5_clock),
    .recode_clk (unit5_operand_clock),
    .a          (unit5_increment),
    .b          (unit5_next_distance),
    .extra      (unit5_addend),
    .product    (unit5_product)
  );

  dmw_setup_mult #(
    .A_WIDTH    (23),
    .B_WIDTH    (18),
    .EXTRA_ROWS (1),
    .WIDTH      (42)
  ) u_unit6 (
    .clk        (unit6_clock),
    .recode_clk (1'b0),
    .a          (incw_19[22:0]),
    .b          (dist_w_19),
    .extra      (unit6_addend),
    .product    (unit6_product)
  );

  wire [23:0] unit5_crossing = saturate({{8{unit5_product[41]}}, unit5_product[41:17]});
  wire [23:0] unit6_crossing = saturate({{8{unit6_product[41]}}, unit6_product[41:17]});

  reg [23:0] incv_20;
  reg [23:0] tnu_20;

  always @(posedge stage_clock[20]) begin
    incv_20 <= incv_18;
    tnu_20 <= flags_19[DU_ZERO] ? SATP : unit5_crossing;
  end

  reg [71:0]  pass_21;
  reg [5:0]   flags_21;
  reg [23:0]  incw_21;
  reg [23:0]  incu_21;
  reg [23:0]  te_21;
  reg [23:0]  tx_21;
  reg         miss_21;
  reg [2:0]   i0_21;
  reg [2:0]   j0_21;
  reg         up0_21;
  reg [23:0]  tnv_21;
  reg [23:0]  tnw_21;

  always @(posedge stage_clock[21]) begin
    pass_21 <= pass_19;
    flags_21 <= flags_19;
    incw_21 <= incw_19;
    incu_21 <= incu_19;
    te_21 <= te_19;
    tx_21 <= tx_19;
    miss_21 <= miss_19;
    i0_21 <= i0_19;
    j0_21 <= j0_19;
    up0_21 <= up0_19;
    tnv_21 <= flags_19[DV_ZERO] ? SATP : unit5_crossing;
    tnw_21 <= flags_19[DS_ZERO] ? SATP : unit6_crossing;
  end

  // Assemble the record
  wire su = ~flags_21[DU_NEGATIVE] & ~flags_21[DU_ZERO];
  wire sv = ~flags_21[DV_NEGATIVE] & ~flags_21[DV_ZERO];
  wire sw = ~flags_21[DS_NEGATIVE] & ~flags_21[DS_ZERO];

  assign out_record = {miss_21, sw, sv, su, up0_21, j0_21, i0_21, pass_21[71:24], incw_21, incv_20, incu_21,
                       tnw_21, tnv_21, tnu_20, tx_21, te_21};
  assign out_tag = pass_21[23:8];
  assign out_sub = pass_21[7:0];

endmodule
