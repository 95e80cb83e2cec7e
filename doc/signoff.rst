PEU sign-off
============

Each level signs off with the ``signoff`` command, configured in
``signoff/peu_slice.toml`` for the partition and ``signoff/peu.toml`` for the
top. The command judges the testbench, equivalence, timing of each level,
layout and power. It times the top with the partition's Liberty view, so it
never sees a path inside a partition copy together with the top, and it
traces no scan chain. Three checks lie outside it, and we cover them with
scripts of our own: a scan shift simulation through every chain, a
four-state simulation that no control output is unknown after reset, and
flat timing across the hierarchy. The floorplan and scan targets are held
by ``scripts/check_targets.py``. The design is signed off when every level
gives SIGNOFF PASS and these scripts pass on the final netlists.

Sign-off scripts
----------------

Each script prints a table, writes it to ``report.txt`` in its build folder
under ``build/scripts/``, and ends on one line that starts with
``SCAN SHIFT``, ``XPROP`` or ``FLAT TIMING``, followed by ``PASS`` or
``FAIL``. The exit status is 0 only with PASS. A script that can't run
fails with the cause on that line. This covers a missing database,
netlist, SPEF, SDC or tool, a tool that exits with an error or is killed
by a signal, a time-out (30 minutes for each tool by default,
``--timeout``), and a crash of the script itself. Tool output is read
strictly. Every line that a simulation prints must be one of the bench's
own lines or Icarus's ``$finish`` line, and a line of the right kind in the
wrong form fails as an unparsed line. The timing sessions' result lines are
read the same way.

Inputs
~~~~~~

The final netlist and the parasitics of a level are those that its signoff
run writes. The scan chain file is the one that the flow writes with the
placement, since signoff keeps none.

