PEU production test
===================

The PEU has full scan. Every flip-flop of both levels sits on one of 68
chains: eight in each partition copy and four at the top, with chain
4 + 8k + i running through chain i of ``u_slice k`` and on through a
segment of top flops. The kit's scan flops (SDFH) have a scan mux in the
cell. The 95 flops that need an asynchronous reset (the TAP's and the
three reset synchronisers', DFFASRHQNx1) have an AO21 in front of D that
acts as their scan mux. The 72 memories are not scanned. They are tested
by the March C- BIST at the core clock, started and read through the TAP.

This document covers the stuck-at test of the logic: the protocol that the
patterns assume, how ``scripts/atpg.py`` models it, the fault classes and
the coverage of both levels' final netlists.

Test protocol
-------------

A pattern is applied in three steps. The chains are loaded with
``scan_en`` at 1, one capture pulse is given on ``clk`` with ``scan_en``
at 0, and the chains are unloaded with ``scan_en`` at 1 while the next
pattern is loaded. The shift runs at 10 ns, as in the shift mode of the
constraints. ``scan_en`` falls while ``clk`` is low after the last shift
edge and rises again while ``clk`` is high after the capture edge, so the
falling edge of the capture cycle already shifts (see the falling-edge
flops below).
The inputs that the protocol holds are these.

.. list-table::
   :header-rows: 1

   * - input
     - shift
     - capture
     - why
   * - ``test_mode``
     - 1
     - 1
     - static through a test session. It holds off the asynchronous resets of the 95 DFFASRHQNx1 (``peu_scan_async_flop``), makes the test clock mux (``peu_clock_mux``) pass ``clk`` to the TAP's flops, and holds every memory's chip enable low in its collar, so the memories neither read nor write during scan
   * - ``scan_en``
     - 1
     - 0
     - scan mux select of every scan cell, test enable of every clock gate (``peu_clock_gate``), and the term that zeroes the old D of the AO21 scan muxes
   * - ``tck``
     - 0
     - 0
     - with ``test_mode`` at 1 it clocks nothing
   * - ``clk``
     - pulses
     - one pulse
     - the scan and capture clock
   * - ``scan_in``
     - chain data
     - free
     - 
   * - every other input
     - free
     - free
     - ``rst_n``, ``trst_n``, ``tms``, ``tdi`` and the stream and command inputs are set by the pattern

Every output is observed at the capture, before the pulse. We found no
reason to mask one. The ``scan_out`` outputs only show the last flop of
each chain at that time. Note that ``rst_n`` is free but has no effect in
capture: it reaches only the asynchronous resets of the reset
synchronisers, which ``test_mode`` holds off, so its faults are blocked by
the test-mode constants. The core's pipelined reset comes from scan flops
and is set by the load like any other state.

In capture, a clock gate passes the pulse when ``ENA`` or ``SE`` is high,
so a gated flop either takes its D or keeps the state that was loaded.
Three of the TAP's flops take the falling edge, all on chain 54: the TDO
flop and BIST_CONTROL's two flops, each between two rising-edge flops.
Each falling edge of the shift copies the flop before it on the chain
into it: ``u_tap/g_flop[83]`` into ``u_tap/g_flop[0]``,
``u_tap/g_flop[79]`` into the TDO flop (``u_tap/u_tdo``) and
``u_tap/g_flop[85]`` into ``u_tap/g_flop[1]``, as the chain file gives
them. That is why chain 54 delivers three cycles early. After the load
each holds the bit of the flop before it, so the ATPG does not load any
of them on its own. Since ``scan_en`` is back at 1 at the falling edge of
the capture cycle, each then takes the captured bit of the flop before it
and never captures its own D, so none of the three is observed. The
capture of the flop before each is unloaded through it.

Capture model
-------------

The ATPG reads the final netlist as OpenROAD writes it, with the top
flattened through the partition's netlist in each of the eight copies, and
takes every cell's function from the kit's typical Liberty of its flavour
at run time. The chain file is traced through the netlist: each scan
input must lead back to the chain's previous flop or to its ``scan_in``
through buffers, inverters and lockup latches alone, every flop must be on
a chain, and ``scan_out`` must lead back to the last one. A netlist that
does not match its chain file fails the run.

The combinational model of one capture cycle has these parts.

.. list-table::
   :header-rows: 1

   * - netlist element
     - model
   * - scan cell (SDFH, or DFFASRHQNx1 behind its AO21)
     - its state is an input set by the load; its next state (Liberty ``next_state`` with D, SE and SI) is observed after the unload, held at the loaded state when its clock gate is shut, and forced by an active clear or preset
   * - clock gate (ICG)
     - ``ENA`` or ``SE`` forms the capture enable of the flops below it, ANDed over gates in series
   * - lockup latch (DLLx1)
     - a buffer from D to Q, which is what it is around one pulse
   * - clock network (buffers, inverters, the test clock mux, dummy loads)
     - not in the logic model. A fault there is judged by whether it changes the pulse at a flop or latch clock pin, with ``clk`` low and high and the other inputs at their held values
   * - memory macro
     - its outputs are X in capture, and its inputs are not observed
   * - tie cell
     - a constant, with no faults

The model is simulated in three values (0, 1, X). A fault counts as
detected only where both the good and the faulty machine are known and
differ at an observed point, so an X from a memory never detects. The
asynchronous clear and preset pins of the DFFASRHQNx1 are checked to be
held inactive in capture by ``test_mode``, and the run fails if one is not.

Faults and classes
------------------

The fault list holds stuck-at 0 and stuck-at 1 on every input and output
pin of every logic cell, flops, latches, clock gates, buffers and clock
cells included. Tie cells, fill, tap and decap cells and the memory macros
carry none. Figures are given on this uncollapsed list. The engine
simulates each equivalence class once (a pin on a net without branches
with its stem, a buffer's or inverter's input with its output) and gives
every member the class's result.

.. list-table::
   :header-rows: 1

   * - class
     - counted as
     - faults in it
   * - detected by patterns
     - detected
     - seen at an observed point by at least one pattern
   * - detected by the chain test
     - detected
     - scan inputs (SI, the data pin of the AO21 scan muxes), the lockup latches (except a clock held at the transparent level) and the buffers of the scan path, the stems of scan-path nets that the patterns do not catch, the flops' clock pins, every fault that stops a clock pulse at a flop or latch, and a stuck-at at the capture value (0) on the scan enable pins of scan cells, clock gates and scan muxes and on the buffer tree that drives them. Each of these breaks the shift, which a sample of the partition's faults shows in simulation (below)
   * - unused
     - untestable
     - no path to any observed point or memory input: unconnected outputs, the clock tree's dummy loads, the falling-edge flops' capture
   * - tied by tie cells
     - untestable
     - a test exists only with a tie cell's output free
   * - blocked by the test-mode constants
     - untestable
     - a test exists only with ``test_mode``, ``scan_en`` or ``tck`` free, for example stuck-at 1 on the ``test_mode`` tree or the ``tck`` side of the test clock mux
   * - blocked by the memories
     - untestable
     - a test exists only with the memory outputs set and their inputs observed: the address, data and enable logic of the memories, and logic fed only by their outputs
   * - redundant
     - untestable
     - no test exists even with every input free
   * - untestable, reason search aborted
     - untestable
     - proven untestable, but one of the searches for the reason gave up
   * - lockup latch held transparent
     - not detected
     - a lockup latch's clock stuck at its transparent level (0 on a DLLx1), at the latch or on a clock branch of its own. The latch then passes its input straight through, so the chain still shifts in a zero-delay simulation and only hold margin between the clock branches is lost, which no stuck-at test sees
   * - aborted
     - not detected
     - the search gave up at its backtrack limit
   * - not targeted
     - not detected
     - left when the engine reached its time limit, which fails the run

Fault coverage is detected faults over all faults. Test coverage is
detected faults over all faults less the untestable ones.

Chain test faults in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain test class rests on the argument that each of its faults breaks
the shift. ``scripts/chain_faults.py`` checks this on a random sample of
the class in ``faults.txt.gz``. Each sampled fault is injected into a copy
of the final netlist as a pin stuck-at. An input pin is tied to the
constant, and an output pin is disconnected and its net driven by the
constant. The scan shift simulation of ``scripts/scan_shift.py`` then runs
with that fault alone. Every fault sits behind a mux in one Icarus build,
and a plusarg selects one per run. The run with no fault selected must
pass every chain first. A fault counts as detected when the flush of at
least one chain comes out wrong, and the check fails when a sampled fault
leaves every chain passing.

The partition was run with ``make chain-faults-slice
SCRIPTS_SLICE_SIGNOFF=build/signoff/peu_slice-27`` at commit 85a1cbb, at
the default sample of 100 and seed 1, on the hand-off's final netlist and
the fault list that ``make atpg-slice`` wrote for it at the same commit.
All 100 sampled faults broke the shift. The run took 372 s with four
simulations at a time, and its report is kept in
``runs/peu_slice/chain_faults_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - sampled faults (100 of 51,625, seed 1)
     - faults
     - broke the shift
   * - hold buffers on the scan path (A, Y)
     - 44
     - 44
   * - flop clock pins
     - 25
     - 25
   * - scan inputs (SI)
     - 14
     - 14
   * - clock tree buffers (A, Y)
     - 8
     - 8
   * - scan enables stuck at 0 (SE)
     - 7
     - 7
   * - a flop output on the scan path (QN)
     - 1
     - 1
   * - a scan-out buffer (A)
     - 1
     - 1

A sample of 100 with none passing bounds the share of wrongly classed
faults at about 3% (95% confidence). The lockup latches were run on their
own, since a latch held transparent was expected to shift. With all 48
of the eight latches' faults in the chain test class, the eight
``scan_lockup_0/CLK`` to ``scan_lockup_7/CLK`` stuck-at-0 left the shift
passing. The ATPG now counts a lockup latch held transparent in a class
of its own as not detected, and the 40 lockup faults left in the chain
test class all broke the shift in the same way (177 s, in the same
excerpt). The top's chain test faults have not been simulated, since the
script injects faults only into the netlist's top module.

Pattern generation
------------------

``scripts/atpg.py`` writes the capture model and the fault list, and the
engine (``scripts/atpg/engine.cpp``, built by ``make atpg-engine``) does
the rest on one thread. Random patterns are simulated 64 to a word, each
open fault propagated alone from its site through the patterns' good
values, and a detected fault is dropped. The random phase stops after 128
words, or after eight words in a row that each detect fewer than 0.1% of
the open faults. Only patterns that are the first to detect some fault
are kept. Every fault left then goes to PODEM, with a backtrack limit of
256. Its tests are filled at random, simulated 64 at a time against all
open faults, and kept on the same rule. A fault whose search ends without
a test is proven untestable in the model, and three more searches find the
reason: with the memory outputs free and their inputs observed, then with
the test-mode inputs free as well, then with the tie cells free too. The
seed is fixed (``ATPG_SEED``, 1 by default), so a run is repeatable.

The patterns are written to ``build/atpg/NAME/patterns.txt``, one line per
pattern, with the columns listed in ``pattern_inputs.txt``. A scan cell's
column is the Liberty state of the flop (IQN, the value on QN) that the
load must leave in it. Every fault is listed by pin with its class and the
first pattern that detects it in ``faults.txt.gz``, and the faults that are
not detected once more in ``faults_undetected.txt``.

Results
-------

Both levels were run with ``make atpg`` at seed 1 on the hand-off's final
netlists: the partition of slice-14-eco and the top of top-27, the
hand-off with the RTL mend. At the top, 8 patterns agree with Verilator
bit for bit; the two BIST_CONTROL flops take the falling edge, and their
loaded state follows the flop before them on the chain, as the TDO
flop's does.
The top's 272 faults of a lockup latch held transparent are the clock
pins of its 176 lockup latches (the chains' end latches, the partitions'
and those of the fourth ECO round) and 96 faults on the own clock
branches of the chains' end latches.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (``peu_slice``)
     - top (``peu``, eight partitions flattened in)
   * - faults
     - 195,652
     - 1,899,728
   * - detected by patterns
     - 131,389
     - 1,247,833
   * - detected by the chain test
     - 51,625
     - 547,328
   * - unused
     - 1,840
     - 17,227
   * - tied by tie cells
     - 0
     - 125
   * - blocked by the test-mode constants
     - 192
     - 2,061
   * - blocked by the memories
     - 9,782
     - 78,260
   * - redundant
     - 721
     - 5,884
   * - untestable, reason search aborted
     - 0
     - 3
   * - lockup latch held transparent
     - 8
     - 272
   * - aborted
     - 95
     - 735
   * - fault coverage
     - 93.54%
     - 94.50%
   * - test coverage
     - 99.94%
     - 99.94%
   * - patterns (random kept, all)
     - 1,074, 1,420
     - 3,053, 7,052
   * - run time (ATPG, then with the Verilator check)
     - 13 s, 108 s
     - 181 s, 719 s

Both levels' figures come from the scripts of commit 85a1cbb, in the
runs kept in ``runs/peu_slice/atpg_excerpt.txt`` and
``runs/peu/atpg_27_excerpt.txt``. The gap between fault and test coverage is
mostly the memories' own logic (4 to 5% of all faults), which only the
March BIST reaches, and the clock tree's dummy loads. The aborted faults
sit in the partition's arithmetic and in the scheduler and decoder. They
were not examined one by one.

Check of the good machine
-------------------------

``make atpg`` checks a sample of each level's patterns against an
independent simulation: 32 of the partition's and 8 of the top's, spread
evenly over the pattern set. Verilator runs the final netlist (at the top
with the partition's netlist in each copy) with the cell models that
``scripts/asap7_models.py`` writes from the Liberty and the memory models
of the testbench. The bench loads each pattern through all chains at
10 ns, with the bits worked out from the inversions that the trace of each
chain found, gives one capture pulse with ``scan_en`` at 0, and unloads
while it loads the next pattern. Every bit that the engine knows (not X)
is compared: the captured state of each flop as it leaves ``scan_out``,
and each output at the capture.

.. list-table::
   :header-rows: 1

   * - level
     - patterns
     - known bits compared
     - of them flop bits
     - agree
   * - partition
     - 32
     - 179,627
     - 176,779
     - all
   * - top
     - 8
     - 430,534
     - 425,782
     - all

The top's check covers its own constructs as well: the AO21 scan muxes of
the asynchronous flops, the test clock mux, the clock gates and chain 54
with its three falling-edge flops. The check is seen to fail when the
simulation returns other values (the self-test's stand-in for Verilator).
It checks the good machine only. That a fault's effect reaches the
observed point is the engine's own result.

Not covered
-----------

- Only stuck-at faults are modelled. There is no transition-delay or
  path-delay test, and no launch-on-capture or launch-on-shift patterns,
  so the 943.4 ps paths are not tested at speed by scan.
- The memories are covered by the March C- BIST, not by these patterns.
  Their address, data and enable logic is counted as blocked by the
  memories unless other logic observes it.
- Bridging, open and IDDQ faults are not modelled.
- The patterns are not compacted beyond dropping those that detect no new
  fault, and the top's patterns are not merged with the partition's for a
  hierarchical flow.
- Only a sample of the patterns (40 of 8,472) has been simulated in
  Verilator. The only faulty machines simulated are the partition's chain
  test faults above, in the scan shift alone.
- The chain test class, the clock network's faults included, rests on the
  argument that each of its faults breaks the shift. At the partition a
  sample of 100 and the lockup latches' faults have been simulated. At the
  top none has.

Running it
----------

.. list-table::
   :header-rows: 1

   * - make target
     - runs
   * - ``atpg-engine``
     - builds the engine into ``build/atpg/bin`` with ``-O2``
   * - ``atpg-slice``
     - the partition on ``SCRIPTS_SLICE_NETLIST`` and ``SCRIPTS_SLICE_RESULTS/scan_chains.json``, with the Verilator check of 32 patterns
   * - ``atpg-top``
     - the top on ``ATPG_TOP_NETLIST`` (the hand-off's netlist) and ``SCRIPTS_TOP_CHAINS``, with the partition's netlist and chain file, and the Verilator check of 8 patterns
   * - ``atpg``
     - both
   * - ``chain-faults-slice``
     - the scan shift of ``SCRIPTS_SLICE_NETLIST`` with each of ``CHAIN_FAULTS_SAMPLE`` (100) faults of the chain test class, drawn with ``CHAIN_FAULTS_SEED`` (1) from ``build/atpg/peu_slice/faults.txt.gz``, which ``atpg-slice`` writes first when it is missing

Each run writes ``report.txt`` under ``build/atpg/NAME`` and ends on a line
that starts with ``ATPG PASS`` or ``ATPG FAIL``. It fails when the check
can't run: an unknown cell, an unparsed netlist statement, a cell output
without a Liberty function, a netlist that does not match the chain file,
an undriven net, an engine crash or time-out, or the engine's time limit
(``--time-limit``, 3,000 s) reached before every fault was targeted. A
mismatch in the Verilator check fails it too. ``make scripts-selftest``
runs ``tests/atpg/test_atpg.py``, whose three small netlists were counted
by hand (30 faults all detected, 14 of them by patterns; 36 faults with 6
redundant; 36 faults with a lockup latch, one of them its clock held
transparent, and three such faults when the latch has a clock buffer of
its own) and whose bad inputs must each fail.

``chain-faults-slice`` runs outside CI, since it needs the routed
partition. It writes ``report.txt`` under ``build/chain-faults/peu_slice``
and ends on ``CHAIN FAULTS PASS`` or ``CHAIN FAULTS FAIL``. Besides a
sampled fault that leaves the shift passing, it fails on a missing or
unreadable fault list or netlist, an unparsed line in the fault list, a
class with no faults, a fault whose instance or pin is not in the netlist,
a shift that fails with no fault selected, and a build failure, crash,
short output or time-out of the simulator. Note that the fault list must
come from the same netlist. A stale list fails only where its instance
names no longer match. ``make scripts-selftest`` runs
``tests/chain_faults/test_chain_faults.py`` on the two-chain netlist of
the scan shift test. Ten chain test faults on its scan path must all be
detected, and a functional pin listed in the class, a scan enable stuck at
0 on a flop whose D and SI share a net, a lockup latch held transparent
and each bad input must fail the check.
