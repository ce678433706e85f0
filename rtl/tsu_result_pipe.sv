// Result lane collector, skid FIFO and output register with its mask.
module tsu_result_pipe (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // POPS AND LANES
  input  logic            pop_go,          // pop launched at the next edge
  output logic            space,           // a pop may launch at the next edge
  input  logic            pop_valid,       // pop register (E3)
  input  logic [7:0]      pop_lanes,
  input  logic [7:0][63:0] lane_data,      // lane registers (E6)

  // RESULT PORT
  output logic            res_valid,
  input  logic            res_ready,
  output logic [511:0]    res_data,
  output logic [63:0]     res_mask,

  output logic            transfer,
  output logic            occupied
);

  localparam int         DEPTH = 5;
  localparam logic [2:0] PLACES = 3'(DEPTH + 1);

  // LANE ENABLE PIPELINE
  // The pop shape leaves at E3 and the lanes arrive at E7 from the lane
  // registers. The lane enables follow in three stages.
  logic [2:0]      stage_valid;
  logic [2:0][7:0] stage_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (stage_valid != '0 || pop_valid) begin
      stage_valid <= {stage_valid[1:0], pop_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      stage_lanes[0] <= pop_lanes;
    end
    if (stage_valid[0]) begin
      stage_lanes[1] <= stage_lanes[0];
    end
    if (stage_valid[1]) begin
      stage_lanes[2] <= stage_lanes[1];
    end
  end

  logic         arriving;
  logic [575:0] arriving_beat;
  logic [63:0]  arriving_mask;

  assign arriving = stage_valid[2];

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      arriving_mask[byte_index] = stage_lanes[2][byte_index / 8];
    end
  end

  assign arriving_beat = {arriving_mask, lane_data};

  // PLACES
  // Every pop holds a place in the FIFO or the output register until its
  // result is transferred. A beat in flight therefore always finds a place.
  // A place freed by a transfer counts from the next cycle, so that
  // res_ready reaches no pop decision. That costs one place, and the FIFO
  // holds one entry more than the beats in flight.
  logic [2:0] held;

  assign transfer = res_valid && res_ready;
  assign space    = held != PLACES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (pop_go || transfer) begin
      held <= held + {2'd0, pop_go} - {2'd0, transfer};
    end
  end

  assign occupied = held != '0;

  // SKID FIFO
  logic [DEPTH-1:0][575:0] entry_beat;
  logic [DEPTH-1:0]        entry_clock;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [2:0]              count;
  logic                    output_free;
  logic                    from_fifo;
  logic                    from_lanes;
  logic                    push;

  assign output_free = !res_valid || transfer;
  assign from_fifo   = output_free && count != '0;
  assign from_lanes  = output_free && count == '0 && arriving;
  assign push        = arriving && !from_lanes;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    tsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == 3'(e)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [575:0] stored_beat;

    always_ff @(posedge entry_clock[e]) begin
      stored_beat <= arriving_beat;
    end

    assign entry_beat[e] = stored_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (push || from_fifo) begin
      if (push) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? '0 : write_pointer + 3'd1;
      end
      if (from_fifo) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? '0 : read_pointer + 3'd1;
      end
      count         <= count + {2'd0, push} - {2'd0, from_fifo};
    end
  end

  // OUTPUT REGISTER (E7)
  logic output_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= from_fifo || from_lanes;
    end
  end

  // res_ready reaches only the gate enable, not the wide multiplexer.
  tsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (from_fifo || from_lanes || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {res_mask, res_data} <= count != '0 ? entry_beat[read_pointer] : arriving_beat;
  end

endmodule
