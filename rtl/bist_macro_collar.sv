module bist_macro_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        clear_fails,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic        op_read,
  input  logic        op_data,
  input  logic [8:0]  op_address,
  input  logic [1:0]  op_slot,
  output logic        bist_en,
  output logic [2:0]  bist_mem_en,
  output logic        bist_write_en,
  output logic        bist_read_en,
  output logic [8:0]  bist_addr,
  output logic        bist_write_bit,
  input  logic [15:0] map_read_data,
  input  logic [63:0] table0_read_data,
  input  logic [63:0] table1_read_data,
  output logic [2:0]  fail
);

  // collar register to the read registers at the macros: macro, read register
  localparam int LATENCY = 2;

  logic                  collar_clk;
  logic [LATENCY:0]      check_valid;
  logic [LATENCY:0]      check_expect;
  logic [LATENCY:0][1:0] check_slot;
  logic [2:0]            mismatch;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | bist_en),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en        <= 1'b0;
      bist_mem_en    <= '0;
      bist_write_en  <= 1'b0;
      bist_read_en   <= 1'b0;
      bist_addr      <= '0;
      bist_write_bit <= 1'b0;
    end else begin
      bist_en        <= clock_enable;
      bist_mem_en    <= op_valid ? 3'b001 << op_slot : 3'b000;
      bist_write_en  <= op_valid & op_write;
      bist_read_en   <= op_valid & op_read;
      bist_addr      <= op_address;
      bist_write_bit <= op_data;
    end
  end

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid  <= '0;
      check_expect <= '0;
      check_slot   <= '0;
    end else begin
      check_valid  <= {check_valid[LATENCY-1:0], op_valid & op_read};
      check_expect <= {check_expect[LATENCY-1:0], op_data};
      check_slot   <= {check_slot[LATENCY-1:0], op_slot};
    end
  end

  assign mismatch[0] = check_expect[LATENCY] ? ~&map_read_data : |map_read_data;
  assign mismatch[1] = check_expect[LATENCY] ? ~&table0_read_data : |table0_read_data;
  assign mismatch[2] = check_expect[LATENCY] ? ~&table1_read_data : |table1_read_data;

  // the fail flags keep their value through rst_n, since the ring may be copying them as the reset
  // arrives; a run's start clears them
  always_ff @(posedge collar_clk) begin
    if (clear_fails) begin
      fail <= '0;
    end else if (check_valid[LATENCY] && mismatch[check_slot[LATENCY]]) begin
      fail[check_slot[LATENCY]] <= 1'b1;
    end
  end

endmodule
