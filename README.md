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
| protocol models (formal/) | message model started, pipeline model open |
| flow: synthesis, scan, floorplan, grid, placement | runs on both partitions |
| flow: clock tree, global route | runs on both partitions, timing not met |
| flow: detailed route, ECO, fill, GDS, views | written, not run (detailed routing waits for timing) |
| full sign-off | not run on a routed layout |

## Targets against measured results

Figures come from the runs in runs/README.rst.

| target | limit | measured |
|---|---|---|
| core period, setup at SS with OCV | 889 ps, WNS >= 0 | packer: +12.1 ps placed, -115.8 ps after global route; group: -540.3 ps placed |
| stamp loop setup slack at SS | at least 100 ps | group placed: -114.0 ps |
| packer starting utilization | 48% | 48.0% (core 349.0 x 34.3 um) |
| group starting utilization | 50% | 56.7% at the 349.0 x 95.0 um core |
| packer size estimate | 23,000 cells | 25,601 cells at synthesis |
| group size estimate | 21,000 cells | 46,125 cells at synthesis |
| egress throughput | at least 800 Gb/s | not measured yet |
| pins-to-pins latency | at most 15 cycles | not measured yet |
| insertion delay, skew, IR drop, SLVT share | 595 ps, 100 ps, 3%, 25% | partition tree about 270 to 290 ps at SS (budget 250); rest not measured yet |

## Tools

The build needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), and OpenROAD, Yosys with read_slang, Verilator and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The protocol models need the Debian package rumur.

## Test

    make ci

This runs `signoff run --only lock,design,bench` at each level, the reference model's unit tests, the group and
packer flows through placement with `signoff run --early` on each placed partition, the flow checks' own
failure cases (`tests/flow`) and the group's floorplan check. Open items stand in `signoff/pending`. The
stages after placement are `make cts-NAME`, `global_route-NAME`, `route-NAME`, `final-NAME` and `views-NAME`,
and `make picture-NAME STAGE=3_place VIEW=congestion` draws a layout picture.
