module ring_node #(
  parameter logic [2:0] NODE = 3'd1
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] in_data,
  input  logic       in_frame,
  output logic [7:0] out_data,
  output logic       out_frame,
  input  logic [7:0] phase,
  input  logic [7:0] frames,
  input  logic       status_toggle,
  output logic       toggle_seen,
  input  logic       in_reset,
  input  logic       isolated,
  input  logic       dropped,
  output logic [4:0] ctrl,
  output logic [7:0] gain,
  output logic       gain_stable
);

  logic       addressed;
  logic       read;
  logic [3:0] index;
  logic       write_strobe;
  logic       read_strobe;
  logic [7:0] read_value;
  logic       gain_pending;
  logic       released;
  logic       released_last;
  logic       reload;
  logic       toggle_sync;
  logic       dropped_sync;
  logic       isolated_sync;
  logic       in_reset_sync;
  logic       dropped_sticky;
  logic [7:0] phase_copy;
  logic [7:0] frames_copy;

  sync_cell #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0001)
  ) u_status_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in ({status_toggle, dropped, isolated, in_reset}),
    .sync_out ({toggle_sync, dropped_sync, isolated_sync, in_reset_sync})
  );

  // packet decode: the byte after a header addressed here is its data byte
  assign write_strobe = addressed & ~in_frame & ~read;
  assign read_strobe = addressed & ~in_frame & read;

  always_comb begin
    case (index)
      4'd0:    read_value = {3'b000, ctrl};
      4'd1:    read_value = gain;
      4'd2:    read_value = phase_copy;
      4'd3:    read_value = {5'b00000, isolated_sync, in_reset_sync, dropped_sticky};
      4'd4:    read_value = frames_copy;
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
      addressed <= in_frame & (in_data[6:4] == NODE);
      if (in_frame) begin
        read  <= in_data[7];
        index <= in_data[3:0];
      end
    end
  end

  // CTRL, GAIN control and the drop flag
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl           <= 5'h0f;
      gain_pending   <= 1'b0;
      gain_stable    <= 1'b0;
      released       <= 1'b0;
      released_last  <= 1'b1;
      dropped_sticky <= 1'b0;
    end else begin
      if (write_strobe && index == 4'd0) begin
        ctrl <= in_data[4:0];
      end
      gain_pending <= write_strobe && index == 4'd1;
      gain_stable <= ~(write_strobe && index == 4'd1) & ~gain_pending & released & ~reload;
      released <= 1'b1;
      released_last <= released;
      if (dropped_sync) begin
        dropped_sticky <= 1'b1;
      end else if (write_strobe && index == 4'd3 && in_data[0]) begin
        dropped_sticky <= 1'b0;
      end
    end
  end

  // GAIN is written one cycle after its data byte, from the stage register, so that the clk side
  // has stopped loading it before it changes. The ring reset does not clear it, since the clk side
  // may be loading it as the reset arrives. A write cut by the reset can leave it undefined, and the
  // reload at the second ring_clk edge after the release restores the reset value before the stable
  // flag rises at the third.
  assign reload = released & ~released_last;

  always_ff @(posedge ring_clk) begin
    if (reload) begin
      gain <= '0;
    end else if (gain_pending) begin
      gain <= out_data;
    end
  end

  // the clk side holds PHASE and FRAMES still from a toggle until toggle_seen has returned it
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      toggle_seen <= 1'b0;
      phase_copy  <= 8'h80;
      frames_copy <= 8'h00;
    end else begin
      toggle_seen <= toggle_sync;
      if (toggle_sync != toggle_seen) begin
        phase_copy  <= phase;
        frames_copy <= frames;
      end
    end
  end

endmodule
