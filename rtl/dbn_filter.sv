// Filter datapath from the window slots to the output pairs. Each slot enters
// the horizontal window with its steps and the run end below each pixel. The
// trigger slot, LOOKAHEAD/2 pairs ahead of an output pair, starts both ramps
// for that pair, after which every stage advances on each clock that is not
// stalled and dp_valid rises 33 - LOOKAHEAD/2 clocks after the trigger. With
// cfg_seam_right set, the last 16 output pairs mix in a second horizontal
// ramp from the seam tracker, weighted up towards the strip's right edge.
// A horizontal band run that starts at no contour ramps from the vertical
// offset, so the vertical ramp is a clock shorter than the horizontal ones.
module dbn_filter #(
  parameter int LOOKAHEAD = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [3:0]       cfg_threshold,
  input  logic             cfg_bypass,
  input  logic             cfg_seam_right,
  input  logic [11:0]      cfg_height,
  input  logic             win_valid,
  input  logic [8:0]       win_pair,
  input  logic [11:0]      win_row,
  input  logic [4:0][59:0] win_pixels,
  output logic             dp_valid,
  output logic [71:0]      dp_data,
  output logic             dp_sof,
  output logic             dp_eol
);

  localparam int HALF = LOOKAHEAD / 2;
  localparam int FIRST_TRIGGER = 16 + HALF;
  localparam int LAST_TRIGGER = 495 + HALF;
  localparam int SEAM_TRIGGER = 480 + HALF;
  localparam int STAGES = 33 - HALF;

  // Clocks
  logic shift;
  logic window_clk;
  logic pipe_clk;

  assign shift = advance && win_valid;

  dbn_clock_gate u_window_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  dbn_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // Trigger and framing flags, stage 0 to the output
  logic trigger;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_sof;
  logic [STAGES-1:0] stage_eol;

  assign trigger = win_valid && win_row >= 12'd4 && win_pair >= 9'(FIRST_TRIGGER) && win_pair <= 9'(LAST_TRIGGER);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], trigger};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_sof <= {stage_sof[STAGES-2:0], win_row == 12'd4 && win_pair == 9'(FIRST_TRIGGER)};
    stage_eol <= {stage_eol[STAGES-2:0], win_pair == 9'(LAST_TRIGGER)};
  end

  // Seam columns, stage 0 to 7
  // Output pairs 464 to 479 are input columns 960 to 991, and seam_index
  // counts them from 0.
  logic seam_column;
  logic [3:0] seam_index;
  logic [7:0][4:0] seam_pipe;

  assign seam_column = cfg_seam_right && win_pair >= 9'(SEAM_TRIGGER);
  assign seam_index = 4'(win_pair - 9'(SEAM_TRIGGER));

  always_ff @(posedge pipe_clk) begin
    seam_pipe <= {seam_pipe[6:0], {seam_column, seam_index}};
  end

  assign dp_valid = stage_valid[STAGES-1];
  assign dp_sof = stage_sof[STAGES-1];
  assign dp_eol = stage_eol[STAGES-1];

  // Vertical runs, window and stages 0 to 2
  logic [1:0][14:0] vertical_start_delta;
  logic [1:0][14:0] vertical_end_delta;
  logic [1:0][4:0] vertical_position;
  logic [1:0][2:0] vertical_position_shift;
  logic [1:0][1:0] vertical_back;
  logic [1:0][13:0] vertical_reciprocal;
  logic [1:0][2:0] vertical_exponent;
  logic [1:0] vertical_full;
  logic [1:0] vertical_boundary;
  logic [1:0][2:0] vertical_distance;
  logic [1:0] vertical_band;
  logic [1:0] vertical_hold;

  dbn_vrun_track #(
    .LOOKAHEAD(LOOKAHEAD)
  ) u_vrun (
    .clk(clk),
    .window_clk(window_clk),
    .pipe_clk(pipe_clk),
    .rst_n(rst_n),
    .advance(advance),
    .shift(shift),
    .trigger(trigger),
    .threshold(cfg_threshold),
    .height(cfg_height),
    .slot_pair(win_pair),
    .slot_row(win_row),
    .slot_pixels(win_pixels),
    .start_delta(vertical_start_delta),
    .end_delta(vertical_end_delta),
    .position(vertical_position),
    .position_shift(vertical_position_shift),
    .back(vertical_back),
    .reciprocal(vertical_reciprocal),
    .exponent(vertical_exponent),
    .full(vertical_full),
    .boundary(vertical_boundary),
    .distance(vertical_distance),
    .band(vertical_band),
    .hold(vertical_hold)
  );

  // Horizontal runs, stages 1 and 2
  logic [59:0] window_pixels;
  logic [1:0][9:0] ramp_position;
  logic [1:0][4:0] ramp_mantissa;
  logic [1:0][2:0] ramp_exponent;
  logic [1:0] ramp_full;
  logic [1:0] ramp_boundary;
  logic [1:0][5:0] ramp_distance;
  logic [1:0][14:0] ramp_start_delta;
  logic [1:0][14:0] ramp_end_delta;
  logic [1:0] horizontal_band;
  logic [1:0] horizontal_hold;
  logic [1:0][4:0] seam_position;
  logic [1:0][4:0] seam_mantissa;
  logic [1:0][2:0] seam_exponent;
  logic [1:0] seam_full;
  logic [1:0] seam_boundary;
  logic [1:0][14:0] seam_start_delta;
  logic [1:0][14:0] seam_end_delta;
  logic [1:0] seam_band;

  dbn_hrun_track #(
    .LOOKAHEAD(LOOKAHEAD)
  ) u_hrun (
    .window_clk(window_clk),
    .pipe_clk(pipe_clk),
    .threshold(cfg_threshold),
    .slot_pair(win_pair),
    .slot_pixels(win_pixels[0]),
    .pixels(window_pixels),
    .position(ramp_position),
    .mantissa(ramp_mantissa),
    .exponent(ramp_exponent),
    .full(ramp_full),
    .boundary(ramp_boundary),
    .distance(ramp_distance),
    .start_delta(ramp_start_delta),
    .end_delta(ramp_end_delta),
    .band(horizontal_band),
    .hold(horizontal_hold),
    .seam_position(seam_position),
    .seam_mantissa(seam_mantissa),
    .seam_exponent(seam_exponent),
    .seam_full(seam_full),
    .seam_boundary(seam_boundary),
    .seam_start_delta(seam_start_delta),
    .seam_end_delta(seam_end_delta),
    .seam_band(seam_band)
  );

  // Ramps, stages 3 to 7, vertical to 6
  logic [1:0][2:0][14:0] horizontal_offset;
  logic [1:0][2:0][14:0] vertical_offset;
  logic [1:0][2:0][14:0] seam_offset;
  logic [1:0][2:0][13:0] vertical_only;
  logic [1:0][2:0][6:0] vertical_level;

  // The vertical offset fits 14 bits, and a late horizontal ramp starts from
  // it in whole codes, rounded down.
  for (genvar i = 0; i < 2; i++) begin : g_level
    for (genvar c = 0; c < 3; c++) begin : g_channel
      assign vertical_only[i][c] = vertical_offset[i][c][13:0];
      assign vertical_level[i][c] = 7'($signed(vertical_offset[i][c][13:8]));
    end
  end

  dbn_ramp_gen #(
    .POSITION_WIDTH(10),
    .EXPONENT_MAX(5),
    .VIEW(LOOKAHEAD),
    .DISTANCE_WIDTH(6),
    .SHARED_BOUNDARY(1'b1),
    .LATE_START(1'b1)
  ) u_ramp_h (
    .clk(pipe_clk),
    .position(ramp_position),
    .position_shift('0),
    .back('0),
    .mantissa(ramp_mantissa),
    .reciprocal_in('0),
    .exponent(ramp_exponent),
    .full(ramp_full),
    .boundary(ramp_boundary),
    .distance(ramp_distance),
    .start_delta(ramp_start_delta),
    .end_delta(ramp_end_delta),
    .late_level(vertical_level),
    .other_offset(vertical_only),
    .offset(horizontal_offset)
  );

  // Seam spans are at most 32 long, so the exponent is at most 1.
  dbn_ramp_gen #(
    .POSITION_WIDTH(5),
    .EXPONENT_MAX(1),
    .VIEW(LOOKAHEAD),
    .DISTANCE_WIDTH(6),
    .SHARED_BOUNDARY(1'b1),
    .LATE_START(1'b1)
  ) u_ramp_seam (
    .clk(pipe_clk),
    .position(seam_position),
    .position_shift('0),
    .back('0),
    .mantissa(seam_mantissa),
    .reciprocal_in('0),
    .exponent(seam_exponent),
    .full(seam_full),
    .boundary(seam_boundary),
    .distance(ramp_distance),
    .start_delta(seam_start_delta),
    .end_delta(seam_end_delta),
    .late_level(vertical_level),
    .other_offset(vertical_only),
    .offset(seam_offset)
  );

  dbn_ramp_gen #(
    .POSITION_WIDTH(5),
    .EXPONENT_MAX(7),
    .VIEW(4),
    .DISTANCE_WIDTH(3),
    .SHARED_BOUNDARY(1'b0),
    .SHORT_PRODUCT(1'b1)
  ) u_ramp_v (
    .clk(pipe_clk),
    .position(vertical_position),
    .position_shift(vertical_position_shift),
    .back(vertical_back),
    .mantissa('0),
    .reciprocal_in(vertical_reciprocal),
    .exponent(vertical_exponent),
    .full(vertical_full),
    .boundary(vertical_boundary),
    .distance(vertical_distance),
    .start_delta(vertical_start_delta),
    .end_delta(vertical_end_delta),
    .late_level('0),
    .other_offset('0),
    .offset(vertical_offset)
  );

  // Input pixels and flags alongside, stages 1 to 7
  logic [7:1][59:0] pixels_pipe;
  logic [7:3][1:0] pass_pipe;
  logic [7:3][1:0] both_pipe;
  logic [7:3][1:0] seam_both_pipe;

  always_ff @(posedge pipe_clk) begin
    pixels_pipe <= {pixels_pipe[6:1], window_pixels};
    pass_pipe <= {pass_pipe[6:3], horizontal_hold | vertical_hold | {2{cfg_bypass}}};
    both_pipe <= {both_pipe[6:3], horizontal_band & vertical_band};
    seam_both_pipe <= {seam_both_pipe[6:3], seam_band & vertical_band};
  end

  // Stage 8: blend both trackers
  // The rounding constant goes in here so that stage 9 has one multiply-add.
  logic [1:0][2:0][14:0] flat_offset;
  logic [1:0][2:0][14:0] seam_difference;
  logic [1:0][5:0] seam_weight;
  logic [1:0] pass_8;
  logic [59:0] pixels_8;

  for (genvar i = 0; i < 2; i++) begin : g_blend
    for (genvar c = 0; c < 3; c++) begin : g_channel
      logic signed [14:0] sum;
      logic signed [14:0] blended;
      logic signed [14:0] seam_sum;
      logic signed [14:0] seam_blended;

      // Both horizontal offsets include the vertical one. An offset without a
      // band run is zero, so the sum covers the one-sided cases.
      assign sum = $signed(horizontal_offset[i][c]);
      assign blended = both_pipe[7][i] ? sum >>> 1 : sum;
      assign seam_sum = $signed(seam_offset[i][c]);
      assign seam_blended = seam_both_pipe[7][i] ? seam_sum >>> 1 : seam_sum;

      // Offsets stay within 30 codes, so both fit 15 bits.
      always_ff @(posedge pipe_clk) begin
        flat_offset[i][c] <= blended + 15'sd128;
        seam_difference[i][c] <= seam_blended - blended;
      end
    end
  end

  // The even pixel of seam pair t weighs 2t + 1 and the odd one 2t + 2.
  always_ff @(posedge pipe_clk) begin
    seam_weight[0] <= seam_pipe[7][4] ? {1'b0, seam_pipe[7][3:0], 1'b1} : 6'd0;
    seam_weight[1] <= seam_pipe[7][4] ? 6'({seam_pipe[7][3:0], 1'b0}) + 6'd2 : 6'd0;
    pass_8 <= pass_pipe[7];
    pixels_8 <= pixels_pipe[7];
  end

  // Stage 9: mix and round
  // round8(F + (((G - F) w) >> 5)) is (32 (F + 128) + (G - F) w) >> 13.
  logic [1:0][2:0][6:0] rounded_offset;
  logic [59:0] pixels_9;

  for (genvar i = 0; i < 2; i++) begin : g_mix
    for (genvar c = 0; c < 3; c++) begin : g_channel
      logic signed [20:0] scaled;
      logic signed [20:0] seam_term;
      logic signed [20:0] mixed;
      logic signed [6:0] rounded;

      assign scaled = 21'($signed(flat_offset[i][c])) <<< 5;
      assign seam_term = 21'($signed(seam_difference[i][c])) * 21'($signed({1'b0, seam_weight[i]}));
      assign mixed = scaled + seam_term;
      assign rounded = 7'(mixed >>> 13);

      always_ff @(posedge pipe_clk) begin
        rounded_offset[i][c] <= pass_8[i] ? 7'd0 : rounded;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    pixels_9 <= pixels_8;
  end

  // Stage 10: four times the input plus the offset, clamped
  logic [STAGES-1:10][71:0] result_pipe;
  logic [1:0][2:0][11:0] result;

  for (genvar i = 0; i < 2; i++) begin : g_result
    for (genvar c = 0; c < 3; c++) begin : g_channel
      logic signed [13:0] value;

      assign value = $signed({2'b00, pixels_9[i*30 + c*10 +: 10], 2'b00}) + 14'($signed(rounded_offset[i][c]));
      assign result[i][c] = value < 0 ? 12'd0 : value > 14'sd4095 ? 12'd4095 : value[11:0];
    end
  end

  // The logic needs eleven stages and the rest of 33 - LOOKAHEAD/2 are plain
  // delay, which is cheapest here where the pair is narrowest.
  always_ff @(posedge pipe_clk) begin
    result_pipe <= {result_pipe[STAGES-2:10], result};
  end

  assign dp_data = result_pipe[STAGES-1];

endmodule
