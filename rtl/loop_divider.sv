module loop_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [30:0] dividend,
  input  logic [22:0] divisor,
  output logic        busy,
  output logic        done,
  output logic        negative,
  output logic        top_bit,
  output logic [2:0]  group
);

  logic [29:0] negated;
  logic [29:0] magnitude;
  logic        divisor_zero;
  logic [22:0] divisor_safe;
  logic [23:0] divisor_times_three;
  logic        magnitude_high;
  logic [21:0] remainder;
  logic [14:0] quotient;
  logic [22:0] divisor_one;
  logic [23:0] divisor_three;
  logic [2:0]  count;

  logic [23:0] radix4_value;
  logic [24:0] radix4_minus_one;
  logic [24:0] radix4_minus_two;
  logic [24:0] radix4_minus_three;
  logic [1:0]  radix4_digit;
  logic [21:0] radix4_remainder;
  logic [22:0] radix2_value;
  logic [23:0] radix2_minus_one;
  logic        radix2_digit;
  logic [21:0] radix2_remainder;

  // setup: |E| stays at or below 128 W, and E is 0 whenever W is 0, so a divisor
  // of 1 then gives the quotient 0 without a separate test on the result
  assign negated = -dividend[29:0];
  assign magnitude = dividend[30] ? negated : dividend[29:0];
  assign divisor_zero = divisor == 23'd0;
  assign divisor_safe = {divisor[22:1], divisor[0] | divisor_zero};

  prefix_adder #(
    .WIDTH (24)
  ) u_divisor_three (
    .a        ({1'b0, divisor}),
    .b        ({divisor, 1'b0}),
    .carry_in (1'b0),
    .sum      (divisor_times_three)
  );

  // one radix-4 and one radix-2 step a cycle, 15 quotient bits in five cycles;
  // quotient bit 15 is set only for |E| = 128 W and is found apart; the
  // compares use prefix adders because two of them in series must fit a cycle
  assign radix4_value = {remainder, quotient[14:13]};
  prefix_adder #(
    .WIDTH (25)
  ) u_radix4_one (
    .a        ({1'b0, radix4_value}),
    .b        (~{2'b00, divisor_one}),
    .carry_in (1'b1),
    .sum      (radix4_minus_one)
  );

  prefix_adder #(
    .WIDTH (25)
  ) u_radix4_two (
    .a        ({1'b0, radix4_value}),
    .b        (~{1'b0, divisor_one, 1'b0}),
    .carry_in (1'b1),
    .sum      (radix4_minus_two)
  );

  prefix_adder #(
    .WIDTH (25)
  ) u_radix4_three (
    .a        ({1'b0, radix4_value}),
    .b        (~{1'b0, divisor_three}),
    .carry_in (1'b1),
    .sum      (radix4_minus_three)
  );

  always_comb begin
    if (!radix4_minus_three[24]) begin
      radix4_digit = 2'd3;
      radix4_remainder = radix4_minus_three[21:0];
    end else if (!radix4_minus_two[24]) begin
      radix4_digit = 2'd2;
      radix4_remainder = radix4_minus_two[21:0];
    end else if (!radix4_minus_one[24]) begin
      radix4_digit = 2'd1;
      radix4_remainder = radix4_minus_one[21:0];
    end else begin
      radix4_digit = 2'd0;
      radix4_remainder = radix4_value[21:0];
    end
  end

  assign radix2_value = {radix4_remainder, quotient[12]};

  prefix_adder #(
    .WIDTH (24)
  ) u_radix2_one (
    .a        ({1'b0, radix2_value}),
    .b        (~{1'b0, divisor_one}),
    .carry_in (1'b1),
    .sum      (radix2_minus_one)
  );

  assign radix2_digit = ~radix2_minus_one[23];
  assign radix2_remainder = radix2_digit ? radix2_minus_one[21:0] : radix2_value[21:0];

  // the quotient register first holds the low dividend bits and fills with digits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      done           <= 1'b0;
      top_bit        <= 1'b0;
      count          <= '0;
      negative       <= 1'b0;
      magnitude_high <= 1'b0;
      remainder      <= '0;
      quotient       <= '0;
      divisor_one    <= '0;
      divisor_three  <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy           <= 1'b1;
      done           <= 1'b0;
      count          <= '0;
      negative       <= dividend[30];
      magnitude_high <= magnitude[29];
      remainder      <= magnitude[28:7];
      quotient       <= {magnitude[6:0], 8'h00};
      divisor_one    <= divisor_safe;
      divisor_three  <= {divisor_times_three[23:2], divisor_times_three[1:0] | {2{divisor_zero}}};
    end else begin
      done <= busy && count == 3'd4;
      if (busy && count == 3'd0) begin
        top_bit <= {magnitude_high, remainder} == divisor_one && quotient[14:8] == 7'd0;
      end
      if (busy) begin
        remainder <= radix2_remainder;
        quotient  <= {quotient[11:0], radix4_digit, radix2_digit};
        count     <= count + 3'd1;
        if (count == 3'd4) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign group = quotient[2:0];

endmodule
