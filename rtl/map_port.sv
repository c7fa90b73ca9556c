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

  logic       write_valid;
  logic       write_taken;
  logic       write_granted;
  logic [9:0] write_modem;
  logic [8:0] write_address;
  logic       map_write;

  // port registers; ready rises only once the offered word has been registered
  // and its bank is free, so a transfer lands one cycle before its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_taken   <= 1'b0;
      write_granted <= 1'b0;
      write_modem   <= '0;
      write_address <= '0;
      mac_map_ready <= 1'b0;
      frame_strobe  <= 1'b0;
      frame_len     <= '0;
      frame_bank    <= 1'b0;
    end else begin
      write_valid   <= mac_map_valid;
      write_taken   <= mac_map_ready;
      write_granted <= mac_map_data[31];
      write_modem   <= mac_map_data[25:16];
      write_address <= mac_map_data[8:0];
      mac_map_ready <= clear_done & ~pause & write_valid & ~write_taken & ~mac_map_ready
                     & ~bank_busy[write_address[8]];
      frame_strobe  <= mac_frame;
      frame_len     <= mac_frame_len;
      if (frame_strobe) begin
        frame_bank <= ~frame_bank;
      end
    end
  end

  assign map_write = write_valid & write_taken;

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
  assign map_addr = clearing ? clear_address : (map_write ? write_address : lookup_address);
  assign map_write_data = clearing ? 16'h0000 : {write_granted, 5'b00000, write_modem};

endmodule
