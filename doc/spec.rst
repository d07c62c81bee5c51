ENPING-HPS specification
========================

ENPING-HPS is the hitless protection selector of the line card. It serves four
protection groups of 200G. Each group receives the same stamped packet stream
on two Interlaken links, a working link and a standby link, from two fabric
cards. The block delivers one stream per group to the traffic manager, with no
packet lost or repeated when it moves from one link to the other.

The far-end bridge stamps every packet with a 16-bit sequence number per
channel and sends the same order on both links. We keep both copies in delay
buffers, deliver from the active copy, and use the stamps to discard the
standby's duplicates. Because the buffer absorbs the path skew between the two
links, a switch can pick up the new copy at the packet, and even the word,
where the old one stopped.

The block is built in ASAP7 and runs at 1.125 GHz (889 ps) at the SS corner
(0.63 V, 100 C).


Levels and names
----------------

The design has three levels. The group partition is hardened once and placed
four times. The packer partition merges the groups onto the egress bus. The
top holds the input retiming, the lane-status fan-in and the head node of the
register ring.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 16 26

   * - Level
     - Module
     - Instances
     - Own cells (first synthesis)
     - Macros
   * - Group
     - ``enping_group``
     - ``u_group0`` to ``u_group3``
     - 46,125 (52,259 after the retiming for 1.125 GHz)
     - 8 ``fakeram_256x128``, 4 ``fakeregfile_128x64``
   * - Packer
     - ``enping_packer``
     - ``u_packer``
     - 36,321
     - none
   * - Top
     - ``enping_top``
     - ``top``
     - 5,881
     - the five partitions

At the first synthesis the unique logic came to 88,327 cells and the placed
total to 226,702, with 48 SRAM macros. Each level has its own sign-off
configuration, and the variants ``base``, ``eco1`` and ``eco2`` are chosen
with ``-D variant=...``. Two revisions ship. Revision A is ``base``. Revision
B is ``eco2``, which contains ECO 1 and ECO 2. Each ECO step is signed off at
the group level, and both revisions at the top.

The delay-buffer depth is the parameter ``BUFFER_WORDS`` of ``enping_group``.
It is 512 words per copy, which gives four ``fakeram_256x128`` per copy and 48
macros in all. The specification accepts 256 to 1,024 words, with the skew
tolerance following, but the depth stays at 512 and is never overridden. The
descriptor queue holds ``BUFFER_WORDS / 2`` = 256 descriptors per copy,
because the shortest packet is two words.


Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Clock
     - Port
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - Core
     - ``clk``
     - 889 ps, uncertainty 25 ps setup and 8 ps hold
     - 10 ns
   * - Ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``, uncertainty 300 ps setup and 8 ps hold
     - 10 ns

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins. Every partition, and the top's own
logic, synchronizes each reset for its own domain with two plain flops
(``enping_reset_sync``). All other flops reset synchronously, because no ASAP7
scan flop has an asynchronous reset. A reset therefore takes effect two cycles
of its clock after the pin falls, and it ends two cycles after the pin rises.
In scan, ``test_mode`` bypasses the two flops so that the reset stays
controllable.

Every level has ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in its
RTL. The flow stitches the chains: 8 in a group, 16 in the packer and 4 in the
top's own logic, so the top has 52. In ``shift`` both ``scan_en`` and
``test_mode`` are 1. Clock gates are ICG cells behind ``enping_clock_gate``,
with SE driven by ``scan_en``. A flop with a synchronous reset behind a clock
gate gets the synchronized reset ORed into the gate's enable, so that reset
acts even when the load condition is false.

SRAMs, clock gates and synchronizers are used only through their wrappers
(``enping_sram_256x128``, ``enping_rf_128x64``, ``enping_clock_gate`` and
``enping_sync``).


Data flow and latency
---------------------

A link word crosses the top's retiming register, the group and the packer.
Packets keep their format on the way through. The stamp and the CRC32 trailer
are still in the packet at the egress, and the traffic manager strips both.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 50

   * - Level
     - Stage
     - Cycles
     - Work
   * - Top
     - retiming
     - 1
     - link word and lane status registered beside the pins
   * - Group
     - port register
     - 1
     - word registered at the partition pin
   * -
     - parse and CRC
     - 2
     - stamp and channel taken at SOP, CRC32 folded per word, residue check at
       EOP
   * -
     - buffer write
     - 1 to 2
     - word written to its half of the copy's buffer, header or trailer
       written to the descriptor queue
   * -
     - stamp compare
     - 1
     - header's stamp compared with its table entry a cycle ahead of the
       decision
   * -
     - buffer read
     - 2
     - word read from the active copy and registered
   * -
     - select and output
     - 1
     - decision at SOP, formatting, output register at the north pins
   * - Packer
     - FIFO register
     - 1
     - word taken into the group's FIFO
   * -
     - crossbar
     - 1
     - segments compacted
   * -
     - egress register
     - 1
     - segments registered at the north pins
   * - Total
     -
     - 11 to 13
     - pins to pins without contention, against the specification's 15

The second buffer-write cycle is taken only when the word meets a read in its
buffer half. The selector can read a word in the cycle after it is written,
and it takes a packet's header straight from the ingress when the queue is
empty, so a packet on the active copy does not wait in the buffer unless the
egress stalls. A header taken from the ingress waits one cycle in the
selector's prefetch for its stamp compare (The stamp loop) before the SOP is
decided and read. The testbench measures the latency on every word of the runs
without contention.

At full link load a cycle in which the selector does not read is never won
back, so every such cycle around a switch stays in the latency until the link
has idle cycles. A switch between copies in step loses none (Switching,
Taking effect). A switch after a signal fail loses the detection time that its
buffered words do not cover. It loses one more cycle when the packet behind
the continued one has two words on another channel and the next head is on
that channel too (Errors on the output). A switch to a copy that
leads adds its lead, because the words were waiting in its buffer.


Ingress
-------

Each copy has its own ingress (``u_ingress_wrk`` and ``u_ingress_stb``). It
takes the stamp and channel at SOP, folds CRC32 over every word, and writes the
words back to back into its delay buffer. At SOP it writes the header of a new
descriptor, and when the packet closes it writes the trailer.

CRC32 is checked by residue. The ingress folds whole 32-byte words, with the
bytes above ``bytes`` zeroed in the EOP word, and compares the result with one
of 32 constants chosen by ``bytes``. Each constant is the good-packet residue
advanced over the 31 - ``bytes`` zero bytes that were folded in.

A link has at most one open packet. The ingress closes an open packet as
truncated in three cases:

* A new SOP arrives, which then starts the next packet in the same cycle.
* Any lane of that link goes down.
* The packet runs past ``MAXLEN`` bytes (a word without EOP counts 32). The
  word that crosses the limit is kept as the last word, ``too_long`` is set,
  and the words up to the next SOP are dropped.

A one-word packet (SOP and EOP together) is a runt. It is delivered with
``err`` and treated as truncated. Like any packet that ends in EOP, a runt is
residue-checked, and when the check fails it also counts as a CRC32 error
(0x15 or 0x16) and toward signal degrade. A packet cut short without EOP
counts as truncated only. A word with ``valid`` set outside a packet
is dropped. While any lane of a link is down, its words are dropped, and the
ingress takes the next packet only at a SOP after every lane is up again.

A packet is accepted at its SOP only if a descriptor is free and the buffer
has room for two words. Otherwise it is dropped whole and counted as lost. A
packet that finds the buffer full part way through is closed as truncated at
that word, and the rest of it is dropped. Unread words are never overwritten.
In a long egress stall the active copy's buffer fills, the open packet is
truncated, and whole packets are then dropped and counted until there is room
again.

Because a truncation and the next SOP fall in the same cycle, the trailer of
one packet and the header of the next can be written together. They always go
to different macros, because consecutive descriptors alternate between the
two regfiles.


Memories
--------

Delay buffer
~~~~~~~~~~~~

A copy's buffer (``u_buffer_wrk``, ``u_buffer_stb``) is four
``fakeram_256x128``. Macros 0 and 1 hold the even words (low and high 128
bits) and macros 2 and 3 the odd words, so one entry across the four macros is
a 512-bit buffer word made of two link words. The entry is ``ptr[8:1]`` of the
10-bit word pointer (9 address bits and a wrap bit).

