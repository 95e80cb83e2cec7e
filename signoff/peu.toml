include = "signoff/peu.limits.toml"
design = "design.json"

# The slice's views come from its own build. Before it is routed, an abstract
# of an earlier stage can stand in with -D slice=FOLDER.
[vars]
slice = "build/flow/peu_slice/results/asap7/peu_slice/eco"
top = "build/flow/peu/results/asap7/peu/eco5"
top_db = "build/flow/peu/results/asap7/peu/eco5/6_final.odb"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top_db"
gds = "$top/6_final.gds"

# hardened partition, timed by its Liberty view of each corner
[[macro]]
name = "peu_slice"
lef = "$slice/peu_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/peu_slice_slow.lib", fast = "$slice/peu_slice_fast.lib", typical = "$slice/peu_slice_typical.lib" }

# The memories inside the slice. For power, the typical view is a run-time
# copy without the clock pin's energy (make slice-views), and [power] adds the
# memory power that the specification fixes.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "build/views/fakeram_256x64_power.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", typical = "build/views/fakeram7_256x32_power.lib" }

# In scan test the tester drives the functional pins from the scan clock
# with the budgets of function, and the TAP pins take 40% of its period.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "tms"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdo"
modes = ["shift"]
output_pct = [0.0, 40.0]

# Scan pins take a quarter of the period at the tester, and every input,
# clocks included, is driven by a small buffer.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/peu.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/peu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peu.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/peu.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains through the slices after global placement"

[[allow]]
what = "constant_output"
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[63]"]
reason = "command bits 28:0 are 0 in every command and bit 63 is 0 in every opcode (1 to 4), as the PEU interface, Command link, gives them"

[[allow]]
what = "unread_input"
names = ["cpl_data[4]", "cpl_data[5]", "cpl_data[6]", "cpl_data[7]", "cpl_data[8]", "cpl_data[9]", "cpl_data[10]", "cpl_data[11]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]", "cpl_data[15]"]
reason = "a completion carries only its tag in bits 3:0, and bits 15:4 are ignored (PEU interface, Command link)"

[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "negative-level lockup latches where a top scan chain changes clock branch and where each chain leaves the block"

[[allow]]
what = "latch"
names = ["eco_scan_lockup_*"]
reason = "negative-level lockup latches at both ends of each run of flops without a scan cell that the fourth ECO round puts on the chains (flow/top/eco_scan.tcl)"

# Core reset and TAP reset. In scan test test_mode holds both off, so
# neither reaches a flop there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "tap"]
reason = "asynchronous core reset, released through the two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist", "tap"]
reason = "IEEE 1149.1 TAP reset: it clears every TAP flip-flop but the two stages of DONE's synchroniser, which have no reset and follow DONE, and is released while tms is held at 1, so the controller stays in Test-Logic-Reset whichever flop sees the release first"

# TAP and core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.g_flop[0].u_flop.g_clear.u_flop"]
reason = "BIST_CONTROL.START, taken into the core by u_bist_sequencer.u_start_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_sequencer.done"]
reason = "BIST_STATUS.DONE, taken into the TCK domain by u_tap.u_done_sync"

[[crossing]]
scheme = "other"
from = ["u_bist_sequencer.fail", "u_bist_sequencer.refused"]
reason = "BIST_STATUS.FAIL and REFUSED are captured as they are. They change only at a request, at a run's end and at a core reset. After a request the earliest Capture-DR of BIST_STATUS follows an IR scan, which takes longer than DONE's synchroniser; at a run's end they settle before DONE rises and reaches the TAP through that synchroniser; under a core reset FAIL only rises, so no read shows a false pass"

# unreachable code
[[coverage.exclude]]
module = "peu_scheduler"
text = ["default: begin"]
reason = "the state register has three bits for seven states, reset gives IDLE and every assignment names a state, so the eighth code never occurs"

