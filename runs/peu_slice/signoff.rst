Sign-off of the routed slice
============================

The sign-off command on slice-12 (commit 3b2d87a, ``signoff/peu_slice.toml``
with ``-j 8``), in two parts so that the long function checks could start
while the slice was routed again: ``--only bench,coverage,mutants -j 4``
(``build/signoff/peu_slice-function``, 8 minutes) on the RTL, then every
other check (``build/signoff/peu_slice``, 9 minutes). Verdict of the second
part: SIGNOFF FAIL, 21 passed, failed gatesim, structure, electrical and
record. The structure miss (``res_user[2]`` and ``res_user[7]``, constant by
the interface) is now listed under ``[[allow]]`` and passed on its own run
(``build/signoff/peu_slice-structure``).

Timing
------

Every mode passes setup and hold at every corner, with extracted parasitics
and 5% OCV::

    setup_slack_func_SS_ns=0.060231   hold_slack_func_FF_ns=0.003834
    setup_slack_shift_SS_ns=2.329851  clock_skew_ns=0.04569  port_skew_ns=0.02960
    clock_latency_ns=0.22558          ir_drop_pct=0.421      power_mw=25.429

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func, bist, tap
     - +60.2
     - +109.6
     - +132.5
     - +18.1
     - +10.2
     - +3.8
   * - shift
     - +2,329.9
     - +2,373.8
     - +2,396.6
     - +18.1
     - +10.2
     - +3.8

TNS is 0 everywhere. The flow repaired hold to +9.8 ps with both corners in
one session, and sign-off, one corner at a time, reads +3.8 ps at FF, so
the flow's 10 ps margin leaves 3.8 ps for flat timing across the hierarchy,
slightly under the 4 to 6 ps that flat timing is expected to lose.

Open items
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - gatesim
     - fails at 0 ps on both netlists, every start
     - ``tb/peu_tb.sv`` drives ``rst_n`` = 1 from time 0, so the scheduler's ``program_one_hot`` assertion sees a random state before reset
   * - coverage
     - 81.9% of branches (90)
     - the slice's bench runs only the workload, no BIST and no linear job
   * - mutants
     - 23 of 30 caught (85%)
     - survivors in the March controller, collars and linear-job sequencer, for the same reason
   * - electrical
     - one pin at 23.8 to 24.0 fF (23.04)
     - ``_23323_/Y`` drives ``wd_in[60]`` of T1; repair ran on global-route parasitics with no capacitance margin
   * - record
     - no row in ``runs/signoff.csv``
     - written at the first whole run without open items

Not run or not judged
---------------------

The DRC deck ran on 44 of the 216 windows of the die. Paths through the
memories are estimates, since their Liberty is typical only. Power and IR
drop rest on the specification's memory power and are estimates.

Slice-13
--------

Slice-13 is the slice rebuilt after the two memory collars became one
module and the testbench was fixed (RTL of commit 599667c, flow of
f719d55), with global route's repair given a 10% capacitance and slew
margin. Its whole sign-off run (``signoff run signoff/peu_slice.toml -j 6``)
gives SIGNOFF FAIL with 23 checks passed, and every remaining miss is an
open item or a row that the run shows to be settled::

    setup_slack_ns=0.060231  hold_slack_ns=0.003834  clock_skew_ns=0.04569
    lines_percent=100.0  branches_percent=100.0  mutants_percent=93.33
    control_mutants_percent=100.0  ir_drop_pct=0.421  power_mw=25.429

.. list-table::
   :header-rows: 1

   * - check
     - slice-12
     - slice-13
   * - gatesim
     - fails at 0 ps
     - passes, 9 runs on both netlists from three random starts and all ones
   * - coverage (lines, branches)
     - 81.9% of branches
     - 100%, 100%
   * - mutants (all, control)
     - 23 of 30
     - 28 of 30, 20 of 20
   * - capacitance
     - ``_23323_/Y`` 24.0 fF (23.04)
     - the same pin, 24.0 fF
   * - timing, IR, DRC, LVS
     - pass
     - pass, same figures