.. list-table::
   :header-rows: 1

   * - input
     - file
     - make variable
   * - final netlist
     - ``build/signoff/NAME/layout/final.v``
     - ``SCRIPTS_SLICE_NETLIST``, ``SCRIPTS_TOP_NETLIST``
   * - parasitics
     - ``build/signoff/NAME/parasitics/SS.spef`` and ``FF.spef``
     - ``SCRIPTS_SLICE_SIGNOFF``, ``SCRIPTS_TOP_SIGNOFF`` (the run's folder)
   * - scan chains
     - ``build/flow/NAME/results/asap7/NAME/base/scan_chains.json``
     - ``SCRIPTS_SLICE_RESULTS``, ``SCRIPTS_TOP_RESULTS``
   * - constraints
     - ``constraints/peu_slice.sdc``, ``constraints/peu.sdc``
     - none

Note that signoff names the parasitics by corner (``SS``, ``FF``, ``TT``),
not by the flow's names slow and fast. A kept run can stand in for the
latest one, for example
``make flat-timing-slice SCRIPTS_SLICE_SIGNOFF=build/views/signoff-slice-12``.
A netlist variable may also name a database, whose netlist OpenROAD then
writes, so ``SCRIPTS_SLICE_NETLIST=build/flow/peu_slice/results/asap7/peu_slice/base/3_place.odb``
runs a simulation on the placement.

.. list-table::
   :header-rows: 1

   * - make target
     - runs
   * - ``scan-shift-slice``, ``scan-shift-top``, ``scan-shift``
     - ``scripts/scan_shift.py`` on the partition, on the top with the partition's netlist, or both
   * - ``xprop-rtl``, ``xprop-netlist``, ``xprop``
     - ``scripts/xprop_sim.py`` on the RTL or the final netlists of both levels, or all four
   * - ``flat-timing-slice``, ``flat-timing-top``, ``flat-timing``
     - ``scripts/flat_timing.py`` on the partition alone, on the top through all eight copies, or both
   * - ``flat-timing-placed``
     - the top and the partition placed, without parasitics
   * - ``scripts-selftest``
     - the bad-input tests of all three scripts

``SCRIPTS_JOBS`` (3) sets how many timing sessions run at once, each on
one thread.

Cell models
~~~~~~~~~~~

The simulations use models of the ASAP7 cells that
``scripts/asap7_models.py`` writes into ``build/scripts/cells/`` from the
kit's typical Liberty, for the LVT, RVT and SLVT flavours alike. Yosys turns
each cell's function, flop and latch into a behavioural module. The clock
gates have only a state table there, so their model (a latch open while the
clock is low, ANDed with the clock) is written by the script, and tap,
filler and decap cells get empty modules. We don't use the kit's own
Verilog: its flops are UDPs that update in the same simulation step as the
clock, so in a netlist without delays a flop behind more clock buffers than
the flop that drives it captures the new value. A two-flop test with three
buffers on the second clock lost a bit that way in Icarus. The memories use
the project's models in ``tb/models/``, which start unknown.

Scan shift
~~~~~~~~~~

The chains come from the scan chain file: ``chains`` at the partition, and
at the top ``chains`` for its own four and ``segments`` for the 64 that run
through the partitions. Icarus simulates the final netlist, at the top
together with the partition's netlist, which every copy uses. It holds
``test_mode`` at 1, ``scan_en`` at the file's shift value and every other
input at 0, and runs the clock at 10 ns (100 MHz).

Every scan input receives 177 bits at once: a walking one (eight zeros, a
one, eight zeros), eight times ``0011``, and 128 random bits seeded for each
chain. A new bit is applied at each falling edge, and each scan output is
sampled 1 ns before each rising edge. The script then searches each output
for its pattern at every delay and in both polarities. The pattern must
appear exactly once, after exactly the chain's length, and inverted when
the chain has an odd number of inversions. A flop on the falling edge
between rising-edge neighbours takes half a cycle on each side, so its
chain delivers one cycle earlier for each such flop. At the top there are
three, all on chain 54 and listed under ``falling_edge`` in the chain
file: the TAP's TDO flop and BIST_CONTROL's two flops
(``u_tap.g_flop[1:0]``), so chain 54 delivers three cycles earlier.
Every flop on a chain has only an inverting output (SDFH, and DFFASRHQNx1 behind its AO21 scan mux at the
top), so a chain inverts once for each flop. The lockup latches
and port buffers neither invert nor add a cycle, so a chain of N flops
delivers after N cycles, less one for each falling-edge flop. A chain at the top that passes through a
partition is one chain from ``scan_in[4 + 8k + i]`` to
``scan_out[4 + 8k + i]``: chain i of ``u_slice<k>``, its lockup latch and
the top segment, and its length in the file is the sum.

An open or stuck link shows as an output that stays unknown or constant. A
missing or extra flop shows as the pattern arriving after another delay,
which the table gives in the column ``measured``. The simulation runs a
quarter of the longest chain beyond the pattern, so that a chain up to that
much longer than its definition is still measured. The script also holds
the chains in the file to the balance target: every chain within 3% of the
mean of all the chains of the level, and at the top that is all 68.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

Icarus (``-g2012``) simulates the RTL that ``design.json`` or
``designs/peu_slice.json`` lists, or a netlist with ``--netlist`` or
``--odb``. Every input is held at 0, so ``scan_en`` and ``test_mode`` are
0, and the memories start unknown. ``rst_n`` is held low for 16 clock
cycles, the minimum that the specification gives, and released at a
falling edge. At the top, ``trst_n`` is held low for two TCK periods and
``tms`` is then held at 1 for five TCK edges. From the release of
``rst_n``, each control output is sampled at every falling edge of ``clk``
for 400 cycles, and ``tdo`` at every rising edge of ``tck`` after the TAP
reset. A sample that holds an X or Z bit fails.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
   * - ``peu``
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``cmd_valid``, ``cpl_ready``, ``tdo``
   * - ``peu_slice``
     - ``res_valid``, ``sts_busy``, ``sts_done``, ``sts_tag_error``, ``sts_parity_error``, ``bist_done``, ``op_credit``

Icarus reads all of the RTL, with three limits that the script reports in
each run. It skips the concurrent assertions (run with
``-gsupported-assertions``), ignores the ``unique`` qualifier of case
statements, and makes the ``always_comb`` blocks with constant bit selects
sensitive to the whole vector. None of these changes what the outputs show.
An assertion that Icarus does check and that fails prints a line of its
own, which fails the run.

Flat timing
~~~~~~~~~~~

Each mode (func, bist, shift, tap) and corner (SS and FF) is one OpenSTA
session of ``scripts/flat_timing.tcl``. The session reads the corner's
Liberty of all three flavours and the fakeram views, reads every level's
netlist and links the top through them, so that the top and all eight
copies of the partition are timed cell by cell. It reads the partition's
SPEF once for each copy with ``read_spef -path u_slice<k>``, then a copy of
the top's SPEF in which every net that reaches a partition pin also holds
the partition's port net behind that pin (``scripts/spef_stitch.py``,
written once for each corner), and then the SDC with ``SIGNOFF_MODE`` set to the mode, as signoff
sets it. The clocks are propagated, with on-chip variation, recovery,
removal and clock gating checks as in signoff. Setup and hold are reported,
and any negative slack fails.

