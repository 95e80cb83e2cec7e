ECO round on the routed slice
=============================

The routed slice of slice-12 (commit 3b2d87a, kept with its views in
``build/views/slice-3b2d87a``) missed two things at sign-off: the output of
``_23323_`` (AOI21x1, the write data bit 60 of the memories) carried 23.8 to
24.0 fF against its limit of 23.04 fF in every mode and corner, and hold at
FF had only 3.8 ps. Both came from repair at global route, which works from
estimated wires. The flow repaired hold to +9.8 ps with both corners in one
session, and the routed wires took 6 ps of it.

``make slice-eco`` (``flow/eco.mk``, ``flow/common/eco.tcl``) mends such
misses on the routed database, without going back through placement, the
clock tree or global routing. We ran it on a copy of slice-12 in a scratch
work folder, with the slice's own configuration and 4 threads, at commit
104d57e and again at de40ac6::

    make -f Makefile -f flow/eco.mk slice-eco SLICE_WORK=<scratch> SLICE_CORES=4 SLICE_ECO_AFTER=

The two runs gave the same netlist, DEF and SPEF. The second run's make was
stopped from outside during detailed routing, which went on to the end, and
its last three steps were run by hand with the stage's own commands.

The result is the flow variant ``eco`` beside ``base``, with
``6_final.odb``, ``.gds``, ``.spef``, ``.v`` and ``.sdc`` from ORFS's own
final report and GDS steps, and the synthesis netlist and scan chains copied
in, so that sign-off takes it with ``-D base=<its results folder>``.

The round
---------

The database is read with both corners (slow and fast, memories included),
the constraints are sourced with the tree built and clocks propagated, and
the wires are extracted with the platform's rules and read once for each
corner. The stage's own figures then equal sign-off's exactly at SS and in
hold (setup +60.2 ps at SS, hold +18.1 ps at SS and +3.8 ps at FF). Nets
that repair adds or changes get placement estimates and every other net
keeps its extracted parasitics.

``repair_design`` with 10% capacitance and slew margins found two nets, the
write data bits 60 and 61, which fan out to the memories across the row, and
split each with two buffers. ``repair_timing -hold`` with a 12 ps margin
then found 413 endpoints and added 414 hold buffers (BUFx2): 247 straight in
front of a scan input (``SI``), 134 lengthening chains of earlier hold
buffers, and the rest in front of gate inputs. No endpoint was left short,
so the delay-cell fallback (``insert_buffer -load_pins`` in front of each
endpoint still under the margin, where setup allows) did not act on this
slice. From ``eco.rpt``::

    routed       slow   setup     60.2  hold     18.1  capacitance    1  slew    0
    routed       fast   setup    134.4  hold      3.8  capacitance    1  slew    0
    repaired     slow   setup     60.2  hold     27.9  capacitance    0  slew    0
    repaired     fast   setup    134.4  hold     12.0  capacitance    0  slew    0
    cells inserted: 418 (BUFx2_ASAP7_75t_L 414, BUFx4f_ASAP7_75t_L 2, BUFx6f_ASAP7_75t_L 2)
      load_slew6519            BUFx4f_ASAP7_75t_L     before g_bank\[3\].u_mem.u_ram/wd_in[60] and 1 more
    final        slow   setup     61.0  hold     27.4  capacitance    0  slew    0
    final        fast   setup    134.2  hold      9.8  capacitance    0  slew    0

The new cells were legalised with every old cell locked (418 moved, at most
7.7 um), and 831 nets had pins that changed or moved.

Routing
-------

We first kept the wires of the untouched nets and destroyed only those of
the changed ones. With this OpenROAD, the router's first pass then reported
266,000 violations by 30% of the die and 688,000 at its end, and the run
crashed in its connectivity check after 20 minutes. With the untouched nets'
guides removed as well, so that only the changed nets were left to route, it
reported as many by 30% (266,750), and we stopped it. The kept wires
themselves, read back in a new session, are the trouble. The stage therefore
destroys every signal wire and routes the whole slice again from the guides:
the untouched nets keep those of the flow's global route, and the changed
ones get theirs from the incremental global route. Seven passes took the
markers from 7,920 to none in 55 minutes after pin access, at a peak of 12.7
GB.

Routed afresh, hold at FF came out 2.2 ps under the estimate at repair (9.8
against 12.0 ps), and setup 0.8 ps better. The 12 ps margin thus left 9.8 ps
at sign-off, where 8 was the aim.

Sign-off
--------

``signoff run signoff/peu_slice.toml --only timing,electrical,drc -D base=...
-j 4``, on the kept slice (``build/signoff/e-eco-slice-before``) and on the
ECO's variant (``build/signoff/e-eco-slice``):

.. list-table::
   :header-rows: 1

   * - figure (func mode; bist and tap alike)
     - slice-12
     - after the ECO
   * - setup SS, TT, FF (ps)
     - +60.2, +109.6, +132.5
     - +61.0, +109.3, +132.5
   * - hold SS, TT, FF (ps)
     - +18.1, +10.2, +3.8
     - +27.4, +17.5, +9.8
   * - pins over their capacitance limit, each mode and corner
     - 1 (``_23323_/Y``, 23.8 to 24.0 fF)
     - 0
   * - pins over their slew limit
     - 0
     - 0
   * - clock skew, latency, port skew (ps)
     - 45.7, 225.6, 29.6
     - 46.4, 225.5, 30.3
   * - wire capacitance (pF)
     - 24.54
     - 24.60
   * - DRC markers judged, stock markers (44 of 216 windows)
     - 0, 14,882
     - 0, 14,873
   * - router markers
     - 0
     - 0
   * - design area, utilization
     - 10,296 um2, 54%
     - 10,327 um2, 55%

