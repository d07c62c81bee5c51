// Group partition: two copies of ingress, delay buffer and descriptor queue, with the selector,
// tracker, stamp table, switch control and registers between them.
module enping_group
  import enping_group_pkg::*;
#(
  parameter int BUFFER_WORDS = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic         wrk_valid,
  input  logic         wrk_sop,
  input  logic         wrk_eop,
  input  logic         wrk_crc24_err,
  input  logic [4:0]   wrk_bytes,
  input  logic [5:0]   wrk_chan,
  input  logic [255:0] wrk_data,
  input  logic         stb_valid,
  input  logic         stb_sop,
  input  logic         stb_eop,
  input  logic         stb_crc24_err,
  input  logic [4:0]   stb_bytes,
  input  logic [5:0]   stb_chan,
  input  logic [255:0] stb_data,
  input  logic [7:0]   wrk_lane_up,
  input  logic [7:0]   stb_lane_up,

  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_err,
  output logic [4:0]   out_bytes,
  output logic [5:0]   out_chan,
  output logic [255:0] out_data,
  input  logic         out_credit
);

  assign scan_out = '0;

  // Core reset
  logic rst_sync_n;

  enping_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  // Credit port register
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= out_credit;
    end
  end

  // Settings
  logic [13:0] max_len;

  // Free pointers from the core
  logic [9:0] wrk_free_ptr;
  logic [9:0] stb_free_ptr;
  logic [8:0] wrk_desc_free;
  logic [8:0] stb_desc_free;

  // Ingress
  logic         wrk_port_lane_down;
  logic         wrk_buf_wr_valid;
  logic [9:0]   wrk_buf_wr_ptr;
  logic [255:0] wrk_buf_wr_data;
  logic         wrk_hdr_valid;
  logic [8:0]   wrk_hdr_index;
  logic [15:0]  wrk_hdr_stamp;
  logic [5:0]   wrk_hdr_chan;
  logic [9:0]   wrk_hdr_start;
  logic         wrk_hdr_crc24_err;
  logic         wrk_hdr_guarded;
  logic         wrk_trl_valid;
  logic [8:0]   wrk_trl_index;
  logic         wrk_snoop_trl_valid;
  logic [8:0]   wrk_snoop_trl_index;
  logic [9:0]   wrk_trl_end;
  logic [4:0]   wrk_trl_bytes;
  logic         wrk_trl_crc24_err;
  logic         wrk_trl_crc32_err;
  logic         wrk_trl_truncated;
  logic         wrk_trl_lane_down;
  logic         wrk_trl_too_long;
  logic [9:0]   wrk_wr_ptr;
  logic [9:0]   wrk_arrived_ptr;
  logic [8:0]   wrk_desc_ptr;
  logic         wrk_gap_open;
  logic [8:0]   wrk_gap_index;
  logic         wrk_ev_crc24_err;
  logic         wrk_ev_crc32_err;
  logic         wrk_ev_truncated;
  logic         wrk_ev_dropped;

  enping_ingress u_ingress_wrk (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .link_valid     (wrk_valid),
    .link_sop       (wrk_sop),
    .link_eop       (wrk_eop),
    .link_bytes     (wrk_bytes),
    .link_chan      (wrk_chan),
    .link_crc24_err (wrk_crc24_err),
    .link_data      (wrk_data),
    .link_lane_up   (wrk_lane_up),
    .port_lane_down (wrk_port_lane_down),
    .max_len        (max_len),
    .buf_free_ptr   (wrk_free_ptr),
    .desc_free_ptr  (wrk_desc_free),
    .buf_wr_valid   (wrk_buf_wr_valid),
    .buf_wr_ptr     (wrk_buf_wr_ptr),
    .buf_wr_data    (wrk_buf_wr_data),
    .hdr_valid      (wrk_hdr_valid),
    .hdr_index      (wrk_hdr_index),
    .hdr_stamp      (wrk_hdr_stamp),
    .hdr_chan       (wrk_hdr_chan),
    .hdr_start      (wrk_hdr_start),
    .hdr_crc24_err  (wrk_hdr_crc24_err),
    .trl_valid      (wrk_trl_valid),
    .trl_index      (wrk_trl_index),
    .snoop_trl_valid (wrk_snoop_trl_valid),
    .snoop_trl_index (wrk_snoop_trl_index),
    .trl_end        (wrk_trl_end),
    .trl_bytes      (wrk_trl_bytes),
    .trl_crc24_err  (wrk_trl_crc24_err),
    .trl_crc32_err  (wrk_trl_crc32_err),
    .trl_truncated  (wrk_trl_truncated),
    .trl_lane_down  (wrk_trl_lane_down),
    .trl_too_long   (wrk_trl_too_long),
    .wr_ptr         (wrk_wr_ptr),
    .arrived_ptr    (wrk_arrived_ptr),
    .desc_ptr       (wrk_desc_ptr),
    .gap_open       (wrk_gap_open),
    .gap_index      (wrk_gap_index),
    .ev_crc24_err   (wrk_ev_crc24_err),
    .ev_crc32_err   (wrk_ev_crc32_err),
    .ev_truncated   (wrk_ev_truncated),
    .ev_dropped     (wrk_ev_dropped)
  );

  logic         stb_port_lane_down;
  logic         stb_buf_wr_valid;
  logic [9:0]   stb_buf_wr_ptr;
  logic [255:0] stb_buf_wr_data;
  logic         stb_hdr_valid;
  logic [8:0]   stb_hdr_index;
  logic [15:0]  stb_hdr_stamp;
  logic [5:0]   stb_hdr_chan;
  logic [9:0]   stb_hdr_start;
  logic         stb_hdr_crc24_err;
  logic         stb_hdr_guarded;
  logic         stb_trl_valid;
  logic [8:0]   stb_trl_index;
  logic         stb_snoop_trl_valid;
  logic [8:0]   stb_snoop_trl_index;
  logic [9:0]   stb_trl_end;
  logic [4:0]   stb_trl_bytes;
  logic         stb_trl_crc24_err;
  logic         stb_trl_crc32_err;
  logic         stb_trl_truncated;
  logic         stb_trl_lane_down;
  logic         stb_trl_too_long;
  logic [9:0]   stb_wr_ptr;
  logic [9:0]   stb_arrived_ptr;
  logic [8:0]   stb_desc_ptr;
  logic         stb_gap_open;
  logic [8:0]   stb_gap_index;
  logic         stb_ev_crc24_err;
  logic         stb_ev_crc32_err;
  logic         stb_ev_truncated;
  logic         stb_ev_dropped;

  enping_ingress u_ingress_stb (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .link_valid     (stb_valid),
    .link_sop       (stb_sop),
    .link_eop       (stb_eop),
    .link_bytes     (stb_bytes),
    .link_chan      (stb_chan),
    .link_crc24_err (stb_crc24_err),
    .link_data      (stb_data),
    .link_lane_up   (stb_lane_up),
    .port_lane_down (stb_port_lane_down),
    .max_len        (max_len),
    .buf_free_ptr   (stb_free_ptr),
    .desc_free_ptr  (stb_desc_free),
    .buf_wr_valid   (stb_buf_wr_valid),
    .buf_wr_ptr     (stb_buf_wr_ptr),
    .buf_wr_data    (stb_buf_wr_data),
    .hdr_valid      (stb_hdr_valid),
    .hdr_index      (stb_hdr_index),
    .hdr_stamp      (stb_hdr_stamp),
    .hdr_chan       (stb_hdr_chan),
    .hdr_start      (stb_hdr_start),
    .hdr_crc24_err  (stb_hdr_crc24_err),
    .trl_valid      (stb_trl_valid),
    .trl_index      (stb_trl_index),
    .snoop_trl_valid (stb_snoop_trl_valid),
    .snoop_trl_index (stb_snoop_trl_index),
    .trl_end        (stb_trl_end),
    .trl_bytes      (stb_trl_bytes),
    .trl_crc24_err  (stb_trl_crc24_err),
    .trl_crc32_err  (stb_trl_crc32_err),
    .trl_truncated  (stb_trl_truncated),
    .trl_lane_down  (stb_trl_lane_down),
    .trl_too_long   (stb_trl_too_long),
    .wr_ptr         (stb_wr_ptr),
    .arrived_ptr    (stb_arrived_ptr),
    .desc_ptr       (stb_desc_ptr),
    .gap_open       (stb_gap_open),
    .gap_index      (stb_gap_index),
    .ev_crc24_err   (stb_ev_crc24_err),
    .ev_crc32_err   (stb_ev_crc32_err),
    .ev_truncated   (stb_ev_truncated),
    .ev_dropped     (stb_ev_dropped)
  );

  // Delay buffers
  logic         wrk_rd_req;
  logic         stb_rd_req;
  logic [9:0]   rd_ptr;
  logic [1:0]   wrk_rd_refused;
  logic [1:0]   stb_rd_refused;
  logic [255:0] wrk_rd_data;
  logic [255:0] stb_rd_data;
  logic [9:0]   wrk_wr_done;
  logic [9:0]   stb_wr_done;
  logic         crc_eop;
  logic [4:0]   crc_bytes;
  logic [31:0]  wrk_rd_term;
  logic [31:0]  stb_rd_term;

  // Read data is tracked by the selector's own pipeline, so the buffers' valid flags stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  enping_delay_buffer u_buffer_wrk (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .buf_wr_valid  (wrk_buf_wr_valid),
    .buf_wr_ptr    (wrk_buf_wr_ptr),
    .buf_wr_data   (wrk_buf_wr_data),
    .rd_req        (wrk_rd_req),
    .rd_ptr        (rd_ptr),
    .rd_refused    (wrk_rd_refused),
    .rd_data       (wrk_rd_data),
    .rd_data_valid (),
    .crc_eop       (crc_eop),
    .crc_bytes     (crc_bytes),
    .rd_crc_term   (wrk_rd_term),
    .wr_done_ptr   (wrk_wr_done)
  );

  enping_delay_buffer u_buffer_stb (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .buf_wr_valid  (stb_buf_wr_valid),
    .buf_wr_ptr    (stb_buf_wr_ptr),
    .buf_wr_data   (stb_buf_wr_data),
    .rd_req        (stb_rd_req),
    .rd_ptr        (rd_ptr),
    .rd_refused    (stb_rd_refused),
    .rd_data       (stb_rd_data),
    .rd_data_valid (),
    .crc_eop       (crc_eop),
    .crc_bytes     (crc_bytes),
    .rd_crc_term   (stb_rd_term),
    .wr_done_ptr   (stb_wr_done)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Descriptor queues
  logic        wrk_queue_rd_en;
  logic [8:0]  wrk_queue_rd_index;
  logic [63:0] wrk_queue_rd_data;
  logic        stb_queue_rd_en;
  logic [8:0]  stb_queue_rd_index;
  logic [63:0] stb_queue_rd_data;

  enping_desc_queue u_queue_wrk (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .hdr_valid     (wrk_hdr_valid),
    .hdr_index     (wrk_hdr_index),
    .hdr_stamp     (wrk_hdr_stamp),
    .hdr_chan      (wrk_hdr_chan),
    .hdr_start     (wrk_hdr_start),
    .hdr_crc24_err (wrk_hdr_crc24_err),
    .hdr_guarded   (wrk_hdr_guarded),
    .trl_valid     (wrk_trl_valid),
    .trl_index     (wrk_trl_index),
    .trl_end       (wrk_trl_end),
    .trl_bytes     (wrk_trl_bytes),
    .trl_crc24_err (wrk_trl_crc24_err),
    .trl_crc32_err (wrk_trl_crc32_err),
    .trl_truncated (wrk_trl_truncated),
    .trl_lane_down (wrk_trl_lane_down),
    .trl_too_long  (wrk_trl_too_long),
    .rd_en         (wrk_queue_rd_en),
    .rd_index      (wrk_queue_rd_index),
    .rd_data       (wrk_queue_rd_data)
  );

  enping_desc_queue u_queue_stb (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .hdr_valid     (stb_hdr_valid),
    .hdr_index     (stb_hdr_index),
    .hdr_stamp     (stb_hdr_stamp),
    .hdr_chan      (stb_hdr_chan),
    .hdr_start     (stb_hdr_start),
    .hdr_crc24_err (stb_hdr_crc24_err),
    .hdr_guarded   (stb_hdr_guarded),
    .trl_valid     (stb_trl_valid),
    .trl_index     (stb_trl_index),
    .trl_end       (stb_trl_end),
    .trl_bytes     (stb_trl_bytes),
    .trl_crc24_err (stb_trl_crc24_err),
    .trl_crc32_err (stb_trl_crc32_err),
    .trl_truncated (stb_trl_truncated),
    .trl_lane_down (stb_trl_lane_down),
    .trl_too_long  (stb_trl_too_long),
    .rd_en         (stb_queue_rd_en),
    .rd_index      (stb_queue_rd_index),
    .rd_data       (stb_queue_rd_data)
  );

  // Descriptor buses in descriptor layout
  logic [33:0] wrk_hdr_word;
  logic [33:0] stb_hdr_word;
  logic [20:0] wrk_trl_word;
  logic [20:0] stb_trl_word;

  assign wrk_hdr_word = {wrk_hdr_guarded, wrk_hdr_crc24_err, wrk_hdr_start, wrk_hdr_chan, wrk_hdr_stamp};
  assign stb_hdr_word = {stb_hdr_guarded, stb_hdr_crc24_err, stb_hdr_start, stb_hdr_chan, stb_hdr_stamp};
  assign wrk_trl_word = {1'b1, wrk_trl_too_long, wrk_trl_lane_down, wrk_trl_truncated,
                         wrk_trl_crc32_err, wrk_trl_crc24_err, wrk_trl_bytes, wrk_trl_end};
  assign stb_trl_word = {1'b1, stb_trl_too_long, stb_trl_lane_down, stb_trl_truncated,
                         stb_trl_crc32_err, stb_trl_crc24_err, stb_trl_bytes, stb_trl_end};

  // Views of the active and standby copies
  logic active;
  logic switch_now;

  // The active flag steers several hundred mux bits on both sides of the partition, so it is kept
  // in copies of the selector's register, one for each group of at most about 30 mux bits. Every
  // copy toggles on its own output at a switch, which keeps synthesis from merging them back.
  logic [1:0]  active_wrk_side;
  logic [1:0]  active_stb_side;
  logic [2:0]  active_select_view;
  logic [5:0]  active_track_view;
  logic [3:0]  active_select_head;
  logic [3:0]  active_track_head;
  logic [1:0]  active_fetch;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      active_wrk_side    <= '0;
      active_stb_side    <= '0;
      active_select_view <= '0;
      active_track_view  <= '0;
      active_select_head <= '0;
      active_track_head  <= '0;
      active_fetch       <= '0;
    end else begin
      active_wrk_side    <= active_wrk_side ^ {2{switch_now}};
      active_stb_side    <= active_stb_side ^ {2{switch_now}};
      active_select_view <= active_select_view ^ {3{switch_now}};
      active_track_view  <= active_track_view ^ {6{switch_now}};
      active_select_head <= active_select_head ^ {4{switch_now}};
      active_track_head  <= active_track_head ^ {4{switch_now}};
      active_fetch       <= active_fetch ^ {2{switch_now}};
    end
  end

  logic        active_trl_valid;
  logic [8:0]  active_trl_index;
  logic [20:0] active_trl_word;
  logic [1:0]  active_rd_refused;

  logic [8:0]  standby_desc_ptr;
  logic        standby_trl_valid;
  logic [8:0]  standby_trl_index;
  logic [20:0] standby_trl_word;
  logic [9:0]  standby_wr_ptr;
  logic [9:0]  standby_arrived_ptr;
  logic [9:0]  standby_wr_done;

  assign active_trl_valid     = active_select_view[0] ? stb_snoop_trl_valid : wrk_snoop_trl_valid;
  assign active_trl_index     = active_select_view[0] ? stb_snoop_trl_index : wrk_snoop_trl_index;
  assign active_trl_word      = active_select_view[1] ? stb_trl_word : wrk_trl_word;
  assign active_rd_refused    = active_select_view[2] ? stb_rd_refused : wrk_rd_refused;

  assign standby_desc_ptr     = active_track_view[0] ? wrk_desc_ptr : stb_desc_ptr;
  assign standby_trl_valid    = active_track_view[1] ? wrk_snoop_trl_valid : stb_snoop_trl_valid;
  assign standby_trl_index    = active_track_view[1] ? wrk_snoop_trl_index : stb_snoop_trl_index;
  assign standby_trl_word     = active_track_view[2] ? wrk_trl_word : stb_trl_word;
  assign standby_wr_ptr       = active_track_view[3] ? wrk_wr_ptr : stb_wr_ptr;
  assign standby_arrived_ptr  = active_track_view[3] ? wrk_arrived_ptr : stb_arrived_ptr;
  assign standby_wr_done      = active_track_view[4] ? wrk_wr_done : stb_wr_done;

  // Descriptor fetches
  // Each copy has its own fetch, which the selector reads while the copy is active and the tracker
  // while it is the standby. A switch hands the new copy's fetch to the selector as the tracker
  // left it, and restarts the old copy's fetch at the selector's packet in progress for the tracker.
  logic        wrk_head_valid;
  logic        wrk_head_ready;
  logic [8:0]  wrk_head_index;
  logic [33:0] wrk_head_header;
  logic [20:0] wrk_head_trailer;
  logic [20:0] wrk_head_trailer_now;
  logic        wrk_head_entry_valid;
  logic [15:0] wrk_head_difference;
  logic        wrk_head_borrow;
  logic        wrk_head_equal;
  logic        wrk_head_guard_active;
  logic        wrk_head_guard_copy;
  logic        wrk_head_commit_match;
  logic        wrk_head_next_behind;
  logic [15:0] wrk_head_next_difference;
  logic        wrk_head_next_borrow;
  logic        wrk_head_next_equal;
  logic        stb_head_valid;
  logic        stb_head_ready;
  logic [8:0]  stb_head_index;
  logic [33:0] stb_head_header;
  logic [20:0] stb_head_trailer;
  logic [20:0] stb_head_trailer_now;
  logic        stb_head_entry_valid;
  logic [15:0] stb_head_difference;
  logic        stb_head_borrow;
  logic        stb_head_equal;
  logic        stb_head_guard_active;
  logic        stb_head_guard_copy;
  logic        stb_head_commit_match;
  logic        stb_head_next_behind;
  logic [15:0] stb_head_next_difference;
  logic        stb_head_next_borrow;
  logic        stb_head_next_equal;

  logic        select_head_valid;
  logic        select_head_ready;
  logic [8:0]  select_head_index;
  logic [33:0] select_head_header;
  logic [20:0] select_head_trailer_now;
  logic        select_head_entry_valid;
  logic [15:0] select_head_difference;
  logic        select_head_borrow;
  logic        select_head_equal;
  logic        select_head_guard_active;
  logic        select_head_guard_copy;
  logic        select_head_commit_match;
  logic        select_head_next_behind;
  logic [15:0] select_head_next_difference;
  logic        select_head_next_borrow;
  logic        select_head_next_equal;
  logic        track_head_valid;
  logic        track_head_ready;
  logic [8:0]  track_head_index;
  logic [33:0] track_head_header;
  logic [20:0] track_head_trailer;
  logic [20:0] track_head_trailer_now;
  logic        track_head_entry_valid;
  logic        track_head_borrow;
  logic        track_head_equal;
  logic        track_head_guard_active;
  logic        track_head_guard_copy;

  assign select_head_valid        = active_select_head[0] ? stb_head_valid : wrk_head_valid;
  assign select_head_ready        = active_select_head[0] ? stb_head_ready : wrk_head_ready;
  assign select_head_index        = active_select_head[0] ? stb_head_index : wrk_head_index;
  assign select_head_header[21:0] = active_select_head[1] ? stb_head_header[21:0] : wrk_head_header[21:0];
  assign select_head_header[33:22] = active_select_head[2] ? stb_head_header[33:22] : wrk_head_header[33:22];
  assign select_head_trailer_now  = active_select_head[2] ? stb_head_trailer_now : wrk_head_trailer_now;
  assign select_head_entry_valid  = active_select_head[3] ? stb_head_entry_valid : wrk_head_entry_valid;
  assign select_head_difference   = active_select_head[3] ? stb_head_difference : wrk_head_difference;
  assign select_head_borrow       = active_select_head[3] ? stb_head_borrow : wrk_head_borrow;
  assign select_head_equal        = active_select_head[3] ? stb_head_equal : wrk_head_equal;
  assign select_head_guard_active = active_select_head[0] ? stb_head_guard_active : wrk_head_guard_active;
  assign select_head_guard_copy   = active_select_head[0] ? stb_head_guard_copy : wrk_head_guard_copy;
  assign select_head_commit_match = active_select_head[0] ? stb_head_commit_match : wrk_head_commit_match;
  assign select_head_next_behind  = active_select_head[0] ? stb_head_next_behind : wrk_head_next_behind;
  assign select_head_next_difference = active_select_head[3] ? stb_head_next_difference : wrk_head_next_difference;
  assign select_head_next_borrow  = active_select_head[3] ? stb_head_next_borrow : wrk_head_next_borrow;
  assign select_head_next_equal   = active_select_head[3] ? stb_head_next_equal : wrk_head_next_equal;

  assign track_head_valid         = active_track_head[0] ? wrk_head_valid : stb_head_valid;
  assign track_head_ready         = active_track_head[0] ? wrk_head_ready : stb_head_ready;
  assign track_head_index         = active_track_head[0] ? wrk_head_index : stb_head_index;
  assign track_head_header[21:0]  = active_track_head[1] ? wrk_head_header[21:0] : stb_head_header[21:0];
  assign track_head_header[33:22] = active_track_head[2] ? wrk_head_header[33:22] : stb_head_header[33:22];
  assign track_head_trailer       = active_track_head[2] ? wrk_head_trailer : stb_head_trailer;
  assign track_head_trailer_now   = active_track_head[1] ? wrk_head_trailer_now : stb_head_trailer_now;
  assign track_head_entry_valid   = active_track_head[3] ? wrk_head_entry_valid : stb_head_entry_valid;
  assign track_head_borrow        = active_track_head[3] ? wrk_head_borrow : stb_head_borrow;
  assign track_head_equal         = active_track_head[3] ? wrk_head_equal : stb_head_equal;
  assign track_head_guard_active  = active_track_head[3] ? wrk_head_guard_active : stb_head_guard_active;
  assign track_head_guard_copy    = active_track_head[3] ? wrk_head_guard_copy : stb_head_guard_copy;

  // Selector and tracker outputs back to the copies
  logic        select_pop;
  logic [9:0]  select_free_ptr;
  logic [8:0]  select_done_index;
  logic        track_pop;
  logic [9:0]  track_free_ptr;
  logic [8:0]  track_done_index;
  logic [9:0]  track_restart_ptr;
  logic [8:0]  track_restart_index;
  logic        wrk_pop;
  logic        stb_pop;
  logic        wrk_restart;
  logic        stb_restart;

  assign wrk_pop     = active_fetch[0] ? track_pop : select_pop;
  assign stb_pop     = active_fetch[1] ? select_pop : track_pop;
  assign wrk_restart = switch_now && !active_fetch[0];
  assign stb_restart = switch_now && active_fetch[1];

  assign wrk_free_ptr  = active_wrk_side[1] ? track_free_ptr : select_free_ptr;
  assign stb_free_ptr  = active_stb_side[1] ? select_free_ptr : track_free_ptr;
  assign wrk_desc_free = active_wrk_side[1] ? track_done_index : select_done_index;
  assign stb_desc_free = active_stb_side[1] ? select_done_index : track_done_index;

  // Stamp table
  logic        commit_valid;
  logic [5:0]  commit_chan;
  logic [15:0] commit_stamp;
  logic        guard_start;
  logic        guard_suspect;
  logic [5:0]  next_commit_chan;
  logic [15:0] next_commit_stamp;
  logic [15:0] next_commit_cur_stamp;
  logic        commit_cur;
  logic [5:0]  wrk_table_chan;
  logic        wrk_table_valid;
  logic [15:0] wrk_table_stamp;
  logic [5:0]  stb_table_chan;
  logic        stb_table_valid;
  logic [15:0] stb_table_stamp;
  logic [63:0] guard_kept;
  logic [63:0] guard_copy_held;

  enping_stamp_table u_stamp_table (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .commit_valid   (commit_valid),
    .commit_chan    (commit_chan),
    .commit_stamp   (commit_stamp),
    .guard_start    (guard_start),
    .guard_copy     (guard_suspect),
    .wrk_epoch      (wrk_wr_ptr[9:7]),
    .stb_epoch      (stb_wr_ptr[9:7]),
    .wrk_hdr_chan    (wrk_hdr_chan),
    .wrk_hdr_guarded (wrk_hdr_guarded),
    .stb_hdr_chan    (stb_hdr_chan),
    .stb_hdr_guarded (stb_hdr_guarded),
    .read_a_chan    (wrk_table_chan),
    .read_a_valid   (wrk_table_valid),
    .read_a_stamp   (wrk_table_stamp),
    .read_b_chan    (stb_table_chan),
    .read_b_valid   (stb_table_valid),
    .read_b_stamp   (stb_table_stamp),
    .guard_kept      (guard_kept),
    .guard_copy_held (guard_copy_held)
  );

  // Switch control
  logic        select_copy;
  logic        switch_pending;
  logic        fail_switch;
  logic        sf_wrk;
  logic        sf_stb;
  logic        sd_wrk;
  logic        sd_stb;
  logic [2:0]  request;
  logic        holdoff_running;
  logic        wtr_running;
  logic [1:0]  command;
  logic        command_clear;
  logic [15:0] holdoff;
  logic [15:0] wtr;
  logic [15:0] tick_period;
  logic [15:0] degrade_threshold;
  logic [15:0] degrade_window;

  enping_switch_ctrl u_switch_ctrl (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .wrk_lane_down     (wrk_port_lane_down),
    .stb_lane_down     (stb_port_lane_down),
    .wrk_crc24_err     (wrk_ev_crc24_err),
    .wrk_crc32_err     (wrk_ev_crc32_err),
    .stb_crc24_err     (stb_ev_crc24_err),
    .stb_crc32_err     (stb_ev_crc32_err),
    .command           (command),
    .command_clear     (command_clear),
    .holdoff           (holdoff),
    .wtr               (wtr),
    .tick_period       (tick_period),
    .degrade_threshold (degrade_threshold),
    .degrade_window    (degrade_window),
    .active            (active),
    .select_copy       (select_copy),
    .switch_pending    (switch_pending),
    .fail_switch       (fail_switch),
    .sf_wrk            (sf_wrk),
    .sf_stb            (sf_stb),
    .sd_wrk            (sd_wrk),
    .sd_stb            (sd_stb),
    .request           (request),
    .holdoff_running   (holdoff_running),
    .wtr_running       (wtr_running)
  );

  // Selector
  logic        active_failed;
  logic        standby_failed;
  logic        lockout_failed;
  logic        standby_in_step;
  logic        switch_wait;
  logic        catchup;
  logic        cur_valid;
  logic [5:0]  cur_chan;
  logic [15:0] cur_stamp;
  logic [9:0]  cur_offset;
  logic        cur_done;
  logic        done_commit;
  logic [5:0]  done_chan;
  logic [15:0] done_stamp;
  logic        pend_valid;
  logic        pend_uncommitted;
  logic [5:0]  pend_chan;
  logic [15:0] pend_stamp;
  logic        next_valid;
  logic [5:0]  next_chan;
  logic [15:0] next_stamp;
  logic        ev_delivered;
  logic        ev_duplicate;
  logic        ev_resync;
  logic        gap_valid;
  logic [15:0] gap_difference;
  logic        gap_borrow;
  logic        gap_equal;

  logic        passed_valid;
  logic [5:0]  passed_chan;
  logic [15:0] passed_stamp;

  logic        standby_gap_open;
  logic [8:0]  standby_gap_index;

  logic        take_valid;
  logic        take_matched;
  logic [8:0]  take_index;
  logic [20:0] take_trailer;
  logic [9:0]  take_passed;
  logic [9:0]  take_passed_next;
  logic        finish_now;

  assign active_failed     = (active_select_view[2] ? sf_stb : sf_wrk) || fail_switch;
  assign standby_failed    = active ? sf_wrk : sf_stb;
  // A short drop on a returning copy must not end its wait, so only lockout onto a failed copy skips it.
  assign lockout_failed    = standby_failed && request == REQUEST_LO;
  assign standby_gap_open  = active ? wrk_gap_open : stb_gap_open;
  assign standby_gap_index = active ? wrk_gap_index : stb_gap_index;

  enping_selector #(
    .BUFFER_WORDS (BUFFER_WORDS)
  ) u_selector (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .trl_valid          (active_trl_valid),
    .trl_index          (active_trl_index),
    .trl_word           (active_trl_word),
    .wrk_wr_done        (wrk_wr_done),
    .stb_wr_done        (stb_wr_done),
    .wrk_rd_req         (wrk_rd_req),
    .stb_rd_req         (stb_rd_req),
    .rd_ptr             (rd_ptr),
    .rd_refused         (active_rd_refused),
    .wrk_rd_data        (wrk_rd_data),
    .stb_rd_data        (stb_rd_data),
    .crc_eop            (crc_eop),
    .crc_bytes          (crc_bytes),
    .wrk_rd_term        (wrk_rd_term),
    .stb_rd_term        (stb_rd_term),
    .free_ptr           (select_free_ptr),
    .done_index         (select_done_index),
    .head_valid         (select_head_valid),
    .head_ready         (select_head_ready),
    .head_index         (select_head_index),
    .head_header        (select_head_header),
    .head_trailer_now   (select_head_trailer_now),
    .head_entry_valid   (select_head_entry_valid),
    .head_difference    (select_head_difference),
    .head_borrow        (select_head_borrow),
    .head_equal         (select_head_equal),
    .head_guard_active  (select_head_guard_active),
    .head_guard_copy    (select_head_guard_copy),
    .head_commit_match  (select_head_commit_match),
    .head_next_behind   (select_head_next_behind),
    .head_next_difference (select_head_next_difference),
    .head_next_borrow   (select_head_next_borrow),
    .head_next_equal    (select_head_next_equal),
    .fetch_pop          (select_pop),
    .standby_arrived    (standby_arrived_ptr),
    .tracker_done_index (track_restart_index),
    .tracker_free_ptr   (track_restart_ptr),
    .passed_valid       (passed_valid),
    .passed_chan        (passed_chan),
    .passed_stamp       (passed_stamp),
    .standby_trl_valid  (standby_trl_valid),
    .standby_trl_index  (standby_trl_index),
    .standby_trl_word   (standby_trl_word),
    .take_valid         (take_valid),
    .take_matched       (take_matched),
    .take_index         (take_index),
    .take_trailer       (take_trailer),
    .take_passed        (take_passed),
    .take_passed_next   (take_passed_next),
    .finish_now         (finish_now),
    .commit_valid       (commit_valid),
    .commit_chan        (commit_chan),
    .commit_stamp       (commit_stamp),
    .guard_start        (guard_start),
    .guard_suspect      (guard_suspect),
    .next_commit_chan   (next_commit_chan),
    .next_commit_stamp  (next_commit_stamp),
    .next_commit_cur_stamp (next_commit_cur_stamp),
    .commit_cur         (commit_cur),
    .select_copy        (select_copy),
    .switch_pending     (switch_pending),
    .active_failed      (active_failed),
    .lockout_failed     (lockout_failed),
    .standby_in_step    (standby_in_step),
    .active             (active),
    .switch_now         (switch_now),
    .switch_wait        (switch_wait),
    .catchup            (catchup),
    .cur_valid          (cur_valid),
    .cur_chan           (cur_chan),
    .cur_stamp          (cur_stamp),
    .cur_offset         (cur_offset),
    .cur_done           (cur_done),
    .done_commit        (done_commit),
    .done_chan          (done_chan),
    .done_stamp         (done_stamp),
    .pend_valid         (pend_valid),
    .pend_uncommitted   (pend_uncommitted),
    .pend_chan          (pend_chan),
    .pend_stamp         (pend_stamp),
    .next_valid         (next_valid),
    .next_chan          (next_chan),
    .next_stamp         (next_stamp),
    .credit_return      (credit_q),
    .out_valid          (out_valid),
    .out_sop            (out_sop),
    .out_eop            (out_eop),
    .out_err            (out_err),
    .out_bytes          (out_bytes),
    .out_chan           (out_chan),
    .out_data           (out_data),
    .ev_delivered       (ev_delivered),
    .ev_duplicate       (ev_duplicate),
    .ev_resync          (ev_resync),
    .gap_valid          (gap_valid),
    .gap_difference     (gap_difference),
    .gap_borrow         (gap_borrow),
    .gap_equal          (gap_equal)
  );

  // Finished packet as the tracker sees it
  // The tracker learns of a finished packet one cycle late, so that its discard logic does not hang
  // off the selector's read decision of the same cycle. Its commit flag comes with it, because the
  // commit bus can carry a pending packet's commit in that cycle.
  logic        track_done_q;
  logic        track_done_commit_q;
  logic [5:0]  track_done_chan_q;
  logic [15:0] track_done_stamp_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      track_done_q <= 1'b0;
    end else begin
      track_done_q <= cur_done;
    end
    track_done_commit_q <= done_commit;
    track_done_chan_q   <= done_chan;
    track_done_stamp_q  <= done_stamp;
  end

  // Tracker
  logic ev_discard;
  logic ev_out_of_window;
  logic ev_tracker_lost;

  enping_tracker #(
    .BUFFER_WORDS (BUFFER_WORDS)
  ) u_tracker (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .desc_ptr            (standby_desc_ptr),
    .wr_ptr              (standby_wr_ptr),
    .wr_done_ptr         (standby_wr_done),
    .free_ptr            (track_free_ptr),
    .done_index          (track_done_index),
    .restart_ptr         (track_restart_ptr),
    .restart_index       (track_restart_index),
    .head_valid          (track_head_valid),
    .head_ready          (track_head_ready),
    .head_index          (track_head_index),
    .head_header         (track_head_header),
    .head_trailer        (track_head_trailer),
    .head_trailer_now    (track_head_trailer_now),
    .head_entry_valid    (track_head_entry_valid),
    .head_borrow         (track_head_borrow),
    .head_equal          (track_head_equal),
    .head_guard_active   (track_head_guard_active),
    .head_guard_copy     (track_head_guard_copy),
    .pop                 (track_pop),
    .take_valid          (take_valid),
    .take_matched        (take_matched),
    .take_index          (take_index),
    .take_trailer        (take_trailer),
    .take_passed         (take_passed),
    .take_passed_next    (take_passed_next),
    .finish_now          (finish_now),
    .active              (active_track_view[5]),
    .switch_now          (switch_now),
    .switch_pending      (switch_pending),
    .switch_wait         (switch_wait),
    .standby_failed      (standby_failed),
    .gap_open            (standby_gap_open),
    .gap_index           (standby_gap_index),
    .selector_done_index (select_done_index),
    .selector_free_ptr   (select_free_ptr),
    .cur_valid           (cur_valid),
    .cur_chan            (cur_chan),
    .cur_stamp           (cur_stamp),
    .cur_offset          (cur_offset),
    .cur_done            (track_done_q),
    .done_commit         (track_done_commit_q),
    .done_chan           (track_done_chan_q),
    .done_stamp          (track_done_stamp_q),
    .pend_valid          (pend_valid),
    .pend_uncommitted    (pend_uncommitted),
    .pend_chan           (pend_chan),
    .pend_stamp          (pend_stamp),
    .next_valid          (next_valid),
    .next_chan           (next_chan),
    .next_stamp          (next_stamp),
    .in_step             (standby_in_step),
    .passed_valid        (passed_valid),
    .passed_chan         (passed_chan),
    .passed_stamp        (passed_stamp),
    .ev_discard          (ev_discard),
    .ev_out_of_window    (ev_out_of_window),
    .ev_lost             (ev_tracker_lost)
  );

  enping_desc_fetch u_fetch_wrk (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .restart           (wrk_restart),
    .restart_index     (select_done_index),
    .desc_ptr          (wrk_desc_ptr),
    .hdr_valid         (wrk_hdr_valid),
    .hdr_index         (wrk_hdr_index),
    .hdr_word          (wrk_hdr_word),
    .trl_valid         (wrk_snoop_trl_valid),
    .trl_index         (wrk_snoop_trl_index),
    .trl_word          (wrk_trl_word),
    .queue_rd_en       (wrk_queue_rd_en),
    .queue_rd_index    (wrk_queue_rd_index),
    .queue_rd_data     (wrk_queue_rd_data),
    .table_chan        (wrk_table_chan),
    .table_valid       (wrk_table_valid),
    .table_stamp       (wrk_table_stamp),
    .commit_valid      (commit_valid),
    .commit_stamp      (commit_stamp),
    .next_commit_chan  (next_commit_chan),
    .next_commit_stamp (next_commit_stamp),
    .next_commit_cur_stamp (next_commit_cur_stamp),
    .commit_cur        (commit_cur),
    .guard_start       (guard_start),
    .guard_copy        (guard_suspect),
    .guard_kept        (guard_kept),
    .guard_copy_held   (guard_copy_held),
    .pop               (wrk_pop),
    .head_valid        (wrk_head_valid),
    .head_ready        (wrk_head_ready),
    .head_index        (wrk_head_index),
    .head_header       (wrk_head_header),
    .head_trailer      (wrk_head_trailer),
    .head_trailer_now  (wrk_head_trailer_now),
    .head_entry_valid  (wrk_head_entry_valid),
    .head_difference   (wrk_head_difference),
    .head_borrow       (wrk_head_borrow),
    .head_equal        (wrk_head_equal),
    .head_guard_active (wrk_head_guard_active),
    .head_guard_copy   (wrk_head_guard_copy),
    .head_commit_match (wrk_head_commit_match),
    .head_next_behind  (wrk_head_next_behind),
    .head_next_difference (wrk_head_next_difference),
    .head_next_borrow  (wrk_head_next_borrow),
    .head_next_equal   (wrk_head_next_equal)
  );

  enping_desc_fetch u_fetch_stb (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .restart           (stb_restart),
    .restart_index     (select_done_index),
    .desc_ptr          (stb_desc_ptr),
    .hdr_valid         (stb_hdr_valid),
    .hdr_index         (stb_hdr_index),
    .hdr_word          (stb_hdr_word),
    .trl_valid         (stb_snoop_trl_valid),
    .trl_index         (stb_snoop_trl_index),
    .trl_word          (stb_trl_word),
    .queue_rd_en       (stb_queue_rd_en),
    .queue_rd_index    (stb_queue_rd_index),
    .queue_rd_data     (stb_queue_rd_data),
    .table_chan        (stb_table_chan),
    .table_valid       (stb_table_valid),
    .table_stamp       (stb_table_stamp),
    .commit_valid      (commit_valid),
    .commit_stamp      (commit_stamp),
    .next_commit_chan  (next_commit_chan),
    .next_commit_stamp (next_commit_stamp),
    .next_commit_cur_stamp (next_commit_cur_stamp),
    .commit_cur        (commit_cur),
    .guard_start       (guard_start),
    .guard_copy        (guard_suspect),
    .guard_kept        (guard_kept),
    .guard_copy_held   (guard_copy_held),
    .pop               (stb_pop),
    .head_valid        (stb_head_valid),
    .head_ready        (stb_head_ready),
    .head_index        (stb_head_index),
    .head_header       (stb_head_header),
    .head_trailer      (stb_head_trailer),
    .head_trailer_now  (stb_head_trailer_now),
    .head_entry_valid  (stb_head_entry_valid),
    .head_difference   (stb_head_difference),
    .head_borrow       (stb_head_borrow),
    .head_equal        (stb_head_equal),
    .head_guard_active (stb_head_guard_active),
    .head_guard_copy   (stb_head_guard_copy),
    .head_commit_match (stb_head_commit_match),
    .head_next_behind  (stb_head_next_behind),
    .head_next_difference (stb_head_next_difference),
    .head_next_borrow  (stb_head_next_borrow),
    .head_next_equal   (stb_head_next_equal)
  );

  // Counters and events
  logic                  active_dropped;
  logic                  standby_lost;
  logic [1:0]            lost;
  logic [2*COUNTERS-1:0] count_inc;
  logic [EVENTS-2:0]     event_set;

  // A standby packet dropped at its own ingress is lost only when a switch to it is coming.
  assign active_dropped = active ? stb_ev_dropped : wrk_ev_dropped;
  assign standby_lost   = switch_pending && (active ? wrk_ev_dropped : stb_ev_dropped);
  assign lost           = {1'b0, active_dropped} + {1'b0, standby_lost} + {1'b0, ev_tracker_lost};

  always_comb begin
    count_inc = '0;
    count_inc[2*COUNT_DELIVERED +: 2]     = {1'b0, ev_delivered};
    count_inc[2*COUNT_DUPLICATE +: 2]     = {1'b0, ev_duplicate};
    count_inc[2*COUNT_RESYNC +: 2]        = {1'b0, ev_resync};
    count_inc[2*COUNT_WRK_CRC24 +: 2]     = {1'b0, wrk_ev_crc24_err};
    count_inc[2*COUNT_STB_CRC24 +: 2]     = {1'b0, stb_ev_crc24_err};
    count_inc[2*COUNT_WRK_CRC32 +: 2]     = {1'b0, wrk_ev_crc32_err};
    count_inc[2*COUNT_STB_CRC32 +: 2]     = {1'b0, stb_ev_crc32_err};
    count_inc[2*COUNT_WRK_TRUNCATED +: 2] = {1'b0, wrk_ev_truncated};
    count_inc[2*COUNT_STB_TRUNCATED +: 2] = {1'b0, stb_ev_truncated};
    count_inc[2*COUNT_SWITCH +: 2]        = {1'b0, switch_now};
    count_inc[2*COUNT_OUT_OF_WINDOW +: 2] = {1'b0, ev_out_of_window};
    count_inc[2*COUNT_LOST +: 2]          = lost;
    count_inc[2*COUNT_TRACKER +: 2]       = {1'b0, ev_discard};
  end

  assign event_set[EVENT_SWITCH]        = switch_now;
  assign event_set[EVENT_LOST]          = lost != 2'd0;
  assign event_set[EVENT_RESYNC]        = ev_resync;
  assign event_set[EVENT_OUT_OF_WINDOW] = ev_out_of_window;

  // Event registers
  // The events are registered here, beside the logic that makes them, and cross to the register
  // block from flops. The register block counts them and keeps the sticky bits one cycle on.
  logic [2*COUNTERS-1:0] count_inc_q;
  logic [EVENTS-2:0]     event_set_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_inc_q <= '0;
      event_set_q <= '0;
    end else begin
      count_inc_q <= count_inc;
      event_set_q <= event_set;
    end
  end

  // Registers
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        attention;

  enping_group_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .command           (command),
    .command_clear     (command_clear),
    .holdoff           (holdoff),
    .wtr               (wtr),
    .tick_period       (tick_period),
    .degrade_threshold (degrade_threshold),
    .degrade_window    (degrade_window),
    .max_len           (max_len),
    .active            (active),
    .sf_wrk            (sf_wrk),
    .sf_stb            (sf_stb),
    .sd_wrk            (sd_wrk),
    .sd_stb            (sd_stb),
    .request           (request),
    .holdoff_running   (holdoff_running),
    .wtr_running       (wtr_running),
    .catchup           (catchup),
    .gap_valid         (gap_valid),
    .gap_difference    (gap_difference),
    .gap_borrow        (gap_borrow),
    .gap_equal         (gap_equal),
    .count_inc         (count_inc_q),
    .event_set         (event_set_q),
    .attention         (attention)
  );

  // Ring node
  enping_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .clk        (clk),
    .core_rst_n (rst_sync_n),
    .test_mode  (test_mode),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .attention  (attention),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err)
  );

endmodule
