include = "signoff/peu_slice.limits.toml"
design = "designs/peu_slice.json"

# The slice as handed off, after its ECO round. Another variant or a kept
# copy of a run can stand in with -D base=FOLDER.
[vars]
base = "build/flow/peu_slice/results/asap7/peu_slice/eco"

[files]
synth = "$base/1_2_yosys.v"
odb = "$base/6_final.odb"
gds = "$base/6_final.gds"

# The kit's Liberty times both corners. For power, the typical view is a
# run-time copy without the clock pin's energy (make slice-views), and
# [power] adds the memory power that the specification fixes.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/views/fakeram_256x64_power.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", typical = "build/views/fakeram7_256x32_power.lib" }

# Port budgets of the plan, "Partition port budgets": each level takes half
# of what the period leaves after uncertainty and skew, and scan_out, which
# a lockup latch launches at the falling edge, half of the half period.
[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]
load_ff = 8.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[mode]]
name = "func"
sdc = ["constraints/peu_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/peu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peu_slice.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/peu_slice.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latch at the end of each scan chain, before scan_out"

[[allow]]
what = "constant_output"
names = ["res_user[2]", "res_user[7]"]
reason = "the result tag's bit 2 is 0 for both result kinds that a partition sends, and bit 7 is set only on the status beat, which the top builds"

# The partition's own bench drives its ports directly, so it also sees what the top
# hides, such as the BIST fail bits between runs, which the top reads only as a run ends.
[[extra_bench]]
top = "slice_tb"
files = ["tests/unit/slice/slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

[power]
mode = "func"
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 0.9 }
