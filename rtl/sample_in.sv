module sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic        in_mark,
  input  logic        in_bank,
  input  logic [2:0]  in_len,
  output logic        sample_valid,
  output logic [9:0]  sample_i,
  output logic [9:0]  sample_q,
  output logic        sample_mark,
  output logic        sample_bank,
  output logic [2:0]  sample_len,
  input  logic        accept
);

  logic        port_valid;
  logic [24:0] port_data;
  logic        head_valid;
  logic [24:0] head_data;
  logic        tail_valid;
  logic [24:0] tail_data;

  logic        take;
  logic        head_next;
  logic        tail_next;

  assign take = in_valid && in_ready;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      port_data <= {in_len, in_bank, in_mark, in_q, in_i};
    end
  end

  // skid buffer, head is the oldest entry
  always_comb begin
    head_next = head_valid;
    tail_next = tail_valid;
    if (accept) begin
      head_next = tail_valid;
      tail_next = 1'b0;
    end
    if (port_valid && !head_next) begin
      head_next = 1'b1;
    end else if (port_valid) begin
      tail_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_next;
      tail_valid <= tail_next;
      in_ready <= !tail_next && !(take && head_next);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && tail_valid) begin
      head_data <= tail_data;
    end else if (port_valid && (accept || !head_valid)) begin
      head_data <= port_data;
    end
    if (port_valid && head_valid && !accept) begin
      tail_data <= port_data;
    end else if (port_valid && accept && tail_valid) begin
      tail_data <= port_data;
    end
  end

  assign sample_valid = head_valid;
  assign sample_i = head_data[9:0];
  assign sample_q = head_data[19:10];
  assign sample_mark = head_data[20];
  assign sample_bank = head_data[21];
  assign sample_len = head_data[24:22];

endmodule
