PEU implementation plan
=======================

The PEU evaluates Chebyshev approximations of degree up to 63 on CKKS
ciphertexts by Paterson-Stockmeyer with eight baby steps. It is one top level
(``peu``) holding eight copies of one hardened partition (``peu_slice``), in
ASAP7 at 1.06 GHz (943.4 ps). Each partition owns four RNS limbs of 28-bit
residues, nine SRAMs and ``MACS`` modular multiply-add units. The top holds
the configuration decoder, the distribution and collection pipelines, the
scheduler, the TAP and the BIST sequencer. What the ports show is specified
in :doc:`interface`.

Partition
---------

Partition ports
~~~~~~~~~~~~~~~

Every partition output is driven by a flip-flop and every input lands on a
flip-flop, so each path between the top and a partition is one
register-to-register hop across the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the partition's eight scan chains
   * - ``op_valid``
     - in
     - 1
     - operand lane beat valid
   * - ``op_user``
     - in
     - 8
     - the beat's ``s_axis_tuser``
   * - ``op_index``
     - in
     - 7
     - beat number inside a configuration packet (0 to 127)
   * - ``op_data``
     - in
     - 56
     - the partition's lane of the beat
   * - ``op_credit``
     - out
     - 1
     - one pulse for each beat taken from the operand buffer
   * - ``res_valid``
     - out
     - 1
     - result word valid
   * - ``res_user``
     - out
     - 8
     - the result's ``m_axis_tuser``
   * - ``res_last``
     - out
     - 1
     - last result of a limb tile
   * - ``res_data``
     - out
     - 56
     - result word
   * - ``res_credit``
     - in
     - 1
     - one pulse for each word that the column's collection stage frees
   * - ``ctl_start``
     - in
     - 1
     - one-cycle pulse that starts a job
   * - ``ctl_kind``
     - in
     - 1
     - 0 linear job, 1 baby-step job
   * - ``ctl_limbs``
     - in
     - 2
     - limbs - 1
   * - ``ctl_tiles``
     - in
     - 8
     - tiles - 1
   * - ``sts_busy``
     - out
     - 1
     - a job is active in the partition
   * - ``sts_done``
     - out
     - 1
     - one-cycle pulse when the job's last result has left on ``res_``
   * - ``sts_tag_error``
     - out
     - 1
     - one-cycle pulse for each beat whose tag was not the expected one
   * - ``sts_parity_error``
     - out
     - 1
     - one-cycle pulse for each memory read with bad parity
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts March C- on the nine memories
   * - ``bist_done``
     - out
     - 1
     - 0 from ``bist_start`` to the end of the run, 1 after; 0 in reset
   * - ``bist_fail``
     - out
     - 9
     - one bit per memory (0 to 7 basis T1 to T8, 8 scalars); 1 in reset, cleared at start

The operand buffer holds ``OP_BUFFER_DEPTH`` (16) beats, and the decoder
starts with that many credits for each partition. Configuration beats
(``op_user[7:6]`` = 10) are written into the partition's registers and the
scalar memory by type and ``op_index``. PROGRAM, SETTINGS and COMMIT beats
never reach the partitions. The partition starts with ``RES_CREDITS`` (4)
credits for its column's collection stage.

The partition knows nothing of the scheduler. It runs one job at a time:
``ctl_start`` with the kind, limbs and tiles, then the operand beats, then
the results, then ``sts_done``.

Baby-step job
~~~~~~~~~~~~~

For limb l and position p the partition computes eight sums S_i[p] on both
components. The loop order is position-major: for each p, for each j from 1
to 8, for each i from 0 to 7, one cycle reads bank j at address p and the
scalar memory at address 64l + 8(j - 1) + i. MAC 0 takes c0 and MAC 1 takes
c1. Each MAC accumulates into an eight-entry ring indexed by i. The product
for j = 1 starts the sum (with k(l, i) on c0, 0 on c1), and the one for j =
8 completes it and writes it to the result buffer.

