// Output port of the block. Results from the filter go into the output
// register, or into a one-entry skid when the register is held by out_ready.
// out_ready is registered before it stalls the pipeline, so the pipeline runs
// one clock past a refusal and the skid takes the result of that clock.
module dbn_out_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_valid,
  input  logic [71:0] dp_data,
  input  logic        dp_sof,
  input  logic        dp_eol,
  output logic        advance,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [71:0] out_data,
  output logic        out_sof,
  output logic        out_eol
);

  logic        ready_seen;
  logic        capture;
  logic        output_free;
  logic        skid_valid;
  logic [71:0] skid_data;
  logic        skid_sof;
  logic        skid_eol;

  // Registered out_ready
  // It starts high so that in_ready can rise on the third edge after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b1;
    end else begin
      ready_seen <= out_ready;
    end
  end

  assign advance = ready_seen;
  assign capture = advance && dp_valid;
  assign output_free = !out_valid || out_ready;

  // Output register and skid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        out_valid <= skid_valid || capture;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid || capture;
      end
      if (output_free && (skid_valid || capture)) begin
        out_sof <= skid_valid ? skid_sof : dp_sof;
        out_eol <= skid_valid ? skid_eol : dp_eol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (skid_valid || capture)) begin
      out_data <= skid_valid ? skid_data : dp_data;
    end
    if (!output_free && !skid_valid) begin
      skid_data <= dp_data;
      skid_sof <= dp_sof;
      skid_eol <= dp_eol;
    end
  end

  // The skid fills only at an edge where out_ready is low, and the stall then
  // keeps the filter from delivering until it has emptied.
  always_ff @(posedge clk) begin
    assert (!(skid_valid === 1'b1 && capture === 1'b1))
      else $error("dbn_out_port: result arrived with the skid full");
  end

endmodule