Each half (even or odd) is single-port. In a cycle a half either reads or
writes. The read has priority, and a write that meets a read in its half waits
one cycle in a holding register. Sequential streams alternate between the
halves, so both sides run at one word per cycle. The read grant drops only
when the holding register is full and its word must go in, so no word is ever
lost. The buffer reports ``wr_done_ptr``, one past the last word actually
written into the SRAM, and the selector never reads at or beyond it. Read data
is valid exactly two cycles after a granted request (SRAM, then register).

Descriptor queue
~~~~~~~~~~~~~~~~

A copy's queue (``u_queue_wrk``, ``u_queue_stb``) is two
``fakeregfile_128x64``. Even descriptors are in macro 0 and odd ones in
macro 1, at entry ``index[7:1]`` of the 9-bit descriptor index (8 address bits
and a wrap bit). The header is written at SOP into bits 31:0 and the two
header flags at bits 53 and 54, with the rest of the entry cleared. When the
packet closes, the trailer goes into bits 52:32, and the header and its flags
are written again from a register that keeps the last header written to that
macro. This is always the header of the packet being closed, because a link
has one open packet and consecutive descriptors alternate between the macros.
Every write thus covers the whole entry, and the mask pins are tied high. A
runt writes both halves of the same descriptor in one write. A read returns the macro output in the next
cycle, and a read of an entry that is written in the same cycle returns the
old contents. The selector therefore takes a header from the ingress directly
when the queue is empty, and learns the end of a packet that is still arriving
from the trailer write of the same copy.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - stamp
     - sequence number from bytes 0 and 1 of the SOP word
   * - 21:16
     - chan
     - channel
   * - 31:22
     - start
     - word pointer of the SOP word
   * - 41:32
     - end
     - word pointer of the last word kept
   * - 46:42
     - bytes
     - valid bytes minus one in the last word
   * - 47
     - crc24_err
     - some word of the packet had a CRC24 error
   * - 48
     - crc32_err
     - the residue check failed
   * - 49
     - truncated
     - closed by the ingress, for any of the reasons above, or a runt
   * - 50
     - lane_down
     - closed because a lane went down
   * - 51
     - too_long
     - closed at ``MAXLEN``
   * - 52
     - closed
     - set once the trailer is written
   * - 53
     - sop_crc24_err
     - the SOP word had a CRC24 error, so stamp and chan may be wrong
       (header flag)
   * - 54
     - guarded
     - written while a resync guard of this channel ran against this copy
       (header flag)
   * - 63:55
     - unused
     - written as zero

Macro models
~~~~~~~~~~~~

The kit's Verilog models of both macros merge every write into the old
contents, and its regfile model has a single address and no mask, which
differs from its LEF and Liberty. We use our own models, with exactly the
ports of the LEF and Liberty. ``fakeram_256x128`` writes the whole entry when
``we_in`` is 1 and leaves ``rd_out`` unchanged on a write cycle.
``fakeregfile_128x64`` writes only the bits whose ``wmask_in`` is 1. Both have
a 218 ps clock-to-output (240 ps with the 10% derate of a typical-only view)
and 50 ps setup and hold on every input. Timing figures that rest on these
typical-only views are estimates.


Stamp rules
-----------

Delivered-stamp table
~~~~~~~~~~~~~~~~~~~~~

The table holds, for each of the 64 channels, the last delivered stamp and a
valid bit, 64 x 17 flops. It has two read ports. The selector uses one for the
active copy and the tracker uses the other for the standby. Only the selector
writes it.

The compare
~~~~~~~~~~~

Every compare site computes the difference ``d = stamp - delivered`` over 16
bits with its borrow ``b``, and in parallel an equality ``e`` of the two
stamps. The equality is not derived from ``d``, because a 16-bit zero test
behind the subtractor would not fit in the stamp loop.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Revision
     - Packet is new when
     - Window
   * - Base
     - ``not b and not e``
     - stamp above delivered as unsigned numbers
   * - ECO 1
     - ``not d[15] and not e``
     - stamp 1 to 32,767 ahead, modulo 2\ :sup:`16`

ECO 1 thus changes one gate input at each compare site, from the borrow to
``d[15]``. There is one site in the selector and one in the tracker, and
each acts on ``d``, ``b`` and ``e`` registered a cycle ahead (The stamp loop).
``d``, ``b`` and ``e`` of the first packet decided after a switch are kept in
the ``SWITCH_GAP`` register, so synthesis keeps the full subtractor in both
revisions. The selector's site also uses ``d[15]`` and ``e`` in catch-up, in
both revisions, to tell a stamp that has wrapped from a duplicate. An entry
that is not valid takes any stamp as new.

Some examples, with the delivered stamp in the first column:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Delivered
     - Stamp
     - ``d``
     - Base
     - ECO 1
   * - 100
     - 101
     - 1
     - new
     - new
   * - 100
     - 100
     - 0
     - not new (``e``)
     - not new (``e``)
   * - 65,535
     - 0
     - 1, ``b`` = 1
     - not new, resynchronizes
     - new
   * - 100
     - 32,867
     - 32,767
     - new
     - new
   * - 100
     - 32,868
     - 32,768
     - new
     - not new
   * - 100
     - 90
     - 65,526, ``b`` = 1
     - not new
     - not new

The stamp loop
~~~~~~~~~~~~~~

The decision at SOP must see the commit of the packet before it, because the
next packet may be on the same channel. Each copy has a descriptor fetch,
which the selector reads while the copy is active and the tracker while it is
the standby. Each fetch prefetches the next two descriptors, reads the
channel's entry for each and folds every later commit into it. A cycle ahead of the decision it compares each prefetched stamp with
the entry and with the stamp that is about to be committed, registers both
results and looks up the channel's guard the same way. The commit leaves the selector through a register, and in the
decision cycle it only chooses the second result when it is on the head's
channel. The loop left in the decision cycle is that choice, the decision and
the registers it loads. It must keep at least 100 ps of setup slack at SS in
the base revision, which leaves room for the ECO 1 change with placement
frozen.

Delivery on the active copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* At SOP a new packet is delivered.
* At EOP a clean packet commits its stamp, and the entry becomes valid. A
  packet with an error commits only when its stamp is exactly one past the
  delivered stamp (``d`` = 1), so a corrupted stamp never moves the table.
  There is no delivered stamp to be one past in an entry that is not valid,
  so a packet with an error never commits into such an entry. A truncated
  packet never commits.
* A packet whose SOP word had a CRC24 error (``sop_crc24_err``) never
  commits, whatever ``d`` is. The CRC24 error can sit in the stamp or channel
  bytes, so the header may name another packet.
* Outside catch-up (below), a packet that is not new resynchronizes its
  channel. It is delivered, and at its EOP, if it is free of errors and not
  truncated, its stamp is written as the delivered stamp and a guard starts on
  the channel. A not-new packet with an error is delivered with ``err`` and
  changes nothing, so one corrupted stamp cannot start a resync.
* During catch-up a packet that is not new is discarded as a duplicate when
  its stamp equals the delivered stamp or lies behind it (``e``, or ``d[15]``
  set). A stamp that is not new but lies up to 32,767 ahead (``b`` set,
  ``d[15]`` clear) has wrapped, and it resynchronizes as it would outside
  catch-up. In ECO 1 such a stamp is new, so the rule only matters in the
  base revision.

Take a resync in the base revision. Channel 5 has delivered 65,535 and the
next packet carries 0. It is not new, so it is delivered, and at its clean EOP
the table takes 0 and the guard starts. ECO 1 removes this case, because 0 is
then one ahead of 65,535.

The ``d`` = 1 rule is there for an error in a later word of the packet.
Without the SOP rule, a header corrupted into channel 5 and stamp 1,001 while
channel 5 has delivered 1,000 would commit 1,001. The real 5:1001 would then
be discarded as a duplicate in catch-up, or start a resync outside it.