Five details keep the session to signoff's own timing, or to the wires where the partition's Liberty view cannot follow them.

* The SPEF is read again after the SDC. The SDC asks for the mean clock
  arrival, and the timer then keeps each net's reduced model, which a load
  set later does not reach.
* OpenSTA passes no clock edge through an ICG whose enable is held at 1
  while its arc has the condition ``(ENA) + (!ENA * SE)``. Like signoff,
  the script times the sequential cells from a run-time copy of the kit's
  Liberty without that condition, in ``build/scripts/flat_timing/TOP/liberty``.
* The fakeram Liberty is one nominal view for every corner, which
  ``constraints/peu_slice.sdc`` derates by 10%. The top's SDC has no memory
  of its own, so the session applies the same derate to the memories of
  every copy.
* A name in the SDC that matches nothing fails the session, as does a
  driver with a load and no parasitics, a cell other than a tap, filler or
  decap that links as a black box, and a mode without a constrained path.
* A net that crosses a partition's edge is timed from the top net's
  parasitic network alone, so the partition side must be on it: until the
  stitch, the loads inside the partition were left off that network
  ("partially unannotated drivers") and got no wire delay, which made hold
  at the scan inputs read worse (103.6 ps of wire into ``u_slice1`` left
  out at ``scan_in[15]``), and setup on the half-cycle paths out of the
  partitions' end latches better, than the wires give (top-23c, ``runs/peu/closure.rst``, "Flat timing across the slices'
  edges"). A session with any such driver left now fails, as does a
  stitch that meets a port net joining two ports, a partition pin without
  a port net, or units that differ between the files.

Two differences remain. In flat timing the port budgets of ``peu.sdc``
count from the register nearest the mean arrival of all registers, those
inside the partition copies and the memories' clock pins included, while
signoff's run at the top sees only the top's own registers. In bist mode
the partition's case analysis on the March controller is not applied at
the top, so both collar positions are timed there, which can only be more
pessimistic.

``flat-timing-slice`` runs the partition alone with its own SDC, so its
figures can be held against the partition's signoff run. Before routing,
``--no-parasitics`` times placed netlists with pin loads only and ideal
clocks. Every line of such a run says so, and it is not a sign-off result.

