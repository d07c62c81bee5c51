// Link ingress of one copy.
// The link word is registered at the partition pins, then the parse stage
// decides per word whether it is kept and folds its data into a CRC32 term,
// and the check stage finishes the CRC32 and drives the buffer and descriptor
// writes. A packet is closed as truncated on a new SOP, on a lane going down,
// on a full buffer and past max_len, and its trailer then goes out with the
// next write or on its own.
module enping_ingress
  import enping_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Link at the partition pins
  input  logic                      link_valid,
  input  logic                      link_sop,
  input  logic                      link_eop,
  input  logic [BYTES_WIDTH-1:0]    link_bytes,
  input  logic [CHAN_WIDTH-1:0]     link_chan,
  input  logic                      link_crc24_err,
  input  logic [DATA_WIDTH-1:0]     link_data,
  input  logic [LANES-1:0]          link_lane_up,
  output logic                      port_lane_down,

  // Settings and free pointers from the core
  input  logic [MAX_LEN_WIDTH-1:0]  max_len,
  input  logic [WORD_PTR_WIDTH-1:0] buf_free_ptr,
  input  logic [DESC_PTR_WIDTH-1:0] desc_free_ptr,

  // Buffer write
  output logic                      buf_wr_valid,
  output logic [WORD_PTR_WIDTH-1:0] buf_wr_ptr,
  output logic [DATA_WIDTH-1:0]     buf_wr_data,

  // Descriptor header
  output logic                      hdr_valid,
  output logic [DESC_PTR_WIDTH-1:0] hdr_index,
  output logic [STAMP_WIDTH-1:0]    hdr_stamp,
  output logic [CHAN_WIDTH-1:0]     hdr_chan,
  output logic [WORD_PTR_WIDTH-1:0] hdr_start,
  output logic                      hdr_crc24_err,

  // Descriptor trailer
  output logic                      trl_valid,
  output logic [DESC_PTR_WIDTH-1:0] trl_index,
  output logic                      snoop_trl_valid,
  output logic [DESC_PTR_WIDTH-1:0] snoop_trl_index,
  output logic [WORD_PTR_WIDTH-1:0] trl_end,
  output logic [BYTES_WIDTH-1:0]    trl_bytes,
  output logic                      trl_crc24_err,
  output logic                      trl_crc32_err,
  output logic                      trl_truncated,
  output logic                      trl_lane_down,
  output logic                      trl_too_long,

  output logic [WORD_PTR_WIDTH-1:0] wr_ptr,
  output logic [WORD_PTR_WIDTH-1:0] arrived_ptr,
  output logic [DESC_PTR_WIDTH-1:0] desc_ptr,
  output logic                      gap_open,
  output logic [DESC_PTR_WIDTH-1:0] gap_index,

  // Event pulses
  output logic                      ev_crc24_err,
  output logic                      ev_crc32_err,
  output logic                      ev_truncated,
  output logic                      ev_dropped
);

  localparam logic [BYTES_WIDTH-1:0] FULL_WORD = BYTES_WIDTH'(WORD_BYTES - 1);

  // Port register

  // The port register carries no reset, so that a word at the pins in the
  // last reset cycle still reaches the parse stage in its first free cycle.
  logic                   port_valid;
  logic                   port_sop;
  logic                   port_eop;
  logic [BYTES_WIDTH-1:0] port_bytes;
  logic [CHAN_WIDTH-1:0]  port_chan;
  logic                   port_crc24_err;
  logic [DATA_WIDTH-1:0]  port_data;

  always_ff @(posedge clk) begin
    port_valid <= link_valid;
    port_sop <= link_sop;
    port_eop <= link_eop;
    port_bytes <= link_bytes;
    port_chan <= link_chan;
    port_crc24_err <= link_crc24_err;
    port_data <= link_data;
    port_lane_down <= !(&link_lane_up);
  end

  // Parse stage state
  logic                      open;
  logic [WORD_PTR_WIDTH-1:0] word_ptr;
  logic [WORD_PTR_WIDTH-1:0] last_ptr;
  logic [DESC_PTR_WIDTH-1:0] desc_next;
  logic [DESC_PTR_WIDTH-1:0] packet_index;
  logic [MAX_LEN_WIDTH-1:0]  remaining;
  logic                      crc24_seen;

  // Word classification
  logic lane_down;
  logic take;
  logic start;
  logic continued;

  // The lanes are reduced before the port register, so that signal fail leaves a flop.
  assign lane_down = port_lane_down;
  assign take = port_valid && !lane_down;
  assign start = take && port_sop;
  assign continued = take && !port_sop && open;

  // Full rule

  // The room flags are registered against the free pointers of the cycle
  // before, for both outcomes of this cycle's write. The free pointers only
  // move forward, so a stale one can hide room but never lets an unread word
  // be overwritten.
  logic room_one;
  logic room_two;
  logic desc_room;

  // Accept, keep and cut
  logic accept;
  logic drop;
  logic keep_continued;
  logic keep;
  logic cut_sop;
  logic cut_lane;
  logic cut_full;
  logic cut;

  assign accept = start && room_two && desc_room;
  assign drop = start && !accept;
  assign keep_continued = continued && room_one;
  assign keep = accept || keep_continued;

  assign cut_sop = open && start;
  assign cut_lane = open && lane_down;
  assign cut_full = continued && !room_one;
  assign cut = cut_sop || cut_lane || cut_full;

  // Length limit

  // remaining counts the bytes still allowed before this word. A word without
  // EOP counts 32 bytes and crosses the limit when fewer than 32 remain.
  logic [MAX_LEN_WIDTH-1:0] limit;
  logic                     over;
  logic                     close_here;
  logic                     single;
  logic                     last_continued;

  assign limit = start ? max_len : remaining;
  assign over = (limit[MAX_LEN_WIDTH-1:5] == '0) && (!port_eop || (port_bytes >= limit[4:0]));
  assign close_here = keep && (port_eop || over);
  assign single = accept && close_here;
  assign last_continued = keep_continued && close_here;

  // CRC32 fold

  // The data term is registered here, so the check stage holds only the
  // short register term in the loop.
  logic [31:0] crc_state;
  logic [31:0] data_term;
  logic [31:0] state_term;
  logic [31:0] residue;
  logic        parse_sop;

  // A SOP folds from CRC32_INIT, whose register term is a constant, so the SOP select is
  // made after the register term and parse_sop stays out of its XOR matrix.
  localparam logic [31:0] INIT_TERM = crc32_state_term(CRC32_INIT);

  logic [31:0] held_term;

  assign state_term = parse_sop ? INIT_TERM : held_term;

  enping_crc32 u_crc32 (
    .data       (port_data),
    .eop        (port_eop),
    .bytes      (port_bytes),
    .state      (crc_state),
    .data_term  (data_term),
    .state_term (held_term),
    .residue    (residue)
  );

  // Room for the next cycle
  logic [WORD_PTR_WIDTH-1:0] words_used;
  logic [WORD_PTR_WIDTH-1:0] words_used_after;
  logic [DESC_PTR_WIDTH-1:0] descs_used;
  logic [DESC_PTR_WIDTH-1:0] descs_used_after;

  assign words_used = word_ptr - buf_free_ptr;
  assign words_used_after = word_ptr + 1'b1 - buf_free_ptr;
  assign descs_used = desc_next - desc_free_ptr;
  assign descs_used_after = desc_next + 1'b1 - desc_free_ptr;

  // Parse stage state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      word_ptr <= '0;
      last_ptr <= '0;
      desc_next <= '0;
      packet_index <= '0;
      remaining <= '0;
      crc24_seen <= 1'b0;
      room_one <= 1'b1;
      room_two <= 1'b1;
      desc_room <= 1'b1;
    end else begin
      room_one <= keep ? words_used_after < WORD_PTR_WIDTH'(BUFFER_WORDS)
                       : words_used < WORD_PTR_WIDTH'(BUFFER_WORDS);
      room_two <= keep ? words_used_after < WORD_PTR_WIDTH'(BUFFER_WORDS - 1)
                       : words_used < WORD_PTR_WIDTH'(BUFFER_WORDS - 1);
      desc_room <= accept ? descs_used_after < DESC_PTR_WIDTH'(DESCRIPTORS)
                          : descs_used < DESC_PTR_WIDTH'(DESCRIPTORS);

      if (keep) begin
        open <= !close_here;
        word_ptr <= word_ptr + 1'b1;
        last_ptr <= word_ptr;
        remaining <= limit - MAX_LEN_WIDTH'(WORD_BYTES);
        crc24_seen <= (crc24_seen && !start) || port_crc24_err;
      end else if (cut || start) begin
        open <= 1'b0;
      end

      if (accept) begin
        desc_next <= desc_next + 1'b1;
        packet_index <= desc_next;
      end
    end
  end

  // First packet after a lane drop
  // No SOP is accepted while a lane is down, so desc_next then holds the index of the first packet after the gap.
  // The mark stands until the copy's reader has freed that descriptor.
  logic [DESC_PTR_WIDTH-1:0] gap_freed;

  assign gap_freed = desc_free_ptr - gap_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_open <= 1'b0;
      gap_index <= '0;
    end else if (lane_down) begin
      gap_open <= 1'b1;
      gap_index <= desc_next;
    end else if (gap_freed != '0 && !gap_freed[DESC_PTR_WIDTH-1]) begin
      gap_open <= 1'b0;
    end
  end

  // Catch-up counts from the parse stage, which wr_ptr trails by a cycle.
  assign arrived_ptr = word_ptr;

  // Parse stage register
  logic                      parse_write;
  logic [WORD_PTR_WIDTH-1:0] parse_ptr;
  logic [DATA_WIDTH-1:0]     parse_data;
  logic [DESC_PTR_WIDTH-1:0] parse_index;
  logic [STAMP_WIDTH-1:0]    parse_stamp;
  logic [CHAN_WIDTH-1:0]     parse_chan;
  logic                      parse_eop;
  logic [BYTES_WIDTH-1:0]    parse_bytes;
  logic                      parse_crc24_err;
  logic                      parse_over;
  logic                      parse_single;
  logic                      parse_drop;
  logic                      parse_crc24_event;
  logic [31:0]               parse_term;
  logic [31:0]               parse_residue;

  // Trailer of the open packet, closed before or at this word
  logic                      parse_trl_valid;
  logic [DESC_PTR_WIDTH-1:0] parse_trl_index;
  logic [WORD_PTR_WIDTH-1:0] parse_trl_end;
  logic [BYTES_WIDTH-1:0]    parse_trl_bytes;
  logic                      parse_trl_crc24_err;
  logic                      parse_trl_check;
  logic                      parse_trl_truncated;
  logic                      parse_trl_lane_down;
  logic                      parse_trl_too_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_write <= 1'b0;
      parse_sop <= 1'b0;
      parse_single <= 1'b0;
      parse_drop <= 1'b0;
      parse_crc24_event <= 1'b0;
      parse_trl_valid <= 1'b0;
    end else begin
      parse_write <= keep;
      parse_sop <= accept;
      parse_single <= single;
      parse_drop <= drop;
      parse_crc24_event <= port_valid && port_crc24_err;
      parse_trl_valid <= cut || last_continued;
    end
  end

  always_ff @(posedge clk) begin
    parse_data <= port_data;
    parse_term <= data_term;
    parse_residue <= residue;

    if (keep) begin
      parse_ptr <= word_ptr;
      parse_index <= accept ? desc_next : packet_index;
      parse_stamp <= {port_data[7:0], port_data[15:8]};
      parse_chan <= port_chan;
      parse_eop <= port_eop;
      parse_bytes <= port_eop ? port_bytes : FULL_WORD;
      parse_crc24_err <= port_crc24_err;
      parse_over <= over;
    end

    if (cut || last_continued) begin
      parse_trl_index <= packet_index;
      parse_trl_end <= cut ? last_ptr : word_ptr;
      parse_trl_bytes <= (last_continued && port_eop) ? port_bytes : FULL_WORD;
      parse_trl_crc24_err <= crc24_seen || (last_continued && port_crc24_err);
      parse_trl_check <= last_continued && port_eop;
      parse_trl_truncated <= cut || over;
      parse_trl_lane_down <= cut_lane;
      parse_trl_too_long <= last_continued && over;
    end
  end

  // Check stage
  logic [31:0] crc_next;
  logic        crc_good;

  assign crc_next = state_term ^ parse_term;
  assign crc_good = crc_next == parse_residue;

  always_ff @(posedge clk) begin
    if (parse_write) begin
      crc_state <= crc_next;
    end
  end

  // One-word packet trailer

  // A one-word packet can close in the same cycle as the trailer of the
  // packet it cut, so its own trailer always goes out one cycle later.
  logic                      late_valid;
  logic [DESC_PTR_WIDTH-1:0] late_index;
  logic [WORD_PTR_WIDTH-1:0] late_end;
  logic [BYTES_WIDTH-1:0]    late_bytes;
  logic                      late_crc24_err;
  logic                      late_crc32_err;
  logic                      late_too_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= parse_single;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_single) begin
      late_index <= parse_index;
      late_end <= parse_ptr;
      late_bytes <= parse_bytes;
      late_crc24_err <= parse_crc24_err;
      late_crc32_err <= parse_eop && !crc_good;
      late_too_long <= parse_over;
    end
  end

  // Output registers
  logic trl_crc32_next;

  assign trl_crc32_next = parse_trl_valid ? (parse_trl_check && !crc_good) : late_crc32_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wr_valid <= 1'b0;
      hdr_valid <= 1'b0;
      trl_valid <= 1'b0;
      wr_ptr <= '0;
      desc_ptr <= '0;
      ev_crc24_err <= 1'b0;
      ev_crc32_err <= 1'b0;
      ev_truncated <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      buf_wr_valid <= parse_write;
      hdr_valid <= parse_sop;
      trl_valid <= parse_trl_valid || late_valid;
      wr_ptr <= word_ptr;
      desc_ptr <= desc_next;
      ev_crc24_err <= parse_crc24_event;
      ev_crc32_err <= (parse_trl_valid || late_valid) && trl_crc32_next;
      ev_truncated <= (parse_trl_valid && parse_trl_truncated) || late_valid;
      ev_dropped <= parse_drop;
    end
  end

  // The readers' trailer snoops in the centre take their own copy of the trailer's valid and
  // index, so that the queue's write port at this edge does not share their load.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_trl_valid <= 1'b0;
    end else begin
      snoop_trl_valid <= parse_trl_valid || late_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (parse_trl_valid) begin
      snoop_trl_index <= parse_trl_index;
    end else if (late_valid) begin
      snoop_trl_index <= late_index;
    end
  end

  always_ff @(posedge clk) begin
    buf_wr_data <= parse_data;

    if (parse_write) begin
      buf_wr_ptr <= parse_ptr;
    end

    if (parse_sop) begin
      hdr_index <= parse_index;
      hdr_stamp <= parse_stamp;
      hdr_chan <= parse_chan;
      hdr_start <= parse_ptr;
      hdr_crc24_err <= parse_crc24_err;
    end

    if (parse_trl_valid) begin
      trl_index <= parse_trl_index;
      trl_end <= parse_trl_end;
      trl_bytes <= parse_trl_bytes;
      trl_crc24_err <= parse_trl_crc24_err;
      trl_crc32_err <= trl_crc32_next;
      trl_truncated <= parse_trl_truncated;
      trl_lane_down <= parse_trl_lane_down;
      trl_too_long <= parse_trl_too_long;
    end else if (late_valid) begin
      trl_index <= late_index;
      trl_end <= late_end;
      trl_bytes <= late_bytes;
      trl_crc24_err <= late_crc24_err;
      trl_crc32_err <= trl_crc32_next;
      trl_truncated <= 1'b1;
      trl_lane_down <= 1'b0;
      trl_too_long <= late_too_long;
    end
  end

endmodule
