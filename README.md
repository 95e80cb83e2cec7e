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
multiply-add unit. The block has full scan (every flip-flop on a chain),
memory BIST at the core clock and an IEEE 1149.1 TAP.

![peu_slice routed, run slice-14-eco](runs/peu_slice/layout.png)

The partition as handed off (slice-14 after its ECO round): memories in
blue along the north edge, flip-flops in red, clock cells in green, other
cells in grey, ports on the south edge.

## Status

**Partition signed off (SIGNOFF PASS, slice-14-eco, signed off again
on its current GDS as slice-27). The top is handed off as top-27, five
ECO rounds on the routed top, at the current RTL: the fourth round makes
the mend of two faults of the top's RTL (a COMMIT for the next program
cleared by the running program's status beat, BIST_CONTROL loaded on the
wrong TCK edge; merge 306dfda) as a functional ECO and puts the 95
flip-flops without a scan cell on the chains, and the fifth swaps 23
cells to SLVT in place for the setup that the mend's routing cost. Its
sign-off in one run with `--record` passes 27 checks, equivalence and
gate-level simulation against the current RTL among them, stays open on
`goals` alone, the misstated throughput limit, and failed `levels` only
until the partition's own run had judged its regenerated GDS (slice-27);
run once more after it (peu-27b), the whole sign-off gives SIGNOFF OPEN
with 29 checks passed, `record` among them, open on `goals` alone; flat timing across both levels, the
scan shift through all 68 chains, the four-state run, the target check
and the ATPG pass on its final netlist.** Figures come from the runs named beside them
(`runs/runs.csv`, with a record of each run under `runs/`); the README
itself is current at the commit that last changed it.

The top's RTL holds the mend recorded in `runs/peu/rtl_mend.rst`: the
decoder clears a pending permit at the status beat only after a program
that stopped on an error, and BIST_CONTROL's two flops
(`u_tap.g_flop[1:0]`) take the inverted TCK, while the partition's RTL is
unchanged.

The partition (slice-14-eco, `runs/peu_slice/signoff.rst`): slice-14
routed to GDS and then put through the scripted ECO round on the routed
database (`flow/eco.mk`), which mended the one pin over its capacitance
limit and raised hold at FF from +3.8 to +11.3 ps with 1,709 hold
buffers. Setup is +63.6 ps at SS, IR drop 0.42%, DRC and router markers
0, coverage 100% of lines and branches, mutants 28 of 30. The project's
own scripts pass on its final netlist: scan shift through all 8 chains
(696 and 697 flops), the four-state run, flat timing equal to sign-off's
(+63.6 / +11.3 ps) and the floorplan and scan targets.

The top (top-27, `runs/peu/signoff.rst`, excerpt
`runs/peu/signoff_27_excerpt.txt`, and peu-27b's,
`runs/peu/signoff_27b_excerpt.txt`): setup +10.1 ps at SS, +81.7 ps at TT
and +99.5 ps at FF; hold +23.5 ps at SS, +14.0 ps at TT (+11.8 ps in
shift) and +4.9 ps at FF, in every mode; no slew, capacitance or clock
miss; IR 1.89% at 216.2 mW (limit 1.9%); LVS, gatesim, equivalence
against the current RTL, routing and DRC pass; 68 SLVT cells of 59,025
(0.1%). The project's scripts on its final netlist: flat timing passes (setup +8.9 ps, hold +4.9 ps, `runs/peu/flat_timing.txt`), scan
shift through all 68 chains, the four-state run and the target check
pass, with all 9,112 flip-flops on a chain, and the ATPG gives 99.94%
test coverage in 7,052 patterns.

How the top got there (`runs/peu/route.rst`, `runs/peu/closure.rst`):

- Top-19 to top-21: the floorplan and routing fixes, then the clock tree
  stage's fixes (no gate cloning, the `scan_out` end latches on clock
  nets of their own balanced by their falling edge, ICGx5 gates driving
  the port-enabled registers directly, the constraints read again after
  the balance, repair 20 ps clear of hold and 25% clear of slew). Top-21's
  sign-off missed setup by 0.05 ps and hold by 14.6 ps, with the end
  latches 276 ps early and the TAP tree at 95.8 ps of slew.
