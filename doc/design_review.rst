ENPING-HPS design review
========================

The plan was reviewed before design work by working concrete cases through
it: ordinary traffic, limits, errors and mode changes, and the area, timing,
clock and power budgets. Every finding below has its failing case and the fix
taken into the plan. A second review of the plan added the cases R-1 to R-6.
Later changes to the architecture get the same review. The review of the
switch that costs no read cycle at full link load, with descriptor fetches
per copy, added R-7 to R-10.

Testbench cases are named by run (the ``+test`` argument) and case. Every case
prints a line ``CASE name`` when it starts, so its log shows that it ran.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Base revision, standby 10 to 50 packets behind. The active copy wraps
       from 65,535 to 0 and resynchronizes. Flushing the standby queue then
       lets its 65,531 and up compare as new against 0, and a switch repeats
       about 250 packets. With the standby ahead, the flush loses its lead.
     - critical
     - No flush. A resync starts a guard on its own channel for
       ``BUFFER_WORDS`` standby words, in which that channel's standby
       packets, and after a switch the new active copy's, are discarded.
     - run wrap, cases wrap_standby_lag, wrap_standby_lead,
       wrap_under_standby_packet and restart_every_channel, which follow the
       revision read from the group's ``ID``, and the pipeline model
   * - DR-2
     - The stamp of the packet in progress commits at EOP, so the standby had
       to keep the whole packet beyond its lead. With 9,216-byte packets the
       skew tolerance fell to about 224 words (199 ns).
     - major
     - A switch continues the packet in progress from the new copy at the
       same word offset, and the tracker frees the standby's words as the
       active copy passes them. The tolerance is about 496 words (441 ns) for
       any length.
     - run long_packets, case long_packet_skew, and the message model
   * - DR-3
     - ECO 1, delivered stamp 100. Packet 101 arrives with its stamp
       corrupted to 16,485 and a CRC32 error and commits 16,485. The
       standby's 101 to 140 are discarded and a switch loses 103 to 140.
     - major
     - A packet with an error commits only when its stamp is exactly one
       past the delivered stamp. A truncated packet never commits.
     - run errors, case corrupt_stamp_switch
   * - DR-4
     - The egress register loaded on ``eg_ready`` alone, so a traffic manager
       that raises ready only after valid deadlocks the packer.
     - major
     - The register loads when ``eg_ready`` is high or when it holds no valid
       segment.
     - run ring, case ready_after_valid
   * - DR-5
     - Lane failure on the active copy with a 2 us hold-off and the standby
       100 words ahead. The standby fills in 366 ns and drops packets, and
       the switch finds a gap of about 1,800 words.
     - major
     - A switch on signal fail is hitless only while detection plus hold-off
       fits the standby's free buffer. Beyond that the loss is counted.
       Hold-off is 0 after reset.
     - run holdoff, cases holdoff_inside and holdoff_beyond
   * - DR-6
     - All nodes ORed into one attention bit, so the head could not tell
       which node raised it.
     - minor
     - An attention-summary frame collects one bit per node, each at its own
       position.
     - run ring, case attention_summary
   * - DR-7
     - Standby 200 words behind. A 2 us ``eg_ready`` stall drops packet j on
       the active copy while the standby keeps it. After a lane failure,
       catch-up ended at j and the 500 words behind it were delivered again.
     - major
     - Catch-up lasts ``BUFFER_WORDS`` words of the new copy, not until the
       first new packet. The tracker discards its head when the standby
       buffer is full.
     - run stall, cases stall_then_fail and stall_then_fail_found
   * - DR-8
     - A lane glitch cuts packet P without EOP and the link resumes with Q's
       SOP. P's trailer and Q's header met on the one write port of a
       regfile, or Q's words were taken as P's tail. A degrade switch waited
       for an EOP that never came.
     - major
     - The ingress closes an open packet as truncated on a new SOP, on lane
       down and at ``MAXLEN``. Even and odd descriptors sit in different
       regfiles. Every switch takes effect between words.
     - run errors, cases cut_packet, too_long and degrade_mid_packet
   * - DR-9
     - A forced switch ranked above signal fail on the standby, so a later
       standby lane failure kept the group on a failed copy.
     - major
     - Priorities are LO, SF-P, FS, SF-W, SD, MS, WTR, NR. Apart from
       lockout, a failed copy is never selected while the other is good.
     - run wrap, case forced_then_standby_fail
   * - DR-10
     - The kit's fakeram and fakeregfile models merge each write into the old
       contents, and the regfile model has one address and no mask. Every
       reused buffer entry would read back wrong.
     - major
     - Our own models of both macros, with the ports of the LEF and Liberty,
       stand behind the wrappers.
     - every run, since each reuses every buffer entry with new data and
       writes each queue entry twice by mask, and the gate-level runs
   * - DR-11
     - The packer's planned 349 x 27.5 um came to 54.6% at first placement
       against 48%, and about 1,500 wires crossed the edge of its central
       input band against about 1,100 tracks.
     - major
     - No skid register, FIFO depth from the credit loop, outline from the
       first synthesis at 48% (31 to 36 um tall), layout in segment slices.
     - packer first synthesis and placement, with utilization and congestion
       in the run record
   * - DR-12
     - The macros draw 1.8 W/mm\ :sup:`2` over a group. Scaled from the
       kit's 2.7% at 1.6 W/mm\ :sup:`2`, the top would drop more than 3%,
       while a partition drops about 0.2%. The split of 1.0% and 2.0% was the
       wrong way round.
     - major
     - 0.5% for each partition and 2.5% for the top, with bump-sized feed
       points at most 50 um apart per rail.
     - ``signoff`` IR check at every level
   * - DR-13
     - With a plain borrow, ECO 1's window needs a 15-bit zero test, and the
       stamp loop had about 5 ps of slack, so ECO 1 would fail timing with
       placement frozen.
     - major
     - ``d = stamp - delivered`` with borrow and a parallel equality, so ECO 1
       changes one gate per compare site. The entry is read a cycle ahead
       with two commits forwarded, and the loop keeps 100 ps of slack.
     - placed timing of the stamp loop at SS, the ECO 1 run
   * - DR-14
     - Over a macro row only M6 runs east-west, about 1,090 free tracks
       against about 700 wires. The fakeram's 50 ps input hold would cost
       about 8,400 hold buffers per group.
     - major
     - A 6 to 8 um channel at every pin edge, alternate macros flipped about
       x, and each SRAM clock tapped about 40 ps ahead of its driving
       registers.
     - group global-route congestion, hold-buffer count after clock tree
       synthesis
   * - DR-15
     - A trunk balanced with cell delay at SS drifts at FF, where cell delay
       scales by about 0.59 and wire delay does not. The packer saw the clock
       about 24 ps after group 0, over a 20 ps budget.
     - minor
     - Balance with wire of equal length where possible. Budgets are 30 ps
       between trunk arrivals and 35 ps inside a partition.
     - own skew script at SS and FF
   * - R-1
     - A packet continued from the other copy took its ``err`` from the
       ingress checks, which saw only part of it, so a corrupted join could
       leave marked clean.
     - major
     - Held for the plan. The selector folds CRC32 over the words it
       actually sends and sets ``err`` when that fold fails.
     - run long_packets, case continued_corrupt
   * - R-2
     - A lane drop truncated the active packet and raced the switch, so the
       packet was lost although the standby held it.
     - major
     - Held for the plan. The selector holds the truncated packet open and
       the tracker keeps the standby's remaining words, and the packet
       continues from the standby at the same offset. It is closed with
       ``err`` only if no switch follows.
     - run long_packets, case lane_drop_mid_packet
   * - R-3
     - The active buffer fills during a long egress stall, and new words
       would overwrite unread ones.
     - major
     - Held for the plan. The ingress closes the open packet as truncated,
       then drops and counts whole packets until there is room. Unread words
       are never overwritten.
     - run stall, case long_stall
   * - R-4
     - A core reset with ``eg_ready`` low left the egress register loaded,
       because its clock gates were closed.
     - major
     - Held for the plan. The reset is ORed into every clock-gate enable
       that feeds reset flops.
     - run resets, case reset_ready_low (from power-up, and with a full
       egress register)
   * - R-5
     - One corrupted stamp, not new outside catch-up, started a resync guard
       and discarded good standby packets of its channel.
     - major
     - Held for the plan. The packet is delivered, but its stamp is written
       and the guard started only at its EOP, and only when it has no error
       and no truncation.
     - run errors, case corrupt_stamp_not_new
   * - R-6
     - Catch-up counted ``BUFFER_WORDS`` from the switch and ended while old
       words still waited in the new copy's buffer.
     - major
     - Held for the plan. The count starts at the first word that arrives
       after the switch, and catch-up lasts until every word held at the
       switch and those ``BUFFER_WORDS`` later ones has been read or
       discarded.
     - run stall, case catchup_end
   * - R-7
     - A lane drop cuts packet 5:10 on the working copy after four of its ten
       words, and the signal-fail switch continues it from the standby. The
       plan set ``err`` for any descriptor that supplied words and showed
       truncation, so the packet left with ``err`` although every word sent
       was good.
     - critical
     - The plan now says what the selector does: only the truncation of the
       copy that supplies the EOP word counts, and a copy that was left keeps
       its CRC24 flag as it stood at the switch.
     - run long_packets, case lane_drop_mid_packet
   * - R-8
     - The standby's 7:100 carries a CRC24 error on its SOP word that turns
       its stamp into 101, while the working copy sends 7:101. The tracker
       took it for the packet in progress, a manual switch continued 7:101
       with 7:100's words, and the standby's own 7:101 was then dropped as a
       duplicate.
     - major
     - A standby packet whose SOP word had a CRC24 error is never the packet
       in progress or the next one, for the tracker and for the selector's
       search after a switch.
     - run model, case standby_header_matches_progress
   * - R-9
     - At full link load each switch after a lane drop, or into a packet that
       failed CRC32 on one copy, lost two read cycles at the packet's EOP,
       and nothing won them back, so a few such switches took the latency
       past 15 cycles.
     - minor
     - The packet finishes at its EOP word and its commit waits in a pending
       slot while the selector reads on, and a newer head on its channel
       starts at once (Errors on the output). Switches after a lane drop
       read 12 cycles after every return.
     - run full_load, cases full_load_in_step, full_load_one_channel,
       full_load_64_bytes, full_load_standby_lagging,
       full_load_unsent_crc32_error
   * - R-10
     - The standby missed 5:10 in a lane drop, and a later signal-fail
       switch in the middle of the working copy's 5:10 finds 6:20 first. The
       packet is closed with ``err``, and the stamp-gap flag stays clear,
       since the first packet decided after the switch is one past on its
       own channel.
     - minor
     - None. The plan reads requirement 10 as the first packet decided after
       the switch, and the gap on channel 5 leaves as the packet closed with
       ``err``.
     - none