# Power comes in through the bump array on M9 (make top-bumps). The
# memories lie inside the slices, so each slice counts as one macro at its
# own sign-off power (slice-14-eco, 25.5 mW with its memories at the
# specification's 1.5 and 0.9 mW).
[power]
mode = "func"
macro_mw = { peu_slice = 25.5 }
# bump array: written by flow/top/bumps.py from the floorplan, do not edit
sources.VDD = [
  ["M9", 29.270, 19.000],
  ["M9", 29.270, 23.000],
  ["M9", 29.270, 27.000],
  ["M9", 29.270, 31.000],
  ["M9", 21.270, 19.000],
  ["M9", 21.270, 23.000],
  ["M9", 21.270, 27.000],
  ["M9", 21.270, 31.000],
  ["M9", 29.270, 119.000],
  ["M9", 29.270, 123.000],
  ["M9", 29.270, 127.000],
  ["M9", 29.270, 131.000],
  ["M9", 21.270, 119.000],
  ["M9", 21.270, 123.000],
  ["M9", 21.270, 127.000],
  ["M9", 21.270, 131.000],
  ["M9", 29.270, 219.000],
  ["M9", 29.270, 223.000],
  ["M9", 29.270, 227.000],
  ["M9", 29.270, 231.000],
  ["M9", 21.270, 219.000],
  ["M9", 21.270, 223.000],
  ["M9", 21.270, 227.000],
  ["M9", 21.270, 231.000],
  ["M9", 77.270, 69.000],
  ["M9", 77.270, 73.000],
  ["M9", 77.270, 77.000],
  ["M9", 77.270, 81.000],
  ["M9", 69.270, 69.000],
  ["M9", 69.270, 73.000],
  ["M9", 69.270, 77.000],
  ["M9", 69.270, 81.000],
  ["M9", 77.270, 169.000],
  ["M9", 77.270, 173.000],
  ["M9", 77.270, 177.000],
  ["M9", 77.270, 181.000],
  ["M9", 69.270, 169.000],
  ["M9", 69.270, 173.000],
  ["M9", 69.270, 177.000],
  ["M9", 69.270, 181.000],
  ["M9", 125.270, 19.000],
  ["M9", 125.270, 23.000],
  ["M9", 125.270, 27.000],
  ["M9", 125.270, 31.000],
  ["M9", 117.270, 19.000],
  ["M9", 117.270, 23.000],
  ["M9", 117.270, 27.000],
  ["M9", 117.270, 31.000],
  ["M9", 125.270, 119.000],
  ["M9", 125.270, 123.000],
  ["M9", 125.270, 127.000],
  ["M9", 125.270, 131.000],
  ["M9", 117.270, 119.000],
  ["M9", 117.270, 123.000],
  ["M9", 117.270, 127.000],
  ["M9", 117.270, 131.000],
  ["M9", 125.270, 219.000],
  ["M9", 125.270, 223.000],
  ["M9", 125.270, 227.000],
  ["M9", 125.270, 231.000],
  ["M9", 117.270, 219.000],
  ["M9", 117.270, 223.000],
  ["M9", 117.270, 227.000],
  ["M9", 117.270, 231.000],
  ["M9", 181.270, 69.000],
  ["M9", 181.270, 73.000],
  ["M9", 181.270, 77.000],
  ["M9", 181.270, 81.000],
  ["M9", 173.270, 69.000],
  ["M9", 173.270, 73.000],
  ["M9", 173.270, 77.000],
  ["M9", 173.270, 81.000],
  ["M9", 181.270, 169.000],
  ["M9", 181.270, 173.000],
  ["M9", 181.270, 177.000],
  ["M9", 181.270, 181.000],
  ["M9", 173.270, 169.000],
  ["M9", 173.270, 173.000],
  ["M9", 173.270, 177.000],
  ["M9", 173.270, 181.000],
  ["M9", 229.270, 19.000],
  ["M9", 229.270, 23.000],
  ["M9", 229.270, 27.000],
  ["M9", 229.270, 31.000],
  ["M9", 221.270, 19.000],
  ["M9", 221.270, 23.000],
  ["M9", 221.270, 27.000],
  ["M9", 221.270, 31.000],
  ["M9", 229.270, 119.000],
  ["M9", 229.270, 123.000],
  ["M9", 229.270, 127.000],
  ["M9", 229.270, 131.000],
  ["M9", 221.270, 119.000],
  ["M9", 221.270, 123.000],
  ["M9", 221.270, 127.000],
  ["M9", 221.270, 131.000],
  ["M9", 229.270, 219.000],
  ["M9", 229.270, 223.000],
  ["M9", 229.270, 227.000],
  ["M9", 229.270, 231.000],
  ["M9", 221.270, 219.000],
  ["M9", 221.270, 223.000],
  ["M9", 221.270, 227.000],
  ["M9", 221.270, 231.000],
  ["M9", 277.270, 69.000],
  ["M9", 277.270, 73.000],
  ["M9", 277.270, 77.000],
  ["M9", 277.270, 81.000],
  ["M9", 269.270, 69.000],
  ["M9", 269.270, 73.000],
  ["M9", 269.270, 77.000],
  ["M9", 269.270, 81.000],
  ["M9", 277.270, 169.000],
  ["M9", 277.270, 173.000],
  ["M9", 277.270, 177.000],
  ["M9", 277.270, 181.000],
  ["M9", 269.270, 169.000],
  ["M9", 269.270, 173.000],
  ["M9", 269.270, 177.000],
  ["M9", 269.270, 181.000],
  ["M9", 325.270, 19.000],
  ["M9", 325.270, 23.000],
  ["M9", 325.270, 27.000],
  ["M9", 325.270, 31.000],
  ["M9", 317.270, 19.000],
  ["M9", 317.270, 23.000],
  ["M9", 317.270, 27.000],
  ["M9", 317.270, 31.000],
  ["M9", 325.270, 119.000],
  ["M9", 325.270, 123.000],
  ["M9", 325.270, 127.000],
  ["M9", 325.270, 131.000],
  ["M9", 317.270, 119.000],
  ["M9", 317.270, 123.000],
  ["M9", 317.270, 127.000],
  ["M9", 317.270, 131.000],
  ["M9", 325.270, 219.000],
  ["M9", 325.270, 223.000],
  ["M9", 325.270, 227.000],
  ["M9", 325.270, 231.000],
  ["M9", 317.270, 219.000],
  ["M9", 317.270, 223.000],
  ["M9", 317.270, 227.000],
  ["M9", 317.270, 231.000],
  ["M9", 381.270, 69.000],
  ["M9", 381.270, 73.000],
  ["M9", 381.270, 77.000],
  ["M9", 381.270, 81.000],
  ["M9", 373.270, 69.000],
  ["M9", 373.270, 73.000],
  ["M9", 373.270, 77.000],
  ["M9", 373.270, 81.000],
  ["M9", 381.270, 169.000],
  ["M9", 381.270, 173.000],
  ["M9", 381.270, 177.000],
  ["M9", 381.270, 181.000],
  ["M9", 373.270, 169.000],
  ["M9", 373.270, 173.000],
  ["M9", 373.270, 177.000],
  ["M9", 373.270, 181.000],
  ["M9", 429.270, 19.000],
  ["M9", 429.270, 23.000],
  ["M9", 429.270, 27.000],
  ["M9", 429.270, 31.000],
  ["M9", 421.270, 19.000],
  ["M9", 421.270, 23.000],
  ["M9", 421.270, 27.000],
  ["M9", 421.270, 31.000],
  ["M9", 429.270, 119.000],
  ["M9", 429.270, 123.000],
  ["M9", 429.270, 127.000],
  ["M9", 429.270, 131.000],
  ["M9", 421.270, 119.000],
  ["M9", 421.270, 123.000],
  ["M9", 421.270, 127.000],
  ["M9", 421.270, 131.000],
  ["M9", 429.270, 219.000],
  ["M9", 429.270, 223.000],
  ["M9", 429.270, 227.000],
  ["M9", 429.270, 231.000],
  ["M9", 421.270, 219.000],
  ["M9", 421.270, 223.000],
  ["M9", 421.270, 227.000],
  ["M9", 421.270, 231.000],
  ["M9", 477.270, 69.000],
  ["M9", 477.270, 73.000],
  ["M9", 477.270, 77.000],
  ["M9", 477.270, 81.000],
  ["M9", 469.270, 69.000],
  ["M9", 469.270, 73.000],
  ["M9", 469.270, 77.000],
  ["M9", 469.270, 81.000],
  ["M9", 477.270, 169.000],
  ["M9", 477.270, 173.000],
  ["M9", 477.270, 177.000],
  ["M9", 477.270, 181.000],
  ["M9", 469.270, 169.000],
  ["M9", 469.270, 173.000],
  ["M9", 469.270, 177.000],
  ["M9", 469.270, 181.000],
  ["M9", 525.270, 19.000],
  ["M9", 525.270, 23.000],
  ["M9", 525.270, 27.000],
  ["M9", 525.270, 31.000],
  ["M9", 517.270, 19.000],
  ["M9", 517.270, 23.000],
  ["M9", 517.270, 27.000],
  ["M9", 517.270, 31.000],
  ["M9", 525.270, 119.000],
  ["M9", 525.270, 123.000],
  ["M9", 525.270, 127.000],
  ["M9", 525.270, 131.000],
  ["M9", 517.270, 119.000],
  ["M9", 517.270, 123.000],
  ["M9", 517.270, 127.000],
  ["M9", 517.270, 131.000],
  ["M9", 525.270, 219.000],
  ["M9", 525.270, 223.000],
  ["M9", 525.270, 227.000],
  ["M9", 525.270, 231.000],
  ["M9", 517.270, 219.000],
  ["M9", 517.270, 223.000],
  ["M9", 517.270, 227.000],
  ["M9", 517.270, 231.000],
  ["M9", 581.270, 69.000],
  ["M9", 581.270, 73.000],
  ["M9", 581.270, 77.000],
  ["M9", 581.270, 81.000],
  ["M9", 573.270, 69.000],
  ["M9", 573.270, 73.000],
  ["M9", 573.270, 77.000],
  ["M9", 573.270, 81.000],
  ["M9", 581.270, 169.000],
  ["M9", 581.270, 173.000],
  ["M9", 581.270, 177.000],
  ["M9", 581.270, 181.000],
  ["M9", 573.270, 169.000],
  ["M9", 573.270, 173.000],
  ["M9", 573.270, 177.000],
  ["M9", 573.270, 181.000],
  ["M9", 629.270, 19.000],
  ["M9", 629.270, 23.000],
  ["M9", 629.270, 27.000],
  ["M9", 629.270, 31.000],
  ["M9", 621.270, 19.000],
  ["M9", 621.270, 23.000],
  ["M9", 621.270, 27.000],
  ["M9", 621.270, 31.000],
  ["M9", 629.270, 119.000],
  ["M9", 629.270, 123.000],
  ["M9", 629.270, 127.000],
  ["M9", 629.270, 131.000],
  ["M9", 621.270, 119.000],
  ["M9", 621.270, 123.000],
  ["M9", 621.270, 127.000],
  ["M9", 621.270, 131.000],
  ["M9", 629.270, 219.000],
  ["M9", 629.270, 223.000],
  ["M9", 629.270, 227.000],
  ["M9", 629.270, 231.000],
  ["M9", 621.270, 219.000],
  ["M9", 621.270, 223.000],
  ["M9", 621.270, 227.000],
  ["M9", 621.270, 231.000],
  ["M9", 677.270, 69.000],
  ["M9", 677.270, 73.000],
  ["M9", 677.270, 77.000],
  ["M9", 677.270, 81.000],
  ["M9", 669.270, 69.000],
  ["M9", 669.270, 73.000],
  ["M9", 669.270, 77.000],
  ["M9", 669.270, 81.000],
  ["M9", 677.270, 169.000],
  ["M9", 677.270, 173.000],
  ["M9", 677.270, 177.000],
  ["M9", 677.270, 181.000],
  ["M9", 669.270, 169.000],
  ["M9", 669.270, 173.000],
  ["M9", 669.270, 177.000],
  ["M9", 669.270, 181.000],
  ["M9", 725.270, 19.000],
  ["M9", 725.270, 23.000],
  ["M9", 725.270, 27.000],
  ["M9", 725.270, 31.000],
  ["M9", 717.270, 19.000],
  ["M9", 717.270, 23.000],
  ["M9", 717.270, 27.000],
  ["M9", 717.270, 31.000],
  ["M9", 725.270, 119.000],
  ["M9", 725.270, 123.000],
  ["M9", 725.270, 127.000],
  ["M9", 725.270, 131.000],
  ["M9", 717.270, 119.000],
  ["M9", 717.270, 123.000],
  ["M9", 717.270, 127.000],
  ["M9", 717.270, 131.000],
  ["M9", 725.270, 219.000],
  ["M9", 725.270, 223.000],
  ["M9", 725.270, 227.000],
  ["M9", 725.270, 231.000],
  ["M9", 717.270, 219.000],
  ["M9", 717.270, 223.000],
  ["M9", 717.270, 227.000],
  ["M9", 717.270, 231.000],
]
sources.VSS = [
  ["M9", 25.270, 69.000],
  ["M9", 25.270, 73.000],
  ["M9", 25.270, 77.000],
  ["M9", 25.270, 81.000],
  ["M9", 17.270, 69.000],
  ["M9", 17.270, 73.000],
  ["M9", 17.270, 77.000],
  ["M9", 17.270, 81.000],
  ["M9", 25.270, 169.000],
  ["M9", 25.270, 173.000],
  ["M9", 25.270, 177.000],
  ["M9", 25.270, 181.000],
  ["M9", 17.270, 169.000],
  ["M9", 17.270, 173.000],
  ["M9", 17.270, 177.000],
  ["M9", 17.270, 181.000],
  ["M9", 81.270, 19.000],
  ["M9", 81.270, 23.000],
  ["M9", 81.270, 27.000],
  ["M9", 81.270, 31.000],
  ["M9", 73.270, 19.000],
  ["M9", 73.270, 23.000],
  ["M9", 73.270, 27.000],
  ["M9", 73.270, 31.000],
  ["M9", 81.270, 119.000],
  ["M9", 81.270, 123.000],
  ["M9", 81.270, 127.000],
  ["M9", 81.270, 131.000],
  ["M9", 73.270, 119.000],
  ["M9", 73.270, 123.000],
  ["M9", 73.270, 127.000],
  ["M9", 73.270, 131.000],
  ["M9", 81.270, 219.000],
  ["M9", 81.270, 223.000],
  ["M9", 81.270, 227.000],
  ["M9", 81.270, 231.000],
  ["M9", 73.270, 219.000],
  ["M9", 73.270, 223.000],
  ["M9", 73.270, 227.000],
  ["M9", 73.270, 231.000],
  ["M9", 129.270, 69.000],
  ["M9", 129.270, 73.000],
  ["M9", 129.270, 77.000],
  ["M9", 129.270, 81.000],
  ["M9", 121.270, 69.000],
  ["M9", 121.270, 73.000],
  ["M9", 121.270, 77.000],
  ["M9", 121.270, 81.000],
  ["M9", 129.270, 169.000],
  ["M9", 129.270, 173.000],
  ["M9", 129.270, 177.000],
  ["M9", 129.270, 181.000],
  ["M9", 121.270, 169.000],
  ["M9", 121.270, 173.000],
  ["M9", 121.270, 177.000],
  ["M9", 121.270, 181.000],
  ["M9", 177.270, 19.000],
  ["M9", 177.270, 23.000],
  ["M9", 177.270, 27.000],
  ["M9", 177.270, 31.000],
  ["M9", 169.270, 19.000],
  ["M9", 169.270, 23.000],
  ["M9", 169.270, 27.000],
  ["M9", 169.270, 31.000],
  ["M9", 177.270, 119.000],
  ["M9", 177.270, 123.000],
  ["M9", 177.270, 127.000],
  ["M9", 177.270, 131.000],
  ["M9", 169.270, 119.000],
  ["M9", 169.270, 123.000],
  ["M9", 169.270, 127.000],
  ["M9", 169.270, 131.000],
  ["M9", 177.270, 219.000],
  ["M9", 177.270, 223.000],
  ["M9", 177.270, 227.000],
  ["M9", 177.270, 231.000],
  ["M9", 169.270, 219.000],
  ["M9", 169.270, 223.000],
  ["M9", 169.270, 227.000],
  ["M9", 169.270, 231.000],
  ["M9", 225.270, 69.000],
  ["M9", 225.270, 73.000],
  ["M9", 225.270, 77.000],
  ["M9", 225.270, 81.000],
  ["M9", 217.270, 69.000],
  ["M9", 217.270, 73.000],
  ["M9", 217.270, 77.000],
  ["M9", 217.270, 81.000],
  ["M9", 225.270, 169.000],
  ["M9", 225.270, 173.000],
  ["M9", 225.270, 177.000],
  ["M9", 225.270, 181.000],
  ["M9", 217.270, 169.000],
  ["M9", 217.270, 173.000],
  ["M9", 217.270, 177.000],
  ["M9", 217.270, 181.000],
  ["M9", 281.270, 19.000],
  ["M9", 281.270, 23.000],
  ["M9", 281.270, 27.000],
  ["M9", 281.270, 31.000],
  ["M9", 273.270, 19.000],
  ["M9", 273.270, 23.000],
  ["M9", 273.270, 27.000],
  ["M9", 273.270, 31.000],
  ["M9", 281.270, 119.000],
  ["M9", 281.270, 123.000],
  ["M9", 281.270, 127.000],
  ["M9", 281.270, 131.000],
  ["M9", 273.270, 119.000],
  ["M9", 273.270, 123.000],
  ["M9", 273.270, 127.000],
  ["M9", 273.270, 131.000],
  ["M9", 281.270, 219.000],
  ["M9", 281.270, 223.000],
  ["M9", 281.270, 227.000],
  ["M9", 281.270, 231.000],
  ["M9", 273.270, 219.000],
  ["M9", 273.270, 223.000],
  ["M9", 273.270, 227.000],
  ["M9", 273.270, 231.000],
  ["M9", 329.270, 69.000],
  ["M9", 329.270, 73.000],
  ["M9", 329.270, 77.000],
  ["M9", 329.270, 81.000],
  ["M9", 321.270, 69.000],
  ["M9", 321.270, 73.000],
  ["M9", 321.270, 77.000],
  ["M9", 321.270, 81.000],
  ["M9", 329.270, 169.000],
  ["M9", 329.270, 173.000],
  ["M9", 329.270, 177.000],
  ["M9", 329.270, 181.000],
  ["M9", 321.270, 169.000],
  ["M9", 321.270, 173.000],
  ["M9", 321.270, 177.000],
  ["M9", 321.270, 181.000],
  ["M9", 377.270, 19.000],
  ["M9", 377.270, 23.000],
  ["M9", 377.270, 27.000],
  ["M9", 377.270, 31.000],
  ["M9", 369.270, 19.000],
  ["M9", 369.270, 23.000],
  ["M9", 369.270, 27.000],
  ["M9", 369.270, 31.000],
  ["M9", 377.270, 119.000],
  ["M9", 377.270, 123.000],
  ["M9", 377.270, 127.000],
  ["M9", 377.270, 131.000],
  ["M9", 369.270, 119.000],
  ["M9", 369.270, 123.000],
  ["M9", 369.270, 127.000],
  ["M9", 369.270, 131.000],
  ["M9", 377.270, 219.000],
  ["M9", 377.270, 223.000],
  ["M9", 377.270, 227.000],
  ["M9", 377.270, 231.000],
  ["M9", 369.270, 219.000],
  ["M9", 369.270, 223.000],
  ["M9", 369.270, 227.000],
  ["M9", 369.270, 231.000],
  ["M9", 425.270, 69.000],
  ["M9", 425.270, 73.000],
  ["M9", 425.270, 77.000],
  ["M9", 425.270, 81.000],
  ["M9", 417.270, 69.000],
  ["M9", 417.270, 73.000],
  ["M9", 417.270, 77.000],
  ["M9", 417.270, 81.000],
  ["M9", 425.270, 169.000],
  ["M9", 425.270, 173.000],
  ["M9", 425.270, 177.000],
  ["M9", 425.270, 181.000],
  ["M9", 417.270, 169.000],
  ["M9", 417.270, 173.000],
  ["M9", 417.270, 177.000],
  ["M9", 417.270, 181.000],
  ["M9", 481.270, 19.000],
  ["M9", 481.270, 23.000],
  ["M9", 481.270, 27.000],
  ["M9", 481.270, 31.000],
  ["M9", 473.270, 19.000],
  ["M9", 473.270, 23.000],
  ["M9", 473.270, 27.000],
  ["M9", 473.270, 31.000],
  ["M9", 481.270, 119.000],
  ["M9", 481.270, 123.000],
  ["M9", 481.270, 127.000],
  ["M9", 481.270, 131.000],
  ["M9", 473.270, 119.000],
  ["M9", 473.270, 123.000],
  ["M9", 473.270, 127.000],
  ["M9", 473.270, 131.000],
  ["M9", 481.270, 219.000],
  ["M9", 481.270, 223.000],
  ["M9", 481.270, 227.000],
  ["M9", 481.270, 231.000],
  ["M9", 473.270, 219.000],
  ["M9", 473.270, 223.000],
  ["M9", 473.270, 227.000],
  ["M9", 473.270, 231.000],
  ["M9", 529.270, 69.000],
  ["M9", 529.270, 73.000],
  ["M9", 529.270, 77.000],
  ["M9", 529.270, 81.000],
  ["M9", 521.270, 69.000],
  ["M9", 521.270, 73.000],
  ["M9", 521.270, 77.000],
  ["M9", 521.270, 81.000],
  ["M9", 529.270, 169.000],
  ["M9", 529.270, 173.000],
  ["M9", 529.270, 177.000],
  ["M9", 529.270, 181.000],
  ["M9", 521.270, 169.000],
  ["M9", 521.270, 173.000],
  ["M9", 521.270, 177.000],
  ["M9", 521.270, 181.000],
  ["M9", 577.270, 19.000],
  ["M9", 577.270, 23.000],
  ["M9", 577.270, 27.000],
  ["M9", 577.270, 31.000],
  ["M9", 569.270, 19.000],
  ["M9", 569.270, 23.000],
  ["M9", 569.270, 27.000],
  ["M9", 569.270, 31.000],
  ["M9", 577.270, 119.000],
  ["M9", 577.270, 123.000],
  ["M9", 577.270, 127.000],
  ["M9", 577.270, 131.000],
  ["M9", 569.270, 119.000],
  ["M9", 569.270, 123.000],
  ["M9", 569.270, 127.000],
  ["M9", 569.270, 131.000],
  ["M9", 577.270, 219.000],
  ["M9", 577.270, 223.000],
  ["M9", 577.270, 227.000],
  ["M9", 577.270, 231.000],
  ["M9", 569.270, 219.000],
  ["M9", 569.270, 223.000],
  ["M9", 569.270, 227.000],
  ["M9", 569.270, 231.000],
  ["M9", 625.270, 69.000],
  ["M9", 625.270, 73.000],
  ["M9", 625.270, 77.000],
  ["M9", 625.270, 81.000],
  ["M9", 617.270, 69.000],
  ["M9", 617.270, 73.000],
  ["M9", 617.270, 77.000],
  ["M9", 617.270, 81.000],
  ["M9", 625.270, 169.000],
  ["M9", 625.270, 173.000],
  ["M9", 625.270, 177.000],
  ["M9", 625.270, 181.000],
  ["M9", 617.270, 169.000],
  ["M9", 617.270, 173.000],
  ["M9", 617.270, 177.000],
  ["M9", 617.270, 181.000],
  ["M9", 681.270, 19.000],
  ["M9", 681.270, 23.000],
  ["M9", 681.270, 27.000],
  ["M9", 681.270, 31.000],
  ["M9", 673.270, 19.000],
  ["M9", 673.270, 23.000],
  ["M9", 673.270, 27.000],
  ["M9", 673.270, 31.000],
  ["M9", 681.270, 119.000],
  ["M9", 681.270, 123.000],
  ["M9", 681.270, 127.000],
  ["M9", 681.270, 131.000],
  ["M9", 673.270, 119.000],
  ["M9", 673.270, 123.000],
  ["M9", 673.270, 127.000],
  ["M9", 673.270, 131.000],
  ["M9", 681.270, 219.000],
  ["M9", 681.270, 223.000],
  ["M9", 681.270, 227.000],
  ["M9", 681.270, 231.000],
  ["M9", 673.270, 219.000],
  ["M9", 673.270, 223.000],
  ["M9", 673.270, 227.000],
  ["M9", 673.270, 231.000],
  ["M9", 729.270, 69.000],
  ["M9", 729.270, 73.000],
  ["M9", 729.270, 77.000],
  ["M9", 729.270, 81.000],
  ["M9", 721.270, 69.000],
  ["M9", 721.270, 73.000],
  ["M9", 721.270, 77.000],
  ["M9", 721.270, 81.000],
  ["M9", 729.270, 169.000],
  ["M9", 729.270, 173.000],
  ["M9", 729.270, 177.000],
  ["M9", 729.270, 181.000],
  ["M9", 721.270, 169.000],
  ["M9", 721.270, 173.000],
  ["M9", 721.270, 177.000],
  ["M9", 721.270, 181.000],
]
# end of bump array
