// Recomputes the check bits, corrects one flipped bit and flags anything else.
// A syndrome equal to a data column flips that bit, a unit syndrome is a flipped
// check bit and leaves the data alone, and every other nonzero syndrome is
// uncorrectable.
module llc_secded_29_23_decode
  import llc_secded_pkg::*;
(
  input  logic [22:0] data,
  input  logic [5:0]  check,
  output logic [22:0] corrected,
  output logic [5:0]  syndrome,
  output logic        single_error,
  output logic        double_error
);

  logic [5:0]  computed_check;
  logic [22:0] data_flip;
  logic [5:0]  check_flip;

  llc_secded_29_23_encode u_encode (
    .data  (data),
    .check (computed_check)
  );

  assign syndrome = computed_check ^ check;

  // column match
  for (genvar column = 0; column < 23; column++) begin : g_data_column
    assign data_flip[column] = (syndrome == column_29_23(column));
  end

  for (genvar row = 0; row < 6; row++) begin : g_check_column
    assign check_flip[row] = (syndrome == 6'(1 << row));
  end

  assign corrected = data ^ data_flip;
  assign single_error = (|data_flip) | (|check_flip);
  assign double_error = (|syndrome) & ~single_error;

endmodule
