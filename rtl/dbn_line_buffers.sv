// Line buffers and window assembly. Buffer k holds the rows y with y mod 4 = k,
// even columns in one macro and odd columns in the other, at the address of
// the column pair. Every slot reads all eight macros at its pair and writes its
// own row one clock later, so the read returns the four rows above it. The
// read data is captured at the macro pins, carried east in a transport stage
// and rotated into row order, while the current row follows in flops.
module dbn_line_buffers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             slot_valid,
  input  logic [8:0]       slot_pair,
  input  logic [11:0]      slot_row,
  input  logic [59:0]      slot_pixels,
  output logic             win_valid,
  output logic [8:0]       win_pair,
  output logic [11:0]      win_row,
  output logic [4:0][59:0] win_pixels
);

  logic             gated_clk;

  logic             write_valid;
  logic [8:0]       write_pair;
  logic [11:0]      write_row;
  logic [59:0]      write_pixels;
  logic [3:0]       write_enable;
  logic [31:0]      write_even;
  logic [31:0]      write_odd;

  logic [3:0][31:0] read_even;
  logic [3:0][31:0] read_odd;
  logic [3:0][59:0] read_pixels;

  logic             capture_valid;
  logic [8:0]       capture_pair;
  logic [11:0]      capture_row;
  logic [59:0]      capture_pixels;
  logic [3:0][59:0] capture_buffers;

  logic             transport_valid;
  logic [8:0]       transport_pair;
  logic [11:0]      transport_row;
  logic [59:0]      transport_pixels;
  logic [3:0][59:0] transport_buffers;

  dbn_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Write stage
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= slot_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_pair <= slot_pair;
    write_row <= slot_row;
    write_pixels <= slot_pixels;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_enable[k] = write_valid && (write_row[1:0] == 2'(k));
    end
  end

  assign write_even = {2'b00, write_pixels[29:0]};
  assign write_odd = {2'b00, write_pixels[59:30]};

  // Macros
  dbn_sram_2p u_lb0_even (
    .clk(gated_clk),
    .write_enable(write_enable[0]),
    .write_address(write_pair),
    .write_data(write_even),
    .read_enable(slot_valid),
    .read_address(slot_pair),
    .read_data(read_even[0])
  );

  dbn_sram_2p u_lb0_odd (
    .clk(gated_clk),
    .write_enable(write_enable[0]),
    .write_address(write_pair),
    .write_data(write_odd),
    .read_enable(slot_valid),
    .read_address(slot_pair),
    .read_data(read_odd[0])
  );

  dbn_sram_2p u_lb1_even (
    .clk(gated_clk),
    .write_enable(write_enable[1]),
    .write_address(write_pair),
    .write_data(write_even),
    .read_enable(slot_valid),
    .read_address(slot_pair),
    .read_data(read_even[1])
  );

  dbn_sram_2p u_lb1_odd (
    .clk(gated_clk),
    .write_enable(write_enable[1]),
    .write_address(write_pair),
    .write_data(write_odd),
    .read_enable(slot_valid),
    .read_address(slot_pair),
    .read_data(read_odd[1])
  );

  dbn_sram_2p u_lb2_even (
    .clk(gated_clk),
    .write_enable(write_enable[2]),
    .write_address(write_pair),
    .write_data(write_even),
    .read_enable(slot_valid),
    .read_address(slot_pair),
    .read_data(read_even[2])
  );

  dbn_sram_2p u_lb2_odd (
    .clk(gated_clk),
    .write_enable(write_enable[2]),
    .write_address(write_pair),
    .write_data(write_odd),
    .read_enable(slot_valid),
    .read_address(slot_pair),
    .read_data(read_odd[2])
  );

  dbn_sram_2p u_lb3_even (
    .clk(gated_clk),
    .write_enable(write_enable[3]),
    .write_address(write_pair),
    .write_data(write_even),
    .read_enable(slot_valid),
    .read_address(slot_pair),
    .read_data(read_even[3])
  );

  dbn_sram_2p u_lb3_odd (
    .clk(gated_clk),
    .write_enable(write_enable[3]),
    .write_address(write_pair),
    .write_data(write_odd),
    .read_enable(slot_valid),
    .read_address(slot_pair),
    .read_data(read_odd[3])
  );

  // Capture at the pins
  // The read data arrives late in the cycle, so it goes into flops with no
  // logic in front of them.
  for (genvar k = 0; k < 4; k++) begin : g_read
    assign read_pixels[k] = {read_odd[k][29:0], read_even[k][29:0]};
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= write_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    capture_pair <= write_pair;
    capture_row <= write_row;
    capture_pixels <= write_pixels;
    capture_buffers <= read_pixels;
  end

  // Transport
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= capture_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    transport_pair <= capture_pair;
    transport_row <= capture_row;
    transport_pixels <= capture_pixels;
    transport_buffers <= capture_buffers;
  end

  // Window
  // Row y - 4 + k sits in buffer (y + k) mod 4.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= transport_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    win_pair <= transport_pair;
    win_row <= transport_row;
    for (int k = 0; k < 4; k++) begin
      win_pixels[k] <= transport_buffers[transport_row[1:0] + 2'(k)];
    end
    win_pixels[4] <= transport_pixels;
  end

endmodule
