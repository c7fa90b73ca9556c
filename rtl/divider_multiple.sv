module divider_multiple (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        load_negative,
  input  logic        step_negative,
  input  logic [24:0] multiple,
  output logic [24:0] operand
);

  logic negative;
  logic positive;

  // own copy of the remainder sign, in both polarities, each driving half the
  // operand bits. The copies of the three multiples stay apart only because each
  // is its own instance, so this module is kept out of any flattening.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= 1'b0;
      positive <= 1'b1;
    end else if (load) begin
      negative <= load_negative;
      positive <= ~load_negative;
    end else begin
      negative <= step_negative;
      positive <= ~step_negative;
    end
  end

  // subtracted after a remainder that is not negative
  assign operand = {multiple[24:12] ^ {13{positive}}, multiple[11:0] ^ {12{~negative}}};

endmodule
