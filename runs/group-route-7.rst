group-route-7
=============

This run laid out the group at the RTL of commit 7568c53, which mends a lane drop on a returning copy and the last read
cycles of signal-fail switches at full link load (commits 1d9910f to 7568c53), from synthesis in a new build folder. The
stages up to the global route ran with the scripts of commit 0b48e5a on five threads, the detailed route with those of
commit 5e8628d on eight threads, beside the packer's detailed route on eight, and the ECO with those of commit f3436d5 on
eight threads.

Placement
---------

The first placement of the new RTL read -5.4 ps on the stamp loop and -17.2 ps of setup, against +26.2 ps and +1.3 ps at
6fbf2cf. Its worst paths ran from a fetch's head slot through the selector's decision and the switch to the fetch's restart,
which gated the fetch's read and load logic, into the channel-match and head-start registers. A restart clears every slot,
the stage and the read in flight, so what that logic fills in the restart cycle is dropped anyway, and the restart now
acts on the registers' resets only. Forming the head-start register's two candidates ahead of the pop was tried as well
and lost ground, so it was taken back. Each variant was placed from synthesis on three threads:

.. list-table::
   :header-rows: 1

   * - fetch at placement
     - setup (ps)
     - stamp loop (ps)
   * - restart gates read and load (as at 6fbf2cf)
     - -42.1
     - -19.1
   * - restart gates read and load, candidates ahead of the pop
     - -26.4
     - -19.9
   * - restart on the resets only
     - -31.8 (standby RAM reads into the CRC terms)
     - +53.9

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - stamp loop (ps)
     - registers at SS (ps)
   * - placement
     - -7.7
     - -8.2
     - not timed (ideal clocks)
     - +47.7
     -
   * - clock tree
     - -15.4
     - -186.6
     - -1.8 (1,472 hold buffers)
     - +27.2
     - 217.9 to 289.3 (71.3)
   * - global route
     - -17.4
     - -327.7
     - -16.3 before the route's hold repair
     - +18.4
     - 224.3 to 313.7 (89.4)

The tree stage clocked 12 registers one stage early and gave 28 leaf nets a late buffer, the global route 14 more. The
global route has no overflow (26.7% of the capacity used, M2 the fullest at 36.1%). The worst setup paths at the tree and
at global route end at the standby fetch's head registers (``head_slot``, ``head_copy``, the head-start bits): from a
register of the fetch through a channel-and-stamp equality on the head (an XNOR and four AND4 levels), the pop and the
head select's toggle, 23 cells in all.

On the clock tree of commit a14167b the global route had spread the registers over 170.3 ps at SS (222.6 to 392.9 ps), with
leaves in the channels between the working buffer's RAM banks at up to 392.9 ps: two branch nets there took 97 um of wire
for 20 um of pins (``clknet_5_7_0_clk_regs``) and 184 um for 110 um. Clock nets from M5 up, tried on that tree, gave 117.8
ps, and on the tree of 7568c53 111.2 ps against 89.4 ps from M4 up, with 9 ps more hold and 8 ps less setup, so the clock
layers stay from M4.

Detailed route
--------------

The route stage added 115 hold buffers and passed its gate::

   route gate: worst setup slack from other starts -17.4 ps, worst hold slack 3.6 ps

The router went from 17,647 markers to 2,353, 1,244, 28, 3, 3 and 0 in its seventh iteration, in 42 minutes (2,525 s for
the stage) at a peak of 25.7 GB, beside the packer's route at 18 GB.

ECO
---

On the extracted parasitics of the routed group setup read -16.4 ps and hold -20.7 ps, with 168 pins over their slew or
capacitance limit. The round put in 20 hold cells and its slew repairs and routed the whole block again: 17,816 markers to
0 in 47 minutes. Two attempts then failed:

- The hold pass routed its 294 touched nets in the round's session, and the router crashed in its pin access::

     eco: 294 nets rerouted
     Signal 11 received
      3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
      4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*) in /usr/local/bin/openroad.bin

  make then deleted the round's database with the failed stage. The pass after the round now runs in a session of its own
  on the round's database, saved as ``5_3_1_eco`` (commit 650a582).
- In the rerun, the session of its own read setup at -171.7 ps on the extracted round::

     u_buffer_wrk.g_sram[2].u_sram.u_macro/wd_in[123] (fakeram_256x128) 1047.15 1218.88 -171.73 (VIOLATED)
        1   21.2  410.9  237.4 1171.0 ^ hold_mend_513710/Y (HB2xp67_ASAP7_75t_L)

  The round's hold cells ahead of seven write-data pins of the working buffer's third RAM stood at the macro's origin, its
  lower-left corner at (68.5, 9.5) um, because ``delay_pins`` put each cell at its load's instance location, and drove
  their wires up to pins as far as 75 um above it on the macro's east edge. A delay cell ahead of a macro pin now goes to the pin (commit f3436d5),
  and the ECO ran again from the route. The clock tree, global route and detailed route take no such cell (their logs have
  no ``ahead`` line), so their stamps were refreshed for the new script without a run.

In the third run the round put in the same 20 hold cells, now beside their pins, and routed the whole block again:
17,728 markers to 0. On its extraction setup read -29.3 ps and hold -18.4 ps with 18 slew pins. The session of its own
for the hold pass, started from the round's session, was killed by the kernel at 24.9 GB while the round's session still
held its own memory (``child killed: kill signal``). That pass is now the stage's second command, on the saved round
(commit 1fb5954), and it was started by hand on this run's round with the same command line
(``ECO_SOURCE=5_3_1_eco ECO_PASS=hold``). Its route of the 287 nets on its hold cells and slew repairs went from 390
markers to 286 in two iterations of about seven minutes each, and it was still routing when this record was written, so
the ECO's figures, the final stage, the views, the group's sign-off and the top's layout on the new views are still to
come. The ECO stage has not yet run whole as two commands from make.
