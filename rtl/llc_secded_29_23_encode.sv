module llc_secded_29_23_encode
  import llc_secded_pkg::*;
(
  input  logic [22:0] data,
  output logic [5:0]  check
);

  for (genvar row = 0; row < 6; row++) begin : g_row
    localparam logic [22:0] MASK = row_mask_29_23(3'(row));
    assign check[row] = ^(data & MASK);
  end

endmodule
