// Ramp offsets of both pixels of a pair along one direction. Each pixel's
// index times the reciprocal of its span gives a fraction, and every channel
// moves from its start level to its end level by that fraction. When the run's
// end came into view late, the fraction sets the start level instead, and a
// table gives the fraction over the last VIEW pixels. With LATE_START, a band
// run whose start is no contour ramps from late_level instead of 0. With
// SHORT_PRODUCT, the caller looks the reciprocal up and the ramp is a clock
// shorter. other_offset is added to the result, which saves the blend an
// adder.
module dbn_ramp_gen
  import dbn_tables::RECIPROCAL;
#(
  parameter int POSITION_WIDTH = 5,
  parameter int EXPONENT_MAX = 7,
  parameter int VIEW = 4,
  parameter int DISTANCE_WIDTH = 3,
  parameter bit SHARED_BOUNDARY = 1'b0,
  parameter bit LATE_START = 1'b0,
  parameter bit SHORT_PRODUCT = 1'b0
) (
  input  logic                               clk,
  input  logic [1:0][POSITION_WIDTH-1:0]     position,       // index (position << (position_shift + 1)) + 1,
  input  logic [1:0][2:0]                    position_shift, // or (position << (position_shift + 1)) - 2 back
  input  logic [1:0][1:0]                    back,
  input  logic [1:0][4:0]                    mantissa,       // span length
  input  logic [1:0][13:0]                   reciprocal_in,  // R[mantissa], with SHORT_PRODUCT
  input  logic [1:0][2:0]                    exponent,
  input  logic [1:0]                         full,           // fraction is 256
  input  logic [1:0]                         boundary,       // end came into view late
  input  logic [1:0][DISTANCE_WIDTH-1:0]     distance,       // end's distance j
  input  logic [1:0][14:0]                   start_delta,    // S / 2 per channel
  input  logic [1:0][14:0]                   end_delta,      // E / 2 per channel
  input  logic [1:0][2:0][6:0]               late_level,     // signed, 12-bit codes
  input  logic [1:0][2:0][13:0]              other_offset,   // signed, 1/256 of a 12-bit code
  output logic [1:0][2:0][14:0]              offset          // signed, other_offset included
);

  localparam int PRODUCT_WIDTH = EXPONENT_MAX + 15;
  localparam int HEAD_WIDTH = POSITION_WIDTH + 14 < PRODUCT_WIDTH ? POSITION_WIDTH + 14 : PRODUCT_WIDTH;

  // Centre fraction g(VIEW - j, VIEW), indexed by j
  function automatic logic [(VIEW+1)*9-1:0] view_fraction_table();
    logic [(VIEW+1)*9-1:0] table_bits;
    int view_exponent;
    int view_mantissa;
    int view_reciprocal;
    view_exponent = VIEW < 32 ? 0 : 1;
    view_mantissa = VIEW >> view_exponent;
    view_reciprocal = (16384 + view_mantissa) / (2 * view_mantissa);
    table_bits = '0;
    for (int j = 1; j <= VIEW; j++) begin
      table_bits[j*9 +: 9] = 9'(((2 * (VIEW - j) + 1) * view_reciprocal) >> (6 + view_exponent));
    end
    return table_bits;
  endfunction

  localparam logic [(VIEW+1)*9-1:0] VIEW_FRACTION = view_fraction_table();

  logic [1:0][8:0] fraction;
  logic [1:0] boundary_3;
  logic [1:0][DISTANCE_WIDTH-1:0] distance_3;
  logic [1:0][14:0] start_delta_3;
  logic [1:0][14:0] end_delta_3;

  // Stages 1 to 3: fraction of each pixel
  for (genvar i = 0; i < 2; i++) begin : g_fraction
    logic [POSITION_WIDTH-1:0] position_1;
    logic [3:0] up_1;
    logic [2:0] down_1;
    logic [1:0] back_1;
    logic [13:0] reciprocal;
    logic full_1;
    logic boundary_1;
    logic [DISTANCE_WIDTH-1:0] distance_1;
    logic [14:0] start_delta_1;
    logic [14:0] end_delta_1;
    logic [17:0] back_multiple;
    logic [HEAD_WIDTH-1:0] head_product;
    logic [17:0] tail_product;
    logic [3:0] up_2;
    logic [2:0] down_2;
    logic full_2;
    logic boundary_2;
    logic [DISTANCE_WIDTH-1:0] distance_2;
    logic [14:0] start_delta_2;
    logic [14:0] end_delta_2;
    logic [PRODUCT_WIDTH-1:0] product;

    // Both terms of index * R move (EXPONENT_MAX - e) further left so that
    // the fraction sits at a fixed place in the product. Below a full
    // fraction the product is under 2^PRODUCT_WIDTH, so the terms may wrap
    // and the sum is still exact.
    if (SHORT_PRODUCT) begin : g_short
      assign position_1 = position[i];
      assign up_1 = 4'(position_shift[i]) + 4'(EXPONENT_MAX + 1) - 4'(exponent[i]);
      assign down_1 = 3'(EXPONENT_MAX) - exponent[i];
      assign back_1 = back[i];
      assign reciprocal = reciprocal_in[i];
      assign full_1 = full[i];
      assign boundary_1 = boundary[i];
      assign distance_1 = distance[i];
      assign start_delta_1 = start_delta[i];
      assign end_delta_1 = end_delta[i];
    end else begin : g_long
      always_ff @(posedge clk) begin
        position_1 <= position[i];
        up_1 <= 4'(position_shift[i]) + 4'(EXPONENT_MAX + 1) - 4'(exponent[i]);
        down_1 <= 3'(EXPONENT_MAX) - exponent[i];
        back_1 <= back[i];
        reciprocal <= RECIPROCAL[mantissa[i]*14 +: 14];
        full_1 <= full[i];
        boundary_1 <= boundary[i];
        distance_1 <= distance[i];
        start_delta_1 <= start_delta[i];
        end_delta_1 <= end_delta[i];
      end
    end

    // Head and tail of the index times the reciprocal
    assign back_multiple = (back_1[0] ? 18'(reciprocal) << 1 : 18'd0) + (back_1[1] ? 18'(reciprocal) << 2 : 18'd0);

    always_ff @(posedge clk) begin
      head_product <= HEAD_WIDTH'(position_1 * reciprocal);
      tail_product <= boundary_1 ? -back_multiple : 18'(reciprocal);
      up_2 <= up_1;
      down_2 <= down_1;
      full_2 <= full_1;
      boundary_2 <= boundary_1;
      distance_2 <= distance_1;
      start_delta_2 <= start_delta_1;
      end_delta_2 <= end_delta_1;
    end

    // A fraction below 256 fills the top nine bits of the product exactly
    assign product = (PRODUCT_WIDTH'(head_product) << up_2) + (PRODUCT_WIDTH'($signed(tail_product)) << down_2);

    always_ff @(posedge clk) begin
      fraction[i] <= full_2 ? 9'd256 : product[PRODUCT_WIDTH-1 -: 9];
      boundary_3[i] <= boundary_2;
      distance_3[i] <= distance_2;
      start_delta_3[i] <= start_delta_2;
      end_delta_3[i] <= end_delta_2;
    end
  end

  // Stage 4: boundary level. -S + round8(2 S b) with S = 2 d is
  // (d (b - 128) + 32) >> 6, one multiply-add before the shift. At b = 256
  // the level is S, which keeps the multiplier to eight bits of b - 128.
  logic [1:0][2:0][7:0] boundary_level;

  function automatic logic [7:0] level_of(input logic [4:0] step, input logic [8:0] boundary_fraction);
    logic signed [13:0] sum;
    sum = $signed(step) * $signed({~boundary_fraction[7], boundary_fraction[6:0]}) + 14'sd32;
    return boundary_fraction[8] ? 8'(2 * $signed(step)) : 8'(sum >>> 6);
  endfunction

  if (SHARED_BOUNDARY) begin : g_shared
    // Both pixels of a pair that ramp from a boundary belong to one run and
    // share its start level, so the even pixel's terms serve both when set.
    logic [8:0] shared_fraction;
    logic [14:0] shared_start;

    assign shared_fraction = boundary_3[0] ? fraction[0] : fraction[1];
    assign shared_start = boundary_3[0] ? start_delta_3[0] : start_delta_3[1];

    for (genvar c = 0; c < 3; c++) begin : g_channel
      assign boundary_level[0][c] = level_of(shared_start[c*5 +: 5], shared_fraction);
      assign boundary_level[1][c] = boundary_level[0][c];
    end
  end else begin : g_separate
    for (genvar i = 0; i < 2; i++) begin : g_pixel
      for (genvar c = 0; c < 3; c++) begin : g_channel
        assign boundary_level[i][c] = level_of(start_delta_3[i][c*5 +: 5], fraction[i]);
      end
    end
  end

  // Start level A and difference B - A, then offset = 256 A + (B - A) g
  for (genvar i = 0; i < 2; i++) begin : g_offset
    logic [8:0] slope;
    logic late;
    logic [2:0][6:0] start_level;
    logic [2:0][6:0] difference;

    always_ff @(posedge clk) begin
      slope <= boundary_3[i] ? VIEW_FRACTION[distance_3[i]*9 +: 9] : fraction[i];
      late <= LATE_START && start_delta_3[i] == '0 && end_delta_3[i] != '0;
    end

    for (genvar c = 0; c < 3; c++) begin : g_channel
      logic signed [4:0] start_step;
      logic signed [4:0] end_step;
      logic signed [7:0] level;
      logic signed [6:0] final_level;
      logic signed [6:0] final_difference;
      logic signed [15:0] slope_term;
      logic signed [15:0] sum;

      assign start_step = $signed(start_delta_3[i][c*5 +: 5]);
      assign end_step = $signed(end_delta_3[i][c*5 +: 5]);
      assign level = boundary_3[i] ? $signed(boundary_level[i][c]) : -8'(2 * start_step);

      always_ff @(posedge clk) begin
        start_level[c] <= level[6:0];
        difference[c] <= 7'(8'(2 * end_step) - level);
      end

      // Stage 5. A late ramp's own start level is 0, so its B - A is E.
      assign final_level = late ? late_level[i][c] : start_level[c];
      assign final_difference = late ? 7'(difference[c] - late_level[i][c]) : difference[c];

      // A slope of 256, which no late pixel has, lands on the end level.
      assign slope_term = final_difference * $signed({8'd0, slope[7:0]});
      assign sum = slope_term + $signed({final_level[6], final_level, 8'd0}) + 16'($signed(other_offset[i][c]));

      always_ff @(posedge clk) begin
        if (slope[8]) begin
          offset[i][c] <= $signed({7'(difference[c] + start_level[c]), 8'd0}) + 15'($signed(other_offset[i][c]));
        end else begin
          offset[i][c] <= 15'(sum);
        end
      end
    end
  end

endmodule
