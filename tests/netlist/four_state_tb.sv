`timescale 1ns/1ps

module four_state_tb;

  `include "harness.svh"

  integer cycle_limit;
  string  fault;
  logic   checking;
  integer checked_cycles;
  integer entries [4];
  integer reports;
  integer map_written;
  integer samples_sent [4];
  logic   samples_on;

  // every control output at every falling clk edge once the resets are over; test_mode stays 0,
  // so scan_out is not one of them
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (unknown({smp_ready, sym_valid, rng_valid, mac_map_ready}))
        error($sformatf("control output unknown: smp_ready %b sym_valid %b rng_valid %b mac_map_ready %b",
                        smp_ready, sym_valid, rng_valid, mac_map_ready));
    end
  end

  always @(negedge ring_clk) begin
    if (checking && unknown(ring_out_frame))
      error($sformatf("ring_out_frame unknown: %b", ring_out_frame));
  end

  // sinks take every entry and report
  always @(negedge clk) begin
    for (int c = 0; c < 4; c++)
      if (sym_valid[c] === 1'b1)
        entries[c] = entries[c] + 1;
    if (rng_valid === 1'b1)
      reports = reports + 1;
  end

  // one sample every two cycles or so on every channel; ready comes from registers, so the
  // handshake seen at a falling edge is the one at the next rising edge
  logic [3:0] transfer;

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (transfer[c]) begin
        samples_sent[c] = samples_sent[c] + 1;
        smp_valid[c] = 1'b0;
      end
      if (samples_on && !smp_valid[c] && cycle % 2 == 0) begin
        smp_valid[c] = 1'b1;
        smp_i[10 * c +: 10] = 10'((samples_sent[c] * 37 + c * 101) % 700 - 350);
        smp_q[10 * c +: 10] = 10'((samples_sent[c] * 53 + c * 67) % 640 - 320);
      end
      transfer[c] = smp_valid[c] && smp_ready[c] === 1'b1;
    end
  end

  task automatic write_map(input logic [31:0] word);
    @(negedge clk);
    mac_map_valid = 1'b1;
    mac_map_data = word;
    while (mac_map_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    mac_map_valid = 1'b0;
    map_written = map_written + 1;
  endtask

  task automatic strobe(input logic [2:0] length);
    @(negedge clk);
    mac_frame = 1'b1;
    mac_frame_len = length;
    @(negedge clk);
    mac_frame = 1'b0;
  endtask

  initial begin
    quiet_inputs();
    checking = 1'b0;
    checked_cycles = 0;
    reports = 0;
    map_written = 0;
    samples_on = 1'b0;
    transfer = '0;
    for (int c = 0; c < 4; c++) begin
      entries[c] = 0;
      samples_sent[c] = 0;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 6000;
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";

    // a ring reset left out is the planted fault
    rst_n = 1'b0;
    ring_rst_n = fault == "ring_reset";
    reset_both();
    checking = 1'b1;
    $display("resets released at clk cycle %0d", cycle);

    fork
      begin
        wait (cycle >= cycle_limit);
      end
      begin
        wait_clear();
        ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd2);
        set_ctrl(4'hF, CTRL_RUN);
        for (int c = 0; c < 4; c++)
          for (int minislot = 0; minislot < 4; minislot++)
            write_map({1'b1, 5'd0, 10'(16 * c + minislot), 7'd0, 1'b0, 2'(c), 6'(minislot)});
        samples_on = 1'b1;
        wait (samples_sent[0] >= 6 && samples_sent[1] >= 6 && samples_sent[2] >= 6 && samples_sent[3] >= 6);
        samples_on = 1'b0;
        repeat (6) @(negedge clk);
        strobe(3'd0);
        samples_on = 1'b1;
        wait (entries[0] >= 128 && entries[1] >= 128 && entries[2] >= 128 && entries[3] >= 128);
        samples_on = 1'b0;
        repeat (100) @(negedge clk);
      end
    join_any
    checking = 1'b0;

    $display("checked %0d clk cycles after the resets; map writes %0d, entries %0d %0d %0d %0d, reports %0d",
             checked_cycles, map_written, entries[0], entries[1], entries[2], entries[3], reports);
    for (int c = 0; c < 4; c++)
      if (entries[c] < 128)
        error($sformatf("channel %0d sent %0d of 128 entries within %0d cycles", c, entries[c], cycle_limit));
    if (reports == 0)
      error("no ranging report was issued");
    if (error_count == 0)
      $display("FOUR_STATE PASS: no control output unknown in %0d cycles after reset", checked_cycles);
    else
      $display("FOUR_STATE FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
