module tsu_chain_tap
  import tsu_chain_pkg::*;
(
  input logic         clk,
  input logic [2:0]   bank_id,
  input logic         rst_n,
  input logic         scan_en,
  input logic         ctl_wr_la,
  input logic         ctl_row_valid,
  input logic         ctl_row_write,
  input logic         ctl_row_fill,
  input logic         ctl_row_parity,
  input logic [6:0]   ctl_row_addr,
  input logic         ctl_col_valid,
  input logic         ctl_col_write,
  input logic         ctl_col_parity,
  input logic [1:0]   ctl_col_tile,
  input logic [2:0]   ctl_col_strip,
  input logic [1:0]   ctl_col_group,
  input logic [1:0]   ctl_col_esize,
  input logic         ctl_pop_valid,
  input logic         ctl_pop_port,
  input logic [1:0]   ctl_pop_mode,
  input logic [1:0]   ctl_pop_esize,
  input logic [2:0]   ctl_pop_shift,
  input logic [5:0]   ctl_pop_index,
  input logic [7:0]   ctl_pop_lanes,
  input logic         ctl_bist_valid,
  input logic         ctl_bist_write,
  input logic         ctl_bist_data,
  input logic [6:0]   ctl_bist_addr,
  input logic         ctl_bist_clear,
  input logic [511:0] wbus_data,
  input logic [63:0]  wbus_mask,
  input logic [191:0] fill_word,
  input logic [127:0] lane_chain,
  input logic [191:0] lane_data,
  input logic [511:0] rbus_data,
  input logic [127:0] bank_rdata_chain,
  input logic [191:0] bank_rdata
);

  // COPY NUMBER FROM THE INSTANCE NAME
  int copy = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && path[i+6] >= "0" && path[i+6] <= "7") copy = path[i+6] - "0";
    end
    if (copy < 0) $error("tsu_chain_tap: no copy number in %s", path);
  end

  // SAMPLE
  always @(negedge clk) begin
    if (copy >= 0) begin
      tap_bank_id[copy] = bank_id;
      tap_rst_n[copy] = rst_n;
      tap_scan_en[copy] = scan_en;
      tap_ctl[copy] = '{wr_la: ctl_wr_la, row_valid: ctl_row_valid, row_write: ctl_row_write,
                        row_fill: ctl_row_fill, row_parity: ctl_row_parity, row_addr: ctl_row_addr,
                        col_valid: ctl_col_valid, col_write: ctl_col_write, col_parity: ctl_col_parity,
                        col_tile: ctl_col_tile, col_strip: ctl_col_strip, col_group: ctl_col_group,
                        col_esize: ctl_col_esize, pop_valid: ctl_pop_valid, pop_port: ctl_pop_port,
                        pop_mode: ctl_pop_mode, pop_esize: ctl_pop_esize, pop_shift: ctl_pop_shift,
                        pop_index: ctl_pop_index, pop_lanes: ctl_pop_lanes, bist_valid: ctl_bist_valid,
                        bist_write: ctl_bist_write, bist_data: ctl_bist_data, bist_addr: ctl_bist_addr,
                        bist_clear: ctl_bist_clear};
      tap_wbus_data[copy] = wbus_data;
      tap_wbus_mask[copy] = wbus_mask;
      tap_fill_word[copy] = fill_word;
      tap_lane_chain[copy] = lane_chain;
      tap_lane_data[copy] = lane_data;
      tap_rbus_data[copy] = rbus_data;
      tap_bank_rdata_chain[copy] = bank_rdata_chain;
      tap_bank_rdata[copy] = bank_rdata;
      tap_samples[copy]++;
    end
  end

endmodule

// The tap reaches inside the unit, so it is built only into the chain run of
// the bench and never into the sign-off runs, which see the ports alone.
bind tsu_bank tsu_chain_tap u_chain_tap (
  .clk              (clk),
  .bank_id          (bank_id),
  .rst_n            (rst_n),
  .scan_en          (scan_en),
  .ctl_wr_la        (ctl_wr_la),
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
  .wbus_data        (wbus_data),
  .wbus_mask        (wbus_mask),
  .fill_word        (fill_word),
  .lane_chain       (lane_chain),
  .lane_data        (lane_data),
  .rbus_data        (rbus_data),
  .bank_rdata_chain (bank_rdata_chain),
  .bank_rdata       (bank_rdata)
);

module tsu_counter_tap
  import tsu_chain_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        write_uop_count,
  input logic        write_result_count,
  input logic [31:0] request_data,
  input logic        uop_accepted,
  input logic        result_transfer,
  input logic        count_enable,
  input logic [31:0] uop_count,
  input logic [31:0] result_count
);

  always @(negedge clk) begin
    tap_counter_rst_n = rst_n;
    tap_write_uop_count = write_uop_count;
    tap_write_result_count = write_result_count;
    tap_write_data = request_data;
    tap_uop_accepted = uop_accepted;
    tap_result_transfer = result_transfer;
    tap_count_enable = count_enable;
    tap_uop_count = uop_count;
    tap_result_count = result_count;
    tap_counter_samples++;
  end

endmodule

// A counter write can meet its event only at an edge that the ports do not
// show, so the event counters are checked from inside the register core, in
// the chain run alone.
bind tsu_reg_core tsu_counter_tap u_counter_tap (
  .clk                (clk),
  .rst_n              (rst_n),
  .write_uop_count    (write_uop_count),
  .write_result_count (write_result_count),
  .request_data       (request_data),
  .uop_accepted       (uop_accepted),
  .result_transfer    (result_transfer),
  .count_enable       (count_enable),
  .uop_count          (uop_count),
  .result_count       (result_count)
);