A position takes 64 cycles and starts only when its eight basis words are in
the banks and the result buffer has eight entries that no started position
has reserved. Bank j is read in cycles 8(j - 1) to 8(j - 1) + 7 of each
position. The next tile's word T_j[p] is written in any cycle when bank j is
not read, once the eighth read of the old word has been issued.

Linear job
~~~~~~~~~~

Each position takes 2 cycles: x1[p] and x2[p] come from the operand buffer
straight to the MACs, with a1' and a2' from the step registers of the limb.
The product of x1 starts the sum (with k on c0), and the product of x2
completes it. A position starts when both beats are in the buffer and one
result entry is unreserved.

MAC pipeline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - bank and scalar memory read, 8:1 bank select, registered
   * - 1
     - operand registers, parity check beside the path
   * - 2 to 5
     - 28 x 28 multiply
   * - 6 to 9
     - two 17-bit Montgomery reduction steps and the final subtraction
   * - 10
     - modular accumulate into the ring (one cycle)

A product accumulates 11 cycles after its bank read, within the scheduler's
limit of 12. With one MAC the word is read once for each c0 and c1 pair, the
ring is 16 deep, and the c1 product accumulates at 12 cycles.

Reduction
~~~~~~~~~

With q = c * 2^17 + 1, one step maps x to ((x + m) >> 17) + m * c, where m =
2^17 - (x mod 2^17). This m lies in 1 to 2^17 and is congruent to -x, so the
step needs no test for a zero low part. Two steps take a product below 2^56
to a value below 2q that is congruent to x * 2^-34. A conditional subtraction of q ends it. Scalars
are therefore given in Montgomery form (a' = a * 2^34 mod q).

Memories
~~~~~~~~

Each partition has eight ``fakeram_256x64`` (T1 to T8) and one
``fakeram7_256x32`` (scalars), each behind a wrapper with a BIST collar. A
basis word holds c0 in bits 27:0, c1 in bits 55:28 and odd parity for each
7-bit group in bits 63:56. A scalar word holds the residue in bits 27:0 and
four parity bits in bits 31:28.

The March C- controller drives all nine collars at once: up(w0), up(r0, w1),
up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with all-zero and all-one
words, 2,560 operations.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every path between the top and a partition starts on a flip-flop of one
level and ends on a flip-flop of the other. The top's flip-flops sit on the
spine beside the partition's port edge, so such a path crosses at most about
40 um of spine plus the partition's own distance to its register. In flat
timing it must fit into the period less the setup uncertainty and the skew
between the levels, which the top keeps under 30 ps by balancing its
flip-flops to the partition's insertion delay::

    943.4 - 28 - 30 = 885.4 ps

Each level gets half of that, 442.7 ps, for its own part of the path. The
delay that a level's SDC puts on the port is what lies outside the level, the
period less the uncertainty less the level's own half::

    943.4 - 28 - 442.7 = 472.7 ps   (50.1% of the period)

The top must put the same figure on its side of the partition ports, so that
when both levels meet their own constraints the flat path meets 885.4 ps. The
minimum delays are 0, so hold is checked against an input that changes right
at the clock edge, as at the top's own ports.

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside (max)
     - min
   * - inputs: ``op_*``, ``res_credit``, ``ctl_*``, ``bist_start``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - 472.7 ps
     - 0
   * - outputs: ``op_credit``, ``res_*``, ``sts_*``, ``bist_done``, ``bist_fail``
     - 472.7 ps
     - 0
   * - ``scan_out``
     - 236.9 ps
     - 0

A negative-level lockup latch launches ``scan_out`` at the falling edge, so
its path has half a period, and the same split of the half period gives
(471.7 - 28 + 30) / 2 = 236.9 ps. In the shift mode the rule gives 5,001 ps
and 2,501 ps on the 10 ns clock.

The SDC models the top's side with a BUFx2 on every input, a BUFx4 (a leaf
buffer of the top's tree) on ``clk``, and 8 fF on every output, which is 40 um
of M5 at 0.17 fF/um and a flip-flop pin. The timing views that the top reads
must be written without the driving cells, since the timing model would
otherwise count the clock driver into every arc.

For example, in the first placed slice (ideal clock, SS) the worst input
path, ``op_valid`` through its port buffer to the operand buffer, takes 93 ps
of its 442.7 ps, and the worst output path, ``sts_busy`` from its register,
231 ps.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a rectangle with all its ports on the south edge, which
faces the spine, and its nine memories in one row along the north edge.

The outline is set from the first placement, so that standard cells, taps and
memories fill 52% of the core as ``report_design_area`` counts them. The
placed slice with one MAC holds 9,825 um2, of which 5,969 um2 are memories,
so the core needs about 18,900 um2. With two rows of margin on every side and the
die 1.5 times wider than tall:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 170.478 x 112.860 um
   * - core
     - 169.398 x 111.780 um (414 rows of 0.27 um, 3,137 sites)
   * - utilization at placement
     - 51.9%
   * - memory pin channels
     - 5.46 um, five of them

The row count is chosen so that the core's north edge less one memory
height falls on the M4 track grid, since the memory pins are on M4 and the
row is flush with that edge. ``flow/slice/outline.py`` derives the outline
from a placed database. A change of the RTL that moves the utilization out
of 52 +/- 0.5% calls for a new outline, and the top follows it. The first
estimate, about 186 x 124 um, came before the first synthesis and the choice
of one MAC.

.. list-table:: memory row, west to east
   :header-rows: 1

   * - memory
     - orientation
     - pins face
   * - T1
     - MY
     - channel 1
   * - T2
     - R0
     - channel 1
   * - T3
     - MY
     - channel 2
   * - T4
     - R0
     - channel 2
   * - scalars
     - R0
     - channel 3
   * - T5
     - MY
     - channel 4
   * - T6
     - R0
     - channel 4
   * - T7
     - MY
     - channel 5
   * - T8
     - R0
     - channel 5

Each fakeram has all its pins on its west edge, so the T banks go in
mirrored pairs whose pin edges share a channel, and the backs of the pairs
abut. The scalar memory sits in the middle, over the MAC that reads it on
every cycle, with a channel of its own. The row is flush with the west,
north and east edges of the core, so no short row of cells forms beside a
memory where it would get no tap. Each channel row is 3.46 um wide inside
the 1 um row halos and carries a tap at each end.

The channels are narrower than the 9 um that the plan first expected.
Global routing of the first placement, with the clock routed as a signal,
ended without overflow on any layer (M2 23%, M3 18%, M4 11%, M5 3%, M6 12%),
so the row of nine stays. Detailed routing confirmed it: with the memories
clocked ahead of their registers (see "Partition clock tree") no hold buffer
stands in front of a memory pin, and the routed slice has no marker. Had the
channels failed, the scalar memory would have left the row for a place
beside the MAC, widening the four channels of the T banks to 8.9 um.

.. list-table:: pins, all on the south edge on M5, west to east
   :header-rows: 1

   * - stretch
     - pins
   * - from the west edge to 30 um west of the middle
     - ``op_valid``, ``op_user``, ``op_index``, ``op_data``, ``op_credit``
   * - west of the clock
     - ``ctl_*``, ``sts_*``, ``rst_n``
   * - middle
     - ``clk``, at x = 85.26 um
   * - east of the clock
     - ``bist_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - from 30 um east of the middle to the east edge
     - ``res_credit``, ``res_valid``, ``res_last``, ``res_user``, ``res_data``

The operand lane arrives from the west end of the spine and the results
leave towards the east, so the lanes take the outer stretches. Each group is
spread evenly over its stretch in bus order, 0.7 to 1.5 um apart.

The power grid has M1 and M2 rails on every row, M5 straps (0.12 um wide)
and M6 straps (0.288 um wide), both pairs every 5.4 um. Every M6 strap is a
supply pin, which the top joins from M7. The memories' M4 supply stripes are
joined to the M5 straps that cross them. A rail between two straps carries
the current of 5.4 um of its row: at 40 mW for the whole partition that is
about 0.7 uA per um of row, and the rail's own drop stays in the microvolts,
so the partition's share of the static drop (0.5%) is spent in the straps,
vias and pins, where sign-off measures it.

The eight scan chains are cut from the placed scan flip-flops in columns of
equal count from west to east. Chain k runs up the west half of column k and
down its east half, row by row, and ends on a DLLx1 lockup latch on the last
flip-flop's clock, followed by the port buffer that drives ``scan_out[k]``.
The chains are equal to one flip-flop (696 and 697 in the first placement),
and the flow writes their order to ``scan_chains.json`` in its results.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The tree is built by the flow's tree builder from BUFx12 alone, with its
wires estimated on M5, and the memories are left out of it. Their clock pins
are taken off the clock net before the tree is built and hung afterwards on
a branch of their own (``flow/common/cts_post.tcl``): a root buffer below the
middle of the memory row and a buffer for each memory at the mouth of its pin
channel, which drives the wire up the channel to the pin at the top of the
memory.

The branch exists for hold. A fakeram needs 50 ps of hold on every input at
every corner, and a scan flip-flop at FF gives about 33 ps from its clock to
its output, so a memory clocked with its registers misses hold on every input
by about 25 ps, and by far more where the memory's own pin load delays its
leaf. The memories are therefore clocked ahead of the registers. The root
buffer joins the register tree at the net that brings every memory at least
35 ps (at FF) ahead of the registers' mean clock arrival, or, failing that,
at the earliest net of the tree. In the built slice the memories are clocked
21 to 33 ps ahead of the registers at FF, no memory input needs a hold
buffer, and the paths into the memories keep at least 100 ps at SS before
repair. The read paths out of the memories gain the same time, so the 8:1
bank select has more of its cycle.

After the tree the constraints are read again, so that the port budgets count
from the registers' mean arrival, and both corners are repaired together
with a hold margin of 10 ps. That covers the 4 to 6 ps by which hold inside a
partition reads worse in flat timing across the hierarchy than at the
partition's own sign-off. The flow's own mode leaves ``scan_en`` and
``test_mode`` free so that the scan hops get hold repair, and most of the hold
buffers are on those hops.

The timing views for the top (``make slice-views-top``) are written from the
final database with its extracted parasitics, one corner to an OpenROAD
session, from the constraints' view mode, which is the flow's mode without the
driving cells: with a driver on ``clk`` the model would add its delay to every
arc, and with several corners loaded the fast view would get the slow
clock-to-output.

Top
---

The decoder sits at the west end behind the input register. The
distribution pipeline carries each lane east with one register stage per
partition column, and drops a column's two lanes there. The collection
pipeline carries the result lanes east to the output register below the
keep-out. Both keep credits, so no ready signal crosses more than one stage.

Top floorplan
~~~~~~~~~~~~~

The top is a rectangle with the partitions in two rows of four, one on
either side of a horizontal spine that holds the top's own logic. A west
strip holds the operand input registers and an east column the result
output registers, below the keep-out of the thermal sensor and process
monitor. Every size follows from the partition outline of "Partition
floorplan" (170.478 x 112.860 um), so a new outline moves the top with it
(``flow/top/config.mk`` reads it from the partition's abstract).

.. list-table::
   :header-rows: 1

   * - item
     - size
     - set by
   * - west strip
     - 12 um
     - the operand input registers beside the 459 operand pins
   * - partition columns
     - 4 x 170.478 um
     - the partition outline
   * - channels
     - 10 um (10.002 um as placed)
     - the clock trunk in the centre channel; plain channels may be 12 um at most
   * - east column
     - 48 um
     - the result output registers beside the 459 result pins
   * - spine
     - 40.23 um (149 rows)
     - the two streams, below
   * - margin
     - 0.27 um on every side
     - keeps the outer cell rails inside the die

The core is 12 + 4 x 170.478 + 3 x 10 + 48 = 771.912 um wide, rounded up to
whole sites (0.054 um) to 771.930 um, and 2 x 112.860 + 40.230 = 265.950 um
high. With the margin the die is 772.470 x 266.490 um. The first estimate of
the plan, about 834 x 288 um, rested on the first estimate of the partition.

The slices are placed by ``flow/top/slices.tcl``, which finds the eight
``peu_slice`` instances by query. ``u_slice0`` to ``u_slice3`` form the north
row in R0, and ``u_slice4`` to ``u_slice7`` the south row in MX, so that
every slice's ports face the spine. ``u_slice k`` and ``u_slice k+4`` share
column k. ``place_macro`` snaps each slice so that its M5 pins lie on the
top's tracks, which moves the columns by a few nm (channels of 10.002 um).

Spine
^^^^^

The distribution pipeline carries the operand lanes east and drops two at
each column, and the collection pipeline carries the result lanes east to
the output register, so a cut through the spine meets at most eight lanes
of 56 bits in one direction or the other, plus their tags and credits:
about 560 signals. The spine's 40.23 um hold 2,510 horizontal tracks on M2,
M4 and M6 (1,043, 838 and 629), of which the global router counts three
quarters, so the streams need about 30% of the spine's horizontal capacity
and leave the rest to the top's own nets, the scan chains and the power
grid. The global route of the first placement (run record "First placement
of the top") found at most 891 nets across any cut of the spine, 36% of its
horizontal tracks, with the scheduler's and the decoder's own wiring on top
of the streams, and no overflow.

Keep-out
^^^^^^^^

The keep-out is the 40 x 40 um square at the north-east corner of the die
(x 732.47 to 772.47 um, y 226.49 to 266.49 um). ``flow/top/keepout.tcl``
removes the cell rows there, puts a hard placement blockage on it and an
obstruction on each of M1 to M7, which the power grid and the routers both
respect. M8 and M9 cross it.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - ``s_axis_*`` (459)
     - west
     - M4
     - spread over the whole edge, 0.57 um apart; ``tuser``, ``tlast``, ``tvalid`` and ``tready`` level with the spine
   * - ``m_axis_*`` (459)
     - east
     - M4
     - spread from the south corner to the keep-out, 0.48 um apart; the control pins at the middle
   * - scan pins of column k
     - south, the mouth west of column k (column 3: the east column)
     - M7
     - ``scan_in`` and ``scan_out`` of chain k and of the chains of ``u_slice k`` and ``u_slice k+4`` (34 pins)
   * - ``cmd_*`` (66)
     - south, centre channel
     - M5 and M7
     - west of ``clk``, below the scheduler
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``test_mode``, ``cpl_*`` (25)
     - south, centre channel
     - M5 and M7
     - east of ``clk``
   * - ``clk``, ``rst_n``
     - south, centre channel
     - M7
     - in the middle of the centre channel's mouth (x 363.2 to 373.2 um)

South pins stand only where no slice is above them: in the mouths of the
west strip, the three channels and the east column. Under a south slice the
partition blocks M2 to M6, so a pin there can only run north on M7, and
the buffer that repair puts next to it lands in the nearest channel. In
top-12 those sideways steps overflowed M6 in 228 global routing cells. The
pins are placed after the power grid, on tracks clear of the M5 and M7
straps, by ``flow/top/pins.tcl``.

Note that the global router closes the top routing layer over a macro whose
obstructions reach the layer below it. It is therefore given M8 with no
capacity as its top layer (``flow/top/fastroute.tcl``), so that M7 stays open
over the slices and no signal uses M8.

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - layer
     - strap width
     - pitch (same net)
     - where
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - cell rows
   * - M5
     - 0.12 um
     - 5.4 um
     - spine, strip, channels and east column
   * - M6
     - 0.288 um
     - 5.4 um
     - as M5
   * - M7
     - 0.544 um
     - 10.8 um
     - everywhere but the keep-out; joins the slices' M6 supply pins
   * - M8, M9
     - 1.6 um
     - 8 um
     - everywhere

The slices' supply pins are their M6 straps, which the top's M7 straps
cross. The V6 and V7 cuts need 45 nm of space and V8 cuts 57 nm, so the via
arrays between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 um
and those between M8 and M9 0.114 um. Supply enters from a 50 um array of
bumps, 15 x 5 on the final die, alternating VDD and VSS like a chessboard, each with a 16 um
pad. Each pad lands on the two M9 straps of its own net that cross it, and
sign-off feeds each net at points 4 um apart on those straps inside the pad
(``flow/top/bumps.py`` writes them into ``signoff/peu.toml``).

Clock
^^^^^

The ``clk`` pin sits at the mouth of the centre channel. The trunk runs north
in that channel to the middle of the spine, and from there along the spine's
centre line: to the middles of the west and east halves, and from each to
the two column taps above the middles of the slice columns, so that all eight
slice clock pins are reached over equal lengths. Each tap drives three
nets: the clock pins of its column's two slices through a buffer of their
own, the top's ungated flip-flops nearest to it, and the clock gates nearest
to it (``flow/top/clock_trunk.tcl``). The tree builder builds the last two
and every gated net below them.

A clock gate is copied into each column of its registers and then into
parts of at most 48 registers, each copy beside its part. Without that, one
gate of the operand distribution drove registers beside all eight slices,
and they saw the clock 430 ps after their neighbours at FF, which no delay
on a shared net can balance. And the gate above the 900 stream input
registers saw the clock 300 ps before them, too early for its enable, which
comes from an input port within its 470 ps budget. The ``scan_out``
buffers, which drive the wire from the spine down to their pins at the
mouths, are BUFx12f, since the sign-off modes hold them to the port
budget at the core clock.

A slice's registers see the clock its insertion delay after its clock pin
(read from the slice's slow Liberty view). The top's flip-flops fall into
groups, one for each column's ungated registers and one for each clock
gate. Every group talks to every other (operands fan out from the west
strip, results gather at the east column, and the scan chains run through
all of them), so ``flow/top/clock_balance.tcl`` brings them all, and the
slices, to one target: the latest of their mean latencies at the slow
corner. Delay buffers go ahead of a slice pair, a column's register tree
or a gate's clock pin, in a few passes that each measure every group and
then add what each lacks. On the placed top the groups then lie within
25 ps of each other at about 800 ps. What remains is the spread inside a
group, a few ps on most scan hops, which hold repair covers. The test clock
mux's 92 TAP flip-flops are left out, because in function they run on
``tck``.

Scan at the top
^^^^^^^^^^^^^^^

All 68 chains shift together, so each holds L flops, the mean over all of
them. With 8 x 8 slice chains of 696 or 697 flops and the top's own flops,
chains 0 to 3 hold L top flops each, and chain 4 + 8k + i runs through
``u_slice k``'s chain i and then through a segment of top flops that makes
up the rest of L, to ``scan_out[4 + 8k + i]``. ``flow/top/scan_stitch.tcl``
stitches them after global placement. The top's flops are cut into four
column groups from west to east, each read in a serpentine of rows and cut
into the north slice's eight segments, the own chain and the south slice's
eight segments. A negative-level lockup latch (DLLx1) sits wherever a chain
changes clock branch (the west or east half of the trunk, or the TAP's clock
behind the test clock mux) and at the end of every chain, where it leaves
the block. A synchroniser's first stage is always followed in its chain by
its second stage, so it feeds that flop alone.

Test
----

Every flip-flop is on a scan chain, with eight chains in each partition
and four at the top. All but 95 of them are scan flip-flops (SDFH,
inverting). The TAP's 89 flip-flops and the six stages of the three reset
synchronisers need an asynchronous reset, which no ASAP7 scan flop has, so
they are DFFASRHQNx1 behind ``peu_scan_async_flop``, whose reset is held off
while ``test_mode`` is 1. The stitch takes only SDFH cells, so these 95 join
the chains in the top's fourth ECO round (``flow/top/eco_scan.tcl``). An
AO21 in front of each D forms the scan mux, D = (``scan_en`` and SI) or the
old D, which is 0 while ``scan_en`` is 1. The flops go into chain links in
runs of up to seven neighbours, each run with a lockup latch at both ends,
and no chain grows past the longest one (795 flops), so the shift takes as
many cycles as before. Every clock gate is an ICG behind
``peu_clock_gate``, with its test enable on ``scan_en`` and the pipelined
reset ORed into its enable. The TAP's flip-flops take their clock from
``peu_clock_mux``, which selects ``clk`` when ``test_mode`` is 1.
