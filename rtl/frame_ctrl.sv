module frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase_valid,
  input  logic [9:0]  phase,
  output logic [9:0]  phase_value,
  input  logic        accept,
  input  logic        sample_mark,
  input  logic        sample_bank,
  input  logic [2:0]  sample_len,
  output logic        frame_sample,
  output logic [10:0] position,
  output logic [2:0]  frame_len,
  output logic        frame_bank,
  output logic        mark_dropped,
  input  logic        half_start,
  input  logic        start_half,
  input  logic [2:0]  start_interval,
  input  logic [2:0]  start_len,
  input  logic        start_bank,
  input  logic        half_fill,
  input  logic        fill_half,
  input  logic        half_release,
  input  logic        release_half,
  output logic [1:0]  half_full,
  output logic [5:0]  half_interval,
  output logic [5:0]  half_len,
  input  logic        claim,
  input  logic        claim_buffer,
  input  logic        claim_half,
  input  logic        frame_done,
  input  logic        done_buffer,
  input  logic        drained,
  input  logic        drained_buffer,
  output logic [1:0]  buffer_busy,
  output logic [1:0]  buffer_full,
  output logic [5:0]  buffer_len,
  output logic [1:0]  buffer_bank
);

  // phase from the frame loop
  logic       phase_load;
  logic [9:0] phase_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_load <= 1'b0;
      phase_value <= 10'd512;
    end else begin
      phase_load <= phase_valid;
      if (phase_load) begin
        phase_value <= phase_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    phase_port <= phase;
  end

  // frame position of the sample at the interpolator input
  logic        frame_open;
  logic [10:0] sample_count;
  logic [2:0]  open_len;
  logic        open_bank;
  logic        last_sample;

  assign frame_sample = frame_open || sample_mark;
  assign position = frame_open ? sample_count : 11'd0;
  assign frame_len = frame_open ? open_len : sample_len;
  assign frame_bank = frame_open ? open_bank : sample_bank;
  assign last_sample = position == {frame_len, 8'hff};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      sample_count <= '0;
      mark_dropped <= 1'b0;
    end else begin
      mark_dropped <= accept && sample_mark && frame_open;
      if (accept && frame_sample) begin
        frame_open <= !last_sample;
        sample_count <= position + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && sample_mark && !frame_open) begin
      open_len <= sample_len;
      open_bank <= sample_bank;
    end
  end

  // chip buffer halves
  logic [1:0] half_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= '0;
    end else begin
      if (half_fill) begin
        half_full[fill_half] <= 1'b1;
      end
      if (half_release) begin
        half_full[release_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_start && !start_half) begin
      half_interval[2:0] <= start_interval;
      half_len[2:0] <= start_len;
      half_bank[0] <= start_bank;
    end
    if (half_start && start_half) begin
      half_interval[5:3] <= start_interval;
      half_len[5:3] <= start_len;
      half_bank[1] <= start_bank;
    end
  end

  // frame buffers
  logic [2:0] claim_len;
  logic       claim_bank;

  assign claim_len = claim_half ? half_len[5:3] : half_len[2:0];
  assign claim_bank = half_bank[claim_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
      buffer_full <= '0;
    end else begin
      if (claim) begin
        buffer_busy[claim_buffer] <= 1'b1;
      end
      if (frame_done) begin
        buffer_full[done_buffer] <= 1'b1;
      end
      if (drained) begin
        buffer_busy[drained_buffer] <= 1'b0;
        buffer_full[drained_buffer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim && !claim_buffer) begin
      buffer_len[2:0] <= claim_len;
      buffer_bank[0] <= claim_bank;
    end
    if (claim && claim_buffer) begin
      buffer_len[5:3] <= claim_len;
      buffer_bank[1] <= claim_bank;
    end
  end

endmodule
