// Descriptor prefetch for one reader of a copy's queue (the selector or the tracker). It
// keeps the next two descriptors in a ring of two register slots, each with its channel's
// table entry, which is then updated by every later commit. Each slot also registers its stamp
// compared against that entry and against the stamp the commit bus carries next, so the
// reader's stamp decision starts from registers. The commit bus is registered, and the commit
// of the previous cycle, the only one not yet in the slot, selects the second compare. A
// descriptor comes from the queue when it is already there, or straight off the ingress header
// bus when the queue is empty. A slot is ready for a stamp decision in the cycle after its
// entry is in, once its compares are. Trailers written while a descriptor is held or being read
// are merged in from the trailer bus. The header carries the SOP word's CRC24 flag and the
// guard mark above its 32 bits.
module enping_desc_fetch
  import enping_pkg::DESC_SOP_CRC24_ERR;
  import enping_pkg::DESC_GUARDED;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        restart,
  input  logic [8:0]  restart_index,

  input  logic [8:0]  desc_ptr,
  input  logic        hdr_valid,
  input  logic [8:0]  hdr_index,
  input  logic [33:0] hdr_word,
  input  logic        trl_valid,
  input  logic [8:0]  trl_index,
  input  logic [20:0] trl_word,

  output logic        queue_rd_en,
  output logic [8:0]  queue_rd_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] queue_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [5:0]  table_chan,
  input  logic        table_valid,
  input  logic [15:0] table_stamp,

  input  logic        commit_valid,
  input  logic [15:0] commit_stamp,
  input  logic [5:0]  next_commit_chan,
  input  logic [15:0] next_commit_stamp,
  input  logic [15:0] next_commit_cur_stamp,
  input  logic        commit_cur,
  input  logic        guard_start,
  input  logic        guard_copy,
  input  logic [63:0] guard_kept,
  input  logic [63:0] guard_copy_held,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_ready,
  output logic [8:0]  head_index,
  output logic [33:0] head_header,
  output logic [20:0] head_trailer,
  output logic [20:0] head_trailer_now,
  output logic        head_entry_valid,
  output logic [15:0] head_difference,
  output logic        head_borrow,
  output logic        head_equal,
  output logic        head_guard_active,
  output logic        head_guard_copy,
  output logic        head_commit_match,
  output logic        head_next_behind,
  output logic [15:0] head_next_difference,
  output logic        head_next_borrow,
  output logic        head_next_equal
);

  logic [1:0]  slot_valid;
  logic [1:0]  entry_ready;
  logic [1:0]  slot_ready;
  logic [1:0]  entry_write;
  logic [8:0]  slot_index [2];
  logic [33:0] slot_header [2];
  logic [20:0] slot_trailer [2];
  logic [1:0]  slot_entry_valid;
  logic [15:0] slot_delivered [2];

  logic [8:0]  fetch_index;
  logic        inflight;
  logic [8:0]  inflight_index;
  logic        early_trailer_valid;
  logic [20:0] early_trailer;

  // Snooped slots
  logic [20:0] snoop_trailer [2];
  logic [1:0]  snoop_entry_valid;
  logic [15:0] snoop_delivered [2];
  logic [1:0]  commit_hit;
  logic [1:0]  chan_match_q;

  // The selector names the channel that the commit bus carries next cycle, so each slot
  // compares its channel with it a cycle ahead and the hit is a single gate.
  for (genvar slot = 0; slot < 2; slot++) begin : g_snoop
    assign commit_hit[slot] = commit_valid && chan_match_q[slot];
    assign snoop_trailer[slot] = trl_valid && trl_index == slot_index[slot] ? trl_word : slot_trailer[slot];
    assign snoop_entry_valid[slot] = commit_hit[slot] || slot_entry_valid[slot];
    assign snoop_delivered[slot] = commit_hit[slot] ? commit_stamp : slot_delivered[slot];
  end

  // Fetch
  // The table is never read behind the queue's macro output, because that did not fit in the
  // cycle. Read data goes into a free slot at once and its entry is read in the next cycle from
  // the registered channel (a pending slot), or it waits in the stage register, from where it
  // moves into a slot with its entry. At most three descriptors are held or in flight, so read
  // data always finds a free slot, or the stage empty or moving on.
  logic        stage_valid;
  logic [8:0]  stage_index;
  logic [33:0] stage_header;
  logic [20:0] stage_trailer;
  logic [20:0] stage_trailer_now;
  logic [33:0] arriving_header;
  logic [20:0] arriving_trailer;

  logic [2:0]  occupied;
  logic        room;
  logic        slot_free;
  logic        header_now;
  logic        pending_q;
  logic        bypass;
  logic        direct;
  logic        load;
  logic [8:0]  load_index;
  logic [33:0] load_header;
  logic [20:0] load_trailer;

  assign occupied  = {2'b0, slot_valid[0]} + {2'b0, slot_valid[1]} + {2'b0, stage_valid} + {2'b0, inflight};
  // A restart clears the slots, the stage and the read in flight, so a read or load in its cycle is
  // dropped there, and the switch that makes the restart stays out of this logic.
  assign room      = occupied < 3'd3;
  assign slot_free = !(slot_valid[0] && slot_valid[1]);

  // desc_ptr already counts a header in the cycle it is written, when the queue still
  // holds the old entry, so that descriptor is taken from the header bus instead. The
  // header bus waits while a pending slot has the table's read port.
  assign header_now = hdr_valid && hdr_index == fetch_index;
  assign queue_rd_en = room && fetch_index != desc_ptr && !header_now;
  assign queue_rd_index = fetch_index;
  assign bypass = slot_free && !stage_valid && !inflight && !pending_q && header_now;

  // A trailer written in the cycle of the read is missing from the read data, so it is held.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      inflight <= 1'b0;
      early_trailer_valid <= 1'b0;
    end else begin
      inflight <= queue_rd_en;
      early_trailer_valid <= queue_rd_en && trl_valid && trl_index == fetch_index;
    end
    inflight_index <= fetch_index;
    early_trailer <= trl_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index <= 9'd0;
    end else if (restart) begin
      fetch_index <= restart_index;
    end else if (queue_rd_en || bypass) begin
      fetch_index <= fetch_index + 9'd1;
    end
  end

  // Read data
  assign arriving_header = {queue_rd_data[DESC_GUARDED], queue_rd_data[DESC_SOP_CRC24_ERR], queue_rd_data[31:0]};

  always_comb begin
    if (trl_valid && trl_index == inflight_index) begin
      arriving_trailer = trl_word;
    end else if (early_trailer_valid) begin
      arriving_trailer = early_trailer;
    end else begin
      arriving_trailer = queue_rd_data[52:32];
    end
  end

  // The stage and a pending slot never meet, because read data goes to the stage only when
  // it does not go straight into a slot.
  assign direct = inflight && slot_free && !stage_valid;

  // Stage
  assign stage_trailer_now = trl_valid && trl_index == stage_index ? trl_word : stage_trailer;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= (inflight && !direct) || (stage_valid && !slot_free);
    end

    if (inflight && !direct) begin
      stage_index   <= inflight_index;
      stage_header  <= arriving_header;
      stage_trailer <= arriving_trailer;
    end else begin
      stage_trailer <= stage_trailer_now;
    end
  end

  // Load
  always_comb begin
    if (stage_valid) begin
      load_index   = stage_index;
      load_header  = stage_header;
      load_trailer = stage_trailer_now;
    end else if (inflight) begin
      load_index   = inflight_index;
      load_header  = arriving_header;
      load_trailer = arriving_trailer;
    end else begin
      load_index   = fetch_index;
      load_header  = hdr_word;
      load_trailer = trl_valid && trl_index == fetch_index ? trl_word : 21'd0;
    end
  end

  assign load = slot_free && (stage_valid || inflight || bypass);

  // Slots
  // The two slots form a ring and a pop only moves the head, so it does not shift the slot
  // registers. A load goes to the slot behind the head, which a pop in the same cycle does not
  // move, or to the head's own slot when both are empty.
  localparam int HEAD_COPIES = 8;

  logic [HEAD_COPIES-1:0] head_copy;
  logic                   head_slot;
  logic                   tail_slot;

  assign head_slot = head_copy[0];
  assign tail_slot = slot_valid[head_slot] ? !head_slot : head_slot;

  // The head's select is kept in one register per ten or so head bits.
  for (genvar copy = 0; copy < HEAD_COPIES; copy++) begin : g_head_copy
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_copy[copy] <= 1'b0;
      end else if (pop) begin
        head_copy[copy] <= !head_copy[copy];
      end
    end
  end

  // Table read
  // The read port forwards the commit in flight, so an entry is current when it lands.
  logic       pending_slot_q;
  logic [5:0] pending_chan_q;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= direct;
    end
    pending_slot_q <= tail_slot;
    pending_chan_q <= arriving_header[21:16];
  end

  assign table_chan = pending_q ? pending_chan_q : stage_valid ? stage_header[21:16] : hdr_word[21:16];

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      slot_valid  <= 2'b00;
      entry_ready <= 2'b00;
      slot_ready  <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_valid[slot]  <= (slot_valid[slot] && !(pop && head_slot == slot[0]))
                             || (load && tail_slot == slot[0]);
        entry_ready[slot] <= ((entry_ready[slot] || (pending_q && pending_slot_q == slot[0]))
                              && !(pop && head_slot == slot[0]))
                             || (load && !direct && tail_slot == slot[0]);
        slot_ready[slot]  <= entry_ready[slot] && !(pop && head_slot == slot[0]);
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign entry_write[slot] = (pending_q && pending_slot_q == slot[0]) || (load && !direct && tail_slot == slot[0]);

    always_ff @(posedge clk) begin
      chan_match_q[slot] <= next_commit_chan == (load && tail_slot == slot[0] ? load_header[21:16]
                                                                             : slot_header[slot][21:16]);

      if (load && tail_slot == slot[0]) begin
        slot_index[slot]   <= load_index;
        slot_header[slot]  <= load_header;
        slot_trailer[slot] <= load_trailer;
      end else begin
        slot_trailer[slot] <= snoop_trailer[slot];
      end

      if (entry_write[slot]) begin
        slot_entry_valid[slot] <= table_valid;
        slot_delivered[slot]   <= table_stamp;
      end else begin
        slot_entry_valid[slot] <= snoop_entry_valid[slot];
        slot_delivered[slot]   <= snoop_delivered[slot];
      end
    end
  end

  // Compares a cycle ahead
  // Each slot's stamp is compared with its entry as it stands after this cycle's commit, and
  // with the stamp that the commit bus carries in the next cycle. Both come from registers
  // alone, so a slot whose entry has just been written waits a cycle for them. The entry is
  // compared as it is held and as this cycle's commit would leave it, each into registers of
  // its own, and the registered hit picks one at the head. Synthesis turns a select behind two
  // subtractors into one subtractor behind a select, which put the hit in the carry path. The
  // guard of the slot's channel is taken the same way, as it will stand in the next cycle.
  logic [15:0] held_difference [2];
  logic [1:0]  held_borrow;
  logic [1:0]  held_equal;
  logic [15:0] hit_difference [2];
  logic [1:0]  hit_borrow;
  logic [1:0]  hit_equal;
  logic [1:0]  hit_q;
  logic [15:0] forward_difference [2];
  logic [1:0]  forward_borrow;
  logic [1:0]  forward_equal;
  logic [15:0] cur_difference [2];
  logic [1:0]  cur_borrow;
  logic [1:0]  cur_equal;
  logic [1:0]  guard_active_q;
  logic [1:0]  guard_copy_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_compare
    logic [15:0] held_difference_d;
    logic        held_borrow_d;
    logic        held_equal_d;
    logic [15:0] hit_difference_d;
    logic        hit_borrow_d;
    logic        hit_equal_d;
    logic [15:0] forward_difference_d;
    logic        forward_borrow_d;
    logic        forward_equal_d;
    logic [15:0] cur_difference_d;
    logic        cur_borrow_d;
    logic        cur_equal_d;

    enping_stamp_compare u_held (
      .stamp      (slot_header[slot][15:0]),
      .delivered  (slot_delivered[slot]),
      .difference (held_difference_d),
      .borrow     (held_borrow_d),
      .equal      (held_equal_d)
    );

    enping_stamp_compare u_commit (
      .stamp      (slot_header[slot][15:0]),
      .delivered  (commit_stamp),
      .difference (hit_difference_d),
      .borrow     (hit_borrow_d),
      .equal      (hit_equal_d)
    );

    enping_stamp_compare u_forward (
      .stamp      (slot_header[slot][15:0]),
      .delivered  (next_commit_stamp),
      .difference (forward_difference_d),
      .borrow     (forward_borrow_d),
      .equal      (forward_equal_d)
    );

    enping_stamp_compare u_cur (
      .stamp      (slot_header[slot][15:0]),
      .delivered  (next_commit_cur_stamp),
      .difference (cur_difference_d),
      .borrow     (cur_borrow_d),
      .equal      (cur_equal_d)
    );

    always_ff @(posedge clk) begin
      held_difference[slot]    <= held_difference_d;
      held_borrow[slot]        <= held_borrow_d;
      held_equal[slot]         <= held_equal_d;
      hit_difference[slot]     <= hit_difference_d;
      hit_borrow[slot]         <= hit_borrow_d;
      hit_equal[slot]          <= hit_equal_d;
      hit_q[slot]              <= commit_hit[slot];
      forward_difference[slot] <= forward_difference_d;
      forward_borrow[slot]     <= forward_borrow_d;
      forward_equal[slot]      <= forward_equal_d;
      cur_difference[slot]     <= cur_difference_d;
      cur_borrow[slot]         <= cur_borrow_d;
      cur_equal[slot]          <= cur_equal_d;
      guard_active_q[slot]     <= (commit_hit[slot] && guard_start) || guard_kept[slot_header[slot][21:16]];
      guard_copy_q[slot]       <= commit_hit[slot] && guard_start ? guard_copy : guard_copy_held[slot_header[slot][21:16]];
    end
  end

  // The head's start pointer addresses the buffer read of a SOP, so it has a register of its
  // own, loaded with the next head's start, instead of sitting behind the ring's select.
  logic       next_head_slot;
  logic [9:0] head_start_q;

  assign next_head_slot = pop ? !head_slot : head_slot;

  always_ff @(posedge clk) begin
    if (load && tail_slot == next_head_slot) begin
      head_start_q <= load_header[31:22];
    end else begin
      head_start_q <= slot_header[next_head_slot][31:22];
    end
  end

  // Head
  // The compare against the forwarded commit is taken when the commit of the previous cycle
  // is on the head's channel, and a guard that this commit starts is forwarded as well.
  logic head_forward;
  logic head_guard_hit;

  assign head_valid          = slot_valid[head_copy[0]];
  assign head_ready          = slot_ready[head_copy[0]];
  assign head_entry_valid    = snoop_entry_valid[head_copy[0]];
  assign head_forward        = commit_hit[head_copy[0]];
  assign head_index          = slot_index[head_copy[1]];
  assign head_header[15:0]   = slot_header[head_copy[2]][15:0];
  assign head_header[21:16]  = slot_header[head_copy[3]][21:16];
  assign head_header[31:22]  = head_start_q;
  assign head_header[33:32]  = slot_header[head_copy[3]][33:32];
  assign head_trailer[9:0]   = slot_trailer[head_copy[4]][9:0];
  assign head_trailer[20:10] = slot_trailer[head_copy[5]][20:10];
  // With a trailer written in this cycle, snooped behind each slot's own index and not the head's
  assign head_trailer_now[9:0]   = snoop_trailer[head_copy[4]][9:0];
  assign head_trailer_now[20:10] = snoop_trailer[head_copy[5]][20:10];
  // The bus carries the selector's packet in progress instead of the stamp it named a cycle ahead
  // when that packet commits in the last cycle of the pending slot on the same channel (commit_cur).
  logic [15:0] next_difference;
  logic        next_borrow;
  logic        next_equal;

  assign next_difference = commit_cur ? cur_difference[head_copy[7]] : forward_difference[head_copy[7]];
  assign next_borrow     = commit_cur ? cur_borrow[head_copy[7]] : forward_borrow[head_copy[7]];
  assign next_equal      = commit_cur ? cur_equal[head_copy[7]] : forward_equal[head_copy[7]];

  assign head_difference = head_forward ? next_difference
                           : hit_q[head_copy[6]] ? hit_difference[head_copy[6]] : held_difference[head_copy[6]];
  assign head_borrow     = head_forward ? next_borrow
                           : hit_q[head_copy[6]] ? hit_borrow[head_copy[6]] : held_borrow[head_copy[6]];
  assign head_equal      = head_forward ? next_equal
                           : hit_q[head_copy[6]] ? hit_equal[head_copy[6]] : held_equal[head_copy[6]];

  assign head_guard_hit    = head_forward && guard_start;
  assign head_guard_active = head_guard_hit || guard_active_q[head_copy[0]];
  assign head_guard_copy   = head_guard_hit ? guard_copy : guard_copy_q[head_copy[0]];

  // The head is on the channel that the commit bus carries in this cycle
  assign head_commit_match = chan_match_q[head_copy[0]];

  // Head against the stamp that the commit bus carries next, which is the pending commit's while
  // the selector's slot is full. The head on that channel and not above that stamp is worked out
  // from the head's own registers, beside the channel match.
  assign head_next_behind     = chan_match_q[head_copy[0]] && (forward_borrow[head_copy[0]] || forward_equal[head_copy[0]]);
  assign head_next_difference = forward_difference[head_copy[7]];
  assign head_next_borrow     = forward_borrow[head_copy[7]];
  assign head_next_equal      = forward_equal[head_copy[7]];

endmodule
