Sign-off of the top
===================

Top-27
------

Top-27, the fifth ECO round (``closure.rst``, "Top-27: rounds 3 to 5,
the mend in the layout"), is the hand-off: the fourth round carries the
mend of the decoder's permit and the TAP's BIST_CONTROL as a functional
ECO and the 95 flip-flops without a scan cell onto the chains, and the
fifth swaps 23 cells to SLVT in place. Its sign-off ran in one run with
``--record`` (``signoff run signoff/peu.toml -j 10 --record --out
build/signoff/peu-27``, 48 minutes, excerpt ``signoff_27_excerpt.txt``):
``SIGNOFF FAIL peu (not signed off): 27 passed; failed: levels; open:
goals``. ``goals`` is the pending ``bench_tile_cycles`` as before.
``levels`` failed because no run of the partition's own had judged its
GDS: the partition's ECO stage was run again on this machine (``closure.rst``,
"Top-27: the mend folded into the fourth round"), which wrote the same
database and DEF as slice-26's but a GDS with new dates, and slice-26's
sign-off had judged the old one. The partition was then signed off again
on its current GDS (slice-27, ``runs/peu_slice/signoff.rst``), and the
top's ``levels`` check run again on its own (below). Every other check
passed in the one run, equivalence (6 of 6) and gate-level simulation
(24 of 24) against the current RTL among them. The run wrote its 15
figures to ``runs/signoff.csv`` in place of top-24c's.

.. list-table::
   :header-rows: 1

   * - check
     - top-27
     - top-24c
   * - slack
     - setup +10.1 ps at SS, +81.7 ps at TT, +99.5 ps at FF (func, bist,
       tap), +732.7 ps at SS in shift; hold +23.5 ps at SS, +14.0 ps at TT
       (+11.8 ps in shift), +4.9 ps at FF in every mode
     - setup +6.0 / +82.8 / +100.4 ps, +731.2 ps in shift; hold +23.6 /
       +14.1 (+11.8 in shift) / +4.8 ps
   * - clocks
     - every item passes; ``port_skew_ns`` 0.0612, ``clock_slew_ps`` 58.5
     - 0.0611, 58.5
   * - power, ir
     - 216.2 mW; 1.89% (limit 1.9%, estimates)
     - the same
   * - drc, lvs, routing
     - pass; 0 router violations, DRC on the tool's 422 windows
     - pass
   * - equiv, rtl, gatesim
     - pass against the current RTL (the mend's); gatesim 24 of 24 on
       top-27's netlists, with the mend's tests
     - pass against the RTL of 13785d1, before the mend
   * - bench, coverage, mutants
     - 16 of 16, lines 100% and branches 99.6%, mutants 100% and 95%
       (control)
     - 16 of 16, 100% and 99.6%, 29 of 30 and 19 of 20
   * - cells, wire
     - 59,025 placed cells, 7,601.9 um2, 736,170 um, 68 SLVT cells
     - 59,022, 7,601.6 um2, 735,765 um, 45 SLVT cells

Setup's worst path is ``s_axis_tdata[40]`` to
``u_stream_input.u_register/out_data[40]``, a port budget path; the
opcode paths into the scheduler that the mend had slowed are at +10 ps
or more after the swaps. The worst hold is at
``u_scheduler/program_select[3]``'s SI pin, as in top-24c.

The project's scripts on top-27's final netlist, with the partition's
(``SCRIPTS_TOP_SIGNOFF=build/signoff/peu-27
SCRIPTS_SLICE_SIGNOFF=build/signoff/peu_slice-26``; the partition's
netlist is that of its unchanged database): ``make scan-shift-top``
shifts all 68 chains (788 to 795 flops, chain 54 three cycles short for
its three falling-edge flops, as its file states), ``make xprop-netlist``
passes, the target check passes with every flip-flop on a chain, and
``make atpg-top`` gave 99.96% test coverage (94.51% fault coverage) in
7,052 patterns, 8 of them checked in Verilator bit for bit. Run again at
commit 85a1cbb, where a lockup latch's clock held at its transparent
level counts as not detected (272 faults at the top), it gives 99.94%
(94.50%) with the same patterns (``atpg_27_excerpt.txt``). ``make flat-timing-top``
passes in every mode (``flat_timing.txt``): setup +8.9 ps at SS, on a
half-cycle scan path from ``u_slice0``'s end latch into the stream
input's ``skid_data[88]`` SI, whose wire inside the partition the
partition's Liberty view does not see; hold +4.9 ps at FF at sign-off's
worst pin.

After the partition's sign-off on its current GDS (slice-27,
``SIGNOFF PASS peu_slice: 27 passed``), the top's ``levels`` check was
run alone (``signoff run signoff/peu.toml --only levels --out
build/signoff/peu-27-levels``): ``PASS levels 1 of 1 items passed``. A
first try with ``--only lock,levels,goals`` passed ``lock`` and
``levels`` and gave ``goals`` an error, since a run without ``bench``
measures no cycle figures; ``goals`` stands as peu-27 judged it (OPEN on
``bench_tile_cycles``). With the other 27 checks of peu-27, which were
not run again, the top stands open on ``goals`` alone. Excerpt:
``signoff_27_levels_excerpt.txt``.

