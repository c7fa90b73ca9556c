module bist_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [3:0]  powered,
  input  logic        clear_done,
  input  logic [14:0] fail,
  output logic        ack,
  output logic        busy,
  output logic        busy_status,
  output logic        done,
  output logic        pass,
  output logic [14:0] tested,
  output logic [3:0]  hold,
  output logic        collar_clock_enable,
  output logic        clear_fails,
  output logic        op_valid,
  output logic        op_write,
  output logic        op_read,
  output logic        op_data,
  output logic [8:0]  op_address,
  output logic [1:0]  op_slot
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    GAP,
    DRAIN
  } state_t;

  state_t     state;
  logic [3:0] channel_enable;
  logic       bist_clk;
  logic       request_sync;
  logic [1:0] request_held;
  logic [2:0][3:0] powered_held;
  logic [4:0] done_age;
  logic       start;
  logic [8:0] counter;
  logic [2:0] element;
  logic       second;
  logic [1:0] slot;
  logic       single;
  logic       down;
  logic       first_value;
  logic       op_last;

  sync_cell #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // the ring reset clears the request's and CTRL's synchronizers directly, so the start is taken from
  // copies on rst_n that change only at clk edges. The powered flags take one stage more than the
  // request, so that a run that the request starts as the ring reset arrives sees CTRL.powered from
  // before it. A start queued during a run waits until done has been high for 32 cycles, long enough
  // for the ring to copy the results, so done and its age are on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= '0;
      powered_held <= '0;
      done         <= 1'b0;
      done_age     <= '0;
    end else begin
      request_held <= {request_held[0], request_sync};
      powered_held <= {powered_held[1:0], powered};
      if (start) begin
        done <= 1'b0;
      end else if (state == DRAIN && counter == 9'd15) begin
        done <= 1'b1;
      end
      if (!done) begin
        done_age <= '0;
      end else if (done_age != 5'd31) begin
        done_age <= done_age + 5'd1;
      end
    end
  end

  assign start = (state == IDLE) & request_held[1] & ~ack & clear_done & (~done | (done_age == 5'd31));
  assign busy = state != IDLE;
  assign collar_clock_enable = busy | start;
  assign clear_fails = start;
  assign hold = busy ? channel_enable : 4'd0;
  assign pass = fail == 15'd0;

  // the ring's copy of busy crosses to ring_clk, so it is a register on the free clock rather than a
  // decode of the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_status <= 1'b0;
    end else begin
      busy_status <= busy;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | (ack & ~request_held[1])),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single = (element == 3'd0) | (element == 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign first_value = (element == 3'd2) | (element == 3'd4);
  assign op_last = single | second;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      ack            <= 1'b0;
      counter        <= '0;
      element        <= '0;
      second         <= 1'b0;
      slot           <= '0;
    end else begin
      if (start) begin
        ack <= 1'b1;
      end else if (!request_held[1]) begin
        ack <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state          <= SETTLE;
            counter        <= '0;
          end
        end
        // channels held, clocks on and isolation off before the first access
        SETTLE: begin
          counter <= counter + 9'd1;
          if (counter == 9'd15) begin
            state   <= MARCH;
            counter <= '0;
            element <= '0;
            second  <= 1'b0;
            slot    <= '0;
          end
        end
        MARCH: begin
          second <= ~op_last;
          if (op_last) begin
            counter <= counter + 9'd1;
            if (counter == 9'd511) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= GAP;
              end
            end
          end
        end
        // the read pipelines drain before the partition read select changes
        GAP: begin
          counter <= counter + 9'd1;
          if (counter == 9'd7) begin
            counter <= '0;
            element <= '0;
            if (slot == 2'd2) begin
              state <= DRAIN;
            end else begin
              state <= MARCH;
              slot  <= slot + 2'd1;
            end
          end
        end
        // the last fail flags settle here before done rises, so the ring copies a
        // consistent set when it sees done
        DRAIN: begin
          counter <= counter + 9'd1;
          if (counter == 9'd15) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the tested flags keep their value through rst_n, like the collars' fail flags; the channel enables
  // equal them and act only while busy
  always_ff @(posedge bist_clk) begin
    if (start) begin
      channel_enable <= powered_held[2];
      tested         <= {3'b111, {3{powered_held[2][3]}}, {3{powered_held[2][2]}}, {3{powered_held[2][1]}},
                         {3{powered_held[2][0]}}};
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid   <= 1'b0;
      op_write   <= 1'b0;
      op_read    <= 1'b0;
      op_data    <= 1'b0;
      op_address <= '0;
      op_slot    <= '0;
    end else begin
      op_valid   <= state == MARCH;
      op_write   <= (element == 3'd0) | second;
      op_read    <= (element != 3'd0) & ~second;
      op_data    <= first_value ^ second;
      op_address <= down ? ~counter : counter;
      op_slot    <= slot;
    end
  end

endmodule
