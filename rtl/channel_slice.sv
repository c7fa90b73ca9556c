module channel_slice #(
  parameter bit SAMPLE_SLICE = 1'b1,
  parameter bit SYMBOL_SLICE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        clear_done,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        frame_strobe,
  input  logic        frame_bank,
  input  logic [2:0]  frame_len,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [9:0]  in_i,
  output logic [9:0]  in_q,
  output logic        in_mark,
  output logic        in_bank,
  output logic [2:0]  in_len,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [11:0] out_sym_i,
  input  logic [11:0] out_sym_q,
  input  logic [7:0]  out_metric,
  input  logic [6:0]  out_code,
  input  logic [2:0]  out_interval,
  input  logic        out_last,
  input  logic        out_bank,
  output logic        entry_valid,
  output logic        entry_last,
  output logic [11:0] entry_sym_i,
  output logic [11:0] entry_sym_q,
  output logic [7:0]  entry_metric,
  output logic        timing_valid,
  output logic [7:0]  timing_metric,
  output logic [5:0]  timing_minislot,
  output logic        timing_last,
  output logic        timing_bank,
  output logic        timing_drop,
  output logic        timing_cleared,
  input  logic        timing_pop,
  input  logic        frame_done,
  input  logic        frame_done_bank,
  output logic [1:0]  bank_busy,
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic [7:0]  sym_metric,
  output logic [6:0]  sym_code,
  output logic [2:0]  sym_interval,
  output logic        sym_last
);

  logic        mark_pending;
  logic        mark_bank;
  logic [2:0]  mark_len;
  logic        mark_now;
  logic        mark_bank_now;
  logic [2:0]  mark_len_now;
  logic        sample_accept;
  logic        port_sample_valid;
  logic        port_sample_ready;
  logic [24:0] port_sample_data;
  logic [24:0] partition_sample_data;

  logic        frame_start;
  logic        frame_start_bank;
  logic [10:0] frame_left;
  logic        open_valid;
  logic        open_bank;
  logic        open_done;
  logic        seal;
  logic [2:0]  sealed_count0;
  logic [2:0]  sealed_count1;

  logic        entry_load;
  logic        entry_full_next;
  logic        symbol_pending;
  logic        timing_pending;
  logic        drop_pending;
  logic        drop_done;
  logic        symbol_take;
  logic [43:0] entry_data;
  logic        symbol_port_valid;
  logic        symbol_port_ready;
  logic [42:0] symbol_port_data;
  logic [42:0] sym_data;

  // frame mark: a strobe marks the next sample accepted in a later cycle, and a
  // newer strobe replaces a mark that no sample has taken yet
  assign sample_accept = smp_valid & smp_ready;
  assign mark_now = mark_pending | frame_strobe;
  assign mark_bank_now = frame_strobe ? frame_bank : mark_bank;
  assign mark_len_now = frame_strobe ? frame_len : mark_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pending <= 1'b0;
      mark_bank    <= 1'b0;
      mark_len     <= '0;
    end else if (clear) begin
      mark_pending <= 1'b0;
    end else begin
      mark_pending <= mark_now & ~sample_accept;
      if (frame_strobe) begin
        mark_bank <= frame_bank;
        mark_len  <= frame_len;
      end
    end
  end

  // sample path from the west edge
  skid_buffer #(
    .WIDTH (25)
  ) u_sample_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (smp_valid),
    .in_ready  (smp_ready),
    .in_data   ({mark_now, mark_bank_now, mark_len_now, smp_i, smp_q}),
    .out_valid (port_sample_valid),
    .out_ready (port_sample_ready),
    .out_data  (port_sample_data)
  );

  if (SAMPLE_SLICE) begin : g_sample_slice
    skid_buffer #(
      .WIDTH (25)
    ) u_sample_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (clear),
      .in_valid  (port_sample_valid),
      .in_ready  (port_sample_ready),
      .in_data   (port_sample_data),
      .out_valid (in_valid),
      .out_ready (in_ready),
      .out_data  (partition_sample_data)
    );
  end else begin : g_sample_direct
    assign in_valid = port_sample_valid;
    assign port_sample_ready = in_ready;
    assign partition_sample_data = port_sample_data;
  end

  assign {in_mark, in_bank, in_len, in_i, in_q} = partition_sample_data;

  // frames as the partition will see them, followed at the port: a marked sample starts a frame
  // unless the running frame still takes samples, and then the partition drops the mark
  assign frame_start = sample_accept & mark_now & (frame_left == 11'd0);
  assign frame_start_bank = mark_bank_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_left <= '0;
    end else if (clear) begin
      frame_left <= '0;
    end else if (frame_start) begin
      frame_left <= {mark_len_now, 8'hff};
    end else if (sample_accept && frame_left != 11'd0) begin
      frame_left <= frame_left - 11'd1;
    end
  end

  // map banks in use: a frame's grants are kept from the next frame strobe, from which the MAC may
  // write its bank again, until the timing accumulator takes the frame's last entry. The frame
  // started last is open until a strobe seals it; frames of one channel finish in order, so a
  // finished frame is the oldest one of its bank
  assign open_done = frame_done & open_valid & (open_bank == frame_done_bank)
                   & (frame_done_bank ? sealed_count1 == 3'd0 : sealed_count0 == 3'd0);
  assign seal = frame_strobe & open_valid & ~open_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid    <= 1'b0;
      open_bank     <= 1'b0;
      sealed_count0 <= '0;
      sealed_count1 <= '0;
    end else if (clear) begin
      open_valid    <= 1'b0;
      sealed_count0 <= '0;
      sealed_count1 <= '0;
    end else begin
      open_valid    <= frame_start | (open_valid & ~frame_strobe & ~open_done);
      if (frame_start) begin
        open_bank <= frame_start_bank;
      end
      sealed_count0 <= sealed_count0 + {2'b00, seal & ~open_bank} - {2'b00, frame_done & ~frame_done_bank & ~open_done};
      sealed_count1 <= sealed_count1 + {2'b00, seal & open_bank} - {2'b00, frame_done & frame_done_bank & ~open_done};
      assert (!(frame_done && !open_done && !frame_done_bank && sealed_count0 == 3'd0));
      assert (!(frame_done && !open_done && frame_done_bank && sealed_count1 == 3'd0));
    end
  end

  assign bank_busy = {sealed_count1 != 3'd0, sealed_count0 != 3'd0};

  // entry register after the clamp, held until the symbol path and the timing
  // accumulator have both taken it; out_ready is a register that rises only
  // while the entry register is free, so entries come every second cycle at most
  assign entry_load = out_valid & out_ready;
  assign entry_full_next = entry_load | (symbol_pending & ~symbol_take) | (timing_pending & ~timing_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready      <= 1'b0;
      entry_valid    <= 1'b0;
      symbol_pending <= 1'b0;
    end else if (clear) begin
      out_ready      <= 1'b0;
      entry_valid    <= 1'b0;
      symbol_pending <= 1'b0;
    end else begin
      out_ready      <= clear_done & ~entry_full_next & ~drop_pending;
      entry_valid    <= entry_load;
      symbol_pending <= entry_load | (symbol_pending & ~symbol_take);
    end
  end

  // an entry taken from the partition still goes to the timing accumulator after a clear, since it
  // may end the run before it; a drop mark follows it once in each clear, and no entry is taken until
  // the mark has gone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_pending <= 1'b0;
      drop_pending   <= 1'b0;
      drop_done      <= 1'b0;
    end else begin
      timing_pending <= entry_load | (timing_pending & ~timing_pop);
      drop_pending   <= (clear & ~drop_done) | (drop_pending & ~(timing_drop & timing_pop));
      drop_done      <= clear & (drop_done | (timing_drop & timing_pop));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_data <= '0;
    end else if (entry_load) begin
      entry_data <= {out_sym_i, out_sym_q, out_interval, out_code[0], out_metric, out_code[6:1], out_last, out_bank};
    end
  end

  // the frame loop takes every entry in the cycle after its handshake
  assign entry_sym_i = entry_data[43:32];
  assign entry_sym_q = entry_data[31:20];
  assign entry_metric = entry_data[15:8];
  assign entry_last = entry_data[1];

  assign timing_valid = timing_pending | drop_pending;
  assign timing_drop = drop_pending & ~timing_pending;
  assign timing_cleared = drop_pending;
  assign {timing_metric, timing_minislot, timing_last, timing_bank} = entry_data[15:0];

  // symbol path to the east edge
  if (SYMBOL_SLICE) begin : g_symbol_slice
    logic slice_ready;

    register_slice #(
      .WIDTH      (43),
      .PASS_READY (1'b0)
    ) u_symbol_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (clear),
      .in_valid  (symbol_pending),
      .in_ready  (slice_ready),
      .in_data   (entry_data[43:1]),
      .out_valid (symbol_port_valid),
      .out_ready (symbol_port_ready),
      .out_data  (symbol_port_data)
    );

    assign symbol_take = symbol_pending & slice_ready;
  end else begin : g_symbol_direct
    assign symbol_port_valid = symbol_pending;
    assign symbol_port_data = entry_data[43:1];
    assign symbol_take = symbol_pending & symbol_port_ready;
  end

  register_slice #(
    .WIDTH      (43),
    .PASS_READY (1'b1)
  ) u_symbol_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (symbol_port_valid),
    .in_ready  (symbol_port_ready),
    .in_data   (symbol_port_data),
    .out_valid (sym_valid),
    .out_ready (sym_ready),
    .out_data  (sym_data)
  );

  assign sym_i = sym_data[42:31];
  assign sym_q = sym_data[30:19];
  assign sym_interval = sym_data[18:16];
  assign sym_metric = sym_data[14:7];
  assign sym_code = {sym_data[6:1], sym_data[15]};
  assign sym_last = sym_data[0];

endmodule
