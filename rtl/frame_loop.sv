module frame_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        loop_on,
  input  logic [7:0]  gain,
  input  logic        entry_valid,
  input  logic        entry_last,
  input  logic [11:0] entry_sym_i,
  input  logic [11:0] entry_sym_q,
  input  logic [7:0]  entry_metric,
  output logic        phase_valid,
  output logic [9:0]  phase,
  output logic [7:0]  frames,
  output logic [7:0]  status_phase,
  output logic [7:0]  status_frames,
  output logic        status_toggle,
  input  logic        status_seen
);

  logic        loop_clk;
  logic        loop_enable;
  logic        clear_seen;
  logic        clear_last;

  logic [11:0] ones_i;
  logic [11:0] ones_q;
  logic [12:0] weight;
  logic [22:0] weight_base;
  logic [22:0] weight_sum;
  logic        restart;
  logic        term_valid;
  logic        term_last;
  logic [12:0] term_weight;
  logic [7:0]  term_metric;
  logic [7:0]  metric_inverted;
  logic [7:0][30:0] rows;
  logic [61:0] compress_a;
  logic [61:0] compress_b;
  logic [61:0] compress_c;
  logic [61:0] compress_d;
  logic [61:0] compress_e;
  logic [61:0] compress_f;
  logic [61:0] compress_g;
  logic [30:0] error_sum;
  logic [30:0] error_next;
  logic        frame_end;

  logic        divider_busy;
  logic        divider_done;
  logic        negative;
  logic        inexact;
  logic [2:0]  group;
  logic        group_valid;
  logic        group_first;
  logic [7:0]  frame_gain;
  logic [10:0] group_product;
  logic [21:0] first_adjust;
  logic [12:0] filter_low_less;
  logic        borrow_exact;
  logic        borrow_inexact;
  logic        borrow;
  logic [12:0] candidate_less;
  logic [21:0] filter;
  logic [21:0] filter_base;
  logic [21:0] filter_next;
  logic [12:0] candidate;
  logic [9:0]  phase_next;
  logic        send;

  logic        latency_pending;
  logic [3:0]  latency_count;

  logic        ring_running;
  logic        seen_sync;
  logic [15:0] status_last;
  logic [15:0] status_before;
  logic        status_dirty;
  logic        status_load;
  logic        status_busy;
  logic        status_differs;

  // a clear that arrives between clk edges, as a reset can make it, may reach only some bits at its
  // first edge, so the clock runs for a second edge after every change of the clear. The status for
  // the ring runs on this clock too: while its samples differ, while it differs from them, while its
  // last load is not acknowledged and while the ring is in reset. rst_n holds clear_seen at 0 with
  // the clear at 1, so the clock runs through it.
  assign loop_enable = entry_valid | term_valid | divider_busy | group_valid | phase_valid | (clear ^ clear_seen)
                       | (clear_seen ^ clear_last) | status_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // weight |i| + |q| straight into the weight sum
  assign ones_i = entry_sym_i ^ {12{entry_sym_i[11]}};
  assign ones_q = entry_sym_q ^ {12{entry_sym_q[11]}};
  assign weight = {1'b0, ones_i} + {1'b0, ones_q} + {12'd0, entry_sym_i[11]} + {12'd0, entry_sym_q[11]};
  assign weight_base = restart ? 23'd0 : weight_sum;

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_sum  <= '0;
      restart     <= 1'b0;
      term_valid  <= 1'b0;
      term_last   <= 1'b0;
      term_weight <= '0;
      term_metric <= '0;
      metric_inverted <= '1;
    end else if (clear) begin
      weight_sum <= '0;
      restart    <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      term_valid <= entry_valid;
      if (entry_valid) begin
        weight_sum  <= weight_base + {10'd0, ones_i} + {10'd0, ones_q} + {22'd0, entry_sym_i[11]} + {22'd0, entry_sym_q[11]};
        restart     <= entry_last;
        term_last   <= entry_last;
        term_weight <= weight;
        term_metric <= entry_metric;
        metric_inverted <= ~entry_metric;
      end
    end
  end

  // three words to a sum and a carry word
  function automatic logic [61:0] carry_save(input logic [30:0] first, input logic [30:0] second, input logic [30:0] third);
    logic [29:0] majority;
    majority = (first[29:0] & second[29:0]) | (first[29:0] & third[29:0]) | (second[29:0] & third[29:0]);
    return {first ^ second ^ third, majority, 1'b0};
  endfunction

  // error sum, product rows and old sum in one carry-save tree; the metric is held
  // in both polarities so that each register bit drives half a row
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
    logic [12:0] selected;
    assign selected = {term_weight[12:7] & ~{6{metric_inverted[bit_index]}}, term_weight[6:0] & {7{term_metric[bit_index]}}};
    if (bit_index < 7) begin : g_positive
      assign rows[bit_index] = {18'd0, selected} << bit_index;
    end else begin : g_negative
      assign rows[bit_index] = ~({18'd0, selected} << bit_index);
    end
  end

  assign compress_a = carry_save(rows[0], rows[1], rows[2]);
  assign compress_b = carry_save(rows[3], rows[4], rows[5]);
  assign compress_c = carry_save(rows[6], rows[7], error_sum);
  assign compress_d = carry_save(compress_a[61:31], compress_a[30:0], compress_b[61:31]);
  assign compress_e = carry_save(compress_b[30:0], compress_c[61:31], compress_c[30:0]);
  assign compress_f = carry_save(compress_d[61:31], compress_d[30:0], compress_e[61:31]);
  assign compress_g = carry_save(compress_f[61:31], compress_f[30:0], compress_e[30:0]);

  prefix_adder #(
    .WIDTH (31)
  ) u_error_sum (
    .a        (compress_g[61:31]),
    .b        (compress_g[30:0]),
    .carry_in (1'b1),
    .sum      (error_next)
  );

  assign frame_end = term_valid & term_last;

  // the sum clears behind the frame's last term, and the divider loads the closed
  // sum straight from the adder
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= '0;
      negative  <= 1'b0;
    end else if (clear) begin
      error_sum <= '0;
    end else if (term_valid) begin
      error_sum <= frame_end ? 31'd0 : error_next;
      if (term_last) begin
        negative <= error_next[30];
      end
    end
  end

  loop_divider u_divider (
    .clk      (loop_clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .start    (frame_end),
    .dividend (error_next[29:0]),
    .divisor  (weight_sum),
    .busy     (divider_busy),
    .done     (divider_done),
    .group    (group),
    .inexact  (inexact)
  );

  // phase limits
  function automatic logic [9:0] clamp(input logic [12:0] value);
    if (value[12]) begin
      return 10'd0;
    end else if (value[11:10] != 2'b00) begin
      return 10'd1023;
    end else begin
      return value[9:0];
    end
  endfunction

  // loop filter, one quotient group a cycle. The filter works toward
  // 4096 phase + 4095 - q GAIN, whose bits 24:12 are phase - delta for either sign
  // of q, and keeps only its low 22 bits. For E < 0 the divider's digits are
  // floor(256 E / W) + 2^15, so the first group takes 2^15 GAIN back and the last
  // takes GAIN once more when the division left a remainder.
  assign group_product = group * frame_gain;
  assign first_adjust = group_first && negative ? {11'd0, frame_gain, 3'b000} : 22'd0;
  assign filter_base = group_first ? {12'd0, phase} : {filter[18:0], 3'b111};
  assign filter_next = filter_base - {11'd0, group_product} + first_adjust;

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      frame_gain  <= '0;
      filter      <= '0;
    end else if (clear) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= divider_busy;
      group_first <= divider_busy & ~group_valid;
      if (frame_end) begin
        frame_gain <= gain;
      end
      if (group_valid) begin
        filter <= filter_next;
      end
    end
  end

  // the last group takes less than 4096 from the shifted filter, so the new phase
  // is its upper bits less one borrow, formed with and without the extra GAIN
  assign filter_low_less = {1'b0, filter[8:0], 3'b111} - {5'd0, frame_gain};
  assign borrow_exact = {filter[8:0], 3'b111} < {1'b0, group_product};
  assign borrow_inexact = filter_low_less[12] || filter_low_less[11:0] < {1'b0, group_product};
  assign borrow = negative && inexact ? borrow_inexact : borrow_exact;
  assign candidate = filter[21:9];
  assign candidate_less = candidate - 13'd1;
  assign phase_next = borrow ? clamp(candidate_less) : clamp(candidate);

  assign send = divider_done & loop_on;

  // phase copy, also the output register to the partition
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 10'd512;
      phase_valid <= 1'b0;
      frames      <= '0;
    end else if (clear) begin
      phase       <= 10'd512;
      phase_valid <= 1'b0;
      frames      <= '0;
    end else begin
      phase_valid <= send;
      if (send) begin
        phase  <= phase_next;
        frames <= frames + 8'd1;
      end
    end
  end

  // clear edges
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      clear_last <= 1'b0;
    end else begin
      clear_seen <= clear;
      clear_last <= clear_seen;
    end
  end

  // status for the ring
  sync_cell #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_status_sync (
    .clk      (loop_clk),
    .rst_n    (1'b1),
    .async_in ({ring_rst_n, status_seen}),
    .sync_out ({ring_running, seen_sync})
  );

  // The phase and frame count are sampled every cycle, and the ring's status takes a sample only when
  // the one before it was the same. A reset or clear that reaches the loop between clk edges leaves a
  // mix of old and new bits in them for a few ns, or for one cycle, so a mix is never sampled twice.
  // The status changes only once the ring has acknowledged the last load, so that a load never meets
  // a copy in progress.
  assign status_load = ring_running & (status_toggle == seen_sync) & (status_last == status_before)
                       & (status_dirty | (status_last != {status_phase, status_frames}));
  assign status_busy = ~ring_running | (status_toggle != seen_sync) | status_dirty | status_differs;

  // the comparisons that keep the clock on are registered, so that the clock gate's enable stays short;
  // each covers the samples and the status as they will be after this edge
  always_ff @(posedge loop_clk) begin
    status_differs <= ({phase[9:2], frames} != status_last) | (status_last != status_before)
                      | (status_last != {status_phase, status_frames});
  end

  always_ff @(posedge loop_clk) begin
    status_last   <= {phase[9:2], frames};
    status_before <= status_last;
  end

  // a ring reset clears the ring's copies, so the status is sent again after it
  always_ff @(posedge loop_clk) begin
    if (!ring_running) begin
      status_dirty <= 1'b1;
    end else if (status_load) begin
      status_dirty <= 1'b0;
    end
  end

  // the toggle restarts only while the ring is in reset and cannot copy
  always_ff @(posedge loop_clk) begin
    if (!ring_running) begin
      status_toggle <= 1'b0;
    end else if (status_load) begin
      status_toggle <= ~status_toggle;
    end
  end

  always_ff @(posedge loop_clk) begin
    if (status_load) begin
      {status_phase, status_frames} <= status_last;
    end
  end

  // latency check: the new phase must be at the partition port by cycle 10 after
  // the last entry's handshake, so in its phase register by cycle 12
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_pending <= 1'b0;
      latency_count   <= '0;
    end else begin
      if (clear || phase_valid || (divider_done && !loop_on)) begin
        latency_pending <= 1'b0;
      end else if (entry_valid && entry_last) begin
        latency_pending <= 1'b1;
      end
      if (entry_valid && entry_last) begin
        latency_count <= 4'd2;
      end else if (latency_pending && latency_count != 4'd15) begin
        latency_count <= latency_count + 4'd1;
      end
      assert (!(latency_pending && latency_count > 4'd10));
    end
  end

endmodule
