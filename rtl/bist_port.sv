module bist_port (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic [2:0]  bist_mem_en,
  input  logic        bist_write_en,
  input  logic        bist_read_en,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_write_data,
  input  logic [1:0]  bist_read_select,
  output logic [63:0] bist_read_data,
  input  logic [63:0] chip_data,
  input  logic [63:0] frame_data0,
  input  logic [63:0] frame_data1,
  output logic        macro_bist,
  output logic [2:0]  macro_enable,
  output logic        macro_write,
  output logic        macro_read,
  output logic [8:0]  macro_addr,
  output logic [63:0] macro_write_data
);

  // input registers, kept off the functional reset
  logic [2:0] mem_enable;
  logic [1:0] select;

  always_ff @(posedge clk) begin
    macro_bist <= bist_en;
    mem_enable <= bist_mem_en;
    macro_write <= bist_write_en;
    macro_read <= bist_read_en;
    macro_addr <= bist_addr;
    macro_write_data <= bist_write_data;
    select <= bist_read_select;
  end

  // the chip buffer has 256 rows and must not alias the upper addresses
  assign macro_enable = {mem_enable[2:1], mem_enable[0] && !macro_addr[8]};

  // the macro registers hold a read's data one cycle after the read
  logic        read_done;
  logic [1:0]  read_select;
  logic        capture;
  logic [1:0]  capture_select;
  logic        read_clk;
  logic [63:0] selected;

  always_ff @(posedge clk) begin
    read_done <= macro_bist && macro_read;
    read_select <= select;
    capture <= read_done;
    capture_select <= read_select;
  end

  always_comb begin
    case (capture_select)
      2'd0: selected = chip_data;
      2'd1: selected = frame_data0;
      2'd2: selected = frame_data1;
      default: selected = '0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    bist_read_data <= selected;
  end

endmodule
