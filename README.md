# ENPING-HPS

ENPING-HPS is the hitless Interlaken protection selector of a carrier line card. It takes four 200G
protection groups, each fed by a working and a standby Interlaken link that carry the same stamped packet
stream, and delivers one stream per group, without loss or duplication across a switch, to the traffic
manager on a 1,024-bit, eight-segment bus. It is built in ASAP7 at 1.125 GHz as three levels: a group
partition placed four times, a packer partition and a top. The specification is `doc/spec.rst`, the ports
and registers are in `doc/interface.rst`, the review table is in `doc/design_review.rst` and the
integration notes are in `doc/integration.rst`.

![The top after its fourth detailed route, clean (run top-route, fourth round)](runs/top-route-4.png)

The picture shows the top after its fourth detailed route on the partitions' own abstracts, with 0 router markers (run
top-route, fourth round): the four groups stacked from the south and the packer at the north edge. Each group's output bus
jogs east or west in the channel just above the group and runs north on M7 over the groups above it into its quarter of the
packer.

## State

The design is **not signed off**. Figures of the group are from sign-off run 8 at commit b5d5fe3 (group-route-5); the
packer's and the top's are from the runs that their records name. The group is routed, through both ECO rounds and a
threshold swap for its last slew pin, to GDS and views; its eighth full `signoff run` passes every check but `rtl` (8
register names, listed) and one stale pending row, which is removed and whose check (`electrical`) then passes on its own.
The packer has its first routed layout, not clean: with its clock gates split by place, so that the FIFO entries' subtrees
no longer all start from one spot over FIFO 1, the detailed route came to 43 markers, and a mend round left 138
(packer-route-6); its ECO, GDS, views and sign-off had not finished at this commit. The top routes clean on the
partitions' own abstracts, but its ECO, GDS and sign-off wait for the packer's views.

| item | state |
|---|---|
| specification, interface, review table, integration notes | written; sizes corrected to the measured synthesis; the stamp rules settled by the protocol models; the top's floorplan at the packer's measured height |
| reference model (model/) | follows the settled stamp rules, 42 unit tests pass |
| protocol models (formal/) | message and pipeline models run (`make model`, outside CI) |
| RTL | frozen at commit 4787f5c (see RTL freeze below) |
| testbench (tb/) | 11 runs, every run passes at all three levels |
| mutants | in CI: 26 of 30 over all modules and 19 of 20 in control logic (default draw); a second draw (`--seed 2`) catches 26 of 30 and 17 of 20 |
| coverage | in CI at every level, 90% of lines and branches required: top 99.8% and 98.6%, group 99.7% and 98.4%, packer 100% and 98.5% |
| group | rebuilt on the new grid: routed, two ECO rounds, one SLVT swap for the last slew pin, fill, GDS, abstract, netlist and Liberty per corner; sign-off run 8 passes all but rtl (open, listed) and one stale pending row (removed; its check passes alone): setup +6.6 ps, hold met, IR 0.31% (group-route-5) |
| packer | clock gates split by place (FIFO entries and crossbar stages in three, egress slices in two); routed with 138 router markers after 13 router iterations (43) and one mend round, most in one 10 x 10 um square over FIFO 1 (packer-route-6); ECO under way, no GDS, views or sign-off yet |
| top | routed clean (0 router markers) on the partitions' own abstracts and the group's own views, with M7 kept off the partitions' side edges; ECO rehearsed on the packer's budget views, rerouted clean; no GDS or sign-off until the packer has its views (top-route) |
| own checks | flat timing of the chip in OpenSTA, clock insertion and skew across the hierarchy, SLVT share, starting utilization, top outline and channels, four-state check, scan shift at every level, each seen to fail on its bad case |

## Targets against measured results

The bench figures come from CI on the commit that last changed this README. Each flow figure names its run in
`runs/README.rst`, where the run's record gives the commit of the scripts that made it. The flat figures come from
`make flat-timing` on the top's first-round final database (provisional abstracts), the group's final views and the
packer's global route with estimated parasitics.

