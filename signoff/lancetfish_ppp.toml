include = "signoff/lancetfish_ppp.limits.toml"
design = "design.json"
patience = 4

# The flow variant whose results are judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/lancetfish_ppp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/lancetfish_ppp/$variant/6_final.odb"
gds = "build/flow/results/asap7/lancetfish_ppp/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"

# CROSSINGS
# The specification's only crossings: the four-phase handshake between the ring node (clk_ring)
# and the register file (clk_core), with its held words, and the two reset pins.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req"]
to = ["u_regfile.u_req_sync.stage"]
stages = 3
reason = "handshake request into clk_core through the three-flop synchronizer wrapper"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ack"]
to = ["u_ring_node.u_ack_sync.stage"]
reason = "handshake acknowledge into clk_ring through the two-flop synchronizer wrapper"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.word_write", "u_ring_node.word_bytes"]
gated_by = ["u_regfile.u_req_sync.stage"]
reason = "request word, held in clk_ring while the request is up and taken by clk_core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.resp_word"]
gated_by = ["u_ring_node.u_ack_sync.stage"]
reason = "response word, held in clk_core while the acknowledge is up and taken by clk_ring after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer; rst_core_n also into the ring node's monitor of the core's reset"

# POWER
# Standard cells for the workload at 90% of release 1.0's: its report.json read power_mw 55.774
# and macro_power_mw 28.789, so 26.985 mW, and 90% of that is 24.286 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 24.286
