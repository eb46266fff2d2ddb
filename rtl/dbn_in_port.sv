// Input port of the block. Accepted transfers go through the input register
// and a two-entry skid to the issue stage, which hands one column-pair slot a
// clock to the line buffers and repairs the framing on the way: short lines
// are padded, the rest of a long line and transfers outside a frame are
// dropped, and an early start of frame ends the old frame without a flush.
// After the last row we issue four flush rows paced at the measured line
// period and wait for the last output to leave. Each accepted transfer
// carries the settings that the core held when it was accepted, and a frame
// is processed with the set that its first transfer carries.
module dbn_in_port #(
  parameter int LOOKAHEAD = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        output_busy,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [59:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        received_bypass,
  input  logic        received_seam_right,
  input  logic [3:0]  received_threshold,
  input  logic [11:0] received_height,
  output logic        cfg_bypass,
  output logic        cfg_seam_right,
  output logic [3:0]  cfg_threshold,
  output logic [11:0] cfg_height,
  output logic        slot_valid,
  output logic [8:0]  slot_pair,
  output logic [11:0] slot_row,
  output logic [59:0] slot_pixels,
  output logic [3:0]  events
);

  // Advancing clocks from the issue of a slot until its result is in the
  // output register: four to the window, K_dp in the filter, one to the port.
  localparam int DrainClocks = 38 - LOOKAHEAD / 2;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    PAD,
    FLUSH
  } issue_state_t;

  logic        gated_clk;

  logic        input_valid;
  logic [61:0] input_word;
  logic [1:0]  skid_valid;
  logic [1:0][61:0] skid_word;
  logic        head_valid;
  logic [61:0] head_word;
  logic [17:0] received;
  logic [17:0] input_settings;
  logic [1:0][17:0] skid_settings;
  logic [17:0] head_settings;
  logic        head_sof;
  logic        head_eol;
  logic [1:0]  occupancy;
  logic        pop;
  logic        room;
  logic        accepting;

  issue_state_t state;
  issue_state_t state_next;
  logic        long_drop;
  logic        long_drop_next;
  logic        end_after_pad;
  logic        end_after_pad_next;
  logic [15:0] line_timer;
  logic [15:0] line_period;
  logic [4:0]  drain_count;
  logic        drained;

  logic        take;
  logic        accept;
  logic        early_sof;
  logic        pad_issue;
  logic        flush_issue;
  logic        new_frame;
  logic        issue;
  logic [8:0]  issue_pair;
  logic [11:0] issue_row;
  logic        row_end;
  logic        last_row;
  logic        last_flush_row;
  logic        dropped;

  dbn_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Input register
  // Data is captured on every clock to keep the west input paths short. The
  // settings received so far are captured beside it, so that a transfer
  // accepted at this edge carries the set that was in force before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= {in_eol, in_sof, in_data};
  end

  assign received = {received_bypass, received_seam_right, received_threshold, received_height};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_settings <= {2'b00, 4'd4, 12'd2160};
    end else begin
      input_settings <= received;
    end
  end

  // Queue head
  assign head_valid = skid_valid[0] || input_valid;
  assign head_word = skid_valid[0] ? skid_word[0] : input_word;
  assign head_settings = skid_valid[0] ? skid_settings[0] : input_settings;
  assign head_sof = head_word[60];
  assign head_eol = head_word[61];
  assign pop = take && advance;

  // Skid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
    end else if (pop) begin
      skid_valid[0] <= skid_valid[1] || (skid_valid[0] && input_valid);
      skid_valid[1] <= 1'b0;
    end else begin
      skid_valid[0] <= skid_valid[0] || input_valid;
      skid_valid[1] <= skid_valid[1] || (skid_valid[0] && input_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_word[0] <= skid_valid[1] ? skid_word[1] : input_word;
    end else if (!skid_valid[0]) begin
      skid_word[0] <= input_word;
    end
    if (!skid_valid[1]) begin
      skid_word[1] <= input_word;
    end
  end

  // Settings beside the skid words
  // They take the core reset although they are written before use, because a
  // flop without a reset needs a tie cell on this kit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_settings <= {2{2'b00, 4'd4, 12'd2160}};
    end else begin
      if (pop) begin
        skid_settings[0] <= skid_valid[1] ? skid_settings[1] : input_settings;
      end else if (!skid_valid[0]) begin
        skid_settings[0] <= input_settings;
      end
      if (!skid_valid[1]) begin
        skid_settings[1] <= input_settings;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(skid_valid[1] === 1'b1 && input_valid === 1'b1))
      else $error("dbn_in_port: input skid overflow");
  end

  // Issue decision
  assign drained = (drain_count == 5'd0) && !output_busy;
  assign last_row = slot_row == cfg_height - 12'd1;
  assign last_flush_row = slot_row == cfg_height + 12'd3;

  always_comb begin
    take = 1'b0;
    accept = 1'b0;
    early_sof = 1'b0;
    pad_issue = 1'b0;
    flush_issue = 1'b0;
    case (state)
      IDLE: begin
        if (head_valid && (!head_sof || drained)) begin
          take = 1'b1;
          accept = head_sof;
        end
      end
      RECEIVE: begin
        if (head_valid) begin
          early_sof = head_sof;
          take = !head_sof;
          accept = !head_sof && !long_drop;
        end
      end
      PAD: begin
        pad_issue = 1'b1;
      end
      FLUSH: begin
        flush_issue = (slot_pair != 9'd511) || (line_timer >= line_period);
      end
    endcase
  end

  assign new_frame = (state == IDLE) && accept;
  assign issue = accept || pad_issue || flush_issue;
  assign issue_pair = new_frame ? 9'd0 : slot_pair + 9'd1;
  assign issue_row = new_frame ? 12'd0 : slot_row + {11'd0, slot_pair == 9'd511};
  assign row_end = issue && (issue_pair == 9'd511);
  assign dropped = take && !accept;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept && head_eol) begin
          state_next = PAD;
        end else if (accept) begin
          state_next = RECEIVE;
        end
      end
      RECEIVE: begin
        if (early_sof && slot_pair != 9'd511) begin
          state_next = PAD;
        end else if (early_sof) begin
          state_next = IDLE;
        end else if (accept && row_end && last_row) begin
          state_next = FLUSH;
        end else if (accept && head_eol && !row_end) begin
          state_next = PAD;
        end
      end
      PAD: begin
        if (row_end && end_after_pad) begin
          state_next = IDLE;
        end else if (row_end && last_row) begin
          state_next = FLUSH;
        end else if (row_end) begin
          state_next = RECEIVE;
        end
      end
      FLUSH: begin
        if (row_end && last_flush_row) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_comb begin
    long_drop_next = long_drop;
    if (early_sof || new_frame) begin
      long_drop_next = 1'b0;
    end else if (accept && row_end && !head_eol) begin
      long_drop_next = 1'b1;
    end else if (dropped && head_eol) begin
      long_drop_next = 1'b0;
    end
  end

  always_comb begin
    end_after_pad_next = end_after_pad;
    if (early_sof) begin
      end_after_pad_next = slot_pair != 9'd511;
    end else if (row_end) begin
      end_after_pad_next = 1'b0;
    end
  end

  // Framing events: short line, long line, early and missing start of frame
  assign events[0] = advance && accept && head_eol && !row_end;
  assign events[1] = advance && accept && !head_eol && row_end;
  assign events[2] = advance && early_sof;
  assign events[3] = advance && dropped && !long_drop;

  // Issue stage
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      long_drop <= 1'b0;
      end_after_pad <= 1'b0;
      slot_valid <= 1'b0;
      slot_pair <= 9'd0;
      slot_row <= 12'd0;
    end else begin
      state <= state_next;
      long_drop <= long_drop_next;
      end_after_pad <= end_after_pad_next;
      slot_valid <= issue;
      if (issue) begin
        slot_pair <= issue_pair;
        slot_row <= issue_row;
      end
    end
  end

  // Pad slots repeat the last pair, and flush slots carry don't-care pixels.
  always_ff @(posedge gated_clk) begin
    if (accept) begin
      slot_pixels <= head_word[59:0];
    end
  end

  // Line period
  // The timer counts advancing clocks since the last row started. A flush row
  // starts when it reaches the period between the starts of the last two rows,
  // or at once if the last row itself took longer than that.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_timer <= 16'd0;
      line_period <= 16'd0;
    end else begin
      if (issue && issue_pair == 9'd0) begin
        line_timer <= 16'd1;
      end else if (line_timer != 16'hFFFF) begin
        line_timer <= line_timer + 16'd1;
      end
      if (accept && issue_pair == 9'd0) begin
        line_period <= line_timer;
      end
    end
  end

  // Drain
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 5'd0;
    end else if (issue) begin
      drain_count <= 5'(DrainClocks);
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // Applied settings
  // A frame starts with the pipeline empty, and it takes the set that its
  // first transfer carries: the one in force when that transfer was accepted
  // at the port, however long it then waited in the queue.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bypass <= 1'b0;
      cfg_seam_right <= 1'b0;
      cfg_threshold <= 4'd4;
      cfg_height <= 12'd2160;
    end else if (new_frame) begin
      {cfg_bypass, cfg_seam_right, cfg_threshold, cfg_height} <= head_settings;
    end
  end

  // in_ready
  // It falls one clock after a stall is seen, and it stays low while the issue
  // stage is busy with its own slots or waits for the pipeline to drain. The
  // queue may hold two transfers, because one more can arrive in the clock
  // after in_ready falls.
  assign occupancy = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]} + {1'b0, input_valid};
  assign room = ({1'b0, occupancy} + {2'b00, in_ready}) <= {2'b00, pop} + 3'd1;
  assign accepting = (state_next == RECEIVE) || (state == IDLE && state_next == IDLE && drained);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= advance && room && accepting;
    end
  end

endmodule
