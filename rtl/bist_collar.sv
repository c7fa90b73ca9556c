module bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        enable,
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
  output logic [63:0] bist_write_data,
  output logic [1:0]  bist_read_select,
  input  logic [63:0] bist_read_data,
  output logic [2:0]  fail
);

  // collar register to the collar's read register: partition input register,
  // macro, macro output register, partition output register
  localparam int LATENCY = 5;

  logic                     collar_clk;
  logic                     access;
  logic                     write_bit;
  logic [LATENCY:0]         check_valid;
  logic [LATENCY:0]         check_expect;
  logic [LATENCY:0][1:0]    check_slot;
  logic [63:0]              read_register;
  logic                     mismatch;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | bist_en),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // the chip buffer in slot 0 has no rows at 256 and above
  assign access = op_valid & enable & ~(op_slot == 2'd0 & op_address[8]);

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en          <= 1'b0;
      bist_mem_en      <= '0;
      bist_write_en    <= 1'b0;
      bist_read_en     <= 1'b0;
      bist_addr        <= '0;
      write_bit        <= 1'b0;
      bist_read_select <= '0;
    end else begin
      bist_en          <= clock_enable & enable;
      bist_mem_en      <= access ? 3'b001 << op_slot : 3'b000;
      bist_write_en    <= access & op_write;
      bist_read_en     <= access & op_read;
      bist_addr        <= op_address;
      write_bit        <= op_data;
      bist_read_select <= op_slot;
    end
  end

  assign bist_write_data = {64{write_bit}};

  // compare against an all-zero or all-one word
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid   <= '0;
      check_expect  <= '0;
      check_slot    <= '0;
      read_register <= '0;
    end else begin
      check_valid   <= {check_valid[LATENCY-1:0], access & op_read};
      check_expect  <= {check_expect[LATENCY-1:0], op_data};
      check_slot    <= {check_slot[LATENCY-1:0], op_slot};
      read_register <= bist_read_data;
    end
  end

  assign mismatch = check_expect[LATENCY] ? ~&read_register : |read_register;

  // the fail flags keep their value through rst_n, since the ring may be copying them as the reset
  // arrives; a run's start clears them
  always_ff @(posedge collar_clk) begin
    if (clear_fails) begin
      fail <= '0;
    end else if (check_valid[LATENCY] && mismatch) begin
      fail[check_slot[LATENCY]] <= 1'b1;
    end
  end

endmodule
