# ----------------------------------------------------------------------------
# iotlb.toml   sign-off configuration of the I/O TLB
# ----------------------------------------------------------------------------

include  = ["signoff/iotlb.limits.toml", "signoff/iotlb-$variant.toml", "signoff/iotlb-power.toml"]
name     = "iotlb-$variant"
design   = "design.json"
patience = 4

[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Each revision's file names its functional constraints: the base reads the
# committed SDC, the ECO the copy that its patch has been applied to
[[mode]]
name = "func"
sdc  = ["$func_sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iotlb_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_ring.cfg_request", "u_cfg_core.cfg_ack", "u_cfg_core.core_up"]
reason = "handshake toggles of the configuration crossing and the core status, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_ring.cfg_hold"]
reason = "configuration word held stable while its request toggle crosses; the core loads it only when the synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, asserted at once and released through a two-stage synchronizer per domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test, test_mode takes each domain's reset straight from its port so that scan controls it"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["miss_data[62]", "miss_data[63]", "miss_data[64]", "miss_data[65]", "miss_data[66]", "miss_data[67]", "miss_data[68]", "miss_data[69]", "miss_data[70]", "miss_data[71]", "miss_data[72]", "miss_data[73]", "miss_data[74]", "miss_data[75]", "miss_data[76]", "miss_data[77]", "miss_data[78]", "miss_data[79]", "rsp0_fault[6]", "rsp0_fault[7]", "rsp1_fault[6]", "rsp1_fault[7]"]
reason = "reserved fields of the walk request and the fault code, driven 0 as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "reserved field of the fill, which the interface leaves unread"

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

# The specification plans about 51,000 cells for one unit, so the synthesized
# logic is held to 1.5 times that here
[[goal]]
figure = "logic_cells"
max    = 76500

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

# A hit returns within 7 cycles of its request, port registers and both SRAM
# reads included; the bench reports the worst of each run
[[goal]]
figure = "bench_max_hit_latency_max"
max    = 7
