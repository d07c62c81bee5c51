ENPING-HPS interface
====================

Everything the block shows at its pins and in its registers is given here.
All core-domain ports are synchronous to ``clk``, and the ring ports to
``ring_clk``. Signals are active high unless the name ends in ``_n``. The
index g runs over the groups 0 to 3 and s over the egress segments 0 to 7.


Ports
-----

Top (``enping_top``)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 12 36

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``wrk<g>_valid``
     - in
     - 1
     - west
     - working link of group g, word present
   * - ``wrk<g>_sop``, ``wrk<g>_eop``
     - in
     - 1 each
     - west
     - first and last word of a packet
   * - ``wrk<g>_bytes``
     - in
     - 5
     - west
     - on EOP, valid bytes minus one
   * - ``wrk<g>_chan``
     - in
     - 6
     - west
     - channel
   * - ``wrk<g>_crc24_err``
     - in
     - 1
     - west
     - the Interlaken core saw a CRC24 error on this word
   * - ``wrk<g>_data``
     - in
     - 256
     - west
     - word data
   * - ``stb<g>_valid`` ... ``stb<g>_data``
     - in
     - 271
     - east
     - standby link of group g, fields as above
   * - ``wrk<g>_lane_up``, ``stb<g>_lane_up``
     - in
     - 8 each
     - south
     - 1 while the lane is up
   * - ``eg_data``
     - out
     - 1,024
     - north
     - segment s is ``eg_data[128s+127:128s]``
   * - ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_err``
     - out
     - 8 each
     - north
     - bit s belongs to segment s
   * - ``eg_bytes``
     - out
     - 32
     - north
     - ``[4s+3:4s]``, valid bytes minus one in segment s
   * - ``eg_chan``
     - out
     - 48
     - north
     - ``[6s+5:6s]``, channel of segment s
   * - ``eg_group``
     - out
     - 16
     - north
     - ``[2s+1:2s]``, group of segment s
   * - ``eg_ready``
     - in
     - 1
     - north
     - the traffic manager takes the valid segments
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - south
     - ring clock (100 MHz) and its reset
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8 each
     - south
     - ring symbols
   * - ``clk``
     - in
     - 1
     - southwest corner
     - core clock (1.125 GHz)
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52 each
     - south
     - chains: top's own on [3:0], group g on [8g+11:8g+4], packer on [51:36]

The top has 2,299 inputs and 1,212 outputs. Link and lane-status inputs are
retimed once beside the pins. The egress comes straight from the packer's
flops.

Group (``enping_group``)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 12 36

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``wrk_valid``, ``wrk_sop``, ``wrk_eop``, ``wrk_bytes``, ``wrk_chan``,
       ``wrk_crc24_err``, ``wrk_data``
     - in
     - 271
     - west
     - working link from the top's west retiming
   * - ``stb_*``, same fields
     - in
     - 271
     - east
     - standby link from the top's east retiming
   * - ``wrk_lane_up``, ``stb_lane_up``
     - in
     - 8 each
     - south
     - lane status, retimed in the top
   * - ``out_valid``
     - out
     - 1
     - north
     - word to the packer
   * - ``out_sop``, ``out_eop``
     - out
     - 1 each
     - north
     - packet boundaries
   * - ``out_err``
     - out
     - 1
     - north
     - packet in error, on EOP words only (0 elsewhere)
   * - ``out_bytes``
     - out
     - 5
     - north
     - on EOP, valid bytes minus one
   * - ``out_chan``
     - out
     - 6
     - north
     - channel, on every word of the packet
   * - ``out_data``
     - out
     - 256
     - north
     - word data, in the link format
   * - ``out_credit``
     - in
     - 1
     - north
     - one pulse per word the packer pops
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8 each
     - south, north
     - ring symbols
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - south
     - clocks and raw resets (``clk`` at the centre)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - scan chains

Every input is registered at the partition pin and every output comes from a
flop.

