ENPING-HPS integration notes
============================

ENPING-HPS is placed as one hard macro of about 397 x 517 um (1.3:1, planned
from the first synthesis), between the fabric-side Interlaken cores and the
traffic manager. The working links enter on its west edge and the standby
links on its east edge, each at the height of its group. The egress leaves on
the north edge. Lane status, the register ring, resets and test sit on the
south edge, and ``clk`` enters at the southwest corner, beside the core PLL
and the SerDes. The ports, formats and registers are given in the interface
specification.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Frequency
     - What the chip must provide
   * - ``clk``
     - 1.125 GHz
     - From the core PLL at the southwest corner. Its insertion inside the
       block is at most 595 ps at SS (550 ps planned), with at most 100 ps of
       skew across the block. The Interlaken cores and the traffic manager
       must be balanced to the same insertion, because the port budgets count
       from the mean clock arrival at the block's port registers.
   * - ``ring_clk``
     - 100 MHz
     - Asynchronous to ``clk``, from the chip's control clock. No balance with
       ``clk`` is needed.
   * - both in ``shift``
     - 100 MHz
     - The scan shift clock on both pins, with ``scan_en`` and ``test_mode``
       at 1.

``clk`` and ``ring_clk`` must be running whenever their resets are
released. A ring access to a node whose ``clk`` has stopped returns
status 4.


Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins, and
the block synchronizes them itself. Each should be held low for at least four
cycles of its own clock, with that clock running. A reset acts two cycles of
its clock after the pin falls and ends two cycles after it rises. Either can
be applied alone while the other domain keeps working. After a core reset
shorter than 48 ``clk`` cycles the ring still answers status 3 for up to
48 ``clk`` cycles plus three ``ring_clk`` cycles from the reset's start.

During a core reset the Interlaken cores may keep sending, and every word is
dropped. A packet whose SOP reaches the pins in the first cycle after
``rst_n`` rises, or later, is accepted. The traffic manager must discard a
packet that a core reset cuts without EOP. The next segment of that group is
a SOP.

During a ring reset, and for three ``ring_clk`` cycles after ``ring_rst_n``
rises, the ring master must hold ``ring_in`` at idle (0x00), so that the first
header is sampled on the fourth edge after the rise. A header on the third
edge is served only when the rise met the setup time of the first edge.


Ring master
-----------

The chip's ring master drives ``ring_in`` and reads ``ring_out``, both
timed at 4 ns against ``ring_clk``. It sends one 14-symbol frame at a time and
the next header only after the parity symbol has come back, 27 ``ring_clk``
cycles after the header was sent. The master keeps its own timeout. A frame
lost to a ring reset never returns, and the master sends it again once the
ring is out of reset. It checks the parity and the status of every returned
frame.

Header bit 4 of a returned frame shows that some node wants attention. The
master then sends an attention-summary frame with hop 0, reads the bit of
each node (head 0, group g at g + 1, packer 5), and reads and clears
``EVENTS`` in the groups named. The revision of each group is in its ``ID``
register, 0x00 in revision A and 0x02 in revision B.


Interlaken cores
----------------

Each link delivers one 256-bit word per ``clk`` cycle with SOP, EOP, byte
count, channel and CRC24 error, and the eight lane-status bits of its link,
all synchronous to ``clk``. There is no backpressure. The data and lane
status must reach the block's pins within 355 ps of the clock at its port
registers, which leaves the cores their clock-to-output and the wire to the
block. The far-end bridge must stamp every packet and append the CRC32
trailer in the format of the interface specification.


Traffic manager
---------------

The egress is a 1,024-bit bus of eight 128-bit segments with a valid/ready
handshake. Its outputs come from flops, and the traffic manager has 445 ps of
the cycle for its wire and setup. ``eg_ready`` must reach the block's pin
within 445 ps of the clock. The traffic manager may raise ``eg_ready`` after
it sees valid, since valid never waits for ready. It keeps one packet stream
per group and channel, drops a packet whose EOP segment has ``eg_err`` set,
and strips the 2-byte stamp and the 4-byte trailer. The packets it keeps are
in order and never repeated, but a dropped packet can be followed by a clean
copy of itself or by an earlier packet of its channel, so order is checked
on the kept packets only. For 800G of traffic it
must take about 70% of the bus's 1,152 Gb/s, and a long stall of ``eg_ready``
fills the groups' buffers in about 455 ns, after which packets are lost and
counted.


Power and test
--------------

VDD and VSS are taken from the block's M9 straps at feed points at most
50 um apart per rail, which the chip's bumps must supply. The block's static
IR drop of 3% counts from those points. The block uses M1 to M7 for signals
and M8 and M9 for power, so the chip must not route over it.

The block is fully scanned with 52 chains on ``scan_in`` and ``scan_out``.


Hand-off
--------

Both revisions are handed over, revision A (``base``) and revision B
(``eco2``). For the top and for each partition the hand-off contains:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - final layout, macros included by reference to the kit
   * - LEF
     - abstract with pins and blockages
   * - Liberty
     - timing models at SS and FF, one corner per file
   * - Netlist
     - gate-level Verilog with scan stitched
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for ``func`` and ``shift``
   * - Pin order
     - pins of each partition by edge, in order, with layer and position,
       as the floorplan step writes them

The register map is the one in the interface specification. Timing figures
that rest on the kit's typical-only SRAM views are estimates.
