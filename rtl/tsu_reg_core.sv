// Register port clk end: handshake, configuration, status and counters.
module tsu_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_open,

  // CROSSING
  input  logic        request,           // reg_clk domain
  input  logic        request_write,     // held while request is high
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // EVENTS
  input  logic        uop_accepted,
  input  logic        illegal_retire,
  input  logic [31:0] illegal_data,
  input  logic        result_transfer,

  // STATUS
  input  logic        busy,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [15:0] bist_fail,
  output logic        bist_start
);

  localparam logic [7:0]  INDEX_ID           = 8'h00;
  localparam logic [7:0]  INDEX_CTRL         = 8'h01;
  localparam logic [7:0]  INDEX_STATUS       = 8'h02;
  localparam logic [7:0]  INDEX_ILLEGAL_UOP  = 8'h03;
  localparam logic [7:0]  INDEX_UOP_COUNT    = 8'h04;
  localparam logic [7:0]  INDEX_RESULT_COUNT = 8'h05;
  localparam logic [7:0]  INDEX_SCRATCH      = 8'h06;
  localparam logic [7:0]  INDEX_BIST_CTRL    = 8'h08;
  localparam logic [7:0]  INDEX_BIST_FAIL    = 8'h09;
  localparam logic [31:0] ID_VALUE           = 32'h5453_5501;

  // HANDSHAKE
  // Not reset by rst_n. The ack clears itself when the request falls, and a
  // core reset alone neither drops nor repeats an access.
  logic request_sync;
  logic access;

  tsu_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign access = request_sync && !core_ack && access_open;

  always_ff @(posedge clk) begin
    core_ack <= request_sync && (core_ack || access);
  end

  // WRITE DECODE
  logic write_ctrl;
  logic write_status;
  logic write_uop_count;
  logic write_result_count;
  logic write_scratch;

  assign write_ctrl         = access && request_write && request_address == INDEX_CTRL;
  assign write_status       = access && request_write && request_address == INDEX_STATUS;
  assign write_uop_count    = access && request_write && request_address == INDEX_UOP_COUNT;
  assign write_result_count = access && request_write && request_address == INDEX_RESULT_COUNT;
  assign write_scratch      = access && request_write && request_address == INDEX_SCRATCH;
  assign bist_start         = access && request_write && request_address == INDEX_BIST_CTRL && request_data[0];

  // CONTROL
  logic count_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (write_ctrl) begin
      count_enable <= request_data[0];
    end
  end

  // STATUS FLAGS
  // A new illegal micro-op wins over a clear in the same cycle and is captured.
  logic status_illegal;
  logic status_core_reset;
  logic clear_illegal;
  logic [31:0] illegal_uop;

  assign clear_illegal = write_status && request_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_illegal <= 1'b0;
    end else if (illegal_retire || clear_illegal) begin
      status_illegal <= illegal_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_core_reset <= 1'b1;
    end else if (write_status && request_data[1]) begin
      status_core_reset <= 1'b0;
    end
  end

  // The wide registers take their reset through the load enable, which
  // opens the inferred clock gate during reset.
  always_ff @(posedge clk) begin
    if (!rst_n || (illegal_retire && (!status_illegal || clear_illegal))) begin
      illegal_uop <= rst_n ? illegal_data : 32'd0;
    end
  end

  // EVENT COUNTERS
  // A write in the same cycle as an event loads the written value, and the
  // event is not counted. Each counter takes its event one edge late, from a
  // register, so the edge after a write to a counter drops the late event,
  // which belongs to the write's own edge; a write of that later edge still
  // loads its value.
  logic        result_event;
  logic        uop_count_written;
  logic        result_count_written;
  logic [31:0] uop_count;
  logic [31:0] result_count;
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_event <= 1'b0;
    end else if (result_event || result_transfer) begin
      result_event <= result_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_count_written    <= 1'b0;
      result_count_written <= 1'b0;
    end else begin
      uop_count_written    <= write_uop_count;
      result_count_written <= write_result_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_uop_count || (uop_accepted && count_enable && !uop_count_written)) begin
      if (!rst_n) begin
        uop_count <= '0;
      end else if (write_uop_count) begin
        uop_count <= request_data;
      end else begin
        uop_count <= uop_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_result_count || (result_event && count_enable && !result_count_written)) begin
      if (!rst_n) begin
        result_count <= '0;
      end else if (write_result_count) begin
        result_count <= request_data;
      end else begin
        result_count <= result_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_scratch) begin
      scratch <= rst_n ? request_data : 32'd0;
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      INDEX_ID:           read_value = ID_VALUE;
      INDEX_CTRL:         read_value = {31'd0, count_enable};
      INDEX_STATUS:       read_value = {26'd0, bist_fail != '0, bist_done, bist_busy, busy, status_core_reset, status_illegal};
      INDEX_ILLEGAL_UOP:  read_value = illegal_uop;
      INDEX_UOP_COUNT:    read_value = uop_count;
      INDEX_RESULT_COUNT: read_value = result_count;
      INDEX_SCRATCH:      read_value = scratch;
      INDEX_BIST_FAIL:    read_value = {16'd0, bist_fail};
      default:            read_value = '0;
    endcase
  end

  // Held from the access until the request falls, and read by the front end
  // only once its synchronized ack is high.
  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= request_write ? 32'd0 : read_value;
    end
  end

endmodule