Floorplan and scan targets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_targets.py`` reads a placed or routed database of one
level in OpenROAD's Python and holds it and the flow's settings to the
targets: utilization, macro legality and supply, SLVT share, routing layers,
pin sides, the clock pin, the memory row, the slices' orientation and
channels, the keep-out, and the scan chains. ``make slice-targets`` and
``make top-targets`` run it on the placement. On a routed database, which
is where the routing layers can be judged, ``--placement`` names the placed
database on which utilization is judged, since the outline is sized on the
first placement and routing adds the clock tree and the repair buffers. An input that can't be read, an OpenROAD that
fails or takes over 15 minutes, and a crash of the script end in
``check_targets: FAIL`` with the cause. The checks that concern sign-off
are these.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``routing_layer_setting``
     - ``MAX_ROUTING_LAYER`` of the flow is the specification's top layer (M6 in the partition, M7 at the top), and ``MIN_ROUTING_LAYER`` lies below it
   * - ``routing_layers``
     - no wire, via pad or signal pin above the specification's top layer
   * - ``signal_layers``
     - every signal wire segment between the flow's ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` (M2 to M6 in the partition, M2 to M7 at the top); via pads are not counted
   * - ``chain_membership``, ``lockup_latches``
     - every flip-flop, a scan cell or not, in exactly one chain or top segment, and every chain and segment ends on a DLL lockup latch
   * - ``chain_segments``
     - the 64 top segments follow each of the eight chains of each of the eight copies once, each was stitched for the length that the partition's chain file gives now, and its stated length is that length plus its own flops
   * - ``chain_balance``
     - the partition's chains equal within one flop; at the top all 68 chains (the four own chains, and each segment with the partition chain ahead of it) within 3% of their mean
   * - ``clock_slew_limit``
     - no SDC (``constraints/*.sdc`` unless ``--sdc`` names others) has ``set_max_transition -clock_path``

None of our SDCs limits clock-path slew, so signoff's own clock-pin slew
check stands alone, and no reading of the slew at every clock-tree pin is
written. ``clock_slew_limit`` fails as soon as an SDC sets such a limit, so
that the reading at every corner and mode is written before the limit can
pass unmeasured.

Bad-input tests
~~~~~~~~~~~~~~~

Each script is seen to fail. The tests feed it a small design of their own
from ``tests/cases/`` and bad variants of it, written into
``build/scripts/tests/``, and check the exit status, the closing line and
its cause. A garbled line and a crash are made by a stand-in for the tool
(``vvp`` or ``sta``) placed first on ``PATH``. ``scripts/selftest.py``
runs the cases of all three tests. ``make scripts-selftest`` takes about a
minute and a half.

.. list-table::
   :header-rows: 1

   * - test
     - good input that passes
     - bad inputs and settings that fail
   * - ``tests/scan_shift/test_scan_shift.py``
     - two chains of six flops with lockup latches (``tests/cases/scan_shift/scan_pair.v``)
     - a flop left out of a chain, a wrong length, a wrong inversion count, an open scan input, chains 6 and 5 long, scan_en held off, no netlist, an unreadable chain file, no simulator, a garbled sample line, a simulator crash, a time-out
   * - ``tests/xprop/test_xprop.py``
     - a small state machine with a memory read behind a valid (``tests/cases/xprop/xprop_unit.sv``)
     - a state flop without reset, memory data on an output, a reset of the wrong polarity, an output that is not there, a source Icarus can't read, a missing source, no simulator, a garbled sample line, a simulator crash, a time-out
   * - ``tests/flat_timing/test_flat_timing.py``
     - a top with two copies of a small block (``tests/cases/flat_timing/pair_top.v``, ``pair_block.v``), without and with SPEF named ``SS.spef`` and ``FF.spef``
     - a clock too fast, an input without hold margin, an SDC that names a port that is not there, a net left out of the block's SPEF, no block netlist (black box), SPEF named slow and fast, a SPEF for a block that is not there, no SPEF without the flag, a missing SDC, no timer, a garbled result line, a timer crash, a time-out
   * - ``tests/test_check_targets.py``
     - none (the routed partition below passes)
     - a slice with one fault for each of 14 checks (``tests/cases/check_targets/bad_slice.def``), and a top with signal wires on M1 and M8, an SDC that limits clock-path slew, a segment stitched for a partition chain of the wrong length and 68 chains far apart (``bad_top.def``, ``clock_slew.sdc``), a missing and a garbled chain file, and an OpenROAD that crashes

The read-back of the hand-off constraints (``flow/common/write_mode_sdc.tcl``
with ``SDC_CHECK=1``) runs on the routed databases only, so it has no case
here. It was seen to fail once, by hand on slice-14-eco's results, on a
copy of ``peu_slice_func.sdc`` whose 89 output budgets were each lowered by
10 ps: the worst setup slack to the outputs read 78.31 ps at SS against
the 68.31 ps of the project's constraints, and the session stopped with
an error.

The flat timing test writes the SPEF of both levels from their netlists,
one lumped capacitance and a star of resistors for each net, and the target
test writes its top's chain files, so that neither is committed.

Results
-------

The partition's routed database of run slice-12 (commit 3b2d87a) is kept in
``build/views/slice-3b2d87a``, and its signoff output in
``build/views/signoff-slice-12``, whose ``layout/final.v`` is the same file
as the flow's ``6_final.v``. The top is not routed yet. Its runs below used
the top's placement that followed run top-9 (40,963 instances, copied to
``build/scripts/runs/top_place_copy``), which was stitched against the
slice-12 chain file.

.. list-table::
   :header-rows: 1

   * - check
     - inputs
     - result
     - time
   * - scan shift, partition
     - ``build/views/slice-3b2d87a``
     - PASS, 8 chains of 696 to 697 flops, each delivered after its length, 0.11% from the mean
     - 21 s
   * - scan shift, top
     - top placement, partition's final netlist
     - PASS, 68 chains of 788 to 795 flops, each delivered after its length, 0.84% from the mean
     - 4.5 min
   * - four-state, RTL
     - ``peu`` and ``peu_slice``
     - PASS, no control output unknown in 400 cycles
     - 3 s
   * - four-state, netlists
     - ``build/views/signoff-slice-12``, and the top placement with it
     - PASS at both levels
     - 7 s and 57 s
   * - flat timing, partition alone
     - ``build/views/signoff-slice-12``, ``constraints/peu_slice.sdc``
     - PASS, setup 60.2 ps (func, bist and tap at SS), hold 3.8 ps (every mode at FF)
     - 64 s
   * - flat timing, top
     - top placement with estimated SPEF, partition's final netlist and SPEF
     - path exercised only (see below)
     - 8.7 min
   * - targets, partition
     - ``build/views/slice-3b2d87a/6_final.odb``
     - every check passes but utilization, 54.38% of the routed database against 52 +/- 0.5% (see below)
     - 1 min
   * - targets, top
     - top placement, slice-12 chain file
     - PASS, 68 chains of 788 to 795 flops, 0.84% from the mean, all 64 segments stitched for the partition's 696 and 697
     - 1 min

The partition's flat timing finds the same worst paths as its signoff run
(``u_sequencer.write_bank[1]`` to ``u_sequencer.write_tile[7]`` for setup
at SS, ``scan_out[0]`` for setup at FF, and
``u_operand_buffer.g_entry[1].value[66]`` to
``u_sequencer.bank_address[17]`` for hold), with the same slack except on
``scan_out[0]``.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - signoff slice-12
     - flat timing
   * - func, bist, tap at SS
     - setup 60.2, hold 18.1 ps
     - setup 60.2, hold 18.1 ps
   * - func, bist, tap at FF
     - setup 132.5, hold 3.8 ps
     - setup 132.4, hold 3.8 ps
   * - shift at SS
     - setup 2329.9, hold 18.1 ps
     - setup 2331.4, hold 18.1 ps
   * - shift at FF
     - setup 2396.6, hold 3.8 ps
     - setup 2396.5, hold 3.8 ps

The differences (+1.5 ps at SS and -0.1 ps at FF) lie on the budget of
``scan_out[0]``, which counts from the register nearest the mean clock
arrival. In OpenROAD, signoff leaves the memories' clock pins out of that
mean. In OpenSTA there is no database to tell a macro, so the nine memory
clock pins count among the 5,591 registers, and another register is taken
as the reference. At SS in shift mode that is
``u_operand_buffer.g_entry[9].value[42]`` at 243.2 ps instead of
``u_mac0.u_mulred.product_rows[197]`` at 241.7 ps. A run without the
second SPEF read and without the ICG copy gave the same figures. The partition sets no load after the arrival, and
the clock gates' arc condition changed no worst path here.

The top's flat run used an SPEF that OpenROAD estimated from the top's
placement, and the routed SPEF of the partition for all eight copies. It
linked 259,163 instances, every loaded driver was annotated and 1,284
drivers on nets across a partition's edge were annotated in part. No SDC
name went unmatched and no cell was a black box. Its slack (setup down to
-13.1 ns) means nothing, because the top has no clock tree yet and the
clock is propagated through its unbuffered net. A session took about three
minutes, most of it reading the eight SPEF copies twice.

The partition's new build in ``build/flow/peu_slice`` (final database of
the tree after the shared BIST collar, copied to
``build/scripts/runs/slice_new``) differs from slice-12 only in the
memories' instance names. Its chain file is the same. On it the scan shift
(8 chains, 21 s), the four-state check and the target check gave the same
results as above, and flat timing with the flow's ``6_final.spef`` gave
the same slack in every mode and corner. The flow's SPEF stands in for
signoff's there, since on slice-12 the two files differ only in the date
line.

The partition's utilization of 54.38% is that of the routed database,
which holds the clock tree and the buffers of timing repair and hold
fixing. The target is set on the first placement. On the new build, with
``--placement`` naming its ``3_place.odb``, every target passed, with
51.85% utilization and all 201,072 signal wire segments on M2 to M6.

Not run yet
~~~~~~~~~~~

The top is not routed, so neither ``flat-timing-top``, ``scan-shift-top``
nor ``xprop-netlist`` has run on its final netlist, and no result above is
the top's sign-off result. Flat timing covers SS and FF only, the corners
that the requirements name for setup and hold. The new partition build has
no signoff run yet, so its flat timing used the flow's SPEF.
