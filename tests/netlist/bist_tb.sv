`timescale 1ns/1ps

module bist_tb;

  `include "harness.svh"
  `include "design.svh"

  integer fault_macro;
  logic   vdd_ch_lost;
  logic   checking;

  always @(negedge clk) begin
    if (checking && unknown({smp_ready, mac_map_ready, rng_valid, sym_valid}))
      error($sformatf("a control output is unknown: smp_ready %b mac_map_ready %b rng_valid %b sym_valid %b",
                      smp_ready, mac_map_ready, rng_valid, sym_valid));
  end

  always @(negedge ring_clk) begin
    if (checking && unknown({ring_out_frame, ring_out_data}))
      error($sformatf("ring output unknown: frame %b data %h", ring_out_frame, ring_out_data));
  end

  // one March C- run of every macro through the ring, then its results
  task automatic bist(input logic [14:0] tested, input string what);
    logic [7:0] status;
    logic [7:0] fail0;
    logic [7:0] fail1;
    logic [7:0] tested0;
    logic [7:0] tested1;
    logic [14:0] failed;
    logic [14:0] seen;
    integer start;
    ring_write(NODE_GLOBAL, REG_BIST_CTRL, 8'h01);
    start = cycle;
    status = 8'h00;
    while (status[0] !== 1'b1 && cycle - start < 40000) begin
      repeat (500) @(negedge clk);
      ring_read(NODE_GLOBAL, REG_BIST_STATUS, status);
    end
    ring_read(NODE_GLOBAL, REG_BIST_FAIL0, fail0);
    ring_read(NODE_GLOBAL, REG_BIST_FAIL1, fail1);
    ring_read(NODE_GLOBAL, REG_BIST_TESTED0, tested0);
    ring_read(NODE_GLOBAL, REG_BIST_TESTED1, tested1);
    $display("%0s: BIST done after about %0d cycles, status %h, fail %h %h, tested %h %h", what, cycle - start,
             status, fail1, fail0, tested1, tested0);
    if (status !== 8'h05)
      error($sformatf("%0s: BIST_STATUS %h, expected done and pass (05)", what, status));
    failed = {fail1[6:0], fail0};
    seen = {tested1[6:0], tested0};
    for (int number = 0; number < 15; number++) begin
      if (failed[number] !== 1'b0)
        error($sformatf("%0s: macro %0d failed", what, number));
      if (seen[number] !== tested[number])
        error($sformatf("%0s: macro %0d reads %0s", what, number,
                        tested[number] ? "not tested, expected tested" : "tested, expected not tested"));
    end
  endtask

  initial begin
    quiet_inputs();
    vdd_ch_lost = 1'b0;
    checking = 1'b0;
    if (!$value$plusargs("fault_macro=%d", fault_macro))
      fault_macro = -1;
    if (fault_macro >= 0) begin
      $display("read data bit 5 of macro %0d stuck at 0", fault_macro);
      plant_macro_fault(fault_macro);
    end

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_both();
    checking = 1'b1;
    wait_clear();

    // after the resets every channel is powered, held and isolated
    bist(15'h7FFF, "every channel powered");
    expect_state(4'hF, 2'b11, "after the first BIST");

    // CTRL.powered cleared on all four in order, then VDD_CH off
    set_ctrl(4'hF, CTRL_CLOCK_OFF);
    set_ctrl(4'hF, CTRL_OFF);
    force_partition_outputs();
    lose_partition_memories();
    vdd_ch_lost = 1'b1;
    bist(15'h7000, "VDD_CH off");
    expect_state(4'hF, 2'b11, "after the second BIST");

    if (error_count == 0)
      $display("BIST_NETLIST PASS: 15 macros pass with every channel powered, the 3 top macros alone with VDD_CH off");
    else
      $display("BIST_NETLIST FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
