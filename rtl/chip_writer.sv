module chip_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_valid,
  input  logic [59:0] chip_row,
  input  logic [6:0]  chip_index,
  input  logic [2:0]  chip_interval,
  input  logic [2:0]  chip_len,
  input  logic        chip_bank,
  input  logic [1:0]  half_full,
  output logic        busy,
  output logic        chip_write,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic        half_start,
  output logic        start_half,
  output logic [2:0]  start_interval,
  output logic [2:0]  start_len,
  output logic        start_bank,
  output logic        half_fill,
  output logic        fill_half
);

  logic        row_valid;
  logic [59:0] row_data;
  logic [6:0]  row_index;
  logic [2:0]  row_interval;
  logic [2:0]  row_len;
  logic        row_bank;
  logic        write_half;

  logic        first_chip;
  logic        target_half;

  // chip 0 opens the next half and waits until it is free
  assign first_chip = row_index == 7'd0;
  assign target_half = first_chip ? !write_half : write_half;
  assign chip_write = row_valid && !(first_chip && half_full[target_half]);

  assign busy = row_valid;
  assign write_addr = {target_half, row_index};
  assign write_data = {4'd0, row_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      write_half <= 1'b1;
    end else begin
      if (chip_valid) begin
        row_valid <= 1'b1;
      end else if (chip_write) begin
        row_valid <= 1'b0;
      end
      if (chip_write && first_chip) begin
        write_half <= !write_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chip_valid) begin
      row_data <= chip_row;
      row_index <= chip_index;
      row_interval <= chip_interval;
      row_len <= chip_len;
      row_bank <= chip_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(chip_valid && row_valid));
    end
  end

  assign half_start = chip_write && first_chip;
  assign start_half = target_half;
  assign start_interval = row_interval;
  assign start_len = row_len;
  assign start_bank = row_bank;
  assign half_fill = chip_write && row_index == 7'd127;
  assign fill_half = target_half;

endmodule
