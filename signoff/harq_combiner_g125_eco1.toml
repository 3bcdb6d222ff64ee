# Revision ECO1 of speed grade g125 of harq_combiner
include = "signoff/harq_combiner_g125_eco1.limits.toml"
design = "build/g125/eco1/src/design.json"
patience = 3

[files]
synth = "build/g125/eco1/flow/1_synth.v"
def = "build/g125/eco1/flow/final.def"
gds = "build/g125/eco1/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g125/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g125/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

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

# Metal-only change on the routed layout of its base: spare cells are rewired, and no cell is added,
# removed, moved or resized. The check's layers are the ones that must stay unchanged, so the
# ECO's own Metal1 to Metal5 and Via1 to Via4 are left out of the list.
[frozen]
start = "build/g125/flow/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO: it may change only the wires and vias of Metal1 to Metal5 and Via1 to Via4, so the layers above them stay as the routed layout of its base has them, and so do the cells, their places, the clock trees, the ports, the pins and the outline"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded only: the number of nets that the ECO routes anew
[[goal]]
figure = "nets_rerouted"