Further testbench cases
-----------------------

These cases cover resets, ring frames and egress sinks that no finding above
names.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Run
     - Case
     - Check
   * - resets
     - ring_reset_mid_traffic
     - A ring reset with a frame in flight leaves traffic, registers and a
       pending attention untouched, and ``ring_out`` idle while it lasts.
   * - resets
     - first_access_after_ring_reset
     - A frame whose header is on ``ring_in`` in the third ``ring_clk`` cycle
       after the rise is served.
   * - resets
     - core_reset_mid_traffic
     - Traffic stops and restarts with a SOP in the first cycle after
       ``rst_n`` rises, and that packet is delivered.
   * - resets
     - frame_to_node_in_reset
     - Reads, writes and an unused address to a group in core reset return
       status 3 with the data unchanged, the write is not done after the
       reset, and a frame to no node still returns status 0.
   * - resets
     - core_reset_clears_counters
     - Every group is put on the standby with errors, a switch and an egress
       stall that overflows its buffers, and after a core reset clean
       traffic finds it on the working copy with counters 0x11 to 0x1B at 0.
   * - resets
     - first_access_after_core_reset
     - A frame that reaches the group three ``ring_clk`` cycles after the core
       reset ends is served and reads the reset value.
   * - resets
     - short_core_reset
     - At every node, a core reset of four ``clk`` cycles that starts while a
       write frame passes returns status 3, and the write is not done after
       the reset, although the reset is shorter than a ``ring_clk`` cycle. A
       read whose handshake meets such a reset returns status 3 or 4.
   * - latency
     - error_counters
     - In every group, 18 CRC32 errors (half of them in runts), 18 CRC24
       words and 20 runts on each link, the last two back to back, move
       exactly their own counters, so each count passes the counters' 4-bit
       low part, and every other counter counts from the clear as the
       traffic says.
   * - latency
     - timers
     - In every group, a wait-to-restore of 30 ticks of 10 cycles ends on
       time, and one of 32,798 ticks runs until command 0 ends it.
   * - latency
     - holdoff_every_group
     - In every group, a packet cut by a lane drop continues whole after the
       hold-off, one cut by a glitch inside the hold-off closes with ``err``
       although no later packet follows it and counts as truncated, and a
       hold-off beyond the free standby buffer counts the standby's discarded
       packets as lost.
   * - ring
     - frame_to_missing_address
     - Unused addresses of every node kind, among them SCRATCH with each
       upper address bit set, return status 2, command 3 returns status 6,
       and hops 6 and 15 return status 0.
   * - ring
     - ready_random
     - A sink that takes the bus in half the cycles at random.
   * - stall
     - stall_overflow
     - The 700-cycle stall of the long_stall case, long enough to overflow a
       buffer at line rate.
   * - holdoff
     - manual_switch_restore
     - A manual switch that a working failure outranks and that returns, and
       wait-to-restore after a working failure.
   * - holdoff
     - lockout_double_failure
     - Lockout against a standby failure, a working lane drop under lockout
       that closes the packet in progress with ``err``, a packet cut short on
       the active link whose last word was read before the next SOP closed
       it, a forced switch against a working failure, both links failing
       together, and both copies degraded, where the group stays on the
       standby.
   * - holdoff
     - switch_wait_bound
     - In every group with no traffic, the return to the working copy that a
       manual switch has just left waits the full 1,024 cycles, and
       ``STATUS`` shows the standby meanwhile.
   * - holdoff
     - holdoff_ticks
     - In every group, a hold-off of 100 ticks of 20 cycles lets a lane
       failure of 1,500 cycles pass without a switch and acts on a longer one.
   * - errors
     - errored_stamp_ahead
     - Packets with a CRC32 error three past the delivered stamp of their
       channel leave with ``err`` and do not commit, so the two stamps they
       skipped still leave as new and start no resync.
   * - errors
     - sop_error_switch
     - In every group, a switch under a packet whose SOP word had a CRC24
       error closes it at once with ``err``, and the lagging standby's own
       copy of it then leaves clean.
   * - errors
     - stamp_step_back
     - In every group, channel 60 steps its stamp back eight times, each step
       decided in the commit cycle of the packet before it or one to three
       cycles later, in both prefetch slots. Every step resynchronizes the
       channel and is counted.
   * - wrap
     - restart_every_channel
     - In every group, every channel steps its stamp back by 200 four times,
       640 words apart, with the standby 300 words behind. Each step counts
       as a resync, and the guards discard the standby's packets from before
       the step, so nothing is counted out of window or lost.
   * - wrap
     - standby_back_leading
     - In every group, with every channel carrying the same stamp in each
       turn, a manual switch comes during a standby lane failure, and the
       standby returns 200 words ahead just before channel 24's packet. The
       switch waits until the working copy reaches that packet, and nothing
       is lost.
   * - random
     - random_switching
     - Commands, lane failures, skew changes, bit errors, idle cycles inside
       packets and short stalls at random, ending on the working copy with
       nothing lost.
   * - random
     - idle_inside_packets
     - In every group, half the packets pause for 1 to 6 cycles inside, and
       after a forced switch to a standby 100 words behind the selector waits
       inside packets on the standby. Every packet leaves whole.

