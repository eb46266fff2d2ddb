// Vertical run tracker. As a slot arrives we find, down each column of the
// pair, the nearest non-flat step or the frame end, and that run end travels
// with the pair through the horizontal window. At the pair's trigger we read
// its state words, compute the ramp's case and operands alongside the
// horizontal tracker, and write the next row's words back three clocks later.
// Guard columns never use their vertical runs, so only output pairs are tracked.
module dbn_vrun_track
  import dbn_tables::RECIPROCAL;
#(
  parameter int LOOKAHEAD = 32
) (
  input  logic                  clk,
  input  logic                  window_clk,
  input  logic                  pipe_clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic                  shift,            // a slot arrives and the window moves
  input  logic                  trigger,          // the slot triggers an output pair
  input  logic [3:0]            threshold,
  input  logic [11:0]           height,
  input  logic [8:0]            slot_pair,
  input  logic [11:0]           slot_row,
  input  logic [4:0][59:0]      slot_pixels,
  output logic [1:0][14:0]      start_delta,      // stage 2: ramp case and operands
  output logic [1:0][14:0]      end_delta,
  output logic [1:0][4:0]       position,
  output logic [1:0][2:0]       position_shift,
  output logic [1:0][1:0]       back,
  output logic [1:0][13:0]      reciprocal,
  output logic [1:0][2:0]       exponent,
  output logic [1:0]            full,
  output logic [1:0]            boundary,
  output logic [1:0][2:0]       distance,
  output logic [1:0]            band,
  output logic [1:0]            hold
);

  localparam int HALF = LOOKAHEAD / 2;

  // Frame end at distance j, that is r + j = H
  logic [12:0] rows_past_end;
  logic [4:1] frame_end;

  assign rows_past_end = {1'b0, slot_row} - {1'b0, height};
  assign frame_end[1] = rows_past_end == 13'd3;
  assign frame_end[2] = rows_past_end == 13'd2;
  assign frame_end[3] = rows_past_end == 13'd1;
  assign frame_end[4] = rows_past_end == 13'd0;

  // Run end below each pixel. Equal rows are cheap to find, so we compare
  // all four and classify only the nearest step that differs, one window
  // position later.
  logic [1:0] found;
  logic [1:0][1:0] reach;
  logic [1:0] end_at_frame;
  logic [1:0][29:0] end_previous;
  logic [1:0][29:0] end_following;

  for (genvar i = 0; i < 2; i++) begin : g_column
    logic [4:1] candidate;
    logic [4:1] pick;
    logic [4:1][29:0] picked_previous;
    logic [4:1][29:0] picked_following;

    for (genvar j = 1; j <= 4; j++) begin : g_row
      assign candidate[j] = frame_end[j] || slot_pixels[j-1][i*30 +: 30] != slot_pixels[j][i*30 +: 30];
      assign picked_previous[j] = pick[j] ? slot_pixels[j-1][i*30 +: 30] : 30'd0;
      assign picked_following[j] = pick[j] ? slot_pixels[j][i*30 +: 30] : 30'd0;
    end

    assign pick[1] = candidate[1];
    assign pick[2] = candidate[2] && !candidate[1];
    assign pick[3] = candidate[3] && !(|candidate[2:1]);
    assign pick[4] = candidate[4] && !(|candidate[3:1]);

    // reach is the distance j less one
    assign reach[i] = {pick[3] || pick[4], pick[2] || pick[4]};
    assign end_previous[i] = picked_previous[1] | picked_previous[2] | picked_previous[3] | picked_previous[4];
    assign end_following[i] = picked_following[1] | picked_following[2] | picked_following[3] | picked_following[4];
    assign found[i] = |candidate;
    assign end_at_frame[i] = |(pick & frame_end);
  end

  // Window position 0: pixels on either side of the run end
  logic [1:0] found_0;
  logic [1:0][1:0] reach_0;
  logic [1:0] end_at_frame_0;
  logic [1:0][29:0] end_previous_0;
  logic [1:0][29:0] end_following_0;

  always_ff @(posedge window_clk) begin
    found_0 <= found;
    reach_0 <= reach;
    end_at_frame_0 <= end_at_frame;
    end_previous_0 <= end_previous;
    end_following_0 <= end_following;
  end

  // Step at the run end. The frame end adds no half step.
  logic [1:0][14:0] end_delta_0;

  for (genvar i = 0; i < 2; i++) begin : g_end
    logic [14:0] step_delta;

    dbn_step_detect u_end (
      .previous(end_previous_0[i]),
      .following(end_following_0[i]),
      .threshold(threshold),
      .flat(),
      .delta(step_delta)
    );

    assign end_delta_0[i] = end_at_frame_0[i] ? 15'd0 : step_delta;
  end

  // Window positions 1 to LOOKAHEAD/2
  logic [HALF:1][1:0] found_window;
  logic [HALF:1][1:0][1:0] reach_window;
  logic [HALF:1][1:0] end_at_frame_window;
  logic [HALF:1][1:0][14:0] end_delta_window;

  always_ff @(posedge window_clk) begin
    found_window <= {found_window[HALF-1:1], found_0};
    reach_window <= {reach_window[HALF-1:1], reach_0};
    end_at_frame_window <= {end_at_frame_window[HALF-1:1], end_at_frame_0};
    end_delta_window <= {end_delta_window[HALF-1:1], end_delta_0};
  end

  // State memories, read at the trigger for the output pair. Output row 0
  // starts from an empty word and needs no read.
  logic write_enable;
  logic [8:0] read_address;
  logic [8:0] write_address;
  logic [1:0][31:0] state_read;
  logic [1:0][31:0] state_write;

  assign read_address = slot_pair - 9'(HALF);

  dbn_sram_2p u_vs_even (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(state_write[0]),
    .read_enable(shift && trigger && slot_row >= 12'd5),
    .read_address(read_address),
    .read_data(state_read[0])
  );

  dbn_sram_2p u_vs_odd (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(state_write[1]),
    .read_enable(shift && trigger && slot_row >= 12'd5),
    .read_address(read_address),
    .read_data(state_read[1])
  );

  // Row flags of the trigger
  logic [6:0] row_offset;
  logic [7:1] aligned;

  // aligned[e] marks an output row r whose low e bits are zero
  assign row_offset = slot_row[6:0] - 7'd4;
  for (genvar e = 1; e < 8; e++) begin : g_aligned
    assign aligned[e] = row_offset[e-1:0] == '0;
  end

  // Stage 0: the trigger's pair and row
  logic valid_0;
  logic [8:0] address_0;
  logic first_row_0;
  logic [7:1] aligned_0;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= trigger;
    end
  end

  always_ff @(posedge pipe_clk) begin
    address_0 <= read_address;
    first_row_0 <= slot_row == 12'd4;
    aligned_0 <= aligned;
  end

  // Stage 1: state words captured at the macro pins, run ends from the window
  logic valid_1;
  logic [8:0] address_1;
  logic first_row_1;
  logic [7:1] aligned_1;
  logic [1:0][31:0] state_1;
  logic [1:0] found_1;
  logic [1:0][1:0] reach_1;
  logic [1:0] end_at_frame_1;
  logic [1:0][14:0] end_delta_1;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    state_1 <= state_read;
    address_1 <= address_0;
    first_row_1 <= first_row_0;
    aligned_1 <= aligned_0;
    found_1 <= found_window[HALF];
    reach_1 <= reach_window[HALF];
    end_at_frame_1 <= end_at_frame_window[HALF];
    end_delta_1 <= end_delta_window[HALF];
  end

  // Stage 2: ramp case and operands, next row's state words
  logic valid_2;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    write_address <= address_1;
  end

  assign write_enable = advance && valid_2;

  for (genvar i = 0; i < 2; i++) begin : g_run
    logic [31:0] state;
    logic [7:0] count;
    logic [7:0] previous;
    logic [14:0] run_delta;
    logic began_at_edge;
    logic [2:0] run_distance;
    logic down_step;
    logic [11:0] run_position;
    logic [11:0] length;
    logic [11:0] onset;
    logic [11:0] previous_length;
    logic short_run;
    logic end_late;
    logic full_fraction;
    logic [7:0] increment;
    logic [7:0] step_rows;
    logic [7:0] counted;

    // Output row 0 starts from an empty word
    assign state = first_row_1 ? 32'd0 : state_1[i];
    assign count = state[7:0];
    assign previous = state[15:8];
    assign run_delta = state[30:16];
    assign began_at_edge = state[31];

    // The step to the next row is the run end at distance 1
    assign run_distance = 3'(reach_1[i]) + 3'd1;
    assign down_step = found_1[i] && reach_1[i] == 2'd0;

    // Cases of the ramp
    assign run_position = 12'(count[4:0]) << count[7:5];
    assign previous_length = 12'(previous[4:0]) << previous[7:5];
    assign length = run_position + 12'(run_distance);
    assign onset = length - 12'd4;
    assign short_run = found_1[i] && length <= 12'd4;
    assign end_late = found_1[i] && length > 12'd4;
    assign full_fraction = !short_run && (end_late ? onset >= previous_length : run_position >= previous_length);

    always_ff @(posedge pipe_clk) begin
      position[i] <= count[4:0];
      position_shift[i] <= count[7:5];
      back[i] <= end_late ? 2'(3'd4 - run_distance) : 2'd0;
      reciprocal[i] <= short_run ? RECIPROCAL[length[2:0]*14 +: 14] : RECIPROCAL[previous[4:0]*14 +: 14];
      exponent[i] <= short_run ? 3'd0 : previous[7:5];
      full[i] <= full_fraction;
      boundary[i] <= end_late;
      distance[i] <= run_distance;
      start_delta[i] <= run_delta;
      end_delta[i] <= found_1[i] ? end_delta_1[i] : run_delta;
      band[i] <= |run_delta || |end_delta_1[i];
      hold[i] <= (down_step && !end_at_frame_1[i] && end_delta_1[i] == 15'd0) || (count == 8'd0 && began_at_edge);
    end

    // Next state. The count steps only on rows whose low e bits are zero,
    // and a count with e > 0 already equals float(count + 1) after truncation.
    assign increment = count == 8'hff ? count : count[4:0] == 5'd31 ? {count[7:5] + 3'd1, 5'd16} : count + 8'd1;
    assign step_rows = {aligned_1, 1'b1};
    assign counted = step_rows[count[7:5]] ? increment : count;

    always_ff @(posedge pipe_clk) begin
      if (down_step) begin
        state_write[i] <= {end_delta_1[i] == 15'd0, end_delta_1[i], count[7:5] == 3'd0 ? increment : count, 8'd0};
      end else begin
        state_write[i] <= {began_at_edge, run_delta, previous, counted};
      end
    end
  end

endmodule
