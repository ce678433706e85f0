package tsu_chain_pkg;

  typedef struct packed {
    logic       wr_la;
    logic       row_valid;
    logic       row_write;
    logic       row_fill;
    logic       row_parity;
    logic [6:0] row_addr;
    logic       col_valid;
    logic       col_write;
    logic       col_parity;
    logic [1:0] col_tile;
    logic [2:0] col_strip;
    logic [1:0] col_group;
    logic [1:0] col_esize;
    logic       pop_valid;
    logic       pop_port;
    logic [1:0] pop_mode;
    logic [1:0] pop_esize;
    logic [2:0] pop_shift;
    logic [5:0] pop_index;
    logic [7:0] pop_lanes;
    logic       bist_valid;
    logic       bist_write;
    logic       bist_data;
    logic [6:0] bist_addr;
    logic       bist_clear;
  } chain_ctl_t;

  // field names and widths of chain_ctl_t, from its top bit down
  localparam int CTL_FIELDS = 25;
  localparam string CTL_NAME [CTL_FIELDS] = '{
    "ctl_wr_la", "ctl_row_valid", "ctl_row_write", "ctl_row_fill", "ctl_row_parity",
    "ctl_row_addr", "ctl_col_valid", "ctl_col_write", "ctl_col_parity", "ctl_col_tile",
    "ctl_col_strip", "ctl_col_group", "ctl_col_esize", "ctl_pop_valid", "ctl_pop_port",
    "ctl_pop_mode", "ctl_pop_esize", "ctl_pop_shift", "ctl_pop_index", "ctl_pop_lanes",
    "ctl_bist_valid", "ctl_bist_write", "ctl_bist_data", "ctl_bist_addr", "ctl_bist_clear"};
  localparam int CTL_WIDTH [CTL_FIELDS] = '{
    1, 1, 1, 1, 1, 7, 1, 1, 1, 2, 3, 2, 2, 1, 1, 2, 2, 3, 6, 8, 1, 1, 1, 7, 1};

  // SAMPLES
  // Each tap writes its copy's slot at every falling edge of clk, so a slot
  // holds the values that the next rising edge samples.
  longint       tap_samples [8] = '{default: 0};
  logic [2:0]   tap_bank_id [8];
  logic         tap_rst_n [8];
  logic         tap_scan_en [8];
  chain_ctl_t   tap_ctl [8];
  logic [511:0] tap_wbus_data [8];
  logic [63:0]  tap_wbus_mask [8];
  logic [191:0] tap_fill_word [8];
  logic [127:0] tap_lane_chain [8];
  logic [191:0] tap_lane_data [8];
  logic [511:0] tap_rbus_data [8];
  logic [127:0] tap_bank_rdata_chain [8];
  logic [191:0] tap_bank_rdata [8];

  // COUNTER SAMPLES
  // The counter tap in the register core writes these at every falling edge
  // of clk, with the same timing as the chain tap.
  longint       tap_counter_samples = 0;
  logic         tap_counter_rst_n;
  logic         tap_write_uop_count;
  logic         tap_write_result_count;
  logic [31:0]  tap_write_data;
  logic         tap_uop_accepted;  // high in the cycle after each accepted micro-op
  logic         tap_result_transfer;
  logic         tap_count_enable;
  logic [31:0]  tap_uop_count;
  logic [31:0]  tap_result_count;

endpackage

