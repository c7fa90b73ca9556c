module loop_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [29:0] dividend,
  input  logic [22:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [2:0]  group,
  output logic        inexact
);

  logic        divisor_zero;
  logic [23:0] divisor_times_three;
  logic [22:0] divisor_one;
  logic [23:0] divisor_three;
  logic [22:0] partial_sum;
  logic [22:0] partial_carry;
  logic        negative;
  logic        positive;
  logic [6:0]  dividend_low;
  logic [2:0]  count;

  logic [24:0] radix4_first;
  logic [24:0] radix4_second;
  logic [24:0] half_sum;
  logic [23:0] both;
  logic [23:0] either;
  logic [24:0] operand_one;
  logic [24:0] sum_one;
  logic [24:0] operand_two;
  logic [24:0] sum_two;
  logic [24:0] operand_three;
  logic [24:0] sum_three;
  logic [23:0] carry_one;
  logic [23:0] carry_two;
  logic [23:0] carry_three;
  logic        fits_one;
  logic        fits_two;
  logic        fits_three;
  logic        take_one;
  logic        take_three;
  logic [1:0]  radix4_digit;
  logic        radix4_negative;
  logic [21:0] radix4_sum;
  logic [21:1] radix4_carry;
  logic [22:0] radix2_first;
  logic [22:0] radix2_second;
  logic [22:0] radix2_multiple;
  logic [22:0] radix2_sum;
  logic [22:0] radix2_carry;
  logic        radix2_negative;
  logic [22:0] remainder_multiple;
  logic [22:0] remainder_sum;
  logic [22:0] remainder_carry;

  // setup: E is 0 whenever W is 0, so a divisor of 1 then gives the quotient 0
  // without a separate test on the result
  assign divisor_zero = divisor == 23'd0;

  prefix_adder #(
    .WIDTH (24)
  ) u_divisor_three (
    .a        ({1'b0, divisor}),
    .b        ({divisor, 1'b0}),
    .carry_in (1'b0),
    .sum      (divisor_times_three)
  );

  // nonrestoring division, a radix-4 and a radix-2 step a cycle, 15 quotient bits
  // in five cycles. The remainder stays in carry-save form and only signs are
  // resolved. A negative remainder stands for itself plus D, so the step after it
  // adds the multiples instead of subtracting them.
  assign radix4_first = {partial_sum, dividend_low[6:5]};
  assign radix4_second = {partial_carry, 1'b0, positive};
  assign half_sum = radix4_first ^ radix4_second;
  assign both = radix4_first[23:0] & radix4_second[23:0];
  assign either = radix4_first[23:0] | radix4_second[23:0];

  divider_multiple u_multiple_one (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (start),
    .load_negative (dividend[29]),
    .step_negative (radix2_negative),
    .multiple      ({2'b00, divisor_one}),
    .operand       (operand_one)
  );

  divider_multiple u_multiple_two (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (start),
    .load_negative (dividend[29]),
    .step_negative (radix2_negative),
    .multiple      ({1'b0, divisor_one, 1'b0}),
    .operand       (operand_two)
  );

  divider_multiple u_multiple_three (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (start),
    .load_negative (dividend[29]),
    .step_negative (radix2_negative),
    .multiple      ({1'b0, divisor_three}),
    .operand       (operand_three)
  );

  // radix-4 step; a sign needs the carry into bit 24, which is a compare of the
  // low bits
  assign sum_one = half_sum ^ operand_one;
  assign sum_two = half_sum ^ operand_two;
  assign sum_three = half_sum ^ operand_three;
  assign carry_one = both | (either & operand_one[23:0]);
  assign carry_two = both | (either & operand_two[23:0]);
  assign carry_three = both | (either & operand_three[23:0]);
  assign fits_one = ~(sum_one[24] ^ carry_one[23] ^ (sum_one[23:0] > ~{carry_one[22:0], 1'b0}));
  assign fits_two = ~(sum_two[24] ^ carry_two[23] ^ (sum_two[23:0] > ~{carry_two[22:0], 1'b0}));
  assign fits_three = ~(sum_three[24] ^ carry_three[23] ^ (sum_three[23:0] > ~{carry_three[22:0], 1'b0}));

  // the fits are thermometer coded, so the digit is their count; after a negative
  // remainder the smallest multiple is the first to fit
  assign take_three = positive ? fits_three : ~fits_two;
  assign take_one = positive ? ~fits_two : fits_one;
  assign radix4_digit = {fits_two, fits_one ^ fits_two ^ fits_three};
  assign radix4_negative = positive ? ~fits_one : ~fits_three;

  always_comb begin
    if (take_three) begin
      radix4_sum = sum_three[21:0];
      radix4_carry = carry_three[20:0];
    end else if (take_one) begin
      radix4_sum = sum_one[21:0];
      radix4_carry = carry_one[20:0];
    end else begin
      radix4_sum = sum_two[21:0];
      radix4_carry = carry_two[20:0];
    end
  end

  // radix-2 step
  assign radix2_first = {radix4_sum, dividend_low[4]};
  assign radix2_second = {radix4_carry, 1'b0, ~radix4_negative};
  assign radix2_multiple = divisor_one ^ {23{~radix4_negative}};
  assign radix2_sum = radix2_first ^ radix2_second ^ radix2_multiple;
  assign radix2_carry = {(radix2_first[21:0] & radix2_second[21:0]) | (radix2_first[21:0] & radix2_multiple[21:0]) | (radix2_second[21:0] & radix2_multiple[21:0]), 1'b0};
  assign radix2_negative = radix2_sum[22] ^ radix2_carry[22] ^ (radix2_sum[21:0] > ~radix2_carry[21:0]);

  // a negative dividend starts as a negative remainder, so the digits give
  // floor(256 E / W) + 2^15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      count         <= '0;
      partial_sum   <= '0;
      partial_carry <= '0;
      negative      <= 1'b0;
      positive      <= 1'b1;
      dividend_low  <= '0;
      group         <= '0;
      divisor_one   <= '0;
      divisor_three <= '0;
    end else begin
      if (clear) begin
        busy <= 1'b0;
        done <= 1'b0;
      end else begin
        done <= busy && count == 3'd4;
        if (start) begin
          busy <= 1'b1;
        end else if (count == 3'd4) begin
          busy <= 1'b0;
        end
      end
      if (start) begin
        count         <= '0;
        partial_sum   <= dividend[29:7];
        partial_carry <= '0;
        negative      <= dividend[29];
        positive      <= ~dividend[29];
        dividend_low  <= dividend[6:0];
        divisor_one   <= {divisor[22:1], divisor[0] | divisor_zero};
        divisor_three <= {divisor_times_three[23:2], divisor_times_three[1:0] | {2{divisor_zero}}};
      end else begin
        count         <= count + 3'd1;
        partial_sum   <= radix2_sum;
        partial_carry <= radix2_carry;
        negative      <= radix2_negative;
        positive      <= ~radix2_negative;
        dividend_low  <= {dividend_low[3:0], 3'b000};
      end
      group <= {radix4_digit, ~radix2_negative};
    end
  end

  // the remainder left after the last step is nonzero unless the words and the
  // multiple for a negative remainder add to 0, which needs no carry chain
  assign remainder_multiple = negative ? divisor_one : 23'd0;
  assign remainder_sum = partial_sum ^ partial_carry ^ remainder_multiple;
  assign remainder_carry = {(partial_sum[21:0] & partial_carry[21:0]) | (partial_sum[21:0] & remainder_multiple[21:0]) | (partial_carry[21:0] & remainder_multiple[21:0]), 1'b0};
  assign inexact = (remainder_sum ^ remainder_carry) != {remainder_sum[21:0] | remainder_carry[21:0], 1'b0};

endmodule