- `make top-eco` (top-22g to top-22q): an ECO round on the routed top
  that keeps every wire it has no reason to move and routes the changed
  nets with the detailed router's own incremental mode
  (`flow/common/eco_route_incr.py`); kept nets over a pin's sliver past a
  worker box's edge are freed first, and a try that stops with DRT-1231
  runs again with that pin's net freed (`flow/common/eco_route_incr.sh`).
  Top-22q met hold and every clock item and missed setup by 5.9 ps.
- `make top-eco2` (top-23c): 46 swaps in place (45 cells to SLVT on the
  worst paths, one clock buffer to RVT), a 97-load net split, 60 hold
  buffers at the scan inputs. Sign-off: every check but `goals` passes
  (setup +3.9 ps, hold +5.1 ps). Flat timing, once the nets across the
  slices' edges were stitched into one parasitic network each
  (`scripts/spef_stitch.py`; OpenSTA had left the slice side's wire delay
  out), missed setup by 44.2 ps on nine half-cycle scan paths out of the
  slices' end latches, whose slice-side wire the slice's Liberty view does
  not see.
- `make top-eco3` (top-23e): those nine top flops take a later clock
  through 20 BUFx2 in chains of 1 to 4 (`flow/top/eco_skew.tcl`), sized
  in the round's timing to the flat deficit plus 10 ps. The route
  freed, from its first try, the pin that had stopped top-23c's and
  top-23d's first tries (`flow/top/eco3_access_pins.txt`), and routed to 0
  violations in 85 minutes at 7 threads. The nine pins went from -44.2 to
  +3.9 ps to +14.5 to +25.1 ps in flat timing.
- `make top-eco4` (top-24c): the target check had counted only SDFH cells,
  and the TAP's 89 flip-flops and the six reset synchroniser stages
  (DFFASRHQNx1, as the kit has no scan flop with an asynchronous reset)
  were on no chain. Each now sits behind an AO21 scan mux, in runs of up to
  seven cut into the nearest chain links with lockup latches at both ends,
  and no chain grew past 795 flops (`flow/top/eco_scan.tcl`). The TAP's
  TDO flop takes the falling edge, so the chain file lists it and its chain
  delivers one cycle early. Two runs were stopped first (top-24a on
  GRT-0703 in the round's setup repair, top-24b on a chain file without
  the falling edge); top-24c's route stopped once on DRT-1231 and then
  routed to 0 violations.
