// the sign-off bench may not reach inside the design, so this check wraps it and watches the clk side's
// synchronizers of ring bits from outside; it runs the bench's own runs unchanged
module ring_release_check;

  localparam int CHANNELS = 4;
  // the GAIN and REPORT_COUNT enables are on rst_n, so only CTRL and the BIST request take the ring reset
  localparam int RING_SYNCS = CHANNELS + 1;
  // three clk edges cover both stages and a release that reaches them a clk period late
  localparam int RELEASE_EDGES = 3;

  scrubwren_tb bench ();

  logic [RING_SYNCS-1:0][4:0] sync_in;
  logic [RING_SYNCS-1:0][4:0] sync_first;
  logic [RING_SYNCS-1:0][4:0] sync_out;
  bit reset_applied;
  int released_edges;
  bit release_waiting;
  int releases;
  int release_earliest;
  int errors;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_sync
    assign sync_in[c] = bench.dut.g_channel[c].u_chan_ctrl.u_ctrl_sync.async_in;
    assign sync_first[c] = bench.dut.g_channel[c].u_chan_ctrl.u_ctrl_sync.stage1;
    assign sync_out[c] = bench.dut.g_channel[c].u_chan_ctrl.u_ctrl_sync.sync_out;
  end
  assign sync_in[CHANNELS] = 5'(bench.dut.u_bist_sequencer.u_request_sync.async_in);
  assign sync_first[CHANNELS] = 5'(bench.dut.u_bist_sequencer.u_request_sync.stage1);
  assign sync_out[CHANNELS] = 5'(bench.dut.u_bist_sequencer.u_request_sync.sync_out);

  function automatic string sync_name(input int index);
    return index < CHANNELS ? $sformatf("CTRL of channel %0d", index) : "BIST request";
  endfunction

  // a ring reset that is low from the start reaches the ring's registers in simulation only at the first
  // ring_clk edge, since the synchronized reset has no falling edge then; checks in the reset begin there
  always @(posedge bench.ring_clk or negedge bench.dut.ring_reset_n) begin
    if (bench.dut.ring_reset_n === 1'b0)
      reset_applied = 1'b1;
  end

  always @(posedge bench.clk) begin
    if (bench.dut.ring_reset_n !== 1'b1) begin
      released_edges = 0;
      release_waiting = 1'b1;
    end else if (released_edges < 1 << 30) begin
      released_edges++;
    end
    if (released_edges == 1)
      releases++;
    for (int k = 0; k < RING_SYNCS; k++) begin
      if (reset_applied && released_edges <= RELEASE_EDGES
          && (sync_in[k] !== sync_first[k] || sync_first[k] !== sync_out[k])) begin
        errors++;
        if (errors <= 10)
          $display("ERROR: synchronizer of %s has input %b and stages %b %b %s", sync_name(k), sync_in[k],
                   sync_first[k], sync_out[k], released_edges == 0 ? "in the ring reset"
                   : $sformatf("at clk edge %0d after the ring reset's release", released_edges));
      end
    end
    if (released_edges > 0 && release_waiting && sync_in !== sync_first) begin
      release_waiting = 1'b0;
      if (release_earliest == 0 || released_edges < release_earliest)
        release_earliest = released_edges;
    end
  end

  final begin
    $display("FIGURE ring_releases %0d", releases);
    $display("FIGURE ring_release_earliest_change %0d", release_earliest);
    if (errors)
      $display("BENCH FAIL: %0d synchronizer errors at ring reset releases", errors);
    else if (releases == 0)
      $display("BENCH FAIL: no release of the ring reset was checked");
  end

endmodule
