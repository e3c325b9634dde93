// Two banks of four 512x64 word macros and one 512x32 check macro hold the line
// data with a (72,64) SEC-DED code per word. Each command owns slot A in its P4
// (words 0 and 1 and the check word) and slot B in its P5 (words 2 and 3), and the
// read data is registered at the macro pins and corrected in the next cycle.
// A partial write merges and re-encodes its beat and writes it back in its P8 and
// P9, the slots of the empty command that the arbiter leaves four cycles behind.
module llc_data_banks
  import llc_secded_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // command in P4
  input  logic               command_valid,
  input  logic [7:0]         command_set,
  input  logic [1:0]         command_way,
  input  logic               command_read,
  input  logic               command_write_line,
  input  logic               command_line_source,
  input  logic               command_line_entry,
  input  logic               command_fill_response,
  input  logic               command_fill_merge,
  input  logic               command_write_beat,
  input  logic               command_beat,
  input  logic [127:0]       command_write_data,
  input  logic [15:0]        command_write_strobe,
  input  logic               command_ack,
  input  logic               command_ack_error,
  input  logic               command_inject,
  input  logic [7:0]         command_inject_mask,

  // line sources
  input  logic [1:0][255:0]  fill_line,
  input  logic [1:0][1:0]    fill_error,
  input  logic [1:0][255:0]  writeback_line,

  // beats out
  output logic [127:0]       beat0_data,
  output logic               beat0_error,
  output logic [127:0]       beat1_data,
  output logic               beat1_error,
  output logic [1:0]         beat0_word_corrected,
  output logic [1:0]         beat0_word_uncorrectable,
  output logic [1:0][7:0]    beat0_word_syndrome,
  output logic [1:0]         beat1_word_corrected,
  output logic [1:0]         beat1_word_uncorrectable,
  output logic [1:0][7:0]    beat1_word_syndrome
);

  localparam logic [7:0] POISON = 8'h03;

  typedef struct packed {
    logic       read;
    logic       write_line;
    logic       line_source;
    logic       line_entry;
    logic       fill_response;
    logic       fill_merge;
    logic       write_beat;
    logic       partial;
    logic       beat;
    logic       ack;
    logic       ack_error;
    logic       inject;
    logic [7:0] inject_mask;
    logic [7:0] set;
    logic [1:0] way;
  } stage_t;

  // merged beat on its way to the write-back slots
  typedef struct packed {
    logic              valid;
    logic [7:0]        set;
    logic [1:0]        way;
    logic              beat;
    logic [1:0]        word_write;
    logic [1:0][63:0]  word;
    logic [1:0][7:0]   check;
    logic              error;
  } merge_t;

  // byte merge and strobe classes
  function automatic logic [63:0] merge_word(input logic [63:0] old_word, input logic [63:0] new_word, input logic [7:0] strobe);
    logic [63:0] result;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      result[8*byte_index +: 8] = strobe[byte_index] ? new_word[8*byte_index +: 8] : old_word[8*byte_index +: 8];
    end
    return result;
  endfunction

  function automatic logic [1:0] words_full(input logic [15:0] strobe);
    return {&strobe[15:8], &strobe[7:0]};
  endfunction

  function automatic logic [1:0] words_touched(input logic [15:0] strobe);
    return {|strobe[15:8], |strobe[7:0]};
  endfunction

  function automatic logic [63:0] expand(input logic bit_value);
    return {64{bit_value}};
  endfunction

  // P4 stage from the command
  stage_t      stage_p4;
  logic [1:0]  command_full;
  logic [1:0]  command_partial_words;

  assign command_full = words_full(command_write_strobe);
  assign command_partial_words = words_touched(command_write_strobe) & ~command_full;

  always_comb begin
    stage_p4 = '0;
    if (command_valid) begin
      stage_p4.read = command_read;
      stage_p4.write_line = command_write_line;
      stage_p4.line_source = command_line_source;
      stage_p4.line_entry = command_line_entry;
      stage_p4.fill_response = command_fill_response;
      stage_p4.fill_merge = command_fill_merge;
      stage_p4.write_beat = command_write_beat;
      stage_p4.partial = command_write_beat & (|command_partial_words);
      stage_p4.beat = command_beat;
      stage_p4.ack = command_ack;
      stage_p4.ack_error = command_ack_error;
      stage_p4.inject = command_inject;
      stage_p4.inject_mask = command_inject_mask;
      stage_p4.set = command_set;
      stage_p4.way = command_way;
    end
  end

  // stage registers
  stage_t       stage_p5;
  stage_t       stage_p6;
  // P7 needs only the fields of the beat 1 outputs and the merge
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t       stage_p7;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_p5 <= '0;
      stage_p6 <= '0;
      stage_p7 <= '0;
    end else begin
      stage_p5 <= stage_p4;
      stage_p6 <= stage_p5;
      stage_p7 <= stage_p6;
    end
  end

  // write data stages
  // Only writes and fill merges carry data, so the three 144-bit stages are
  // clocked only behind such a command.
  logic         write_data_clock_p5;
  logic         write_data_clock_p6;
  logic         write_data_clock_p7;
  logic [127:0] write_data_p5;
  logic [127:0] write_data_p6;
  logic [127:0] write_data_p7;
  logic [15:0]  write_strobe_p5;
  logic [15:0]  write_strobe_p6;
  logic [15:0]  write_strobe_p7;

  llc_clock_gate u_gate_write_data_p5 (
    .clock_in    (clk),
    .enable      (stage_p4.write_beat | stage_p4.fill_merge),
    .test_enable (scan_en),
    .clock_out   (write_data_clock_p5)
  );

  llc_clock_gate u_gate_write_data_p6 (
    .clock_in    (clk),
    .enable      (stage_p5.write_beat | stage_p5.fill_merge),
    .test_enable (scan_en),
    .clock_out   (write_data_clock_p6)
  );

  llc_clock_gate u_gate_write_data_p7 (
    .clock_in    (clk),
    .enable      (stage_p6.write_beat | stage_p6.fill_merge),
    .test_enable (scan_en),
    .clock_out   (write_data_clock_p7)
  );

  always_ff @(posedge write_data_clock_p5) begin
    write_data_p5 <= command_write_data;
    write_strobe_p5 <= command_write_strobe;
  end

  always_ff @(posedge write_data_clock_p6) begin
    write_data_p6 <= write_data_p5;
    write_strobe_p6 <= write_strobe_p5;
  end

  always_ff @(posedge write_data_clock_p7) begin
    write_data_p7 <= write_data_p6;
    write_strobe_p7 <= write_strobe_p6;
  end

  // P4 line to write
  logic [255:0]     source_line_p4;
  logic [1:0]       source_error_p4;
  logic [127:0]     source_beat_p4;
  logic [127:0]     fill_merged_beat_p4;
  logic [255:0]     line_p4;
  logic [3:0]       poison_p4;
  logic [3:0][7:0]  check_p4;

  assign source_line_p4 = command_line_source ? writeback_line[command_line_entry] : fill_line[command_line_entry];
  assign source_error_p4 = command_line_source ? 2'b00 : fill_error[command_line_entry];
  assign source_beat_p4 = command_beat ? source_line_p4[255:128] : source_line_p4[127:0];

  for (genvar word = 0; word < 2; word++) begin : g_fill_merge_p4
    assign fill_merged_beat_p4[64*word +: 64] = merge_word(source_beat_p4[64*word +: 64], command_write_data[64*word +: 64], command_write_strobe[8*word +: 8]);
  end

  always_comb begin
    line_p4 = source_line_p4;
    if (command_write_beat) begin
      line_p4 = {command_write_data, command_write_data};
    end else if (command_fill_merge) begin
      if (command_beat) begin
        line_p4[255:128] = fill_merged_beat_p4;
      end else begin
        line_p4[127:0] = fill_merged_beat_p4;
      end
    end
  end

  // A fill word of a bad beat is stored poisoned, unless the write of a write
  // miss covers it whole.
  for (genvar word = 0; word < 4; word++) begin : g_encode_p4
    logic [7:0] encoded;

    llc_secded_72_64_encode u_encode (
      .data  (line_p4[64*word +: 64]),
      .check (encoded)
    );

    assign poison_p4[word] = command_write_line & source_error_p4[word / 2] & ~(command_fill_merge & (command_beat == 1'(word / 2)) & command_full[word % 2]);
    assign check_p4[word] = encoded ^ (poison_p4[word] ? POISON : 8'h00) ^ (command_inject ? command_inject_mask : 8'h00);
  end

  // P5 words 2 and 3 to write
  // A variably indexed entry is taken whole and then split, because Icarus
  // cannot part-select it directly. The unused halves are removed in synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]  source_line_p5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]  source_upper_p5;
  logic [127:0]  fill_merged_beat_p5;
  logic [127:0]  upper_beat_p5;

  assign source_line_p5 = stage_p5.line_source ? writeback_line[stage_p5.line_entry] : fill_line[stage_p5.line_entry];
  assign source_upper_p5 = source_line_p5[255:128];

  for (genvar word = 0; word < 2; word++) begin : g_fill_merge_p5
    assign fill_merged_beat_p5[64*word +: 64] = merge_word(source_upper_p5[64*word +: 64], write_data_p5[64*word +: 64], write_strobe_p5[8*word +: 8]);
  end

  always_comb begin
    upper_beat_p5 = source_upper_p5;
    if (stage_p5.write_beat) begin
      upper_beat_p5 = write_data_p5;
    end else if (stage_p5.fill_merge & stage_p5.beat) begin
      upper_beat_p5 = fill_merged_beat_p5;
    end
  end

  // merge pipeline
  merge_t            merge_p7;
  // the error flag is spent on the acknowledgement in P7
  /* verilator lint_off UNUSEDSIGNAL */
  merge_t            merge_p8;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              merge_valid_p9;
  logic [7:0]        merge_set_p9;
  logic [1:0]        merge_way_p9;
  logic [1:0]        merge_word_write_p9;
  logic [1:0][63:0]  merge_word_p9;
  merge_t merge_beat0_p6;
  merge_t merge_beat1_p7;

  // slot A: a merge write-back in its P8, else the command in P4
  logic              slot_a_data_enable;
  logic              slot_a_check_enable;
  logic              slot_a_write;
  logic              slot_a_bank;
  logic [8:0]        slot_a_address;
  logic [1:0][63:0]  slot_a_word;
  logic [1:0]        slot_a_word_write;
  logic [31:0]       slot_a_check;
  logic [3:0]        slot_a_check_write;

  always_comb begin
    slot_a_data_enable = 1'b0;
    slot_a_check_enable = 1'b0;
    slot_a_write = 1'b0;
    slot_a_bank = command_way[1];
    slot_a_address = {command_set, command_way[0]};
    slot_a_word = line_p4[127:0];
    slot_a_word_write = 2'b00;
    slot_a_check = check_p4;
    slot_a_check_write = 4'b0000;
    if (merge_p8.valid) begin
      slot_a_data_enable = ~merge_p8.beat;
      slot_a_check_enable = 1'b1;
      slot_a_write = 1'b1;
      slot_a_bank = merge_p8.way[1];
      slot_a_address = {merge_p8.set, merge_p8.way[0]};
      slot_a_word = merge_p8.word;
      slot_a_word_write = merge_p8.word_write;
      slot_a_check = {merge_p8.check, merge_p8.check};
      slot_a_check_write = merge_p8.beat ? {merge_p8.word_write, 2'b00} : {2'b00, merge_p8.word_write};
    end else if (stage_p4.read) begin
      slot_a_data_enable = 1'b1;
      slot_a_check_enable = 1'b1;
    end else if (stage_p4.write_line) begin
      slot_a_data_enable = 1'b1;
      slot_a_check_enable = 1'b1;
      slot_a_write = 1'b1;
      slot_a_word_write = 2'b11;
      slot_a_check_write = 4'b1111;
    end else if (stage_p4.partial) begin
      slot_a_data_enable = ~command_beat;
      slot_a_check_enable = 1'b1;
    end else if (stage_p4.write_beat & (|command_full)) begin
      slot_a_data_enable = ~command_beat;
      slot_a_check_enable = 1'b1;
      slot_a_write = 1'b1;
      slot_a_word_write = command_beat ? 2'b00 : command_full;
      slot_a_check_write = command_beat ? {command_full, 2'b00} : {2'b00, command_full};
    end
  end

  // slot B: the words of a merged beat 1 in its P9, else the command in P5
  logic              slot_b_enable;
  logic              slot_b_write;
  logic              slot_b_bank;
  logic [8:0]        slot_b_address;
  logic [1:0][63:0]  slot_b_word;
  logic [1:0]        slot_b_word_write;
  logic [1:0]        full_p5;

  assign full_p5 = words_full(write_strobe_p5);

  always_comb begin
    slot_b_enable = 1'b0;
    slot_b_write = 1'b0;
    slot_b_bank = stage_p5.way[1];
    slot_b_address = {stage_p5.set, stage_p5.way[0]};
    slot_b_word = upper_beat_p5;
    slot_b_word_write = 2'b00;
    if (merge_valid_p9) begin
      slot_b_enable = 1'b1;
      slot_b_write = 1'b1;
      slot_b_bank = merge_way_p9[1];
      slot_b_address = {merge_set_p9, merge_way_p9[0]};
      slot_b_word = merge_word_p9;
      slot_b_word_write = merge_word_write_p9;
    end else if (stage_p5.read) begin
      slot_b_enable = 1'b1;
    end else if (stage_p5.write_line) begin
      slot_b_enable = 1'b1;
      slot_b_write = 1'b1;
      slot_b_word_write = 2'b11;
    end else if (stage_p5.partial) begin
      slot_b_enable = stage_p5.beat;
    end else if (stage_p5.write_beat & stage_p5.beat & (|full_p5)) begin
      slot_b_enable = 1'b1;
      slot_b_write = 1'b1;
      slot_b_word_write = full_p5;
    end
  end

  // macros and their read registers
  logic [1:0][1:0][63:0] read_word_a;
  logic [1:0][1:0][63:0] read_word_b;
  logic [1:0][31:0]      read_check;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic               slot_a_data_select;
    logic               slot_a_check_select;
    logic               slot_b_select;
    logic               slot_a_read_done;
    logic               slot_b_read_done;
    logic               read_clock_a;
    logic               read_clock_b;
    logic [3:0][63:0]   macro_word;
    logic [31:0]        macro_check;
    logic [31:0]        check_mask;
    logic [1:0][63:0]   register_a;
    logic [1:0][63:0]   register_b;
    logic [31:0]        register_check;

    assign slot_a_data_select = slot_a_data_enable & (slot_a_bank == 1'(bank));
    assign slot_a_check_select = slot_a_check_enable & (slot_a_bank == 1'(bank));
    assign slot_b_select = slot_b_enable & (slot_b_bank == 1'(bank));

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_check_mask
      assign check_mask[8*byte_index +: 8] = {8{slot_a_check_write[byte_index]}};
    end

    // slot A
    for (genvar word = 0; word < 2; word++) begin : g_slot_a
      llc_sram_1p_512x64 u_data (
        .clk        (clk),
        .enable     (slot_a_data_select),
        .write      (slot_a_write),
        .address    (slot_a_address),
        .write_data (slot_a_word[word]),
        .write_mask (expand(slot_a_word_write[word])),
        .read_data  (macro_word[word])
      );
    end

    llc_sram_1p_512x32 u_check (
      .clk        (clk),
      .enable     (slot_a_check_select),
      .write      (slot_a_write),
      .address    (slot_a_address),
      .write_data (slot_a_check),
      .write_mask (check_mask),
      .read_data  (macro_check)
    );

    // slot B
    for (genvar word = 2; word < 4; word++) begin : g_slot_b
      llc_sram_1p_512x64 u_data (
        .clk        (clk),
        .enable     (slot_b_select),
        .write      (slot_b_write),
        .address    (slot_b_address),
        .write_data (slot_b_word[word - 2]),
        .write_mask (expand(slot_b_word_write[word - 2])),
        .read_data  (macro_word[word])
      );
    end

    // The read registers take the macro outputs with no logic in front, because
    // the 6.55 ns access leaves no time for any. Their clocks run only in the
    // cycle after a read of this bank.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        slot_a_read_done <= 1'b0;
        slot_b_read_done <= 1'b0;
      end else begin
        slot_a_read_done <= (slot_a_data_select | slot_a_check_select) & ~slot_a_write;
        slot_b_read_done <= slot_b_select & ~slot_b_write;
      end
    end

    llc_clock_gate u_gate_read_a (
      .clock_in    (clk),
      .enable      (slot_a_read_done),
      .test_enable (scan_en),
      .clock_out   (read_clock_a)
    );

    llc_clock_gate u_gate_read_b (
      .clock_in    (clk),
      .enable      (slot_b_read_done),
      .test_enable (scan_en),
      .clock_out   (read_clock_b)
    );

    always_ff @(posedge read_clock_a) begin
      register_a <= macro_word[1:0];
      register_check <= macro_check;
    end

    always_ff @(posedge read_clock_b) begin
      register_b <= macro_word[3:2];
    end

    assign read_word_a[bank] = register_a;
    assign read_word_b[bank] = register_b;
    assign read_check[bank] = register_check;
  end

  // P6 beat 0 decode
  logic [1:0][63:0]  beat0_corrected;
  logic [1:0]        beat0_single;
  logic [1:0]        beat0_double;
  logic [1:0][7:0]   beat0_syndrome;
  logic [15:0]       check_upper_p7;

  logic [1:0][1:0][63:0] bank_corrected_p6;
  logic [1:0][1:0]       bank_single_p6;
  logic [1:0][1:0]       bank_double_p6;
  logic [1:0][1:0][7:0]  bank_syndrome_p6;

  // Both banks are decoded and the bank is chosen after the decoders, so the
  // widely fanned-out bank select stays off the syndrome path.
  for (genvar bank = 0; bank < 2; bank++) begin : g_decode_p6
    for (genvar word = 0; word < 2; word++) begin : g_word
      llc_secded_72_64_decode u_decode (
        .data         (read_word_a[bank][word]),
        .check        (read_check[bank][8*word +: 8]),
        .corrected    (bank_corrected_p6[bank][word]),
        .syndrome     (bank_syndrome_p6[bank][word]),
        .single_error (bank_single_p6[bank][word]),
        .double_error (bank_double_p6[bank][word])
      );
    end
  end

  assign beat0_corrected = bank_corrected_p6[stage_p6.way[1]];
  assign beat0_syndrome = bank_syndrome_p6[stage_p6.way[1]];
  assign beat0_single = bank_single_p6[stage_p6.way[1]];
  assign beat0_double = bank_double_p6[stage_p6.way[1]];

  // The check word register belongs to the next command by P7, so the bytes of
  // words 2 and 3 are kept here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] check_word_p6;
  /* verilator lint_on UNUSEDSIGNAL */

  assign check_word_p6 = read_check[stage_p6.way[1]];

  always_ff @(posedge clk) begin
    check_upper_p7 <= check_word_p6[31:16];
  end

  // P7 beat 1 decode
  logic [1:0][63:0]  beat1_corrected;
  logic [1:0]        beat1_single;
  logic [1:0]        beat1_double;
  logic [1:0][7:0]   beat1_syndrome;

  logic [1:0][1:0][63:0] bank_corrected_p7;
  logic [1:0][1:0]       bank_single_p7;
  logic [1:0][1:0]       bank_double_p7;
  logic [1:0][1:0][7:0]  bank_syndrome_p7;

  for (genvar bank = 0; bank < 2; bank++) begin : g_decode_p7
    for (genvar word = 0; word < 2; word++) begin : g_word
      llc_secded_72_64_decode u_decode (
        .data         (read_word_b[bank][word]),
        .check        (check_upper_p7[8*word +: 8]),
        .corrected    (bank_corrected_p7[bank][word]),
        .syndrome     (bank_syndrome_p7[bank][word]),
        .single_error (bank_single_p7[bank][word]),
        .double_error (bank_double_p7[bank][word])
      );
    end
  end

  assign beat1_corrected = bank_corrected_p7[stage_p7.way[1]];
  assign beat1_syndrome = bank_syndrome_p7[stage_p7.way[1]];
  assign beat1_single = bank_single_p7[stage_p7.way[1]];
  assign beat1_double = bank_double_p7[stage_p7.way[1]];

  // merge of a partial write
  // Only touched words are written back. A partial word that read uncorrectable
  // is stored poisoned, and a word covered whole is stored clean.
  logic [1:0][63:0] beat0_merged;
  logic [1:0][63:0] beat1_merged;
  logic [1:0][7:0]  beat0_merged_check;
  logic [1:0][7:0]  beat1_merged_check;
  logic [1:0]       partial_words_p6;
  logic [1:0]       partial_words_p7;

  assign partial_words_p6 = words_touched(write_strobe_p6) & ~words_full(write_strobe_p6);
  assign partial_words_p7 = words_touched(write_strobe_p7) & ~words_full(write_strobe_p7);

  for (genvar word = 0; word < 2; word++) begin : g_merge
    logic [7:0] encoded_p6;
    logic [7:0] encoded_p7;

    assign beat0_merged[word] = merge_word(beat0_corrected[word], write_data_p6[64*word +: 64], write_strobe_p6[8*word +: 8]);
    assign beat1_merged[word] = merge_word(beat1_corrected[word], write_data_p7[64*word +: 64], write_strobe_p7[8*word +: 8]);

    llc_secded_72_64_encode u_encode_p6 (
      .data  (beat0_merged[word]),
      .check (encoded_p6)
    );

    llc_secded_72_64_encode u_encode_p7 (
      .data  (beat1_merged[word]),
      .check (encoded_p7)
    );

    assign beat0_merged_check[word] = encoded_p6 ^ ((partial_words_p6[word] & beat0_double[word]) ? POISON : 8'h00) ^ (stage_p6.inject ? stage_p6.inject_mask : 8'h00);
    assign beat1_merged_check[word] = encoded_p7 ^ ((partial_words_p7[word] & beat1_double[word]) ? POISON : 8'h00) ^ (stage_p7.inject ? stage_p7.inject_mask : 8'h00);
  end

  always_comb begin
    merge_beat0_p6.valid = stage_p6.partial & ~stage_p6.beat;
    merge_beat0_p6.set = stage_p6.set;
    merge_beat0_p6.way = stage_p6.way;
    merge_beat0_p6.beat = 1'b0;
    merge_beat0_p6.word_write = words_touched(write_strobe_p6);
    merge_beat0_p6.word = beat0_merged;
    merge_beat0_p6.check = beat0_merged_check;
    merge_beat0_p6.error = |(partial_words_p6 & beat0_double);
  end

  always_comb begin
    merge_beat1_p7.valid = stage_p7.partial & stage_p7.beat;
    merge_beat1_p7.set = stage_p7.set;
    merge_beat1_p7.way = stage_p7.way;
    merge_beat1_p7.beat = 1'b1;
    merge_beat1_p7.word_write = words_touched(write_strobe_p7);
    merge_beat1_p7.word = beat1_merged;
    merge_beat1_p7.check = beat1_merged_check;
    merge_beat1_p7.error = |(partial_words_p7 & beat1_double);
  end

  // merge registers
  logic merge_clock_p7;
  logic merge_clock_p8;
  logic merge_clock_p9;
  logic merge_valid_p7;
  logic merge_valid_p8;

  llc_clock_gate u_gate_merge_p7 (
    .clock_in    (clk),
    .enable      (merge_beat0_p6.valid),
    .test_enable (scan_en),
    .clock_out   (merge_clock_p7)
  );

  llc_clock_gate u_gate_merge_p8 (
    .clock_in    (clk),
    .enable      (stage_p7.partial),
    .test_enable (scan_en),
    .clock_out   (merge_clock_p8)
  );

  llc_clock_gate u_gate_merge_p9 (
    .clock_in    (clk),
    .enable      (merge_p8.valid & merge_p8.beat),
    .test_enable (scan_en),
    .clock_out   (merge_clock_p9)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      merge_valid_p7 <= 1'b0;
      merge_valid_p8 <= 1'b0;
      merge_valid_p9 <= 1'b0;
    end else begin
      merge_valid_p7 <= merge_beat0_p6.valid;
      merge_valid_p8 <= stage_p7.partial;
      merge_valid_p9 <= merge_p8.valid & merge_p8.beat;
    end
  end

  merge_t merge_data_p7;
  merge_t merge_data_p8;

  always_ff @(posedge merge_clock_p7) begin
    merge_data_p7 <= merge_beat0_p6;
  end

  always_ff @(posedge merge_clock_p8) begin
    merge_data_p8 <= stage_p7.beat ? merge_beat1_p7 : merge_p7;
  end

  always_ff @(posedge merge_clock_p9) begin
    merge_set_p9 <= merge_p8.set;
    merge_way_p9 <= merge_p8.way;
    merge_word_write_p9 <= merge_p8.word_write;
    merge_word_p9 <= merge_p8.word;
  end

  always_comb begin
    merge_p7 = merge_data_p7;
    merge_p7.valid = merge_valid_p7;
    merge_p8 = merge_data_p8;
    merge_p8.valid = merge_valid_p8;
  end

  // beat outputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] fill_line_p6;
  logic [255:0] fill_line_p7;
  logic [1:0]   fill_error_p6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   fill_error_p7;
  logic       decode_p6;
  logic       decode_p7;
  logic       merge_error_p7;

  assign fill_line_p6 = fill_line[stage_p6.line_entry];
  assign fill_line_p7 = fill_line[stage_p7.line_entry];
  assign fill_error_p6 = fill_error[stage_p6.line_entry];
  assign fill_error_p7 = fill_error[stage_p7.line_entry];
  assign decode_p6 = stage_p6.read | (stage_p6.partial & ~stage_p6.beat);
  assign decode_p7 = stage_p7.read | (stage_p7.partial & stage_p7.beat);
  assign merge_error_p7 = stage_p7.partial & (stage_p7.beat ? merge_beat1_p7.error : merge_p7.error);

  always_comb begin
    beat0_data = '0;
    beat0_error = 1'b0;
    if (stage_p6.read) begin
      beat0_data = beat0_corrected;
      beat0_error = |beat0_double;
    end else if (stage_p6.fill_response) begin
      beat0_data = fill_line_p6[127:0];
      beat0_error = fill_error_p6[0];
    end
  end

  always_comb begin
    beat1_data = '0;
    beat1_error = 1'b0;
    if (stage_p7.read) begin
      beat1_data = beat1_corrected;
      beat1_error = |beat1_double;
    end else if (stage_p7.fill_response) begin
      beat1_data = fill_line_p7[255:128];
      beat1_error = fill_error_p7[1];
    end else if (stage_p7.ack) begin
      beat1_error = stage_p7.ack_error | (stage_p7.fill_merge & fill_error_p7[stage_p7.beat]) | merge_error_p7;
    end
  end

  // word events
  assign beat0_word_corrected = decode_p6 ? beat0_single : 2'b00;
  assign beat0_word_uncorrectable = decode_p6 ? beat0_double : 2'b00;
  assign beat0_word_syndrome = decode_p6 ? beat0_syndrome : '0;
  assign beat1_word_corrected = decode_p7 ? beat1_single : 2'b00;
  assign beat1_word_uncorrectable = decode_p7 ? beat1_double : 2'b00;
  assign beat1_word_syndrome = decode_p7 ? beat1_syndrome : '0;

endmodule
