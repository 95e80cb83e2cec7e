Closing the top's sign-off misses
=================================

Top-19's sign-off run (``signoff.rst``) left five kinds of miss at the top:
unclocked clock gate clones, setup at the stream output's gate enables,
hold of a few ps, 19 slews and the ``scan_out`` chain-end latches; and flat
timing across both levels failed. This record follows the runs that took
them on: two trials of the clock tree stage (top-20a and top-20b, stopped)
and top-21. Every run starts from top-19's placement (the stages before the
tree are unchanged and were not run again), at 8 threads. Figures at the
tree and at global route come from the stage logs and from OpenROAD
sessions on the stage's database (placement or global-route parasitics,
SS, func mode); routed figures come from sign-off.

The gate clones
---------------

Top-19's five gates without a clock came from timing repair, not from the
tree builder: ``repair_timing``'s clone move copies a gate and splits its
loads, and the copies of ICG cells kept their ``CLK`` pin unconnected. The
reconnection that ``clock_balance.tcl`` gained after top-19 runs before
that repair, so it found none (top-20a: "0 cloned clock gates given their
original's clock"). In top-20a the same move copied the trunk buffer
``clock_latches_0`` and hung the 17 end latches of column 0 on the copy,
past the delay chain that the balance had put in front of them: their
falling edge came at 503 ps against a target of 809 ps. The clock tree and
route stages now run timing repair with ``SKIP_GATE_CLONING=1``.

The stream output's gate enables
--------------------------------

In top-19 the gate copies of ``u_stream_output.u_register`` missed their
enable's setup by up to 19.2 ps at SS. The enable comes from
``m_axis_tready`` with its 470 ps budget, through four gates and three
wire buffers to the copies, while each copy saw the clock 88 ps before its
registers, behind a tree of two levels::

    474 ps  gate copy CLK (capture, early)
    643 ps  port reference register (launch of m_axis_tready, late)
    -46 ps  ICGx1 enable setup, -28 ps uncertainty

The registers behind those gates launch to their ports with 210 ps to
spare, and the port budgets count from the mean of the port registers'
clock, of which the stream output's main register is about 30%.
``flow/top/clock_trunk.tcl`` now lets the gates named in
``TOP_DIRECT_GATES`` drive their registers themselves, with no tree below
them, and ``flow/top/clock_balance.tcl`` balances the gates in
``TOP_LATE_GATES`` an offset after the common target.

* Top-20a used ICGx8DC in parts of 32 registers. Its enable setup at SS is
  85 ps against 46 ps for ICGx1, which took back what the shorter clock
  path gave: -64.9 ps at the tree.
* Top-20b used ICGx5 (46 ps setup) in parts of 16 registers with a 20 ps
  offset: +17.9 ps at the tree, and after repair at global route -23.5 ps
  at the stream output's main gate and -36.5 ps at the stream input's skid
  gate, whose enable comes from ``s_axis_tvalid``. Top-19 stood at
  -40.8 ps at the same point and came out at -19.2 ps routed.
* Top-21 puts the stream input's skid gate among the direct gates too and
  raises the offset of the stream output's two gates to 30 ps.

The end latches
---------------

Each chain's end latch was clocked like the flop before it, often deep in
a gate's tree. Its falling edge came 74 ps after the port registers' mean
(limit 47 ps) and its clock pin saw 114 ps of slew at TT (limit 60 ps),
and its ``scan_out`` missed the output budget by 7.0 ps. The 68 end
latches now hang on one clock net for each column from the tap
(``clock_latches_N``), which the balance delays until their falling edge
meets the target. The delay buffers pass the falling edge more slowly
(about 30 ps against 25 ps), so each item's step is taken from what its
own buffers gave in the pass before. Top-20a, on 25 ps a buffer, ended the
latches 42 to 69 ps after the target; top-20b ended them 6 to 14 ps after
it (784 to 791 ps against 777 ps).

The balance itself
------------------

Three more trials of the tree stage on top-21's settings were stopped in
the stage, each on a fault in ``flow/top/clock_balance.tcl`` that its log
showed:

* With a step learned from each item's own buffers, one item ran away in
  the second pass (spread 589.7 ps); its latency had moved with the
  buffers of its neighbours on the same leaf net.
* With that step bounded and 85% of the difference made up in the first
  pass, 13 copies of the direct gates ended 31 to 37 ps past their goal;
  with 60%, 40 other gates ended 33 to 41 ps past it. A chain stands at
  the item's pin, so its first buffer takes the slow edge of the wire that
  the tree's leaf drove (80.2 ps against a step of 25 ps, at a copy of the
  stream output's main gate), and a buffer can't be taken out again.
* The SDC was read before the balance, so the port budgets counted from a
  register picked by its arrival before the delay buffers went in.

Top-21's balance gives each item that needs more than a step a single
buffer in the first pass and counts the rest from what that buffer gave,
with fixed steps of 25 ps rising and 30 ps falling; it ended all 356
items within 30 ps of their goals (spread 56.6 ps with the 30 ps offset of
the stream output's gates, the latches 784 to 791 ps against 777 ps). The
constraints are read again after the balance.

Hold and slew margins
---------------------

Top-19's hold was +8.0 ps after repair at global route and -8.2 ps after
extraction, and 19 slews passed the 320 ps limit at SS (381 ps at most),
with repair at margins of 8 ps and 10%. Top-20a repaired at a margin of
20 ps and inserted 18,658 hold buffers at the tree; top-20b at 15 ps
inserted 810 there and 582 at global route, where hold stood at +15.0 ps.
What made top-20a's count twenty times larger (its cloned latch buffer,
its gates, or the margin) was not looked into. Top-21 repairs at 20 ps,
with a slew margin of 25%.

Flat timing against sign-off's port budgets
-------------------------------------------

Flat timing of top-19 first took the port budgets' mean clock arrival over
every register of both levels (691 ps at SS), where sign-off, which reads
the slices as macros, takes it over the top's own registers (600 ps).
``scripts/flat_timing.tcl`` now leaves the slices' registers out of that
mean while the SDC is read. On top-19's final netlists setup is then
-19.1 ps at SS, the same path and figure as sign-off's, and hold is
-41.7 ps at SS and -37.1 ps at FF from ``scan_in`` into the slices' first
flops, against -3.3 ps and +1.5 ps in sign-off with the slice's Liberty
view. The slices' registers see the clock some 70 ps after the top's in
flat timing: the balance takes a slice's insertion as the mean of the
Liberty view's early and late clock tree paths (126 and 245 ps, so 185 ps),
where the slice's own sign-off puts the mean arrival at its registers at
226 ps, and the view's checks carry no on-chip variation of the slice's
own tree. Top-21's repair gives the slices' clock pins a hold uncertainty
of 53 ps (the clock's 8 ps and 45 ps more) in the flow's SDC; their
inputs have at least 275 ps of setup slack in top-19.
