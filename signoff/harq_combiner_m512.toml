# Derivative m512 of harq_combiner: each bank from two 512x32 SRAMs, laid out for power on an outline of its own
include = "signoff/harq_combiner_m512.limits.toml"
design = "design_m512.json"
patience = 3

[files]
synth = "build/m512/flow/1_synth.v"
def = "build/m512/flow/final.def"
gds = "build/m512/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/m512/sram_model.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# Clock-domain crossings between clk_core and clk_ring, and the reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request_q", "u_ring_bridge.acknowledge_q"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_second"]
reason = "the core domain's internal reset, taken into clk_ring through a two-flop synchronizer so that the ring node knows the core is down"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.request_addr_q", "u_ring_bridge.request_write_q", "u_ring_bridge.request_wdata_q"]
reason = "request held by the ring side while the request level is high; the core side uses it only in the access cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.answer_rdata_q", "u_ring_bridge.answer_error_q"]
reason = "answer held by the core side while the acknowledge is high; the ring side takes it only once the synchronized acknowledge has risen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ring_n"]
reason = "resets assert asynchronously and are released through the two-flop reset synchronizer of their own domain"
