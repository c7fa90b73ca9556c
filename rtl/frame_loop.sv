module frame_loop (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic        status_toggle
);

  logic        loop_clk;
  logic        loop_enable;
  logic        clear_seen;
  logic        clear_start;

  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [12:0] weight;
  logic [20:0] weighted_error;
  logic        term_valid;
  logic        term_last;
  logic [12:0] term_weight;
  logic [20:0] term_error;
  logic [22:0] weight_sum;
  logic [30:0] error_sum;
  logic [22:0] weight_next;
  logic [30:0] error_next;
  logic        restart;
  logic        frame_end;

  logic        divider_busy;
  logic        divider_done;
  logic        negative;
  logic        top_bit;
  logic [2:0]  group;
  logic [2:0]  group_used;
  logic        group_valid;
  logic        group_first;
  logic [7:0]  frame_gain;
  logic [10:0] group_product;
  logic [19:0] product;
  logic [19:0] product_base;
  logic [22:0] product_next;

  logic [10:0] step;
  logic        step_round;
  logic [12:0] candidate;
  logic [9:0]  phase_next;
  logic        send;

  logic        latency_pending;
  logic [3:0]  latency_count;

  assign clear_start = clear & ~clear_seen;
  assign loop_enable = entry_valid | term_valid | divider_busy | group_valid | phase_valid | (clear ^ clear_seen);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // each entry's weight |i| + |q| and weighted error, registered before the sums
  assign magnitude_i = entry_sym_i[11] ? -entry_sym_i : entry_sym_i;
  assign magnitude_q = entry_sym_q[11] ? -entry_sym_q : entry_sym_q;
  assign weight = {1'b0, magnitude_i} + {1'b0, magnitude_q};
  assign weighted_error = $signed({1'b0, weight}) * $signed(entry_metric);

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid  <= 1'b0;
      term_last   <= 1'b0;
      term_weight <= '0;
      term_error  <= '0;
    end else if (clear) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= entry_valid;
      if (entry_valid) begin
        term_last   <= entry_last;
        term_weight <= weight;
        term_error  <= weighted_error;
      end
    end
  end

  // sums over the frame; the divider loads the closed sums straight from the adders
  assign weight_next = (restart ? 23'd0 : weight_sum) + {10'd0, term_weight};
  assign error_next = (restart ? 31'd0 : error_sum) + {{10{term_error[20]}}, term_error};
  assign frame_end = term_valid & term_last;

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_sum <= '0;
      error_sum  <= '0;
      restart    <= 1'b0;
    end else if (clear) begin
      weight_sum <= '0;
      error_sum  <= '0;
      restart    <= 1'b0;
    end else if (term_valid) begin
      weight_sum <= weight_next;
      error_sum  <= error_next;
      restart    <= term_last;
    end
  end

  loop_divider u_divider (
    .clk      (loop_clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .start    (frame_end),
    .dividend (error_next),
    .divisor  (weight_next),
    .busy     (divider_busy),
    .done     (divider_done),
    .negative (negative),
    .top_bit  (top_bit),
    .group    (group)
  );

  // q * GAIN three quotient bits a cycle as the divider delivers them, the gain
  // taken once per frame; quotient bit 15 enters as the starting value
  assign group_used = top_bit ? 3'd0 : group;
  assign group_product = group_used * frame_gain;
  assign product_base = group_first ? (top_bit ? {12'd0, frame_gain} : 20'd0) : product;
  assign product_next = {product_base, 3'b000} + {12'd0, group_product};

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      frame_gain  <= '0;
      product     <= '0;
    end else if (clear) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= divider_busy;
      group_first <= divider_busy & ~group_valid;
      if (frame_end) begin
        frame_gain <= gain;
      end
      if (group_valid) begin
        product <= product_next[19:0];
      end
    end
  end

  // loop filter on the last group: (q * GAIN) >>> 12 of a negative q is minus the
  // rounded-up magnitude
  assign step = product_next[22:12];
  assign step_round = product_next[11:0] != 12'd0;
  assign candidate = negative ? {3'b000, phase} + {2'b00, step} + {12'd0, step_round}
                              : {3'b000, phase} - {2'b00, step};

  always_comb begin
    if (candidate[12]) begin
      phase_next = 10'd0;
    end else if (candidate[11:10] != 2'b00) begin
      phase_next = 10'd1023;
    end else begin
      phase_next = candidate[9:0];
    end
  end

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

  // the ring copies PHASE and FRAMES whenever this toggles; a channel reset
  // changes them too, so its first cycle toggles as well
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen    <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      clear_seen <= clear;
      if (send || clear_start) begin
        status_toggle <= ~status_toggle;
      end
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
