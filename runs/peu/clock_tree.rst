Clock tree of the top
=====================

Runs top-10 to top-12 took the top from placement through the clock tree
against the slice's routed views (slice-12's views for top-10, slice-13's
from top-11 on). Each run is ``make top-cts`` with ``TOP_CORES`` of 4 to 8,
and the figures come from ``build/flow/peu/logs/asap7/peu/base/4_1_cts.log``
and from ``flow/top/timing.tcl`` on ``4_cts.odb`` (placement parasitics,
propagated clocks, SS).

What went wrong first
---------------------

The first trunk (``flow/top/clock_trunk.tcl``) gave each column one register
net, and the tree builder built it with every gated net behind it. The tree
builder then stopped twice on its own net list (CTS-0056): Tcl list braces
around names with brackets, and the TDO flop's falling-edge clock, whose
inverter the flow clones and renames before the tree is built. With both
fixed, the balance against the slices showed the real fault::

    column 0, 3115 registers, mean latency 771.6 ps, target 604.9 ps
    u_distribution/g_stage[1].u_gate.u_icg/GCLK   113.86   502.30 (FF)
    u_distribution/g_stage[1].data[428]/CLK                810.77 (FF)
    hold: 7,825 endpoints, worst -451 ps; RSZ-0060 after 8,682 buffers

One clock gate of the operand distribution drove registers beside all
eight slices, so its tree crossed the die and its registers saw the clock
430 ps after their neighbours. No delay on a column's net can balance that.

Fixes
-----

- Every clock gate is copied into each column of its registers and then
  into parts of at most 48 registers, each copy beside its part (206
  copies in top-12). The gate above the 900 stream input registers had
  also seen the clock 300 ps before them, and its enable, which comes from
  ``s_axis_tvalid`` within the 470 ps port budget, missed its gating check
  by 103 ps (top-11).
- Each tap drives a register net and a gate net, and the flip-flops are
  grouped by the gate above them. ``flow/top/clock_balance.tcl`` measures
  every group, the slices' pins plus their insertion delay, and adds delay
  buffers ahead of each group in a few passes until all meet the latest.
- The ``scan_out`` buffers, which drive 130 um of wire from the spine down
  to their pins, are BUFx12f, since 30 ports missed their budget by up to
  92 ps with BUFx2 (top-11, func, SS).

.. list-table::
   :header-rows: 1

   * - figure
     - top-10 (one tree a column)
     - top-11 (gates copied by column)
     - top-12 (gates in parts of 48)
   * - balance groups
     - 4 columns
     - 136
     - 310
   * - spread of group means after balance, SS (ps)
     - 171 before balance (slices 601, columns 622 to 772)
     - 27
     - 39
   * - target latency, SS (ps)
     - 772
     - 764
     - 751
   * - hold buffers (8 ps margin)
     - stopped at 8,682 (RSZ-0060)
     - 14,549
     - 11,400
   * - setup WNS after repair, flow mode (ps)
     - -346 (``scan_out``)
     - -130.6 (gate enable)
     - -55.1 (``u_stream_output`` data)

Most of the hold buffers sit on scan hops, which the flow mode times with
``scan_en`` free, and on the stream inputs, whose minimum input delay is 0
against the mean clock arrival. The remaining setup misses after the tree
are on the stream output register's data, for global route's repair to
take on.

What was not checked here: hold at FF with routed parasitics, and the
clock-pin slew of the delay chains, which sign-off judges.

Global route of top-12
----------------------

Global routing of the clock-tree database (``make top-route``, 8 threads)
overflowed on M6, by one or two tracks in 228 cells, all on ``scan_in``
and ``scan_out`` nets at the south edge::

    M6   1369373 ... 2 / 0 / 224   (0.25 reduction)
    M6   1072668 ... 2 / 0 / 236   (0.10 reduction at the route stage)
    violation type: Horizontal congestion  srcs: net:scan_in[12]
      comment: capacity:0 usage:1 overflow:1  bbox = (195.51, 11.97) - (196.08, 12.54)

Those ports are M7 pins under the south slices, where the slices block M6,
so a horizontal step next to a pin has no capacity at all, and a smaller
reduction cannot help. The run was then let through with
``-allow_congestion``: its repair after global route fixed 198 slew and 1
capacitance violation (292 buffers, 681 s), and the incremental global
route after that repair stopped after 55 minutes in all::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the top has no routed database from this pass. The likely fix is at the
floorplan: the scan ports go in the channel mouths, or the pins' access is
checked against the M7 tracks that are free of supply straps, so that no
route needs M6 under a slice. Which of the two it is was not settled here.