Packer (``enping_packer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 12 36

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``in<g>_valid``, ``in<g>_sop``, ``in<g>_eop``, ``in<g>_err``
     - in
     - 1 each
     - south
     - word from group g, as the group's ``out_*``
   * - ``in<g>_bytes``
     - in
     - 5
     - south
     -
   * - ``in<g>_chan``
     - in
     - 6
     - south
     -
   * - ``in<g>_data``
     - in
     - 256
     - south
     -
   * - ``in<g>_credit``
     - out
     - 1
     - south
     - to the group's ``out_credit``
   * - ``eg_*``, ``eg_ready``
     - out, in
     - as the top
     - north
     - the egress, wired straight to the top's pins
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8 each
     - south, north
     - ring symbols
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - south
     - clocks and raw resets
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - south
     - scan chains


Link words and packets
----------------------

Each link delivers at most one 256-bit word per ``clk`` cycle and cannot be
stalled.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - word present
   * - ``sop``
     - 1
     - first word of a packet
   * - ``eop``
     - 1
     - last word of a packet
   * - ``bytes``
     - 5
     - on EOP, valid bytes minus one (0 to 31). Ignored on other words, which
       carry 32 bytes.
   * - ``chan``
     - 6
     - channel, taken at SOP. The sender repeats it on every word.
   * - ``crc24_err``
     - 1
     - CRC24 error seen by the Interlaken core on this word
   * - ``data``
     - 256
     - byte k of the word is ``data[8k+7:8k]``. Byte 0 is first on the wire.

Packets are not interleaved on a link. A packet is 64 to ``MAXLEN`` bytes
(9,728 after reset, 304 words), so it has at least two words.

Stamp
   Bytes 0 and 1 of the SOP word hold the 16-bit stamp, most significant byte
   first: ``stamp[15:8] = data[7:0]`` and ``stamp[7:0] = data[15:8]``.

CRC32 trailer
   The last four bytes of the packet hold a CRC-32 as in the Ethernet FCS
   (polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final XOR
   0xFFFFFFFF) over every byte before the trailer, stamp included. It is sent
   least significant byte first, so byte L - 4 is ``fcs[7:0]`` and byte L - 1
   is ``fcs[31:24]``. A good packet leaves the reflected residue 0xDEBB20E3.
   The trailer may straddle two words.

For example, a 66-byte packet is three words. The EOP word has ``bytes`` = 1
(bytes 0 and 1 valid), and the trailer is bytes 30 and 31 of word 1 and
bytes 0 and 1 of word 2.

The ingress closes a packet as truncated when a new SOP arrives before its EOP,
when a lane of the link goes down, or when it runs past ``MAXLEN``. A
one-word packet (SOP and EOP together) is a runt, delivered with ``err``.
Words outside a packet, and words while a lane is down, are dropped. The
group's output keeps the link format, stamp and trailer included.


Egress
------

Segments
~~~~~~~~

The packer puts each group word on the bus as 128-bit segments. A word gives
its low half (bytes 0 to 15) and then its high half (bytes 16 to 31), except
an EOP word with ``bytes`` below 16, which gives the low half alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field of segment s
     - Meaning
   * - ``eg_valid[s]``
     - segment present. Valid segments always fill 0 upward (thermometer).
   * - ``eg_sop[s]``
     - first segment of a packet, on the low half of the SOP word
   * - ``eg_eop[s]``, ``eg_err[s]``
     - last segment of a packet, and its error. ``eg_err`` is 0 elsewhere.
   * - ``eg_bytes[4s+3:4s]``
     - valid bytes minus one. 15 for a full segment, and ``bytes`` or
       ``bytes - 16`` in the last segment of a packet.
   * - ``eg_chan[6s+5:6s]``, ``eg_group[2s+1:2s]``
     - channel and group of the segment

In each cycle every group's segments appear in order, and the groups follow
one another in group order from segment 0. A group's packets reach the bus in
the order the group sent them. For example, in a cycle where group 0 sends a
middle word, group 1 nothing, group 2 an EOP word with ``bytes`` = 9 and
group 3 a SOP word, segments 0 and 1 are group 0's, segment 2 is group 2's
(EOP, ``eg_bytes`` 9), segments 3 and 4 are group 3's (SOP on segment 3), and
``eg_valid`` is 0x1F.

Valid and ready
~~~~~~~~~~~~~~~

A transfer happens in a cycle where ``eg_ready`` is 1 and some ``eg_valid``
bit is set. All valid segments of that cycle go together. The egress register
loads when ``eg_ready`` is 1 or when it holds no valid segment, so valid never
waits for ready, and a traffic manager may raise ready only after it sees
valid. While ``eg_ready`` is 0 the segments and their fields hold. From reset
every ``eg_valid`` bit is 0 whatever ``eg_ready`` does.

Credits between group and packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group holds eight credits after reset, one for each entry of its FIFO in the
packer. It sends a word (``out_valid`` for one cycle) only while it holds a
credit, and each word uses one. The packer pulses ``in<g>_credit`` for one
cycle for every word it pops from group g's FIFO, and the group counts the
credit back from the cycle after it sees the pulse. The count never exceeds
eight. The packer never drops a word, so a FIFO overflow is a design error.


Register ring
-------------

Frames
~~~~~~

The ring carries 8-bit symbols, one per ``ring_clk`` cycle. Between frames the
line carries idle symbols (0x00). A frame is 14 symbols.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Symbol
     - Content
   * - 0
     - header: [7] start (1), [6:5] command (0 read, 1 write, 2 attention
       summary, 3 reserved), [4] attention, [3:0] hop
   * - 1
     - register address (32-bit registers, word addresses)
   * - 2 to 7
     - gap, sent as 0x00 and forwarded unchanged. It gives the addressed
       node time for its handshake with the core clock.
   * - 8 to 11
     - data [31:24], [23:16], [15:8], [7:0]. Write data, or the value read.
   * - 12
     - status [2:0] (below), [7:3] zero
   * - 13
     - parity, the XOR of symbols 0 to 12 as they leave the sender

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Status
     - Name
     - Meaning
   * - 0
     - unanswered
     - sent this way by the master. Returned so when no node had hop 0.
   * - 1
     - ok
     - access done, or summary collected
   * - 2
     - no such address
     - nothing was written
   * - 3
     - node in core reset
     - not performed, data unchanged
   * - 4
     - timeout
     - the core side did not answer in time
   * - 5
     - parity error
     - some node saw bad parity. No write is performed after it.
   * - 6
     - bad command
     - command 3, set by the target node. A frame with command 3 and hop 6
       to 15 returns status 0.

Path and hop addressing
~~~~~~~~~~~~~~~~~~~~~~~

The frame runs from ``ring_in`` through the head node (hop 0, in the top),
``u_group0`` to ``u_group3`` (hops 1 to 4) and ``u_packer`` (hop 5), then back
through a plain register in the top to ``ring_out``. A node whose incoming hop
field is 0 is the target. Every node forwards the header with hop - 1
(mod 16), so a frame sent with hop h reaches node h with hop 0. A frame sent
with hop 6 to 15 finds no target and comes back with status 0.

A node is idle until it sees a symbol with bit 7 set, and takes the next 13
symbols as the rest of the frame. It forwards every symbol after exactly two
``ring_clk`` cycles. The top's return stage adds one cycle, so a symbol leaves
``ring_out`` 13 cycles after it enters ``ring_in`` and a whole frame has
returned 27 cycles (270 ns) after its header was sent. The ring carries one
frame at a time. The master sends the next header only after the parity
symbol of the previous frame has come back.

Parity
~~~~~~

Every node checks the parity of each incoming frame. If it is wrong the node
sets status 5, which overrides any other status, and performs no write. Every
node computes the parity symbol afresh over the symbols it sends, so the
frame that comes back always has good parity and any parity fault shows as
status 5. Because of the two-cycle forwarding, the incoming parity symbol has
arrived by the time the node sends its status symbol.

Access timing
~~~~~~~~~~~~~

The target acts only when the incoming status is 0. If its core domain is in
reset it returns status 3 and leaves the data alone. Otherwise it starts a
read handshake right after the address symbol. The request level crosses into
``clk`` through a two-flop synchronizer, the register block answers in the
next ``clk`` cycle, and the acknowledge crosses back. The node holds the
address and write data stable while the request is up. The answer must be in
when data symbol 8 leaves, about eight ``ring_clk`` cycles after the address
arrived, against roughly four that the handshake takes. If it is not, the
status is 4.

A read puts the register value into the data symbols, with status 1, or
status 2 if the address does not exist. A write takes its status from that
same read handshake, then performs the write as a second handshake after the
parity symbol, only when the parity was good and the address exists (posted
write). A write is performed only when its frame returns status 1, and one
that returns status 4 is never performed later. A read of the same register in
the next frame returns the new value.

A read returns the register as it stood in the one ``clk`` cycle in which the
core side took the request, about one ``ring_clk`` cycle after the address
symbol unless a posted write goes first. With one frame in flight, two reads
sample the core at least 27 ``ring_clk`` cycles (about 300 ``clk`` cycles)
apart, so a short timer can start and end between two reads of ``STATUS``.
Fields that must agree are read in one frame.

Attention
~~~~~~~~~

Each node has an attention input from its core side. A group's attention is
``EVENTS & ATTN_MASK`` ORed over the bits. The head and the packer have no
attention source and hold it at 0 after a core reset. The attention of every
node is registered on ``clk`` and is unknown until a core reset has acted with
``clk`` running. Every node ORs its attention into header bit 4 of every frame
it forwards, so any frame that comes back shows whether some node wants
service.

An attention-summary frame (command 2) then tells which one, in the manner of
the attention summary register of a Massbus controller (RH11/RH70 workbook,
Drive Status and Attention Summary Registers). The master sends it with hop 0
and zero data. Each node whose attention is 1 sets data bit
k = (16 - incoming hop) mod 16, its own position: the head is bit 0, group g
bit g + 1 and the packer bit 5. The head sets status 1 unless a parity error
is seen.


Registers
---------

All registers are 32 bits at word addresses. Unlisted addresses return
status 2. Bits not listed read 0 and ignore writes. A write to a read-only
register is ignored and returns status 1.

Common to every node
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - [31:24] node kind (0x48 head, 0x47 group, 0x50 packer), [7:0]
       revision. A group reads 0x00 in the base revision, 0x01 after ECO 1
       and 0x02 after ECO 2. The head and packer read 0x00.
   * - 0x01
     - ``SCRATCH``
     - RW
     - [31:0], reset 0

Head (hop 0)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Address
     - Name
     - Access
     - Bits
   * - 0x02
     - ``LANE_WRK``
     - RO
     - [8g+7:8g] ``wrk<g>_lane_up`` after retiming
   * - 0x03
     - ``LANE_STB``
     - RO
     - [8g+7:8g] ``stb<g>_lane_up`` after retiming

Group (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Address
     - Name
     - Access
     - Bits
   * - 0x02
     - ``CONTROL``
     - RW
     - [1:0] command: 0 clear, 1 lockout of protection, 2 forced switch to
       standby, 3 manual switch to standby. [8] clear counters, write 1,
       reads 0. Every write sets the command field too.
   * - 0x03
     - ``HOLDOFF``
     - RW
     - [15:0] hold-off in ticks, reset 0
   * - 0x04
     - ``WTR``
     - RW
     - [15:0] wait-to-restore in ticks, reset 300
   * - 0x05
     - ``TICK``
     - RW
     - [15:0] tick length minus one, in ``clk`` cycles, reset 1,124 (1 us)
   * - 0x06
     - ``DEGRADE``
     - RW
     - [15:0] error threshold, reset 16. [31:16] window in ticks, reset
       1,000.
   * - 0x07
     - ``MAXLEN``
     - RW
     - [13:0] largest packet in bytes, reset 9,728
   * - 0x08
     - ``STATUS``
     - RO
     - [0] active copy (0 working, 1 standby), which stays the old copy
       while a switch waits for the new one to come in step, [1] SF working,
       [2] SF standby, [3] SD working, [4] SD standby, [7:5] winning request
       (0 NR, 1 WTR, 2 MS, 3 SD, 4 SF-W, 5 FS, 6 SF-P, 7 LO), [8] hold-off
       running, [9] WTR running, [10] catch-up active, [16] stamp-gap flag
       (ECO 2, reads 0 in the base revision and after ECO 1)
   * - 0x09
     - ``EVENTS``
     - W1C
     - sticky: [0] switch done, [1] packets lost, [2] resync, [3] standby
       out of window, [4] stamp-gap flag (ECO 2, as ``STATUS[16]``)
   * - 0x0A
     - ``ATTN_MASK``
     - RW
     - [4:0] mask on ``EVENTS``, reset 0x12 (bits 1 and 4)
   * - 0x0B
     - ``SWITCH_GAP``
     - RO
     - [15:0] ``d = stamp - delivered`` of the first packet decided after the
       last switch, [16] borrow, [17] equal
   * - 0x10 to 0x1C
     - counters
     - RO
     - below

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Address
     - Counter (32 bits, saturating, reset 0)
   * - 0x10
     - packets delivered (every EOP word the group sends, with or without
       ``err``)
   * - 0x11
     - duplicates discarded on the active copy, with the packets that a resync
       guard or its mark discards there
   * - 0x12
     - resynchronizations, in the base revision also a stamp that wraps in
       catch-up
   * - 0x13
     - working CRC24 errors (words). Every word with ``valid`` and
       ``crc24_err`` set counts, whether the ingress keeps or drops it
       (outside a packet, or while a lane is down).
   * - 0x14
     - standby CRC24 errors (words), counted as 0x13
   * - 0x15
     - working CRC32 errors (packets)
   * - 0x16
     - standby CRC32 errors (packets)
   * - 0x17
     - working packets truncated
   * - 0x18
     - standby packets truncated
   * - 0x19
     - switches
   * - 0x1A
     - standby out of window (heads discarded on a full standby buffer, also
       while a switch waits for the standby to come in step)
   * - 0x1B
     - packets lost: dropped whole at the active ingress for lack of room,
       and, while a switch to the standby is pending, dropped whole at the
       standby ingress or discarded from the standby by the tracker in
       hold-off
   * - 0x1C
     - standby packets discarded by the tracker (not new, in a guard, or
       marked by one)

Every counter starts at 0 after reset and counts from then on, ordinary
traffic included. 0x10 rises with every packet, and 0x1C with nearly every
one, because in normal operation each standby packet duplicates one that the
active copy delivers. A slow egress also moves 0x1A (specification, Standby
tracker).

A counter counts when its event happens in the group. A packet is counted in
0x10 when its EOP word leaves the group, a few cycles before its last segment
reaches the egress, and a loss is counted when the packet is dropped, not
when a later packet of its channel shows the gap. When the tracker discards
the standby's copy of the packet in progress in hold-off, that packet counts
in 0x1B, and it still reaches the egress, closed with ``err``.

A counter read misses the events of the last three ``clk`` cycles before it,
because the events are registered beside the counters and the carry into the
upper 28 bits takes one more cycle.

Packer (hop 5)
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Address
     - Name
     - Access
     - Bits
   * - 0x02
     - ``CONTROL``
     - RW
     - [8] clear counters, write 1, reads 0
   * - 0x10
     - counter
     - RO
     - segments delivered
   * - 0x11
     - counter
     - RO
     - stall cycles (some ``eg_valid`` set and ``eg_ready`` low)
   * - 0x12 to 0x15
     - counters
     - RO
     - words accepted from group 0 to 3

The packer's counters are 32 bits, saturating, and reset to 0.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - Ring write and a hardware update of the same register, same cycle
     - Sticky ``EVENTS`` bits: the hardware set wins over the W1C clear, so
       the bit stays 1. RW registers are never written by hardware, so the
       ring's value is taken.
   * - Counters cleared while counting
     - An event in the clear cycle is counted, so the counter starts from
       that event instead of 0.
   * - Ring read and a counter event in the same cycle
     - The read returns the value before the event.
   * - Error in the last cycle of a degrade window
     - It counts in the window that ends.
   * - ``TICK`` or ``DEGRADE`` written while a window runs
     - The window is not restarted. The new lengths apply to the tick and the
       window in progress, so a shorter value can end them at once.
   * - Command and automatic switch in the same cycle
     - The automatic switch is made. The command takes effect from the next
       cycle and is ranked against the new state.
   * - Both links failing together
     - SF-P outranks SF-W, so the working copy is selected.
   * - Trailer and header in the same cycle
     - They belong to consecutive descriptors, which sit in different
       regfiles, and both are written. For a runt they are the same
       descriptor and are written together.
   * - Read and write to the same buffer half
     - The read goes first. The write waits one cycle in the holding register,
       and the read grant drops only when that register must drain. No word
       is lost.
   * - Queue read of the entry being written
     - The regfile returns the old contents. The selector takes the header or
       trailer from the ingress bus in that cycle instead.
   * - Frame arriving while a posted write is pending
     - The node starts the new frame's handshake only after the write's
       handshake has returned to idle, so the write is done first. If that
       delays a read past data symbol 8, the status is 4. With one frame in
       flight the next address symbol reaches a node 15 ``ring_clk`` cycles
       or more after the parity symbol, against about 4 for the write.
   * - Ring reset during a handshake
     - The ring side drops its request. A core side that has taken the
       request completes it and returns to idle, so a write is done whole or
       not at all. The frame is lost, and the node starts no handshake until
       it sees the acknowledge low.
   * - Core reset during a handshake
     - The frame returns status 3 or 4. The access is never performed after
       the reset ends.
   * - Core reset after a posted write's status has left
     - The write is done before the reset, which then clears it, or not done.
       A write frame that sees the core in reset up to its status symbol
       returns status 3. The ring side keeps the core down for at least 48
       ``clk`` cycles from the start of every core reset, so even a reset of
       four cycles is seen.
   * - Switch away from a good copy to a copy not in step
     - The switch waits while the old copy delivers, and ends its wait once
       the old copy has had nothing to read for 2 x ``BUFFER_WORDS`` cycles.
       ``STATUS[0]`` shows the old copy and ``STATUS[7:5]`` the
       new request. Standby heads discarded on a full buffer meanwhile count
       in 0x1A, not 0x1B. If the request returns to the active copy, nothing
       happens. A lane drop of the new copy while the switch waits does not
       end the wait. Lockout onto a working copy with signal fail does not wait.
   * - Switch away from a copy with signal fail
     - The switch never waits for the new copy to come in step.
   * - Switch while the packet in progress had a CRC24 error on its SOP word
     - The packet is closed at once with ``err`` and is not looked for on the
       new copy. Its remaining words on the old copy are never sent.
   * - Resync guard starting as a header of its channel is written
     - The header is not marked. Its packet was in the buffer when the guard
       started, so it is decided while the guard runs and the guard itself
       discards it.
   * - ECO 2 flag set while its clear is written
     - The set wins, as for every sticky bit.
   * - Lane down on the word that carries a SOP
     - The word is dropped, and with it the packet.
