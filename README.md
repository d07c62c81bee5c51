# ENPING-HPS

ENPING-HPS is the hitless Interlaken protection selector of a carrier line card. It takes four 200G
protection groups, each fed by a working and a standby Interlaken link that carry the same stamped packet
stream, and delivers one stream per group, without loss or duplication across a switch, to the traffic
manager on a 1,024-bit, eight-segment bus. It is built in ASAP7 at 1.125 GHz as three levels: a group
partition placed four times, a packer partition and a top. The specification is `doc/spec.rst`, the ports
and registers are in `doc/interface.rst`, the review table is in `doc/design_review.rst` and the
integration notes are in `doc/integration.rst`.

![The top's final layout (run top-route-4, final)](runs/top-route-4-final.png)

The picture shows the top's final layout (run top-route-4, final): the four groups stacked from the south and the packer at
the north edge. Each group's output bus jogs east or west in the channel just above the group, runs north on M7 over the
groups above it into its quarter of the packer, and ends in a repeater in the channel under the packer.

## State

The design is **not signed off as a whole**. The layouts and sign-off figures below were made at the RTL of commit 4787f5c.
Changes to the group's RTL came after them, for the packet losses, the full-load latency and lockout that new testbench
cases show (RTL freeze below). Commit 5f4aaf4 mended three losses, and the group was laid out and signed off there (group-cts-4):
27 checks pass, slack (+10.3 ps setup, +3.2 ps hold) and routing among them, and `clocks` fails on port skew (48.5 ps at SS
against 44.45 ps, 61 of 823 port registers of the standby ingress), listed. Commits 2ea290d to fa976dc make a switch between
copies in step cost no read cycle, with a descriptor fetch for each copy, commits 74201b0 to 6fbf2cf let lockout onto
a failed copy take effect at once and take most read cycles out of signal-fail switches at full link load, and commits
1d9910f to 7568c53 keep a return waiting through a lane drop of the returning copy and let a newer head on a continued
packet's channel start while that packet's commit waits for the fold. At the RTL of 7568c53 the group is placed (-7.7 ps
setup, stamp loop +47.7 ps), clocked (-15.4 ps), routed globally (-17.4 ps, registers over 89.4 ps at SS) and
detailed-routed clean (group-route-7). Its ECO's round routed the whole block again clean. The ECO's hold pass was
still routing its touched nets when this was written (286 markers after two iterations), so the group's ECO figures,
views and sign-off at this RTL are not in, and the top is not laid out on it.
The last finished layouts are the group at 5f4aaf4 (group-cts-4) and the top on its views (top-route-5). The packer was
built again from a clean build folder with the scripts of commit 5e8628d, with the same figures at every stage and in
sign-off as packer-route-7 (SIGNOFF OPEN, 21 checks passing, every miss listed). The top was laid out again on the group's views at 5f4aaf4 (top-route-5): its
sign-off passes slack (+5.8 ps setup, +5.8 ps hold), routing, DRC, LVS and IR, and stays open on 15 slew pins, on `levels` and
on `eg_sop[7]` as a constant output, which the sign-off configuration now allows. The packer's RTL is unchanged. At the
frozen RTL the group says **SIGNOFF PASS**, and the packer and the top have routed databases, GDS and full `signoff run`s
with their misses in `signoff/pending`. The figures below come from these runs: the group's sign-off run 9 at commit 5c95eb6 (group-route-5), the
packer's at commits fc43fcf and 5c4aa53 (packer-route-7) and the top's at commit 83f8cf2 (top-route-4), whose records name
the scripts that made each layout; flat timing and the target checks ran on the same data at commit 279e7ca.

- Group: **SIGNOFF PASS**, 27 checks (run 9). The 64-entry `guard_epoch` array that synthesis widens into two words is
  listed in its sign-off configuration as registers that synthesis moved, so `rtl` proves what they feed on random runs.
- Packer: routed again on the clock tree that fixed `eg_ready` (packer-route-7), and built again from a clean build folder
  with the same result at every stage and in sign-off. Its first recorded sign-off said FAIL on
  three pending rows that had nothing left under them and two new M4 spacing markers; with the rows corrected, the second
  says SIGNOFF OPEN with 20 checks passing and every miss listed. `eg_ready` now meets setup; setup misses by 1.3 ps on one input
  stem, hold by 4.0 ps at FF in func and by 34.4 ps at SS in shift, the route left 9 markers (3 shorts) over FIFO 1's
  crossing, and 209 slew pins and IR (0.52%) stay open.
- Top: rebuilt from global placement (top-route-4) with a bus repeater in the channel under the packer for groups 0 to 2,
  whose runs over group 3 had reached the packer's inputs at up to 159 ps against the views' 80 ps, and with the scan
  inputs a setup false path in functional mode, which `make check-scan-in` proves (the views timed them as data paths).
  Its sign-off says **SIGNOFF OPEN** with 26 checks passing: setup (+21.4 ps at SS), hold, routing, DRC, LVS, IR and
  crossings pass; 9 slew pins (from 260), the untimed `eg_sop[7]` and the packer's level stay open, all listed.

| item | state |
|---|---|
| specification, interface, review table, integration notes | written; sizes corrected to the measured synthesis; the stamp rules settled by the protocol models; the top's floorplan at the packer's measured height |
| reference model (model/) | follows the settled stamp rules, 42 unit tests pass |
| protocol models (formal/) | message and pipeline models run (`make model`, outside CI, 25 runs in about 22 minutes, each with its expected result); the pipeline model follows the switch of commit ebd7816, with a run of three-word packets, and the message model the rule for a standby SOP with a CRC24 error |
| RTL | frozen at commit 4787f5c, changed at commit 5f4aaf4 for three switching losses at commits 2ea290d to fa976dc for switches at full link load, at commits 74201b0 to 6fbf2cf for lockout onto a failed copy and signal-fail switches at full link load, and at commits 1d9910f to 7568c53 for a lane drop on a returning copy and heads behind a pending commit (see RTL freeze below) |
| testbench (tb/) | 12 runs in the sign-off bench, `full_load` among them with the signal-fail switches at full link load on mixed, one and three channels, every run passes at RTL (commit 1ba2ae5) |
| mutants | in CI: 27 of 30 over all modules and 19 of 20 in control logic (default draw, commit 1ba2ae5; the RTL of 7568c53 first left 24 of 30, with three survivors in the new pending-commit logic that the `full_load` run's heads behind a pending commit and switches on a SOP now catch); the survivors are the head's scratch decode bit 5, the packer's accepted-count reset and a register-file read enable, which no port shows, and in control logic bit 27 of group 2's switch counter, which only a count past 2^27 reaches (reset and clear zero it, and the RTL has no other way to load it); the lockout case runs in every group with the working lanes dropped inside a packet, so that the new copy's signal fail is what ends the wait |
| coverage | in CI at every level, 90% of lines and branches required: top 99.5% and 98.4%, group 99.4% and 98.2%, packer 100% and 98.5% (commit 1ba2ae5) |
| group | rebuilt on the new grid: routed, two ECO rounds, one SLVT swap for the last slew pin, fill, GDS, abstract, netlist and Liberty per corner; sign-off run 9 says SIGNOFF PASS (27 checks): setup +6.6 ps, hold met, IR 0.31% (group-route-5), at the frozen RTL; at the RTL of 7568c53, placed, clocked and routed clean, and the ECO's round routed the whole block again clean (group-route-7) |
| packer | clock gates split by place; clock tree with the eg_ready gates on the SLVT clock gate and their enable logic beside them (packer-cts-6); routed to 9 router markers in one square over FIFO 1 (packer-route-7); ECO by threshold swaps only, fill, GDS, abstract, netlist and Liberty per corner; sign-off with every miss listed (packer-route-7) |
| top | rebuilt from global placement on the grid of top-route-3, with bus repeaters in the channel under the packer and the scan inputs a setup false path in functional mode (proved by `make check-scan-in`); routed clean, ECO with hold cells at each corner, slew buffers and swaps, fill, GDS; full sign-off says SIGNOFF OPEN (26 checks), with 9 slew pins, `eg_sop[7]` and the packer's level open (top-route-4) |
| own checks | flat timing of the chip in OpenSTA, clock insertion and skew across the hierarchy, SLVT share, starting utilization, top outline and channels, four-state check, scan shift at every level, the scan-input proof behind the functional false path, each seen to fail on its bad case |

## Targets against measured results

The bench figures come from CI at commit 1ba2ae5, the last commit that changed the RTL or the testbench. Each flow figure names its run in
`runs/README.rst`, where the run's record gives the commit of the scripts that made it. The flat figures come from
`make flat-timing` and `make targets` (commit 279e7ca) on every level's final netlist and parasitics (group-route-5,
packer-route-7, top-route-4).

| target | limit | measured | source |
|---|---|---|---|
| egress throughput, four groups at line rate | 800 Gb/s | 1,145.2 Gb/s | bench run workload |
| pins-to-pins latency without contention | at most 15 cycles | 12 cycles | bench run latency |
| group setup at SS, extracted | 0 ps | +6.6 ps in sign-off, after the ECO's stem trim took one hold cell off each of the two scan inputs that missed | group-route-5, sign-off run 9 |
| group hold at SS and FF | 0 ps | +16.9 / +10.2 / +4.4 ps at SS / TT / FF in both modes | group-route-5, sign-off run 9 |
| stamp loop slack at SS | at least 100 ps (specification, The stamp loop) | +99.6 ps after the ECO at the frozen RTL; at the RTL of 7568c53 +47.7 ps at placement, +27.2 ps at the tree and +18.4 ps at global route | group-route-4, group-route-7 |
| latency after switches at full link load | at most 15 cycles | within 15 in every case of the run: 6 switches of mixed packets, 16 on one channel, 16 each of 64-, 128- and 160-byte packets and 32 with the standby 1 to 20 words behind; with 64-byte packets the first switch costs three cycles (12 to 15), the later ones none; after each of eight signal-fail switches and wait-to-restore returns in every group, 12 cycles with 160-byte and mixed packets, 12 on one channel, 12 or 13 on three channels and at most 15 with 64-byte packets; one traffic sequence on three channels read 16 (see Open) | bench run full_load |
| group routing, DRC, LVS | clean | pass | group-route-5, sign-off run 9 |
| packer setup at SS | 0 ps | -1.3 ps in sign-off, 2 endpoints from `in1_data[202]` through two hold cells on its stem; `eg_ready` meets | packer-route-7 |
| packer hold | 0 ps | +8.8 / +4.8 / -4.0 ps at SS / TT / FF in func (53 endpoints at FF, all from input ports); -34.4 / -24.9 / -19.3 ps in shift (`rst_n` to the core reset synchronizer) | packer-route-7 |
| packer routing, DRC, LVS | clean | 9 router markers (3 shorts), 4 DRC markers, 3 LVS shorts, all in one square over FIFO 1's crossing | packer-route-7 |
| top setup and hold | 0 ps | setup +21.4 / +117.9 / +171.1 ps at SS / TT / FF (`eg_ready` into the packer the worst); hold met at every corner in both modes (+5.2 ps at FF) | top-route-4 |
| top routing, DRC, LVS | clean | pass: no router marker, 0 judged DRC markers, LVS clean | top-route-4 |
| flat timing of the chip | 0 ps | setup -5.2 ps at SS from `eg_ready` to the enable of a packer crossbar clock gate, through a hold cell on the port's stem at the top, +146.3 ps at FF; hold +8.8 ps at SS, -2.9 ps at FF inside the packer | flat run |
| clock insertion across the hierarchy | at most 595 ps | 668.0 ps at SS (the packer's FIFO 2 read select), 448.2 ps at FF | flat run |
| skew across the hierarchy | at most 100 ps | 168.3 ps at SS, 135.3 ps at FF | flat run |
| register skew inside a partition | at most 35 ps | group 57.6 ps and packer 78.8 ps in sign-off; `make targets` measures the packer at 85.6 ps at SS and 63.1 ps at FF, and has not run on a group layout yet | group-route-5 (run 9), packer-route-7 (rebuilt) |
| static IR drop | 0.5% per partition, 3% in all (sign-off's bar at the top: 2.5%) | group 0.31%, packer 0.516% on VDD and 0.524% on VSS, top 2.16% on VDD and 1.65% on VSS at group 3's supply nodes | group-route-5, packer-route-7, top-route-4 |
| SLVT share | at most 25% | 2.2% of the chip (6,133 of 278,950 cells), 2.7% of the group, 0.5% of the packer, 4 of the top's own 18,263 cells | target check |
| starting utilization | group 50%, packer 48% | group 52.5% at the 373.7 x 100.7 um core, packer 49.4% | target check |
| top outline | 1.3:1, channels at most 12 um | 1.2999, 394.6 x 513.0 um, channels 10.03 um | top-route-4 |
| power | | group 144.4 mW, packer 27.6 mW, chip 622.6 mW with each copy's own run | group-route-5, packer-route-7, top-route-4 |
| group size | 21,000 cells (estimate) | 52,259 cells at synthesis, 55,969 in sign-off | group-route-4 |
| packer size | 23,000 cells (estimate) | 36,321 cells at synthesis, 36,983 placed in sign-off | packer-place-1, packer-route-7 |
| top's own size | 9,000 cells (estimate) | 5,890 cells at synthesis, 18,263 in the final netlist with 2,720 bus repeaters | top-route-4 |

Every miss stands in `signoff/pending` with its figure.

## Tools

The build needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and Python 3, with the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The protocol models need the Debian package rumur.

## Test

    make ci

This runs three lanes side by side and prints each step's time. The function lane runs `signoff run` with the bench
and coverage at the group and packer levels and with the bench, coverage and mutants at the top, and the reference model's
unit tests. The group lane runs the group's flow through placement, `signoff run --early` on it, the floorplan
check and the flow's own stage checks (the routing gate among them). The packer lane runs the packer's flow through
placement, `signoff run --early` on the placed packer and on the top's netlist, the packer's scan shift, the four-state
check, the scan-out proof and the target checks' bad cases. On a clean checkout, `make ci` took 713 s on eight threads at commit
a98f1a7, 3,614 s on three threads beside two routing runs at commit 0ed36b6, 1,366 s on five threads beside two routing runs at commit 232939f, 4,090 s on two threads beside the packer's and the
top's ECO at commit a952153, 4,016 s on two threads beside sign-off runs at commit 0d4bd6b, 792 s on eight threads at
commit e68c69b, 3,409 s on three threads beside a sign-off run and a routing run at commit cf87baa, 896 s on seven threads beside a
routing run at commit 228c9ec, 1,141 s on six threads beside a routing run at commit fc43fcf, 1,829 s on four threads
beside a sign-off run at commit c17ca89, 829 s on seven threads beside a sign-off run at commit 5c4aa53, 1,744 s on four threads beside a sign-off run and a routing run at commit 83f8cf2, 1,940 s on four threads beside the group's ECO at commit a377d5b, 1,489 s on six threads beside the top's sign-off at commit 8f4de30, 978 s on eight threads at commit 135a7bb, 2,100 s on four threads beside the group's detailed route at commit 6a384c0, 2,032 s on four threads beside the group's ECO at commit d5cdd58, 2,170 s on four threads beside the group's second ECO at commit 5e61437, 1,775 s on four threads beside the group's ECO at commit 1ba2ae5, and 1,794 s on four threads beside the group's ECO at commit 7d7cc61. Open items stand in `signoff/pending`.

Every level builds in `build/NAME/VARIANT`, where VARIANT is `base` unless it is given to make. The top
reads the group's views from its own variant and the packer's from `base`, as its sign-off configuration
does, and plans with provisional abstracts at those paths until `make views-NAME` writes the real ones.

`make signoff` builds every level from a clean checkout to GDS and views, the partitions first and the top on their
views, then runs a full `signoff run` at each level, flat timing, the target checks, scan shift on the final netlists
and the RTL checks, going on after a failure, and writes one row per level and run into `runs/signoff.csv`. It has not
been run whole yet; the figures above come from the stages run one by one, as their records say. A run from a clean
checkout has been started in a build folder of its own: at commit a33b90f the group's detailed route was killed for lack of
memory (it peaks at 24.4 GB, the packer's at 18.5 GB, beside an ECO of 17 GB), and at commit 1d87eea the group's was
stopped by hand for the same reason while the packer's went on. The stages' content stamps let a later run take up what
finished.

The project's own checks run apart from sign-off:

| rule | what it holds |
|---|---|
| `make flat-timing` | setup and hold of the whole chip in OpenSTA at SS and at FF, one corner a run, from each level's final netlist and each partition copy's own SPEF, with the paths between partitions and from the top's registers into the groups |
| `make targets` | clock insertion and skew across the hierarchy from the flat run's register arrivals, register skew inside each partition (the spread of `clk`'s late arrival over its register clock pins, macro clock pins left out, at SS and FF on its final netlist and parasitics), SLVT share on the final netlists, the partitions' starting utilization, and the top's aspect ratio and channels; an input not built yet fails |
| `make xcheck` | no control output of the top is unknown after reset, in a four-state Icarus run of the RTL |
| `make scan-shift`, `make scan-shift-top` | a pattern passes through every scan chain of each partition, and through the whole chip's 52 chains from the top's scan ports |
| `make check-scan-out` | the group's scan outputs reach nothing in the top's RTL but its scan_out pins, which is the proof behind their second cycle in the functional constraints |
| `make check-scan-in` | with scan enable and test mode tied low, no cell, register or output of the chip's final netlists (every kit cell by its Liberty function, clock gates and SRAMs as black boxes, constants propagated and the logic after the scan inputs minimized) reads a scan input, which is the proof behind their setup false path in the functional constraints |

Each has a bad case, and `targets-fails`, `xcheck-fails`, `scan-shift-fails`, `check-scan-out-fails` and `check-scan-in-fails` show it
failing in `make ci`. A target check's miss stands in `signoff/pending` under a key without a colon; a listed
item that passes fails its check, so that the row is taken out. `make model` runs the protocol models outside CI.

## RTL freeze

The RTL is frozen at commit 4787f5c, the last commit that changed `rtl/`. Its benches, coverage (90% of lines and
branches at every level) and mutants run in CI. From here on, an RTL change needs a reason from a report, a review or a
failing test, and names it in its commit message. `eg_ready` reaches the packer's egress clock-gate enables, which are
clocked early by their subtrees, and missed by 75.6 ps in the packer's sign-off (packer-eco-2). An RTL change had been
planned for it, but the loss lay in the layout: the enable cells stood up to 80 um from their gates, and the port's shared
term 45 um from its pin. The clock-tree stage now places them beside the gates and at the pin and gives those gates the
SLVT cell (packer-cts-6), and on the routed packer `eg_ready` meets setup in sign-off (packer-route-7), so no RTL change
is planned.

After the freeze, commit 5f4aaf4 changed the group's switch control, tracker, selector and ingress for three packet losses
that new cases of the testbench show, each failing before the change and passing after it:

| case (run) | loss | change |
|---|---|---|
| `sop_lane_drop`, `sop_lane_drop_forced` (holdoff) | a lane drop of one or two cycles on an active SOP word lost that packet, since with hold-off 0 the fail had cleared when the selector took the switch, which then waited as for a good copy | a switch away from a failed copy is remembered until it has taken effect, never waits, and holds its selection against lower requests |
| `return_after_short_failure` and its forced case (holdoff) | a return to a copy back from a lane drop took effect in front of the packets it missed during the drop | each ingress marks its first packet after a drop, and no head in front of it brings the copy in step |
| `return_over_backlog` (stall) | a return whose lead plus the active copy's backlog exceeded the buffer took effect when the 1,024-cycle wait ran out, losing packets that the active copy held | the wait bound counts only cycles in which the active copy has nothing to read, and a head discarded for a full buffer takes the in-step flag down |

Commits 2ea290d to fa976dc change the group, its selector and tracker for the full-load latency (a switch cost about six
read cycles and a continued packet two more, so latency reached 52 cycles after six switches in step):

| change | what it gains |
|---|---|
| a descriptor fetch for each copy in the group, read by the selector while the copy is active and by the tracker while it is the standby; a switch hands the new copy's fetch over and restarts only the old one | no restart and no table read at a switch |
| the switch cycle issues its word on the old copy, and the packet in progress goes on from the new copy in the next cycle when the tracker holds it | a switch between copies in step costs no read cycle |
| a continued packet commits at its EOP word when both copies' trailers say it closed whole and passed CRC32 | no fold wait at the EOP after a switch between good copies |
| the tracker drops its copy of the packet in progress in the cycle its EOP word goes out, and a good switch waits a cycle after a finish | a switch on an EOP finds the next packet, also with 64-byte packets |
| a standby SOP with a CRC24 error is never taken for the packet in progress, by the tracker or by the selector's search after a switch (review case R-8) | no packet continued with another packet's words |
| a head that starts behind the read pointer is dropped (found in the pipeline model with three-word packets) | the free pointer never steps back after a return |

The testbench's `full_load` run, now in the sign-off bench, checks the latency and the skew tolerance at full link load, and
its cases fail on the RTL before 2ea290d. The review of the change added R-7 to R-10 to the review table.

Commits 74201b0, 8e0af5a and 6fbf2cf change the group's selector, tracker and fetch for lockout onto a failed copy and for
signal-fail switches at full link load. Each case fails before its change and passes after it:

| case (run) | miss | change |
|---|---|---|
| `lockout_onto_failed_working` (holdoff) | lockout written under FS while the working copy has signal fail left the group on the standby for as long as traffic ran, because the switch waited for a copy that never comes in step | lockout onto a copy with signal fail does not wait |
| `full_load_failure_returns` (full_load) | each signal-fail switch at full link load lost two read cycles at the continued packet's EOP, waiting for the fold of the words sent, and the latency went from 12 to 27 cycles over eight failures | the packet finishes at its EOP word, and its commit waits two cycles in a pending slot while the selector reads on |
| `full_load_short_packet_returns` (full_load) | with 64-byte packets a signal-fail switch landed on the SOP that the old copy had just started and searched the new copy for it, two read cycles each time, 12 to 21 cycles over eight failures | a signal-fail switch waits in the cycle after a finish when the old copy starts a SOP there, so that it lands inside that packet and takes it over at once |

The cases of the former `full_load_edge` run are now part of the `full_load` run of the sign-off bench, whose configuration
allows 12 runs.

Commits 1d9910f to 7568c53 change the group's selector, fetch, tracker and group wiring for a lane drop on a returning
copy and for the last read cycles of signal-fail switches at full link load. Each case fails before its change and
passes after it:

| case (run) | miss | change |
|---|---|---|
| `return_drop_while_waiting` (holdoff) | a lane drop of the working copy while its return waited ended the wait at once, and the return took effect in front of the packets in that copy's gap: 98, 21 and 134 packets lost over three rounds with drops of 5, 1 and 20 cycles at hold-off 2 and 3, three cut short with a one-cycle drop at hold-off 0 | only lockout onto a copy with signal fail skips the wait (`lockout_failed`); any other switch keeps waiting through a drop of its new copy |
| `full_load_one_channel_returns`, `full_load_few_channel_returns` (full_load) | with every packet on one channel each signal-fail switch lost two read cycles, because a head on the continued packet's channel waited for its commit: 15 to 27 cycles over eight returns on one channel, 12 to 18 on three | a newer head on the pending packet's channel starts at once and keeps its one-past flag and gap compare for both outcomes of the fold; a two-word packet committing in the slot's last cycle on that channel takes the bus in place of the pending commit |

The `full_load` cases `full_load_switch_on_fold_eop`, `full_load_forced_on_fold_eop` and `full_load_unsent_crc32_error`
now require the packet behind a continued packet on its channel to leave with no lost cycle, read the switch-gap register
after each round, and add a follower that fails CRC32 on both copies. With the changes every one- and three-channel return
reads 12 or 13 cycles for bench seeds 1 to 9.

Commit 589a6b2 drives the top's `eg_sop[7]` from a constant at the top instead of from the packer's pin, which the packer
holds at zero and whose timing view has no arc, so that the port is a constant for the timer and not an unconstrained
endpoint (constrained, top-route-4).

## Open

- Packer layout: 9 router markers (3 shorts) in one square over FIFO 1's crossing (x 130.9 to 132.0 um, y 23.2 to 27.9 um),
  where the crossbar's horizontal traffic passes the supply via stacks of an M5 strap, with 4 DRC markers and 3 LVS shorts
  there (packer-route-7). The ECO does not reroute.
- Packer ECO: its reroute stops with DRT-1231 (a pin without an access point) on untouched flops (packer-eco-1,
  packer-eco-3). The ECO route now takes out the named pin's net and routes again, but on the 180 hold cells of the corner
  pass it stopped three times on three other pins, in the first and twice in the third iteration (packer-eco-4), so the
  packer's ECO makes threshold swaps only. Its hold misses (-4.0 ps at FF on 53 input paths, -34.4 ps at SS in shift on
  `rst_n`) and 209 slew pins stay open. The route's hold repair reads both corners in one session, where an input delay's
  reference register is about 18 ps kinder at FF than sign-off's; choosing those hold cells from one-corner sessions before
  the route would need no reroute, and is not built yet.
- Packer setup: -1.3 ps on `in1_data[202]`, through two HB4 cells that the route's hold repair put on its stem. Packer IR:
  0.516% and 0.524% against 0.5%, on the grid drawn at its first placement.
- Top slew: 9 pins at SS (top-route-4). Seven are the first channel repeaters of group 0's bus, at up to 361.5 ps against
  320 ps, driven by group 0's output pins over their jogs in the channel above it; group 3's `rst_n` (96.0 ps) and group 2's
  `stb_lane_up[1]` (80.8 ps) miss the 80 ps of the groups' views. The packer's inputs now meet it.
- Flat timing: setup -5.2 ps at SS from `eg_ready` into a packer clock-gate enable, through a hold cell that the top's ECO
  put on the port's stem against the packer's view, which reads the path as met; hold -2.9 ps at FF inside the packer.
  `eg_sop[7]` is zero by construction and was untimed in top-route-4. The top now drives that port from a constant of its
  own, which the timer takes as a constant, and leaves the packer's pin unread (commit 589a6b2); the next top layout
  shows it.
- The group at the RTL of 7568c53 is routed clean (group-route-7), and the ECO's round routed the whole block again clean.
  The ECO's hold pass (a route of its 287 touched nets, 390 and 286 markers after its first two iterations), the views,
  the group's sign-off and then the top's layout and sign-off on the new views are to come. Its tree is built without the tree builder's obstruction-aware mode, clocks 12 registers one stage early and gives
  42 leaf nets a late buffer of their own at the tree and at global route, where setup is -17.4 ps on the standby fetch's
  head registers. On global-route parasitics the registers spread over 89.4 ps at SS against 71.3 ps at the tree, from the
  clock wires in and over the RAM banks, so port skew (44.45 ps) and register skew are at risk in sign-off, as they were
  at group-cts-4. On another tree of the same RTL the global route spread them over 170.3 ps, with two branch nets
  between the working buffer's banks taking four times their span in wire.
- The route of the ECO at the RTL of 6fbf2cf stopped at 1,142 markers that none of its later iterations worked on, for a
  cause not found (group-route-6), so the ECO's round routes the whole block again. A pass that routes only its touched
  nets crashed the router in the round's session (group-route-7), so it runs in a session of its own.
- The stamp loop misses the specification's 100 ps: +47.7 ps at placement, +27.2 ps at the tree and +18.4 ps at global
  route at the RTL of 7568c53 (group-route-7), against +80.8 ps at placement at the frozen RTL. With a fetch for each copy
  the copy select stands in front of the decision, and the decision's pop goes to both fetches' head registers. Taking
  the fetch's restart off its read and load logic (commit a14167b) took the placed loop from -19.1 ps to +53.9 ps.
- At the RTL of fa976dc the detailed route held one EOL keep-out marker on M4 beside the working queue's first register
  file, between bit 54's wire and the next pins, through its mend rounds, also with the unused pins off their nets and with
  the neighbours' nets routed again (group-cts-6). The placement of group-route-6 routed clean there. The ECO scripts of the
  earlier layouts stay as they are.
- At full link load with 64-byte packets the tracker can trail the selector by one packet, because its two prefetch slots
  then hold the packet in progress and the next one only. A switch in that state takes the slower search and costs three
  read cycles, once: the backlog it leaves lets the tracker lead from then on (12 to 15 cycles in the `full_load` run).
- At full link load with 64-byte packets a signal-fail switch onto the copy whose descriptor fetch was restarted at the
  switch before loses three read cycles once: that fetch takes every descriptor from its queue a cycle late and does not get
  back to taking headers straight from the ingress while the link is full. The `full_load` run's
  `full_load_short_packet_returns` case reads 15 cycles from the second return on with the standby level.
- At full link load a signal-fail switch can still lose a read cycle when the packet behind the continued one has two words
  on another channel: it commits in the cycle of the fold result, its commit goes out a cycle later, and the next head on
  its channel waits that cycle. A second loss comes from the prefetch, which takes a header straight from the ingress only
  when a slot is already free (a pop in the same cycle does not count), so a header written while both slots are full and
  the head pops goes through the queue and its table read and is ready about two cycles later. With the packets on three
  channels, one traffic sequence of the `full_load` run read 16 cycles after eight returns, three cycles from the first
  cause and one from the second, against the requirement's 15. The sequence that the run plays now reads 13 at most, and 12
  or 13 for bench seeds 1 to 9, so the check passes on traffic that does not build the case up.
- A packet with an error behind a continued packet on its channel leaves its EOP two cycles after the fold result, not
  one: while its EOP waits for that result, the buffer read request does not include the wait, so the buffer grants a read
  that is not issued and refuses the real one in the next cycle. The specification gives no count for that wait.
- The pipeline model (`formal/`) still has the fold wait at a continued packet's EOP and a signal-fail switch that never
  waits after a finish, so it follows the RTL of commit ebd7816 and not the pending slot, the switch of commit 6fbf2cf or
  the heads that start behind a pending commit (commits 1d9910f to 7568c53).
- The stamp-gap flag looks at the first packet decided after a switch only, so a switch that closes a packet with `err`
  because the new copy missed it does not set the flag for that packet's channel (review case R-10).
- After a switch, catch-up counts words, not time, so on a quiet group it stays on until 512 words have been read, and a
  real restart of the far end's stamps in that window is discarded as duplicates. The specification accepts this. The
  testbench's `stamp_repeats_in_catch_up` case (errors run) shows it on group 3's standby: a second round of steps back and
  errored repeats right after a forced switch gives no resync, its clean repeats and steps back are discarded, and the same
  round gives eight resyncs a channel once traffic has ended catch-up. `model/stamp_rounds.py` drives the reference model
  through the same rounds and prints the same decisions.
- The group at the RTL of 5f4aaf4 missed port skew (48.5 ps against 44.45 ps, group-cts-4), from the clock tree's wider spread
  there (64.0 ps at the tree against 54.7 ps at the frozen RTL; register skew 78.2 ps in sign-off). An early run of the top's
  netlist at commit 589a6b2 on the rebuilt partitions' views finds no unconstrained endpoint in either mode, so `eg_sop[7]`
  needs no row. The stage figures in top-route-4's record for the clock tree, global route and ECO timed the scan inputs
  after each hold repair, because the repair's exception was taken off with OpenSTA's unset by `-from` alone, which also
  removed the constraints' own false path (mended at commit 435938d).
- Clock insertion (668.0 ps at SS) and skew across the hierarchy (168.3 ps at SS, 135.3 ps at FF) miss; register skew is
  57.6 ps in the group and 78.8 ps in the packer against 35 ps.
- The top's `levels` check stays open while the packer's run is not a PASS.
- Starting utilization: group 52.5% against 50%, packer 49.4% against 48%.
- The stages after global route ran by hand with the Makefile's commands, as the run records say. `make signoff` has not
  run whole, and the `-D variant=eco1/eco2` setting does not reach the RTL yet, so every variant builds as the base revision.
