module timing_acc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear_done,
  input  logic             clearing,
  input  logic [8:0]       clear_address,
  input  logic             pause,
  input  logic [3:0]       channel_clear,
  input  logic [3:0]       head_valid,
  input  logic [3:0][7:0]  head_metric,
  input  logic [3:0][5:0]  head_minislot,
  input  logic [3:0]       head_last,
  input  logic [3:0]       head_bank,
  output logic [3:0]       head_pop,
  output logic [3:0]       frame_done,
  output logic             frame_done_bank,
  input  logic             map_busy,
  output logic             lookup_valid,
  output logic [8:0]       lookup_address,
  input  logic             map_granted,
  input  logic [9:0]       map_modem,
  output logic [1:0]       table_mem_en,
  output logic [1:0]       table_write_en,
  output logic [1:0]       table_read_en,
  output logic [1:0][8:0]  table_addr,
  output logic [1:0][63:0] table_write_data,
  input  logic [1:0][18:0] table_read_sum,
  input  logic [1:0][10:0] table_read_count,
  input  logic [7:0]       ring_report_count,
  input  logic             ring_report_count_stable,
  output logic             rng_valid,
  input  logic             rng_ready,
  output logic [31:0]      rng_data
);

  logic             acc_clk;
  logic             acc_enable;
  logic             report_count_stable;
  logic [7:0]       report_count;

  logic [3:0]       eligible;
  logic [3:0]       round_mask;
  logic [3:0]       round_pending;
  logic [3:0]       candidates;
  logic [3:0]       grant;
  logic [1:0]       grant_index;
  logic             issue;

  logic             s1_valid;
  logic [1:0]       s1_channel;
  logic [7:0]       s1_metric;
  logic             s1_last;
  logic             s1_bank;
  logic             s2_valid;
  logic [1:0]       s2_channel;
  logic [7:0]       s2_metric;
  logic             s2_last;
  logic             s2_bank;

  logic [3:0]       run_open;
  logic [3:0][9:0]  run_modem;
  logic [3:0][17:0] run_sum;
  logic [3:0][10:0] run_count;
  logic             run_valid;
  logic             current_open;
  logic [9:0]       current_modem;
  logic [17:0]      current_sum;
  logic [10:0]      current_count;
  logic             extend;
  logic             close_previous;
  logic             close_current;
  logic [17:0]      extended_sum;
  logic [10:0]      extended_count;

  logic [3:0][38:0] update;
  logic [1:0]       update_write_index;
  logic [1:0]       update_read_index;
  logic [2:0]       update_count;
  logic             update_push;
  logic [38:0]      update_push_data;
  logic [38:0]      update_head;
  logic             update_table;
  logic             table_issue;
  logic [2:0]       held_reports;
  logic [2:0]       in_flight;

  logic             a_valid;
  logic [38:0]      a_update;
  logic [9:0]       a_modem;
  logic [10:0]      a_count;
  logic             a_table;
  logic [11:0]      a_limit;
  logic             a_forward;
  logic             b_valid;
  logic [38:0]      b_update;
  logic [11:0]      b_limit;
  logic             b_forward;
  logic [9:0]       b_modem;
  logic [17:0]      b_sum;
  logic [10:0]      b_count;
  logic             b_table;
  logic [18:0]      old_sum;
  logic [10:0]      old_count;
  logic [18:0]      new_sum;
  logic [10:0]      new_count;
  logic [8:0]       threshold;
  logic             report;
  logic [31:0]      report_word;

  logic [1:0]       word_valid;
  logic [1:0]       write_pending;
  logic [1:0][8:0]  word_address;
  logic [1:0][18:0] word_sum;
  logic [1:0][10:0] word_count;

  logic             spare_valid;
  logic [31:0]      spare_data;

  assign acc_enable = (|head_valid) | s1_valid | s2_valid | (update_count != 3'd0)
                    | a_valid | b_valid | (|write_pending) | rng_valid | spare_valid
                    | (|(channel_clear & run_open)) | (pause & (|word_valid));

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  // REPORT_COUNT, loaded while the ring side holds it stable; the enable's synchronizer is on rst_n
  // like the copy, since a ring reset that cleared it directly would drop the enable to each bit at
  // a different time, and in the clk edge where the copy takes a new count that loads a mix
  sync_cell #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_report_count_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_report_count_stable),
    .sync_out (report_count_stable)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_count <= 8'h10;
    end else if (report_count_stable) begin
      report_count <= ring_report_count;
    end
  end

  // round-robin in rounds: the channels waiting when a round opens are taken in
  // channel order, so entries that arrive together go lowest channel first
  assign eligible = head_valid & ~channel_clear;
  assign round_pending = round_mask & eligible;
  assign candidates = (round_pending != 4'd0) ? round_pending : eligible;
  assign grant = candidates & (~candidates + 4'd1);
  assign grant_index = {grant[3] | grant[2], grant[3] | grant[1]};

  // the update queue must hold what the two entries in flight and this one may add
  assign issue = clear_done & ~pause & ~map_busy & (update_count < 3'd2) & (eligible != 4'd0);
  assign head_pop = issue ? grant : 4'd0;
  assign lookup_valid = issue;
  assign lookup_address = {head_bank[grant_index], grant_index, head_minislot[grant_index]};

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_mask <= '0;
      s1_valid   <= 1'b0;
      s1_channel <= '0;
      s1_metric  <= '0;
      s1_last    <= 1'b0;
      s1_bank    <= 1'b0;
      s2_valid   <= 1'b0;
      s2_channel <= '0;
      s2_metric  <= '0;
      s2_last    <= 1'b0;
      s2_bank    <= 1'b0;
    end else begin
      if (issue) begin
        round_mask <= candidates & ~grant;
      end
      s1_valid   <= issue;
      s1_channel <= grant_index;
      s1_metric  <= head_metric[grant_index];
      s1_last    <= head_last[grant_index];
      s1_bank    <= head_bank[grant_index];
      s2_valid   <= s1_valid & ~channel_clear[s1_channel];
      s2_channel <= s1_channel;
      s2_metric  <= s1_metric;
      s2_last    <= s1_last;
      s2_bank    <= s1_bank;
    end
  end

  // runs: one open run per channel, closed by another modem, an ungranted
  // minislot or the frame's last entry; the last entry is the second of
  // minislot 63 and so always extends a run or follows an ungranted entry
  assign run_valid = s2_valid & ~channel_clear[s2_channel];
  assign current_open = run_open[s2_channel];
  assign current_modem = run_modem[s2_channel];
  assign current_sum = run_sum[s2_channel];
  assign current_count = run_count[s2_channel];
  assign extend = current_open & map_granted & (current_modem == map_modem);
  assign close_previous = run_valid & current_open & ~extend;
  assign close_current = run_valid & map_granted & s2_last;
  assign extended_sum = extend ? current_sum + {{10{s2_metric[7]}}, s2_metric} : {{10{s2_metric[7]}}, s2_metric};
  assign extended_count = extend ? current_count + 11'd1 : 11'd1;

  assign frame_done = run_valid & s2_last ? 4'b0001 << s2_channel : 4'd0;
  assign frame_done_bank = s2_bank;

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open  <= '0;
      run_modem <= '0;
      run_sum   <= '0;
      run_count <= '0;
    end else begin
      assert (!(close_previous && close_current));
      if (run_valid) begin
        run_open[s2_channel] <= map_granted & ~s2_last;
        if (map_granted) begin
          run_modem[s2_channel] <= map_modem;
          run_sum[s2_channel]   <= extended_sum;
          run_count[s2_channel] <= extended_count;
        end
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (channel_clear[channel]) begin
          run_open[channel] <= 1'b0;
        end
      end
    end
  end

  // update queue
  assign update_push = close_previous | close_current;
  assign update_push_data = close_previous ? {current_modem, current_sum, current_count}
                                           : {map_modem, extended_sum, extended_count};

  assign update_head = update[update_read_index];
  assign update_table = update_head[29];
  assign held_reports = {2'b00, rng_valid} + {2'b00, spare_valid};
  assign in_flight = {2'b00, a_valid} + {2'b00, b_valid};

  // an update reads only when every report it and the two before it may raise
  // has a register to go to
  assign table_issue = (update_count != 3'd0) & ~pause & ~clearing & ~write_pending[update_table]
                     & (held_reports + in_flight <= 3'd1);

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      update             <= '0;
      update_write_index <= '0;
      update_read_index  <= '0;
      update_count       <= '0;
    end else begin
      if (update_push) begin
        update[update_write_index] <= update_push_data;
        update_write_index         <= update_write_index + 2'd1;
      end
      if (table_issue) begin
        update_read_index <= update_read_index + 2'd1;
      end
      update_count <= update_count + {2'b00, update_push} - {2'b00, table_issue};
    end
  end

  // read, then compute on the registered read word one cycle later, then write;
  // while the read is under way the forward decision and the count still
  // missing to a report are prepared, to keep them off the compute path
  assign a_modem = a_update[38:29];
  assign a_count = a_update[10:0];
  assign a_table = a_modem[0];
  assign threshold = {report_count == 8'd0, report_count};
  assign a_limit = {3'b000, threshold} - {1'b0, a_count};
  assign a_forward = (b_valid & (b_modem == a_modem))
                   | (~(b_valid & (b_table == a_table)) & word_valid[a_table] & (word_address[a_table] == a_modem[9:1]));

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid   <= 1'b0;
      a_update  <= '0;
      b_valid   <= 1'b0;
      b_update  <= '0;
      b_limit   <= '0;
      b_forward <= 1'b0;
    end else begin
      a_valid   <= table_issue;
      a_update  <= update_head;
      b_valid   <= a_valid;
      b_update  <= a_update;
      b_limit   <= a_limit;
      b_forward <= a_forward & ~pause;
    end
  end

  assign {b_modem, b_sum, b_count} = b_update;
  assign b_table = b_modem[0];

  // a read issued before the previous write of its table is forwarded from the
  // write register; table sums stay within 19 bits and counts within 11 because
  // every word is cleared once its count reaches REPORT_COUNT, at most 256
  assign old_sum = b_forward ? word_sum[b_table] : table_read_sum[b_table];
  assign old_count = b_forward ? word_count[b_table] : table_read_count[b_table];
  assign new_sum = old_sum + {b_sum[17], b_sum};
  assign new_count = old_count + b_count;
  assign report = b_limit[11] | (old_count >= b_limit[10:0]);
  assign report_word = {b_modem, {3{new_sum[18]}}, new_sum};

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= '0;
      write_pending <= '0;
      word_address  <= '0;
      word_sum      <= '0;
      word_count    <= '0;
    end else begin
      write_pending <= 2'b00;
      if (b_valid) begin
        write_pending[b_table] <= 1'b1;
        word_valid[b_table]    <= 1'b1;
        word_address[b_table]  <= b_modem[9:1];
        word_sum[b_table]      <= report ? 19'd0 : new_sum;
        word_count[b_table]    <= report ? 11'd0 : new_count;
      end
      if (pause) begin
        word_valid <= 2'b00;
      end
    end
  end

  // reports: the port register and one spare
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      rng_valid   <= 1'b0;
      rng_data    <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else if (!rng_valid || rng_ready) begin
      if (spare_valid) begin
        rng_valid   <= 1'b1;
        rng_data    <= spare_data;
        spare_valid <= b_valid & report;
        spare_data  <= report_word;
      end else begin
        rng_valid <= b_valid & report;
        rng_data  <= report_word;
      end
    end else if (b_valid && report) begin
      spare_valid <= 1'b1;
      spare_data  <= report_word;
    end
  end

  // table ports: the clear, then a pending write, then a read
  for (genvar index = 0; index < 2; index++) begin : g_table
    assign table_write_en[index] = clearing | write_pending[index];
    assign table_read_en[index] = table_issue & (update_table == index[0]);
    assign table_mem_en[index] = table_write_en[index] | table_read_en[index];
    assign table_addr[index] = clearing ? clear_address
                             : (write_pending[index] ? word_address[index] : update_head[38:30]);
    assign table_write_data[index] = clearing ? 64'd0
                                   : {21'd0, word_count[index], {13{word_sum[index][18]}}, word_sum[index]};
  end

endmodule
