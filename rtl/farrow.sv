module farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  output logic        accept,
  input  logic        frame_sample,
  input  logic [10:0] position,
  input  logic [2:0]  frame_len,
  input  logic        frame_bank,
  input  logic [9:0]  phase,
  input  logic        writer_busy,
  output logic        chip_valid,
  output logic [59:0] chip_row,
  output logic [6:0]  chip_index,
  output logic [2:0]  chip_interval,
  output logic [2:0]  chip_len,
  output logic        chip_bank
);

  localparam logic [1:0] EARLY = 2'd0;
  localparam logic [1:0] ONTIME = 2'd1;
  localparam logic [1:0] LATE = 2'd2;

  logic [4:0][9:0] window_i;
  logic [4:0][9:0] window_q;
  logic [9:0]      chip_phase;
  logic            chip_pending;
  logic            pending;
  logic [1:0]      pending_dest;
  logic            pending_copy;
  logic            issue_i;
  logic            issue_q;
  logic [1:0]      issue_dest;
  logic [2:0]      gap;

  logic            late_sample;
  logic            recompute;

  // sample acceptance
  assign late_sample = frame_sample && position[0];
  assign accept = sample_valid && !pending && !(late_sample && (chip_pending || writer_busy));
  assign recompute = position == 11'd0 || phase != chip_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_i <= '0;
      window_q <= '0;
    end else if (accept) begin
      window_i <= {window_i[3:0], sample_i};
      window_q <= {window_q[3:0], sample_q};
    end
  end

  // each evaluation pair enters the multiplier loop six cycles after the one before
  assign issue_i = pending && gap == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      issue_q <= 1'b0;
      gap <= '0;
      chip_phase <= 10'd512;
    end else begin
      issue_q <= issue_i;
      if (issue_i) begin
        gap <= 3'd5;
      end else if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end
      if (accept && frame_sample && !position[0]) begin
        pending <= 1'b1;
        chip_phase <= phase;
      end else if (accept && frame_sample) begin
        pending <= 1'b1;
      end else if (issue_i && pending_dest != EARLY) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && frame_sample && !position[0]) begin
      pending_dest <= recompute ? EARLY : ONTIME;
      pending_copy <= !recompute;
    end else if (accept && frame_sample) begin
      pending_dest <= LATE;
      pending_copy <= 1'b0;
    end else if (issue_i) begin
      pending_dest <= ONTIME;
      pending_copy <= 1'b0;
    end
    if (issue_i) begin
      issue_dest <= pending_dest;
    end
  end

  // tags of the chip being completed
  always_ff @(posedge clk) begin
    if (accept && late_sample) begin
      chip_index <= position[7:1];
      chip_interval <= position[10:8];
      chip_len <= frame_len;
      chip_bank <= frame_bank;
    end
  end

  // taps of the issued evaluation
  logic [1:0]        tap_dest;
  logic [4:0][9:0]   taps;
  logic signed [9:0] tap_a;
  logic signed [9:0] tap_b;
  logic signed [9:0] tap_c;
  logic signed [9:0] tap_d;

  assign tap_dest = issue_q ? issue_dest : pending_dest;
  assign taps = issue_q ? window_q : window_i;
  assign tap_a = tap_dest == EARLY ? taps[4] : taps[3];
  assign tap_b = tap_dest == EARLY ? taps[3] : taps[2];
  assign tap_c = tap_dest == EARLY ? taps[2] : taps[1];
  assign tap_d = tap_dest == EARLY ? taps[1] : taps[0];

  // stage valid flags
  logic difference_valid;
  logic coef_valid;
  logic product_valid;
  logic horner_valid;
  logic scale_valid;
  logic feedback;
  logic feedback_pending;
  logic loop_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      coef_valid <= 1'b0;
      product_valid <= 1'b0;
      horner_valid <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      difference_valid <= issue_i || issue_q;
      coef_valid <= difference_valid;
      product_valid <= coef_valid || feedback;
      horner_valid <= product_valid;
      scale_valid <= horner_valid && !feedback_pending;
    end
  end

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (issue_i || issue_q || difference_valid || coef_valid || product_valid || horner_valid),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // first differences of the taps
  logic signed [10:0] first_ab;
  logic signed [10:0] first_bc;
  logic signed [10:0] first_cd;
  logic signed [9:0]  difference_base;
  logic [9:0]         difference_phase;
  logic [1:0]         difference_dest;
  logic               difference_q;
  logic               difference_copy;

  always_ff @(posedge loop_clk) begin
    first_ab <= 11'(tap_b) - 11'(tap_a);
    first_bc <= 11'(tap_c) - 11'(tap_b);
    first_cd <= 11'(tap_d) - 11'(tap_c);
    difference_base <= tap_b;
    difference_phase <= chip_phase;
    difference_dest <= tap_dest;
    difference_q <= issue_q;
    difference_copy <= issue_q ? 1'b0 : pending_copy;
  end

  // coefficients, six times the Lagrange ones, from first and second differences
  logic signed [11:0] second_abc;
  logic signed [11:0] second_bcd;
  logic signed [12:0] blend;
  logic signed [12:0] coef_k3;
  logic signed [13:0] coef_k2;
  logic signed [13:0] coef_k1;
  logic signed [9:0]  coef_base;
  logic [1:0]         coef_dest;
  logic               coef_q;
  logic               coef_copy;

  assign second_abc = 12'(first_bc) - 12'(first_ab);
  assign second_bcd = 12'(first_cd) - 12'(first_bc);
  assign blend = 13'(first_ab) + (13'(first_bc) <<< 1);

  always_ff @(posedge loop_clk) begin
    coef_k3 <= 13'(second_bcd) - 13'(second_abc);
    coef_k2 <= (14'(second_abc) <<< 1) + 14'(second_abc);
    coef_k1 <= (14'(blend) <<< 1) - 14'(second_bcd);
    coef_base <= difference_base;
    coef_dest <= difference_dest;
    coef_q <= difference_q;
    coef_copy <= difference_copy;
  end

  // multiplier loop: three passes of h times the phase, two stages per pass
  logic signed [14:0] horner_h;
  logic signed [13:0] horner_rest;
  logic signed [9:0]  horner_base;
  logic [1:0]         horner_count;
  logic [1:0]         horner_dest;
  logic               horner_q;
  logic               horner_copy;

  logic signed [14:0] operand;
  logic [9:0]         loop_phase;

  assign feedback_pending = horner_count != 2'd3;
  assign operand = feedback ? horner_h : 15'(coef_k3);

  // a pair's phase is loaded just before its in-phase entry, after the last pass of the pair before
  always_ff @(posedge loop_clk) begin
    if (difference_valid && !difference_q) begin
      loop_phase <= difference_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(coef_valid && feedback));
    end
  end

  logic signed [19:0] product_low;
  logic signed [19:0] product_high;
  logic signed [13:0] product_addend;
  logic signed [13:0] product_rest;
  logic signed [9:0]  product_base;
  logic [1:0]         product_count;
  logic [1:0]         product_dest;
  logic               product_q;
  logic               product_copy;

  always_ff @(posedge loop_clk) begin
    product_low <= 20'(operand) * $signed({15'd0, loop_phase[4:0]});
    product_high <= 20'(operand) * $signed({15'd0, loop_phase[9:5]});
    if (feedback) begin
      product_addend <= horner_rest;
      product_rest <= '0;
      product_base <= horner_base;
      product_count <= horner_count + 2'd1;
      product_dest <= horner_dest;
      product_q <= horner_q;
      product_copy <= horner_copy;
    end else begin
      product_addend <= coef_k2;
      product_rest <= coef_k1;
      product_base <= coef_base;
      product_count <= 2'd1;
      product_dest <= coef_dest;
      product_q <= coef_q;
      product_copy <= coef_copy;
    end
  end

  // the product stage decides one cycle ahead whether its item comes back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feedback <= 1'b0;
    end else begin
      feedback <= product_valid && product_count != 2'd3;
    end
  end

  logic signed [26:0] horner_sum;

  assign horner_sum = (27'(product_high) <<< 5) + 27'(product_low) + (27'(product_addend) <<< 10);

  always_ff @(posedge loop_clk) begin
    horner_h <= 15'(horner_sum >>> 10);
    horner_rest <= product_rest;
    horner_base <= product_base;
    horner_count <= product_count;
    horner_dest <= product_dest;
    horner_q <= product_q;
    horner_copy <= product_copy;
  end

  // divide by six with rounding: h0 * 10923 is (h0 * 5 * 17 * 257 + h0) / 2
  logic signed [21:0] times5;
  logic signed [21:0] times85;
  logic signed [21:0] scale_times85;
  logic signed [14:0] scale_h;
  logic signed [9:0]  scale_base;
  logic [1:0]         scale_dest;
  logic               scale_q;
  logic               scale_copy;

  assign times5 = 22'(horner_h) + (22'(horner_h) <<< 2);
  assign times85 = times5 + (times5 <<< 4);

  always_ff @(posedge clk) begin
    if (horner_valid && !feedback_pending) begin
      scale_times85 <= times85;
      scale_h <= horner_h;
      scale_base <= horner_base;
      scale_dest <= horner_dest;
      scale_q <= horner_q;
      scale_copy <= horner_copy;
    end
  end

  // result: x(m - 2) plus the scaled h0, saturated to 10 bits
  logic signed [30:0] total;
  logic signed [13:0] rounded;
  logic [9:0]         result;

  assign total = 31'(scale_times85) + (31'(scale_times85) <<< 8) + 31'(scale_h) + (31'(scale_base) <<< 17) + 31'sd65536;
  assign rounded = 14'(total >>> 17);

  always_comb begin
    if (rounded > 14'sd511) begin
      result = 10'h1ff;
    end else if (rounded < -14'sd512) begin
      result = 10'h200;
    end else begin
      result = 10'(rounded);
    end
  end

  // chip assembly
  logic [9:0] early_i;
  logic [9:0] early_q;
  logic [9:0] ontime_i;
  logic [9:0] ontime_q;
  logic [9:0] late_i;
  logic [9:0] late_q;

  // a reused late value moves to early when the next chip's first result lands
  always_ff @(posedge clk) begin
    if (scale_valid && scale_dest == EARLY && !scale_q) begin
      early_i <= result;
    end else if (scale_valid && scale_copy) begin
      early_i <= late_i;
    end
    if (scale_valid && scale_dest == EARLY && scale_q) begin
      early_q <= result;
    end else if (scale_valid && scale_copy) begin
      early_q <= late_q;
    end
    if (scale_valid && scale_dest == ONTIME && !scale_q) begin
      ontime_i <= result;
    end
    if (scale_valid && scale_dest == ONTIME && scale_q) begin
      ontime_q <= result;
    end
    if (scale_valid && scale_dest == LATE && !scale_q) begin
      late_i <= result;
    end
    if (scale_valid && scale_dest == LATE && scale_q) begin
      late_q <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_pending <= 1'b0;
    end else begin
      chip_valid <= scale_valid && scale_dest == LATE && scale_q;
      if (accept && late_sample) begin
        chip_pending <= 1'b1;
      end else if (chip_valid) begin
        chip_pending <= 1'b0;
      end
    end
  end

  assign chip_row = {late_q, late_i, ontime_q, ontime_i, early_q, early_i};

endmodule
