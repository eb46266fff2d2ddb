// Reciprocal table of the ramps, R[m] = round(8192 / m)
package dbn_tables;

  function automatic logic [32*14-1:0] reciprocal_table();
    logic [32*14-1:0] table_bits;
    table_bits = '0;
    for (int m = 1; m < 32; m++) begin
      table_bits[m*14 +: 14] = 14'((16384 + m) / (2 * m));
    end
    return table_bits;
  endfunction

  localparam logic [32*14-1:0] RECIPROCAL = reciprocal_table();

endpackage
