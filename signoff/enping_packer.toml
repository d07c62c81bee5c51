# Packer partition, hardened in the top
include = "signoff/enping_packer.limits.toml"
name = "enping_packer-$variant"
design = "designs/enping_packer.json"

[vars]
variant = "base"

[files]
synth = "build/enping_packer/$variant/1_synth.v"
odb = "build/enping_packer/$variant/6_final.odb"
gds = "build/enping_packer/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enping_packer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enping_packer.shift.sdc"]

# Port budgets, shared out from the top's
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["in*_valid", "in*_sop", "in*_eop", "in*_err", "in*_bytes*", "in*_chan*", "in*_data*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.564]

[[timing.port]]
name = ["in*_credit", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.564]

[[timing.port]]
name = ["eg_ready"]
modes = ["func"]
input_ns = [0.0, 0.465]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Models for the group memories, which the top's bench simulates beside the packer
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# eg_sop[7] is zero by construction: a group's word fills two neighbouring slices, and its first half, which alone carries
# SOP, goes to slice 2g at the latest, so no first half reaches slice 7.
[[allow]]
what = "constant_output"
names = ["eg_sop[7]"]
reason = "a word's first half carries SOP and lands at most on slice 6, since its second half takes the slice after it"

# Ring node crossings between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_ack", "u_ring_node.core_ready", "u_ring_node.core_up", "u_ring_node.ring_request"]
reason = "four-phase handshake and status levels, each through a two-stage enping_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset.stage1"]
reason = "ring_rst_n is asserted asynchronously and released through the ring reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "rst_n is asserted asynchronously and released through the core reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_addr", "u_ring_node.ring_wdata", "u_ring_node.ring_write"]
to = ["reg_addr", "reg_wdata", "reg_write"]
reason = "held on the ring side while ring_request is high; the core loads them on accept, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata", "u_ring_node.core_err"]
to = ["u_ring_node.read_data", "u_ring_node.frame_error"]
reason = "held on the core side while core_ack is high; the ring side loads them on answer_taken, which follows the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

[[coverage.exclude]]
module = "enping_pkg"
reason = "the packer uses nothing from this package; its only counted lines are the CRC32 table functions, which the group's constants call at elaboration"
