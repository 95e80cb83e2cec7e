# PEU: CKKS polynomial evaluation unit

The PEU evaluates Chebyshev approximations of degree up to 63 on CKKS
ciphertexts by Paterson-Stockmeyer with eight baby steps, for one compute
cluster of an FHE accelerator. It orders the ciphertext products that the
chip's multiply and key-switch engine computes, and does all the scalar work
itself: the eight baby-step sums over the basis powers T1 to T8, and the
linear steps of the Chebyshev recurrence and of the giant-step tree. It is
built in ASAP7 at 1.06 GHz (943.4 ps) as one top level (`peu`) holding eight
copies of one hardened partition (`peu_slice`). Each partition has four RNS
limbs of 28-bit residues, nine SRAMs behind BIST collars and one modular
multiply-add unit. The block has full scan, memory BIST at the core clock
and an IEEE 1149.1 TAP.

![peu_slice routed, run slice-12](runs/peu_slice/layout.png)

The partition routed (run slice-12; slice-13 has the same layout): memories
in blue along the north edge, flip-flops in red, clock cells in green, ports
on the south edge.

## Status

**Not signed off.** No level has a SIGNOFF PASS yet, and RTL freeze is
declared (see below). Figures come from the runs named beside them
(`runs/runs.csv`, with a record of each run under `runs/`); the README
itself is current at the commit that last changed it.

The partition is routed to GDS, and its whole sign-off run (slice-13)
gives SIGNOFF FAIL with one open miss: a single pin at 24.0 fF against
23.04 fF. Timing, IR, DRC, LVS, gate-level simulation, coverage (100% of
lines and branches) and mutants (28 of 30, 20 of 20) pass; the last two
check rows that the run reports as settled were taken out of
`signoff/pending` after it. A scripted ECO stage on the routed block fixes
the capacitance pin and raises hold at FF from +3.8 to +9.8 ps on a copy of
slice-12, but it is not yet applied to the slice that the top uses.

The top has its clock tree (top-12), and its global route failed: the
scan ports under the south slices overflow M6, where the slices leave no
capacity, and the incremental pass after repair stopped on GRT-0232. The
top has no routed database, GDS or sign-off run yet, so every check of the
top stays open in `signoff/pending`.

![peu with its clock tree, run top-12](runs/peu/clock_tree.png)

The top after its clock tree (top-12): the eight slices in blue, the top's
flip-flops in red along the spine, the west strip and the east column, and
the south-edge ports in orange under the slices. The clock tree work is in
`runs/peu/clock_tree.rst`: clock gates copied per column and in parts of
48 registers, 310 register groups balanced with the slices to within
39 ps at 751 ps, hold repaired with 11,400 buffers, and a setup WNS of
-55 ps in the flow's superset mode left for global route's repair.

