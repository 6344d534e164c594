# Wigtown-LSU top sign-off

# The grid's feed points are written by the power grid step and committed,
# so that the configuration states them
include = ["signoff/wigtown_lsu.limits.toml", "signoff/wigtown_lsu.power.toml"]
design = "designs/wigtown_lsu.json"

[files]
synth = "build/synth/wigtown_lsu/wigtown_lsu.v"
def = "build/wigtown_lsu/final.def"
gds = "build/wigtown_lsu/final.gds"

[[rebuilt]]
committed = "signoff/wigtown_lsu.power.toml"
built = "build/wigtown_lsu/power_sources.toml"

[[mode]]
name = "func"
sdc = ["constraints/wigtown_lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wigtown_lsu_shift.sdc"]

# Memories, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Hardened partition, placed four times
[[macro]]
name = "lsu_slice"
lef = "build/lsu_slice/lsu_slice.lef"
gds = "build/lsu_slice/final.gds"
lib = { slow = "build/lsu_slice/lsu_slice_slow.lib", typical = "build/lsu_slice/lsu_slice_typical.lib", fast = "build/lsu_slice/lsu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains after global placement, so the RTL ties scan_out low and reads no scan_in"

# Clock-domain crossings
# Each reset pin enters its domain through two flip-flops of lsu_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in their own domains for assertion and release alike"

# In test mode the reset synchronizers are bypassed by their mux
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode each reset pin drives its domain directly, and the tester holds it steady while shifting"

# Configuration handshake and status flags, each through an lsu_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_request", "u_config.status_parity_error", "u_config.status_core_in_reset", "u_ring_station.cfg_ack", "u_ring_station.cfg_update_wanted"]
gated_by = ["u_core_reset.stage2", "u_ring_reset.stage2"]
reason = "single-bit request, acknowledge, update-wanted, parity_error and core_in_reset, each into a two-flop lsu_sync, which the synchronized reset of its domain clears"

# Holding register, read by the core only while the synchronized acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_station.cfg_holding"]
reason = "the ring loads the holding register before it raises the acknowledge and keeps it until the request falls, and the core loads it only at an edge where u_config.u_sync_ack gives the acknowledge"

# Station number, a strap
[[crossing]]
scheme = "static"
from = ["ring_id"]
reason = "ring_id is tied at the chip level and never changes while the ring runs"
