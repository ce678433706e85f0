// Bank partition: two SRAMs, read-return queues and one crossbar slice.
module tsu_bank
  import tsu_pkg::*;
(
  // LEFT EDGE
  input  logic         clk,
  input  logic [2:0]   bank_id,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic [1:0]   bist_fail,

  // COMMANDS IN
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ctl_wr_la,
  input  logic         ctl_row_valid,
  input  logic         ctl_row_write,
  input  logic         ctl_row_fill,
  input  logic         ctl_row_parity,
  input  logic [6:0]   ctl_row_addr,
  input  logic         ctl_col_valid,
  input  logic         ctl_col_write,
  input  logic         ctl_col_parity,
  input  logic [1:0]   ctl_col_tile,
  input  logic [2:0]   ctl_col_strip,
  input  logic [1:0]   ctl_col_group,
  input  logic [1:0]   ctl_col_esize,
  input  logic         ctl_pop_valid,
  input  logic         ctl_pop_port,
  input  logic [1:0]   ctl_pop_mode,
  input  logic [1:0]   ctl_pop_esize,
  input  logic [2:0]   ctl_pop_shift,
  input  logic [5:0]   ctl_pop_index,
  input  logic [7:0]   ctl_pop_lanes,
  input  logic         ctl_bist_valid,
  input  logic         ctl_bist_write,
  input  logic         ctl_bist_data,
  input  logic [6:0]   ctl_bist_addr,
  input  logic         ctl_bist_clear,

  // COMMANDS OUT
  output logic         rst_n_thru,
  output logic         scan_en_thru,
  output logic         ctl_wr_la_thru,
  output logic         ctl_row_valid_thru,
  output logic         ctl_row_write_thru,
  output logic         ctl_row_fill_thru,
  output logic         ctl_row_parity_thru,
  output logic [6:0]   ctl_row_addr_thru,
  output logic         ctl_col_valid_thru,
  output logic         ctl_col_write_thru,
  output logic         ctl_col_parity_thru,
  output logic [1:0]   ctl_col_tile_thru,
  output logic [2:0]   ctl_col_strip_thru,
  output logic [1:0]   ctl_col_group_thru,
  output logic [1:0]   ctl_col_esize_thru,
  output logic         ctl_pop_valid_thru,
  output logic         ctl_pop_port_thru,
  output logic [1:0]   ctl_pop_mode_thru,
  output logic [1:0]   ctl_pop_esize_thru,
  output logic [2:0]   ctl_pop_shift_thru,
  output logic [5:0]   ctl_pop_index_thru,
  output logic [7:0]   ctl_pop_lanes_thru,
  output logic         ctl_bist_valid_thru,
  output logic         ctl_bist_write_thru,
  output logic         ctl_bist_data_thru,
  output logic [6:0]   ctl_bist_addr_thru,
  output logic         ctl_bist_clear_thru,

  // WRITE BUS
  input  logic [511:0] wbus_data,
  input  logic [63:0]  wbus_mask,
  output logic [511:0] wbus_data_thru,
  output logic [63:0]  wbus_mask_thru,

  // FILL WORDS
  input  logic [191:0] fill_word,        // own word at [63:0]
  output logic [127:0] fill_word_thru,

  // RESULT LANES
  input  logic [127:0] lane_chain,
  output logic [191:0] lane_data,        // own lane at [63:0]

  // READ BUS
  input  logic [511:0] rbus_data,
  output logic [511:0] rbus_data_thru,

  // READ DATA
  input  logic [127:0] bank_rdata_chain,
  output logic [191:0] bank_rdata        // own queue head at [63:0]
);

  // COMMANDS
  logic       reset_stage0;
  logic       reset_stage1;
  logic [1:0] command_next;
  logic [1:0] row_sram;
  logic       row_write;
  logic       row_fill;
  logic [6:0] row_addr;
  logic [2:0] row_rotate;
  logic [1:0] col_sram;
  logic       col_write;
  logic [6:0] col_addr;
  logic [2:0] col_row;
  logic [1:0] col_esize;
  logic       bist_valid;
  logic       bist_write;
  logic       bist_data;
  logic [6:0] bist_addr;
  logic       bist_clear;
  logic       row_push_next;
  logic       row_push_parity;
  logic       col_push_next;
  logic       col_push_parity;
  logic       pop_valid;
  logic       pop_port;
  logic [7:0][2:0] pop_chunk;
  logic [2:0] pop_base;
  logic [2:0] pop_element_mask;
  logic       pop_lane_enable;

  tsu_bank_cmd u_cmd (
    .clk              (clk),
    .rst_n            (rst_n),
    .bank_id          (bank_id),
    .ctl_row_valid    (ctl_row_valid),
    .ctl_row_write    (ctl_row_write),
    .ctl_row_fill     (ctl_row_fill),
    .ctl_row_parity   (ctl_row_parity),
    .ctl_row_addr     (ctl_row_addr),
    .ctl_col_valid    (ctl_col_valid),
    .ctl_col_write    (ctl_col_write),
    .ctl_col_parity   (ctl_col_parity),
    .ctl_col_tile     (ctl_col_tile),
    .ctl_col_strip    (ctl_col_strip),
    .ctl_col_group    (ctl_col_group),
    .ctl_col_esize    (ctl_col_esize),
    .ctl_pop_valid    (ctl_pop_valid),
    .ctl_pop_port     (ctl_pop_port),
    .ctl_pop_mode     (ctl_pop_mode),
    .ctl_pop_esize    (ctl_pop_esize),
    .ctl_pop_shift    (ctl_pop_shift),
    .ctl_pop_index    (ctl_pop_index),
    .ctl_pop_lanes    (ctl_pop_lanes),
    .ctl_bist_valid   (ctl_bist_valid),
    .ctl_bist_write   (ctl_bist_write),
    .ctl_bist_data    (ctl_bist_data),
    .ctl_bist_addr    (ctl_bist_addr),
    .ctl_bist_clear   (ctl_bist_clear),
    .reset_stage0     (reset_stage0),
    .reset_stage1     (reset_stage1),
    .command_next     (command_next),
    .row_sram         (row_sram),
    .row_write        (row_write),
    .row_fill         (row_fill),
    .row_addr         (row_addr),
    .row_rotate       (row_rotate),
    .col_sram         (col_sram),
    .col_write        (col_write),
    .col_addr         (col_addr),
    .col_row          (col_row),
    .col_esize        (col_esize),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_data        (bist_data),
    .bist_addr        (bist_addr),
    .bist_clear       (bist_clear),
    .row_push_next    (row_push_next),
    .row_push_parity  (row_push_parity),
    .col_push_next    (col_push_next),
    .col_push_parity  (col_push_parity),
    .pop_valid        (pop_valid),
    .pop_port         (pop_port),
    .pop_chunk        (pop_chunk),
    .pop_base         (pop_base),
    .pop_element_mask (pop_element_mask),
    .pop_lane_enable  (pop_lane_enable)
  );

  // WRITE SIDE
  logic [63:0] row_word;
  logic [7:0]  row_mask;
  logic [63:0] col_word;
  logic [7:0]  col_mask;

  tsu_slice_write u_slice_write (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_stage0    (reset_stage0),
    .write_lookahead (ctl_wr_la),
    .wbus_data       (wbus_data),
    .wbus_mask       (wbus_mask),
    .fill_word       (fill_word[63:0]),
    .row_fill        (row_fill),
    .row_rotate      (row_rotate),
    .col_row         (col_row),
    .col_esize       (col_esize),
    .row_word        (row_word),
    .row_mask        (row_mask),
    .col_word        (col_word),
    .col_mask        (col_mask)
  );

  // SRAM REQUESTS
  // The top never sends both ports to one parity in the same cycle.
  logic [1:0]       request_valid;
  logic [1:0]       request_write;
  logic [1:0][6:0]  request_addr;
  logic [1:0][63:0] request_word;
  logic [1:0][7:0]  request_mask;

  for (genvar p = 0; p < 2; p++) begin : g_request
    assign request_valid[p] = row_sram[p] || col_sram[p];
    assign request_write[p] = row_sram[p] ? row_write : col_write;
    assign request_addr[p]  = row_sram[p] ? row_addr : col_addr;
    assign request_word[p]  = row_sram[p] ? row_word : col_word;
    assign request_mask[p]  = row_sram[p] ? row_mask : col_mask;
  end

  // MERGE AND SRAMS
  logic [63:0] background;
  logic [1:0]  merge_start;
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [1:0][6:0]  sram_addr;
  logic [1:0][63:0] sram_data;
  logic [63:0] even_data;
  logic [63:0] odd_data;

  tsu_merge u_merge_even (
    .clk           (clk),
    .reset_stage1  (reset_stage1),
    .request_valid (request_valid[0]),
    .request_write (request_write[0]),
    .request_addr  (request_addr[0]),
    .request_word  (request_word[0]),
    .request_mask  (request_mask[0]),
    .read_data     (even_data),
    .merge_start   (merge_start[0]),
    .sram_enable   (sram_enable[0]),
    .sram_write    (sram_write[0]),
    .sram_addr     (sram_addr[0]),
    .sram_data     (sram_data[0])
  );

  tsu_merge u_merge_odd (
    .clk           (clk),
    .reset_stage1  (reset_stage1),
    .request_valid (request_valid[1]),
    .request_write (request_write[1]),
    .request_addr  (request_addr[1]),
    .request_word  (request_word[1]),
    .request_mask  (request_mask[1]),
    .read_data     (odd_data),
    .merge_start   (merge_start[1]),
    .sram_enable   (sram_enable[1]),
    .sram_write    (sram_write[1]),
    .sram_addr     (sram_addr[1]),
    .sram_data     (sram_data[1])
  );

  tsu_sram u_sram_even (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset_stage0 (reset_stage0),
    .access_next  (command_next[0] || merge_start[0]),
    .enable       (sram_enable[0]),
    .write        (sram_write[0]),
    .addr         (sram_addr[0]),
    .data         (sram_data[0]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_word    (background),
    .read_data    (even_data)
  );

  tsu_sram u_sram_odd (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset_stage0 (reset_stage0),
    .access_next  (command_next[1] || merge_start[1]),
    .enable       (sram_enable[1]),
    .write        (sram_write[1]),
    .addr         (sram_addr[1]),
    .data         (sram_data[1]),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_word    (background),
    .read_data    (odd_data)
  );

  // BIST
  tsu_bank_bist u_bist (
    .clk          (clk),
    .reset_stage1 (reset_stage1),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .even_data    (even_data),
    .odd_data     (odd_data),
    .background   (background),
    .bist_fail    (bist_fail)
  );

  // READ-RETURN QUEUES
  logic [63:0] row_head;
  logic [63:0] col_head;

  tsu_rrq u_rrq_row (
    .clk          (clk),
    .reset_stage1 (reset_stage1),
    .push         (row_push_next),
    .push_data    (row_push_parity ? odd_data : even_data),
    .pop          (pop_valid && !pop_port),
    .head         (row_head)
  );

  tsu_rrq u_rrq_col (
    .clk          (clk),
    .reset_stage1 (reset_stage1),
    .push         (col_push_next),
    .push_data    (col_push_parity ? odd_data : even_data),
    .pop          (pop_valid && pop_port),
    .head         (col_head)
  );

  assign bank_rdata[63:0] = pop_port ? col_head : row_head;

  // READ SIDE
  tsu_slice_read u_slice_read (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset_stage0     (reset_stage0),
    .pop_lookahead    (ctl_pop_valid),
    .pop_valid        (pop_valid),
    .pop_chunk        (pop_chunk),
    .pop_base         (pop_base),
    .pop_element_mask (pop_element_mask),
    .pop_lane_enable  (pop_lane_enable),
    .rbus_data        (rbus_data),
    .lane_data        (lane_data[63:0])
  );

  // FEEDTHROUGHS
  // Bits that cross the copy are re-driven by kit cells, because a plain
  // assign would leave both ports on one net with no buffer between them.
  tsu_feedthrough #(.WIDTH(60)) u_command_thru (
    .data_in  ({rst_n,
                scan_en,
                ctl_wr_la,
                ctl_row_valid,
                ctl_row_write,
                ctl_row_fill,
                ctl_row_parity,
                ctl_row_addr,
                ctl_col_valid,
                ctl_col_write,
                ctl_col_parity,
                ctl_col_tile,
                ctl_col_strip,
                ctl_col_group,
                ctl_col_esize,
                ctl_pop_valid,
                ctl_pop_port,
                ctl_pop_mode,
                ctl_pop_esize,
                ctl_pop_shift,
                ctl_pop_index,
                ctl_pop_lanes,
                ctl_bist_valid,
                ctl_bist_write,
                ctl_bist_data,
                ctl_bist_addr,
                ctl_bist_clear}),
    .data_out ({rst_n_thru,
                scan_en_thru,
                ctl_wr_la_thru,
                ctl_row_valid_thru,
                ctl_row_write_thru,
                ctl_row_fill_thru,
                ctl_row_parity_thru,
                ctl_row_addr_thru,
                ctl_col_valid_thru,
                ctl_col_write_thru,
                ctl_col_parity_thru,
                ctl_col_tile_thru,
                ctl_col_strip_thru,
                ctl_col_group_thru,
                ctl_col_esize_thru,
                ctl_pop_valid_thru,
                ctl_pop_port_thru,
                ctl_pop_mode_thru,
                ctl_pop_esize_thru,
                ctl_pop_shift_thru,
                ctl_pop_index_thru,
                ctl_pop_lanes_thru,
                ctl_bist_valid_thru,
                ctl_bist_write_thru,
                ctl_bist_data_thru,
                ctl_bist_addr_thru,
                ctl_bist_clear_thru})
  );

  tsu_feedthrough #(.WIDTH(512)) u_wbus_data_thru (
    .data_in  (wbus_data),
    .data_out (wbus_data_thru)
  );

  tsu_feedthrough #(.WIDTH(64)) u_wbus_mask_thru (
    .data_in  (wbus_mask),
    .data_out (wbus_mask_thru)
  );

  tsu_feedthrough #(.WIDTH(128)) u_fill_word_thru (
    .data_in  (fill_word[191:64]),
    .data_out (fill_word_thru)
  );

  tsu_feedthrough #(.WIDTH(128)) u_lane_thru (
    .data_in  (lane_chain),
    .data_out (lane_data[191:64])
  );

  tsu_feedthrough #(.WIDTH(512)) u_rbus_data_thru (
    .data_in  (rbus_data),
    .data_out (rbus_data_thru)
  );

  tsu_feedthrough #(.WIDTH(128)) u_rdata_thru (
    .data_in  (bank_rdata_chain),
    .data_out (bank_rdata[191:64])
  );

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = '0;

endmodule
