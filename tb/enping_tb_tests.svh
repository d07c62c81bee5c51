  // Ring master: one frame in flight, sent and checked for whichever process asks

  localparam int RING_ACCESS = 0;
  localparam int RING_EXPECT = 1;
  localparam int RING_STATUS = 2;
  localparam int RING_RAW = 3;
  localparam int RING_FRAME = 4;

  bit ring_busy = 0;
  bit ring_abort = 0;
  bit ring_start = 0;
  bit ring_done = 0;
  int ring_kind;
  int ring_command;
  int ring_hop;
  bit [7:0] ring_address;
  bit [31:0] ring_data;
  bit [31:0] ring_mask;
  int ring_expected_status;
  bit ring_bad_parity;
  string ring_label;
  int ring_timeout;
  bit [7:0] ring_frame_out [14];
  bit [7:0] ring_response [14];
  bit ring_answered;
  bit [31:0] ring_value;
  int ring_status;
  bit ring_attention;

  function automatic string node_name(int hop);
    if (hop == HEAD)
      return "head";
    if (hop == PACKER)
      return "packer";
    return $sformatf("group %0d", hop - 1);
  endfunction

  function automatic void build_frame();
    bit [7:0] parity;
    ring_frame_out[0] = {1'b1, 2'(ring_command), 1'b0, 4'(ring_hop)};
    ring_frame_out[1] = ring_address;
    for (int k = 2; k < 8; k++)
      ring_frame_out[k] = 8'h00;
    ring_frame_out[8] = ring_data[31:24];
    ring_frame_out[9] = ring_data[23:16];
    ring_frame_out[10] = ring_data[15:8];
    ring_frame_out[11] = ring_data[7:0];
    ring_frame_out[12] = 8'h00;
    parity = 8'h00;
    for (int k = 0; k < 13; k++)
      parity = parity ^ ring_frame_out[k];
    ring_frame_out[13] = parity ^ {7'd0, ring_bad_parity};
  endfunction

  function automatic void check_response();
    bit [7:0] parity;
    string what;
    what = $sformatf("%s to %s register %02h %s",
                     ring_command == 1 ? "write" : ring_command == 2 ? "attention summary" : "read",
                     node_name(ring_hop), ring_address, ring_label);
    ring_value = {ring_response[8], ring_response[9], ring_response[10], ring_response[11]};
    ring_status = int'(ring_response[12][2:0]);
    ring_attention = ring_response[0][4];
    if (!ring_answered) begin
      if (ring_kind != RING_RAW)
        fail($sformatf("%s: no response", what));
      return;
    end

    parity = 8'h00;
    for (int k = 0; k < 13; k++)
      parity = parity ^ ring_response[k];
    if (parity != ring_response[13])
      fail($sformatf("%s: response parity %02h, expected %02h", what, ring_response[13], parity));
    if (ring_response[0][7] != 1'b1 || ring_response[0][6:5] != 2'(ring_command) ||
        ring_response[0][3:0] != 4'(ring_hop - RING_NODES))
      fail($sformatf("%s: response header %02h", what, ring_response[0]));
    if (ring_response[1] != ring_address)
      fail($sformatf("%s: response address %02h", what, ring_response[1]));
    for (int k = 2; k < 8; k++)
      if (ring_response[k] != 8'h00)
        fail($sformatf("%s: gap symbol %0d is %02h", what, k, ring_response[k]));
    if (ring_response[12][7:3] != 0)
      fail($sformatf("%s: status symbol %02h", what, ring_response[12]));

    case (ring_kind)
      RING_ACCESS, RING_EXPECT: begin
        if (ring_status != ST_OK)
          fail($sformatf("%s: status %0d", what, ring_status));
        else if (ring_command == 1 && ring_value != ring_data)
          fail($sformatf("%s: write data came back as %08h", what, ring_value));
        else if (ring_kind == RING_EXPECT && (ring_value & ring_mask) != (ring_data & ring_mask))
          fail($sformatf("%s: read %08h, expected %08h (mask %08h)", what, ring_value, ring_data, ring_mask));
      end
      RING_STATUS:
        if (ring_status != ring_expected_status)
          fail($sformatf("%s: status %0d, expected %0d", what, ring_status, ring_expected_status));
        else if (ring_status == ST_IN_RESET && ring_value != ring_data)
          fail($sformatf("%s: data came back as %08h from a node in reset, sent %08h", what, ring_value, ring_data));
      default: ;
    endcase
  endfunction

  // The collector starts with the sender, because a response header can return before the last symbol has left
  initial begin
    forever begin
      int received;
      wait (ring_start);
      if (ring_kind != RING_RAW)
        build_frame();
      received = 0;
      for (int k = 0; k < 14; k++)
        ring_response[k] = 8'h00;
      // Symbols change on the falling edge, so the head node never races the driver for the rising edge
      fork
        begin
          for (int k = 0; k < 14; k++) begin
            @(negedge ring_clk);
            ring_in <= ring_abort ? 8'h00 : ring_frame_out[k];
          end
          @(negedge ring_clk);
          ring_in <= 8'h00;
        end
        begin
          for (int waited = 0; waited < ring_timeout && received < 14; waited++) begin
            @(posedge ring_clk);
            if (received > 0 || ring_out[7]) begin
              ring_response[received] = ring_out;
              received++;
            end
          end
        end
      join
      ring_answered = received == 14;
      check_response();
      ring_start = 0;
      ring_done = 1;
    end
  end

  task automatic ring_request(input int kind, input int command, input int hop, input bit [7:0] address,
                              input bit [31:0] data, input bit [31:0] mask = 32'hFFFF_FFFF,
                              input int expected_status = ST_OK, input string label = "",
                              input bit bad_parity = 0, input int timeout = 120);
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1;
    ring_kind = kind;
    ring_command = command;
    ring_hop = hop;
    ring_address = address;
    ring_data = data;
    ring_mask = mask;
    ring_expected_status = expected_status;
    ring_label = label;
    ring_bad_parity = bad_parity;
    ring_timeout = timeout;
    ring_done = 0;
    ring_start = 1;
    wait (ring_done);
    ring_busy = 0;
  endtask

  task automatic ring_send_raw(input bit [7:0] symbol);
    @(negedge ring_clk);
    ring_in <= symbol;
  endtask

  task automatic ring_frame(input int command, input int hop, input bit [7:0] address, input bit [31:0] data,
                            input bit bad_parity, output bit [31:0] data_back, output int status,
                            output bit attention, output bit answered);
    ring_request(RING_FRAME, command, hop, address, data, 32'h0, ST_OK, "", bad_parity);
    data_back = ring_value;
    status = ring_status;
    attention = ring_attention;
    answered = ring_answered;
  endtask

  task automatic read_reg(input int hop, input bit [7:0] address, output bit [31:0] value);
    ring_request(RING_ACCESS, 0, hop, address, 32'h0);
    value = ring_value;
  endtask

  task automatic write_reg(input int hop, input bit [7:0] address, input bit [31:0] value);
    ring_request(RING_ACCESS, 1, hop, address, value);
  endtask

  task automatic expect_reg(input int hop, input bit [7:0] address, input bit [31:0] expected,
                            input bit [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    ring_request(RING_EXPECT, 0, hop, address, expected, mask, ST_OK, what);
  endtask

  task automatic expect_frame_status(input int command, input int hop, input bit [7:0] address,
                                     input int expected, input string what, input bit [31:0] data = 32'h0);
    ring_request(RING_STATUS, command, hop, address, data, 32'h0, expected, what);
  endtask

  // Group control

  int command_of [GROUPS];

  task automatic command(int group, int value);
    command_of[group] = value;
    write_reg(group + 1, REG_CONTROL, 32'(value));
  endtask

  task automatic clear_counters(int group);
    write_reg(group + 1, REG_CONTROL, 32'(command_of[group]) | 32'h100);
  endtask

  task automatic expect_selection(int group, int active, int request, string what);
    bit [31:0] status;
    read_reg(group + 1, REG_STATUS, status);
    if (status[0] != active[0] || int'(status[7:5]) != request)
      fail($sformatf("group %0d %s: STATUS %08h, expected active copy %0d and request %0d",
                     group, what, status, active, request));
  endtask

  // Common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic power_up(int initial_ready);
    ready_mode = initial_ready;
    wait_ring(4);
    @(posedge ring_clk);
    ring_rst_n <= 1;
    wait_cycles(3);
    core_reset_request = 0;
    wait_cycles(10);
  endtask

  task automatic identify();
    bit [31:0] id;
    read_reg(1, REG_ID, id);
    revision = int'(id[7:0]);
    if (id[31:8] != 24'h470000 || revision > 2)
      fail($sformatf("group 0 ID %08h", id));
    note($sformatf("group revision %0d", revision));
  endtask

  task automatic traffic(int group, int mode, int gap, int span, int skew, int size = 64);
    size_mode[group] = mode;
    fixed_size[group] = size;
    gap_min[group] = 0;
    gap_max[group] = gap;
    chan_span[group] = span;
    chan_base[group] = 0;
    hot_percent[group] = 0;
    if (skew > 0)
      pause[2*group+1] += skew;
    else
      pause[2*group] += -skew;
  endtask

  // Lead of the standby in cycles, from the last packet both links have started, with pauses still to come
  function automatic int standby_lead(int group);
    int lead;
    lead = 0;
    for (int serial = schedule[group].size() - 1; serial >= 0; serial--)
      if (schedule[group][serial].sop_cycle[WRK] >= 0 && schedule[group][serial].sop_cycle[STB] >= 0) begin
        lead = int'(schedule[group][serial].sop_cycle[WRK] - schedule[group][serial].sop_cycle[STB]);
        break;
      end
    return lead + pause[2*group] - pause[2*group+1];
  endfunction

  // Skew as traffic() takes it (positive: the standby lags), set against whatever skew the group has now
  task automatic set_skew(int group, int skew);
    int change;
    change = -skew - standby_lead(group);
    if (change > 0)
      pause[2*group] += change;
    else
      pause[2*group+1] += -change;
  endtask

  task automatic wait_sent(packet_t packet, int copy);
    while (packet.sop_cycle[copy] < 0)
      @(posedge clk);
  endtask

  task automatic wait_fired(int link);
    while (!trigger_fired[link])
      @(posedge clk);
    trigger_fired[link] = 0;
  endtask

  // With a span the lanes come back by themselves after that many cycles, else they stay down
  task automatic arm_lane_failure(int group, int copy, packet_t packet, int word, logic [7:0] mask, int span = 0);
    trigger_armed[2*group+copy] = 1;
    trigger_fired[2*group+copy] = 0;
    trigger_tag[2*group+copy] = packet.tag;
    trigger_word[2*group+copy] = word;
    trigger_mask[2*group+copy] = mask;
    trigger_span[2*group+copy] = span;
  endtask

  task automatic drain(int quiet_cycles = 400);
    int quiet;
    for (int group = 0; group < GROUPS; group++)
      generate_on[group] = 0;
    for (int link = 0; link < LINKS; link++)
      while (pos[link] < schedule[link / 2].size())
        @(posedge clk);
    ready_mode = READY_HIGH;
    stall_left = 0;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      quiet = eg_valid != 0 ? 0 : quiet + 1;
    end
  endtask

  // After a drain every packet sent has left or is gone, whether or not a later one of its channel showed the gap
  function automatic int missing_packets(int group);
    int count;
    count = 0;
    foreach (schedule[group][serial])
      if (!schedule[group][serial].stray && schedule[group][serial].delivered <= 0 &&
          schedule[group][serial].sop_cycle[WRK] >= 0)
        count++;
    return count;
  endfunction

  function automatic int standby_packets(int group);
    int count;
    count = 0;
    foreach (schedule[group][serial])
      if (!schedule[group][serial].stray && schedule[group][serial].sop_cycle[STB] >= 0)
        count++;
    return count;
  endfunction

  function automatic void allow_cut_in_progress(int group, int copy, longint at_cycle);
    foreach (schedule[group][serial])
      if (schedule[group][serial].sop_cycle[copy] >= 0 && schedule[group][serial].sop_cycle[copy] <= at_cycle &&
          schedule[group][serial].sop_cycle[copy] + schedule[group][serial].words > at_cycle)
        schedule[group][serial].may_lose = 1;
  endfunction

  task automatic check_delivered_counter(int group);
    expect_reg(group + 1, CNT_DELIVERED, 32'(delivered_packets[group]), 32'hFFFF_FFFF, "(delivered packets)");
  endtask

  task automatic check_packer_counters();
    expect_reg(PACKER, CNT_SEGMENTS, 32'(egress_segments), 32'hFFFF_FFFF, "(segments)");
    for (int group = 0; group < GROUPS; group++)
      expect_reg(PACKER, CNT_GROUP_WORDS + 8'(group), 32'(group_words[group]), 32'hFFFF_FFFF,
                 $sformatf("(words of group %0d)", group));
  endtask

  task automatic finish_run();
    for (int group = 0; group < GROUPS; group++) begin
      for (int chan = 0; chan < CHANNELS; chan++)
        for (int index = next_index[group][chan]; index < channel_list[group][chan].size(); index++)
          if (channel_list[group][chan][index].delivered == 0)
            lose(channel_list[group][chan][index]);
      if (open_packet[group] != null)
        fail($sformatf("group %0d: packet %0d never ended", group, open_packet[group].serial));
      for (int chan = 0; chan < CHANNELS; chan++)
        if (unexpected_losses[group][chan] > 2)
          fail($sformatf("group %0d chan %0d: %0d packets lost in all", group, chan, unexpected_losses[group][chan]));
      note($sformatf("group %0d: %0d packets delivered, %0d with err, %0d lost where allowed, %0d delivered again after err",
                     group, delivered_packets[group], delivered_err[group], lost[group], redelivered[group]));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed, first: %s", errors, first_error);
    $finish;
  endtask

  // Sustained workload: four groups at line rate

  task automatic test_workload();
    int skews [GROUPS];
    longint start;
    real gbps;

    skews = '{100, -200, 300, -50};
    power_up(READY_HIGH);
    identify();
    for (int group = 0; group < GROUPS; group++) begin
      traffic(group, SIZE_MIX, 0, CHANNELS, skews[group]);
      generate_on[group] = 1;
    end

    wait_cycles(800);
    measuring = 1;
    start = cycle;
    wait_cycles(16000);
    measuring = 0;
    gbps = real'(measured_bytes) * 8.0 / (real'(cycle - start) * period_ns);
    $display("FIGURE egress_gbps %0.1f", gbps);
    if (gbps < 800.0)
      fail($sformatf("egress throughput %0.1f Gb/s below 800", gbps));

    // The standby that lagged now leads and the other way round, so every tracker decides both ways
    for (int group = 0; group < GROUPS; group++)
      set_skew(group, -skews[group]);
    wait_cycles(5000);
    drain();
    for (int group = 0; group < GROUPS; group++) begin
      check_delivered_counter(group);
      // Without switches or a slow egress the tracker discards every standby packet as a duplicate
      expect_reg(group + 1, CNT_STB_DISCARDED, 32'(standby_packets(group)), 32'hFFFF_FFFF, "(standby packets discarded)");
      expect_reg(group + 1, CNT_OUT_OF_WINDOW, 32'h0, 32'hFFFF_FFFF, "(standby out of window)");
    end
    check_packer_counters();
  endtask

  // Latency without contention, and register reset values

  task automatic check_reset_values(int group, bit counters = 1);
    int hop;
    hop = group + 1;
    expect_reg(hop, REG_SCRATCH, 32'h0);
    expect_reg(hop, REG_CONTROL, 32'h0);
    expect_reg(hop, REG_HOLDOFF, 32'h0);
    expect_reg(hop, REG_WTR, 32'd300);
    expect_reg(hop, REG_TICK, 32'd1124);
    expect_reg(hop, REG_DEGRADE, {16'd1000, 16'd16});
    expect_reg(hop, REG_MAXLEN, 32'd9728);
    if (counters) begin
      expect_reg(hop, REG_STATUS, 32'h0);
      expect_reg(hop, REG_EVENTS, 32'h0);
    end
    expect_reg(hop, REG_ATTN_MASK, 32'h12);
    if (counters)
      for (int address = 8'h10; address <= 8'h1C; address++)
        expect_reg(hop, 8'(address), 32'h0, 32'hFFFF_FFFF, "(counter after reset)");
  endtask

  task automatic check_scratch(int hop);
    bit [31:0] patterns [4];
    patterns = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000};
    foreach (patterns[k]) begin
      write_reg(hop, REG_SCRATCH, patterns[k]);
      expect_reg(hop, REG_SCRATCH, patterns[k], 32'hFFFF_FFFF, "(scratch)");
    end
    write_reg(hop, REG_SCRATCH, 32'h0);
  endtask

  task automatic test_latency();
    power_up(READY_HIGH);
    identify();
    expect_reg(HEAD, REG_ID, 32'h4800_0000);
    expect_reg(PACKER, REG_ID, 32'h5000_0000);
    for (int group = 1; group < GROUPS; group++)
      expect_reg(group + 1, REG_ID, {24'h470000, 8'(revision)});
    check_reset_values(2);

    measure_latency = 1;
    for (int group = 0; group < GROUPS; group++) begin
      traffic(group, SIZE_MIX, 16, CHANNELS, 40);
      generate_on[group] = 1;
    end
    wait_cycles(6000);
    drain();
    measure_latency = 0;
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > 15)
      fail($sformatf("latency %0d cycles from link pins to egress pins, more than 15", max_latency));
    if (max_latency == 0)
      fail("no word was measured for latency");
    check_delivered_counter(1);
    group_checks();
  endtask

  // Error counters, timers and hold-off, once in every group

  task automatic error_counters(int group);
    packet_t packet;
    int standby_before;
    clear_counters(group);
    delivered_packets[group] = 0;
    standby_before = standby_packets(group);
    // 18 of each error pass the counters' 4-bit low part, and would reach the degrade threshold of 16
    write_reg(group + 1, REG_DEGRADE, {16'd1000, 16'hFFFF});
    traffic(group, SIZE_SHORT, 2, 40, 0);

    repeat (9) begin
      packet = make_packet(group, 1, 256, 4);
      packet.fault[WRK] = FAULT_BIT;
      packet.fault_word[WRK] = 2;
      packet.intact_err = ERR_FREE;
      packet = make_packet(group, 2, 32, 4);
      packet.fault[WRK] = FAULT_BIT;
      packet.intact_err = ERR_ALWAYS;
      packet = make_packet(group, 3, 256, 4);
      packet.fault[STB] = FAULT_BIT;
      packet.fault_word[STB] = 3;
      packet = make_packet(group, 4, 32, 4);
      packet.fault[STB] = FAULT_BIT;
      packet.intact_err = ERR_ALWAYS;
      packet = make_packet(group, 5, 256, 4);
      packet.fault[WRK] = FAULT_FLAG24;
      packet.fault_word[WRK] = 1;
      packet.fault_span[WRK] = 2;
      packet.intact_err = ERR_ALWAYS;
      packet = make_packet(group, 6, 256, 4);
      packet.fault[STB] = FAULT_FLAG24;
      packet.fault_word[STB] = 1;
      packet.fault_span[STB] = 2;
    end
    // Two clean runts back to back, whose counts arrive in consecutive cycles
    for (int k = 0; k < 2; k++) begin
      packet = make_packet(group, 2, 32, 4 * (1 - k));
      packet.intact_err = ERR_ALWAYS;
    end
    for (int k = 0; k < 4; k++)
      packet = make_packet(group, 7 + k, 128, 2);
    wait_sent(packet, WRK);
    wait_sent(packet, STB);
    wait_cycles(300);

    expect_reg(group + 1, CNT_WRK_CRC32, 32'd18, 32'hFFFF_FFFF, "(working CRC32 packets, half of them runts)");
    expect_reg(group + 1, CNT_STB_CRC32, 32'd18, 32'hFFFF_FFFF, "(standby CRC32 packets, half of them runts)");
    expect_reg(group + 1, CNT_WRK_CRC24, 32'd18, 32'hFFFF_FFFF, "(working CRC24 words)");
    expect_reg(group + 1, CNT_STB_CRC24, 32'd18, 32'hFFFF_FFFF, "(standby CRC24 words)");
    expect_reg(group + 1, CNT_WRK_TRUNCATED, 32'd20, 32'hFFFF_FFFF, "(working runts, the last two back to back)");
    expect_reg(group + 1, CNT_STB_TRUNCATED, 32'd20, 32'hFFFF_FFFF, "(standby runts, the last two back to back)");
    check_delivered_counter(group);
    expect_reg(group + 1, CNT_STB_DISCARDED, 32'(standby_packets(group) - standby_before), 32'hFFFF_FFFF,
               "(standby packets discarded since the clear)");
    for (int address = CNT_DUPLICATES; address <= CNT_LOST; address++)
      if (address < CNT_WRK_CRC24 || address > CNT_STB_TRUNCATED)
        expect_reg(group + 1, 8'(address), 32'h0, 32'hFFFF_FFFF, "(counter not moved by errors)");
  endtask

  // Ticks of ten cycles, a wait-to-restore that ends, and one with bit 15 set that only command 0 ends
  task automatic timers(int group);
    write_reg(group + 1, REG_TICK, 32'd9);
    write_reg(group + 1, REG_WTR, 32'd30);
    generate_on[group] = 1;
    wait_cycles(200);
    lane_up[2*group] = 8'hFB;
    wait_cycles(30);
    lane_up[2*group] = 8'hFF;
    expect_reg(group + 1, REG_STATUS, 32'h221, 32'h2E1, "(standby in a wait-to-restore of 300 cycles)");
    wait_cycles(600);
    expect_selection(group, 0, REQ_NR, "after a wait-to-restore of 30 ticks of 10 cycles");

    write_reg(group + 1, REG_WTR, 32'h801E);
    lane_up[2*group] = 8'hFB;
    wait_cycles(30);
    lane_up[2*group] = 8'hFF;
    wait_cycles(600);
    expect_reg(group + 1, REG_STATUS, 32'h221, 32'h2E1, "(standby in a wait-to-restore of 32,798 ticks)");
    command(group, CMD_CLEAR);
    wait_cycles(100);
    expect_selection(group, 0, REQ_NR, "command 0 during wait-to-restore");
  endtask

  // A lane drop inside a packet with a switch after the hold-off, one that clears inside it, and one that
  // outlasts the free standby buffer
  task automatic holdoff_cases(int group);
    packet_t held;
    packet_t glitched;
    bit [31:0] dropped;
    bit [31:0] truncated_before;
    bit [31:0] crc32_before;
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_HOLDOFF, 32'd60);
    write_reg(group + 1, REG_WTR, 32'd400);

    generate_on[group] = 0;
    held = make_packet(group, 11, 1024, 4);
    arm_lane_failure(group, WRK, held, 10, 8'hEF);
    generate_on[group] = 1;
    wait_fired(2*group);
    wait_cycles(300);
    lane_up[2*group] = 8'hFF;
    if (held.delivered != 2 || held.mismatch)
      fail($sformatf("group %0d: packet %0d cut by a lane drop was not continued whole after the hold-off", group, held.serial));
    wait_cycles(900);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore");

    // The glitched packets are the last ones sent, so no later packet can close them
    generate_on[group] = 0;
    wait_cycles(400);
    read_reg(group + 1, CNT_WRK_TRUNCATED, truncated_before);
    read_reg(group + 1, CNT_WRK_CRC32, crc32_before);
    glitched = make_packet(group, 13, 1024, 4);
    glitched.intact_err = ERR_ALWAYS;
    arm_lane_failure(group, WRK, glitched, 1, 8'hEF);
    wait_fired(2*group);
    wait_cycles(10);
    lane_up[2*group] = 8'hFF;
    wait_cycles(300);
    if (glitched.delivered != 1)
      fail($sformatf("group %0d: packet %0d cut after its SOP word by a glitch inside the hold-off not closed with err",
                     group, glitched.serial));

    glitched = make_packet(group, 12, 1024, 4);
    glitched.intact_err = ERR_ALWAYS;
    arm_lane_failure(group, WRK, glitched, 10, 8'hEF);
    wait_fired(2*group);
    wait_cycles(10);
    lane_up[2*group] = 8'hFF;
    wait_cycles(300);
    if (glitched.delivered != 1)
      fail($sformatf("group %0d: packet %0d cut by a lane glitch inside the hold-off not closed with err", group, glitched.serial));
    expect_selection(group, 0, REQ_NR, "after a glitch inside the hold-off");
    expect_reg(group + 1, CNT_WRK_TRUNCATED, truncated_before + 2, 32'hFFFF_FFFF, "(two packets cut by lane glitches)");
    expect_reg(group + 1, CNT_WRK_CRC32, crc32_before, 32'hFFFF_FFFF, "(no CRC32 error from the glitches)");
    generate_on[group] = 1;

    // The standby fills during 1,500 cycles of hold-off and its discarded heads count as lost
    write_reg(group + 1, REG_HOLDOFF, 32'd1500);
    write_reg(group + 1, REG_WTR, 32'd2500);
    mark_pending_may_lose(group);
    loss_window[group] = 1;
    lane_up[2*group] = 8'hEF;
    wait_cycles(1800);
    loss_window[group] = 0;
    gap_max[group] = 10;
    lane_up[2*group] = 8'hFF;
    read_reg(group + 1, CNT_LOST, dropped);
    if (dropped == 0)
      fail($sformatf("group %0d: no standby packet counted lost in a hold-off beyond the free buffer", group));
    expect_reg(group + 1, REG_EVENTS, 32'h2, 32'h2, "(packets lost)");
    wait_cycles(2800);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore");
    write_reg(group + 1, REG_EVENTS, 32'h1F);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    generate_on[group] = 0;
  endtask

  task automatic group_checks();
    start_case("error_counters");
    fork
      error_counters(0);
      error_counters(1);
      error_counters(2);
      error_counters(3);
    join
    start_case("timers");
    start_case("holdoff_every_group");
    for (int group = 0; group < GROUPS; group++) begin
      timers(group);
      holdoff_cases(group);
    end
    drain();
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);
  endtask

  // Stamp wrap, forced switch with the standby lagging and then leading

  task automatic wait_wrap_sent(int group, int chan);
    packet_t packet;
    packet = null;
    while (packet == null) begin
      @(posedge clk);
      foreach (channel_list[group][chan][k])
        if (channel_list[group][chan][k].stamp == 0 && channel_list[group][chan][k].sop_cycle[WRK] >= 0)
          packet = channel_list[group][chan][k];
    end
  endtask

  task automatic wrap_group(int group, int lag, int lead, int switch_delay);
    int first_chan;
    int second_chan;
    first_chan = 5;
    second_chan = 6;
    stamp_next[group][first_chan] = 65536 - 40;
    stamp_next[group][second_chan] = 65536 - 160;
    if (!stamp_is_new(0)) begin
      lossy_chan[group][first_chan] = 1;
      lossy_chan[group][second_chan] = 1;
    end
    traffic(group, SIZE_SHORT, 0, CHANNELS, lag);
    hot_chan[group] = first_chan;
    hot_percent[group] = 50;
    generate_on[group] = 1;

    start_case("wrap_standby_lag");
    wait_wrap_sent(group, first_chan);
    wait_cycles(switch_delay);
    command(group, CMD_FORCED);
    wait_cycles(800);
    expect_selection(group, 1, REQ_FS, "after forced switch");
    command(group, CMD_CLEAR);
    wait_cycles(800);
    expect_selection(group, 0, REQ_NR, "after clear");

    start_case("wrap_standby_lead");
    hot_chan[group] = second_chan;
    pause[2*group] += lag + lead;
    wait_wrap_sent(group, second_chan);
    wait_cycles(switch_delay);
    command(group, CMD_FORCED);
    wait_cycles(800);
    command(group, CMD_CLEAR);
    wait_cycles(800);
  endtask

  // With the standby 150 cycles behind, its copy of 7:65535 (100 words) is still arriving when the working copy's
  // 7:0 commits, 70 cycles of other channels later. In the base revision 7:0 resynchronizes, and the guard must also
  // cover that standby packet, whose header came before the guard started, or it compares as new and is held until
  // the standby overflows. Channel 9 repeats it 25 packets later, in the tracker's other prefetch slot.
  task automatic wrap_under_standby_packet(int group);
    packet_t packet;
    bit [31:0] resyncs;
    bit [31:0] dropped;
    start_case("wrap_under_standby_packet");
    read_reg(group + 1, CNT_RESYNCS, resyncs);
    read_reg(group + 1, CNT_OUT_OF_WINDOW, dropped);
    traffic(group, SIZE_SHORT, 0, 40, 0);
    chan_base[group] = 10;
    stamp_next[group][7] = 65535;
    stamp_next[group][9] = 65535;
    generate_on[group] = 1;
    wait_cycles(100);
    set_skew(group, 150);
    wait_cycles(500);

    generate_on[group] = 0;
    for (int chan = 7; chan <= 9; chan += 2) begin
      packet = make_packet(group, chan, 3200);
      for (int k = 0; k < 23; k++)
        packet = make_packet(group, 10 + k, 96);
      packet = make_packet(group, chan, 64);
    end
    generate_on[group] = 1;
    wait_sent(packet, STB);
    wait_cycles(1000);
    if (!stamp_is_new(0))
      resyncs += 2;
    expect_reg(group + 1, CNT_RESYNCS, resyncs, 32'hFFFF_FFFF, "(resyncs at the wraps)");
    expect_reg(group + 1, CNT_OUT_OF_WINDOW, dropped, 32'hFFFF_FFFF, "(standby out of window after the wraps)");
    expect_reg(group + 1, CNT_LOST, 32'h0, 32'hFFFF_FFFF, "(packets lost)");
  endtask

  task automatic forced_then_standby_failure(int group);
    longint down_cycle;
    start_case("forced_then_standby_fail");
    traffic(group, SIZE_MIX, 0, CHANNELS, -100);
    generate_on[group] = 1;
    wait_cycles(1500);
    command(group, CMD_FORCED);
    wait_cycles(600);
    expect_selection(group, 1, REQ_FS, "forced switch");
    lane_up[2*group+1] = 8'hF7;
    down_cycle = cycle;
    wait_cycles(600);
    expect_selection(group, 0, REQ_SF_P, "standby lane down under forced switch");
    expect_reg(group + 1, REG_STATUS, 32'h4, 32'h6, "(signal fail bits)");

    // The forced switch returns at once to a standby that dropped its words while down, so those packets may go
    lane_up[2*group+1] = 8'hFF;
    wait_cycles(2);
    allow_loss_of_missed(group, STB, down_cycle, cycle);
    wait_cycles(600);
    expect_selection(group, 1, REQ_FS, "standby lane restored");
    command(group, CMD_CLEAR);
    wait_cycles(600);
    expect_selection(group, 0, REQ_NR, "after clear");
  endtask

  // Every channel in turn sends 64-byte packets with the standby 300 words behind, and every channel steps its
  // stamp back by 200 once in every five turns (640 words), four times. Each step back resynchronizes its channel,
  // and the guard must discard the standby's packets of the channel from before the step, which compare as new.
  // The guard's start moves by five 128-word epochs from one step to the next.
  task automatic restart_every_channel(int group);
    packet_t packet;
    start_case("restart_every_channel");
    traffic(group, SIZE_FIXED, 0, CHANNELS, 300, 64);
    for (int chan = 0; chan < CHANNELS; chan++)
      stamp_next[group][chan] = 60000;
    for (int turn = 0; turn < 24; turn++)
      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (turn >= 2 && turn < 22 && (turn - 2) % 5 == 0)
          stamp_next[group][chan] -= 200;
        packet = make_packet(group, chan, 64);
      end
    wait_sent(packet, STB);
    wait_cycles(300);
    expect_reg(group + 1, CNT_RESYNCS, 32'd256, 32'hFFFF_FFFF, "(resyncs at four steps back of every channel)");
    expect_reg(group + 1, CNT_OUT_OF_WINDOW, 32'h0, 32'hFFFF_FFFF, "(standby out of window after the steps back)");
    expect_reg(group + 1, CNT_LOST, 32'h0, 32'hFFFF_FFFF, "(packets lost after the steps back)");
  endtask

  // The standby leads by 200 words and every channel in turn carries the same stamp. A manual switch comes while a
  // standby lane is down, and the lane comes back just before channel 24's packet, so the working copy has channels
  // 0 to 23 of that turn, with the same stamp on other channels, to deliver before the standby's first packet. The
  // switch must wait for the working copy to reach that packet.
  task automatic standby_back_leading(int group);
    int link;
    start_case("standby_back_leading");
    link = 2*group + 1;
    traffic(group, SIZE_FIXED, 0, CHANNELS, -200, 64);
    round_robin[group] = 1;
    generate_on[group] = 1;
    wait_cycles(800);
    lane_up[link] = 8'hFE;
    command(group, CMD_MANUAL);
    expect_selection(group, 0, REQ_SF_P, "manual switch under a standby lane failure");
    while (schedule[group][pos[link]].chan != 24 || word_index[link] != 0)
      @(posedge clk);
    lane_up[link] = 8'hFF;
    wait_cycles(600);
    expect_selection(group, 1, REQ_MS, "manual switch to a standby that came back ahead");
    command(group, CMD_CLEAR);
    wait_cycles(600);
    expect_selection(group, 0, REQ_NR, "after clear");
    generate_on[group] = 0;
    round_robin[group] = 0;
  endtask

  task automatic test_wrap();
    power_up(READY_HIGH);
    identify();
    fork
      begin restart_every_channel(0); standby_back_leading(0); end
      begin restart_every_channel(1); standby_back_leading(1); end
      begin restart_every_channel(2); standby_back_leading(2); end
      begin restart_every_channel(3); standby_back_leading(3); end
    join
    drain();
    for (int group = 0; group < GROUPS; group++) begin
      check_delivered_counter(group);
      clear_counters(group);
      delivered_packets[group] = 0;
    end

    fork
      wrap_group(0, 200, 200, 900);
      wrap_group(1, 150, 150, 100);
      forced_then_standby_failure(2);
      wrap_group(3, 100, 250, 500);
    join
    drain();

    for (int group = 0; group < GROUPS; group += group == 1 ? 2 : 1) begin
      if (stamp_is_new(0))
        expect_reg(group + 1, CNT_RESYNCS, 32'h0, 32'hFFFF_FFFF, "(resyncs across a wrap)");
      else
        expect_reg(group + 1, CNT_RESYNCS, 32'h2, 32'hFFFF_FFFF, "(resyncs at two wraps)");
      expect_reg(group + 1, CNT_SWITCHES, 32'h4, 32'hFFFF_FFFF, "(switches)");
      expect_reg(group + 1, CNT_OUT_OF_WINDOW, 32'h0, 32'hFFFF_FFFF, "(standby out of window across a wrap)");
    end
    expect_reg(3, CNT_SWITCHES, 32'h4, 32'hFFFF_FFFF, "(switches)");
    expect_reg(4, REG_STATUS, 32'h0);
    expect_reg(3, REG_EVENTS, 32'h1, 32'h1, "(switch done)");
    write_reg(3, REG_EVENTS, 32'h1);
    expect_reg(3, REG_EVENTS, 32'h0, 32'h1, "(switch done cleared)");

    wrap_under_standby_packet(1);
    drain();
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);
  endtask

  // Long packets, lane failure mid-packet, hold-off, continued packet with a bit error

  // Wait-to-restore must outlast the standby's lag and one jumbo packet, or the return finds the working copy's gap
  task automatic jumbo_failure(int group, int skew);
    packet_t target;
    packet_t packet;
    start_case("long_packet_skew");
    write_reg(group + 1, REG_TICK, 32'd99);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd12);
    traffic(group, SIZE_FIXED, 0, CHANNELS, 0, MAX_LEN);
    set_skew(group, skew);
    for (int k = 0; k < 6; k++) begin
      packet = make_packet(group, int'(random_below(CHANNELS)), MAX_LEN);
      if (k == 3)
        target = packet;
    end
    arm_lane_failure(group, WRK, target, 150, 8'h7F);
    generate_on[group] = 1;

    wait_fired(2*group);
    wait_cycles(1500);
    expect_selection(group, 1, REQ_SF_W, "working lane down mid-packet");
    if (target.delivered != 2 || target.mismatch)
      fail($sformatf("group %0d: jumbo packet %0d cut by a lane drop at word 150 was not continued whole from the standby",
                     group, target.serial));
    lane_up[2*group] = 8'hFF;
    wait_cycles(1500);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore");
  endtask

  task automatic holdoff_failure(int group);
    packet_t target;
    start_case("lane_drop_mid_packet");
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_HOLDOFF, 32'd50);
    write_reg(group + 1, REG_WTR, 32'd800);
    traffic(group, SIZE_MIX, 0, CHANNELS, -100);
    generate_on[group] = 1;
    wait_cycles(1200);
    generate_on[group] = 0;
    target = make_packet(group, 17, MAX_LEN);
    arm_lane_failure(group, WRK, target, 100, 8'hEF);
    generate_on[group] = 1;

    wait_fired(2*group);
    wait_cycles(1000);
    expect_selection(group, 1, REQ_SF_W, "after hold-off");
    if (target.delivered != 2 || target.mismatch)
      fail($sformatf("group %0d: packet %0d cut by a lane drop inside the hold-off was not continued whole from the standby",
                     group, target.serial));
    lane_up[2*group] = 8'hFF;
    wait_cycles(1200);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore");
  endtask

  task automatic continued_with_bit_error(int group);
    packet_t first;
    packet_t second;
    start_case("continued_corrupt");
    write_reg(group + 1, REG_TICK, 32'd99);
    write_reg(group + 1, REG_WTR, 32'd3);
    traffic(group, SIZE_FIXED, 0, CHANNELS, -60, 1500);
    generate_on[group] = 1;
    wait_cycles(600);

    generate_on[group] = 0;
    first = make_packet(group, 30, 1500);
    first.fault[WRK] = FAULT_BIT;
    first.fault_word[WRK] = 3;
    arm_lane_failure(group, WRK, first, 20, 8'hFD);
    generate_on[group] = 1;
    wait_fired(2*group);
    wait_cycles(800);
    lane_up[2*group] = 8'hFF;
    wait_cycles(1200);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore");

    generate_on[group] = 0;
    second = make_packet(group, 31, 1500);
    second.fault[STB] = FAULT_BIT;
    second.fault_word[STB] = 3;
    arm_lane_failure(group, WRK, second, 20, 8'hFD);
    generate_on[group] = 1;
    wait_fired(2*group);
    wait_cycles(800);
    lane_up[2*group] = 8'hFF;
    wait_cycles(1200);

    if (first.delivered != 1)
      fail($sformatf("group %0d: continued packet with a bit error on the failed copy was not delivered with err", group));
    if (second.delivered != 2)
      fail($sformatf("group %0d: continued packet with a bit error only in the unused part of the standby was not delivered clean", group));
  endtask

  task automatic test_long_packets();
    power_up(READY_HIGH);
    identify();
    fork
      jumbo_failure(0, -480);
      jumbo_failure(1, 480);
      holdoff_failure(2);
      continued_with_bit_error(3);
    join

    // Every group fails once with the standby 480 words behind and once with it 480 words ahead
    fork
      jumbo_failure(0, 480);
      jumbo_failure(1, -480);
      jumbo_failure(2, 480);
      jumbo_failure(3, -480);
    join
    fork
      jumbo_failure(2, -480);
      jumbo_failure(3, 480);
    join
    drain();
    expect_reg(1, CNT_SWITCHES, 32'h4, 32'hFFFF_FFFF, "(switches)");
    expect_reg(2, CNT_SWITCHES, 32'h4, 32'hFFFF_FFFF, "(switches)");
    expect_reg(3, CNT_SWITCHES, 32'h6, 32'hFFFF_FFFF, "(switches)");
    expect_reg(4, CNT_SWITCHES, 32'h8, 32'hFFFF_FFFF, "(switches)");
    for (int group = 0; group < GROUPS; group++) begin
      expect_reg(group + 1, CNT_LOST, 32'h0, 32'hFFFF_FFFF, "(packets lost)");
      check_delivered_counter(group);
    end
  endtask

  // Corrupted stamps, cut and long packets, CRC errors

  task automatic corrupted_stamp_then_switch(int group);
    packet_t corrupted;
    int chan;
    start_case("corrupt_stamp_switch");
    chan = 9;
    stamp_next[group][chan] = stamp_case_delivered(2) - 10;
    traffic(group, SIZE_FIXED, 0, 1, -80, 64);
    chan_base[group] = chan;
    for (int k = 0; k < 11; k++)
      corrupted = make_packet(group, chan, 64);
    corrupted = make_packet(group, chan, 64);
    corrupted.fault[WRK] = FAULT_STAMP;
    corrupted.fault_stamp[WRK] = stamp_case_stamp(2);
    generate_on[group] = 1;

    wait_sent(corrupted, WRK);
    wait_cycles(60);
    command(group, CMD_FORCED);
    wait_cycles(600);
    expect_reg(group + 1, REG_SWITCH_GAP, 32'h1, 32'h3_FFFF, "(gap at a hitless switch)");
    command(group, CMD_CLEAR);
    wait_cycles(600);
    if (corrupted.delivered != 1)
      fail($sformatf("group %0d: packet with corrupted stamp and CRC32 error not delivered once with err", group));
  endtask

  // The delivered stamp is above 32,767, so its successor with bit 15 flipped is not new in either revision
  task automatic corrupted_stamp_then_degrade(int group);
    packet_t corrupted;
    packet_t jumbo;
    packet_t packet;
    int chan;
    start_case("corrupt_stamp_not_new");
    chan = 12;
    stamp_next[group][chan] = 32'h8064 - 10;
    write_reg(group + 1, REG_TICK, 32'd99);
    write_reg(group + 1, REG_DEGRADE, {16'd20, 16'd4});
    write_reg(group + 1, REG_WTR, 32'd10);
    traffic(group, SIZE_FIXED, 2, 1, 200, 128);
    chan_base[group] = chan;
    for (int k = 0; k < 11; k++)
      packet = make_packet(group, chan, 128);
    corrupted = make_packet(group, chan, 128);
    corrupted.fault[WRK] = FAULT_STAMP;
    corrupted.fault_stamp[WRK] = corrupted.stamp ^ 32'h8000;
    for (int k = 0; k < 6; k++)
      packet = make_packet(group, chan, 128);

    // Seven flagged words in a row reach the threshold of four in one window wherever a window edge falls
    jumbo = make_packet(group, chan, MAX_LEN);
    jumbo.fault[WRK] = FAULT_FLAG24;
    jumbo.fault_word[WRK] = 4;
    jumbo.fault_span[WRK] = 7;
    jumbo.intact_err = ERR_FREE;
    generate_on[group] = 1;

    wait_sent(jumbo, WRK);
    start_case("degrade_mid_packet");
    wait_cycles(150);
    expect_selection(group, 1, REQ_SD, "degrade inside a jumbo packet");
    wait_cycles(600);
    if (jumbo.delivered == 0 || jumbo.mismatch)
      fail($sformatf("group %0d: jumbo packet %0d not delivered whole across a degrade switch", group, jumbo.serial));
    else if (jumbo.max_gap < 100)
      fail($sformatf("group %0d: jumbo packet %0d shows no wait for the lagging standby (longest gap %0d cycles), so the degrade switch waited for its EOP",
                     group, jumbo.serial, jumbo.max_gap));
    if (corrupted.delivered != 1)
      fail($sformatf("group %0d: packet with stamp bit 15 flipped and a CRC32 error not delivered once with err", group));
    expect_reg(group + 1, CNT_RESYNCS, 32'h0, 32'hFFFF_FFFF, "(resyncs after a corrupted stamp)");

    wait_cycles(7000);
    expect_selection(group, 0, REQ_NR, "after degrade window and wait-to-restore");
    expect_reg(group + 1, CNT_SWITCHES, 32'h2, 32'hFFFF_FFFF, "(switches)");
  endtask

  task automatic cut_and_long_packets(int group);
    packet_t cut;
    packet_t longest;
    packet_t too_long;
    packet_t runt;
    packet_t glitched;
    packet_t after_cut;
    packet_t packet;

    start_case("cut_packet");
    start_case("too_long");
    write_reg(group + 1, REG_MAXLEN, 32'd2048);
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_HOLDOFF, 32'd100);
    traffic(group, SIZE_SHORT, 2, 8, 30);
    for (int k = 0; k < 4; k++)
      packet = make_packet(group, k, 128, 2);
    cut = make_packet(group, 1, 1024, 2);
    cut.fault[WRK] = FAULT_CUT;
    cut.fault_word[WRK] = 5;
    after_cut = make_packet(group, 2, 256, 0);
    for (int k = 0; k < 3; k++)
      packet = make_packet(group, k, 96, 2);
    longest = make_packet(group, 3, 2048, 2);
    too_long = make_packet(group, 4, 2200, 2);
    too_long.intact_err = ERR_ALWAYS;
    packet = make_packet(group, 4, 2080, 2);
    packet.intact_err = ERR_ALWAYS;
    packet = make_packet(group, 4, 64, 2);
    runt = make_packet(group, 5, 32, 2);
    runt.intact_err = ERR_ALWAYS;
    packet = make_stray(group, 2);
    packet = make_packet(group, 5, 64, 2);
    packet = make_stray(group, 1);
    packet = make_packet(group, 6, 64, 0);
    glitched = make_packet(group, 6, 1024, 2);
    glitched.intact_err = ERR_ALWAYS;
    arm_lane_failure(group, WRK, glitched, 10, 8'hFB);
    for (int k = 0; k < 3; k++)
      packet = make_packet(group, 7, 128, 2);
    generate_on[group] = 1;

    wait_fired(2*group);
    loss_window[group] = 1;
    wait_cycles(3);
    lane_up[2*group] = 8'hFF;
    wait_cycles(2);
    loss_window[group] = 0;
    wait_cycles(1500);

    if (cut.delivered != 1)
      fail($sformatf("group %0d: cut packet not delivered with err", group));
    if (after_cut.delivered != 2 || after_cut.mismatch)
      fail($sformatf("group %0d: packet whose SOP closed a cut packet not delivered whole and clean", group));
    if (longest.delivered != 2)
      fail($sformatf("group %0d: packet of exactly the largest length not delivered clean", group));
    if (too_long.delivered != 1)
      fail($sformatf("group %0d: packet over the largest length not delivered with err", group));
    if (glitched.delivered != 1)
      fail($sformatf("group %0d: packet cut by a lane glitch not delivered with err", group));
    expect_selection(group, 0, REQ_NR, "after a glitch shorter than hold-off");
    expect_reg(group + 1, CNT_WRK_TRUNCATED, 32'd5, 32'hFFFF_FFFF, "(working truncated)");
    expect_reg(group + 1, CNT_STB_TRUNCATED, 32'd3, 32'hFFFF_FFFF, "(standby truncated)");
    expect_reg(group + 1, CNT_SWITCHES, 32'd0, 32'hFFFF_FFFF, "(switches)");
  endtask

  task automatic crc_errors(int group);
    packet_t flagged;
    packet_t packet;
    traffic(group, SIZE_SHORT, 1, 16, -20);
    chan_base[group] = 16;
    for (int k = 0; k < 5; k++)
      packet = make_packet(group, 16 + k, 96, 1);
    flagged = make_packet(group, 20, 256, 1);
    flagged.fault[WRK] = FAULT_FLAG24;
    flagged.fault_word[WRK] = 2;
    flagged.intact_err = ERR_ALWAYS;
    packet = make_packet(group, 21, 256, 1);
    packet.fault[WRK] = FAULT_CRC24;
    packet.fault_word[WRK] = 3;
    packet = make_packet(group, 22, 256, 1);
    packet.fault[WRK] = FAULT_BIT;
    packet.fault_word[WRK] = 4;
    packet = make_packet(group, 23, 256, 1);
    packet.fault[STB] = FAULT_CRC24;
    packet.fault_word[STB] = 2;
    packet = make_packet(group, 24, 256, 1);
    packet.fault[STB] = FAULT_BIT;
    packet.fault_word[STB] = 5;
    packet = make_packet(group, 25, MAX_LEN, 1);
    packet = make_packet(group, 26, MAX_LEN + 32, 1);
    packet.intact_err = ERR_ALWAYS;
    for (int k = 0; k < 5; k++)
      packet = make_packet(group, 16 + k, 96, 1);
    generate_on[group] = 1;
    wait_cycles(3000);

    if (flagged.delivered != 1)
      fail($sformatf("group %0d: packet with a CRC24 error on one word not delivered with err", group));
    expect_reg(group + 1, CNT_WRK_CRC24, 32'd2, 32'hFFFF_FFFF, "(working CRC24 words)");
    expect_reg(group + 1, CNT_STB_CRC24, 32'd1, 32'hFFFF_FFFF, "(standby CRC24 words)");
    expect_reg(group + 1, CNT_WRK_CRC32, 32'd2, 32'hFFFF_FFFF, "(working CRC32 packets)");
    expect_reg(group + 1, CNT_STB_CRC32, 32'd2, 32'hFFFF_FFFF, "(standby CRC32 packets)");
    expect_reg(group + 1, CNT_WRK_TRUNCATED, 32'd1, 32'hFFFF_FFFF, "(working truncated)");
    expect_reg(group + 1, CNT_STB_TRUNCATED, 32'd1, 32'hFFFF_FFFF, "(standby truncated)");
    errored_stamp_ahead(group);
  endtask

  // A packet with a CRC32 error three past the delivered stamp must not commit, so the two stamps it skipped
  // still leave as new. Three packets to a channel put the errored ones in both prefetch slots.
  task automatic errored_stamp_ahead(int group);
    packet_t errored [4];
    packet_t packet;
    int unsigned skipped;
    bit [31:0] resyncs;
    start_case("errored_stamp_ahead");
    read_reg(group + 1, CNT_RESYNCS, resyncs);
    generate_on[group] = 0;
    for (int k = 0; k < 4; k++) begin
      skipped = stamp_next[group][16 + k];
      stamp_next[group][16 + k] = (skipped + 2) & 32'hFFFF;
      errored[k] = make_packet(group, 16 + k, 256, 1);
      errored[k].fault[WRK] = FAULT_BIT;
      errored[k].fault_word[WRK] = 3;
      errored[k].fault[STB] = FAULT_BIT;
      errored[k].fault_word[STB] = 3;
      stamp_next[group][16 + k] = skipped;
      packet = make_packet(group, 16 + k, 96, 1);
      packet = make_packet(group, 16 + k, 96, 1);
      stamp_next[group][16 + k] = (skipped + 3) & 32'hFFFF;
    end
    generate_on[group] = 1;
    wait_sent(packet, WRK);
    wait_sent(packet, STB);
    wait_cycles(300);
    foreach (errored[k])
      if (errored[k].delivered != 1)
        fail($sformatf("group %0d: packet %0d with a CRC32 error not delivered with err", group, errored[k].serial));
    expect_reg(group + 1, CNT_RESYNCS, resyncs, 32'hFFFF_FFFF, "(resyncs after errored packets ahead of the delivered stamp)");
  endtask

  // The working copy's SOP word of a 2,048-byte packet has a CRC24 error, and a working lane drops at word 30.
  // The switch closes the packet at once with err, and the lagging standby's own copy of it then leaves clean.
  task automatic sop_error_switch(int group);
    packet_t target;
    packet_t packet;
    int again_before;
    start_case("sop_error_switch");
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd800);
    write_reg(group + 1, REG_MAXLEN, 32'd9728);
    traffic(group, SIZE_SHORT, 2, 40, 0);
    chan_base[group] = 8;
    set_skew(group, 60);
    generate_on[group] = 1;
    wait_cycles(600);

    generate_on[group] = 0;
    target = make_packet(group, 50, 2048, 2);
    target.fault[WRK] = FAULT_FLAG24;
    target.fault_word[WRK] = 0;
    target.intact_err = ERR_FREE;
    for (int k = 0; k < 4; k++)
      packet = make_packet(group, 8 + k, 128, 2);
    again_before = redelivered[group];
    arm_lane_failure(group, WRK, target, 30, 8'hBF);
    generate_on[group] = 1;
    wait_fired(2*group);
    wait_cycles(600);
    expect_selection(group, 1, REQ_SF_W, "working lane down under a packet with a SOP error");
    if (target.delivered != 2 || redelivered[group] == again_before)
      fail($sformatf("group %0d: packet %0d with a CRC24 error on its SOP word was not closed with err at the switch and then delivered clean from the standby",
                     group, target.serial));
    lane_up[2*group] = 8'hFF;
    wait_cycles(2200);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore");
  endtask

  // Channel 60 starts its stamps again lower down eight times, in 64-byte packets 0 to 3 cycles apart, so each step
  // back is decided in the commit cycle of the packet before it or one to three cycles later, in both prefetch
  // slots. A step back is not new in either revision and resynchronizes. In catch-up it lies behind the delivered
  // stamp and is discarded as a duplicate instead.
  task automatic stamp_step_back(int group, int chan = 60, int unsigned first = 9000, bit in_catch_up = 0);
    packet_t back [8];
    packet_t packet;
    bit [31:0] resyncs;
    bit [31:0] duplicates;
    start_case("stamp_step_back");
    read_reg(group + 1, CNT_RESYNCS, resyncs);
    if (in_catch_up)
      read_reg(group + 1, CNT_DUPLICATES, duplicates);
    generate_on[group] = 0;
    stamp_next[group][chan] = first;
    packet = make_packet(group, chan, 64);
    packet = make_packet(group, chan, 64);
    foreach (back[k]) begin
      stamp_next[group][chan] = 800 - 100 * k;
      back[k] = make_packet(group, chan, 64, k / 2);
      back[k].may_lose = in_catch_up;
    end
    wait_sent(back[7], WRK);
    wait_sent(back[7], STB);
    wait_cycles(200);
    if (in_catch_up) begin
      foreach (back[k])
        if (back[k].deliveries != 0)
          fail($sformatf("group %0d chan %0d: step back to stamp %0d in catch-up left the group instead of being discarded",
                         group, chan, back[k].stamp));
      expect_reg(group + 1, CNT_RESYNCS, resyncs, 32'hFFFF_FFFF,
                 $sformatf("(resyncs at eight steps back of channel %0d in catch-up)", chan));
      expect_reg(group + 1, CNT_DUPLICATES, duplicates + 8, 32'hFFFF_FFFF,
                 $sformatf("(duplicates at eight steps back of channel %0d in catch-up)", chan));
    end else begin
      expect_reg(group + 1, CNT_RESYNCS, resyncs + 8, 32'hFFFF_FFFF,
                 $sformatf("(resyncs at eight steps back of channel %0d)", chan));
    end
  endtask

  // Channel 61 runs in triples of 64-byte packets: a clean one, one stamp further with a CRC32 error on both copies,
  // then that stamp again clean. The errored packet is one past the delivered stamp, so it commits, and the clean
  // repeat behind it is not new and resynchronizes. The errored packet is decided in the commit cycle of the packet
  // before it or up to three cycles later, and the triples put it in both prefetch slots. In catch-up the repeat
  // equals the delivered stamp and is discarded as a duplicate.
  task automatic errored_one_past(int group, int chan = 61, int unsigned first = 20000, bit in_catch_up = 0);
    packet_t errored [8];
    packet_t repeats [8];
    packet_t packet;
    int unsigned repeated;
    bit [31:0] resyncs;
    bit [31:0] duplicates;
    start_case("errored_one_past");
    read_reg(group + 1, CNT_RESYNCS, resyncs);
    if (in_catch_up)
      read_reg(group + 1, CNT_DUPLICATES, duplicates);
    generate_on[group] = 0;
    stamp_next[group][chan] = first;
    foreach (errored[k]) begin
      packet = make_packet(group, chan, 64, 2);
      repeated = stamp_next[group][chan];
      errored[k] = make_packet(group, chan, 64, k / 2);
      errored[k].fault[WRK] = FAULT_BIT;
      errored[k].fault_word[WRK] = 1;
      errored[k].fault[STB] = FAULT_BIT;
      errored[k].fault_word[STB] = 1;
      stamp_next[group][chan] = repeated;
      repeats[k] = make_packet(group, chan, 64);
      repeats[k].may_lose = in_catch_up;
    end
    wait_sent(repeats[7], WRK);
    wait_sent(repeats[7], STB);
    wait_cycles(200);
    foreach (errored[k])
      if (errored[k].delivered != 1)
        fail($sformatf("group %0d: packet %0d with a CRC32 error one past the delivered stamp not delivered with err",
                       group, errored[k].serial));
    if (in_catch_up) begin
      foreach (repeats[k])
        if (repeats[k].deliveries != 0)
          fail($sformatf("group %0d chan %0d: clean repeat of stamp %0d in catch-up left the group instead of being discarded",
                         group, chan, repeats[k].stamp));
      expect_reg(group + 1, CNT_RESYNCS, resyncs, 32'hFFFF_FFFF,
                 "(resyncs at clean repeats of eight errored packets one past the delivered stamp, in catch-up)");
      expect_reg(group + 1, CNT_DUPLICATES, duplicates + 8, 32'hFFFF_FFFF,
                 "(duplicates at clean repeats of eight errored packets one past the delivered stamp, in catch-up)");
    end else begin
      expect_reg(group + 1, CNT_RESYNCS, resyncs + 8, 32'hFFFF_FFFF,
                 "(resyncs at clean repeats of eight errored packets one past the delivered stamp)");
    end
  endtask

  // The steps back and the clean repeats with the standby selected, so that its own descriptor fetch makes every
  // decision in the cycle after a commit of the same channel. The traffic that sop_error_switch leaves running
  // ends catch-up during the wait, which the resyncs need.
  task automatic repeats_on_standby(int group);
    start_case("stamp_repeats_on_standby");
    command(group, CMD_FORCED);
    wait_cycles(1200);
    expect_reg(group + 1, REG_STATUS, 32'h0000_00A1, 32'h0000_04E1,
               "(standby selected under FS with catch-up over, before the steps back on the standby)");
    stamp_step_back(group);
    errored_one_past(group);
    command(group, CMD_CLEAR);
    wait_cycles(300);
    expect_selection(group, 0, REQ_NR, "after the steps back on the standby");
  endtask

  // A second forced switch right after the first round finds no traffic behind it, so catch-up counts only the words
  // of the rounds and runs through the second round on channels 62 and 63. Every step back and clean repeat there
  // is a duplicate, and no guard starts. Traffic on other channels then ends catch-up, and a third round on the same
  // channels resynchronizes at each of them, with stamps that go on from the delivered ones.
  task automatic repeats_in_catch_up(int group);
    start_case("stamp_repeats_in_catch_up");
    command(group, CMD_FORCED);
    wait_cycles(1200);
    expect_reg(group + 1, REG_STATUS, 32'h0000_04A1, 32'h0000_04E1,
               "(standby selected under FS with catch-up running, before the second round)");
    stamp_step_back(group, 62, 9000, 1);
    errored_one_past(group, 63, 20000, 1);
    expect_reg(group + 1, REG_STATUS, 32'h0000_04A1, 32'h0000_04E1, "(catch-up still running after the second round)");

    traffic(group, SIZE_SHORT, 1, 40, 0);
    chan_base[group] = 8;
    generate_on[group] = 1;
    wait_cycles(1200);
    expect_reg(group + 1, REG_STATUS, 32'h0000_00A1, 32'h0000_04E1, "(catch-up over before the third round)");
    stamp_step_back(group, 62, 9002);
    errored_one_past(group, 63, 20016);
    command(group, CMD_CLEAR);
    wait_cycles(300);
    expect_selection(group, 0, REQ_NR, "after the steps back in and after catch-up");
  endtask

  task automatic test_errors();
    power_up(READY_HIGH);
    identify();
    fork
      corrupted_stamp_then_switch(0);
      corrupted_stamp_then_degrade(1);
      cut_and_long_packets(2);
      crc_errors(3);
    join
    fork
      sop_error_switch(0);
      sop_error_switch(1);
      sop_error_switch(2);
      sop_error_switch(3);
    join
    fork
      begin
        stamp_step_back(0);
        errored_one_past(0);
      end
      begin
        stamp_step_back(1);
        errored_one_past(1);
      end
      begin
        stamp_step_back(2);
        errored_one_past(2);
      end
      begin
        repeats_on_standby(3);
        repeats_in_catch_up(3);
      end
    join
    drain();
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);
  endtask

  // Hold-off against the free standby buffer, and switching priorities

  // At line rate the selector never works off the hold-off backlog, so wait-to-restore must outlast it
  task automatic holdoff_limit(int group, int holdoff, bit beyond);
    start_case(beyond ? "holdoff_beyond" : "holdoff_inside");
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_HOLDOFF, 32'(holdoff));
    write_reg(group + 1, REG_WTR, 32'd800);
    traffic(group, SIZE_SHORT, 0, CHANNELS, -100);
    generate_on[group] = 1;
    wait_cycles(1500);

    if (beyond) begin
      mark_pending_may_lose(group);
      loss_window[group] = 1;
    end
    lane_up[2*group] = 8'hBF;
    wait_cycles(holdoff + 300);
    loss_window[group] = 0;
    wait_cycles(500);
    expect_selection(group, 1, REQ_SF_W, "after hold-off");
    lane_up[2*group] = 8'hFF;
    wait_cycles(1200);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore");
  endtask

  task automatic manual_and_restore(int group);
    start_case("manual_switch_restore");
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd1500);
    traffic(group, SIZE_MIX, 1, CHANNELS, 80);
    generate_on[group] = 1;
    wait_cycles(1000);

    command(group, CMD_MANUAL);
    wait_cycles(600);
    expect_selection(group, 1, REQ_MS, "manual switch");
    lane_up[2*group] = 8'hFE;
    wait_cycles(400);
    expect_selection(group, 1, REQ_SF_W, "working lane down under manual switch");
    expect_reg(group + 1, REG_STATUS, 32'h2, 32'h6, "(signal fail bits)");
    lane_up[2*group] = 8'hFF;
    wait_cycles(100);
    expect_selection(group, 1, REQ_MS, "working restored under manual switch");
    command(group, CMD_CLEAR);
    wait_cycles(600);
    expect_selection(group, 0, REQ_NR, "after clear");

    lane_up[2*group] = 8'hDF;
    wait_cycles(400);
    expect_selection(group, 1, REQ_SF_W, "working lane down");
    lane_up[2*group] = 8'hFF;
    wait_cycles(50);
    expect_reg(group + 1, REG_STATUS, 32'h221, 32'h2E1, "(standby in wait-to-restore)");
    wait_cycles(1500);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore");
    expect_reg(group + 1, CNT_SWITCHES, 32'd4, 32'hFFFF_FFFF, "(switches)");
  endtask

  task automatic lockout_and_double_failure(int group);
    packet_t flagged;
    packet_t cut;
    packet_t after_cut;
    start_case("lockout_double_failure");
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd50);
    traffic(group, SIZE_MIX, 1, CHANNELS, -60);
    generate_on[group] = 1;
    wait_cycles(1000);

    command(group, CMD_LOCKOUT);
    wait_cycles(300);
    expect_selection(group, 0, REQ_LO, "lockout");
    lane_up[2*group+1] = 8'h7F;
    wait_cycles(300);
    expect_selection(group, 0, REQ_LO, "standby lane down under lockout");
    lane_up[2*group+1] = 8'hFF;

    // No switch can follow a working lane drop under lockout, so the packet it cuts is closed with err
    generate_on[group] = 0;
    cut = make_packet(group, 30, 2048, 1);
    cut.intact_err = ERR_ALWAYS;
    arm_lane_failure(group, WRK, cut, 24, 8'hEF);
    generate_on[group] = 1;
    wait_fired(2*group);
    loss_window[group] = 1;
    wait_cycles(40);
    lane_up[2*group] = 8'hFF;
    wait_cycles(2);
    loss_window[group] = 0;
    wait_cycles(300);
    expect_selection(group, 0, REQ_LO, "working lane drop under lockout");
    if (cut.delivered != 1 || open_packet[group] == cut)
      fail($sformatf("group %0d: packet %0d cut by a working lane drop under lockout not closed with err",
                     group, cut.serial));

    // The working link stops sending a packet at word 6, and the next SOP closes it long after its last word was read
    generate_on[group] = 0;
    cut = make_packet(group, 31, 1024, 1);
    cut.fault[WRK] = FAULT_CUT;
    cut.fault_word[WRK] = 6;
    after_cut = make_packet(group, 32, 256, 4);
    generate_on[group] = 1;
    wait_sent(after_cut, WRK);
    wait_cycles(100);
    if (cut.delivered != 1 || after_cut.delivered != 2 || after_cut.mismatch)
      fail($sformatf("group %0d: packet %0d cut short on the active link not closed with err before the next one",
                     group, cut.serial));
    command(group, CMD_CLEAR);
    wait_cycles(300);
    expect_selection(group, 0, REQ_NR, "after clear");

    command(group, CMD_FORCED);
    wait_cycles(300);
    lane_up[2*group] = 8'hFB;
    wait_cycles(300);
    expect_selection(group, 1, REQ_FS, "working lane down under forced switch");
    lane_up[2*group] = 8'hFF;
    wait_cycles(400);
    command(group, CMD_CLEAR);
    wait_cycles(600);
    expect_selection(group, 0, REQ_NR, "after clear");

    mark_pending_may_lose(group);
    loss_window[group] = 1;
    lane_up[2*group] = 8'hFE;
    lane_up[2*group+1] = 8'hFE;
    wait_cycles(300);
    expect_selection(group, 0, REQ_SF_P, "both copies failed");
    expect_reg(group + 1, REG_STATUS, 32'h6, 32'h6, "(signal fail bits)");
    lane_up[2*group] = 8'hFF;
    lane_up[2*group+1] = 8'hFF;
    wait_cycles(50);
    loss_window[group] = 0;
    wait_cycles(400);
    expect_selection(group, 0, REQ_NR, "both copies restored");

    // Seven flagged words degrade the working copy and then the standby, in windows of 1,000 cycles
    write_reg(group + 1, REG_TICK, 32'd9);
    write_reg(group + 1, REG_DEGRADE, {16'd100, 16'd4});
    write_reg(group + 1, REG_WTR, 32'd10);
    generate_on[group] = 0;
    flagged = make_packet(group, 40, 512, 1);
    flagged.fault[WRK] = FAULT_FLAG24;
    flagged.fault_word[WRK] = 2;
    flagged.fault_span[WRK] = 7;
    flagged.intact_err = ERR_FREE;
    generate_on[group] = 1;
    wait_sent(flagged, WRK);
    wait_cycles(150);
    expect_selection(group, 1, REQ_SD, "working copy degraded");
    generate_on[group] = 0;
    flagged = make_packet(group, 41, 512, 1);
    flagged.fault[STB] = FAULT_FLAG24;
    flagged.fault_word[STB] = 2;
    flagged.fault_span[STB] = 7;
    flagged.intact_err = ERR_FREE;
    generate_on[group] = 1;
    wait_sent(flagged, STB);
    wait_cycles(50);
    expect_selection(group, 1, REQ_SD, "both copies degraded");
    expect_reg(group + 1, REG_STATUS, 32'h18, 32'h18, "(both copies degraded)");
    wait_cycles(3000);
    expect_selection(group, 0, REQ_NR, "degrade cleared on both copies");
    write_reg(group + 1, REG_DEGRADE, {16'd1000, 16'd16});
  endtask

  // The working copy, which a switch has just left, stays out of step with no traffic, so the return waits its
  // full 1,024 cycles. Then a hold-off of 100 ticks of 20 cycles lets a lane failure of 1,500 cycles pass and acts
  // on a longer one. Every group runs each step before the next, because the ring serves one frame at a time.
  task automatic idle_switching();
    bit [31:0] switches [GROUPS];
    bit [31:0] value;
    longint down_cycle;

    start_case("switch_wait_bound");
    for (int group = 0; group < GROUPS; group++)
      command(group, CMD_MANUAL);
    wait_cycles(600);
    for (int group = 0; group < GROUPS; group++)
      expect_selection(group, 1, REQ_MS, "manual switch to an idle standby");
    for (int group = 0; group < GROUPS; group++) begin
      command(group, CMD_CLEAR);
      expect_selection(group, 1, REQ_NR, "return waiting for an idle working copy");
    end
    wait_cycles(1100);
    for (int group = 0; group < GROUPS; group++)
      expect_selection(group, 0, REQ_NR, "return after the wait bound");

    start_case("holdoff_ticks");
    for (int group = 0; group < GROUPS; group++) begin
      write_reg(group + 1, REG_TICK, 32'd19);
      write_reg(group + 1, REG_HOLDOFF, 32'd100);
      write_reg(group + 1, REG_WTR, 32'd2);
      read_reg(group + 1, CNT_SWITCHES, switches[group]);
    end
    for (int group = 0; group < GROUPS; group++)
      lane_up[2*group] = 8'hF7;
    down_cycle = cycle;
    for (int group = 0; group < GROUPS; group++)
      expect_reg(group + 1, REG_STATUS, 32'h102, 32'h1E3, "(working failed, hold-off running)");
    wait_cycles(int'(down_cycle + 1500 - cycle));
    for (int group = 0; group < GROUPS; group++)
      lane_up[2*group] = 8'hFF;
    wait_cycles(300);
    for (int group = 0; group < GROUPS; group++) begin
      expect_selection(group, 0, REQ_NR, "after a lane failure shorter than the hold-off");
      read_reg(group + 1, CNT_SWITCHES, value);
      if (value != switches[group])
        fail($sformatf("group %0d: a lane failure of 1,500 cycles switched under a hold-off of 1,980 to 2,000 cycles", group));
    end
    for (int group = 0; group < GROUPS; group++)
      lane_up[2*group] = 8'hF7;
    wait_cycles(2300);
    for (int group = 0; group < GROUPS; group++)
      expect_selection(group, 1, REQ_SF_W, "after a lane failure longer than the hold-off");
    for (int group = 0; group < GROUPS; group++)
      lane_up[2*group] = 8'hFF;
    wait_cycles(1300);
    for (int group = 0; group < GROUPS; group++)
      expect_selection(group, 0, REQ_NR, "after wait-to-restore");
  endtask

  // One channel of short packets with 5 to 8 idle cycles before each SOP. The lanes of the active copy drop for one
  // to three cycles on the SOP word of a packet, which drops that packet on this copy alone. The other copy still
  // holds it, the standby 60 words ahead or, under a forced switch, the working copy 350 words ahead.
  task automatic sop_lane_drop(int group, bit forced);
    packet_t target;
    int copy;
    int last_span;
    start_case(forced ? "sop_lane_drop_forced" : "sop_lane_drop");
    copy = forced ? STB : WRK;
    last_span = forced ? 3 : 2;
    write_reg(group + 1, REG_TICK, 32'd99);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd1);
    traffic(group, SIZE_WORDS, 8, 1, forced ? 350 : -60);
    gap_min[group] = 5;
    min_words[group] = 2;
    max_words[group] = 5;
    generate_on[group] = 1;
    wait_cycles(800);
    if (forced) begin
      command(group, CMD_FORCED);
      wait_cycles(600);
      expect_selection(group, 1, REQ_FS, "forced switch");
    end

    for (int span = 1; span <= last_span; span++) begin
      generate_on[group] = 0;
      repeat (3)
        generate_one(group);
      target = schedule[group][schedule[group].size() - 1];
      arm_lane_failure(group, copy, target, 0, forced ? 8'hFD : 8'h7F, span);
      generate_on[group] = 1;
      wait_fired(2*group + copy);
      wait_cycles(1000);
      if (target.delivered != 2 || target.mismatch)
        fail($sformatf("group %0d: packet %0d dropped by a %0d-cycle lane drop on its SOP word on the %s copy was not delivered clean from the other copy",
                       group, target.serial, span, forced ? "standby" : "working"));
      expect_selection(group, forced, forced ? REQ_FS : REQ_NR, "after a lane drop on a SOP word");
    end

    if (forced) begin
      command(group, CMD_CLEAR);
      wait_cycles(600);
      expect_selection(group, 0, REQ_NR, "after clear");
    end
    generate_on[group] = 0;
  endtask

  // One channel of 64-byte packets. The copy that fails comes back ahead of the active copy, which still has to
  // deliver the packets that the failure dropped: the working copy 200 words ahead after wait-to-restore, or the
  // standby 350 words ahead when SF-P clears under a forced switch.
  task automatic return_after_short_failure(int group, bit forced);
    int spans [3];
    int link;
    start_case(forced ? "return_after_short_failure_forced" : "return_after_short_failure");
    link = forced ? 2*group + 1 : 2*group;
    spans = forced ? '{1, 60, 200} : '{40, 90, 150};
    write_reg(group + 1, REG_TICK, 32'd99);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd1);
    traffic(group, SIZE_FIXED, 2, 1, forced ? -350 : 200, 64);
    generate_on[group] = 1;
    wait_cycles(800);
    if (forced) begin
      command(group, CMD_FORCED);
      wait_cycles(600);
      expect_selection(group, 1, REQ_FS, "forced switch");
    end

    foreach (spans[k]) begin
      lane_up[link] = 8'h00;
      wait_cycles(spans[k]);
      lane_up[link] = 8'hFF;
      wait_cycles(1400);
      expect_selection(group, forced, forced ? REQ_FS : REQ_NR, "after the return to a copy back from a lane failure");
    end

    if (forced) begin
      command(group, CMD_CLEAR);
      wait_cycles(600);
      expect_selection(group, 0, REQ_NR, "after clear");
    end
    generate_on[group] = 0;
  endtask

  // Manual switch and return between copies in step, in every group. Both links carry packets of two to four words
  // with up to two idle cycles in front of each, so the active copy never runs dry, and the standby is at most 6 words
  // from the working copy. Each switch must then take effect within a packet or two, and STATUS must show it at the
  // read that follows the write, about 300 cycles later. The pairs of a group start 384 packets apart, which meets
  // the 9-bit descriptor index at four points 128 apart.
  task automatic manual_switches_in_step();
    int skews [GROUPS];
    int start;

    start_case("manual_switch_in_step");
    skews = '{4, -4, 6, -6};
    for (int group = 0; group < GROUPS; group++) begin
      traffic(group, SIZE_SHORT, 2, CHANNELS, skews[group]);
      generate_on[group] = 1;
    end
    wait_cycles(600);

    for (int group = 0; group < GROUPS; group++) begin
      start = pos[2*group];
      for (int pair = 0; pair < 4; pair++) begin
        while (pos[2*group] < start + 384 * pair)
          @(posedge clk);
        command(group, CMD_MANUAL);
        expect_selection(group, 1, REQ_MS, "manual switch to a standby in step");
        command(group, CMD_CLEAR);
        expect_selection(group, 0, REQ_NR, "return to a working copy in step");
      end
    end
  endtask

  // One channel of 1,024-byte packets at full link load, with the standby 40 words behind. A forced switch lands
  // inside a packet, so the selector looks for that packet on the standby and waits for it there. The standby's
  // lanes then drop at word 10 of the next packet for longer than the hold-off of 60 cycles, and the selector must
  // hold that packet open and continue it whole from working at the same offset.
  task automatic search_into_held_packet(int group);
    int switch_cycles [GROUPS];
    int ahead;
    int serial;
    packet_t held;
    bit [31:0] lost_before;

    start_case("holdoff_after_search");
    switch_cycles = '{209, 231, 253, 276};
    read_reg(group + 1, CNT_LOST, lost_before);
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_HOLDOFF, 32'd60);
    traffic(group, SIZE_FIXED, 0, 1, 40, 1024);
    chan_base[group] = 11;
    generate_on[group] = 1;
    wait_cycles(600);

    for (int round = 0; round < 4; round++) begin
      hold_ring();
      do
        @(negedge ring_clk);
      while (!early_in_core_cycle());

      // The packet after the one the switch lands in
      ahead = switch_cycles[group] + word_index[2*group];
      serial = pos[2*group];
      while (ahead >= 32) begin
        ahead -= 32;
        serial++;
      end
      while (schedule[group].size() < serial + 2)
        generate_one(group);
      held = schedule[group][serial + 1];
      arm_lane_failure(group, STB, held, 10, 8'hEF, 200);
      ring_busy = 0;
      command(group, CMD_FORCED);
      wait_fired(2*group + 1);
      wait_cycles(600);
      command(group, CMD_CLEAR);
      wait_cycles(600);
      expect_selection(group, 0, REQ_NR, $sformatf("clear after a standby drop in packet %0d", held.serial));

      if (held.delivered != 2 || held.mismatch || held.deliveries != 1)
        fail($sformatf("group %0d: packet %0d, started after a search on the standby 40 words behind and cut there, was not continued once and whole from working",
                       group, held.serial));
    end
    generate_on[group] = 0;
    set_skew(group, 0);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    write_reg(group + 1, REG_TICK, 32'd1124);
    expect_reg(group + 1, CNT_LOST, lost_before, 32'hFFFF_FFFF, "(packets lost, hold-off after a search)");
  endtask

  // One channel of 1,024-byte packets at full link load, with the standby 40 words behind. A forced switch lands
  // inside a packet and the selector looks for it on the standby, and a clear then takes the group back to working,
  // whose words wait 40 deep in its buffer. The working lanes drop after the SOP word of the last packet for 150
  // cycles, inside a hold-off of 400, so the selector meets that packet already cut while the fail is pending and
  // holds it open. The fail clears before the hold-off ends, so no switch follows, and the packet must leave with
  // err although no later packet arrives to push it out.
  task automatic held_sop_after_search(int group);
    packet_t held;
    bit [31:0] lost_before;
    bit [31:0] switches_before;

    start_case("holdoff_cleared_on_held_sop");
    read_reg(group + 1, CNT_LOST, lost_before);
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_HOLDOFF, 32'd400);
    traffic(group, SIZE_FIXED, 0, 1, 40, 1024);
    chan_base[group] = 13;
    generate_on[group] = 1;
    wait_cycles(600);

    command(group, CMD_FORCED);
    wait_cycles(300);
    expect_selection(group, 1, REQ_FS, "forced switch to a standby 40 words behind");
    command(group, CMD_CLEAR);
    wait_cycles(300);
    expect_selection(group, 0, REQ_NR, "clear back to a working copy 40 words ahead");
    read_reg(group + 1, CNT_SWITCHES, switches_before);

    generate_on[group] = 0;
    held = make_packet(group, 13, 1024);
    held.intact_err = ERR_ALWAYS;
    arm_lane_failure(group, WRK, held, 1, 8'hEF, 150);
    wait_fired(2*group);
    wait_cycles(450);
    if (held.delivered != 1)
      fail($sformatf("group %0d: packet %0d, held open after its SOP word by a working lane drop that cleared within the hold-off, had not left with err 450 cycles after the drop",
                     group, held.serial));

    wait_sent(held, STB);
    wait_cycles(200);
    expect_selection(group, 0, REQ_NR, "after a working lane drop that cleared within the hold-off");
    expect_reg(group + 1, CNT_SWITCHES, switches_before, 32'hFFFF_FFFF, "(switches, fail cleared within the hold-off)");
    expect_reg(group + 1, CNT_LOST, lost_before, 32'hFFFF_FFFF, "(packets lost, fail cleared within the hold-off)");
    set_skew(group, 0);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    write_reg(group + 1, REG_TICK, 32'd1124);
  endtask

  // Cycles a link needs for every packet made so far, idle cycles included
  function automatic int link_cycles_left(int link);
    int group;
    int left;
    packet_t packet;
    group = link / 2;
    left = pause[link];
    for (int serial = pos[link]; serial < schedule[group].size(); serial++) begin
      packet = schedule[group][serial];
      if (serial == pos[link])
        left += (gap_loaded[link] ? gap_left[link] : packet.gap) + packet.words - word_index[link] +
                (hole_taken[link] ? hole_left[link] : packet.hole_cycles);
      else
        left += packet.gap + packet.words + packet.hole_cycles;
    end
    return left;
  endfunction

  // Both links carry packets of two to eight words with up to six idle cycles in front of each, the standby 100
  // words ahead. Under a forced switch the working lanes fail inside a packet and stay down, and lockout then takes
  // the group back to the failed working copy. Lockout takes the standby out of service, so the switch must land at
  // once and not wait for the working copy to come in step, which it never does while its lanes are down. A 64-word
  // packet is placed on the standby so that the switch lands near its word 32. It is closed with err, and it and
  // the packets behind it that the working copy dropped are lost.
  task automatic lockout_onto_failed_working(int group);
    int switch_cycles [GROUPS];
    longint edge_cycle;
    longint down_cycle;
    longint up_cycle;
    longint bound;
    int dropped;
    bit [31:0] status;
    bit [31:0] lost_before;
    packet_t cut;

    start_case("lockout_onto_failed_working");
    switch_cycles = '{209, 231, 253, 276};
    read_reg(group + 1, CNT_LOST, lost_before);
    write_reg(group + 1, REG_TICK, 32'd99);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd3);
    traffic(group, SIZE_WORDS, 6, 16, -100);
    min_words[group] = 2;
    max_words[group] = 8;
    generate_on[group] = 1;
    wait_cycles(800);

    command(group, CMD_FORCED);
    down_cycle = cycle + 3000;
    wait_cycles(300);
    expect_selection(group, 1, REQ_FS, "forced switch before the working lanes fail");

    // We drop the working lanes at word 1 of a packet, not between packets. The tracker then sees a cut packet last
    // and holds its in-step flag low, so the lockout lands at once only if the selector takes the signal fail into
    // account. After a drop between packets the flag stays as the last whole packet left it, which hides that check.
    wait_cycles(int'(down_cycle - cycle));
    while (schedule[group].size() < pos[2*group] + 2)
      generate_one(group);
    arm_lane_failure(group, WRK, schedule[group][pos[2*group] + 1], 1, 8'hFE);
    wait_fired(2*group);
    down_cycle = trigger_cycle[2*group];
    wait_cycles(300);
    expect_reg(group + 1, REG_STATUS, 32'h0A3, 32'h3FF, "(working failed under a forced switch)");
    wait_cycles(int'(down_cycle + 2000 - cycle));

    // Lockout on a ring edge early in a core cycle, so that it takes effect on the word that the standby link
    // sends switch_cycles after that edge, give or take two. The group's last word must leave the egress within
    // 20 cycles of that word, which covers the 15 cycles of latency, the two of the ring timing and the cycle a
    // switch may wait after a finish.
    hold_ring();
    do
      @(negedge ring_clk);
    while (!early_in_core_cycle());
    edge_cycle = cycle;
    bound = edge_cycle + switch_cycles[group] + 20;
    generate_on[group] = 0;
    cut = make_packet(group, 5, 2048, switch_cycles[group] - 33 - link_cycles_left(2*group + 1));
    generate_on[group] = 1;
    ring_busy = 0;
    command(group, CMD_LOCKOUT);
    read_reg(group + 1, REG_STATUS, status);
    if ((status & 32'h3FF) != 32'h0E2)
      fail($sformatf("group %0d: STATUS %08h at the first read after lockout onto a failed working copy, %0d cycles after the command's ring edge, expected 0e2 in bits 9:0",
                     group, status, cycle - edge_cycle));
    wait_cycles(700);
    if (last_word_cycle[group] > bound)
      fail($sformatf("group %0d: words still left the egress %0d cycles after the ring edge of lockout onto a failed working copy, more than %0d",
                     group, last_word_cycle[group] - edge_cycle, bound - edge_cycle));
    expect_selection(group, 0, REQ_LO, "under lockout with the working lanes down");

    // Only packets whose SOP the working copy dropped may be lost
    @(negedge clk);
    up_cycle = cycle + 1;
    dropped = 0;
    foreach (schedule[group][serial])
      if (schedule[group][serial].sop_cycle[WRK] >= down_cycle && schedule[group][serial].sop_cycle[WRK] < up_cycle &&
          schedule[group][serial].delivered == 0) begin
        schedule[group][serial].may_lose = 1;
        dropped++;
      end
    lane_up[2*group] = 8'hFF;
    note($sformatf("group %0d: %0d packets dropped by the working copy and not delivered before lockout", group, dropped));
    wait_cycles(400);
    if (cut.delivered != 1 || cut.deliveries != 1)
      fail($sformatf("group %0d: packet %0d, in progress on the standby at lockout onto a failed working copy, not closed once with err after the working lanes came back",
                     group, cut.serial));
    expect_selection(group, 0, REQ_LO, "under lockout with the working lanes back");

    command(group, CMD_CLEAR);
    wait_cycles(600);
    expect_reg(group + 1, REG_STATUS, 32'h0, 32'h3FF, "(clear after lockout onto a failed working copy)");
    expect_reg(group + 1, CNT_LOST, lost_before, 32'hFFFF_FFFF, "(packets lost, lockout onto a failed working copy)");
    generate_on[group] = 0;
  endtask

  // A packet that leaves the egress less than 8 cycles after the standby link sent its SOP was read from the
  // working copy, because the path through the standby takes at least 11
  function automatic packet_t first_from_working(int group, longint since);
    foreach (schedule[group][serial]) begin
      packet_t packet;
      packet = schedule[group][serial];
      if (packet.sop_cycle[WRK] >= since && packet.sop_cycle[STB] >= 0 && packet.egress_sop_cycle >= 0 &&
          packet.egress_sop_cycle - packet.sop_cycle[STB] < 8)
        return packet;
    end
    return null;
  endfunction

  // One channel of two- to four-word packets at 0.6 load, the standby lag words behind. The working lanes fail for
  // 600 cycles, and 250 cycles after they come back, while the return still waits for the standby to reach the
  // working copy's first packet after lane-up, lane 7 drops for span cycles. That copy has then missed the packets
  // of the drop, so the return must wait on for its first packet after the second lane-up. Under a hold-off the
  // short drop is no new request at all, and with hold-off 0 it withdraws the return until a new wait-to-restore
  // has run. The standby never fails, so every packet must leave clean exactly once.
  //
  // The four groups run side by side, each shifted by 875 cycles, and a group holds the ring from lane-up until its
  // STATUS read after the drop is back. The read then samples the group within about 100 cycles of the drop, well
  // before the return, and the shift keeps every other group's frames out of that window.
  task automatic return_drop_while_waiting(int group, int holdoff, int span, int lag, int rounds, int shift);
    longint start;
    longint round_start;
    longint up_cycle;
    longint drop_cycle;
    int first_serial;
    int unclean;
    packet_t back;
    bit [31:0] status;
    bit [31:0] lost_before;
    bit [31:0] switches_before;

    start_case("return_drop_while_waiting");
    start = cycle + 8000 + shift;
    write_reg(group + 1, REG_TICK, 32'd99);
    write_reg(group + 1, REG_HOLDOFF, 32'(holdoff));
    write_reg(group + 1, REG_WTR, 32'd1);
    read_reg(group + 1, CNT_LOST, lost_before);
    read_reg(group + 1, CNT_SWITCHES, switches_before);
    traffic(group, SIZE_WORDS, 4, 1, lag);
    min_words[group] = 2;
    max_words[group] = 4;
    first_serial = schedule[group].size();
    generate_on[group] = 1;
    if (cycle > start - 1000)
      fail($sformatf("group %0d: setup for the lane drops while a return waits ended %0d cycles before the first round, less than 1,000",
                     group, start - cycle));

    for (int round = 0; round < rounds; round++) begin
      round_start = start + 3500 * round;
      wait_cycles(int'(round_start - cycle));
      lane_up[2*group] = 8'h00;
      wait_cycles(600);
      lane_up[2*group] = 8'hFF;
      up_cycle = cycle;
      hold_ring();
      wait_cycles(int'(round_start + 850 - cycle));
      drop_cycle = cycle;
      lane_up[2*group] = 8'h7F;
      wait_cycles(span);
      lane_up[2*group] = 8'hFF;
      ring_busy = 0;
      read_reg(group + 1, REG_STATUS, status);
      if (holdoff > 0 && (status[0] != 1'b1 || status[7:5] != REQ_NR))
        fail($sformatf("group %0d: STATUS %08h after a %0d-cycle lane drop under hold-off %0d in round %0d, while the return to working waits, expected the standby active and request 0",
                       group, status, span, holdoff, round + 1));
      if (holdoff == 0 && (status[0] != 1'b1 || (status[7:5] != REQ_NR && status[7:5] != REQ_WTR)))
        fail($sformatf("group %0d: STATUS %08h after a %0d-cycle lane drop under hold-off 0 in round %0d, while the return to working waits, expected the standby active and request 0 or 1",
                       group, status, span, round + 1));

      wait_cycles(int'(round_start + 3000 - cycle));
      back = first_from_working(group, up_cycle);
      if (back == null)
        fail($sformatf("group %0d: round %0d never returned to working after wait-to-restore, lane drop of %0d cycles under hold-off %0d",
                       group, round + 1, span, holdoff));
      else if (back.sop_cycle[WRK] < drop_cycle)
        fail($sformatf("group %0d: round %0d returned to working by packet %0d, which the working link sent %0d cycles after lane-up and before the %0d-cycle lane drop, with the standby %0d words behind",
                       group, round + 1, back.serial, back.sop_cycle[WRK] - up_cycle, span, lag));
      else
        note($sformatf("group %0d: back on working in round %0d from packet %0d, sent %0d cycles after the lane drop, which left the egress %0d cycles after it",
                       group, round + 1, back.serial, back.sop_cycle[WRK] - drop_cycle, back.egress_sop_cycle - drop_cycle));
    end
    generate_on[group] = 0;

    wait_cycles(1000);
    unclean = 0;
    for (int serial = first_serial; serial < schedule[group].size(); serial++)
      if (schedule[group][serial].sop_cycle[STB] >= 0 &&
          (schedule[group][serial].delivered != 2 || schedule[group][serial].deliveries != 1)) begin
        if (unclean == 0)
          fail($sformatf("group %0d: packet %0d left %0d times, last %s, with a lane drop on the working copy while its return waits",
                         group, serial, schedule[group][serial].deliveries,
                         schedule[group][serial].delivered == 2 ? "clean" : "with err or not at all"));
        unclean++;
      end
    if (unclean > 1)
      fail($sformatf("group %0d: %0d packets not delivered clean exactly once with a lane drop on the working copy while its return waits",
                     group, unclean));
    expect_reg(group + 1, REG_STATUS, 32'h0, 32'h7FF, "(after lane drops while a return waits)");
    expect_reg(group + 1, CNT_SWITCHES, switches_before + 32'(2 * rounds), 32'hFFFF_FFFF,
               "(switches, lane drops while a return waits)");
    expect_reg(group + 1, CNT_LOST, lost_before, 32'hFFFF_FFFF, "(packets lost, lane drops while a return waits)");
  endtask

  task automatic test_holdoff();
    bit [31:0] value;
    bit [31:0] lost_before [GROUPS];
    int missing;
    power_up(READY_HIGH);
    identify();
    fork
      holdoff_limit(0, 340, 0);
      holdoff_limit(1, 480, 1);
      manual_and_restore(2);
      lockout_and_double_failure(3);
    join
    drain();

    expect_reg(1, CNT_LOST, 32'h0, 32'hFFFF_FFFF, "(packets lost, hold-off inside)");
    expect_reg(1, REG_EVENTS, 32'h0, 32'h12, "(loss and stamp gap, hold-off inside)");
    missing = missing_packets(1);
    if (missing == 0)
      fail("group 1: hold-off beyond the free standby buffer lost no packet");
    read_reg(2, CNT_LOST, value);
    if (value < 32'(missing) || value > 32'(missing + delivered_err[1]))
      fail($sformatf("group 1: %0d packets counted lost, %0d missing at the egress and %0d delivered with err",
                     value, missing, delivered_err[1]));
    expect_reg(2, REG_EVENTS, 32'h2, 32'h2, "(packets lost, hold-off beyond)");
    if (revision >= 2) begin
      expect_reg(2, REG_STATUS, 32'h1_0000, 32'h1_0000, "(stamp gap flag)");
      expect_reg(2, REG_EVENTS, 32'h10, 32'h10, "(stamp gap event)");
    end else begin
      expect_reg(2, REG_STATUS, 32'h0, 32'h1_0000, "(reserved stamp gap flag)");
      expect_reg(2, REG_EVENTS, 32'h0, 32'h10, "(reserved stamp gap event)");
    end
    read_reg(2, REG_EVENTS, value);
    write_reg(2, REG_EVENTS, value);
    expect_reg(2, REG_EVENTS, 32'h0, 32'h1F, "(events cleared)");
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);

    idle_switching();

    for (int group = 0; group < GROUPS; group++)
      read_reg(group + 1, CNT_LOST, lost_before[group]);
    fork
      sop_lane_drop(0, 0);
      sop_lane_drop(1, 1);
      return_after_short_failure(2, 0);
      return_after_short_failure(3, 1);
    join
    drain();

    // Every copy of every group once more behind a lane drop of its own
    fork
      return_after_short_failure(0, 0);
      return_after_short_failure(1, 1);
      return_after_short_failure(2, 1);
      return_after_short_failure(3, 0);
    join
    drain();
    fork
      return_after_short_failure(0, 1);
      return_after_short_failure(1, 0);
      lockout_onto_failed_working(2);
      begin
        held_sop_after_search(3);
        lockout_onto_failed_working(3);
      end
    join
    drain();
    fork
      search_into_held_packet(3);
      lockout_onto_failed_working(0);
      lockout_onto_failed_working(1);
    join
    drain();
    for (int group = 0; group < GROUPS; group++) begin
      expect_reg(group + 1, CNT_LOST, lost_before[group], 32'hFFFF_FFFF, "(packets lost to short lane drops)");
      check_delivered_counter(group);
    end

    manual_switches_in_step();
    drain();
    for (int group = 0; group < GROUPS; group++) begin
      expect_reg(group + 1, CNT_LOST, lost_before[group], 32'hFFFF_FFFF, "(packets lost to manual switches in step)");
      check_delivered_counter(group);
    end

    // Lane drops on the working copy while its return waits
    fork
      return_drop_while_waiting(0, 2, 5, 400, 3, 0);
      return_drop_while_waiting(1, 2, 1, 300, 3, 875);
      return_drop_while_waiting(2, 0, 1, 300, 3, 1750);
      return_drop_while_waiting(3, 3, 20, 450, 3, 2625);
    join
    drain();
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);
  endtask

  // Long egress stalls

  task automatic stall(int cycles);
    for (int group = 0; group < GROUPS; group++) begin
      mark_pending_may_lose(group);
      loss_window[group] = 1;
    end
    stall_left = cycles;
    wait_cycles(cycles);
  endtask

  // The stall ends once the working buffer of the group has turned away about 80 words
  task automatic stall_until_dropped(int group, int limit);
    longint backlog;
    for (int other = 0; other < GROUPS; other++) begin
      mark_pending_may_lose(other);
      loss_window[other] = 1;
    end
    backlog = sent_words[2*group] - group_words[group];
    stall_left = limit;
    while (stall_left > 0 && sent_words[2*group] - group_words[group] - backlog < 590)
      @(posedge clk);
    if (stall_left == 0)
      fail($sformatf("group %0d: working buffer not full after a %0d-cycle stall", group, limit));
    stall_left = 0;
  endtask

  task automatic end_loss_window(int cycles);
    wait_cycles(cycles);
    for (int group = 0; group < GROUPS; group++)
      loss_window[group] = 0;
  endtask

  // A glitch shorter than the hold-off drops two packets on the working link alone, each on a channel of its own.
  // A later packet on the first one's channel makes it stale while the tracker holds it, the second stays new.
  task automatic catchup_after_found_packet(int group);
    packet_t stale;
    packet_t found;
    packet_t follower;
    start_case("catchup_end");
    write_reg(group + 1, REG_HOLDOFF, 32'd60);
    chan_span[group] = 48;
    pause[2*group] += 150;
    wait_cycles(1500);

    generate_on[group] = 0;
    stale = make_packet(group, 61, 256, 2);
    stale.may_lose = 1;
    found = make_packet(group, 60, 256, 2);
    for (int k = 0; k < 5; k++)
      generate_one(group);
    schedule[group][found.serial + 1].gap = 6;
    follower = make_packet(group, 61, 128, 2);
    arm_lane_failure(group, WRK, stale, 0, 8'hFE);
    generate_on[group] = 1;
    wait_fired(2*group);
    wait_sent(found, WRK);
    wait_cycles(found.words + 1);
    lane_up[2*group] = 8'hFF;

    // The standby's first new packet is a found one, so the packet cut by the failure closes with err and comes again later
    wait_sent(found, STB);
    wait_cycles(150);
    lane_up[2*group] = 8'hF7;
    allow_cut_in_progress(group, WRK, cycle);
    wait_cycles(1500);
    expect_selection(group, 1, REQ_SF_W, "working lane down with a packet found on the standby");
    if (found.delivered != 2)
      fail($sformatf("group %0d: packet %0d dropped on the working link was not delivered from the lagging standby",
                     group, found.serial));
    if (stale.delivered > 0)
      fail($sformatf("group %0d: packet %0d delivered although a later packet of its channel had left", group, stale.serial));
    lane_up[2*group] = 8'hFF;
    wait_cycles(1500);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore");
  endtask

  // Every group fails its working lanes for 3,000 cycles with the standby 300 to 450 cycles behind, and the egress
  // stalls for the last 560 of them. The working copy then returns ahead of a standby that still holds the stall's
  // backlog, so its buffer fills and heads are discarded out of window while the return waits. The standby holds
  // every packet that the working copy lacks, so none may be lost.
  task automatic return_over_backlog(int stall_cycles);
    int lags [GROUPS];
    bit [31:0] lost_before [GROUPS];
    longint down_cycle;
    start_case("return_over_backlog");
    lags = '{300, 350, 400, 450};
    for (int group = 0; group < GROUPS; group++) begin
      write_reg(group + 1, REG_TICK, 32'd99);
      write_reg(group + 1, REG_HOLDOFF, 32'd0);
      write_reg(group + 1, REG_WTR, 32'd1);
      read_reg(group + 1, CNT_LOST, lost_before[group]);
    end
    for (int group = 0; group < GROUPS; group++) begin
      traffic(group, SIZE_WORDS, 1, 16, lags[group]);
      gap_min[group] = 1;
      min_words[group] = 3;
      max_words[group] = 5;
      generate_on[group] = 1;
    end
    wait_cycles(800);

    for (int group = 0; group < GROUPS; group++)
      lane_up[2*group] = 8'h00;
    down_cycle = cycle;
    wait_cycles(600);
    for (int group = 0; group < GROUPS; group++)
      expect_selection(group, 1, REQ_SF_W, "working lanes down");
    while (cycle < down_cycle + 3000 - stall_cycles)
      @(posedge clk);
    stall_left = stall_cycles;
    wait_cycles(stall_cycles);
    for (int group = 0; group < GROUPS; group++)
      lane_up[2*group] = 8'hFF;

    wait_cycles(3500);
    for (int group = 0; group < GROUPS; group++)
      expect_selection(group, 0, REQ_NR, "after a return behind the standby's backlog");
    drain();
    for (int group = 0; group < GROUPS; group++) begin
      expect_reg(group + 1, CNT_LOST, lost_before[group], 32'hFFFF_FFFF, "(packets lost in a return behind a backlog)");
      check_delivered_counter(group);
    end
  endtask

  task automatic test_stall();
    bit [31:0] truncated_before;
    bit [31:0] truncated;
    bit [31:0] dropped_before;
    bit [31:0] dropped;
    int err_before;
    int short_before;
    int missing_before;

    power_up(READY_HIGH);
    identify();
    for (int group = 0; group < GROUPS; group++) begin
      write_reg(group + 1, REG_TICK, 32'd0);
      write_reg(group + 1, REG_WTR, 32'd800);
    end
    traffic(0, SIZE_SHORT, 2, CHANNELS, 200);
    traffic(1, SIZE_MIX, 8, CHANNELS, 200);
    traffic(2, SIZE_MIX, 8, CHANNELS, -100);
    traffic(3, SIZE_SHORT, 2, CHANNELS, 450);
    for (int group = 0; group < GROUPS; group++)
      generate_on[group] = 1;
    wait_cycles(1500);

    // Fixed times: group 0 fails about 600 cycles after a 2 us stall, groups 2 and 3 switch by command
    start_case("stall_then_fail");
    stall(700);
    end_loss_window(2500);
    wait_cycles(500);
    stall(2250);
    command(3, CMD_FORCED);
    wait_cycles(300);
    lane_up[0] = 8'hEF;
    command(2, CMD_FORCED);
    end_loss_window(2500);
    expect_selection(0, 1, REQ_SF_W, "working lane down after the stall");
    expect_selection(3, 1, REQ_FS, "forced switch after the stall");
    lane_up[0] = 8'hFF;
    command(2, CMD_CLEAR);
    command(3, CMD_CLEAR);
    wait_cycles(1500);
    expect_selection(0, 0, REQ_NR, "after wait-to-restore");

    // Both links of group 1 send 63-word packets every cycle, so its active buffer fills inside a packet
    // unless the fill meets a packet boundary (about 2 stalls in 63), and then a second stall is taken
    start_case("long_stall");
    start_case("stall_overflow");
    truncated = 0;
    for (int attempt = 0; attempt < 2 && truncated == 0; attempt++) begin
      size_mode[1] = SIZE_FIXED;
      fixed_size[1] = 2000;
      gap_max[1] = 0;
      wait_cycles(200 + 37 * attempt);
      read_reg(2, CNT_WRK_TRUNCATED, truncated_before);
      read_reg(2, CNT_LOST, dropped_before);
      err_before = delivered_err[1];
      short_before = delivered_short[1];
      stall(700);
      gap_max[1] = 64;
      end_loss_window(2500);
      wait_cycles(500);
      read_reg(2, CNT_WRK_TRUNCATED, truncated);
      read_reg(2, CNT_LOST, dropped);
      truncated -= truncated_before;
      if (dropped == dropped_before)
        fail("group 1: no whole packet dropped and counted in a 700-cycle stall at line rate");
      if (delivered_short[1] - short_before != int'(truncated))
        fail($sformatf("group 1: %0d packets counted truncated in the stall, %0d delivered cut short",
                       truncated, delivered_short[1] - short_before));
      if (delivered_err[1] - err_before != int'(truncated))
        fail($sformatf("group 1: %0d packets delivered with err after the stall, %0d truncated",
                       delivered_err[1] - err_before, truncated));
      if (truncated == 0)
        note("group 1: the buffer filled at a packet boundary, so the stall is taken again");
    end
    if (truncated == 0)
      fail("group 1: no open packet truncated in two stalls at line rate");

    // Group 0 fails once the selector has passed packets that its working buffer dropped and the standby still holds
    start_case("stall_then_fail_found");
    read_reg(1, CNT_LOST, dropped_before);
    missing_before = missing_packets(0);
    jump_armed[0] = 1;
    stall_until_dropped(0, 2250);
    for (int waited = 0; waited < 3000 && jump_cycle[0] < 0; waited++)
      @(posedge clk);
    if (jump_cycle[0] < 0)
      fail("group 0: no packet dropped in the stall is missing from the egress");
    wait_cycles(100);
    lane_up[0] = 8'hEF;
    end_loss_window(2500);
    expect_selection(0, 1, REQ_SF_W, "working lane down after the stall");
    lane_up[0] = 8'hFF;
    wait_cycles(1500);
    expect_selection(0, 0, REQ_NR, "after wait-to-restore");

    catchup_after_found_packet(3);
    drain();

    read_reg(1, CNT_LOST, dropped);
    if (int'(dropped - dropped_before) <= missing_packets(0) - missing_before)
      fail($sformatf("group 0: %0d packets dropped at the working ingress and %0d missing, so none was found on the standby",
                     dropped - dropped_before, missing_packets(0) - missing_before));
    if (missing_packets(1) == 0)
      fail("group 1: no packet was dropped during the egress stalls");
    expect_reg(2, CNT_LOST, 32'(missing_packets(1)), 32'hFFFF_FFFF, "(whole packets dropped in the stalls)");
    expect_reg(2, CNT_WRK_TRUNCATED, 32'(delivered_short[1]), 32'hFFFF_FFFF, "(packets truncated in the stalls)");
    for (int group = 0; group < GROUPS; group++) begin
      check_delivered_counter(group);
      read_reg(group + 1, CNT_OUT_OF_WINDOW, dropped);
      if (dropped == 0)
        fail($sformatf("group %0d: no standby head counted out of window after stalls of up to 2,250 cycles", group));
      expect_reg(group + 1, REG_EVENTS, 32'h8, 32'h8, "(standby out of window)");
    end

    return_over_backlog(560);
  endtask

  // Ring frames, attention, registers, sinks that hold ready

  task automatic test_ring();
    bit [31:0] value;
    int status;
    bit attention;
    bit answered;

    longint segments_before;
    int scratch_hops [3];

    // Reset values first, because traffic moves the counters
    power_up(READY_AFTER_VALID);
    identify();
    for (int group = 0; group < GROUPS; group++)
      check_reset_values(group);
    expect_reg(PACKER, CNT_SEGMENTS, 32'h0, 32'hFFFF_FFFF, "(counter after reset)");
    expect_reg(PACKER, CNT_STALLS, 32'h0, 32'hFFFF_FFFF, "(counter after reset)");
    for (int group = 0; group < GROUPS; group++)
      expect_reg(PACKER, CNT_GROUP_WORDS + 8'(group), 32'h0, 32'hFFFF_FFFF, "(counter after reset)");

    // The sink raises eg_ready only after it sees valid, which halves the bus, and a run of jumbo packets
    // would then fill a buffer, so packets stay at 2,048 bytes or less
    start_case("ready_after_valid");
    segments_before = egress_segments;
    for (int group = 0; group < GROUPS; group++) begin
      traffic(group, SIZE_MIX, 60, CHANNELS, group % 2 == 0 ? 50 : -50);
      largest_size[group] = 2048;
      generate_on[group] = 1;
    end

    expect_reg(HEAD, REG_ID, 32'h4800_0000);
    expect_reg(PACKER, REG_ID, 32'h5000_0000);
    check_scratch(HEAD);
    check_scratch(PACKER);
    for (int group = 0; group < GROUPS; group++)
      check_scratch(group + 1);
    if (egress_segments - segments_before < 1000)
      fail($sformatf("only %0d segments left the egress for a sink that raises ready after valid",
                     egress_segments - segments_before));

    write_reg(2, REG_HOLDOFF, 32'h0000_ABCD);
    expect_reg(2, REG_HOLDOFF, 32'h0000_ABCD);
    write_reg(2, REG_HOLDOFF, 32'h0);
    write_reg(2, REG_WTR, 32'h0000_1234);
    expect_reg(2, REG_WTR, 32'h0000_1234);
    write_reg(2, REG_TICK, 32'h0000_0FED);
    expect_reg(2, REG_TICK, 32'h0000_0FED);
    write_reg(2, REG_DEGRADE, 32'h1357_2468);
    expect_reg(2, REG_DEGRADE, 32'h1357_2468);
    write_reg(2, REG_DEGRADE, {16'd1000, 16'd16});
    write_reg(2, REG_MAXLEN, 32'd9000);
    expect_reg(2, REG_MAXLEN, 32'd9000);
    write_reg(2, REG_MAXLEN, 32'd9728);
    write_reg(2, REG_ATTN_MASK, 32'h0000_001F);
    expect_reg(2, REG_ATTN_MASK, 32'h0000_001F);
    write_reg(2, REG_ATTN_MASK, 32'h0000_0012);
    write_reg(2, REG_WTR, 32'd300);
    write_reg(2, REG_TICK, 32'd1124);

    start_case("frame_to_missing_address");
    expect_frame_status(0, 1, 8'h0C, ST_NO_ADDRESS, "read of an unused group address");
    expect_frame_status(1, 2, 8'h1D, ST_NO_ADDRESS, "write of an unused group address");
    expect_frame_status(0, 4, 8'hFF, ST_NO_ADDRESS, "read of an unused group address");
    expect_frame_status(0, PACKER, 8'h03, ST_NO_ADDRESS, "read of an unused packer address");
    expect_frame_status(0, PACKER, 8'h16, ST_NO_ADDRESS, "read of an unused packer address");
    expect_frame_status(0, HEAD, 8'h04, ST_NO_ADDRESS, "read of an unused head address");
    // A write next to SCRATCH answers status 2 and must not reach SCRATCH either
    scratch_hops = '{HEAD, 1, PACKER};
    foreach (scratch_hops[k]) begin
      int hop;
      hop = scratch_hops[k];
      write_reg(hop, REG_SCRATCH, 32'h3C3C_00FF);
      for (int bit_index = 5; bit_index < 8; bit_index++)
        expect_frame_status(1, hop, REG_SCRATCH | 8'(1 << bit_index), ST_NO_ADDRESS, "write of an unused address",
                            32'hFFFF_0000);
      expect_reg(hop, REG_SCRATCH, 32'h3C3C_00FF, 32'hFFFF_FFFF, "(after writes to unused addresses)");
      write_reg(hop, REG_SCRATCH, 32'h0);
    end
    for (int bit_index = 2; bit_index < 8; bit_index++) begin
      expect_frame_status(0, HEAD, REG_SCRATCH | 8'(1 << bit_index), ST_NO_ADDRESS, "read of an unused head address");
      if (bit_index != 4)
        expect_frame_status(0, PACKER, REG_SCRATCH | 8'(1 << bit_index), ST_NO_ADDRESS, "read of an unused packer address");
      if (bit_index >= 5)
        expect_frame_status(0, 1 + bit_index % 4, REG_SCRATCH | 8'(1 << bit_index), ST_NO_ADDRESS,
                            "read of an unused group address");
    end
    expect_frame_status(3, 3, REG_ID, ST_BAD_COMMAND, "reserved command");
    expect_frame_status(0, 6, REG_ID, 0, "read beyond the last node");
    expect_frame_status(1, 15, REG_SCRATCH, 0, "write to hop 15", 32'h0BAD_F00D);

    write_reg(3, REG_SCRATCH, 32'h1234_5678);
    ring_frame(1, 3, REG_SCRATCH, 32'hDEAD_BEEF, 1, value, status, attention, answered);
    if (!answered || status != ST_PARITY)
      fail($sformatf("write with bad parity: answered %0d status %0d, expected status 5", answered, status));
    expect_reg(3, REG_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF, "(after a write with bad parity)");

    start_case("ready_random");
    start_case("attention_summary");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int group = 0; group < GROUPS; group++)
      write_reg(group + 1, REG_ATTN_MASK, group % 2 == 0 ? 32'h13 : 32'h12);
    ring_frame(2, HEAD, 8'h00, 32'h0, 0, value, status, attention, answered);
    if (!answered || status != ST_OK || value != 32'h0 || attention)
      fail($sformatf("attention summary with none pending: answered %0d status %0d data %08h attention %0d",
                     answered, status, value, attention));
    command(0, CMD_FORCED);
    command(2, CMD_FORCED);
    wait_cycles(400);
    ring_frame(0, 2, REG_ID, 32'h0, 0, value, status, attention, answered);
    if (!attention)
      fail("attention bit clear in a frame header while groups 0 and 2 have events pending");
    ring_frame(2, HEAD, 8'h00, 32'h0, 0, value, status, attention, answered);
    if (!answered || status != ST_OK || value != 32'h0000_000A || !attention)
      fail($sformatf("attention summary: answered %0d status %0d data %08h attention %0d, expected data 0000000a",
                     answered, status, value, attention));
    expect_selection(0, 1, REQ_FS, "forced switch");
    command(0, CMD_CLEAR);
    command(2, CMD_CLEAR);
    wait_cycles(400);
    write_reg(1, REG_EVENTS, 32'h1);
    write_reg(3, REG_EVENTS, 32'h1);
    ring_frame(2, HEAD, 8'h00, 32'h0, 0, value, status, attention, answered);
    if (!answered || status != ST_OK || value != 32'h0 || attention)
      fail($sformatf("attention summary after clearing events: answered %0d status %0d data %08h attention %0d",
                     answered, status, value, attention));

    lane_up[7] = 8'hA5;
    wait_cycles(200);
    expect_reg(HEAD, REG_LANE_STB, 32'hA5FF_FFFF);
    expect_reg(HEAD, REG_LANE_WRK, 32'hFFFF_FFFF);
    expect_selection(3, 0, REQ_SF_P, "standby lanes down");
    lane_up[7] = 8'hFF;
    lane_up[2] = 8'h3C;
    wait_cycles(200);
    expect_reg(HEAD, REG_LANE_WRK, 32'hFFFF_3CFF);
    lane_up[2] = 8'hFF;

    drain();
    expect_reg(PACKER, CNT_STALLS, 32'(stall_cycles), 32'hFFFF_FFFF, "(stall cycles)");
    check_packer_counters();
    write_reg(PACKER, REG_CONTROL, 32'h100);
    expect_reg(PACKER, CNT_SEGMENTS, 32'h0, 32'hFFFF_FFFF, "(segments after clear)");
    expect_reg(PACKER, CNT_STALLS, 32'h0, 32'hFFFF_FFFF, "(stalls after clear)");
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);
    clear_counters(0);
    expect_reg(1, CNT_DELIVERED, 32'h0, 32'hFFFF_FFFF, "(delivered after clear)");
    expect_reg(1, CNT_SWITCHES, 32'h0, 32'hFFFF_FFFF, "(switches after clear)");
    expect_reg(1, REG_CONTROL, 32'h0);
  endtask

  // Resets alone, in mid-traffic

  // Traffic stops during the reset and restarts with a SOP in the first cycle out of reset
  task automatic core_reset(int low_cycles);
    core_reset_request = 1;
    for (int group = 0; group < GROUPS; group++) begin
      mark_pending_may_lose(group);
      generate_on[group] = 0;
    end
    wait_cycles(5);
    for (int group = 0; group < GROUPS; group++) begin
      open_packet[group] = null;
      delivered_packets[group] = 0;
      group_words[group] = 0;
    end
    egress_segments = 0;
    wait_cycles(low_cycles - 5);
    for (int link = 0; link < LINKS; link++)
      while (pos[link] < schedule[link / 2].size())
        @(posedge clk);
    resume_at_release = '1;
    core_reset_request = 0;
    @(posedge clk);
    @(posedge clk);
  endtask

  // A core reset of four cycles, started just after a ring_clk edge and three symbols after the write frame's
  // address reached the node. It is shorter than a ring_clk cycle, so only the node's hold makes the ring side see it.
  task automatic short_reset_during_write(int hop);
    bit [31:0] value;
    bit [31:0] data;
    int status;
    bit attention;
    bit answered;
    data = 32'h5A00_0000 | 32'(hop);
    fork
      ring_frame(1, hop, REG_SCRATCH, data, 0, value, status, attention, answered);
      begin
        wait (ring_start);
        @(negedge ring_clk);
        wait_ring(2 * hop + 4);
        core_reset_request = 1;
        wait_cycles(4);
        core_reset_request = 0;
      end
    join
    if (!answered || status != ST_IN_RESET || value != data)
      fail($sformatf("write to %s during a core reset of four cycles: answered %0d status %0d data %08h",
                     node_name(hop), answered, status, value));
    wait_ring(10);
    expect_reg(hop, REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "(write not done after a core reset of four cycles)");
  endtask

  // The same reset one symbol earlier meets the read handshake that starts after the address symbol
  task automatic short_reset_during_read(int hop);
    bit [31:0] value;
    bit [31:0] data;
    int status;
    bit attention;
    bit answered;
    data = 32'hC300_0000 | 32'(hop);
    fork
      ring_frame(0, hop, REG_ID, data, 0, value, status, attention, answered);
      begin
        wait (ring_start);
        @(negedge ring_clk);
        wait_ring(2 * hop + 3);
        core_reset_request = 1;
        wait_cycles(4);
        core_reset_request = 0;
      end
    join
    if (!answered || (status != ST_IN_RESET && status != ST_TIMEOUT) || (status == ST_IN_RESET && value != data))
      fail($sformatf("read of %s meeting a core reset of four cycles: answered %0d status %0d data %08h",
                     node_name(hop), answered, status, value));
    note($sformatf("read of %s meeting a core reset of four cycles: status %0d", node_name(hop), status));
    wait_ring(10);
  endtask

  task automatic check_first_after_reset();
    for (int group = 0; group < GROUPS; group++)
      if (first_after_reset[group] == null || first_after_reset[group].delivered != 2)
        fail($sformatf("group %0d: packet with its SOP in the first cycle after core reset not delivered whole", group));
  endtask

  task automatic test_resets();
    packet_t packet;
    bit [31:0] value;
    int status;
    bit attention;
    bit answered;
    int answers_ok;
    int answers_reset;

    start_case("reset_ready_low");
    egress_must_idle = 1;
    power_up(READY_LOW);
    wait_cycles(200);
    ready_mode = READY_HIGH;
    identify();
    egress_must_idle = 0;
    for (int group = 0; group < GROUPS; group++) begin
      traffic(group, SIZE_MIX, 4, CHANNELS, 100);
      generate_on[group] = 1;
    end
    write_reg(2, REG_SCRATCH, 32'h5555_AAAA);

    // Pending attention from group 3, which a ring reset must keep
    write_reg(4, REG_ATTN_MASK, 32'h13);
    command(3, CMD_FORCED);
    wait_cycles(300);
    command(3, CMD_CLEAR);
    wait_cycles(300);

    // Ring reset with a frame in flight
    start_case("ring_reset_mid_traffic");
    fork
      begin
        while (ring_busy)
          @(posedge ring_clk);
        ring_busy = 1;
        ring_kind = RING_RAW;
        ring_frame_out = '{8'hA2, REG_SCRATCH, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                           8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hA3};
        ring_timeout = 14;
        ring_done = 0;
        ring_start = 1;
        wait (ring_done);
        ring_busy = 0;
      end
      begin
        wait_ring(8);
        ring_abort = 1;
        ring_rst_n <= 0;
        wait_ring(2);
        ring_send_raw(8'hC5);
        ring_send_raw(8'h00);
        for (int k = 0; k < 4; k++) begin
          @(posedge ring_clk);
          if (ring_out != 8'h00)
            fail($sformatf("ring_out %02h during ring reset", ring_out));
        end
        ring_rst_n <= 1;
        ring_abort = 0;
      end
    join

    // ring_rst_n rose just after an edge, so after two more edges the header is on ring_in in the third cycle
    start_case("first_access_after_ring_reset");
    wait_ring(2);
    ring_frame(0, 2, REG_SCRATCH, 32'h0, 0, value, status, attention, answered);
    if (!answered || status != ST_OK || value != 32'h5555_AAAA)
      fail($sformatf("first frame after ring reset: answered %0d status %0d data %08h", answered, status, value));
    if (!attention)
      fail("attention of group 3 lost in a ring reset");
    ring_frame(2, HEAD, 8'h00, 32'h0, 0, value, status, attention, answered);
    if (!answered || status != ST_OK || value != 32'h0000_0010)
      fail($sformatf("attention summary after ring reset: answered %0d status %0d data %08h, expected 00000010",
                     answered, status, value));
    expect_reg(4, REG_EVENTS, 32'h1, 32'h1, "(switch done kept through a ring reset)");
    write_reg(4, REG_EVENTS, 32'h1F);
    write_reg(4, REG_ATTN_MASK, 32'h12);
    expect_reg(2, REG_SCRATCH, 32'h5555_AAAA, 32'hFFFF_FFFF, "(core register after ring reset)");
    wait_cycles(500);

    // Every group on the standby, with errors, a switch and a stall that overflows the buffers behind it
    start_case("core_reset_clears_counters");
    for (int group = 0; group < GROUPS; group++) begin
      generate_on[group] = 0;
      packet = make_packet(group, 50, 256, 2);
      packet.fault[WRK] = FAULT_BIT;
      packet.fault_word[WRK] = 2;
      packet.intact_err = ERR_FREE;
      packet = make_packet(group, 51, 256, 2);
      packet.fault[STB] = FAULT_BIT;
      packet.fault_word[STB] = 3;
      packet.intact_err = ERR_FREE;
      packet = make_packet(group, 52, 256, 2);
      packet.fault[WRK] = FAULT_FLAG24;
      packet.fault_word[WRK] = 1;
      packet.intact_err = ERR_FREE;
      packet = make_packet(group, 53, 256, 2);
      packet.fault[STB] = FAULT_FLAG24;
      packet.fault_word[STB] = 1;
      packet.intact_err = ERR_FREE;
      packet = make_packet(group, 54, 32, 2);
      packet.intact_err = ERR_ALWAYS;
      generate_on[group] = 1;
    end
    wait_cycles(200);
    for (int group = 0; group < GROUPS; group++)
      command(group, CMD_FORCED);
    wait_cycles(400);
    for (int group = 0; group < GROUPS; group++)
      expect_selection(group, 1, REQ_FS, "forced switch before the core reset");

    // Core reset with a full egress register, and frames while the cores are in reset
    start_case("core_reset_mid_traffic");
    start_case("frame_to_node_in_reset");
    for (int group = 0; group < GROUPS; group++) begin
      mark_pending_may_lose(group);
      loss_window[group] = 1;
    end
    ready_mode = READY_LOW;
    wait_cycles(800);
    if (eg_valid == 0)
      fail("egress register empty before the core reset under eg_ready low");

    // The links fall silent first, so that no counter is counting when the reset starts
    for (int group = 0; group < GROUPS; group++)
      generate_on[group] = 0;
    for (int link = 0; link < LINKS; link++)
      while (pos[link] < schedule[link / 2].size())
        @(posedge clk);
    wait_cycles(20);
    fork
      core_reset(1400);
      begin
        wait_cycles(40);
        expect_frame_status(0, 2, REG_ID, ST_IN_RESET, "read of a group in core reset", 32'h1234_5678);
        expect_frame_status(1, 2, REG_SCRATCH, ST_IN_RESET, "write of a group in core reset", 32'hDEAD_BEEF);
        expect_frame_status(0, 3, 8'h0C, ST_IN_RESET, "read of an unused address of a group in core reset");
        expect_frame_status(0, 7, REG_ID, 0, "frame to no node during core reset");
      end
    join
    wait_cycles(6);
    ready_mode = READY_HIGH;
    wait_cycles(600);
    for (int group = 0; group < GROUPS; group++)
      loss_window[group] = 0;
    check_first_after_reset();
    expect_reg(2, REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "(write to a group in core reset not done)");

    // Clean traffic since the reset moves none of these counters
    for (int group = 0; group < GROUPS; group++) begin
      expect_selection(group, 0, REQ_NR, "after core reset");
      for (int address = CNT_DUPLICATES; address <= CNT_LOST; address++)
        expect_reg(group + 1, 8'(address), 32'h0, 32'hFFFF_FFFF, "(counter after core reset)");
    end

    // Frames around the end of core reset may get either answer
    answers_ok = 0;
    answers_reset = 0;
    fork
      core_reset(300);
      begin
        wait_cycles(100);
        for (int k = 0; k < 2; k++) begin
          ring_frame(0, 1, REG_SCRATCH, 32'h0, 0, value, status, attention, answered);
          if (!answered)
            fail("frame near the end of core reset: no response");
          else if (status == ST_OK && value == 32'h0)
            answers_ok++;
          else if (status == ST_IN_RESET)
            answers_reset++;
          else
            fail($sformatf("frame near the end of core reset: status %0d data %08h", status, value));
        end
      end
    join
    note($sformatf("frames around the end of core reset: %0d served, %0d in reset", answers_ok, answers_reset));

    // The ring side knows within three ring_clk cycles that the core is out of reset
    start_case("first_access_after_core_reset");
    write_reg(2, REG_SCRATCH, 32'h0000_A5A5);
    fork
      core_reset(300);
      begin
        wait (!rst_n);
        wait (rst_n);
        wait_ring(2);
        ring_frame(0, 1, REG_SCRATCH, 32'h0, 0, value, status, attention, answered);
        if (!answered || status != ST_OK || value != 32'h0)
          fail($sformatf("first frame after core reset: answered %0d status %0d data %08h", answered, status, value));
        expect_reg(2, REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "(after core reset)");
      end
    join
    check_reset_values(3, 0);
    wait_cycles(600);
    check_first_after_reset();
    wait_cycles(900);
    drain();
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);
    check_packer_counters();

    start_case("short_core_reset");
    for (int hop = 0; hop < RING_NODES; hop++) begin
      short_reset_during_write(hop);
      short_reset_during_read(hop);
    end
  endtask

  // Random switching, lane failures and short stalls

  int skew_of [GROUPS];

  task automatic random_group(int group);
    int skew;
    skew = int'(random_below(501)) - 250;
    skew_of[group] = skew;
    traffic(group, SIZE_MIX, 1 + int'(random_below(6)), 1 + int'(random_below(CHANNELS)), skew);
    generate_on[group] = 1;

    repeat (5) begin
      wait_cycles(400 + int'(random_below(1200)));
      case (random_below(5))
        0: begin
          command(group, CMD_FORCED);
          wait_cycles(300 + int'(random_below(900)));
          command(group, CMD_CLEAR);
        end
        1: begin
          command(group, CMD_MANUAL);
          wait_cycles(300 + int'(random_below(900)));
          command(group, CMD_CLEAR);
        end
        // A copy that was down misses packets, so the next switch to it waits past its skew and one jumbo packet
        2: begin
          lane_up[2*group] = ~(8'h1 << random_below(8));
          wait_cycles(200 + int'(random_below(1200)));
          lane_up[2*group] = 8'hFF;
          wait_cycles(1000);
        end
        3: begin
          lane_up[2*group+1] = ~(8'h1 << random_below(8));
          wait_cycles(200 + int'(random_below(1200)));
          lane_up[2*group+1] = 8'hFF;
          wait_cycles(1000);
        end
        default: begin
          int change;
          change = int'(random_below(120));
          if (skew_of[group] + change <= 300) begin
            pause[2*group+1] += change;
            skew_of[group] += change;
          end else begin
            pause[2*group] += change;
            skew_of[group] -= change;
          end
        end
      endcase
    end
    wait_cycles(600);
  endtask

  task automatic random_faults();
    packet_t packet;
    repeat (40) begin
      int group;
      wait_cycles(150 + int'(random_below(300)));
      group = int'(random_below(GROUPS));
      if (schedule[group].size() > lead_pos(group) + 1) begin
        packet = schedule[group][schedule[group].size() - 1];
        if (packet.words >= 3 && packet.sop_cycle[WRK] < 0 && packet.sop_cycle[STB] < 0) begin
          packet.fault[random_below(2)] = random_below(2) == 0 ? FAULT_BIT : FAULT_CRC24;
          packet.intact_err = ERR_FREE;
          packet.fault_word[WRK] = int'(random_below(packet.words - 1));
          packet.fault_word[STB] = packet.fault_word[WRK];
        end
      end
    end
  endtask

  // Half the packets pause for 1 to 6 cycles inside, on both links alike. With the standby 100 words behind, the
  // selector reads each word of the standby as it arrives, so after a forced switch it waits inside packets.
  task automatic idle_inside_packets(int group);
    start_case("idle_inside_packets");
    traffic(group, SIZE_MIX, 2, CHANNELS, 0);
    hole_percent[group] = 50;
    generate_on[group] = 1;
    set_skew(group, 100);
    wait_cycles(800);
    command(group, CMD_FORCED);
    wait_cycles(1500);
    expect_selection(group, 1, REQ_FS, "forced switch with idle cycles inside packets");
    command(group, CMD_CLEAR);
    wait_cycles(1200);
    expect_selection(group, 0, REQ_NR, "after clear");
  endtask

  task automatic test_random();
    start_case("random_switching");
    power_up(READY_HIGH);
    identify();
    for (int group = 0; group < GROUPS; group++) begin
      write_reg(group + 1, REG_TICK, 32'd9);
      write_reg(group + 1, REG_WTR, 32'd80);
      write_reg(group + 1, REG_DEGRADE, {16'd1000, 16'hFFFF});
      hole_percent[group] = 30;
    end
    fork
      random_group(0);
      random_group(1);
      random_group(2);
      random_group(3);
      random_faults();
      repeat (8) begin
        wait_cycles(800 + int'(random_below(800)));
        stall_left = 10 + int'(random_below(40));
      end
    join
    fork
      idle_inside_packets(0);
      idle_inside_packets(1);
      idle_inside_packets(2);
      idle_inside_packets(3);
    join
    drain();
    for (int group = 0; group < GROUPS; group++) begin
      expect_selection(group, 0, REQ_NR, "at the end");
      check_delivered_counter(group);
    end
  endtask

  // Counterexamples of the protocol models

  // The standby's copy of 3:1001 carries channel 5, stamp 1001 and a CRC24 error on its SOP word, and both it and
  // the real 5:1001 are decided in catch-up after a manual switch. The variant does the same on the active working copy.
  task automatic header_one_past(int group);
    packet_t altered;
    packet_t genuine;
    packet_t packet;
    bit [31:0] resyncs;
    start_case("header_one_past_in_catchup");
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd800);
    stamp_next[group][3] = 1000;
    stamp_next[group][5] = 1000;
    traffic(group, SIZE_SHORT, 1, 40, 0);
    set_skew(group, 40);
    chan_base[group] = 8;
    packet = make_packet(group, 3, 128, 1);
    packet = make_packet(group, 5, 128, 1);
    generate_on[group] = 1;
    wait_cycles(800);
    read_reg(group + 1, CNT_RESYNCS, resyncs);

    command(group, CMD_MANUAL);
    generate_on[group] = 0;
    altered = make_packet(group, 3, 256, 1);
    altered.fault[STB] = FAULT_HEADER;
    altered.fault_stamp[STB] = stamp_next[group][5];
    altered.fault_chan[STB] = 5;
    altered.intact_err = ERR_FREE;
    packet = make_packet(group, 20, 128, 1);
    genuine = make_packet(group, 5, 256, 1);
    generate_on[group] = 1;
    wait_cycles(800);
    expect_selection(group, 1, REQ_MS, "manual switch");
    if (genuine.delivered != 2)
      fail($sformatf("group %0d: packet 5:%0d lost after an errored packet with its channel and stamp in catch-up",
                     group, genuine.stamp));
    command(group, CMD_CLEAR);
    wait_cycles(2500);

    start_case("header_one_past_no_switch");
    generate_on[group] = 0;
    altered = make_packet(group, 3, 256, 1);
    altered.fault[WRK] = FAULT_HEADER;
    altered.fault_stamp[WRK] = stamp_next[group][5];
    altered.fault_chan[WRK] = 5;
    altered.intact_err = ERR_FREE;
    packet = make_packet(group, 20, 128, 1);
    genuine = make_packet(group, 5, 256, 1);
    generate_on[group] = 1;
    wait_cycles(800);
    if (genuine.delivered != 2)
      fail($sformatf("group %0d: packet 5:%0d not delivered after an errored packet with its channel and stamp",
                     group, genuine.stamp));
    expect_reg(group + 1, CNT_RESYNCS, resyncs, 32'hFFFF_FFFF, "(resyncs after an errored packet one past)");
  endtask

  // The standby lost 7:100 and holds 7:101, and the working copy's 7:100 arrives with stamp 101 and a CRC24 error.
  // 30 idle cycles before 7:101 keep any other packet from standing between them on the standby.
  task automatic header_matches_head(int group);
    packet_t altered;
    packet_t second;
    packet_t packet;
    start_case("header_matches_standby_head");
    write_reg(group + 1, REG_TICK, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd800);
    stamp_next[group][7] = 99;
    traffic(group, SIZE_SHORT, 1, 40, 0);
    set_skew(group, -60);
    chan_base[group] = 8;
    packet = make_packet(group, 7, 128, 1);
    generate_on[group] = 1;
    wait_cycles(800);

    generate_on[group] = 0;
    altered = make_packet(group, 7, 256, 1);
    altered.fault[WRK] = FAULT_HEADER;
    altered.fault_stamp[WRK] = 101;
    altered.fault[STB] = FAULT_CUT;
    altered.fault_word[STB] = 0;
    second = make_packet(group, 7, 256, 30);
    for (int k = 0; k < 6; k++)
      packet = make_packet(group, 22 + k, 256, 0);

    // The lane drops on the SOP of the working copy's 7:101, after the altered packet has left the selector
    arm_lane_failure(group, WRK, second, 0, 8'hDF);
    generate_on[group] = 1;
    wait_fired(2*group);
    wait_cycles(600);
    expect_selection(group, 1, REQ_SF_W, "working lane down after the altered packet");
    if (altered.delivered != 1)
      fail($sformatf("group %0d: packet 7:100 with a CRC24 error and stamp 101 not delivered with err", group));
    if (second.delivered != 2)
      fail($sformatf("group %0d: packet 7:101 lost at a switch after a packet that carried its stamp with a CRC24 error",
                     group));
    lane_up[2*group] = 8'hFF;
    wait_cycles(1500);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore");
  endtask

  // One manual switch against 7:n+1 on the working link, while the standby's copy of 7:n carries stamp n+1 and a
  // CRC24 error on its SOP word. The links are left idle up to the ring edge of the command, so that the packets can
  // be placed against it to the cycle. A manual switch takes effect on the word that the working link sends
  // switch_cycles after that edge, give or take two cycles. With back_to_back set, eight 64-byte packets without
  // gaps go in front of 7:n.
  task automatic header_on_progress_round(int group, int skew, int word, int first_words, int second_words,
                                         bit back_to_back);
    int switch_cycles [GROUPS];
    int lead_in;
    packet_t first;
    packet_t second;
    packet_t packet;
    packet_t later [2];

    switch_cycles = '{209, 231, 253, 276};
    generate_on[group] = 0;
    hold_ring();
    while (pos[2*group] < schedule[group].size() || pos[2*group+1] < schedule[group].size() ||
           pause[2*group] > 0 || pause[2*group+1] > 0)
      @(posedge clk);
    do
      @(negedge ring_clk);
    while (!early_in_core_cycle());

    lead_in = switch_cycles[group] - 1 - first_words - word;
    if (skew > 0)
      pause[2*group+1] = skew;
    else begin
      pause[2*group] = -skew;
      lead_in += skew;
    end
    if (back_to_back) begin
      lead_in -= 16;
      for (int k = 0; k < 8; k++)
        packet = make_packet(group, 8 + k, 64, k == 0 ? lead_in : 0);
      lead_in = 0;
    end
    first = make_packet(group, 7, 32 * first_words, lead_in);
    first.fault[STB] = FAULT_HEADER;
    first.fault_stamp[STB] = stamp_next[group][7];
    second = make_packet(group, 7, 32 * second_words);
    for (int k = 0; k < 4; k++)
      packet = make_packet(group, 8 + k, 128);
    later[0] = make_packet(group, 7, 192);
    for (int k = 0; k < 4; k++)
      packet = make_packet(group, 12 + k, 96);
    later[1] = make_packet(group, 7, 128, 1);
    ring_busy = 0;
    command(group, CMD_MANUAL);
    generate_on[group] = 1;
    wait_sent(later[1], WRK);
    wait_sent(later[1], STB);
    wait_cycles(300);

    expect_selection(group, 1, REQ_MS, "manual switch inside a packet whose stamp an errored standby header carries");
    if (second.delivered != 2 || second.deliveries != 1)
      fail($sformatf("group %0d: packet 7:%0d left %0d times, %0s clean, after a switch on its word %0d with standby skew %0d and the standby's 7:%0d carrying its stamp with a CRC24 error",
                     group, second.stamp, second.deliveries, second.delivered == 2 ? "once" : "never", word, skew,
                     first.stamp));
    if (first.delivered != 2)
      fail($sformatf("group %0d: packet 7:%0d not delivered clean from the working copy", group, first.stamp));
    foreach (later[k])
      if (later[k].delivered != 2)
        fail($sformatf("group %0d: packet 7:%0d behind the switch not delivered clean", group, later[k].stamp));
    command(group, CMD_CLEAR);
    wait_cycles(600);
    expect_selection(group, 0, REQ_NR, "after clear");
  endtask

  // Channel 7 has delivered 99, and the standby's 7:100 arrives as 7:101 with a CRC24 error on its SOP word. Two
  // rounds run 64-byte packets back to back into a 2-word 7:100 and switch on the second and third words of 7:101,
  // a window of about two cycles. In the last rounds the standby lags by 12 to 50 words, so that the search on
  // the new copy meets the altered head before 7:101 and must drop it rather than close 7:101 on it.
  task automatic standby_header_matches_progress(int group);
    int lags [4] = '{12, 16, 30, 50};
    int words [3] = '{1, 3, 5};
    bit [31:0] lost_before;
    packet_t packet;
    start_case("standby_header_matches_progress");
    write_reg(group + 1, REG_TICK, 32'd0);
    read_reg(group + 1, CNT_LOST, lost_before);
    stamp_next[group][7] = 99;
    traffic(group, SIZE_SHORT, 1, 40, 0);
    chan_base[group] = 8;
    packet = make_packet(group, 7, 128, 1);
    generate_on[group] = 1;
    wait_cycles(400);

    header_on_progress_round(group, 0, 5, 10, 10, 0);
    header_on_progress_round(group, -3, 5, 10, 10, 0);
    header_on_progress_round(group, 3, 5, 10, 10, 0);
    header_on_progress_round(group, 0, 1, 2, 10, 1);
    header_on_progress_round(group, 0, 2, 2, 10, 1);

    // Standby far behind
    foreach (lags[m])
      foreach (words[n])
        header_on_progress_round(group, lags[m], words[n], 10, 10, 0);
    expect_reg(group + 1, CNT_LOST, lost_before, 32'hFFFF_FFFF, "(packets lost, errored standby header on the packet in progress)");
  endtask

  // Channel 5 wraps during catch-up after a manual switch, and stays busy
  task automatic wrap_in_catchup(int group);
    packet_t packet;
    start_case("wrap_in_catchup");
    stamp_next[group][5] = 65534;
    traffic(group, SIZE_SHORT, 1, 40, 0);
    set_skew(group, -40);
    chan_base[group] = 8;
    hot_chan[group] = 5;
    packet = make_packet(group, 5, 128, 1);
    packet = make_packet(group, 5, 128, 1);
    generate_on[group] = 1;
    while (packet.delivered == 0)
      @(posedge clk);

    command(group, CMD_MANUAL);
    hot_percent[group] = 50;
    wait_cycles(1500);
    hot_percent[group] = 0;
    expect_selection(group, 1, REQ_MS, "manual switch");
    command(group, CMD_CLEAR);
    wait_cycles(1000);
  endtask

  // Channel 5 wraps on a working copy 400 words ahead, then a manual switch and a stall outlast the guard.
  // The lead covers the 300 cycles of the command frame, so the switch comes before the standby's last
  // packets of channel 5 from before the wrap have arrived.
  task automatic guard_behind_stall(int group);
    bit [31:0] resyncs;
    start_case("guard_runs_out_behind_a_stall");
    stamp_next[group][5] = 65536 - 150;
    if (!stamp_is_new(0))
      lossy_chan[group][5] = 1;
    traffic(group, SIZE_SHORT, 0, CHANNELS, 0);
    set_skew(group, 400);
    hot_chan[group] = 5;
    hot_percent[group] = 30;
    generate_on[group] = 1;
    wait_wrap_sent(group, 5);
    command(group, CMD_MANUAL);

    // At line rate the backlog of the stall would never drain, so the load drops until the return
    stall(600);
    gap_max[group] = 6;
    end_loss_window(2000);
    expect_selection(group, 1, REQ_MS, "manual switch");
    read_reg(group + 1, CNT_RESYNCS, resyncs);
    if (!stamp_is_new(0) && resyncs == 0)
      fail($sformatf("group %0d: the wrap of channel 5 started no resync and no guard", group));
    command(group, CMD_CLEAR);
    wait_cycles(1000);
  endtask

  task automatic test_model();
    power_up(READY_HIGH);
    identify();
    fork
      header_one_past(0);
      header_matches_head(1);
      wrap_in_catchup(2);
      header_matches_head(3);
    join
    fork
      header_matches_head(0);
      wrap_in_catchup(1);
      header_one_past(2);
    join
    guard_behind_stall(3);

    // Channel 7 of groups 0, 1 and 3 has already gone past 101, and a step back would start a resync
    standby_header_matches_progress(2);
    drain();
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);
  endtask

  // Switching at full link load: both links of a group carry a word in every cycle, so a cycle in which the
  // selector does not read is never won back. The latency is taken only from 300 cycles after each command on.

  task automatic switches_in_step(int group, int rounds);
    start_case("full_load_in_step");
    traffic(group, SIZE_MIX, 0, CHANNELS, 0);
    generate_on[group] = 1;
    wait_cycles(600);
    track_latency[group] = 1;
    wait_cycles(600);
    if (group_latency[group] > 15)
      fail($sformatf("group %0d: latency %0d cycles at full link load before any switch, more than 15",
                     group, group_latency[group]));

    for (int round = 0; round < rounds; round++) begin
      track_latency[group] = 0;
      command(group, CMD_FORCED);
      wait_cycles(300);
      track_latency[group] = 1;
      wait_cycles(600);
      expect_selection(group, 1, REQ_FS, "forced switch at full link load");
      track_latency[group] = 0;
      command(group, CMD_CLEAR);
      wait_cycles(300);
      track_latency[group] = 1;
      wait_cycles(600);
      expect_selection(group, 0, REQ_NR, "after clear at full link load");
    end
    track_latency[group] = 0;
    if (group_latency[group] > 15)
      fail($sformatf("group %0d: latency %0d cycles from link pins to egress pins after %0d switches between copies in step at full link load, more than 15",
                     group, group_latency[group], 2 * rounds));
    generate_on[group] = 0;
  endtask

  // The standby is 490 words ahead, inside the skew tolerance, and the working lanes fail twice
  task automatic failure_near_tolerance(int group);
    bit [31:0] out_of_window;
    start_case("full_load_standby_ahead");
    write_reg(group + 1, REG_TICK, 32'd99);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd2);
    traffic(group, SIZE_MIX, 0, CHANNELS, -490);
    generate_on[group] = 1;
    wait_cycles(1200);
    read_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window);

    lane_up[2*group] = 8'h00;
    wait_cycles(3000);
    lane_up[2*group] = 8'hFF;
    wait_cycles(1500);
    expect_selection(group, 0, REQ_NR, "after wait-to-restore at full link load");
    expect_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window, 32'hFFFF_FFFF,
               "(standby out of window 490 words ahead after a switch and return at full link load)");

    lane_up[2*group] = 8'hF7;
    wait_cycles(1500);
    lane_up[2*group] = 8'hFF;
    wait_cycles(1500);
    expect_selection(group, 0, REQ_NR, "after the second wait-to-restore");
    generate_on[group] = 0;
  endtask

  // The standby is 450 words behind, and forced switches come and clear again and again
  task automatic switches_behind(int group, int rounds);
    start_case("full_load_standby_behind");
    traffic(group, SIZE_MIX, 0, CHANNELS, 450);
    generate_on[group] = 1;
    wait_cycles(1000);
    for (int round = 0; round < rounds; round++) begin
      command(group, CMD_FORCED);
      wait_cycles(1000);
      expect_selection(group, 1, REQ_FS, "forced switch to a standby 450 words behind");
      command(group, CMD_CLEAR);
      wait_cycles(700);
    end
    expect_selection(group, 0, REQ_NR, "after clear");
    generate_on[group] = 0;
  endtask

  // A ring frame leaves on the falling ring edge after its request, and a command reaches the core a fixed number
  // of cycles after that edge only while the edge falls in the same part of the core cycle. Commands that must land
  // on a given word are therefore requested on a falling edge in the first quarter of a core cycle.
  function automatic bit early_in_core_cycle();
    longint period;
    longint phase;
    period = clk_low_ps + clk_high_ps;
    phase = (longint'($realtime * 1000.0) - clk_low_ps) % period;
    return 4 * phase < period;
  endfunction

  task automatic command_at_word(int group, int value, int word);
    forever begin
      @(negedge ring_clk);
      if (!ring_busy && early_in_core_cycle() && word_index[2*group] == word)
        break;
    end
    command(group, value);
  endtask

  // Words the working link sends before the SOP of a packet, negative once that SOP has gone
  function automatic int words_before(int group, packet_t packet);
    int count;
    if (pos[2*group] > packet.serial)
      return -1;
    count = -word_index[2*group];
    for (int serial = pos[2*group]; serial < packet.serial; serial++)
      count += schedule[group][serial].words;
    return count;
  endfunction

  // A frame for another node keeps the ring for a few hundred cycles, so the ring is held from before the packets
  // are made until the edge, or the command could miss its window
  task automatic hold_ring();
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1;
  endtask

  task automatic command_ahead_of(int group, int value, packet_t packet, int most, int least);
    int ahead;
    forever begin
      @(negedge ring_clk);
      ahead = words_before(group, packet);
      if (ahead < least) begin
        ring_busy = 0;
        fail($sformatf("group %0d: no ring edge for the command while packet %0d was %0d to %0d words ahead",
                       group, packet.serial, most, least));
        return;
      end
      if (ahead <= most && early_in_core_cycle())
        break;
    end
    ring_busy = 0;
    command(group, value);
  endtask

  // Switches in step, each command one word further into the packet than in the round before, so that the switches
  // take effect on SOP words, EOP words and the words between them
  task automatic switches_word_by_word(string name, int group, int span, int size, int rounds);
    int commands [2];
    string names [2];
    string what;
    int words;
    int latency_before;
    int err_before;
    bit [31:0] out_of_window;
    bit [31:0] lost_before;

    start_case(name);
    commands = '{CMD_FORCED, CMD_CLEAR};
    names = '{"forced switch", "clear"};
    words = (size + 31) / 32;
    traffic(group, SIZE_FIXED, 0, span, 0, size);
    group_latency[group] = 0;
    err_before = delivered_err[group];
    read_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window);
    read_reg(group + 1, CNT_LOST, lost_before);
    generate_on[group] = 1;
    wait_cycles(600);
    track_latency[group] = 1;
    wait_cycles(300);

    for (int round = 0; round < rounds; round++)
      foreach (commands[k]) begin
        latency_before = group_latency[group];
        track_latency[group] = 0;
        command_at_word(group, commands[k], round % words);
        wait_cycles(300);
        track_latency[group] = 1;
        wait_cycles(300);
        what = $sformatf("%s requested at word %0d of %0d", names[k], round % words, words);
        expect_selection(group, k == 0, k == 0 ? REQ_FS : REQ_NR, what);
        if (group_latency[group] > latency_before)
          note($sformatf("group %0d: latency %0d cycles after the %s, %0d before", group, group_latency[group], what,
                         latency_before));
      end
    track_latency[group] = 0;
    generate_on[group] = 0;

    if (group_latency[group] > 15)
      fail($sformatf("group %0d: latency %0d cycles after %0d switches in step at full link load (%s), more than 15",
                     group, group_latency[group], 2 * rounds, name));
    if (delivered_err[group] != err_before)
      fail($sformatf("group %0d: %0d packets delivered with err by switches in step in %0d-byte packets",
                     group, delivered_err[group] - err_before, size));
    expect_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window, 32'hFFFF_FFFF, "(standby out of window, switches in step)");
    expect_reg(group + 1, CNT_LOST, lost_before, 32'hFFFF_FFFF, "(packets lost, switches in step)");
  endtask

  // The standby lags by 1, 3, 7 and 20 words, and each command goes one word further into the 100-byte packets than
  // the one before. A switch to the standby waits for the packet in progress to reach it, and after the return the
  // working copy keeps its lead in its buffer, so the latency is taken from the standby's pins.
  task automatic switches_lagging(int group, int rounds);
    int lags [4];
    int commands [2];
    string names [2];
    string what;
    int latency_before;
    int err_before;
    bit reported;
    bit [31:0] out_of_window;
    bit [31:0] lost_before;

    start_case("full_load_standby_lagging");
    lags = '{1, 3, 7, 20};
    commands = '{CMD_FORCED, CMD_CLEAR};
    names = '{"forced switch", "clear"};
    traffic(group, SIZE_FIXED, 0, 8, lags[0], 100);
    latency_from_lagging[group] = 1;
    group_latency[group] = 0;
    reported = 0;
    err_before = delivered_err[group];
    read_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window);
    read_reg(group + 1, CNT_LOST, lost_before);
    generate_on[group] = 1;
    wait_cycles(600);

    foreach (lags[level]) begin
      set_skew(group, lags[level]);
      wait_cycles(300);
      track_latency[group] = 1;
      wait_cycles(300);
      for (int round = 0; round < rounds; round++)
        foreach (commands[k]) begin
          latency_before = group_latency[group];
          track_latency[group] = 0;
          command_at_word(group, commands[k], round % 4);
          wait_cycles(300);
          track_latency[group] = 1;
          wait_cycles(300);
          what = $sformatf("%s with a %0d-word standby lag", names[k], lags[level]);
          expect_selection(group, k == 0, k == 0 ? REQ_FS : REQ_NR, what);
          if (group_latency[group] > latency_before)
            note($sformatf("group %0d: latency %0d cycles after the %s, %0d before", group, group_latency[group], what,
                           latency_before));
        end
      track_latency[group] = 0;
      if (group_latency[group] > 15 && !reported) begin
        reported = 1;
        fail($sformatf("group %0d: latency %0d cycles from the lagging link's pins after switches with a %0d-word standby lag at full link load, more than 15",
                       group, group_latency[group], lags[level]));
      end
    end
    generate_on[group] = 0;
    latency_from_lagging[group] = 0;

    if (delivered_err[group] != err_before)
      fail($sformatf("group %0d: %0d packets delivered with err by switches to a lagging standby",
                     group, delivered_err[group] - err_before));
    expect_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window, 32'hFFFF_FFFF, "(standby out of window, lagging standby)");
    expect_reg(group + 1, CNT_LOST, lost_before, 32'hFFFF_FFFF, "(packets lost, lagging standby)");
  endtask

  // A 9,728-byte packet on channel 12 is continued from the other copy in step while the working copy alone has a
  // bit error in it. The copies' trailers then disagree, so its commit waits for the fold of the words sent. The
  // packet behind it on channel 12 is newer, so it starts at once and is the first decision after the switch. In
  // group 3 a switch takes effect about 273 words after the ring edge of its command, so the command goes 153 to 213
  // words ahead of the packet's SOP and the switch lands between words 60 and 120.
  task automatic continued_over_unsent_error(int group);
    int commands [3];
    int error_words [3];
    int ahead;
    int stall;
    packet_t target;
    packet_t follower;
    packet_t carrier;
    packet_t last;
    bit [31:0] crc32_before [2];
    bit [31:0] resyncs;

    start_case("full_load_unsent_crc32_error");
    read_reg(group + 1, CNT_WRK_CRC32, crc32_before[WRK]);
    read_reg(group + 1, CNT_STB_CRC32, crc32_before[STB]);
    read_reg(group + 1, CNT_RESYNCS, resyncs);
    traffic(group, SIZE_WORDS, 0, 8, 0);
    generate_on[group] = 1;
    wait_cycles(600);

    // Leave the error behind, enter the copy after it, then leave the copy after sending it
    commands = '{CMD_FORCED, CMD_CLEAR, CMD_FORCED};
    error_words = '{290, 5, 5};
    foreach (commands[variant]) begin
      hold_ring();
      generate_on[group] = 0;
      ahead = 0;
      while (ahead < 320) begin
        last = make_packet(group, pick_chan(group), pick_size(group));
        ahead += last.words;
      end
      target = make_packet(group, 12, MAX_LEN);
      target.fault[WRK] = FAULT_BIT;
      target.fault_word[WRK] = error_words[variant];
      follower = make_packet(group, 12, 96);
      last = make_packet(group, pick_chan(group), pick_size(group));
      last = make_packet(group, 12, 64);
      generate_on[group] = 1;

      command_ahead_of(group, commands[variant], target, 213, 153);
      wait_sent(last, STB);
      wait_cycles(200);

      if (variant < 2 && (target.delivered != 2 || target.mismatch))
        fail($sformatf("group %0d: continued packet %0d with a CRC32 error on the working copy in a word not sent from it did not leave clean (%s)",
                       group, target.serial, target.mismatch ? "its words did not match" : "err set"));
      if (variant == 2 && target.delivered != 1)
        fail($sformatf("group %0d: continued packet %0d with a CRC32 error in a word sent from the working copy left without err",
                       group, target.serial));
      if (target.deliveries != 1)
        fail($sformatf("group %0d: continued packet %0d left %0d times", group, target.serial, target.deliveries));
      if (follower.delivered != 2 || last.delivered != 2)
        fail($sformatf("group %0d: packets %0d and %0d of channel 12 behind the continued packet were not delivered clean",
                       group, follower.serial, last.serial));

      // A switch in step costs no read cycle, and the fold costs none to a newer packet behind
      stall = int'(follower.egress_sop_cycle - target.egress_sop_cycle) - target.words;
      if (stall > 0)
        fail($sformatf("group %0d: packet %0d, newer on the channel of continued packet %0d, left %0d cycles late at full link load, although it need not wait for the fold",
                       group, follower.serial, target.serial, stall));

      // The follower is one past the target, which commits in every variant
      expect_reg(group + 1, REG_SWITCH_GAP, 32'h1, 32'h3_FFFF,
                 $sformatf("(gap of packet %0d, decided while the commit of packet %0d waited)", follower.serial,
                           target.serial));
    end

    // Errored follower
    // The clear continues a target whose working copy has the error in front of the switch, and the 64-byte
    // follower fails CRC32 on both copies. Its EOP falls in the cycle of the fold result and waits for it, and it
    // commits as one past the target. A forced switch inside a long packet of channel 13 then makes the last packet
    // of channel 12 the first decision after a switch, so the gap register shows whether that commit was made.
    hold_ring();
    generate_on[group] = 0;
    ahead = 0;
    while (ahead < 320) begin
      last = make_packet(group, pick_chan(group), pick_size(group));
      ahead += last.words;
    end
    target = make_packet(group, 12, MAX_LEN);
    target.fault[WRK] = FAULT_BIT;
    target.fault_word[WRK] = 5;
    follower = make_packet(group, 12, 64);
    for (int copy = WRK; copy <= STB; copy++) begin
      follower.fault[copy] = FAULT_BIT;
      follower.fault_word[copy] = 1;
    end
    ahead = 0;
    while (ahead < 100) begin
      last = make_packet(group, pick_chan(group), pick_size(group));
      ahead += last.words;
    end
    carrier = make_packet(group, 13, MAX_LEN);
    last = make_packet(group, 12, 64);
    generate_on[group] = 1;

    command_ahead_of(group, CMD_CLEAR, target, 213, 153);
    hold_ring();
    command_ahead_of(group, CMD_FORCED, carrier, 213, 153);
    wait_sent(last, STB);
    wait_cycles(200);

    if (target.delivered != 2 || target.deliveries != 1)
      fail($sformatf("group %0d: continued packet %0d with a CRC32 error on the working copy in a word not sent was not delivered once and clean",
                     group, target.serial));
    if (follower.delivered != 1 || follower.deliveries != 1)
      fail($sformatf("group %0d: packet %0d with a CRC32 error on both copies behind continued packet %0d was not delivered once with err",
                     group, follower.serial, target.serial));
    if (carrier.delivered != 2 || last.delivered != 2 || last.deliveries != 1)
      fail($sformatf("group %0d: packets %0d and %0d behind errored packet %0d were not delivered once and clean",
                     group, carrier.serial, last.serial, follower.serial));
    stall = int'(follower.egress_sop_cycle - target.egress_sop_cycle) - target.words;
    if (stall > 0)
      fail($sformatf("group %0d: errored packet %0d, newer on the channel of continued packet %0d, left %0d cycles late at full link load, although only its EOP waits for the fold",
                     group, follower.serial, target.serial, stall));
    note($sformatf("group %0d: EOP of errored packet %0d left %0d cycles after that of continued packet %0d", group,
                   follower.serial, int'(follower.egress_eop_cycle - target.egress_eop_cycle), target.serial));
    expect_reg(group + 1, REG_SWITCH_GAP, 32'h1, 32'h3_FFFF,
               $sformatf("(gap of packet %0d behind errored packet %0d, which commits as one past continued packet %0d)",
                         last.serial, follower.serial, target.serial));

    command(group, CMD_CLEAR);
    wait_cycles(600);
    generate_on[group] = 0;

    expect_selection(group, 0, REQ_NR, "after the switches over CRC32 errors");
    expect_reg(group + 1, CNT_WRK_CRC32, crc32_before[WRK] + 5, 32'hFFFF_FFFF, "(working CRC32 packets)");
    expect_reg(group + 1, CNT_STB_CRC32, crc32_before[STB] + 1, 32'hFFFF_FFFF, "(standby CRC32 packets)");
    expect_reg(group + 1, CNT_RESYNCS, resyncs, 32'hFFFF_FFFF, "(resyncs after the continued packets)");
  endtask

  // A switch in step that lands in the cycle of a SOP sends that word from the old copy and then finds the packet on
  // the new copy. Both copies' trailers say the packet closed whole and clean, so it commits at its EOP without the
  // fold wait, and the packet behind it leaves in the next cycle. The links are idle up to the packet, whose SOP is
  // placed from three words before to three words after the word on which the command takes effect. The packet
  // behind is long, so its trailer comes in on the old copy only after the EOP in front of it has gone out.
  //
  // With beside_cut the packet behind is a two-word packet on another channel, cut after its SOP word on the copy
  // that the switch leaves, and a long packet on that channel follows it. A pending commit of the first packet
  // would take the bus in the two-word packet's EOP cycle and put its commit off by a cycle, and the long packet
  // would wait that cycle. The old copy's trailer that the selector follows after the switch must be the first
  // packet's own and not that of a descriptor beside it. Only the placements from three words to one word before
  // the switch word are run, since the switch lands in the cycle that starts the SOP among them.
  task automatic switch_on_sop(int group, bit beside_cut = 0);
    int switch_cycles [GROUPS];
    int commands [2];
    int requests [2];
    int gap;
    int second_gap;
    packet_t target;
    packet_t second;
    packet_t follower;

    start_case(beside_cut ? "switch_on_sop_beside_cut" : "switch_on_sop");
    switch_cycles = '{209, 231, 253, 276};
    commands = '{CMD_FORCED, CMD_CLEAR};
    requests = '{REQ_FS, REQ_NR};
    generate_on[group] = 0;
    set_skew(group, 0);
    for (int offset = -3; offset <= (beside_cut ? -1 : 3); offset++)
      foreach (commands[k]) begin
        hold_ring();
        while (pos[2*group] < schedule[group].size() || pos[2*group+1] < schedule[group].size() ||
               pause[2*group] > 0 || pause[2*group+1] > 0)
          @(posedge clk);
        wait_cycles(40);
        do
          @(negedge ring_clk);
        while (!early_in_core_cycle());

        // The copy that the switch leaves is working for the forced switch (k = 0) and standby for the clear
        target = make_packet(group, 40 + k, 320, switch_cycles[group] - 1 + offset);
        if (beside_cut) begin
          second = make_packet(group, 42 + k, 64);
          second.fault[k] = FAULT_CUT;
          second.fault_word[k] = 1;
        end
        follower = make_packet(group, beside_cut ? 42 + k : 40 + k, 1280);
        ring_busy = 0;
        command(group, commands[k]);
        wait_sent(follower, WRK);
        wait_sent(follower, STB);
        wait_cycles(100);

        // With beside_cut a switch that comes late or not at all sends the cut packet with err, so those rounds
        // skip the STATUS read and its ring frame
        if (!beside_cut)
          expect_selection(group, k == 0, requests[k], $sformatf("switch near the SOP of packet %0d", target.serial));
        if (target.delivered != 2 || target.deliveries != 1 || follower.delivered != 2 || follower.deliveries != 1)
          fail($sformatf("group %0d: packet %0d with the switch %0d words from its SOP, or packet %0d behind it, not delivered once and clean",
                         group, target.serial, -offset, follower.serial));
        if (!beside_cut) begin
          gap = int'(follower.egress_sop_cycle - target.egress_eop_cycle);
          if (gap != 1)
            fail($sformatf("group %0d: packet %0d left %0d cycles after the EOP of packet %0d, which the switch %0d words from its SOP continued clean on both copies",
                           group, follower.serial, gap, target.serial, -offset));
        end else begin
          if (second.delivered != 2 || second.deliveries != 1)
            fail($sformatf("group %0d: packet %0d, cut only on the %s copy that the switch left, not delivered once and clean",
                           group, second.serial, copy_name(k)));
          gap = int'(second.egress_sop_cycle - target.egress_eop_cycle);
          second_gap = int'(follower.egress_sop_cycle - second.egress_eop_cycle);
          if (gap != 1 || second_gap != 1)
            fail($sformatf("group %0d: packets %0d and %0d of channel %0d left %0d and %0d cycles after the EOP in front, behind packet %0d that the switch %0d words from its SOP continued clean on both copies",
                           group, second.serial, follower.serial, 42 + k, gap, second_gap, target.serial, -offset));
        end
      end
  endtask

  // Fillers of two to five words on channels 0 to 7, back to back, exactly this many words in all
  function automatic void fill_words(int group, int words);
    int size;
    while (words > 0) begin
      size = words <= 5 ? words : 2 + int'(random_below(words == 6 ? 3 : 4));
      void'(make_packet(group, int'(random_below(8)), size == 2 ? 64 : 32 * size - int'(random_below(32))));
      words -= size;
    end
  endfunction

  function automatic string copy_name(int copy);
    if (copy == WRK)
      return "working";
    return "standby";
  endfunction

  // A 9,728-byte packet on channel 44 carries a bit error in word 150 of one copy, so its commit waits for the fold
  // at its EOP. A forced switch in step lands on its word 4 and continues it from the standby, and the clear lands
  // from three words before its EOP word to three words after it. The follower on channel 44 is newer, so it starts
  // at once while the commit waits, and it is the first decision after a clear that lands inside the packet or on
  // its EOP. The clear's header cannot leave until the forced switch's frame has come back, about 315 cycles later,
  // and the packet lasts only 304 cycles. The links therefore leave the same idle cycles inside it at word 280, as
  // many as place its EOP against the clear. They are counted once the clear's edge is known. The clear lands on the
  // word that the working link sends one cycle before switch_cycles after that edge. The links are idle between
  // rounds, so that no fold wait of an earlier round stays in the selector's lag behind the link pins.
  //
  // With from_standby the group starts each round on the standby, the clear continues the packet from working and
  // the forced switch lands around the EOP in the same way. The copy left at the EOP then runs ahead of the new
  // one in descriptor indices. With a follower gap the links go idle after the packet, so the new copy's queue is
  // empty when the fold ends and its next packet must still find a free descriptor.
  task automatic switch_on_fold_eop(int group, bit from_standby = 0, int follower_gap = 0);
    int switch_cycles [GROUPS];
    int commands [2];
    string names [2];
    int middle;
    int stall;
    string what;
    packet_t target;
    packet_t follower;
    packet_t last;
    packet_t missed;
    bit [31:0] crc32_before [2];
    bit [31:0] out_of_window;
    bit [31:0] lost_before;

    start_case(from_standby ? "full_load_forced_on_fold_eop" : "full_load_switch_on_fold_eop");
    switch_cycles = '{209, 231, 253, 276};
    commands = from_standby ? '{CMD_CLEAR, CMD_FORCED} : '{CMD_FORCED, CMD_CLEAR};
    names = from_standby ? '{"clear", "forced switch"} : '{"forced switch", "clear"};
    middle = from_standby ? WRK : STB;
    generate_on[group] = 0;
    read_reg(group + 1, CNT_WRK_CRC32, crc32_before[WRK]);
    read_reg(group + 1, CNT_STB_CRC32, crc32_before[STB]);
    read_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window);
    read_reg(group + 1, CNT_LOST, lost_before);

    // One packet the standby misses, so that the working copy's descriptor indices run ahead of the standby's
    missed = make_packet(group, 45, 64, 4);
    arm_lane_failure(group, STB, missed, 0, 8'hEF, 1);
    wait_fired(2*group + 1);
    wait_sent(missed, WRK);

    // The standby is out of step after its lane drop until the tracker has decided a packet on it
    if (from_standby) begin
      last = make_packet(group, 45, 64, 4);
      wait_sent(last, STB);
      wait_cycles(100);
      command(group, CMD_FORCED);
      wait_cycles(100);
      expect_selection(group, 1, REQ_FS, "before the rounds on the fold EOP");
    end

    for (int copy = WRK; copy <= STB; copy++)
      for (int landing = -3; landing <= 3; landing++) begin
        hold_ring();
        while (pos[2*group] < schedule[group].size() || pos[2*group+1] < schedule[group].size() ||
               pause[2*group] > 0 || pause[2*group+1] > 0)
          @(posedge clk);
        wait_cycles(40);
        do
          @(negedge ring_clk);
        while (!early_in_core_cycle());

        fill_words(group, switch_cycles[group] - 5);
        target = make_packet(group, 44, MAX_LEN);
        target.fault[copy] = FAULT_BIT;
        target.fault_word[copy] = 150;
        target.hole_word = 280;
        follower = make_packet(group, 44, 96, follower_gap);
        fill_words(group, 3);
        last = make_packet(group, 44, 64);
        fill_words(group, 20);

        ring_busy = 0;
        command(group, commands[0]);
        ring_busy = 1;
        @(negedge ring_clk);
        what = $sformatf("%s on word %0d of packet %0d", names[1], target.words - 1 + landing, target.serial);
        if (pos[2*group] != target.serial || word_index[2*group] >= target.hole_word) begin
          ring_busy = 0;
          fail($sformatf("group %0d: no ring edge for the %s before its word %0d", group, what, target.hole_word));
          return;
        end
        target.hole_cycles = switch_cycles[group] - 1 - landing - (target.words - word_index[2*group]);
        ring_busy = 0;
        command(group, commands[1]);
        wait_sent(last, WRK);
        wait_sent(last, STB);
        wait_cycles(100);
        expect_selection(group, from_standby, from_standby ? REQ_FS : REQ_NR, what);

        if (copy != middle && (target.delivered != 2 || target.mismatch))
          fail($sformatf("group %0d: packet %0d, continued from the %s copy with a CRC32 error only in a %s word not sent, did not leave clean with the %s (%s)",
                         group, target.serial, copy_name(middle), copy_name(copy), what,
                         target.mismatch ? "its words did not match" : "err set"));
        if (copy == middle && target.delivered != 1)
          fail($sformatf("group %0d: packet %0d with a CRC32 error in a %s word sent left without err with the %s",
                         group, target.serial, copy_name(copy), what));
        if (target.deliveries != 1)
          fail($sformatf("group %0d: packet %0d left %0d times with the %s", group, target.serial, target.deliveries, what));
        if (follower.delivered != 2 || follower.deliveries != 1 || last.delivered != 2 || last.deliveries != 1)
          fail($sformatf("group %0d: packets %0d and %0d of channel 44 behind packet %0d not delivered once and clean with the %s",
                         group, follower.serial, last.serial, target.serial, what));

        // Switches into a copy that holds the packet cost no read cycle, and the fold costs none to the newer
        // follower. An idle gap in front of the follower would hide a lost cycle.
        if (follower_gap == 0) begin
          stall = int'(follower.egress_sop_cycle - target.egress_sop_cycle) - target.words - target.hole_cycles;
          if (stall > 0)
            fail($sformatf("group %0d: packet %0d, newer on the channel of continued packet %0d, left %0d cycles late with the %s, although it need not wait for the fold",
                           group, follower.serial, target.serial, stall, what));
        end

        // The first decision after the switch is one past on its channel, the follower against the pending commit
        // or a filler
        expect_reg(group + 1, REG_SWITCH_GAP, 32'h1, 32'h3_FFFF, $sformatf("(gap after the %s)", what));
      end

    if (from_standby) begin
      command(group, CMD_CLEAR);
      wait_cycles(100);
      expect_selection(group, 0, REQ_NR, "after the rounds on the fold EOP");
    end
    what = $sformatf("%s on the fold EOP", names[1]);
    expect_reg(group + 1, CNT_WRK_CRC32, crc32_before[WRK] + 7, 32'hFFFF_FFFF, $sformatf("(working CRC32 packets, %s)", what));
    expect_reg(group + 1, CNT_STB_CRC32, crc32_before[STB] + 7, 32'hFFFF_FFFF, $sformatf("(standby CRC32 packets, %s)", what));
    expect_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window, 32'hFFFF_FFFF, $sformatf("(standby out of window, %s)", what));
    expect_reg(group + 1, CNT_LOST, lost_before, 32'hFFFF_FFFF, $sformatf("(packets lost, %s)", what));
  endtask

  // A 1,280-byte packet on channel 50 is continued from the other copy by a switch in step on its word 4, and the
  // copy it leaves cuts it at word 30, so its commit waits for the fold. The packet is cut rather than corrupted
  // because a cut does not count toward signal degrade, which the CRC32 errors of the earlier cases already bring
  // close to its threshold in group 0. Forced switches and clears take turns, so that the decisions behind the
  // packet come from both copies' fetches. In most rounds the packet behind it on channel 50 is one past it. That
  // packet starts at once and is the first decision after the switch, so SWITCH_GAP shows it against the pending
  // commit. In the third pair of rounds the far end sends the continued packet again right behind it, whole and
  // clean. The repeat must wait for the commit and is then a duplicate in catch-up, which is counted and never
  // delivered. Each round takes two ring frames, the command and the gap read.
  task automatic heads_behind_pending(int group);
    int switch_cycles [GROUPS];
    int commands [2];
    string names [2];
    int repeats;
    int stall;
    bit repeat_round;
    string what;
    packet_t target;
    packet_t repeated;
    packet_t follower;
    packet_t last;
    bit [31:0] truncated_before [2];
    bit [31:0] duplicates;
    bit [31:0] resyncs;

    start_case("full_load_heads_behind_pending");
    switch_cycles = '{209, 231, 253, 276};
    commands = '{CMD_FORCED, CMD_CLEAR};
    names = '{"forced switch", "clear"};
    generate_on[group] = 0;
    set_skew(group, 0);
    read_reg(group + 1, CNT_WRK_TRUNCATED, truncated_before[WRK]);
    read_reg(group + 1, CNT_STB_TRUNCATED, truncated_before[STB]);
    read_reg(group + 1, CNT_DUPLICATES, duplicates);
    read_reg(group + 1, CNT_RESYNCS, resyncs);
    repeats = 0;

    for (int round = 0; round < 10; round++) begin
      int k;
      k = round % 2;
      repeat_round = round / 2 == 2;
      while (pos[2*group] < schedule[group].size() || pos[2*group+1] < schedule[group].size() ||
             pause[2*group] > 0 || pause[2*group+1] > 0)
        @(posedge clk);
      hold_ring();
      wait_cycles(40);
      do
        @(negedge ring_clk);
      while (!early_in_core_cycle());

      // The copy that the switch leaves is working for the forced switch (k = 0) and standby for the clear
      fill_words(group, switch_cycles[group] - 5);
      target = make_packet(group, 50, 1280);
      target.fault[k] = FAULT_CUT;
      target.fault_word[k] = 30;
      if (repeat_round) begin
        start_case("full_load_repeat_behind_pending");
        repeated = make_repeat(target, k == 0 ? 64 : 1280);
        repeats++;
      end
      follower = make_packet(group, 50, 96);
      fill_words(group, 20);
      last = schedule[group][schedule[group].size() - 1];
      ring_busy = 0;
      command(group, commands[k]);
      wait_sent(last, WRK);
      wait_sent(last, STB);
      wait_cycles(100);

      what = $sformatf("%s on word 4 of packet %0d", names[k], target.serial);
      if (target.delivered != 2 || target.deliveries != 1 || target.mismatch)
        fail($sformatf("group %0d: packet %0d, continued and cut only on the %s copy after the switch, not delivered once and clean with the %s",
                       group, target.serial, copy_name(k), what));
      if (follower.delivered != 2 || follower.deliveries != 1)
        fail($sformatf("group %0d: packet %0d, one past continued packet %0d on its channel, not delivered once and clean with the %s",
                       group, follower.serial, target.serial, what));
      if (repeat_round) begin
        if (repeated.deliveries != 0)
          fail($sformatf("group %0d: packet %0d, a repeat of continued packet %0d (channel %0d, stamp %0d) sent right behind it, delivered %0d times, while it should wait for the pending commit and be discarded as a duplicate, with the %s",
                         group, repeated.serial, target.serial, target.chan, target.stamp, repeated.deliveries, what));
        expect_reg(group + 1, REG_SWITCH_GAP, 32'h2_0000, 32'h3_FFFF,
                   $sformatf("(gap of repeat %0d, equal to the committed stamp after the %s)", repeated.serial, what));
      end else begin
        stall = int'(follower.egress_sop_cycle - target.egress_sop_cycle) - target.words;
        if (stall > 0)
          fail($sformatf("group %0d: packet %0d, one past continued packet %0d, left %0d cycles late with the %s, although it need not wait for the fold",
                         group, follower.serial, target.serial, stall, what));
        expect_reg(group + 1, REG_SWITCH_GAP, 32'h1, 32'h3_FFFF,
                   $sformatf("(gap of packet %0d against the pending commit of packet %0d after the %s)", follower.serial,
                             target.serial, what));
      end
    end

    expect_selection(group, 0, REQ_NR, "after the rounds behind a pending commit");
    expect_reg(group + 1, CNT_DUPLICATES, duplicates + repeats, 32'hFFFF_FFFF, "(duplicates, repeats behind a pending commit)");
    expect_reg(group + 1, CNT_RESYNCS, resyncs, 32'hFFFF_FFFF, "(resyncs, repeats behind a pending commit)");
    expect_reg(group + 1, CNT_WRK_TRUNCATED, truncated_before[WRK] + 5, 32'hFFFF_FFFF,
               "(working truncated packets, heads behind a pending commit)");
    expect_reg(group + 1, CNT_STB_TRUNCATED, truncated_before[STB] + 5, 32'hFFFF_FFFF,
               "(standby truncated packets, heads behind a pending commit)");
  endtask

  task automatic test_full_load();
    power_up(READY_HIGH);
    identify();
    fork
      begin
        switches_in_step(0, 3);
        switch_on_sop(0);
        switch_on_fold_eop(0);
        switch_on_fold_eop(0, 1, 40);
      end
      begin
        failure_near_tolerance(1);
        // Back in step first, because the standby still leads by 490 words
        set_skew(1, 0);
        wait_cycles(600);
        switches_word_by_word("full_load_160_bytes", 1, 4, 160, 5);
      end
      switches_behind(2, 12);
      begin
        switches_word_by_word("full_load_one_channel", 3, 1, 100, 8);
        continued_over_unsent_error(3);
      end
    join
    drain();
    fork
      switches_lagging(0, 4);
      switches_word_by_word("full_load_64_bytes", 1, 2, 64, 8);
      switches_word_by_word("full_load_128_bytes", 2, 3, 128, 4);
    join
    drain();
    for (int group = 0; group < GROUPS; group++) begin
      expect_reg(group + 1, CNT_LOST, 32'h0, 32'hFFFF_FFFF, "(packets lost at full link load)");
      check_delivered_counter(group);
    end
  endtask

  // Both links carry a word in every cycle, the standby level with the working copy or ahead of it by lead words.
  // The working lanes fail eight times for 600 cycles, all of them or lane 4 alone, and each time the group goes
  // to the standby and comes back after wait-to-restore. Full link load never gives back a cycle that the selector
  // does not read, so the latency from the working pins is checked after every return. With channels below 64 the
  // packets take only that many channels, so the packet behind a continued one is often on its channel.
  task automatic failures_at_full_load(int group, int lead, int channels = CHANNELS);
    string setting;
    int latency;
    int first_over;
    int first_latency;
    int first_serial;
    int unclean;
    bit [31:0] out_of_window;
    bit [31:0] lost_before;
    bit [31:0] switches_before;

    start_case(channels == CHANNELS ? "full_load_failure_returns" :
               channels == 1 ? "full_load_one_channel_returns" : "full_load_few_channel_returns");
    setting = $sformatf("with the standby %0d words ahead", lead);
    if (channels < CHANNELS)
      setting = {setting, channels == 1 ? " and every packet on one channel" :
                                          $sformatf(" and the packets on %0d channels", channels)};
    write_reg(group + 1, REG_TICK, 32'd99);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd2);
    read_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window);
    read_reg(group + 1, CNT_LOST, lost_before);
    read_reg(group + 1, CNT_SWITCHES, switches_before);
    traffic(group, SIZE_MIX, 0, channels, -lead);
    first_serial = schedule[group].size();
    generate_on[group] = 1;
    wait_cycles(600);
    group_latency[group] = 0;
    track_latency[group] = 1;
    wait_cycles(600);
    track_latency[group] = 0;
    note($sformatf("group %0d: latency %0d cycles before the first failure %s", group, group_latency[group], setting));
    if (group_latency[group] > 15)
      fail($sformatf("group %0d: latency %0d cycles at full link load %s before any failure, more than 15",
                     group, group_latency[group], setting));

    first_over = -1;
    for (int round = 0; round < 8; round++) begin
      lane_up[2*group] = round % 3 == 1 ? 8'hEF : 8'h00;
      wait_cycles(600);
      lane_up[2*group] = 8'hFF;
      wait_cycles(500);
      group_latency[group] = 0;
      track_latency[group] = 1;
      wait_cycles(700);
      track_latency[group] = 0;
      latency = group_latency[group];
      note($sformatf("group %0d: latency %0d cycles after return %0d %s", group, latency, round + 1, setting));
      if (latency > 15 && first_over < 0) begin
        first_over = round;
        first_latency = latency;
      end
      expect_reg(group + 1, REG_STATUS, 32'h0, 32'h7FF, $sformatf("(return %0d from a signal fail at full link load)", round + 1));
    end
    generate_on[group] = 0;
    if (first_over >= 0)
      fail($sformatf("group %0d: latency from the working pins %0d cycles after return %0d of 8 from a signal fail at full link load %s, more than 15, and %0d after the last",
                     group, first_latency, first_over + 1, setting, latency));

    // Every packet arrived whole on the standby at least, so each must leave clean exactly once
    wait_cycles(1000);
    unclean = 0;
    for (int serial = first_serial; serial < schedule[group].size(); serial++)
      if (!schedule[group][serial].stray && schedule[group][serial].sop_cycle[STB] >= 0 &&
          (schedule[group][serial].delivered != 2 || schedule[group][serial].deliveries != 1)) begin
        if (unclean == 0)
          fail($sformatf("group %0d: packet %0d left %0d times, last %s, with signal-fail switches at full link load",
                         group, serial, schedule[group][serial].deliveries,
                         schedule[group][serial].delivered == 2 ? "clean" : "with err or not at all"));
        unclean++;
      end
    if (unclean > 1)
      fail($sformatf("group %0d: %0d packets not delivered clean exactly once with signal-fail switches at full link load",
                     group, unclean));
    expect_reg(group + 1, CNT_SWITCHES, switches_before + 16, 32'hFFFF_FFFF, "(switches, signal fails at full link load)");
    expect_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window, 32'hFFFF_FFFF, "(standby out of window, signal fails at full link load)");
    expect_reg(group + 1, CNT_LOST, lost_before, 32'hFFFF_FFFF, "(packets lost, signal fails at full link load)");
  endtask

  // The same eight signal-fail returns with 64-byte packets only. The working lanes drop after the SOP word of a
  // packet in even rounds and between two packets in odd ones. A standby that lags holds the packet in progress back
  // by its lag, which full link load never gives back, so that group is timed from the lagging pins.
  task automatic short_packet_failures(int group, int skew, bit channels_in_turn);
    int latency;
    int first_over;
    int first_latency;
    int first_serial;
    int unclean;
    int drop_word;
    packet_t target;
    string standby;
    bit [31:0] out_of_window;
    bit [31:0] lost_before;
    bit [31:0] switches_before;

    start_case("full_load_short_packet_returns");
    standby = skew == 0 ? "level with the working copy" :
              skew < 0 ? $sformatf("%0d words ahead", -skew) : $sformatf("%0d words behind", skew);
    write_reg(group + 1, REG_TICK, 32'd99);
    write_reg(group + 1, REG_HOLDOFF, 32'd0);
    write_reg(group + 1, REG_WTR, 32'd2);
    read_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window);
    read_reg(group + 1, CNT_LOST, lost_before);
    read_reg(group + 1, CNT_SWITCHES, switches_before);
    traffic(group, SIZE_FIXED, 0, CHANNELS, skew, 64);
    round_robin[group] = channels_in_turn;
    latency_from_lagging[group] = skew > 0;
    first_serial = schedule[group].size();
    generate_on[group] = 1;
    wait_cycles(600);
    group_latency[group] = 0;
    track_latency[group] = 1;
    wait_cycles(600);
    track_latency[group] = 0;
    note($sformatf("group %0d: latency %0d cycles in 64-byte packets before the first failure, standby %s", group,
                   group_latency[group], standby));
    if (group_latency[group] > 15)
      fail($sformatf("group %0d: latency %0d cycles at full link load in 64-byte packets before any failure, standby %s, more than 15",
                     group, group_latency[group], standby));

    first_over = -1;
    for (int round = 0; round < 8; round++) begin
      drop_word = round % 2 == 0 ? 1 : 0;
      target = make_packet(group, pick_chan(group), 64);
      arm_lane_failure(group, WRK, target, drop_word, 8'h00, 600);
      wait_fired(2*group);
      wait_cycles(600);
      wait_cycles(500);
      group_latency[group] = 0;
      track_latency[group] = 1;
      wait_cycles(700);
      track_latency[group] = 0;
      latency = group_latency[group];
      note($sformatf("group %0d: latency %0d cycles after return %0d, lanes dropped %s, standby %s", group, latency,
                     round + 1, drop_word == 1 ? "inside a packet" : "between packets", standby));
      if (latency > 15 && first_over < 0) begin
        first_over = round;
        first_latency = latency;
      end
      if (drop_word == 1 && (target.delivered != 2 || target.deliveries != 1))
        fail($sformatf("group %0d: packet %0d, cut by the working lane drop after its SOP, left %0d times, last %s",
                       group, target.serial, target.deliveries,
                       target.delivered == 2 ? "clean" : "with err or not at all"));
      expect_reg(group + 1, REG_STATUS, 32'h0, 32'h7FF,
                 $sformatf("(return %0d from a signal fail in 64-byte packets at full link load)", round + 1));
    end
    generate_on[group] = 0;
    if (first_over >= 0)
      fail($sformatf("group %0d: latency %0d cycles after return %0d of 8 from a signal fail at full link load in 64-byte packets, standby %s, more than 15, and %0d after the last",
                     group, first_latency, first_over + 1, standby, latency));

    // The standby never fails, so every packet must leave clean exactly once
    wait_cycles(1000);
    round_robin[group] = 0;
    latency_from_lagging[group] = 0;
    unclean = 0;
    for (int serial = first_serial; serial < schedule[group].size(); serial++)
      if (schedule[group][serial].delivered != 2 || schedule[group][serial].deliveries != 1) begin
        if (unclean == 0)
          fail($sformatf("group %0d: packet %0d left %0d times, last %s, with signal-fail switches in 64-byte packets",
                         group, serial, schedule[group][serial].deliveries,
                         schedule[group][serial].delivered == 2 ? "clean" : "with err or not at all"));
        unclean++;
      end
    if (unclean > 1)
      fail($sformatf("group %0d: %0d packets not delivered clean exactly once with signal-fail switches in 64-byte packets",
                     group, unclean));
    expect_reg(group + 1, CNT_SWITCHES, switches_before + 16, 32'hFFFF_FFFF, "(switches, signal fails in 64-byte packets)");
    expect_reg(group + 1, CNT_OUT_OF_WINDOW, out_of_window, 32'hFFFF_FFFF, "(standby out of window, signal fails in 64-byte packets)");
    expect_reg(group + 1, CNT_LOST, lost_before, 32'hFFFF_FFFF, "(packets lost, signal fails in 64-byte packets)");
  endtask

  // Group 1 goes on from full_load_standby_ahead without an idle cycle, so that the standby stays 490 words ahead
  // and nothing drains the latency that the two signal-fail switches and returns left. Full link load never gives
  // back a lost read cycle, so the latency is checked before the first switch in step as well as after the switches.
  // Signal-fail switches and returns at full link load, after the switches in step of test_full_load
  task automatic test_full_load_edge();
    int lead;

    failure_near_tolerance(1);
    generate_on[1] = 1;
    traffic(1, SIZE_FIXED, 0, 4, 0, 160);
    lead = standby_lead(1);
    if (lead != 490)
      fail($sformatf("group 1: standby %0d words ahead after the failures, expected 490", lead));

    // Before any switch in step
    group_latency[1] = 0;
    wait_cycles(600);
    track_latency[1] = 1;
    wait_cycles(600);
    track_latency[1] = 0;
    if (group_latency[1] > 15)
      fail($sformatf("group 1: latency %0d cycles at full link load with the standby %0d words ahead, after two working-lane failures and wait-to-restore returns and before any switch in step, more than 15",
                     group_latency[1], lead));

    switches_word_by_word("full_load_160_bytes_standby_ahead", 1, 4, 160, 5);
    drain();
    expect_reg(2, CNT_OUT_OF_WINDOW, 32'h0, 32'hFFFF_FFFF, "(standby out of window 490 words ahead at full link load)");
    expect_reg(2, CNT_LOST, 32'h0, 32'hFFFF_FFFF, "(packets lost 490 words ahead at full link load)");
    check_delivered_counter(1);

    // One standby lead a group
    fork
      failures_at_full_load(0, 0);
      failures_at_full_load(1, 20);
      failures_at_full_load(2, 100);
      failures_at_full_load(3, 300);
    join
    drain();
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);

    // Shortest packets, channels in turn or at random
    fork
      short_packet_failures(0, 0, 1);
      short_packet_failures(1, 0, 0);
      short_packet_failures(2, -3, 0);
      short_packet_failures(3, 5, 1);
    join
    drain();
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);

    // Every packet on one channel or on three
    fork
      failures_at_full_load(0, 0, 1);
      failures_at_full_load(1, 20, 1);
      failures_at_full_load(2, 0, 3);
      failures_at_full_load(3, 100, 3);
    join
    drain();
    for (int group = 0; group < GROUPS; group++)
      check_delivered_counter(group);
  endtask

  // Heads behind a pending commit in every group. The rounds keep the ring busy, so they run apart from the cases
  // that place a command on a given word, and last, so that the traffic of the cases before them stays as it was.
  task automatic test_full_load_pending();
    fork
      begin
        switch_on_sop(0, 1);
        heads_behind_pending(0);
      end
      begin
        switch_on_sop(1, 1);
        heads_behind_pending(1);
      end
      begin
        switch_on_sop(2, 1);
        heads_behind_pending(2);
      end
      begin
        switch_on_sop(3, 1);
        heads_behind_pending(3);
      end
    join
    drain();
    for (int group = 0; group < GROUPS; group++) begin
      expect_reg(group + 1, CNT_LOST, 32'h0, 32'hFFFF_FFFF, "(packets lost behind pending commits)");
      check_delivered_counter(group);
    end
  endtask

  // Run selection

  initial begin
    init_crc_table();
    $readmemh("tests/cases/packet_sizes.hex", size_table);
    $readmemh("tests/cases/stamp_cases.hex", stamp_cases);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    for (int group = 0; group < GROUPS; group++) begin
      generate_on[group] = 0;
      size_mode[group] = SIZE_MIX;
      fixed_size[group] = 64;
      largest_size[group] = MAX_LEN;
      min_words[group] = 2;
      max_words[group] = 5;
      gap_min[group] = 0;
      gap_max[group] = 0;
      chan_span[group] = CHANNELS;
      chan_base[group] = 0;
      hot_chan[group] = 0;
      hot_percent[group] = 0;
      round_robin[group] = 0;
      round_robin_next[group] = CHANNELS - 1;
      hole_percent[group] = 0;
      loss_window[group] = 0;
      open_packet[group] = null;
      open_offset[group] = 0;
      open_mismatch[group] = 0;
      low_half_cycle[group] = -1;
      delivered_packets[group] = 0;
      delivered_err[group] = 0;
      delivered_short[group] = 0;
      redelivered[group] = 0;
      lost[group] = 0;
      group_words[group] = 0;
      last_serial[group] = -1;
      jump_armed[group] = 0;
      jump_cycle[group] = -1;
      cached_tag[group] = 0;
      cached_index[group] = -1;
      command_of[group] = 0;
      track_latency[group] = 0;
      latency_from_lagging[group] = 0;
      group_latency[group] = 0;
      for (int chan = 0; chan < CHANNELS; chan++) begin
        stamp_next[group][chan] = random_below(40000);
        next_index[group][chan] = 0;
        lossy_chan[group][chan] = 0;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      pos[link] = 0;
      word_index[link] = 0;
      gap_left[link] = 0;
      gap_loaded[link] = 0;
      hole_left[link] = 0;
      hole_taken[link] = 0;
      pause[link] = 0;
      sent_words[link] = 0;
      lane_up[link] = 8'hFF;
      trigger_armed[link] = 0;
      trigger_fired[link] = 0;
      trigger_span[link] = 0;
      drop_left[link] = 0;
    end

    case (test_name)
      "workload": begin watchdog_cycles = 40000; test_workload(); end
      "latency": begin watchdog_cycles = 120000; test_latency(); end
      "wrap": begin watchdog_cycles = 55000; test_wrap(); end
      "long_packets": begin watchdog_cycles = 50000; test_long_packets(); end
      "errors": begin watchdog_cycles = 48000; test_errors(); end
      "holdoff": begin watchdog_cycles = 190000; test_holdoff(); end
      "stall": begin watchdog_cycles = 75000; test_stall(); end
      "ring": begin watchdog_cycles = 100000; test_ring(); end
      "resets": begin watchdog_cycles = 80000; test_resets(); end
      "random": begin watchdog_cycles = 40000; test_random(); end
      "model": begin watchdog_cycles = 85000; test_model(); end
      "full_load": begin watchdog_cycles = 380000; test_full_load(); test_full_load_edge(); test_full_load_pending(); end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end
