ENPING-HPS design review
========================

The plan was reviewed before design work by working concrete cases through
it: ordinary traffic, limits, errors and mode changes, and the area, timing,
clock and power budgets. Every finding below has its failing case and the fix
taken into the plan. A second review of the plan added the cases R-1 to R-6.
Later changes to the architecture get the same review.

.. Names of the form bench:NAME are the expected testbench run names and are
   replaced by the real ones when the testbench lands.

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
     - ``bench:wrap_standby_lag`` and ``bench:wrap_standby_lead`` in both
       revisions, pipeline model
   * - DR-2
     - The stamp of the packet in progress commits at EOP, so the standby had
       to keep the whole packet beyond its lead. With 9,216-byte packets the
       skew tolerance fell to about 224 words (199 ns).
     - major
     - A switch continues the packet in progress from the new copy at the
       same word offset, and the tracker frees the standby's words as the
       active copy passes them. The tolerance is about 496 words (441 ns) for
       any length.
     - ``bench:long_packet_skew``, message model
   * - DR-3
     - ECO 1, delivered stamp 100. Packet 101 arrives with its stamp
       corrupted to 16,485 and a CRC32 error and commits 16,485. The
       standby's 101 to 140 are discarded and a switch loses 103 to 140.
     - major
     - A packet with an error commits only when its stamp is exactly one
       past the delivered stamp. A truncated packet never commits.
     - ``bench:corrupt_stamp_switch``
   * - DR-4
     - The egress register loaded on ``eg_ready`` alone, so a traffic manager
       that raises ready only after valid deadlocks the packer.
     - major
     - The register loads when ``eg_ready`` is high or when it holds no valid
       segment.
     - ``bench:ready_after_valid``
   * - DR-5
     - Lane failure on the active copy with a 2 us hold-off and the standby
       100 words ahead. The standby fills in 366 ns and drops packets, and
       the switch finds a gap of about 1,800 words.
     - major
     - A switch on signal fail is hitless only while detection plus hold-off
       fits the standby's free buffer. Beyond that the loss is counted.
       Hold-off is 0 after reset.
     - ``bench:holdoff_inside`` and ``bench:holdoff_beyond``
   * - DR-6
     - All nodes ORed into one attention bit, so the head could not tell
       which node raised it.
     - minor
     - An attention-summary frame collects one bit per node, each at its own
       position.
     - ``bench:attention_summary``
   * - DR-7
     - Standby 200 words behind. A 2 us ``eg_ready`` stall drops packet j on
       the active copy while the standby keeps it. After a lane failure,
       catch-up ended at j and the 500 words behind it were delivered again.
     - major
     - Catch-up lasts ``BUFFER_WORDS`` words of the new copy, not until the
       first new packet. The tracker discards its head when the standby
       buffer is full.
     - ``bench:stall_then_fail``
   * - DR-8
     - A lane glitch cuts packet P without EOP and the link resumes with Q's
       SOP. P's trailer and Q's header met on the one write port of a
       regfile, or Q's words were taken as P's tail. A degrade switch waited
       for an EOP that never came.
     - major
     - The ingress closes an open packet as truncated on a new SOP, on lane
       down and at ``MAXLEN``. Even and odd descriptors sit in different
       regfiles. Every switch takes effect between words.
     - ``bench:cut_packet``, ``bench:too_long``,
       ``bench:degrade_mid_packet``
   * - DR-9
     - A forced switch ranked above signal fail on the standby, so a later
       standby lane failure kept the group on a failed copy.
     - major
     - Priorities are LO, SF-P, FS, SF-W, SD, MS, WTR, NR. Apart from
       lockout, a failed copy is never selected while the other is good.
     - ``bench:forced_then_standby_fail``
   * - DR-10
     - The kit's fakeram and fakeregfile models merge each write into the old
       contents, and the regfile model has one address and no mask. Every
       reused buffer entry would read back wrong.
     - major
     - Our own models of both macros, with the ports of the LEF and Liberty,
       stand behind the wrappers.
     - ``bench:macro_models`` (one entry written twice with different data
       and masks), gate-level runs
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
     - ``bench:continued_corrupt``
   * - R-2
     - A lane drop truncated the active packet and raced the switch, so the
       packet was lost although the standby held it.
     - major
     - Held for the plan. The selector holds the truncated packet open and
       the tracker keeps the standby's remaining words, and the packet
       continues from the standby at the same offset. It is closed with
       ``err`` only if no switch follows.
     - ``bench:lane_drop_mid_packet``
   * - R-3
     - The active buffer fills during a long egress stall, and new words
       would overwrite unread ones.
     - major
     - Held for the plan. The ingress closes the open packet as truncated,
       then drops and counts whole packets until there is room. Unread words
       are never overwritten.
     - ``bench:long_stall``
   * - R-4
     - A core reset with ``eg_ready`` low left the egress register loaded,
       because its clock gates were closed.
     - major
     - Held for the plan. The reset is ORed into every clock-gate enable
       that feeds reset flops.
     - ``bench:reset_ready_low`` (from power-up, and with a full egress
       register)
   * - R-5
     - One corrupted stamp, not new outside catch-up, started a resync guard
       and discarded good standby packets of its channel.
     - major
     - Held for the plan. The packet is delivered, but its stamp is written
       and the guard started only at its EOP, and only when it has no error
       and no truncation.
     - ``bench:corrupt_stamp_not_new``
   * - R-6
     - Catch-up counted ``BUFFER_WORDS`` from the switch and ended while old
       words still waited in the new copy's buffer.
     - major
     - Held for the plan. The count starts at the first word that arrives
       after the switch, and catch-up lasts until every word held at the
       switch and those ``BUFFER_WORDS`` later ones has been read or
       discarded.
     - ``bench:catchup_end``