The whole sign-off was then run once more on the same files, without
``--record`` so that ``record`` compares the figures (``signoff run
signoff/peu.toml -j 12 --out build/signoff/peu-27b``, at commit 992d8c6,
47 minutes, excerpt ``signoff_27b_excerpt.txt``): ``SIGNOFF OPEN peu (not
signed off): 29 passed; open: goals``. ``levels`` passes, ``record``
passes with all 17 figures within their bounds of ``runs/signoff.csv``,
and every figure equals peu-27's. ``goals`` is the pending
``bench_tile_cycles``. The bench's runs took 46 s in all there, against
64 s in peu-27 and 57 s alone on an idle machine (peu-27-bench,
``bench_27_idle_excerpt.txt``).

Top-24c
-------

Top-24c, the fourth ECO round on the routed top (``closure.rst``,
"Top-24: the flops without a scan cell put on the chains"), is the
hand-off: top-23e with its 95 flip-flops without a scan cell on the
chains. Its sign-off ran in one run with ``--record`` (``signoff run
signoff/peu.toml -j 14 --record --out build/signoff/peu-24c``, 38
minutes, excerpt ``signoff_24c_excerpt.txt``): ``SIGNOFF OPEN peu (not
signed off): 28 passed; open: goals``, the one miss again the pending
``bench_tile_cycles``. A first run had been stopped after ``structure``
failed on the 42 new lockup latches, which ``signoff/peu.toml`` did not
yet list as allowed latches. The run wrote its 15 figures to
``runs/signoff.csv`` in place of top-23e's.

.. list-table::
   :header-rows: 1

   * - check
     - top-24c
     - top-23e
   * - slack
     - setup +6.0 ps at SS, +82.8 ps at TT, +100.4 ps at FF (func, bist,
       tap), +731.2 ps at SS in shift; hold +23.6 ps at SS, +14.1 ps at TT
       (+11.8 ps in shift), +4.8 ps at FF in every mode
     - setup +9.0 / +82.3 / +99.1 ps, +745.2 ps in shift; hold +20.9 /
       +13.4 / +4.6 ps
   * - clocks
     - every item passes; ``port_skew_ns`` 0.0611, ``clock_slew_ps`` 58.5
     - 0.0613, 50.5
   * - power, ir
     - 216.2 mW; 1.89% on VDD and 1.79% on VSS (limit 1.9%, estimates)
     - the same
   * - drc, lvs, routing
     - pass; 0 router violations, DRC on the tool's 422 windows
     - pass
   * - bench, coverage, mutants, gatesim
     - 16 of 16, lines 100% and branches 99.6%, mutants 29 of 30 and 19
       of 20, gatesim 24 of 24 on top-24c's netlists
     - the same on top-23e's
   * - cells, wire
     - 59,022 placed cells, 7,601.6 um2, 735,765 um
     - 58,876, 7,583.5 um2, 734,776 um

Setup's worst path is now ``s_axis_tdata[22]`` to
``u_stream_input.u_register/out_data[22]``, a port budget path whose wire
the route moved (top-23e: +9.0 ps at the same stream input). The
worst hold is at ``u_scheduler/program_select[3]``'s SI pin, as in
top-23e.

