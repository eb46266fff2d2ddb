// Classifies the step between two neighbouring pixels
module dbn_step_detect (
  input  logic [29:0] previous,
  input  logic [29:0] following,
  input  logic [3:0]  threshold,
  output logic        flat,
  output logic [14:0] delta         // signed difference per channel, zero unless a contour
);

  logic [2:0] in_range;
  logic [2:0][4:0] difference;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [10:0] full_difference;
    logic fits;
    logic below;

    assign full_difference = {1'b0, following[c*10 +: 10]} - {1'b0, previous[c*10 +: 10]};

    // Differences from -16 to 15 have equal upper bits, then the low four
    // bits give the magnitude test without a negation.
    assign fits = full_difference[10:4] == 7'h00 || full_difference[10:4] == 7'h7f;
    assign below = full_difference[4] ? ~full_difference[3:0] < threshold : full_difference[3:0] <= threshold;
    assign in_range[c] = fits && below;
    assign difference[c] = full_difference[4:0];
  end

  assign flat = previous == following;
  assign delta = !flat && &in_range ? difference : 15'd0;

endmodule
