PEU integration notes
=====================

The PEU (``peu``) is a hard block of 772.47 x 266.49 um in ASAP7 that runs
at 1.06 GHz (943.4 ps) on one core clock. It holds eight copies of the
hardened partition ``peu_slice`` and 72 SRAMs, has full scan and memory
BIST, and is reached through two 448-bit AXI4-Stream ports, a 64-bit
command link with its completion return, an IEEE 1149.1 TAP and 68 scan
chains. These notes give what a chip team needs to place, connect, time,
power and test it. What the ports and registers show is specified in *PEU
interface*, and this document does not repeat it.

Every figure below comes from the hand-off layout, the top of run top-27
(the fifth ECO round on the routed top, at the current RTL) with the
partition of run slice-14-eco, or from their sign-off runs. The partition
is signed off. The top is not, because its sign-off stays open on the
throughput goal (see "Open items and limits").

Hand-off files
--------------

``make views`` gathers the hand-off under ``build/handoff/peu`` and
``build/handoff/peu_slice``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - used for
   * - ``peu.gds``
     - the whole layout, with the eight partitions merged in (cell ``peu_slice``, placed eight times)
     - tape-out, chip DRC and LVS
   * - ``peu.lef``
     - abstract with the outline, the signal pins, the supply pins on M9 and the obstructions, open below M8 in the keep-out
     - chip floorplan and routing
   * - ``peu_slow.lib``, ``peu_fast.lib``, ``peu_typical.lib``
     - timing models of the routed top, one corner each
     - chip timing with the block as one cell (they carry no power data)
   * - ``peu.v``, ``peu_slice.v``
     - final netlists. ``peu.v`` instantiates ``peu_slice`` eight times, and ``peu_slice.v`` defines it
     - chip LVS, gate-level simulation, flat timing
   * - ``peu.spef``, ``peu_slice.spef``
     - extracted parasitics of each level
     - flat timing
   * - ``peu_func.sdc``, ``peu_bist.sdc``, ``peu_shift.sdc``, ``peu_tap.sdc``
     - the block's constraints, one file a mode
     - flat timing of the block inside the chip, and the budgets that the chip must meet
   * - ``peu_slice.lef``, ``peu_slice_*.lib``, ``peu_slice_*.sdc``, ``peu_slice.gds``
     - the partition's own views and constraints
     - flat timing of the top through the partition, and partition-level checks

The Liberty views are written one corner to an OpenROAD session
(``flow/common/write_views.tcl``), from the final database and its
extracted parasitics, with the constraints read in their view mode. That
mode is the flow's superset mode (function clocks with ``scan_en`` and
``test_mode`` left free) without driving cells, since a driver on ``clk``
would add its delay to every arc.

.. list-table::
   :header-rows: 1

   * - view
     - corner
   * - ``peu_slow.lib``
     - SS, 0.63 V, 100 C
   * - ``peu_typical.lib``
     - TT, 0.70 V, 25 C
   * - ``peu_fast.lib``
     - FF, 0.77 V, 0 C

Because the view mode leaves the test controls free, the models hold arcs
that exist only in scan test, for example ``tdo`` launched from ``clk``
(the TAP is clocked from ``clk`` when ``test_mode`` is 1), and ``scan_en``
has hold checks only. A function-mode analysis at the chip should ignore
the arcs from ``clk`` to ``tdo``.

The mode constraints are written by ``flow/common/write_mode_sdc.tcl``. Our
own constraints (``constraints/peu.sdc`` and ``constraints/peu_scan.sdc``)
place every port budget against the routed clock tree's mean arrival, with
procedures that only the sign-off installation has. The script sources them
on the routed database in each mode, writes the result as plain SDC (the
budgets become ``-reference_pin`` delays on the register nearest the mean),
and then reads the copy back in a second session, which fails unless every
worst slack at both corners is the same as with the original.

The top's parasitics hold the top's nets only, and the partition's file
serves every copy. A net that crosses a partition's edge must be joined to
the partition's port net before it is timed, or its loads inside the
partition get no wire delay. ``scripts/spef_stitch.py`` does that for our
flat timing (*PEU sign-off*, "Flat timing").

The scan chain definitions are ``scan_chains.json`` in each level's folder
under ``build/handoff``. The
TAP and BIST register map is in *PEU interface*, "TAP and BIST registers".

Placement
---------