The guard protects the channel against the copy that was the standby at the
resync. It runs until at least ``BUFFER_WORDS`` words have been written into
that copy's buffer. We count it in 128-word steps of the write pointer, so it
lasts 513 to 640 words. The count starts from that copy's write pointer as it
stands in the cycle the resync commits, and the guard ends when bits 9:7 of the
pointer have moved on by five. While it runs, the channel's packets on that
copy are discarded, by the tracker while the copy is the standby and by the
selector after a switch to it. The other copy is not touched. A header of the channel that is
written into that copy's queue while the guard runs is marked (``guarded``),
and a marked packet is discarded whenever it is decided, during the guard or
after it. Because words must find room in the buffer to be counted, every
packet buffered at the resync is decided before the guard ends, and the mark
covers the packets that arrive during it. Both halves are needed. A stalled
egress can hold a stale packet that arrived in the guard until after the guard
has ended, and the base compare would then take it as new. A resync during a
guard restarts it. A resync can lose packets of its channel but never repeats
them, and other channels are not touched. The standby queue is never flushed.

Errors on the output
~~~~~~~~~~~~~~~~~~~~

The selector folds its own CRC32 over the words it sends. ``out_err`` is set
on the EOP word when that fold fails, when a descriptor that supplied words of
the packet shows a CRC24 error, when the descriptor that supplies the EOP word
shows truncation, or when the selector closes the packet itself. A copy that
was left in the middle of the packet counts with its CRC24 flag as it stood
at the switch, which may already cover words after the switch point. Its
truncation does not count, since the words it supplied had all arrived. For a packet sent from one copy this gives the same result as
the ingress check. For a packet continued from the other copy it is the only
check that covers the words actually sent, so a continued packet whose two
parts do not join is never marked clean.

A continued packet commits when its EOP word is issued if both copies' own
trailers say that the packet closed whole there and passed CRC32. Both copies
then carry the same packet, and so does any mix of their words. Otherwise the
packet still finishes at its EOP word, and its commit waits two cycles in a
pending slot for the fold of the words sent while the selector goes on with
the next packet. A head on the pending packet's channel starts at once when
its stamp is above the pending packet's and that packet was new, because its
decision is then the same whether the commit is made or not. It keeps its
one-past flag and its gap compare for both outcomes until the fold result is
in, and if it carries an error its EOP word waits for that result. Any other
head on that channel waits until the commit is made. A commit that the next
packet makes in the cycle of the fold result takes the bus in place of the
pending commit when both are on one channel, because it leaves the entry
where both would. On another channel it is made a cycle later, and a head on
that packet's channel waits that cycle. No switch is taken while the slot is
full.
The slot fills after a switch away from a copy that cut the packet, and when
either copy's packet failed CRC32.


Standby tracker
---------------

The tracker keeps the standby buffer down to the standby's lead. It reads the
table through the second port and discards standby packets that are not new,
in a guard, or marked by one. It holds the first new one. When that packet is
the one the active copy is delivering (same channel and stamp), the tracker
frees its words as the active copy passes them, and discards it when the
active copy finishes it.

A packet on the active copy whose SOP word had a CRC24 error is never taken
for a standby packet, because its channel and stamp cannot be trusted. For the
same reason a standby packet whose SOP word had a CRC24 error is never taken
for the packet in progress or the next one, by the tracker or by the selector
when it looks for the packet on the new copy after a switch. The selector's
search drops such a head, as it drops a duplicate, and does not take it for a
later packet that would close the one in progress. The
tracker neither frees nor discards standby words for it, and does not count
it as the packet in progress or the next one when it judges whether the
standby is in step. A switch closes such a packet at once with ``err`` and
leaves the rest of it behind on the old copy. For example, the standby has
lost 7:100 and holds 7:101, and the working copy's 7:100 arrives with a CRC24
error that turns its stamp into 101. The altered packet leaves with ``err``,
the standby keeps its 7:101, and a switch before the working copy's own 7:101
still delivers it.

When the standby buffer or queue is full, the tracker discards its head packet
and counts the standby out of window, except in the cycle of a switch, when
that buffer becomes the active one. This also clears a head that the active
copy skipped. If a switch to the standby is pending (hold-off running), the
discarded packet is counted as lost instead. While a switch waits for the
standby to come in step (Switching, Taking effect), the old copy still
delivers the discarded packet, so it is counted out of window.

For example, let the standby lead by 40 words while the active copy is in word
10 of packet P. The tracker holds P's copy on the standby, has freed its first
10 words, and keeps its remaining words and the 40 words of lead behind them.

A slow egress fills the standby too. When the traffic manager takes fewer
words than the links deliver, the active copy falls behind its link, the
tracker frees the standby only as fast as the active copy reads, and the
standby's heads are discarded and counted out of window (0x1A and
``EVENTS[3]``) while the active copy still delivers them. Losses are counted
only once the active buffer is full as well.


Switching
---------

Taking effect
~~~~~~~~~~~~~

A switch takes effect between two output words, never inside one and never
waiting for an EOP. The new copy's first new packet is then one of two:

* The packet in progress, identified by the same channel and stamp. It
  continues from the new copy at the same word offset, and the tracker has
  already freed the words before that offset.
* A later packet. The packet in progress is closed with ``err`` and does not
  commit. The selector closes it by sending one word with EOP and ``err`` set,
  whose data is not meaningful.

If the new copy lags, the selector waits for the packet in progress to reach
it. The lag is at most the skew tolerance, so the wait ends within about
441 ns.

A switch costs no read cycle where the tracker already holds the packet on
the new copy. The cycle in which the switch takes effect still issues a word
from the old copy, and the new copy's descriptor fetch passes to the selector
as the tracker left it. When the tracker's head is the packet in progress,
the packet goes on from the new copy in the next cycle at the next word
offset. When the word issued is a packet's EOP, the tracker drops the new
copy's copy of it in the same cycle, and the selector starts the packet behind
it. That drop is not a decision, so the stamp-gap flag (ECO 2) looks at
the packet behind it. Without a credit the switch cycle issues nothing, and
the packet goes on from the first word not yet issued. The take-over does not
cover a SOP, so a switch waits in the cycle after a packet finishes, which at
full link load issues the next SOP, and a cycle later that packet is in
progress. A switch away from a copy with signal fail waits there only when
that copy starts the SOP, since a failed copy with nothing left to start
would lose the cycle. At full link load the switch therefore
lands inside a packet or on its EOP. Any other switch looks for the packet in
progress on the new copy as above, which costs a few cycles.

A switch away from a copy that has no signal fail also waits until the new
copy is in step. Lockout onto a copy with signal fail is the exception. That
copy never comes in step, so the switch takes effect as a switch away from a
signal fail does. Any other switch goes on waiting through a lane drop of the
new copy, however short, since that copy then misses the packets whose SOP
came during the drop. The new copy is in step when the last packet that the
tracker decided on it is the packet in progress, the next packet the selector
takes (while the selector is between packets), a packet already delivered or
an older one, that packet is not truncated, and it does not lie in front of a
gap. A copy whose lanes went down has missed every packet whose SOP came
during the drop, so no packet in front of its first packet after the drop
counts. A later new packet means that the new copy leads and may lack the
packets in front of it. This is the normal state of a copy that has just come
back from a signal fail. A copy that has just come back, or that a switch has
just left, is out of step until the tracker has decided a packet on it, and a
packet that the tracker discards for a full buffer takes the copy out of step
with it. While the switch waits, the old copy goes on delivering, and the
switch takes effect when the active copy reaches that packet, which then
continues from the new copy at its word offset.

While the active copy has words to send, the wait has no bound, because a
switch would lose the packets between the two copies. Once the active copy
has had nothing to read for 2 x ``BUFFER_WORDS`` cycles (1,024 cycles, about
0.9 us), longer than any lag between the links, the switch takes effect as
above. That bound is needed because a packet that the active copy skipped, or
carried with a corrupted stamp, would otherwise hold the new copy out of step
on an idle link, where the tracker never discards it. A switch away from a
copy with signal fail never waits, even when the fail has already cleared as
the selector takes the switch (a drop of one cycle with hold-off 0). The
selection then stays on the other copy until that switch has taken effect,
unless lockout or a signal fail of the other copy overrules it, so a fail that
clears at once under FS still moves the group off the standby and back.

