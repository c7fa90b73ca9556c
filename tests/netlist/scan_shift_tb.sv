`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int MAX_CHAINS = 21;
  localparam int PATTERN_BITS = 64;

  integer chain_length [MAX_CHAINS];
  logic   chain_inverted [MAX_CHAINS];

  `include "chains.svh"

  logic                clk;
  logic                rst_n;
  logic                test_mode;
  logic                scan_en;
  logic [CHAINS - 1:0] scan_in;
  wire  [CHAINS - 1:0] scan_out;

  // functional inputs stay at 0 and the ring clock is held, so only clk moves
`ifdef PARTITION
  channel dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in_valid         (1'b0),
    .in_i             (10'd0),
    .in_q             (10'd0),
    .in_mark          (1'b0),
    .in_bank          (1'b0),
    .in_len           (3'd0),
    .phase_valid      (1'b0),
    .phase            (10'd0),
    .out_ready        (1'b0),
    .bist_en          (1'b0),
    .bist_mem_en      (3'd0),
    .bist_write_en    (1'b0),
    .bist_read_en     (1'b0),
    .bist_addr        (9'd0),
    .bist_write_data  (64'd0),
    .bist_read_select (2'd0)
  );
`else
  scrubwren dut (
    .clk           (clk),
    .ring_clk      (1'b0),
    .rst_n         (rst_n),
    .ring_rst_n    (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_valid     (4'd0),
    .smp_i         (40'd0),
    .smp_q         (40'd0),
    .mac_map_valid (1'b0),
    .mac_map_data  (32'd0),
    .mac_frame     (1'b0),
    .mac_frame_len (3'd0),
    .rng_ready     (1'b0),
    .sym_ready     (4'd0),
    .ring_in_data  (8'd0),
    .ring_in_frame (1'b0)
  );
`endif

  initial begin
    clk = 1'b0;
    #(SHIFT_PERIOD / 2.0);
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  // ones until every chain is full, then 0011 repeated; bit p goes in before rising edge p
  function automatic logic stream_bit(input integer p, input integer flush);
    if (p < flush)
      return 1'b1;
    return (p - flush) % 4 >= 2;
  endfunction

  integer longest;
  integer flush;
  integer total;
  integer errors [MAX_CHAINS];
  integer checked [MAX_CHAINS];
  integer failed_chains;
  logic   expected;

  initial begin
    for (int c = 0; c < MAX_CHAINS; c++) begin
      chain_length[c] = 0;
      chain_inverted[c] = 1'b0;
      errors[c] = 0;
      checked[c] = 0;
    end
    load_chains();
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (chain_length[c] > longest)
        longest = chain_length[c];
    flush = longest + 8;
    total = flush + longest + PATTERN_BITS;

    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // scan_out seen before rising edge p holds the bit that went in before edge p - length
    for (int p = 1; p <= total; p++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (p - chain_length[c] >= 1) begin
          expected = stream_bit(p - chain_length[c], flush) ^ chain_inverted[c];
          checked[c] = checked[c] + 1;
          if (scan_out[c] !== expected) begin
            errors[c] = errors[c] + 1;
            if (errors[c] <= 3)
              $display("ERROR chain %0d: bit %0d out as %b, expected %b", c, p - chain_length[c], scan_out[c],
                       expected);
          end
        end
      end
      scan_in = {CHAINS{stream_bit(p, flush)}};
    end

    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || checked[c] < flush)
        failed_chains = failed_chains + 1;
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, chain_length[c], checked[c], errors[c]);
    end
    if (failed_chains == 0)
      $display("SCAN_SHIFT PASS: %0d chains shifted 0011 intact, longest %0d flops, %0d shift cycles", CHAINS,
               longest, total);
    else
      $display("SCAN_SHIFT FAIL: %0d of %0d chains wrong", failed_chains, CHAINS);
    $finish;
  end

endmodule
