`timescale 1ns/1ps

// a force on a module's input is an assignment to it for Verilator, which stops there with ASSIGNIN
/* verilator lint_off ASSIGNIN */
module clear_window_check;

  localparam int CHANNELS = 4;
  localparam int CORNERS = 2;

  // Run P20 measured no arrival at u_ctrl_sync itself. Release 1.0 cleared u_gain_sync, which sits in
  // the same chan_ctrl on the same ring_reset_n branch, so hold_next is taken to change at that run's
  // earliest drop of the GAIN enable at each channel's copy (ps from the fall of ring_rst_n, slow then
  // fast).
  localparam real CLEAR_ARRIVAL_PS [CORNERS][CHANNELS] = '{
    '{4601.6, 4746.5, 5279.6, 5939.0},
    '{1661.8, 1724.3, 1984.9, 2347.8}
  };

  // The spread of the clear over the accumulator's registers and the map macro's pins is modelled, not
  // measured. It is run P20's spread of the ring reset's arrivals at u_timing_acc.report_count, the only
  // accumulator registers with measured arrivals, plus the top's clock skew of run P26, because each
  // register takes the clear at its own clock arrival.
  localparam real DATA_SPREAD_PS [CORNERS] = '{862.0, 327.5};
  localparam real CLOCK_SKEW_PS [CORNERS] = '{601.0, 314.0};

  // the offsets start 15 ps after the edge, so that no arrival of either corner falls within 1.5 ps of a
  // clk edge, where the simulator would order the arrival and the edge in one time step as it chose
  localparam int FIRST_OFFSET_PS = 15;
  localparam int STEP_PS = 20;
  localparam int MINISLOTS = 64;
  localparam int SERIALS = 256;
  localparam int WARM_CYCLES = 120;
  localparam int TRAFFIC_CYCLES = 160;
  localparam int DRAIN_CYCLES = 80;
  localparam int HOLD_EDGES = 3;
  localparam logic [7:0] CTRL_RUN = 8'h0C;
  localparam logic [7:0] REPORT_COUNT_ONE = 8'h01;

  // register groups of the accumulator and the map port, then the gate and the map macro's pins
  localparam int ROUND_GROUP = 0;
  localparam int ISSUE_GROUP = 1;
  localparam int STAGE_GROUP = 2;
  localparam int RUN_GROUP = 3;
  localparam int SLOT_GROUP = 4;
  localparam int INDEX_GROUP = 5;
  localparam int COUNT_GROUP = 6;
  localparam int TABLE_GROUP = 7;
  localparam int MAP_PORT_GROUP = 8;
  localparam int REGISTER_GROUPS = 9;
  localparam int GATE_GROUP = 9;
  localparam int MAP_ENABLE_GROUP = 10;
  localparam int MAP_HIGH_GROUP = 11;
  localparam int MAP_LOW_GROUP = 12;
  localparam int GROUPS = 13;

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

  // late copy
  // The design's own accumulator and map port run a second time beside the design, on the same inputs,
  // but see each channel's clear only at the end of its window. At a clk edge inside the window each
  // register group of the design either keeps its next state, taken with the clear, or takes the copy's,
  // taken without it, and the map macro's pins take either copy's value. The copy is back in step with
  // the design after every rst_n.
  logic [3:0]  late_clear;
  logic        late_clearing;
  logic [8:0]  late_clear_address;
  logic        late_clear_done;
  logic        late_lookup_valid;
  logic [8:0]  late_lookup_address;
  logic        late_map_busy;
  logic        late_map_mem_en;
  logic        late_map_write_en;
  logic        late_map_read_en;
  logic [8:0]  late_map_addr;
  logic [15:0] late_map_write_data;

  timing_acc u_late_acc (
    .clk                      (clk),
    .rst_n                    (dut.u_timing_acc.rst_n),
    .scan_en                  (dut.u_timing_acc.scan_en),
    .clear_done               (late_clear_done),
    .clearing                 (late_clearing),
    .clear_address            (late_clear_address),
    .pause                    (dut.u_timing_acc.pause),
    .head_valid               (dut.u_timing_acc.head_valid),
    .head_metric              (dut.u_timing_acc.head_metric),
    .head_minislot            (dut.u_timing_acc.head_minislot),
    .head_last                (dut.u_timing_acc.head_last),
    .head_bank                (dut.u_timing_acc.head_bank),
    .head_drop                (dut.u_timing_acc.head_drop),
    .head_cleared             (dut.u_timing_acc.head_cleared),
    .head_pop                 (),
    .frame_done               (),
    .frame_done_bank          (),
    .lookup_bank_busy         (),
    .map_busy                 (late_map_busy),
    .lookup_valid             (late_lookup_valid),
    .lookup_address           (late_lookup_address),
    .map_granted              (dut.u_timing_acc.map_granted),
    .map_modem                (dut.u_timing_acc.map_modem),
    .table_mem_en             (),
    .table_write_en           (),
    .table_read_en            (),
    .table_addr               (),
    .table_write_data         (),
    .table_read_sum           (dut.u_timing_acc.table_read_sum),
    .table_read_count         (dut.u_timing_acc.table_read_count),
    .ring_report_count        (dut.u_timing_acc.ring_report_count),
    .ring_report_count_stable (dut.u_timing_acc.ring_report_count_stable),
    .rng_valid                (),
    .rng_ready                (dut.u_timing_acc.rng_ready),
    .rng_data                 ()
  );

  map_port u_late_map_port (
    .clk            (clk),
    .rst_n          (dut.u_map_port.rst_n),
    .mac_map_valid  (dut.u_map_port.mac_map_valid),
    .mac_map_ready  (),
    .mac_map_data   (dut.u_map_port.mac_map_data),
    .mac_frame      (dut.u_map_port.mac_frame),
    .mac_frame_len  (dut.u_map_port.mac_frame_len),
    .frame_strobe   (),
    .frame_bank     (),
    .frame_len      (),
    .bank_busy      (dut.u_map_port.bank_busy),
    .pause          (dut.u_map_port.pause),
    .clearing       (late_clearing),
    .clear_address  (late_clear_address),
    .clear_done     (late_clear_done),
    .lookup_valid   (late_lookup_valid),
    .lookup_address (late_lookup_address),
    .map_busy       (late_map_busy),
    .map_mem_en     (late_map_mem_en),
    .map_write_en   (late_map_write_en),
    .map_read_en    (late_map_read_en),
    .map_addr       (late_map_addr),
    .map_write_data (late_map_write_data)
  );

  logic [3:0] late_hold;
  logic [3:0] clear_before;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_late_clear
    assign late_clear[c] = late_hold[c] ? clear_before[c] : dut.channel_clear[c];
  end

  function automatic bit group_equal(input int group);
    case (group)
      ROUND_GROUP:
        return dut.u_timing_acc.closed_valid === u_late_acc.closed_valid
               && dut.u_timing_acc.closed_update === u_late_acc.closed_update
               && dut.u_timing_acc.push_pointer === u_late_acc.push_pointer;
      ISSUE_GROUP:
        return dut.u_timing_acc.lookup_pointer === u_late_acc.lookup_pointer
               && dut.u_timing_acc.lookup_ahead === u_late_acc.lookup_ahead
               && dut.u_timing_acc.lookup_busy === u_late_acc.lookup_busy
               && dut.u_timing_acc.look1_valid === u_late_acc.look1_valid
               && dut.u_timing_acc.look1_channel === u_late_acc.look1_channel
               && dut.u_timing_acc.look2_valid === u_late_acc.look2_valid
               && dut.u_timing_acc.look2_channel === u_late_acc.look2_channel;
      STAGE_GROUP:
        return dut.u_timing_acc.cached_valid === u_late_acc.cached_valid
               && dut.u_timing_acc.cached_minislot === u_late_acc.cached_minislot
               && dut.u_timing_acc.cached_granted === u_late_acc.cached_granted
               && dut.u_timing_acc.cached_modem === u_late_acc.cached_modem
               && dut.u_timing_acc.cached_bank === u_late_acc.cached_bank
               && dut.u_timing_acc.ahead_valid === u_late_acc.ahead_valid
               && dut.u_timing_acc.ahead_minislot === u_late_acc.ahead_minislot
               && dut.u_timing_acc.ahead_granted === u_late_acc.ahead_granted
               && dut.u_timing_acc.ahead_modem === u_late_acc.ahead_modem;
      RUN_GROUP:
        return dut.u_timing_acc.run_open === u_late_acc.run_open
               && dut.u_timing_acc.run_modem === u_late_acc.run_modem
               && dut.u_timing_acc.run_sum === u_late_acc.run_sum
               && dut.u_timing_acc.run_count === u_late_acc.run_count;
      SLOT_GROUP:
        return dut.u_timing_acc.update === u_late_acc.update;
      INDEX_GROUP:
        return dut.u_timing_acc.update_write_index === u_late_acc.update_write_index;
      COUNT_GROUP:
        return dut.u_timing_acc.update_count === u_late_acc.update_count;
      TABLE_GROUP:
        return dut.u_timing_acc.update_read_index === u_late_acc.update_read_index
               && dut.u_timing_acc.a_valid === u_late_acc.a_valid
               && dut.u_timing_acc.a_update === u_late_acc.a_update
               && dut.u_timing_acc.b_valid === u_late_acc.b_valid
               && dut.u_timing_acc.b_update === u_late_acc.b_update
               && dut.u_timing_acc.b_limit === u_late_acc.b_limit
               && dut.u_timing_acc.b_forward === u_late_acc.b_forward
               && dut.u_timing_acc.word_valid === u_late_acc.word_valid
               && dut.u_timing_acc.write_pending === u_late_acc.write_pending
               && dut.u_timing_acc.word_address === u_late_acc.word_address
               && dut.u_timing_acc.word_sum === u_late_acc.word_sum
               && dut.u_timing_acc.word_count === u_late_acc.word_count
               && dut.u_timing_acc.rng_valid === u_late_acc.rng_valid
               && dut.u_timing_acc.rng_data === u_late_acc.rng_data
               && dut.u_timing_acc.spare_count === u_late_acc.spare_count
               && dut.u_timing_acc.spare_data === u_late_acc.spare_data
               && dut.u_timing_acc.report_count === u_late_acc.report_count
               && dut.u_timing_acc.u_report_count_sync.stage1 === u_late_acc.u_report_count_sync.stage1
               && dut.u_timing_acc.u_report_count_sync.sync_out === u_late_acc.u_report_count_sync.sync_out;
      default:
        return dut.u_map_port.word_valid === u_late_map_port.word_valid
               && dut.u_map_port.word === u_late_map_port.word
               && dut.u_map_port.spare_valid === u_late_map_port.spare_valid
               && dut.u_map_port.spare === u_late_map_port.spare
               && dut.u_map_port.mac_map_ready === u_late_map_port.mac_map_ready
               && dut.u_map_port.frame_strobe === u_late_map_port.frame_strobe
               && dut.u_map_port.frame_len === u_late_map_port.frame_len
               && dut.u_map_port.frame_bank === u_late_map_port.frame_bank
               && dut.u_map_port.clear_address === u_late_map_port.clear_address
               && dut.u_map_port.clear_done === u_late_map_port.clear_done;
    endcase
  endfunction

  task automatic take_late(input int group);
    case (group)
      ROUND_GROUP: begin
      end
      ISSUE_GROUP: begin
        dut.u_timing_acc.lookup_pointer = u_late_acc.lookup_pointer;
        dut.u_timing_acc.lookup_ahead = u_late_acc.lookup_ahead;
        dut.u_timing_acc.lookup_busy = u_late_acc.lookup_busy;
        dut.u_timing_acc.look1_valid = u_late_acc.look1_valid;
        dut.u_timing_acc.look1_channel = u_late_acc.look1_channel;
        dut.u_timing_acc.look2_valid = u_late_acc.look2_valid;
        dut.u_timing_acc.look2_channel = u_late_acc.look2_channel;
      end
      STAGE_GROUP: begin
        dut.u_timing_acc.cached_valid = u_late_acc.cached_valid;
        dut.u_timing_acc.cached_minislot = u_late_acc.cached_minislot;
        dut.u_timing_acc.cached_granted = u_late_acc.cached_granted;
        dut.u_timing_acc.cached_modem = u_late_acc.cached_modem;
        dut.u_timing_acc.cached_bank = u_late_acc.cached_bank;
        dut.u_timing_acc.ahead_valid = u_late_acc.ahead_valid;
        dut.u_timing_acc.ahead_minislot = u_late_acc.ahead_minislot;
        dut.u_timing_acc.ahead_granted = u_late_acc.ahead_granted;
        dut.u_timing_acc.ahead_modem = u_late_acc.ahead_modem;
      end
      RUN_GROUP: begin
        dut.u_timing_acc.run_open = u_late_acc.run_open;
        dut.u_timing_acc.run_modem = u_late_acc.run_modem;
        dut.u_timing_acc.run_sum = u_late_acc.run_sum;
        dut.u_timing_acc.run_count = u_late_acc.run_count;
        dut.u_timing_acc.closed_valid = u_late_acc.closed_valid;
        dut.u_timing_acc.closed_update = u_late_acc.closed_update;
        dut.u_timing_acc.push_pointer = u_late_acc.push_pointer;
      end
      SLOT_GROUP: begin
        dut.u_timing_acc.update = u_late_acc.update;
      end
      INDEX_GROUP: begin
        dut.u_timing_acc.update_write_index = u_late_acc.update_write_index;
      end
      COUNT_GROUP: begin
        dut.u_timing_acc.update_count = u_late_acc.update_count;
      end
      TABLE_GROUP: begin
        dut.u_timing_acc.update_read_index = u_late_acc.update_read_index;
        dut.u_timing_acc.a_valid = u_late_acc.a_valid;
        dut.u_timing_acc.a_update = u_late_acc.a_update;
        dut.u_timing_acc.b_valid = u_late_acc.b_valid;
        dut.u_timing_acc.b_update = u_late_acc.b_update;
        dut.u_timing_acc.b_limit = u_late_acc.b_limit;
        dut.u_timing_acc.b_forward = u_late_acc.b_forward;
        dut.u_timing_acc.word_valid = u_late_acc.word_valid;
        dut.u_timing_acc.write_pending = u_late_acc.write_pending;
        dut.u_timing_acc.word_address = u_late_acc.word_address;
        dut.u_timing_acc.word_sum = u_late_acc.word_sum;
        dut.u_timing_acc.word_count = u_late_acc.word_count;
        dut.u_timing_acc.rng_valid = u_late_acc.rng_valid;
        dut.u_timing_acc.rng_data = u_late_acc.rng_data;
        dut.u_timing_acc.spare_count = u_late_acc.spare_count;
        dut.u_timing_acc.spare_data = u_late_acc.spare_data;
        dut.u_timing_acc.report_count = u_late_acc.report_count;
        dut.u_timing_acc.u_report_count_sync.stage1 = u_late_acc.u_report_count_sync.stage1;
        dut.u_timing_acc.u_report_count_sync.sync_out = u_late_acc.u_report_count_sync.sync_out;
      end
      default: begin
        dut.u_map_port.word_valid = u_late_map_port.word_valid;
        dut.u_map_port.word = u_late_map_port.word;
        dut.u_map_port.spare_valid = u_late_map_port.spare_valid;
        dut.u_map_port.spare = u_late_map_port.spare;
        dut.u_map_port.mac_map_ready = u_late_map_port.mac_map_ready;
        dut.u_map_port.frame_strobe = u_late_map_port.frame_strobe;
        dut.u_map_port.frame_len = u_late_map_port.frame_len;
        dut.u_map_port.frame_bank = u_late_map_port.frame_bank;
        dut.u_map_port.clear_address = u_late_map_port.clear_address;
        dut.u_map_port.clear_done = u_late_map_port.clear_done;
      end
    endcase
  endtask

  function automatic string group_name(input int group);
    case (group)
      ROUND_GROUP:      return "closed runs";
      ISSUE_GROUP:      return "lookups";
      STAGE_GROUP:      return "looked-up minislots";
      RUN_GROUP:        return "open runs";
      SLOT_GROUP:       return "update slots";
      INDEX_GROUP:      return "update write index";
      COUNT_GROUP:      return "update count";
      TABLE_GROUP:      return "table and report registers";
      MAP_PORT_GROUP:   return "map port";
      GATE_GROUP:       return "clock gate";
      MAP_ENABLE_GROUP: return "map macro enables";
      MAP_HIGH_GROUP:   return "map macro address 8:6";
      default:          return "map macro address 5:0";
    endcase
  endfunction

  function automatic string group_list(input logic [GROUPS-1:0] groups);
    string text = "";
    for (int group = 0; group < GROUPS; group++)
      if (groups[group])
        text = {text, text == "" ? "" : ", ", group_name(group)};
    return text == "" ? "none" : text;
  endfunction

  // arrivals of the selected corner
  int    corner;
  string corner_name;

  function automatic real arrival_ps(input int c);
    return CLEAR_ARRIVAL_PS[corner][c];
  endfunction

  function automatic real spread_ps();
    return DATA_SPREAD_PS[corner] + CLOCK_SKEW_PS[corner];
  endfunction

  function automatic real latest_arrival_ps();
    real latest = 0.0;
    for (int c = 0; c < CHANNELS; c++)
      latest = arrival_ps(c) > latest ? arrival_ps(c) : latest;
    return latest;
  endfunction

  // errors
  int    setup_errors;
  int    offset_ps;
  int    checked;
  int    failed;
  int    mixed;
  int    mixed_failed;
  bit    offset_failed;
  bit    offset_mixed;
  int    failures_shown;
  logic [GROUPS-1:0] depended;
  logic [GROUPS-1:0] depended_offset;

  task automatic setup_error(input string message);
    setup_errors++;
    if (setup_errors <= 10)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic offset_error(input string message);
    if (!offset_failed && failures_shown < 12) begin
      failures_shown++;
      $display("offset %0d ps: %s", offset_ps, message);
    end
    offset_failed = 1'b1;
  endtask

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

  // REPORT_COUNT at 1 makes every update a report of its own run, and the channels run
  task automatic ring_setup();
    ring_write(3'd0, 4'd7, REPORT_COUNT_ONE);
    for (int c = 0; c < CHANNELS; c++)
      ring_write(3'(c + 1), 4'd0, CTRL_RUN);
    for (int k = 0; k < 400; k++) begin
      @(negedge clk);
      if (dut.u_timing_acc.report_count === REPORT_COUNT_ONE && dut.partition_rst_n === 4'hF
          && dut.iso_pass === 4'hF)
        return;
    end
    setup_error($sformatf("REPORT_COUNT copy 0x%h, partition resets %b, clamps %b after the ring writes",
                          dut.u_timing_acc.report_count, dut.partition_rst_n, dut.iso_pass));
  endtask

  // map: bank 0 grants every minislot of every channel to a modem of its own, and bank 1 stays clear
  function automatic logic [9:0] modem_of(input int c, input int minislot);
    return 10'h200 | 10'(c * MINISLOTS + minislot);
  endfunction

  task automatic map_write_all();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int minislot = 0; minislot < MINISLOTS; minislot++) begin
        int k = 0;
        @(negedge clk);
        mac_map_data = {1'b1, 5'b00000, modem_of(c, minislot), 7'b0000000, 1'b0, 2'(c), 6'(minislot)};
        mac_map_valid = 1'b1;
        do begin
          @(negedge clk);
          k++;
        end while (mac_map_ready !== 1'b1 && k < 50);
        if (k >= 50) begin
          setup_error($sformatf("map write of channel %0d minislot %0d not taken", c, minislot));
          mac_map_valid = 1'b0;
          return;
        end
      end
    end
    mac_map_valid = 1'b0;
  endtask

  // partition outputs
  // Every partition output is forced to the entry on offer. Verilator takes a forced value once, so the
  // force is repeated whenever the offer changes.
  bit         traffic_on;
  bit         flush_due [CHANNELS];
  int         next_serial [CHANNELS];
  int         flush_serial [CHANNELS];
  logic [3:0] offer_valid;
  logic [3:0][7:0] offer_metric;
  logic [3:0][6:0] offer_code;
  logic [3:0] offer_bank;
  event       offer_changed;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_partition_output
    initial forever begin
      force dut.raw_out_valid[c] = offer_valid[c];
      force dut.raw_out_metric[c] = offer_metric[c];
      force dut.raw_out_code[c] = offer_code[c];
      force dut.raw_out_bank[c] = offer_bank[c];
      force dut.raw_out_last[c] = 1'b0;
      force dut.raw_out_interval[c] = 3'd0;
      force dut.raw_out_sym_i[c] = 12'd0;
      force dut.raw_out_sym_q[c] = 12'd0;
      @(offer_changed);
    end
  end

  // the serial number is the metric, and the minislot its low bits, so that a report names its entry
  task automatic set_offer(input int c);
    int serial = next_serial[c];
    offer_valid[c] = traffic_on && serial < SERIALS - 1;
    offer_metric[c] = 8'(serial);
    offer_code[c] = {6'(serial % MINISLOTS), 1'b0};
    offer_bank[c] = flush_due[c];
  endtask

  // scoreboard
  realtime    popped_at [CHANNELS][SERIALS];
  bit         flushed [CHANNELS][SERIALS];
  int         reported [CHANNELS][SERIALS];
  bit         scoring;
  int         pushes;
  int         traffic_edges;

  task automatic clear_scoreboard();
    for (int c = 0; c < CHANNELS; c++) begin
      next_serial[c] = 0;
      flush_due[c] = 1'b0;
      flush_serial[c] = -1;
      for (int s = 0; s < SERIALS; s++) begin
        popped_at[c][s] = -1.0;
        flushed[c][s] = 1'b0;
        reported[c][s] = 0;
      end
    end
  endtask

  task automatic take_report(input logic [31:0] word);
    logic [9:0]  modem = word[31:22];
    logic [21:0] sum = word[21:0];
    logic [8:0]  address = modem[8:0];
    int          c = address[7:6];
    int          serial = sum[7:0];
    if (modem[9] !== 1'b1 || address[8] !== 1'b0 || sum[21:7] !== {15{sum[7]}}
        || serial % MINISLOTS != address[5:0]) begin
      offset_error($sformatf("report 0x%h names no entry: modem 0x%h, sum %0d", word, modem, $signed(sum)));
      return;
    end
    if (popped_at[c][serial] < 0.0 || flushed[c][serial]) begin
      offset_error($sformatf("report 0x%h names entry %0d of channel %0d, which the accumulator never took", word,
                             serial, c));
      return;
    end
    reported[c][serial]++;
    if (reported[c][serial] == 2)
      offset_error($sformatf("entry %0d of channel %0d is reported twice (0x%h)", serial, c, word));
  endtask

  // each clk edge's pops, handshakes and reports, sampled 1 ps before it
  always @(negedge clk) begin
    bit [3:0] taken;
    int       serial;
    #(clk_period / 2.0 - 0.001);
    taken = '0;
    if (scoring) begin
      for (int c = 0; c < CHANNELS; c++) begin
        taken[c] = dut.out_valid_clamped[c] === 1'b1 && dut.out_ready[c] === 1'b1;
        if (dut.head_pop[c] === 1'b1 && dut.head_drop[c] !== 1'b1) begin
          serial = dut.head_metric[c];
          if (popped_at[c][serial] >= 0.0)
            offset_error($sformatf("entry %0d of channel %0d is taken twice from its slice", serial, c));
          popped_at[c][serial] = $realtime + 0.001;
          flushed[c][serial] = dut.head_bank[c];
        end
      end
      if (rng_valid === 1'b1 && rng_ready === 1'b1)
        take_report(rng_data);
      pushes += dut.u_timing_acc.update_push === 1'b1;
      traffic_edges += traffic_on;
    end
    @(posedge clk);
    #0.001;
    for (int c = 0; c < CHANNELS; c++) begin
      if (taken[c]) begin
        if (flush_due[c]) begin
          flush_serial[c] = next_serial[c];
          flush_due[c] = 1'b0;
        end
        next_serial[c]++;
      end
      set_offer(c);
    end
    -> offer_changed;
  end

  // the update queue's count must match its indices at every edge
  always @(negedge clk) begin
    logic [2:0] count;
    logic [1:0] written;
    if (scoring) begin
      count = dut.u_timing_acc.update_count;
      written = dut.u_timing_acc.update_write_index - dut.u_timing_acc.update_read_index;
      if (count > 3'd4 || written !== count[1:0])
        offset_error($sformatf("update queue holds count %0d with write index %0d and read index %0d", count,
                               dut.u_timing_acc.update_write_index, dut.u_timing_acc.update_read_index));
    end
  end

  // every entry must be reported once whose run a later entry closed well before the clear, or that was
  // taken after the ring reset's release
  task automatic score(input realtime fall, input realtime released);
    int lost = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      realtime clear_time = fall + arrival_ps(c) / 1000.0;
      for (int s = 0; s < SERIALS; s++) begin
        int next;
        if (popped_at[c][s] < 0.0 || flushed[c][s])
          continue;
        next = s + 1;
        while (next < SERIALS && popped_at[c][next] < 0.0)
          next++;
        if (next >= SERIALS)
          continue;
        if ((popped_at[c][next] + 3.0 * clk_period < clear_time || popped_at[c][s] > released)
            && reported[c][s] == 0) begin
          lost++;
          if (lost <= 2)
            offset_error($sformatf("entry %0d of channel %0d, taken at %0.3f ns, is never reported", s, c,
                                   popped_at[c][s]));
        end
      end
    end
    if (lost > 2)
      offset_error($sformatf("%0d entries are never reported", lost));
  endtask

  // mix at an edge inside the window
  logic [GROUPS-1:0] late_choice;
  logic [15:0]       choice_state;
  int                window_edges;

  function automatic logic [GROUPS-1:0] next_choice();
    logic [GROUPS-1:0] choice;
    for (int k = 0; k < GROUPS; k++) begin
      choice_state = {choice_state[14:0], choice_state[15] ^ choice_state[13] ^ choice_state[12] ^ choice_state[10]};
      choice[k] = choice_state[0];
    end
    // every combination of slots, write index and count takes a turn
    choice[SLOT_GROUP] = window_edges[0];
    choice[INDEX_GROUP] = window_edges[1];
    choice[COUNT_GROUP] = window_edges[2];
    window_edges++;
    return choice;
  endfunction

  task automatic mix_edge(input realtime edge_time);
    logic        with_mem_en;
    logic        with_write_en;
    logic        with_read_en;
    logic [8:0]  with_addr;
    logic [15:0] with_write_data;
    logic [GROUPS-1:0] differs;
    bit          design_clocked;
    bit          late_clocked;

    for (int group = 0; group < REGISTER_GROUPS; group++)
      if (!group_equal(group))
        setup_error($sformatf("offset %0d ps: the late copy's %s differ from the design's before the window",
                              offset_ps, group_name(group)));
    late_choice = next_choice();

    // the macro's pins 1 ps before the edge
    #(edge_time - $realtime - 0.001);
    with_mem_en = dut.map_mem_en;
    with_write_en = dut.map_write_en;
    with_read_en = dut.map_read_en;
    with_addr = dut.map_addr;
    with_write_data = dut.map_write_data;
    differs = '0;
    differs[MAP_ENABLE_GROUP] = {with_mem_en, with_write_en, with_read_en, with_write_data}
                                !== {late_map_mem_en, late_map_write_en, late_map_read_en, late_map_write_data};
    differs[MAP_HIGH_GROUP] = with_addr[8:6] !== late_map_addr[8:6];
    differs[MAP_LOW_GROUP] = with_addr[5:0] !== late_map_addr[5:0];
    force dut.u_map.mem_en = late_choice[MAP_ENABLE_GROUP] ? late_map_mem_en : with_mem_en;
    force dut.u_map.write_en = late_choice[MAP_ENABLE_GROUP] ? late_map_write_en : with_write_en;
    force dut.u_map.read_en = late_choice[MAP_ENABLE_GROUP] ? late_map_read_en : with_read_en;
    force dut.u_map.write_data = late_choice[MAP_ENABLE_GROUP] ? late_map_write_data : with_write_data;
    force dut.u_map.addr = {late_choice[MAP_HIGH_GROUP] ? late_map_addr[8:6] : with_addr[8:6],
                            late_choice[MAP_LOW_GROUP] ? late_map_addr[5:0] : with_addr[5:0]};

    // the registers 1 ps after it
    #0.002;
    design_clocked = dut.u_timing_acc.acc_clk === 1'b1;
    late_clocked = u_late_acc.acc_clk === 1'b1;
    differs[GATE_GROUP] = design_clocked != late_clocked;
    for (int group = 0; group < REGISTER_GROUPS; group++)
      differs[group] = !group_equal(group);
    for (int group = 0; group < REGISTER_GROUPS; group++) begin
      if (late_choice[group] || (late_choice[GATE_GROUP] && design_clocked && !late_clocked && group < MAP_PORT_GROUP))
        take_late(group);
    end
    for (int group = 0; group < REGISTER_GROUPS; group++)
      if ((late_choice[group] || (late_choice[GATE_GROUP] && design_clocked && !late_clocked
                                  && group < MAP_PORT_GROUP)) && !group_equal(group))
        setup_error($sformatf("offset %0d ps: the design's %s did not take the late copy's values", offset_ps,
                              group_name(group)));

    // a released input keeps its forced value in Verilator until its driver changes
    force dut.u_map.mem_en = dut.map_mem_en;
    force dut.u_map.write_en = dut.map_write_en;
    force dut.u_map.read_en = dut.map_read_en;
    force dut.u_map.write_data = dut.map_write_data;
    force dut.u_map.addr = dut.map_addr;
    release dut.u_map.mem_en;
    release dut.u_map.write_en;
    release dut.u_map.read_en;
    release dut.u_map.write_data;
    release dut.u_map.addr;

    depended_offset |= differs;
    offset_mixed = 1'b1;
  endtask

  function automatic bit in_window(input realtime fall, input realtime edge_time);
    for (int c = 0; c < CHANNELS; c++) begin
      realtime first = fall + arrival_ps(c) / 1000.0;
      realtime last = first + spread_ps() / 1000.0;
      if (clear_before[c] === 1'b0 && edge_time > first && edge_time < last)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit near_edge(input realtime fall, input realtime time_point);
    realtime phase = time_point - (fall - offset_ps / 1000.0);
    realtime cycles = phase / clk_period;
    realtime away = (cycles - $floor(cycles)) * clk_period;
    return away < 0.0015 || clk_period - away < 0.0015;
  endfunction

  // the first rising clk edge is at half a period
  task automatic window_edges_after(input realtime fall);
    realtime last = fall + (latest_arrival_ps() + spread_ps()) / 1000.0;
    realtime edge_time = clk_period / 2.0 + $ceil((fall - clk_period / 2.0) / clk_period) * clk_period;
    if (edge_time < fall + 0.0005)
      edge_time += clk_period;
    while (edge_time < last) begin
      if (in_window(fall, edge_time))
        mix_edge(edge_time);
      else
        #(edge_time - $realtime + 0.001);
      edge_time += clk_period;
    end
    #(last - $realtime);
  endtask

  // the clear's arrival
  // The RTL clears u_ctrl_sync at the assertion, so its reset is held off until the arrival, and the
  // late copy's clear until the arrival plus the spread.
  event    skew_start;
  int      skew_armed;
  realtime skew_fall;

  task automatic skew_wait(input real arrival);
    realtime delay = skew_fall + arrival / 1000.0 - $realtime;
    if (delay > 0.0)
      #(delay);
  endtask

  for (genvar c = 0; c < CHANNELS; c++) begin : g_clear_skew
    initial forever begin
      @(skew_start);
      force dut.g_channel[c].u_chan_ctrl.u_ctrl_sync.rst_n = 1'b1;
      late_hold[c] = 1'b1;
      skew_armed++;
      skew_wait(arrival_ps(c));
      force dut.g_channel[c].u_chan_ctrl.u_ctrl_sync.rst_n = dut.ring_reset_n;
      release dut.g_channel[c].u_chan_ctrl.u_ctrl_sync.rst_n;
      skew_wait(arrival_ps(c) + spread_ps());
      late_hold[c] = 1'b0;
    end

    // the channel must be held within three clk cycles of its clear's arrival
    initial forever begin
      @(skew_start);
      skew_wait(arrival_ps(c));
      repeat (HOLD_EDGES) @(posedge clk);
      #0.001;
      if (dut.partition_rst_n[c] !== 1'b0)
        offset_error($sformatf("channel %0d is not held %0d clk edges after its clear arrived", c, HOLD_EDGES));
    end
  end

  task automatic ring_reset_skewed(output realtime fall);
    clear_before = dut.channel_clear;
    skew_fall = $realtime;
    skew_armed = 0;
    -> skew_start;
    wait (skew_armed == CHANNELS);
    ring_rst_n = 1'b0;
    fall = $realtime;
    #0.001;
    if (dut.ring_reset_n !== 1'b0 || dut.channel_clear !== clear_before || late_clear !== clear_before)
      setup_error($sformatf("skew not applied at offset %0d ps: ring_reset_n %b, clear %b, late clear %b",
                            offset_ps, dut.ring_reset_n, dut.channel_clear, late_clear));
    for (int c = 0; c < CHANNELS; c++)
      if (near_edge(fall, fall + arrival_ps(c) / 1000.0)
          || near_edge(fall, fall + (arrival_ps(c) + spread_ps()) / 1000.0))
        setup_error($sformatf("offset %0d ps: channel %0d's clear arrives within 1.5 ps of a clk edge", offset_ps, c));
    window_edges_after(fall);
    #0.002;
    if (dut.channel_clear !== 4'hF || late_clear !== 4'hF)
      setup_error($sformatf("skew not removed at offset %0d ps: clear %b, late clear %b", offset_ps,
                            dut.channel_clear, late_clear));

    // minimum length with ring_clk running, then the release at a falling edge
    #(4 * 50.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge dut.ring_reset_n);
  endtask

  // the ring reloads REPORT_COUNT's reset value after the release, which must be over before the write
  task automatic ring_restart();
    repeat (8) @(posedge ring_clk);
    ring_setup();
  endtask

  task automatic traffic(input int cycles);
    traffic_on = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic flush_and_drain();
    for (int c = 0; c < CHANNELS; c++)
      flush_due[c] = 1'b1;
    for (int k = 0; k < 100; k++) begin
      @(posedge clk);
      if (flush_serial[0] >= 0 && flush_serial[1] >= 0 && flush_serial[2] >= 0 && flush_serial[3] >= 0)
        break;
    end
    traffic_on = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++)
      if (flush_serial[c] < 0 || popped_at[c][flush_serial[c]] < 0.0)
        setup_error($sformatf("offset %0d ps: channel %0d's last entry did not reach the accumulator", offset_ps, c));
  endtask

  // one offset: rst_n, the memory clear and the map, traffic, the ring reset offset ps after a clk edge,
  // the ring written again, traffic, and the score
  task automatic clear_at(input int offset);
    realtime fall;
    realtime released;
    offset_ps = offset;
    offset_failed = 1'b0;
    offset_mixed = 1'b0;
    depended_offset = '0;
    scoring = 1'b0;
    traffic_on = 1'b0;
    clear_scoreboard();

    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < 1200 && dut.clear_done !== 1'b1; k++)
      @(posedge clk);
    if (dut.clear_done !== 1'b1)
      setup_error("the memory clear after rst_n took more than 1200 clk cycles");
    map_write_all();
    for (int k = 0; k < 20 && dut.u_timing_acc.report_count !== REPORT_COUNT_ONE; k++)
      @(posedge clk);
    if (dut.u_timing_acc.report_count !== REPORT_COUNT_ONE || dut.partition_rst_n !== 4'hF)
      setup_error($sformatf("after rst_n: REPORT_COUNT copy 0x%h, partition resets %b",
                            dut.u_timing_acc.report_count, dut.partition_rst_n));

    scoring = 1'b1;
    traffic(WARM_CYCLES);
    @(posedge clk);
    #(offset / 1000.0);
    ring_reset_skewed(fall);
    released = $realtime;
    ring_restart();
    traffic(TRAFFIC_CYCLES);
    flush_and_drain();
    scoring = 1'b0;
    score(fall, released);

    checked++;
    failed += offset_failed;
    mixed += offset_mixed;
    mixed_failed += offset_mixed && offset_failed;
    depended |= depended_offset;
  endtask

  // watchdog, set once the clk period is known
  initial begin
    #1;
    #((period_ps / STEP_PS + 2) * 60000.0);
    $display("BENCH FAIL: watchdog expired at offset %0d ps", offset_ps);
    $finish;
  end

  initial begin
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
    rng_ready = 1'b1;
    sym_ready = '1;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    late_hold = '0;
    clear_before = '0;
    offer_valid = '0;
    offer_metric = '0;
    offer_code = '0;
    offer_bank = '0;
    choice_state = 16'hACE1;

    if (!$value$plusargs("corner=%s", corner_name))
      corner_name = "";
    corner = corner_name == "slow" ? 0 : corner_name == "fast" ? 1 : -1;
    if (corner < 0) begin
      $display("BENCH FAIL: the arrivals need +corner=slow or +corner=fast, got '%s'", corner_name);
      $finish;
    end
    $display("arrivals of the %s corner: clear at %0.1f to %0.1f ps, spread %0.1f ps", corner_name,
             arrival_ps(0), latest_arrival_ps(), spread_ps());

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
    ring_setup();

    for (int offset = FIRST_OFFSET_PS; offset < period_ps && setup_errors == 0; offset += STEP_PS)
      clear_at(offset);

    $display("clear offsets: %0d of %0d failed; %0d of the %0d with a clk edge inside the window failed",
             failed, checked, mixed_failed, mixed);
    $display("groups whose next state depended on the clear at an edge inside the window: %s",
             group_list(depended));
    $display("FIGURE clear_window_offsets_checked %0d", checked);
    $display("FIGURE clear_window_offsets_failed %0d", failed);
    $display("FIGURE clear_window_offsets_in_window %0d", mixed);
    $display("FIGURE clear_window_pushes_per_100_cycles %0d", traffic_edges ? 100 * pushes / traffic_edges : 0);
    if (setup_errors)
      $display("BENCH FAIL: %0d errors in setting up the ring resets", setup_errors);
    else if (checked != (period_ps - FIRST_OFFSET_PS + STEP_PS - 1) / STEP_PS || mixed == 0)
      $display("BENCH FAIL: %0d clear offsets checked, %0d with a clk edge inside the window", checked, mixed);
    else if (failed)
      $display("BENCH FAIL: %0d of %0d clear offsets failed at the %s corner", failed, checked, corner_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