For example, the working copy comes back from a lane failure 300 words ahead
of the standby, and wait-to-restore ends 100 cycles after the working copy's
first packet P has arrived. The packets in front of P are missing on the
working copy, so the selector goes on reading the standby. About 200 cycles
later it reaches P, the switch takes effect, and P continues from the working
copy at the same word offset.

When a lane drop truncates the packet in progress on the active copy, the
selector holds the packet open and the tracker keeps the standby's remaining
words. If a switch follows, the packet continues from the standby at the same
offset. It is closed with ``err`` only if no switch follows, because the
standby has failed too, lockout is set, or the fail cleared during the
hold-off.

Catch-up
~~~~~~~~

After a switch the new active copy may still hold packets that the old copy
delivered. During catch-up, not-new packets of the new copy whose stamps equal
or lie behind the delivered stamp are discarded as duplicates instead of
resynchronizing. A stamp that has wrapped still resynchronizes (Stamp rules,
Delivery on the active copy). Take the base revision with channel 5 at 65,535
when a manual switch comes. The next packet 5:0 is not new, but it lies one
ahead, so it is delivered and resynchronizes the channel at once. Were it
taken for a duplicate, so would every later packet of channel 5 until catch-up
ended, up to about 1,000 words. The count of ``BUFFER_WORDS`` starts at the
first word that arrives on the new copy after the switch. Catch-up lasts until
the selector has read or discarded every word that had reached the new copy's
ingress at the switch and those ``BUFFER_WORDS`` later words, each word
counted once. It does not end at the first new packet, because a later packet
that is old can still follow after a drop on the other copy.

Order and uniqueness hold for the clean packets of a channel. A packet closed
with ``err`` does not commit, so the same packet, or a clean packet with an
earlier stamp, can follow it. For example, a switch closes packet 32 of a
channel with ``err``, and the new copy still holds packet 31, which the old
copy had dropped. Catch-up delivers 31 and then 32 again, both clean. Once the
traffic manager has dropped the ``err`` packet, the channel reads 31, 32.

Skew tolerance
~~~~~~~~~~~~~~

The standby can lead or lag the active copy by the buffer less the pipeline,
about 496 words or 441 ns. The tolerance does not depend on packet length,
since a packet in progress continues from the other copy and the standby only
keeps the part not yet sent. It holds at full link load as well, where a
buffer that has filled never regains a word. The 16 words between the
tolerance and ``BUFFER_WORDS`` must therefore cover everything the hitless
limit below counts as detection time, so that a switch at the tolerance with
hold-off 0 is hitless.


Protection switching
--------------------

Requests
~~~~~~~~

The group follows the priorities of 1+1 protection. The highest request
present wins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 52

   * - Priority
     - Code
     - Request
     - Selects
   * - 1
     - 7
     - lockout of protection (LO)
     - working
   * - 2
     - 6
     - signal fail on the standby (SF-P)
     - working
   * - 3
     - 5
     - forced switch (FS)
     - standby
   * - 4
     - 4
     - signal fail on the working copy (SF-W)
     - standby
   * - 5
     - 3
     - signal degrade (SD)
     - the copy that is not degraded
   * - 6
     - 2
     - manual switch (MS)
     - standby
   * - 7
     - 1
     - wait-to-restore (WTR)
     - standby
   * - 8
     - 0
     - no request (NR)
     - working

The code is the winning request in ``STATUS[7:5]``. Apart from lockout, which
takes the standby out of service, a copy with signal fail is never selected
while the other is good. When both links fail together, SF-P outranks SF-W and
the working copy is selected. SD counts only when exactly one copy is
degraded. With both degraded the group stays where it is, and
``STATUS[7:5]`` shows SD (3).

Signal fail of a copy is any of its eight lanes down, as seen after the group's
port register. Signal degrade of a copy is set in the cycle its CRC24 errors
(words) plus CRC32 errors (packets) reach the threshold within one window. The
windows are ``DEGRADE[31:16]`` ticks long and run back to back from the end of
core reset. A write to ``TICK`` or ``DEGRADE`` changes the window in progress
but does not restart it. An error in the last cycle of a window counts in that
window. SD clears at the end of the first window that ends below the
threshold, so at most two windows after the last error.

For example, take windows of 5,000 cycles that end at cycles 5,000, 10,000 and
so on, and a threshold of 3. Ten working errors at cycles 1,400 to 1,550 set
SD at the third one. The window that ends at 5,000 holds all ten, so SD stays,
and it clears at 10,000, 8,450 cycles after the last error. Wait-to-restore
starts there.

The commands LO, FS and MS are written to ``CONTROL[1:0]`` and act at once.
Command 0 clears them. A command written in the same cycle as an automatic
switch takes effect from the next cycle, after that switch. The protection is
revertive: when FS or MS is cleared the group returns to working at once.

Hold-off and wait-to-restore
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new signal fail or degrade that would move the selection waits for the
hold-off. If the condition is still present at the end, it enters the
priority logic, and if it has gone, nothing happens. When the group is on the
standby because of SF-W or SD and the condition clears, it waits for
wait-to-restore before it returns to working. A new SF-W or SD during WTR
stops it and the group stays on the standby. Command 0 during WTR ends it at
once.

Both timers count ticks, whose length is set in ``TICK`` (1 us after reset),
so the testbench can run them in microseconds. Hold-off is 0 and
wait-to-restore 300 ticks after reset. A tick is ``TICK`` + 1 cycles, and the
ticks run freely from reset, so a timer of N ticks ends between N - 1 and N
ticks after it starts.

A return to a copy that was down leaves a copy without signal fail, so it
waits until the returning copy is in step (Switching, Taking effect). This
holds for the end of wait-to-restore, for the revertive return when FS or MS
is cleared, and for the switch to the standby when SF-P clears under FS. The
returning copy has missed every packet whose SOP came while a lane was down,
and it starts again only at a SOP after every lane is up. The return takes
effect when the active copy reaches the returning copy's first packet after
that, so it loses nothing. While it waits, the returning copy keeps its lead
and the active copy's backlog in its own buffer. When the two together exceed
the buffer less the tracker's margin, the tracker discards the returning
copy's oldest packets, which the active copy still delivers (counted out of
window), and the return waits until the active copy reaches the packets kept.
The active copy gains on them only in the idle cycles of its link, so at full
link load such a return waits until the load falls. A wait-to-restore long
enough for the active copy to reach the returning copy's first packet lets the
return take effect without waiting.

The hitless limit
~~~~~~~~~~~~~~~~~

On signal fail the failed copy stops delivering while the standby keeps
arriving at one word per cycle into its buffer. The switch is hitless only
while the detection time plus the hold-off, in cycles, is at most the
standby's free buffer, ``BUFFER_WORDS`` less its lead. Beyond that the tracker
discards standby packets, and they are counted as lost.

The detection time counts every cycle from the lane going down at the pins
until the selector reads the new copy at one word per cycle. That covers the
retiming and port registers, the switch control, the words in the pipeline
between the pins and the buffer, the tracker's margin below a full buffer,
and every cycle in which the selector does not read around the switch. At
full link load none of it is won back later. A switch into a copy whose
tracker holds the packet in progress reads in every cycle, also at the EOP of
a packet that the failed copy cut, whose commit waits for the fold of the
words sent (Errors on the output). A switch without signal fail
into a leading copy has no detection time, but the rest of this count still
comes out of that copy's free buffer.

For example, with the standby leading by 100 words the free buffer is 412
words, 366 ns. A hold-off of 2 us (2,250 cycles) then loses about 1,840 words.
With hold-off 0 the detection takes a few cycles from the lane-status pins and
the switch is hitless. The limit matters only for signal fail, because a
degraded copy keeps delivering during its hold-off.


Stamp-gap flag (ECO 2)
----------------------

ECO 2 adds a sticky flag to each group. It is set when the first packet
decided after a switch is new and more than one stamp beyond the delivered
stamp of its channel (valid entry, ``d`` not 1). A continued packet was
decided before the switch and does not set it. A packet whose SOP word had a
CRC24 error neither sets the flag nor counts as the first packet decided after
the switch, because its header may name any channel and stamp. The flag reads in
``EVENTS[4]`` and ``STATUS[16]``, clears by writing 1 to ``EVENTS[4]``, and
raises the ring's attention bit through ``ATTN_MASK[4]``, which is set after
reset in every revision. The base revision reserves both bits and reads them
as zero. The revision field of the group's ``ID`` register reads 0x01 after
ECO 1 and 0x02 after ECO 2.


