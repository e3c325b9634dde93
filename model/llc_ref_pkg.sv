// Transaction-level reference model of one Ucluelet-LLC slice
package llc_ref_pkg;

  // request and snoop encodings
  localparam logic [1:0] OP_RD_SHARED = 2'd0;
  localparam logic [1:0] OP_RD_UNIQUE = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic SNOOP_INVALIDATE = 1'b0;
  localparam logic SNOOP_RECALL = 1'b1;

  // register map
  localparam logic [11:0] REG_WAY_MASK = 12'h000;
  localparam logic [11:0] REG_MISS_QUOTA = 12'h004;
  localparam logic [11:0] REG_WB_QUOTA = 12'h008;
  localparam logic [11:0] REG_OCC_QUOTA01 = 12'h00C;
  localparam logic [11:0] REG_OCC_QUOTA23 = 12'h010;
  localparam logic [11:0] REG_OCC_COUNT01 = 12'h014;
  localparam logic [11:0] REG_OCC_COUNT23 = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h024;
  localparam logic [11:0] REG_CE_COUNT = 12'h028;
  localparam logic [11:0] REG_CE_ADDR = 12'h02C;
  localparam logic [11:0] REG_CE_INFO = 12'h030;
  localparam logic [11:0] REG_UE_COUNT = 12'h034;
  localparam logic [11:0] REG_UE_ADDR = 12'h038;
  localparam logic [11:0] REG_UE_INFO = 12'h03C;
  localparam logic [11:0] REG_ERR_INJECT = 12'h040;
  localparam logic [11:0] REG_QUOTA_REFUSED = 12'h044;

  // error log sources
  localparam int SOURCE_TAG = 0;
  localparam int SOURCE_DATA = 1;
  localparam int SOURCE_FILL = 2;

  // sizes
  localparam int WB_DEPTH = 2;
  localparam int MSHRS = 8;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int LINES = 1024;
  localparam logic [7:0] POISON_SYNDROME = 8'h03;

  // core cache states
  localparam int CORE_I = 0;
  localparam int CORE_S = 1;
  localparam int CORE_U = 2;

  // slice coherence states
  localparam int SLICE_I = 0;
  localparam int SLICE_S = 1;
  localparam int SLICE_U = 2;

  localparam longint FOREVER = 64'sh7fff_ffff_ffff_ffff;

  typedef bit [30:0] line_t;

  // One value of one byte and the cycles in which a read may return it
  typedef struct packed {
    bit [7:0] value;
    longint from_cycle;
    longint until_cycle;
    int writer;
  } version_t;

  // Expected outcome of one request in the coherence table
  typedef struct packed {
    bit snoop;
    bit snoop_op;
    bit [3:0] snoop_mask;
    bit replay;
    int next_state;
    bit [1:0] next_owner;
    bit [3:0] next_presence;
    bit dirty;
  } action_t;

  // address fields
  function automatic bit [7:0] set_of(line_t line);
    return line[9:2];
  endfunction

  function automatic bit [35:0] address_of(line_t line);
    return {line, 5'b0};
  endfunction

  function automatic line_t make_line(bit [20:0] tag_high, bit [7:0] set, bit [1:0] slice);
    return {tag_high, set, slice};
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // Contents of memory before any write
  function automatic bit [255:0] memory_pattern(line_t line);
    bit [255:0] data;
    for (int word = 0; word < 4; word++) begin
      data[64*word +: 64] = mix64({31'b0, line, word[1:0]});
    end
    return data;
  endfunction

  // Quota fields as the slice applies them
  function automatic int miss_quota_of(bit [15:0] value, int part);
    int field;
    field = value[4*part +: 4];
    return (field > MSHRS) ? MSHRS : field;
  endfunction

  function automatic int wb_quota_of(bit [15:0] value, int part);
    int field;
    field = value[4*part +: 4];
    return (field > WB_DEPTH) ? WB_DEPTH : field;
  endfunction

  // Coherence table of the slice for one request from core
  function automatic action_t table_action(bit [1:0] op, int core, int state, bit [1:0] owner, bit [3:0] presence,
                                           bit dirty);
    action_t action;
    bit [3:0] self;
    self = 4'b1 << core;
    action = '0;
    action.next_state = state;
    action.next_owner = owner;
    action.next_presence = presence;
    action.dirty = dirty;
    if (op == OP_RESERVED) begin
      return action;
    end
    if (state == SLICE_U) begin
      action.replay = 1;
      if (owner != core[1:0] || op == OP_WRITE) begin
        action.snoop = 1;
        action.snoop_op = SNOOP_RECALL;
        action.snoop_mask = 4'b1 << owner;
      end
      return action;
    end
    case (op)
      OP_RD_SHARED: begin
        action.next_state = SLICE_S;
        action.next_presence = presence | self;
      end
      OP_RD_UNIQUE: begin
        if ((presence & ~self) != 0) begin
          action.snoop = 1;
          action.snoop_op = SNOOP_INVALIDATE;
          action.snoop_mask = presence & ~self;
        end
        action.next_state = SLICE_U;
        action.next_owner = core[1:0];
        action.next_presence = self;
      end
      default: begin
        if (presence != 0) begin
          action.snoop = 1;
          action.snoop_op = SNOOP_INVALIDATE;
          action.snoop_mask = presence;
        end
        action.next_state = SLICE_I;
        action.next_presence = 0;
        action.dirty = 1;
      end
    endcase
    return action;
  endfunction

  // Register block
  class llc_ref_registers;
    bit [31:0] way_mask;
    bit [31:0] miss_quota;
    bit [31:0] wb_quota;
    bit [31:0] occ_quota01;
    bit [31:0] occ_quota23;
    bit [31:0] irq_enable;
    bit [31:0] inject;

    function new();
      defaults();
    endfunction

    function void defaults();
      way_mask = 32'h0000_FFFF;
      miss_quota = 32'h0000_8888;
      wb_quota = {16'h0, {4{4'(WB_DEPTH)}}};
      occ_quota01 = 32'h0400_0400;
      occ_quota23 = 32'h0400_0400;
      irq_enable = 0;
      inject = 0;
    endfunction

    function bit has_zero_nibble(bit [31:0] value);
      for (int part = 0; part < 4; part++) begin
        if (value[4*part +: 4] == 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void write(bit [11:0] address, bit [31:0] value);
      case (address)
        REG_WAY_MASK: if (!has_zero_nibble(value)) way_mask = {16'h0, value[15:0]};
        REG_MISS_QUOTA: if (!has_zero_nibble(value)) miss_quota = {16'h0, value[15:0]};
        REG_WB_QUOTA: if (!has_zero_nibble(value)) wb_quota = {16'h0, value[15:0]};
        REG_OCC_QUOTA01: occ_quota01 = value & 32'h07FF_07FF;
        REG_OCC_QUOTA23: occ_quota23 = value & 32'h07FF_07FF;
        REG_IRQ_ENABLE: irq_enable = value & 32'h7;
        REG_ERR_INJECT: inject = value & 32'h0000_3FFF;
        default: ;
      endcase
    endfunction

    // Value read back from a register that the bench alone sets, or 1 in known for such a register
    function bit [31:0] expected(bit [11:0] address, output bit known);
      known = 1;
      case (address)
        REG_WAY_MASK: return way_mask;
        REG_MISS_QUOTA: return miss_quota;
        REG_WB_QUOTA: return wb_quota;
        REG_OCC_QUOTA01: return occ_quota01;
        REG_OCC_QUOTA23: return occ_quota23;
        REG_IRQ_ENABLE: return irq_enable;
        REG_ERR_INJECT: return inject;
        REG_QUOTA_REFUSED: return 0;
        default: begin
          known = (address > REG_QUOTA_REFUSED) || (address[1:0] != 0);
          return 0;
        end
      endcase
    endfunction

    function bit [3:0] mask_of(int part);
      return way_mask[4*part +: 4];
    endfunction

    function int occ_quota_of(int part);
      bit [31:0] value;
      value = (part < 2) ? occ_quota01 : occ_quota23;
      return value[16*(part % 2) +: 11];
    endfunction
  endclass

  // Everything the model knows of one line
  class llc_ref_line;
    line_t line;
    version_t versions[32][$];
    bit word_bad[4];
    bit word_unsure[4];
    int core_state[4];
    longint grant_cycle[4];
    bit recall_allowed[4];
    bit [255:0] copy_data[4];
    bit copy_damaged[4];
    bit [1:0] copy_part[4];
    bit copy_dirty;
    bit reading[4];
    int writes_open;
    longint last_write;
    longint refetch_cycle;
    bit [31:0] writing;
    int slice_state;
    bit [1:0] slice_owner;
    bit [3:0] slice_presence;
    bit slice_dirty;

    function new(line_t line, bit [255:0] data, bit [1:0] bad_beats);
      this.line = line;
      for (int index = 0; index < 32; index++) begin
        version_t first;
        first.value = data[8*index +: 8];
        first.from_cycle = 0;
        first.until_cycle = FOREVER;
        first.writer = -1;
        versions[index].push_back(first);
      end
      for (int word = 0; word < 4; word++) begin
        word_bad[word] = bad_beats[word / 2];
        word_unsure[word] = 0;
      end
      for (int core = 0; core < 4; core++) begin
        core_state[core] = CORE_I;
        grant_cycle[core] = 0;
        recall_allowed[core] = 0;
        copy_data[core] = 0;
        copy_damaged[core] = 0;
        copy_part[core] = 0;
        reading[core] = 0;
      end
      copy_dirty = 0;
      writes_open = 0;
      last_write = -1;
      refetch_cycle = -1;
      writing = 0;
      slice_state = SLICE_I;
      slice_owner = 0;
      slice_presence = 0;
      slice_dirty = 0;
    endfunction

    function bit [7:0] current(int index);
      return versions[index][versions[index].size() - 1].value;
    endfunction

    function bit [255:0] current_line();
      bit [255:0] data;
      for (int index = 0; index < 32; index++) begin
        data[8*index +: 8] = current(index);
      end
      return data;
    endfunction

    // A new value of one byte, visible from cycle now
    function void push(int index, bit [7:0] value, longint now, int writer, bit closed);
      version_t next;
      if (closed) begin
        versions[index][versions[index].size() - 1].until_cycle = now;
      end
      next.value = value;
      next.from_cycle = now;
      next.until_cycle = FOREVER;
      next.writer = writer;
      versions[index].push_back(next);
    endfunction

    // Old versions that no read still outstanding can see
    function void prune(longint oldest);
      for (int index = 0; index < 32; index++) begin
        while (versions[index].size() > 1 && versions[index][0].until_cycle < oldest) begin
          void'(versions[index].pop_front());
        end
      end
    endfunction

    function bit may_read(int index, bit [7:0] value, longint first, longint last);
      foreach (versions[index][position]) begin
        if (versions[index][position].value == value && versions[index][position].from_cycle <= last
            && versions[index][position].until_cycle >= first) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // The slice as seen from its ports
  class llc_ref_model;
    llc_ref_line lines[line_t];
    bit [255:0] dram[line_t];
    bit [1:0] dram_bad[line_t];
    llc_ref_registers registers;
    int errors;
    string last_error;
    longint read_window;

    function new();
      registers = new();
      errors = 0;
      read_window = 20000;
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
      $display("BENCH ERROR %s", text);
    endfunction

    // memory behind the slice
    function bit [255:0] dram_line(line_t line);
      if (dram.exists(line)) begin
        return dram[line];
      end
      return memory_pattern(line);
    endfunction

    function bit [1:0] dram_errors(line_t line);
      if (dram_bad.exists(line)) begin
        return dram_bad[line];
      end
      return 0;
    endfunction

    function void dram_write_beat(line_t line, bit beat, bit [127:0] data, bit bad);
      bit [255:0] old;
      bit [1:0] bad_beats;
      old = dram_line(line);
      bad_beats = dram_errors(line);
      old[128*beat +: 128] = data;
      bad_beats[beat] = bad;
      dram[line] = old;
      dram_bad[line] = bad_beats;
    endfunction

    function llc_ref_line get(line_t line);
      if (!lines.exists(line)) begin
        lines[line] = new(line, dram_line(line), dram_errors(line));
      end
      return lines[line];
    endfunction

    // A core-domain reset loses the slice and the cores, memory stays
    function void reset_core_domain();
      lines.delete();
    endfunction

    // WRITE entering the slice
    function void write_issue(line_t line, bit beat, bit [15:0] strobe, bit [127:0] data, longint now, int writer);
      llc_ref_line record;
      record = get(line);
      for (int index = 0; index < 16; index++) begin
        if (strobe[index]) begin
          int position;
          position = 16 * beat + index;
          record.push(position, data[8*index +: 8], now, writer, 0);
          record.writing[position] = 1;
        end
      end
    endfunction

    // WRITE acknowledged: older values are no longer readable from now on
    function void write_done(line_t line, bit beat, bit [15:0] strobe, longint now, int writer);
      llc_ref_line record;
      record = get(line);
      for (int index = 0; index < 16; index++) begin
        if (strobe[index]) begin
          int position;
          position = 16 * beat + index;
          record.writing[position] = 0;
          foreach (record.versions[position][slot]) begin
            if (record.versions[position][slot].writer == writer && slot > 0) begin
              record.versions[position][slot - 1].until_cycle = now;
            end
          end
        end
      end
    endfunction

    // Poison and error flags of the words that a WRITE merges into
    function void write_errors(line_t line, bit beat, bit [15:0] strobe, output bit expect_error, output bit sure);
      llc_ref_line record;
      bit doubtful;
      record = get(line);
      expect_error = 0;
      doubtful = 0;
      for (int half = 0; half < 2; half++) begin
        int word;
        bit [7:0] bytes;
        word = 2 * beat + half;
        bytes = strobe[8*half +: 8];
        if (bytes == 8'hFF) begin
          record.word_bad[word] = 0;
          record.word_unsure[word] = 0;
        end else if (record.word_unsure[word]) begin
          doubtful = 1;
        end else if (bytes != 0 && record.word_bad[word]) begin
          expect_error = 1;
        end else if (bytes == 0 && record.word_bad[word]) begin
          doubtful = 1;
        end
      end
      sure = expect_error || !doubtful;
    endfunction

    // store by the unique holder
    function void local_store(line_t line, int core, int index, bit [7:0] value, longint now);
      llc_ref_line record;
      record = get(line);
      record.copy_data[core][8*index +: 8] = value;
      record.copy_dirty = 1;
      record.push(index, value, now, -2 - core, 1);
    endfunction

    // Whether a read beat is a value that the line held during the read
    function bit check_beat(line_t line, bit beat, bit [127:0] data, longint first, longint last, output string text);
      llc_ref_line record;
      record = get(line);
      for (int index = 0; index < 16; index++) begin
        int position;
        position = 16 * beat + index;
        if (!record.may_read(position, data[8*index +: 8], first, last)) begin
          text = $sformatf("line %h beat %0d byte %0d read %h, expected %h (read from cycle %0d to %0d)",
                           address_of(line), beat, index, data[8*index +: 8], record.current(position), first, last);
          return 0;
        end
      end
      return 1;
    endfunction

    function void beat_errors(line_t line, bit beat, output bit expect_error, output bit sure);
      llc_ref_line record;
      record = get(line);
      expect_error = record.word_bad[2*beat] | record.word_bad[2*beat + 1];
      sure = !(record.word_unsure[2*beat] | record.word_unsure[2*beat + 1]);
    endfunction

    function void set_beat_errors(line_t line, bit beat, bit bad, bit unsure);
      llc_ref_line record;
      record = get(line);
      record.word_bad[2*beat] = bad;
      record.word_bad[2*beat + 1] = bad;
      record.word_unsure[2*beat] = unsure;
      record.word_unsure[2*beat + 1] = unsure;
    endfunction

    // A cached copy that must go before any other core may hold the line unique
    function bit copy_doomed(line_t line, int core, longint writes_after);
      llc_ref_line record;
      record = get(line);
      return (record.refetch_cycle > record.grant_cycle[core]) || (writes_after > record.grant_cycle[core]);
    endfunction

    // Apply one request to the slice view in directed sequences
    function action_t apply_request(line_t line, bit [1:0] op, int core);
      llc_ref_line record;
      action_t action;
      record = get(line);
      action = table_action(op, core, record.slice_state, record.slice_owner, record.slice_presence, record.slice_dirty);
      if (!action.replay) begin
        record.slice_state = action.next_state;
        record.slice_owner = action.next_owner;
        record.slice_presence = action.next_presence;
        record.slice_dirty = action.dirty;
      end
      return action;
    endfunction

    // Core writeback landing in the slice
    function void apply_writeback(line_t line, bit dirty);
      llc_ref_line record;
      record = get(line);
      record.slice_state = SLICE_I;
      record.slice_presence = 0;
      record.slice_dirty = record.slice_dirty | dirty;
    endfunction

    function void apply_eviction(line_t line);
      llc_ref_line record;
      record = get(line);
      record.slice_state = SLICE_I;
      record.slice_presence = 0;
      record.slice_dirty = 0;
    endfunction
  endclass

endpackage
