Routing the top
===============

Top-12 had its clock tree but no routed database: global routing overflowed
M6 beside the scan ports under the south slices (``clock_tree.rst``). Runs
top-13 to top-15 found the causes at global route, on slice-14's views (the
same layout as slice-13), and top-19 took the fixes to the end on the views
of the slice after its ECO round. Each run is ``make top-route`` or ``make
top-final`` with 6 threads (top-13 to top-15) or 8 (top-16 on). The figures
come from ``4_1_cts.log`` and ``5_1_grt.log`` and from ``flow/top/timing.tcl``
(placement parasitics, SS, func mode).

Scan ports under the slices
---------------------------

In top-12, ``scan_in[15]`` entered at x 202.6 um under ``u_slice5``, and
the buffer that repair put next to it was legalised at x 190.8 um in the
channel. Under a slice M2 to M6 are blocked and M7 runs north only, so the
12 um step sideways had no capacity at all::

    scan_in[15] port 202.624 0.0 M7
    scan_in[15] wire5545 BUFx12_ASAP7_75t_L A 190.782 1.35
    violation type: Horizontal congestion  srcs: net:scan_in[15]
      comment: capacity:0 usage:1 overflow:1

``flow/top/pins.tcl`` now puts south pins only in the mouths of the west
strip, the three channels and the east column: each column's 34 scan pins
at the mouth west of it (column 3 at the east column), and the command
link, the TAP and the completion return on M5 and M7 on either side of
``clk`` and ``rst_n`` in the centre channel. Global routing of top-13 then
ended with no overflow on any layer (13.4% of resources used, M2 30%).

Slew on the gate copies' enable nets
------------------------------------

Timing of top-12's tree database showed 351 pins over their slew limit, up
to 1.25 ns at the scan enable (``SE``) of the clock gate copies of
``u_distribution``. The copies hang on their originals' enable and scan
enable nets, often in other columns, and nothing repaired those nets
between the tree and timing repair. ``flow/top/clock_balance.tcl`` now runs
``repair_design`` after the balance (top-13: 146 buffers in 50 nets) and
before timing repair, which needed 6,890 hold buffers where top-12 needed
11,400.

Pipelines drawn west
--------------------

Top-13's repair at global route left setup at -84.3 ps on the output
register's data (``out_data[8]``). The result beat ran from the collection
stage 2 register of lane 0 at x 316 um to its multiplexer at x 311 um and
from there 420 um east to the output register, while the multiplexer's
select came from column 3's result buffer at x 608 um. Global placement had
drawn both pipelines west, against the plan's one stage for each column:

.. list-table::
   :header-rows: 1

   * - flip-flops (top-13)
     - column
     - x, median (um)
   * - ``u_distribution/g_stage[1]``, ``[2]``, ``[3]``
     - 1, 2, 3
     - 135, 160, 403
   * - ``u_collection/g_stage[1]``, ``[2]``
     - 1, 2
     - 360, 452 (316 to 592)
   * - ``u_collection/g_buffer[0]``
     - 0
     - 321

The first fix (top-14) put each column's stages in a region over the whole
spine beside the column. Global placement keeps every other cell out of a
region, so the scheduler and decoder were left the channels, and with two
regions on the same box it did not converge: overflow stayed at 0.96 and
the wire length grew from 4.8e5 to 2.5e7 um in 3,100 iterations, and we
stopped it. Top-15 gives each column one region of 80 um
(``TOP_PIPELINE_BOX``) in the middle of its spine with all of that column's
stages in it. Placement converged after 18 routability passes, and repair
at global route left -41.7 ps, at the enable of the output register's
clock gate.

