# ENPING-HPS

ENPING-HPS is the hitless Interlaken protection selector of a carrier line card. It takes four 200G
protection groups, each fed by a working and a standby Interlaken link that carry the same stamped packet
stream, and delivers one stream per group, without loss or duplication across a switch, to the traffic
manager on a 1,024-bit, eight-segment bus. It is built in ASAP7 at 1.125 GHz as three levels: a group
partition placed four times, a packer partition and a top. The specification is `doc/spec.rst`, the ports
and registers are in `doc/interface.rst`, and the review table is in `doc/design_review.rst`.

No layout picture yet: no level has been routed, and the packer's placement is the only layout so far.

## State

The design is **not signed off**. The RTL is incomplete: the group partition's top module
(`rtl/enping_group.sv`) is not written yet, so the testbench cannot be built and the group and top have not
been synthesized. The packer partition has been synthesized and placed at full size.

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (doc/) |
| reference model (model/) with its unit tests | written, tests pass |
| RTL: packer, ring node, top, group datapath and selector units | written, not yet run in the bench |
| RTL: group partition top (enping_group) | open |
| testbench (tb/) | written, not yet run on the design |
| protocol models (formal/) | message and pipeline models run with `make model`, outside CI. The specification's stamp rules fail on four holes and the proposed rules pass (specification, Protocol models) |
| flow: synthesis, scan, floorplan, grid, placement | runs on the packer |
| flow: top synthesis and floorplan | runs on provisional partition abstracts, with the top's grid open |
| clock tree, routing, GDS, full sign-off | not started |

## Targets against measured results

Figures come from run packer-place-1 (runs/README.rst) on the commit that adds it.

| target | limit | measured |
|---|---|---|
| core period, setup at SS with OCV | 889 ps, WNS >= 0 | packer placed: WNS -178.5 ps (ideal clocks) |
| packer starting utilization | 48% | 47.9% (core 349 x 38 um) |
| packer size estimate | 23,000 cells | 36,321 cells at synthesis |
| group, top | see doc/spec.rst | not measured yet |
| egress throughput | at least 800 Gb/s | not measured yet |
| pins-to-pins latency | at most 15 cycles | not measured yet |
| insertion delay, skew, IR drop, SLVT share | 595 ps, 100 ps, 3%, 25% | not measured yet |

## Tools

The build needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), and OpenROAD, Yosys with read_slang, Verilator and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The protocol models need the Debian package rumur.

## Test

    make ci

This runs `signoff run --only lock,design,bench` at each level, the reference model's unit tests, the group
and packer flows through placement, `signoff run --early` on both placed partitions and on the top's
netlist, the group's floorplan check and the flow's own stage checks, the four-state check and the packer's
scan shift. Open items stand in `signoff/pending`. `make model` runs the protocol models apart from CI.

Every level builds in `build/NAME/VARIANT`, where VARIANT is `base` unless it is given to make. The top
reads the group's views from its own variant and the packer's from `base`, as its sign-off configuration
does, and plans with provisional abstracts at those paths until `make views-NAME` writes the real ones.

The project's own target checks run apart from sign-off:

| rule | what it holds |
|---|---|
| `make targets` | clock insertion and skew across the levels, SLVT share, the partitions' starting utilization, and the top's aspect ratio and channels, on whatever is built (an input not built yet fails) |
| `make xcheck` | no control output of the top is unknown after reset, in a four-state Icarus run of the RTL |
| `make scan-shift` | a pattern passes through every scan chain of each partition's stitched netlist |

Each has a bad case under `tests/cases`, and `targets-fails`, `xcheck-fails` and `scan-shift-fails` show it
failing in `make ci`.
