# Address-slice partition sign-off

include = "signoff/lsu_slice.limits.toml"
design = "designs/lsu_slice.json"

[files]
synth = "build/synth/lsu_slice/lsu_slice.v"
def = "build/lsu_slice/final.def"
gds = "build/lsu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_slice_shift.sdc"]

# Boundary budgets
# Every port meets a spine register. Of the 915 ps after uncertainty, the
# spine takes 500, the partition 335, skew between the two port registers 50
# and derate on unshared clock branches 30. The partition's timing sees
# neither skew nor that derate, so the outside delay carries them: 580 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0, 0.58]
output_ns = [0, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In scan shift the spine takes 40% of the 10 ns period, as at the top's ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Partition bench, which drives the partition's own ports
[[extra_bench]]
top = "lsu_slice_tb"
files = ["tb/lsu_ref_pkg.sv", "tb/lsu_slice_tb.sv"]
plusargs = ["+test=stream +seed=1", "+test=qualifiers"]

# Staging SRAMs, with the project's own model of the macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# The top's memories, which the bench simulates around the partition
[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The partition's reset comes already synchronized from the top, which does
# the test-mode bypass, so the partition reads no test_mode of its own
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared with the other scan ports at both levels; the top's reset synchronizer applies the test-mode bypass before the reset reaches the partition"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains after global placement, so the RTL ties scan_out low and reads no scan_in"
