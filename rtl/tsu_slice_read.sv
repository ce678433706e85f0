// Read side of the crossbar slice: this bank's result lane from the read bus.
module tsu_slice_read (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_stage0,

  // POP
  input  logic             pop_lookahead,     // pop registered at the next edge
  input  logic             pop_valid,         // pop at E4
  input  logic [7:0][2:0]  pop_chunk,
  input  logic [2:0]       pop_base,
  input  logic [2:0]       pop_element_mask,
  input  logic             pop_lane_enable,

  // READ BUS (E5)
  input  logic [511:0]     rbus_data,

  // RESULT LANE (E6)
  output logic [63:0]      lane_data
);

  // SHAPE REGISTERS (E5)
  logic            shape_enable;
  logic            shape_clk;
  logic [7:0][2:0] chunk;
  logic [2:0]      base;
  logic [2:0]      element_mask;
  logic            lane_enable;

  always_ff @(posedge clk) begin
    shape_enable <= pop_lookahead || reset_stage0;
  end

  tsu_clock_gate u_shape_gate (
    .clk         (clk),
    .enable      (shape_enable),
    .test_enable (scan_en),
    .gated_clk   (shape_clk)
  );

  always_ff @(posedge shape_clk) begin
    chunk        <= pop_chunk;
    base         <= pop_base;
    element_mask <= pop_element_mask;
    lane_enable  <= pop_lane_enable;
  end

  // ELEMENT SELECT IN EVERY CHUNK
  // The read bus is registered at E5 in the top's left band and reaches
  // the selects through up to two copies.
  // Element byte e comes from byte base + e, with base a multiple of the
  // element size, so only the base bits above e take part.
  logic [7:0][63:0] bus_chunks;
  logic [63:0]      element [8];

  assign bus_chunks = rbus_data;

  for (genvar i = 0; i < 8; i++) begin : g_element_chunk
    for (genvar e = 0; e < 8; e++) begin : g_element_byte
      localparam logic [2:0] OFFSET    = 3'(e);
      localparam logic [2:0] BASE_KEEP = (e == 0) ? 3'b111 : (e == 1) ? 3'b110 : (e < 4) ? 3'b100 : 3'b000;
      logic [2:0] source;

      assign source                  = (base & BASE_KEEP) | OFFSET;
      assign element[i][8*e +: 8]    = bus_chunks[i][8*source +: 8];
    end
  end

  // CHUNK SELECT FOR EVERY LANE BYTE
  // The byte within the element is picked in every chunk before the chunk
  // select, which keeps the load on the chunk select lines small.
  logic [63:0] lane;

  for (genvar x = 0; x < 8; x++) begin : g_lane_byte
    localparam logic [2:0] POSITION = 3'(x);
    logic [2:0] offset;
    logic [7:0] candidate [8];

    assign offset = POSITION & element_mask;

    for (genvar i = 0; i < 8; i++) begin : g_candidate
      assign candidate[i] = element[i][8*offset +: 8];
    end

    assign lane[8*x +: 8] = candidate[chunk[x]];
  end

  // LANE REGISTER (E6)
  logic lane_gate_enable;
  logic lane_clk;

  always_ff @(posedge clk) begin
    lane_gate_enable <= pop_valid || reset_stage0;
  end

  tsu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (lane_enable) begin
      lane_data <= lane;
    end else begin
      lane_data <= '0;
    end
  end

endmodule
