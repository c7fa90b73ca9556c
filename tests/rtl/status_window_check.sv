`timescale 1ns/1ps

// a force on a module's input is an assignment to it for Verilator, which stops there with ASSIGNIN
/* verilator lint_off ASSIGNIN */
module status_window_check;

  localparam int CHANNELS = 4;
  localparam int WORDS = 2 * CHANNELS + 1;
  localparam int BIST_WORD = 2 * CHANNELS;
  localparam int WIDTH = 31;
  localparam int CORNERS = 2;

  // run P20, release 1.0's final top with the sign-off parasitics, slow corner then fast: ps from the
  // fall of rst_n at its port to each copy bit's D pin, the earliest for its source bit's change
  localparam real PHASE_CHANGE_PS [CORNERS][CHANNELS][8] = '{
    '{
      '{3195.9, 3134.4, 3278.1, 3287.0, 3335.2, 2854.2, 3293.4, 3438.8},
      '{3906.6, 3936.8, 3941.3, 4019.2, 3878.1, 3799.8, 3823.9, 4336.2},
      '{3531.3, 4092.4, 3899.8, 4398.2, 3936.0, 4047.8, 4102.4, 4814.7},
      '{4497.3, 4661.2, 4604.6, 4520.0, 4462.8, 4570.1, 4509.7, 5287.3}
    },
    '{
      '{1275.7, 1252.5, 1306.2, 1305.4, 1325.4, 1138.6, 1310.3, 1372.3},
      '{1563.3, 1575.3, 1574.7, 1607.2, 1557.0, 1512.3, 1520.7, 1724.2},
      '{1473.0, 1678.9, 1610.1, 1807.7, 1623.0, 1661.9, 1679.1, 1957.9},
      '{1930.8, 1984.8, 1966.6, 1931.0, 1915.9, 1964.8, 1924.7, 2220.7}
    }
  };
  localparam real FRAMES_CHANGE_PS [CORNERS][CHANNELS][8] = '{
    '{
      '{2176.7, 3557.1, 3657.9, 3569.6, 3510.4, 2429.7, 2465.2, 2436.3},
      '{3279.1, 2734.3, 2692.0, 2663.4, 2680.3, 2449.9, 2524.3, 2486.7},
      '{3874.7, 3828.6, 3515.1, 3552.9, 3531.9, 3755.5, 3774.5, 3783.6},
      '{3502.5, 4059.8, 4023.2, 4020.0, 4045.8, 4307.7, 4366.9, 4296.3}
    },
    '{
      '{885.0, 1425.9, 1452.4, 1433.0, 1413.3, 981.0, 997.9, 986.4},
      '{1334.1, 1132.9, 1113.1, 1101.0, 1104.8, 1018.1, 1047.2, 1032.8},
      '{1626.1, 1611.3, 1487.7, 1507.4, 1499.0, 1586.9, 1598.1, 1597.1},
      '{1538.6, 1773.7, 1756.0, 1763.4, 1769.1, 1865.7, 1891.4, 1866.3}
    }
  };
  localparam real TESTED_CHANGE_PS [CORNERS][15] = '{
    '{2596.8, 2593.7, 2601.5, 2646.3, 2637.4, 2644.4, 5072.6, 5091.1, 5078.3, 5273.4, 5269.7, 5268.4, 2937.8,
      2939.7, 2932.0},
    '{1052.4, 1051.2, 1053.6, 1078.1, 1075.0, 1077.3, 2052.0, 2057.8, 2053.4, 2077.8, 2077.4, 2076.8, 1238.9,
      1239.4, 1236.8}
  };
  localparam real FAIL_CHANGE_PS [CORNERS][15] = '{
    '{3265.1, 3855.3, 3442.4, 3818.0, 3181.5, 3257.4, 4146.8, 4107.8, 3957.7, 5254.0, 5377.0, 5267.0, 5310.6,
      3950.2, 4348.1},
    '{1335.1, 1531.5, 1378.3, 1616.3, 1350.8, 1380.8, 1712.9, 1699.4, 1633.7, 2228.5, 2264.1, 2238.0, 2097.1,
      1629.3, 1727.5}
  };
  localparam real PASS_CHANGE_PS [CORNERS] = '{3669.1, 1537.6};

  localparam real RING_PERIOD = 50.0;

  // sweeps
  localparam int TOGGLE_SWEEP = 0;
  localparam int PHASE_EDGE_SWEEP = 1;
  localparam int DONE_SWEEP = 2;
  localparam int BIST_EDGE_SWEEP = 3;
  localparam int SWEEPS = 4;

  // the change sweeps run from the change to past the third ring_clk edge after it plus the latest arrival;
  // the edge sweeps run across the copy edge, from the fall of rst_n to the edge, up to the latest arrival
  // of the corner plus the margin. A BIST run takes 15.5k clk cycles, so the done sweep takes a coarse step
  // and the BIST copy edge sweep resolves the window.
  localparam int CHANGE_SPAN_PS = 3 * 50000 + 7000;
  localparam int EDGE_MARGIN_PS = 500;
  localparam int EDGE_FIRST_PS = -EDGE_MARGIN_PS;
  localparam int TOGGLE_STEP_PS = 100;
  localparam int PHASE_EDGE_STEP_PS = 50;
  localparam int DONE_STEP_PS = 2500;
  localparam int BIST_EDGE_STEP_PS = 100;
  localparam int MAX_OFFSETS = 2048;
  localparam int SKEW_PROCESSES = 2 * CHANNELS * 8 + WIDTH;

  localparam logic [7:0] PHASE_RESET = 8'h80;
  localparam logic [7:0] FRAMES_RESET = 8'h00;
  localparam logic [WIDTH-1:0] BIST_RESET = {1'b1, 15'h0000, 15'h0000};

  // one entry that closes a frame; its metric and the gain move the phase from 512 to 510, so that
  // PHASE becomes 0x7F, the complement of its reset value
  localparam logic [7:0]  GAIN = 8'h20;
  localparam logic [11:0] ENTRY_I = 12'd64;
  localparam logic [11:0] ENTRY_Q = 12'd0;
  localparam logic [7:0]  ENTRY_METRIC = 8'h01;
  localparam logic [7:0]  PHASE_MOVED = 8'h7F;
  localparam int          FILL_UPDATES = 254;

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
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // copies and their ring inputs: PHASE of channel c in word c, FRAMES in word CHANNELS + c, and the
  // BIST results as {pass, fail, tested}
  logic [WORDS-1:0][WIDTH-1:0] copy;
  logic [WORDS-1:0][WIDTH-1:0] copy_input;
  logic [WORDS-1:0][WIDTH-1:0] reset_value;
  logic [WORDS-1:0][WIDTH-1:0] copy_before;
  logic [WORDS-1:0][WIDTH-1:0] source_before;
  logic [WORDS-1:0][WIDTH-1:0] settled;
  logic [WORDS-1:0]            reached;
  logic [CHANNELS-1:0]         toggles;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_status_word
    assign copy[c] = WIDTH'(dut.g_channel[c].u_ring_node.phase_copy);
    assign copy[CHANNELS + c] = WIDTH'(dut.g_channel[c].u_ring_node.frames_copy);
    assign copy_input[c] = WIDTH'(dut.g_channel[c].u_ring_node.phase);
    assign copy_input[CHANNELS + c] = WIDTH'(dut.g_channel[c].u_ring_node.frames);
    assign reset_value[c] = WIDTH'(PHASE_RESET);
    assign reset_value[CHANNELS + c] = WIDTH'(FRAMES_RESET);
    assign toggles[c] = dut.g_channel[c].u_frame_loop.status_toggle;
  end

  assign copy[BIST_WORD] = {dut.u_ring_global.pass_copy, dut.u_ring_global.fail_copy, dut.u_ring_global.tested_copy};
  assign copy_input[BIST_WORD] = {dut.u_ring_global.bist_pass, dut.u_ring_global.bist_fail,
                                  dut.u_ring_global.bist_tested};
  assign reset_value[BIST_WORD] = BIST_RESET;

  function automatic string word_name(input int index);
    if (index < CHANNELS)
      return $sformatf("PHASE copy of channel %0d", index);
    if (index < BIST_WORD)
      return $sformatf("FRAMES copy of channel %0d", index - CHANNELS);
    return "BIST result copy";
  endfunction

  function automatic int word_bits(input int index);
    return index == BIST_WORD ? WIDTH : 8;
  endfunction

  // arrivals of the selected corner
  int    corner;
  string corner_name;
  string words;

  function automatic real arrival_ps(input int index, input int i);
    if (index < CHANNELS)
      return PHASE_CHANGE_PS[corner][index][i];
    if (index < BIST_WORD)
      return FRAMES_CHANGE_PS[corner][index - CHANNELS][i];
    if (i < 15)
      return TESTED_CHANGE_PS[corner][i];
    if (i < 30)
      return FAIL_CHANGE_PS[corner][i - 15];
    return PASS_CHANGE_PS[corner];
  endfunction

  function automatic real latest_arrival_ps(input int first = 0, input int last = WORDS - 1);
    real latest = 0.0;
    for (int index = first; index <= last; index++)
      for (int i = 0; i < word_bits(index); i++)
        latest = arrival_ps(index, i) > latest ? arrival_ps(index, i) : latest;
    return latest;
  endfunction

  // layout skew
  // the RTL clears a source at the assertion, but the layout brings each bit's change to its copy's D
  // pin at its own arrival, so each ring input bit is held at its value from before the assertion until
  // then. A released data port keeps its forced value in Verilator until its driver changes, so at each
  // arrival the port is forced to the value that rst_n leaves at the source before it is released.
  event    skew_start;
  int      skew_armed;
  realtime skew_fall;

  task automatic skew_wait(input real arrival);
    realtime delay = skew_fall + arrival / 1000.0 - $realtime;
    if (delay > 0.0)
      #(delay);
  endtask

  for (genvar c = 0; c < CHANNELS; c++) begin : g_status_skew
    for (genvar i = 0; i < 8; i++) begin : g_bit
      initial forever begin
        @(skew_start);
        force dut.g_channel[c].u_ring_node.phase[i] = source_before[c][i];
        skew_armed++;
        skew_wait(arrival_ps(c, i));
        force dut.g_channel[c].u_ring_node.phase[i] = settled[c][i];
        release dut.g_channel[c].u_ring_node.phase[i];
      end

      initial forever begin
        @(skew_start);
        force dut.g_channel[c].u_ring_node.frames[i] = source_before[CHANNELS + c][i];
        skew_armed++;
        skew_wait(arrival_ps(CHANNELS + c, i));
        force dut.g_channel[c].u_ring_node.frames[i] = settled[CHANNELS + c][i];
        release dut.g_channel[c].u_ring_node.frames[i];
      end
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_bist_skew
    initial forever begin
      @(skew_start);
      force dut.u_ring_global.bist_tested[i] = source_before[BIST_WORD][i];
      skew_armed++;
      skew_wait(arrival_ps(BIST_WORD, i));
      force dut.u_ring_global.bist_tested[i] = settled[BIST_WORD][i];
      release dut.u_ring_global.bist_tested[i];
    end

    initial forever begin
      @(skew_start);
      force dut.u_ring_global.bist_fail[i] = source_before[BIST_WORD][15 + i];
      skew_armed++;
      skew_wait(arrival_ps(BIST_WORD, 15 + i));
      force dut.u_ring_global.bist_fail[i] = settled[BIST_WORD][15 + i];
      release dut.u_ring_global.bist_fail[i];
    end
  end

  initial forever begin
    @(skew_start);
    force dut.u_ring_global.bist_pass = source_before[BIST_WORD][30];
    skew_armed++;
    skew_wait(arrival_ps(BIST_WORD, 30));
    force dut.u_ring_global.bist_pass = settled[BIST_WORD][30];
    release dut.u_ring_global.bist_pass;
  end

  // memory faults
  // a read data bit stuck at 1 in every collar sets every fail flag, so that every bit of the BIST word
  // differs from its reset value; the bits are ones that no function path reads
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_fault
    initial force dut.g_channel[c].u_bist_collar.bist_read_data[63] = 1'b1;
  end

  initial begin
    force dut.u_bist_macro_collar.map_read_data[12] = 1'b1;
    force dut.u_bist_macro_collar.table0_read_data[63] = 1'b1;
    force dut.u_bist_macro_collar.table1_read_data[63] = 1'b1;
  end

  // frame loop entries
  // one entry with its last flag closes a frame, and the loop sends a phase update a few cycles later
  event       entry_start;
  int         entries_done;
  logic [7:0] entry_metric;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_entry
    initial forever begin
      @(entry_start);
      force dut.g_channel[c].u_frame_loop.entry_sym_i = ENTRY_I;
      force dut.g_channel[c].u_frame_loop.entry_sym_q = ENTRY_Q;
      force dut.g_channel[c].u_frame_loop.entry_metric = entry_metric;
      force dut.g_channel[c].u_frame_loop.entry_last = 1'b1;
      force dut.g_channel[c].u_frame_loop.entry_valid = 1'b1;
      @(negedge clk);
      force dut.g_channel[c].u_frame_loop.entry_valid = 1'b0;
      force dut.g_channel[c].u_frame_loop.entry_last = 1'b0;
      release dut.g_channel[c].u_frame_loop.entry_valid;
      release dut.g_channel[c].u_frame_loop.entry_last;
      release dut.g_channel[c].u_frame_loop.entry_sym_i;
      release dut.g_channel[c].u_frame_loop.entry_sym_q;
      release dut.g_channel[c].u_frame_loop.entry_metric;
      entries_done++;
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
  logic [WORDS-1:0] word_failed [SWEEPS][MAX_OFFSETS];
  bit  [WORDS-1:0] word_reported;
  bit  watching;

  function automatic string offset_name();
    case (sweep)
      TOGGLE_SWEEP:     return $sformatf("toggle, offset %0d ps", offset_ps);
      PHASE_EDGE_SWEEP: return $sformatf("PHASE/FRAMES copy edge, offset %0d ps", offset_ps);
      DONE_SWEEP:       return $sformatf("done, offset %0d ps", offset_ps);
      default:          return $sformatf("BIST copy edge, offset %0d ps", offset_ps);
    endcase
  endfunction

  task automatic setup_error(input string message);
    setup_errors++;
    if (setup_errors <= 10)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic copy_error(input int index, input string message);
    offset_failed[sweep][offset_index] = 1'b1;
    word_failed[sweep][offset_index][index] = 1'b1;
    if (!word_reported[index])
      $display("%s: %s %s", offset_name(), word_name(index), message);
    word_reported[index] = 1'b1;
  endtask

  task automatic open_offset(input int sweep_case, input int index, input int offset);
    if (offset_open)
      close_offset();
    sweep = sweep_case;
    offset_index = index;
    offset_ps = offset;
    word_reported = '0;
    offset_failed[sweep][offset_index] = 1'b0;
    word_failed[sweep][offset_index] = '0;
    offset_open = 1'b1;
  endtask

  task automatic close_offset();
    if (offset_failed[sweep][offset_index])
      failed[sweep]++;
    checked[sweep]++;
    offset_open = 1'b0;
  endtask

  // every ring_clk edge's copy, seen at the falling edge after it; a copy may keep the value it had at
  // the assertion, take its source's value from then or take the source's reset value
  function automatic bit allowed(input int index, input logic [WIDTH-1:0] value);
    return value === copy_before[index] || value === source_before[index] || value === reset_value[index];
  endfunction

  function automatic string allowed_text(input int index);
    return $sformatf("0x%h, 0x%h or 0x%h", copy_before[index], source_before[index], reset_value[index]);
  endfunction

  always @(negedge ring_clk) begin
    if (watching) begin
      for (int index = 0; index < WORDS; index++)
        if (!allowed(index, copy[index]))
          copy_error(index, $sformatf("holds 0x%h, allowed %s", copy[index], allowed_text(index)));
    end
  end

  // register ring
  task automatic ring_write(input logic [2:0] node, input logic [3:0] register, input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data = {1'b0, node, register};
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
  endtask

  // every channel running with its loop on
  task automatic channels_on();
    for (int c = 0; c < CHANNELS; c++) begin
      ring_write(3'(c + 1), 4'd1, GAIN);
      ring_write(3'(c + 1), 4'd0, 8'h1C);
    end
    wait_quiet();
  endtask

  // phase updates
  task automatic wait_send();
    for (int k = 0; k < 40; k++) begin
      @(posedge clk);
      #0.001;
      if (dut.g_channel[0].u_frame_loop.phase_valid === 1'b1)
        return;
    end
    setup_error("no phase update within 40 clk cycles of an entry");
  endtask

  task automatic frame_update(input logic [7:0] metric);
    @(negedge clk);
    entry_metric = metric;
    entries_done = 0;
    -> entry_start;
    wait (entries_done == CHANNELS);
    wait_send();
  endtask

  // the loop is quiet once a load held back by the status load gap has gone and the ring has copied it
  task automatic wait_quiet();
    repeat (60) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  // a BIST run through the ring, once the memory clear after rst_n is over
  task automatic bist_start();
    for (int k = 0; k < 2000 && dut.clear_done !== 1'b1; k++)
      @(posedge clk);
    if (dut.clear_done !== 1'b1)
      setup_error("the memory clear after rst_n took more than 2000 clk cycles");
    if (dut.u_bist_sequencer.done !== 1'b0)
      setup_error("BIST done is set before the run");
    ring_write(3'd0, 4'd1, 8'h01);
  endtask

  task automatic bist_wait_done(output realtime done_time);
    for (int k = 0; k < 20000 && dut.u_bist_sequencer.done !== 1'b1; k++)
      @(posedge clk or posedge dut.u_bist_sequencer.done);
    done_time = $realtime;
    if (dut.u_bist_sequencer.done !== 1'b1)
      setup_error("the BIST did not finish within 20000 clk cycles");
  endtask

  // one rst_n with the layout's skew, falling now, up to its release at a falling clk edge
  task automatic reset_assert();
    copy_before = copy;
    source_before = copy_input;
    for (int index = 0; index < WORDS; index++)
      settled[index] = reached[index] ? reset_value[index] : source_before[index];
    skew_fall = $realtime;
    skew_armed = 0;
    -> skew_start;
    wait (skew_armed == SKEW_PROCESSES);
    rst_n = 1'b0;
    watching = 1'b1;

    // the skew must reach the design
    #0.001;
    if (dut.reset_n !== 1'b0 || copy_input !== source_before)
      setup_error($sformatf("skew not applied at %s: reset_n %b, copy inputs %h, before %h", offset_name(),
                            dut.reset_n, copy_input, source_before));
    skew_wait(latest_arrival_ps() + 1.0);
    if (copy_input !== settled)
      setup_error($sformatf("skew not removed at %s: copy inputs %h, expected %h", offset_name(), copy_input,
                            settled));

    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // a ring reset clears a copy that no later event would replace, such as a mixed BIST copy, so that
  // the next offset starts from a value the source held
  task automatic ring_reset_clean();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(6 * RING_PERIOD);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge dut.ring_reset_n);
    repeat (4) @(posedge ring_clk);
    channels_on();
  endtask

  // the release's channel clear reaches the ring through the toggle and loads the reset values, after
  // the status load gap where the RTL has one
  task automatic reset_end();
    bit stale = 1'b0;
    wait_quiet();
    watching = 1'b0;
    for (int index = 0; index < WORDS; index++) begin
      if (index != BIST_WORD && copy[index] !== reset_value[index])
        copy_error(index, $sformatf("holds 0x%h once the design has settled after the release, reset value 0x%h",
                                    copy[index], reset_value[index]));
      else if (!allowed(index, copy[index]))
        copy_error(index, $sformatf("holds 0x%h once the design has settled after the release, allowed %s",
                                    copy[index], allowed_text(index)));
      if (!allowed(index, copy[index]))
        stale = 1'b1;
    end
    close_offset();
    if (stale)
      ring_reset_clean();
  endtask

  task automatic wait_until(input realtime fall);
    if (fall < $realtime)
      setup_error($sformatf("%s: rst_n would fall %0.3f ns in the past", offset_name(), $realtime - fall));
    else
      #(fall - $realtime);
  endtask

  // one phase update in every channel, and rst_n falling offset ps after the toggle change that it
  // starts
  task automatic toggle_case(input int step);
    int                  offset = step * TOGGLE_STEP_PS;
    logic [CHANNELS-1:0] toggles_before;
    realtime             change;
    toggles_before = toggles;
    frame_update(ENTRY_METRIC);
    wait (toggles !== toggles_before);
    change = $realtime;
    open_offset(TOGGLE_SWEEP, step, offset);
    wait_until(change + offset / 1000.0);
    reset_assert();
    reset_end();
  endtask

  // FRAMES filled to 0xFF first, so that every bit of both words differs from its reset value; rst_n
  // falls offset ps before the copy edge, the third ring_clk edge after the toggle change, which is two
  // edges after the first synchronizer stage takes it
  task automatic phase_edge_case(input int step);
    int                  offset = EDGE_FIRST_PS + step * PHASE_EDGE_STEP_PS;
    logic [CHANNELS-1:0] toggles_before;
    realtime             copy_edge;
    for (int k = 0; k < FILL_UPDATES && setup_errors == 0; k++)
      frame_update(8'h00);
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++)
      if (copy[c] !== WIDTH'(PHASE_RESET) || copy[CHANNELS + c] !== WIDTH'(FILL_UPDATES))
        setup_error($sformatf("channel %0d copied PHASE 0x%h and FRAMES 0x%h after %0d updates without a phase change",
                              c, copy[c], copy[CHANNELS + c], FILL_UPDATES));
    toggles_before = toggles;
    frame_update(ENTRY_METRIC);
    wait (toggles !== toggles_before);
    wait (dut.g_channel[0].u_ring_node.u_status_sync.stage1[3] === toggles[0]);
    copy_edge = $realtime + 2.0 * RING_PERIOD;
    open_offset(PHASE_EDGE_SWEEP, step, offset);
    wait_until(copy_edge - offset / 1000.0);
    reset_assert();
    reset_end();
  endtask

  // a BIST run, and rst_n falling offset ps after done rises
  task automatic done_case(input int step);
    int      offset = step * DONE_STEP_PS;
    realtime done_time;
    bist_start();
    bist_wait_done(done_time);
    open_offset(DONE_SWEEP, step, offset);
    wait_until(done_time + offset / 1000.0);
    reset_assert();
    reset_end();
  endtask

  // a BIST run, and rst_n falling offset ps before the copy edge, two ring_clk edges after the first
  // synchronizer stage takes done
  task automatic bist_edge_case(input int step);
    int      offset = EDGE_FIRST_PS + step * BIST_EDGE_STEP_PS;
    realtime done_time;
    realtime copy_edge;
    bist_start();
    bist_wait_done(done_time);
    wait (dut.u_ring_global.u_status_sync.stage1[2] === 1'b1);
    copy_edge = $realtime + 2.0 * RING_PERIOD;
    open_offset(BIST_EDGE_SWEEP, step, offset);
    wait_until(copy_edge - offset / 1000.0);
    reset_assert();
    reset_end();
  endtask

  // a start written to the ring during a run: the next run must wait until the ring has copied the
  // first run's results, so the copy is cleared first by a ring reset and checked as the second run starts
  int queued_errors;
  int queued_done_cycles;

  task automatic queued_start_case();
    realtime done_time;
    ring_reset_clean();
    bist_start();
    for (int k = 0; k < 2000 && dut.u_bist_sequencer.busy !== 1'b1; k++)
      @(posedge clk);
    if (dut.u_bist_sequencer.busy !== 1'b1)
      setup_error("the first BIST run of the queued start case did not begin");
    bist_start();
    bist_wait_done(done_time);
    queued_done_cycles = 0;
    while (dut.u_bist_sequencer.done === 1'b1 && queued_done_cycles < 2000) begin
      @(posedge clk);
      queued_done_cycles++;
    end
    if (dut.u_bist_sequencer.done === 1'b1) begin
      setup_error("the queued BIST start did not begin a second run");
    end else if (dut.u_ring_global.done_seen !== 1'b1 || copy[BIST_WORD] !== {1'b0, 15'h7FFF, 15'h7FFF}) begin
      queued_errors++;
      $display("queued start: the second run began %0d clk cycles after done rose, with the ring's copy at 0x%h and its done %b, expected 0x%h and 1",
               queued_done_cycles, copy[BIST_WORD], dut.u_ring_global.done_seen, {1'b0, 15'h7FFF, 15'h7FFF});
    end else begin
      $display("queued start: the second run began %0d clk cycles after done rose, once the ring had copied the first",
               queued_done_cycles);
    end
    bist_wait_done(done_time);
    wait_quiet();
  endtask

  // the ring inputs that rst_n reaches, from one rst_n without skew while every input holds a value
  // other than its reset value; the copy edges are also checked against the prediction
  task automatic find_reset_reach();
    logic [WORDS-1:0][WIDTH-1:0] inputs;
    logic [CHANNELS-1:0]         toggles_before;
    realtime                     done_time;
    realtime                     predicted;
    bist_start();
    bist_wait_done(done_time);
    wait (dut.u_ring_global.u_status_sync.stage1[2] === 1'b1);
    predicted = $realtime + 2.0 * RING_PERIOD;
    @(copy[BIST_WORD]);
    if ($realtime - predicted > 0.0005 || predicted - $realtime > 0.0005)
      setup_error($sformatf("the BIST copy changed at %0.3f ns, expected at %0.3f ns", $realtime, predicted));
    wait_quiet();

    toggles_before = toggles;
    frame_update(ENTRY_METRIC);
    wait (toggles !== toggles_before);
    wait (dut.g_channel[0].u_ring_node.u_status_sync.stage1[3] === toggles[0]);
    predicted = $realtime + 2.0 * RING_PERIOD;
    @(copy[0]);
    if ($realtime - predicted > 0.0005 || predicted - $realtime > 0.0005)
      setup_error($sformatf("the PHASE copy changed at %0.3f ns, expected at %0.3f ns", $realtime, predicted));
    wait_quiet();

    inputs = copy_input;
    $display("ring inputs before the probe: PHASE %h, FRAMES %h, BIST pass %b fail %h tested %h",
             inputs[0][7:0], inputs[CHANNELS][7:0], inputs[BIST_WORD][30], inputs[BIST_WORD][29:15],
             inputs[BIST_WORD][14:0]);
    for (int c = 0; c < CHANNELS; c++)
      if (inputs[c] !== WIDTH'(PHASE_MOVED) || inputs[CHANNELS + c] !== WIDTH'(1))
        setup_error($sformatf("channel %0d gives the ring PHASE 0x%h and FRAMES 0x%h after one update, expected 0x%h and 0x01",
                              c, inputs[c], inputs[CHANNELS + c], PHASE_MOVED));
    if (inputs[BIST_WORD] !== {1'b0, 15'h7FFF, 15'h7FFF})
      setup_error($sformatf("the BIST gives the ring 0x%h, expected every channel tested and every fail flag set",
                            inputs[BIST_WORD]));

    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #0.001;
    for (int index = 0; index < WORDS; index++) begin
      if (copy_input[index] === reset_value[index])
        reached[index] = 1'b1;
      else if (copy_input[index] === inputs[index])
        reached[index] = 1'b0;
      else
        setup_error($sformatf("rst_n gives the %s's input 0x%h, neither its value 0x%h nor its reset value 0x%h",
                              word_name(index), copy_input[index], inputs[index], reset_value[index]));
    end
    $display("ring inputs that rst_n reaches: %b (PHASE of channel 0 in bit 0, BIST in bit %0d)", reached, BIST_WORD);
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_quiet();
  endtask

  // failing ranges of one word in an edge sweep
  function automatic string failing_ranges(input int sweep_case, input int index, input int count,
                                           input int first, input int step_ps);
    string text = "";
    int    start = -1;
    for (int step = 0; step <= count; step++) begin
      bit hit = step < count && word_failed[sweep_case][step][index];
      if (hit && start < 0)
        start = step;
      if (!hit && start >= 0) begin
        text = {text, text == "" ? "" : ", ",
                $sformatf("%0d to %0d", first + start * step_ps, first + (step - 1) * step_ps)};
        start = -1;
      end
    end
    return text;
  endfunction

  function automatic int word_failures(input int sweep_case, input int index);
    int count = 0;
    for (int step = 0; step < checked[sweep_case]; step++)
      count += word_failed[sweep_case][step][index];
    return count;
  endfunction

  task automatic report_sweep(input int sweep_case, input string title, input bit ranges, input int first,
                              input int step_ps);
    int first_word = sweep_case <= PHASE_EDGE_SWEEP ? 0 : BIST_WORD;
    int last_word = sweep_case <= PHASE_EDGE_SWEEP ? BIST_WORD - 1 : BIST_WORD;
    $display("%s: %0d of %0d offsets failed", title, failed[sweep_case], checked[sweep_case]);
    for (int index = 0; index < WORDS; index++) begin
      int count = word_failures(sweep_case, index);
      if (count == 0 && (index < first_word || index > last_word))
        continue;
      if (count && ranges)
        $display("  %s: %0d of %0d failed, %s ps", word_name(index), count, checked[sweep_case],
                 failing_ranges(sweep_case, index, checked[sweep_case], first, step_ps));
      else
        $display("  %s: %0d of %0d failed", word_name(index), count, checked[sweep_case]);
    end
  endtask

  int   toggle_offsets;
  int   phase_edge_offsets;
  int   done_offsets;
  int   bist_edge_offsets;
  event sweeps_sized;

  // watchdog, set once the number of offsets is known
  initial begin
    @(sweeps_sized);
    #(500000.0 + toggle_offsets * 4000.0 + phase_edge_offsets * (FILL_UPDATES + 2) * 400.0
      + (done_offsets + bist_edge_offsets + 3) * 180000.0);
    $display("BENCH FAIL: watchdog expired at %s", offset_name());
    $finish;
  end

  initial begin
    int    total_checked;
    int    total_failed;
    int    word_count;
    string failing_words;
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
    reached = '0;

    if (!$value$plusargs("corner=%s", corner_name))
      corner_name = "";
    corner = corner_name == "slow" ? 0 : corner_name == "fast" ? 1 : -1;
    if (corner < 0) begin
      $display("BENCH FAIL: the arrivals need +corner=slow or +corner=fast, got '%s'", corner_name);
      $finish;
    end else begin
      $display("arrivals of the %s corner", corner_name);
    end

    // sweep sizes
    toggle_offsets = CHANGE_SPAN_PS / TOGGLE_STEP_PS + 1;
    phase_edge_offsets = $rtoi(latest_arrival_ps(0, BIST_WORD - 1) + EDGE_MARGIN_PS - EDGE_FIRST_PS)
                         / PHASE_EDGE_STEP_PS + 1;
    done_offsets = CHANGE_SPAN_PS / DONE_STEP_PS + 1;
    bist_edge_offsets = $rtoi(latest_arrival_ps(BIST_WORD, BIST_WORD) + EDGE_MARGIN_PS - EDGE_FIRST_PS)
                        / BIST_EDGE_STEP_PS + 1;

    // +words=phase or +words=bist runs one half of the sweeps
    if (!$value$plusargs("words=%s", words))
      words = "all";
    if (words != "all" && words != "phase" && words != "bist") begin
      $display("BENCH FAIL: +words takes all, phase or bist, got '%s'", words);
      $finish;
    end
    if (words == "bist") begin
      toggle_offsets = 0;
      phase_edge_offsets = 0;
    end
    if (words == "phase") begin
      done_offsets = 0;
      bist_edge_offsets = 0;
    end
    -> sweeps_sized;
    if (toggle_offsets > MAX_OFFSETS || phase_edge_offsets > MAX_OFFSETS || done_offsets > MAX_OFFSETS
        || bist_edge_offsets > MAX_OFFSETS)
      setup_error($sformatf("a sweep has more than %0d offsets", MAX_OFFSETS));
    if (latest_arrival_ps() + 3 * RING_PERIOD * 1000.0 > CHANGE_SPAN_PS)
      setup_error($sformatf("the change sweeps end before the latest arrival, %0.1f ps", latest_arrival_ps()));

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
        #(6 * RING_PERIOD);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(posedge dut.ring_reset_n);
        repeat (4) @(posedge ring_clk);
      end
    join

    channels_on();
    find_reset_reach();

    for (int step = 0; step < toggle_offsets && setup_errors == 0; step++)
      toggle_case(step);
    for (int step = 0; step < phase_edge_offsets && setup_errors == 0; step++)
      phase_edge_case(step);
    for (int step = 0; step < done_offsets && setup_errors == 0; step++)
      done_case(step);
    for (int step = 0; step < bist_edge_offsets && setup_errors == 0; step++)
      bist_edge_case(step);
    if (words != "phase" && setup_errors == 0)
      queued_start_case();

    report_sweep(TOGGLE_SWEEP, "toggle: offset from the toggle change to the fall of rst_n", 1'b0, 0,
                 TOGGLE_STEP_PS);
    report_sweep(PHASE_EDGE_SWEEP, "PHASE/FRAMES copy edge: offset from the fall of rst_n to the copy edge", 1'b1,
                 EDGE_FIRST_PS, PHASE_EDGE_STEP_PS);
    report_sweep(DONE_SWEEP, "done: offset from the rise of done to the fall of rst_n", 1'b0, 0, DONE_STEP_PS);
    report_sweep(BIST_EDGE_SWEEP, "BIST copy edge: offset from the fall of rst_n to the copy edge", 1'b1,
                 EDGE_FIRST_PS, BIST_EDGE_STEP_PS);

    total_checked = 0;
    total_failed = 0;
    for (int sweep_case = 0; sweep_case < SWEEPS; sweep_case++) begin
      total_checked += checked[sweep_case];
      total_failed += failed[sweep_case];
    end
    failing_words = "";
    for (int index = 0; index < WORDS; index++) begin
      word_count = 0;
      for (int sweep_case = 0; sweep_case < SWEEPS; sweep_case++)
        word_count += word_failures(sweep_case, index);
      if (word_count)
        failing_words = {failing_words, failing_words == "" ? "" : ", ",
                         $sformatf("%s %0d", word_name(index), word_count)};
    end
    $display("FIGURE status_window_offsets_checked %0d", total_checked);
    $display("FIGURE status_window_offsets_failed %0d", total_failed);
    $display("FIGURE status_window_phase_frames_failed %0d", failed[TOGGLE_SWEEP] + failed[PHASE_EDGE_SWEEP]);
    $display("FIGURE status_window_bist_failed %0d", failed[DONE_SWEEP] + failed[BIST_EDGE_SWEEP]);
    $display("FIGURE status_window_queued_start_failed %0d", queued_errors);
    if (setup_errors)
      $display("BENCH FAIL: %0d errors in setting up the rst_n cases", setup_errors);
    else if (checked[TOGGLE_SWEEP] != toggle_offsets || checked[PHASE_EDGE_SWEEP] != phase_edge_offsets
             || checked[DONE_SWEEP] != done_offsets || checked[BIST_EDGE_SWEEP] != bist_edge_offsets)
      $display("BENCH FAIL: rst_n cases checked %0d after toggles, %0d at PHASE/FRAMES copy edges, %0d after done and %0d at BIST copy edges",
               checked[TOGGLE_SWEEP], checked[PHASE_EDGE_SWEEP], checked[DONE_SWEEP], checked[BIST_EDGE_SWEEP]);
    else if (total_failed)
      $display("BENCH FAIL: %0d of %0d rst_n offsets failed (PHASE/FRAMES %0d of %0d, BIST %0d of %0d) at the %s corner, failing offsets per word: %s",
               total_failed, total_checked, failed[TOGGLE_SWEEP] + failed[PHASE_EDGE_SWEEP],
               checked[TOGGLE_SWEEP] + checked[PHASE_EDGE_SWEEP], failed[DONE_SWEEP] + failed[BIST_EDGE_SWEEP],
               checked[DONE_SWEEP] + checked[BIST_EDGE_SWEEP], corner_name, failing_words);
    else if (queued_errors)
      $display("BENCH FAIL: a BIST start queued during a run began before the ring copied the run's results");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