package tsu_bench_pkg;
  import tsu_model_pkg::*;
  import tsu_chain_pkg::*;
  import tsu_random_pkg::*;

  localparam int REG_IDLE = 0;
  localparam int REG_SETUP = 1;
  localparam int REG_REQUEST = 2;
  localparam int REG_RELEASE = 3;

  // Every member is public to Verilator. Its lifetime pass otherwise drops a
  // member write that only a method called inside a later wait loop reads.
  class tsu_bench;
    virtual tsu_bench_if vif;

    // RUN SETTINGS
    real clk_period /* verilator public */ = 0.8889;
    real reg_period /* verilator public */ = 4.0;
    real reg_phase /* verilator public */ = 0.0;
    string test_name /* verilator public */ = "";
    int seed /* verilator public */ = 1;
    string fault_path /* verilator public */ = "";       // SRAMs with a bit stuck at 1
    string fault_zero_path /* verilator public */ = "";  // SRAMs with a bit stuck at 0
    bit failed /* verilator public */ = 1'b0;
    bit trace /* verilator public */ = 1'b0;  // +trace prints every transfer

    tsu_model model /* verilator public */;
    tsu_random rng_test /* verilator public */;
    tsu_random rng_core /* verilator public */;
    tsu_random rng_reg /* verilator public */;

    // STIMULUS QUEUES
    logic [31:0]  uop_queue[$] /* verilator public */;
    logic [511:0] fill_queue[$] /* verilator public */;
    logic [511:0] opnd_data_queue[$] /* verilator public */;
    logic [63:0]  opnd_mask_queue[$] /* verilator public */;

    // PORT SETTINGS
    int uop_gap /* verilator public */ = 0;  // percent of cycles in which a beat is held back
    int fill_gap /* verilator public */ = 0;
    int opnd_gap /* verilator public */ = 0;
    bit fill_half /* verilator public */ = 1'b0;  // fill beats on even edges only
    int res_ready_pct /* verilator public */ = 100;
    bit res_pattern /* verilator public */ = 1'b0;  // fixed pseudo-random 75% pattern
    bit res_stop /* verilator public */ = 1'b0;
    bit garbage /* verilator public */ = 1'b1;  // random data while valid is low
    bit idle_mask_ones /* verilator public */ = 1'b0;  // opnd_mask all ones while opnd_valid is low
    logic [15:0] res_lfsr /* verilator public */ = 16'hace1;

    // CORE SIDE STATE
    longint cur_edge /* verilator public */ = 0;  // clk edges so far
    longint edge_limit /* verilator public */ = 200000;
    int rst_hold /* verilator public */ = 11;  // edges still to sample rst_n low, after the first
    bit rst_low_prev /* verilator public */ = 1'b1;
    longint rst_first_low /* verilator public */ = 1;
    longint closed_until /* verilator public */ = -1;  // last edge at which the ports must be closed
    int core_resets /* verilator public */ = 0;
    bit both_core_later /* verilator public */ = 1'b0;
    longint quiet /* verilator public */ = 0;
    longint last_progress /* verilator public */ = 0;
    bit prev_res_valid /* verilator public */ = 1'b0;
    bit prev_res_ready /* verilator public */ = 1'b0;
    logic [511:0] prev_res_data /* verilator public */ = '0;
    logic [63:0] prev_res_mask /* verilator public */ = '0;
    longint results_checked /* verilator public */ = 0;
    longint uop_edge /* verilator public */ = -1;  // edge of the last micro-op accepted
    bit write_at_open /* verilator public */ = 1'b0;  // the pending register write enters the model at R + 5

    // LOGS FOR FIGURES
    bit log_on /* verilator public */ = 1'b0;
    int log_uop_serial[$] /* verilator public */;
    int log_uop_fill_base[$] /* verilator public */;
    int log_uop_op[$] /* verilator public */;
    longint log_res_edge[$] /* verilator public */;
    int log_res_serial[$] /* verilator public */;
    longint log_fill_edge[$] /* verilator public */;  // by fill beat number since the last core reset
    longint log_opnd_edge[$] /* verilator public */;  // by operand beat number since the last core reset
    bit probe_armed /* verilator public */ = 1'b0;
    longint probe_uop_edge /* verilator public */ = -1;
    longint probe_res_edge /* verilator public */ = -1;
    bit bp_on /* verilator public */ = 1'b0;
    int bp_seen /* verilator public */ = 0;
    int bp_total /* verilator public */ = 0;
    longint bp_ready /* verilator public */ = 0;
    longint bp_results /* verilator public */ = 0;

    // BIST WATCH
    bit bist_watch /* verilator public */ = 1'b0;
    longint bist_ack_edge /* verilator public */ = 0;
    longint bist_end_edge /* verilator public */ = 0;

    // CHAIN CHECKS
    int scan_hold /* verilator public */ = 0;  // edges still to sample scan_en high
    longint scan_last /* verilator public */ = -1;  // last edge that sampled scan_en high
    bit rst_level [8] /* verilator public */;  // rst_n as sampled at each edge, by edge mod 8
    bit scan_level [8] /* verilator public */;
    longint chain_seen /* verilator public */ = 0;  // tap samples already checked
    longint chain_cycles /* verilator public */ = 0;
    longint chain_reset_cycles /* verilator public */ = 0;
    longint chain_scan_cycles /* verilator public */ = 0;
    longint chain_fill_beats /* verilator public */ = 0;
    longint chain_lookahead /* verilator public */ = 0;
    logic [511:0] chain_fill[$] /* verilator public */;  // fill beats accepted and not yet launched
    bit chain_la_prev [8] /* verilator public */;
    bit chain_probe /* verilator public */ = 1'b0;
    longint chain_cmd_edge [8] /* verilator public */;
    longint chain_pop_edge [8] /* verilator public */;
    // writes of the last two cycles at each copy, by [copy][row, column][age]
    bit chain_wr_valid [8][2][2] /* verilator public */;
    int chain_wr_kind [8][2][2] /* verilator public */;
    bit chain_wr_parity [8][2][2] /* verilator public */;
    logic [6:0] chain_wr_word [8][2][2] /* verilator public */;
    // reads of a word written one or two cycles before, by [RWRITE, LOAD, CWRITE][distance - 1][row, column read]
    longint chain_write_read [3][2][2] /* verilator public */;

    // COUNTER CHECKS
    // by [UOP_COUNT, RESULT_COUNT]
    longint counter_seen /* verilator public */ = 0;  // counter tap samples already checked
    longint counter_cycles /* verilator public */ = 0;
    bit counter_prior /* verilator public */ = 1'b0;  // the sample of the edge before is held below
    bit counter_prior_rst_n /* verilator public */;
    bit counter_prior_write [2] /* verilator public */;
    logic [31:0] counter_prior_data /* verilator public */;
    bit counter_prior_transfer /* verilator public */;
    bit counter_tracking [2] /* verilator public */;  // written since the last core reset
    logic [31:0] counter_expected [2] /* verilator public */;
    bit counter_met [2] /* verilator public */;  // the last write met an event, not yet compared
    longint counter_write_edge [2] /* verilator public */;
    bit counter_write_met [2] /* verilator public */;
    longint counter_met_writes [2] /* verilator public */;
    longint counter_met_checked [2] /* verilator public */;
    longint counter_compares /* verilator public */ = 0;

    // REGISTER PORT DRIVER STATE
    int reg_state /* verilator public */ = REG_IDLE;
    bit reg_cmd_valid /* verilator public */ = 1'b0;
    bit reg_cmd_write /* verilator public */ = 1'b0;
    logic [7:0] reg_cmd_addr /* verilator public */ = '0;
    logic [31:0] reg_cmd_wdata /* verilator public */ = '0;
    bit reg_cmd_early /* verilator public */ = 1'b0;  // set up during reg_rst_n so that reg_req rises at release
    bit reg_cmd_done /* verilator public */ = 1'b0;
    bit reg_cmd_aborted /* verilator public */ = 1'b0;
    bit reg_cmd_acked /* verilator public */ = 1'b0;
    bit reg_cmd_applied /* verilator public */ = 1'b0;  // already in the model when reg_ack rises
    logic [31:0] reg_cmd_rdata /* verilator public */ = '0;
    bit reg_overlap /* verilator public */ = 1'b0;  // a core reset began while the request waited for reg_ack
    longint reg_req_edge /* verilator public */ = 0;
    longint reg_ack_edge /* verilator public */ = 0;
    longint reg_done_edge /* verilator public */ = 0;
    int reg_req_count /* verilator public */ = 0;
    longint reg_edge /* verilator public */ = 0;
    int reg_wait /* verilator public */ = 0;
    int reg_rst_hold /* verilator public */ = 1;
    bit reg_low_prev /* verilator public */ = 1'b1;
    int reg_grace /* verilator public */ = 4;
    int reg_resets /* verilator public */ = 0;
    bit reg_set_core_hold /* verilator public */ = 1'b0;
    logic [31:0] reg_lo_uops /* verilator public */ = '0;
    logic [31:0] reg_lo_results /* verilator public */ = '0;
    logic [31:0] reg_hi_uops /* verilator public */ = '0;
    logic [31:0] reg_hi_results /* verilator public */ = '0;

    // TRAFFIC GENERATOR
    bit traffic_on /* verilator public */ = 1'b0;
    int traffic_left /* verilator public */ = 0;
    int traffic_rate /* verilator public */ = 60;
    int traffic_depth /* verilator public */ = 3;
    bit [7:0] traffic_tiles /* verilator public */ = 8'hff;
    int traffic_illegal /* verilator public */ = 0;

    // FAILURE
    function void fail(string why);
      if (!failed) begin
        failed = 1'b1;
        $display("BENCH FAIL %s: %s (clk edge %0d, %0.3f ns)", test_name, why, cur_edge, $realtime);
        $finish;
      end
    endfunction

    // RESULT CHECK
    function void check_result(longint e);
      result_t expected;
      int status;
      status = model.pop_result(expected);
      if (status == 0) begin
        fail($sformatf("result beat with no read outstanding (res_mask %h)", vif.res_mask));
        return;
      end
      if (status == 2) begin
        fail("result beat before the data of its read could exist");
        return;
      end
      if (vif.res_mask != expected.mask) begin
        fail($sformatf("res_mask of micro-op %0d beat %0d: expected %h, seen %h",
                       expected.serial, expected.beat, expected.mask, vif.res_mask));
        return;
      end
      for (int q = 0; q < 64; q++) begin
        if (!vif.res_mask[q] && vif.res_data[8*q +: 8] != 8'h00) begin
          fail($sformatf("micro-op %0d beat %0d: masked result byte %0d is %h, not 0",
                         expected.serial, expected.beat, q, vif.res_data[8*q +: 8]));
          return;
        end
        if (expected.check[q] && vif.res_data[8*q +: 8] != expected.data[8*q +: 8]) begin
          $display("expected %h", expected.data);
          $display("known    %h", expected.check);
          $display("seen     %h", vif.res_data);
          $display("seen beat equals%s", model.locate(vif.res_data));
          $display("expected beat equals%s", model.locate(expected.data));
          fail($sformatf("micro-op %0d beat %0d byte %0d: expected %h, seen %h",
                         expected.serial, expected.beat, q, expected.data[8*q +: 8],
                         vif.res_data[8*q +: 8]));
          return;
        end
      end
      model.count_result();
      results_checked++;
      if (log_on) begin
        log_res_edge.push_back(e);
        log_res_serial.push_back(int'(expected.serial));
      end
    endfunction

    // CHAIN CHECKS
    // Columns run up from row 0, with u_bank6, u_bank7 and u_bank5 at the top.
    // Rows run left from the die edge to u_bank0, u_bank3 and u_bank6.
    function int column_copies(int copy);
      return (copy % 3 == 2) ? 2 : 3;
    endfunction

    function int row_copies(int copy);
      return (copy / 3 == 2) ? 2 : 3;
    endfunction

    function bit chain_on();
      return tap_samples[0] > 0;
    endfunction

    function void chain_differs(string port, int copy, string expected_from, logic [511:0] seen, logic [511:0] expected);
      fail($sformatf("chain: %s of u_bank%0d is %0h, expected %0h (%s)", port, copy, seen, expected, expected_from));
    endfunction

    function string ctl_difference(chain_ctl_t seen, chain_ctl_t expected);
      logic [63:0] seen_bits;
      logic [63:0] expected_bits;
      logic [63:0] field_mask;
      string text;
      int low;
      seen_bits = 64'(seen);
      expected_bits = 64'(expected);
      text = "";
      low = $bits(chain_ctl_t);
      for (int f = 0; f < CTL_FIELDS; f++) begin
        low -= CTL_WIDTH[f];
        field_mask = (64'h1 << CTL_WIDTH[f]) - 64'h1;
        if (((seen_bits >> low) & field_mask) != ((expected_bits >> low) & field_mask)) begin
          text = {text, $sformatf(" %s %0h against %0h", CTL_NAME[f], (seen_bits >> low) & field_mask,
                                  (expected_bits >> low) & field_mask)};
        end
      end
      return text;
    endfunction

    // shared groups of one copy against another in the same cycle
    function void chain_shared(int copy, int source);
      string from;
      from = $sformatf("u_bank%0d in the same cycle", source);
      if (tap_rst_n[copy] != tap_rst_n[source]) chain_differs("rst_n", copy, from, 512'(tap_rst_n[copy]), 512'(tap_rst_n[source]));
      if (tap_scan_en[copy] != tap_scan_en[source]) chain_differs("scan_en", copy, from, 512'(tap_scan_en[copy]), 512'(tap_scan_en[source]));
      if (tap_ctl[copy] != tap_ctl[source]) begin
        fail($sformatf("chain: commands of u_bank%0d differ from %s:%s", copy, from, ctl_difference(tap_ctl[copy], tap_ctl[source])));
      end
      if (tap_wbus_data[copy] != tap_wbus_data[source]) chain_differs("wbus_data", copy, from, tap_wbus_data[copy], tap_wbus_data[source]);
      if (tap_wbus_mask[copy] != tap_wbus_mask[source]) chain_differs("wbus_mask", copy, from, 512'(tap_wbus_mask[copy]), 512'(tap_wbus_mask[source]));
    endfunction

    // Checks the ports that each copy's tap took before edge cur_edge.
    function void chain_step();
      longint x;
      int column;
      int level;
      int count;
      int head;
      int tail;
      int source;
      bit settled;
      bit expected_rst;
      bit expected_scan;
      bit read;
      bit read_parity;
      bit [2:0][1:0][1:0] hits;
      logic [6:0] read_word;
      logic [63:0] expected_word;
      logic [511:0] beat;
      chain_ctl_t ctl;
      x = cur_edge;
      if (tap_samples[0] == chain_seen) return;
      for (int b = 1; b < 8; b++) begin
        if (tap_samples[b] != tap_samples[0]) begin
          fail($sformatf("chain: u_bank%0d's ports were sampled %0d times, u_bank0's %0d", b, tap_samples[b], tap_samples[0]));
          return;
        end
      end
      chain_seen = tap_samples[0];
      if (x < 3) return;
      chain_cycles++;
      // registers of a netlist hold scan data up to two edges after a shift
      settled = x > scan_last + 2;

      // TIED BANK NUMBERS
      for (int b = 0; b < 8; b++) begin
        if (tap_bank_id[b] != 3'(b)) chain_differs("bank_id", b, "its instance number", 512'(tap_bank_id[b]), 512'(b));
      end

      // SHARED GROUPS DOWN EACH COLUMN
      for (int b = 0; b < 8; b++) begin
        head = b % 3 + 3 * (column_copies(b) - 1);
        if (b != head) chain_shared(b, head);
      end
      chain_shared(7, 6);
      chain_shared(5, 6);

      // PARTITION RESET, TWO EDGES BEHIND THE CORE RESET INPUT
      expected_rst = rst_level[(x - 2) & 7];
      for (int b = 0; b < 8; b++) begin
        if (settled && tap_rst_n[b] != expected_rst) begin
          fail($sformatf("chain: rst_n of u_bank%0d is %b at edge %0d, but the core reset input was %b at edge %0d",
                         b, tap_rst_n[b], x, expected_rst, x - 2));
        end
      end
      if (settled && !expected_rst) chain_reset_cycles++;

      // SCAN ENABLE IN THE SAME CYCLE
      expected_scan = scan_level[x & 7];
      for (int b = 0; b < 8; b++) begin
        if (tap_scan_en[b] != expected_scan) chain_differs("scan_en", b, "the scan_en input in the same cycle", 512'(tap_scan_en[b]), 512'(expected_scan));
      end
      if (expected_scan) chain_scan_cycles++;

      // FILL WORDS UP EACH COLUMN
      // Slot k of a copy carries the word of the copy k levels above it, and zero above the column.
      for (int b = 0; b < 8; b++) begin
        column = b % 3;
        level = b / 3;
        count = column_copies(b);
        for (int k = 0; k < 3; k++) begin
          expected_word = (level + k < count) ? tap_fill_word[column][64 * (level + k) +: 64] : 64'h0;
          if (tap_fill_word[b][64 * k +: 64] != expected_word) begin
            chain_differs($sformatf("fill_word[%0d:%0d]", 64 * k + 63, 64 * k), b,
                          (level + k < count) ? $sformatf("the slot launched for bank %0d into u_bank%0d", b + 3 * k, column) : "tied to zero",
                          512'(tap_fill_word[b][64 * k +: 64]), 512'(expected_word));
          end
        end
      end

      // FILL WORD OF EVERY LOAD BEAT
      // Bank b takes chunk (b - row) mod 8 of the fill beat.
      ctl = tap_ctl[0];
      if (settled && ctl.row_valid && ctl.row_write && ctl.row_fill) begin
        if (chain_fill.size() == 0) begin
          fail("chain: a LOAD beat was launched with no fill beat accepted");
        end else begin
          beat = chain_fill.pop_front();
          for (int b = 0; b < 8; b++) begin
            expected_word = beat[64 * ((b - int'(ctl.row_addr[2:0])) & 7) +: 64];
            if (tap_fill_word[b][63:0] != expected_word) begin
              chain_differs("fill_word[63:0]", b, $sformatf("chunk %0d of fill beat %0d, row %0d", (b - int'(ctl.row_addr[2:0])) & 7,
                            chain_fill_beats, ctl.row_addr[4:0]), 512'(tap_fill_word[b][63:0]), 512'(expected_word));
            end
          end
          chain_fill_beats++;
        end
      end
      if (x > rst_first_low && x <= closed_until) chain_fill.delete();

      // WRITE LOOK-AHEAD ONE CYCLE EARLY
      for (int b = 0; b < 8; b++) begin
        ctl = tap_ctl[b];
        if (((ctl.row_valid && ctl.row_write) || (ctl.col_valid && ctl.col_write)) && x > 3 && settled) begin
          if (!chain_la_prev[b]) fail($sformatf("chain: u_bank%0d takes a write at edge %0d with ctl_wr_la low at edge %0d", b, x, x - 1));
          if (b == 0) chain_lookahead++;
        end
        chain_la_prev[b] = ctl.wr_la;
      end

      // LANES UP EACH COLUMN
      for (int b = 0; b < 8; b++) begin
        level = b / 3;
        count = column_copies(b);
        if (level == 0 && tap_lane_chain[b] != 128'h0) chain_differs("lane_chain", b, "tied to zero", 512'(tap_lane_chain[b]), 512'h0);
        if (level > 0 && tap_lane_chain[b] != tap_lane_data[b - 3][127:0]) chain_differs("lane_chain", b, $sformatf("lane_data[127:0] of u_bank%0d", b - 3), 512'(tap_lane_chain[b]), 512'(tap_lane_data[b - 3][127:0]));
        if (level == count - 1) begin
          for (int k = 0; k < count; k++) begin
            source = b - 3 * k;
            if (tap_lane_data[b][64 * k +: 64] != tap_lane_data[source][63:0]) begin
              chain_differs($sformatf("lane_data[%0d:%0d]", 64 * k + 63, 64 * k), b, $sformatf("own lane of u_bank%0d", source),
                            512'(tap_lane_data[b][64 * k +: 64]), 512'(tap_lane_data[source][63:0]));
            end
          end
        end
      end

      // READ DATA LEFT ALONG EACH ROW
      for (int b = 0; b < 8; b++) begin
        tail = 3 * (b / 3);
        count = row_copies(b);
        if (b == tail + count - 1) begin
          if (tap_bank_rdata_chain[b] != 128'h0) chain_differs("bank_rdata_chain", b, "tied to zero", 512'(tap_bank_rdata_chain[b]), 512'h0);
        end else if (tap_bank_rdata_chain[b] != tap_bank_rdata[b + 1][127:0]) begin
          chain_differs("bank_rdata_chain", b, $sformatf("bank_rdata[127:0] of u_bank%0d", b + 1), 512'(tap_bank_rdata_chain[b]), 512'(tap_bank_rdata[b + 1][127:0]));
        end
        if (b == tail) begin
          for (int k = 0; k < count; k++) begin
            if (tap_bank_rdata[b][64 * k +: 64] != tap_bank_rdata[b + k][63:0]) begin
              chain_differs($sformatf("bank_rdata[%0d:%0d]", 64 * k + 63, 64 * k), b, $sformatf("own read data of u_bank%0d", b + k),
                            512'(tap_bank_rdata[b][64 * k +: 64]), 512'(tap_bank_rdata[b + k][63:0]));
            end
          end
        end
      end

      // READ BUS RIGHT ALONG EACH ROW
      for (int b = 0; b < 8; b++) begin
        head = 3 * (b / 3);
        if (b != head && tap_rbus_data[b] != tap_rbus_data[head]) begin
          chain_differs("rbus_data", b, $sformatf("u_bank%0d in the same cycle", head), tap_rbus_data[b], tap_rbus_data[head]);
        end
      end
      if (tap_rbus_data[3] != tap_rbus_data[0]) chain_differs("rbus_data", 3, "u_bank0 in the same cycle", tap_rbus_data[3], tap_rbus_data[0]);
      if (tap_rbus_data[6] != tap_rbus_data[0]) chain_differs("rbus_data", 6, "u_bank0 in the same cycle", tap_rbus_data[6], tap_rbus_data[0]);

      // COMMAND TIMING PROBE
      if (chain_probe) begin
        for (int b = 0; b < 8; b++) begin
          ctl = tap_ctl[b];
          if ((ctl.row_valid || ctl.col_valid) && chain_cmd_edge[b] < 0) chain_cmd_edge[b] = x;
          if (ctl.pop_valid && chain_pop_edge[b] < 0) chain_pop_edge[b] = x;
        end
      end

      // WRITE THEN READ OF ONE WORD
      // A column beat of strip c holds row (b - c) mod 8 of its group in bank b.
      hits = '0;
      for (int b = 0; b < 8; b++) begin
        ctl = tap_ctl[b];
        for (int engine = 0; engine < 2; engine++) begin
          if (engine == 0) begin
            read = ctl.row_valid && !ctl.row_write;
            read_parity = ctl.row_parity;
            read_word = ctl.row_addr;
          end else begin
            read = ctl.col_valid && !ctl.col_write;
            read_parity = ctl.col_parity;
            read_word = {ctl.col_tile, ctl.col_group, 3'((b - int'(ctl.col_strip)) & 7)};
          end
          for (int age = 0; age < 2; age++) begin
            for (int side = 0; side < 2; side++) begin
              if (read && chain_wr_valid[b][side][age] && chain_wr_parity[b][side][age] == read_parity
                  && chain_wr_word[b][side][age] == read_word) begin
                hits[chain_wr_kind[b][side][age]][age][engine] = 1'b1;
              end
            end
          end
        end
        for (int side = 0; side < 2; side++) begin
          chain_wr_valid[b][side][1] = chain_wr_valid[b][side][0];
          chain_wr_kind[b][side][1] = chain_wr_kind[b][side][0];
          chain_wr_parity[b][side][1] = chain_wr_parity[b][side][0];
          chain_wr_word[b][side][1] = chain_wr_word[b][side][0];
        end
        chain_wr_valid[b][0][0] = ctl.row_valid && ctl.row_write;
        chain_wr_kind[b][0][0] = ctl.row_fill ? 1 : 0;
        chain_wr_parity[b][0][0] = ctl.row_parity;
        chain_wr_word[b][0][0] = ctl.row_addr;
        chain_wr_valid[b][1][0] = ctl.col_valid && ctl.col_write;
        chain_wr_kind[b][1][0] = 2;
        chain_wr_parity[b][1][0] = ctl.col_parity;
        chain_wr_word[b][1][0] = {ctl.col_tile, ctl.col_group, 3'((b - int'(ctl.col_strip)) & 7)};
      end
      for (int kind = 0; kind < 3; kind++) begin
        for (int age = 0; age < 2; age++) begin
          for (int engine = 0; engine < 2; engine++) begin
            if (hits[kind][age][engine]) chain_write_read[kind][age][engine]++;
          end
        end
      end
    endfunction

    function void chain_probe_start();
      for (int b = 0; b < 8; b++) begin
        chain_cmd_edge[b] = -1;
        chain_pop_edge[b] = -1;
      end
      chain_probe = 1'b1;
    endfunction

    // The first command of a micro-op accepted at E0 on an idle unit reaches every copy at E2, its pop at E4.
    function void chain_probe_check(string what, bit pop);
      chain_probe = 1'b0;
      if (!chain_on()) return;
      for (int b = 0; b < 8; b++) begin
        if (chain_cmd_edge[b] != probe_uop_edge + 2) begin
          fail($sformatf("chain: the %s accepted at edge %0d reaches u_bank%0d at edge %0d, not at E2 (edge %0d)",
                         what, probe_uop_edge, b, chain_cmd_edge[b], probe_uop_edge + 2));
        end
        if (pop && chain_pop_edge[b] != probe_uop_edge + 4) begin
          fail($sformatf("chain: the pop of the %s accepted at edge %0d reaches u_bank%0d at edge %0d, not at E4 (edge %0d)",
                         what, probe_uop_edge, b, chain_pop_edge[b], probe_uop_edge + 4));
        end
      end
    endfunction

    function void chain_summary();
      longint next;
      longint after;
      if (chain_cycles == 0) begin
        $display("tsu_tb: chain checks off, no tap in this build");
        return;
      end
      next = 0;
      after = 0;
      for (int kind = 0; kind < 3; kind++) begin
        for (int engine = 0; engine < 2; engine++) begin
          next += chain_write_read[kind][0][engine];
          after += chain_write_read[kind][1][engine];
        end
      end
      $display("tsu_tb: chain checks on %0d cycles: rst_n low at every copy in %0d, scan_en high in %0d, fill words of %0d LOAD beats, %0d writes behind their look-ahead, a read of the word written the cycle before in %0d and two cycles before in %0d",
               chain_cycles, chain_reset_cycles, chain_scan_cycles, chain_fill_beats, chain_lookahead, next, after);
    endfunction

    // COUNTER CHECKS
    // From the counter tap, in the chain run only. After a write to a counter
    // the counter holds the written value plus the events of later edges, and
    // an event at the write's own edge is not counted. A counter may take an
    // event one edge late, so it is compared only at edges without an event.
    function bit counter_on();
      return tap_counter_samples > 0;
    endfunction

    function string counter_name(int k);
      return (k == 0) ? "UOP_COUNT" : "RESULT_COUNT";
    endfunction

    // Checks the edge before cur_edge: its writes, reset and result transfer
    // from the sample before, its acceptance and the counters after it from
    // this one.
    function void counter_step();
      longint y;
      bit event_seen [2];
      logic [31:0] value [2];
      if (tap_counter_samples == counter_seen) return;
      if (tap_counter_samples != counter_seen + 1) counter_prior = 1'b0;
      counter_seen = tap_counter_samples;
      y = cur_edge - 1;
      if (counter_prior) begin
        counter_cycles++;
        event_seen[0] = tap_uop_accepted;
        event_seen[1] = counter_prior_transfer;
        value[0] = tap_uop_count;
        value[1] = tap_result_count;
        for (int k = 0; k < 2; k++) begin
          if (!counter_prior_rst_n) begin
            counter_tracking[k] = 1'b0;
            counter_met[k] = 1'b0;
          end else if (counter_prior_write[k]) begin
            counter_tracking[k] = 1'b1;
            counter_expected[k] = counter_prior_data;
            counter_met[k] = event_seen[k] && tap_count_enable;
            counter_write_edge[k] = y;
            counter_write_met[k] = counter_met[k];
            if (counter_met[k]) counter_met_writes[k]++;
          end else if (counter_tracking[k] && event_seen[k] && tap_count_enable) begin
            counter_expected[k]++;
          end
          if (counter_tracking[k] && !event_seen[k]) begin
            counter_compares++;
            if (value[k] != counter_expected[k]) begin
              fail($sformatf("counter: %s is %h after edge %0d, expected %h after its write at edge %0d (%s)",
                             counter_name(k), value[k], y, counter_expected[k], counter_write_edge[k],
                             counter_write_met[k] ? "with an event at that edge" : "with no event at that edge"));
            end
            if (counter_met[k]) counter_met_checked[k]++;
            counter_met[k] = 1'b0;
          end
        end
      end
      counter_prior = 1'b1;
      counter_prior_rst_n = tap_counter_rst_n;
      counter_prior_write[0] = tap_write_uop_count;
      counter_prior_write[1] = tap_write_result_count;
      counter_prior_data = tap_write_data;
      counter_prior_transfer = tap_result_transfer;
    endfunction

    function void counter_summary();
      if (counter_cycles == 0) begin
        $display("tsu_tb: counter checks off, no tap in this build");
        return;
      end
      $display("tsu_tb: counter checks on %0d cycles, %0d compares after counter writes: UOP_COUNT written at the edge of an acceptance %0d times (%0d compared), RESULT_COUNT written at the edge of a result transfer %0d times (%0d compared)",
               counter_cycles, counter_compares, counter_met_writes[0], counter_met_checked[0], counter_met_writes[1], counter_met_checked[1]);
    endfunction

    // CORE SIDE, ONE CYCLE
    // Runs a quarter period after each clk edge and prepares the next edge: the
    // ready and valid outputs seen now are those that the next edge samples.
    function void core_step();
      longint e;
      bit low;
      bit discard;
      bit hold_back;
      longint rules_from;
      bit closed;
      bit uop_go;
      bit fill_go;
      bit opnd_go;
      bit res_go;
      tsu_uop accepted;
      e = cur_edge + 1;
      if (failed) return;
      if (cur_edge > edge_limit) begin
        fail($sformatf("watchdog: the run exceeded its cycle budget (micro-ops queued %0d, fill %0d and operand %0d missing, register access state %0d, traffic left %0d)",
                       uop_queue.size(), model.fill_missing(), model.opnd_missing(), reg_state, traffic_left));
      end
      chain_step();
      counter_step();

      // CORE RESET
      if (both_core_later) begin
        rst_hold = 12;
        reg_rst_hold = 1;
        both_core_later = 1'b0;
      end
      low = rst_hold > 0;
      if (low) rst_hold--;
      vif.rst_n = !low;
      rst_level[e & 7] = !low;
      vif.scan_en = scan_hold > 0;
      if (scan_hold > 0) scan_hold--;
      scan_level[e & 7] = vif.scan_en;
      if (vif.scan_en) scan_last = e;
      if (low && !rst_low_prev) begin
        rst_first_low = e;
        model.core_reset();
        uop_queue.delete();
        fill_queue.delete();
        opnd_data_queue.delete();
        opnd_mask_queue.delete();
        log_fill_edge.delete();
        log_opnd_edge.delete();
        core_resets++;
        if (reg_state == REG_REQUEST) reg_overlap = 1'b1;
        bist_watch = 1'b0;
      end
      if (low) closed_until = e + 5;
      rst_low_prev = low;
      discard = e >= rst_first_low && e <= closed_until;
      // nothing is offered at the first edges of a reset, where a transfer may still be taken and discarded
      hold_back = e >= rst_first_low && e < rst_first_low + 3;
      // A shift leaves every flop of a netlist at scan data, so the port rules of the reset start again after it.
      rules_from = (scan_last >= rst_first_low) ? scan_last + 1 : rst_first_low;
      closed = e >= rules_from + 3 && e <= closed_until;
      if (closed && (vif.uop_ready || vif.fill_ready || vif.opnd_ready)) begin
        fail($sformatf("ready high at edge %0d, within the core reset or four edges after it (uop %b fill %b opnd %b)",
                       e, vif.uop_ready, vif.fill_ready, vif.opnd_ready));
      end
      if (e >= rules_from + 2 && e <= closed_until && vif.res_valid) begin
        fail("res_valid high after the core reset took effect");
      end

      // BIST WATCH
      if (bist_watch && vif.uop_ready) begin
        if (e - bist_ack_edge < 1200) begin
          fail($sformatf("uop_ready high %0d cycles after a BIST start was acknowledged", e - bist_ack_edge));
        end
        bist_watch = 1'b0;
        bist_end_edge = e;
        model.bist_end();
      end

      // MICRO-OPS
      uop_go = 1'b0;
      if (uop_queue.size() > 0 && !hold_back && !(uop_gap > 0 && rng_core.chance(uop_gap))) begin
        vif.uop_valid = 1'b1;
        vif.uop_data = uop_queue[0];
        uop_go = vif.uop_ready;
      end else begin
        vif.uop_valid = 1'b0;
        if (garbage) vif.uop_data = rng_core.next32();
      end

      // FILL
      fill_go = 1'b0;
      if (fill_queue.size() > 0 && !hold_back && !(fill_half && e[0]) && !(fill_gap > 0 && rng_core.chance(fill_gap))) begin
        vif.fill_valid = 1'b1;
        vif.fill_data = fill_queue[0];
        fill_go = vif.fill_ready;
      end else begin
        vif.fill_valid = 1'b0;
        if (garbage) vif.fill_data = rng_core.next512();
      end

      // OPERAND
      opnd_go = 1'b0;
      if (opnd_data_queue.size() > 0 && !hold_back && !(opnd_gap > 0 && rng_core.chance(opnd_gap))) begin
        vif.opnd_valid = 1'b1;
        vif.opnd_data = opnd_data_queue[0];
        vif.opnd_mask = opnd_mask_queue[0];
        opnd_go = vif.opnd_ready;
      end else begin
        vif.opnd_valid = 1'b0;
        if (garbage) begin
          vif.opnd_data = rng_core.next512();
          vif.opnd_mask = rng_core.next64();
        end
        if (idle_mask_ones) vif.opnd_mask = {64{1'b1}};
      end

      // RESULT
      if (res_stop) begin
        vif.res_ready = 1'b0;
      end else if (res_pattern) begin
        res_lfsr = {res_lfsr[14:0], res_lfsr[15] ^ res_lfsr[13] ^ res_lfsr[12] ^ res_lfsr[10]};
        vif.res_ready = res_lfsr[0] | res_lfsr[1];
      end else if (res_ready_pct >= 100) begin
        vif.res_ready = 1'b1;
      end else begin
        vif.res_ready = rng_core.chance(res_ready_pct);
      end
      res_go = vif.res_valid && vif.res_ready;

      // RESULT HOLDS UNTIL TAKEN
      if (prev_res_valid && !prev_res_ready && !(e > rst_first_low && e <= closed_until)) begin
        if (!vif.res_valid) begin
          fail("res_valid dropped before the result was taken");
        end else if (vif.res_data != prev_res_data || vif.res_mask != prev_res_mask) begin
          fail("res_data or res_mask changed before the result was taken");
        end
      end
      prev_res_valid = vif.res_valid;
      prev_res_ready = vif.res_ready;
      prev_res_data = vif.res_data;
      prev_res_mask = vif.res_mask;

      // TRANSFERS
      if (trace) begin
        if (uop_go) $display("tsu_tb: edge %0d uop %h%s", e, vif.uop_data, discard ? " discarded" : "");
        if (fill_go) $display("tsu_tb: edge %0d fill %h%s", e, vif.fill_data[63:0], discard ? " discarded" : "");
        if (opnd_go) $display("tsu_tb: edge %0d operand %h mask %h%s", e, vif.opnd_data[63:0], vif.opnd_mask, discard ? " discarded" : "");
        if (res_go) $display("tsu_tb: edge %0d result %h mask %h%s", e, vif.res_data, vif.res_mask, discard ? " discarded" : "");
      end
      if (uop_go) begin
        void'(uop_queue.pop_front());
        last_progress = e;
        if (!discard) begin
          accepted = model.accept_uop(vif.uop_data);
          uop_edge = e;
          if (probe_armed && probe_uop_edge < 0) probe_uop_edge = e;
          if (log_on) begin
            log_uop_serial.push_back(accepted.serial);
            log_uop_fill_base.push_back(accepted.fill_base);
            log_uop_op.push_back(accepted.legal ? accepted.op : -1);
          end
        end
      end
      if (fill_go) begin
        void'(fill_queue.pop_front());
        last_progress = e;
        if (!discard) begin
          model.accept_fill(vif.fill_data);
          chain_fill.push_back(vif.fill_data);
          log_fill_edge.push_back(e);
        end
      end
      if (opnd_go) begin
        void'(opnd_data_queue.pop_front());
        void'(opnd_mask_queue.pop_front());
        last_progress = e;
        if (!discard) begin
          model.accept_opnd(vif.opnd_data, vif.opnd_mask);
          log_opnd_edge.push_back(e);
        end
      end
      model.resolve();
      if (bp_on && bp_seen >= 8 && bp_seen < bp_total && vif.res_ready && !discard) begin
        bp_ready++;
        if (res_go) bp_results++;
      end
      if (res_go) begin
        last_progress = e;
        if (!discard) begin
          check_result(e);
          if (bp_on) bp_seen++;
        end
      end
      if (probe_armed && probe_uop_edge >= 0 && probe_res_edge < 0 && vif.res_valid) probe_res_edge = e;

      // REGISTER WRITE PENDING AT R + 5
      // Entered after the transfers of its edge, so that a counter write
      // replaces the count of that edge's event.
      if (write_at_open && e == closed_until + 1) begin
        write_at_open = 1'b0;
        if (reg_state == REG_REQUEST && reg_cmd_write && !reg_overlap) begin
          void'(model.write_register(reg_cmd_addr, reg_cmd_wdata));
          reg_cmd_applied = 1'b1;
        end
      end

      // SETTLED WRITES
      if (model.idle() && uop_queue.size() == 0 && !vif.res_valid && !discard) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet > 64 && quiet > 2 * model.unsettled_beats() + 64) model.settle();
    endfunction

    task core_loop();
      forever begin
        @(posedge vif.clk);
        cur_edge++;
        #(clk_period * 0.25);
        core_step();
      end
    endtask

    // REGISTER PORT, ONE reg_clk CYCLE
    function void reg_step();
      bit low;
      if (failed) return;
      reg_edge++;
      low = reg_rst_hold > 0;
      if (low) reg_rst_hold--;
      if (low && !reg_low_prev) begin
        reg_grace = 4;
        reg_resets++;
        if (reg_set_core_hold) begin
          rst_hold = vif.rst_n ? 12 : 11;
          reg_set_core_hold = 1'b0;
        end
      end
      reg_low_prev = low;
      vif.reg_rst_n = !low;
      if (reg_grace > 0) reg_grace--;

      if (reg_grace == 0 && vif.reg_ack) begin
        if (reg_state == REG_IDLE || reg_state == REG_SETUP) begin
          fail("reg_ack high with no request");
        end else if (reg_state == REG_REQUEST && reg_wait < 1) begin
          fail("reg_ack high too soon after reg_req rose");
        end
      end

      if (low) begin
        if (reg_state != REG_IDLE) begin
          reg_cmd_aborted = 1'b1;
          reg_cmd_done = 1'b1;
          reg_state = REG_IDLE;
        end
        vif.reg_req = 1'b0;
        if (reg_cmd_valid && reg_cmd_early) begin
          reg_cmd_valid = 1'b0;
          vif.reg_write = reg_cmd_write;
          vif.reg_addr = reg_cmd_addr;
          vif.reg_wdata = reg_cmd_wdata;
          reg_state = REG_SETUP;
        end
        return;
      end

      case (reg_state)
        REG_IDLE: begin
          if (reg_cmd_valid) begin
            reg_cmd_valid = 1'b0;
            vif.reg_write = reg_cmd_write;
            vif.reg_addr = reg_cmd_addr;
            vif.reg_wdata = reg_cmd_wdata;
            reg_state = REG_SETUP;
          end else if (garbage) begin
            vif.reg_write = rng_reg.chance(50);
            vif.reg_addr = rng_reg.next32();
            vif.reg_wdata = rng_reg.next32();
          end
        end
        REG_SETUP: begin
          // a random extra setup cycle moves the request against clk
          if (reg_cmd_early || !rng_reg.chance(25)) begin
            vif.reg_req = 1'b1;
            reg_state = REG_REQUEST;
            reg_wait = 0;
            reg_overlap = 1'b0;
            reg_req_edge = cur_edge;
            reg_req_count++;
            reg_lo_uops = model.uop_count;
            reg_lo_results = model.result_count;
          end
        end
        REG_REQUEST: begin
          reg_wait++;
          if (vif.reg_ack) begin
            reg_cmd_rdata = vif.reg_rdata;
            reg_cmd_acked = 1'b1;
            reg_ack_edge = cur_edge;
            reg_hi_uops = model.uop_count;
            reg_hi_results = model.result_count;
            if (reg_cmd_write && vif.reg_rdata != 32'h0) fail($sformatf("reg_rdata %h, not 0, for a write", vif.reg_rdata));
            if (reg_cmd_write && !reg_overlap && !reg_cmd_applied) begin
              if (model.write_register(reg_cmd_addr, reg_cmd_wdata)) begin
                model.bist_start();
                bist_watch = 1'b1;
                bist_ack_edge = cur_edge;
              end
            end
            vif.reg_req = 1'b0;
            reg_state = REG_RELEASE;
            reg_wait = 0;
          end else if (reg_wait > 300) begin
            fail($sformatf("no reg_ack for the access to index %h", reg_cmd_addr));
          end
        end
        default: begin
          if (vif.reg_ack) begin
            if (vif.reg_rdata != reg_cmd_rdata) fail("reg_rdata changed while reg_ack was high");
            reg_wait++;
            if (reg_wait > 300) fail("reg_ack stays high after reg_req fell");
          end else begin
            reg_state = REG_IDLE;
            reg_cmd_done = 1'b1;
            reg_done_edge = cur_edge;
          end
        end
      endcase
    endfunction

    task reg_loop();
      forever begin
        @(posedge vif.reg_clk);
        #(reg_period * 0.25);
        reg_step();
      end
    endtask

    // TEST TIME
    task cycle(int count = 1);
      repeat (count) begin
        @(posedge vif.clk);
        #(clk_period * 0.5);
        traffic_tick();
      end
    endtask

    // STIMULUS
    function logic [63:0] make_mask(int kind);
      logic [63:0] mask;
      int pick;
      pick = kind;
      if (pick < 0) pick = rng_test.below(7);
      case (pick)
        0: mask = {64{1'b1}};
        1: mask = '0;
        2: mask = rng_test.next64();
        3: begin
          // some lanes whole, one lane partial
          mask = '0;
          for (int i = 0; i < 8; i++) begin
            if (rng_test.chance(50)) mask[8*i +: 8] = 8'hff;
          end
          mask[8*rng_test.below(8) +: 8] = 8'h7e;
        end
        4: begin
          mask = '0;
          mask[rng_test.below(64)] = 1'b1;
        end
        5: begin
          mask = '0;
          mask[8*rng_test.below(8) +: 8] = 8'hff;
        end
        default: mask = {64{1'b1}} ^ (64'h1 << rng_test.below(64));
      endcase
      return mask;
    endfunction

    function void issue(int op, int tile, int esize, int lanes, int first, int count,
                                  int index, int mask_kind = -1);
      logic [31:0] word;
      word = uop_word(op, tile, esize, lanes, first, count, index);
      uop_queue.push_back(word);
      if (uop_legal(word)) begin
        for (int k = 0; k <= count; k++) begin
          if (op == OP_LOAD) fill_queue.push_back(rng_test.next512());
          if (op == OP_RWRITE || op == OP_CWRITE) begin
            opnd_data_queue.push_back(rng_test.next512());
            opnd_mask_queue.push_back(make_mask(mask_kind));
          end
        end
      end
    endfunction

    function int random_lanes();
      int pick;
      pick = rng_test.below(10);
      if (pick < 4) return 8'hff;
      if (pick < 5) return 8'h00;
      return int'(rng_test.next32() & 32'hff);
    endfunction

    function void issue_random();
      int op;
      int tile;
      int esize;
      int count;
      int first;
      int pick;
      pick = rng_test.below(100);
      if (pick < 15) op = OP_LOAD;
      else if (pick < 30) op = OP_RREAD;
      else if (pick < 45) op = OP_RWRITE;
      else if (pick < 55) op = OP_RBCAST;
      else if (pick < 75) op = OP_CREAD;
      else op = OP_CWRITE;
      do begin
        tile = rng_test.below(8);
      end while (!traffic_tiles[tile]);
      pick = rng_test.below(10);
      if (pick < 5) count = rng_test.below(4);
      else if (pick < 8) count = rng_test.below(12);
      else count = rng_test.below(32);
      first = rng_test.below(32 - count);
      esize = 0;
      if (op == OP_RBCAST) esize = rng_test.below(4);
      if (op == OP_CREAD || op == OP_CWRITE) esize = rng_test.below(3);
      if (traffic_illegal > 0 && rng_test.chance(traffic_illegal)) begin
        uop_queue.push_back(illegal_word(rng_test.below(12)));
        return;
      end
      if (op == OP_LOAD || op == OP_RWRITE || op == OP_CWRITE) begin
        issue(op, tile, esize, 0, first, count, 0, -1);
      end else if (op == OP_RBCAST) begin
        issue(op, tile, esize, random_lanes(), first, count, rng_test.below(64 >> esize));
      end else begin
        issue(op, tile, esize, random_lanes(), first, count, 0);
      end
    endfunction

    function void traffic_tick();
      if (failed || !traffic_on || traffic_left <= 0) return;
      if (rst_hold > 0 || !vif.rst_n) return;
      if (uop_queue.size() < traffic_depth && rng_test.chance(traffic_rate)) begin
        issue_random();
        traffic_left--;
      end
    endfunction

    // one illegal micro-op of each kind; rule picks which rule it breaks
    function logic [31:0] illegal_word(int rule);
      int op;
      int esize;
      logic [31:0] word;
      op = rng_test.below(6);
      case (rule)
        0: word = uop_word(6 + rng_test.below(2), rng_test.below(8), rng_test.below(4),
                           rng_test.below(256), rng_test.below(32), rng_test.below(32), rng_test.below(64));
        1: word = uop_word(op, rng_test.below(8), (op == OP_RBCAST) ? 0 : ((op >= OP_CREAD) ? 1 : 0),
                           (op == OP_LOAD || op == OP_RWRITE || op == OP_CWRITE) ? 0 : 8'hff,
                           16 + rng_test.below(16), 16 + rng_test.below(16), 0);
        2: word = uop_word(rng_test.chance(50) ? OP_LOAD : (rng_test.chance(50) ? OP_RREAD : OP_RWRITE),
                           rng_test.below(8), 1 + rng_test.below(3), 0, 0, 0, 0);
        3: word = uop_word(rng_test.chance(50) ? OP_CREAD : OP_CWRITE, rng_test.below(8), 3, 0, 0, 0, 0);
        4: word = uop_word(rng_test.chance(50) ? OP_LOAD : (rng_test.chance(50) ? OP_RWRITE : OP_CWRITE),
                           rng_test.below(8), 0, 1 + rng_test.below(255), 0, 0, 0);
        5: begin
          op = rng_test.below(5);
          if (op >= OP_RBCAST) op++;
          word = uop_word(op, rng_test.below(8), 0, 0, 0, 0, 1 + rng_test.below(63));
        end
        default: begin
          esize = 1 + rng_test.below(3);
          word = uop_word(OP_RBCAST, rng_test.below(8), esize, 8'hff, rng_test.below(32), 0,
                          (64 >> esize) + rng_test.below(64 - (64 >> esize)));
        end
      endcase
      if (uop_legal(word)) word[31:29] = 3'd7;
      return word;
    endfunction

    // WAITS
    task wait_idle(int limit = 3000);
      longint since;
      since = cur_edge;
      while (!(uop_queue.size() == 0 && model.idle())) begin
        cycle(1);
        if (failed) return;
        if (last_progress > since) since = last_progress;
        if (cur_edge - since > limit) begin
          fail($sformatf("no transfer for %0d cycles with work outstanding (uops queued %0d, fill %0d missing, operand %0d missing)",
                         limit, uop_queue.size(), model.fill_missing(), model.opnd_missing()));
          return;
        end
      end
    endtask

    task wait_quiet();
      wait_idle();
      cycle(16);
      if (vif.res_valid) fail("res_valid high with no read outstanding");
    endtask

    task run_traffic(int uops);
      traffic_left = uops;
      traffic_on = 1'b1;
      while (traffic_left > 0 && !failed) cycle(1);
      traffic_on = 1'b0;
    endtask

    // REGISTER ACCESS
    task reg_start(bit write, logic [7:0] addr, logic [31:0] wdata, bit early = 1'b0);
      reg_cmd_write = write;
      reg_cmd_addr = addr;
      reg_cmd_wdata = wdata;
      reg_cmd_early = early;
      reg_cmd_done = 1'b0;
      reg_cmd_aborted = 1'b0;
      reg_cmd_acked = 1'b0;
      reg_cmd_applied = 1'b0;
      reg_cmd_valid = 1'b1;
    endtask

    task reg_finish();
      int waited;
      waited = 0;
      while (!reg_cmd_done && !failed) begin
        cycle(1);
        waited++;
        if (waited > 4000) fail("register access never completed");
      end
    endtask

    task register_read(logic [7:0] addr, output logic [31:0] data);
      reg_start(1'b0, addr, 32'h0);
      reg_finish();
      data = reg_cmd_rdata;
    endtask

    task register_write(logic [7:0] addr, logic [31:0] data);
      reg_start(1'b1, addr, data);
      reg_finish();
    endtask

    task reg_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] care = 32'hffffffff);
      logic [31:0] data;
      register_read(addr, data);
      if (((data ^ expected) & care) != 32'h0) begin
        fail($sformatf("register %h reads %h, expected %h (bits %h compared)", addr, data, expected, care));
      end
    endtask

    // exact check of a quiet unit
    task reg_check(logic [7:0] addr);
      reg_expect(addr, model.read_value(addr));
    endtask

    // STATUS with busy not compared
    task reg_check_status();
      reg_expect(REG_STATUS, model.read_value(REG_STATUS), 32'hfffffffb);
    endtask

    function bit in_range(logic [31:0] value, logic [31:0] low, logic [31:0] high);
      logic [31:0] offset;
      logic [31:0] span;
      offset = value - low;
      span = high - low;
      return offset <= span;
    endfunction

    // a counter read while traffic runs lies between its values at request and acknowledge
    task reg_check_counters();
      logic [31:0] data;
      register_read(REG_UOP_COUNT, data);
      if (!in_range(data, reg_lo_uops, reg_hi_uops)) begin
        fail($sformatf("UOP_COUNT reads %h, outside %h to %h", data, reg_lo_uops, reg_hi_uops));
      end
      register_read(REG_RESULT_COUNT, data);
      if (!in_range(data, reg_lo_results, reg_hi_results)) begin
        fail($sformatf("RESULT_COUNT reads %h, outside %h to %h", data, reg_lo_results, reg_hi_results));
      end
    endtask

    // RESETS
    // Starts a core reset of the given length and returns once it has taken effect.
    task core_reset_pulse(int length);
      int prior;
      prior = core_resets;
      rst_hold = length;
      while (core_resets == prior && !failed) cycle(1);
    endtask

    task wait_core_open();
      while (cur_edge <= closed_until + 1 && !failed) cycle(1);
    endtask

    task reg_reset_pulse(int length);
      int prior;
      prior = reg_resets;
      reg_rst_hold = length;
      while (reg_resets == prior && !failed) cycle(1);
    endtask

    task wait_reg_edges(int count);
      longint target;
      target = reg_edge + count;
      while (reg_edge < target && !failed) cycle(1);
    endtask

    // COMMON SEQUENCES
    function void load_all();
      for (int t = 0; t < 8; t++) issue(OP_LOAD, t, 0, 0, 0, 31, 0);
    endfunction

    function void read_tile(int tile);
      issue(OP_RREAD, tile, 0, 8'hff, 0, 31, 0);
      issue(OP_CREAD, tile, rng_test.below(3), 8'hff, 0, 31, 0);
    endfunction

    task readback_all();
      for (int t = 0; t < 8; t++) read_tile(t);
      wait_quiet();
    endtask

    // bank and parity of every SRAM whose path contains the fault path
    function void apply_fault_path(string path);
      int bank;
      bit odd;
      bit even;
      bank = -1;
      for (int i = 0; i + 7 <= path.len(); i++) begin
        if (path.substr(i, i + 5) == "u_bank" && path[i+6] >= "0" && path[i+6] <= "7") bank = path[i+6] - "0";
      end
      odd = 1'b0;
      even = 1'b0;
      for (int i = 0; i + 3 <= path.len(); i++) begin
        if (path.substr(i, i + 2) == "odd") odd = 1'b1;
      end
      for (int i = 0; i + 4 <= path.len(); i++) begin
        if (path.substr(i, i + 3) == "even") even = 1'b1;
      end
      if (!odd && !even) begin
        odd = 1'b1;
        even = 1'b1;
      end
      for (int b = 0; b < 8; b++) begin
        if (bank < 0 || bank == b) begin
          if (even) model.set_fault(b, 0);
          if (odd) model.set_fault(b, 1);
        end
      end
    endfunction

    // TESTS
    task start_up();
      wait_core_open();
      while ((!vif.reg_rst_n || reg_rst_hold > 0) && !failed) cycle(1);
      reg_expect(REG_ID, ID_VALUE);
    endtask

    // reads STATUS on an idle unit, then takes every accepted write as stored
    task settle_by_status();
      logic [31:0] data;
      register_read(REG_STATUS, data);
      if (data[2]) fail("STATUS.busy is 1 on an idle unit");
      model.settle();
    endtask

    // micro-ops, operand and fill beats offered from the first cycle after a reset
    function void release_stimulus();
      int a;
      int b;
      int row_a;
      int row_b;
      a = rng_test.below(8);
      b = (a + 1 + 2 * rng_test.below(4)) % 8;
      row_a = rng_test.below(31);
      row_b = rng_test.below(32);
      issue(OP_LOAD, a, 0, 0, row_a, 1, 0);
      issue(OP_RWRITE, b, 0, 0, row_b, 0, 0, 0);
      issue(OP_RREAD, a, 0, 8'hff, row_a, 1, 0);
      issue(OP_RREAD, b, 0, 8'hff, row_b, 0, 0);
      issue(OP_CREAD, a, 0, 8'hff, 4 * rng_test.below(8) + row_a / 8, 0, 0);
    endfunction

    function int span_of(longint edges[$]);
      longint low;
      longint high;
      low = edges[0];
      high = edges[0];
      foreach (edges[i]) begin
        if (edges[i] < low) low = edges[i];
        if (edges[i] > high) high = edges[i];
      end
      return int'(high - low + 1);
    endfunction

    // WORKLOAD
    task test_workload();
      int latency;
      int worst;
      int transpose;
      int load;
      int span;
      int percent;
      longint edges[$];
      edge_limit = 20000;
      garbage = 1'b0;
      start_up();
      load_all();
      wait_quiet();

      // COLUMN LATENCY
      worst = 0;
      for (int i = 0; i < 4; i++) begin
        probe_uop_edge = -1;
        probe_res_edge = -1;
        probe_armed = 1'b1;
        chain_probe_start();
        issue(OP_CREAD, (3 * i) % 8, i % 3, 8'hff, 9 * i, 0, 0);
        wait_quiet();
        probe_armed = 1'b0;
        chain_probe_check("CREAD", 1'b1);
        latency = int'(probe_res_edge - probe_uop_edge);
        if (latency != 8) fail($sformatf("column read latency %0d cycles, not 8", latency));
        if (latency > worst) worst = latency;
      end
      $display("FIGURE column_latency_cycles %0d", worst);

      // WRITES REACH THE LAST COPY OF EACH CHAIN AT E2
      for (int i = 0; i < 3; i++) begin
        if (i == 1) begin
          fill_queue.push_back(rng_test.next512());
        end else begin
          opnd_data_queue.push_back(rng_test.next512());
          opnd_mask_queue.push_back(make_mask(0));
        end
        cycle(8);
        probe_uop_edge = -1;
        probe_armed = 1'b1;
        chain_probe_start();
        uop_queue.push_back(uop_word((i == 0) ? OP_RWRITE : ((i == 1) ? OP_LOAD : OP_CWRITE), 5 * i % 8, i % 3 == 2 ? 1 : 0, 0, 7 * i, 0, 0));
        wait_quiet();
        probe_armed = 1'b0;
        chain_probe_check((i == 0) ? "RWRITE" : ((i == 1) ? "LOAD" : "CWRITE"), 1'b0);
      end

      // IDLE
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      cycle(400);
      $display("FIGURE idle_end_ns %0.3f", $realtime);

      // ROW LOADS ALONE AT HALF RATE
      fill_half = 1'b1;
      $display("FIGURE halfload_start_ns %0.3f", $realtime);
      for (int t = 0; t < 8; t += 2) issue(OP_LOAD, t, 0, 0, 0, 31, 0);
      wait_idle();
      cycle(8);
      $display("FIGURE halfload_end_ns %0.3f", $realtime);
      fill_half = 1'b0;
      wait_quiet();

      // FULL LOAD: TRANSPOSE WITH A LOAD OF THE OTHER PARITY
      log_uop_serial.delete();
      log_uop_fill_base.delete();
      log_uop_op.delete();
      log_res_edge.delete();
      log_res_serial.delete();
      log_on = 1'b1;
      $display("FIGURE fullload_start_ns %0.3f", $realtime);
      for (int i = 0; i < 8; i++) begin
        issue(OP_CREAD, 2 * (i % 4), i % 3, 8'hff, 0, 31, 0);
        uop_queue.push_back(uop_word(OP_LOAD, 2 * (i % 4) + 1, 0, 0, 0, 31, 0));
      end
      // fill beats start with the first LOAD, one every cycle
      while (uop_queue.size() > 14 && !failed) cycle(1);
      for (int k = 0; k < 8 * 32; k++) fill_queue.push_back(rng_test.next512());
      wait_idle();
      $display("FIGURE fullload_end_ns %0.3f", $realtime);
      log_on = 1'b0;
      transpose = 0;
      load = 0;
      foreach (log_uop_serial[i]) begin
        edges.delete();
        if (log_uop_op[i] == OP_CREAD) begin
          foreach (log_res_serial[j]) begin
            if (log_res_serial[j] == log_uop_serial[i]) edges.push_back(log_res_edge[j]);
          end
          if (edges.size() != 32) fail("a transpose did not deliver 32 result beats");
          span = span_of(edges);
          if (span != 32) $display("tsu_tb: CREAD micro-op %0d delivers from edge %0d to edge %0d", log_uop_serial[i], edges[0], edges[31]);
          if (span > transpose) transpose = span;
        end
        if (log_uop_op[i] == OP_LOAD) begin
          for (int k = 0; k < 32; k++) edges.push_back(log_fill_edge[log_uop_fill_base[i] + k]);
          span = span_of(edges);
          if (span != 32) $display("tsu_tb: LOAD micro-op %0d takes its fill beats from edge %0d to edge %0d", log_uop_serial[i], edges[0], edges[31]);
          if (span > load) load = span;
        end
      end
      $display("FIGURE transpose_cycles %0d", transpose);
      $display("FIGURE load_cycles %0d", load);
      if (transpose != 32) fail($sformatf("a whole-tile CREAD spans %0d cycles beside a LOAD, not 32", transpose));
      if (load != 32) fail($sformatf("a whole-tile LOAD spans %0d cycles beside a CREAD, not 32", load));

      // RESULT RATE UNDER A 75% READY PATTERN
      res_pattern = 1'b1;
      bp_seen = 0;
      bp_total = 128;
      bp_ready = 0;
      bp_results = 0;
      bp_on = 1'b1;
      for (int t = 0; t < 4; t++) issue(OP_CREAD, t, t % 3, 8'hff, 0, 31, 0);
      wait_quiet();
      bp_on = 1'b0;
      res_pattern = 1'b0;
      percent = bp_ready > 0 ? int'((bp_results * 100) / bp_ready) : 0;
      $display("FIGURE backpressure_rate_pct %0d", percent);
      if (percent != 100) fail($sformatf("%0d result beats over %0d edges with res_ready high", bp_results, bp_ready));

      readback_all();
    endtask

    // EVERY MICRO-OP AT EVERY ELEMENT SIZE
    task uop_sweep();
      int first;
      int count;
      int tile;

      // ROW READS
      for (int t = 0; t < 8; t++) issue(OP_RREAD, t, 0, 8'hff, 0, 31, 0);
      issue(OP_RREAD, 3, 0, 8'h00, 4, 2, 0);
      issue(OP_RREAD, 4, 0, 8'h5a, 31, 0, 0);
      for (int i = 0; i < 8; i++) issue(OP_RREAD, i, 0, 1 << i, 3 * i, 1, 0);

      // BROADCASTS
      for (int e = 0; e < 4; e++) begin
        for (int p = 0; p < 2; p++) begin
          tile = (2 * e + p) % 8;
          issue(OP_RBCAST, tile, e, 8'hff, rng_test.below(32), 0, 0);
          first = rng_test.below(28);
          issue(OP_RBCAST, tile, e, random_lanes(), first, rng_test.below(4), (64 >> e) - 1);
          for (int k = 0; k < 4; k++) begin
            issue(OP_RBCAST, tile, e, random_lanes(), rng_test.below(32), 0, rng_test.below(64 >> e));
          end
        end
      end

      // COLUMN READS
      for (int e = 0; e < 3; e++) begin
        for (int p = 0; p < 2; p++) begin
          issue(OP_CREAD, 2 * e + p, e, 8'hff, 0, 31, 0);
          count = rng_test.below(8);
          issue(OP_CREAD, (2 * e + p + 3) % 8, e, random_lanes(), rng_test.below(32 - count), count, 0);
        end
      end
      issue(OP_CREAD, 7, 0, 8'h00, 5, 2, 0);

      // ROW WRITES WITH EVERY MASK KIND
      for (int kind = 0; kind < 7; kind++) begin
        count = rng_test.below(4);
        first = rng_test.below(32 - count);
        issue(OP_RWRITE, kind, 0, 0, first, count, 0, kind);
        issue(OP_RREAD, kind, 0, 8'hff, first, count, 0);
      end

      // COLUMN WRITES AT EVERY ELEMENT SIZE AND MASK KIND
      for (int e = 0; e < 3; e++) begin
        for (int kind = 0; kind < 7; kind++) begin
          tile = (e + 3 * kind) % 8;
          count = rng_test.below(5);
          first = rng_test.below(32 - count);
          issue(OP_CWRITE, tile, e, 0, first, count, 0, kind);
          issue(OP_CREAD, tile, e, 8'hff, first, count, 0);
          issue(OP_CREAD, tile, (e + 1) % 3, random_lanes(), first, count, 0);
        end
      end

      // PARTIAL LOADS
      issue(OP_LOAD, 6, 0, 0, 7, 3, 0);
      issue(OP_LOAD, 1, 0, 0, 31, 0, 0);
      issue(OP_LOAD, 2, 0, 0, 0, 0, 0);
      issue(OP_RREAD, 6, 0, 8'hff, 6, 5, 0);
      issue(OP_CREAD, 1, 0, 8'hff, 3, 0, 0);
    endtask

    task test_uops();
      edge_limit = 40000;
      start_up();
      load_all();
      wait_quiet();
      uop_sweep();
      wait_quiet();
      readback_all();

      // THE SAME UNDER GAPS AND BACK-PRESSURE
      uop_gap = 30;
      fill_gap = 40;
      opnd_gap = 40;
      res_ready_pct = 60;
      uop_sweep();
      wait_quiet();
      readback_all();
      uop_gap = 0;
      fill_gap = 0;
      opnd_gap = 0;
      res_ready_pct = 25;
      uop_sweep();
      wait_quiet();
      readback_all();
    endtask

    // RANDOM STREAMS
    task reg_background();
      logic [31:0] data;
      case (rng_test.below(6))
        0: reg_expect(REG_ID, ID_VALUE);
        1: begin
          data = rng_test.next32();
          register_write(REG_SCRATCH, data);
          reg_expect(REG_SCRATCH, data);
        end
        2: reg_expect(REG_CTRL, model.read_value(REG_CTRL));
        3: reg_check_counters();
        4: reg_expect(REG_BIST_FAIL, 32'h0);
        default: reg_expect(rng_test.chance(20) ? 8'h07 : 8'h0a + rng_test.below(246), 32'h0);
      endcase
    endtask

    task test_random();
      edge_limit = 300000;
      start_up();
      load_all();
      wait_quiet();

      // FREE RUNNING
      run_traffic(1200);
      wait_quiet();

      // GAPS AND BACK-PRESSURE, REGISTER ACCESSES ALONGSIDE
      uop_gap = 25;
      fill_gap = 35;
      opnd_gap = 35;
      res_ready_pct = 65;
      traffic_left = 1000;
      traffic_on = 1'b1;
      while (traffic_left > 0 && !failed) reg_background();
      traffic_on = 1'b0;
      wait_quiet();

      // TWO TILES OF DIFFERENT PARITY, SO MOST MICRO-OPS MEET ANOTHER ON THEIR TILE
      traffic_tiles = 8'h01 << (2 * rng_test.below(4));
      traffic_tiles = traffic_tiles | (8'h02 << (2 * rng_test.below(4)));
      uop_gap = 0;
      fill_gap = 10;
      opnd_gap = 10;
      res_ready_pct = 85;
      run_traffic(1000);
      wait_quiet();

      // TWO TILES OF ONE PARITY
      traffic_tiles = 8'h11 << rng_test.below(4);
      run_traffic(700);
      wait_quiet();

      // FIXED 75% READY PATTERN AND HALF-RATE FILL
      traffic_tiles = 8'hff;
      res_pattern = 1'b1;
      fill_half = 1'b1;
      run_traffic(700);
      wait_quiet();
      res_pattern = 1'b0;
      fill_half = 1'b0;
      res_ready_pct = 100;
      readback_all();
      reg_check(REG_UOP_COUNT);
      reg_check(REG_RESULT_COUNT);
    endtask

    // REGISTER PORT
    task test_registers();
      logic [31:0] value;
      logic [31:0] word;
      edge_limit = 80000;
      start_up();

      // RESET VALUES AT EVERY INDEX
      for (int i = 0; i < 256; i++) reg_check(8'(i));

      // A WRITE TO EVERY INDEX
      for (int i = 0; i < 256; i++) begin
        value = rng_test.next32();
        if (i == int'(REG_BIST_CTRL)) value[0] = 1'b0;
        register_write(8'(i), value);
      end
      for (int i = 0; i < 256; i++) reg_check(8'(i));
      register_write(REG_CTRL, 32'hffffffff);
      reg_check(REG_CTRL);

      // CORE RESET RETURNS EVERY REGISTER
      register_write(REG_SCRATCH, 32'h5a5a_a5a5);
      register_write(REG_UOP_COUNT, 32'h1234_5678);
      core_reset_pulse(4);
      wait_core_open();
      for (int i = 0; i < 16; i++) reg_check(8'(i));

      // WRITE ONE TO CLEAR
      register_write(REG_STATUS, 32'hffff_fffc);
      reg_check(REG_STATUS);
      register_write(REG_STATUS, 32'h0000_0002);
      reg_check(REG_STATUS);

      // FIRST ILLEGAL MICRO-OP IS CAPTURED
      word = illegal_word(0);
      uop_queue.push_back(word);
      wait_quiet();
      reg_check(REG_STATUS);
      reg_check(REG_ILLEGAL_UOP);
      uop_queue.push_back(illegal_word(3));
      wait_quiet();
      reg_check(REG_ILLEGAL_UOP);
      register_write(REG_STATUS, 32'h0000_0001);
      reg_check(REG_STATUS);
      reg_check(REG_ILLEGAL_UOP);
      uop_queue.push_back(illegal_word(5));
      wait_quiet();
      reg_check(REG_ILLEGAL_UOP);
      register_write(REG_STATUS, 32'h0000_0001);

      // COUNTERS WRAP, AND STOP WITH count_enable LOW
      register_write(REG_UOP_COUNT, 32'hffff_fffd);
      register_write(REG_RESULT_COUNT, 32'hffff_fff0);
      issue(OP_LOAD, 0, 0, 0, 0, 31, 0);
      for (int k = 0; k < 3; k++) issue(OP_RREAD, 0, 0, 8'hff, 8 * k, 7, 0);
      wait_quiet();
      reg_check(REG_UOP_COUNT);
      reg_check(REG_RESULT_COUNT);
      register_write(REG_CTRL, 32'h0);
      issue(OP_RREAD, 0, 0, 8'hff, 0, 3, 0);
      issue(OP_CREAD, 0, 1, 8'hff, 0, 3, 0);
      wait_quiet();
      reg_check(REG_UOP_COUNT);
      reg_check(REG_RESULT_COUNT);
      register_write(REG_CTRL, 32'h1);
      issue(OP_RBCAST, 0, 2, 8'h0f, 4, 3, 15);
      issue(OP_RREAD, 0, 0, 8'h00, 0, 3, 0);
      wait_quiet();
      reg_check(REG_UOP_COUNT);
      reg_check(REG_RESULT_COUNT);

      // BUSY WHILE WORK IS OUTSTANDING
      res_stop = 1'b1;
      issue(OP_RREAD, 0, 0, 8'hff, 0, 3, 0);
      cycle(40);
      reg_expect(REG_STATUS, model.status_value(1'b1, 1'b0));
      res_stop = 1'b0;
      wait_quiet();
      reg_check(REG_STATUS);
      res_stop = 1'b1;
      issue(OP_RBCAST, 0, 3, 8'hff, 9, 0, 7);
      cycle(40);
      reg_expect(REG_STATUS, model.status_value(1'b1, 1'b0));
      res_stop = 1'b0;
      wait_quiet();
      reg_check(REG_STATUS);
      uop_queue.push_back(uop_word(OP_LOAD, 2, 0, 0, 0, 1, 0));
      cycle(40);
      reg_expect(REG_STATUS, model.status_value(1'b1, 1'b0));
      for (int k = 0; k < 2; k++) fill_queue.push_back(rng_test.next512());
      wait_quiet();
      reg_check(REG_STATUS);
      uop_queue.push_back(uop_word(OP_RWRITE, 3, 0, 0, 4, 0, 0));
      cycle(40);
      reg_expect(REG_STATUS, model.status_value(1'b1, 1'b0));
      opnd_data_queue.push_back(rng_test.next512());
      opnd_mask_queue.push_back(make_mask(3));
      wait_quiet();
      reg_check(REG_STATUS);
      uop_queue.push_back(uop_word(OP_CWRITE, 3, 1, 0, 4, 0, 0));
      cycle(40);
      reg_expect(REG_STATUS, model.status_value(1'b1, 1'b0));
      opnd_data_queue.push_back(rng_test.next512());
      opnd_mask_queue.push_back(make_mask(0));
      wait_quiet();
      reg_check(REG_STATUS);

      // ACCESSES ALONGSIDE TRAFFIC
      load_all();
      wait_quiet();
      uop_gap = 20;
      res_ready_pct = 80;
      traffic_left = 150;
      traffic_on = 1'b1;
      while (traffic_left > 0 && !failed) reg_background();
      traffic_on = 1'b0;
      wait_quiet();
      for (int i = 0; i < 10; i++) reg_check(8'(i));
      readback_all();
    endtask

    // ILLEGAL MICRO-OPS
    task test_illegal();
      logic [31:0] word;
      int op;
      int tile;
      int first;
      edge_limit = 60000;
      start_up();

      // FILL BEATS WAIT IN THE UNIT UNTIL A LOAD TAKES THEM
      for (int k = 0; k < 12; k++) fill_queue.push_back(rng_test.next512());
      cycle(40);
      if (vif.fill_ready || fill_queue.size() == 0) fail("fill port still ready with beats waiting and no LOAD");
      uop_queue.push_back(uop_word(OP_LOAD, 3, 0, 0, 4, 11, 0));
      issue(OP_RREAD, 3, 0, 8'hff, 4, 11, 0);
      wait_quiet();

      load_all();
      wait_quiet();
      register_write(REG_STATUS, 32'h3);
      for (int rule = 0; rule < 7; rule++) begin
        for (int rep = 0; rep < 4; rep++) begin
          word = illegal_word(rule);
          // a legal write follows, with its beats offered ahead of both
          uop_queue.push_back(word);
          op = (rep % 3 == 0) ? OP_LOAD : ((rep % 3 == 1) ? OP_RWRITE : OP_CWRITE);
          tile = rng_test.below(8);
          first = rng_test.below(30);
          issue(op, tile, (op == OP_CWRITE) ? rng_test.below(3) : 0, 0, first, 1, 0, 0);
          issue((op == OP_CWRITE) ? OP_CREAD : OP_RREAD, tile, 0, 8'hff, first, 1, 0);
          wait_quiet();
          reg_check(REG_STATUS);
          reg_check(REG_ILLEGAL_UOP);
          if (rep == 3) begin
            // a second one is not captured
            uop_queue.push_back(illegal_word((rule + 1) % 7));
            issue(OP_RBCAST, tile, 1, 8'hff, first, 0, 31);
            wait_quiet();
            reg_check(REG_ILLEGAL_UOP);
          end
          register_write(REG_STATUS, 32'h1);
        end
      end

      // LEGAL EDGES OF EACH RULE
      for (int e = 0; e < 4; e++) issue(OP_RBCAST, e, e, 8'hff, 31, 0, (64 >> e) - 1);
      issue(OP_LOAD, 5, 0, 0, 30, 1, 0);
      issue(OP_RREAD, 5, 0, 8'hff, 0, 31, 0);
      issue(OP_RWRITE, 6, 0, 0, 31, 0, 0, 0);
      issue(OP_CWRITE, 6, 2, 0, 28, 3, 0, 0);
      issue(OP_CREAD, 6, 2, 8'hff, 1, 30, 0);
      issue(OP_RREAD, 6, 0, 8'h00, 0, 0, 0);
      wait_quiet();
      reg_check(REG_STATUS);
      reg_check(REG_UOP_COUNT);

      // A STREAM WITH ILLEGAL MICRO-OPS MIXED IN
      traffic_illegal = 15;
      run_traffic(150);
      wait_quiet();
      reg_check(REG_STATUS);
      reg_check(REG_UOP_COUNT);
      reg_check(REG_RESULT_COUNT);
      readback_all();
    endtask

    // MEMORY BIST
    // polls STATUS until the run ends; started is the edge from which the run can begin
    task bist_wait(bit extra_beats, longint started);
      logic [31:0] data;
      bit busy_seen;
      bit second_sent;
      busy_seen = 1'b0;
      second_sent = 1'b0;
      forever begin
        register_read(REG_STATUS, data);
        if (failed) return;
        if (data[3]) busy_seen = 1'b1;
        if (data[3] && data[4]) fail("STATUS.bist_done set while STATUS.bist_busy");
        if (data[4] && !data[3]) break;
        if (data[3] && !second_sent && cur_edge - started > 400) begin
          // a start during a run is ignored
          register_write(REG_BIST_CTRL, 32'h1);
          second_sent = 1'b1;
          if (extra_beats) begin
            // fill and operand beats are taken during a run
            for (int k = 0; k < 2; k++) begin
              fill_queue.push_back(rng_test.next512());
              opnd_data_queue.push_back(rng_test.next512());
              opnd_mask_queue.push_back(make_mask(0));
            end
            cycle(40);
            if (fill_queue.size() != 0 || opnd_data_queue.size() != 0) fail("fill or operand beats not taken during BIST");
            if (!bist_watch) fail("the BIST run ended too soon to test beats during it");
          end
        end
        if (cur_edge - started > 3000) fail("BIST run never ended");
        cycle(50);
      end
      if (cur_edge - started > 1280 + 300) fail($sformatf("BIST run took %0d cycles", cur_edge - started));
      if (cur_edge - started < 1280) fail($sformatf("BIST run ended %0d cycles after it could begin", cur_edge - started));
      if (!busy_seen) fail("STATUS.bist_busy never seen during the run");
      cycle(2);
      if (bist_watch) begin
        if (uop_queue.size() > 0) fail("micro-ops not taken after the BIST run ended");
        model.bist_end();
        bist_watch = 1'b0;
      end
    endtask

    task test_bist();
      logic [31:0] data;
      edge_limit = 40000;
      start_up();
      load_all();
      wait_quiet();

      // WORK AHEAD OF THE RUN: A STALLED READ AND A LOAD WAITING FOR FILL
      res_stop = 1'b1;
      issue(OP_RREAD, 2, 0, 8'hff, 0, 7, 0);
      issue(OP_CREAD, 5, 1, 8'hff, 8, 3, 0);
      uop_queue.push_back(uop_word(OP_LOAD, 4, 0, 0, 0, 3, 0));
      cycle(30);
      register_write(REG_BIST_CTRL, 32'h1);
      if (!bist_watch) fail("BIST start not taken");
      reg_expect(REG_STATUS, model.status_value(1'b1, 1'b0), 32'h0000_0017);

      // MICRO-OPS OFFERED NOW WAIT FOR THE RUN, WHICH WAITS FOR THE WORK AHEAD OF IT
      issue(OP_RREAD, 4, 0, 8'hff, 0, 3, 0);
      issue(OP_CREAD, 3, 2, 8'hff, 0, 31, 0);
      for (int k = 0; k < 3; k++) begin
        cycle(450);
        reg_expect(REG_STATUS, 32'h0, 32'h0000_0010);
      end
      for (int k = 0; k < 4; k++) fill_queue.push_back(rng_test.next512());
      res_stop = 1'b0;
      bist_wait(1'b1, cur_edge);
      wait_quiet();
      reg_check(REG_STATUS);
      reg_check(REG_BIST_FAIL);

      // THE BEATS TAKEN DURING THE RUN GO TO THE NEXT WRITES
      uop_queue.push_back(uop_word(OP_LOAD, 6, 0, 0, 0, 1, 0));
      uop_queue.push_back(uop_word(OP_RWRITE, 7, 0, 0, 9, 1, 0));
      readback_all();

      // A SECOND RUN CLEARS AND SETS THE FLAGS AGAIN
      issue(OP_LOAD, 1, 0, 0, 0, 31, 0);
      issue(OP_CWRITE, 0, 0, 0, 0, 31, 0, -1);
      wait_quiet();
      register_write(REG_BIST_CTRL, 32'h1);
      if (!bist_watch) fail("second BIST start not taken");
      // The run clears every flag as it starts and meets a planted fault only at word 5 of its
      // second pass, about 138 cycles in, so a read at once finds them all clear.
      register_read(REG_BIST_FAIL, data);
      if (data != 32'h0) fail($sformatf("BIST_FAIL reads %h %0d cycles after a start, before the run reached a fault", data, cur_edge - bist_ack_edge));
      bist_wait(1'b0, bist_ack_edge - 32);
      wait_quiet();
      reg_check(REG_STATUS);
      reg_check(REG_BIST_FAIL);
      readback_all();
    endtask

    // CORE RESET
    task test_core_reset();
      logic [31:0] value;
      logic [31:0] data;
      int length;
      int handshake;
      int count;
      int tile;
      bit overlap;
      edge_limit = 120000;

      // SCAN ENABLE PULSE IN THE POWER-UP RESET
      // On the final netlist the pulse shifts every chain, so both resets
      // are held their power-up lengths again after it.
      cycle(2);
      scan_hold = 3;
      cycle(5);
      if (chain_on() && chain_scan_cycles != 3) fail($sformatf("scan_en seen high at every copy in %0d cycles, not 3", chain_scan_cycles));
      rst_hold = 20;
      reg_rst_hold = 2;
      reg_grace = 4;
      while (reg_rst_hold > 1 && !failed) cycle(1);
      rst_hold = 12;

      // ACCESSES OFFERED AT THE POWER-UP RELEASE
      release_stimulus();
      value = rng_test.next32();
      reg_start(1'b1, REG_SCRATCH, value, 1'b1);
      reg_finish();
      start_up();
      reg_check(REG_SCRATCH);
      wait_quiet();
      reg_check(REG_STATUS);
      register_write(REG_STATUS, 32'h2);

      // RESETS IN MID-TRAFFIC
      load_all();
      wait_quiet();
      uop_gap = 10;
      fill_gap = 20;
      opnd_gap = 20;
      res_ready_pct = 80;
      for (int it = 0; it < 16; it++) begin
        traffic_on = 1'b0;
        wait_quiet();
        settle_by_status();
        if (it % 4 == 3) begin
          load_all();
          wait_quiet();
          settle_by_status();
        end
        traffic_left = 100000;
        traffic_on = 1'b1;
        cycle(30 + rng_test.below(300));
        traffic_on = 1'b0;
        length = (it % 3 == 0) ? 4 : 4 + rng_test.below(7);
        core_reset_pulse(length);
        release_stimulus();
        value = rng_test.next32();
        register_write(REG_SCRATCH, value);
        wait_core_open();
        reg_check(REG_SCRATCH);
        reg_check_status();
        register_write(REG_STATUS, 32'h2);
      end
      traffic_on = 1'b0;
      wait_quiet();
      readback_all();

      // IDLE OPERAND PORT WITH EVERY MASK BIT SET DURING A CORE RESET
      // A settled tile keeps its contents, whatever the port carries while
      // opnd_valid is low and whichever write came last.
      load_all();
      for (int it = 0; it < 4; it++) begin
        tile = rng_test.below(8);
        length = rng_test.below(4);
        issue(OP_CWRITE, tile, rng_test.below(3), 0, rng_test.below(32 - length), length, 0, -1);
        if (it % 2 == 0) issue(OP_RWRITE, tile ^ 1, 0, 0, rng_test.below(32), 0, 0, -1);
        else issue(OP_LOAD, tile ^ 1, 0, 0, rng_test.below(32), 0, 0);
        wait_quiet();
        settle_by_status();
        idle_mask_ones = 1'b1;
        core_reset_pulse(4 + rng_test.below(3));
        wait_core_open();
        idle_mask_ones = 1'b0;
        reg_check_status();
        register_write(REG_STATUS, 32'h2);
        readback_all();
      end

      // RESET DURING A BIST RUN
      register_write(REG_BIST_CTRL, 32'h1);
      cycle(300 + rng_test.below(600));
      reg_expect(REG_STATUS, 32'h8, 32'h8);
      core_reset_pulse(4);
      release_stimulus();
      wait_core_open();
      cycle(60);
      if (uop_queue.size() > 0) fail("micro-ops not taken after a core reset abandoned BIST");
      wait_quiet();
      reg_check(REG_STATUS);
      reg_check(REG_BIST_FAIL);
      register_write(REG_STATUS, 32'h2);
      load_all();
      wait_quiet();

      // CORE RESET IN EACH CYCLE OF A REGISTER HANDSHAKE
      register_read(REG_ID, data);
      handshake = int'(reg_done_edge - reg_req_edge);
      for (int d = 0; d <= handshake + 2; d++) begin
        // write
        register_write(REG_SCRATCH, 32'ha000_0000 + d);
        count = reg_req_count;
        value = 32'hb000_0000 + d;
        reg_start(1'b1, REG_SCRATCH, value);
        while (reg_req_count == count && !failed) cycle(1);
        cycle(d);
        core_reset_pulse(4);
        reg_finish();
        overlap = reg_overlap;
        wait_core_open();
        reg_expect(REG_ID, ID_VALUE);
        register_read(REG_SCRATCH, data);
        if (overlap) begin
          if (data != 32'h0 && data != value) fail($sformatf("SCRATCH %h after a write cut by a core reset", data));
          model.scratch = data;
        end else if (data != model.scratch) begin
          fail($sformatf("SCRATCH %h after a write and a core reset, expected %h", data, model.scratch));
        end
        register_write(REG_SCRATCH, 32'hc000_0000 + d);
        reg_check(REG_SCRATCH);
        reg_check(REG_STATUS);
        register_write(REG_STATUS, 32'h2);

        // read
        value = 32'hd000_0000 + d;
        register_write(REG_SCRATCH, value);
        count = reg_req_count;
        reg_start(1'b0, REG_SCRATCH, 32'h0);
        while (reg_req_count == count && !failed) cycle(1);
        cycle(d);
        core_reset_pulse(4);
        reg_finish();
        data = reg_cmd_rdata;
        if (!(data == value || (reg_overlap && data == 32'h0))) begin
          fail($sformatf("read cut by a core reset returned %h", data));
        end
        wait_core_open();
        reg_expect(REG_ID, ID_VALUE);
        reg_check(REG_SCRATCH);
        register_write(REG_STATUS, 32'h2);
      end
      readback_all();
    endtask

    // REGISTER PORT RESET AND BOTH RESETS
    task test_reg_reset();
      logic [31:0] value;
      logic [31:0] prior;
      logic [31:0] data;
      int handshake;
      int count;
      bit write;
      bit acked;
      bit aborted;
      edge_limit = 100000;
      start_up();
      load_all();
      wait_quiet();

      // REGISTER PORT RESET ACROSS A HANDSHAKE, WITH CORE TRAFFIC
      register_read(REG_ID, data);
      handshake = 0;
      count = reg_req_count;
      reg_start(1'b0, REG_ID, 32'h0);
      while (reg_req_count == count && !failed) cycle(1);
      value = reg_edge;
      reg_finish();
      handshake = int'(reg_edge - value);
      uop_gap = 15;
      fill_gap = 15;
      opnd_gap = 15;
      res_ready_pct = 85;
      traffic_left = 100000;
      traffic_on = 1'b1;
      for (int d = 0; d <= handshake + 1; d++) begin
        for (int kind = 0; kind < 2; kind++) begin
          write = kind == 0;
          prior = rng_test.next32();
          register_write(REG_SCRATCH, prior);
          value = rng_test.next32();
          count = reg_req_count;
          reg_start(write, REG_SCRATCH, write ? value : 32'h0);
          while (reg_req_count == count && !failed) cycle(1);
          wait_reg_edges(d);
          reg_reset_pulse(2);
          reg_finish();
          acked = reg_cmd_acked;
          aborted = reg_cmd_aborted;
          data = reg_cmd_rdata;
          if (!write && acked && data != prior) fail($sformatf("read returned %h before a register port reset, expected %h", data, prior));
          // the next access is set up during the reset and raised at its release
          reg_start(1'b0, REG_ID, 32'h0, 1'b1);
          reg_finish();
          if (reg_cmd_rdata != ID_VALUE) fail($sformatf("first read after a register port reset returned %h", reg_cmd_rdata));
          register_read(REG_SCRATCH, data);
          if (write && aborted && !acked) begin
            if (data != prior && data != value) fail($sformatf("SCRATCH %h after a write cut by a register port reset", data));
            model.scratch = data;
          end else if (data != model.scratch) begin
            fail($sformatf("SCRATCH %h after a register port reset, expected %h", data, model.scratch));
          end
          register_write(REG_SCRATCH, ~prior);
          reg_check(REG_SCRATCH);
          reg_expect(REG_CTRL, 32'h1);
          reg_check_counters();
        end
      end
      traffic_on = 1'b0;
      wait_quiet();
      for (int i = 0; i < 10; i++) reg_check(8'(i));

      // BOTH RESETS AT THEIR MINIMUM LENGTHS FROM A RANDOM POINT IN TRAFFIC
      for (int it = 0; it < 8; it++) begin
        wait_quiet();
        settle_by_status();
        traffic_left = 100000;
        traffic_on = 1'b1;
        cycle(50 + rng_test.below(300));
        traffic_on = 1'b0;
        if (it % 2 == 0) begin
          count = core_resets;
          rst_hold = 1000;
          while (core_resets == count && !failed) cycle(1);
          cycle(rng_test.below(6));
          count = reg_resets;
          reg_set_core_hold = 1'b1;
          reg_rst_hold = 2;
          while (reg_resets == count && !failed) cycle(1);
        end else begin
          count = reg_resets;
          reg_rst_hold = 1000;
          while (reg_resets == count && !failed) cycle(1);
          cycle(rng_test.below(6));
          count = core_resets;
          both_core_later = 1'b1;
          while (core_resets == count && !failed) cycle(1);
        end
        // either may be released first
        if (it == 2) reg_rst_hold = reg_rst_hold + 3;
        if (it == 3) rst_hold = rst_hold + 12;
        release_stimulus();
        value = rng_test.next32();
        reg_start(1'b1, REG_SCRATCH, value, 1'b1);
        reg_finish();
        wait_core_open();
        reg_check(REG_SCRATCH);
        reg_check_status();
        register_write(REG_STATUS, 32'h2);
      end
      wait_quiet();
      readback_all();
    endtask

    // Operand beats are offered from the cycle after the write micro-ops are taken, one
    // every cycle, and must be taken within the given number of cycles.
    task write_rate(logic [31:0] first_word, logic [31:0] second_word, int kind, int limit);
      int base;
      int beats;
      int span;
      base = log_opnd_edge.size();
      beats = int'(first_word[10:6]) + 1;
      uop_queue.push_back(first_word);
      if (second_word != 32'h0) begin
        uop_queue.push_back(second_word);
        beats += int'(second_word[10:6]) + 1;
      end
      while (uop_queue.size() > 0 && !failed) cycle(1);
      for (int k = 0; k < beats; k++) begin
        opnd_data_queue.push_back(rng_test.next512());
        opnd_mask_queue.push_back(make_mask(kind));
      end
      wait_quiet();
      span = int'(log_opnd_edge[base + beats - 1] - log_opnd_edge[base] + 1);
      if (span > limit) begin
        fail($sformatf("%0d operand beats (mask kind %0d) for %h %h took %0d cycles, more than %0d",
                       beats, kind, first_word, second_word, span, limit));
      end

      // Each run is read back at once, because the next one writes over the same tiles.
      read_tile(int'(first_word[28:26]));
      if (second_word != 32'h0) read_tile(int'(second_word[28:26]));
      wait_quiet();
    endtask

    // beats that the fill or operand port takes with nothing to consume them
    task port_fill(bit fill, int gap, output int taken);
      if (fill) fill_gap = gap;
      else opnd_gap = gap;
      for (int k = 0; k < 8; k++) begin
        if (fill) begin
          fill_queue.push_back(rng_test.next512());
        end else begin
          opnd_data_queue.push_back(rng_test.next512());
          opnd_mask_queue.push_back(make_mask(-1));
        end
      end
      cycle(300);
      taken = 8 - (fill ? fill_queue.size() : opnd_data_queue.size());
      fill_gap = 0;
      opnd_gap = 0;
    endtask

    task port_capacity(bit fill);
      int full;
      int taken;
      int tile;
      string port;
      port = fill ? "fill" : "operand";
      tile = rng_test.below(8);
      port_fill(fill, 0, full);
      uop_queue.push_back(uop_word(fill ? OP_LOAD : OP_RWRITE, tile, 0, 0, 0, 7, 0));
      wait_quiet();
      for (int gap = 25; gap <= 75; gap += 25) begin
        port_fill(fill, gap, taken);
        if (taken != full) fail($sformatf("%s port took %0d beats with gaps, %0d without", port, taken, full));
        if (fill) begin
          uop_queue.push_back(uop_word(OP_LOAD, tile ^ 1, 0, 0, 8, 7, 0));
        end else begin
          uop_queue.push_back(uop_word(OP_CWRITE, tile ^ 1, gap / 25 - 1, 0, 8, 7, 0));
        end
        wait_quiet();
      end
      // one beat consumed makes room for exactly one more
      port_fill(fill, 0, taken);
      uop_queue.push_back(uop_word(fill ? OP_LOAD : OP_RWRITE, tile, 0, 0, 9, 0, 0));
      wait_quiet();
      cycle(20);
      taken = 8 - (fill ? fill_queue.size() : opnd_data_queue.size());
      if (taken != full + 1) fail($sformatf("%s port took %0d beats after one was consumed, not %0d", port, taken, full + 1));
      uop_queue.push_back(uop_word(fill ? OP_LOAD : OP_RWRITE, tile, 0, 0, 10, 6, 0));
      wait_quiet();
    endtask

    // A write of one to three beats of tile t (RWRITE, LOAD or CWRITE), then a read of t whose
    // first beat takes the word that the last write beat stored, from the same engine or the
    // other. The write's beats wait in the unit beforehand, so the read beat follows the last
    // write beat in the next cycle, or two cycles on after a partial beat. The hand-over to the
    // other engine may take either.
    task write_then_read(int kind, bit other_engine, bit partial);
      int tile;
      int esize;
      int count;
      int first;
      int last;
      int beat;
      int engine;
      longint prior_next;
      longint prior_after;
      bit next;
      bit after;
      logic [31:0] write_word;
      logic [31:0] read_word;
      string name;
      tile = rng_test.below(8);
      esize = rng_test.below(3);
      count = rng_test.below(3);
      first = rng_test.below(32 - count);
      last = first + count;
      if (kind == 1) partial = 1'b0;
      for (int k = 0; k <= count; k++) begin
        if (kind == 1) begin
          fill_queue.push_back(rng_test.next512());
        end else begin
          opnd_data_queue.push_back(rng_test.next512());
          opnd_mask_queue.push_back(make_mask((partial && k == count) ? 2 : 0));
        end
      end
      cycle(8);

      // READ FROM THE LAST WORD WRITTEN
      if (kind == 2) begin
        write_word = uop_word(OP_CWRITE, tile, esize, 0, first, count, 0);
        if (other_engine) begin
          read_word = uop_word(OP_RREAD, tile, 0, 8'hff, 8 * (last % 4), rng_test.below(8), 0);
        end else begin
          read_word = uop_word(OP_CREAD, tile, esize, 8'hff, last, rng_test.below(3) % (32 - last), 0);
        end
      end else begin
        write_word = uop_word((kind == 1) ? OP_LOAD : OP_RWRITE, tile, 0, 0, first, count, 0);
        if (other_engine) begin
          beat = 4 * rng_test.below(8) + last / 8;
          read_word = uop_word(OP_CREAD, tile, esize, 8'hff, beat, rng_test.below(3) % (32 - beat), 0);
        end else begin
          read_word = uop_word(OP_RREAD, tile, 0, 8'hff, last, rng_test.below(3) % (32 - last), 0);
        end
      end
      engine = (kind == 2) != other_engine;
      prior_next = chain_write_read[kind][0][engine];
      prior_after = chain_write_read[kind][1][engine];
      uop_queue.push_back(write_word);
      uop_queue.push_back(read_word);
      wait_quiet();
      next = chain_write_read[kind][0][engine] != prior_next;
      after = chain_write_read[kind][1][engine] != prior_after;
      if (chain_on() && !(partial ? after : (next || (other_engine && after)))) begin
        name = (kind == 0) ? "RWRITE" : ((kind == 1) ? "LOAD" : "CWRITE");
        if (partial) name = {"partial ", name};
        fail($sformatf("the first beat of %h, a %s read, took the word of the last %s beat of %h %s",
                       read_word, engine ? "column" : "row", name, write_word,
                       next ? "the cycle after it" : (after ? "two cycles after it" : "neither one nor two cycles after it")));
      end
    endtask

    // BACK-TO-BACK PARTIAL WRITES OF BOTH PARITIES
    task test_partial_write();
      int tile_a;
      int tile_b;
      int kind;
      int first_a;
      int count_a;
      int first_b;
      int count_b;
      int esize;
      int op_a;
      int op_b;
      logic [31:0] word_a;
      logic [31:0] word_b;
      edge_limit = 80000;
      start_up();
      load_all();
      wait_quiet();

      // A PORT STALLS ONLY WITH ITS BUFFERS FULL, HOWEVER THEY WERE FILLED
      port_capacity(1'b0);
      port_capacity(1'b1);

      // WRITE RATE: ONE BEAT A CYCLE, A BEAT PARTIAL IN A STORED WORD ONE CYCLE MORE
      for (int e = 0; e < 3; e++) begin
        tile_a = rng_test.below(8);
        write_rate(uop_word(OP_RWRITE, tile_a, 0, 0, 0, 31, 0), 32'h0, 5, 32);
        write_rate(uop_word(OP_CWRITE, tile_a ^ 1, e, 0, 0, 31, 0), 32'h0, 0, 32);
        write_rate(uop_word(OP_RWRITE, tile_a, 0, 0, 0, 31, 0), uop_word(OP_RWRITE, tile_a ^ 2, 0, 0, 0, 31, 0), 1, 64);
        write_rate(uop_word(OP_CWRITE, tile_a, e, 0, 0, 31, 0), uop_word(OP_CWRITE, tile_a ^ 4, e, 0, 0, 31, 0), 0, 64);
        write_rate(uop_word(OP_RWRITE, tile_a ^ 1, 0, 0, 0, 31, 0), 32'h0, 6, 64);
        write_rate(uop_word(OP_CWRITE, tile_a, e, 0, 0, 31, 0), 32'h0, 4, 64);
      end
      readback_all();

      for (int it = 0; it < 48; it++) begin
        kind = it % 4;
        tile_a = rng_test.below(8);
        tile_b = (tile_a + 1 + 2 * rng_test.below(4)) % 8;
        if (it % 12 >= 10) tile_b = (tile_a + 2 * (1 + rng_test.below(3))) % 8;
        op_a = (kind == 1) ? OP_CWRITE : OP_RWRITE;
        op_b = (kind == 0 || kind == 3) ? OP_CWRITE : ((kind == 1) ? OP_RWRITE : OP_RWRITE);
        if (kind == 3) op_a = OP_CWRITE;
        esize = rng_test.below(3);
        count_a = rng_test.below(3);
        first_a = rng_test.below(32 - count_a);
        count_b = 3 + rng_test.below(4);
        first_b = rng_test.below(32 - count_b);
        word_a = uop_word(op_a, tile_a, (op_a == OP_CWRITE) ? esize : 0, 0, first_a, count_a, 0);
        word_b = uop_word(op_b, tile_b, (op_b == OP_CWRITE) ? esize : 0, 0, first_b, count_b, 0);

        // operand beats first, the last of the first write partial
        for (int k = 0; k <= count_a; k++) begin
          opnd_data_queue.push_back(rng_test.next512());
          opnd_mask_queue.push_back(k == count_a ? make_mask(2 + 2 * rng_test.below(3)) : make_mask(0));
        end
        for (int k = 0; k <= count_b; k++) begin
          opnd_data_queue.push_back(rng_test.next512());
          opnd_mask_queue.push_back(make_mask(rng_test.chance(50) ? 0 : -1));
        end
        cycle(12);
        if (vif.opnd_ready) fail("operand port still ready with beats waiting and no write micro-op");

        // the two writes back to back
        uop_queue.push_back(word_a);
        uop_queue.push_back(word_b);
        wait_quiet();
        read_tile(tile_a);
        read_tile(tile_b);
        issue(OP_CREAD, tile_a, esize, 8'hff, 0, 31, 0);
        wait_quiet();
      end

      // A READ RIGHT BEHIND EACH KIND OF WRITE TO ITS TILE
      for (int it = 0; it < 36; it++) begin
        write_then_read(it % 3, (it / 3) % 2 == 1, (it / 6) % 3 == 2);
      end
      readback_all();

      // THE SAME WITH GAPS AND BACK-PRESSURE IN A RANDOM STREAM OF WRITES
      res_ready_pct = 70;
      opnd_gap = 20;
      for (int it = 0; it < 150; it++) begin
        tile_a = rng_test.below(8);
        count_a = rng_test.below(4);
        first_a = rng_test.below(32 - count_a);
        if (rng_test.chance(50)) begin
          issue(OP_RWRITE, tile_a, 0, 0, first_a, count_a, 0, -1);
        end else begin
          issue(OP_CWRITE, tile_a, rng_test.below(3), 0, first_a, count_a, 0, -1);
        end
        if (rng_test.chance(20)) issue(OP_CREAD, rng_test.below(8), rng_test.below(3), 8'hff, first_a, count_a, 0);
      end
      wait_quiet();
      res_ready_pct = 100;
      opnd_gap = 0;
      readback_all();
    endtask

    // COUNTER WRITE AT THE EDGE OF AN EVENT
    // The UOP_COUNT write is pending when the core reset ends, so it is
    // performed at R + 5, the edge at which the first micro-op is accepted.
    // reg_req must rise 16 edges or more before R + 5: the front end takes up
    // to two reg_clk cycles and the clk end's synchronizer two edges. A second
    // micro-op at R + 6 must be counted, which shows at the ports that the
    // write was not performed later.
    task counter_write_at_open(bit power_up, int uops);
      logic [31:0] data;
      logic [31:0] expected;
      longint first;
      longint raised;
      probe_uop_edge = -1;
      probe_armed = 1'b1;
      write_at_open = 1'b1;
      if (power_up) begin
        // edge 1 already samples rst_n low, and reg_req rises as reg_rst_n is released
        rst_hold = 31;
        reg_start(1'b1, REG_UOP_COUNT, 32'h0000_9000, 1'b1);
        issue(OP_RREAD, 0, 0, 8'hff, 0, 0, 0);
        if (uops > 1) issue(OP_RREAD, 1, 0, 8'hff, 1, 0, 0);
      end else begin
        core_reset_pulse(32);
        issue(OP_RREAD, 0, 0, 8'hff, 0, 0, 0);
        if (uops > 1) issue(OP_RREAD, 1, 0, 8'hff, 1, 0, 0);
        cycle(4);
        // with no extra setup cycle, reg_req rises at the second reg_clk edge, about S1 + 9
        reg_start(1'b1, REG_UOP_COUNT, 32'h0000_9000, 1'b1);
      end
      reg_finish();
      raised = reg_req_edge;
      wait_quiet();
      probe_armed = 1'b0;
      first = closed_until + 1;

      // LINE-UP
      if (!reg_cmd_applied) fail("the UOP_COUNT write was not pending at R + 5");
      if (raised > first - 16) begin
        fail($sformatf("reg_req rose at edge %0d, too late for the write to be performed at R + 5 (edge %0d)", raised, first));
      end
      if (probe_uop_edge != first) begin
        fail($sformatf("micro-op accepted at edge %0d, not at R + 5 (edge %0d), so it cannot meet the write", probe_uop_edge, first));
      end
      if (uops > 1 && uop_edge != first + 1) begin
        fail($sformatf("second micro-op accepted at edge %0d, not at R + 6 (edge %0d)", uop_edge, first + 1));
      end
      if (counter_on() && (counter_write_edge[0] != first || !counter_write_met[0])) begin
        fail($sformatf("counter: UOP_COUNT written at edge %0d, not with the micro-op accepted at R + 5 (edge %0d)", counter_write_edge[0], first));
      end

      // COUNT
      expected = 32'h0000_9000 + 32'(uops - 1);
      if (model.read_value(REG_UOP_COUNT) != expected) begin
        fail($sformatf("model UOP_COUNT %h, expected %h", model.read_value(REG_UOP_COUNT), expected));
      end
      register_read(REG_UOP_COUNT, data);
      if (data == expected + 32'h1) begin
        fail($sformatf("UOP_COUNT reads %h, expected %h: the micro-op accepted at R + 5, the edge of the write, was counted", data, expected));
      end else if (uops > 1 && data == expected - 32'h1) begin
        fail($sformatf("UOP_COUNT reads %h, expected %h: the write was performed after R + 5 and did not meet the first micro-op", data, expected));
      end else if (data != expected) begin
        fail($sformatf("UOP_COUNT reads %h, expected %h", data, expected));
      end
      if (!failed) begin
        $display("tsu_tb: UOP_COUNT write raised at edge %0d and performed at R + 5 (edge %0d), micro-ops accepted from that edge %0d, reads %h",
                 raised, first, uops, data);
      end
      reg_check(REG_RESULT_COUNT);
      reg_check_status();
      register_write(REG_STATUS, 32'h2);
    endtask

    // RESULT_COUNT written in a burst of result beats, one at every edge. The
    // edge of the write is not seen at the ports, so the count is checked
    // only within the beats between request and acknowledge; the counter tap
    // checks it exactly.
    task counter_write_in_burst(output bit every_edge);
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] span;
      longint seen;
      int gaps;
      wait_quiet();
      issue(OP_RREAD, 0, 0, 8'hff, 0, 31, 0);
      issue(OP_RREAD, 2, 0, 8'hff, 0, 31, 0);
      seen = results_checked;
      while (results_checked < seen + 4 && !failed) cycle(1);
      value = rng_test.next32();
      reg_start(1'b1, REG_RESULT_COUNT, value);
      gaps = 0;
      while (!reg_cmd_done && !failed) begin
        cycle(1);
        if (reg_state == REG_REQUEST && !(prev_res_valid && prev_res_ready)) gaps++;
      end
      every_edge = gaps == 0;
      span = reg_hi_results - reg_lo_results;
      wait_quiet();
      register_read(REG_RESULT_COUNT, data);
      if (!in_range(data, model.result_count, model.result_count + span)) begin
        fail($sformatf("RESULT_COUNT reads %h after a write of %h in a burst, outside %h to %h",
                       data, value, model.result_count, model.result_count + span));
      end
      model.result_count = data;
    endtask

    task test_counter_write();
      int lined_up;
      bit every_edge;
      edge_limit = 20000;

      // POWER-UP RESET OF 32 CYCLES
      counter_write_at_open(1'b1, 1);

      // CORE RESETS ALONE, AT OTHER PHASES OF reg_clk
      for (int it = 0; it < 6; it++) begin
        wait_quiet();
        cycle(rng_test.below(9));
        counter_write_at_open(1'b0, 1 + it % 2);
      end

      // RESULT_COUNT IN A RESULT BURST
      lined_up = 0;
      for (int it = 0; it < 3; it++) begin
        counter_write_in_burst(every_edge);
        if (every_edge) lined_up++;
      end
      $display("tsu_tb: RESULT_COUNT written in 3 result bursts, %0d with a beat at every edge from request to acknowledge", lined_up);
      if (counter_on() && counter_met_checked[1] == 0) begin
        fail("counter: no RESULT_COUNT write met a result transfer, so the check was not exercised");
      end
      wait_quiet();
      for (int i = 0; i < 10; i++) reg_check(8'(i));
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "uops": test_uops();
        "random": test_random();
        "registers": test_registers();
        "illegal": test_illegal();
        "bist": test_bist();
        "core_reset": test_core_reset();
        "reg_reset": test_reg_reset();
        "partial_write": test_partial_write();
        "counter_write": test_counter_write();
        default: fail("unknown test");
      endcase
    endtask

    // START
    function new(virtual tsu_bench_if vif_in);
      real period_arg;
      int seed_arg;
      string test_arg;
      string fault_arg;
      vif = vif_in;
      for (int b = 0; b < 8; b++) begin
        rst_level[b] = 1'b0;
        scan_level[b] = 1'b0;
        chain_la_prev[b] = 1'b0;
        chain_cmd_edge[b] = -1;
        chain_pop_edge[b] = -1;
        for (int side = 0; side < 2; side++) begin
          for (int age = 0; age < 2; age++) begin
            chain_wr_valid[b][side][age] = 1'b0;
            chain_wr_kind[b][side][age] = 0;
            chain_wr_parity[b][side][age] = 1'b0;
            chain_wr_word[b][side][age] = '0;
          end
        end
      end
      for (int kind = 0; kind < 3; kind++) begin
        for (int age = 0; age < 2; age++) begin
          for (int engine = 0; engine < 2; engine++) chain_write_read[kind][age][engine] = 0;
        end
      end
      for (int k = 0; k < 2; k++) begin
        counter_prior_write[k] = 1'b0;
        counter_tracking[k] = 1'b0;
        counter_met[k] = 1'b0;
        counter_write_edge[k] = -1;
        counter_write_met[k] = 1'b0;
        counter_met_writes[k] = 0;
        counter_met_checked[k] = 0;
      end
      if ($value$plusargs("period_ns=%f", period_arg)) clk_period = period_arg;
      if ($value$plusargs("seed=%d", seed_arg)) seed = seed_arg;
      if ($value$plusargs("test=%s", test_arg)) test_name = test_arg;
      if ($value$plusargs("sram_fault=%s", fault_arg)) fault_path = fault_arg;
      if ($value$plusargs("sram_fault_zero=%s", fault_arg)) fault_zero_path = fault_arg;
      trace = $test$plusargs("trace");
      model = new();
      rng_test = new(longint'(seed) * 3 + 1);
      rng_core = new(longint'(seed) * 3 + 2);
      rng_reg = new(longint'(seed) * 3 + 3);
      reg_phase = 0.05 + 0.001 * real'(rng_reg.below(3900));
      if (fault_path != "") apply_fault_path(fault_path);
      if (fault_zero_path != "") apply_fault_path(fault_zero_path);
      $display("tsu_tb: test %s seed %0d clk %0.4f ns reg_clk phase %0.3f ns", test_name, seed, clk_period, reg_phase);
    endfunction

    task run();
      fork
        core_loop();
        reg_loop();
      join_none
      run_test();
      if (!failed) begin
        $display("tsu_tb: %0d result beats checked, %0d clk cycles", results_checked, cur_edge);
        chain_summary();
        counter_summary();
        $display("BENCH PASS");
      end
    endtask

  endclass

endpackage
