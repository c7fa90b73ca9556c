module despread_lane #(
  parameter int LANES = 24,
  parameter int INDEX = 0
) (
  input  logic        lane_clk,
  input  logic        result_clk,
  input  logic        rst_n,
  input  logic [59:0] row,
  input  logic        last_row,
  input  logic        code_chip,
  input  logic        last_pass,
  input  logic        load,
  input  logic [33:0] result_in,
  output logic [33:0] result_out
);

  localparam int STRIDE = LANES / 3;
  localparam int PHASE_STEP = LANES % 3;
  localparam int START_CODE = INDEX / 3;
  localparam int START_PHASE = INDEX % 3;

  // state bit 0 holds b(n) and bit 6 holds b(n + 6)
  function automatic logic [6:0] advance(input logic [6:0] state, input int steps);
    logic [6:0] result;
    result = state;
    for (int step = 0; step < steps; step++) begin
      result = {result[6] ^ result[0], result[6:1]};
    end
    return result;
  endfunction

  function automatic logic [6:0] apply_map(input logic [6:0] state, input logic [6:0][6:0] columns);
    logic [6:0] result;
    result = '0;
    for (int column = 0; column < 7; column++) begin
      if (state[column]) begin
        result = result ^ columns[column];
      end
    end
    return result;
  endfunction

  function automatic logic [6:0][6:0] jump_map(input int steps);
    logic [6:0][6:0] columns;
    for (int column = 0; column < 7; column++) begin
      columns[column] = advance(7'(1) << column, steps);
    end
    return columns;
  endfunction

  // code 0 starts one position before code 1 so that the first jump lands on the right shift
  localparam logic [6:0] START_STATE = advance(7'h7f, (START_CODE + 126) % 127);
  localparam logic [6:0][6:0] SHORT_JUMP = jump_map(STRIDE);
  localparam logic [6:0][6:0] LONG_JUMP = jump_map(STRIDE + 1);
  localparam logic [1:0] RESET_PHASE = 2'(START_PHASE);

  logic [6:0]         code_state;
  logic [1:0]         phase;
  logic               code_zero;
  logic signed [16:0] acc_i;
  logic signed [16:0] acc_q;

  logic [6:0]         jump_state;
  logic [9:0]         sample_i;
  logic [9:0]         sample_q;
  logic               negate;
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  // phase select
  always_comb begin
    case (phase)
      2'd0: begin
        sample_i = row[9:0];
        sample_q = row[19:10];
      end
      2'd1: begin
        sample_i = row[29:20];
        sample_q = row[39:30];
      end
      default: begin
        sample_i = row[49:40];
        sample_q = row[59:50];
      end
    endcase
  end

  // chip 127 and code 0 are +1
  assign negate = code_state[0] && !code_zero && code_chip;

  assign term_i = 17'($signed(sample_i)) ^ {17{negate}};
  assign term_q = 17'($signed(sample_q)) ^ {17{negate}};
  assign sum_i = acc_i + term_i + 17'(negate);
  assign sum_q = acc_q + term_q + 17'(negate);

  // cleared after the last row so that the wide flag fan-out runs beside the adder
  always_ff @(posedge lane_clk) begin
    if (!rst_n || last_row) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= sum_i;
      acc_q <= sum_q;
    end
  end

  // code generator
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      code_state <= START_STATE;
    end else if (last_row && last_pass) begin
      code_state <= START_STATE;
    end else if (last_row) begin
      code_state <= jump_state;
    end else begin
      code_state <= {code_state[6] ^ code_state[0], code_state[6:1]};
    end
  end

  // with LANES a multiple of 3 a lane keeps its phase and always takes the short jump
  if (PHASE_STEP == 0) begin : g_fixed_phase
    assign phase = RESET_PHASE;
    assign jump_state = apply_map(code_state, SHORT_JUMP);
  end else begin : g_moving_phase
    logic [2:0] phase_sum;
    logic       long_step;

    assign phase_sum = {1'b0, phase} + 3'(PHASE_STEP);
    assign long_step = phase_sum >= 3'd3;
    assign jump_state = long_step ? apply_map(code_state, LONG_JUMP) : apply_map(code_state, SHORT_JUMP);

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        phase <= RESET_PHASE;
      end else if (last_row && last_pass) begin
        phase <= RESET_PHASE;
      end else if (last_row) begin
        phase <= 2'(long_step ? phase_sum - 3'd3 : phase_sum);
      end
    end
  end

  if (START_CODE == 0) begin : g_code_zero
    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        code_zero <= 1'b1;
      end else if (last_row) begin
        code_zero <= last_pass;
      end
    end
  end else begin : g_code_shift
    assign code_zero = 1'b0;
  end

  // result chain toward lane 0
  always_ff @(posedge result_clk) begin
    if (load) begin
      result_out <= {sum_q, sum_i};
    end else begin
      result_out <= result_in;
    end
  end

endmodule
