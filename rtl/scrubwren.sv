module scrubwren (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out,
  input  logic [3:0]  smp_valid,
  output logic [3:0]  smp_ready,
  input  logic [39:0] smp_i,
  input  logic [39:0] smp_q,
  input  logic        mac_map_valid,
  output logic        mac_map_ready,
  input  logic [31:0] mac_map_data,
  input  logic        mac_frame,
  input  logic [2:0]  mac_frame_len,
  output logic        rng_valid,
  input  logic        rng_ready,
  output logic [31:0] rng_data,
  output logic [3:0]  sym_valid,
  input  logic [3:0]  sym_ready,
  output logic [47:0] sym_i,
  output logic [47:0] sym_q,
  output logic [31:0] sym_metric,
  output logic [27:0] sym_code,
  output logic [11:0] sym_interval,
  output logic [3:0]  sym_last,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  logic              reset_n;
  logic              ring_clock;
  logic              ring_reset_n;

  // partition ports, raw outputs before the clamps
  logic [3:0]        partition_clk;
  logic [3:0]        partition_rst_n;
  logic [3:0][3:0]   raw_scan_out;
  logic [3:0]        raw_in_ready;
  logic [3:0]        raw_mark_dropped;
  logic [3:0]        raw_out_valid;
  logic [3:0][11:0]  raw_out_sym_i;
  logic [3:0][11:0]  raw_out_sym_q;
  logic [3:0][7:0]   raw_out_metric;
  logic [3:0][6:0]   raw_out_code;
  logic [3:0][2:0]   raw_out_interval;
  logic [3:0]        raw_out_last;
  logic [3:0]        raw_out_bank;
  logic [3:0][63:0]  raw_bist_read_data;
  logic [3:0]        in_valid;
  logic [3:0][9:0]   in_i;
  logic [3:0][9:0]   in_q;
  logic [3:0]        in_mark;
  logic [3:0]        in_bank;
  logic [3:0][2:0]   in_len;
  logic [3:0]        phase_valid;
  logic [3:0][9:0]   phase;
  logic [3:0]        out_ready;
  logic [3:0]        bist_en;
  logic [3:0][2:0]   bist_mem_en;
  logic [3:0]        bist_write_en;
  logic [3:0]        bist_read_en;
  logic [3:0][8:0]   bist_addr;
  logic [3:0][63:0]  bist_write_data;
  logic [3:0][1:0]   bist_read_select;

  // clamped partition outputs
  logic [3:0][3:0]   scan_out_clamped;
  logic [3:0]        in_ready_clamped;
  logic [3:0]        mark_dropped_clamped;
  logic [3:0]        out_valid_clamped;
  logic [3:0][11:0]  out_sym_i_clamped;
  logic [3:0][11:0]  out_sym_q_clamped;
  logic [3:0][7:0]   out_metric_clamped;
  logic [3:0][6:0]   out_code_clamped;
  logic [3:0][2:0]   out_interval_clamped;
  logic [3:0]        out_last_clamped;
  logic [3:0]        out_bank_clamped;
  logic [3:0][63:0]  bist_read_data_clamped;

  // channel control and slices
  logic [3:0]        iso_pass;
  logic [3:0]        channel_clear;
  logic [3:0]        loop_on;
  logic [3:0]        powered;
  logic [3:0][7:0]   gain;
  logic [3:0]        in_reset;
  logic [3:0]        isolated;
  logic [3:0]        dropped;
  logic [3:0]        entry_valid;
  logic [3:0]        entry_last;
  logic [3:0][11:0]  entry_sym_i;
  logic [3:0][11:0]  entry_sym_q;
  logic [3:0][7:0]   entry_metric;
  logic [3:0][7:0]   frames;
  logic [3:0]        status_toggle;
  logic [3:0]        status_seen;
  logic [3:0][7:0]   status_phase;
  logic [3:0][7:0]   status_frames;
  logic [3:0]        head_valid;
  logic [3:0][7:0]   head_metric;
  logic [3:0][5:0]   head_minislot;
  logic [3:0]        head_last;
  logic [3:0]        head_bank;
  logic [3:0]        head_drop;
  logic [3:0]        head_cleared;
  logic [3:0]        head_pop;
  logic [3:0]        frame_done;
  logic [3:0]        frame_done_bank;
  logic [1:0]        lookup_bank_busy;
  logic [3:0][1:0]   channel_bank_busy;
  logic [1:0]        bank_busy;

  // map port and memories
  logic              frame_strobe;
  logic              frame_bank;
  logic [2:0]        frame_len;
  logic              clearing;
  logic [8:0]        clear_address;
  logic              clear_done;
  logic              lookup_valid;
  logic [8:0]        lookup_address;
  logic              map_busy;
  logic              map_mem_en;
  logic              map_write_en;
  logic              map_read_en;
  logic [8:0]        map_addr;
  logic [15:0]       map_write_data;
  logic [15:0]       map_read_data;
  logic [15:0]       map_read_register;
  logic [1:0]        table_mem_en;
  logic [1:0]        table_write_en;
  logic [1:0]        table_read_en;
  logic [1:0][8:0]   table_addr;
  logic [1:0][63:0]  table_write_data;
  logic [1:0][63:0]  table_read_data;
  logic [1:0][63:0]  table_read_register;
  logic [1:0][18:0]  table_read_sum;
  logic [1:0][10:0]  table_read_count;

  // register ring
  logic [7:0]        ring_in_register;
  logic              ring_in_frame_register;
  logic [4:0][7:0]   ring_data;
  logic [4:0]        ring_frame;
  logic [3:0][4:0]   ring_ctrl;
  logic [3:0][7:0]   ring_gain;
  logic [3:0]        ring_gain_stable;
  logic              bist_request;
  logic [7:0]        ring_report_count;
  logic              ring_report_count_stable;

  // BIST
  logic              bist_ack;
  logic              bist_busy;
  logic              bist_busy_status;
  logic              bist_done;
  logic              bist_pass;
  logic [14:0]       bist_tested;
  logic [14:0]       bist_fail;
  logic [3:0]        bist_hold;
  logic              collar_clock_enable;
  logic              clear_fails;
  logic              op_valid;
  logic              op_write;
  logic              op_read;
  logic              op_data;
  logic [8:0]        op_address;
  logic [1:0]        op_slot;
  logic [3:0][2:0]   channel_fail;
  logic [2:0]        macro_fail;
  logic              macro_bist_en;
  logic [2:0]        macro_bist_mem_en;
  logic              macro_bist_write_en;
  logic              macro_bist_read_en;
  logic [8:0]        macro_bist_addr;
  logic              macro_bist_write_bit;

  // clocks and resets
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  test_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .out_clk   (ring_clock)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // partitions
  channel u_channel0 (
    .clk              (partition_clk[0]),
    .rst_n            (partition_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (raw_scan_out[0]),
    .in_valid         (in_valid[0]),
    .in_ready         (raw_in_ready[0]),
    .in_i             (in_i[0]),
    .in_q             (in_q[0]),
    .in_mark          (in_mark[0]),
    .in_bank          (in_bank[0]),
    .in_len           (in_len[0]),
    .mark_dropped     (raw_mark_dropped[0]),
    .phase_valid      (phase_valid[0]),
    .phase            (phase[0]),
    .out_valid        (raw_out_valid[0]),
    .out_ready        (out_ready[0]),
    .out_sym_i        (raw_out_sym_i[0]),
    .out_sym_q        (raw_out_sym_q[0]),
    .out_metric       (raw_out_metric[0]),
    .out_code         (raw_out_code[0]),
    .out_interval     (raw_out_interval[0]),
    .out_last         (raw_out_last[0]),
    .out_bank         (raw_out_bank[0]),
    .bist_en          (bist_en[0]),
    .bist_mem_en      (bist_mem_en[0]),
    .bist_write_en    (bist_write_en[0]),
    .bist_read_en     (bist_read_en[0]),
    .bist_addr        (bist_addr[0]),
    .bist_write_data  (bist_write_data[0]),
    .bist_read_select (bist_read_select[0]),
    .bist_read_data   (raw_bist_read_data[0])
  );

  channel u_channel1 (
    .clk              (partition_clk[1]),
    .rst_n            (partition_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (raw_scan_out[1]),
    .in_valid         (in_valid[1]),
    .in_ready         (raw_in_ready[1]),
    .in_i             (in_i[1]),
    .in_q             (in_q[1]),
    .in_mark          (in_mark[1]),
    .in_bank          (in_bank[1]),
    .in_len           (in_len[1]),
    .mark_dropped     (raw_mark_dropped[1]),
    .phase_valid      (phase_valid[1]),
    .phase            (phase[1]),
    .out_valid        (raw_out_valid[1]),
    .out_ready        (out_ready[1]),
    .out_sym_i        (raw_out_sym_i[1]),
    .out_sym_q        (raw_out_sym_q[1]),
    .out_metric       (raw_out_metric[1]),
    .out_code         (raw_out_code[1]),
    .out_interval     (raw_out_interval[1]),
    .out_last         (raw_out_last[1]),
    .out_bank         (raw_out_bank[1]),
    .bist_en          (bist_en[1]),
    .bist_mem_en      (bist_mem_en[1]),
    .bist_write_en    (bist_write_en[1]),
    .bist_read_en     (bist_read_en[1]),
    .bist_addr        (bist_addr[1]),
    .bist_write_data  (bist_write_data[1]),
    .bist_read_select (bist_read_select[1]),
    .bist_read_data   (raw_bist_read_data[1])
  );

  channel u_channel2 (
    .clk              (partition_clk[2]),
    .rst_n            (partition_rst_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (raw_scan_out[2]),
    .in_valid         (in_valid[2]),
    .in_ready         (raw_in_ready[2]),
    .in_i             (in_i[2]),
    .in_q             (in_q[2]),
    .in_mark          (in_mark[2]),
    .in_bank          (in_bank[2]),
    .in_len           (in_len[2]),
    .mark_dropped     (raw_mark_dropped[2]),
    .phase_valid      (phase_valid[2]),
    .phase            (phase[2]),
    .out_valid        (raw_out_valid[2]),
    .out_ready        (out_ready[2]),
    .out_sym_i        (raw_out_sym_i[2]),
    .out_sym_q        (raw_out_sym_q[2]),
    .out_metric       (raw_out_metric[2]),
    .out_code         (raw_out_code[2]),
    .out_interval     (raw_out_interval[2]),
    .out_last         (raw_out_last[2]),
    .out_bank         (raw_out_bank[2]),
    .bist_en          (bist_en[2]),
    .bist_mem_en      (bist_mem_en[2]),
    .bist_write_en    (bist_write_en[2]),
    .bist_read_en     (bist_read_en[2]),
    .bist_addr        (bist_addr[2]),
    .bist_write_data  (bist_write_data[2]),
    .bist_read_select (bist_read_select[2]),
    .bist_read_data   (raw_bist_read_data[2])
  );

  channel u_channel3 (
    .clk              (partition_clk[3]),
    .rst_n            (partition_rst_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (raw_scan_out[3]),
    .in_valid         (in_valid[3]),
    .in_ready         (raw_in_ready[3]),
    .in_i             (in_i[3]),
    .in_q             (in_q[3]),
    .in_mark          (in_mark[3]),
    .in_bank          (in_bank[3]),
    .in_len           (in_len[3]),
    .mark_dropped     (raw_mark_dropped[3]),
    .phase_valid      (phase_valid[3]),
    .phase            (phase[3]),
    .out_valid        (raw_out_valid[3]),
    .out_ready        (out_ready[3]),
    .out_sym_i        (raw_out_sym_i[3]),
    .out_sym_q        (raw_out_sym_q[3]),
    .out_metric       (raw_out_metric[3]),
    .out_code         (raw_out_code[3]),
    .out_interval     (raw_out_interval[3]),
    .out_last         (raw_out_last[3]),
    .out_bank         (raw_out_bank[3]),
    .bist_en          (bist_en[3]),
    .bist_mem_en      (bist_mem_en[3]),
    .bist_write_en    (bist_write_en[3]),
    .bist_read_en     (bist_read_en[3]),
    .bist_addr        (bist_addr[3]),
    .bist_write_data  (bist_write_data[3]),
    .bist_read_select (bist_read_select[3]),
    .bist_read_data   (raw_bist_read_data[3])
  );

  // channel slices: samples from the west and symbols to the east run over 2 mm
  // for channels 1 to 3 and 0 to 2, and get a register slice
  for (genvar c = 0; c < 4; c++) begin : g_channel
    chan_ctrl u_chan_ctrl (
      .clk              (clk),
      .rst_n            (reset_n),
      .ring_rst_n       (ring_reset_n),
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .ring_ctrl        (ring_ctrl[c]),
      .ring_gain        (ring_gain[c]),
      .ring_gain_stable (ring_gain_stable[c]),
      .bist_hold        (bist_hold[c]),
      .mark_dropped     (mark_dropped_clamped[c]),
      .partition_clk    (partition_clk[c]),
      .partition_rst_n  (partition_rst_n[c]),
      .iso_pass         (iso_pass[c]),
      .channel_clear    (channel_clear[c]),
      .loop_on          (loop_on[c]),
      .powered          (powered[c]),
      .gain             (gain[c]),
      .in_reset         (in_reset[c]),
      .isolated         (isolated[c]),
      .dropped          (dropped[c])
    );

    iso_clamp u_iso_clamp (
      .pass                   (iso_pass[c]),
      .scan_out               (raw_scan_out[c]),
      .in_ready               (raw_in_ready[c]),
      .mark_dropped           (raw_mark_dropped[c]),
      .out_valid              (raw_out_valid[c]),
      .out_sym_i              (raw_out_sym_i[c]),
      .out_sym_q              (raw_out_sym_q[c]),
      .out_metric             (raw_out_metric[c]),
      .out_code               (raw_out_code[c]),
      .out_interval           (raw_out_interval[c]),
      .out_last               (raw_out_last[c]),
      .out_bank               (raw_out_bank[c]),
      .bist_read_data         (raw_bist_read_data[c]),
      .scan_out_clamped       (scan_out_clamped[c]),
      .in_ready_clamped       (in_ready_clamped[c]),
      .mark_dropped_clamped   (mark_dropped_clamped[c]),
      .out_valid_clamped      (out_valid_clamped[c]),
      .out_sym_i_clamped      (out_sym_i_clamped[c]),
      .out_sym_q_clamped      (out_sym_q_clamped[c]),
      .out_metric_clamped     (out_metric_clamped[c]),
      .out_code_clamped       (out_code_clamped[c]),
      .out_interval_clamped   (out_interval_clamped[c]),
      .out_last_clamped       (out_last_clamped[c]),
      .out_bank_clamped       (out_bank_clamped[c]),
      .bist_read_data_clamped (bist_read_data_clamped[c])
    );

    channel_slice #(
      .SAMPLE_SLICE (c != 0),
      .SYMBOL_SLICE (c != 3)
    ) u_slice (
      .clk             (clk),
      .rst_n           (reset_n),
      .clear           (channel_clear[c]),
      .clear_done      (clear_done),
      .smp_valid       (smp_valid[c]),
      .smp_ready       (smp_ready[c]),
      .smp_i           (smp_i[10*c +: 10]),
      .smp_q           (smp_q[10*c +: 10]),
      .frame_strobe    (frame_strobe),
      .frame_bank      (frame_bank),
      .frame_len       (frame_len),
      .in_valid        (in_valid[c]),
      .in_ready        (in_ready_clamped[c]),
      .in_i            (in_i[c]),
      .in_q            (in_q[c]),
      .in_mark         (in_mark[c]),
      .in_bank         (in_bank[c]),
      .in_len          (in_len[c]),
      .out_valid       (out_valid_clamped[c]),
      .out_ready       (out_ready[c]),
      .out_sym_i       (out_sym_i_clamped[c]),
      .out_sym_q       (out_sym_q_clamped[c]),
      .out_metric      (out_metric_clamped[c]),
      .out_code        (out_code_clamped[c]),
      .out_interval    (out_interval_clamped[c]),
      .out_last        (out_last_clamped[c]),
      .out_bank        (out_bank_clamped[c]),
      .entry_valid     (entry_valid[c]),
      .entry_last      (entry_last[c]),
      .entry_sym_i     (entry_sym_i[c]),
      .entry_sym_q     (entry_sym_q[c]),
      .entry_metric    (entry_metric[c]),
      .timing_valid    (head_valid[c]),
      .timing_metric   (head_metric[c]),
      .timing_minislot (head_minislot[c]),
      .timing_last     (head_last[c]),
      .timing_bank     (head_bank[c]),
      .timing_drop     (head_drop[c]),
      .timing_cleared  (head_cleared[c]),
      .timing_pop      (head_pop[c]),
      .frame_done      (frame_done[c]),
      .frame_done_bank (frame_done_bank[c]),
      .bank_busy       (channel_bank_busy[c]),
      .sym_valid       (sym_valid[c]),
      .sym_ready       (sym_ready[c]),
      .sym_i           (sym_i[12*c +: 12]),
      .sym_q           (sym_q[12*c +: 12]),
      .sym_metric      (sym_metric[8*c +: 8]),
      .sym_code        (sym_code[7*c +: 7]),
      .sym_interval    (sym_interval[3*c +: 3]),
      .sym_last        (sym_last[c])
    );

    frame_loop u_frame_loop (
      .clk           (clk),
      .rst_n         (reset_n),
      .ring_rst_n    (ring_reset_n),
      .scan_en       (scan_en),
      .clear         (channel_clear[c]),
      .loop_on       (loop_on[c]),
      .gain          (gain[c]),
      .entry_valid   (entry_valid[c]),
      .entry_last    (entry_last[c]),
      .entry_sym_i   (entry_sym_i[c]),
      .entry_sym_q   (entry_sym_q[c]),
      .entry_metric  (entry_metric[c]),
      .phase_valid   (phase_valid[c]),
      .phase         (phase[c]),
      .frames        (frames[c]),
      .status_phase  (status_phase[c]),
      .status_frames (status_frames[c]),
      .status_toggle (status_toggle[c]),
      .status_seen   (status_seen[c])
    );

    ring_node #(
      .NODE (3'(c + 1))
    ) u_ring_node (
      .ring_clk      (ring_clock),
      .ring_rst_n    (ring_reset_n),
      .in_data       (ring_data[c]),
      .in_frame      (ring_frame[c]),
      .out_data      (ring_data[c+1]),
      .out_frame     (ring_frame[c+1]),
      .phase         (status_phase[c]),
      .frames        (status_frames[c]),
      .status_toggle (status_toggle[c]),
      .toggle_seen   (status_seen[c]),
      .in_reset      (in_reset[c]),
      .isolated      (isolated[c]),
      .dropped       (dropped[c]),
      .ctrl          (ring_ctrl[c]),
      .gain          (ring_gain[c]),
      .gain_stable   (ring_gain_stable[c])
    );

    bist_collar u_bist_collar (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .clock_enable     (collar_clock_enable),
      // the channels that a run holds, not its enables, which the start edge itself loads
      .enable           (bist_hold[c]),
      .clear_fails      (clear_fails),
      .op_valid         (op_valid),
      .op_write         (op_write),
      .op_read          (op_read),
      .op_data          (op_data),
      .op_address       (op_address),
      .op_slot          (op_slot),
      .bist_en          (bist_en[c]),
      .bist_mem_en      (bist_mem_en[c]),
      .bist_write_en    (bist_write_en[c]),
      .bist_read_en     (bist_read_en[c]),
      .bist_addr        (bist_addr[c]),
      .bist_write_data  (bist_write_data[c]),
      .bist_read_select (bist_read_select[c]),
      .bist_read_data   (bist_read_data_clamped[c]),
      .fail             (channel_fail[c])
    );
  end

  assign bank_busy = channel_bank_busy[0] | channel_bank_busy[1] | channel_bank_busy[2] | channel_bank_busy[3]
                   | lookup_bank_busy;

  // scan: partition chains through the clamps; the flow stitches chains 16 to 20
  assign scan_out[15:0] = scan_out_clamped;
  assign scan_out[20:16] = 5'b00000;

  // map port, frame strobe and memory clear
  map_port u_map_port (
    .clk            (clk),
    .rst_n          (reset_n),
    .mac_map_valid  (mac_map_valid),
    .mac_map_ready  (mac_map_ready),
    .mac_map_data   (mac_map_data),
    .mac_frame      (mac_frame),
    .mac_frame_len  (mac_frame_len),
    .frame_strobe   (frame_strobe),
    .frame_bank     (frame_bank),
    .frame_len      (frame_len),
    .bank_busy      (bank_busy),
    .pause          (bist_busy),
    .clearing       (clearing),
    .clear_address  (clear_address),
    .clear_done     (clear_done),
    .lookup_valid   (lookup_valid),
    .lookup_address (lookup_address),
    .map_busy       (map_busy),
    .map_mem_en     (map_mem_en),
    .map_write_en   (map_write_en),
    .map_read_en    (map_read_en),
    .map_addr       (map_addr),
    .map_write_data (map_write_data)
  );

  timing_acc u_timing_acc (
    .clk                      (clk),
    .rst_n                    (reset_n),
    .scan_en                  (scan_en),
    .clear_done               (clear_done),
    .clearing                 (clearing),
    .clear_address            (clear_address),
    .pause                    (bist_busy),
    .head_valid               (head_valid),
    .head_metric              (head_metric),
    .head_minislot            (head_minislot),
    .head_last                (head_last),
    .head_bank                (head_bank),
    .head_drop                (head_drop),
    .head_cleared             (head_cleared),
    .head_pop                 (head_pop),
    .frame_done               (frame_done),
    .frame_done_bank          (frame_done_bank),
    .lookup_bank_busy         (lookup_bank_busy),
    .map_busy                 (map_busy),
    .lookup_valid             (lookup_valid),
    .lookup_address           (lookup_address),
    .map_granted              (map_read_register[15]),
    .map_modem                (map_read_register[9:0]),
    .table_mem_en             (table_mem_en),
    .table_write_en           (table_write_en),
    .table_read_en            (table_read_en),
    .table_addr               (table_addr),
    .table_write_data         (table_write_data),
    .table_read_sum           (table_read_sum),
    .table_read_count         (table_read_count),
    .ring_report_count        (ring_report_count),
    .ring_report_count_stable (ring_report_count_stable),
    .rng_valid                (rng_valid),
    .rng_ready                (rng_ready),
    .rng_data                 (rng_data)
  );

  // top memories; every read goes straight into a register at the macro
  sram_512x16 u_map (
    .clk             (clk),
    .mem_en          (map_mem_en),
    .write_en        (map_write_en),
    .read_en         (map_read_en),
    .addr            (map_addr),
    .write_data      (map_write_data),
    .read_data       (map_read_data),
    .bist_en         (macro_bist_en),
    .bist_mem_en     (macro_bist_mem_en[0]),
    .bist_write_en   (macro_bist_write_en),
    .bist_read_en    (macro_bist_read_en),
    .bist_addr       (macro_bist_addr),
    .bist_write_data ({16{macro_bist_write_bit}})
  );

  sram_512x64 u_timing_table0 (
    .clk             (clk),
    .mem_en          (table_mem_en[0]),
    .write_en        (table_write_en[0]),
    .read_en         (table_read_en[0]),
    .addr            (table_addr[0]),
    .write_data      (table_write_data[0]),
    .read_data       (table_read_data[0]),
    .bist_en         (macro_bist_en),
    .bist_mem_en     (macro_bist_mem_en[1]),
    .bist_write_en   (macro_bist_write_en),
    .bist_read_en    (macro_bist_read_en),
    .bist_addr       (macro_bist_addr),
    .bist_write_data ({64{macro_bist_write_bit}})
  );

  sram_512x64 u_timing_table1 (
    .clk             (clk),
    .mem_en          (table_mem_en[1]),
    .write_en        (table_write_en[1]),
    .read_en         (table_read_en[1]),
    .addr            (table_addr[1]),
    .write_data      (table_write_data[1]),
    .read_data       (table_read_data[1]),
    .bist_en         (macro_bist_en),
    .bist_mem_en     (macro_bist_mem_en[2]),
    .bist_write_en   (macro_bist_write_en),
    .bist_read_en    (macro_bist_read_en),
    .bist_addr       (macro_bist_addr),
    .bist_write_data ({64{macro_bist_write_bit}})
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      map_read_register   <= '0;
      table_read_register <= '0;
    end else begin
      map_read_register   <= map_read_data;
      table_read_register <= table_read_data;
    end
  end

  assign table_read_sum[0] = table_read_register[0][18:0];
  assign table_read_sum[1] = table_read_register[1][18:0];
  assign table_read_count[0] = table_read_register[0][42:32];
  assign table_read_count[1] = table_read_register[1][42:32];

  // memory BIST
  bist_sequencer u_bist_sequencer (
    .clk                 (clk),
    .rst_n               (reset_n),
    .ring_rst_n          (ring_reset_n),
    .scan_en             (scan_en),
    .request             (bist_request),
    .powered             (powered),
    .clear_done          (clear_done),
    .fail                (bist_fail),
    .ack                 (bist_ack),
    .busy                (bist_busy),
    .busy_status         (bist_busy_status),
    .done                (bist_done),
    .pass                (bist_pass),
    .tested              (bist_tested),
    .hold                (bist_hold),
    .collar_clock_enable (collar_clock_enable),
    .clear_fails         (clear_fails),
    .op_valid            (op_valid),
    .op_write            (op_write),
    .op_read             (op_read),
    .op_data             (op_data),
    .op_address          (op_address),
    .op_slot             (op_slot)
  );

  bist_macro_collar u_bist_macro_collar (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .clock_enable     (collar_clock_enable),
    .clear_fails      (clear_fails),
    .op_valid         (op_valid),
    .op_write         (op_write),
    .op_read          (op_read),
    .op_data          (op_data),
    .op_address       (op_address),
    .op_slot          (op_slot),
    .bist_en          (macro_bist_en),
    .bist_mem_en      (macro_bist_mem_en),
    .bist_write_en    (macro_bist_write_en),
    .bist_read_en     (macro_bist_read_en),
    .bist_addr        (macro_bist_addr),
    .bist_write_bit   (macro_bist_write_bit),
    .map_read_data    (map_read_register),
    .table0_read_data (table_read_register[0]),
    .table1_read_data (table_read_register[1]),
    .fail             (macro_fail)
  );

  assign bist_fail = {macro_fail, channel_fail[3], channel_fail[2], channel_fail[1], channel_fail[0]};

  // register ring: input register, global node, channel nodes 0 to 3, output register
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_in_register       <= '0;
      ring_in_frame_register <= 1'b0;
      ring_out_data          <= '0;
      ring_out_frame         <= 1'b0;
    end else begin
      ring_in_register       <= ring_in_data;
      ring_in_frame_register <= ring_in_frame;
      ring_out_data          <= ring_data[4];
      ring_out_frame         <= ring_frame[4];
    end
  end

  ring_global u_ring_global (
    .ring_clk            (ring_clock),
    .ring_rst_n          (ring_reset_n),
    .in_data             (ring_in_register),
    .in_frame            (ring_in_frame_register),
    .out_data            (ring_data[0]),
    .out_frame           (ring_frame[0]),
    .bist_ack            (bist_ack),
    .bist_done           (bist_done),
    .bist_busy           (bist_busy_status),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_fail),
    .bist_tested         (bist_tested),
    .cleared             (clear_done),
    .bist_request        (bist_request),
    .report_count        (ring_report_count),
    .report_count_stable (ring_report_count_stable)
  );

endmodule
