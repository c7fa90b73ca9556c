`timescale 1ns/1ps

// a force on a module's input is an assignment to it for Verilator, which stops there with ASSIGNIN
/* verilator lint_off ASSIGNIN */
module reset_window_check;

  localparam int CHANNELS = 4;
  localparam int COPIES = CHANNELS + 1;
  localparam int CORNERS = 2;

  // run P20, release 1.0's final top with the sign-off parasitics, slow corner then fast: ps from the
  // fall of ring_rst_n at its port to each copy bit's D pin, the earliest for its source bit's change
  // and the latest for the enable's drop, so that the window is the widest
  localparam real REPORT_COUNT_CHANGE_PS [CORNERS][8] = '{
    '{4449.0, 4389.8, 4460.2, 4750.2, 4402.4, 4702.8, 4606.8, 4420.1},
    '{1614.1, 1589.1, 1615.9, 1733.3, 1592.1, 1713.7, 1685.9, 1598.9}
  };
  localparam real REPORT_COUNT_DROP_PS [CORNERS][8] = '{
    '{6013.5, 5933.4, 6012.3, 6014.9, 5719.6, 5663.4, 5781.1, 5676.3},
    '{2233.0, 2200.4, 2232.5, 2233.0, 2107.1, 2096.6, 2135.3, 2098.0}
  };
  localparam real GAIN_CHANGE_PS [CORNERS][CHANNELS][8] = '{
    '{
      '{4609.7, 4647.2, 4641.6, 4606.3, 4568.3, 4608.7, 4627.2, 4638.4},
      '{4384.4, 4684.6, 4374.4, 4367.2, 4347.6, 3982.3, 4002.4, 3919.9},
      '{5005.4, 4957.7, 4965.5, 4546.0, 4558.3, 4844.1, 4578.4, 4543.1},
      '{4998.3, 5043.4, 5042.1, 5023.6, 5036.4, 5051.0, 4999.5, 5035.7}
    },
    '{
      '{1676.1, 1672.5, 1687.7, 1675.8, 1663.0, 1675.7, 1682.1, 1669.4},
      '{1573.9, 1709.0, 1585.0, 1569.5, 1563.1, 1431.4, 1436.9, 1400.1},
      '{1869.7, 1851.2, 1854.6, 1695.2, 1699.5, 1817.0, 1707.0, 1694.6},
      '{1979.7, 1993.0, 1991.4, 1988.9, 1993.2, 1995.5, 1981.3, 1992.8}
    }
  };
  localparam real GAIN_DROP_PS [CORNERS][CHANNELS][8] = '{
    '{
      '{5011.7, 5013.6, 5032.4, 5016.7, 5012.8, 5005.5, 4601.6, 5023.0},
      '{5238.7, 5245.4, 5239.6, 5251.0, 5241.8, 5247.2, 4746.5, 5242.2},
      '{5627.8, 5622.1, 5620.8, 5279.6, 5627.9, 5630.9, 5649.3, 5625.8},
      '{5941.0, 5939.0, 5945.5, 5953.4, 5942.5, 5944.0, 5946.1, 5945.9}
    },
    '{
      '{1826.4, 1827.0, 1833.3, 1827.9, 1825.8, 1822.6, 1661.8, 1828.5},
      '{1912.5, 1915.7, 1913.5, 1917.4, 1914.4, 1914.8, 1724.3, 1913.2},
      '{2130.6, 2129.6, 2128.2, 1984.9, 2130.7, 2132.1, 2138.2, 2131.0},
      '{2349.0, 2347.8, 2350.6, 2353.0, 2348.7, 2349.2, 2349.6, 2349.4}
    }
  };

  localparam int STEP_PS = 20;
  localparam int SWEEP_PS = 2000;
  localparam int SWEEP_OFFSETS = 2 * SWEEP_PS / STEP_PS + 1;
  localparam int SKEW_PROCESSES = 9 * COPIES;
  localparam int MAX_OFFSETS = 1024;

  // sweeps
  localparam int PERIOD_SWEEP = 0;
  localparam int WRITE_SWEEP = 1;
  localparam int RELEASE_SWEEP = 2;
  localparam int SWEEPS = 3;

  localparam logic [7:0] REPORT_COUNT_VALUE = 8'hEF;
  localparam logic [7:0] REPORT_COUNT_RESET = 8'h10;
  localparam logic [7:0] GAIN_RESET = 8'h00;

  // ports
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;
  logic [3:0]  smp_valid;
  logic [3:0]  smp_ready;
  logic [39:0] smp_i;
  logic [39:0] smp_q;
  logic        mac_map_valid;
  logic        mac_map_ready;
  logic [31:0] mac_map_data;
  logic        mac_frame;
  logic [2:0]  mac_frame_len;
  logic        rng_valid;
  logic        rng_ready;
  logic [31:0] rng_data;
  logic [3:0]  sym_valid;
  logic [3:0]  sym_ready;
  logic [47:0] sym_i;
  logic [47:0] sym_q;
  logic [31:0] sym_metric;
  logic [27:0] sym_code;
  logic [11:0] sym_interval;
  logic [3:0]  sym_last;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  scrubwren dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .mac_map_valid  (mac_map_valid),
    .mac_map_ready  (mac_map_ready),
    .mac_map_data   (mac_map_data),
    .mac_frame      (mac_frame),
    .mac_frame_len  (mac_frame_len),
    .rng_valid      (rng_valid),
    .rng_ready      (rng_ready),
    .rng_data       (rng_data),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_metric     (sym_metric),
    .sym_code       (sym_code),
    .sym_interval   (sym_interval),
    .sym_last       (sym_last),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // clocks
  real clk_period;
  int  period_ps;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.49;
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #13.7;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // copies, sources and enables
  logic [COPIES-1:0][7:0] copy;
  logic [COPIES-1:0][7:0] copy_input;
  logic [COPIES-1:0][7:0] source;
  logic [COPIES-1:0]      enable;
  logic [COPIES-1:0]      enable_first;
  logic [COPIES-1:0]      enable_reset_n;
  logic [COPIES-1:0][7:0] reset_value;
  logic [COPIES-1:0][7:0] written;
  logic [COPIES-1:0][7:0] held;
  logic [COPIES-1:0][7:0] kept;
  logic [COPIES-1:0][7:0] copy_before;
  logic [COPIES-1:0][7:0] source_before;
  logic [COPIES-1:0]      enable_ring_reset;

  assign copy[0] = dut.u_timing_acc.report_count;
  assign copy_input[0] = dut.u_timing_acc.ring_report_count;
  assign source[0] = dut.u_ring_global.report_count;
  assign enable[0] = dut.u_timing_acc.u_report_count_sync.sync_out;
  assign enable_first[0] = dut.u_timing_acc.u_report_count_sync.stage1;
  assign enable_reset_n[0] = dut.u_timing_acc.u_report_count_sync.rst_n;
  assign reset_value[0] = REPORT_COUNT_RESET;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_gain_copy
    assign copy[c + 1] = dut.g_channel[c].u_chan_ctrl.gain;
    assign copy_input[c + 1] = dut.g_channel[c].u_chan_ctrl.ring_gain;
    assign source[c + 1] = dut.g_channel[c].u_ring_node.gain;
    assign enable[c + 1] = dut.g_channel[c].u_chan_ctrl.u_gain_sync.sync_out;
    assign enable_first[c + 1] = dut.g_channel[c].u_chan_ctrl.u_gain_sync.stage1;
    assign enable_reset_n[c + 1] = dut.g_channel[c].u_chan_ctrl.u_gain_sync.rst_n;
    assign reset_value[c + 1] = GAIN_RESET;
  end

  function automatic string copy_name(input int index);
    return index == 0 ? "REPORT_COUNT copy" : $sformatf("GAIN copy of channel %0d", index - 1);
  endfunction

  // arrivals of the selected corner
  int    corner;
  string corner_name;

  function automatic real change_ps(input int index, input int i);
    return index == 0 ? REPORT_COUNT_CHANGE_PS[corner][i] : GAIN_CHANGE_PS[corner][index - 1][i];
  endfunction

  function automatic real drop_ps(input int index, input int i);
    return index == 0 ? REPORT_COUNT_DROP_PS[corner][i] : GAIN_DROP_PS[corner][index - 1][i];
  endfunction

  function automatic real first_drop_ps(input int index);
    real first = drop_ps(index, 0);
    for (int i = 1; i < 8; i++)
      first = drop_ps(index, i) < first ? drop_ps(index, i) : first;
    return first;
  endfunction

  function automatic real last_drop_ps(input int index);
    real last = drop_ps(index, 0);
    for (int i = 1; i < 8; i++)
      last = drop_ps(index, i) > last ? drop_ps(index, i) : last;
    return last;
  endfunction

  function automatic real latest_arrival_ps();
    real latest = 0.0;
    for (int index = 0; index < COPIES; index++) begin
      latest = last_drop_ps(index) > latest ? last_drop_ps(index) : latest;
      for (int i = 0; i < 8; i++)
        latest = change_ps(index, i) > latest ? change_ps(index, i) : latest;
    end
    return latest;
  endfunction

  // layout skew
  // a released data port keeps its forced value in Verilator until its driver changes, so at each
  // arrival the port is forced to the source bit before it is released
  event    skew_start;
  int      skew_armed;
  realtime skew_fall;

  task automatic skew_wait(input real arrival_ps);
    realtime delay = skew_fall + arrival_ps / 1000.0 - $realtime;
    if (delay > 0.0)
      #(delay);
  endtask

  // where the ring reset clears an enable synchronizer, the RTL drops the enable at the assertion but
  // the layout brings the drop to each copy bit at its own arrival, so the synchronizer's reset is held
  // off until the copy's last bit has seen the drop, and from its own arrival each bit's D pin is held
  // at the copy's value as a low enable would hold it
  for (genvar i = 0; i < 8; i++) begin : g_report_count_bit
    initial forever begin
      @(skew_start);
      force dut.u_timing_acc.ring_report_count[i] = held[0][i];
      skew_armed++;
      if (!enable_ring_reset[0] || change_ps(0, i) < drop_ps(0, i)) begin
        skew_wait(change_ps(0, i));
        force dut.u_timing_acc.ring_report_count[i] = dut.u_ring_global.report_count[i];
        release dut.u_timing_acc.ring_report_count[i];
      end
      if (enable_ring_reset[0]) begin
        skew_wait(drop_ps(0, i));
        kept[0][i] = copy[0][i];
        force dut.u_timing_acc.ring_report_count[i] = kept[0][i];
        skew_wait(last_drop_ps(0));
        wait (enable[0] === 1'b0);
        force dut.u_timing_acc.ring_report_count[i] = dut.u_ring_global.report_count[i];
        release dut.u_timing_acc.ring_report_count[i];
      end
    end
  end

  initial forever begin
    @(skew_start);
    if (enable_ring_reset[0])
      force dut.u_timing_acc.u_report_count_sync.rst_n = 1'b1;
    skew_armed++;
    if (enable_ring_reset[0]) begin
      skew_wait(last_drop_ps(0));
      release dut.u_timing_acc.u_report_count_sync.rst_n;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_gain_skew
    for (genvar i = 0; i < 8; i++) begin : g_bit
      initial forever begin
        @(skew_start);
        force dut.g_channel[c].u_chan_ctrl.ring_gain[i] = held[c + 1][i];
        skew_armed++;
        if (!enable_ring_reset[c + 1] || change_ps(c + 1, i) < drop_ps(c + 1, i)) begin
          skew_wait(change_ps(c + 1, i));
          force dut.g_channel[c].u_chan_ctrl.ring_gain[i] = dut.g_channel[c].u_ring_node.gain[i];
          release dut.g_channel[c].u_chan_ctrl.ring_gain[i];
        end
        if (enable_ring_reset[c + 1]) begin
          skew_wait(drop_ps(c + 1, i));
          kept[c + 1][i] = copy[c + 1][i];
          force dut.g_channel[c].u_chan_ctrl.ring_gain[i] = kept[c + 1][i];
          skew_wait(last_drop_ps(c + 1));
          wait (enable[c + 1] === 1'b0);
          force dut.g_channel[c].u_chan_ctrl.ring_gain[i] = dut.g_channel[c].u_ring_node.gain[i];
          release dut.g_channel[c].u_chan_ctrl.ring_gain[i];
        end
      end
    end

    initial forever begin
      @(skew_start);
      if (enable_ring_reset[c + 1])
        force dut.g_channel[c].u_chan_ctrl.u_gain_sync.rst_n = 1'b1;
      skew_armed++;
      if (enable_ring_reset[c + 1]) begin
        skew_wait(last_drop_ps(c + 1));
        release dut.g_channel[c].u_chan_ctrl.u_gain_sync.rst_n;
      end
    end
  end

  // errors
  int  setup_errors;
  int  sweep;
  int  offset_index;
  int  offset_ps;
  bit  offset_open;
  int  checked [SWEEPS];
  int  failed [SWEEPS];
  bit  offset_failed [SWEEPS][MAX_OFFSETS];
  bit  [COPIES-1:0] copy_reported;
  bit  watching;

  function automatic string offset_name();
    case (sweep)
      PERIOD_SWEEP: return $sformatf("offset %0d ps", offset_ps);
      WRITE_SWEEP:  return $sformatf("write, offset %0d ps", offset_ps);
      default:      return $sformatf("release, offset %0d ps", offset_ps);
    endcase
  endfunction

  task automatic setup_error(input string message);
    setup_errors++;
    if (setup_errors <= 10)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic copy_error(input int index, input string message);
    offset_failed[sweep][offset_index] = 1'b1;
    if (!copy_reported[index])
      $display("%s: %s %s", offset_name(), copy_name(index), message);
    copy_reported[index] = 1'b1;
  endtask

  task automatic open_offset(input int sweep_case, input int index, input int offset);
    if (offset_open)
      close_offset();
    sweep = sweep_case;
    offset_index = index;
    offset_ps = offset;
    copy_reported = '0;
    offset_open = 1'b1;
  endtask

  task automatic close_offset();
    if (offset_failed[sweep][offset_index])
      failed[sweep]++;
    checked[sweep]++;
    offset_open = 1'b0;
  endtask

  // every clk edge's load, seen at the falling edge after it; a copy may keep the value it had at the
  // assertion, take its source's value from then or take the reset value
  function automatic string allowed(input int index);
    if (copy_before[index] === source_before[index])
      return $sformatf("0x%h or 0x%h", copy_before[index], reset_value[index]);
    return $sformatf("0x%h, 0x%h or 0x%h", copy_before[index], source_before[index], reset_value[index]);
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      for (int index = 0; index < COPIES; index++) begin
        if (copy[index] !== copy_before[index] && copy[index] !== source_before[index]
            && copy[index] !== reset_value[index])
          copy_error(index, $sformatf("holds 0x%h, allowed %s", copy[index], allowed(index)));
      end
    end
  end

  // watchdog, set once the number of offsets is known
  initial begin
    #1;
    #((period_ps / STEP_PS + 2 * COPIES * SWEEP_OFFSETS + 4) * 5000.0);
    $display("BENCH FAIL: watchdog expired at %s", offset_name());
    $finish;
  end

  // register ring
  task automatic ring_write(input logic [2:0] node, input logic [3:0] register, input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data = {1'b0, node, register};
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = value;
  endtask

  task automatic write_copy(input int index, input logic [7:0] value);
    if (index == 0)
      ring_write(3'd0, 4'd7, value);
    else
      ring_write(3'(index), 4'd1, value);
  endtask

  task automatic write_copies(input int index);
    written[0] = REPORT_COUNT_VALUE;
    for (int c = 0; c < CHANNELS; c++)
      written[c + 1] = (index + c) % 2 ? 8'h5A : 8'hA5;
    for (int k = 0; k < COPIES; k++)
      write_copy(k, written[k]);
    @(negedge ring_clk);
    ring_in_data = 8'h00;
  endtask

  task automatic wait_copies();
    for (int k = 0; k < 300; k++) begin
      @(negedge clk);
      if (copy === written && enable === '1)
        return;
    end
    for (int index = 0; index < COPIES; index++)
      if (copy[index] !== written[index] || enable[index] !== 1'b1)
        setup_error($sformatf("%s holds 0x%h with enable %b, 0x%h was written through the ring",
                              copy_name(index), copy[index], enable[index], written[index]));
  endtask

  // one ring reset with the layout's skew, falling now, up to the release of the top's ring_clk reset
  // synchronizer
  task automatic ring_reset_assert();
    copy_before = copy;
    source_before = source;
    held = source;
    skew_fall = $realtime;
    skew_armed = 0;
    -> skew_start;
    wait (skew_armed == SKEW_PROCESSES);
    ring_rst_n = 1'b0;
    watching = 1'b1;

    // the skew must reach the design
    #0.001;
    if (dut.ring_reset_n !== 1'b0 || copy_input !== held || enable_reset_n !== '1)
      setup_error($sformatf("skew not applied at %s: ring_reset_n %b, copy inputs %h, enable resets %b",
                            offset_name(), dut.ring_reset_n, copy_input, enable_reset_n));
    skew_wait(latest_arrival_ps() + 1.0);
    if (copy_input !== source || enable_reset_n !== ~enable_ring_reset || (enable & enable_ring_reset) !== '0)
      setup_error($sformatf("skew not removed at %s: copy inputs %h, sources %h, enable resets %b, enables %b",
                            offset_name(), copy_input, source, enable_reset_n, enable));

    // minimum length with ring_clk running, then the release at a falling edge
    #(4 * 50.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge dut.ring_reset_n);
  endtask

  // the checks run on from the release of the top's ring_clk reset synchronizer, two ring_clk edges
  // after the port's
  task automatic ring_reset_end();
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;
    for (int index = 0; index < COPIES; index++) begin
      if (copy[index] !== reset_value[index])
        copy_error(index, $sformatf("holds 0x%h 4 ring_clk and 4 clk cycles after the release, reset value 0x%h",
                                    copy[index], reset_value[index]));
    end
    close_offset();
  endtask

  // one ring reset, falling offset ps after a clk rising edge
  task automatic ring_reset_at(input int offset);
    open_offset(PERIOD_SWEEP, checked[PERIOD_SWEEP], offset);
    @(posedge clk);
    if (offset > 0)
      #(offset / 1000.0);
    ring_reset_assert();
    ring_reset_end();
  endtask

  // the copy takes a new value at the second clk edge after the first stage of its enable synchronizer
  // rises, and the ring reset falls so that the enable's first drop reaches the copy offset ps after
  // that edge
  task automatic wait_load_edge(input int index, output realtime load_edge);
    if (enable_first[index] !== 1'b0)
      setup_error($sformatf("first stage of the %s's enable synchronizer is %b before its rise",
                            copy_name(index), enable_first[index]));
    wait (enable_first[index] === 1'b1);
    load_edge = $realtime + 2.0 * period_ps / 1000.0;
  endtask

  task automatic ring_reset_near(input int sweep_case, input int index, input int step,
                                 input realtime load_edge);
    int      offset = -SWEEP_PS + step * STEP_PS;
    realtime fall = load_edge + (offset - first_drop_ps(index)) / 1000.0;
    if (fall < $realtime) begin
      setup_error($sformatf("offset %0d ps: the ring reset would fall %0.3f ns before the first stage of the %s's enable synchronizer rises",
                            offset, $realtime - fall, copy_name(index)));
      return;
    end
    #(fall - $realtime);
    open_offset(sweep_case, index * SWEEP_OFFSETS + step, offset);
    ring_reset_assert();
  endtask

  // a value written through the ring, up to the clk edge that loads it into the copy
  task automatic load_copy(input int index, input logic [7:0] value);
    realtime load_edge;
    realtime loaded;
    write_copy(index, value);
    wait (source[index] === value);
    wait_load_edge(index, load_edge);
    wait (copy[index] === value);
    loaded = $realtime;
    if (loaded - load_edge > 0.0005 || load_edge - loaded > 0.0005)
      setup_error($sformatf("%s took 0x%h at %0.3f ns, expected at the clk edge at %0.3f ns", copy_name(index),
                            value, loaded, load_edge));
    @(negedge clk);
  endtask

  // the old value is the complement of the reset value, so that every bit that keeps it shows; before
  // the release case the copy holds it through a ring reset without skew, since after a skewed one it
  // would already hold the mix that the next load repeats
  task automatic copy_value_sweep(input int index, input int step);
    logic [7:0] old = ~reset_value[index];
    logic [7:0] value = reset_value[index] ^ (step % 2 ? 8'h5A : 8'hA5);
    realtime    load_edge;

    // the load of a written value
    load_copy(index, old);
    write_copy(index, value);
    wait (source[index] === value);
    wait_load_edge(index, load_edge);
    ring_reset_near(WRITE_SWEEP, index, step, load_edge);
    if (setup_errors)
      return;
    ring_reset_end();

    // the load of the reset value after a release
    load_copy(index, old);
    ring_rst_n = 1'b0;
    #(4 * 50.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge dut.ring_reset_n);
    if (copy[index] !== old)
      setup_error($sformatf("%s holds 0x%h after a ring reset without skew, 0x%h before it", copy_name(index),
                            copy[index], old));
    wait_load_edge(index, load_edge);
    ring_reset_near(RELEASE_SWEEP, index, step, load_edge);
    if (setup_errors)
      return;
    ring_reset_end();
  endtask

  // the enable synchronizers that the ring reset clears, from one ring reset without skew
  task automatic find_enable_resets();
    @(posedge clk);
    ring_rst_n = 1'b0;
    #0.001;
    enable_ring_reset = ~enable_reset_n;
    $display("enable synchronizers cleared by the ring reset: %b (REPORT_COUNT in bit 0)", enable_ring_reset);
    #(4 * 50.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge dut.ring_reset_n);
    repeat (4) @(posedge ring_clk);
  endtask

  // widest run of failing offsets, taken around the clk period
  task automatic widest_run(output int first, output int length);
    int start;
    int run_first;
    int run_length;
    int count = checked[PERIOD_SWEEP];
    first = 0;
    length = 0;
    if (failed[PERIOD_SWEEP] == count) begin
      length = count;
      return;
    end
    start = 0;
    while (offset_failed[PERIOD_SWEEP][start])
      start++;
    run_length = 0;
    for (int k = 1; k <= count; k++) begin
      int index = (start + k) % count;
      if (offset_failed[PERIOD_SWEEP][index]) begin
        if (run_length == 0)
          run_first = index;
        run_length++;
        if (run_length > length) begin
          first = run_first;
          length = run_length;
        end
      end else begin
        run_length = 0;
      end
    end
  endtask

  // failing ranges of one copy's sweep across its load edge
  function automatic string failing_ranges(input int sweep_case, input int index);
    string text = "";
    int    start = -1;
    for (int step = 0; step <= SWEEP_OFFSETS; step++) begin
      bit hit = step < SWEEP_OFFSETS && offset_failed[sweep_case][index * SWEEP_OFFSETS + step];
      if (hit && start < 0)
        start = step;
      if (!hit && start >= 0) begin
        text = {text, text == "" ? "" : ", ",
                $sformatf("%0d to %0d", -SWEEP_PS + start * STEP_PS, -SWEEP_PS + (step - 1) * STEP_PS)};
        start = -1;
      end
    end
    return text;
  endfunction

  function automatic int copy_failures(input int sweep_case, input int index);
    int count = 0;
    for (int step = 0; step < SWEEP_OFFSETS; step++)
      count += offset_failed[sweep_case][index * SWEEP_OFFSETS + step];
    return count;
  endfunction

  initial begin
    int first;
    int length;
    int last;
    int total_checked;
    int total_failed;
    string sweep_name;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = '0;
    smp_i = '0;
    smp_q = '0;
    mac_map_valid = 1'b0;
    mac_map_data = '0;
    mac_frame = 1'b0;
    mac_frame_len = '0;
    rng_ready = 1'b0;
    sym_ready = '0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    watching = 1'b0;

    if (!$value$plusargs("corner=%s", corner_name))
      corner_name = "";
    corner = corner_name == "slow" ? 0 : corner_name == "fast" ? 1 : -1;
    if (corner < 0) begin
      $display("BENCH FAIL: the arrivals need +corner=slow or +corner=fast, got '%s'", corner_name);
      $finish;
    end else begin
      $display("arrivals of the %s corner", corner_name);
    end

    // both resets fall after time 0, since a reset low from time 0 gives the simulator no falling edge
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(6 * 50.0);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(posedge dut.ring_reset_n);
        repeat (4) @(posedge ring_clk);
      end
    join
    if (period_ps / STEP_PS > MAX_OFFSETS)
      setup_error($sformatf("a clk period of %0d ps needs more than %0d offsets", period_ps, MAX_OFFSETS));
    if (COPIES * SWEEP_OFFSETS > MAX_OFFSETS)
      setup_error($sformatf("%0d offsets across the load edges, more than %0d", COPIES * SWEEP_OFFSETS,
                            MAX_OFFSETS));

    find_enable_resets();

    // each offset in a clk period
    for (int offset = 0; offset < period_ps && setup_errors == 0; offset += STEP_PS) begin
      write_copies(checked[PERIOD_SWEEP]);
      wait_copies();
      if (setup_errors == 0)
        ring_reset_at(offset);
    end

    // across the edge where a copy takes a new value
    for (int index = 0; index < COPIES && setup_errors == 0; index++)
      for (int step = 0; step < SWEEP_OFFSETS && setup_errors == 0; step++)
        copy_value_sweep(index, step);

    widest_run(first, length);
    last = (first + length - 1) % (checked[PERIOD_SWEEP] > 0 ? checked[PERIOD_SWEEP] : 1);
    if (failed[PERIOD_SWEEP])
      $display("clk period: %0d of %0d offsets failed, widest failing range %0d to %0d ps after a clk rising edge (%0d offsets, %0d to %0d ps before the next edge)",
               failed[PERIOD_SWEEP], checked[PERIOD_SWEEP], first * STEP_PS, last * STEP_PS, length,
               period_ps - last * STEP_PS, period_ps - first * STEP_PS);
    else
      $display("clk period: %0d of %0d offsets failed", failed[PERIOD_SWEEP], checked[PERIOD_SWEEP]);
    for (int sweep_case = WRITE_SWEEP; sweep_case <= RELEASE_SWEEP; sweep_case++) begin
      if (sweep_case == WRITE_SWEEP)
        sweep_name = "write";
      else
        sweep_name = "release";
      $display("%s: %0d of %0d offsets failed, offset from the copy's load edge to its first enable drop",
               sweep_name, failed[sweep_case], checked[sweep_case]);
      for (int index = 0; index < COPIES; index++) begin
        if (copy_failures(sweep_case, index))
          $display("  %s: %0d of %0d failed, %s ps", copy_name(index), copy_failures(sweep_case, index),
                   SWEEP_OFFSETS, failing_ranges(sweep_case, index));
        else
          $display("  %s: 0 of %0d failed", copy_name(index), SWEEP_OFFSETS);
      end
    end

    total_checked = checked[PERIOD_SWEEP] + checked[WRITE_SWEEP] + checked[RELEASE_SWEEP];
    total_failed = failed[PERIOD_SWEEP] + failed[WRITE_SWEEP] + failed[RELEASE_SWEEP];
    $display("FIGURE reset_window_offsets_checked %0d", total_checked);
    $display("FIGURE reset_window_offsets_failed %0d", total_failed);
    $display("FIGURE reset_window_period_failed %0d", failed[PERIOD_SWEEP]);
    $display("FIGURE reset_window_write_failed %0d", failed[WRITE_SWEEP]);
    $display("FIGURE reset_window_release_failed %0d", failed[RELEASE_SWEEP]);
    if (setup_errors)
      $display("BENCH FAIL: %0d errors in setting up the ring resets", setup_errors);
    else if (checked[PERIOD_SWEEP] == 0 || checked[WRITE_SWEEP] != COPIES * SWEEP_OFFSETS
             || checked[RELEASE_SWEEP] != COPIES * SWEEP_OFFSETS)
      $display("BENCH FAIL: ring resets checked %0d in the clk period, %0d at writes and %0d at releases",
               checked[PERIOD_SWEEP], checked[WRITE_SWEEP], checked[RELEASE_SWEEP]);
    else if (total_failed)
      $display("BENCH FAIL: %0d of %0d ring reset offsets failed (%0d in the clk period, %0d at writes, %0d at releases) at the %s corner",
               total_failed, total_checked, failed[PERIOD_SWEEP], failed[WRITE_SWEEP], failed[RELEASE_SWEEP],
               corner_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
