module ring_global (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  input  logic        bist_ack,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic        bist_pass,
  input  logic [14:0] bist_fail,
  input  logic [14:0] bist_tested,
  input  logic        cleared,
  output logic        bist_request,
  output logic [7:0]  report_count,
  output logic        report_count_stable
);

  logic        addressed;
  logic        read;
  logic [3:0]  index;
  logic        write_strobe;
  logic        read_strobe;
  logic [7:0]  read_value;
  logic        ack_sync;
  logic        done_sync;
  logic        busy_sync;
  logic        cleared_sync;
  logic        ack_seen;
  logic        done_seen;
  logic        start;
  logic        report_count_pending;
  logic        released;
  logic        released_last;
  logic        reload;
  logic        pass_copy;
  logic [14:0] fail_copy;
  logic [14:0] tested_copy;

  sync_cell #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0000)
  ) u_status_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in ({bist_ack, bist_done, bist_busy, cleared}),
    .sync_out ({ack_sync, done_sync, busy_sync, cleared_sync})
  );

  assign write_strobe = addressed & ~in_frame & ~read;
  assign read_strobe = addressed & ~in_frame & read;

  always_comb begin
    case (index)
      4'd0:    read_value = 8'h5c;
      4'd1:    read_value = {7'd0, start};
      4'd2:    read_value = {5'd0, pass_copy, busy_sync, done_seen};
      4'd3:    read_value = fail_copy[7:0];
      4'd4:    read_value = {1'b0, fail_copy[14:8]};
      4'd5:    read_value = tested_copy[7:0];
      4'd6:    read_value = {1'b0, tested_copy[14:8]};
      4'd7:    read_value = report_count;
      4'd8:    read_value = {7'd0, cleared_sync};
      default: read_value = 8'h00;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_data  <= '0;
      out_frame <= 1'b0;
      addressed <= 1'b0;
      read      <= 1'b0;
      index     <= '0;
    end else begin
      out_data  <= read_strobe ? read_value : in_data;
      out_frame <= in_frame;
      addressed <= in_frame & (in_data[6:4] == 3'd0);
      if (in_frame) begin
        read  <= in_data[7];
        index <= in_data[3:0];
      end
    end
  end

  // BIST start: a four-phase handshake, so a ring reset drops the request and
  // never starts a run; start reads 1 until the clk side has taken it
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      start        <= 1'b0;
      ack_seen     <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (write_strobe && index == 4'd1 && in_data[0]) begin
        start <= 1'b1;
      end else if (ack_sync && !ack_seen) begin
        start <= 1'b0;
      end
      bist_request <= start & ~ack_sync;
    end
  end

  // REPORT_COUNT control
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      report_count_pending <= 1'b0;
      report_count_stable  <= 1'b0;
      released             <= 1'b0;
      released_last        <= 1'b1;
    end else begin
      report_count_pending <= write_strobe && index == 4'd7;
      report_count_stable <= ~(write_strobe && index == 4'd7) & ~report_count_pending & released & ~reload;
      released <= 1'b1;
      released_last <= released;
    end
  end

  // REPORT_COUNT is written like GAIN one cycle after its data byte. The ring reset does not clear
  // it, since its assertion is asynchronous to clk and the clk side may be loading the count as it
  // arrives. A write cut by the reset can leave it undefined, and the reload at the second ring_clk
  // edge after the release restores the reset value before the stable flag rises at the third.
  assign reload = released & ~released_last;

  always_ff @(posedge ring_clk) begin
    if (reload) begin
      report_count <= 8'h10;
    end else if (report_count_pending) begin
      report_count <= out_data;
    end
  end

  // BIST results are stable in the clk domain while done is 1
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      done_seen   <= 1'b0;
      pass_copy   <= 1'b0;
      fail_copy   <= '0;
      tested_copy <= '0;
    end else begin
      done_seen <= done_sync;
      if (done_sync && !done_seen) begin
        pass_copy   <= bist_pass;
        fail_copy   <= bist_fail;
        tested_copy <= bist_tested;
      end
    end
  end

endmodule
