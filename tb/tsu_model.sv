package tsu_model_pkg;

  // OPERATIONS
  localparam int OP_LOAD = 0;
  localparam int OP_RREAD = 1;
  localparam int OP_RWRITE = 2;
  localparam int OP_RBCAST = 3;
  localparam int OP_CREAD = 4;
  localparam int OP_CWRITE = 5;
  localparam int OP_BIST = 8;       // model-only marker for a memory BIST run

  // REGISTER INDICES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ILLEGAL_UOP = 8'h03;
  localparam logic [7:0] REG_UOP_COUNT = 8'h04;
  localparam logic [7:0] REG_RESULT_COUNT = 8'h05;
  localparam logic [7:0] REG_SCRATCH = 8'h06;
  localparam logic [7:0] REG_BIST_CTRL = 8'h08;
  localparam logic [7:0] REG_BIST_FAIL = 8'h09;

  localparam logic [31:0] ID_VALUE = 32'h54535501;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  mask;
    logic [63:0]  check;            // bytes whose value is known
    logic [31:0]  serial;
    logic [31:0]  beat;
  } result_t;

  function automatic logic [31:0] uop_word(int op, int tile, int esize, int lanes,
                                           int first, int count, int index);
    logic [31:0] word;
    word[31:29] = op[2:0];
    word[28:26] = tile[2:0];
    word[25:24] = esize[1:0];
    word[23:16] = lanes[7:0];
    word[15:11] = first[4:0];
    word[10:6] = count[4:0];
    word[5:0] = index[5:0];
    return word;
  endfunction

  function automatic bit uop_legal(logic [31:0] word);
    int op;
    int esize;
    int lanes;
    int first;
    int count;
    int index;
    op = int'(word[31:29]);
    esize = int'(word[25:24]);
    lanes = int'(word[23:16]);
    first = int'(word[15:11]);
    count = int'(word[10:6]);
    index = int'(word[5:0]);
    if (op > OP_CWRITE) return 1'b0;
    if (first + count > 31) return 1'b0;
    if ((op == OP_LOAD || op == OP_RREAD || op == OP_RWRITE) && esize != 0) return 1'b0;
    if ((op == OP_CREAD || op == OP_CWRITE) && esize == 3) return 1'b0;
    if ((op == OP_LOAD || op == OP_RWRITE || op == OP_CWRITE) && lanes != 0) return 1'b0;
    if (op != OP_RBCAST && index != 0) return 1'b0;
    if (op == OP_RBCAST && index >= (64 >> esize)) return 1'b0;
    return 1'b1;
  endfunction

  // tile row and byte that byte q of column beat j holds
  function automatic void column_byte(int beat, int esize, int q, output int row, output int x);
    int size;
    int m;
    int strip;
    int group;
    size = 1 << esize;
    m = q / size;
    strip = beat >> 2;
    group = beat & 3;
    row = 8 * group + (m % 8);
    x = 8 * strip + (m / 8) * size + (q % size);
  endfunction

  class tsu_uop;
    logic [31:0] word;
    int op;
    int tile;
    int esize;
    int lanes;
    int first;
    int count;
    int index;
    bit legal;
    int serial;
    int beats_done;
    bit resolved;
    int popped;
    int fill_base;                  // sequence number of its first fill beat
    result_t results[$];

    function new(logic [31:0] word_in, int serial_in);
      word = word_in;
      op = int'(word_in[31:29]);
      tile = int'(word_in[28:26]);
      esize = int'(word_in[25:24]);
      lanes = int'(word_in[23:16]);
      first = int'(word_in[15:11]);
      count = int'(word_in[10:6]);
      index = int'(word_in[5:0]);
      legal = uop_legal(word_in);
      serial = serial_in;
      beats_done = 0;
      resolved = 1'b0;
      popped = 0;
      fill_base = 0;
    endfunction

    function bit is_read();
      return op == OP_RREAD || op == OP_RBCAST || op == OP_CREAD;
    endfunction

    function bit is_write();
      return op == OP_LOAD || op == OP_RWRITE || op == OP_CWRITE;
    endfunction
  endclass

  class tsu_model;

    // TILE STORAGE, ONE ENTRY PER ROW AT tile * 32 + row
    logic [511:0] mem [256];
    logic [63:0] known [256];       // bytes whose value is known
    logic [63:0] stuck [256];       // bytes behind an injected SRAM fault

    // ORDERING STATE
    tsu_uop pending[$];             // writes not complete, reads not resolved, BIST
    tsu_uop reads[$];               // reads whose results are not all transferred
    tsu_uop unsettled[$];           // writes that a core reset may still cut short
    logic [511:0] fill_queue[$];
    logic [511:0] opnd_data_queue[$];
    logic [63:0] opnd_mask_queue[$];
    int serial;
    int fill_seq;                   // fill beats claimed by accepted LOADs
    bit bist_outstanding;           // BIST accepted and its end not yet seen

    // REGISTERS
    logic [31:0] ctrl;
    bit status_illegal;
    bit status_core_reset;
    bit bist_done;
    logic [31:0] illegal_uop;
    logic [31:0] uop_count;
    logic [31:0] result_count;
    logic [31:0] scratch;
    logic [15:0] bist_fail;
    logic [15:0] bist_fail_expected;

    function new();
      for (int i = 0; i < 256; i++) begin
        mem[i] = '0;
        known[i] = '0;
        stuck[i] = '0;
      end
      serial = 0;
      fill_seq = 0;
      bist_outstanding = 1'b0;
      bist_fail_expected = 16'h0000;
      reset_registers();
    endfunction

    function void reset_registers();
      ctrl = 32'h00000001;
      status_illegal = 1'b0;
      status_core_reset = 1'b1;
      bist_done = 1'b0;
      illegal_uop = 32'h0;
      uop_count = 32'h0;
      result_count = 32'h0;
      scratch = 32'h0;
      bist_fail = 16'h0;
    endfunction

    // SRAM FAULT
    // A stuck bit in bank b, parity p, word 5 sits in row 5 of tile p, chunk (b - 5) mod 8.
    function void set_fault(int bank, int parity);
      int chunk;
      chunk = (bank + 3) % 8;
      stuck[parity * 32 + 5][8 * chunk +: 8] = 8'hff;
      known[parity * 32 + 5][8 * chunk +: 8] = 8'h00;
      bist_fail_expected = bist_fail_expected | (16'h0001 << (2 * bank + parity));
    endfunction

    function void put_byte(int tile, int row, int x, logic [7:0] value);
      mem[tile * 32 + row][8 * x +: 8] = value;
      known[tile * 32 + row][x] = !stuck[tile * 32 + row][x];
    endfunction

    function logic [7:0] get_byte(int tile, int row, int x);
      return mem[tile * 32 + row][8 * x +: 8];
    endfunction

    function bit is_known(int tile, int row, int x);
      return known[tile * 32 + row][x];
    endfunction

    // rows whose stored value equals a beat, to help read a mismatch
    function string locate(logic [511:0] data);
      string found;
      found = "";
      for (int i = 0; i < 256; i++) begin
        if (known[i] == {64{1'b1}} && mem[i] == data) found = {found, $sformatf(" tile %0d row %0d", i / 32, i % 32)};
      end
      if (found == "") found = " no stored row";
      return found;
    endfunction

    function void forget_all();
      for (int i = 0; i < 256; i++) known[i] = '0;
    endfunction

    function void forget_footprint(tsu_uop u);
      int row;
      int x;
      for (int k = 0; k <= u.count; k++) begin
        for (int q = 0; q < 64; q++) begin
          if (u.op == OP_CWRITE) begin
            column_byte(u.first + k, u.esize, q, row, x);
          end else begin
            row = u.first + k;
            x = q;
          end
          known[u.tile * 32 + row][x] = 1'b0;
        end
      end
    endfunction

    // ACCEPTANCE
    function tsu_uop accept_uop(logic [31:0] word);
      tsu_uop u;
      u = new(word, serial);
      serial++;
      if (ctrl[0]) uop_count++;
      if (!u.legal) begin
        if (!status_illegal) illegal_uop = word;
        status_illegal = 1'b1;
        return u;
      end
      if (u.op == OP_LOAD) begin
        u.fill_base = fill_seq;
        fill_seq += u.count + 1;
      end
      pending.push_back(u);
      if (u.is_read()) reads.push_back(u);
      if (u.is_write()) unsettled.push_back(u);
      return u;
    endfunction

    function void accept_fill(logic [511:0] data);
      fill_queue.push_back(data);
    endfunction

    function void accept_opnd(logic [511:0] data, logic [63:0] mask);
      opnd_data_queue.push_back(data);
      opnd_mask_queue.push_back(mask);
    endfunction

    function void bist_start();
      tsu_uop u;
      u = new(32'h0, serial);
      u.op = OP_BIST;
      u.legal = 1'b1;
      pending.push_back(u);
      bist_outstanding = 1'b1;
    endfunction

    function void bist_end();
      bist_outstanding = 1'b0;
      bist_done = 1'b1;
      bist_fail = bist_fail_expected;
    endfunction

    // BEAT EFFECTS
    function void write_row(tsu_uop u, logic [511:0] data, logic [63:0] mask);
      int row;
      row = u.first + u.beats_done;
      for (int q = 0; q < 64; q++) begin
        if (mask[q]) put_byte(u.tile, row, q, data[8*q +: 8]);
      end
      u.beats_done++;
    endfunction

    function void write_column(tsu_uop u, logic [511:0] data, logic [63:0] mask);
      int row;
      int x;
      for (int q = 0; q < 64; q++) begin
        if (mask[q]) begin
          column_byte(u.first + u.beats_done, u.esize, q, row, x);
          put_byte(u.tile, row, x, data[8*q +: 8]);
        end
      end
      u.beats_done++;
    endfunction

    function void read_all(tsu_uop u);
      result_t res;
      int row;
      int x;
      int size;
      size = 1 << u.esize;
      for (int k = 0; k <= u.count; k++) begin
        res.data = '0;
        res.mask = '0;
        res.check = '0;
        res.serial = u.serial;
        res.beat = k;
        for (int q = 0; q < 64; q++) begin
          if (u.op == OP_CREAD) begin
            column_byte(u.first + k, u.esize, q, row, x);
          end else if (u.op == OP_RBCAST) begin
            row = u.first + k;
            x = u.index * size + (q % size);
          end else begin
            row = u.first + k;
            x = q;
          end
          if (u.lanes[q / 8]) begin
            res.mask[q] = 1'b1;
            res.data[8*q +: 8] = get_byte(u.tile, row, x);
            res.check[q] = is_known(u.tile, row, x);
          end else begin
            res.check[q] = 1'b1;
          end
        end
        u.results.push_back(res);
      end
      u.resolved = 1'b1;
    endfunction

    function void apply_bist();
      for (int i = 0; i < 256; i++) begin
        mem[i] = '0;
        known[i] = ~stuck[i];
      end
    endfunction

    // IN-ORDER RESOLUTION
    // Every micro-op takes effect once its data is in and no earlier micro-op on
    // its tile is still open; fill and operand beats go to writes in order.
    function void resolve();
      bit [7:0] busy;
      bit fill_blocked;
      bit opnd_blocked;
      bit done;
      tsu_uop u;
      tsu_uop open[$];
      busy = 8'h00;
      fill_blocked = 1'b0;
      opnd_blocked = 1'b0;
      foreach (pending[i]) begin
        u = pending[i];
        done = 1'b0;
        case (u.op)
          OP_BIST: begin
            if (open.size() == 0) begin
              apply_bist();
              done = 1'b1;
            end
          end
          OP_LOAD: begin
            if (!busy[u.tile] && !fill_blocked) begin
              while (u.beats_done <= u.count && fill_queue.size() > 0) begin
                write_row(u, fill_queue.pop_front(), {64{1'b1}});
              end
            end
            done = u.beats_done > u.count;
            if (!done) fill_blocked = 1'b1;
          end
          OP_RWRITE, OP_CWRITE: begin
            if (!busy[u.tile] && !opnd_blocked) begin
              while (u.beats_done <= u.count && opnd_data_queue.size() > 0) begin
                if (u.op == OP_RWRITE) begin
                  write_row(u, opnd_data_queue.pop_front(), opnd_mask_queue.pop_front());
                end else begin
                  write_column(u, opnd_data_queue.pop_front(), opnd_mask_queue.pop_front());
                end
              end
            end
            done = u.beats_done > u.count;
            if (!done) opnd_blocked = 1'b1;
          end
          default: begin
            if (!busy[u.tile]) begin
              read_all(u);
              done = 1'b1;
            end
          end
        endcase
        if (!done) begin
          open.push_back(u);
          if (u.op == OP_BIST) begin
            busy = 8'hff;
          end else begin
            busy[u.tile] = 1'b1;
          end
        end
      end
      pending = open;
    endfunction

    // RESULTS
    // 0: none expected, 1: beat returned, 2: the next read cannot be known yet
    function int pop_result(output result_t res);
      tsu_uop u;
      res = '0;
      if (reads.size() == 0) return 0;
      u = reads[0];
      if (!u.resolved) return 2;
      res = u.results[u.popped];
      u.popped++;
      if (u.popped > u.count) void'(reads.pop_front());
      return 1;
    endfunction

    function void count_result();
      if (ctrl[0]) result_count++;
    endfunction

    function bit idle();
      return pending.size() == 0 && reads.size() == 0;
    endfunction

    function int fill_claimed();
      return fill_seq;
    endfunction

    // beats that accepted writes still wait for
    function int fill_missing();
      int need;
      need = 0;
      foreach (pending[i]) begin
        if (pending[i].op == OP_LOAD) need += pending[i].count + 1 - pending[i].beats_done;
      end
      return need - fill_queue.size();
    endfunction

    function int opnd_missing();
      int need;
      need = 0;
      foreach (pending[i]) begin
        if (pending[i].op == OP_RWRITE || pending[i].op == OP_CWRITE) begin
          need += pending[i].count + 1 - pending[i].beats_done;
        end
      end
      return need - opnd_data_queue.size();
    endfunction

    function int unsettled_beats();
      int beats;
      beats = 0;
      foreach (unsettled[i]) beats += unsettled[i].count + 1;
      return beats;
    endfunction

    // the unit has been idle long enough for every accepted write to be in its SRAM
    function void settle();
      if (idle() && !bist_outstanding) unsettled.delete();
    endfunction

    // CORE RESET
    function void core_reset();
      foreach (unsettled[i]) forget_footprint(unsettled[i]);
      if (bist_outstanding) forget_all();
      foreach (pending[i]) begin
        if (pending[i].op == OP_BIST) forget_all();
      end
      unsettled.delete();
      pending.delete();
      reads.delete();
      fill_queue.delete();
      opnd_data_queue.delete();
      opnd_mask_queue.delete();
      fill_seq = 0;
      bist_outstanding = 1'b0;
      reset_registers();
    endfunction

    // REGISTER PORT
    function logic [31:0] status_value(bit busy_now, bit bist_busy_now);
      logic [31:0] value;
      value = 32'h0;
      value[0] = status_illegal;
      value[1] = status_core_reset;
      value[2] = busy_now;
      value[3] = bist_busy_now;
      value[4] = bist_done;
      value[5] = |bist_fail;
      return value;
    endfunction

    // value of a quiet unit; busy and bist_busy are 0
    function logic [31:0] read_value(logic [7:0] addr);
      case (addr)
        REG_ID: return ID_VALUE;
        REG_CTRL: return {31'h0, ctrl[0]};
        REG_STATUS: return status_value(1'b0, 1'b0);
        REG_ILLEGAL_UOP: return illegal_uop;
        REG_UOP_COUNT: return uop_count;
        REG_RESULT_COUNT: return result_count;
        REG_SCRATCH: return scratch;
        REG_BIST_FAIL: return {16'h0, bist_fail};
        default: return 32'h0;
      endcase
    endfunction

    // A counter write entered after the events of its own edge replaces their
    // count, as the unit does. The bench enters a write when it sees reg_ack,
    // or at R + 5 for a write pending there.
    // returns 1 when the write starts a BIST run
    function bit write_register(logic [7:0] addr, logic [31:0] data);
      case (addr)
        REG_CTRL: ctrl = {31'h0, data[0]};
        REG_STATUS: begin
          if (data[0]) status_illegal = 1'b0;
          if (data[1]) status_core_reset = 1'b0;
        end
        REG_UOP_COUNT: uop_count = data;
        REG_RESULT_COUNT: result_count = data;
        REG_SCRATCH: scratch = data;
        REG_BIST_CTRL: begin
          if (data[0] && !bist_outstanding) begin
            bist_done = 1'b0;
            bist_fail = 16'h0;
            return 1'b1;
          end
        end
        default: begin
        end
      endcase
      return 1'b0;
    endfunction

  endclass

endpackage