Protocol models
---------------

The ordering and replay rules of the two copies are model-checked with rumur.
Two Murphi models sit in ``formal/``. The message model (``copies.m``) moves
one word, one decision or one switch per step. The pipeline model
(``pipeline.m``) moves the whole selector one clock cycle per step. ``make
model`` builds every run with ``cc -O2 -mcx16`` and checks it on two threads,
in about 22 minutes. The runs of the stamp rules above must pass, and the runs
of the rules they replaced must fail on the property that shows the hole. Any
other outcome fails, and so does any run longer than eight minutes. It keeps
going after a failure so that every run reports.

Sizes
~~~~~

Both models use the smallest sizes at which packets of two channels meet in
the buffers, a stamp wraps and a packet is continued at a word offset.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Size
     - Message model
     - Pipeline model
   * - channels
     - 2
     - 2
   * - stamp bits (first stamp 6, so a channel wraps after two packets)
     - 3
     - 3
   * - packets per run, at most 3 per channel
     - 4
     - 3
   * - packet length in words
     - 2, one packet of 3 in the runs without faults
     - 2, all 3 in one run
   * - buffer words and descriptors per copy
     - 4 and 2
     - 4 and 2
   * - skew between the links in words
     - 4
     - 3
   * - switches per run
     - 2
     - 2
   * - output credits
     -
     - 2

No channel ever has more than three packets in flight, so stamps cannot alias
in a 3-bit space, just as they cannot alias in 16 bits with 256 descriptors.
Each run allows one fault of one kind: a CRC error in a word or in the SOP
header (which can then show any channel and stamp), the rest of a packet lost
on a link, or a lane drop. Any switch can be requested at any time, except a
switch to a copy with a failed lane while the other copy is up. In the
pipeline model any switch can also be one away from a signal fail that has
cleared, which does not wait after a finish.

Both models leave out the request priorities, hold-off, wait-to-restore,
degrade, ``MAXLEN`` and CRC32 errors without a CRC24 error. Traffic of other
channels after the last packet is represented by one step. It closes a cut
packet with the next SOP, lets catch-up end after the words still buffered and
pushes the standby's held head out. In the message model the tracker acts
within the step that gives it work. The pipeline model leaves out header
corruption, packets of mixed length and the two-cycle read latency. It checks
a word when its read is issued, a discarded packet takes no credit, and the
fold of a continued packet takes one cycle. The message model does not wait
for the new copy to come in step, so the part of the header rule that concerns
the tracker's next packet is not modelled.

Properties
~~~~~~~~~~

Every run checks the following:

* No packet is delivered clean twice.
* Clean packets of a channel leave in order.
* Every packet that does not leave clean either leaves with ``err`` or is
  counted: dropped or truncated at an ingress, CRC error, lane down, standby
  out of window, or discarded by a resync guard.
* The selector never discards a new packet as a duplicate.
* The packet in progress is read from the active copy only, word by word
  without a gap or a repeat, and the tracker never frees a standby word that
  the selector has not sent.
* No state is stuck before all traffic has drained. Every step but the last
  makes progress, so a run has no cycles and a stuck state is the only
  deadlock.
* A state that no rule expects (a second close of a packet, a switch or
  finish in an unknown phase, freed words ahead of the selector) is an error.

The message model also checks the header rule of the standby. When a switch
looks for the packet in progress and meets another packet whose SOP word had
a CRC error, the packet in progress must not come out of that step with
``err`` if it arrived whole and clean on either copy. The check is made in
that step and again when an EOP word is written, because the rest of the
packet may still be arriving on the old copy. With the rule in place such a
head never continues or closes the packet in progress, so the check guards
the rule, and it fails on the earlier rules (Results).

The pipeline model adds its own checks. The table entry used at a decision
must equal the table. At most two commits may fall between the selector's
table read and the decision. A head that the selector takes over from the
tracker at a switch was read by the tracker, so it is not counted. No word may
be read before it is written, and a packet leaves clean only with all its
words sent. A free pointer never passes its copy's written words, and a
continued packet that commits from both copies' trailers must not have sent a
word in error. With two-word packets neither of these two can fail, because a
packet is never taken over ahead of the new copy's written words and only its
last word can be in error. They bite with three-word packets, so the base run
with CRC errors is also checked with ``WORDS=3`` (``pipeline-base-long``).
With three words the free pointer check found a hole. A switch found the
packet in progress missing on the new copy and closed it there with ``err``,
and a fail switch straight back found that packet as the old copy's head,
with its first words already sent and freed. It had not committed, so it was
still new, and the selector started it again at its SOP, behind the free
pointer and over words that the ingress had since overwritten. A head that
starts behind the read pointer is now dropped, and the model checks that such
a head is never a new packet that was not delivered.

Covers must be reached in every run:

* a packet continued on the other copy, on a copy that was behind and after a
  lane drop, and a held packet
* a resync, a guard discard, a duplicate discarded in catch-up, and a packet
  dropped or truncated on a full buffer
* a later packet closing the packet in progress
* the packet in progress going on from the new copy (``take_cont``), also
  from a held packet
* a continued packet committed from both trailers, one that waits for the
  fold, and a switch on such an EOP word, after which the packet waits for
  the fold on the new copy
* the tracker dropping the packet in progress at its EOP word, and a switch
  on an EOP that finds the packet behind it as the new copy's head
* a tracker discard in the switch cycle, and a switch that waits a cycle
  after a finish
* a head behind the read pointer dropped
* a head whose SOP word had a CRC error met in the search after a switch, also
  one that shows the channel and stamp of the packet in progress

A base compare without its equality term is caught by both models (``make -C
formal broken``) as a packet delivered twice.

Results
~~~~~~~

With the stamp rules of this specification (``make -C formal
specification``), every run passes in both compares.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Faults
     - Base: states, s
     - ECO 1: states, s
   * - message model
     - none
     - 1,465,634, 22
     - 1,484,556, 21
   * - message model
     - CRC error
     - 5,877,416, 89
     - 6,663,525, 106
   * - message model
     - rest of packet lost
     - 871,767, 13
     - 866,525, 13
   * - message model
     - lane drop
     - 2,074,743, 30
     - 2,075,670, 32
   * - pipeline model
     - CRC error
     - 751,605, 24
     - 743,553, 24
   * - pipeline model
     - rest of packet lost
     - 1,089,818, 32
     - 1,071,515, 33
   * - pipeline model
     - lane drop
     - 3,481,790, 99
     - 3,421,095, 100
   * - pipeline model, three-word packets
     - CRC error
     - 9,537,484, 286
     -

Three of the stamp rules were added because the models found holes in the
rules before them. The header rule of the standby came from the design review
(R-8), and the message model now shows its hole as well. Each earlier rule is
kept as a run with the other rules as they are now (``make -C formal
replaced``), and each of these runs must fail.
The threads meet the states in a different order each time, so the number of
states to the failure varies, from about 10,000 to about 1,000,000.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Run
     - Compare
     - Failure
   * - ``copies-header-commits-base``, ``copies-header-commits-eco1``
     - both
     - new packet discarded as a duplicate
   * - ``copies-header-matched``
     - ECO 1
     - a packet lost and not counted
   * - ``copies-header-standby``, ``copies-header-search``
     - base
     - a packet that arrived whole closed with ``err`` on a standby header
   * - ``copies-wrap-duplicates``, ``pipeline-wrap-duplicates``
     - base
     - new packet discarded as a duplicate
   * - ``copies-guard-received-words``
     - base
     - a packet delivered twice, or out of order

The first hole is a header with a CRC error. A SOP word with a CRC24 error can
carry any channel and stamp. When they happened to be one past that channel's
delivered stamp, the packet used to commit them under the ``d`` = 1 rule. The
real packet with that stamp was then not new. In catch-up it was discarded as
a duplicate and counted nowhere, and outside catch-up it resynchronized its
channel and started a guard (``copies-header-commits-base`` and
``-eco1``). With the commit fixed, the same header still identified the
packet in progress to the tracker, which freed and then discarded the
standby's copy of the real packet, so a switch lost it uncounted
(``copies-header-matched``). Hence such a packet never commits and is never
matched, and a switch closes it at once.

