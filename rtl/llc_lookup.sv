// Tag lookup. The P0 pick drives both tag macros, a fill writes the tag of its way there, and the
// read data is registered at the macro pins at the end of P1. In P2 the four ways are corrected under
// the (29,23) code and compared with the requested tag, and the result is registered for the state
// loop. A way with an uncorrectable tag never matches. Alongside the state sweep after reset, every
// way of every set is written with tag 0 and its check bits.
module llc_lookup
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic sweep_done,
  input  logic [7:0] sweep_set,

  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_op_t op_p0,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic inject_tag_arm,
  input  logic [5:0] inject_tag_mask,

  output logic [3:0] tag_match,
  output logic [3:0] tag_corrected,
  output logic [3:0] tag_uncorrectable,
  output logic [3:0][5:0] tag_syndrome,
  output logic [3:0][22:0] tag_value
);

  logic sweeping;
  logic fill_write;
  logic tag_write;
  logic [7:0] tag_set;
  logic inject;
  logic [22:0] write_tag;
  logic [5:0] write_check;
  logic [5:0] stored_check;
  logic [28:0] write_way;
  logic [1:0] macro_enable;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [1:0][63:0] read_data;
  logic [1:0][63:0] read_registered;
  logic armed;
  logic [5:0] armed_mask;
  logic [22:0] tag_p1;
  logic [22:0] tag_p2;
  logic [3:0][22:0] corrected;
  logic [3:0][5:0] syndrome;
  logic [3:0] single_error;
  logic [3:0] double_error;

  // tag injection, applied to the next fill
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
      armed_mask <= 6'd0;
    end else if (inject_tag_arm) begin
      armed <= 1'b1;
      armed_mask <= inject_tag_mask;
    end else if (fill_write) begin
      armed <= 1'b0;
    end
  end

  // P0 drive
  assign fill_write = op_p0.valid & (op_p0.kind == KIND_FILL);
  assign write_tag = tag_of(op_p0.address);

  llc_secded_29_23_encode tag_encode (
    .data(write_tag),
    .check(write_check)
  );

  assign stored_check = write_check ^ (inject ? armed_mask : 6'd0);
  assign write_way = {stored_check, write_tag};
  assign write_data = {6'd0, write_way, write_way};

  // tag sweep after reset
  // Nothing issues during the sweep, so op_p0 carries tag 0, whose check bits are 0, and only the
  // way mask and set come from the sweep. An injection armed meanwhile waits for the first fill.
  assign sweeping = ~sweep_done;
  assign inject = armed & ~sweeping;
  assign tag_write = fill_write | sweeping;
  assign tag_set = sweeping ? sweep_set : set_of(op_p0.address);
  assign write_mask[63:58] = 6'd0;
  assign write_mask[57:29] = {29{sweeping | op_p0.fill_way[0]}};
  assign write_mask[28:0] = {29{sweeping | ~op_p0.fill_way[0]}};
  assign macro_enable[0] = sweeping | (op_p0.valid & (~fill_write | ~op_p0.fill_way[1]));
  assign macro_enable[1] = sweeping | (op_p0.valid & (~fill_write | op_p0.fill_way[1]));

  for (genvar m = 0; m < 2; m++) begin : tag_macro
    llc_sram_1p_256x64 tag_array (
      .clk(clk),
      .enable(macro_enable[m]),
      .write(tag_write),
      .address(tag_set),
      .write_data(write_data),
      .write_mask(write_mask),
      .read_data(read_data[m])
    );
  end

  // P1 register at the macro pins
  always_ff @(posedge clk) begin
    tag_p1 <= write_tag;
    tag_p2 <= tag_p1;
    read_registered <= read_data;
  end

  // P2 correction and compare
  for (genvar w = 0; w < 4; w++) begin : way_decode
    llc_secded_29_23_decode tag_decode (
      .data(read_registered[w / 2][29 * (w % 2) +: 23]),
      .check(read_registered[w / 2][29 * (w % 2) + 23 +: 6]),
      .corrected(corrected[w]),
      .syndrome(syndrome[w]),
      .single_error(single_error[w]),
      .double_error(double_error[w])
    );
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_match <= 4'd0;
      tag_corrected <= 4'd0;
      tag_uncorrectable <= 4'd0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        tag_match[w] <= (corrected[w] == tag_p2) & ~double_error[w];
        tag_corrected[w] <= single_error[w];
        tag_uncorrectable[w] <= double_error[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_syndrome <= syndrome;
    tag_value <= corrected;
  end

endmodule
