module frame_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  buffer_full,
  input  logic [5:0]  buffer_len,
  input  logic [1:0]  buffer_bank,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1,
  output logic [63:0] word0,
  output logic [63:0] word1,
  output logic        drain_read,
  output logic        read_buffer,
  output logic [8:0]  read_addr,
  output logic        drained,
  output logic        drained_buffer,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [11:0] out_sym_i,
  output logic [11:0] out_sym_q,
  output logic [7:0]  out_metric,
  output logic [6:0]  out_code,
  output logic [2:0]  out_interval,
  output logic        out_last,
  output logic        out_bank
);

  // read data registered at the macro pins
  always_ff @(posedge clk) begin
    word0 <= read_data0;
    word1 <= read_data1;
  end

  logic        active;
  logic [2:0]  len;
  logic        bank;
  logic [5:0]  next_pair;
  logic [2:0]  next_interval;
  logic        issue_done;
  logic        in_flight;
  logic        word_valid;
  logic [5:0]  word_pair;
  logic [2:0]  word_interval;
  logic        spare_valid;
  logic [31:0] spare_entry;

  logic        start;
  logic        out_free;
  logic        word_take;
  logic        last_word;
  logic [63:0] word;

  assign start = !active && buffer_full[read_buffer];
  assign out_free = !out_valid || out_ready;
  assign word_take = word_valid && !spare_valid && out_free;
  assign drain_read = active && !issue_done && !in_flight && (!word_valid || word_take);
  assign read_addr = {next_pair, next_interval};
  assign last_word = next_pair == 6'd63 && next_interval == len;
  assign word = read_buffer ? word1 : word0;
  assign drained = out_valid && out_ready && out_last;
  assign drained_buffer = read_buffer;

  // word reads in address order, intervals beyond the frame skipped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_buffer <= 1'b0;
      issue_done <= 1'b0;
      in_flight <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        issue_done <= 1'b0;
      end else if (drained) begin
        active <= 1'b0;
        read_buffer <= !read_buffer;
      end else if (drain_read && last_word) begin
        issue_done <= 1'b1;
      end
      in_flight <= drain_read;
      if (in_flight) begin
        word_valid <= 1'b1;
      end else if (word_take) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      len <= read_buffer ? buffer_len[5:3] : buffer_len[2:0];
      bank <= buffer_bank[read_buffer];
      next_pair <= '0;
      next_interval <= '0;
    end else if (drain_read && next_interval == len) begin
      next_pair <= next_pair + 6'd1;
      next_interval <= '0;
    end else if (drain_read) begin
      next_interval <= next_interval + 3'd1;
    end
    if (drain_read) begin
      word_pair <= next_pair;
      word_interval <= next_interval;
    end
  end

  // entry output, the odd code of a word waits in the spare register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || word_valid;
      spare_valid <= word_take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && spare_valid) begin
      {out_metric, out_sym_q, out_sym_i} <= spare_entry;
      out_code[0] <= 1'b1;
      out_last <= out_code[6:1] == 6'd63 && out_interval == len;
    end else if (word_take) begin
      {out_metric, out_sym_q, out_sym_i} <= word[31:0];
      out_code <= {word_pair, 1'b0};
      out_interval <= word_interval;
      out_last <= 1'b0;
      out_bank <= bank;
      spare_entry <= word[63:32];
    end
  end

endmodule
