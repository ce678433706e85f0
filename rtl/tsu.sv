// Tile transpose and shuffle unit: top level with eight bank partitions.
module tsu
  import tsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // MICRO-OPS
  input  logic         uop_valid,
  output logic         uop_ready,
  input  logic [31:0]  uop_data,

  // L1 FILL
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [511:0] fill_data,

  // VECTOR OPERAND
  input  logic         opnd_valid,
  output logic         opnd_ready,
  input  logic [511:0] opnd_data,
  input  logic [63:0]  opnd_mask,

  // VECTOR RESULT
  output logic         res_valid,
  input  logic         res_ready,
  output logic [511:0] res_data,
  output logic [63:0]  res_mask,

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // RESET
  logic core_rst_n;
  logic bank_rst_n;
  logic ports_open;
  logic access_open;

  tsu_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .bank_rst_n  (bank_rst_n),
    .ports_open  (ports_open),
    .access_open (access_open)
  );

  // MICRO-OP QUEUE
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_illegal;
  logic        head_row;
  logic        head_column;
  logic        head_read;
  logic        head_operand;
  logic        head_fill;
  logic        head_broadcast;
  logic        head_take;
  logic        uop_accepted;
  logic        write_ahead;
  logic        queue_occupied;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_start;

  tsu_uop_queue u_uop_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ports_open     (ports_open),
    .hold_closed    (bist_busy || bist_start),
    .uop_valid      (uop_valid),
    .uop_ready      (uop_ready),
    .uop_data       (uop_data),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_illegal   (head_illegal),
    .head_row       (head_row),
    .head_column    (head_column),
    .head_read      (head_read),
    .head_operand   (head_operand),
    .head_fill      (head_fill),
    .head_broadcast (head_broadcast),
    .head_take      (head_take),
    .accepted       (uop_accepted),
    .write_ahead    (write_ahead),
    .occupied       (queue_occupied)
  );

  // OPERAND PIPELINE
  logic         operand_available;
  logic [3:0]   operand_partial;
  logic         operand_take;
  logic [BEAT_BITS-1:0] wbus_data;
  logic [MASK_BITS-1:0] wbus_mask;

  tsu_operand_pipe u_operand_pipe (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .ports_open (ports_open),
    .opnd_valid (opnd_valid),
    .opnd_ready (opnd_ready),
    .opnd_data  (opnd_data),
    .opnd_mask  (opnd_mask),
    .available  (operand_available),
    .partial    (operand_partial),
    .take       (operand_take),
    .wbus_data  (wbus_data),
    .wbus_mask  (wbus_mask)
  );

  // FILL PIPELINE
  logic             fill_available;
  logic             fill_take;
  logic [2:0]       fill_rotate;
  logic [BANKS-1:0][WORD_BITS-1:0] fill_word;

  tsu_fill_pipe u_fill_pipe (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .ports_open (ports_open),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .available  (fill_available),
    .take       (fill_take),
    .rotate     (fill_rotate),
    .fill_word  (fill_word)
  );

  // SEQUENCER
  logic       illegal_retire;
  logic       result_space;
  logic       pop_go;
  logic       sequencer_busy;
  logic       ctl_wr_la;
  logic       ctl_row_valid;
  logic       ctl_row_write;
  logic       ctl_row_fill;
  logic       ctl_row_parity;
  logic [ADDR_BITS-1:0] ctl_row_addr;
  logic       ctl_col_valid;
  logic       ctl_col_write;
  logic       ctl_col_parity;
  logic [1:0] ctl_col_tile;
  logic [2:0] ctl_col_strip;
  logic [1:0] ctl_col_group;
  logic [1:0] ctl_col_esize;
  logic       ctl_pop_valid;
  logic       ctl_pop_port;
  logic [1:0] ctl_pop_mode;
  logic [1:0] ctl_pop_esize;
  logic [2:0] ctl_pop_shift;
  logic [5:0] ctl_pop_index;
  logic [7:0] ctl_pop_lanes;

  tsu_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .head_valid        (head_valid),
    .head_fields       (head_data[28:0]),
    .head_illegal      (head_illegal),
    .head_row          (head_row),
    .head_column       (head_column),
    .head_read         (head_read),
    .head_operand      (head_operand),
    .head_fill         (head_fill),
    .head_broadcast    (head_broadcast),
    .head_take         (head_take),
    .illegal_retire    (illegal_retire),
    .write_ahead       (write_ahead),
    .operand_available (operand_available),
    .operand_partial   (operand_partial),
    .operand_take      (operand_take),
    .fill_available    (fill_available),
    .fill_take         (fill_take),
    .fill_rotate       (fill_rotate),
    .result_space      (result_space),
    .pop_go            (pop_go),
    .ctl_wr_la         (ctl_wr_la),
    .ctl_row_valid     (ctl_row_valid),
    .ctl_row_write     (ctl_row_write),
    .ctl_row_fill      (ctl_row_fill),
    .ctl_row_parity    (ctl_row_parity),
    .ctl_row_addr      (ctl_row_addr),
    .ctl_col_valid     (ctl_col_valid),
    .ctl_col_write     (ctl_col_write),
    .ctl_col_parity    (ctl_col_parity),
    .ctl_col_tile      (ctl_col_tile),
    .ctl_col_strip     (ctl_col_strip),
    .ctl_col_group     (ctl_col_group),
    .ctl_col_esize     (ctl_col_esize),
    .ctl_pop_valid     (ctl_pop_valid),
    .ctl_pop_port      (ctl_pop_port),
    .ctl_pop_mode      (ctl_pop_mode),
    .ctl_pop_esize     (ctl_pop_esize),
    .ctl_pop_shift     (ctl_pop_shift),
    .ctl_pop_index     (ctl_pop_index),
    .ctl_pop_lanes     (ctl_pop_lanes),
    .busy              (sequencer_busy)
  );

  // RESULT PIPELINE
  logic [BANKS-1:0][WORD_BITS-1:0] lane_data;
  logic             result_transfer;
  logic             result_occupied;

  tsu_result_pipe u_result_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .pop_go    (pop_go),
    .space     (result_space),
    .pop_valid (ctl_pop_valid),
    .pop_lanes (ctl_pop_lanes),
    .lane_data (lane_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_mask  (res_mask),
    .transfer  (result_transfer),
    .occupied  (result_occupied)
  );

  // MEMORY BIST
  logic       unit_busy;
  logic       ctl_bist_valid;
  logic       ctl_bist_write;
  logic       ctl_bist_data;
  logic [ADDR_BITS-1:0] ctl_bist_addr;
  logic       ctl_bist_clear;

  assign unit_busy = queue_occupied || sequencer_busy || result_occupied;

  tsu_bist_ctrl u_bist_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (bist_start),
    .unit_busy      (unit_busy),
    .ctl_bist_valid (ctl_bist_valid),
    .ctl_bist_write (ctl_bist_write),
    .ctl_bist_data  (ctl_bist_data),
    .ctl_bist_addr  (ctl_bist_addr),
    .ctl_bist_clear (ctl_bist_clear),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done)
  );

  // REGISTER PORT
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [BANKS-1:0][1:0] bist_fail;

  tsu_reg_front u_reg_front (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata)
  );

  tsu_reg_core u_reg_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access_open     (access_open),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .uop_accepted    (uop_accepted),
    .illegal_retire  (illegal_retire),
    .illegal_data    (head_data),
    .result_transfer (result_transfer),
    .busy            (unit_busy),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_start      (bist_start)
  );

  // PARTITIONS
  // Copies sit in rows of three from the bottom (0 1 2, 3 4 5, 6 7), and
  // every bus passes through them. Commands and the write bus enter the
  // top copy of each column and fill words the bottom one. Lanes leave at
  // the top of each column and read data at the left of each row, where
  // the left band's read bus register drives the read bus back into every
  // row. The scan segments run bank 0 to 7.
  logic [BANKS:0][BANK_CHAINS-1:0]  scan_link;

  assign scan_link[0] = scan_in[BANK_CHAINS-1:0];
  assign scan_out     = {1'b0, scan_link[BANKS]};

  // COMMANDS AND WRITE BUS DOWN
  // Index is the lower copy, banks 0 to 4.
  logic [4:0]                rst_n_down;
  logic [4:0]                scan_en_down;
  logic [4:0]                ctl_wr_la_down;
  logic [4:0]                ctl_row_valid_down;
  logic [4:0]                ctl_row_write_down;
  logic [4:0]                ctl_row_fill_down;
  logic [4:0]                ctl_row_parity_down;
  logic [4:0][ADDR_BITS-1:0] ctl_row_addr_down;
  logic [4:0]                ctl_col_valid_down;
  logic [4:0]                ctl_col_write_down;
  logic [4:0]                ctl_col_parity_down;
  logic [4:0][1:0]           ctl_col_tile_down;
  logic [4:0][2:0]           ctl_col_strip_down;
  logic [4:0][1:0]           ctl_col_group_down;
  logic [4:0][1:0]           ctl_col_esize_down;
  logic [4:0]                ctl_pop_valid_down;
  logic [4:0]                ctl_pop_port_down;
  logic [4:0][1:0]           ctl_pop_mode_down;
  logic [4:0][1:0]           ctl_pop_esize_down;
  logic [4:0][2:0]           ctl_pop_shift_down;
  logic [4:0][5:0]           ctl_pop_index_down;
  logic [4:0][7:0]           ctl_pop_lanes_down;
  logic [4:0]                ctl_bist_valid_down;
  logic [4:0]                ctl_bist_write_down;
  logic [4:0]                ctl_bist_data_down;
  logic [4:0][ADDR_BITS-1:0] ctl_bist_addr_down;
  logic [4:0]                ctl_bist_clear_down;
  logic [4:0][BEAT_BITS-1:0] wbus_data_down;
  logic [4:0][MASK_BITS-1:0] wbus_mask_down;

  // FILL WORDS UP
  // Index is the lower copy, banks 0 to 4.
  logic [4:0][2*WORD_BITS-1:0] fill_word_up;

  // RESULT LANES UP
  logic [BANKS-1:0][3*WORD_BITS-1:0] lane_slots;

  assign lane_data[0] = lane_slots[6][191:128];
  assign lane_data[3] = lane_slots[6][127:64];
  assign lane_data[6] = lane_slots[6][63:0];
  assign lane_data[1] = lane_slots[7][191:128];
  assign lane_data[4] = lane_slots[7][127:64];
  assign lane_data[7] = lane_slots[7][63:0];
  assign lane_data[2] = lane_slots[5][127:64];
  assign lane_data[5] = lane_slots[5][63:0];

  // READ DATA LEFT
  logic [BANKS-1:0][3*WORD_BITS-1:0] rdata_slots;
  logic [BANKS-1:0][WORD_BITS-1:0]   bank_rdata;

  assign bank_rdata[0] = rdata_slots[0][63:0];
  assign bank_rdata[1] = rdata_slots[0][127:64];
  assign bank_rdata[2] = rdata_slots[0][191:128];
  assign bank_rdata[3] = rdata_slots[3][63:0];
  assign bank_rdata[4] = rdata_slots[3][127:64];
  assign bank_rdata[5] = rdata_slots[3][191:128];
  assign bank_rdata[6] = rdata_slots[6][63:0];
  assign bank_rdata[7] = rdata_slots[6][127:64];

  // READ BUS REGISTER (E5)
  // Placed in the left band at the middle row's height. The path from a
  // queue head to the farthest copy's lane register is too long for one
  // cycle, so the read bus is registered here rather than in each copy.
  logic                 read_bus_load;
  logic [BEAT_BITS-1:0] read_bus;

  always_ff @(posedge clk) begin
    read_bus_load <= ctl_pop_valid;
  end

  always_ff @(posedge clk) begin
    if (read_bus_load) begin
      read_bus <= bank_rdata;
    end
  end

  // READ BUS RIGHT
  // Index is the copy that the bus enters.
  logic [BANKS-1:0][BEAT_BITS-1:0] rbus_entry;

  assign rbus_entry[0] = read_bus;
  assign rbus_entry[3] = read_bus;
  assign rbus_entry[6] = read_bus;

  tsu_bank u_bank0 (
    .clk                 (clk),
    .bank_id             (3'd0),
    .scan_in             (scan_link[0]),
    .scan_out            (scan_link[1]),
    .bist_fail           (bist_fail[0]),
    .rst_n               (rst_n_down[0]),
    .scan_en             (scan_en_down[0]),
    .ctl_wr_la           (ctl_wr_la_down[0]),
    .ctl_row_valid       (ctl_row_valid_down[0]),
    .ctl_row_write       (ctl_row_write_down[0]),
    .ctl_row_fill        (ctl_row_fill_down[0]),
    .ctl_row_parity      (ctl_row_parity_down[0]),
    .ctl_row_addr        (ctl_row_addr_down[0]),
    .ctl_col_valid       (ctl_col_valid_down[0]),
    .ctl_col_write       (ctl_col_write_down[0]),
    .ctl_col_parity      (ctl_col_parity_down[0]),
    .ctl_col_tile        (ctl_col_tile_down[0]),
    .ctl_col_strip       (ctl_col_strip_down[0]),
    .ctl_col_group       (ctl_col_group_down[0]),
    .ctl_col_esize       (ctl_col_esize_down[0]),
    .ctl_pop_valid       (ctl_pop_valid_down[0]),
    .ctl_pop_port        (ctl_pop_port_down[0]),
    .ctl_pop_mode        (ctl_pop_mode_down[0]),
    .ctl_pop_esize       (ctl_pop_esize_down[0]),
    .ctl_pop_shift       (ctl_pop_shift_down[0]),
    .ctl_pop_index       (ctl_pop_index_down[0]),
    .ctl_pop_lanes       (ctl_pop_lanes_down[0]),
    .ctl_bist_valid      (ctl_bist_valid_down[0]),
    .ctl_bist_write      (ctl_bist_write_down[0]),
    .ctl_bist_data       (ctl_bist_data_down[0]),
    .ctl_bist_addr       (ctl_bist_addr_down[0]),
    .ctl_bist_clear      (ctl_bist_clear_down[0]),
    .wbus_data           (wbus_data_down[0]),
    .wbus_mask           (wbus_mask_down[0]),
    .rst_n_thru          (),
    .scan_en_thru        (),
    .ctl_wr_la_thru      (),
    .ctl_row_valid_thru  (),
    .ctl_row_write_thru  (),
    .ctl_row_fill_thru   (),
    .ctl_row_parity_thru (),
    .ctl_row_addr_thru   (),
    .ctl_col_valid_thru  (),
    .ctl_col_write_thru  (),
    .ctl_col_parity_thru (),
    .ctl_col_tile_thru   (),
    .ctl_col_strip_thru  (),
    .ctl_col_group_thru  (),
    .ctl_col_esize_thru  (),
    .ctl_pop_valid_thru  (),
    .ctl_pop_port_thru   (),
    .ctl_pop_mode_thru   (),
    .ctl_pop_esize_thru  (),
    .ctl_pop_shift_thru  (),
    .ctl_pop_index_thru  (),
    .ctl_pop_lanes_thru  (),
    .ctl_bist_valid_thru (),
    .ctl_bist_write_thru (),
    .ctl_bist_data_thru  (),
    .ctl_bist_addr_thru  (),
    .ctl_bist_clear_thru (),
    .wbus_data_thru      (),
    .wbus_mask_thru      (),
    .fill_word           ({fill_word[6], fill_word[3], fill_word[0]}),
    .fill_word_thru      (fill_word_up[0]),
    .lane_chain          ('0),
    .lane_data           (lane_slots[0]),
    .rbus_data           (rbus_entry[0]),
    .rbus_data_thru      (rbus_entry[1]),
    .bank_rdata_chain    (rdata_slots[1][127:0]),
    .bank_rdata          (rdata_slots[0])
  );

  tsu_bank u_bank1 (
    .clk                 (clk),
    .bank_id             (3'd1),
    .scan_in             (scan_link[1]),
    .scan_out            (scan_link[2]),
    .bist_fail           (bist_fail[1]),
    .rst_n               (rst_n_down[1]),
    .scan_en             (scan_en_down[1]),
    .ctl_wr_la           (ctl_wr_la_down[1]),
    .ctl_row_valid       (ctl_row_valid_down[1]),
    .ctl_row_write       (ctl_row_write_down[1]),
    .ctl_row_fill        (ctl_row_fill_down[1]),
    .ctl_row_parity      (ctl_row_parity_down[1]),
    .ctl_row_addr        (ctl_row_addr_down[1]),
    .ctl_col_valid       (ctl_col_valid_down[1]),
    .ctl_col_write       (ctl_col_write_down[1]),
    .ctl_col_parity      (ctl_col_parity_down[1]),
    .ctl_col_tile        (ctl_col_tile_down[1]),
    .ctl_col_strip       (ctl_col_strip_down[1]),
    .ctl_col_group       (ctl_col_group_down[1]),
    .ctl_col_esize       (ctl_col_esize_down[1]),
    .ctl_pop_valid       (ctl_pop_valid_down[1]),
    .ctl_pop_port        (ctl_pop_port_down[1]),
    .ctl_pop_mode        (ctl_pop_mode_down[1]),
    .ctl_pop_esize       (ctl_pop_esize_down[1]),
    .ctl_pop_shift       (ctl_pop_shift_down[1]),
    .ctl_pop_index       (ctl_pop_index_down[1]),
    .ctl_pop_lanes       (ctl_pop_lanes_down[1]),
    .ctl_bist_valid      (ctl_bist_valid_down[1]),
    .ctl_bist_write      (ctl_bist_write_down[1]),
    .ctl_bist_data       (ctl_bist_data_down[1]),
    .ctl_bist_addr       (ctl_bist_addr_down[1]),
    .ctl_bist_clear      (ctl_bist_clear_down[1]),
    .wbus_data           (wbus_data_down[1]),
    .wbus_mask           (wbus_mask_down[1]),
    .rst_n_thru          (),
    .scan_en_thru        (),
    .ctl_wr_la_thru      (),
    .ctl_row_valid_thru  (),
    .ctl_row_write_thru  (),
    .ctl_row_fill_thru   (),
    .ctl_row_parity_thru (),
    .ctl_row_addr_thru   (),
    .ctl_col_valid_thru  (),
    .ctl_col_write_thru  (),
    .ctl_col_parity_thru (),
    .ctl_col_tile_thru   (),
    .ctl_col_strip_thru  (),
    .ctl_col_group_thru  (),
    .ctl_col_esize_thru  (),
    .ctl_pop_valid_thru  (),
    .ctl_pop_port_thru   (),
    .ctl_pop_mode_thru   (),
    .ctl_pop_esize_thru  (),
    .ctl_pop_shift_thru  (),
    .ctl_pop_index_thru  (),
    .ctl_pop_lanes_thru  (),
    .ctl_bist_valid_thru (),
    .ctl_bist_write_thru (),
    .ctl_bist_data_thru  (),
    .ctl_bist_addr_thru  (),
    .ctl_bist_clear_thru (),
    .wbus_data_thru      (),
    .wbus_mask_thru      (),
    .fill_word           ({fill_word[7], fill_word[4], fill_word[1]}),
    .fill_word_thru      (fill_word_up[1]),
    .lane_chain          ('0),
    .lane_data           (lane_slots[1]),
    .rbus_data           (rbus_entry[1]),
    .rbus_data_thru      (rbus_entry[2]),
    .bank_rdata_chain    (rdata_slots[2][127:0]),
    .bank_rdata          (rdata_slots[1])
  );

  tsu_bank u_bank2 (
    .clk                 (clk),
    .bank_id             (3'd2),
    .scan_in             (scan_link[2]),
    .scan_out            (scan_link[3]),
    .bist_fail           (bist_fail[2]),
    .rst_n               (rst_n_down[2]),
    .scan_en             (scan_en_down[2]),
    .ctl_wr_la           (ctl_wr_la_down[2]),
    .ctl_row_valid       (ctl_row_valid_down[2]),
    .ctl_row_write       (ctl_row_write_down[2]),
    .ctl_row_fill        (ctl_row_fill_down[2]),
    .ctl_row_parity      (ctl_row_parity_down[2]),
    .ctl_row_addr        (ctl_row_addr_down[2]),
    .ctl_col_valid       (ctl_col_valid_down[2]),
    .ctl_col_write       (ctl_col_write_down[2]),
    .ctl_col_parity      (ctl_col_parity_down[2]),
    .ctl_col_tile        (ctl_col_tile_down[2]),
    .ctl_col_strip       (ctl_col_strip_down[2]),
    .ctl_col_group       (ctl_col_group_down[2]),
    .ctl_col_esize       (ctl_col_esize_down[2]),
    .ctl_pop_valid       (ctl_pop_valid_down[2]),
    .ctl_pop_port        (ctl_pop_port_down[2]),
    .ctl_pop_mode        (ctl_pop_mode_down[2]),
    .ctl_pop_esize       (ctl_pop_esize_down[2]),
    .ctl_pop_shift       (ctl_pop_shift_down[2]),
    .ctl_pop_index       (ctl_pop_index_down[2]),
    .ctl_pop_lanes       (ctl_pop_lanes_down[2]),
    .ctl_bist_valid      (ctl_bist_valid_down[2]),
    .ctl_bist_write      (ctl_bist_write_down[2]),
    .ctl_bist_data       (ctl_bist_data_down[2]),
    .ctl_bist_addr       (ctl_bist_addr_down[2]),
    .ctl_bist_clear      (ctl_bist_clear_down[2]),
    .wbus_data           (wbus_data_down[2]),
    .wbus_mask           (wbus_mask_down[2]),
    .rst_n_thru          (),
    .scan_en_thru        (),
    .ctl_wr_la_thru      (),
    .ctl_row_valid_thru  (),
    .ctl_row_write_thru  (),
    .ctl_row_fill_thru   (),
    .ctl_row_parity_thru (),
    .ctl_row_addr_thru   (),
    .ctl_col_valid_thru  (),
    .ctl_col_write_thru  (),
    .ctl_col_parity_thru (),
    .ctl_col_tile_thru   (),
    .ctl_col_strip_thru  (),
    .ctl_col_group_thru  (),
    .ctl_col_esize_thru  (),
    .ctl_pop_valid_thru  (),
    .ctl_pop_port_thru   (),
    .ctl_pop_mode_thru   (),
    .ctl_pop_esize_thru  (),
    .ctl_pop_shift_thru  (),
    .ctl_pop_index_thru  (),
    .ctl_pop_lanes_thru  (),
    .ctl_bist_valid_thru (),
    .ctl_bist_write_thru (),
    .ctl_bist_data_thru  (),
    .ctl_bist_addr_thru  (),
    .ctl_bist_clear_thru (),
    .wbus_data_thru      (),
    .wbus_mask_thru      (),
    .fill_word           ({64'b0, fill_word[5], fill_word[2]}),
    .fill_word_thru      (fill_word_up[2]),
    .lane_chain          ('0),
    .lane_data           (lane_slots[2]),
    .rbus_data           (rbus_entry[2]),
    .rbus_data_thru      (),
    .bank_rdata_chain    ('0),
    .bank_rdata          (rdata_slots[2])
  );

  tsu_bank u_bank3 (
    .clk                 (clk),
    .bank_id             (3'd3),
    .scan_in             (scan_link[3]),
    .scan_out            (scan_link[4]),
    .bist_fail           (bist_fail[3]),
    .rst_n               (rst_n_down[3]),
    .scan_en             (scan_en_down[3]),
    .ctl_wr_la           (ctl_wr_la_down[3]),
    .ctl_row_valid       (ctl_row_valid_down[3]),
    .ctl_row_write       (ctl_row_write_down[3]),
    .ctl_row_fill        (ctl_row_fill_down[3]),
    .ctl_row_parity      (ctl_row_parity_down[3]),
    .ctl_row_addr        (ctl_row_addr_down[3]),
    .ctl_col_valid       (ctl_col_valid_down[3]),
    .ctl_col_write       (ctl_col_write_down[3]),
    .ctl_col_parity      (ctl_col_parity_down[3]),
    .ctl_col_tile        (ctl_col_tile_down[3]),
    .ctl_col_strip       (ctl_col_strip_down[3]),
    .ctl_col_group       (ctl_col_group_down[3]),
    .ctl_col_esize       (ctl_col_esize_down[3]),
    .ctl_pop_valid       (ctl_pop_valid_down[3]),
    .ctl_pop_port        (ctl_pop_port_down[3]),
    .ctl_pop_mode        (ctl_pop_mode_down[3]),
    .ctl_pop_esize       (ctl_pop_esize_down[3]),
    .ctl_pop_shift       (ctl_pop_shift_down[3]),
    .ctl_pop_index       (ctl_pop_index_down[3]),
    .ctl_pop_lanes       (ctl_pop_lanes_down[3]),
    .ctl_bist_valid      (ctl_bist_valid_down[3]),
    .ctl_bist_write      (ctl_bist_write_down[3]),
    .ctl_bist_data       (ctl_bist_data_down[3]),
    .ctl_bist_addr       (ctl_bist_addr_down[3]),
    .ctl_bist_clear      (ctl_bist_clear_down[3]),
    .wbus_data           (wbus_data_down[3]),
    .wbus_mask           (wbus_mask_down[3]),
    .rst_n_thru          (rst_n_down[0]),
    .scan_en_thru        (scan_en_down[0]),
    .ctl_wr_la_thru      (ctl_wr_la_down[0]),
    .ctl_row_valid_thru  (ctl_row_valid_down[0]),
    .ctl_row_write_thru  (ctl_row_write_down[0]),
    .ctl_row_fill_thru   (ctl_row_fill_down[0]),
    .ctl_row_parity_thru (ctl_row_parity_down[0]),
    .ctl_row_addr_thru   (ctl_row_addr_down[0]),
    .ctl_col_valid_thru  (ctl_col_valid_down[0]),
    .ctl_col_write_thru  (ctl_col_write_down[0]),
    .ctl_col_parity_thru (ctl_col_parity_down[0]),
    .ctl_col_tile_thru   (ctl_col_tile_down[0]),
    .ctl_col_strip_thru  (ctl_col_strip_down[0]),
    .ctl_col_group_thru  (ctl_col_group_down[0]),
    .ctl_col_esize_thru  (ctl_col_esize_down[0]),
    .ctl_pop_valid_thru  (ctl_pop_valid_down[0]),
    .ctl_pop_port_thru   (ctl_pop_port_down[0]),
    .ctl_pop_mode_thru   (ctl_pop_mode_down[0]),
    .ctl_pop_esize_thru  (ctl_pop_esize_down[0]),
    .ctl_pop_shift_thru  (ctl_pop_shift_down[0]),
    .ctl_pop_index_thru  (ctl_pop_index_down[0]),
    .ctl_pop_lanes_thru  (ctl_pop_lanes_down[0]),
    .ctl_bist_valid_thru (ctl_bist_valid_down[0]),
    .ctl_bist_write_thru (ctl_bist_write_down[0]),
    .ctl_bist_data_thru  (ctl_bist_data_down[0]),
    .ctl_bist_addr_thru  (ctl_bist_addr_down[0]),
    .ctl_bist_clear_thru (ctl_bist_clear_down[0]),
    .wbus_data_thru      (wbus_data_down[0]),
    .wbus_mask_thru      (wbus_mask_down[0]),
    .fill_word           ({64'b0, fill_word_up[0]}),
    .fill_word_thru      (fill_word_up[3]),
    .lane_chain          (lane_slots[0][127:0]),
    .lane_data           (lane_slots[3]),
    .rbus_data           (rbus_entry[3]),
    .rbus_data_thru      (rbus_entry[4]),
    .bank_rdata_chain    (rdata_slots[4][127:0]),
    .bank_rdata          (rdata_slots[3])
  );

  tsu_bank u_bank4 (
    .clk                 (clk),
    .bank_id             (3'd4),
    .scan_in             (scan_link[4]),
    .scan_out            (scan_link[5]),
    .bist_fail           (bist_fail[4]),
    .rst_n               (rst_n_down[4]),
    .scan_en             (scan_en_down[4]),
    .ctl_wr_la           (ctl_wr_la_down[4]),
    .ctl_row_valid       (ctl_row_valid_down[4]),
    .ctl_row_write       (ctl_row_write_down[4]),
    .ctl_row_fill        (ctl_row_fill_down[4]),
    .ctl_row_parity      (ctl_row_parity_down[4]),
    .ctl_row_addr        (ctl_row_addr_down[4]),
    .ctl_col_valid       (ctl_col_valid_down[4]),
    .ctl_col_write       (ctl_col_write_down[4]),
    .ctl_col_parity      (ctl_col_parity_down[4]),
    .ctl_col_tile        (ctl_col_tile_down[4]),
    .ctl_col_strip       (ctl_col_strip_down[4]),
    .ctl_col_group       (ctl_col_group_down[4]),
    .ctl_col_esize       (ctl_col_esize_down[4]),
    .ctl_pop_valid       (ctl_pop_valid_down[4]),
    .ctl_pop_port        (ctl_pop_port_down[4]),
    .ctl_pop_mode        (ctl_pop_mode_down[4]),
    .ctl_pop_esize       (ctl_pop_esize_down[4]),
    .ctl_pop_shift       (ctl_pop_shift_down[4]),
    .ctl_pop_index       (ctl_pop_index_down[4]),
    .ctl_pop_lanes       (ctl_pop_lanes_down[4]),
    .ctl_bist_valid      (ctl_bist_valid_down[4]),
    .ctl_bist_write      (ctl_bist_write_down[4]),
    .ctl_bist_data       (ctl_bist_data_down[4]),
    .ctl_bist_addr       (ctl_bist_addr_down[4]),
    .ctl_bist_clear      (ctl_bist_clear_down[4]),
    .wbus_data           (wbus_data_down[4]),
    .wbus_mask           (wbus_mask_down[4]),
    .rst_n_thru          (rst_n_down[1]),
    .scan_en_thru        (scan_en_down[1]),
    .ctl_wr_la_thru      (ctl_wr_la_down[1]),
    .ctl_row_valid_thru  (ctl_row_valid_down[1]),
    .ctl_row_write_thru  (ctl_row_write_down[1]),
    .ctl_row_fill_thru   (ctl_row_fill_down[1]),
    .ctl_row_parity_thru (ctl_row_parity_down[1]),
    .ctl_row_addr_thru   (ctl_row_addr_down[1]),
    .ctl_col_valid_thru  (ctl_col_valid_down[1]),
    .ctl_col_write_thru  (ctl_col_write_down[1]),
    .ctl_col_parity_thru (ctl_col_parity_down[1]),
    .ctl_col_tile_thru   (ctl_col_tile_down[1]),
    .ctl_col_strip_thru  (ctl_col_strip_down[1]),
    .ctl_col_group_thru  (ctl_col_group_down[1]),
    .ctl_col_esize_thru  (ctl_col_esize_down[1]),
    .ctl_pop_valid_thru  (ctl_pop_valid_down[1]),
    .ctl_pop_port_thru   (ctl_pop_port_down[1]),
    .ctl_pop_mode_thru   (ctl_pop_mode_down[1]),
    .ctl_pop_esize_thru  (ctl_pop_esize_down[1]),
    .ctl_pop_shift_thru  (ctl_pop_shift_down[1]),
    .ctl_pop_index_thru  (ctl_pop_index_down[1]),
    .ctl_pop_lanes_thru  (ctl_pop_lanes_down[1]),
    .ctl_bist_valid_thru (ctl_bist_valid_down[1]),
    .ctl_bist_write_thru (ctl_bist_write_down[1]),
    .ctl_bist_data_thru  (ctl_bist_data_down[1]),
    .ctl_bist_addr_thru  (ctl_bist_addr_down[1]),
    .ctl_bist_clear_thru (ctl_bist_clear_down[1]),
    .wbus_data_thru      (wbus_data_down[1]),
    .wbus_mask_thru      (wbus_mask_down[1]),
    .fill_word           ({64'b0, fill_word_up[1]}),
    .fill_word_thru      (fill_word_up[4]),
    .lane_chain          (lane_slots[1][127:0]),
    .lane_data           (lane_slots[4]),
    .rbus_data           (rbus_entry[4]),
    .rbus_data_thru      (rbus_entry[5]),
    .bank_rdata_chain    (rdata_slots[5][127:0]),
    .bank_rdata          (rdata_slots[4])
  );

  tsu_bank u_bank5 (
    .clk                 (clk),
    .bank_id             (3'd5),
    .scan_in             (scan_link[5]),
    .scan_out            (scan_link[6]),
    .bist_fail           (bist_fail[5]),
    .rst_n               (bank_rst_n),
    .scan_en             (scan_en),
    .ctl_wr_la           (ctl_wr_la),
    .ctl_row_valid       (ctl_row_valid),
    .ctl_row_write       (ctl_row_write),
    .ctl_row_fill        (ctl_row_fill),
    .ctl_row_parity      (ctl_row_parity),
    .ctl_row_addr        (ctl_row_addr),
    .ctl_col_valid       (ctl_col_valid),
    .ctl_col_write       (ctl_col_write),
    .ctl_col_parity      (ctl_col_parity),
    .ctl_col_tile        (ctl_col_tile),
    .ctl_col_strip       (ctl_col_strip),
    .ctl_col_group       (ctl_col_group),
    .ctl_col_esize       (ctl_col_esize),
    .ctl_pop_valid       (ctl_pop_valid),
    .ctl_pop_port        (ctl_pop_port),
    .ctl_pop_mode        (ctl_pop_mode),
    .ctl_pop_esize       (ctl_pop_esize),
    .ctl_pop_shift       (ctl_pop_shift),
    .ctl_pop_index       (ctl_pop_index),
    .ctl_pop_lanes       (ctl_pop_lanes),
    .ctl_bist_valid      (ctl_bist_valid),
    .ctl_bist_write      (ctl_bist_write),
    .ctl_bist_data       (ctl_bist_data),
    .ctl_bist_addr       (ctl_bist_addr),
    .ctl_bist_clear      (ctl_bist_clear),
    .wbus_data           (wbus_data),
    .wbus_mask           (wbus_mask),
    .rst_n_thru          (rst_n_down[2]),
    .scan_en_thru        (scan_en_down[2]),
    .ctl_wr_la_thru      (ctl_wr_la_down[2]),
    .ctl_row_valid_thru  (ctl_row_valid_down[2]),
    .ctl_row_write_thru  (ctl_row_write_down[2]),
    .ctl_row_fill_thru   (ctl_row_fill_down[2]),
    .ctl_row_parity_thru (ctl_row_parity_down[2]),
    .ctl_row_addr_thru   (ctl_row_addr_down[2]),
    .ctl_col_valid_thru  (ctl_col_valid_down[2]),
    .ctl_col_write_thru  (ctl_col_write_down[2]),
    .ctl_col_parity_thru (ctl_col_parity_down[2]),
    .ctl_col_tile_thru   (ctl_col_tile_down[2]),
    .ctl_col_strip_thru  (ctl_col_strip_down[2]),
    .ctl_col_group_thru  (ctl_col_group_down[2]),
    .ctl_col_esize_thru  (ctl_col_esize_down[2]),
    .ctl_pop_valid_thru  (ctl_pop_valid_down[2]),
    .ctl_pop_port_thru   (ctl_pop_port_down[2]),
    .ctl_pop_mode_thru   (ctl_pop_mode_down[2]),
    .ctl_pop_esize_thru  (ctl_pop_esize_down[2]),
    .ctl_pop_shift_thru  (ctl_pop_shift_down[2]),
    .ctl_pop_index_thru  (ctl_pop_index_down[2]),
    .ctl_pop_lanes_thru  (ctl_pop_lanes_down[2]),
    .ctl_bist_valid_thru (ctl_bist_valid_down[2]),
    .ctl_bist_write_thru (ctl_bist_write_down[2]),
    .ctl_bist_data_thru  (ctl_bist_data_down[2]),
    .ctl_bist_addr_thru  (ctl_bist_addr_down[2]),
    .ctl_bist_clear_thru (ctl_bist_clear_down[2]),
    .wbus_data_thru      (wbus_data_down[2]),
    .wbus_mask_thru      (wbus_mask_down[2]),
    .fill_word           ({64'b0, fill_word_up[2]}),
    .fill_word_thru      (),
    .lane_chain          (lane_slots[2][127:0]),
    .lane_data           (lane_slots[5]),
    .rbus_data           (rbus_entry[5]),
    .rbus_data_thru      (),
    .bank_rdata_chain    ('0),
    .bank_rdata          (rdata_slots[5])
  );

  tsu_bank u_bank6 (
    .clk                 (clk),
    .bank_id             (3'd6),
    .scan_in             (scan_link[6]),
    .scan_out            (scan_link[7]),
    .bist_fail           (bist_fail[6]),
    .rst_n               (bank_rst_n),
    .scan_en             (scan_en),
    .ctl_wr_la           (ctl_wr_la),
    .ctl_row_valid       (ctl_row_valid),
    .ctl_row_write       (ctl_row_write),
    .ctl_row_fill        (ctl_row_fill),
    .ctl_row_parity      (ctl_row_parity),
    .ctl_row_addr        (ctl_row_addr),
    .ctl_col_valid       (ctl_col_valid),
    .ctl_col_write       (ctl_col_write),
    .ctl_col_parity      (ctl_col_parity),
    .ctl_col_tile        (ctl_col_tile),
    .ctl_col_strip       (ctl_col_strip),
    .ctl_col_group       (ctl_col_group),
    .ctl_col_esize       (ctl_col_esize),
    .ctl_pop_valid       (ctl_pop_valid),
    .ctl_pop_port        (ctl_pop_port),
    .ctl_pop_mode        (ctl_pop_mode),
    .ctl_pop_esize       (ctl_pop_esize),
    .ctl_pop_shift       (ctl_pop_shift),
    .ctl_pop_index       (ctl_pop_index),
    .ctl_pop_lanes       (ctl_pop_lanes),
    .ctl_bist_valid      (ctl_bist_valid),
    .ctl_bist_write      (ctl_bist_write),
    .ctl_bist_data       (ctl_bist_data),
    .ctl_bist_addr       (ctl_bist_addr),
    .ctl_bist_clear      (ctl_bist_clear),
    .wbus_data           (wbus_data),
    .wbus_mask           (wbus_mask),
    .rst_n_thru          (rst_n_down[3]),
    .scan_en_thru        (scan_en_down[3]),
    .ctl_wr_la_thru      (ctl_wr_la_down[3]),
    .ctl_row_valid_thru  (ctl_row_valid_down[3]),
    .ctl_row_write_thru  (ctl_row_write_down[3]),
    .ctl_row_fill_thru   (ctl_row_fill_down[3]),
    .ctl_row_parity_thru (ctl_row_parity_down[3]),
    .ctl_row_addr_thru   (ctl_row_addr_down[3]),
    .ctl_col_valid_thru  (ctl_col_valid_down[3]),
    .ctl_col_write_thru  (ctl_col_write_down[3]),
    .ctl_col_parity_thru (ctl_col_parity_down[3]),
    .ctl_col_tile_thru   (ctl_col_tile_down[3]),
    .ctl_col_strip_thru  (ctl_col_strip_down[3]),
    .ctl_col_group_thru  (ctl_col_group_down[3]),
    .ctl_col_esize_thru  (ctl_col_esize_down[3]),
    .ctl_pop_valid_thru  (ctl_pop_valid_down[3]),
    .ctl_pop_port_thru   (ctl_pop_port_down[3]),
    .ctl_pop_mode_thru   (ctl_pop_mode_down[3]),
    .ctl_pop_esize_thru  (ctl_pop_esize_down[3]),
    .ctl_pop_shift_thru  (ctl_pop_shift_down[3]),
    .ctl_pop_index_thru  (ctl_pop_index_down[3]),
    .ctl_pop_lanes_thru  (ctl_pop_lanes_down[3]),
    .ctl_bist_valid_thru (ctl_bist_valid_down[3]),
    .ctl_bist_write_thru (ctl_bist_write_down[3]),
    .ctl_bist_data_thru  (ctl_bist_data_down[3]),
    .ctl_bist_addr_thru  (ctl_bist_addr_down[3]),
    .ctl_bist_clear_thru (ctl_bist_clear_down[3]),
    .wbus_data_thru      (wbus_data_down[3]),
    .wbus_mask_thru      (wbus_mask_down[3]),
    .fill_word           ({64'b0, fill_word_up[3]}),
    .fill_word_thru      (),
    .lane_chain          (lane_slots[3][127:0]),
    .lane_data           (lane_slots[6]),
    .rbus_data           (rbus_entry[6]),
    .rbus_data_thru      (rbus_entry[7]),
    .bank_rdata_chain    (rdata_slots[7][127:0]),
    .bank_rdata          (rdata_slots[6])
  );

  tsu_bank u_bank7 (
    .clk                 (clk),
    .bank_id             (3'd7),
    .scan_in             (scan_link[7]),
    .scan_out            (scan_link[8]),
    .bist_fail           (bist_fail[7]),
    .rst_n               (bank_rst_n),
    .scan_en             (scan_en),
    .ctl_wr_la           (ctl_wr_la),
    .ctl_row_valid       (ctl_row_valid),
    .ctl_row_write       (ctl_row_write),
    .ctl_row_fill        (ctl_row_fill),
    .ctl_row_parity      (ctl_row_parity),
    .ctl_row_addr        (ctl_row_addr),
    .ctl_col_valid       (ctl_col_valid),
    .ctl_col_write       (ctl_col_write),
    .ctl_col_parity      (ctl_col_parity),
    .ctl_col_tile        (ctl_col_tile),
    .ctl_col_strip       (ctl_col_strip),
    .ctl_col_group       (ctl_col_group),
    .ctl_col_esize       (ctl_col_esize),
    .ctl_pop_valid       (ctl_pop_valid),
    .ctl_pop_port        (ctl_pop_port),
    .ctl_pop_mode        (ctl_pop_mode),
    .ctl_pop_esize       (ctl_pop_esize),
    .ctl_pop_shift       (ctl_pop_shift),
    .ctl_pop_index       (ctl_pop_index),
    .ctl_pop_lanes       (ctl_pop_lanes),
    .ctl_bist_valid      (ctl_bist_valid),
    .ctl_bist_write      (ctl_bist_write),
    .ctl_bist_data       (ctl_bist_data),
    .ctl_bist_addr       (ctl_bist_addr),
    .ctl_bist_clear      (ctl_bist_clear),
    .wbus_data           (wbus_data),
    .wbus_mask           (wbus_mask),
    .rst_n_thru          (rst_n_down[4]),
    .scan_en_thru        (scan_en_down[4]),
    .ctl_wr_la_thru      (ctl_wr_la_down[4]),
    .ctl_row_valid_thru  (ctl_row_valid_down[4]),
    .ctl_row_write_thru  (ctl_row_write_down[4]),
    .ctl_row_fill_thru   (ctl_row_fill_down[4]),
    .ctl_row_parity_thru (ctl_row_parity_down[4]),
    .ctl_row_addr_thru   (ctl_row_addr_down[4]),
    .ctl_col_valid_thru  (ctl_col_valid_down[4]),
    .ctl_col_write_thru  (ctl_col_write_down[4]),
    .ctl_col_parity_thru (ctl_col_parity_down[4]),
    .ctl_col_tile_thru   (ctl_col_tile_down[4]),
    .ctl_col_strip_thru  (ctl_col_strip_down[4]),
    .ctl_col_group_thru  (ctl_col_group_down[4]),
    .ctl_col_esize_thru  (ctl_col_esize_down[4]),
    .ctl_pop_valid_thru  (ctl_pop_valid_down[4]),
    .ctl_pop_port_thru   (ctl_pop_port_down[4]),
    .ctl_pop_mode_thru   (ctl_pop_mode_down[4]),
    .ctl_pop_esize_thru  (ctl_pop_esize_down[4]),
    .ctl_pop_shift_thru  (ctl_pop_shift_down[4]),
    .ctl_pop_index_thru  (ctl_pop_index_down[4]),
    .ctl_pop_lanes_thru  (ctl_pop_lanes_down[4]),
    .ctl_bist_valid_thru (ctl_bist_valid_down[4]),
    .ctl_bist_write_thru (ctl_bist_write_down[4]),
    .ctl_bist_data_thru  (ctl_bist_data_down[4]),
    .ctl_bist_addr_thru  (ctl_bist_addr_down[4]),
    .ctl_bist_clear_thru (ctl_bist_clear_down[4]),
    .wbus_data_thru      (wbus_data_down[4]),
    .wbus_mask_thru      (wbus_mask_down[4]),
    .fill_word           ({64'b0, fill_word_up[4]}),
    .fill_word_thru      (),
    .lane_chain          (lane_slots[4][127:0]),
    .lane_data           (lane_slots[7]),
    .rbus_data           (rbus_entry[7]),
    .rbus_data_thru      (),
    .bank_rdata_chain    ('0),
    .bank_rdata          (rdata_slots[7])
  );

endmodule