Cases from the protocol models
------------------------------

Each counterexample of the protocol models runs in the model run. Every case
expects what the models show to be needed: each packet leaves clean once and
in order, leaves with ``err``, or shows in a loss counter. On the stamp rules
that the specification had before, the first four cases lost a packet or
started a resync. The present rules (specification, Stamp rules) pass all
five.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Situation and check
   * - header_one_past_in_catchup
     - The standby's copy of 3:1001 carries channel 5, stamp 1,001 and a CRC24
       error on its SOP word, and a manual switch puts it and the real 5:1001
       into catch-up. The real 5:1001 must leave clean.
   * - header_one_past_no_switch
     - The same altered packet on the active working copy, with no switch.
       It must start no resync.
   * - header_matches_standby_head
     - The standby lost 7:100 and holds 7:101. The working copy's 7:100
       carries stamp 101 and a CRC24 error, and a working lane drops before
       its own 7:101. The standby's 7:101 must leave clean.
   * - wrap_in_catchup
     - Channel 5 wraps from 65,535 to 0 in catch-up after a manual switch and
       stays busy. Nothing of channel 5 may be lost.
   * - guard_runs_out_behind_a_stall
     - Channel 5 wraps on a working copy 400 words ahead, which starts a guard
       in the base revision. A manual switch and a 600-cycle stall let the
       guard end before the selector reaches the standby's last packets from
       before the wrap. None may leave a second time.