The second hole needs the base compare only. After a switch, a channel whose
stamp wrapped during catch-up had every later packet discarded as a duplicate
until catch-up ended, up to about a thousand words of that channel. Hence a
stamp up to 32,767 ahead resynchronizes in catch-up too.

The third hole was the guard's length in words received on the link. After a
resync and a switch to the copy that was behind, that copy's stale packets
arrived within the guard but could be decided after it ended, and the base
compare took them as new. In that earlier rule the guard counted the words
that arrive while the lanes are up, including words dropped for lack of room.
Hence the guard counts words written into its copy's buffer and marks the
headers that arrive while it runs. The models fail with either half alone.

The fourth hole is the same header on the standby. In a short trace of both
runs, channel 1 sends packets 0 and 1 with stamps 6 and 7, and both arrive
whole on the working copy. The standby's packet 0 arrives with a SOP CRC
error that shows stamp 7, as 7:100 arrives as 7:101 in R-8. While the
selector sends the first word of packet 1, the tracker takes the standby's
head for it and frees that word, and a switch then continues packet 1 with
packet 0's words, so packet 1 leaves with ``err`` (``copies-header-standby``).
With the standby's head never matched but the search as it was, the same
switch takes the head for a later packet and closes packet 1 with ``err``
(``copies-header-search``). That close does not commit, so the new copy's own
packet 1 would leave a second time. Hence the search drops such a head as it
drops a duplicate.

Decisions
~~~~~~~~~

Where the rules above leave a case open, the models take the following
choices:

* The tracker looks at its held head again after every commit and discards it
  once it is no longer new, except the packet in progress, which it keeps
  until the selector issues its EOP word. It discards a head for a full
  standby only when the next SOP would not fit.
* In the base revision, while the standby leads, its tracker discards packets
  whose stamps have wrapped before the active copy resynchronizes. A switch
  in that window loses them, and the resync that follows on the new copy is
  their count. ECO 1 removes this case.
* If the new copy's copy of the packet in progress was truncated before the
  offset, the packet is continued there and closed with ``err`` at once.
* A packet held after a lane drop can be closed with ``err`` at any time,
  because lockout, a standby failure or a fail that clears in the hold-off can
  each end the hold.
* A packet in progress that waits for the new copy is closed with ``err`` by
  the first new packet that is not it and whose SOP word had no CRC error,
  even when that packet only arrives with later traffic.

Packer
------

Each group feeds a FIFO of eight words in the packer. The group may send only
with a credit. It holds eight after reset, and the packer returns one
(``in<g>_credit``) for every word it pops. The credit loop is shorter than
eight cycles, so a group can send one word per cycle.

A group word gives two 128-bit segments, its low half (bytes 0 to 15) then its
high half. An EOP word with ``bytes`` below 16 gives the low half alone. Every
cycle the packer takes all FIFO heads that are present together. Each gives
at most two segments, so they always fit the eight output segments. The
crossbar packs them into segments 0 upward in group order, and each segment
carries its group and channel. Only ``eg_ready`` stalls the packer.

A FIFO entry is written from registers alone. The entry under the write count
takes the input word in every cycle in which the FIFO is not full, whether
``in<g>_valid`` is high or not, and ``in<g>_valid`` only advances the write
count. The entry is free in those cycles, so a word that is not valid is
overwritten before it can be read. This keeps the port off the entries' clock
gates, which the clock tree clocks early by the latency of each entry's
subtree (about 110 to 200 ps at SS).

The egress register loads when ``eg_ready`` is high or when it holds no valid
segment, so valid never waits for ready. ``eg_ready`` drives the egress clock
gates and the FIFO pop enables directly, with no skid register. At 1.125 GHz
the bus carries 1,152 Gb/s, which covers four groups of 200G.


Register ring
-------------

The ring carries frames of 8-bit symbols on ``ring_clk``, from ``ring_in``
through the top's head node, ``u_group0`` to ``u_group3`` and ``u_packer``,
and back through the top to ``ring_out``. One node design
(``enping_ring_node``) serves every stop. The node addressed by hop count
performs the access across to ``clk`` with a synchronized four-phase
handshake and puts the response and a status into the frame. Every node ORs
its attention into each frame header. An attention-summary frame collects one
bit per node, each node setting the bit of its own position, in the way the
attention summary register of a Massbus controller gathers the attention flags
of its drives (RH11/RH70 workbook, Drive Status and Attention Summary
Registers). The frame format, status codes and register maps are in the
interface specification.


Reset of one clock domain
-------------------------

Either domain can be reset while the other runs. No port accepts a transfer
while the logic behind it is in reset. The two cases differ in what that
means at each port.

Core reset alone
~~~~~~~~~~~~~~~~

Two ``clk`` cycles after ``rst_n`` falls, every partition's core logic is in
reset. The synchronizers of different partitions can resolve one cycle apart.
A group forgets its buffers and queues (the pointers reset, the SRAM contents
stay), clears the valid bits of the stamp table, returns its registers and
counters to their reset values, selects the working copy with no request
pending, and holds eight credits. The packer empties its FIFOs and clears its
egress register. The head and the packer also return their registers and
counters to their reset values. The ring keeps running.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behaviour in and after a core reset
   * - Link inputs
     - The links have no backpressure, so words that arrive while a group is
       in reset are dropped and counted nowhere. The top's retiming registers
       and the group's port registers carry no reset. They delay a word by two
       cycles, as the synchronizer delays the end of reset, so a word at the
       top's pins in the first cycle after ``rst_n`` rises reaches the ingress
       in its first cycle out of reset. A packet whose SOP arrives in that
       cycle or later is accepted. The rest of a packet that began earlier is
       dropped up to the next SOP. If ``rst_n`` rises within a setup time of a
       clock edge, reset can end one cycle later and a SOP in the first cycle
       may be dropped whole, never in part.
   * - Lane status
     - Passes the same unreset registers, so signal fail is known from the
       first cycle out of reset.
   * - Group to packer
     - ``out_valid`` and ``in<g>_credit`` are low in reset. The group cannot
       send earlier than its pipeline depth after it leaves reset, so a group
       and packer that leave reset a cycle apart still agree on eight credits
       and eight free FIFO entries.
   * - Egress
     - Every ``eg_valid`` bit is 0 from two cycles after ``rst_n`` falls until
       new data arrives, whatever ``eg_ready`` does, because the reset is ORed
       into the egress clock-gate enables. A packet that was leaving is cut
       without EOP, and the next segment of its group after reset is a SOP.
   * - Ring
     - A frame addressed to a node whose core is in reset returns status 3
       with its data unchanged and is not performed. Frames to other nodes are
       served. The ring side sees the core as up only once the reset has ended
       and at least 48 ``clk`` cycles have passed since it started, and it
       learns both through a synchronizer. Within three ``ring_clk`` cycles of
       the reset starting, or of the later of its end and its 48th cycle, a
       frame may get either answer. A write that sees the core in reset at any
       point up to its status symbol returns status 3 and is not performed. A
       posted write whose status 1 has already left when the reset starts is
       either done before the reset, which then clears it, or not done. A read
       that meets the start of a reset returns status 3 or 4. No access is
       performed after the reset ends.

The 48-cycle hold is there for short resets. A core reset of four ``clk``
cycles (3.6 ns) is shorter than one ``ring_clk`` cycle and could pass the ring
side's synchronizer unseen, and a posted write could then be performed after
the reset and survive it. With the hold, such a reset makes the node answer
status 3 for up to 48 ``clk`` cycles plus three ``ring_clk`` cycles from its
start, about 73 ns. A reset of 48 ``clk`` cycles or more behaves as if there
were no hold.

Ring reset alone
~~~~~~~~~~~~~~~~

Two ``ring_clk`` cycles after ``ring_rst_n`` falls, the ring side of every
node is in reset. ``ring_out`` shows idle (0x00), frames in flight are lost,
and symbols at ``ring_in`` are ignored. The core keeps running, and traffic,
registers, counters and pending attention are not touched.