The project's scripts on top-24c's final netlist, with the partition's:
``make flat-timing-top SCRIPTS_TOP_SIGNOFF=build/signoff/peu-24c``
passes (setup +6.0 ps at SS, hold +4.8 ps at FF in every mode, the same
worst paths as sign-off's, ``flat_timing.txt``); ``make scan-shift-top``
shifts all 68 chains (788 to 795 flops, chain 54 one cycle short for the
TDO flop, as its file states); ``make xprop-netlist`` and the target
check pass, the latter with every one of 9,112 flip-flops on a chain.

Top-24c with the 512-program bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top-24c was signed off once more in one run at commit d32d90a, with the
bench's record sweep of 512 programs and after the partition's ECO round
had been run again in the build folder (``signoff run signoff/peu.toml -j
7 --record --out build/signoff/peu-25``, 69 minutes beside a detailed
route, excerpt ``signoff_25_excerpt.txt``). Every figure equals
peu-24c's, and ``runs/signoff.csv`` did not change. The verdict was
``SIGNOFF FAIL peu (not signed off): 27 passed; failed: levels; open:
goals``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail peu_slice: no run of its own has judged this GDS; see 'signoff help levels'

The partition's GDS had been written again by the rerun of its round,
equal record for record to slice-14-eco's but for its dates, and no
sign-off of the partition had read the new file. The partition's whole
sign-off was then run on it (``signoff run signoff/peu_slice.toml -j 8
--record``, ``SIGNOFF PASS peu_slice``, excerpt
``../peu_slice/signoff_25_excerpt.txt``), and the top's ``levels`` check
alone passed after it (``build/signoff/peu-25-levels``). With the other 27
checks of peu-25, the top again stands open on ``goals`` alone.

Top-23e
-------

Top-23e, the third ECO round on the routed top (``closure.rst``,
"Top-23e: the third round routed and signed off"), is the hand-off. Its
sign-off ran in one run with ``--record`` (``signoff run signoff/peu.toml
-j 12 --record --out build/signoff/peu-23e -D
top=build/flow/peu/results/asap7/peu/eco3 -D
top_db=build/flow/peu/results/asap7/peu/eco3/6_final.odb``, 38 minutes,
excerpt ``signoff_23e_excerpt.txt``): ``SIGNOFF OPEN peu (not signed off):
28 passed; open: goals``. Every check passes but ``goals``, whose one miss
is the pending ``bench_tile_cycles`` (32,768 against 16,384). ``drc``
passes (3 items) on the 422 windows that the tool draws, with the markers
of the 18 rules that the tool leaves unjudged not counted, as on top-23c.
The run wrote its 15 figures to ``runs/signoff.csv`` (setup 8.977 ps, hold
4.586 ps, 216.166 mW, cell area 7,583.45 um2, wire 734,776 um), in place
of top-23c's.

.. list-table::
   :header-rows: 1

   * - check
     - top-23e
   * - slack
     - setup +9.0 ps at SS, +82.3 ps at TT, +99.1 ps at FF (func, bist,
       tap), +745.2 ps at SS in shift; hold +20.9 ps at SS, +13.4 ps at TT,
       +4.6 ps at FF in every mode
   * - clocks
     - every item passes; the run's figures: ``port_skew_ns`` 0.0613,
       ``clock_slew_ps`` 50.5
   * - electrical
     - passes (25 items): no pin over its slew or capacitance limit
   * - power, ir
     - 216.2 mW; 1.89% drop on VDD and 1.79% on VSS (limit 1.9%), from the
       50 um bump array, each slice a 25.5 mW macro (estimates)
   * - goals
     - open: ``bench_tile_cycles`` 32,768 against the locked 16,384 (the
       limit misstates the requirements; pending); ``bench_bist_cycles``
       2,726 passes
   * - drc
     - passes
   * - record
     - 15 figures written to ``runs/signoff.csv``
   * - every other check
     - passes: lock, size, design, bench, coverage, mutants (the same two
       survivors), gatesim, equiv, rtl, placement, macros, grid, routing,
       lvs, corners, parasitics, sdc, exceptions, levels, structure,
       crossings, constrained

The project's scripts on top-23e's final netlist: ``make flat-timing-top
SCRIPTS_TOP_SIGNOFF=build/signoff/peu-23e`` passes (setup +8.9 ps at SS,
hold +20.9 ps at SS and +4.6 ps at FF in every mode; ``flat_timing.txt``);
``make scan-shift-top SCRIPTS_TOP_SIGNOFF=build/signoff/peu-23e`` passes
(68 chains of 788 to 795 flops, each delivering after exactly its
length); ``make xprop-netlist SCRIPTS_TOP_SIGNOFF=build/signoff/peu-23e``
passes (the top's 7 control outputs known in every sample after reset);
and the target check (``scripts/check_targets.py`` with ``make
top-targets-final``'s arguments) passes, with SLVT at 0.1% (45 of 58,876
cells) and signal wire on M2 to M7.

Top-23c
-------

Top-23c, the second ECO round on the routed top (``closure.rst``, "Top-23a
to top-23c"), was the hand-off until top-23e. Its sign-off ran in three parts side by
side, each with its own output folder, all with ``-D top=<scratch
results> -D top_db=<scratch results>/6_final.odb`` and without
``--record``:

- every check but drc and the function checks (``-j 14 --only
  lock,size,structure,placement,design,grid,crossings,equiv,parasitics,electrical,corners,slack,macros,power,gatesim,lvs,exceptions,clocks,constrained,sdc,ir,routing,levels,goals``,
  ``build/signoff/peu-23c``): 21 passed; ``slack`` and ``clocks`` pass every
  item and fail only on their pending rows (``nothing fails under the
  pending row peu:slack: remove the row``, the same for ``peu:clocks``),
  which are removed; ``goals`` stopped for want of the bench's figures,
  which that run did not measure (``this run measured no figure
  bench_tile_cycles``);
- ``bench``, ``coverage`` and ``rtl`` (``-j 2``, ``build/signoff/peu-23c-rtl``):
  all pass;
- ``drc`` and ``mutants`` (``-j 6``, ``build/signoff/peu-23c-drc``):
  mutants pass (the same two survivors as before); drc had cut its 422
  windows and written results for 96 of them at -j 6 when this pass ended, and
  was stopped: DRC on top-23c is not judged.

Then the whole sign-off ran in one run with ``--record`` (``signoff run
signoff/peu.toml -j 14 --record --out build/signoff/peu-23c-full -D
top=<scratch results> -D top_db=<scratch results>/6_final.odb``, 35
minutes, excerpt ``signoff_23c_full_excerpt.txt``): ``SIGNOFF OPEN peu (not
signed off): 28 passed; open: goals``. Every check passes but ``goals``,
whose one miss is the pending ``bench_tile_cycles`` (32,768 against
16,384). ``drc`` passes (3 items, 2,101 s): the deck ran on 422 of the
die's 2,106 windows, which the tool draws (``--seed`` draws others), and
312,186 markers in 18 rules that the tool leaves unjudged, as stock
blocks break them too, are not counted. The run wrote its 15 figures to
``runs/signoff.csv`` (setup 3.904 ps, hold 5.055 ps, 216.165 mW, cell
area 7,581.85 um2, wire 734,717 um), in place of top-21's.

.. list-table::
   :header-rows: 1

   * - check
     - top-23c
   * - slack
     - setup +3.9 ps at SS, +83.6 ps at TT, +100.4 ps at FF (func, bist,
       tap), +743.4 ps at SS in shift; hold +20.9 ps at SS, +13.6 ps at TT,
       +5.1 ps at FF in every mode
   * - clocks
     - every item passes (the port registers within 5% of the period of
       their mean at every corner, the clock pins' slew within 60 ps at
       TT); the run's figures: ``port_skew_ns`` 0.0554, ``clock_slew_ps``
       50.8
   * - electrical
     - passes (25 items): no pin over its slew or capacitance limit
   * - power, ir
     - 216.2 mW; 1.89% drop (limit 1.9%), from the 50 um bump array, each
       slice a 25.5 mW macro (estimates)
   * - goals
     - open (the one-piece run): ``bench_tile_cycles`` 32,768 against the
       locked 16,384 (the limit misstates the requirements; pending);
       ``bench_bist_cycles`` 2,726 passes. The three-part runs had not
       judged it.
   * - drc
     - passes (the one-piece run; the three-part run was stopped)
   * - record
     - 15 figures written to ``runs/signoff.csv`` (the one-piece run)
   * - every other check
     - passes: lock, size, design, bench, coverage, mutants, gatesim,
       equiv, rtl, placement, macros, grid, routing, lvs, corners,
       parasitics, sdc, exceptions, levels, structure, crossings,
       constrained

The project's scripts on top-23c's final netlist: ``make flat-timing-top
SCRIPTS_TOP_SIGNOFF=build/signoff/peu-23c`` fails with setup +6.8 ps and
hold -0.6 ps at FF (-1.1 ps in shift; ``signoff/pending``); ``make
xprop-netlist SCRIPTS_TOP_SIGNOFF=build/signoff/peu-23c`` passes (the
top's 7 control outputs known in every sample after reset); the target
check of ``make top-targets-final`` (``scripts/check_targets.py`` on the
round's database, run by hand with the make target's arguments) passes,
with SLVT at 0.1% (45 of 58,854 cells) and signal wire on M2 to M7;
and ``make scan-shift-top SCRIPTS_TOP_SIGNOFF=build/signoff/peu-23c``
passes (68 chains of 788 to 795 flops, each delivering after exactly its
length).

Top-21
------

Top-21 (``closure.rst``) ran through sign-off in one piece with every
check: ``signoff run signoff/peu.toml -j 12 --record``, 38 minutes of it
in drc. The run ended::

    SIGNOFF FAIL peu (not signed off): 22 passed; failed: structure, crossings, electrical, constrained, record; open: slack, clocks, goals; not applicable: frozen, antenna, rebuilt, faults

The five failed checks failed only because their rows in ``signoff/pending``
had nothing left under them: the gate clones, the slews and the unclocked
latches of top-19 are gone. The rows were removed, and structure,
crossings, electrical and constrained were run again with ``--only`` against
the new list: ``signoff run signoff/peu.toml --only
structure,crossings,electrical,constrained --out build/signoff/peu-rows``
gave PASS on all four (7, 13, 25 and 33 items). The run wrote its figures to ``runs/signoff.csv``
(``--record``), which holds them for the failing run as for a passing one.
The excerpt is ``runs/peu/signoff_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - top-21
   * - slack
     - setup -0.05 ps at SS at one endpoint; hold -14.6 ps at SS, -11.7 ps
       at TT and FF, -17.1 ps at SS in shift, at one endpoint
       (``scan_in[1]`` to ``u_distribution/g_stage[1].data[192]``)
   * - clocks
     - port registers' spread 276.5 ps at SS (34 end latches early, behind
       copies of their trunk buffers); clock slew 95.8 ps at TT at a TAP
       flop, 43 pins over 60 ps
   * - power, ir
     - 216.1 mW; VDD drop 1.89%, VSS 1.79% (limit 1.9%), from the 50 um
       bump array, each slice a 25.5 mW macro (estimates)
   * - drc
     - no judged marker on the 422 of 2,106 windows that the deck draws
   * - goals
     - ``bench_tile_cycles`` 32,768 against the locked 16,384 (the limit
       misstates the requirements; pending)
   * - every other check
     - passes: lock, size, design, bench, coverage, mutants, gatesim,
       equiv, rtl, placement, macros, grid, routing, lvs, corners,
       parasitics, sdc, exceptions, levels, structure, crossings,
       electrical, constrained

The project's scripts on top-21's final netlist: ``make scan-shift-top``
passes (68 chains of 788 to 795 flops, each delivering after exactly its
length, 1,170 cycles at 10 ns); ``make flat-timing-top`` fails with setup
-0.1 ps and hold -30.1 ps at SS (``flat_timing.txt``); ``make
xprop-netlist`` passes (the top's 7 control outputs known in every sample
of 400 cycles after reset, the top's and the slice's final netlists
together); ``make top-targets-final`` passes (signal wire on M2 to M7, SLVT
0%, 68 chains within 0.84% of their mean).

Top-19
------

Top-19 is the first top routed to GDS (``runs/peu/route.rst``), on the
views of slice-14 after its ECO round. Its sign-off ran in three parts at
once, each with its own output folder: every check but drc (``signoff run
signoff/peu.toml -j 9 --only ...``, ``build/signoff/peu``), drc alone
(``-j 5``, ``build/signoff/peu-drc``), and power and IR again
(``build/signoff/peu-power``) after the first part stopped on the
configuration. The first part ended::

    SIGNOFF FAIL peu (not signed off): 8 passed; failed: gatesim, equiv, rtl, placement, macros, grid, routing, antenna, lvs, corners, parasitics, constrained, levels; open: structure, crossings, power, ir, slack, clocks, electrical, goals, record; not applicable: frozen, rebuilt, faults; not run: drc

All but one of the failed checks failed only because a row in
``signoff/pending`` had nothing left under it: gatesim, equiv, rtl,
placement, macros, grid, routing, antenna, lvs, corners, parasitics and
levels pass on the routed top, and their rows were removed. The excerpt is
``runs/peu/signoff_excerpt.txt``.

What the run found
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - finding (func mode unless named)
     - cause
   * - constrained, structure, crossings
     - five clock gates without a clock on CLK, each with one register;
       five chain-end lockup latches behind them without a clock
     - the tree builder clones a few gates (``clone_1_*``) and leaves the
       clone's clock pin unconnected
   * - slack, setup
     - -19.2 ps at SS, 20 endpoints, -224 ps in all
     - ``m_axis_tready`` (470 ps input budget) to the enables of the output
       register's clock gate copies, which see the clock ahead of their
       registers
   * - slack, output setup
     - -7.0 ps, 5 ``scan_out`` ports
     - falling-edge chain-end latches, clocked late (``route.rst``)
   * - slack, hold
     - -3.3 ps at SS (1 endpoint), -6.6 ps at FF (10); shift -8.2 ps at FF
       (13, ``tdi`` to a TAP flop)
     - repaired at global route with an 8 ps margin on estimated wires
   * - clocks
     - port registers' spread 74 ps at SS (limit 47, 21 of 1,543); clock
       slew 114 ps at TT (limit 60, 42 pins)
     - the chain-end lockup latches
   * - electrical
     - 19 pins over the 320 ps slew limit at SS (worst 381 ps), 14 at FF by
       at most 1.6 ps
     - long scan-input and scheduler nets after repair at global route
   * - structure
     - 30 constant ``cmd_data`` bits, 12 unread ``cpl_data`` bits
     - the command format: listed under ``[[allow]]`` with that reason
   * - power, ir
     - the first part stopped: ``power.macro_mw: fakeram_256x64 must be a
       macro of the layout``
     - the memories lie inside the slices; each slice now counts as one
       macro at its own sign-off power (25.5 mW), and the second run passed
   * - goals
     - ``bench_tile_cycles`` 32,768 against 16,384
     - the locked limit keeps the two-MAC figure (pending)

The drc part passed but for its pending row: the deck ran on 422 of the
die's 2,106 windows in 60 minutes, judged no marker, and left 311,223
markers in 18 rules that stock blocks break too unjudged, as sign-off does.

The second power and IR run passed both but for the pending row: the top
draws 213.6 mW at the workload's activity, 204 of it in the eight slices at
their own sign-off power, and the static drop from the 50 um bump array is
1.89% against the top's limit of 1.9% (an estimate, since the slices are
uniform macros at the specification's memory power).

Bench, coverage, mutants, exceptions and sdc pass on the routed top, and
so does gate-level simulation, although five registers have no clock, so
the bench's runs do not observe what those registers hold. That weakness
of the bench is listed in ``doc/verification.rst``.

Fixes for the next run
~~~~~~~~~~~~~~~~~~~~~~

``flow/top/clock_balance.tcl`` now connects each cloned gate's clock pin to
its original's clock net before the groups are formed. It was tried on
top-19's tree database, where it connected all five, but not in a whole
run, since the tree must be built again. The hold, slew and setup misses
are for the ECO round on the routed top (``make top-eco``), which routes
every signal net again; at the top's 83 minutes of detailed routing it did
not fit in this pass. The ``m_axis_tready`` path needs more than repair:
its budget leaves the gate enables about 350 ps after the port.

Flat timing
~~~~~~~~~~~

``make flat-timing-top`` timed the top's and the slice's final netlists
together with both levels' sign-off parasitics (``runs/peu/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, TNS (ps)
     - hold WNS, TNS (ps)
   * - func, bist, tap at SS
     - -67.7, -2,236.5
     - +3.1, 0
   * - func, bist, tap at FF
     - +86.8, 0
     - -12.1, -313.4
   * - shift at SS
     - +742.8, 0
     - +3.6, 0
   * - shift at FF
     - +815.6, 0
     - -12.0, -308.4

The worst setup path is the same as sign-off's, from ``m_axis_tready`` to a
gate enable of the output register, but 48 ps worse, mostly because the
constraints set port delays from the mean clock arrival at the registers, which is 691 ps
with the slices' registers in the netlist and 600 ps in sign-off's view of
the top alone. Hold misses by 12 ps at FF from the ``scan_in`` pins into
the first flops of the slices' chains, which sign-off times only to the
slice's pin, through its Liberty view.

Scan shift and the four-state run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift-top`` on the top's and the slice's final netlists found
5 of 68 chains open, chains 2, 23, 27, 51 and 57: their ``scan_out`` stays
unknown, since each runs through a register of one of the five unclocked
gate clones. The other 63 shift after exactly their length (788 to 795
flops). The four-state run of the top's final netlist with the slice's
passes: all 7 control outputs are known in every sample after reset.

