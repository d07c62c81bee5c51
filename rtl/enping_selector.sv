// Selector of one group. It takes packets from the active copy in descriptor order, decides at
// each SOP from the stamp table whether the packet is delivered, and reads its words through the
// two-cycle buffer read into the output register, one word per credit. We issue the SOP read in
// the decision cycle and drop that word at the output if the packet turns out to be discarded,
// so the decision never drives the SRAM pins. The stamp commits when the EOP word is issued,
// except that a continued packet may have to wait for the CRC32 of the words sent, which it does
// in a pending slot while we go on reading.
// The descriptors come from the active copy's fetch, which the group hands over at a switch.
// A switch lands between two issued words: the word of the switch cycle still comes from the old
// copy. A packet in progress goes on from the new copy at the next word offset, at once when the
// tracker holds it there and otherwise once its channel and stamp turn up there first. A switch
// away from a copy without signal fail waits while the new copy holds a packet we have not
// reached yet, so that the packets in between still come from the old copy.
module enping_selector
  import enping_pkg::CRC32_INIT;
  import enping_pkg::CRC32_EOP_RESIDUE;
  import enping_pkg::crc32_state_term;
  import enping_group_pkg::*;
#(
  parameter int BUFFER_WORDS = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Active copy
  input  logic         trl_valid,
  input  logic [8:0]   trl_index,
  input  logic [20:0]  trl_word,
  input  logic [9:0]   wrk_wr_done,
  input  logic [9:0]   stb_wr_done,
  output logic         wrk_rd_req,
  output logic         stb_rd_req,
  output logic [9:0]   rd_ptr,
  input  logic [1:0]   rd_refused,
  input  logic [255:0] wrk_rd_data,
  input  logic [255:0] stb_rd_data,
  output logic         crc_eop,
  output logic [4:0]   crc_bytes,
  input  logic [31:0]  wrk_rd_term,
  input  logic [31:0]  stb_rd_term,
  output logic [9:0]   free_ptr,
  output logic [8:0]   done_index,

  // Head of the active copy's descriptor fetch
  input  logic         head_valid,
  input  logic         head_ready,
  input  logic [8:0]   head_index,
  input  logic [33:0]  head_header,
  input  logic [20:0]  head_trailer_now,
  input  logic         head_entry_valid,
  input  logic [15:0]  head_difference,
  input  logic         head_borrow,
  input  logic         head_equal,
  input  logic         head_guard_active,
  input  logic         head_guard_copy,
  input  logic         head_commit_match,
  input  logic         head_next_behind,
  input  logic [15:0]  head_next_difference,
  input  logic         head_next_borrow,
  input  logic         head_next_equal,
  output logic         fetch_pop,

  // Standby copy, taken over at a switch
  input  logic [9:0]   standby_arrived,
  input  logic [8:0]   tracker_done_index,
  input  logic [9:0]   tracker_free_ptr,
  input  logic         passed_valid,
  input  logic [5:0]   passed_chan,
  input  logic [15:0]  passed_stamp,
  input  logic         standby_trl_valid,
  input  logic [8:0]   standby_trl_index,
  input  logic [20:0]  standby_trl_word,

  // The tracker's head, which the selector takes at a switch
  input  logic         take_valid,
  input  logic         take_matched,
  input  logic [8:0]   take_index,
  input  logic [20:0]  take_trailer,
  input  logic [9:0]   take_passed,
  input  logic [9:0]   take_passed_next,
  output logic         finish_now,

  // Stamp table
  output logic         commit_valid,
  output logic [5:0]   commit_chan,
  output logic [15:0]  commit_stamp,
  output logic         guard_start,
  output logic         guard_suspect,
  output logic [5:0]   next_commit_chan,
  output logic [15:0]  next_commit_stamp,
  output logic [15:0]  next_commit_cur_stamp,
  output logic         commit_cur,

  // Switch control
  input  logic         select_copy,
  input  logic         switch_pending,
  input  logic         active_failed,
  input  logic         lockout_failed,
  input  logic         standby_in_step,
  output logic         active,
  output logic         switch_now,
  output logic         switch_wait,
  output logic         catchup,

  // Packet in progress, for the tracker
  output logic         cur_valid,
  output logic [5:0]   cur_chan,
  output logic [15:0]  cur_stamp,
  output logic [9:0]   cur_offset,
  output logic         cur_done,
  output logic         done_commit,
  output logic [5:0]   done_chan,
  output logic [15:0]  done_stamp,
  output logic         pend_valid,
  output logic         pend_uncommitted,
  output logic [5:0]   pend_chan,
  output logic [15:0]  pend_stamp,
  output logic         next_valid,
  output logic [5:0]   next_chan,
  output logic [15:0]  next_stamp,

  // Output
  input  logic         credit_return,
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_err,
  output logic [4:0]   out_bytes,
  output logic [5:0]   out_chan,
  output logic [255:0] out_data,

  // Events
  output logic         ev_delivered,
  output logic         ev_duplicate,
  output logic         ev_resync,
  output logic         gap_valid,
  output logic [15:0]  gap_difference,
  output logic         gap_borrow,
  output logic         gap_equal
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_SKIP,
    STATE_OPEN
  } state_t;

  // Trailer fields
  localparam int TRL_CLOSED    = 20;
  localparam int TRL_TOO_LONG  = 19;
  localparam int TRL_LANE_DOWN = 18;
  localparam int TRL_TRUNCATED = 17;
  localparam int TRL_CRC32     = 16;
  localparam int TRL_CRC24     = 15;

  state_t      state_q;
  logic        active_q;
  logic [9:0]  rd_ptr_q;
  logic [9:0]  read_ptr_q;
  logic [9:0]  issue_ptr_q;
  logic [9:0]  free_ptr_q;
  logic [8:0]  done_index_q;
  logic [3:0]  credit_q;
  logic [10:0] catchup_left_q;
  logic        gap_armed_q;

  logic [8:0]  cur_index_q;
  logic [5:0]  cur_chan_q;
  logic [15:0] cur_stamp_q;
  logic [20:0] cur_trailer_q;
  logic        cur_new_q;
  logic        cur_one_past_q;
  logic        cur_one_past_pend_q;
  logic        cur_after_pend_q;
  logic        cur_continued_q;
  logic        cur_crc24_seen_q;
  logic        cur_header_err_q;
  logic [9:0]  cur_offset_q;
  logic        open_resolve_q;
  logic        skip_active_q;
  logic [9:0]  skip_target_q;

  logic [15:0] head_stamp;
  logic [5:0]  head_chan;
  logic [9:0]  head_start;
  logic        head_header_err;
  logic        head_marked;
  logic [9:0]  head_end;

  assign head_stamp = head_header[15:0];
  assign head_chan  = head_header[21:16];
  assign head_start = head_header[31:22];
  assign head_header_err = head_header[32];
  assign head_marked = head_header[33];
  assign head_end   = head_trailer_now[9:0];

  // Stamp decision
  logic        head_newer;
  logic        head_new;
  logic        head_ahead;
  logic        head_one_past;
  logic        head_pend_one_past;
  logic        head_guarded;
  logic        head_deliver;
  logic        head_match;
  logic        head_passed;
  logic        head_behind;


  // Base revision: new when the stamp is above the delivered one as an unsigned number
  assign head_newer = !head_borrow && !head_equal;

  assign head_new      = !head_entry_valid || head_newer;
  // Up to 32,767 ahead. In catch-up such a stamp has wrapped, which is a resync, not a duplicate.
  assign head_ahead    = !head_difference[15] && !head_equal;
  assign head_one_past = head_entry_valid && head_difference == 16'd1 && !head_header_err;
  // The same against the pending commit, as the entry will stand if it is made
  assign head_pend_one_past = head_next_difference == 16'd1 && !head_header_err;
  assign head_guarded  = (head_guard_active && head_guard_copy == active_q) || head_marked;
  assign head_deliver  = !head_guarded && (head_new || head_ahead || !catchup);
  assign head_match    = !head_header_err && head_chan == cur_chan_q && head_stamp == cur_stamp_q;
  assign head_passed   = passed_valid && head_chan == passed_chan && head_stamp == passed_stamp;
  // A head that starts behind the read pointer was passed on the other copy before a switch, and
  // the tracker freed its first words, so it is dropped and the pointer never steps back.
  assign head_behind   = word_ahead(rd_ptr_q, head_start);

  // Current packet
  logic       cur_closed;
  logic [9:0] cur_end;
  logic       cur_cut;
  logic       cur_hold;
  logic       head_cut;
  logic       head_hold;
  logic       head_last;

  assign cur_closed = cur_trailer_q[TRL_CLOSED];
  assign cur_end    = cur_trailer_q[9:0];
  assign cur_cut    = cur_trailer_q[TRL_TRUNCATED] || cur_trailer_q[TRL_TOO_LONG];
  assign head_cut   = head_trailer_now[TRL_TRUNCATED] || head_trailer_now[TRL_TOO_LONG];
  assign head_last  = head_trailer_now[TRL_CLOSED] && head_start == head_end;

  // A packet cut by a lane drop stays open while a switch away from this copy is coming.
  assign cur_hold  = cur_trailer_q[TRL_TRUNCATED] && cur_trailer_q[TRL_LANE_DOWN] && switch_pending;
  assign head_hold = head_trailer_now[TRL_TRUNCATED] && head_trailer_now[TRL_LANE_DOWN] && switch_pending;

  // Switch wait
  // A new packet that the active copy skipped or carried with a corrupted stamp keeps the standby
  // out of step until the tracker discards it, and an idle link never fills the standby buffer that
  // would make it do so. The wait therefore ends once the active copy has had nothing to read for
  // 2 x BUFFER_WORDS cycles, longer than any lag between the links. While the active copy still
  // has words to send, the switch waits for the standby however long that takes, because a switch
  // then would lose every packet between the two. Lockout onto a copy with signal fail never comes
  // in step, so it never waits. Any other switch keeps waiting through a drop of the new copy.
  localparam int WAIT_WIDTH = $clog2(2 * BUFFER_WORDS) + 1;

  logic [WAIT_WIDTH-1:0] wait_count_q;
  logic                  wait_over;
  logic                  switch_copy_q;
  logic                  nothing_to_read;

  assign nothing_to_read = (state_q == STATE_IDLE && !head_valid) || (state_q == STATE_OPEN && !open_resolve_q);
  assign wait_over       = wait_count_q[WAIT_WIDTH-1];
  assign switch_wait     = select_copy != switch_copy_q && !active_failed && !lockout_failed && !standby_in_step
                          && !wait_over;

  always_ff @(posedge clk) begin
    if (!rst_n || select_copy == switch_copy_q || !nothing_to_read) begin
      wait_count_q <= '0;
    end else if (!wait_over) begin
      wait_count_q <= wait_count_q + 1'b1;
    end
  end

  // Read request
  logic switch_request;
  logic credit_ok;
  logic sop_written;
  logic word_written;
  logic is_last;
  logic all_read;
  logic start_ready;
  logic read_ready;
  logic start_now;
  logic read_now;

  // The switch logic and the written-pointer select take their own copies of the active flag.
  // Both copies' written pointers are compared and the result selected, so that the select does
  // not sit in front of the compares.
  logic       done_copy_q;
  logic [9:0] wr_done_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_copy_q <= 1'b0;
      done_copy_q   <= 1'b0;
    end else begin
      switch_copy_q <= switch_copy_q ^ switch_request;
      done_copy_q   <= done_copy_q ^ switch_request;
    end
  end

  assign wr_done_ptr = done_copy_q ? stb_wr_done : wrk_wr_done;

  // Commit of a continued packet
  // A continued packet took its words from two copies. When both copies' own trailers say that the
  // packet closed whole and passed CRC32 there, the two are the same packet and so is every mix of
  // their words, and it commits when its EOP word is issued, as any other packet does. Otherwise its
  // commit waits in the pending slot for the CRC32 of the words sent. The old copy's trailer is taken
  // at the switch and follows that copy's trailer bus from then on.
  logic        old_valid_q;
  logic [8:0]  old_index_q;
  logic [20:0] old_trailer_q;
  logic        crc_wait_needed;
  logic        eop_commit;

  assign crc_wait_needed = cur_continued_q
                           && !(old_valid_q && old_trailer_q[TRL_CLOSED] && !old_trailer_q[TRL_TRUNCATED]
                                && !old_trailer_q[TRL_TOO_LONG] && !old_trailer_q[TRL_CRC32]
                                && !cur_trailer_q[TRL_CRC32]);
  assign eop_commit      = !cur_cut && (!(cur_trailer_q[TRL_CRC24] || cur_crc24_seen_q || cur_trailer_q[TRL_CRC32])
                                        || (cur_new_q && cur_one_past_q));

  // Pending commit
  // The packet finishes at its EOP word and we start the next one at once, while the slot keeps
  // what the commit needs. The fold result comes two cycles later with the EOP word at the output,
  // and the commit then takes the bus. No switch is taken while the slot is full.
  logic        pend_valid_q;
  logic [5:0]  pend_chan_q;
  logic [15:0] pend_stamp_q;
  logic        pend_new_q;
  logic        pend_clean_q;
  logic        pend_rescue_q;
  logic        pend_fill;
  logic        pend_resolve;
  logic        pend_commit;

  // Heads on the pending packet's channel
  // A head on the pending packet's channel starts at once when it is newer than the pending packet
  // and that packet was new, because its stamp decision and guard then come out the same whether
  // the commit is made or not. Only its one-past flag and the gap compare differ, and both are kept
  // for the two outcomes until the fold result is in. Any other head on that channel waits until
  // the commit is on the bus, where its compares see it. The fetch registers each slot's channel
  // and stamp against those that the bus carries next, which are the slot's while it is full
  // (head_commit_match, head_next_*). An own commit made in the cycle of the fold result goes out
  // a cycle later, and a head on its channel waits that cycle (defer_hold_q).
  logic head_on_pend;
  logic head_wait;
  logic defer_hold_q;

  assign head_on_pend = pend_valid_q && head_commit_match;
  assign head_wait    = (pend_valid_q && (head_commit_match && !pend_new_q || head_next_behind)) || defer_hold_q;

  // A switch lands between two issued words and issues a word in its own cycle, so that a switch
  // between copies in step costs no read cycle. The take-over does not cover a SOP, so a switch
  // waits in the cycle after a packet finishes, which at full link load issues the next SOP, and a
  // cycle later that packet goes on from the new copy at once. A copy with signal fail holds the
  // switch there only when it starts that SOP, since a failed copy with nothing left to start
  // would lose the cycle instead.
  logic finished_q;

  assign switch_request = select_copy != switch_copy_q && !pend_valid_q && !switch_wait
                          && !(finished_q && (!active_failed || start_now));
  assign credit_ok      = credit_q != 4'd0;
  assign sop_written    = done_copy_q ? word_ahead(stb_wr_done, head_start) : word_ahead(wrk_wr_done, head_start);
  assign word_written   = done_copy_q ? word_ahead(stb_wr_done, read_ptr_q) : word_ahead(wrk_wr_done, read_ptr_q);
  assign is_last        = cur_closed && read_ptr_q == cur_end;
  assign all_read       = cur_closed && word_ahead(read_ptr_q, cur_end);

  assign start_ready = state_q == STATE_IDLE && head_ready && !head_wait && sop_written && credit_ok;
  // A packet with an error that started behind the pending packet on its channel may commit only
  // as the one past it, so its EOP waits for the fold result.
  logic eop_hold;

  assign eop_hold    = cur_after_pend_q && pend_valid_q && is_last && !cur_cut
                       && (cur_trailer_q[TRL_CRC24] || cur_crc24_seen_q || cur_trailer_q[TRL_CRC32]);
  assign read_ready  = state_q == STATE_READ && !skip_active_q && word_written && credit_ok && !all_read && !eop_hold;

  // Each buffer's request checks only its own written pointer and leaves the common request
  // and its load out of the way to the macros. For the active buffer it is the start or read
  // request.
  logic bank_copy_q;
  logic ask;
  logic wrk_written;
  logic stb_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_copy_q <= 1'b0;
    end else begin
      bank_copy_q <= bank_copy_q ^ switch_request;
    end
  end

  assign ask         = credit_ok
                       && (state_q == STATE_IDLE && head_ready && !head_wait
                           || state_q == STATE_READ && !skip_active_q && !all_read);
  assign wrk_written = state_q == STATE_READ ? word_ahead(wrk_wr_done, read_ptr_q) : word_ahead(wrk_wr_done, head_start);
  assign stb_written = state_q == STATE_READ ? word_ahead(stb_wr_done, read_ptr_q) : word_ahead(stb_wr_done, head_start);
  assign wrk_rd_req  = ask && !bank_copy_q && wrk_written;
  assign stb_rd_req  = ask && bank_copy_q && stb_written;
  assign rd_ptr      = state_q == STATE_READ ? issue_ptr_q : head_start;

  // The grant is worked out for each kind of read from its own pointer, so that the state does
  // not first select the pointer whose half is looked up.
  assign start_now   = start_ready && !rd_refused[head_start[0]];
  assign read_now    = read_ready && !rd_refused[issue_ptr_q[0]];

  // Taking the tracker's head at a switch
  // When the tracker's head is the new copy's descriptor of the packet in progress, the packet
  // goes on from the new copy in the next cycle at the word after the one issued in the switch
  // cycle, and the new copy's descriptor fetch is handed over with that head still in it, which
  // we pop in the next cycle. Any other switch looks for the packet in progress on the new copy
  // (STATE_OPEN). The tracker drops its copy of a packet whose EOP word goes out, in the same
  // cycle (finish_now), so a switch on an EOP finds the packet behind it.
  logic finishing;
  logic take_cont;
  logic take_pop_q;

  assign finishing  = state_q == STATE_READ && !skip_active_q && read_now && is_last && !cur_hold;
  assign take_cont  = switch_request && take_valid && take_matched && !finishing
                      && (state_q == STATE_READ && !skip_active_q || state_q == STATE_OPEN && !open_resolve_q);
  assign finish_now = finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pop_q <= 1'b0;
    end else begin
      take_pop_q <= take_cont;
    end
  end

  // Issue
  logic        issue;
  logic        issue_keep;
  logic        issue_sop;
  logic        issue_eop;
  logic        issue_filler;
  logic        issue_err;
  logic [4:0]  issue_bytes;

  state_t      state_d;
  logic [9:0]  rd_ptr_d;
  logic [8:0]  done_index_d;
  logic        finish;
  logic        commit;
  logic        decided;
  logic        duplicate;
  logic        continue_now;
  logic        open_resolve_d;
  logic        skip_active_d;
  logic [9:0]  skip_limit;
  logic        switch_issue;

  assign skip_limit = cur_closed ? cur_end + 10'd1 : wr_done_ptr;
  // States in which the switch cycle still issues a word on the old copy
  assign switch_issue = state_q == STATE_IDLE || (state_q == STATE_READ && !skip_active_q)
                        || (state_q == STATE_OPEN && !open_resolve_q);

  always_comb begin
    state_d        = state_q;
    rd_ptr_d       = rd_ptr_q;
    done_index_d   = done_index_q;
    open_resolve_d = open_resolve_q;
    skip_active_d  = skip_active_q;
    fetch_pop      = take_pop_q;
    finish         = 1'b0;
    commit         = 1'b0;
    pend_fill      = 1'b0;
    decided        = 1'b0;
    duplicate      = 1'b0;
    continue_now   = 1'b0;
    issue          = 1'b0;
    issue_keep     = 1'b1;
    issue_sop      = 1'b0;
    issue_eop      = 1'b0;
    issue_filler   = 1'b0;
    issue_err      = 1'b0;
    issue_bytes    = 5'd31;

    if (!switch_request || switch_issue) begin
      case (state_q)
        STATE_IDLE: begin
          if (start_now) begin
            fetch_pop   = 1'b1;
            decided     = 1'b1;
            issue       = 1'b1;
            issue_keep  = head_deliver && !head_behind;
            issue_sop   = 1'b1;
            issue_eop   = head_last && !head_hold;
            issue_err   = head_cut || head_trailer_now[TRL_CRC24] || head_trailer_now[TRL_CRC32];
            issue_bytes = head_cut ? 5'd31 : head_trailer_now[14:10];
            rd_ptr_d    = head_start + 10'd1;
            if (!head_deliver || head_behind) begin
              duplicate = 1'b1;
              if (head_trailer_now[TRL_CLOSED]) begin
                rd_ptr_d     = head_end + 10'd1;
                done_index_d = head_index + 9'd1;
              end else begin
                // After a switch the tracker may already have freed part of this packet, so
                // the read pointer stays put until the skip ends instead of falling back.
                rd_ptr_d     = rd_ptr_q;
                state_d      = STATE_SKIP;
                done_index_d = head_index;
              end
            end else if (head_last && !head_hold) begin
              // A one-word packet is a runt, which the ingress marks truncated, so it never commits.
              finish       = 1'b1;
              done_index_d = head_index + 9'd1;
            end else begin
              state_d        = head_last ? STATE_OPEN : STATE_READ;
              open_resolve_d = 1'b0;
              // A packet whose SOP word had a CRC24 error gives its descriptor back at once, so
              // that the tracker starts behind it after a switch and never holds it.
              done_index_d   = head_header_err ? head_index + 9'd1 : head_index;
            end
          end
        end

        STATE_READ: begin
          if (skip_active_q) begin
            if (word_ahead(skip_target_q, skip_limit)) begin
              rd_ptr_d      = skip_limit;
              skip_active_d = !cur_closed;
            end else begin
              rd_ptr_d      = skip_target_q;
              skip_active_d = 1'b0;
            end
          end else if (read_now) begin
            issue       = 1'b1;
            issue_eop   = is_last && !cur_hold;
            issue_err   = cur_cut || cur_trailer_q[TRL_CRC24] || cur_crc24_seen_q
                          || (cur_trailer_q[TRL_CRC32] && !cur_continued_q);
            issue_bytes = cur_cut ? 5'd31 : cur_trailer_q[14:10];
            rd_ptr_d    = rd_ptr_q + 10'd1;
            if (is_last) begin
              if (cur_hold) begin
                state_d        = STATE_OPEN;
                open_resolve_d = 1'b0;
              end else begin
                finish       = 1'b1;
                commit       = eop_commit && !crc_wait_needed;
                pend_fill    = crc_wait_needed;
                done_index_d = cur_index_q + 9'd1;
                state_d      = STATE_IDLE;
              end
            end
          end else if (all_read && !switch_request) begin
            // A switch in this cycle continues the packet from the new copy instead.
            if (cur_hold) begin
              state_d        = STATE_OPEN;
              open_resolve_d = 1'b0;
            end else if (credit_ok) begin
              issue        = 1'b1;
              issue_eop    = 1'b1;
              issue_filler = 1'b1;
              finish       = 1'b1;
              rd_ptr_d     = cur_end + 10'd1;
              done_index_d = cur_index_q + 9'd1;
              state_d      = STATE_IDLE;
            end
          end
        end

        STATE_SKIP: begin
          if (cur_closed) begin
            rd_ptr_d     = cur_end + 10'd1;
            done_index_d = cur_index_q + 9'd1;
            state_d      = STATE_IDLE;
          end
        end

        STATE_OPEN: begin
          if (!open_resolve_q) begin
            if (!switch_pending && !switch_request && credit_ok) begin
              issue        = 1'b1;
              issue_eop    = 1'b1;
              issue_filler = 1'b1;
              finish       = 1'b1;
              done_index_d = cur_index_q + 9'd1;
              state_d      = STATE_IDLE;
            end
          end else if (cur_header_err_q) begin
            // Its channel and stamp may be wrong, so it is never looked for on the new copy.
            if (credit_ok) begin
              issue        = 1'b1;
              issue_eop    = 1'b1;
              issue_filler = 1'b1;
              finish       = 1'b1;
              state_d      = STATE_IDLE;
            end
          end else if (head_valid) begin
            if (head_match) begin
              // The read pointer is the new copy's free pointer, so it stays where the tracker
              // left it and the skip moves it on. A step back to the packet's start would show
              // the ingress a full buffer with the standby's lead in it and cut its open packet.
              fetch_pop     = 1'b1;
              continue_now  = 1'b1;
              skip_active_d = 1'b1;
              done_index_d  = head_index;
              state_d       = STATE_READ;
            end else if (!head_ready) begin
              // The head's table entry lands in the next cycle.
            end else if (!head_deliver || head_passed || head_header_err) begin
              // A packet that the old copy finished without a commit is still new here, but
              // it lies behind the packet in progress, so it is dropped and not taken as a
              // later packet that would close the one in progress. A head whose SOP word had a
              // CRC24 error may name any channel and stamp, so it is dropped the same way.
              if (head_trailer_now[TRL_CLOSED]) begin
                fetch_pop    = 1'b1;
                decided      = 1'b1;
                duplicate    = 1'b1;
                rd_ptr_d     = head_end + 10'd1;
                done_index_d = head_index + 9'd1;
              end
            end else if (credit_ok) begin
              issue        = 1'b1;
              issue_eop    = 1'b1;
              issue_filler = 1'b1;
              finish       = 1'b1;
              state_d      = STATE_IDLE;
            end
          end
        end

        default: state_d = STATE_IDLE;
      endcase
    end

    // Switch
    // The word of this cycle came from the old copy. The read pointer, the descriptor index and
    // the state now turn to the new copy. A continued packet whose EOP went out in this cycle
    // still waits for its fold in the pending slot.
    if (switch_request) begin
      skip_active_d = 1'b0;
      if (take_cont) begin
        state_d      = STATE_READ;
        rd_ptr_d     = read_now ? take_passed_next : take_passed;
        done_index_d = take_index;
      end else if (state_d == STATE_READ || state_d == STATE_OPEN) begin
        state_d        = STATE_OPEN;
        open_resolve_d = 1'b1;
        rd_ptr_d       = tracker_free_ptr;
        done_index_d   = tracker_done_index;
      end else begin
        state_d      = STATE_IDLE;
        rd_ptr_d     = tracker_free_ptr;
        done_index_d = tracker_done_index;
      end
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= STATE_IDLE;
      active_q       <= 1'b0;
      rd_ptr_q       <= 10'd0;
      done_index_q   <= 9'd0;
      open_resolve_q <= 1'b0;
      skip_active_q  <= 1'b0;
    end else begin
      state_q        <= state_d;
      active_q       <= active_q ^ switch_request;
      rd_ptr_q       <= rd_ptr_d;
      done_index_q   <= done_index_d;
      open_resolve_q <= open_resolve_d;
      skip_active_q  <= skip_active_d;
    end
  end

  // Copies of the read pointer
  // The read request, the buffers' address and the free pointer out to the ingress and the tracker
  // each take their own copy of rd_ptr_q, so that none of them waits for the others' load.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= 10'd0;
    end else begin
      read_ptr_q <= rd_ptr_d;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr_q <= 10'd0;
    end else begin
      issue_ptr_q <= rd_ptr_d;
    end
  end

  // The free pointer never passes the new copy's written words: after a switch it starts at the
  // tracker's and waits there for the first word read on the new copy, since a packet taken over
  // may go on at a word that has not yet arrived there.
  logic free_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_hold_q <= 1'b0;
    end else if (switch_request) begin
      free_hold_q <= take_cont;
    end else if (read_now || start_now || finish) begin
      free_hold_q <= 1'b0;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ptr_q <= 10'd0;
    end else if (switch_request) begin
      free_ptr_q <= tracker_free_ptr;
    end else if (!free_hold_q || read_now || start_now || finish) begin
      free_ptr_q <= rd_ptr_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_q <= 1'b0;
    end else begin
      finished_q <= finish;
    end
  end

  // Packet registers
  logic [20:0] cur_trailer_now;

  assign cur_trailer_now = state_q != STATE_OPEN && trl_valid && trl_index == cur_index_q ? trl_word : cur_trailer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_offset_q <= 10'd0;
    end else if (start_now) begin
      cur_index_q      <= head_index;
      cur_chan_q       <= head_chan;
      cur_stamp_q      <= head_stamp;
      cur_trailer_q    <= head_trailer_now;
      cur_new_q        <= head_new;
      cur_continued_q  <= 1'b0;
      cur_crc24_seen_q <= 1'b0;
      cur_header_err_q <= head_header_err;
      cur_offset_q     <= 10'd1;
    end else if (continue_now || take_cont) begin
      cur_index_q      <= take_cont ? take_index : head_index;
      cur_trailer_q    <= take_cont ? take_trailer : head_trailer_now;
      cur_continued_q  <= 1'b1;
      cur_crc24_seen_q <= cur_crc24_seen_q || cur_trailer_now[TRL_CRC24];
      skip_target_q    <= head_start + cur_offset_q;
      if (read_now) begin
        cur_offset_q <= cur_offset_q + 10'd1;
      end
    end else begin
      cur_trailer_q <= cur_trailer_now;
      if (read_now) begin
        cur_offset_q <= cur_offset_q + 10'd1;
      end
    end
  end

  // Old copy of a packet in progress at a switch
  // A switch in the middle of a packet that was never found on the copy it leaves takes no trailer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_valid_q <= 1'b0;
    end else if (switch_request) begin
      old_valid_q <= !(state_q == STATE_OPEN && open_resolve_q);
    end
    if (switch_request) begin
      old_index_q   <= start_now ? head_index : cur_index_q;
      old_trailer_q <= start_now ? head_trailer_now : cur_trailer_now;
    end else if (standby_trl_valid && standby_trl_index == old_index_q) begin
      old_trailer_q <= standby_trl_word;
    end
  end

  // Catch-up
  // Words count once, from the furthest point read. A continued packet skips up to its
  // offset, and those words were freed before the switch, so they are not part of the count.
  // The registers hold the count and mark as they stood a cycle ago, and the current ones are
  // worked out from them and rd_ptr_q, which is the last cycle's rd_ptr_d, so the late rd_ptr_d
  // never reaches the count. After a switch rd_ptr_q equals the new mark, or lies a few words past
  // it in a packet taken over, and catch-up still ends at the same word. The last word of catch-up (mark plus count less one, 12 bits) is kept in
  // a register of its own, so the flag is one subtractor from rd_ptr_q.
  logic [9:0]  catchup_mark_q;
  logic [11:0] catchup_last_q;
  logic [9:0]  catchup_ptr_q;
  logic        beyond_mark;
  logic [10:0] catchup_start;
  logic [11:0] read_unwrapped;
  logic [11:0] catchup_rest_less;
  logic [11:0] catchup_rest;
  logic [10:0] catchup_left;
  logic [9:0]  catchup_mark;

  // The count takes its own copy of the read pointer.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      catchup_ptr_q <= 10'd0;
    end else begin
      catchup_ptr_q <= rd_ptr_d;
    end
  end

  assign beyond_mark       = word_ahead(catchup_ptr_q, catchup_mark_q);
  assign read_unwrapped    = {1'b0, catchup_ptr_q < catchup_mark_q, catchup_ptr_q};
  assign catchup_rest_less = catchup_last_q - read_unwrapped;
  assign catchup_rest      = catchup_rest_less + 12'd1;
  assign catchup_left      = !beyond_mark ? catchup_left_q
                             : catchup_rest_less[11] ? 11'd0 : catchup_rest[10:0];
  assign catchup_mark      = beyond_mark ? catchup_ptr_q : catchup_mark_q;
  assign catchup_start     = {1'b0, standby_arrived - tracker_free_ptr} + 11'(BUFFER_WORDS);
  assign catchup           = beyond_mark ? !catchup_rest_less[11] : catchup_left_q != 11'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      catchup_left_q <= 11'd0;
      catchup_mark_q <= 10'd0;
      catchup_last_q <= 12'hFFF;
    end else if (switch_request) begin
      catchup_left_q <= catchup_start;
      catchup_mark_q <= tracker_free_ptr;
      // The mark plus the count less one, with the mark's own term cancelled
      catchup_last_q <= {1'b0, standby_arrived < tracker_free_ptr, standby_arrived} + 12'(BUFFER_WORDS - 1);
    end else begin
      catchup_left_q <= catchup_left;
      catchup_mark_q <= catchup_mark;
      catchup_last_q <= {2'b0, catchup_mark} + {1'b0, catchup_left} - 12'd1;
    end
  end

  // Read pipeline
  logic        s1_valid;
  logic        s1_keep;
  logic        s1_copy;
  logic        s1_sop;
  logic        s1_eop;
  logic        s1_filler;
  logic        s1_err;
  logic [4:0]  s1_bytes;
  logic [5:0]  s1_chan;
  logic        s2_valid;
  logic        s2_keep;
  logic        s2_copy;
  logic        s2_sop;
  logic        s2_eop;
  logic        s2_filler;
  logic        s2_err;
  logic [4:0]  s2_bytes;
  logic [5:0]  s2_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
    end
    s1_keep      <= issue_keep;
    s1_copy      <= active_q;
    s1_sop       <= issue_sop;
    s1_eop       <= issue_eop;
    s1_filler    <= issue_filler;
    s1_err       <= issue_err;
    s1_bytes     <= issue_bytes;
    s1_chan      <= start_now ? head_chan : cur_chan_q;
    s2_keep      <= s1_keep;
    s2_copy      <= s1_copy;
    s2_sop       <= s1_sop;
    s2_eop       <= s1_eop;
    s2_filler    <= s1_filler;
    s2_err       <= s1_err;
    s2_bytes     <= s1_bytes;
    s2_chan      <= s1_chan;
  end

  // Sent CRC
  // The fold selects its data term with its own copy of the copy flag, away from the 256-bit data mux.
  logic fold_copy_s1;
  logic fold_copy_s2;

  (* keep *) always_ff @(posedge clk) begin
    fold_copy_s1 <= active_q;
    fold_copy_s2 <= fold_copy_s1;
  end

  logic [255:0] s2_data;
  logic [31:0]  crc_q;
  logic [31:0]  crc_data_term;
  logic [31:0]  crc_state_term;
  logic [31:0]  crc_residue;
  logic [31:0]  crc_next;
  logic         send;
  logic         fold_bad;

  assign s2_data = s2_copy ? stb_rd_data : wrk_rd_data;
  assign send    = s2_valid && s2_keep;

  // The buffers fold the word while it leaves the macros, masked by the s1 flags.
  assign crc_eop        = s1_eop;
  assign crc_bytes      = s1_bytes;
  assign crc_data_term  = fold_copy_s2 ? stb_rd_term : wrk_rd_term;
  assign crc_state_term = crc32_state_term(s2_sop ? CRC32_INIT : crc_q);
  assign crc_residue    = CRC32_EOP_RESIDUE[s2_bytes];

  // The register and residue parts are ready early, so the late data term meets them in one compare.
  assign crc_next = crc_data_term ^ crc_state_term;
  assign fold_bad = crc_data_term != (crc_state_term ^ crc_residue);

  always_ff @(posedge clk) begin
    if (send && !s2_filler) begin
      crc_q <= crc_next;
    end
  end

  // Fold result of the pending packet
  // The first EOP word to reach the output after the slot fills is the pending packet's own, two
  // cycles after it was issued.
  logic pend_done_q;
  logic pend_committed_q;

  assign pend_resolve = pend_valid_q && send && s2_eop;
  assign pend_commit  = pend_resolve && (pend_rescue_q || (pend_clean_q && !fold_bad));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
      pend_done_q  <= 1'b0;
    end else begin
      pend_valid_q <= pend_fill || (pend_valid_q && !pend_resolve);
      pend_done_q  <= pend_resolve;
    end
    pend_committed_q <= pend_commit;
    if (pend_fill) begin
      pend_chan_q   <= cur_chan_q;
      pend_stamp_q  <= cur_stamp_q;
      pend_new_q    <= cur_new_q;
      pend_clean_q  <= !cur_cut && !cur_trailer_q[TRL_CRC24] && !cur_crc24_seen_q;
      pend_rescue_q <= !cur_cut && cur_new_q && cur_one_past_q;
    end
  end

  // One-past flag of the packet in progress
  // A packet that starts behind the pending one on its channel takes the flag for both outcomes
  // and keeps the one that the fold result makes true.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_after_pend_q <= 1'b0;
    end else if (start_now) begin
      cur_after_pend_q <= head_on_pend && !pend_resolve;
    end else if (pend_resolve) begin
      cur_after_pend_q <= 1'b0;
    end
    if (start_now) begin
      cur_one_past_q      <= head_on_pend && pend_commit ? head_pend_one_past : head_one_past;
      cur_one_past_pend_q <= head_pend_one_past;
    end else if (cur_after_pend_q && pend_commit) begin
      cur_one_past_q <= cur_one_past_pend_q;
    end
  end

  // Output register
  logic data_clk;

  enping_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= s2_filler ? 256'd0 : s2_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sop   <= 1'b0;
      out_eop   <= 1'b0;
      out_err   <= 1'b0;
      out_bytes <= 5'd0;
      out_chan  <= 6'd0;
    end else begin
      out_valid <= send;
      out_sop   <= send && s2_sop;
      out_eop   <= send && s2_eop;
      out_err   <= send && s2_eop && (s2_err || s2_filler || fold_bad);
      if (send) begin
        out_bytes <= s2_eop ? s2_bytes : 5'd31;
        out_chan  <= s2_chan;
      end
    end
  end

  // Credits
  logic refund;

  assign refund = s2_valid && !s2_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDITS;
    end else begin
      credit_q <= credit_q + {3'd0, credit_return} + {3'd0, refund} - {3'd0, issue};
    end
  end

  // Switch gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_armed_q <= 1'b0;
    end else if (switch_request) begin
      gap_armed_q <= 1'b1;
    end else if (decided) begin
      gap_armed_q <= 1'b0;
    end
  end

  // A decision on the pending packet's channel keeps its compare both against the entry and
  // against the pending commit, and reports the one that holds with the fold result.
  logic        gap_now;
  logic        gap_held_q;
  logic [17:0] gap_entry_q;
  logic [17:0] gap_pend_q;

  assign gap_now = decided && gap_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_held_q <= 1'b0;
    end else begin
      gap_held_q <= (gap_now && head_on_pend) || (gap_held_q && !pend_done_q);
    end
    if (gap_now) begin
      gap_entry_q <= {head_equal, head_borrow, head_difference};
      gap_pend_q  <= {head_next_equal, head_next_borrow, head_next_difference};
    end
  end

  assign gap_valid = (gap_now && !head_on_pend) || (gap_held_q && pend_done_q);
  assign {gap_equal, gap_borrow, gap_difference} = !gap_held_q ? {head_equal, head_borrow, head_difference}
                                                   : pend_committed_q ? gap_pend_q : gap_entry_q;

  // Commit
  // The commit leaves through registers, so the table and both fetches take it a cycle after it is
  // made. The table's read ports and the head of each fetch forward it until then, and the fetches
  // compare their slots a cycle ahead against the channel and stamp that the bus carries next.
  // While the pending slot is full the bus is kept for it. Our own commit can fall only in the
  // slot's last cycle, as the EOP of a two-word packet. On the pending packet's channel it takes the
  // bus in place of the pending commit, since it started behind that packet as newer and leaves the
  // entry where both commits would, and the fetches take its stamp from a compare of their own
  // (commit_cur). On another channel it goes out a cycle later, where none of our own can come
  // because a packet starts there at the earliest.
  logic commit_defer_q;
  logic commit_next;
  logic commit_over_pend;
  logic commit_cur_q;
  logic guard_next;

  assign commit_over_pend      = pend_valid_q && commit && cur_after_pend_q;
  assign next_commit_chan      = pend_valid_q ? pend_chan_q : cur_chan_q;
  assign next_commit_stamp     = pend_valid_q ? pend_stamp_q : cur_stamp_q;
  assign next_commit_cur_stamp = cur_stamp_q;
  assign commit_next           = pend_valid_q ? pend_commit || commit_over_pend : commit || commit_defer_q;
  assign guard_next            = pend_valid_q ? !pend_new_q : !cur_new_q;
  assign commit_cur            = commit_cur_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid   <= 1'b0;
      commit_defer_q <= 1'b0;
      defer_hold_q   <= 1'b0;
      commit_cur_q   <= 1'b0;
    end else begin
      commit_valid   <= commit_next;
      commit_defer_q <= pend_valid_q && commit && !cur_after_pend_q;
      // No pop can come in that cycle, so the head is the same one in the next.
      defer_hold_q   <= pend_valid_q && commit && !cur_after_pend_q && head_chan == cur_chan_q;
      commit_cur_q   <= commit_over_pend;
    end
    commit_chan   <= next_commit_chan;
    commit_stamp  <= commit_over_pend ? cur_stamp_q : next_commit_stamp;
    guard_start   <= guard_next;
    guard_suspect <= !active_q;
  end

  // Outputs
  assign active       = active_q;
  assign switch_now   = switch_request;
  assign free_ptr     = free_ptr_q;
  assign done_index   = done_index_q;
  // The tracker never takes a packet whose SOP word had a CRC24 error for one of its own.
  assign cur_valid    = (state_q == STATE_READ || state_q == STATE_OPEN) && !cur_header_err_q;
  assign cur_chan     = cur_chan_q;
  assign cur_stamp    = cur_stamp_q;
  assign cur_offset   = cur_offset_q;
  // A packet whose commit is pending is reported to the tracker with the fold result.
  assign cur_done     = finish && !pend_fill && !(start_now ? head_header_err : cur_header_err_q);
  assign done_commit  = commit;
  assign done_chan    = start_now ? head_chan : cur_chan_q;
  assign done_stamp   = start_now ? head_stamp : cur_stamp_q;
  assign next_valid   = head_valid && !head_header_err;
  assign next_chan    = head_chan;
  assign next_stamp   = head_stamp;
  assign pend_valid       = pend_valid_q || pend_done_q;
  assign pend_uncommitted = pend_done_q && !pend_committed_q;
  assign pend_chan        = pend_chan_q;
  assign pend_stamp       = pend_stamp_q;
  assign ev_delivered = send && s2_eop;
  assign ev_duplicate = duplicate;
  assign ev_resync    = commit_next && guard_next;

endmodule