| target (the specification's) | limit | measured | run | state |
|---|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 943.4 ps | partition: +60.2 ps routed and extracted, every mode and corner; top: -55.1 ps after the clock tree, placement parasitics, flow mode | slice-13, top-12 | partition met, top open |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition: +3.8 ps at FF, extracted; top: repaired to +8 ps margin on placement parasitics | slice-13, top-12 | partition met, top open |
| TCK | 50 MHz, asynchronous | constrained in every mode; crossing bounded by set_max_delay | early runs | constrained |
| modes func, bist, shift, tap at both levels | all four | partition signed in all four; top's early sign-off passes in all four | slice-13, CI | top open |
| operand and result port budgets | 470 ps | in the SDC by sign-off's mean clock arrival | early run | constrained |
| command link budget | 380 ps | as above | early run | constrained |
| TAP pin budget | 40% of TCK | as above | early run | constrained |
| partition utilization | 52% | 51.9% placed, 54.4% routed | slice-13 | met |
| channels between partitions | at most 12 um | 10.0 um | top-6 | met |
| SLVT share | at most 25% of cells | 0% (LVT only) | slice-13, top-12 | met |
| routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6 | slice-13 | partition met |
| static IR drop at 1.25 times the workload's power | 3% per rail (0.5% in the partition at the workload's power) | partition: 0.42% at 25.4 mW (estimate, resting on the specification's memory power); top: not measured | slice-13 | partition met, top open |
| scan chains | 8 per partition, 4 at the top, all within 3% of the mean | 68 chains of 788 to 795 flops, 0.84% at most over the mean, shifted in simulation on the top's placement | top-12 placement | met at placement |
| March C- on all 72 macros | within 20,000 cycles | 2,726 cycles on RTL (`bist_cycles`); partition's final netlist passes the bist run in gatesim | bench, slice-13 | top netlist open |
| throughput (`tile_cycles`) | 16,384 (locked) | 32,768 with one MAC | bench | pending, see below |
| cells | 8 x 25,000 + 14,000 = 214,000 | 8 x 22,582 + 27,305 = 207,961 after synthesis | slice-13, top-9 | near plan |

Trial synthesis gave 34,630 cells per partition with two MACs and 24,611
with one, against a plan of 25,000 (`runs/sizing.rst`). The partition is
built with one MAC, as the requirements allow, so a limb tile takes 32,768
cycles. The locked limit keeps the two-MAC figure of 16,384, and the item
stays pending with that reason. The top's own logic came out at 27,305
cells (top-9) against a planned 14,000; its scheduler and stream registers
are most of it. The clock tree then added 11,400 hold buffers and about
1,300 delay buffers (top-12), which the synthesis count does not include.

The testbench passes all 12 runs of the top and 9 runs of the partition on
the RTL, and the coverage and mutant figures of both levels are in
`doc/verification.rst` (top: 100% of lines, 99.6% of branches, mutants 29
of 30 and 19 of 20).

### RTL freeze

The RTL is frozen at commit 599667c (one memory collar module for both
widths, one reset synchroniser module). The runs since then (slice-13 and
the top's clock tree) called for no RTL change; the top's misses were
physical and were fixed in the flow. From here an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design
review table with the second review's six cases (`doc/design_review.rst`),
the Murphi models of the scheduler protocol and the basis refill, the full
RTL of both levels, the testbench and reference model, constraints of the
four modes at both levels, the partition from RTL to GDS with its views for
the top and a whole sign-off run, the top through its clock tree, and the
project's scan shift, four-state and flat timing scripts on the
partition's final results.

Open: the top's routing, GDS and sign-off, and with them flat timing,
scan shift and the four-state run on the top's final netlist, the top's
IR drop and gate-level simulation; the partition's capacitance pin (ECO
written, not applied); the slice's hold margin of +3.8 ps at FF, under the
4 to 6 ps that flat timing is expected to lose; `tile_cycles`.

## Using it

The project needs these installed tools: the machine's sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
OpenSTA and Python 3. `make model` also installs rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, function of both levels, mutants, the partition through placement with its early sign-off and target check, the top's early sign-off on its synthesised netlist, and the self-tests of the project's scripts |
| `make signoff` | every level from RTL to GDS, the sign-off command on each, and the project's scripts |
| `make views` | hand-off views of both levels under `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make slice-final slice-views-top` | the partition from RTL to GDS and its views for the top |
| `make top-final` | the top to GDS against the partition's views |
| `make slice-eco` | the ECO stage on the routed partition (`flow/eco.mk`) |
| `make model` | the Murphi models (outside CI) |
| `make scan-shift xprop flat-timing` | the project's own sign-off scripts |

Each level's sign-off configuration (`signoff/peu.toml`,
`signoff/peu_slice.toml`) includes its locked limits
(`signoff/*.limits.toml`) and names its design description (`design.json`
for the top, `designs/peu_slice.json` for the partition).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, and the memories' behavioural models |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC of both levels, four modes each |
| `flow/` | ORFS configuration and hook scripts of both levels |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, flat timing |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, plan, design review, protocol models, verification and sign-off notes |
| `runs/` | table of runs, run records, layout pictures and report excerpts |
| `tests/` | test inputs (`tests/cases/`) and the self-tests of the scripts |
