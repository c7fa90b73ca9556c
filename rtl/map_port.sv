module map_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mac_map_valid,
  output logic        mac_map_ready,
  input  logic [31:0] mac_map_data,
  input  logic        mac_frame,
  input  logic [2:0]  mac_frame_len,
  output logic        frame_strobe,
  output logic        frame_bank,
  output logic [2:0]  frame_len,
  input  logic [1:0]  bank_busy,
  input  logic        pause,
  output logic        clearing,
  output logic [8:0]  clear_address,
  output logic        clear_done,
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_address,
  output logic        map_busy,
  output logic        map_mem_en,
  output logic        map_write_en,
  output logic        map_read_en,
  output logic [8:0]  map_addr,
  output logic [15:0] map_write_data
);

  logic        port_accept;
  logic [19:0] offered;
  logic        word_valid;
  logic [19:0] word;
  logic        spare_valid;
  logic [19:0] spare;
  logic        spare_valid_next;
  logic        word_granted;
  logic [9:0]  word_modem;
  logic [8:0]  word_address;
  logic        map_write;
  logic        word_load;
  logic        held_valid;
  logic        held_bank;

  // two-word buffer behind a registered ready, so words stream at one a cycle. Ready follows the bank
  // of the word offered in the cycle before, which is the word still offered unless it was just
  // taken, so only a word whose bank differs from the one just taken can be taken into a bank in
  // use; it then waits in the buffer until the bank is free, and ready stays 0 meanwhile, so that
  // no word for the other bank is taken behind it. A strobe can seal a bank in the cycle after it, so
  // ready is 0 in the cycle after a strobe too
  assign port_accept = mac_map_valid & mac_map_ready;
  assign offered = {mac_map_data[31], mac_map_data[25:16], mac_map_data[8:0]};
  assign {word_granted, word_modem, word_address} = word;
  assign map_write = word_valid & clear_done & ~pause & ~bank_busy[word_address[8]];
  assign spare_valid_next = word_valid & ~map_write & (spare_valid | port_accept)
                          | spare_valid & map_write & port_accept;

  // the word held in the next cycle
  assign word_load = map_write | ~word_valid;
  assign held_valid = word_load ? (spare_valid | port_accept) : word_valid;
  assign held_bank = word_load ? (spare_valid ? spare[8] : offered[8]) : word_address[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      word          <= '0;
      spare_valid   <= 1'b0;
      spare         <= '0;
      mac_map_ready <= 1'b0;
    end else begin
      if (word_load) begin
        word_valid <= held_valid;
        word       <= spare_valid ? spare : offered;
      end
      if (port_accept && spare_valid_next) begin
        spare <= offered;
      end
      spare_valid   <= spare_valid_next;
      mac_map_ready <= clear_done & ~pause & ~frame_strobe & ~spare_valid_next & mac_map_valid
                     & ~bank_busy[mac_map_data[8]] & ~(held_valid & bank_busy[held_bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_strobe <= 1'b0;
      frame_len    <= '0;
      frame_bank   <= 1'b0;
    end else begin
      frame_strobe <= mac_frame;
      frame_len    <= mac_frame_len;
      if (frame_strobe) begin
        frame_bank <= ~frame_bank;
      end
    end
  end

  // clear of the map and both timing tables after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      clear_done    <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_done <= 1'b1;
      end
    end
  end

  assign clearing = ~clear_done;

  // map port: clear, then a MAC write, then a lookup, which waits for map_busy
  assign map_busy = clearing | map_write;
  assign map_write_en = clearing | map_write;
  assign map_read_en = lookup_valid;
  assign map_mem_en = map_write_en | map_read_en;
  assign map_addr = clearing ? clear_address : (map_write ? word_address : lookup_address);
  assign map_write_data = clearing ? 16'h0000 : {word_granted, 5'b00000, word_modem};

endmodule
