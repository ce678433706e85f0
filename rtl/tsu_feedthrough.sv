// Buffered feedthrough with one kit buffer per bit.
module tsu_feedthrough #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    BUFx2_ASAP7_75t_L u_buffer (
      .A (data_in[i]),
      .Y (data_out[i])
    );
  end

endmodule
