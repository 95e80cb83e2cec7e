PEU interface
=============

The PEU is seen by the rest of the accelerator through five interfaces: the
operand stream ``s_axis``, the result stream ``m_axis``, the command link
``cmd`` with its completion return ``cpl``, the IEEE 1149.1 TAP, and the scan
ports. This document gives everything that can be observed at those ports and
in the registers behind the TAP, to the level needed to build a testbench
from it. The internal plan is in :doc:`plan`.

All core-side ports are synchronous to ``clk``. The TAP pins are synchronous
to ``tck``, which is asynchronous to ``clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.06 GHz (943.4 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released synchronously inside
   * - ``s_axis_tdata``
     - in
     - 448
     - operand stream data, eight 56-bit lanes
   * - ``s_axis_tuser``
     - in
     - 8
     - beat kind and tag
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a configuration packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - AXI4-Stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - AXI4-Stream ready
   * - ``m_axis_tdata``
     - out
     - 448
     - result stream data, eight 56-bit lanes
   * - ``m_axis_tuser``
     - out
     - 8
     - result kind and tag
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a tile, and every status beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``m_axis_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``cmd_data``
     - out
     - 64
     - command to the multiply and key-switch engine
   * - ``cmd_valid``
     - out
     - 1
     - command valid
   * - ``cmd_ready``
     - in
     - 1
     - command ready
   * - ``cpl_data``
     - in
     - 16
     - completion from the engine
   * - ``cpl_valid``
     - in
     - 1
     - completion valid
   * - ``cpl_ready``
     - out
     - 1
     - completion ready
   * - ``tck``
     - in
     - 1
     - TAP clock, 50 MHz
   * - ``tms``
     - in
     - 1
     - TAP mode select
   * - ``tdi``
     - in
     - 1
     - TAP data in
   * - ``tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - scan test mode, 0 in function
   * - ``scan_in``
     - in
     - 68
     - scan chain inputs
   * - ``scan_out``
     - out
     - 68
     - scan chain outputs

Every handshake follows AXI4-Stream rules: a transfer happens on a rising
edge of ``clk`` where valid and ready are both 1, and a source never waits
for ready before asserting valid. Once valid is 1 the data is held until the
transfer.

Lane k of each 448-bit stream is bits 56k+55 to 56k, and belongs to
partition k. In a residue word, bits 27:0 hold the c0 residue and bits 55:28
the c1 residue.

Arithmetic
----------

Each partition serves four local limbs (l = 0 to 3), each with its own
modulus q_l, where q = 1 mod 2^17 and 2^27 < q < 2^28. Write
q = c * 2^17 + 1 (c has 11 bits).

Every scalar that multiplies a residue (the baby-step scalars a and the
linear-step scalars a1 and a2) is given in Montgomery form, as
a' = a * 2^34 mod q. The product of a residue x and a scalar a' is
``mulred(x, a') = x * a' * 2^-34 mod q = x * a mod q``, computed by two
reduction steps of 17 bits that use the form of q. Constants k are plain
residues. Every sum is reduced below q after each addition, so every result
residue is below q. Configuration values (q, a', k) must be below q (k and
a') and must satisfy the rule above (q). Other values give unspecified
results. Operand residues may take any 28-bit value.

Operand stream
--------------

``s_axis_tuser`` gives the kind of each beat.

.. list-table::
   :header-rows: 1

   * - tuser[7:6]
     - kind
     - tuser[5:0]
   * - 00
     - tile word
     - [5:3] basis power index j - 1 (T1 to T8), [2] 0, [1:0] limb
   * - 01
     - linear operand
     - [5:3] 0, [2] operand (0 = x1, 1 = x2), [1:0] limb
   * - 10
     - configuration
     - [5:0] packet type
   * - 11
     - reserved
     - dropped, sets error BAD_BEAT

Tile words and linear operands are accepted only for a job that the
scheduler has announced with a FETCH command, and only as many as that job
takes. Any other data beat is accepted and dropped, and sets error STRAY.
Inside a job, a data beat of the other kind is taken as the job's next beat
and sets TILE_TAG.
``tlast`` is read only on configuration beats.

Tile beat order
~~~~~~~~~~~~~~~

A baby-step job takes ``tiles * limbs`` limb tiles, in the order tile t
outer, limb l inner. Each limb tile is 2,048 beats in position-major order:
T1[p], T2[p], ..., T8[p] for p = 0, then the same for p = 1, up to p = 255.
The tag of each beat (j - 1 and l) is compared with the one that the
partition expects. A mismatch sets error TILE_TAG, and the beat is used as
the word that was expected.

A linear job takes ``tiles * limbs`` limb tiles in the same order, each 512
beats: x1[p], x2[p] for p = 0 to 255. The operand bit and limb are checked in
the same way.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a run of beats of kind 10 with one packet type,
ended by ``tlast``. Beat b of the packet carries lane k for partition k,
with two 28-bit values: value 2b in bits 27:0 and value 2b + 1 in bits 55:28.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - beats
     - contents per partition
   * - 0x01
     - MODULI
     - 2
     - value n is q_n, n = 0 to 3
   * - 0x02
     - CONSTANTS
     - 16
     - value n is k for limb n / 8, sum n mod 8
   * - 0x03
     - SCALARS
     - 128
     - value n is a' for limb n / 64, basis power j = (n / 8) mod 8 + 1, sum i = n mod 8
   * - 0x04
     - STEP
     - 6
     - value 3l is k, 3l + 1 is a1', 3l + 2 is a2', for limb l
   * - 0x10
     - PROGRAM
     - 3
     - the scheduler program, below; lanes are not split
   * - 0x11
     - SETTINGS
     - 1
     - lane 0: [1:0] limbs - 1, [9:2] tiles - 1; other bits ignored
   * - 0x3F
     - COMMIT
     - 1
     - payload ignored; permits one partition job

A packet shorter than its size writes the values that it carries, and the
rest keep their old contents. Beats past the size are accepted and dropped.
A packet of any other type is accepted and dropped, and sets error BAD_BEAT.
A SCALARS packet of 128 or more beats marks the scalars valid. The scalars
are marked invalid by ``rst_n`` and by every memory BIST run, because the
March test overwrites the scalar memory.

The PROGRAM packet carries 14 instructions of 32 bits in each beat,
instruction n in bits 32(n mod 14) + 31 to 32(n mod 14) of beat n / 14, up
to 32 instructions (a third beat holds instructions 28 to 31 in its low 128
bits). The program starts at instruction 0 on the cycle after the last beat
is accepted. Instructions that the packet does not carry read as END. A
program with no END ends after instruction 31, as at END.

SETTINGS applies to every later job. Its reset value is one limb and one
tile.

Holding rules
~~~~~~~~~~~~~

The decoder decides at the first beat of each packet. It holds the beat,
with ``s_axis_tready`` low, while the packet may not yet take effect:

.. list-table::
   :header-rows: 1

   * - packet
     - held while
   * - MODULI, CONSTANTS, SCALARS, STEP, COMMIT
     - a partition job is active, a permit is pending, or a BIST run is active
   * - PROGRAM, SETTINGS
     - a program is running, or a BIST run is active

A program runs from the cycle after the last beat of its PROGRAM packet
until its status beat has been transferred on ``m_axis``. A permit is
pending from the acceptance of the COMMIT packet's first beat until the
scheduler starts the job that uses it, or until a status beat clears it as
described below. Each COMMIT permits one job, so the
configuration of a job is always complete before the job starts and never
changes while it runs. A job is active from its FETCH command until its last
result beat has left on ``m_axis``. Once the first beat is accepted, the
rest of the packet is taken as fast as the partitions accept it. Data beats
are never held by these rules.

A program that reaches END has used one COMMIT for each of its jobs, so its
status beat leaves a pending permit in place for the next program. A
program that stops on an error may leave its permit unused. Its status beat
clears a permit whose COMMIT's first beat was accepted on ``s_axis`` in or before the
cycle in which the status beat is transferred on ``m_axis``, so no job
starts on a COMMIT sent for a failed program. A COMMIT accepted after that
cycle stands. The source cannot see the status beat, so after an error stop
the host cannot tell from the ports whether a COMMIT sent ahead for the next
program stands. It recovers with a core reset, which also clears the sticky
error bits.

The source must therefore send, for each job in program order: the job's
configuration packets ending with COMMIT, then, after the job's FETCH
command, the job's operands. It may send the next job's configuration only
after the last operand of the current job. A source that sends configuration
ahead of an active job's operands deadlocks the stream.

Scheduler program
-----------------

The scheduler keeps a table of 32 ciphertext slots. Each slot has a ready
bit, a level (5 bits), a scale (6 bits), a count of outstanding readers and
a pending-write bit. The program names slots by number. The ciphertexts
themselves live in the accelerator's scratchpad. The slot numbers are passed
to the engine and the operand source in the commands.

Instruction format:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode
   * - 27:23
     - dst, the slot written
   * - 22:18
     - a, the first source slot
   * - 17:13
     - b, the second source slot
   * - 12:11
     - zero
   * - 10:6
     - level (SET)
   * - 5:0
     - scale (SET)

An opcode ignores the fields that it does not use.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - action
   * - 0
     - END
     - the program ends; a status beat follows once all work is done
   * - 1
     - SET
     - dst is ready with the given level and scale (an input in the scratchpad)
   * - 2
     - MUL
     - engine product dst = a x b; result level is the aligned level, scale is scale(a) + scale(b)
   * - 3
     - RESCALE
     - engine rescale dst = a / q; level(a) - 1, scale(a) - 1
   * - 4
     - LIN
     - linear job dst[p] = k + a1 x a[p] + a2 x b[p]; level is the aligned level, scale is scale(a)
   * - 5
     - BABY
     - baby-step job, basis T1 to T8 in slots a to a + 7, sums S0 to S7 into slots dst to dst + 7; each sum's level is the aligned level, scale is scale(a)
   * - other
     - illegal
     - sets error BAD_INSTR and stops the program

The scheduler handles one instruction at a time, in program order. An
instruction waits until all of these hold:

* every source slot is ready,
* no destination slot has an outstanding reader or a pending write,
* for LIN and BABY, no partition job is active, no BIST run is active, and a permit is pending (a COMMIT has been accepted and not yet used by a job),
* for MUL and RESCALE, and for each DROP that aligns levels, a command tag is free.

Before MUL, LIN and BABY, the scheduler aligns levels. If the sources'
levels differ, each source above the lowest level is brought down to it by
a DROP command, one source at a time, in order of slot number. A DROP
writes the slot in place, so it waits until that slot has no outstanding
reader. The slot is not ready from the DROP until its completion, and then
has the new level and its old scale.

Scales are kept modulo 64, so a sum or difference wraps. When MUL, RESCALE or DROP is issued, each source reference counts one
outstanding reader until its completion, and the destination gets a pending
write and is not ready. On completion the destination becomes ready with the
level and scale given above. A LIN or BABY job counts its sources as readers from its FETCH command
until the job ends. Its destinations get a pending write and are not ready
from the FETCH command until the job's last result beat has left
``m_axis``, and then become ready.

SET also waits until dst has no outstanding reader or pending write. A
RESCALE of a slot at level 0, or a BABY whose source or destination range
passes slot 31, sets error LEVEL or BAD_INSTR and stops the program. A BABY
whose permit is pending while the scalars are not valid sets error
STALE_SCALARS and stops the program. The check waits for the permit because
the scalars arrive with the job's configuration. A BABY that stops with
STALE_SCALARS issues none of its DROPs. LIN sets error SCALE if its sources' scales differ, and runs.

A stopped or ended program waits until every outstanding command has
completed and the active job has ended, and then sends the status beat.

Command link
------------

Commands are 64 bits on ``cmd_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - MUL, RESCALE, DROP
     - FETCH
   * - 63:60
     - opcode: 1 MUL, 2 RESCALE, 3 DROP
     - 4
   * - 59:56
     - tag
     - 0
   * - 55:51
     - dst
     - first destination slot
   * - 50:46
     - a (DROP: the dropped slot, a = dst)
     - a (x1, or T1)
   * - 45:41
     - b (MUL), else 0
     - b (x2), 0 for BABY
   * - 40:36
     - result level
     - job kind in bits 40:39 (01 LIN, 10 BABY), limbs - 1 in bits 38:37
   * - 35:30
     - result scale
     - tiles - 1 in bits 36:29
   * - 29:0
     - 0
     - 0 (bits 28:0)

Note that the FETCH fields overlap the level and scale positions of the
other commands. FETCH has no completion. It tells the operand source which
slots to stream for the job that has just started, and the result sink
where the results go. The source must not read a job's operands from the
scratchpad before that job's FETCH.

MUL, RESCALE and DROP each carry a tag from 0 to 15, the lowest tag that is
free before the clock edge that puts the command on ``cmd_data``, so a
completion accepted on that edge does not free its tag for it. The engine returns one completion for each
of them, in any order:

.. list-table::
   :header-rows: 1

   * - bits of cpl_data
     - field
   * - 3:0
     - tag
   * - 15:4
     - ignored

The engine returns a completion only after it has read the command's
sources and written its result where the operand source reads it. A
completion frees its tag in the cycle that it is accepted. The tag can be
issued again from the next cycle. A completion whose tag is not outstanding
is dropped and sets error CPL_TAG. ``cpl_ready`` is 1 whenever the core is
out of reset.

Result stream
-------------

.. list-table::
   :header-rows: 1

   * - tuser[7:6]
     - kind
     - tuser[5:0]
   * - 00
     - baby-step sum
     - [5:3] sum index i, [2] 0, [1:0] limb
   * - 01
     - linear result
     - [5:3] 0, [2] 0, [1:0] limb
   * - 10
     - status
     - 0

A baby-step job sends, for each limb tile in the order of its operands, one
beat for each position p and sum i, in the order i = 0 to 7 inside p = 0 to
255. Lane k carries S_i[p] of partition k:

    S_i[p] = k(l, i) + sum over j = 1..8 of mulred(T_j[p], a'(l, i, j)) on c0

    S_i[p] = sum over j = 1..8 of mulred(T_j[p], a'(l, i, j)) on c1

A linear job sends one beat for each position:

    y[p] = k(l) + mulred(x1[p], a1'(l)) + mulred(x2[p], a2'(l)) on c0, the same without k on c1

``m_axis_tlast`` is 1 on the last beat of each limb tile. The status beat
has ``tlast`` = 1, the error bits in lane 0 bits 15:0, and zeros elsewhere.

Error bits
~~~~~~~~~~

Every error bit is sticky until ``rst_n``.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - CPL_TAG
     - a completion whose tag is not outstanding
   * - 1
     - TILE_TAG
     - a tile word or linear operand whose tag is not the expected one
   * - 2
     - PARITY
     - a parity mismatch on any read of a basis or scalar memory
   * - 3
     - BAD_BEAT
     - a reserved beat kind or an unknown packet type
   * - 4
     - STRAY
     - a data beat outside a job
   * - 5
     - STALE_SCALARS
     - a BABY instruction while the scalars are not valid
   * - 6
     - BAD_INSTR
     - an illegal opcode or slot range
   * - 7
     - LEVEL
     - a RESCALE at level 0
   * - 8
     - SCALE
     - a LIN whose sources' scales differ

Memory words are protected by odd parity, one bit for each 7-bit group: a
basis word holds the 56 data bits and 8 parity bits, a scalar word 28 data
bits and 4 parity bits. A word of all zeros, as the March test leaves it,
therefore reads as a parity error.

Throughput and latency
----------------------

The partitions are built with one MAC each, which c0 and c1 share. With
``s_axis`` valid whenever it is ready and ``m_axis_tready`` held at 1, a
baby-step job then completes one limb tile every 32,768 cycles
(``tile_cycles``) in steady state, 128 cycles for each position, and a linear
job one every 1,024 cycles. With two MACs per partition these figures halve.
Tiles of one job follow each other without a gap, because each basis word of
the next tile is written in place after the eighth read of the word that it
replaces.

A stall of any length on ``m_axis`` loses no result. A partition starts a
position only when its result buffer can hold all eight sums of it,
counting the sums still in its pipeline.

The gap between two jobs is the time from the last result beat of one to
the first of the next. It is the source's time to send the configuration
(16 beats for CONSTANTS, 6 for STEP and 1 for COMMIT at one beat per cycle,
and 128 beats for SCALARS at one beat every two cycles, because each beat
writes two words into the single-port scalar memory), plus at most 8
cycles from COMMIT to FETCH, the source's latency from FETCH to its first
operand, the first position's operand beats (8 for a baby-step job, 2 for a
linear job) and at most 184 cycles of pipeline (120 with two MACs). The gap is not counted in ``tile_cycles``.

Resets
------

``rst_n`` resets the whole core domain. It is asserted asynchronously and
must stay low for at least 16 cycles of ``clk`` with the clock running,
which covers the two-stage synchroniser, the reset pipeline to the
partitions and the clock gates' latches. From the cycle in which ``rst_n``
falls, ``s_axis_tready``, ``m_axis_tvalid``, ``cmd_valid`` and
``cpl_ready`` are 0, with or without a clock edge, and they stay 0 until
every partition has left reset. The first transfer after release can happen
in the first cycle in which the ready or valid rises.

A core reset clears the scheduler, the program (every instruction reads as
END, no program runs), the slot table, the outstanding tags, the permits,
the error bits, SETTINGS, the scalars-valid flag and the BIST done, refused
and fail bits (fail bits reset to 1). It aborts any BIST run. It does not
clear memory contents, MODULI, CONSTANTS or STEP, which must be written
again before they are relied on. ``rst_n`` is also the reset of the operand
source, the result sink and the engine: all of them drop their state with
it, as ARESETn does on AXI4-Stream. Commands in flight at the reset are forgotten, and the engine returns no
completion for them. A late completion would retire a new command that was
given the same tag, and CPL_TAG flags it only while that tag is free. A DROP
writes its slot in place, so a program may change its input slots in the
scratchpad. After a core reset in mid-program, the host places the inputs
again before it sends the PROGRAM packet.

``trst_n`` resets the TAP alone (to Test-Logic-Reset, IR = IDCODE, BIST
control cleared). It is asserted asynchronously and must stay low for at
least one ``tck`` period (20 ns). It aborts nothing in the core: a BIST run
continues, and its status can be read after the TAP is out of reset.
Holding ``tms`` at 1 for five ``tck`` edges has the same effect on the TAP.

TAP and BIST registers
----------------------

The instruction register has 4 bits and captures 0001 in Capture-IR.

.. list-table::
   :header-rows: 1

   * - IR
     - instruction
     - data register
     - length
   * - 0001
     - IDCODE
     - identification, 0x10E70001
     - 32
   * - 1000
     - BIST_CONTROL
     - run control
     - 2
   * - 1001
     - BIST_STATUS
     - run result
     - 74
   * - 1111 and all others
     - BYPASS
     - bypass
     - 1

Data registers shift least significant bit first. The IDCODE manufacturer
field (bits 11:1) is 0 and is set at chip integration.

.. list-table:: BIST_CONTROL
   :header-rows: 1

   * - bit
     - name
     - function
   * - 0
     - START
     - a change from 0 to 1, seen in the core, requests a run
   * - 1
     - reserved
     - reads back as written

BIST_CONTROL takes its new value on the falling edge of ``tck`` in
Update-DR and keeps it while ``tck`` is stopped. It is cleared in
Test-Logic-Reset and by ``trst_n``, and captures its own value.

.. list-table:: BIST_STATUS (read only)
   :header-rows: 1

   * - bits
     - name
     - function
   * - 0
     - DONE
     - the last run has ended
   * - 1
     - REFUSED
     - the last request was refused
   * - 73:2
     - FAIL
     - bit 2 + 9k + m is macro m of partition k (m = 0 to 7: T1 to T8, m = 8: scalars); 1 = failed

A run is requested by a change of START from 0 to 1 as seen by the core
after the synchroniser. The core ignores the value that START has while it
is in reset, so a START that stays 1 across a core reset does not start a
run, and a START written while ``rst_n`` is low is ignored. A START written
once ``cpl_ready`` has risen after the reset is a request. The core sees the
request by the fifth rising ``clk`` edge after the falling ``tck`` edge in
Update-DR (the crossing's bound of one ``clk`` period, two synchroniser
stages with one edge for metastability, and the request register). A request is taken only when no program is running, no partition job
is active, no permit is pending, no configuration packet is partly
accepted, no command is outstanding and no run is active. Otherwise REFUSED is set and
nothing else changes. A request that meets a beat on ``s_axis`` may be
refused, whatever the beat. The beat is handled as usual. A run that is taken clears DONE, REFUSED and every
FAIL bit, runs March C- on all 72 memories at once at the core clock, sets
the FAIL bit of each memory that miscompared, and then sets DONE.
``bist_cycles``, the time from the request to DONE, is under 3,000 cycles.
While a run is active, ``s_axis_tready`` is 0 for every beat, and the
scheduler starts no job.

DONE is passed to the TCK domain through a synchroniser and the other bits
are captured as they are, so FAIL is meaningful only when DONE reads 1.
REFUSED is set by the sixth rising ``clk`` edge after the falling ``tck``
edge in Update-DR and can be read whatever DONE reads. The core reset reaches the BIST sequencer through the reset
pipeline on the fourth rising ``clk`` edge after ``rst_n`` falls. Until
then the bits keep the last run's result, and from then on every FAIL bit
reads 1, so a read that races the reset shows a true result or a failure,
never a false pass.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration packet during a job, a pending permit or a BIST run
     - held with ``s_axis_tready`` low until the job ends, the permit is used or the run ends
   * - PROGRAM or SETTINGS during a program
     - held until the program has ended and sent its status beat
   * - basis word of the next tile against the reads of the word it replaces
     - written in a cycle after the eighth read; the reads always see the old word
   * - a command on a slot with outstanding readers
     - waits until the readers have completed
   * - completion and a new command in the same cycle
     - the freed tag is not reissued before the next cycle
   * - BIST request during a program, a job or a run
     - refused, REFUSED set; a run goes on unchanged
   * - COMMIT for the next program and the status beat of the running one
     - the permit stands if the program reached END; if it stopped on an error, the permit is cleared when the COMMIT was accepted in or before the status beat's cycle
   * - data beat and configuration at the decoder
     - strictly in stream order
   * - ``rst_n`` during a TAP access
     - the TAP continues; BIST_STATUS shows the last run's result until the fourth rising ``clk`` edge after ``rst_n`` falls, and DONE = 0 or every FAIL bit 1 after it
   * - BIST request and a beat on ``s_axis``
     - either the beat is taken and the request may be refused, or the request is taken and the beat is held until the run ends
   * - ``trst_n`` during a BIST run
     - the run continues

Scan
----

In scan test ``test_mode`` is 1. With ``scan_en`` = 1 every flip-flop
shifts from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 3 are the top's
own, and chains 4 + 8k to 11 + 8k pass through partition k. The chains
invert, because the scan flip-flops have only an inverting output. The
chain lengths and the order are in the scan chain definitions that the flow
writes. While ``test_mode`` is 1 the memory enables are held low, so no
memory is read or written and scan never disturbs memory contents. With ``test_mode`` = 1 the TAP's flip-flops are clocked from
``clk``, and their asynchronous resets are held off. Scan shift runs at up
to 100 MHz.
