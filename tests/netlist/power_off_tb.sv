`timescale 1ns/1ps

module power_off_tb;

  `include "harness.svh"
  `include "design.svh"

  localparam int FRAME_SAMPLES = 256;
  localparam int FRAME_ENTRIES = 128;
  localparam int RUN_SAMPLES = 512;
  localparam int OFF_CYCLES = 1200;

  logic [19:0] sample_memory [0:2 * 4 * RUN_SAMPLES - 1];
  logic [43:0] entry_memory [0:2 * 4 * FRAME_ENTRIES - 1];
  logic [63:0] table_memory [0:2 * 1024 - 1];
  logic [31:0] map_memory [0:511];

  string  fault;
  integer pre_samples;
  integer run;
  logic   vdd_ch_lost;
  logic   all_checked;
  logic   control_checked;
  integer off_checks;
  integer table_checks;

  // sample sources: valid held until the transfer, one sample every two cycles at most
  integer     sample_next [4];
  integer     sample_stop [4];
  logic [3:0] transfer;

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (transfer[c]) begin
        sample_next[c] = sample_next[c] + 1;
        smp_valid[c] = 1'b0;
      end
      if (!smp_valid[c] && sample_next[c] < sample_stop[c] && cycle % 2 == 0) begin
        smp_valid[c] = 1'b1;
        {smp_q[10 * c +: 10], smp_i[10 * c +: 10]} = sample_memory[(run * 4 + c) * RUN_SAMPLES + sample_next[c]];
      end
      transfer[c] = smp_valid[c] && smp_ready[c] === 1'b1;
    end
  end

  // entry sinks, compared with the reference model's entries of the run
  integer entry_next [4];

  always @(negedge clk) begin
    logic [43:0] got;
    logic [43:0] expected;
    for (int c = 0; c < 4; c++) begin
      if (sym_valid[c] === 1'b1) begin
        got = {sym_code[7 * c +: 7], sym_interval[3 * c +: 3], sym_last[c],
               sym_metric[8 * c +: 8], sym_q[12 * c +: 12], sym_i[12 * c +: 12]};
        if (entry_next[c] >= FRAME_ENTRIES) begin
          error($sformatf("channel %0d sent an entry beyond the frame: %h", c, got));
        end else begin
          expected = entry_memory[(run * 4 + c) * FRAME_ENTRIES + entry_next[c]];
          if (got !== expected)
            error($sformatf("run %0d channel %0d entry %0d: got %h, expected %h", run, c, entry_next[c], got, expected));
        end
        entry_next[c] = entry_next[c] + 1;
      end
    end
  end

  // top outputs: all of them while the partitions are off, control outputs and the data that goes
  // with a valid otherwise; scan_out may follow an unreset scan flop of a partition after power-up
  always @(negedge clk) begin
    if (all_checked) begin
      off_checks = off_checks + 1;
      if (unknown({scan_out, smp_ready, mac_map_ready, rng_valid, rng_data, sym_valid, sym_i, sym_q,
                      sym_metric, sym_code, sym_interval, sym_last}))
        error($sformatf("a top output is unknown with the partitions off: scan_out %b smp_ready %b mac_map_ready %b rng_valid %b rng_data %h sym_valid %b sym_i %h sym_q %h sym_metric %h sym_code %h sym_interval %h sym_last %b",
                        scan_out, smp_ready, mac_map_ready, rng_valid, rng_data, sym_valid, sym_i, sym_q,
                        sym_metric, sym_code, sym_interval, sym_last));
    end
    if (control_checked) begin
      if (unknown({smp_ready, mac_map_ready, rng_valid, sym_valid}))
        error($sformatf("a control output is unknown: smp_ready %b mac_map_ready %b rng_valid %b sym_valid %b",
                        smp_ready, mac_map_ready, rng_valid, sym_valid));
      if (rng_valid === 1'b1 && unknown(rng_data))
        error($sformatf("rng_data unknown with rng_valid: %h", rng_data));
    end
  end

  always @(negedge ring_clk) begin
    if ((all_checked || control_checked) && unknown({ring_out_frame, ring_out_data}))
      error($sformatf("ring output unknown: frame %b data %h", ring_out_frame, ring_out_data));
  end

  // every word of both timing tables against the model's, read from the macros' arrays
  task automatic check_tables(input integer after_run, input string when);
    logic [63:0] word;
    integer wrong;
    wrong = 0;
    table_checks = table_checks + 1;
    for (int address = 0; address < 512; address++) begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        word = table_index == 0 ? `TABLE0[address] : `TABLE1[address];
        if (word !== table_memory[after_run * 1024 + table_index * 512 + address]) begin
          wrong = wrong + 1;
          if (wrong <= 4)
            error($sformatf("%0s: table %0d word %0d is %h, expected %h", when, table_index, address, word,
                            table_memory[after_run * 1024 + table_index * 512 + address]));
        end
      end
    end
    if (wrong > 4)
      error($sformatf("%0s: %0d timing-table words wrong", when, wrong));
  endtask

  task automatic write_map();
    for (int index = 0; index < 512; index++) begin
      @(negedge clk);
      mac_map_valid = 1'b1;
      mac_map_data = map_memory[index];
      while (mac_map_ready !== 1'b1)
        @(negedge clk);
    end
    @(negedge clk);
    mac_map_valid = 1'b0;
  endtask

  task automatic strobe();
    @(negedge clk);
    mac_frame = 1'b1;
    mac_frame_len = 3'd0;
    @(negedge clk);
    mac_frame = 1'b0;
  endtask

  // a frame of one interval on every channel after pre_samples samples of a new stream
  task automatic frame(input integer which);
    integer start;
    run = which;
    for (int c = 0; c < 4; c++) begin
      sample_next[c] = 0;
      sample_stop[c] = pre_samples;
      entry_next[c] = 0;
    end
    wait (sample_next[0] == pre_samples && sample_next[1] == pre_samples && sample_next[2] == pre_samples
          && sample_next[3] == pre_samples);
    repeat (4) @(negedge clk);
    strobe();
    repeat (4) @(negedge clk);
    for (int c = 0; c < 4; c++)
      sample_stop[c] = pre_samples + FRAME_SAMPLES;
    start = cycle;
    while (!(entry_next[0] >= FRAME_ENTRIES && entry_next[1] >= FRAME_ENTRIES && entry_next[2] >= FRAME_ENTRIES
             && entry_next[3] >= FRAME_ENTRIES) && cycle - start < 8000)
      @(negedge clk);
    for (int c = 0; c < 4; c++)
      if (entry_next[c] != FRAME_ENTRIES)
        error($sformatf("run %0d channel %0d sent %0d of %0d entries", which, c, entry_next[c], FRAME_ENTRIES));
    repeat (200) @(negedge clk);
    $display("run %0d: %0d entries per channel compared by clk cycle %0d", which, FRAME_ENTRIES, cycle);
  endtask

  // the order of the interface manual; the planted fault leaves isolation out
  task automatic power_down();
    set_ctrl(4'hF, CTRL_HELD);
    if (fault == "isolation") begin
      set_ctrl(4'hF, CTRL_HELD & ~8'h04);
      set_ctrl(4'hF, CTRL_HELD & ~8'h0C);
    end else begin
      set_ctrl(4'hF, CTRL_ISOLATED);
      set_ctrl(4'hF, CTRL_CLOCK_OFF);
      set_ctrl(4'hF, CTRL_OFF);
      expect_state(4'hF, 2'b11, "after power-down");
    end
  endtask

  // every output is checked until the clamps open, control outputs from then on
  task automatic power_up();
    set_ctrl(4'hF, CTRL_ISOLATED);
    repeat (8) @(negedge clk);
    all_checked = 1'b0;
    control_checked = 1'b1;
    set_ctrl(4'hF, CTRL_HELD);
    set_ctrl(4'hF, CTRL_RUN);
    expect_state(4'hF, 2'b00, "after power-up");
  endtask

  initial begin
    quiet_inputs();
    vdd_ch_lost = 1'b0;
    all_checked = 1'b0;
    control_checked = 1'b0;
    off_checks = 0;
    table_checks = 0;
    run = 0;
    transfer = '0;
    for (int c = 0; c < 4; c++) begin
      sample_next[c] = 0;
      sample_stop[c] = 0;
      entry_next[c] = FRAME_ENTRIES;
    end
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (!$value$plusargs("pre=%d", pre_samples))
      pre_samples = 6;
    $readmemh("samples.hex", sample_memory);
    $readmemh("entries.hex", entry_memory);
    $readmemh("tables.hex", table_memory);
    $readmemh("map.hex", map_memory);

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_both();
    control_checked = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd0);
    set_ctrl(4'hF, CTRL_RUN);
    write_map();

    frame(0);
    check_tables(0, "after the first run");

    // VDD_CH off: every partition output unknown and every partition state lost
    power_down();
    control_checked = 1'b0;
    all_checked = 1'b1;
    force_partition_outputs();
    lose_partition_memories();
    vdd_ch_lost = 1'b1;
    $display("VDD_CH off at clk cycle %0d", cycle);
    fork
      begin
        repeat (OFF_CYCLES) @(negedge clk);
      end
      begin
        expect_state(4'hF, 2'b11, "with VDD_CH off");
        write_map();
        strobe();
      end
      begin
        repeat (OFF_CYCLES / 100) begin
          repeat (100) @(negedge clk);
          check_tables(0, "with VDD_CH off");
        end
      end
    join

    // VDD_CH back, the partitions still unknown inside until their reset
    release_partition_outputs();
    $display("VDD_CH on at clk cycle %0d", cycle);
    power_up();

    frame(1);
    check_tables(1, "after the second run");

    $display("%0d cycles checked with VDD_CH off, %0d table checks", off_checks, table_checks);
    if (error_count == 0)
      $display("POWER_OFF PASS: no top output or timing-table word unknown with VDD_CH off, both runs match the model");
    else
      $display("POWER_OFF FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
