// Self-checking top-level testbench of enping_top
`timescale 1ns/1ps

module enping_tb;

  import enping_tb_pkg::*;

  // Run selection
  string test_name;
  int unsigned seed;
  real period_ns;
  int revision;

  // Clocks and resets
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  int clk_high_ps;
  int clk_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1;
      #(clk_high_ps * 1ps) clk = 0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #((3.0 + 0.37 * (seed % 10)) * 1ns);
    forever begin
      ring_clk = 1;
      #5ns ring_clk = 0;
      #5ns;
    end
  end

  // Links: index 2g is the working link of group g, 2g+1 its standby link
  logic         link_valid [LINKS];
  logic         link_sop [LINKS];
  logic         link_eop [LINKS];
  logic [4:0]   link_bytes [LINKS];
  logic [5:0]   link_chan [LINKS];
  logic         link_crc24_err [LINKS];
  logic [255:0] link_data [LINKS];
  logic [7:0]   link_lane_up [LINKS];

  logic [1023:0] eg_data;
  logic [7:0]    eg_valid;
  logic [7:0]    eg_sop;
  logic [7:0]    eg_eop;
  logic [7:0]    eg_err;
  logic [31:0]   eg_bytes;
  logic [47:0]   eg_chan;
  logic [15:0]   eg_group;
  logic          eg_ready = 0;

  logic [7:0]  ring_in = 8'h00;
  logic [7:0]  ring_out;
  logic [51:0] scan_out;

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      link_valid[l] = 0;
      link_sop[l] = 0;
      link_eop[l] = 0;
      link_bytes[l] = 0;
      link_chan[l] = 0;
      link_crc24_err[l] = 0;
      link_data[l] = '0;
      link_lane_up[l] = 8'hFF;
    end
  end

`define ENPING_LINK(G) \
    .wrk``G``_valid(link_valid[2*G]), \
    .wrk``G``_sop(link_sop[2*G]), \
    .wrk``G``_eop(link_eop[2*G]), \
    .wrk``G``_bytes(link_bytes[2*G]), \
    .wrk``G``_chan(link_chan[2*G]), \
    .wrk``G``_crc24_err(link_crc24_err[2*G]), \
    .wrk``G``_data(link_data[2*G]), \
    .wrk``G``_lane_up(link_lane_up[2*G]), \
    .stb``G``_valid(link_valid[2*G+1]), \
    .stb``G``_sop(link_sop[2*G+1]), \
    .stb``G``_eop(link_eop[2*G+1]), \
    .stb``G``_bytes(link_bytes[2*G+1]), \
    .stb``G``_chan(link_chan[2*G+1]), \
    .stb``G``_crc24_err(link_crc24_err[2*G+1]), \
    .stb``G``_data(link_data[2*G+1]), \
    .stb``G``_lane_up(link_lane_up[2*G+1]),

  enping_top dut (
    `ENPING_LINK(0)
    `ENPING_LINK(1)
    `ENPING_LINK(2)
    `ENPING_LINK(3)
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_sop(eg_sop),
    .eg_eop(eg_eop),
    .eg_err(eg_err),
    .eg_bytes(eg_bytes),
    .eg_chan(eg_chan),
    .eg_group(eg_group),
    .eg_ready(eg_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(52'd0),
    .scan_out(scan_out)
  );

`undef ENPING_LINK

  // Failure reporting
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 12)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors == 12) begin
      $display("BENCH FAIL: %0d checks failed, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Case names as the design review cites them, each printed once
  bit case_seen [string];

  function automatic void start_case(string name);
    if (!case_seen.exists(name)) begin
      case_seen[name] = 1;
      $display("CASE %s", name);
    end
  endfunction

  // Bench random numbers, independent of $urandom
  bit [31:0] random_state = 1;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return limit == 0 ? 0 : random_state % limit;
  endfunction

  // Case files from the reference model
  bit [15:0] size_table [256];
  bit [39:0] stamp_cases [8];

  function automatic bit stamp_is_new(int row);
    return revision >= 1 ? stamp_cases[row][0] : stamp_cases[row][1];
  endfunction

  function automatic int unsigned stamp_case_delivered(int row);
    return stamp_cases[row][39:24];
  endfunction

  function automatic int unsigned stamp_case_stamp(int row);
    return stamp_cases[row][23:8];
  endfunction

  // Traffic state
  longint cycle = 0;
  packet_t schedule [GROUPS][$];
  packet_t channel_list [GROUPS][CHANNELS][$];
  int unsigned stamp_next [GROUPS][CHANNELS];

  localparam int SIZE_MIX = 0;
  localparam int SIZE_FIXED = 1;
  localparam int SIZE_SHORT = 2;
  localparam int SIZE_WORDS = 3;

  bit generate_on [GROUPS];
  int size_mode [GROUPS];
  int fixed_size [GROUPS];
  int largest_size [GROUPS];
  int min_words [GROUPS];
  int max_words [GROUPS];
  int gap_min [GROUPS];
  int gap_max [GROUPS];
  int chan_span [GROUPS];
  int chan_base [GROUPS];
  int hot_chan [GROUPS];
  int hot_percent [GROUPS];
  bit round_robin [GROUPS];
  int round_robin_next [GROUPS];
  int hole_percent [GROUPS];
  bit loss_window [GROUPS];
  bit lossy_chan [GROUPS][CHANNELS];

  int pos [LINKS];
  int word_index [LINKS];
  int gap_left [LINKS];
  bit gap_loaded [LINKS];
  int hole_left [LINKS];
  bit hole_taken [LINKS];
  int pause [LINKS];
  logic [7:0] lane_up [LINKS];
  bit trigger_armed [LINKS];
  int unsigned trigger_tag [LINKS];
  int trigger_word [LINKS];
  logic [7:0] trigger_mask [LINKS];
  int trigger_span [LINKS];
  int drop_left [LINKS];
  bit trigger_fired [LINKS];
  longint trigger_cycle [LINKS];

  // Egress state
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_AFTER_VALID = 3;

  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int stall_left = 0;

  packet_t open_packet [GROUPS];
  int open_offset [GROUPS];
  bit open_mismatch [GROUPS];
  longint low_half_cycle [GROUPS];
  int next_index [GROUPS][CHANNELS];

  longint last_word_cycle [GROUPS];
  longint sent_words [LINKS];
  int last_serial [GROUPS];
  bit jump_armed [GROUPS];
  longint jump_cycle [GROUPS];
  int delivered_packets [GROUPS];
  int delivered_err [GROUPS];
  int delivered_short [GROUPS];
  int redelivered [GROUPS];
  int lost [GROUPS];
  int group_words [GROUPS];
  longint egress_segments = 0;
  longint stall_cycles = 0;
  longint measured_bytes = 0;
  bit measuring = 0;
  bit measure_latency = 0;
  int max_latency = 0;
  bit track_latency [GROUPS];
  bit latency_from_lagging [GROUPS];
  int group_latency [GROUPS];

  logic [7:0] previous_valid = 0;
  bit previous_stalled = 0;
  logic [1023:0] previous_data;
  logic [111:0] previous_fields;
  int reset_low_edges = 0;
  bit reset_acted = 0;
  longint reset_release_cycle = -1000;
  longint watchdog_cycles = 200000;

  bit core_reset_request = 1;
  bit [GROUPS-1:0] resume_at_release = 0;
  packet_t first_after_reset [GROUPS];
  bit egress_must_idle = 0;

  // Packet creation
  function automatic packet_t make_packet(int group, int chan, int length, int gap = 0);
    packet_t packet;
    packet = new();
    packet.group = group;
    packet.chan = chan;
    packet.length = length;
    packet.words = (length + 31) / 32;
    packet.gap = gap;
    packet.serial = schedule[group].size();
    packet.tag = {group[1:0], 30'(packet.serial)};
    packet.stamp = stamp_next[group][chan];
    stamp_next[group][chan] = (stamp_next[group][chan] + 1) & 32'hFFFF;
    packet.index = channel_list[group][chan].size();
    packet.may_lose = loss_window[group];
    seal(packet);
    channel_list[group][chan].push_back(packet);
    schedule[group].push_back(packet);
    return packet;
  endfunction

  function automatic packet_t make_stray(int group, int words);
    packet_t packet;
    packet = new();
    packet.group = group;
    packet.chan = 0;
    packet.length = 32 * words;
    packet.words = words;
    packet.serial = schedule[group].size();
    packet.tag = {group[1:0], 30'(packet.serial)};
    packet.stray = 1;
    packet.index = -1;
    seal(packet);
    schedule[group].push_back(packet);
    return packet;
  endfunction

  // The far end sends a packet again with the same channel and stamp. It keeps the original's place in the
  // channel, so a clean delivery of it fails as a repeat.
  function automatic packet_t make_repeat(packet_t original, int length);
    packet_t packet;
    packet = new();
    packet.group = original.group;
    packet.chan = original.chan;
    packet.length = length;
    packet.words = (length + 31) / 32;
    packet.serial = schedule[original.group].size();
    packet.tag = {original.group[1:0], 30'(packet.serial)};
    packet.stamp = original.stamp;
    packet.index = original.index;
    seal(packet);
    schedule[original.group].push_back(packet);
    return packet;
  endfunction

  function automatic int pick_size(int group);
    case (size_mode[group])
      SIZE_FIXED: return fixed_size[group];
      SIZE_SHORT: return 64 + 32 * int'(random_below(3));
      SIZE_WORDS: begin
        int words;
        words = min_words[group] + int'(random_below(max_words[group] - min_words[group] + 1));
        return words == 2 ? 64 : 32 * words - int'(random_below(32));
      end
      default: begin
        int size;
        size = int'(size_table[random_below(256)]);
        while (size > largest_size[group])
          size = int'(size_table[random_below(256)]);
        return size;
      end
    endcase
  endfunction

  function automatic int pick_chan(int group);
    if (round_robin[group]) begin
      round_robin_next[group] = (round_robin_next[group] + 1) % CHANNELS;
      return round_robin_next[group];
    end
    if (hot_percent[group] > 0 && random_below(100) < hot_percent[group])
      return hot_chan[group];
    return chan_base[group] + int'(random_below(chan_span[group]));
  endfunction

  // A link may leave idle cycles inside a packet, and both copies carry the same ones
  function automatic void generate_one(int group);
    packet_t packet;
    packet = make_packet(group, pick_chan(group), pick_size(group),
                         gap_min[group] + int'(random_below(gap_max[group] - gap_min[group] + 1)));
    if (hole_percent[group] > 0 && packet.words > 2 && random_below(100) < hole_percent[group]) begin
      packet.hole_word = 1 + int'(random_below(packet.words - 1));
      packet.hole_cycles = 1 + int'(random_below(6));
    end
  endfunction

  function automatic int lead_pos(int group);
    return pos[2*group] > pos[2*group+1] ? pos[2*group] : pos[2*group+1];
  endfunction

  function automatic int lag_pos(int group);
    return pos[2*group] < pos[2*group+1] ? pos[2*group] : pos[2*group+1];
  endfunction

  // A packet whose copy on this link was dropped between the two cycles may be lost by a later switch to that copy
  function automatic void allow_loss_of_missed(int group, int copy, longint from_cycle, longint to_cycle);
    for (int serial = schedule[group].size() - 1; serial >= 0 && serial >= schedule[group].size() - 3000; serial--)
      if (schedule[group][serial].sop_cycle[copy] >= from_cycle - 320 &&
          schedule[group][serial].sop_cycle[copy] <= to_cycle)
        schedule[group][serial].may_lose = 1;
  endfunction

  function automatic bit own_fault(packet_t packet);
    return packet.fault[WRK] != FAULT_NONE || packet.fault[STB] != FAULT_NONE || packet.intact_err != ERR_NEVER;
  endfunction

  function automatic void mark_pending_may_lose(int group);
    for (int serial = schedule[group].size() - 1; serial >= 0 && serial >= schedule[group].size() - 3000; serial--)
      if (schedule[group][serial].delivered == 0)
        schedule[group][serial].may_lose = 1;
  endfunction

  // One link for one cycle
  task automatic drive_link(int link);
    int group;
    int copy;
    packet_t packet;
    bit crc24;
    bit send;

    group = link / 2;
    copy = link % 2;
    link_valid[link] <= 0;
    link_sop[link] <= 0;
    link_eop[link] <= 0;
    link_crc24_err[link] <= 0;

    if (pause[link] > 0) begin
      pause[link]--;
    end else if (pos[link] < schedule[group].size()) begin
      packet = schedule[group][pos[link]];
      if (!gap_loaded[link]) begin
        gap_left[link] = packet.gap;
        gap_loaded[link] = 1;
      end
      if (gap_left[link] > 0) begin
        gap_left[link]--;
      end else if (hole_left[link] > 0) begin
        hole_left[link]--;
      end else if (packet.hole_cycles > 0 && word_index[link] == packet.hole_word && !hole_taken[link]) begin
        hole_taken[link] = 1;
        hole_left[link] = packet.hole_cycles - 1;
      end else begin
        if (trigger_armed[link] && packet.tag == trigger_tag[link] && word_index[link] == trigger_word[link]) begin
          lane_up[link] = trigger_mask[link];
          trigger_armed[link] = 0;
          trigger_fired[link] = 1;
          trigger_cycle[link] = cycle;
          drop_left[link] = trigger_span[link];
        end

        if (word_index[link] == 0) begin
          packet.sop_cycle[copy] = cycle;
          if (core_reset_request || loss_window[group])
            packet.may_lose = 1;
        end

        send = &lane_up[link];
        if (packet.fault[copy] == FAULT_CUT && word_index[link] >= packet.fault_word[copy])
          send = 0;
        if (send) begin
          sent_words[link]++;
          link_valid[link] <= 1;
          link_sop[link] <= word_index[link] == 0 && !packet.stray;
          link_eop[link] <= word_index[link] == packet.words - 1;
          link_bytes[link] <= word_index[link] == packet.words - 1 ? 5'((packet.length - 1) % 32) : 5'd31;
          link_chan[link] <= 6'(packet.fault_chan[copy] >= 0 ? packet.fault_chan[copy] : packet.chan);
          link_data[link] <= copy_word(packet, copy, word_index[link], crc24);
          link_crc24_err[link] <= crc24;
        end

        word_index[link]++;
        if (word_index[link] == packet.words) begin
          word_index[link] = 0;
          pos[link]++;
          gap_loaded[link] = 0;
          hole_taken[link] = 0;
        end
      end
    end

    link_lane_up[link] <= lane_up[link];

    // A drop with a span ends by itself after that many cycles
    if (drop_left[link] > 0) begin
      drop_left[link]--;
      if (drop_left[link] == 0)
        lane_up[link] = 8'hFF;
    end
  endtask

  // Egress segment check
  int unexpected_losses [GROUPS][CHANNELS];

  function automatic void lose(packet_t packet);
    if (packet.may_lose || lossy_chan[packet.group][packet.chan]) begin
      lost[packet.group]++;
      packet.delivered = -1;
    end else begin
      // Two failures per channel, then a count, so one lossy case does not hide the others of its run
      unexpected_losses[packet.group][packet.chan]++;
      if (unexpected_losses[packet.group][packet.chan] <= 2)
        fail($sformatf("group %0d chan %0d: packet %0d (stamp %0d, %0d bytes) lost",
                       packet.group, packet.chan, packet.serial, packet.stamp, packet.length));
      packet.delivered = -1;
    end
  endfunction

  function automatic void finish_packet(packet_t packet, bit mismatch, bit err);
    int group;
    bit required;
    bit allowed;

    group = packet.group;
    delivered_packets[group]++;
    packet.deliveries++;
    if (jump_armed[group] && packet.serial > last_serial[group] + 1) begin
      jump_armed[group] = 0;
      jump_cycle[group] = cycle;
    end
    if (packet.serial > last_serial[group])
      last_serial[group] = packet.serial;
    if (err)
      delivered_err[group]++;
    if (open_offset[group] < packet.length)
      delivered_short[group]++;

    required = mismatch || packet.intact_err == ERR_ALWAYS;
    allowed = mismatch || packet.intact_err != ERR_NEVER;
    if (err && !allowed)
      fail($sformatf("group %0d chan %0d: packet %0d (stamp %0d) intact but delivered with err",
                     group, packet.chan, packet.serial, packet.stamp));
    if (!err && required)
      fail($sformatf("group %0d chan %0d: packet %0d (stamp %0d) %s but delivered without err",
                     group, packet.chan, packet.serial, packet.stamp,
                     mismatch ? "corrupted or incomplete" : "errored"));

    // A packet that arrived intact on both links and leaves cut or corrupted was lost by the group
    if (mismatch && !own_fault(packet) && !packet.may_lose && !lossy_chan[group][packet.chan])
      fail($sformatf("group %0d chan %0d: packet %0d (stamp %0d, %0d bytes) arrived intact but left cut short after %0d bytes",
                     group, packet.chan, packet.serial, packet.stamp, packet.length, open_offset[group]));
    packet.mismatch = mismatch;

    // The traffic manager drops a packet with err, so only clean deliveries count for order and repetition
    if (err) begin
      if (packet.delivered == 0)
        packet.delivered = 1;
      return;
    end
    if (packet.index >= next_index[group][packet.chan]) begin
      for (int index = next_index[group][packet.chan]; index < packet.index; index++)
        if (channel_list[group][packet.chan][index].delivered == 0)
          lose(channel_list[group][packet.chan][index]);
      next_index[group][packet.chan] = packet.index + 1;
      if (packet.delivered == 1)
        redelivered[group]++;
    end else begin
      fail($sformatf("group %0d chan %0d: packet %0d (stamp %0d) duplicated or out of order, expected index %0d or later, got %0d",
                     group, packet.chan, packet.serial, packet.stamp, next_index[group][packet.chan], packet.index));
    end
    packet.delivered = 2;
  endfunction

  bit [255:0] cached_word [GROUPS];
  int unsigned cached_tag [GROUPS];
  int cached_index [GROUPS];

  function automatic void take_segment(int segment, int previous_group, ref int segments_of [GROUPS]);
    int group;
    int chan;
    int count;
    int offset;
    int valid_bytes;
    bit [127:0] data;
    bit [127:0] expected;
    bit [127:0] mask;
    packet_t packet;

    group = eg_group[2*segment +: 2];
    chan = eg_chan[6*segment +: 6];
    data = eg_data[128*segment +: 128];
    count = eg_bytes[4*segment +: 4] + 1;

    if (group < previous_group)
      fail($sformatf("segment %0d of group %0d after a segment of group %0d", segment, group, previous_group));
    segments_of[group]++;
    if (segments_of[group] > 2)
      fail($sformatf("group %0d gives more than two segments in one cycle", group));
    egress_segments++;
    if (measuring)
      measured_bytes += count;

    if (eg_sop[segment]) begin
      int unsigned tag;
      if (open_packet[group] != null) begin
        fail($sformatf("group %0d: SOP while packet %0d is still open", group, open_packet[group].serial));
        open_packet[group] = null;
      end
      tag = data[47:16];
      if (tag[31:30] != 2'(group) || tag[29:0] >= 30'(schedule[group].size())) begin
        fail($sformatf("group %0d: SOP segment carries no known packet tag (%08h)", group, tag));
        return;
      end
      packet = schedule[group][tag[29:0]];
      if (packet.stray) begin
        fail($sformatf("group %0d: words sent without SOP were delivered as packet %0d", group, packet.serial));
        return;
      end
      open_packet[group] = packet;
      open_offset[group] = 0;
      open_mismatch[group] = 0;
      packet.egress_sop_cycle = cycle;
    end else if (open_packet[group] == null) begin
      fail($sformatf("group %0d: segment %0d without SOP", group, segment));
      return;
    end

    packet = open_packet[group];
    offset = open_offset[group];
    if (chan != packet.chan && chan != packet.fault_chan[WRK] && chan != packet.fault_chan[STB])
      fail($sformatf("group %0d: packet %0d on channel %0d shows channel %0d", group, packet.serial, packet.chan, chan));
    if (chan != packet.chan)
      open_mismatch[group] = 1;
    if (!eg_eop[segment] && count != 16)
      fail($sformatf("group %0d: packet %0d segment without EOP has %0d bytes", group, packet.serial, count));
    if (eg_err[segment] && !eg_eop[segment])
      fail($sformatf("group %0d: err on a segment of packet %0d that does not end it", group, packet.serial));
    if (offset % 32 == 16 && low_half_cycle[group] != cycle)
      fail($sformatf("group %0d: high half of a word of packet %0d in a later cycle than its low half", group, packet.serial));

    if (offset < packet.length) begin
      if (cached_tag[group] != packet.tag || cached_index[group] != offset / 32) begin
        cached_word[group] = packet_word(packet, offset / 32);
        cached_tag[group] = packet.tag;
        cached_index[group] = offset / 32;
      end
      expected = cached_word[group][8*(offset % 32) +: 128];
      valid_bytes = packet.length - offset < count ? packet.length - offset : count;
      mask = byte_mask(valid_bytes);
      if (((data ^ expected) & mask) != '0 || valid_bytes < count)
        open_mismatch[group] = 1;
    end else begin
      open_mismatch[group] = 1;
    end

    if (offset % 32 == 0) begin
      if (offset > 0 && cycle - last_word_cycle[group] > packet.max_gap)
        packet.max_gap = int'(cycle - last_word_cycle[group]);
      last_word_cycle[group] = cycle;
      low_half_cycle[group] = cycle;
      group_words[group]++;
      if ((measure_latency || track_latency[group]) && packet.sop_cycle[WRK] >= 0) begin
        longint origin;
        longint latency;
        // A copy that leads keeps its lead in its buffer after a switch back to it, so with skew the group is
        // timed from the link that lags. A word that leaves before that link has sent it counts as early.
        origin = packet.sop_cycle[WRK];
        if (latency_from_lagging[group]) begin
          if (packet.sop_cycle[STB] < 0)
            origin = cycle;
          else if (packet.sop_cycle[STB] > origin)
            origin = packet.sop_cycle[STB];
        end
        latency = (cycle - 1) - (origin + offset / 32);
        if (measure_latency && latency > max_latency)
          max_latency = int'(latency);
        if (track_latency[group] && latency > group_latency[group])
          group_latency[group] = int'(latency);
      end
    end
    open_offset[group] = offset + count;

    if (eg_eop[segment]) begin
      if (open_offset[group] != packet.length)
        open_mismatch[group] = 1;
      packet.egress_eop_cycle = cycle;
      finish_packet(packet, open_mismatch[group], eg_err[segment]);
      open_packet[group] = null;
    end
  endfunction

  task automatic monitor_egress();
    int segments_of [GROUPS];
    int previous_group;
    logic [111:0] fields;

    fields = {eg_valid, eg_sop, eg_eop, eg_err, eg_bytes, eg_chan, eg_group};
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges >= 4) begin
        reset_acted = 1;
        if (eg_valid != 0)
          fail($sformatf("eg_valid %02h while the core is in reset", eg_valid));
      end
      previous_stalled = 0;
      return;
    end
    reset_low_edges = 0;
    if (!reset_acted)
      return;
    if (cycle < reset_release_cycle + 8 && eg_valid != 0)
      fail($sformatf("eg_valid %02h in cycle %0d after reset", eg_valid, cycle - reset_release_cycle));
    if (egress_must_idle && eg_valid != 0)
      fail($sformatf("eg_valid %02h while no link has sent a word", eg_valid));

    if ((eg_valid & (eg_valid + 8'd1)) != 0)
      fail($sformatf("eg_valid %08b is not filled from segment 0", eg_valid));
    if (previous_stalled && (fields != previous_fields || eg_data != previous_data))
      fail("egress changed while valid and not ready");

    for (int group = 0; group < GROUPS; group++)
      segments_of[group] = 0;
    previous_group = 0;
    if (eg_ready && eg_valid != 0) begin
      for (int segment = 0; segment < 8; segment++) begin
        if (eg_valid[segment]) begin
          take_segment(segment, previous_group, segments_of);
          previous_group = eg_group[2*segment +: 2];
        end
      end
      for (int group = 0; group < GROUPS; group++)
        if (open_packet[group] != null && open_offset[group] % 32 == 16 && low_half_cycle[group] == cycle)
          fail($sformatf("group %0d: word of packet %0d split across cycles", group, open_packet[group].serial));
    end

    previous_stalled = eg_valid != 0 && !eg_ready;
    if (previous_stalled)
      stall_cycles++;
    previous_fields = fields;
    previous_data = eg_data;
  endtask

  function automatic bit next_ready();
    bit ready;
    case (ready_mode)
      READY_LOW: ready = 0;
      READY_RANDOM: ready = random_below(100) < ready_percent;
      READY_AFTER_VALID: ready = eg_valid != 0 && !eg_ready;
      default: ready = 1;
    endcase
    if (stall_left > 0) begin
      stall_left--;
      ready = 0;
    end
    return ready;
  endfunction

  // Every clock: check the egress, then drive the next cycle
  always @(posedge clk) begin
    cycle++;
    monitor_egress();

    // Core reset pin, so that the driver knows the first cycle out of reset
    if (core_reset_request && rst_n)
      rst_n <= 0;
    if (!core_reset_request && !rst_n) begin
      rst_n <= 1;
      reset_release_cycle = cycle;
      for (int group = 0; group < GROUPS; group++)
        if (resume_at_release[group]) begin
          generate_on[group] = 1;
          while (schedule[group].size() < lead_pos(group) + 3)
            generate_one(group);
          first_after_reset[group] = schedule[group][schedule[group].size() - 3];
          first_after_reset[group].gap = 0;
        end
      resume_at_release = 0;
    end

    for (int group = 0; group < GROUPS; group++)
      if (generate_on[group])
        while (schedule[group].size() < lead_pos(group) + 3)
          generate_one(group);
    for (int link = 0; link < LINKS; link++)
      drive_link(link);
    eg_ready <= next_ready();

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

`include "enping_tb_tests.svh"

endmodule
