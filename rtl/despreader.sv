module despreader #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  half_full,
  input  logic [5:0]  half_interval,
  input  logic [5:0]  half_len,
  input  logic [1:0]  buffer_busy,
  input  logic        chip_write,
  input  logic [63:0] chip_read_data,
  output logic        chip_read,
  output logic [7:0]  read_addr,
  output logic [63:0] chip_data,
  output logic        reading,
  output logic        read_half,
  output logic        half_release,
  output logic        claim,
  output logic        claim_buffer,
  output logic        result_valid,
  output logic [16:0] result_i,
  output logic [16:0] result_q,
  output logic [2:0]  result_interval,
  output logic        result_last_interval,
  output logic        result_buffer
);

  localparam int PASSES = (384 + LANES - 1) / LANES;
  localparam int LAST_COUNT = 384 - (PASSES - 1) * LANES;
  localparam int GROUPS = (LANES + 5) / 6;
  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);

  logic       active;
  logic [4:0] pass;
  logic [6:0] row;
  logic [2:0] interval;
  logic       last_interval;
  logic       buffer;
  logic       next_buffer;

  logic [2:0] start_interval;
  logic [2:0] start_len;
  logic       start_ready;
  logic       start;
  logic       row_end;
  logic       pass_end;

  // pass sequencer
  assign start_interval = read_half ? half_interval[5:3] : half_interval[2:0];
  assign start_len = read_half ? half_len[5:3] : half_len[2:0];
  assign start_ready = start_interval != 3'd0 || !buffer_busy[next_buffer];
  assign start = !active && half_full[read_half] && start_ready;
  assign claim = start && start_interval == 3'd0;
  assign claim_buffer = next_buffer;

  // a pending chip write takes the port and leaves an empty slot
  assign chip_read = active && !chip_write;
  assign read_addr = {read_half, row};
  assign row_end = row == 7'd127;
  assign pass_end = pass == LAST_PASS;
  assign half_release = chip_read && row_end && pass_end;
  assign reading = active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_half <= 1'b0;
      pass <= '0;
      row <= '0;
      next_buffer <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      pass <= '0;
      row <= '0;
      if (claim) begin
        next_buffer <= !next_buffer;
      end
    end else if (chip_read) begin
      row <= row + 7'd1;
      if (row_end) begin
        pass <= pass + 5'd1;
      end
      if (half_release) begin
        active <= 1'b0;
        read_half <= !read_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      interval <= start_interval;
      last_interval <= start_interval == start_len;
      if (claim) begin
        buffer <= next_buffer;
      end
    end
  end

  // slot flags down the broadcast pipeline
  logic macro_valid;
  logic macro_last_row;
  logic macro_last_pass;
  logic data_valid;
  logic data_last_row;
  logic data_last_pass;
  logic lane_valid;
  logic lane_last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      macro_valid <= chip_read;
      data_valid <= macro_valid;
      lane_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_last_row <= row_end;
    macro_last_pass <= pass_end;
    data_last_row <= macro_last_row;
    data_last_pass <= macro_last_pass;
    lane_last_row <= data_last_row;
  end

  // read data registered at the macro pins
  always_ff @(posedge clk) begin
    chip_data <= chip_read_data;
  end

  // interval tags of the pass in the result chain
  logic [2:0] tag_interval;
  logic       tag_last_interval;
  logic       tag_buffer;
  logic       tag_last_pass;

  always_ff @(posedge clk) begin
    if (chip_read && row_end) begin
      tag_interval <= interval;
      tag_last_interval <= last_interval;
      tag_buffer <= buffer;
      tag_last_pass <= pass_end;
    end
  end

  // result emitter
  logic       load;
  logic [5:0] emit_count;
  logic       emitting;
  logic       result_clk;

  assign load = lane_valid && lane_last_row;
  assign emitting = emit_count != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_count <= '0;
    end else if (load) begin
      emit_count <= tag_last_pass ? 6'(LAST_COUNT) : 6'(LANES);
    end else if (emitting) begin
      emit_count <= emit_count - 6'd1;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load || emitting),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // group broadcast registers and lanes
  logic [LANES:0][33:0] chain;

  assign chain[LANES] = '0;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = (group * LANES + GROUPS - 1) / GROUPS;
    localparam int LIMIT = ((group + 1) * LANES + GROUPS - 1) / GROUPS;

    logic        data_clk;
    logic        lane_clk;
    logic [59:0] group_row;
    logic        group_valid;
    logic        group_last_row;
    logic        group_code_chip;
    logic        group_last_pass;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    // flags ride with the row on the gated clock, so each group keeps its own copy
    always_ff @(posedge data_clk) begin
      group_row <= chip_data[59:0];
      group_last_row <= data_last_row;
      group_code_chip <= !data_last_row;
      group_last_pass <= data_last_pass;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid <= 1'b0;
      end else begin
        group_valid <= data_valid;
      end
    end

    // lanes step only on filled slots; reset needs the clock too
    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (group_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    for (genvar lane = FIRST; lane < LIMIT; lane++) begin : g_lane
      despread_lane #(
        .LANES (LANES),
        .INDEX (lane)
      ) u_lane (
        .lane_clk   (lane_clk),
        .result_clk (result_clk),
        .rst_n      (rst_n),
        .row        (group_row),
        .last_row   (group_last_row),
        .code_chip  (group_code_chip),
        .last_pass  (group_last_pass),
        .load       (load),
        .result_in  (chain[lane + 1]),
        .result_out (chain[lane])
      );
    end
  end

  assign result_valid = emitting;
  assign result_i = chain[0][16:0];
  assign result_q = chain[0][33:17];
  assign result_interval = tag_interval;
  assign result_last_interval = tag_last_interval;
  assign result_buffer = tag_buffer;

endmodule
