module chan_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [4:0] ring_ctrl,
  input  logic [7:0] ring_gain,
  input  logic       ring_gain_stable,
  input  logic       bist_hold,
  input  logic       mark_dropped,
  output logic       partition_clk,
  output logic       partition_rst_n,
  output logic       iso_pass,
  output logic       channel_clear,
  output logic       loop_on,
  output logic       powered,
  output logic [7:0] gain,
  output logic       in_reset,
  output logic       isolated,
  output logic       dropped
);

  logic [4:0] ctrl;
  logic       gain_stable;
  logic       hold_target;
  logic       isolate_target;
  logic       clock_target;
  logic       hold_next;
  logic       hold;
  logic       isolate;
  logic       clock_on;
  logic [3:0] dropped_count;

  // the ring reset clears this synchronizer directly, so a ring reset holds the
  // channel without waiting for the ring's values to cross; at its release the
  // ring register still holds the same reset value
  sync_cell #(
    .WIDTH       (5),
    .RESET_VALUE (5'b01111)
  ) u_ctrl_sync (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .async_in (ring_ctrl),
    .sync_out (ctrl)
  );

  // the gain enable's synchronizer is on rst_n like the copy, since a ring reset that cleared it
  // directly would drop the enable to each bit at a different time, and in the clk edge where the
  // copy takes a new gain that loads a mix
  sync_cell #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_gain_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_gain_stable),
    .sync_out (gain_stable)
  );

  // targets, a running BIST overrides the ring
  assign hold_target = ctrl[0] | bist_hold;
  assign isolate_target = ctrl[1] & ~bist_hold;
  assign clock_target = ctrl[2] | bist_hold;

  // isolation changes only while held, release comes one cycle after isolation is off
  assign hold_next = hold_target | isolate_target | isolate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold     <= 1'b1;
      isolate  <= 1'b1;
      clock_on <= 1'b1;
    end else begin
      hold <= hold_next;
      if (hold) begin
        isolate <= isolate_target;
      end
      clock_on <= clock_target | ~hold;
    end
  end

  // gain, loaded while the ring side holds it stable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (gain_stable) begin
      gain <= ring_gain;
    end
  end

  // the drop pulse is stretched to 15 cycles, longer than a ring_clk period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (mark_dropped) begin
      dropped_count <= 4'd15;
    end else if (dropped_count != 4'd0) begin
      dropped_count <= dropped_count - 4'd1;
    end
  end

  // the flag crosses to ring_clk, so it is a register of its own rather than a decode of the count;
  // it is high exactly while the count is not zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= mark_dropped | (dropped_count > 4'd1);
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_on | test_mode),
    .test_enable (scan_en),
    .gated_clk   (partition_clk)
  );

  assign partition_rst_n = ~hold | test_mode;
  assign iso_pass = ~isolate | test_mode;
  assign channel_clear = hold_next;
  assign loop_on = ctrl[4];
  assign powered = ctrl[3];
  assign in_reset = hold;
  assign isolated = isolate;

endmodule
