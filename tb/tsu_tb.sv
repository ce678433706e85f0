module tsu_tb;
  import tsu_bench_pkg::*;

  tsu_bench_if bus ();
  logic [4:0] scan_out;

  // PORT DRIVE
  // The Verilator 5.046 scheduler evaluates no logic that a write through the
  // virtual interface feeds, only flops that read the written signal at their
  // edge.
  // The RTL reads every input in a flop, but a netlist puts gates in front
  // of some (the register request meets its reset in an AND), which then
  // never see the bench's value and stall the register handshake. The unit's
  // inputs therefore come from variables of this module that follow the
  // interface every 10 ps; the bench writes inputs a quarter period or more
  // away from the edges that sample them.
  logic port_rst_n;
  logic port_reg_rst_n;
  logic port_uop_valid;
  logic [31:0] port_uop_data;
  logic port_fill_valid;
  logic [511:0] port_fill_data;
  logic port_opnd_valid;
  logic [511:0] port_opnd_data;
  logic [63:0] port_opnd_mask;
  logic port_res_ready;
  logic port_reg_req;
  logic port_reg_write;
  logic [7:0] port_reg_addr;
  logic [31:0] port_reg_wdata;
  logic port_scan_en;

  initial begin
    forever begin
      port_rst_n = bus.rst_n;
      port_reg_rst_n = bus.reg_rst_n;
      port_uop_valid = bus.uop_valid;
      port_uop_data = bus.uop_data;
      port_fill_valid = bus.fill_valid;
      port_fill_data = bus.fill_data;
      port_opnd_valid = bus.opnd_valid;
      port_opnd_data = bus.opnd_data;
      port_opnd_mask = bus.opnd_mask;
      port_res_ready = bus.res_ready;
      port_reg_req = bus.reg_req;
      port_reg_write = bus.reg_write;
      port_reg_addr = bus.reg_addr;
      port_reg_wdata = bus.reg_wdata;
      port_scan_en = bus.scan_en;
      #(0.01);
    end
  end

  tsu dut (
    .clk        (bus.clk),
    .rst_n      (port_rst_n),
    .reg_clk    (bus.reg_clk),
    .reg_rst_n  (port_reg_rst_n),
    .uop_valid  (port_uop_valid),
    .uop_ready  (bus.uop_ready),
    .uop_data   (port_uop_data),
    .fill_valid (port_fill_valid),
    .fill_ready (bus.fill_ready),
    .fill_data  (port_fill_data),
    .opnd_valid (port_opnd_valid),
    .opnd_ready (bus.opnd_ready),
    .opnd_data  (port_opnd_data),
    .opnd_mask  (port_opnd_mask),
    .res_valid  (bus.res_valid),
    .res_ready  (port_res_ready),
    .res_data   (bus.res_data),
    .res_mask   (bus.res_mask),
    .reg_req    (port_reg_req),
    .reg_ack    (bus.reg_ack),
    .reg_write  (port_reg_write),
    .reg_addr   (port_reg_addr),
    .reg_wdata  (port_reg_wdata),
    .reg_rdata  (bus.reg_rdata),
    .scan_en    (port_scan_en),
    .scan_in    (5'b00000),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // Both clocks are driven here and not by the bench class: driven through the
  // virtual interface, Verilator updates the gated clocks inside the unit only
  // after the flops of the clk domain, so every gated flop takes post-edge values.
  tsu_bench bench;
  real clk_high;

  initial begin
    bench = new(bus);
    clk_high = $floor(bench.clk_period * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(bench.clk_period - clk_high);
        bus.clk = 1'b1;
        #(clk_high);
        bus.clk = 1'b0;
      end
      begin
        #(bench.reg_phase);
        forever begin
          bus.reg_clk = 1'b1;
          #(bench.reg_period / 2.0);
          bus.reg_clk = 1'b0;
          #(bench.reg_period / 2.0);
        end
      end
    join_none
    bench.run();
    $finish;
  end

endmodule

