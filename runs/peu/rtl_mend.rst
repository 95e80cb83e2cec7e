The top's RTL mend (peu-26-rtl)
===============================

Two faults of the top's RTL were found by tests written against
*PEU interface* and *Protocol models*. A source may send the next program's
COMMIT as soon as the running program's last operand has gone, and the
decoder then cleared that permit at the running program's status beat, so
the next program's first job waited for ever. The TAP loaded BIST_CONTROL
on the rising TCK edge that leaves Update-DR, so START did not change with
TCK stopped in Update-DR, and a START written in the last half TCK period
of a core reset changed after the release and was taken as a request.

The decoder now clears a pending permit at the status beat only when the
program stopped on an error. At ``program_done`` the scheduler still
selects the instruction that ended the program, so any opcode there other
than END marks an error stop, and no port was added. BIST_CONTROL's two
flops take the inverted TCK, as the TDO flop does, and keep their place and
names in the TAP's flop array (``u_tap.g_flop[1:0]``), so top-24c's netlist
needs only their clock pins moved and the permit's clear term. The
partition's RTL is unchanged.

The bench's new tests fail on the RTL before the mend (commit 13785d1) and
pass on it. Of the 18 program streams of the evaluate run, those with the
second program sent 72 to 0 cycles after the first PROGRAM and both linear
streams hang before the mend::

    BENCH FAIL [cycle 69340] segment 7 hangs: 0 FETCH, 1 status beats, last COMMIT at cycle 63428, last PROGRAM at cycle 63438

START with TCK stopped in Update-DR gave no run, and the beat was taken::

    BENCH FAIL [cycle 16066, segment 0] operand stream beat accepted during a BIST run (tuser 90)

START written 8 to 15 cycles into a 16-cycle core reset started a run::

    BENCH FAIL [cycle 31050] START written 8 cycles into a core reset: a beat waited 40 cycles, so a run started

START written in the first cycle after ``cpl_ready`` rises must start a
run. That test passes on both RTLs; it fails ("DONE not seen after 60
polls") on a scratch bench that moves the release 12 cycles later, so that
the write lands in reset.

The bist run's COMMIT sweep had to follow the mend. START now reaches the
core about 3 cycles after the falling TCK edge instead of 14, so the
sweep's offsets moved, and its programs stop on an illegal opcode so that
each status beat drops the sweep's permit, as the mended rule requires.

On the mended RTL (``build/signoff/peu-26-rtl``,
``signoff_26_rtl_excerpt.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - before (peu-tb2)
     - after (peu-26-rtl)
   * - bench items
     - 16 of 16
     - 16 of 16
   * - ``bist_cycles``
     - 2,726
     - 2,620
   * - lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - the twelve runs' time
     - 38.2 s
     - 48 s, with a place and route run and the partition's sign-off on the machine

The bench measures ``bist_cycles`` from the TCK edge in Update-DR that sets
START to the Capture-DR that first reads DONE, so the figure moves with the
START crossing, now about 11 cycles shorter, and with the TAP's polling of
DONE. The runs' time was taken on a
loaded machine, so it does not show whether the twelve runs stay within
the 40 s that gatesim and mutants allow for. The simulated time grew by
3.7%.

Not run: gatesim, equivalence and the layout checks of the top. The only
laid-out top, top-24c, holds the RTL before the mend, so its netlist would
fail both, and the mend is not yet in a layout.
