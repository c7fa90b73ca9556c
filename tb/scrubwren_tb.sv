`timescale 1ns/1ps

module scrubwren_tb;

  localparam int CHANNELS = 4;
  localparam int SAMPLE_DEPTH = 16384;
  localparam int ENTRY_DEPTH = 8192;
  localparam int REPORT_DEPTH = 4096;
  localparam int MAP_DEPTH = 4096;
  localparam int PHASE_DEPTH = 256;
  localparam int COUNT_DEPTH = 128;
  localparam int SAMPLES_PER_INTERVAL = 256;
  localparam int ENTRIES_PER_INTERVAL = 128;
  localparam int PRE_SAMPLES = 4;
  localparam int BANK_WORDS = 256;

  // counts.hex layout
  localparam int COUNT_SAMPLES = 0;
  localparam int COUNT_ENTRIES = 4;
  localparam int COUNT_REPORTS = 8;
  localparam int COUNT_MAP = 9;
  localparam int COUNT_PHASES = 10;
  localparam int COUNT_MARKS = 16;

  // ring nodes and registers
  localparam logic [2:0] NODE_GLOBAL = 3'd0;
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_BIST_CTRL = 4'd1;
  localparam logic [3:0] REG_BIST_STATUS = 4'd2;
  localparam logic [3:0] REG_BIST_FAIL0 = 4'd3;
  localparam logic [3:0] REG_BIST_FAIL1 = 4'd4;
  localparam logic [3:0] REG_BIST_TESTED0 = 4'd5;
  localparam logic [3:0] REG_BIST_TESTED1 = 4'd6;
  localparam logic [3:0] REG_REPORT_COUNT = 4'd7;
  localparam logic [3:0] REG_TOP_STATUS = 4'd8;
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_GAIN = 4'd1;
  localparam logic [3:0] REG_PHASE = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_FRAMES = 4'd4;

  localparam logic [7:0] CTRL_HOLD = 8'h01;
  localparam logic [7:0] CTRL_ISOLATE = 8'h02;
  localparam logic [7:0] CTRL_CLOCK_ON = 8'h04;
  localparam logic [7:0] CTRL_POWERED = 8'h08;
  localparam logic [7:0] CTRL_LOOP_ON = 8'h10;
  localparam logic [7:0] CTRL_RESET = 8'h0F;
  localparam logic [7:0] CTRL_RUN = CTRL_CLOCK_ON | CTRL_POWERED;
  localparam logic [7:0] CTRL_RUN_LOOP = CTRL_RUN | CTRL_LOOP_ON;

  localparam logic [7:0] STATUS_IN_RESET = 8'h02;
  localparam logic [7:0] STATUS_ISOLATED = 8'h04;
  localparam logic [7:0] STATUS_HELD = STATUS_IN_RESET | STATUS_ISOLATED;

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
  longint cycle;
  int ring_cycle;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.49;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #13.7;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // errors and watchdog
  int error_count;
  int error_limit;
  longint watchdog_limit;
  longint test_start;
  bit test_running;
  bit test_stopped;
  string test_name;
  bit checks_on;
  bit steady_checks_on;
  bit show_entries;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (error_count >= error_limit && !show_entries)
      test_stopped = 1'b1;
  endtask

  realtime clk_rise_time;
  realtime ring_rise_time;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    cycle <= cycle + 1;
    if (test_running && !test_stopped && cycle - test_start > watchdog_limit) begin
      $display("ERROR at cycle %0d: watchdog expired in %s", cycle, test_name);
      error_count++;
      test_stopped = 1'b1;
    end
  end

  // case data
  logic [19:0] sample_memory [CHANNELS * SAMPLE_DEPTH];
  logic [43:0] entry_memory [CHANNELS * ENTRY_DEPTH];
  logic [32:0] report_memory [REPORT_DEPTH];
  logic [31:0] map_memory [MAP_DEPTH];
  logic [7:0]  phase_memory [PHASE_DEPTH];
  logic [31:0] counts [COUNT_DEPTH];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < COUNT_DEPTH; index++)
      counts[index] = '0;
    $readmemh({folder, "counts.hex"}, counts);
    for (int c = 0; c < CHANNELS; c++) begin
      if (counts[COUNT_SAMPLES + c] > SAMPLE_DEPTH || counts[COUNT_ENTRIES + c] > ENTRY_DEPTH)
        fail($sformatf("case %s is larger than the bench's memories", name));
      if (counts[COUNT_SAMPLES + c] != 0)
        $readmemh({folder, $sformatf("samples%0d.hex", c)}, sample_memory, c * SAMPLE_DEPTH,
                  c * SAMPLE_DEPTH + counts[COUNT_SAMPLES + c] - 1);
      if (counts[COUNT_ENTRIES + c] != 0)
        $readmemh({folder, $sformatf("entries%0d.hex", c)}, entry_memory, c * ENTRY_DEPTH,
                  c * ENTRY_DEPTH + counts[COUNT_ENTRIES + c] - 1);
    end
    if (counts[COUNT_REPORTS] > REPORT_DEPTH || counts[COUNT_MAP] > MAP_DEPTH || counts[COUNT_PHASES] > PHASE_DEPTH)
      fail($sformatf("case %s is larger than the bench's memories", name));
    if (counts[COUNT_REPORTS] != 0)
      $readmemh({folder, "reports.hex"}, report_memory, 0, counts[COUNT_REPORTS] - 1);
    if (counts[COUNT_MAP] != 0)
      $readmemh({folder, "map.hex"}, map_memory, 0, counts[COUNT_MAP] - 1);
    if (counts[COUNT_PHASES] != 0)
      $readmemh({folder, "phases.hex"}, phase_memory, 0, counts[COUNT_PHASES] - 1);
  endtask

  function automatic int mark(input int index);
    return int'(counts[COUNT_MARKS + index]);
  endfunction

  // transfers decided at the falling edge must be the ones at the rising edge, as ready and valid come from registers
  logic [3:0] smp_decided;
  logic [3:0] sym_decided;
  logic       rng_decided;
  logic       map_decided;

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if ((smp_valid & smp_ready) !== smp_decided || (sym_valid & sym_ready) !== sym_decided
          || (rng_valid & rng_ready) !== rng_decided || (mac_map_valid & mac_map_ready) !== map_decided)
        fail($sformatf("a ready or valid output changed between clock edges: smp %b/%b sym %b/%b rng %b/%b map %b/%b",
                       smp_valid & smp_ready, smp_decided, sym_valid & sym_ready, sym_decided,
                       rng_valid & rng_ready, rng_decided, mac_map_valid & mac_map_ready, map_decided));
    end
  end

  // sample sources
  int      array_next [CHANNELS];
  int      array_stop [CHANNELS];
  bit      filler_on [CHANNELS];
  int      period [CHANNELS];
  longint  earliest [CHANNELS];
  bit      pending [CHANNELS];
  bit      pending_filler [CHANNELS];
  bit      long_gap [CHANNELS];
  longint  last_transfer [CHANNELS];
  logic [19:0] offered [CHANNELS];
  longint  sample_cycle [CHANNELS * SAMPLE_DEPTH];
  bit      ready_seen_low [CHANNELS];
  bit      fall_armed [CHANNELS];
  longint  fall_cycle [CHANNELS];
  longint  fall_last_transfer [CHANNELS];
  bit      rise_armed [CHANNELS];
  longint  rise_cycle [CHANNELS];
  bit      paced [CHANNELS];
  longint  pace_origin [CHANNELS];
  int      pace_base [CHANNELS];
  int      most_waiting [CHANNELS];

  function automatic logic [19:0] filler_word(input int c);
    case (c)
      0: return {10'(-150), 10'(201)};
      1: return {10'(88), 10'(-173)};
      2: return {10'(233), 10'(140)};
      default: return {10'(-207), 10'(-95)};
    endcase
  endfunction

  always @(negedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (fall_armed[c] && smp_ready[c] === 1'b0) begin
        fall_armed[c] = 1'b0;
        fall_cycle[c] = cycle + 1;
        fall_last_transfer[c] = last_transfer[c];
      end
      if (rise_armed[c] && smp_ready[c] === 1'b1) begin
        rise_armed[c] = 1'b0;
        rise_cycle[c] = cycle + 1;
      end
      if (!pending[c] && cycle + 1 >= earliest[c]) begin
        if (array_next[c] < array_stop[c]) begin
          pending[c] = 1'b1;
          pending_filler[c] = 1'b0;
          offered[c] = sample_memory[c * SAMPLE_DEPTH + array_next[c]];
        end else if (filler_on[c]) begin
          pending[c] = 1'b1;
          pending_filler[c] = 1'b1;
          offered[c] = filler_word(c);
        end
      end
      smp_valid[c] = pending[c];
      smp_i[10 * c +: 10] = offered[c][9:0];
      smp_q[10 * c +: 10] = offered[c][19:10];
      if (pending[c] && smp_ready[c] === 1'b0)
        ready_seen_low[c] = 1'b1;
      smp_decided[c] = pending[c] && smp_ready[c] === 1'b1;
      if (pending[c] && smp_ready[c] === 1'b1) begin
        pending[c] = 1'b0;
        if (!pending_filler[c]) begin
          sample_cycle[c * SAMPLE_DEPTH + array_next[c]] = cycle + 1;
          array_next[c]++;
        end
        last_transfer[c] = cycle + 1;
        if (paced[c]) begin
          earliest[c] = pace_origin[c] + longint'(array_next[c] - pace_base[c]) * 23 / 2;
        end else if (period[c] == 0) begin
          earliest[c] = cycle + 1 + (long_gap[c] ? 12 : 11);
          long_gap[c] = !long_gap[c];
        end else begin
          earliest[c] = cycle + 1 + period[c];
        end
      end

      // samples due by this edge and not taken at it
      if (paced[c] && cycle + 1 >= pace_origin[c]) begin
        longint due;
        due = (2 * (cycle + 1 - pace_origin[c]) + 1) / 23 + 1;
        if (due > counts[COUNT_SAMPLES + c] - pace_base[c])
          due = counts[COUNT_SAMPLES + c] - pace_base[c];
        if (due - (array_next[c] - pace_base[c]) > most_waiting[c])
          most_waiting[c] = int'(due - (array_next[c] - pace_base[c]));
      end
    end
  end

  // entry streams
  int      check_mode [CHANNELS];
  int      entry_next [CHANNELS];
  int      entry_stop [CHANNELS];
  bit      any_after_stop [CHANNELS];
  int      sym_ready_mode [CHANNELS];
  int      entries_taken [CHANNELS];
  longint  entry_cycle [CHANNELS * ENTRY_DEPTH];
  localparam int CHECK_NONE = 0;
  localparam int CHECK_COMPARE = 1;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SPARSE = 3;

  function automatic logic ready_value(input int mode);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_SPARSE: return $urandom_range(7) == 0;
      default: return 1'($urandom_range(1));
    endcase
  endfunction

  function automatic logic [43:0] entry_word(input int c);
    return {sym_code[7 * c +: 7], sym_interval[3 * c +: 3], sym_last[c],
            sym_metric[8 * c +: 8], sym_q[12 * c +: 12], sym_i[12 * c +: 12]};
  endfunction

  task automatic take_entry(input int c);
    logic [43:0] got;
    logic [43:0] expected;
    got = entry_word(c);
    entries_taken[c]++;
    if (show_entries)
      $display("entry %0d %0d %h", c, cycle + 1, got);
    case (check_mode[c])
      CHECK_COMPARE: begin
        if (entry_next[c] >= entry_stop[c]) begin
          if (!any_after_stop[c])
            fail($sformatf("channel %0d sent an entry beyond the expected %0d: code %0d interval %0d",
                         c, entry_stop[c], got[42:36], got[35:33]));
        end else begin
          expected = entry_memory[c * ENTRY_DEPTH + entry_next[c]];
          if (got !== expected)
            fail($sformatf("channel %0d entry %0d: expected code %0d interval %0d last %0d i %0d q %0d metric %0d, got code %0d interval %0d last %0d i %0d q %0d metric %0d",
                           c, entry_next[c], expected[42:36], expected[35:33], expected[32],
                           $signed(expected[11:0]), $signed(expected[23:12]), $signed(expected[31:24]),
                           got[42:36], got[35:33], got[32], $signed(got[11:0]), $signed(got[23:12]), $signed(got[31:24])));
          entry_cycle[c * ENTRY_DEPTH + entry_next[c]] = cycle + 1;
          entry_next[c]++;
        end
      end
      default: fail($sformatf("channel %0d sent an entry when none was due: code %0d interval %0d", c, got[42:36], got[35:33]));
    endcase
  endtask

  // an entry on offer stays as it is until taken
  logic [3:0]  sym_offered;
  logic [43:0] sym_offer [CHANNELS];
  logic [3:0]  sym_offered_unready;

  always @(negedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (steady_checks_on && sym_offered[c] && (sym_valid[c] !== 1'b1 || entry_word(c) !== sym_offer[c]))
        fail($sformatf("channel %0d withdrew or changed an entry on offer", c));
      sym_ready[c] = ready_value(sym_ready_mode[c]);
      sym_decided[c] = sym_valid[c] === 1'b1 && sym_ready[c];
      sym_offered[c] = sym_valid[c] === 1'b1 && !sym_ready[c];
      if (sym_offered[c])
        sym_offered_unready[c] = 1'b1;
      sym_offer[c] = entry_word(c);
      if (checks_on && sym_decided[c])
        take_entry(c);
    end
  end

  // ranging reports
  bit      report_matched [REPORT_DEPTH];
  int      report_first;
  int      report_stop;
  int      reports_received;
  int      rng_ready_mode;
  bit      reports_unchecked;

  task automatic take_report(input logic [31:0] word);
    int first_same;
    int match;
    first_same = -1;
    match = -1;
    reports_received++;
    if (reports_unchecked)
      return;
    for (int index = report_first; index < report_stop; index++) begin
      if (!report_matched[index] && report_memory[index][31:22] == word[31:22]) begin
        if (first_same < 0)
          first_same = index;
        if (match < 0 && report_memory[index][31:0] == word)
          match = index;
      end
    end
    if (match < 0)
      fail($sformatf("unexpected report: modem %0d sum %0d", word[31:22], $signed(word[21:0])));
    else if (report_memory[first_same][32] && match != first_same)
      fail($sformatf("report out of order: modem %0d sum %0d, expected sum %0d first",
                     word[31:22], $signed(word[21:0]), $signed(report_memory[first_same][21:0])));
    else
      report_matched[match] = 1'b1;
  endtask

  logic        rng_offered;
  logic [31:0] rng_offer;
  logic        rng_offered_unready;

  always @(negedge clk) begin
    if (steady_checks_on && rng_offered && (rng_valid !== 1'b1 || rng_data !== rng_offer))
      fail("a report on offer was withdrawn or changed");
    rng_ready = ready_value(rng_ready_mode);
    rng_decided = rng_valid === 1'b1 && rng_ready;
    rng_offered = rng_valid === 1'b1 && !rng_ready;
    if (rng_offered)
      rng_offered_unready = 1'b1;
    rng_offer = rng_data;
    if (checks_on && rng_decided)
      take_report(rng_data);
  end

  // map port and frame strobe
  int      map_next;
  int      map_stop;
  bit      map_pending;
  longint  map_cycle [MAP_DEPTH];
  bit      strobe_request;
  logic [2:0] strobe_length;
  int      strobes_sent;
  longint  strobe_cycle;

  always @(negedge clk) begin
    if (!map_pending && map_next < map_stop) begin
      map_pending = 1'b1;
      mac_map_data = map_memory[map_next];
    end
    mac_map_valid = map_pending;
    map_decided = map_pending && mac_map_ready === 1'b1;
    if (map_pending && mac_map_ready === 1'b1) begin
      map_cycle[map_next] = cycle + 1;
      map_next++;
      map_pending = 1'b0;
    end

    mac_frame = strobe_request;
    mac_frame_len = strobe_length;
    if (strobe_request) begin
      strobe_cycle = cycle + 1;
      strobe_request = 1'b0;
      strobes_sent++;
    end
  end

  // outputs held at 0 in reset
  bit      expect_held [CHANNELS];
  longint  rst_low_since;

  always @(negedge clk) begin
    if (checks_on && !rst_n && cycle > rst_low_since) begin
      if (smp_ready !== 4'b0 || sym_valid !== 4'b0 || rng_valid !== 1'b0 || mac_map_ready !== 1'b0)
        fail($sformatf("an output is not 0 in rst_n: smp_ready %b sym_valid %b rng_valid %b mac_map_ready %b",
                       smp_ready, sym_valid, rng_valid, mac_map_ready));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (checks_on && expect_held[c] && (smp_ready[c] !== 1'b0 || sym_valid[c] !== 1'b0))
        fail($sformatf("channel %0d is due to be in reset but smp_ready %b sym_valid %b",
                       c, smp_ready[c], sym_valid[c]));
    end
  end

  // register ring
  logic [8:0] ring_queue [64];
  int      ring_head;
  int      ring_tail;
  int      ring_byte_cycle [64];
  logic [8:0] ring_in_history [64];
  logic [8:0] ring_out_history [64];
  longint  ring_edge_clk [64];
  realtime ring_edge_phase [64];
  int      ring_check_from;
  bit      ring_latency_errors_on;

  always @(negedge ring_clk) begin
    if (ring_head != ring_tail) begin
      {ring_in_frame, ring_in_data} = ring_queue[ring_head % 64];
      ring_byte_cycle[ring_head % 64] = ring_cycle + 1;
      ring_head++;
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data = 8'h00;
    end
  end

  function automatic bit read_replaced(input logic [8:0] header);
    return header[8] && header[7] && header[6:4] <= 3'd4;
  endfunction

  // tasks read the ring's cycle count and history at falling edges only
  always @(posedge ring_clk) begin
    logic [8:0] sent;
    logic [8:0] header;
    ring_cycle = ring_cycle + 1;
    ring_rise_time = $realtime;
    ring_edge_clk[ring_cycle % 64] = cycle;
    ring_edge_phase[ring_cycle % 64] = $realtime - clk_rise_time;
    ring_in_history[ring_cycle % 64] = {ring_in_frame, ring_in_data};
    ring_out_history[ring_cycle % 64] = {ring_out_frame, ring_out_data};
    if (ring_latency_errors_on && checks_on && ring_cycle >= ring_check_from) begin
      sent = ring_in_history[(ring_cycle - 7) % 64];
      header = ring_in_history[(ring_cycle - 8) % 64];
      if ({ring_out_frame, ring_out_data} !== sent && !(!sent[8] && read_replaced(header) && ring_out_frame === 1'b0))
        fail($sformatf("ring byte %0d out as %h, sent 7 cycles before as %h", ring_cycle,
                       {ring_out_frame, ring_out_data}, sent));
    end
  end

  function automatic logic [7:0] header_of(input bit read, input logic [2:0] node, input logic [3:0] register);
    return {read, node, register};
  endfunction

  task automatic ring_send(input logic [7:0] header, input logic [7:0] data, output int header_index);
    while (ring_tail - ring_head > 60)
      @(negedge ring_clk);
    header_index = ring_tail;
    ring_queue[ring_tail % 64] = {1'b1, header};
    ring_queue[(ring_tail + 1) % 64] = {1'b0, data};
    ring_tail += 2;
  endtask

  task automatic ring_raw(input logic frame, input logic [7:0] data);
    while (ring_tail - ring_head > 60)
      @(negedge ring_clk);
    ring_queue[ring_tail % 64] = {frame, data};
    ring_tail++;
  endtask

  // the ring cycle at which a queued byte was taken in, known from the falling edge after it
  task automatic ring_sent_cycle(input int index, output int taken);
    while (ring_head <= index)
      @(posedge ring_clk);
    @(negedge ring_clk);
    taken = ring_byte_cycle[index % 64];
  endtask

  task automatic ring_wait_cycle(input int target);
    while (ring_cycle < target)
      @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [2:0] node, input logic [3:0] register, input logic [7:0] value);
    int index;
    ring_send(header_of(1'b0, node, register), value, index);
  endtask

  task automatic ring_write_index(input logic [2:0] node, input logic [3:0] register, input logic [7:0] value,
                                  output int index);
    ring_send(header_of(1'b0, node, register), value, index);
  endtask

  // waits until every write queued so far has reached the clk domain
  task automatic ring_settle();
    int index;
    int taken;
    if (ring_tail == 0)
      return;
    index = ring_tail - 1;
    ring_sent_cycle(index, taken);
    ring_wait_cycle(taken + 10);
    repeat (4) @(posedge clk);
  endtask

  task automatic ring_read(input logic [2:0] node, input logic [3:0] register, output logic [7:0] value);
    ring_read_data(node, register, 8'h00, value);
  endtask

  task automatic ring_read_data(input logic [2:0] node, input logic [3:0] register, input logic [7:0] data,
                                output logic [7:0] value);
    int index;
    int taken;
    ring_send(header_of(1'b1, node, register), data, index);
    ring_sent_cycle(index + 1, taken);
    ring_wait_cycle(taken + 7);
    if (ring_out_history[(taken + 7) % 64][8] !== 1'b0 || ring_out_history[(taken + 6) % 64] !== {1'b1, header_of(1'b1, node, register)}) begin
      fail($sformatf("ring read of node %0d register %0d did not come back after 7 cycles", node, register));
      for (int k = taken - 2; k <= taken + 9; k++)
        $display("  ring cycle %0d in %h out %h", k, ring_in_history[k % 64], ring_out_history[k % 64]);
    end
    value = ring_out_history[(taken + 7) % 64][7:0];
  endtask

  task automatic ring_expect(input logic [2:0] node, input logic [3:0] register, input logic [7:0] expected,
                             input string what);
    logic [7:0] value;
    ring_read(node, register, value);
    if (value !== expected)
      fail($sformatf("%s: node %0d register %0d reads %h, expected %h", what, node, register, value, expected));
  endtask

  function automatic logic [2:0] node_of(input int c);
    return 3'(c + 1);
  endfunction

  // resets
  task automatic assert_rst(input real after);
    @(posedge clk);
    #(after);
    rst_n = 1'b0;
    rst_low_since = cycle;
  endtask

  // the release comes at a falling clk edge, so the next rising edge is the first cycle out of reset
  task automatic release_rst();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  longint ring_rst_cycle;

  task automatic assert_ring_rst();
    @(posedge ring_clk);
    #(11.3);
    ring_rst_n = 1'b0;
    ring_rst_cycle = cycle;
    ring_latency_errors_on = 1'b0;
  endtask

  task automatic release_ring_rst();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_check_from = ring_cycle + 12;
    ring_latency_errors_on = 1'b1;
  endtask

  task automatic reset_both();
    fork
      begin
        assert_rst(2.0);
        repeat (16) @(posedge clk);
        release_rst();
      end
      begin
        assert_ring_rst();
        repeat (6) @(posedge ring_clk);
        release_ring_rst();
        repeat (4) @(negedge ring_clk);
      end
    join
    checks_on = 1'b1;
  endtask

  // polls the memory clear flag after rst_n
  task automatic wait_clear();
    longint start;
    logic [7:0] value;
    start = cycle;
    do begin
      ring_read(NODE_GLOBAL, REG_TOP_STATUS, value);
      if (cycle - start > 1200) begin
        fail("TOP_STATUS did not show the memories cleared within 1200 cycles of rst_n");
        break;
      end
    end while (value !== 8'h01);
  endtask

  // map writes of case words first to last - 1
  task automatic map_send(input int first, input int last);
    if (map_next != map_stop)
      fail("map writes queued while others wait");
    map_next = first;
    map_stop = last;
  endtask

  task automatic map_wait(input int timeout);
    longint start;
    start = cycle;
    while (map_next < map_stop) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("map writes %0d to %0d not taken within %0d cycles", map_next, map_stop - 1, timeout));
        break;
      end
    end
  endtask

  // frames
  task automatic strobe(input int intervals);
    int count_before;
    count_before = strobes_sent;
    @(posedge clk);
    strobe_length = 3'(intervals - 1);
    strobe_request = 1'b1;
    while (strobes_sent == count_before)
      @(posedge clk);
  endtask

  function automatic bit stopped(input int c);
    return array_next[c] == array_stop[c] && !pending[c] && !filler_on[c];
  endfunction

  task automatic wait_stopped(input logic [3:0] channels, input int timeout);
    longint start;
    bit all;
    start = cycle;
    do begin
      @(posedge clk);
      all = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && !stopped(c))
          all = 1'b0;
      if (cycle - start > timeout) begin
        fail($sformatf("channels %b did not take their samples within %0d cycles", channels, timeout));
        all = 1'b1;
      end
    end while (!all);
  endtask

  // strobes a frame whose sample 0 is the next array sample of each listed channel
  task automatic start_frame(input logic [3:0] channels, input int intervals);
    wait_stopped(channels, 40000);
    repeat (4) @(posedge clk);
    strobe(intervals);
    repeat (5) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        array_stop[c] += SAMPLES_PER_INTERVAL * intervals;
  endtask

  task automatic expect_entries(input int c, input int count);
    check_mode[c] = CHECK_COMPARE;
    entry_stop[c] += count;
  endtask

  task automatic wait_entries(input logic [3:0] channels, input int timeout);
    longint start;
    bit all;
    start = cycle;
    do begin
      @(posedge clk);
      all = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && entry_next[c] < entry_stop[c])
          all = 1'b0;
      if (cycle - start > timeout) begin
        for (int c = 0; c < CHANNELS; c++)
          if (channels[c] && entry_next[c] < entry_stop[c])
            fail($sformatf("channel %0d sent %0d of %0d expected entries within %0d cycles (samples %0d of %0d, smp_ready %b, sym_valid %b, reports %0d of %0d, strobes %0d)",
                           c, entry_next[c], entry_stop[c], timeout, array_next[c], array_stop[c], smp_ready[c],
                           sym_valid[c], reports_received, report_stop, strobes_sent));
        all = 1'b1;
      end
    end while (!all);
  endtask

  task automatic wait_entry_count(input logic [3:0] channels, input int count, input int timeout);
    longint start;
    bit all;
    start = cycle;
    do begin
      @(posedge clk);
      all = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && entry_next[c] < count)
          all = 1'b0;
      if (cycle - start > timeout) begin
        fail($sformatf("channels %b did not send %0d entries within %0d cycles", channels, count, timeout));
        all = 1'b1;
      end
    end while (!all);
  endtask

  task automatic wait_reports(input int count, input int timeout);
    longint start;
    start = cycle;
    while (reports_received < count) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%0d of %0d reports arrived within %0d cycles", reports_received, count, timeout));
        break;
      end
    end
  endtask

  // every expected entry and report has arrived and nothing more follows
  task automatic finish_traffic(input int timeout);
    wait_entries(4'b1111, timeout);
    wait_reports(report_stop, timeout);
    repeat (300) @(posedge clk);
    for (int index = 0; index < report_stop; index++)
      if (!report_matched[index]) begin
        fail($sformatf("report %0d (modem %0d) never arrived", index, report_memory[index][31:22]));
        break;
      end
  endtask

  task automatic wait_pending(input logic [3:0] channels);
    longint start;
    bit all;
    start = cycle;
    do begin
      @(posedge clk);
      all = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && !pending[c])
          all = 1'b0;
      if (cycle - start > 100) begin
        fail($sformatf("channels %b offer no sample", channels));
        all = 1'b1;
      end
    end while (!all);
  endtask

  // keeps the sample on offer and offers no more filler after it
  task automatic hold_filler(input logic [3:0] channels);
    wait_pending(channels);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        filler_on[c] = 1'b0;
  endtask

  task automatic release_channels(input logic [3:0] channels, input logic [7:0] ctrl);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        ring_write(node_of(c), REG_CTRL, ctrl);
    ring_settle();
  endtask

  task automatic set_gains(input logic [3:0] channels, input logic [7:0] gain);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        ring_write(node_of(c), REG_GAIN, gain);
  endtask

  // tests

  // full load: every channel, code and minislot, frames of eight intervals at the nominal sample rate
  localparam int LEAD = 6;
  localparam int FRAME_SAMPLES = 8 * SAMPLES_PER_INTERVAL;
  localparam int FRAME_ENTRIES = 8 * ENTRIES_PER_INTERVAL;

  task automatic test_workload();
    longint figure;
    longint latency;
    watchdog_limit = 110000;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd32);
    set_gains(4'b1111, 8'h00);
    release_channels(4'b1111, CTRL_RUN_LOOP);
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);

    report_stop = counts[COUNT_REPORTS];
    for (int c = 0; c < CHANNELS; c++) begin
      period[c] = 0;
      array_stop[c] = LEAD;
      expect_entries(c, 3 * FRAME_ENTRIES);
    end
    start_frame(4'b1111, 8);
    start_frame(4'b1111, 8);

    // frame 1's strobe has sealed frame 0, so frame 2's grants for bank 0 wait for frame 0's last entry
    wait (entry_next[0] > 0 || entry_next[1] > 0 || entry_next[2] > 0 || entry_next[3] > 0);
    map_send(2 * BANK_WORDS, 3 * BANK_WORDS);
    map_wait(12000);
    for (int c = 0; c < CHANNELS; c++)
      if (entry_next[c] < FRAME_ENTRIES - 8 || map_cycle[2 * BANK_WORDS] < entry_cycle[c * ENTRY_DEPTH + FRAME_ENTRIES - 9])
        fail($sformatf("a map write to bank 0 was taken while channel %0d still had frame 0 entries to send", c));

    start_frame(4'b1111, 8);
    finish_traffic(40000);

    figure = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int frame = 0; frame < 3; frame++) begin
        latency = entry_cycle[c * ENTRY_DEPTH + frame * FRAME_ENTRIES]
                  - sample_cycle[c * SAMPLE_DEPTH + LEAD + (frame + 1) * FRAME_SAMPLES - 1];
        if (latency > figure)
          figure = latency;
      end
    $display("FIGURE despread_cycles %0d", figure);
    if (figure > 2944)
      fail($sformatf("a frame's first entry left %0d cycles after its last sample, over 2944", figure));
  endtask

  // frames of 1, 3, 5 and 7 intervals back to back, samples offered in every cycle
  task automatic test_frames();
    int lengths [5];
    lengths = '{1, 3, 5, 7, 1};
    watchdog_limit = 90000;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd24);
    release_channels(4'b0011, CTRL_RUN_LOOP);
    release_channels(4'b1100, CTRL_RUN);
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);

    report_stop = counts[COUNT_REPORTS];
    for (int c = 0; c < CHANNELS; c++) begin
      period[c] = 1;
      array_stop[c] = 5;
      expect_entries(c, counts[COUNT_ENTRIES + c]);
    end
    for (int frame = 0; frame < 5; frame++) begin
      start_frame(4'b1111, lengths[frame]);
      if (lengths[frame] == 7) begin
        // both strobes come while every channel takes samples of this frame, so both are dropped
        wait (array_next[0] > array_stop[0] - 3 * SAMPLES_PER_INTERVAL);
        strobe(2);
        strobe(4);
      end
    end
    finish_traffic(60000);

    for (int c = 0; c < CHANNELS; c++) begin
      ring_expect(node_of(c), REG_STATUS, 8'h01, "dropped mark");
      ring_write(node_of(c), REG_STATUS, 8'h01);
    end
    ring_settle();
    for (int c = 0; c < CHANNELS; c++) begin
      ring_expect(node_of(c), REG_STATUS, 8'h00, "dropped mark cleared");
      ring_expect(node_of(c), REG_FRAMES, c < 2 ? 8'd5 : 8'd0, "frames with a phase update");
    end
  endtask

  // frame loop with the frame's end moved over the 23 cycles of a chip
  task automatic test_sweep();
    watchdog_limit = 150000;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    report_stop = counts[COUNT_REPORTS];
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd0);
    release_channels(4'b1110, CTRL_RUN);
    ring_write(node_of(0), REG_GAIN, 8'(mark(0)));
    release_channels(4'b0001, CTRL_RUN_LOOP);

    period[0] = 2;
    for (int point = 0; point < 24; point++) begin
      array_stop[0] += PRE_SAMPLES;
      expect_entries(0, ENTRIES_PER_INTERVAL);
      start_frame(4'b0001, 1);
      wait_stopped(4'b0001, 20000);

      // filler at the nominal rate from one cycle later at every point
      long_gap[0] = 1'b0;
      period[0] = 0;
      earliest[0] = last_transfer[0] + 11 + point;
      filler_on[0] = 1'b1;

      wait_entries(4'b0001, 8000);
      repeat (16) @(posedge clk);
      repeat (5) @(negedge ring_clk);
      ring_expect(node_of(0), REG_PHASE, phase_memory[point], $sformatf("phase after sweep frame %0d", point));
      if (point + 1 < 24) begin
        ring_write(node_of(0), REG_GAIN, 8'(mark(point + 1)));
        ring_settle();
      end
      filler_on[0] = 1'b0;
      while (pending[0])
        @(posedge clk);
      period[0] = 2;
    end
    finish_traffic(10000);
    ring_expect(node_of(0), REG_FRAMES, 8'd24, "frames with a phase update");
  endtask

  // lowest offset not yet covered, 1 to 12
  function automatic int next_offset(input int covered, input int iteration);
    for (int offset = 1; offset <= 12; offset++)
      if (!covered[offset - 1])
        return offset;
    return 1 + iteration % 12;
  endfunction

  // places the filler transfers of channel c so that the hold is due to land offset cycles after one
  task automatic align_filler(input int c, input longint landing, input int offset);
    longint transfer;
    transfer = landing - offset;
    while (transfer < cycle + 3)
      transfer += 12;
    earliest[c] = transfer;
    fall_armed[c] = 1'b1;
  endtask

  // the hold's landing moves by a cycle with the phase of ring_clk to clk, so it is predicted from the
  // earlier hold whose ring edge fell nearest in phase
  realtime seen_phase [2][32];
  int      seen_latency [2][32];
  int      seen_count [2];

  function automatic int predicted_latency(input int k, input realtime phase, input int guess);
    realtime best;
    realtime distance;
    int latency;
    latency = guess;
    best = clk_period;
    for (int index = 0; index < seen_count[k] && index < 32; index++) begin
      distance = phase > seen_phase[k][index] ? phase - seen_phase[k][index] : seen_phase[k][index] - phase;
      if (clk_period - distance < distance)
        distance = clk_period - distance;
      if (distance < best) begin
        best = distance;
        latency = seen_latency[k][index];
      end
    end
    return latency;
  endfunction

  // ring holds of channels 0 and 3 at each of the 12 cycle offsets of a sample transfer
  task automatic test_hold();
    int held [2];
    int covered [2];
    int guess [2];
    int index [2];
    int taken [2];
    int offset;
    int latency;
    int iteration;
    int base [2];
    bit done;
    held = '{0, 3};
    covered = '{0, 0};
    guess = '{21, 39};
    seen_count = '{0, 0};
    watchdog_limit = 220000;
    reset_both();
    wait_clear();
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    ring_write(node_of(0), REG_GAIN, 8'(mark(0)));
    ring_write(node_of(3), REG_GAIN, 8'(mark(1)));
    for (int k = 0; k < 2; k++) begin
      period[held[k]] = 12;
      filler_on[held[k]] = 1'b1;
    end
    hold_filler(4'b1001);
    release_channels(4'b1001, CTRL_RUN_LOOP);

    done = 1'b0;
    for (iteration = 0; iteration < 21 && !done; iteration++) begin
      done = covered[0] == 12'hFFF && covered[1] == 12'hFFF;

      // the held filler sample went first; the checked frame follows it
      report_stop = mark(2 + iteration);
      for (int k = 0; k < 2; k++) begin
        period[held[k]] = 2;
        expect_entries(held[k], ENTRIES_PER_INTERVAL);
        any_after_stop[held[k]] = 1'b1;
      end
      start_frame(4'b1001, 1);
      wait_stopped(4'b1001, 20000);
      if (!done) begin
        for (int k = 0; k < 2; k++) begin
          period[held[k]] = 1;
          filler_on[held[k]] = 1'b1;
        end
        strobe(1);
      end
      wait_entries(4'b1001, 8000);
      for (int k = 0; k < 2; k++) begin
        base[k] = entries_taken[held[k]];
        period[held[k]] = 12;
      end
      repeat (16) @(posedge clk);
      repeat (5) @(negedge ring_clk);
      for (int k = 0; k < 2; k++)
        ring_expect(node_of(held[k]), REG_PHASE, phase_memory[2 * iteration + k],
                    $sformatf("phase after hold frame %0d", iteration));
      if (done)
        break;

      // the hold lands while the filler frame drains, so the frame loop holds part of its sums
      while (entries_taken[0] == base[0] || entries_taken[3] == base[1])
        @(posedge clk);
      for (int k = 0; k < 2; k++)
        sym_ready_mode[held[k]] = READY_RANDOM;
      ring_write_index(node_of(3), REG_CTRL, CTRL_RUN_LOOP | CTRL_HOLD, index[1]);
      ring_write_index(node_of(0), REG_CTRL, CTRL_RUN_LOOP | CTRL_HOLD, index[0]);
      for (int k = 1; k >= 0; k--) begin
        ring_sent_cycle(index[k], taken[k]);
        align_filler(held[k], ring_edge_clk[taken[k] % 64]
                     + predicted_latency(k, ring_edge_phase[taken[k] % 64], guess[k]),
                     next_offset(covered[k], iteration));
      end
      for (int k = 0; k < 2; k++) begin
        while (fall_armed[held[k]] && cycle < ring_edge_clk[taken[k] % 64] + 200)
          @(posedge clk);
        if (fall_armed[held[k]]) begin
          fail($sformatf("smp_ready of channel %0d did not fall after its hold", held[k]));
          fall_armed[held[k]] = 1'b0;
        end
        expect_held[held[k]] = 1'b1;
        offset = int'(fall_cycle[held[k]] - fall_last_transfer[held[k]]);
        if (offset >= 1 && offset <= 12)
          covered[k][offset - 1] = 1'b1;
        latency = int'(fall_cycle[held[k]] - ring_edge_clk[taken[k] % 64]);
        seen_phase[k][seen_count[k] % 32] = ring_edge_phase[taken[k] % 64];
        seen_latency[k][seen_count[k] % 32] = latency;
        seen_count[k]++;
      end

      // no sample is taken in reset; the one on offer is kept for the new stream
      hold_filler(4'b1001);
      repeat (8) @(posedge clk);
      ring_expect(node_of(0), REG_STATUS, STATUS_IN_RESET, "channel 0 in its hold");
      ring_expect(node_of(3), REG_PHASE, 8'h80, "phase of channel 3 in its hold");
      for (int k = 0; k < 2; k++) begin
        expect_held[held[k]] = 1'b0;
        sym_ready_mode[held[k]] = READY_HIGH;
        any_after_stop[held[k]] = 1'b0;
      end
      ring_write(node_of(3), REG_CTRL, CTRL_RUN_LOOP);
      ring_write(node_of(0), REG_CTRL, CTRL_RUN_LOOP);
      ring_settle();

      // the cut filler frame had no later strobe, so its bank takes the write at once
      map_send(BANK_WORDS, BANK_WORDS + 1);
      map_wait(300);
    end
    finish_traffic(10000);
    for (int k = 0; k < 2; k++)
      if (covered[k] != 12'hFFF)
        fail($sformatf("holds of channel %0d landed at offsets %b of 1 to 12 only", held[k], covered[k]));
    $display("holds: %0d, offsets covered %h %h", iteration, covered[0], covered[1]);
  endtask

  // rst_n alone and ring_rst_n alone in mid-traffic, with accesses in the first cycle after each
  task automatic test_resets();
    longint release_cycle;
    longint filler_start;
    longint took;
    int index;
    int taken;
    int reports_before;
    logic [7:0] value;
    bit passed;
    watchdog_limit = 120000;
    reset_both();
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd20);
    release_channels(4'b1111, CTRL_RUN_LOOP);
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);

    // a checked frame, then a frame of filler
    report_stop = mark(0);
    for (int c = 0; c < CHANNELS; c++) begin
      array_stop[c] = PRE_SAMPLES;
      expect_entries(c, 2 * ENTRIES_PER_INTERVAL);
    end
    start_frame(4'b1111, 2);
    wait_stopped(4'b1111, 20000);
    for (int c = 0; c < CHANNELS; c++)
      filler_on[c] = 1'b1;
    strobe(8);
    filler_start = cycle;

    // a strobe dropped by every channel seals the filler frame, whose bank then takes no write
    for (int c = 0; c < CHANNELS; c++)
      while (last_transfer[c] <= filler_start)
        @(posedge clk);
    repeat (4) @(posedge clk);
    strobe(1);
    repeat (4) @(posedge clk);
    map_send(2 * BANK_WORDS, 2 * BANK_WORDS + 1);
    wait_entries(4'b1111, 12000);
    wait_reports(report_stop, 3000);
    if (map_next != 2 * BANK_WORDS)
      fail("a map write to the bank of a sealed running frame was taken");
    for (int c = 0; c < CHANNELS; c++) begin
      ring_expect(node_of(c), REG_STATUS, 8'h01, "mark dropped in the filler frame");
      ring_write(node_of(c), REG_STATUS, 8'h01);
    end
    ring_settle();

    // rst_n alone; a strobe, a sample on every channel and a map write in the first cycle after it
    assert_rst(3.1);
    repeat (16) @(posedge clk);
    hold_filler(4'b1111);
    @(posedge clk);
    strobe_length = 3'd2;
    strobe_request = 1'b1;
    release_rst();
    release_cycle = cycle;
    ring_expect(NODE_GLOBAL, REG_TOP_STATUS, 8'h00, "memories still being cleared");
    for (int c = 0; c < CHANNELS; c++) begin
      while (last_transfer[c] <= release_cycle && cycle < release_cycle + 200)
        @(posedge clk);
      took = last_transfer[c] - release_cycle;
      $display("channel %0d took its first sample %0d cycles after rst_n", c, took);
      if (took > 8)
        fail($sformatf("channel %0d took its first sample %0d cycles after rst_n", c, took));
    end
    map_wait(800);
    took = map_cycle[2 * BANK_WORDS] - release_cycle;
    $display("the map write held through rst_n was taken %0d cycles after it", took);
    if (took < 512 || took > 600)
      fail($sformatf("the map write held through rst_n was taken %0d cycles after it, not after the 512 of the clear", took));
    wait_clear();
    map_send(2 * BANK_WORDS + 1, 4 * BANK_WORDS + 1);
    map_wait(2000);

    // that strobe met logic in reset; the second of two strobes before a sample makes the frame
    report_stop = mark(1);
    wait_stopped(4'b1111, 100);
    for (int c = 0; c < CHANNELS; c++)
      expect_entries(c, 3 * ENTRIES_PER_INTERVAL);
    repeat (4) @(posedge clk);
    strobe(5);
    repeat (3) @(posedge clk);
    strobe(1);
    repeat (5) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++)
      array_stop[c] += SAMPLES_PER_INTERVAL;
    start_frame(4'b1111, 2);
    wait_entries(4'b1111, 20000);
    wait_reports(report_stop, 3000);

    // one report waits on rng_ready across the ring reset
    map_send(4 * BANK_WORDS + 1, 6 * BANK_WORDS + 1);
    map_wait(2000);
    rng_ready_mode = READY_LOW;
    report_stop = mark(2);
    for (int c = 0; c < CHANNELS; c++)
      expect_entries(c, 2 * ENTRIES_PER_INTERVAL);
    start_frame(4'b1111, 2);
    wait_stopped(4'b1111, 20000);
    for (int c = 0; c < CHANNELS; c++)
      filler_on[c] = 1'b1;
    strobe(8);
    wait_entries(4'b1111, 12000);
    repeat (300) @(posedge clk);
    reports_before = reports_received;

    // ring_rst_n alone; the map port goes on, and a packet follows in the first ring cycle after it
    fork
      begin
        assert_ring_rst();
        repeat (6) @(posedge ring_clk);
        ring_send(header_of(1'b0, node_of(1), REG_GAIN), 8'h5A, index);
        release_ring_rst();
      end
      begin
        for (int c = 0; c < CHANNELS; c++)
          fall_armed[c] = 1'b1;
        wait (!ring_rst_n);
        repeat (4) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++)
          expect_held[c] = 1'b1;
        map_send(6 * BANK_WORDS + 1, 6 * BANK_WORDS + 2);
        map_wait(300);
      end
    join
    for (int c = 0; c < CHANNELS; c++)
      $display("smp_ready of channel %0d fell at the %0d-th rising clk edge after ring_rst_n", c,
               fall_cycle[c] - ring_rst_cycle);
    ring_sent_cycle(index, taken);
    ring_wait_cycle(taken + 9);
    passed = ring_out_history[(taken + 7) % 64] === {1'b1, header_of(1'b0, node_of(1), REG_GAIN)}
             && ring_out_history[(taken + 8) % 64] === {1'b0, 8'h5A};
    if (passed)
      $display("the packet in the first ring cycle after ring_rst_n was taken");
    else
      $display("the packet in the first ring cycle after ring_rst_n was lost");
    ring_expect(node_of(1), REG_GAIN, passed ? 8'h5A : 8'h00, "packet in the first cycle after ring_rst_n");
    ring_expect(NODE_GLOBAL, REG_REPORT_COUNT, 8'h10, "REPORT_COUNT after ring_rst_n");
    for (int c = 0; c < CHANNELS; c++) begin
      ring_expect(node_of(c), REG_CTRL, CTRL_RESET, "CTRL after ring_rst_n");
      ring_expect(node_of(c), REG_STATUS, STATUS_HELD, "STATUS after ring_rst_n");
    end
    if (reports_received != reports_before)
      fail("a report was taken while rng_ready was low");
    rng_ready_mode = READY_HIGH;
    wait_reports(report_stop, 500);

    // new streams after the ring reset; the tables kept their sums
    hold_filler(4'b1111);
    map_send(6 * BANK_WORDS + 2, 8 * BANK_WORDS + 2);
    map_wait(2000);
    report_stop = mark(3);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_entries(c, 2 * ENTRIES_PER_INTERVAL);
      expect_held[c] = 1'b0;
    end
    release_channels(4'b1111, CTRL_RUN_LOOP);
    start_frame(4'b1111, 2);
    finish_traffic(20000);
  endtask

  task automatic check_reset_values();
    logic [7:0] value;
    ring_expect(NODE_GLOBAL, REG_ID, 8'h5C, "ID");
    ring_expect(NODE_GLOBAL, REG_BIST_CTRL, 8'h00, "BIST_CTRL after reset");
    ring_expect(NODE_GLOBAL, REG_BIST_STATUS, 8'h00, "BIST_STATUS after reset");
    ring_expect(NODE_GLOBAL, REG_BIST_FAIL0, 8'h00, "BIST_FAIL0 after reset");
    ring_expect(NODE_GLOBAL, REG_BIST_FAIL1, 8'h00, "BIST_FAIL1 after reset");
    ring_expect(NODE_GLOBAL, REG_BIST_TESTED0, 8'h00, "BIST_TESTED0 after reset");
    ring_expect(NODE_GLOBAL, REG_BIST_TESTED1, 8'h00, "BIST_TESTED1 after reset");
    ring_expect(NODE_GLOBAL, REG_REPORT_COUNT, 8'h10, "REPORT_COUNT after reset");
    ring_expect(NODE_GLOBAL, 4'd9, 8'h00, "missing global register");
    for (int c = 0; c < CHANNELS; c++) begin
      ring_expect(node_of(c), REG_CTRL, CTRL_RESET, "CTRL after reset");
      ring_expect(node_of(c), REG_GAIN, 8'h00, "GAIN after reset");
      ring_expect(node_of(c), REG_PHASE, 8'h80, "PHASE after reset");
      ring_expect(node_of(c), REG_STATUS, STATUS_HELD, "STATUS after reset");
      ring_expect(node_of(c), REG_FRAMES, 8'h00, "FRAMES after reset");
      ring_expect(node_of(c), 4'd5, 8'h00, "missing channel register");
    end
    ring_read_data(3'd5, 4'd0, 8'hA5, value);
    if (value !== 8'hA5)
      fail($sformatf("a read of node 5 came back with %h, not unchanged", value));
    ring_write(NODE_GLOBAL, REG_ID, 8'h00);
    for (int c = 0; c < CHANNELS; c++)
      ring_raw(1'b1, header_of(1'b0, node_of(c), REG_GAIN));
    ring_raw(1'b1, header_of(1'b0, NODE_GLOBAL, REG_REPORT_COUNT));
    ring_raw(1'b1, header_of(1'b0, NODE_GLOBAL, REG_ID));
    ring_raw(1'b0, 8'hC3);
    ring_settle();
    ring_expect(NODE_GLOBAL, REG_REPORT_COUNT, 8'h10, "REPORT_COUNT after a header followed by a header");
    for (int c = 0; c < CHANNELS; c++)
      ring_expect(node_of(c), REG_GAIN, 8'h00, "GAIN after a header followed by a header");
    ring_raw(1'b1, header_of(1'b0, node_of(1), REG_GAIN));
    ring_raw(1'b1, header_of(1'b0, node_of(0), REG_GAIN));
    ring_raw(1'b0, 8'h33);
    ring_settle();
    ring_expect(NODE_GLOBAL, REG_ID, 8'h5C, "ID after a write");
    ring_expect(node_of(1), REG_GAIN, 8'h00, "GAIN after a header followed by a header");
    ring_expect(node_of(0), REG_GAIN, 8'h33, "GAIN written by the second header");
    ring_write(node_of(0), REG_GAIN, 8'h00);
  endtask

  // a checked frame of one interval on every channel
  task automatic checked_frame(input int reports, input int pre);
    report_stop = reports;
    for (int c = 0; c < CHANNELS; c++) begin
      array_stop[c] += pre;
      expect_entries(c, ENTRIES_PER_INTERVAL);
    end
    start_frame(4'b1111, 1);
    wait_entries(4'b1111, 12000);
    wait_reports(report_stop, 3000);
  endtask

  task automatic filler_frame();
    wait_stopped(4'b1111, 2000);
    for (int c = 0; c < CHANNELS; c++)
      filler_on[c] = 1'b1;
    strobe(8);
    repeat (200) @(posedge clk);
  endtask

  // resets at their minimum lengths: together from the run's start state, alone in traffic,
  // and in each cycle of a ring-to-clk transfer
  task automatic test_reset_min();
    int index;
    int taken;
    longint target;
    logic [7:0] value;
    watchdog_limit = 140000;
    fork
      begin
        repeat (8) @(posedge clk);
        release_rst();
      end
      begin
        repeat (4) @(posedge ring_clk);
        release_ring_rst();
        repeat (4) @(negedge ring_clk);
      end
      begin
        repeat (2) @(posedge clk);
        checks_on = 1'b1;
      end
    join
    for (int c = 0; c < CHANNELS; c++)
      expect_held[c] = 1'b1;
    wait_clear();
    check_reset_values();
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    for (int c = 0; c < CHANNELS; c++) begin
      period[c] = 2;
      expect_held[c] = 1'b0;
    end
    release_channels(4'b1111, CTRL_RUN_LOOP);
    checked_frame(mark(0), PRE_SAMPLES);

    // rst_n alone
    filler_frame();
    assert_rst(4.4);
    repeat (8) @(posedge clk);
    hold_filler(4'b1111);
    release_rst();
    wait_clear();
    map_send(2 * BANK_WORDS, 4 * BANK_WORDS);
    map_wait(2000);
    checked_frame(mark(1), 0);

    // ring_rst_n alone
    filler_frame();
    fork
      begin
        assert_ring_rst();
        repeat (4) @(posedge ring_clk);
        release_ring_rst();
        repeat (4) @(negedge ring_clk);
      end
      begin
        repeat (4) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++)
          expect_held[c] = 1'b1;
      end
    join
    ring_expect(node_of(0), REG_CTRL, CTRL_RESET, "CTRL after ring_rst_n");
    hold_filler(4'b1111);
    for (int c = 0; c < CHANNELS; c++)
      expect_held[c] = 1'b0;
    release_channels(4'b1111, CTRL_RUN_LOOP);
    checked_frame(mark(2), 0);

    // channel holds of about 2 ring cycles, the shortest that a hold and a release packet allow
    filler_frame();
    for (int c = 0; c < CHANNELS; c++) begin
      fall_armed[c] = 1'b1;
      ring_write(node_of(c), REG_CTRL, CTRL_RUN_LOOP | CTRL_HOLD);
      ring_write(node_of(c), REG_CTRL, CTRL_RUN_LOOP);
    end
    ring_settle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (fall_armed[c])
        fail($sformatf("smp_ready of channel %0d did not fall in a short hold", c));
      fall_armed[c] = 1'b0;
      filler_on[c] = 1'b0;
    end
    checked_frame(mark(3), PRE_SAMPLES);

    // rst_n in each cycle of a CTRL transfer of channel 1, which alternates between run and hold
    release_channels(4'b1101, CTRL_RESET);
    for (int step = 0; step < 36; step++) begin
      value = step[0] ? CTRL_RESET : CTRL_RUN;
      ring_write_index(node_of(1), REG_CTRL, value, index);
      ring_sent_cycle(index, taken);
      target = ring_edge_clk[taken % 64] + 6 + step;
      while (cycle < target)
        @(posedge clk);
      #(1.7);
      rst_n = 1'b0;
      rst_low_since = cycle;
      repeat (8) @(posedge clk);
      release_rst();
      ring_settle();
      repeat (8) @(posedge clk);
      if (smp_ready[1] !== (value == CTRL_RUN))
        fail($sformatf("channel 1 after rst_n %0d cycles into a CTRL transfer: smp_ready %b with CTRL %h",
                       step, smp_ready[1], value));
    end

    // ring_rst_n in each cycle of a CTRL transfer that releases channel 1
    for (int step = 0; step < 36; step++) begin
      expect_held[1] = 1'b0;
      ring_write_index(node_of(1), REG_CTRL, CTRL_RUN, index);
      ring_sent_cycle(index, taken);
      target = ring_edge_clk[taken % 64] + 6 + step;
      while (cycle < target)
        @(posedge clk);
      fork
        begin
          #(1.3);
          ring_rst_n = 1'b0;
          ring_latency_errors_on = 1'b0;
          repeat (4) @(posedge ring_clk);
          release_ring_rst();
          repeat (4) @(negedge ring_clk);
        end
        begin
          repeat (4) @(posedge clk);
          for (int c = 0; c < CHANNELS; c++)
            expect_held[c] = 1'b1;
        end
      join
    end

    for (int c = 0; c < CHANNELS; c++)
      expect_held[c] = 1'b0;
    wait_clear();
    map_send(4 * BANK_WORDS, 6 * BANK_WORDS);
    map_wait(2000);
    release_channels(4'b1111, CTRL_RUN_LOOP);
    checked_frame(mark(4), PRE_SAMPLES);
    finish_traffic(3000);
  endtask

  // reports and then channel 0 symbols held off until the sample ports push back
  bit stalls_done;

  task automatic stall_schedule();
    longint start;
    fork
      begin
        wait (strobes_sent >= 2);
        for (int c = 0; c < CHANNELS; c++)
          ready_seen_low[c] = 1'b0;
        rng_offered_unready = 1'b0;
        rng_ready_mode = READY_LOW;
        start = cycle;
        while (!(ready_seen_low[0] && ready_seen_low[2] && ready_seen_low[3]) && cycle - start < 30000)
          @(posedge clk);
        if (!(ready_seen_low[0] && ready_seen_low[2] && ready_seen_low[3]))
          fail("smp_ready did not fall on every channel while rng_ready was low");
        repeat (500) @(posedge clk);
        if (!rng_offered_unready)
          fail("no report was offered while rng_ready was low");
        rng_ready_mode = READY_HIGH;
      end
      begin
        wait (strobes_sent >= 5);
        sym_offered_unready[3] = 1'b0;
        sym_ready_mode[3] = READY_LOW;
        repeat (4000) @(posedge clk);
        if (!sym_offered_unready[3])
          fail("channel 3 offered no entry while its sym_ready was low");
        sym_ready_mode[3] = READY_HIGH;
      end
    join
    wait (strobes_sent >= 7);
    ready_seen_low[0] = 1'b0;
    sym_offered_unready[0] = 1'b0;
    sym_ready_mode[0] = READY_LOW;
    start = cycle;
    while (!ready_seen_low[0] && cycle - start < 30000)
      @(posedge clk);
    if (!ready_seen_low[0])
      fail("smp_ready of channel 0 did not fall while its sym_ready was low");
    if (!sym_offered_unready[0])
      fail("channel 0 offered no entry while its sym_ready was low");
    repeat (500) @(posedge clk);
    sym_ready_mode[0] = READY_HIGH;
    stalls_done = 1'b1;
  endtask

  // long backpressure on sym_ready and rng_ready, then a map load during lookups with a gap before the next frame
  task automatic test_backpressure();
    longint last_entry;
    watchdog_limit = 180000;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd6);
    release_channels(4'b1111, CTRL_RUN_LOOP);
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);

    report_stop = counts[COUNT_REPORTS];
    for (int c = 0; c < CHANNELS; c++) begin
      period[c] = c == 1 ? 1 : 0;
      array_stop[c] = PRE_SAMPLES;
      expect_entries(c, counts[COUNT_ENTRIES + c]);
    end
    sym_ready_mode[1] = READY_RANDOM;
    stalls_done = 1'b0;
    fork
      stall_schedule();
    join_none
    for (int frame = 0; frame < 10; frame++)
      start_frame(4'b1111, 1);
    wait (stalls_done);

    // frame 10's strobe seals frame 9, and its samples wait for the map; frame 10's grants go to bank 0
    // while frame 9 is looked up in bank 1, and a write to bank 1 waits for frame 9
    wait_stopped(4'b1111, 40000);
    repeat (4) @(posedge clk);
    strobe(1);
    while (entry_next[0] <= 9 * ENTRIES_PER_INTERVAL)
      @(posedge clk);
    for (int c = 0; c < CHANNELS; c++)
      sym_ready_mode[c] = READY_SPARSE;
    map_send(2 * BANK_WORDS, 3 * BANK_WORDS);
    map_wait(3000);
    repeat (2) @(posedge clk);
    map_send(3 * BANK_WORDS, 3 * BANK_WORDS + 1);
    wait_entry_count(4'b1111, 10 * ENTRIES_PER_INTERVAL, 20000);
    sym_ready_mode[0] = READY_HIGH;
    sym_ready_mode[1] = READY_RANDOM;
    sym_ready_mode[2] = READY_HIGH;
    sym_ready_mode[3] = READY_HIGH;
    map_wait(2000);
    last_entry = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (entry_cycle[c * ENTRY_DEPTH + 10 * ENTRIES_PER_INTERVAL - 1] > last_entry)
        last_entry = entry_cycle[c * ENTRY_DEPTH + 10 * ENTRIES_PER_INTERVAL - 1];
      if (map_cycle[3 * BANK_WORDS] < entry_cycle[c * ENTRY_DEPTH + 10 * ENTRIES_PER_INTERVAL - 9])
        fail($sformatf("a map write to bank 1 was taken while channel %0d still sent frame 9", c));
    end
    if (map_cycle[2 * BANK_WORDS] > last_entry)
      fail("no write to the free bank was taken while frame 9 was being looked up");

    for (int c = 0; c < CHANNELS; c++)
      array_stop[c] += SAMPLES_PER_INTERVAL;
    start_frame(4'b1111, 1);
    finish_traffic(20000);
  endtask

  task automatic bist_run(input logic [7:0] tested0, input logic [7:0] tested1);
    longint start;
    ring_write(NODE_GLOBAL, REG_BIST_CTRL, 8'h01);
    ring_settle();
    start = cycle;
    bist_finish(start, 1'b0, tested0, tested1);
  endtask

  // polls a started BIST to its end and checks its results
  task automatic bist_finish(input longint start, input bit busy_seen, input logic [7:0] tested0,
                             input logic [7:0] tested1);
    logic [7:0] status;
    do begin
      repeat (400) @(posedge clk);
      ring_read(NODE_GLOBAL, REG_BIST_STATUS, status);
      busy_seen |= status[1];
      if (status[1] === 1'b1 && status[0] !== 1'b0)
        fail("BIST_STATUS shows done while the BIST runs");
      if (cycle - start > 30000) begin
        fail("the BIST did not finish within 30000 cycles");
        break;
      end
    end while (status[0] !== 1'b1);
    $display("BIST finished after about %0d cycles", cycle - start);
    if (!busy_seen)
      fail("BIST_STATUS never showed busy");
    ring_expect(NODE_GLOBAL, REG_BIST_STATUS, 8'h05, "BIST_STATUS after the run");
    ring_expect(NODE_GLOBAL, REG_BIST_CTRL, 8'h00, "BIST_CTRL after the run");
    ring_expect(NODE_GLOBAL, REG_BIST_FAIL0, 8'h00, "BIST_FAIL0");
    ring_expect(NODE_GLOBAL, REG_BIST_FAIL1, 8'h00, "BIST_FAIL1");
    ring_expect(NODE_GLOBAL, REG_BIST_TESTED0, tested0, "BIST_TESTED0");
    ring_expect(NODE_GLOBAL, REG_BIST_TESTED1, tested1, "BIST_TESTED1");
  endtask

  // a BIST with a CTRL write to channel c well inside its run, after which the channel must keep the
  // state that CTRL.powered gave it at the start
  task automatic bist_run_ctrl_write(input int c, input logic [7:0] ctrl, input logic [7:0] status_during,
                                     input logic [7:0] tested0, input logic [7:0] tested1);
    logic [7:0] status;
    longint start;
    ring_write(NODE_GLOBAL, REG_BIST_CTRL, 8'h01);
    ring_settle();
    start = cycle;
    repeat (3000) @(posedge clk);
    ring_read(NODE_GLOBAL, REG_BIST_STATUS, status);
    if (status[1:0] !== 2'b10)
      fail($sformatf("BIST_STATUS reads %h before the CTRL write to channel %0d, expected busy", status, c));

    ring_write(node_of(c), REG_CTRL, ctrl);
    ring_settle();
    ring_expect(node_of(c), REG_STATUS, status_during,
                $sformatf("channel %0d after CTRL %h was written during the BIST", c, ctrl));

    // the STATUS check above counts only if the run was still going after it
    ring_read(NODE_GLOBAL, REG_BIST_STATUS, status);
    if (status[1:0] !== 2'b10)
      fail($sformatf("BIST_STATUS reads %h after the CTRL write to channel %0d, expected busy", status, c));
    bist_finish(start, 1'b1, tested0, tested1);
  endtask

  task automatic power_up_in_order(input int c, input logic [7:0] ctrl);
    ring_write(node_of(c), REG_CTRL, CTRL_RESET);
    ring_settle();
    repeat (4) @(posedge clk);
    ring_write(node_of(c), REG_CTRL, CTRL_RUN | CTRL_HOLD);
    ring_settle();
    ring_expect(node_of(c), REG_STATUS, STATUS_IN_RESET, "isolation removed, reset held");
    expect_held[c] = 1'b0;
    ring_write(node_of(c), REG_CTRL, ctrl);
    ring_settle();
    repeat (4) @(posedge clk);
    if (smp_ready[c] !== 1'b1)
      fail($sformatf("channel %0d does not take samples after its power-up", c));
  endtask

  task automatic power_down_in_order(input int c, input logic [7:0] ctrl);
    ring_write(node_of(c), REG_CTRL, ctrl | CTRL_HOLD);
    ring_settle();
    expect_held[c] = 1'b1;
    ring_expect(node_of(c), REG_STATUS, STATUS_IN_RESET, "held before isolation");
    ring_write(node_of(c), REG_CTRL, ctrl | CTRL_HOLD | CTRL_ISOLATE);
    ring_write(node_of(c), REG_CTRL, (ctrl | CTRL_HOLD | CTRL_ISOLATE) & ~CTRL_CLOCK_ON);
    ring_write(node_of(c), REG_CTRL, (ctrl | CTRL_HOLD | CTRL_ISOLATE) & ~(CTRL_CLOCK_ON | CTRL_POWERED));
    ring_settle();
    ring_expect(node_of(c), REG_STATUS, STATUS_HELD, "powered down");
  endtask

  // channel power-down and power-up through the ring, and the chanoff state with the top running
  task automatic test_power();
    watchdog_limit = 100000;
    reset_both();
    for (int c = 0; c < CHANNELS; c++)
      expect_held[c] = 1'b1;
    wait_clear();
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);

    power_up_in_order(0, CTRL_RUN);
    power_up_in_order(3, CTRL_RUN_LOOP);
    // hold cleared before isolation, which the channel control puts back in order
    ring_write(node_of(1), REG_CTRL, CTRL_RUN | CTRL_ISOLATE);
    ring_settle();
    ring_expect(node_of(1), REG_STATUS, STATUS_HELD, "hold cleared while isolated");
    expect_held[1] = 1'b0;
    ring_write(node_of(1), REG_CTRL, CTRL_RUN);
    // hold and isolation cleared in one write
    expect_held[2] = 1'b0;
    ring_write(node_of(2), REG_CTRL, CTRL_RUN);
    ring_settle();
    for (int c = 0; c < CHANNELS; c++)
      ring_expect(node_of(c), REG_STATUS, 8'h00, "running after power-up");

    report_stop = mark(0);
    for (int c = 0; c < CHANNELS; c++) begin
      array_stop[c] = PRE_SAMPLES;
      period[c] = 2;
      expect_entries(c, 2 * ENTRIES_PER_INTERVAL);
    end
    start_frame(4'b1111, 2);
    wait_entries(4'b1111, 20000);
    wait_reports(report_stop, 3000);

    power_down_in_order(0, CTRL_RUN);
    power_down_in_order(3, CTRL_RUN_LOOP);
    // isolation set with hold at 0: the channel control resets first
    ring_write(node_of(1), REG_CTRL, CTRL_RUN | CTRL_ISOLATE);
    ring_settle();
    expect_held[1] = 1'b1;
    ring_expect(node_of(1), REG_STATUS, STATUS_HELD, "isolated with hold at 0");
    ring_write(node_of(1), REG_CTRL, CTRL_HOLD | CTRL_ISOLATE);
    // everything in one write
    ring_write(node_of(2), REG_CTRL, CTRL_HOLD | CTRL_ISOLATE);
    ring_settle();
    expect_held[2] = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      ring_expect(node_of(c), REG_STATUS, STATUS_HELD, "chanoff");

    // chanoff: map loads, strobes and a BIST of the top's macros go on
    map_send(2 * BANK_WORDS, 3 * BANK_WORDS);
    map_wait(1000);
    strobe(1);
    repeat (20) @(posedge clk);
    strobe(2);
    bist_run(8'h00, 8'h70);
    for (int c = 0; c < CHANNELS; c++) begin
      ring_expect(node_of(c), REG_STATUS, STATUS_HELD, "chanoff after the BIST");
      ring_expect(node_of(c), REG_PHASE, 8'h80, "phase in chanoff");
    end

    // the BIST left the memories without valid data; rst_n clears them
    assert_rst(2.7);
    repeat (16) @(posedge clk);
    release_rst();
    wait_clear();
    map_send(3 * BANK_WORDS, 5 * BANK_WORDS);
    map_wait(2000);

    for (int c = 0; c < CHANNELS; c++)
      power_up_in_order(c, c == 3 ? CTRL_RUN_LOOP : CTRL_RUN);
    report_stop = mark(1);
    for (int c = 0; c < CHANNELS; c++)
      expect_entries(c, 2 * ENTRIES_PER_INTERVAL);
    for (int c = 0; c < CHANNELS; c++)
      array_stop[c] += PRE_SAMPLES;
    start_frame(4'b1111, 2);
    finish_traffic(20000);
  endtask

  // BIST of every macro right after both resets, then a BIST started during traffic
  task automatic test_bist();
    longint start;
    longint asked;
    longint busy_asked;
    logic [7:0] status;
    watchdog_limit = 120000;
    reset_both();
    for (int c = 0; c < CHANNELS; c++)
      expect_held[c] = 1'b1;
    bist_run(8'hFF, 8'h7F);
    for (int c = 0; c < CHANNELS; c++)
      ring_expect(node_of(c), REG_STATUS, STATUS_HELD, "back in the CTRL state after the BIST");

    // a second run with channel 2 marked unpowered replaces the first run's results
    ring_write(node_of(2), REG_CTRL, CTRL_RESET & ~CTRL_POWERED);
    ring_settle();
    bist_run(8'h3F, 8'h7E);
    ring_write(node_of(2), REG_CTRL, CTRL_RESET);
    ring_settle();

    // CTRL.powered is taken at the start: cleared during the run, channel 1 stays held with isolation
    // off and its macros read as tested
    bist_run_ctrl_write(1, CTRL_RESET & ~CTRL_POWERED, STATUS_IN_RESET, 8'hFF, 8'h7F);
    ring_write(node_of(1), REG_CTRL, CTRL_RESET);
    ring_settle();

    // set during the run, channel 3 stays isolated and skipped
    ring_write(node_of(3), REG_CTRL, CTRL_RESET & ~CTRL_POWERED);
    ring_settle();
    bist_run_ctrl_write(3, CTRL_RESET, STATUS_HELD, 8'hFF, 8'h71);
    for (int c = 0; c < CHANNELS; c++)
      ring_expect(node_of(c), REG_STATUS, STATUS_HELD, "back in the CTRL state after the BIST");

    // the BIST left the memories without valid data; rst_n clears them
    assert_rst(3.3);
    repeat (16) @(posedge clk);
    release_rst();
    wait_clear();
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_held[c] = 1'b0;
      period[c] = 2;
    end
    release_channels(4'b1111, CTRL_RUN_LOOP);
    checked_frame(mark(0), PRE_SAMPLES);

    // a BIST during a frame of filler: channels held for its run, map writes paused
    filler_frame();
    for (int c = 0; c < CHANNELS; c++)
      fall_armed[c] = 1'b1;
    ring_write(NODE_GLOBAL, REG_BIST_CTRL, 8'h01);
    ring_settle();
    start = cycle;
    while ((fall_armed[0] || fall_armed[1] || fall_armed[2] || fall_armed[3]) && cycle - start < 100)
      @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      if (fall_armed[c])
        fail($sformatf("channel %0d went on taking samples after the BIST started", c));
      fall_armed[c] = 1'b0;
      rise_armed[c] = 1'b1;
    end
    map_send(2 * BANK_WORDS, 2 * BANK_WORDS + 1);
    busy_asked = start;
    do begin
      repeat (400) @(posedge clk);
      asked = cycle;
      ring_read(NODE_GLOBAL, REG_BIST_STATUS, status);
      if (status[1] === 1'b1) begin
        busy_asked = asked;
        if (map_next != 2 * BANK_WORDS)
          fail("a map write was taken while the BIST ran");
      end
      if (cycle - start > 30000) begin
        fail("the BIST did not finish within 30000 cycles");
        break;
      end
    end while (status[0] !== 1'b1);
    for (int c = 0; c < CHANNELS; c++)
      if (!rise_armed[c] && rise_cycle[c] < busy_asked)
        fail($sformatf("channel %0d took samples again while the BIST still ran", c));
    ring_expect(NODE_GLOBAL, REG_BIST_STATUS, 8'h05, "BIST_STATUS after a run during traffic");
    ring_expect(NODE_GLOBAL, REG_BIST_TESTED0, 8'hFF, "BIST_TESTED0 after a run during traffic");
    ring_expect(NODE_GLOBAL, REG_BIST_TESTED1, 8'h7F, "BIST_TESTED1 after a run during traffic");
    map_wait(400);

    // the channels return to their CTRL state, running, and take filler again
    start = cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      while (last_transfer[c] <= start && cycle - start < 200)
        @(posedge clk);
      if (last_transfer[c] <= start)
        fail($sformatf("channel %0d took no sample after the BIST", c));
      filler_on[c] = 1'b0;
    end
    assert_rst(1.9);
    repeat (16) @(posedge clk);
    release_rst();
    wait_clear();
    map_send(2 * BANK_WORDS + 1, 4 * BANK_WORDS + 1);
    map_wait(2000);
    checked_frame(mark(1), PRE_SAMPLES);
    finish_traffic(3000);
  endtask

  // map writes of the next count case words
  task automatic map_more(input int count);
    map_send(map_stop, map_stop + count);
  endtask

  // the next expected PHASE values, once the last frame's update has crossed to the ring
  int phase_next;

  task automatic expect_phases(input logic [3:0] channels, input string what);
    repeat (16) @(posedge clk);
    repeat (5) @(negedge ring_clk);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c]) begin
        ring_expect(node_of(c), REG_PHASE, phase_memory[phase_next], $sformatf("phase of channel %0d %s", c, what));
        phase_next++;
      end
  endtask

  // a checked frame on the listed channels
  task automatic checked_frame_on(input logic [3:0] channels, input int intervals, input int reports,
                                  input int pre);
    report_stop = reports;
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c]) begin
        array_stop[c] += pre;
        expect_entries(c, intervals * ENTRIES_PER_INTERVAL);
      end
    start_frame(channels, intervals);
    wait_entries(channels, 6000 + 3000 * intervals);
    wait_reports(report_stop, 3000);
  endtask

  // waits until no channel has sent an entry for 64 cycles
  task automatic wait_stall(input string what);
    int seen [CHANNELS];
    int quiet;
    longint start;
    start = cycle;
    quiet = 0;
    while (quiet < 64) begin
      for (int c = 0; c < CHANNELS; c++)
        seen[c] = entries_taken[c];
      @(posedge clk);
      quiet++;
      for (int c = 0; c < CHANNELS; c++)
        if (entries_taken[c] != seen[c])
          quiet = 0;
      if (cycle - start > 3000) begin
        fail($sformatf("the entry streams did not stop within 3000 cycles %s", what));
        break;
      end
    end
  endtask

  // a write held for its bank is taken once every channel's frame of that bank has left, and not much later
  task automatic check_held_write(input int word, input int first, input int count, input longint offered,
                                  input string what);
    longint latest;
    latest = offered;
    wait_entry_count(4'b1111, first + count, 20000);
    for (int c = 0; c < CHANNELS; c++) begin
      if (entry_cycle[c * ENTRY_DEPTH + first + count - 1] > latest)
        latest = entry_cycle[c * ENTRY_DEPTH + first + count - 1];
      if (map_cycle[word] < entry_cycle[c * ENTRY_DEPTH + first + count - 9])
        fail($sformatf("%s was taken while channel %0d still sent that bank's frame", what, c));
    end
    if (map_cycle[word] > latest + 100)
      fail($sformatf("%s was held %0d cycles after the bank's last frame had left", what, map_cycle[word] - latest));
  endtask

  // map case M1: each frame's grants differ from the last, frame n + 1's bank is loaded while frame n runs,
  // and its writes wait for frame n - 1 to leave, with each channel in turn the last to drain each bank;
  // a dropped mark holds no bank
  localparam int MAP_FRAMES = 12;
  localparam int MAP_LOADED = 10;

  task automatic test_map();
    int length [MAP_FRAMES];
    int first [MAP_FRAMES];
    int slow [MAP_LOADED];
    longint offered;
    length = '{2, 2, 3, 2, 2, 2, 2, 2, 2, 2, 1, 1};
    slow = '{0, 0, 2, 1, 0, 3, 3, 0, 1, 2};
    first[0] = 0;
    for (int frame = 1; frame < MAP_FRAMES; frame++)
      first[frame] = first[frame - 1] + length[frame - 1] * ENTRIES_PER_INTERVAL;
    watchdog_limit = 250000;
    phase_next = 0;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd8);
    for (int c = 0; c < CHANNELS; c++)
      ring_write(node_of(c), REG_GAIN, 8'(mark(c)));
    release_channels(4'b0011, CTRL_RUN_LOOP);
    release_channels(4'b1100, CTRL_RUN);
    map_send(0, BANK_WORDS);
    map_wait(1000);

    report_stop = counts[COUNT_REPORTS];
    for (int c = 0; c < CHANNELS; c++) begin
      period[c] = 0;
      array_stop[c] = PRE_SAMPLES;
      expect_entries(c, counts[COUNT_ENTRIES + c]);
    end

    // frame 0 on bank 0 while bank 1 takes frame 1's grants
    start_frame(4'b1111, length[0]);
    map_more(BANK_WORDS);
    map_wait(2000);
    for (int c = 0; c < CHANNELS; c++)
      if (entry_next[c] != 0)
        fail($sformatf("bank 1 was loaded only after channel %0d began to send frame 0", c));

    // frame n + 1's grants wait for every channel's frame n - 1, channel slow[n + 1] the last to send it
    for (int frame = 1; frame < MAP_LOADED; frame++) begin
      start_frame(4'b1111, length[frame]);
      if (frame + 1 < MAP_LOADED) begin
        sym_ready_mode[slow[frame + 1]] = READY_SPARSE;
        offered = cycle;
        map_more(BANK_WORDS);
        map_wait(12000);
        sym_ready_mode[slow[frame + 1]] = READY_HIGH;
        check_held_write((frame + 1) * BANK_WORDS, first[frame - 1], length[frame - 1] * ENTRIES_PER_INTERVAL,
                         offered, $sformatf("frame %0d's first map write", frame + 1));
      end
    end

    // frame 10's strobe comes while every channel takes frame 9
    for (int c = 0; c < CHANNELS; c++)
      while (array_next[c] < array_stop[c] - SAMPLES_PER_INTERVAL)
        @(posedge clk);
    strobe(1);
    for (int c = 0; c < CHANNELS; c++)
      if (array_next[c] >= array_stop[c] - 4)
        fail($sformatf("channel %0d had taken frame 9 before frame 10's strobe", c));

    // with frame 8 sent and frame 10 dropped, bank 0 is free
    wait_entry_count(4'b1111, first[MAP_LOADED - 1], 20000);
    offered = cycle;
    map_more(BANK_WORDS);
    map_wait(1500);
    if (map_cycle[MAP_LOADED * BANK_WORDS] > offered + 50)
      fail($sformatf("a write to bank 0 waited %0d cycles with no frame of bank 0 left",
                     map_cycle[MAP_LOADED * BANK_WORDS] - offered));

    start_frame(4'b1111, length[MAP_LOADED]);
    start_frame(4'b1111, length[MAP_LOADED + 1]);
    finish_traffic(30000);

    for (int c = 0; c < CHANNELS; c++) begin
      ring_expect(node_of(c), REG_STATUS, 8'h01, "dropped mark of frame 10");
      ring_expect(node_of(c), REG_FRAMES, c < 2 ? 8'(MAP_FRAMES) : 8'd0, "frames with a phase update");
    end
    expect_phases(4'b1111, "after the map frames");
  endtask

  // register settings against resets and traffic: GAIN written around rst_n and ring_rst_n, a held channel
  // with its clock stopped, REPORT_COUNT changed between frames, and a hold while the stalled timing
  // accumulator holds the channel's entries
  localparam int MARK_GAINS = 0;
  localparam int MARK_LOST_GAINS = 4;
  localparam int MARK_LATE_GAINS = 8;
  localparam int MARK_REPORT_COUNTS = 12;
  localparam int MARK_REPORTS = 18;
  localparam int REPORT_COUNT_LENGTHS [6] = '{4, 8, 3, 5, 8, 6};
  localparam int CUT_CHANNEL = 3;
  localparam int CUT_FROM = 8;

  task automatic test_settings();
    int index [CHANNELS];
    int base [CHANNELS];
    int taken;
    int reports;
    watchdog_limit = 300000;
    reports = MARK_REPORTS;
    phase_next = 0;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    for (int c = 0; c < CHANNELS; c++)
      period[c] = 2;
    release_channels(4'b1111, CTRL_RUN_LOOP);
    checked_frame(mark(reports++), PRE_SAMPLES);

    // rst_n comes while the GAIN writes cross to clk; the clk side reloads them after it
    for (int c = 0; c < CHANNELS; c++)
      ring_write_index(node_of(c), REG_GAIN, 8'(mark(MARK_GAINS + c)), index[c]);
    ring_sent_cycle(index[1] + 1, taken);
    assert_rst(2.3);
    repeat (8) @(posedge clk);
    release_rst();
    wait_clear();
    map_more(2 * BANK_WORDS);
    map_wait(2000);
    checked_frame(mark(reports++), PRE_SAMPLES);
    expect_phases(4'b1111, "after GAIN writes through rst_n");
    for (int c = 0; c < CHANNELS; c++)
      ring_expect(node_of(c), REG_GAIN, 8'(mark(MARK_GAINS + c)), "GAIN written through rst_n");

    // ring_rst_n just after GAIN writes reach the nodes, before channel 3's crosses to clk
    for (int c = 0; c < CHANNELS; c++)
      ring_write_index(node_of(c), REG_GAIN, 8'(mark(MARK_LOST_GAINS + c)), index[c]);
    ring_sent_cycle(index[3] + 1, taken);
    ring_wait_cycle(taken + 5);
    fork
      begin
        assert_ring_rst();
        repeat (4) @(posedge ring_clk);
        release_ring_rst();
        repeat (4) @(negedge ring_clk);
      end
      begin
        wait (ring_rst_n === 1'b0);
        repeat (3) @(posedge clk);
        for (int c = 0; c < CHANNELS; c++)
          expect_held[c] = 1'b1;
      end
    join
    ring_expect(NODE_GLOBAL, REG_REPORT_COUNT, 8'h10, "REPORT_COUNT after ring_rst_n");
    for (int c = 0; c < CHANNELS; c++) begin
      ring_expect(node_of(c), REG_GAIN, 8'h00, "GAIN after ring_rst_n");
      expect_held[c] = 1'b0;
    end
    release_channels(4'b1111, CTRL_RUN_LOOP);
    checked_frame(mark(reports++), PRE_SAMPLES);
    expect_phases(4'b1111, "with the GAIN left by ring_rst_n");
    for (int c = 0; c < CHANNELS; c++)
      ring_expect(node_of(c), REG_FRAMES, 8'd1, "frames after ring_rst_n");

    // channel 1 held with its partition clock stopped, then isolated, then run again
    ring_write(node_of(1), REG_CTRL, CTRL_POWERED | CTRL_HOLD);
    ring_settle();
    expect_held[1] = 1'b1;
    ring_expect(node_of(1), REG_STATUS, STATUS_IN_RESET, "held with its clock stopped");
    checked_frame_on(4'b1101, 1, mark(reports++), PRE_SAMPLES);
    ring_write(node_of(1), REG_CTRL, CTRL_POWERED | CTRL_HOLD | CTRL_ISOLATE);
    ring_settle();
    ring_expect(node_of(1), REG_STATUS, STATUS_HELD, "isolated with its clock stopped");
    ring_expect(node_of(1), REG_PHASE, 8'h80, "phase with the clock stopped");
    expect_held[1] = 1'b0;
    ring_write(node_of(1), REG_CTRL, CTRL_RUN_LOOP);
    ring_settle();
    ring_expect(node_of(1), REG_STATUS, 8'h00, "running after its clock was stopped");
    checked_frame(mark(reports++), PRE_SAMPLES);

    // REPORT_COUNT changed between frames
    for (int c = 0; c < CHANNELS; c++)
      ring_write(node_of(c), REG_GAIN, 8'(mark(MARK_LATE_GAINS + c)));
    map_more(2 * BANK_WORDS);
    map_wait(2000);
    for (int step = 0; step < 6; step++) begin
      ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'(mark(MARK_REPORT_COUNTS + step)));
      ring_settle();
      checked_frame_on(4'b1111, REPORT_COUNT_LENGTHS[step], mark(reports++), PRE_SAMPLES);
    end

    // every run of two entries reports; reports held by rng_ready stall the tables while the queue is full
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd2);
    ring_settle();
    map_more(2 * BANK_WORDS);
    map_wait(2000);
    report_stop = mark(reports++);
    for (int c = 0; c < CHANNELS; c++) begin
      array_stop[c] += PRE_SAMPLES;
      base[c] = entry_stop[c];
      expect_entries(c, ENTRIES_PER_INTERVAL);
    end
    start_frame(4'b1111, 1);
    while (entry_next[0] < base[0] + 40)
      @(posedge clk);
    rng_offered_unready = 1'b0;
    rng_ready_mode = READY_LOW;
    wait_stall("with rng_ready low");
    repeat (300) @(posedge clk);
    if (!rng_offered_unready)
      fail("no report was offered while rng_ready was low");
    rng_ready_mode = READY_HIGH;
    wait_entries(4'b1111, 12000);
    wait_reports(report_stop, 3000);

    // channel 3 held while its symbol port is stalled in the middle of one modem's run, which the
    // accumulator goes on extending without a stall of its own
    report_stop = mark(reports++);
    for (int c = 0; c < CHANNELS; c++) begin
      array_stop[c] += PRE_SAMPLES;
      base[c] = entry_stop[c];
      expect_entries(c, ENTRIES_PER_INTERVAL);
    end
    start_frame(4'b1111, 1);
    while (entry_next[CUT_CHANNEL] < base[CUT_CHANNEL] + 2 * CUT_FROM + 8)
      @(posedge clk);
    rng_ready_mode = READY_LOW;
    sym_ready_mode[CUT_CHANNEL] = READY_LOW;
    wait_stall("before the hold");
    if (entry_next[CUT_CHANNEL] > base[CUT_CHANNEL] + ENTRIES_PER_INTERVAL - 8)
      fail("channel 3 sent its frame before its stall");

    // the hold withdraws the entry on offer at the stalled port
    steady_checks_on = 1'b0;
    ring_write(node_of(CUT_CHANNEL), REG_CTRL, CTRL_RUN_LOOP | CTRL_HOLD);
    ring_settle();
    expect_held[CUT_CHANNEL] = 1'b1;
    steady_checks_on = 1'b1;
    entry_stop[CUT_CHANNEL] = entry_next[CUT_CHANNEL];
    $display("channel 3 held after %0d entries of its frame", entry_next[CUT_CHANNEL] - base[CUT_CHANNEL]);
    rng_ready_mode = READY_HIGH;
    wait_entries(4'b0111, 12000);
    wait_reports(report_stop, 3000);
    ring_expect(node_of(CUT_CHANNEL), REG_PHASE, 8'h80, "phase of the channel held in its drain");

    // the cut frame had no later strobe, so its bank takes the write at once
    map_more(1);
    map_wait(300);
    entry_next[CUT_CHANNEL] = base[CUT_CHANNEL] + ENTRIES_PER_INTERVAL;
    entry_stop[CUT_CHANNEL] = entry_next[CUT_CHANNEL];
    expect_held[CUT_CHANNEL] = 1'b0;
    sym_ready_mode[CUT_CHANNEL] = READY_HIGH;
    ring_write(node_of(CUT_CHANNEL), REG_CTRL, CTRL_RUN_LOOP);
    ring_settle();
    checked_frame(mark(reports++), PRE_SAMPLES);
    expect_phases(4'b1111, "after the REPORT_COUNT and hold frames");
    finish_traffic(3000);
  endtask

  // every source offers its samples at one per 11.5 cycles from the next cycle on, lead samples first
  task automatic pace_sources(input int lead);
    @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      paced[c] = 1'b1;
      pace_origin[c] = cycle + 2;
      pace_base[c] = array_next[c];
      earliest[c] = cycle + 2;
      array_stop[c] = array_next[c] + lead;
    end
  endtask

  // strobes a frame once every channel has taken the last sample of the one before; a source offers the
  // new frame's first sample only after the strobe, so that no sample falls between the two frames
  task automatic next_frame(input int intervals, input int timeout);
    wait_stopped(4'b1111, timeout);
    strobe(intervals);
    for (int c = 0; c < CHANNELS; c++)
      array_stop[c] += intervals * SAMPLES_PER_INTERVAL;
  endtask

  // throughput with frames of 8 and 1 intervals back to back at the nominal sample rate
  localparam int MIXED_FRAMES = 10;
  localparam int LONG_FRAME = 0;
  localparam int SHORT_FRAME = 1;
  localparam int AFTER_LONG_FRAME = 2;

  task automatic test_mixed();
    int length [MIXED_FRAMES];
    int last_sample [MIXED_FRAMES];
    int first_entry [MIXED_FRAMES];
    longint latency;
    longint most [3];
    longint worst;
    int kind;
    int over;
    int worst_frame;
    int worst_channel;
    int waiting;
    length = '{8, 1, 1, 1, 1, 8, 8, 1, 1, 1};
    last_sample[0] = PRE_SAMPLES + length[0] * SAMPLES_PER_INTERVAL - 1;
    first_entry[0] = 0;
    for (int frame = 1; frame < MIXED_FRAMES; frame++) begin
      last_sample[frame] = last_sample[frame - 1] + length[frame] * SAMPLES_PER_INTERVAL;
      first_entry[frame] = first_entry[frame - 1] + length[frame - 1] * ENTRIES_PER_INTERVAL;
    end
    watchdog_limit = 150000;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd32);
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    release_channels(4'b1111, 8'h00);

    report_stop = counts[COUNT_REPORTS];
    for (int c = 0; c < CHANNELS; c++)
      expect_entries(c, counts[COUNT_ENTRIES + c]);
    pace_sources(PRE_SAMPLES);
    for (int frame = 0; frame < MIXED_FRAMES; frame++)
      next_frame(length[frame], 40000);
    finish_traffic(40000);

    // first entry after the last sample, by frame length and for a short frame after a long one
    most = '{0, 0, 0};
    over = 0;
    worst = 0;
    worst_frame = 0;
    worst_channel = 0;
    for (int frame = 0; frame < MIXED_FRAMES; frame++)
      for (int c = 0; c < CHANNELS; c++) begin
        latency = entry_cycle[c * ENTRY_DEPTH + first_entry[frame]] - sample_cycle[c * SAMPLE_DEPTH + last_sample[frame]];
        kind = length[frame] == 8 ? LONG_FRAME : frame > 0 && length[frame - 1] == 8 ? AFTER_LONG_FRAME : SHORT_FRAME;
        if (latency > 2944)
          over++;
        if (latency > most[kind])
          most[kind] = latency;
        if (latency > worst) begin
          worst = latency;
          worst_frame = frame;
          worst_channel = c;
        end
      end
    waiting = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (most_waiting[c] > waiting)
        waiting = most_waiting[c];
    $display("FIGURE mixed_long_frame_cycles %0d", most[LONG_FRAME]);
    $display("FIGURE mixed_short_frame_cycles %0d", most[SHORT_FRAME]);
    $display("FIGURE mixed_after_long_frame_cycles %0d", most[AFTER_LONG_FRAME]);
    $display("FIGURE mixed_samples_waiting %0d", waiting);
    if (over > 0)
      fail($sformatf("%0d of %0d frames sent their first entry more than 2944 cycles after their last sample, the latest %0d cycles in frame %0d of channel %0d",
                     over, MIXED_FRAMES * CHANNELS, worst, worst_frame, worst_channel));

    // a sample still waits when the next one is due, so the source falls behind its rate
    if (waiting > 1)
      fail($sformatf("up to %0d samples waited for smp_ready at one sample per 11.5 cycles (per channel %0d, %0d, %0d, %0d)",
                     waiting, most_waiting[0], most_waiting[1], most_waiting[2], most_waiting[3]));
  endtask

  // frames back to back with every minislot granted: frame n + 2's grants go to bank n mod 2 from the cycle
  // after frame n + 1's strobe, and must all be in before frame n + 2's first entry leaves at sym_
  localparam int MAPLOAD_MOST_FRAMES = 32;

  // marks: the frame count, each frame's length, its REPORT_COUNT and the reports expected by its end
  int mapload_frames;
  int mapload_first_entry [MAPLOAD_MOST_FRAMES + 1];

  function automatic int mapload_length(input int frame);
    return mark(1 + frame);
  endfunction

  function automatic int mapload_report_count(input int frame);
    return mark(1 + mapload_frames + frame);
  endfunction

  function automatic int mapload_reports(input int frame);
    return mark(1 + 2 * mapload_frames + frame);
  endfunction

  bit report_counts_done;

  // REPORT_COUNT of each frame, written once the frame before has left and given its reports
  task automatic report_counts_between_frames();
    for (int frame = 1; frame < mapload_frames; frame++) begin
      wait_entry_count(4'b1111, mapload_first_entry[frame], 40000);
      wait_reports(mapload_reports(frame - 1), 3000);
      repeat (100) @(posedge clk);
      ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'(mapload_report_count(frame)));
      ring_settle();
      for (int c = 0; c < CHANNELS; c++)
        if (entry_next[c] > mapload_first_entry[frame])
          fail($sformatf("REPORT_COUNT of frame %0d reached the clk domain after channel %0d began to send the frame",
                         frame, c));
    end
    report_counts_done = 1'b1;
  endtask

  task automatic test_mapload();
    longint start;
    int intervals;
    int words_in;
    int least;
    mapload_frames = mark(0);
    if (mapload_frames < 3 || mapload_frames > MAPLOAD_MOST_FRAMES) begin
      fail($sformatf("case %s has %0d frames, the test takes 3 to %0d", test_name, mapload_frames,
                     MAPLOAD_MOST_FRAMES));
      return;
    end
    intervals = 0;
    mapload_first_entry[0] = 0;
    for (int frame = 0; frame < mapload_frames; frame++) begin
      intervals += mapload_length(frame);
      mapload_first_entry[frame + 1] = intervals * ENTRIES_PER_INTERVAL;
    end
    watchdog_limit = 100000 + intervals * 2944;

    // a late map gives every later report to the wrong modem; the run goes on so that each frame's count is shown
    error_limit = 2000;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'(mapload_report_count(0)));
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    release_channels(4'b1111, 8'h00);

    report_stop = counts[COUNT_REPORTS];
    for (int c = 0; c < CHANNELS; c++)
      expect_entries(c, counts[COUNT_ENTRIES + c]);
    report_counts_done = 1'b0;
    fork
      report_counts_between_frames();
    join_none
    pace_sources(PRE_SAMPLES);
    for (int frame = 0; frame < mapload_frames; frame++) begin
      next_frame(mapload_length(frame), 40000);

      // the MAC offers the next frame's words behind any that still wait
      if (frame >= 1 && frame + 1 < mapload_frames)
        map_stop = (frame + 2) * BANK_WORDS;
    end
    map_wait(8000);
    finish_traffic(10000);
    wait (report_counts_done);

    // words taken before the frame's first entry leaves on any channel
    least = BANK_WORDS;
    for (int frame = 2; frame < mapload_frames; frame++) begin
      start = entry_cycle[mapload_first_entry[frame]];
      for (int c = 1; c < CHANNELS; c++)
        if (entry_cycle[c * ENTRY_DEPTH + mapload_first_entry[frame]] < start)
          start = entry_cycle[c * ENTRY_DEPTH + mapload_first_entry[frame]];
      words_in = 0;
      for (int word = frame * BANK_WORDS; word < (frame + 1) * BANK_WORDS; word++)
        if (word < map_next && map_cycle[word] < start)
          words_in++;
      $display("frame %0d of %0d intervals: %0d of %0d map words in before its first entry", frame,
               mapload_length(frame), words_in, BANK_WORDS);
      if (words_in < BANK_WORDS)
        fail($sformatf("frame %0d sent its first entry with %0d of its %0d map words in", frame, words_in, BANK_WORDS));
      if (words_in < least)
        least = words_in;
    end
    $display("FIGURE %s_words_in_least %0d", test_name, least);
  endtask

  // a hold or ring reset at a random moment of a channel's drain, with a report for every run of two entries:
  // every run that an entry seen at sym_ had ended is reported, and no run is reported that had not ended
  localparam int DRAIN_HOLD = 0;
  localparam int DRAIN_RUNS = ENTRIES_PER_INTERVAL / 2;
  // entries still in the top's symbol path when the hold lands may already have ended their runs in the
  // timing accumulator, so a run that one of the next four entries ends may be reported or not
  localparam int DRAIN_SLACK = 4;

  task automatic test_drainhold();
    int setting;
    int c;
    int kind;
    int delay;
    int target;
    int base;
    int sent;
    int ending;
    int index;
    int cuts;
    int fewest;
    int most;
    longint start;
    string what;
    watchdog_limit = 400000;
    reset_both();
    steady_checks_on = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_held[channel] = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd1);
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    ring_settle();
    cuts = 0;
    fewest = ENTRIES_PER_INTERVAL;
    most = 0;

    for (int trial = 0; trial < mark(0); trial++) begin
      setting = mark(1 + trial);
      kind = setting >> 24;
      c = (setting >> 16) & 3;
      delay = (setting >> 8) & 8'hFF;
      target = setting & 8'hFF;

      // a one-interval frame on channel c alone
      expect_held[c] = 1'b0;
      release_channels(4'(1 << c), CTRL_RUN);
      period[c] = 1;
      base = entry_stop[c];
      report_first = trial * DRAIN_RUNS;
      report_stop = report_first + DRAIN_RUNS;
      array_stop[c] += PRE_SAMPLES;
      expect_entries(c, ENTRIES_PER_INTERVAL);
      start_frame(4'(1 << c), 1);

      // the hold or ring reset during the drain
      start = cycle;
      while (entry_next[c] < base + target && cycle - start < 8000)
        @(posedge clk);
      if (entry_next[c] < base + target)
        fail($sformatf("channel %0d sent %0d of its frame's entries within 8000 cycles", c, entry_next[c] - base));
      repeat (delay) @(posedge clk);
      if (kind == DRAIN_HOLD) begin
        ring_write(node_of(c), REG_CTRL, CTRL_RUN | CTRL_HOLD);
        ring_settle();
      end else begin
        #(0.4 + 0.6 * delay);
        ring_rst_n = 1'b0;
        ring_rst_cycle = cycle;
        ring_latency_errors_on = 1'b0;
        repeat (4) @(posedge ring_clk);
        release_ring_rst();
        repeat (4) @(negedge ring_clk);
        ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd1);
        ring_settle();
      end
      expect_held[c] = 1'b1;
      what = kind == DRAIN_HOLD ? "held" : "in ring reset";
      sent = entry_next[c] - base;
      $display("trial %0d channel %0d %s after %0d entries", trial, c, what, sent);
      entry_stop[c] = entry_next[c];
      if (sent > 0 && sent < ENTRIES_PER_INTERVAL) begin
        cuts++;
        fewest = sent < fewest ? sent : fewest;
        most = sent > most ? sent : most;
      end

      // a run ends with the first entry of the next minislot, and the last run with the frame's last entry
      repeat (300) @(posedge clk);
      for (int run = 0; run < DRAIN_RUNS; run++) begin
        ending = run == DRAIN_RUNS - 1 ? ENTRIES_PER_INTERVAL - 1 : 2 * run + 2;
        index = report_first + run;
        if (ending < sent && !report_matched[index])
          fail($sformatf("channel %0d %s after %0d entries: no report for modem %0d, whose run entry %0d ended",
                         c, what, sent, report_memory[index][31:22], ending));
        else if (ending >= sent + DRAIN_SLACK && report_matched[index])
          fail($sformatf("channel %0d %s after %0d entries: modem %0d reported, whose run entry %0d would end",
                         c, what, sent, report_memory[index][31:22], ending));
      end
      entry_next[c] = base + ENTRIES_PER_INTERVAL;
      entry_stop[c] = entry_next[c];
    end
    $display("drain cuts: %0d of %0d trials inside the drain, after %0d to %0d entries", cuts, mark(0), fewest, most);
    if (cuts < mark(0) / 2)
      fail($sformatf("only %0d of %0d holds and ring resets landed inside the drain", cuts, mark(0)));
  endtask

  // skipped channels despread frames while a BIST starts and runs, once from power-up and once after a
  // BIST that tested them; their entries must be exact
  localparam logic [3:0] SKIPPED = 4'b0101;
  localparam int TIMED_CHANNEL = 2;

  task automatic test_bistskip();
    int marker;
    int frames;
    int lengths [8];
    int total;
    int start_sample;
    int delay;
    watchdog_limit = 200000;
    reset_both();
    steady_checks_on = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      expect_held[c] = 1'b1;
    wait_clear();
    marker = 0;
    for (int section = 0; section < 2; section++) begin
      if (section > 0) begin
        release_channels(SKIPPED, CTRL_RESET);
        for (int c = 0; c < CHANNELS; c++)
          expect_held[c] = 1'b1;
        bist_run(8'hFF, 8'h7F);
        assert_rst(2.1);
        repeat (16) @(posedge clk);
        release_rst();
        wait_clear();
        reports_unchecked = 1'b0;
      end
      frames = mark(marker++);
      total = 0;
      for (int frame = 0; frame < frames; frame++) begin
        lengths[frame] = mark(marker++);
        total += lengths[frame];
      end
      start_sample = mark(marker++);
      delay = mark(marker++);

      // CTRL 0x00: running with CTRL.powered at 0, samples offered in every cycle
      for (int c = 0; c < CHANNELS; c++)
        if (SKIPPED[c]) begin
          expect_held[c] = 1'b0;
          period[c] = 1;
          array_stop[c] += PRE_SAMPLES;
          expect_entries(c, total * ENTRIES_PER_INTERVAL);
        end
      release_channels(SKIPPED, 8'h00);
      fork
        for (int frame = 0; frame < frames; frame++)
          start_frame(SKIPPED, lengths[frame]);
        begin
          // the BIST leaves the tables undefined, so reports are not checked until rst_n
          while (array_next[TIMED_CHANNEL] < start_sample)
            @(posedge clk);
          repeat (delay) @(posedge clk);
          $display("BIST written with channel %0d at sample %0d and entry %0d of %0d", TIMED_CHANNEL,
                   array_next[TIMED_CHANNEL], entry_next[TIMED_CHANNEL],
                   entry_stop[TIMED_CHANNEL]);
          if (entry_stop[TIMED_CHANNEL] - entry_next[TIMED_CHANNEL] < 2 * ENTRIES_PER_INTERVAL)
            fail("the BIST was written after the skipped channel had sent most of its frames");
          reports_unchecked = 1'b1;
          bist_run(8'h38, 8'h7E);
        end
      join
      wait_entries(SKIPPED, 20000);
    end
    repeat (300) @(posedge clk);
  endtask

  // reports per modem as they pass rng_, counted at the transfer edge
  bit      tally_on;
  int      tally_reports [1024];
  longint  tally_sums [1024];

  always @(posedge clk) begin
    if (tally_on && rng_valid === 1'b1 && rng_ready) begin
      tally_reports[rng_data[31:22]]++;
      tally_sums[rng_data[31:22]] += longint'($signed(rng_data[21:0]));
    end
  end

  // two modems of timing table 0 in alternate minislots on all four channels, channel 1 the other way round,
  // so that updates of one modem two cycles apart have one of the other between them; frames of one and two
  // intervals back to back at the nominal sample rate
  localparam int MARK_TABLEORDER_FRAMES = 1;
  localparam int MARKS_PER_TABLEORDER_FRAME = 6;
  localparam int TABLEORDER_MODEMS [2] = '{14, 16};

  bit tableorder_done;

  // which run of a one-interval frame a report pairs with depends on the accumulator's channel order, so each
  // frame is checked once it has left by each modem's report count and reported total; a run of a
  // two-interval frame reports alone, so those reports are also matched word by word
  task automatic tableorder_checks();
    int frames;
    int setting;
    int length;
    int first;
    int report_index;
    int expected_count;
    longint expected_sum;
    int seen_reports [1024];
    longint seen_sums [1024];
    int others;
    frames = mark(MARK_TABLEORDER_FRAMES);
    first = 0;
    report_index = 0;
    for (int modem = 0; modem < 1024; modem++) begin
      seen_reports[modem] = 0;
      seen_sums[modem] = 0;
    end
    for (int frame = 0; frame < frames; frame++) begin
      setting = MARK_TABLEORDER_FRAMES + 1 + frame * MARKS_PER_TABLEORDER_FRAME;
      length = mark(setting);
      rng_ready_mode = mark(setting + 1) != 0 ? READY_RANDOM : READY_HIGH;
      reports_unchecked = length != 2;
      rng_offered_unready = 1'b0;
      if (length == 2) begin
        report_first = report_index;
        report_stop = report_index + mark(setting + 2) + mark(setting + 4);
        report_index = report_stop;
      end

      first += length * ENTRIES_PER_INTERVAL;
      wait_entry_count(4'b1111, first, 20000);
      repeat (300) @(posedge clk);
      for (int index = 0; index < 2; index++) begin
        int modem;
        modem = TABLEORDER_MODEMS[index];
        expected_count = mark(setting + 2 + 2 * index);
        expected_sum = longint'($signed(counts[COUNT_MARKS + setting + 3 + 2 * index]));
        if (tally_reports[modem] - seen_reports[modem] != expected_count
            || tally_sums[modem] - seen_sums[modem] != expected_sum)
          fail($sformatf("frame %0d (%0d intervals): modem %0d gave %0d reports with a total of %0d, expected %0d with %0d",
                         frame, length, modem, tally_reports[modem] - seen_reports[modem],
                         tally_sums[modem] - seen_sums[modem], expected_count, expected_sum));
      end
      others = 0;
      for (int modem = 0; modem < 1024; modem++) begin
        if (modem != TABLEORDER_MODEMS[0] && modem != TABLEORDER_MODEMS[1])
          others += tally_reports[modem] - seen_reports[modem];
        seen_reports[modem] = tally_reports[modem];
        seen_sums[modem] = tally_sums[modem];
      end
      if (others > 0)
        fail($sformatf("frame %0d: %0d reports of modems without a grant", frame, others));
      if (mark(setting + 1) != 0 && !rng_offered_unready)
        fail($sformatf("frame %0d: no report waited for rng_ready", frame));
      if (length == 2)
        for (int index = report_first; index < report_stop; index++)
          if (!report_matched[index]) begin
            fail($sformatf("frame %0d: report %0d (modem %0d sum %0d) never arrived", frame, index,
                           report_memory[index][31:22], $signed(report_memory[index][21:0])));
            break;
          end
    end
    tableorder_done = 1'b1;
  endtask

  task automatic test_tableorder();
    watchdog_limit = 60000;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'(mark(0)));
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    release_channels(4'b1111, 8'h00);

    for (int c = 0; c < CHANNELS; c++)
      expect_entries(c, counts[COUNT_ENTRIES + c]);
    for (int modem = 0; modem < 1024; modem++) begin
      tally_reports[modem] = 0;
      tally_sums[modem] = 0;
    end
    tally_on = 1'b1;
    tableorder_done = 1'b0;
    fork
      tableorder_checks();
    join_none
    pace_sources(PRE_SAMPLES);
    for (int frame = 0; frame < mark(MARK_TABLEORDER_FRAMES); frame++)
      next_frame(mark(MARK_TABLEORDER_FRAMES + 1 + frame * MARKS_PER_TABLEORDER_FRAME), 20000);
    wait (tableorder_done);
    tally_on = 1'b0;
  endtask

  // map words offered while no later strobe has sealed a bank are written at once, also late grants of a
  // frame that drains, and a word that waits for a sealed bank holds back the word behind it, also one
  // offered in the cycle after the strobe; the words' grants show in the reports of the frames that use
  // them, each run reporting alone; a mark that every channel drops makes no bank busy
  localparam int MAPWAIT_EARLY = 2 * BANK_WORDS;
  localparam int MAPWAIT_LATE = MAPWAIT_EARLY + 3;
  localparam int MAPWAIT_INSIDE = MAPWAIT_LATE + 2;
  localparam int MAPWAIT_SEALING = MAPWAIT_INSIDE + 3;
  localparam int MAPWAIT_DRAINING = MAPWAIT_SEALING + 3;
  localparam int MAPWAIT_DRAINING_WORDS = 4;
  localparam int MAPWAIT_DRAINING_LENGTH = 2;
  localparam int MAPWAIT_DRAINING_FIRST = 11 * ENTRIES_PER_INTERVAL;
  localparam int MAPWAIT_DROPPED = MAPWAIT_DRAINING + MAPWAIT_DRAINING_WORDS;
  localparam int MAPWAIT_DROPPED_WORDS = 4;
  localparam int MAPWAIT_DROPPED_FIRST = 13 * ENTRIES_PER_INTERVAL;

  bit      ready_watch_on;
  longint  ready_cycles [$];

  always @(posedge clk)
    if (ready_watch_on && mac_map_ready === 1'b1)
      ready_cycles.push_back(cycle + 1);

  // one of words first to behind - 1 waits for the sealed frame whose last entry is entry last, and
  // mac_map_ready stays 0 until that frame has left; word behind is taken then
  task automatic check_wait_behind(input int first, input int behind, input int last, input longint offered,
                                   input string what);
    longint cutoff;
    longint latest;
    bit taken;
    map_wait(10000);
    ready_watch_on = 1'b0;
    if (map_next <= behind) begin
      fail($sformatf("%s: the word behind the waiting one was not taken", what));
      return;
    end
    wait_entry_count(4'b1111, last + 1, 10000);

    // the accumulator may take up to three entries ahead of sym_, so the cutoff is eight entries early
    cutoff = entry_cycle[last - 8];
    latest = entry_cycle[last];
    for (int c = 1; c < CHANNELS; c++) begin
      if (entry_cycle[c * ENTRY_DEPTH + last - 8] < cutoff)
        cutoff = entry_cycle[c * ENTRY_DEPTH + last - 8];
      if (entry_cycle[c * ENTRY_DEPTH + last] > latest)
        latest = entry_cycle[c * ENTRY_DEPTH + last];
    end
    $display("%s: waiting word taken %0d cycles after the strobe, the word behind it %0d cycles after it and %0d after the sealed frame's last entry",
             what, map_cycle[behind - 1] - offered, map_cycle[behind] - offered, map_cycle[behind] - latest);
    for (int c = 0; c < CHANNELS; c++)
      if (map_cycle[behind] < entry_cycle[c * ENTRY_DEPTH + last - 8])
        fail($sformatf("%s: the word behind the waiting one was taken while channel %0d still sent the sealed frame",
                       what, c));
    foreach (ready_cycles[index]) begin
      taken = 1'b0;
      for (int word = first; word < behind; word++)
        if (ready_cycles[index] == map_cycle[word])
          taken = 1'b1;
      if (ready_cycles[index] > offered && ready_cycles[index] < cutoff && !taken) begin
        fail($sformatf("%s: mac_map_ready was 1 at cycle %0d while a word waited for the frame that left from cycle %0d",
                       what, ready_cycles[index], cutoff));
        break;
      end
    end
    if (map_cycle[behind] > latest + 100)
      fail($sformatf("%s: the word behind the waiting one was taken %0d cycles after the sealed frame had left",
                     what, map_cycle[behind] - latest));
  endtask

  // strobes a frame in the cycle that takes word first, with the words up to last - 1 offered after it; the
  // strobe goes out once mac_map_ready is 1 with word first on offer, as an idle port's ready is not given
  task automatic strobe_with_words(input int intervals, input int first, input int last, output longint strobed);
    longint start;
    int count_before;
    bit sent;
    start = cycle;
    sent = 1'b0;
    forever begin
      @(posedge clk);
      #1;
      if (mac_map_ready === 1'b1 && map_next == first)
        break;
      if (!sent)
        map_send(first, last);
      sent = 1'b1;
      if (map_next != first || cycle - start > 1000) begin
        fail("no cycle with mac_map_ready at 1 and the first word still on offer was found for the strobe");
        break;
      end
    end
    if (!sent)
      map_send(first, last);
    count_before = strobes_sent;
    strobe_length = 3'(intervals - 1);
    strobe_request = 1'b1;
    while (strobes_sent == count_before)
      @(posedge clk);
    strobed = strobe_cycle;
    repeat (5) @(posedge clk);
  endtask

  task automatic test_mapwait();
    longint offered;
    watchdog_limit = 70000;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd1);
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    release_channels(4'b1111, CTRL_RUN);

    report_stop = counts[COUNT_REPORTS];
    for (int c = 0; c < CHANNELS; c++) begin
      period[c] = 0;
      array_stop[c] = PRE_SAMPLES;
      expect_entries(c, counts[COUNT_ENTRIES + c]);
    end

    // bank 1, bank 0 and bank 1 again, back to back about 200 cycles into frame 0
    start_frame(4'b1111, 8);
    repeat (195) @(posedge clk);
    offered = cycle;
    map_send(MAPWAIT_EARLY, MAPWAIT_LATE);
    map_wait(100);
    for (int word = MAPWAIT_EARLY; word < MAPWAIT_LATE; word++)
      if (word >= map_next || map_cycle[word] > offered + 10)
        fail($sformatf("map word %0d for bank %0d was taken %0d cycles after it was offered, with no bank sealed",
                       word - MAPWAIT_EARLY, map_memory[word][8], (word < map_next ? map_cycle[word] : cycle) - offered));

    // after frame 1's strobe a word for sealed bank 0, then one for bank 1, which has no later strobe
    if (map_next < map_stop)
      map_wait(40000);
    start_frame(4'b1111, 1);
    ready_cycles.delete();
    ready_watch_on = 1'b1;
    offered = cycle;
    map_send(MAPWAIT_LATE, MAPWAIT_INSIDE);
    check_wait_behind(MAPWAIT_LATE, MAPWAIT_LATE + 1, 8 * ENTRIES_PER_INTERVAL - 1, offered, "after frame 1's strobe");

    // frame 2's strobe seals frame 1: a word for bank 0 is written at once, the word for bank 1 in the cycle
    // after it is taken before its bank is known and waits inside the port, and the word for bank 0 behind it
    // must wait too
    start_frame(4'b1111, 1);
    ready_cycles.delete();
    ready_watch_on = 1'b1;
    offered = cycle;
    map_send(MAPWAIT_INSIDE, MAPWAIT_INSIDE + 3);
    check_wait_behind(MAPWAIT_INSIDE, MAPWAIT_INSIDE + 2, 9 * ENTRIES_PER_INTERVAL - 1, offered,
                      "after frame 2's strobe");
    if (map_cycle[MAPWAIT_INSIDE] > offered + 10)
      fail($sformatf("a word for bank 0, free since frame 2 has no later strobe, was taken %0d cycles after it was offered",
                     map_cycle[MAPWAIT_INSIDE] - offered));
    if (map_cycle[MAPWAIT_INSIDE + 1] != map_cycle[MAPWAIT_INSIDE] + 1)
      fail($sformatf("the word offered in the cycle after a transfer was taken %0d cycles after it, not at once",
                     map_cycle[MAPWAIT_INSIDE + 1] - map_cycle[MAPWAIT_INSIDE]));

    // frame 3's strobe in the cycle that takes a word for bank 1; a word for bank 0, which the strobe seals,
    // is offered next and taken before its bank is known, and one for bank 1 behind it must wait
    wait_stopped(4'b1111, 40000);
    repeat (4) @(posedge clk);
    ready_cycles.delete();
    ready_watch_on = 1'b1;
    strobe_with_words(1, MAPWAIT_SEALING, MAPWAIT_SEALING + 3, offered);
    for (int c = 0; c < CHANNELS; c++)
      array_stop[c] += SAMPLES_PER_INTERVAL;
    if (map_cycle[MAPWAIT_SEALING] != offered)
      fail($sformatf("the word for bank 1 offered with frame 3's strobe was taken %0d cycles after the strobe",
                     map_cycle[MAPWAIT_SEALING] - offered));
    if (map_cycle[MAPWAIT_SEALING + 1] != offered + 1)
      fail($sformatf("the word for bank 0 offered in the cycle after frame 3's strobe was taken %0d cycles after the strobe, not before its bank was known",
                     map_cycle[MAPWAIT_SEALING + 1] - offered));
    foreach (ready_cycles[index])
      if (ready_cycles[index] == offered + 2)
        fail("mac_map_ready was 1 in the cycle after the word for sealed bank 0 was taken");
    check_wait_behind(MAPWAIT_SEALING + 1, MAPWAIT_SEALING + 2, 10 * ENTRIES_PER_INTERVAL - 1, offered,
                      "after frame 3's strobe");

    // frame 4 has no later strobe, so late grants offered while it drains are taken at once and used by
    // its lookups; each word's minislot is well ahead of its channel's drain when it is offered
    start_frame(4'b1111, MAPWAIT_DRAINING_LENGTH);
    wait_entry_count(4'b1111, MAPWAIT_DRAINING_FIRST + 6 * 2 * MAPWAIT_DRAINING_LENGTH, 20000);
    offered = cycle;
    map_send(MAPWAIT_DRAINING, MAPWAIT_DRAINING + MAPWAIT_DRAINING_WORDS);
    map_wait(20000);
    for (int word = MAPWAIT_DRAINING; word < MAPWAIT_DRAINING + MAPWAIT_DRAINING_WORDS; word++)
      if (map_cycle[word] > offered + 10)
        fail($sformatf("a late grant for channel %0d minislot %0d of draining frame 4 was taken %0d cycles after it was offered",
                       map_memory[word][7:6], map_memory[word][5:0], map_cycle[word] - offered));
    wait_entry_count(4'b1111, MAPWAIT_DROPPED_FIRST, 20000);

    // the accumulator looks a minislot up one ahead and takes up to three entries ahead of sym_
    for (int word = MAPWAIT_DRAINING; word < MAPWAIT_DRAINING + MAPWAIT_DRAINING_WORDS; word++) begin
      int c;
      int ahead;
      c = int'(map_memory[word][7:6]);
      ahead = MAPWAIT_DRAINING_FIRST + 2 * MAPWAIT_DRAINING_LENGTH * (int'(map_memory[word][5:0]) - 1) - 4;
      if (entry_cycle[c * ENTRY_DEPTH + ahead] <= offered + MAPWAIT_DRAINING_WORDS + 1)
        fail($sformatf("the late grant for channel %0d minislot %0d was offered too late for the channel's lookup of it",
                       c, map_memory[word][5:0]));
    end

    // frame 6's strobe halfway through frame 5's samples, dropped by every channel
    start_frame(4'b1111, 1);
    for (int c = 0; c < CHANNELS; c++)
      while (array_next[c] < array_stop[c] - SAMPLES_PER_INTERVAL / 2)
        @(posedge clk);
    strobe(1);
    for (int c = 0; c < CHANNELS; c++)
      if (array_next[c] >= array_stop[c] - 4)
        fail($sformatf("channel %0d had taken frame 5 before frame 6's strobe", c));

    // frame 7's strobe seals frame 5 but no frame of bank 0, so once frame 5 has left the words for bank 0
    // are taken at once and frame 8 reports their modems
    start_frame(4'b1111, 1);
    wait_entry_count(4'b1111, MAPWAIT_DROPPED_FIRST + ENTRIES_PER_INTERVAL, 20000);
    offered = cycle;
    map_send(MAPWAIT_DROPPED, MAPWAIT_DROPPED + MAPWAIT_DROPPED_WORDS);
    map_wait(100);
    for (int word = MAPWAIT_DROPPED; word < MAPWAIT_DROPPED + MAPWAIT_DROPPED_WORDS; word++)
      if (word >= map_next)
        fail($sformatf("the word for bank 0, channel %0d minislot %0d, was not taken in %0d cycles with frame 6's mark dropped",
                       map_memory[word][7:6], map_memory[word][5:0], cycle - offered));
      else if (map_cycle[word] > offered + 10)
        fail($sformatf("the word for bank 0, channel %0d minislot %0d, was taken %0d cycles after it was offered with frame 6's mark dropped",
                       map_memory[word][7:6], map_memory[word][5:0], map_cycle[word] - offered));
    start_frame(4'b1111, 1);
    finish_traffic(20000);

    for (int c = 0; c < CHANNELS; c++) begin
      ring_expect(node_of(c), REG_STATUS, 8'h01, "mark of frame 6 dropped");
      ring_write(node_of(c), REG_STATUS, 8'h01);
    end
    ring_settle();
    for (int c = 0; c < CHANNELS; c++)
      ring_expect(node_of(c), REG_STATUS, 8'h00, "dropped mark cleared");
  endtask

  // channel 2's samples stop halfway through frame 0, so frame 1's strobe seals a frame of bank 0 that never
  // drains there. Frame 2's words for bank 0 wait through channel 2's hold while channel 0 holds back its own
  // frame 0, go in once channel 0 has sent it, and frame 2 reports the new grants
  localparam int CLEARWAIT_CUT = 2;
  localparam int CLEARWAIT_STALLED = 0;
  localparam int CLEARWAIT_PART = SAMPLES_PER_INTERVAL / 2;
  localparam int CLEARWAIT_WORDS = 2 * BANK_WORDS;
  localparam int CLEARWAIT_WORD_COUNT = 3;

  task automatic test_clearwait();
    longint offered;
    longint held;
    longint latest;
    int last;
    watchdog_limit = 60000;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd1);
    map_send(0, 2 * BANK_WORDS);
    map_wait(2000);
    release_channels(4'b1111, CTRL_RUN);

    report_stop = counts[COUNT_REPORTS];
    for (int c = 0; c < CHANNELS; c++) begin
      period[c] = 0;
      array_stop[c] = PRE_SAMPLES;
      expect_entries(c, counts[COUNT_ENTRIES + c]);
    end

    // frame 0, of which channel 2 takes half, with channel 0's symbols held back
    sym_ready_mode[CLEARWAIT_STALLED] = READY_LOW;
    wait_stopped(4'b1111, 2000);
    start_frame(4'b1011, 1);
    array_stop[CLEARWAIT_CUT] += CLEARWAIT_PART;

    // frame 1's strobe seals frame 0 on every channel
    start_frame(4'b1011, 1);
    if (!stopped(CLEARWAIT_CUT) || array_next[CLEARWAIT_CUT] != PRE_SAMPLES + CLEARWAIT_PART)
      fail("channel 2 had not taken its part of frame 0 by frame 1's strobe");
    offered = cycle;
    map_send(CLEARWAIT_WORDS, CLEARWAIT_WORDS + CLEARWAIT_WORD_COUNT);

    // channels 1 and 3 send frame 0; channels 0 and 2 still hold bank 0
    wait_entry_count(4'b1010, ENTRIES_PER_INTERVAL, 10000);
    repeat (100) @(posedge clk);
    if (map_next != CLEARWAIT_WORDS)
      fail($sformatf("a word for bank 0 was taken %0d cycles after frame 1's strobe, while channels 0 and 2 held frame 0",
                     map_cycle[CLEARWAIT_WORDS] - offered));
    if (entry_next[CLEARWAIT_STALLED] != 0)
      fail("channel 0 sent entries with sym_ready at 0");

    // the hold cuts channel 2's frame 0, and channel 0's frame 0 still holds the bank
    held = cycle;
    ring_write(node_of(CLEARWAIT_CUT), REG_CTRL, CTRL_RUN | CTRL_HOLD);
    ring_settle();
    expect_held[CLEARWAIT_CUT] = 1'b1;
    filler_on[CLEARWAIT_CUT] = 1'b1;
    hold_filler(4'b0100);
    repeat (400) @(posedge clk);
    if (map_next != CLEARWAIT_WORDS)
      fail($sformatf("a word for bank 0 was taken %0d cycles after channel 2's hold was written, while channel 0 held frame 0",
                     map_cycle[CLEARWAIT_WORDS] - held));

    // channel 0 sends frame 0, and the words go in behind its last entry
    sym_ready_mode[CLEARWAIT_STALLED] = READY_HIGH;
    map_wait(10000);
    wait_entry_count(4'b0001, ENTRIES_PER_INTERVAL, 10000);
    last = CLEARWAIT_STALLED * ENTRY_DEPTH + ENTRIES_PER_INTERVAL - 1;
    latest = entry_cycle[last];
    if (map_next == CLEARWAIT_WORDS + CLEARWAIT_WORD_COUNT) begin
      $display("words for bank 0 taken %0d cycles after channel 2's hold was written and %0d after channel 0's last entry of frame 0",
               map_cycle[CLEARWAIT_WORDS] - held, map_cycle[CLEARWAIT_WORDS] - latest);
      if (map_cycle[CLEARWAIT_WORDS] < entry_cycle[last - 8])
        fail("a word for bank 0 was taken while channel 0 still sent frame 0");
      if (map_cycle[CLEARWAIT_WORDS] > latest + 100)
        fail($sformatf("the words for bank 0 were taken %0d cycles after channel 0 had sent frame 0 and channel 2 was held",
                       map_cycle[CLEARWAIT_WORDS] - latest));
    end

    // channel 2 comes back with the held filler sample, and frame 2 reads the new grants
    expect_held[CLEARWAIT_CUT] = 1'b0;
    ring_write(node_of(CLEARWAIT_CUT), REG_CTRL, CTRL_RUN);
    ring_settle();
    start_frame(4'b1111, 1);
    finish_traffic(20000);
  endtask

  // channel 0's drain of sealed frame 0 stops where the accumulator, stalled by rng_ready, leaves entries in
  // the slice, and channel 0 is held there. Frame 2's words for bank 0 wait while channel 2 holds back its own
  // frame 0 and then while the slice's entries wait for the accumulator, and go in once rng_ready takes the
  // reports. The runs that the entries taken before the hold end are reported, and frame 2 reports the new
  // grants
  localparam int CLEARHELD_CUT = 0;
  localparam int CLEARHELD_STALLED = 2;
  localparam logic [3:0] CLEARHELD_FREE = 4'b1010;
  localparam int CLEARHELD_WORDS = BANK_WORDS;
  localparam int CLEARHELD_WORD_COUNT = 2;
  localparam int CLEARHELD_RUNS = ENTRIES_PER_INTERVAL / 2;

  task automatic test_clearheld();
    longint offered;
    longint held;
    longint drained;
    longint released;
    int sent;
    int ending;
    int reported;
    watchdog_limit = 60000;
    reset_both();
    steady_checks_on = 1'b1;
    wait_clear();
    ring_write(NODE_GLOBAL, REG_REPORT_COUNT, 8'd1);
    map_send(0, BANK_WORDS);
    map_wait(1000);
    release_channels(4'b1111, CTRL_RUN);

    report_first = 0;
    report_stop = mark(0);
    for (int c = 0; c < CHANNELS; c++) begin
      period[c] = 0;
      array_stop[c] = PRE_SAMPLES;
      expect_entries(c, counts[COUNT_ENTRIES + c]);
    end
    entry_stop[CLEARHELD_CUT] = ENTRIES_PER_INTERVAL;

    // frame 0 with reports held by rng_ready and channel 2's symbols held back
    rng_offered_unready = 1'b0;
    rng_ready_mode = READY_LOW;
    sym_ready_mode[CLEARHELD_STALLED] = READY_LOW;
    start_frame(4'b1111, 1);

    // frame 1's strobe, with no samples behind it, seals frame 0 on every channel
    wait_stopped(4'b1111, 4000);
    repeat (4) @(posedge clk);
    strobe(1);
    repeat (5) @(posedge clk);
    offered = cycle;
    map_send(CLEARHELD_WORDS, CLEARHELD_WORDS + CLEARHELD_WORD_COUNT);

    // channels 1 and 3 send frame 0 and channel 0 stops inside it
    wait_entry_count(CLEARHELD_FREE, ENTRIES_PER_INTERVAL, 10000);
    wait_stall("with rng_ready low");
    sent = entry_next[CLEARHELD_CUT];
    if (!rng_offered_unready)
      fail("no report was offered while rng_ready was low");
    if (sent == 0 || sent > ENTRIES_PER_INTERVAL - 8)
      fail($sformatf("channel 0 stopped after %0d entries of frame 0, not inside it", sent));
    if (entry_next[CLEARHELD_STALLED] != 0)
      fail("channel 2 sent entries with sym_ready at 0");
    if (map_next != CLEARHELD_WORDS)
      fail($sformatf("a word for bank 0 was taken %0d cycles after frame 1's strobe, while channels 0 and 2 held frame 0",
                     map_cycle[CLEARHELD_WORDS] - offered));

    // the hold cuts channel 0's frame 0 behind the entries that its slice has taken
    held = cycle;
    ring_write(node_of(CLEARHELD_CUT), REG_CTRL, CTRL_RUN | CTRL_HOLD);
    ring_settle();
    expect_held[CLEARHELD_CUT] = 1'b1;
    filler_on[CLEARHELD_CUT] = 1'b1;
    hold_filler(4'(1 << CLEARHELD_CUT));
    if (entry_next[CLEARHELD_CUT] != sent)
      fail($sformatf("channel 0 sent %0d entries after its stall", entry_next[CLEARHELD_CUT] - sent));
    $display("channel 0 held after %0d entries of frame 0", sent);
    repeat (300) @(posedge clk);
    if (map_next != CLEARHELD_WORDS)
      fail($sformatf("a word for bank 0 was taken %0d cycles after channel 0's hold was written, while channel 2 held frame 0",
                     map_cycle[CLEARHELD_WORDS] - held));

    // channel 2 sends frame 0, which has no grant, so only channel 0's entries still hold the bank
    sym_ready_mode[CLEARHELD_STALLED] = READY_HIGH;
    wait_entry_count(4'(1 << CLEARHELD_STALLED), ENTRIES_PER_INTERVAL, 10000);
    drained = entry_cycle[CLEARHELD_STALLED * ENTRY_DEPTH + ENTRIES_PER_INTERVAL - 1];
    repeat (400) @(posedge clk);
    if (map_next != CLEARHELD_WORDS)
      fail($sformatf("a word for bank 0 was taken %0d cycles after channel 2 had sent frame 0, while channel 0's slice held entries of it and rng_ready was 0",
                     map_cycle[CLEARHELD_WORDS] - drained));
    if (reports_received != 0)
      fail($sformatf("%0d reports taken with rng_ready at 0", reports_received));

    // rng_ready takes the reports, the accumulator takes the slice's entries, and the words go in
    released = cycle;
    rng_ready_mode = READY_HIGH;
    map_wait(2000);
    if (map_next == CLEARHELD_WORDS + CLEARHELD_WORD_COUNT) begin
      $display("words for bank 0 taken %0d cycles after rng_ready rose, %0d after channel 0's hold was written",
               map_cycle[CLEARHELD_WORDS] - released, map_cycle[CLEARHELD_WORDS] - held);
      if (map_cycle[CLEARHELD_WORDS] <= released)
        fail("a word for bank 0 was taken before rng_ready rose");
      if (map_cycle[CLEARHELD_WORDS] > released + 100)
        fail($sformatf("the words for bank 0 were taken %0d cycles after rng_ready rose", map_cycle[CLEARHELD_WORDS] - released));
    end

    // every run that an entry taken before the hold ended is reported, and none after it
    repeat (300) @(posedge clk);
    reported = 0;
    for (int run = 0; run < CLEARHELD_RUNS; run++) begin
      ending = run == CLEARHELD_RUNS - 1 ? ENTRIES_PER_INTERVAL - 1 : 2 * run + 2;
      reported += report_matched[run];
      if (ending < sent && !report_matched[run])
        fail($sformatf("channel 0 held after %0d entries: no report for modem %0d, whose run entry %0d ended",
                       sent, report_memory[run][31:22], ending));
      else if (ending >= sent && report_matched[run])
        fail($sformatf("channel 0 held after %0d entries: modem %0d reported, whose run entry %0d would end",
                       sent, report_memory[run][31:22], ending));
    end
    if (reports_received != reported)
      fail($sformatf("%0d reports arrived for channel 0's frame 0, of which %0d were expected", reports_received, reported));

    // channel 0 comes back with the held filler sample, and frame 2 reads the new grants
    entry_next[CLEARHELD_CUT] = ENTRIES_PER_INTERVAL;
    entry_stop[CLEARHELD_CUT] = counts[COUNT_ENTRIES + CLEARHELD_CUT];
    report_first = mark(0);
    report_stop = counts[COUNT_REPORTS];
    expect_held[CLEARHELD_CUT] = 1'b0;
    ring_write(node_of(CLEARHELD_CUT), REG_CTRL, CTRL_RUN);
    ring_settle();
    start_frame(4'b1111, 1);
    wait_entries(4'b1111, 12000);
    wait_reports(reported + report_stop - report_first, 3000);
    repeat (300) @(posedge clk);
    for (int index = report_first; index < report_stop; index++)
      if (!report_matched[index]) begin
        fail($sformatf("report %0d (modem %0d) of frame 2 never arrived", index, report_memory[index][31:22]));
        break;
      end
  endtask

  // test selection

  // the bench's state at time 0, which every test of a run starts from
  task automatic clear_state();
    error_count = 0;
    error_limit = 50;
    watchdog_limit = 1000;
    test_start = cycle;
    test_stopped = 1'b0;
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
    checks_on = 1'b0;
    steady_checks_on = 1'b0;
    smp_decided = '0;
    sym_decided = '0;
    rng_decided = 1'b0;
    map_decided = 1'b0;
    sym_offered = '0;
    sym_offered_unready = '0;
    rng_offered = 1'b0;
    rng_offered_unready = 1'b0;
    rng_offer = '0;
    stalls_done = 1'b0;
    rst_low_since = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      array_next[c] = 0;
      array_stop[c] = 0;
      filler_on[c] = 1'b0;
      period[c] = 0;
      earliest[c] = 0;
      pending[c] = 1'b0;
      pending_filler[c] = 1'b0;
      long_gap[c] = 1'b0;
      last_transfer[c] = 0;
      offered[c] = '0;
      ready_seen_low[c] = 1'b0;
      check_mode[c] = CHECK_NONE;
      entry_next[c] = 0;
      entry_stop[c] = 0;
      sym_ready_mode[c] = READY_HIGH;
      entries_taken[c] = 0;
      expect_held[c] = 1'b0;
      sym_offer[c] = '0;
      any_after_stop[c] = 1'b0;
      fall_armed[c] = 1'b0;
      fall_cycle[c] = 0;
      fall_last_transfer[c] = 0;
      rise_armed[c] = 1'b0;
      rise_cycle[c] = 0;
      paced[c] = 1'b0;
      pace_origin[c] = 0;
      pace_base[c] = 0;
      most_waiting[c] = 0;
    end
    for (int index = 0; index < CHANNELS * SAMPLE_DEPTH; index++)
      sample_cycle[index] = 0;
    for (int index = 0; index < CHANNELS * ENTRY_DEPTH; index++)
      entry_cycle[index] = 0;
    for (int index = 0; index < MAP_DEPTH; index++)
      map_cycle[index] = 0;
    for (int index = 0; index < REPORT_DEPTH; index++)
      report_matched[index] = 1'b0;
    report_first = 0;
    report_stop = 0;
    reports_received = 0;
    reports_unchecked = 1'b0;
    rng_ready_mode = READY_HIGH;
    map_next = 0;
    map_stop = 0;
    map_pending = 1'b0;
    strobe_request = 1'b0;
    strobe_length = '0;
    strobes_sent = 0;
    strobe_cycle = 0;
    ring_head = 0;
    ring_tail = 0;
    ring_check_from = 1 << 30;
    ring_latency_errors_on = 1'b0;
    tally_on = 1'b0;
    ready_watch_on = 1'b0;
  endtask

  function automatic longint common_divisor(input longint a, input longint b);
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  function automatic bit within_ps(input real time_ns, input real expected_ns);
    return time_ns - expected_ns < 0.001 && expected_ns - time_ns < 0.001;
  endfunction

  // a later test of a run starts where clk and ring_clk stand as they did at time 0, so that its ring
  // packets, resets and holds meet the clocks exactly as in a run of that test alone; ring_clk rises at
  // 38.7 ns and every 50 ns after
  task automatic wait_start_phase(output bit aligned);
    longint clk_ps;
    longint cycles;
    realtime now;
    clk_ps = 2 * longint'($rtoi(clk_period * 500.0 + 0.5));
    cycles = 50000 / common_divisor(clk_ps, 50000);
    do
      @(negedge clk);
    while (cycle % cycles != 0);

    // $realtime is read into a variable first, as Verilator takes it as whole ns inside an expression
    now = $realtime;
    aligned = within_ps(now - clk_rise_time, clk_ps / 2000.0) && within_ps(now - ring_rise_time, 50.0 - 38.7);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "frames": test_frames();
      "sweep": test_sweep();
      "hold": test_hold();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "power": test_power();
      "bist": test_bist();
      "map": test_map();
      "settings": test_settings();
      "mixed": test_mixed();
      "mapload": test_mapload();
      "mapload_long": test_mapload();
      "mapload_onetable": test_mapload();
      "drainhold": test_drainhold();
      "bistskip": test_bistskip();
      "tableorder": test_tableorder();
      "mapwait": test_mapwait();
      "clearwait": test_clearwait();
      "clearheld": test_clearheld();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // a test ends at its last step, or at its error limit or watchdog, which also end every process it forked
  task automatic run_until_stopped(input string name);
    fork
      begin
        fork
          run_test(name);
          wait (test_stopped);
        join_any
        disable fork;
      end
    join
    test_running = 1'b0;
    checks_on = 1'b0;
    steady_checks_on = 1'b0;
  endtask

  string run_name;
  string tests [$];
  string failed;
  int failed_errors;

  initial begin
    int first;
    bit aligned;
    cycle = 0;
    ring_cycle = 0;
    clk_rise_time = 0.0;
    ring_rise_time = 0.0;
    test_running = 1'b0;
    show_entries = $test$plusargs("show_entries");

    // +test= names one test, or several separated by commas that run in turn in this simulation
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    first = 0;
    for (int index = 0; index <= run_name.len(); index++)
      if (index == run_name.len() || run_name[index] == ",") begin
        tests.push_back(run_name.substr(first, index - 1));
        first = index + 1;
      end

    failed = "";
    failed_errors = 0;
    foreach (tests[number]) begin
      aligned = 1'b1;
      if (number > 0)
        wait_start_phase(aligned);
      clear_state();
      test_name = tests[number];
      test_running = 1'b1;

      // both resets fall just after the start, since a reset that is low from time 0 gives the simulator no
      // falling edge, and registers of a random start state would run unreset until the first clock edge;
      // reset_min holds them for its minimum length, the other tests assert them again
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #0.5;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      if (!aligned)
        fail("clk and ring_clk do not stand as at time 0 when the test starts");
      load_case(test_name);
      $display("test %s", test_name);
      run_until_stopped(test_name);

      if (error_count == 0) begin
        $display("test %s passed", test_name);
      end else begin
        $display("test %s failed with %0d errors", test_name, error_count);
        failed = failed == "" ? test_name : {failed, ", ", test_name};
        failed_errors += error_count;
      end
    end

    if (failed == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", failed_errors, failed);
    $finish;
  end

endmodule
