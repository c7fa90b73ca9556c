module register_slice #(
  parameter int WIDTH = 8,
  parameter bit PASS_READY = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // without PASS_READY the input side sees only the register, so a full slice
  // takes a new word every second cycle
  if (PASS_READY) begin : g_pass_ready
    assign in_ready = ~out_valid | out_ready;
  end else begin : g_registered_ready
    assign in_ready = ~out_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (in_valid && in_ready) begin
      out_data <= in_data;
    end
  end

endmodule
