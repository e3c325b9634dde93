// Hsiao SEC-DED parity-check matrices of the data and tag codes
package llc_secded_pkg;

  // (72,64) data columns, check bit r is row r
  // All 56 weight-3 columns, then the eight rotations of 8'b00011111, so every
  // row covers 26 data bits and every check bit is a 27-input XOR.
  localparam logic [64*8-1:0] COLUMN_72_64 = {
    8'b00000111, 8'b00001011, 8'b00010011, 8'b00100011, 8'b01000011, 8'b10000011, 8'b00001101, 8'b00010101,
    8'b00100101, 8'b01000101, 8'b10000101, 8'b00011001, 8'b00101001, 8'b01001001, 8'b10001001, 8'b00110001,
    8'b01010001, 8'b10010001, 8'b01100001, 8'b10100001, 8'b11000001, 8'b00001110, 8'b00010110, 8'b00100110,
    8'b01000110, 8'b10000110, 8'b00011010, 8'b00101010, 8'b01001010, 8'b10001010, 8'b00110010, 8'b01010010,
    8'b10010010, 8'b01100010, 8'b10100010, 8'b11000010, 8'b00011100, 8'b00101100, 8'b01001100, 8'b10001100,
    8'b00110100, 8'b01010100, 8'b10010100, 8'b01100100, 8'b10100100, 8'b11000100, 8'b00111000, 8'b01011000,
    8'b10011000, 8'b01101000, 8'b10101000, 8'b11001000, 8'b01110000, 8'b10110000, 8'b11010000, 8'b11100000,
    8'b00011111, 8'b00111110, 8'b01111100, 8'b11111000, 8'b11110001, 8'b11100011, 8'b11000111, 8'b10001111
  };

  // (29,23) tag columns
  // All 20 weight-3 columns and three weight-5 columns, giving rows of 12 or 13 data bits.
  localparam logic [23*6-1:0] COLUMN_29_23 = {
    6'b000111, 6'b001011, 6'b010011, 6'b100011, 6'b001101, 6'b010101, 6'b100101, 6'b011001,
    6'b101001, 6'b110001, 6'b001110, 6'b010110, 6'b100110, 6'b011010, 6'b101010, 6'b110010,
    6'b011100, 6'b101100, 6'b110100, 6'b111000, 6'b111110, 6'b111011, 6'b101111
  };

  // column 0 is the first entry of each table
  function automatic logic [7:0] column_72_64(input int column);
    return COLUMN_72_64[8*(63 - column) +: 8];
  endfunction

  function automatic logic [5:0] column_29_23(input int column);
    return COLUMN_29_23[6*(22 - column) +: 6];
  endfunction

  function automatic logic [63:0] row_mask_72_64(input logic [2:0] row);
    logic [63:0] mask;
    logic [7:0]  entry;
    for (int column = 0; column < 64; column++) begin
      entry = column_72_64(column);
      mask[column] = entry[row];
    end
    return mask;
  endfunction

  function automatic logic [22:0] row_mask_29_23(input logic [2:0] row);
    logic [22:0] mask;
    logic [5:0]  entry;
    for (int column = 0; column < 23; column++) begin
      entry = column_29_23(column);
      mask[column] = entry[row];
    end
    return mask;
  endfunction

endpackage
