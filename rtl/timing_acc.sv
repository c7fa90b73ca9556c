module timing_acc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear_done,
  input  logic             clearing,
  input  logic [8:0]       clear_address,
  input  logic             pause,
  input  logic [3:0]       head_valid,
  input  logic [3:0][7:0]  head_metric,
  input  logic [3:0][5:0]  head_minislot,
  input  logic [3:0]       head_last,
  input  logic [3:0]       head_bank,
  input  logic [3:0]       head_drop,
  input  logic [3:0]       head_cleared,
  output logic [3:0]       head_pop,
  output logic [3:0]       frame_done,
  output logic [3:0]       frame_done_bank,
  output logic [1:0]       lookup_bank_busy,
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
  logic [3:0]       drop;

  logic [3:0]       lookup_busy;
  logic [3:0]       need_lookup;
  logic [1:0]       lookup_pointer;
  logic [3:0]       lookup_grant;
  logic [1:0]       lookup_channel;
  logic             lookup_issue;
  logic             look1_valid;
  logic [1:0]       look1_channel;
  logic             look2_valid;
  logic [1:0]       look2_channel;

  logic [3:0]       cached_valid;
  logic [3:0][5:0]  cached_minislot;
  logic [3:0]       cached_granted;
  logic [3:0][9:0]  cached_modem;
  logic [3:0]       cached_bank;
  logic [3:0]       ahead_valid;
  logic [3:0][5:0]  ahead_minislot;
  logic [3:0]       ahead_granted;
  logic [3:0][9:0]  ahead_modem;
  logic [3:0]       hit_current;
  logic [3:0]       hit_ahead;
  logic [3:0]       demand;
  logic [3:0]       prefetch;
  logic [3:0]       lookup_ahead;
  logic [3:0][5:0]  lookup_minislot;
  logic [3:0]       lookup_bank;
  logic [3:0]       entry_granted;
  logic [3:0][9:0]  entry_modem;

  logic [3:0]       run_open;
  logic [3:0][9:0]  run_modem;
  logic [3:0][17:0] run_sum;
  logic [3:0][10:0] run_count;
  logic [3:0]       extend;
  logic [3:0]       close_previous;
  logic [3:0]       close_current;
  logic [3:0][17:0] extended_sum;
  logic [3:0][10:0] extended_count;
  logic [3:0]       take;

  logic [3:0]       closed_valid;
  logic [3:0][38:0] closed_update;
  logic [1:0]       push_pointer;
  logic [3:0]       push_grant;
  logic [1:0]       push_channel;

  logic [3:0][38:0] update;
  logic [1:0]       update_write_index;
  logic [1:0]       update_read_index;
  logic [2:0]       update_count;
  logic             update_push;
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

  logic [1:0]       spare_count;
  logic [2:0][31:0] spare_data;

  // lowest requester at or after the pointer
  function automatic logic [3:0] rotate_grant(input logic [3:0] request, input logic [1:0] pointer);
    logic [7:0] doubled;
    logic [3:0] rotated;
    logic [3:0] first;
    logic [7:0] placed;
    doubled = {request, request} >> pointer;
    rotated = doubled[3:0];
    first = rotated & (~rotated + 4'd1);
    placed = {first, first} << pointer;
    return placed[7:4];
  endfunction

  function automatic logic [1:0] grant_index(input logic [3:0] grant);
    return {grant[3] | grant[2], grant[3] | grant[1]};
  endfunction


  assign acc_enable = (|head_valid) | (|need_lookup) | (|lookup_busy) | look1_valid | look2_valid | (|closed_valid)
                    | (update_count != 3'd0) | a_valid | b_valid | (|write_pending) | rng_valid | (spare_count != 2'd0)
                    | (pause & (|word_valid));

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

  // map lookups, one per minislot of each channel's entries, the channels in turn; while a channel
  // works through a minislot the next one is looked up ahead, so its entries need not wait for the map
  for (genvar channel = 0; channel < 4; channel++) begin : g_lookup
    assign hit_current[channel] = cached_valid[channel] & (cached_bank[channel] == head_bank[channel])
                                & (cached_minislot[channel] == head_minislot[channel]);
    assign hit_ahead[channel] = ahead_valid[channel] & (cached_bank[channel] == head_bank[channel])
                              & (ahead_minislot[channel] == head_minislot[channel]);
    assign demand[channel] = head_valid[channel] & ~head_drop[channel] & ~lookup_busy[channel]
                           & ~hit_current[channel] & ~hit_ahead[channel];
    assign prefetch[channel] = cached_valid[channel] & ~ahead_valid[channel] & ~lookup_busy[channel]
                             & (cached_minislot[channel] != 6'd63);
    assign lookup_minislot[channel] = demand[channel] ? head_minislot[channel] : cached_minislot[channel] + 6'd1;
    assign lookup_bank[channel] = demand[channel] ? head_bank[channel] : cached_bank[channel];
  end

  assign need_lookup = demand | prefetch;
  assign lookup_grant = rotate_grant(need_lookup, lookup_pointer);
  assign lookup_channel = grant_index(lookup_grant);
  assign lookup_issue = clear_done & ~pause & ~map_busy & (need_lookup != 4'd0);
  assign lookup_valid = lookup_issue;
  assign lookup_address = {lookup_bank[lookup_channel], lookup_channel, lookup_minislot[lookup_channel]};

  // a clear frees its frame's bank in the slice, so the entries that the slice took before it keep
  // the bank in use here until they have been looked up
  always_comb begin
    lookup_bank_busy = 2'b00;
    for (int channel = 0; channel < 4; channel++) begin
      if (head_cleared[channel] && head_valid[channel] && !head_drop[channel]) begin
        lookup_bank_busy[head_bank[channel]] = 1'b1;
      end
      if (head_cleared[channel] && lookup_busy[channel]) begin
        lookup_bank_busy[cached_bank[channel]] = 1'b1;
      end
    end
  end

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pointer <= '0;
      lookup_busy    <= '0;
      lookup_ahead   <= '0;
      look1_valid    <= 1'b0;
      look1_channel  <= '0;
      look2_valid    <= 1'b0;
      look2_channel  <= '0;
    end else begin
      if (lookup_issue) begin
        lookup_pointer               <= lookup_channel + 2'd1;
        lookup_busy[lookup_channel]  <= 1'b1;
        lookup_ahead[lookup_channel] <= ~demand[lookup_channel];
      end
      look1_valid   <= lookup_issue;
      look1_channel <= lookup_channel;
      look2_valid   <= look1_valid;
      look2_channel <= look1_channel;
      if (look2_valid) begin
        lookup_busy[look2_channel] <= 1'b0;
      end
    end
  end

  // runs: one open run per channel, closed by another modem, an ungranted minislot or the frame's
  // last entry; the last entry is the second of minislot 63 and so always extends a run or follows
  // an ungranted entry
  for (genvar channel = 0; channel < 4; channel++) begin : g_run
    assign entry_granted[channel] = hit_current[channel] ? cached_granted[channel] : ahead_granted[channel];
    assign entry_modem[channel] = hit_current[channel] ? cached_modem[channel] : ahead_modem[channel];
    assign extend[channel] = run_open[channel] & entry_granted[channel]
                           & (run_modem[channel] == entry_modem[channel]);
    assign close_previous[channel] = run_open[channel] & ~extend[channel];
    assign close_current[channel] = entry_granted[channel] & head_last[channel];
    assign extended_sum[channel] = (extend[channel] ? run_sum[channel] : 18'd0)
                                 + {{10{head_metric[channel][7]}}, head_metric[channel]};
    assign extended_count[channel] = (extend[channel] ? run_count[channel] : 11'd0) + 11'd1;
    assign take[channel] = head_valid[channel] & ~head_drop[channel] & (hit_current[channel] | hit_ahead[channel])
                         & (~(close_previous[channel] | close_current[channel])
                            | ~closed_valid[channel] | push_grant[channel]);
  end

  // a channel clear reaches this unit only through its slice, as a mark behind the entries that the
  // slice had taken: those are still applied, so a run that they end is not lost, and the mark drops
  // the run left open; their frame frees no bank, since the clear has freed it
  assign drop = head_valid & head_drop & ~lookup_busy;
  assign head_pop = take | drop;
  assign frame_done = take & head_last & ~head_cleared;
  assign frame_done_bank = head_bank;

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      cached_valid    <= '0;
      cached_minislot <= '0;
      cached_bank     <= '0;
      cached_granted  <= '0;
      cached_modem    <= '0;
      ahead_valid     <= '0;
      ahead_minislot  <= '0;
      ahead_granted   <= '0;
      ahead_modem     <= '0;
      run_open        <= '0;
      run_modem       <= '0;
      run_sum         <= '0;
      run_count       <= '0;
      closed_valid    <= '0;
      closed_update   <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        assert (!(take[channel] && close_previous[channel] && close_current[channel]));

        // lookups
        if (lookup_issue && lookup_channel == channel) begin
          ahead_valid[channel] <= 1'b0;
          if (demand[channel]) begin
            cached_valid[channel]    <= 1'b0;
            cached_minislot[channel] <= head_minislot[channel];
            cached_bank[channel]     <= head_bank[channel];
          end else begin
            ahead_minislot[channel] <= cached_minislot[channel] + 6'd1;
          end
        end
        if (look2_valid && look2_channel == channel) begin
          if (lookup_ahead[channel]) begin
            ahead_valid[channel]   <= 1'b1;
            ahead_granted[channel] <= map_granted;
            ahead_modem[channel]   <= map_modem;
          end else begin
            cached_valid[channel]   <= 1'b1;
            cached_granted[channel] <= map_granted;
            cached_modem[channel]   <= map_modem;
          end
        end

        // closed runs
        if (push_grant[channel]) begin
          closed_valid[channel] <= 1'b0;
        end
        if (take[channel]) begin
          if (close_previous[channel]) begin
            closed_valid[channel]  <= 1'b1;
            closed_update[channel] <= {run_modem[channel], run_sum[channel], run_count[channel]};
          end else if (close_current[channel]) begin
            closed_valid[channel]  <= 1'b1;
            closed_update[channel] <= {entry_modem[channel], extended_sum[channel], extended_count[channel]};
          end
        end

        // open run and the looked-up minislots it moves through
        if (take[channel]) begin
          run_open[channel] <= entry_granted[channel] & ~head_last[channel];
          if (entry_granted[channel]) begin
            run_modem[channel] <= entry_modem[channel];
            run_sum[channel]   <= extended_sum[channel];
            run_count[channel] <= extended_count[channel];
          end
          if (!hit_current[channel]) begin
            cached_minislot[channel] <= ahead_minislot[channel];
            cached_granted[channel]  <= ahead_granted[channel];
            cached_modem[channel]    <= ahead_modem[channel];
            ahead_valid[channel]     <= 1'b0;
          end
          if (head_last[channel]) begin
            cached_valid[channel] <= 1'b0;
            ahead_valid[channel]  <= 1'b0;
          end
        end
        if (drop[channel]) begin
          run_open[channel]     <= 1'b0;
          cached_valid[channel] <= 1'b0;
          ahead_valid[channel]  <= 1'b0;
        end
      end
    end
  end

  // update queue, fed by the channels' closed runs in turn
  assign push_grant = (update_count < 3'd4) ? rotate_grant(closed_valid, push_pointer) : 4'd0;
  assign push_channel = grant_index(push_grant);
  assign update_push = push_grant != 4'd0;

  assign update_head = update[update_read_index];
  assign update_table = update_head[29];
  assign held_reports = {2'b00, rng_valid} + {1'b0, spare_count};
  assign in_flight = {2'b00, a_valid} + {2'b00, b_valid};

  // a table takes one read every two cycles, so that a read comes after the write of the update two
  // before it; an update reads only when every report it and the two before it may raise has a register
  assign table_issue = (update_count != 3'd0) & ~pause & ~clearing & ~write_pending[update_table]
                     & ~(a_valid & (a_table == update_table)) & (held_reports + in_flight <= 3'd3);

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      update             <= '0;
      update_write_index <= '0;
      update_read_index  <= '0;
      update_count       <= '0;
      push_pointer       <= '0;
    end else begin
      if (update_push) begin
        update[update_write_index] <= closed_update[push_channel];
        update_write_index         <= update_write_index + 2'd1;
        push_pointer               <= push_channel + 2'd1;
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
  assign a_forward = word_valid[a_table] & (word_address[a_table] == a_modem[9:1]);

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
      b_forward <= a_forward;
    end
  end

  assign {b_modem, b_sum, b_count} = b_update;
  assign b_table = b_modem[0];

  // a read issued in the cycle before the previous write of its table is forwarded
  // from the write register; table sums stay within 19 bits and counts within 11 because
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

  // reports: the port register and three spares, so that the tables need not wait for a report to leave
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      rng_valid   <= 1'b0;
      rng_data    <= '0;
      spare_count <= '0;
      spare_data  <= '0;
    end else if (!rng_valid || rng_ready) begin
      if (spare_count != 2'd0) begin
        rng_valid     <= 1'b1;
        rng_data      <= spare_data[0];
        spare_data[0] <= spare_data[1];
        spare_data[1] <= spare_data[2];
        if (b_valid && report) begin
          spare_data[spare_count - 2'd1] <= report_word;
        end else begin
          spare_count <= spare_count - 2'd1;
        end
      end else begin
        rng_valid <= b_valid & report;
        rng_data  <= report_word;
      end
    end else if (b_valid && report) begin
      spare_data[spare_count] <= report_word;
      spare_count             <= spare_count + 2'd1;
      assert (spare_count != 2'd3);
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