| target | limit | measured | source |
|---|---|---|---|
| egress throughput, four groups at line rate | 800 Gb/s | 1,145.2 Gb/s | bench run workload |
| pins-to-pins latency without contention | at most 15 cycles | 12 cycles | bench run latency |
| group setup at SS, extracted | 0 ps | +6.6 ps in sign-off, after the ECO's stem trim took one hold cell off each of the two scan inputs that missed | group-route-5, sign-off run 8 |
| group hold at SS and FF | 0 ps | +16.9 / +10.2 / +4.4 ps at SS / TT / FF in both modes | group-route-5, sign-off run 8 |
| stamp loop slack at SS | positive | +99.6 ps after the ECO | group-route-4 |
| group routing, DRC, LVS | clean | pass | group-route-5, sign-off run 8 |
| packer routing gate | -30 ps setup, -35 ps hold | -25.6 ps setup from other starts, +5.0 ps hold, with the clock gates split (-3.7 and -10.0 ps without) | packer-route-6 |
| packer after detailed route | clean | 138 router markers | packer-route-6 |
| top after detailed route | clean | 0 router markers (fourth round) | top-route |
| clock insertion across the hierarchy | at most 595 ps | 752.9 ps at SS (the packer's registers on global-route estimates), 519.7 ps at FF | flat run |
| skew across the hierarchy | at most 100 ps | 297.4 ps at SS, 247.6 ps at FF; the groups and the top alone within 95 ps | flat run |
| register skew inside a partition | at most 35 ps | group 57.6 ps in sign-off run 7 (60.4 ps at SS in the flow's report), packer 90.9 ps at SS on global-route parasitics | group-route-5, packer-route-6 |
| static IR drop | 0.5% per partition, 3% in all | group 0.31% (2.15 mV) on the new grid | group-route-5, sign-off run 8 |
| SLVT share | at most 25% | 2.0% of the chip, 2.5% of the group | flat run's netlists |
| group starting utilization | 50% | 52.5% at the 373.7 x 100.7 um core | target check |
| top outline | 1.3:1, channels at most 12 um | 1.2999, 394.6 x 513.0 um, channels 10.03 um | top-route |
| power | | group 144.4 mW | group-route-5, sign-off run 8 |
| group size | 21,000 cells (estimate) | 52,259 cells at synthesis, 55,969 in sign-off | group-route-4 |
| packer size | 23,000 cells (estimate) | 36,321 cells at synthesis | packer-place-1 |
| top's own size | 9,000 cells (estimate) | 5,890 cells at synthesis, 20,798 in the final database (taps aside) | top-route |

Every miss stands in `signoff/pending` with its figure.

## Tools

The build needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and Python 3, with the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The protocol models need the Debian package rumur.

## Test

    make ci

This runs three lanes side by side and prints each step's time. The function lane runs `signoff run` with the bench
and coverage at the group and packer levels and with the bench, coverage and mutants at the top, and the reference
model's unit tests. The group lane runs the group's flow through placement, `signoff run --early` on it, the floorplan
check and the flow's own stage checks (the routing gate among them). The packer lane runs the packer's flow through
placement, `signoff run --early` on the placed packer and on the top's netlist, the packer's scan shift, the four-state
check, the scan-out proof and the target checks' bad cases. On a clean checkout, `make ci` took 713 s on eight threads at commit
a98f1a7, 3,614 s on three threads beside two routing runs at commit 0ed36b6, 1,366 s on five threads beside two routing runs at commit 232939f, and 4,090 s on two threads beside the packer's and the
top's ECO at commit a952153. Open items stand in `signoff/pending`.

Every level builds in `build/NAME/VARIANT`, where VARIANT is `base` unless it is given to make. The top
reads the group's views from its own variant and the packer's from `base`, as its sign-off configuration
does, and plans with provisional abstracts at those paths until `make views-NAME` writes the real ones.

`make signoff` builds every level from a clean checkout to GDS and views, the partitions first and the top on their
views, then runs a full `signoff run` at each level, flat timing, the target checks, scan shift on the final netlists
and the RTL checks, going on after a failure, and writes one row per level and run into `runs/signoff.csv`. It has not
been run whole yet; the figures above come from the stages run one by one, as their records say.

The project's own checks run apart from sign-off:

| rule | what it holds |
|---|---|
| `make flat-timing` | setup and hold of the whole chip in OpenSTA at SS and at FF, one corner a run, from each level's final netlist and each partition copy's own SPEF, with the paths between partitions and from the top's registers into the groups |
| `make targets` | clock insertion and skew across the hierarchy from the flat run's register arrivals, SLVT share on the final netlists, the partitions' starting utilization, and the top's aspect ratio and channels; an input not built yet fails |
| `make xcheck` | no control output of the top is unknown after reset, in a four-state Icarus run of the RTL |
| `make scan-shift`, `make scan-shift-top` | a pattern passes through every scan chain of each partition, and through the whole chip's 52 chains from the top's scan ports |
| `make check-scan-out` | the group's scan outputs reach nothing in the top's RTL but its scan_out pins, which is the proof behind their second cycle in the functional constraints |

Each has a bad case, and `targets-fails`, `xcheck-fails`, `scan-shift-fails` and `check-scan-out-fails` show it
failing in `make ci`. A target check's miss stands in `signoff/pending` under a key without a colon; a listed
item that passes fails its check, so that the row is taken out. `make model` runs the protocol models outside CI.

## RTL freeze

The RTL is frozen at commit 4787f5c, the last commit that changed `rtl/`. Its benches, coverage (90% of lines and
branches at every level) and mutants run in CI. From here on, an RTL change needs a reason from a report, a review or a
failing test, and names it in its commit message. One such change is known to be needed: `eg_ready` reaches the packer's
egress clock-gate enables, which are clocked early by their subtrees, and misses its budget by 94.8 ps in the packer
(packer-route-2). Cloning the gates in the flow made it worse (packer-cts), so the egress registers that `eg_ready` holds
are to take a load enable in place of their clock gates.

## Open

- The packer's layout is routed but not clean: 138 router markers (packer-route-6). Its detailed route had stalled at 370
  markers (packer-route-4) where FIFO 1's eight entry clock gates, the top of their subtrees and the FIFO's read multiplexer
  meet, over a cut that the crossbar's horizontal traffic must cross; padding the clock cells and lowering the global
  route's capacity there did not help (packer-route-4, packer-route-5). Each FIFO entry gate drives 271 registers across
  the whole FIFO, so the clock-tree stage now splits such gates by place (`clock_gate_split`): three copies, each at the
  centre of its stretch. With that the router reached 43 markers after 13 iterations, against 465 before. A mend round that
  reroutes the markers' nets made it 138, so the setup now lets the router go on to iteration 20 instead. The routed layout
  was made by hand with commit 842e67d's setup (end iteration 12, mend round), and `make` would route it again with the
  present one. Its ECO was under way at this commit; fill, GDS, views and the packer's sign-off follow it, so flat timing
  still reads the packer on global-route estimates.
- The top routes clean (fourth round), but its ECO on the packer's own views, fill, GDS and sign-off wait for them. Its ECO
  on the packer's budget views first stopped on three branch pad nets left without wires, because the pads were made ahead
  of the stage's incremental global route; made inside it, the ECO ran through: 0 router markers, hold +5.1 ps, the top's
  own logic +201.9 ps, the groups' buses into the packer +183.0 ps or more, and 9 slew pins left that the stage has no
  second pass for (top-route, ECO rehearsal). The egress outputs (-41.3 ps) and `eg_ready` (-248.9 ps) are read against the
  packer's budget view. The bus's channel repeaters refuse a hold cell ahead of them (RSZ-3017), which leaves
  u_packer/scan_in[15] to the repair that follows.
- `eg_ready` misses its budget inside the packer and hold at the top, as described under RTL freeze.
- The group's sign-off (run 8) keeps 8 register names that memory widening renames (rtl open); its register skew is 57.6 ps
  against 35 ps. Without widening the names are kept, but
  that netlist's tree came out with 109 ps of skew (group-route-4).
- Clock insertion and skew across the hierarchy miss (752.9 ps and 297.4 ps at SS in the flat run on first-round data).
- The group's starting utilization is 52.5% against 50%.
- The stages after global route ran by hand with the Makefile's commands, as the run records say. `make signoff` has not
  run whole, and the `-D variant=eco1/eco2` setting does not reach the RTL yet, so every variant builds as the base revision.
