module prefix_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             half_sum;
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  // bit generate and propagate, the carry in folded into bit 0
  assign half_sum = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  // Sklansky tree: at level l every bit in the upper half of a 2^(l+1) block
  // takes the group of the lower half's top bit
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (((index >> level) & 1) == 1) begin : g_combine
        localparam int SOURCE = ((index >> level) << level) - 1;
        assign group_generate[level+1][index] = group_generate[level][index]
                                              | (group_propagate[level][index] & group_generate[level][SOURCE]);
        if (level < LEVELS - 1) begin : g_propagate
          assign group_propagate[level+1][index] = group_propagate[level][index] & group_propagate[level][SOURCE];
        end
      end else begin : g_pass
        assign group_generate[level+1][index] = group_generate[level][index];
        if (level < LEVELS - 1) begin : g_propagate
          assign group_propagate[level+1][index] = group_propagate[level][index];
        end
      end
    end
  end

  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
