module iso_and #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             pass,
  output logic [WIDTH-1:0] data_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sg13g2_and2_1 u_cell (
      .A (data_in[bit_index]),
      .B (pass),
      .X (data_out[bit_index])
    );
  end

endmodule