The block is 772.47 x 266.49 um. The LEF gives it no symmetry, so it is
placed in R0 only, which also keeps the pin sides and the keep-out where
the chip plan expects them.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um from the block's south-west corner)
   * - ``s_axis_*`` (459)
     - west
     - M4
     - y 2.3 to 264.2. ``tvalid``, ``tready``, ``tlast`` and ``tuser`` at y 130.4 to 136.1, level with the spine
   * - ``m_axis_*`` (459)
     - east
     - M4
     - y 2.3 to 224.2, below the keep-out. ``tready``, ``tvalid``, ``tlast`` and ``tuser`` at y 110.8 to 115.7
   * - ``cmd_*`` (66)
     - south
     - M5 and M7
     - x 364.3 to 367.7
   * - ``rst_n``, ``clk``
     - south
     - M7
     - x 368.1 and 368.4
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``test_mode``
     - south
     - M5 and M7
     - x 368.8 to 369.9
   * - ``cpl_*`` (18)
     - south
     - M5 and M7
     - x 370.0 to 372.2
   * - ``scan_in``, ``scan_out`` (136)
     - south
     - M7
     - in four groups of 34, at x 1.4 to 11.2, 183.9 to 191.7, 544.8 to 552.6 and 726.4 to 768.3

The south pins stand only in the gaps between the south partitions (the
west strip, the three channels and the east column), because M2 to M6 are
blocked inside a partition. The command link, the completion return, the
TAP, the clock and the reset are all in the centre channel's mouth, within
8 um of each other. The scan pins of column k (``scan_in[k]``, the chains
of ``u_slice k`` and of ``u_slice k+4``, and their ``scan_out``) are in the
mouth west of that column, and column 3's in the east column.

The keep-out for the chip's thermal sensor and process monitor is the 40 x
40 um square at the block's north-east corner (x 732.47 to 772.47 um, y
226.49 to 266.49 um). The block has no cells and no wires there on M1 to
M7. Its M8 and M9 supply straps cross it. The LEF leaves the square open
on every layer below M8 (``flow/top/keepout_lef.py`` cuts it out of the
obstructions that ``write_abstract_lef`` draws over the whole outline), so
the chip can place the sensor there and route to it.

Signals are routed on M2 to M7 at the top (M1 carries no signal wire) and
on M2 to M6 inside the partitions. The top's sign-off counts 6,045 um of
routed wire on M7 and none on M8 or M9. M8 and M9 carry the block's own
supply grid across the whole outline. The chip may route no signal over
the block, and the LEF obstructs M1 to M9 over the whole outline, but for
the keep-out below M8, to enforce it. Supply reaches the block through its M9 straps from the bumps
above it.

Power
-----

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - pitch, same net
     - where
   * - M1, M2
     - 0.018 um rails
     - 0.54 um
     - every cell row
   * - M5, M6
     - 0.12 and 0.288 um
     - 5.4 um
     - the top's own area, and inside every partition
   * - M7
     - 0.544 um
     - 10.8 um
     - everywhere but the keep-out, joining the partitions' M6 supply pins
   * - M8, M9
     - 1.6 um
     - 8 um
     - the whole block, keep-out included

VDD and VSS straps alternate on M8 and on M9, so a strap of the other net
lies every 4 um. The LEF's supply pins are the 96 VDD and 97 VSS straps of
M9, each running the full height of the block.

The IR figures assume the chip's bump array over the block: bumps at a
50 um pitch, the first 25 um from the south-west corner in each direction,
alternating VDD and VSS like a chessboard, each with a 16 um pad. Over
772.47 x 266.49 um that is 15 x 5 bumps, 38 VDD and 37 VSS. Sign-off feeds
each bump at points 4 um apart along the two M9 straps of its net that
cross its pad (304 points on VDD, 296 on VSS), as ideal supplies. A chip
whose bumps sit elsewhere must rerun the drop, and any drop from the
package to the bumps is the chip's own.