Every item of timing, electrical and drc passed on the ECO's variant but
one: sign-off asks that the open row ``peu_slice:electrical:capacitance/*``
be removed, since nothing fails under it any more. The shift mode's hold
equals func's. The first run took 62 minutes at 4 threads (``eco.tcl`` 59,
of which detailed routing 58 with 3 of pin access, then the final report
1.5, the GDS and the closing figures 1.5), and a second ``make slice-eco``
on the same inputs reported ``eco: up to date``. Under more load from other
runs, detailed routing alone took 61 minutes in the second.

The closing figures (``flow/common/eco_final.tcl``) fail the stage on any
negative slack or any pin over its limit. Run on slice-12 itself, they
stopped on the capacitance pin::

    Error: eco_final.tcl, 31 eco_final.tcl: the ECO left violations:
    final        slow   setup     60.2  hold     18.1  capacitance    1  slew    0

Not checked
-----------

Only timing, electrical and drc were run. The RTL has changed since slice-12
(the two memory collars are one module now), so checks that compare the
layout with the RTL would not judge the ECO. The DRC deck ran on 44 of the
216 windows. The router never stopped with DRT-1231 here, and once every
wire is destroyed there is nothing left to destroy for it, so the stage
would stop on it with the pin named. The delay-cell fallback was tried only
in a session of its own on slice-12 (it buffered the 413 short endpoints in
one round to the same 12.0 ps, and with the setup guard raised it listed all
413 instead). Repair at sign-off's own parasitics (``ECO_SPEF``) and the
top's round (``make top-eco``) have not been run. Since the two runs, the
stage also sources the route stage's ``PRE_GLOBAL_ROUTE_TCL`` before its
incremental global route, as the top needs. The slice sets none, so its
round is unchanged.

The round on the slice that the top uses
----------------------------------------

From commit 07809fb the slice is handed off from its ECO variant: ``make
slice-views-top`` runs ``slice-eco`` and writes the top's views from its
result, and sign-off reads it by default. Slice-14 rebuilt the slice from
synthesis at 8 threads (its stamps were out of step after stage.py
changed), and gave the same final slack as slice-13 (setup +60.2 ps). Its
ECO round (slice-14-eco) ran at 8 threads with a hold margin of 15 ps, set
from the 2.2 ps that routing took from slice-12's estimate and the 4 to 6
ps that flat timing takes from hold inside a block. From ``eco.rpt``::

    routed       slow   setup     60.2  hold     18.1  capacitance    1  slew    0
    routed       fast   setup    134.4  hold      3.8  capacitance    1  slew    0
    repaired     fast   setup    134.4  hold     15.0  capacitance    0  slew    0
    cells inserted: 1709 (BUFx2_ASAP7_75t_L 1705, BUFx4f_ASAP7_75t_L 2, BUFx6f_ASAP7_75t_L 2)
    nets with changed or moved pins: 3407, all signal nets routed again
    routing violations: 0
    final        slow   setup     63.6  hold     29.3  capacitance    0  slew    0
    final        fast   setup    134.1  hold     11.3  capacitance    0  slew    0

Three more picoseconds of margin took four times the buffers of slice-12's
round, and routing again took 3.7 ps of the estimate. The round took 42
minutes, and the three views 49 s.

The whole sign-off run on it (``signoff run signoff/peu_slice.toml -j 6``,
kept in ``build/views/signoff-slice-14-eco``) passed every check but one:
``electrical`` asked that the capacitance row be removed from
``signoff/pending``, since nothing failed under it. Setup +63.6 ps at SS,
+110.1 at TT, +132.8 at FF; hold +29.3, +20.1 and +11.3 ps; 0 DRC markers
judged, 0 router markers; IR drop 0.42% at 25.5 mW (estimate, resting on
the specification's memory power); coverage 100% of lines and branches;
mutants 28 of 30.

The round again with the current ``eco.tcl``
--------------------------------------------

``eco.tcl`` changed after slice-14-eco (the top's clock-edit hook, the
optional setup repair, and prefixes of their own for the round's delay
cells and nets), so ``make slice-eco`` runs the round again on a rebuild.
It was run once more in a scratch folder on a copy of slice-14's routed
database, at the same 8 threads (``make slice-eco SLICE_ECO_AFTER=
SLICE_WORK=...``, 40 minutes beside the top's route): 1,709 cells
inserted, the same final figures (setup +63.6 ps at SS, hold +29.3 ps at SS
and +11.3 ps at FF), and a netlist (``6_final.v``) and DEF byte for byte
equal to slice-14-eco's. The SPEF differs only in its date line, the GDS in
664 bytes of the same length (its time stamps), and ``6_final.sdc`` in the
order of two lines. The round used no delay cell, so the new names do not
arise in the slice.

The round again in the build folder
-----------------------------------

The build folder's stamp of the round still held the older ``eco.tcl``, so
the first ``make`` of a target below the partition's views (``slice-sdc``)
started the round there. That run was stopped in its route, which had
already emptied the round's results folder. The folder was filled again
from the scratch rerun above, and the round was then run in full by ``make
slice-views-top`` with the flow of commit 4fe176f (unchanged since), at 8
threads beside the top's fourth round (2,449 s, views 45 s). Its results
equal slice-14-eco's: ``6_final.def``, ``6_final.v``, ``6_final.sdc``,
``6_final.odb``, ``1_2_yosys.v``, ``scan_chains.json``, the LEF and the three
Liberty views byte for byte, the SPEF but for its date line and the GDS
record for record with the dates zeroed. The top's stages that read the
partition's LEF and Liberty views found their stamps valid afterwards.
