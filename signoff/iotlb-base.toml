# ----------------------------------------------------------------------------
# iotlb-base.toml   base revision files and frozen start
# ----------------------------------------------------------------------------

[vars]
func_sdc = "constraints/iotlb_func.sdc"

[files]
synth = "build/iotlb/synth/iotlb.v"
odb   = "build/iotlb/final/iotlb.odb"
gds   = "build/iotlb/final/iotlb.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

# The base revision is the KEEP_GLOBAL patch on the routed base of release
# 1.0, rebuilt from its commit. Ports, pins, outline, the placement of every
# start cell (the SRAMs with them), the grid's own layers and the clock tree
# stay as they were. The clock tree gains one sink, the KEEP_GLOBAL register
# on the invalidation word's gated leaf.
[frozen]
start  = "build/start/build/flow/final/iotlb.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_miss_queue.inv_word[63]*"]
reason = "KEEP_GLOBAL (inv_data[63]) is a new register of the invalidation word, clocked with bits 0 to 62 from their clock gate"

# At most 1% of the start's placed cells added or moved, taps and fill left out
[[goal]]
figure = "func_eco_changed_share"
value  = "(cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 0.01
