// Packets, payload and CRC of the enping_top testbench
`timescale 1ns/1ps

package enping_tb_pkg;

  localparam int GROUPS = 4;
  localparam int CHANNELS = 64;
  localparam int LINKS = 2 * GROUPS;
  localparam int BUFFER_WORDS = 512;
  localparam int MAX_LEN = 9728;
  localparam int WRK = 0;
  localparam int STB = 1;

  // Ring hops
  localparam int HEAD = 0;
  localparam int PACKER = 5;
  localparam int RING_NODES = 6;

  // Group registers
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_SCRATCH = 8'h01;
  localparam bit [7:0] REG_CONTROL = 8'h02;
  localparam bit [7:0] REG_HOLDOFF = 8'h03;
  localparam bit [7:0] REG_WTR = 8'h04;
  localparam bit [7:0] REG_TICK = 8'h05;
  localparam bit [7:0] REG_DEGRADE = 8'h06;
  localparam bit [7:0] REG_MAXLEN = 8'h07;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_EVENTS = 8'h09;
  localparam bit [7:0] REG_ATTN_MASK = 8'h0A;
  localparam bit [7:0] REG_SWITCH_GAP = 8'h0B;
  localparam bit [7:0] CNT_DELIVERED = 8'h10;
  localparam bit [7:0] CNT_DUPLICATES = 8'h11;
  localparam bit [7:0] CNT_RESYNCS = 8'h12;
  localparam bit [7:0] CNT_WRK_CRC24 = 8'h13;
  localparam bit [7:0] CNT_STB_CRC24 = 8'h14;
  localparam bit [7:0] CNT_WRK_CRC32 = 8'h15;
  localparam bit [7:0] CNT_STB_CRC32 = 8'h16;
  localparam bit [7:0] CNT_WRK_TRUNCATED = 8'h17;
  localparam bit [7:0] CNT_STB_TRUNCATED = 8'h18;
  localparam bit [7:0] CNT_SWITCHES = 8'h19;
  localparam bit [7:0] CNT_OUT_OF_WINDOW = 8'h1A;
  localparam bit [7:0] CNT_LOST = 8'h1B;
  localparam bit [7:0] CNT_STB_DISCARDED = 8'h1C;

  // Packer and head registers
  localparam bit [7:0] CNT_SEGMENTS = 8'h10;
  localparam bit [7:0] CNT_STALLS = 8'h11;
  localparam bit [7:0] CNT_GROUP_WORDS = 8'h12;
  localparam bit [7:0] REG_LANE_WRK = 8'h02;
  localparam bit [7:0] REG_LANE_STB = 8'h03;

  // Commands and switch requests
  localparam int CMD_CLEAR = 0;
  localparam int CMD_LOCKOUT = 1;
  localparam int CMD_FORCED = 2;
  localparam int CMD_MANUAL = 3;
  localparam int REQ_NR = 0;
  localparam int REQ_WTR = 1;
  localparam int REQ_MS = 2;
  localparam int REQ_SD = 3;
  localparam int REQ_SF_W = 4;
  localparam int REQ_FS = 5;
  localparam int REQ_SF_P = 6;
  localparam int REQ_LO = 7;

  // Ring status codes
  localparam int ST_OK = 1;
  localparam int ST_NO_ADDRESS = 2;
  localparam int ST_IN_RESET = 3;
  localparam int ST_TIMEOUT = 4;
  localparam int ST_PARITY = 5;
  localparam int ST_BAD_COMMAND = 6;

  typedef enum int {
    FAULT_NONE,
    FAULT_BIT,
    FAULT_CRC24,
    FAULT_FLAG24,
    FAULT_STAMP,
    FAULT_HEADER,
    FAULT_CUT
  } fault_t;

  // Expected err of a packet that arrives intact
  localparam int ERR_NEVER = 0;
  localparam int ERR_ALWAYS = 1;
  localparam int ERR_FREE = 2;

  class packet_t;
    int unsigned tag;
    int group;
    int chan;
    int serial;
    int index;
    int unsigned stamp;
    int length;
    int words;
    int gap;
    int hole_word;
    int hole_cycles;
    bit stray;
    bit [31:0] crc;
    fault_t fault [2];
    int fault_word [2];
    int fault_span [2];
    int unsigned fault_stamp [2];
    int fault_chan [2];
    int intact_err;
    bit may_lose;
    int delivered;
    int deliveries;
    longint egress_sop_cycle;
    longint egress_eop_cycle;
    bit mismatch;
    int max_gap;
    longint sop_cycle [2];

    function new();
      fault[0] = FAULT_NONE;
      fault[1] = FAULT_NONE;
      fault_word[0] = 0;
      fault_word[1] = 0;
      fault_span[0] = 1;
      fault_span[1] = 1;
      fault_stamp[0] = 0;
      fault_stamp[1] = 0;
      fault_chan[0] = -1;
      fault_chan[1] = -1;
      sop_cycle[0] = -1;
      sop_cycle[1] = -1;
      intact_err = ERR_NEVER;
      may_lose = 0;
      delivered = 0;
      deliveries = 0;
      egress_sop_cycle = -1;
      egress_eop_cycle = -1;
      mismatch = 0;
      max_gap = 0;
      stray = 0;
      gap = 0;
      hole_word = 0;
      hole_cycles = 0;
    endfunction
  endclass

  bit [31:0] crc_table [256];

  function automatic void init_crc_table();
    for (int value = 0; value < 256; value++) begin
      bit [31:0] crc;
      crc = 32'(value);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      crc_table[value] = crc;
    end
  endfunction

  function automatic bit [31:0] mix(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Payload before the trailer: stamp big-endian in bytes 0 and 1, tag in bytes 2 to 5
  function automatic bit [255:0] raw_word(packet_t packet, int word);
    bit [255:0] data;
    for (int lane = 0; lane < 8; lane++)
      data[32*lane +: 32] = mix(packet.tag * 32'h9E3779B1 + 32'(word * 8 + lane));
    if (word == 0) begin
      data[7:0] = packet.stamp[15:8];
      data[15:8] = packet.stamp[7:0];
      data[47:16] = packet.tag;
    end
    return data;
  endfunction

  function automatic void seal(packet_t packet);
    bit [31:0] crc;
    int covered;
    crc = '1;
    covered = packet.length - 4;
    for (int word = 0; 32 * word < covered; word++) begin
      bit [255:0] data;
      data = raw_word(packet, word);
      for (int k = 0; k < 32 && 32 * word + k < covered; k++)
        crc = crc_table[(crc ^ 32'(data[8*k +: 8])) & 32'hFF] ^ (crc >> 8);
    end
    packet.crc = ~crc;
  endfunction

  // Whole word as the far end sends it, CRC32 trailer least significant byte first
  function automatic bit [255:0] packet_word(packet_t packet, int word);
    bit [255:0] data;
    int trailer;
    data = raw_word(packet, word);
    trailer = packet.length - 4;
    if (32 * word + 31 >= trailer) begin
      for (int k = 0; k < 32; k++) begin
        int position;
        position = 32 * word + k;
        if (position >= trailer && position < packet.length)
          data[8*k +: 8] = packet.crc[8*(position - trailer) +: 8];
      end
    end
    return data;
  endfunction

  // Word on one copy's link, with that copy's fault applied
  function automatic bit [255:0] copy_word(packet_t packet, int copy, int word, output bit crc24_err);
    bit [255:0] data;
    data = packet_word(packet, word);
    crc24_err = 0;
    case (packet.fault[copy])
      FAULT_BIT: if (word == packet.fault_word[copy]) data[67] = ~data[67];
      FAULT_CRC24: if (word == packet.fault_word[copy]) begin
        data[67] = ~data[67];
        crc24_err = 1;
      end
      FAULT_FLAG24: crc24_err = word >= packet.fault_word[copy] &&
                                word < packet.fault_word[copy] + packet.fault_span[copy];
      FAULT_STAMP: if (word == 0) begin
        data[7:0] = packet.fault_stamp[copy][15:8];
        data[15:8] = packet.fault_stamp[copy][7:0];
      end
      FAULT_HEADER: if (word == 0) begin
        data[7:0] = packet.fault_stamp[copy][15:8];
        data[15:8] = packet.fault_stamp[copy][7:0];
        crc24_err = 1;
      end
      default: ;
    endcase
    return data;
  endfunction

  function automatic bit [127:0] byte_mask(int count);
    bit [127:0] mask;
    mask = '0;
    for (int k = 0; k < 16; k++)
      if (k < count)
        mask[8*k +: 8] = 8'hFF;
    return mask;
  endfunction

endpackage
