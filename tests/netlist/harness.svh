  localparam real CLK_PERIOD = 8.49;
  localparam real RING_PERIOD = 50.0;

  localparam logic [2:0] NODE_GLOBAL = 3'd0;
  localparam logic [3:0] REG_BIST_CTRL = 4'd1;
  localparam logic [3:0] REG_BIST_STATUS = 4'd2;
  localparam logic [3:0] REG_BIST_FAIL0 = 4'd3;
  localparam logic [3:0] REG_BIST_FAIL1 = 4'd4;
  localparam logic [3:0] REG_BIST_TESTED0 = 4'd5;
  localparam logic [3:0] REG_BIST_TESTED1 = 4'd6;
  localparam logic [3:0] REG_REPORT_COUNT = 4'd7;
  localparam logic [3:0] REG_TOP_STATUS = 4'd8;
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd3;

  // CTRL bits: hold, isolate, clock on, powered, loop on
  localparam logic [7:0] CTRL_RUN = 8'h0C;
  localparam logic [7:0] CTRL_HELD = 8'h0D;
  localparam logic [7:0] CTRL_ISOLATED = 8'h0F;
  localparam logic [7:0] CTRL_CLOCK_OFF = 8'h0B;
  localparam logic [7:0] CTRL_OFF = 8'h03;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [20:0] scan_in;
  wire  [20:0] scan_out;
  logic [3:0]  smp_valid;
  wire  [3:0]  smp_ready;
  logic [39:0] smp_i;
  logic [39:0] smp_q;
  logic        mac_map_valid;
  wire         mac_map_ready;
  logic [31:0] mac_map_data;
  logic        mac_frame;
  logic [2:0]  mac_frame_len;
  wire         rng_valid;
  logic        rng_ready;
  wire  [31:0] rng_data;
  wire  [3:0]  sym_valid;
  logic [3:0]  sym_ready;
  wire  [47:0] sym_i;
  wire  [47:0] sym_q;
  wire  [31:0] sym_metric;
  wire  [27:0] sym_code;
  wire  [11:0] sym_interval;
  wire  [3:0]  sym_last;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;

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

  // clocks, asynchronous to each other
  integer cycle;
  integer ring_cycle;
  integer error_count;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #13.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle = cycle + 1;

  always @(posedge ring_clk)
    ring_cycle = ring_cycle + 1;

  task automatic error(input string message);
    error_count = error_count + 1;
    if (error_count <= 20)
      $display("ERROR at clk cycle %0d: %0s", cycle, message);
  endtask

  // $isunknown of a concatenation is always 1 in Icarus 13, so unknown bits are found by reduction
  function automatic logic unknown(input logic [1023:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic quiet_inputs();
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
    sym_ready = 4'hF;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    error_count = 0;
  endtask

  // both resets from time 0 for their minimum lengths: 8 clk and 4 ring_clk cycles
  task automatic reset_both();
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // register ring: a header and a data byte on consecutive ring_clk cycles
  task automatic ring_packet(input logic [7:0] header, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
  endtask

  task automatic ring_write(input logic [2:0] node, input logic [3:0] register, input logic [7:0] value);
    ring_packet({1'b0, node, register}, value);
  endtask

  // the packet leaves the ring 7 ring_clk cycles after it entered
  task automatic ring_read(input logic [2:0] node, input logic [3:0] register, output logic [7:0] value);
    integer waited;
    logic found;
    ring_packet({1'b1, node, register}, 8'h00);
    found = 1'b0;
    value = 8'hxx;
    for (waited = 0; waited < 12 && !found; waited++) begin
      @(negedge ring_clk);
      if (ring_out_frame === 1'b1 && ring_out_data === {1'b1, node, register}) begin
        found = 1'b1;
        @(negedge ring_clk);
        value = ring_out_data;
      end
    end
    if (!found)
      error($sformatf("ring read of node %0d register %0d did not come back", node, register));
  endtask

  task automatic ring_settle();
    repeat (10) @(negedge ring_clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic ring_expect(input logic [2:0] node, input logic [3:0] register, input logic [7:0] expected,
                             input string what);
    logic [7:0] value;
    ring_read(node, register, value);
    if (value !== expected)
      error($sformatf("%0s: node %0d register %0d reads %h, expected %h", what, node, register, value, expected));
  endtask

  // STATUS bits 2 and 1: isolated and in reset
  task automatic expect_state(input logic [3:0] channels, input logic [1:0] expected, input string what);
    logic [7:0] value;
    for (int c = 0; c < 4; c++) begin
      if (channels[c]) begin
        ring_read(3'(c + 1), REG_STATUS, value);
        if (value[2:1] !== expected)
          error($sformatf("%0s: channel %0d STATUS %h, expected isolated and in reset %b", what, c, value, expected));
      end
    end
  endtask

  task automatic set_ctrl(input logic [3:0] channels, input logic [7:0] value);
    for (int c = 0; c < 4; c++)
      if (channels[c])
        ring_write(3'(c + 1), REG_CTRL, value);
    ring_settle();
  endtask

  // the top clears its memories in 512 cycles after rst_n; the ring reset's synchronizer
  // drops bytes for the first two ring_clk cycles after its release
  task automatic wait_clear();
    integer start;
    logic [7:0] value;
    repeat (3) @(negedge ring_clk);
    start = cycle;
    value = 8'h00;
    while (value !== 8'h01 && cycle - start < 1500)
      ring_read(NODE_GLOBAL, REG_TOP_STATUS, value);
    if (value !== 8'h01)
      error("TOP_STATUS did not show the memories cleared");
  endtask