The layout is the same as slice-12's apart from the memory instance names,
so the capacitance miss came back: global route estimates that wire shorter
than the router draws it, and the 10% margin did not reach it. The ECO stage
on the routed block (``flow/eco.mk``) is the fix, and it was proven on a
copy of slice-12 (``runs/peu_slice/eco.rst``); it was not applied to
slice-13, because the top was already being built on slice-13's views.

Slice-14-eco: SIGNOFF PASS
--------------------------

The slice that the top now uses is slice-14 after its ECO round
(``runs/peu_slice/eco.rst``). Its first whole run failed only because the
capacitance row in ``signoff/pending`` had nothing left under it. With that
row and the record row removed, ``signoff run signoff/peu_slice.toml -j 6
--record`` gave::

    SIGNOFF PASS peu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and wrote ``runs/signoff.csv``, against which later runs hold the main
figures within 2%. Setup is +63.6 ps at SS, hold +11.3 ps at FF, IR drop
0.42% at 25.5 mW (estimate, on the specification's memory power), 0 DRC and
router markers, 100% of lines and branches, mutants 28 of 30. The excerpt is
``runs/peu_slice/signoff_excerpt.txt``. The antenna check is not applicable,
since the kit has no antenna rules, and the survivors of the mutant run are
listed in ``doc/verification.rst``.

The same layout was signed off again at commit d32d90a, after the round
had been run again in the build folder and had written the GDS anew (equal
but for its dates, ``runs/peu_slice/eco.rst``), and with the bench's
record sweep of 512 programs. ``signoff run signoff/peu_slice.toml -j 8
--record`` gave ``SIGNOFF PASS peu_slice: 27 passed`` with the same
figures, so ``runs/signoff.csv`` did not change (excerpt
``runs/peu_slice/signoff_25_excerpt.txt``). The top's ``levels`` check,
which had failed in the top's run peu-25 because no partition run had yet
read the new GDS, passed after it.

Rebuilt on a new machine (slice-26)
-----------------------------------

The build folder of a new machine started empty, and ``make
slice-views-top`` rebuilt the partition from RTL at 8 threads in 1 hour 42
minutes (route 2,574 s, ECO round 2,399 s). The round reported the same
figures as slice-14-eco (1,709 cells inserted, routed hold +3.8 ps at FF
before repair). Sign-off of the rebuild at commit d18d335, with the bench
of the top's RTL mend (``signoff run signoff/peu_slice.toml -j 4 --out
build/signoff/peu_slice-26``), gave ``SIGNOFF PASS peu_slice: 28 passed``:
setup +63.6 ps, hold +11.3 ps, 25.5 mW, 157,241 um of wire, the same as
slice-14-eco. A first run had failed ``record`` alone, on ``bist_cycles``
(2,620 against 2,726), which the mended START crossing moves. That figure
was recorded again with ``--only lock,design,bench,record --record``
before this run. Excerpt: ``runs/peu_slice/signoff_26_excerpt.txt``.

On its current GDS (slice-27)
-----------------------------

The partition's ECO stage was run again on this machine after a stamp
mismatch had emptied its folder (``../peu/closure.rst``, "Top-27: the
mend folded into the fourth round"). It wrote a database and DEF byte for
byte those of slice-26, and a GDS with new dates, so the top's ``levels``
check failed in peu-27: no run of the partition's own had judged that GDS.
Sign-off of the partition on it (``signoff run signoff/peu_slice.toml
--record --out build/signoff/peu_slice-27``, at commit eb1f61f) gave
``SIGNOFF PASS peu_slice: 27 passed``, with the same figures as slice-26
(setup +63.6 ps, hold +11.3 ps, 25.5 mW, 1.5724e5 um of wire, 21,282
placed cells, ``bist_cycles`` 2,620), so ``runs/signoff.csv`` kept its
partition rows. It was the 27 checks of slice-26's 28 less ``record``,
which ``--record`` writes and does not compare. Mutants: 90% of all
modules and 100% of the control logic by the design's own bench alone,
the two survivors those listed in ``doc/verification.rst``. The top's
``levels`` check then passed alone (``../peu/signoff.rst``, "Top-27").
Excerpt: ``signoff_27_excerpt.txt``.
