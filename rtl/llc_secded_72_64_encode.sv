module llc_secded_72_64_encode
  import llc_secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [63:0] MASK = row_mask_72_64(3'(row));
    assign check[row] = ^(data & MASK);
  end

endmodule
