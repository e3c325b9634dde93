// Recomputes the check bits, corrects one flipped bit and flags anything else.
// A syndrome equal to a data column flips that bit, a unit syndrome is a flipped
// check bit and leaves the data alone, and every other nonzero syndrome
// (even weight, or one of the unused odd columns) is uncorrectable.
module llc_secded_72_64_decode
  import llc_secded_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic [7:0]  syndrome,
  output logic        single_error,
  output logic        double_error
);

  logic [7:0]  computed_check;
  logic [63:0] data_flip;
  logic [7:0]  check_flip;

  llc_secded_72_64_encode u_encode (
    .data  (data),
    .check (computed_check)
  );

  assign syndrome = computed_check ^ check;

  // column match
  for (genvar column = 0; column < 64; column++) begin : g_data_column
    assign data_flip[column] = (syndrome == column_72_64(column));
  end

  for (genvar row = 0; row < 8; row++) begin : g_check_column
    assign check_flip[row] = (syndrome == 8'(1 << row));
  end

  assign corrected = data ^ data_flip;
  assign single_error = (|data_flip) | (|check_flip);
  assign double_error = (|syndrome) & ~single_error;

endmodule