A handshake that the core side has started completes there and returns to
idle. A posted write that the core side had taken is done whole, and one it
had not seen is not done. After the reset a node starts no handshake until it
sees the acknowledge low.

The ring domain leaves reset two ``ring_clk`` cycles after ``ring_rst_n``
rises, or three if the rise misses the setup time of the first edge. A header
sampled on the fourth rising edge after the rise, or later, is always served.
One sampled on the third edge is served only when the rise met that setup
time, for example when it came just after an edge. The ring master therefore
holds ``ring_in`` at idle for three cycles after the rise. A node that left
reset inside a frame would take the next symbol with bit 7 set as a header and
misframe, which the parity check catches only with a probability of 255/256.


Floorplan
---------

Utilization here is standard-cell plus macro area over the core area, as the
flow counts it at the first placement.

Group
~~~~~

The twelve macros take 12,359 um\ :sup:`2`:

* Eight ``fakeram_256x128`` of 16.72 x 84.00 um, 11,236 um\ :sup:`2`.
* Four ``fakeregfile_128x64`` of 8.36 x 33.60 um, 1,124 um\ :sup:`2`.

The first synthesis at the SS corner gave 5,976 um\ :sup:`2` of cells, and
the scan swap brings that to 6,458 um\ :sup:`2`, which is what the flow
counts. The core height is the 84 um macro row plus a band of rows above and
below it for the north-edge and south-edge logic, and the width then follows
from the utilization:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Step
     - Calculation
     - Result
   * - macros and cells
     - 12,359 + 6,458
     - 18,817 um\ :sup:`2`
   * - core area at 50%
     - 18,817 / 0.50
     - 37,635 um\ :sup:`2`
   * - core height
     - 84 um row and two bands of about 8.4 um, 373 rows of 0.27 um
     - 100.71 um
   * - core width
     - 37,635 / 100.71, up to the 0.054 um site
     - 373.73 um
   * - die
     - core and 1.08 um of rows on each side
     - 375.89 x 102.87 um

The depth of the bands is what makes the group fit the top (below). With
5.5 um bands (95.04 um) the group would be 396.0 um wide, its die 398.2 um,
and the top at 1.3:1 only about 378 um wide, so the stripes would not fit. A
taller group is narrower and makes the stack taller, so the top widens as the
group shrinks. 371 rows is the least that still leaves 8 um side strips for
the link retiming, and 373 rows leaves 9.4 um. Keeping the group at 349 um
would need 108 um of height and a 421.6 x 548.1 um top, 13% more area, with
35 um strips that hold nothing.

Across the 373.7 um the two RAM banks take 190 um with their pin channels and
the two register-file columns 31 um. That leaves 20 um at each edge for the
ingress units and 113 um in the centre.

Working links enter from the west and standby links from the east, and every
group must reach both, so each group is a full-width stripe. From west to
east it holds the working ingress, the working copy's four macros with their
pins facing east, the selector, stamp table, tracker and descriptor queues in
the centre, and then the standby copy mirrored. Every macro pin edge gets a
logic channel of 6 to 8 um.

A ``fakeram_256x128`` has all its pins on one long edge: read data in the
lower 37 um, write data from 39 to 76 um, and address and controls at the
top. Alternate macros are flipped about the x axis (FN and S in the west, N
and FS in the east), so the read bands of neighbouring macros do not stack on
the same tracks.

The macros block M1 to M4 and M5 is vertical, so east-west wires over a macro
row have M6 alone. The 84 um row gives 84 / 0.064 = 1,312 M6 tracks. The M6
straps of the grid (two 0.288 um straps every 5.4 um) take about 220, which
leaves about 1,090. Over any macro of a copy the data alone is 384 wires,
128 read bits for each macro farther out and 128 write bits for each one
nearer the ingress. The descriptor buses, addresses and controls bring the
estimate to about 700, 64% of the free tracks. The first global route of the
group replaces this estimate.

Packer
~~~~~~

The packer is flop-bound. The first synthesis gave 36,321 cells, 11,441 of
them flops (FIFOs, FIFO registers and the egress register), and
5,520 um\ :sup:`2` of cells, 6,358 um\ :sup:`2` with scan flops. At 48% it
needs 6,358 / 0.48 = 13,246 um\ :sup:`2`, which at the group's width is
13,246 / 373.73 = 35.44 um, rounded up to 132 rows, 35.64 um (47.7%). Its
die is 375.89 x 37.80 um. It is laid out in segment slices: output segment s
sits under ``eg_data[128s+127:128s]`` at the north edge, and group g's FIFO
sits under segments 2g and 2g + 1, which it feeds when all groups send. About
900 segment wires cross a vertical cut of the crossbar.

The synthesis has since dropped ABC's buffers, and the flow now counts
5,757 um\ :sup:`2` with scan. At 48% the packer's floorplan therefore makes
the core 32.13 um tall (119 rows) and the die 375.89 x 34.29 um (run
packer-route-1). The top plans with that die.

Top
~~~

The groups are stacked from the south, group 0 lowest, with the packer above
them at the north edge. The stack counts the partitions' dies, each 2.16 um
taller than its core, as each partition's own floorplan draws them. Partition
origins sit on the 0.064 um track pitch, so the channels come out slightly
over 10 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Height (um)
   * - south strip (ring head, lane-status retiming, clock trunk)
     - 20.03
   * - four group dies, 4 x 102.87
     - 411.48
   * - packer die
     - 34.29
   * - four channels between partitions, 4 x 10.03
     - 40.10
   * - north strip (egress pins), up to the row grid
     - 7.09
   * - total
     - 513.00

The specification asks for a 1.3:1 rectangle, so the width is
513.00 / 1.3 = 394.6 um and the die is 394.6 x 513.0 um. That leaves
(394.6 - 375.9) / 2 = 9.4 um strips on the west and east sides, which hold
the link retiming registers, above the 8 um that the group's width was set
to leave. The channels stay under the specification's 12 um.

Counted the same way, the first plan's outlines (group core 349.0 x 95.04 um,
packer core 349.0 x 35.1 um) give a 379.5 x 493.3 um die, not the
370 x 482 um that a count of cores gives. The group as synthesized does not
fit those outlines.

Channel cells are clock and signal repeaters only. The top routes over the
partitions on M7 alone, which is vertical, so a group's output bus can turn
only in a channel. Each group's bus jogs east or west in the channel just
above the group into the quarter of the packer that takes it (group g under
egress segments 2g and 2g + 1), and from there runs straight north on M7 in
that quarter, over the groups above. No two buses then share a channel for
their jogs, and no two share M7 tracks. The group's north pins sit in a
central band of about 120 um, so group 0's jog spans up to about 140 um and
group 3's, in the packer's own channel, about as much the other way.

Each run has a BUFx6f at the end of its jog and one in each further channel
below the packer's, all in the channels' top three rows and at the same x, so
that the run between them lies on one M7 track. The tracks keep 0.75 um from
the M7 straps and three tracks (0.192 um) from each other, so a run fans out
a little wider than the packer's pin band and ends up to about 7 um beside
its pin, which the last hop takes up in a channel. Group 0's bus crosses
three channels with a repeater in each, group 3's only the packer's channel.
About 1,900 repeaters are placed this way.

The packer's 16 scan inputs start at the top's south pins and end at the
packer's, about 450 um away. Each gets a repeater in the bottom rows of every
channel, at the x of its packer pin, so that no run is longer than a group is
tall.

Layers and pins
~~~~~~~~~~~~~~~

Partitions route on M2 to M6, with their power grid and pins on M6. The top
routes on M2 to M7 and owns the power straps on M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Edge
     - Top
     - Group
   * - West
     - working links, each at its group's height
     - ``wrk_*`` from the west retiming
   * - East
     - standby links, each at its group's height
     - ``stb_*`` from the east retiming
   * - North
     - egress and ``eg_ready``
     - ``out_*``, ``out_credit`` and ``ring_out`` in the central band
   * - South
     - lane status, ring, ``rst_n``, test, ``clk`` at the southwest corner
     - lane status, ``ring_in``, resets, test, ``clk`` and ``ring_clk`` at the
       centre