The specification's limit is 3% static drop on each rail at 1.25 times the
power of the sustained workload. The drop is linear in power, so that is
2.4% at the workload's own power. It is shared out as 1.9% for the top
(bumps to partition pins and the top's cells) and 0.5% inside the
partition, since their drops add.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at the workload, function mode, TT
     - 216.2 mW, of which 204.0 mW are the eight partitions at 25.5 mW each and 12.2 mW the top's own cells
     - top-27, slice-14-eco
   * - the same at 1.25 times
     - 270.2 mW
     - derived
   * - memory power in it
     - 103.2 mW (64 basis memories at 1.5 mW and 8 scalar memories at 0.9 mW)
     - the specification's figures
   * - static drop, top
     - 1.89% on VDD (13.3 mV at 0.70 V), 1.79% on VSS, limit 1.9%
     - top-27
   * - static drop, partition
     - 0.42%, limit 0.5%
     - slice-14-eco
   * - static drop, both levels
     - 2.31% at the workload, 2.89% at 1.25 times, against 3%
     - derived

All of these figures are estimates. The kit's memory Liberty puts its
clock-pin energy on every edge, so the typical memory view used for power
is a copy without it, and the memories are counted at the specification's
1.5 and 0.9 mW whether they are accessed or not. The activity comes from
the workload run of the testbench without cell delays, so glitch power is
left out. The top counts each partition as a 25.5 mW macro, the
partition's own sign-off power.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - uncertainty, setup and hold
     - mean arrival at the registers (SS, TT, FF)
   * - ``clk``
     - south, x 368.4 um, M7
     - 943.4 ps (10 ns in scan shift)
     - 28 ps, 8 ps
     - 646.5, 487.7, 397.5 ps
   * - ``tck``
     - south, x 368.8 um, M5
     - 20 ns (50 MHz)
     - 28 ps, 8 ps
     - 263.7, 198.2, 160.9 ps

The arrivals are those that the top-27 sign-off measured from the pin,
with the partitions' insertion delay included. Our tree balances the top's
own registers to the partitions' registers, so ``clk`` has a single
insertion delay to balance to, and the chip's tree must deliver the clock
to this pin that much earlier than to the registers that talk to the
block. The Liberty views fold the insertion delay into every arc, so the
setup times at the inputs are negative and the hold times large (at SS
``s_axis_tvalid`` has a setup time of -269.1 ps and a hold time of
442.0 ps against the ``clk`` pin). They also carry it as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` and
``tck``, for a chip tree builder that reads them.

``tck`` is asynchronous to ``clk``. Two bits cross between them, each
through a two-stage synchroniser: START of BIST_CONTROL into the core and
DONE of BIST_STATUS back to the TAP. The other status bits change only at
a request, at a run's end and at a core reset, and are captured as they
are (*PEU interface*, "TAP and BIST registers"). The chip needs no relation
between the two clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion and release
     - minimum length
     - inside the block
   * - ``rst_n``
     - asserted asynchronously, released through synchronisers
     - 16 cycles of ``clk`` with the clock running
     - three two-stage synchronisers (one central, one beside each stream edge) and a pipeline of equal depth to the eight partitions
   * - ``trst_n``
     - asserted asynchronously, released while ``tms`` is 1
     - one ``tck`` period (20 ns)
     - resets the TAP alone; holding ``tms`` at 1 for five ``tck`` edges does the same

``rst_n`` resets the whole core domain, and from the cycle in which it falls
``s_axis_tready``, ``m_axis_tvalid``, ``cmd_valid`` and ``cpl_ready`` are
0, with or without a clock edge. The chip must give the same ``rst_n`` to
the operand source, the result sink and the multiply and key-switch engine,
which drop their state with it, as ARESETn does on AXI4-Stream. Otherwise a
completion for a command issued before the reset can retire a new command
that got the same tag. During a reset the chip keeps ``clk`` running for at
least the 16 cycles, and holds ``test_mode`` and ``scan_en`` at 0.
``trst_n`` aborts nothing in the core, and a BIST run goes on through it.

A core reset leaves the memory contents, MODULI, CONSTANTS and STEP
unchanged but unreliable, so the host writes them again and places the
program's inputs in the scratchpad again before it sends the next PROGRAM
packet (*PEU interface*, "Resets").

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block (max)
     - min
     - clock
   * - ``s_axis_*``, ``m_axis_*``
     - 470 ps
     - 0
     - ``clk``
   * - ``cmd_*``, ``cpl_*``
     - 380 ps
     - 0
     - ``clk``
   * - ``tms``, ``tdi``, ``tdo``
     - 40% of the period (8 ns, or 4 ns in scan shift)
     - 0
     - ``tck`` (``clk`` in scan shift)
   * - ``scan_in``, ``scan_out``, and ``scan_en`` in scan shift
     - 25% of the period (2.5 ns in scan shift, 235.9 ps in function)
     - 0
     - ``clk``
   * - ``rst_n``
     - one ``clk`` period to both synchroniser stages
     - none
     - none
   * - ``trst_n``
     - half a ``tck`` period to every TAP flip-flop
     - none
     - none

Every input is assumed to be driven by a BUFx2_ASAP7_75t_L and every output
to see 10 fF. ``tdo`` changes on the falling edge of ``tck`` and each
``scan_out`` on the falling edge of ``clk``, since both are launched by a
negative-level latch or a falling-edge flip-flop.

A budget is counted from the mean clock arrival at the block's registers,
not from the ``clk`` pin. An input budget of 470 ps means that the chip
may take up to 470 ps to bring the signal to the pin, measured from a
launch edge at the block's own register clock (646.5 ps after the ``clk``
pin at SS). The block keeps the rest of the cycle, less the uncertainty,
for itself. A min of 0 means that the block meets hold for an input that
changes right at that edge, but not for one that changes earlier. Outputs
are the same the other way round. So the chip's registers on these paths
must be clocked at about the block's insertion delay after its ``clk``
pin, which is the balance asked for above. A chip register clocked earlier
than that loses hold margin at the block's inputs by the difference and
gains it for setup, and one clocked later does the opposite. Sign-off holds
every port register of the block within 5% of the period of the mean at
every corner.

Timing is signed off with 5% on-chip variation (early 0.95, late 1.05 on
cells and nets), setup at SS 0.63 V 100 C and hold at SS and FF, and
reported at TT too. The memories have one nominal Liberty view, derated by
10% at every corner. Top-27's worst slacks are +10.1 ps for setup (SS) and
+4.9 ps for hold (FF), in every mode; in flat timing through
all eight partitions +8.9 ps for setup and +4.9 ps for hold. The block's part of each port path is closed against
the budgets above, so the chip's part must fit them.

Test
----

.. list-table::
   :header-rows: 1

   * - input
     - function
     - scan shift
     - scan capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``tck``
     - TAP clock
     - 0
     - 0
   * - ``clk``
     - core clock
     - scan clock, up to 100 MHz
     - one pulse

``test_mode`` is static through a test session and is changed only with the
clocks stopped. With it at 1, the asynchronous resets of the TAP's and the
reset synchronisers' flip-flops are held off, the test clock mux clocks the
TAP from ``clk``, and every memory's enables are held low, so scan never
disturbs memory contents. ``scan_en`` selects the scan path of every scan
cell and opens every clock gate.

There are 68 chains, all shifted together from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 3 are the top's own. Chain 4 + 8k + i runs
through chain i of ``u_slice k`` and then through a segment of top
flip-flops. The chains hold 788 to 795 flip-flops (mean 789.8, at most
0.66% from it), 53,704 in all, and they invert once for each flip-flop
because the scan cells have only an inverting output. Chain 54, which
passes through ``u_slice6``, holds the TAP's three falling-edge flip-flops,
TDO and BIST_CONTROL's two, each between two rising-edge ones. Each copies
its neighbour at the falling edge, so that chain delivers three cycles
early. The chain file lists them under ``falling_edge``. A negative-level lockup latch (DLLx1) ends
every chain inside each partition and every chain of the block, and 44 more
stand inside the top's chains where a chain changes clock branch or enters
a run of the flip-flops that have no scan cell. The scan shift simulation
passes through all 68 chains on top-27's final netlist with the
partition's.

The stuck-at figures of both levels' final netlists (top 94.50% fault and
99.94% test coverage in 7,052 patterns on top-27, partition 93.54% and 99.94% in
1,420) and the protocol that the patterns
assume, including when ``scan_en`` switches around the capture pulse, are
in *PEU production test*. There are no at-speed scan patterns.

The 72 memories are tested by the March C- BIST at the core clock, started
and read through the TAP (*PEU interface*, "TAP and BIST registers"). A run
is requested by writing START of BIST_CONTROL (IR 1000) from 0 to 1 while
the core is idle, and a request at any other time only sets REFUSED.
BIST_CONTROL takes its value on the falling ``tck`` edge in Update-DR. A run
takes 2,620 core cycles on the RTL as the bench measures it, from that edge
to the Capture-DR that reads DONE (run peu-26-rtl). The partition's final
netlist passes the BIST run in gate-level simulation, and so does the
top's (top-27, with the tests of BIST_CONTROL's falling edge). BIST_STATUS (IR 1001, 74 bits) then gives DONE,
REFUSED and one FAIL bit for each memory. The TAP has IDCODE and BYPASS
but no boundary-scan register, and the manufacturer field of its IDCODE
(0x10E70001) is 0, to be set at chip integration.

Open items and limits
---------------------

- The top is not signed off. Its sign-off (top-27, run peu-27b) passes
  every check but ``goals``, where ``tile_cycles`` is 32,768 against a
  locked limit of 16,384. The partitions are built with one multiply-add unit each, which
  the requirements accept at half throughput, but the locked limit keeps
  the two-unit figure. The chip sees one limb tile every 32,768 cycles
  (30.9 us), in which the operand source sends 2,048 beats and the result
  sink takes 2,048 beats.
- Power, IR drop and the memories' timing rest on the memory model, which
  is the specification's 1.5 and 0.9 mW and one nominal memory Liberty
  view for every corner. These results are estimates.
- The top's five ECO rounds have not run one after the other from a clean
  build. The first three were each run again from the recorded result of
  the round before and gave the same layout; the fourth and fifth have run
  once.
- DRC ran on 422 of the die's 2,106 windows, which the tool draws, and 312,227
  markers in 18 rules that stock blocks also break were not judged. The
  kit has no LVS deck, so LVS traced the metal and vias to the cells' pins
  and extracted no device.
- Equivalence and the RTL comparison were run with ``scan_en`` and
  ``test_mode`` at 0 only. The scan paths are covered by the scan shift
  simulation.
- The ATPG covers stuck-at faults only, and the top's patterns have not
  been simulated in Verilator (*PEU production test*, "Not covered").
