module channel #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic        in_mark,
  input  logic        in_bank,
  input  logic [2:0]  in_len,
  output logic        mark_dropped,
  input  logic        phase_valid,
  input  logic [9:0]  phase,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [11:0] out_sym_i,
  output logic [11:0] out_sym_q,
  output logic [7:0]  out_metric,
  output logic [6:0]  out_code,
  output logic [2:0]  out_interval,
  output logic        out_last,
  output logic        out_bank,
  input  logic        bist_en,
  input  logic [2:0]  bist_mem_en,
  input  logic        bist_write_en,
  input  logic        bist_read_en,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_write_data,
  input  logic [1:0]  bist_read_select,
  output logic [63:0] bist_read_data
);

  // the flow stitches the scan chains; test mode needs no logic here
  logic unused_scan;

  assign unused_scan = &{1'b0, test_mode, scan_in};
  assign scan_out = '0;

  // sample port
  logic       sample_valid;
  logic [9:0] sample_i;
  logic [9:0] sample_q;
  logic       sample_mark;
  logic       sample_bank;
  logic [2:0] sample_len;
  logic       accept;

  sample_in u_sample_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_mark      (in_mark),
    .in_bank      (in_bank),
    .in_len       (in_len),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_mark  (sample_mark),
    .sample_bank  (sample_bank),
    .sample_len   (sample_len),
    .accept       (accept)
  );

  // frame and buffer control
  logic [9:0]  phase_value;
  logic        frame_sample;
  logic [10:0] position;
  logic [2:0]  frame_len;
  logic        frame_bank;
  logic        half_start;
  logic        start_half;
  logic [2:0]  start_interval;
  logic [2:0]  start_len;
  logic        start_bank;
  logic        half_fill;
  logic        fill_half;
  logic        half_release;
  logic        read_half;
  logic [1:0]  half_full;
  logic [5:0]  half_interval;
  logic [5:0]  half_len;
  logic        claim;
  logic        claim_buffer;
  logic        frame_done;
  logic        done_buffer;
  logic        drained;
  logic        drained_buffer;
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_full;
  logic [5:0]  buffer_len;
  logic [1:0]  buffer_bank;

  frame_ctrl u_frame_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase_valid    (phase_valid),
    .phase          (phase),
    .phase_value    (phase_value),
    .accept         (accept),
    .sample_mark    (sample_mark),
    .sample_bank    (sample_bank),
    .sample_len     (sample_len),
    .frame_sample   (frame_sample),
    .position       (position),
    .frame_len      (frame_len),
    .frame_bank     (frame_bank),
    .mark_dropped   (mark_dropped),
    .half_start     (half_start),
    .start_half     (start_half),
    .start_interval (start_interval),
    .start_len      (start_len),
    .start_bank     (start_bank),
    .half_fill      (half_fill),
    .fill_half      (fill_half),
    .half_release   (half_release),
    .release_half   (read_half),
    .half_full      (half_full),
    .half_interval  (half_interval),
    .half_len       (half_len),
    .claim          (claim),
    .claim_buffer   (claim_buffer),
    .claim_half     (read_half),
    .frame_done     (frame_done),
    .done_buffer    (done_buffer),
    .drained        (drained),
    .drained_buffer (drained_buffer),
    .buffer_busy    (buffer_busy),
    .buffer_full    (buffer_full),
    .buffer_len     (buffer_len),
    .buffer_bank    (buffer_bank)
  );

  // interpolator
  logic        writer_busy;
  logic        chip_valid;
  logic [59:0] chip_row;
  logic [6:0]  chip_index;
  logic [2:0]  chip_interval;
  logic [2:0]  chip_len;
  logic        chip_bank;

  farrow u_farrow (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .accept        (accept),
    .frame_sample  (frame_sample),
    .position      (position),
    .frame_len     (frame_len),
    .frame_bank    (frame_bank),
    .phase         (phase_value),
    .writer_busy   (writer_busy),
    .chip_valid    (chip_valid),
    .chip_row      (chip_row),
    .chip_index    (chip_index),
    .chip_interval (chip_interval),
    .chip_len      (chip_len),
    .chip_bank     (chip_bank)
  );

  // chip buffer
  logic        chip_write;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        chip_read;
  logic [7:0]  read_addr;
  logic [63:0] chip_read_data;
  logic [63:0] chip_data;
  logic        reading;

  chip_writer u_chip_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .chip_valid     (chip_valid),
    .chip_row       (chip_row),
    .chip_index     (chip_index),
    .chip_interval  (chip_interval),
    .chip_len       (chip_len),
    .chip_bank      (chip_bank),
    .half_full      (half_full),
    .busy           (writer_busy),
    .chip_write     (chip_write),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .half_start     (half_start),
    .start_half     (start_half),
    .start_interval (start_interval),
    .start_len      (start_len),
    .start_bank     (start_bank),
    .half_fill      (half_fill),
    .fill_half      (fill_half)
  );

  logic        macro_bist;
  logic [2:0]  macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [8:0]  macro_addr;
  logic [63:0] macro_write_data;

  sram_256x64 u_chip_buffer (
    .clk             (clk),
    .mem_en          (chip_write || chip_read),
    .write_en        (chip_write),
    .read_en         (chip_read),
    .addr            (chip_write ? write_addr : read_addr),
    .write_data      (write_data),
    .read_data       (chip_read_data),
    .bist_en         (macro_bist),
    .bist_mem_en     (macro_enable[0]),
    .bist_write_en   (macro_write),
    .bist_read_en    (macro_read),
    .bist_addr       (macro_addr[7:0]),
    .bist_write_data (macro_write_data)
  );

  // despreader
  logic        result_valid;
  logic [16:0] result_i;
  logic [16:0] result_q;
  logic [2:0]  result_interval;
  logic        result_last_interval;
  logic        result_buffer;

  despreader #(
    .LANES (LANES)
  ) u_despreader (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .half_full            (half_full),
    .half_interval        (half_interval),
    .half_len             (half_len),
    .buffer_busy          (buffer_busy),
    .chip_write           (chip_write),
    .chip_read_data       (chip_read_data),
    .chip_read            (chip_read),
    .read_addr            (read_addr),
    .chip_data            (chip_data),
    .reading              (reading),
    .read_half            (read_half),
    .half_release         (half_release),
    .claim                (claim),
    .claim_buffer         (claim_buffer),
    .result_valid         (result_valid),
    .result_i             (result_i),
    .result_q             (result_q),
    .result_interval      (result_interval),
    .result_last_interval (result_last_interval),
    .result_buffer        (result_buffer)
  );

  // frame buffers
  logic        entry_write;
  logic        write_buffer;
  logic [8:0]  entry_addr;
  logic [63:0] entry_data;
  logic        drain_read;
  logic        drain_buffer;
  logic [8:0]  drain_addr;
  logic [63:0] frame_read_data0;
  logic [63:0] frame_read_data1;
  logic [63:0] frame_data0;
  logic [63:0] frame_data1;
  logic [1:0]  frame_write;
  logic [1:0]  frame_read;

  frame_writer u_frame_writer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .result_valid         (result_valid),
    .result_i             (result_i),
    .result_q             (result_q),
    .result_interval      (result_interval),
    .result_last_interval (result_last_interval),
    .result_buffer        (result_buffer),
    .entry_write          (entry_write),
    .write_buffer         (write_buffer),
    .write_addr           (entry_addr),
    .write_data           (entry_data),
    .frame_done           (frame_done),
    .done_buffer          (done_buffer)
  );

  assign frame_write = {entry_write && write_buffer, entry_write && !write_buffer};
  assign frame_read = {drain_read && drain_buffer, drain_read && !drain_buffer};

  sram_512x64 u_frame_buffer0 (
    .clk             (clk),
    .mem_en          (frame_write[0] || frame_read[0]),
    .write_en        (frame_write[0]),
    .read_en         (frame_read[0]),
    .addr            (frame_write[0] ? entry_addr : drain_addr),
    .write_data      (entry_data),
    .read_data       (frame_read_data0),
    .bist_en         (macro_bist),
    .bist_mem_en     (macro_enable[1]),
    .bist_write_en   (macro_write),
    .bist_read_en    (macro_read),
    .bist_addr       (macro_addr),
    .bist_write_data (macro_write_data)
  );

  sram_512x64 u_frame_buffer1 (
    .clk             (clk),
    .mem_en          (frame_write[1] || frame_read[1]),
    .write_en        (frame_write[1]),
    .read_en         (frame_read[1]),
    .addr            (frame_write[1] ? entry_addr : drain_addr),
    .write_data      (entry_data),
    .read_data       (frame_read_data1),
    .bist_en         (macro_bist),
    .bist_mem_en     (macro_enable[2]),
    .bist_write_en   (macro_write),
    .bist_read_en    (macro_read),
    .bist_addr       (macro_addr),
    .bist_write_data (macro_write_data)
  );

  frame_drain u_frame_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .buffer_full    (buffer_full),
    .buffer_len     (buffer_len),
    .buffer_bank    (buffer_bank),
    .read_data0     (frame_read_data0),
    .read_data1     (frame_read_data1),
    .word0          (frame_data0),
    .word1          (frame_data1),
    .drain_read     (drain_read),
    .read_buffer    (drain_buffer),
    .read_addr      (drain_addr),
    .drained        (drained),
    .drained_buffer (drained_buffer),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_sym_i      (out_sym_i),
    .out_sym_q      (out_sym_q),
    .out_metric     (out_metric),
    .out_code       (out_code),
    .out_interval   (out_interval),
    .out_last       (out_last),
    .out_bank       (out_bank)
  );

  // memory test path
  bist_port u_bist_port (
    .clk              (clk),
    .scan_en          (scan_en),
    .bist_en          (bist_en),
    .bist_mem_en      (bist_mem_en),
    .bist_write_en    (bist_write_en),
    .bist_read_en     (bist_read_en),
    .bist_addr        (bist_addr),
    .bist_write_data  (bist_write_data),
    .bist_read_select (bist_read_select),
    .bist_read_data   (bist_read_data),
    .chip_data        (chip_data),
    .frame_data0      (frame_data0),
    .frame_data1      (frame_data1),
    .macro_bist       (macro_bist),
    .macro_enable     (macro_enable),
    .macro_write      (macro_write),
    .macro_read       (macro_read),
    .macro_addr       (macro_addr),
    .macro_write_data (macro_write_data)
  );

  // port sharing checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(chip_read && chip_write));
      assert (!(chip_write && reading && write_addr[7] == read_half));
      assert (!(entry_write && buffer_full[write_buffer]));
    end
  end

endmodule