The packer has its group inputs, credits, ``ring_in``, clocks, resets and test
on the south edge, and the egress, ``eg_ready`` and ``ring_out`` on the north.
The pin orders of the partitions are generated by the floorplan scripts and
handed over with both revisions.


Clocking
--------

``clk`` enters at the southwest corner. The top's trunk runs east along the
south strip to the centre and then north on a central spine, with one buffer
stage in each channel. Each partition's ``clk`` pin is at the centre of its
south edge, so the group trees are symmetric.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget at SS
     - ps
   * - top trunk, pin to partition clock pin
     - 300
   * - partition tree
     - 250
   * - total insertion
     - 550
   * - specification's cap
     - 595
   * - margin
     - 45

Skew is held to 35 ps inside a partition and 30 ps between trunk arrivals. Two
registers in different partitions can then differ by 35 + 30 + 35 = 100 ps,
the specification's limit across the hierarchy. The trunk reaches group 0
after about 220 um of wire and the packer after about 670 um. It matches the
nearer partitions to the farthest with wire of equal length where it can,
because cell delay shrinks to about 0.59 of its SS value at FF while wire
delay does not, and a tree balanced with cells at SS drifts apart at FF.

The SRAM inputs need 50 ps of hold, 55 ps with the derate of a typical-only
view, which would cost about five hold buffers per input, some 8,400 per group.
We tap each SRAM clock pin about 40 ps ahead of the registers that drive it.
The hold need drops to about 15 ps plus the 8 ps uncertainty, which the
register's clock-to-output covers, and the 240 ps read path gains the same
40 ps. The write setup loses 40 ps out of an 864 ps cycle. The macro clock pins
are left out of the register skew.

``ring_clk`` has its own small tree from the south edge to each partition's
``ring_clk`` pin. It is not balanced with ``clk``, and its skew between
partitions is taken up by the ring port budgets below.


Power grid and IR drop
----------------------

The specification allows 3% static IR drop per rail, 18.9 mV at 0.63 V. The
drops of the levels add, so the limit is shared out:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - mV at 0.63 V
   * - each partition
     - 0.5%
     - 3.15
   * - top
     - 2.5%
     - 15.75
   * - sum on any path
     - 3.0%
     - 18.9

The partition's share is small because its grid (M1 and M2 rails, M5 and M6
straps) is fed from the top over its whole area. The top's share is large
because the macros alone draw 60 mW per group (8 x 6 mW + 4 x 3 mW, estimates)
over 37,640 um\ :sup:`2`, 1.6 W/mm\ :sup:`2`. At that density the kit's grid
drops 2.7% with one feed point per bump, above the top's 2.5% share, before
the cells draw anything. The top's power sources are therefore bump-sized feed
points on the M9 straps, at most 50 um apart per rail and closer over the
groups. LVT is the main threshold flavour, and SLVT stays under 25% of cells.


Port budgets
------------

Every budget counts from the mean clock arrival at the level's own registers,
and the internal time left at a port is the period less the uncertainty less
the port delay. For the core clock that is 889 - 25 = 864 ps.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Input (ps)
     - Output (ps)
     - Left inside the top (ps)
   * - links and lane status (``wrk*``, ``stb*``)
     - 355
     -
     - 509 to the retiming registers
   * - egress (``eg_*``)
     -
     - 445
     - 419 from the packer's flops, through the packer
   * - ``eg_ready``
     - 445
     -
     - 419 to the packer's clock gates and pop enables
   * - ring (``ring_in``, ``ring_out``), ring clock
     - 4,000
     - 4,000
     - 5,700
   * - every port in ``shift``
     - 4,000
     - 4,000
     - 5,700

Partitions
~~~~~~~~~~

A core path between two partitions, or from the top's retiming registers into
a group, is split into three shares of the 864 ps: 300 ps in the driving
partition from its clock to its pin, 264 ps for the top's wire and repeaters,
and 300 ps in the receiving partition from its pin to the register. A
partition port therefore gets a delay of 864 - 300 = 564 ps on either side.
When the top itself drives, as the retiming registers do, it has the 564 ps
outside the group to itself.

The top's share also absorbs the difference between the two partitions' clock
arrivals, at most 30 ps. The longest such wire is group 0's output bus, about
350 um of M7 to the packer. With the kit's extraction values for M7
(12.5 ohm/um and 0.147 fF/um) and a repeater in each of the three channels it
crosses, it needs an estimated 140 ps, about half of its share.

The packer's egress ports face the top's pins across the 7 um north strip. We
give that strip 20 ps, so the packer sees 445 + 20 = 465 ps outside and keeps
399 ps inside on both the egress outputs and ``eg_ready``.

A ring path between two partitions has 10,000 - 300 = 9,700 ps. It is split
3,700 / 2,300 / 3,700, so partition ring ports have 6,000 ps on either side.
The 2,300 ps in the middle covers the short wire between neighbours and the
skew between the partitions' ``ring_clk`` trees. In ``shift`` a partition's
scan ports connect straight to the top's pins, so they get the top's 4,000 ps
plus 1,000 ps of top wiring, 5,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition ports
     - Mode
     - Input (ps)
     - Output (ps)
   * - group ``wrk_*``, ``stb_*``, lane status, ``out_credit``
     - ``func``
     - 564
     -
   * - group ``out_*``
     - ``func``
     -
     - 564
   * - packer ``in<g>_*``
     - ``func``
     - 564
     -
   * - packer ``in<g>_credit``
     - ``func``
     -
     - 564
   * - packer ``eg_ready``
     - ``func``
     - 465
     -
   * - packer ``eg_*``
     - ``func``
     -
     - 465
   * - ring ports of both
     - ``func``
     - 6,000
     - 6,000
   * - every port
     - ``shift``
     - 5,000
     - 5,000

``rst_n`` and ``ring_rst_n`` go to the reset synchronizers and are bounded
by a maximum delay of one core period, as are the ring-to-core crossings.
``scan_en`` and ``test_mode`` are constant in ``func``.


Design for ECO
--------------

Each ECO may add at most 150 cells and move at most 2% of the instances of a
partition, about 920 in a group as first synthesized, with the clock tree,
macros, pins and outline frozen. New flops join existing clock leaves and scan
chains. The base layout prepares for both ECOs:

* The stamp compare is the shared subtraction above, so ECO 1 moves one gate
  input per compare site and changes the revision field.
* The register map reserves ``STATUS[16]`` and ``EVENTS[4]`` for ECO 2, and
  ``ATTN_MASK`` already has bit 4 set after reset.
* A spare-cell cluster sits beside the stamp logic and the selector.
* The clock leaves and scan chains near the selector have room for the flag's
  flop.

An ECO is a script on the frozen database, with any RTL change as a patch that
the build applies to a copy. Each is proved equivalent to its changed RTL and
reports the cells added and moved against the limits.


Size
----

All measured figures are from the first synthesis at the SS corner. The cell
areas with scan flops are the ones the floorplan step counts.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Group (each)
     - Packer
     - Top (own)
     - Unique
   * - Planned cells
     - 21,000
     - 23,000
     - 9,000
     - 53,000
   * - Cells
     - 46,125
     - 36,321
     - 5,881
     - 88,327
   * - Flops
     -
     - 11,441
     - 2,523
     -
   * - Cell area (um\ :sup:`2`)
     - 5,976
     - 5,520
     - 937
     -
   * - With scan flops (um\ :sup:`2`)
     - 6,458
     - 6,358
     -
     -

The group and the packer came out at about twice their estimates and the
top's own logic below its estimate. The delay-buffer depth does not explain
the difference, because its words sit in the macros. The group's cells come
from the CRC32 folds over 256-bit words (the two ingress folds and the
selector's own fold), the 64-entry stamp table with its two read ports and
forwarding, and the flops, which are 32% of its cell area. The packer is
flop-bound, and 2,232 of the top's 2,523 flops are link and lane-status
retiming.

``BUFFER_WORDS`` therefore stays at 512. At 1,024 words per copy the buffer
macros would double and the group would widen, and at 256 words the skew
tolerance would fall to about 240 words (213 ns), while the logic would
barely shrink.