.. list-table::
   :header-rows: 1

   * - figure
     - top-12
     - top-13
     - top-15
   * - balance target, spread of group means (ps)
     - 751, 39
     - 708, 30
     - 715, 44
   * - hold buffers at the tree
     - 11,400
     - 6,890
     - 6,184
   * - setup WNS after the tree, flow mode (ps)
     - -55.1
     - -42.9 (``scan_out[27]``)
     - -51.6 (``scan_out[24]``)
   * - global route overflow
     - 224 to 236 (M6)
     - 0
     - 0
   * - setup WNS, violating endpoints after repair at global route (ps)
     - not reached
     - -84.3, 23
     - -41.7, 41

Top-13 and top-15 were stopped in detailed routing to free the cores for
the next run.

The ``scan_out`` ports
----------------------

On placement parasitics, 30 ``scan_out`` ports of top-15 miss their output
budget (25% of the period) by up to 61.6 ps. Each is launched by a
negative-level lockup latch at the end of its chain, and the falling edge
reaches that latch 87 ps later than the rising edge reaches its group's
registers, since the delay buffers of the balance are slower to fall::

    471.7  clock clk (fall edge)
    801.7  clock network delay at scan_chain_24_lockup_end/CLK
     71.0  DLLx2 CLK to Q
     28.2  scan_chain_24_out_buffer (BUFx12f)
     72.5  wire to scan_out[24]
    1383.5 required (703.9 mean rising arrival, 235.9 output delay)

The latch and the port buffer stand in the spine above the port, where
``flow/top/scan_stitch.tcl`` placed them when the ports were under the
slices, so the buffer drives 130 um of wire down the channel. Top-16, on
the views of the slice after its ECO round, again had them among its worst
after the tree (-43.9 ps at ``scan_out[61]``), and we stopped it there.

Top-17 placed the latch and the buffer beside their port in the mouth, so
that the long wire became the latch's input, which has half a cycle to
spare. The tree builder then stopped in its repair of long clock nets, on
a trunk net whose loads are dont_touch::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clock_registers_2/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net clock_tap_2_2_out

Without that repair (``-repair_clock_nets`` left out) the tree was built,
but the balance target rose from 715 to 823 ps and the balance needed 1,917
delay buffers, against 1,030 in top-15: every group is delayed to the
latest, so the whole top would have carried 108 ps more clock latency and
its variation. We went back to the latches in the spine (top-18) and list
the ``scan_out`` budget as open.

A later trial in a scratch folder took top-18's placement, moved the 64
latches and their port buffers to the mouths, legalised them and ran the
trunk script and the tree builder with its repair of long clock nets: it
built the tree without RSZ-3006. So the stop in top-17 does not follow from
the latches' place alone (top-17's whole placement differed, with the
``scan_in`` buffers moved too). The fix to carry into the next run is that
move after placement, ahead of the tree, with the balance and timing
repair then judged at global route.

Detailed routing
----------------

Top-18 reached detailed routing with no global overflow, and the router
stopped after pin access::

    [ERROR DRT-0155] Guide in net cmd_data[16] uses layer M8 (16) that is outside the allowed routing range [M2 (4), M7 (14)] with via access on [M1 (2)].

Seven nets (``cmd_data[1]``, ``[16]``, ``[20]``, ``[63]``, ``scan_in[13]``,
``[24]``, ``[48]``) kept all their pins in the cell of their M7 pin, and the
global router ended each one's via stack on M8, its empty top layer. Those
pieces carry no wire, so ``flow/top/route_layers.tcl`` now takes them off
before the detailed router starts (top-19).

Top-19 then routed clean. The detailed router took 83 minutes at 8
threads (peak 14.3 GB), and the markers went from 15,009 after the first
pass to 1,850, 979 and none over the next three passes. Wire went on M2 to
M7 only (M8 none), 727 mm in all. The final report and the GDS, with the
eight slices' layout merged in, took 9 minutes more, and the target check
on the final database passes (signal wire on M2 to M7, SLVT 0%, 68 chains
within 0.84% of their mean).

.. image:: layout.png

The routed top (top-19): slices in blue, the top's flip-flops in red, and
the south pins in orange in the mouths.

