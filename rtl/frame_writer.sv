module frame_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [16:0] result_i,
  input  logic [16:0] result_q,
  input  logic [2:0]  result_interval,
  input  logic        result_last_interval,
  input  logic        result_buffer,
  output logic        entry_write,
  output logic        write_buffer,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  output logic        frame_done,
  output logic        done_buffer
);

  localparam logic [1:0] EARLY = 2'd0;
  localparam logic [1:0] ONTIME = 2'd1;
  localparam logic [1:0] LATE = 2'd2;

  // code and phase of each result in arrival order
  logic [1:0] count_phase;
  logic [6:0] count_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_phase <= EARLY;
      count_code <= '0;
    end else if (result_valid && count_phase == LATE) begin
      count_phase <= EARLY;
      count_code <= count_code + 7'd1;
    end else if (result_valid) begin
      count_phase <= count_phase + 2'd1;
    end
  end

  // stage 1: input register
  logic               valid_1;
  logic [1:0]         phase_1;
  logic [6:0]         code_1;
  logic signed [16:0] sum_i_1;
  logic signed [16:0] sum_q_1;
  logic [2:0]         interval;
  logic               last_interval;
  logic               buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      phase_1 <= count_phase;
      code_1 <= count_code;
      sum_i_1 <= result_i;
      sum_q_1 <= result_q;
    end
    if (result_valid && count_phase == EARLY && count_code == 7'd0) begin
      interval <= result_interval;
      last_interval <= result_last_interval;
      buffer <= result_buffer;
    end
  end

  function automatic logic [11:0] saturate12(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7ff;
    end else if (value < -13'sd2048) begin
      return 12'h800;
    end else begin
      return 12'(value);
    end
  endfunction

  // stage 2: magnitudes and rounded symbols
  logic               valid_2;
  logic [1:0]         phase_2;
  logic [6:0]         code_2;
  logic [16:0]        abs_i_2;
  logic [16:0]        abs_q_2;
  logic [11:0]        symbol_i;
  logic [11:0]        symbol_q;
  logic signed [12:0] round_i;
  logic signed [12:0] round_q;

  assign round_i = 13'((18'(sum_i_1) + 18'sd16) >>> 5);
  assign round_q = 13'((18'(sum_q_1) + 18'sd16) >>> 5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    phase_2 <= phase_1;
    code_2 <= code_1;
    abs_i_2 <= sum_i_1[16] ? 17'(-sum_i_1) : 17'(sum_i_1);
    abs_q_2 <= sum_q_1[16] ? 17'(-sum_q_1) : 17'(sum_q_1);
    if (valid_1 && phase_1 == ONTIME) begin
      symbol_i <= saturate12(round_i);
      symbol_q <= saturate12(round_q);
    end
  end

  // stage 3: sum of magnitudes
  logic        valid_3;
  logic [1:0]  phase_3;
  logic [6:0]  code_3;
  logic [17:0] magnitude_3;
  logic [17:0] magnitude_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    phase_3 <= phase_2;
    code_3 <= code_2;
    magnitude_3 <= 18'(abs_i_2) + 18'(abs_q_2);
    if (valid_3 && phase_3 == EARLY) begin
      magnitude_early <= magnitude_3;
    end
  end

  // stage 4: metric and the frame buffer word
  logic signed [18:0] difference;
  logic signed [14:0] scaled;
  logic [7:0]         metric;
  logic [31:0]        entry;
  logic               word_done;
  logic [31:0]        word_low;
  logic [31:0]        word_high;

  assign difference = $signed({1'b0, magnitude_early}) - $signed({1'b0, magnitude_3});
  assign scaled = 15'(difference >>> 4);

  always_comb begin
    if (scaled > 15'sd127) begin
      metric = 8'h7f;
    end else if (scaled < -15'sd128) begin
      metric = 8'h80;
    end else begin
      metric = 8'(scaled);
    end
  end

  assign entry = {metric, symbol_q, symbol_i};
  assign word_done = valid_3 && phase_3 == LATE && code_3[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3 && phase_3 == LATE && !code_3[0]) begin
      word_low <= entry;
    end
    if (word_done) begin
      word_high <= entry;
      write_addr <= {code_3[6:1], interval};
      write_buffer <= buffer;
    end
  end

  assign write_data = {word_high, word_low};
  assign frame_done = entry_write && last_interval && write_addr[8:3] == 6'd63;
  assign done_buffer = write_buffer;

endmodule
