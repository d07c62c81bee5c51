// Standby tracker. It walks the standby queue with the table's second read port and discards
// every standby packet that is not new or whose channel is guarded against this copy. It holds
// the first new packet. While that packet is the one the selector is sending, its words are
// freed up to the selector's word offset, and it is discarded once the selector finishes it.
// When the standby buffer or queue is nearly full the head is discarded whatever it is. We also
// tell the selector whether the standby is in step, that is not holding a new packet the active
// copy has yet to reach, so that a switch away from a good copy can wait for it. The descriptors
// come from the standby copy's fetch, and at a switch the selector may take our head with it.
module enping_tracker
  import enping_group_pkg::*;
#(
  parameter int BUFFER_WORDS = 512
) (
  input  logic        clk,
  input  logic        rst_n,

  // Standby copy
  input  logic [8:0]  desc_ptr,
  input  logic [9:0]  wr_ptr,
  input  logic [9:0]  wr_done_ptr,
  output logic [9:0]  free_ptr,
  output logic [8:0]  done_index,
  output logic [9:0]  restart_ptr,
  output logic [8:0]  restart_index,

  // Head of the standby copy's descriptor fetch
  input  logic        head_valid,
  input  logic        head_ready,
  input  logic [8:0]  head_index,
  input  logic [33:0] head_header,
  // The discard needs only the end and the closed and truncated flags of a trailer.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] head_trailer,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [20:0] head_trailer_now,
  input  logic        head_entry_valid,
  input  logic        head_borrow,
  input  logic        head_equal,
  input  logic        head_guard_active,
  input  logic        head_guard_copy,
  output logic        pop,

  // Head offered to the selector at a switch
  output logic        take_valid,
  output logic        take_matched,
  output logic [8:0]  take_index,
  output logic [20:0] take_trailer,
  output logic [9:0]  take_passed,
  output logic [9:0]  take_passed_next,
  input  logic        finish_now,

  // Switch
  input  logic        active,
  input  logic        switch_now,
  input  logic        switch_pending,
  input  logic        switch_wait,
  input  logic        standby_failed,
  input  logic        gap_open,
  input  logic [8:0]  gap_index,
  input  logic [8:0]  selector_done_index,
  input  logic [9:0]  selector_free_ptr,

  // Packet in progress on the active copy
  input  logic        cur_valid,
  input  logic [5:0]  cur_chan,
  input  logic [15:0] cur_stamp,
  input  logic [9:0]  cur_offset,
  input  logic        cur_done,
  input  logic        done_commit,
  input  logic [5:0]  done_chan,
  input  logic [15:0] done_stamp,
  input  logic        pend_valid,
  input  logic        pend_uncommitted,
  input  logic [5:0]  pend_chan,
  input  logic [15:0] pend_stamp,
  input  logic        next_valid,
  input  logic [5:0]  next_chan,
  input  logic [15:0] next_stamp,

  output logic        in_step,
  output logic        passed_valid,
  output logic [5:0]  passed_chan,
  output logic [15:0] passed_stamp,

  // Events
  output logic        ev_discard,
  output logic        ev_out_of_window,
  output logic        ev_lost
);

  localparam logic [9:0] FULL_WORDS = 10'(BUFFER_WORDS) - STANDBY_WORD_MARGIN;
  localparam logic [8:0] FULL_DESCS = 9'(BUFFER_WORDS / 2) - STANDBY_DESC_MARGIN;

  logic [9:0] free_q;
  logic [8:0] done_q;

  logic [15:0] head_stamp;
  logic [5:0]  head_chan;
  logic [9:0]  head_start;
  logic [9:0]  head_end;
  logic        head_closed;
  logic        head_truncated;
  logic        head_marked;

  assign head_stamp     = head_header[15:0];
  assign head_chan      = head_header[21:16];
  assign head_start     = head_header[31:22];
  assign head_end       = head_trailer[9:0];
  assign head_closed    = head_trailer[20];
  assign head_truncated = head_trailer[17];
  assign head_marked    = head_header[33];

  // The discard and in-step logic read the trailer as registered in the fetch. The head offered to
  // the selector also takes a trailer written in this cycle.
  assign take_trailer = head_trailer_now;

  // Stamp decision
  logic        head_newer;
  logic        head_new;

  // Base revision: new when the stamp is above the delivered one as an unsigned number
  assign head_newer = !head_borrow && !head_equal;

  assign head_new = !head_entry_valid || head_newer;

  // Packet finished by the selector
  // We keep the last packet that finished without a commit, because the table already marks a
  // committed one as not new. Clean packets finishing in between, which a standby behind the
  // active copy sees many of, then cannot push it out before its own copy closes here. A packet
  // whose commit waits for the selector's fold is finished either way, so its copy here goes at
  // once, and it is kept if it ends without a commit. A packet that the selector finishes without
  // a commit while that fold is still out came after it and is kept instead.
  logic        finished_valid;
  logic [5:0]  finished_chan;
  logic [15:0] finished_stamp;
  logic        finished_uncommitted;
  logic        head_recorded;
  logic        head_pending;
  logic        head_finished;
  logic        head_matched;

  assign finished_uncommitted = cur_done && !done_commit;
  assign head_recorded = finished_valid && head_chan == finished_chan && head_stamp == finished_stamp;
  assign head_pending  = pend_valid && head_chan == pend_chan && head_stamp == pend_stamp;
  assign head_finished = head_recorded || head_pending
                         || (cur_done && head_chan == done_chan && head_stamp == done_stamp);
  // A head whose SOP word had a CRC24 error may carry any channel and stamp, so it is never taken
  // for the packet in progress or the next one.
  assign head_matched  = cur_valid && !head_header[32] && head_chan == cur_chan && head_stamp == cur_stamp;

  // Discard
  logic [9:0] words_used;
  logic [8:0] descs_used;
  logic       full;
  logic       guarded;
  logic       drop_old;
  logic       drop_full;

  assign words_used = wr_ptr - free_q;
  assign descs_used = desc_ptr - done_q;
  assign full       = words_used >= FULL_WORDS || descs_used >= FULL_DESCS;
  assign guarded    = (head_guard_active && head_guard_copy != active) || head_marked;
  // The packet in progress stays until its EOP word goes out, whatever its stamp decision.
  assign drop_old   = (guarded || !head_new || head_finished) && !head_matched;
  assign drop_full  = !drop_old && full;
  // A head is never discarded for a full buffer in the switch cycle, since that buffer is then the
  // active one. The packet in progress goes in the cycle in which the selector issues its EOP word,
  // not a cycle later with the finish, because the two prefetch slots must already hold the next
  // packet but one when a switch at full link load hands them over.
  logic pop_finished;

  assign pop_finished = head_valid && head_closed && head_matched && finish_now;
  assign pop          = head_ready && head_closed && (drop_old || (drop_full && !switch_now)) || pop_finished;

  // Words passed by the selector
  logic [9:0] passed;
  logic [9:0] passed_limit;

  assign passed       = head_start + cur_offset;
  assign passed_limit = head_closed ? head_end + 10'd1 : wr_done_ptr;


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 10'd0;
      done_q <= 9'd0;
    end else if (switch_now) begin
      free_q <= selector_free_ptr;
      done_q <= selector_done_index;
    end else if (pop) begin
      free_q <= head_end + 10'd1;
      done_q <= head_index + 9'd1;
    end else if (head_valid && head_matched) begin
      free_q <= word_ahead(passed, passed_limit) ? passed_limit : passed;
    end
  end

  logic pend_outlived_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !pend_valid) begin
      pend_outlived_q <= 1'b0;
    end else if (finished_uncommitted) begin
      pend_outlived_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_valid <= 1'b0;
    end else if (finished_uncommitted || pend_uncommitted) begin
      finished_valid <= 1'b1;
    end else if (pop && head_recorded) begin
      finished_valid <= 1'b0;
    end
    if (finished_uncommitted) begin
      finished_chan  <= done_chan;
      finished_stamp <= done_stamp;
    end else if (pend_uncommitted && !pend_outlived_q) begin
      finished_chan  <= pend_chan;
      finished_stamp <= pend_stamp;
    end
  end

  // Standby position
  // The last packet decided on the standby tells where it stands. A packet the selector is
  // sending, has sent or takes next from idle, or an old one, puts it level with or behind the
  // active copy. Any other new packet shows a lead, and maybe a gap in front of it, which we wait for.
  // A copy whose lanes went down lacks every packet whose SOP came during the drop, so a head in
  // front of its first packet after the drop says nothing about the packets behind it, and only
  // that packet or a later one can bring the copy in step. A truncated packet counts as a lead,
  // because a lane drop that cut it usually took the packets behind it too. A guarded channel says
  // nothing about position. A head discarded for a full buffer leaves the copy, so it takes the
  // flag down with it. Otherwise the flag lags a pop by a cycle, which is safe outside a gap: a new
  // packet right behind an old one was skipped by the active copy, and a switch in that cycle only
  // takes it up as catch-up does.
  logic [8:0] gap_distance;
  logic       before_gap;
  logic       head_next;
  logic       level;
  logic       in_step_q;

  assign gap_distance = gap_index - head_index;
  assign before_gap   = gap_open && gap_distance != 9'd0 && !gap_distance[8];
  assign head_next    = !cur_valid && next_valid && !head_header[32] && head_chan == next_chan && head_stamp == next_stamp;
  assign level        = !before_gap && !head_truncated
                        && (head_matched || head_next || head_finished || (!head_new && !guarded));

  always_ff @(posedge clk) begin
    if (!rst_n || switch_now || standby_failed) begin
      in_step_q <= 1'b0;
    end else if (pop && drop_full) begin
      in_step_q <= 1'b0;
    end else if (head_ready && level) begin
      in_step_q <= 1'b1;
    end else if (head_ready && (!guarded || before_gap)) begin
      in_step_q <= 1'b0;
    end
  end

  assign in_step          = in_step_q;

  // Head offered to the selector at a switch
  assign take_valid       = head_valid;
  assign take_matched     = head_matched;
  assign take_index       = head_index;
  assign take_passed      = passed;
  assign take_passed_next = head_start + cur_offset + 10'd1;

  assign passed_valid     = finished_valid;
  assign passed_chan      = finished_chan;
  assign passed_stamp     = finished_stamp;
  assign free_ptr         = free_q;
  assign done_index       = done_q;

  // A switch hands the standby's fetch to the selector as it stands after this cycle's pop, so the
  // selector starts behind a head discarded in the switch cycle. The selector's finish reaches us a
  // cycle late, which such a pop covers for a head that the selector has just finished.
  assign restart_ptr   = pop ? head_end + 10'd1 : free_q;
  assign restart_index = pop ? head_index + 9'd1 : done_q;
  assign ev_discard       = pop && (drop_old || pop_finished);
  // While a switch waits for the standby the active copy still delivers, so nothing is lost.
  assign ev_out_of_window = pop && drop_full && !(switch_pending && !switch_wait);
  assign ev_lost          = pop && drop_full && switch_pending && !switch_wait;

endmodule