- `make top-eco4` and `make top-eco5` (top-27): the fourth round rebuilt
  on top-23e's layout (rebuilt here in a checkout of 13785d1, the top RTL
  that it holds) with the RTL mend first (`flow/top/eco_mend.tcl`: the
  permit's clear gated by the opcode at the status beat, an inverter on
  BIST_CONTROL's clock pins), then the scan edits, which put the three
  falling-edge TAP flops each between two rising-edge ones. It routed in
  one try and closed at setup -64.9 ps: the mend's OR4 gave an opcode net
  to the scheduler a second load. The fifth round swaps 23 cells to SLVT
  in place (`flow/common/eco_swap_only.tcl`), every wire kept, and closes
  at +10.1 ps.

![peu routed, run top-27](runs/peu/layout.png)

The top routed (top-27): the eight slices in blue, the top's flip-flops in
red in the spine, the west strip and the east column, and the south-edge
pins in orange in the mouths of the channels.

| target (the specification's) | limit | measured | run | state |
|---|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 943.4 ps | partition: +63.6 ps routed and extracted, every mode and corner; top: +10.1 ps routed and extracted, every mode and corner; flat timing across both levels +8.9 ps | slice-14-eco, top-27 | met at both levels |
| hold at SS and FF, 8 ps uncertainty | 0 ps | partition: +11.3 ps at FF, extracted; top: +23.5 ps at SS, +11.8 ps at TT, +4.9 ps at FF, every mode; +4.9 ps at FF in flat timing | slice-14-eco, top-27 | met at both levels |
| TCK | 50 MHz, asynchronous | constrained in every mode; crossing bounded by set_max_delay | early runs | constrained |
| modes func, bist, shift, tap at both levels | all four | partition signed off in all four; the top's sign-off run passes in all four | slice-14-eco, top-27 | met |
| operand and result port budgets | 470 ps | in the SDC by sign-off's mean clock arrival | early run | constrained |
| command link budget | 380 ps | as above | early run | constrained |
| TAP pin budget | 40% of TCK | as above | early run | constrained |
| partition utilization | 52% | 51.9% placed, 54.6% routed after the ECO round | slice-14-eco | met |
| channels between partitions | at most 12 um | 10.0 um | top-6 | met |
| SLVT share | at most 25% of cells | partition 0% (LVT only); top 68 of 59,025 placed cells (0.1%, `make top-targets-final`'s count), from the second and fifth rounds' swaps (and one RVT clock buffer) | slice-14-eco, top-27 | met |
| routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6; top routed on M2 to M7 (none on M8) | slice-14-eco, top-27 | met |
| static IR drop at 1.25 times the workload's power | 3% per rail (0.5% in the partition at the workload's power); the top's limit 1.9% at the workload's power | partition: 0.42% at 25.5 mW; top: 1.89% at 216.2 mW from the 50 um bump array, each slice as a 25.5 mW macro (both estimates, resting on the specification's memory power) | slice-14-eco, top-27 | met |
| scan chains | 8 per partition, 4 at the top, all within 3% of the mean | 68 chains of 788 to 795 flops, 0.66% at most from the mean (789.8), chain 54 three cycles short for its three falling-edge TAP flops (TDO and BIST_CONTROL's two) as its file states, all 68 shifted in simulation on the top's final netlist with the partition's; the partition's 8 chains (696, 697) shifted on its final netlist | top-27, slice-14-eco | met |
| every flop on scan | every flip-flop on a chain | partition: 5,574 of 5,574; top: 9,112 of 9,112, the TAP's and the reset synchronisers' 95 DFFASRHQNx1 behind AO21 scan muxes since the fourth ECO round (top-23e had them on no chain) | slice-14-eco, top-27 | met |
| March C- on all 72 macros | within 20,000 cycles | 2,620 cycles on the mended RTL (`bist_cycles`, from the falling TCK edge in Update-DR); sign-off's gate-level simulation of both levels' final netlists passes (slice-27, and top-27 with the mend's tests) | peu-26-rtl, slice-27, top-27 | met |
| throughput (`tile_cycles`) | 16,384 (locked) | 32,768 with one MAC | bench | pending, see below |
| cells | 8 x 25,000 + 14,000 = 214,000 | 8 x 22,582 + 27,305 = 207,961 after synthesis | slice-14, top-19 | near plan |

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
`doc/verification.rst` (top: 100% of lines, 99.6% of branches, mutants 30
of 30 and 19 of 20, run peu-27b; partition: 100% and 100%, mutants 28 of
30 and 20 of 20, run slice-27). The completions run ends with a sweep of
512 programs, one for each tag and slot (commit fbb6ecd), that shows every
slot's stored level and scale and every tag's whole record at the ports,
and deadlocks if a reader set holds a slot that it should not. A scratch
draw of 1,632 scheduler mutants (every reader bit held at 0, every record
and slot bit held at 1) is killed in full by it; the sweep of 122 programs
before it missed 569 of them. Bench, coverage, gatesim on the hand-off
netlists and mutants of both levels pass in the hand-off's sign-off runs
(peu-27b, slice-27). On an idle machine (`signoff run signoff/peu.toml
--only bench`, run peu-27-bench at commit 992d8c6) the top's 12 runs took
57 s together (46 s in peu-27b, 64 s in peu-27), over the 40 s that
sign-off's gate-level and mutant checks allow for, since they repeat the
runs: reset_sweep 12.5 s, stalls 8.7 s, completions 7.1 s, workload
6.6 s, the other eight 22.3 s. Those checks still pass, more slowly
(mutants took 30 minutes in peu-27b); the runs were not shortened. This
stays open.

### RTL freeze

The RTL is frozen at commit 599667c (one memory collar module for both
widths, one reset synchroniser module). The runs since then (slice-13 to
slice-14-eco and top-12 to top-21) called for no RTL change; the misses
were physical and were fixed in the flow. From here an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. The top's decoder and TAP changed once since, at 306dfda, for the
two faults above, which failing tests showed; the partition's RTL is as
frozen.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design
review table with the second review's six cases (`doc/design_review.rst`),
the Murphi models of the scheduler protocol and the basis refill, the full
RTL of both levels, the testbench and reference model, constraints of the
four modes at both levels, the partition signed off (SIGNOFF PASS,
slice-14-eco) with its views for the top, the top routed to GDS and put
through five ECO rounds on the routed database; the hand-off (top-27)
with every flip-flop on a chain, passing every sign-off check but `goals`
in one run (peu-27b: SIGNOFF OPEN, 29 passed), flat timing across both levels, the scan
shift through all 68 chains, the four-state run and the target check on
its final netlist; and the same scripts on the partition's final
results. Stuck-at ATPG of both final netlists (`make atpg`,
`doc/scan_test.rst`): 99.94% test coverage (93.54% fault coverage) in
1,420 patterns on the partition and 99.94% (94.50%) in 7,052 on the top
(top-27), with 32 partition and 8 top patterns checked in Verilator bit
for bit. A sample of 100 of the partition's faults that the ATPG counts
as detected by the chain test, each simulated in the scan shift (`make
chain-faults-slice`), all broke the shift; the lockup latches' own
faults, run alone, showed that a latch held transparent still shifts,
and the ATPG now counts those as not detected.
The hand-off (`make views`) carries one SDC a mode of each level with the
port budgets resolved on the routed tree, each read back and timed alike,
the chain files, and a top LEF open below M8 in the keep-out; the chip
team's notes are in `doc/integration.rst`.

Open:

- Top-27's fifth round ran with the first version of
  `flow/common/eco_swap_only.tcl`; its self-test then showed that a
  removed cell and a reconnected pin went through, and the script now
  stops on both. The fixed script, run again on the same source, wrote
  the same database, constraints and report byte for byte, so the round's
  stamp was written again rather than running it and the sign-off again
  (`runs/peu/closure.rst`, "Top-27: rounds 3 to 5").
- `tile_cycles` (pending): the locked limit keeps the two-MAC figure
  (below). The top cannot give SIGNOFF PASS while it stays pending.
- The top's 12 bench runs take 46 to 64 s together (57 s on an idle
  machine), over the 40 s that sign-off's gate-level and mutant checks
  allow for; those checks pass, more slowly (below).
- The ATPG's class "detected by the chain test" (26% of the partition's
  faults and 29% of the top's: scan paths, lockup latches, scan enables,
  clock pins) rests on the argument that such a fault breaks the shift.
  At the partition a sample of 100 of the class and its 40 lockup latch
  faults were simulated with each fault in place, and all broke the
  shift (`runs/peu_slice/chain_faults_excerpt.txt`); the rest of the
  class, and the whole class at the top, are not simulated. 95 faults of
  the partition and 735 of top-27 were aborted at the backtrack limit,
  and only stuck-at faults are modelled (`doc/scan_test.rst`).
- The Liberty views come from the flow's superset mode, so they hold arcs
  of scan test (`clk` to `tdo`), and their `min_clock_tree_path` and
  `max_clock_tree_path` attributes of `clk` disagree with each other and
  with sign-off's mean arrival; `doc/integration.rst` gives the figure to
  balance to.
- `make top-eco` to `top-eco5` have not run one after the other in one
  sequence from a clean build. The first three rounds take about 5 hours
  at 7 threads with the second round's first try freeing its known pin,
  as `make top-frozen` does, the fourth about 1.7 hours and the fifth 14
  minutes, more than a session allows for. On this machine they did run
  in order, over two sessions, each from the stamped result of the one
  before: the base top and rounds 1 and 2 in one, rounds 3 to 5 in the
  next. Each of the first three was
  run again in full at commit 117e28c from the recorded result of the
  round before, and gave the same layout as the run that it repeats,
  top-22q, top-23c and top-23e: DEF, netlist, SDC and scan chains byte for
  byte, SPEF but for its date and GDS but for its dates
  (`runs/peu/closure.rst`, `runs/peu/eco_rerun_excerpt.txt`). On this
  machine the base top and rounds 1 and 2 were rebuilt in the checkout
  of 13785d1 with the same figures as before; nothing of them was compared
  byte for byte, since the earlier machine's results are gone. The
  partition's ECO stage, run again here after a stamp mismatch emptied
  its folder, gave a database and DEF byte for byte those of slice-26.
  On a clean clone `make signoff` runs the whole chain: the partition
  through its ECO round and views, the top's base and first three rounds
  in the checkout of 13785d1 that `git archive` writes under the build
  folder (it needs the clone's history for that commit), and the fourth
  and fifth rounds. `make -n signoff` prints the chain up to that checkout and stops
  there, since a dry run does not write it.

The README's figures are at the commit that last changed it; top-22g's
come from commit 7e468ad's flow, top-22k's from 08b3e4b's, top-22m's and
top-22p's rounds from 0038535's, top-22o's from 86f1ba8's, top-22q's from
f6de54d's and top-23c's from 6f76e14's (scratch copies, `runs/runs.csv`),
top-23c's sign-off in one run from be941e8's, its flat timing with the
stitch (flat-23c-stitched) from 9027910's scripts, and top-23e, its
sign-off and flat timing (flat-23e) from 716120b's; the three rounds run
again (top-22q-rerun to top-23e-rerun) from 117e28c's, the bench
runs `peu-tb2` and `peu_slice-tb2` on fbb6ecd's bench, and the fourth
round's runs (top-24a to top-24c), top-24c's sign-off and its flat timing
(flat-24c) from 4fe176f's scripts. Both levels were signed off once more
at commit d32d90a with the 512-program bench (`peu-25` on the top, 27
checks passing and `levels` failing until the partition's run read its
rewritten GDS, then passing alone in `peu-25-levels`; `peu_slice`, SIGNOFF
PASS), with the same figures (`runs/peu/signoff.rst`,
`runs/peu_slice/signoff.rst`). The top's RTL checks after the mend (peu-26-rtl)
ran at commit 64b9205, and the partition, rebuilt from RTL on a new
machine, was signed off again at d18d335 (slice-26, SIGNOFF PASS, 28
checks, the same figures). The trial of the fourth round's edits with the
mend (top-27-trial) comes from a2f06ac's scripts, and the rebuilt rounds 1
to 3 (top-22q-rebuild, top-23c-rebuild, top-23e-rebuild) from the checkout
of 13785d1. The fourth round with the mend (top-27a) ran at acba01e, the
fifth (top-27) and top-27's sign-off (peu-27) at 40bb8ce, and its flat
timing, scan shift, four-state run, target check and ATPG, and the
partition's sign-off on its current GDS (slice-27), at eb1f61f; the
top's `levels` check alone (peu-27-levels) on eb1f61f's files, and the
top's whole sign-off once more (peu-27b) and its bench alone
(peu-27-bench) at 992d8c6. The ATPG figures of both levels and the
chain-fault sample come from 85a1cbb's scripts.

## Using it

The project needs these installed tools: the machine's sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
OpenSTA and Python 3. `make model` also installs rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, function of both levels, mutants, the partition through placement with its early sign-off and target check, the top's early sign-off on its synthesised netlist, and the self-tests of the project's scripts |
| `make signoff` | every level from RTL to GDS, the sign-off command on each, and the project's scripts; the top's base and first three ECO rounds are built from the top RTL of commit 13785d1 (`make top-frozen`), and the fourth and fifth rounds bring the layout to the current RTL |
| `make views` | hand-off views of both levels under `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF, and one SDC a mode with the port budgets resolved on the routed tree (`flow/common/write_mode_sdc.tcl`), each read back and timed against the project's constraints |
| `make slice-final slice-views-top` | the partition from RTL to GDS and its views for the top |
| `make top-final` | the top to GDS against the partition's views |
| `make slice-eco` | the ECO stage on the routed partition (`flow/eco.mk`) |
| `make top-eco` | the ECO stage on the routed top, with its clock edits (`flow/top/eco_clock.tcl`) and the scan inputs' hold margins (`flow/top/scan_hold.sdc`); keeps the unchanged wires (`TOP_ECO_KEEP_WIRES=1`) and reads the routed top's extraction; routes the changed nets with the detailed router's incremental mode (`TOP_ECO_ROUTE=incremental`, `flow/common/eco_route_incr.sh`), the round's clock nets on M6 and M7, at 7 threads (top-22q's count); its closing check lists what it leaves for the second round and goes on (`ECO_FINAL_NEXT`); `TOP_ECO_ROUTE=held` routes around held wires in sessions instead (`flow/common/eco_route_held.sh`), and `TOP_ECO_KEEP_WIRES=0` routes every net again (top-22g); its runs top-22j to top-22q were scratch copies, and the target itself, run on top-21 at commit 117e28c, gave top-22q's layout |
| `make top-eco2` | the second ECO round, on `top-eco`'s result: swaps in place to SLVT for setup and one clock buffer to RVT (`flow/top/eco_swaps.tcl`, `flow/common/eco_vt.tcl`), the 97-load net's far half behind a buffer and the slices' `scan_out` nets held from repair (`flow/top/eco_setup.tcl`), the constraints read again after the SPEF (`ECO_SDC_AGAIN`), the scan inputs' margins of `flow/top/scan_hold2.sdc`, hold margin 5 ps, setup margin 10 ps, the sliver rule only near the routed nets; run as scratch copies (top-23a to top-23c, `runs/peu/closure.rst`); its command run again from top-22q at commit 117e28c gave top-23c's layout |
| `make top-eco3` | the third ECO round, on `top-eco2`'s result: the nine top scan flops behind the slices' end latches take a later clock through BUFx2 chains, sized in the round's timing to what flat timing lacks there plus 10 ps (`flow/top/eco_skew.tcl`); hold repair only; the route frees the nets of the pins in `flow/top/eco3_access_pins.txt` from its first try. Its result, top-23e, which its command run again from top-23c at commit 117e28c gave once more, feeds the fourth round |
| `make top-frozen` | the top's base and its first three ECO rounds, built in a checkout of commit 13785d1 (`TOP_FROZEN_COMMIT`, by `git archive` under `build/`, its partition folder a link to this build's), whose top RTL they hold; the second round's first try frees the pin of `flow/top/eco3_access_pins.txt` |
| `make top-eco4` | the fourth ECO round, on the third round's result from `make top-frozen`: first the mend of the top RTL as a functional ECO (`flow/top/eco_mend.tcl`), then the flip-flops without a scan cell (the TAP's and the reset synchronisers') go on the chains behind an AO21 scan mux, in runs cut into chain links with lockup latches at both ends, the falling-edge flops each between two rising-edge ones, and the chain file is written again (`flow/top/eco_scan.tcl`); the TAP D paths that the mux leaves short in the flow's superset mode are sized; hold repair only. Its `files.synth` is the current RTL synthesised anew (`make top-synth`); its closing check lists its misses for the fifth round and goes on. Its result with the mend is top-27a (before the mend, top-24c) |
| `make top-eco5` | the fifth ECO round, on the fourth round's result: swaps to SLVT in place alone for setup (`flow/top/eco5_swaps.tcl`, `flow/common/eco_swap_only.tcl`), every wire and the extraction kept, no route; checks that no cell was added, removed or moved and no pin changed net; then the final report, the GDS and the closing check. Its result is top-27, the hand-off |
| `make top-scan-hold` | regenerates `flow/top/scan_hold.sdc` from flat timing and the round's own session on the base top |
| `make top-scan-hold2` | regenerates `flow/top/scan_hold2.sdc` for the second round, from the first round's sign-off folder (`TOP_SCAN_HOLD2_SIGNOFF`) and the second round's session |
| `make model` | the Murphi models (outside CI) |
| `make scan-shift xprop flat-timing` | the project's own sign-off scripts |
| `make atpg` | stuck-at ATPG of both levels' final netlists under full scan (`scripts/atpg.py`, engine `scripts/atpg/engine.cpp`), with a sample of the patterns checked in Verilator (`doc/scan_test.rst`) |
| `make chain-faults-slice` | a seeded sample (100) of the partition's faults that the ATPG counts as detected by the chain test, each simulated in the scan shift of the final netlist with the fault in place (`scripts/chain_faults.py`); fails on a sampled fault that leaves the shift passing |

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
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, flat timing; and the ATPG |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, plan, design review, protocol models, verification, production test and sign-off notes |
| `doc/integration.rst` | integration notes for the chip team (hand-off files, placement, power, clocks and resets, port timing, test) |
| `runs/` | table of runs, run records, layout pictures and report excerpts |
| `tests/` | test inputs (`tests/cases/`) and the self-tests of the scripts |
