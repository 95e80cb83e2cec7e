PEU verification
================

Testbench
---------

The top-level testbench (``tb/peu_tb.sv``) drives the PEU only through its
ports and checks everything that *PEU interface* defines there. It was
written from that document alone. The expected data comes from the Python
reference model (``model/peu_ref.py``), which computes the function, the
scheduler's command sequence and the degree-63 evaluation, and from a
second, direct computation in the bench itself, so every result beat is
checked twice.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/peu_tb.sv``
     - clocks, resets, the ``peu`` instance ``dut``, the test sequences and the verdict
   * - ``tb/peu_tb_models.sv``
     - operand source, result sink with scoreboard, engine, and the monitors of the four handshakes
   * - ``tb/peu_tb_tap.sv``
     - IEEE 1149.1 driver (TMS and TDI on the falling edge, TDO read on the rising edge)
   * - ``tb/peu_tb_pkg.sv``
     - case loading, hashing, modular arithmetic and the control shared by the above
   * - ``tb/models/*.sv``
     - behavioural models of the two memory macros, with an optional read fault (below); one parameterised model (``fakeram_model``, in ``fakeram_256x64.sv``) stands under both kit names
   * - ``tests/unit/slice/slice_tb.sv``
     - the partition's own bench, on its ports: configuration, baby-step and linear jobs, a bad tag, two March runs and the parity check after them
   * - ``tests/gen_cases.py``
     - writes one case file per run into ``tests/cases/`` from the reference model

Each run is chosen with ``+test=NAME`` and reads ``tests/cases/NAME.hex``.
A case holds the configuration sets, the programs, the expected command
sequence of each program, the expected status beat of each program and
whether it stopped on an error, a digest of the results of every job, and a script for the operand source.
The source plays the script: configuration packets, PROGRAM packets, and,
after each FETCH, the job's operands read from the bench's scratchpad in the
tile order of the specification. The generator is run with
``python3 tests/gen_cases.py`` and the case files are committed.

The moduli are primes q = c x 2^17 + 1 between 2^27 and 2^28, computed by
the model (124 of them), and every set includes the smallest and the
largest. One operand word in eight is a corner value (0, 1, q - 1, q,
q + 1, 2^28 - 2, 2^28 - 1 or q / 2). The model's reduction follows the
two 17-bit Montgomery steps and checks itself against x a' 2^-34 mod q,
and the bench computes the same products with plain 64-bit modular
arithmetic.

Engine convention
~~~~~~~~~~~~~~~~~

The engine model multiplies c0 with c0 and c1 with c1, element by element
and modulo the limb's prime, and leaves the data of RESCALE and DROP
unchanged. The block never looks at product data, so this is enough to carry
values through an evaluation: on c0 the evaluation then computes exactly
the Chebyshev polynomial, and the model checks its own result against a
direct Chebyshev sum of the tree's coefficients. The engine reads a
command's sources when its completion is accepted, as late as the protocol
allows, and fails if a source has a write outstanding at that time. The
source reads a job's operands only after the job's FETCH and fails on the
same condition.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - checked
   * - ``m_axis``
     - every result beat (data of all eight lanes, ``tuser``, ``tlast``) against the bench's own computation, and each job's digest against the model; beats held while ``m_axis_tready`` is low; the status beat (``tuser`` 80, ``tlast`` 1, error bits exact, every other bit zero) only once the program's commands are all issued and completed and its job has ended
   * - ``cmd``
     - every command against the model's sequence, field by field; the tag is the lowest free one; no command with all 16 tags outstanding; commands held until taken; no command writes a slot with readers or a pending write, none reads a slot with a pending write; FETCH only with a COMMIT pending, no job active and no BIST run; at most 8 cycles from COMMIT to FETCH when nothing else holds the job
   * - ``s_axis``
     - the first beat of a configuration packet is not taken while its packet is held, and no beat is taken during a BIST run
   * - ``cpl``
     - ``cpl_ready`` is 1 from at most 40 cycles after release until the next reset
   * - resets
     - ``s_axis_tready``, ``m_axis_tvalid``, ``cmd_valid`` and ``cpl_ready`` are 0 1 ps after ``rst_n`` falls and on both clock edges until release, so no handshake completes in reset; at power-up from the second clock edge on
   * - TAP
     - Capture-IR value, IDCODE, BYPASS, register lengths, BIST_CONTROL read-back, BIST_STATUS after each event; ``tdo`` changes only on a falling edge of ``tck`` or when ``trst_n`` falls

The tag rule allows one cycle of latitude: a command may take the lowest
free tag either with or without a tag whose completion was accepted on the
edge just before the command first shows. A tag freed on the edge on which
the command first shows is never accepted.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - review cases
   * - workload
     - a baby-step job of two tiles and two limbs, with basis slots at three levels and eight scales, ``s_axis`` always valid and ``m_axis_tready`` at 1; prints ``FIGURE tile_cycles``, the longest interval between ``tlast`` beats after the first
     - R4
   * - evaluate
     - the degree-63 Paterson-Stockmeyer evaluation: nine powers by MUL, RESCALE and LIN, the eight baby-step sums with seven-source alignment, and the tree in two more programs (17 jobs, four programs), with random engine delays and stream gaps; then 18 streams of two programs, each after a core reset, in which the second program's COMMIT comes before its PROGRAM and may be taken before the first program's status beat: a first program with one MUL that completes 60 cycles after it is issued, with the second program's packets sent 120 down to 0 cycles after the first PROGRAM in steps of 8 (at 120 they follow the status beat), and a first program with a linear job, with the next COMMIT straight after its last operand, once with ``m_axis_tready`` low for 100 cycles after its last result beat. Every stream must finish, and the second job's FETCH must follow its PROGRAM no later than in the first stream. The bench keeps a COMMIT taken while a program that reaches END still runs for the next program, and drops a pending permit at the status beat of a program that stopped on an error
     - R2
   * - two_jobs
     - two baby-step jobs with different moduli, constants and scalars, the second job's configuration offered right after the first job's last operand, a partial CONSTANTS packet and an over-long STEP packet, the gap between the two jobs against the interface's budget, then a linear job whose COMMIT comes 200 cycles after its sources are ready (FETCH at most 8 cycles later)
     - R3, S2
   * - misorder
     - two swapped basis beats, a wrong limb tag and a wrong basis tag (TILE_TAG, beats used in arrival order), a stray beat while idle and after a job's last operand (STRAY), a reserved beat kind (BAD_BEAT), and PROGRAM sent before the scalars arrive (no STALE_SCALARS)
     - R4
   * - stalls
     - a four-limb baby-step job with random ``m_axis`` stalls and source gaps, a 3,000-cycle stall with positions in flight, a 1,000-cycle stall in mid limb tile, a 2,600-cycle stall across a limb-tile boundary with the source always valid, and 8,000 cycles in which one result beat leaves every 200 cycles; then a linear job of two tiles and four limbs
     - R5, S1
   * - completions
     - out-of-order and late completions with an engine that reads its operands when it completes; alignment that waits for outstanding readers; read-then-write pairs of one slot behind unrelated products on up to nine tags; a write of a slot whose reader holds tag 2, and one whose reader holds tag 13, while the engine holds every completion; SETs issued while a product is outstanding, with completion delays swept over eight cycles so that one lands in the cycle of a SET; a LIN whose source is a delayed product, and a MUL on a LIN's result while its last beats wait on ``m_axis``; 16 tags outstanding; an unmatched completion; scale wrap, levels 0 and 31; a one-beat program after a three-beat one; the SCALE, LEVEL and BAD_INSTR exits; a job after a program that stopped with a permit pending; a sweep of 512 short programs, one for each tag and slot, each a RESCALE on the tag that reads the slot, a write of another slot that must go ahead while the engine keeps the tag's completion, and a write of the slot that must wait, which shows every slot's stored level and scale and every tag's whole record at the ports, with each bit seen at 0 and at 1
     - R6, S3, S6
   * - resets
     - ``rst_n`` alone in a baby-step job with ``m_axis`` stalled and a command outstanding while a TAP scan runs, ``trst_n`` alone in a linear job and mid-scan, both together, each at its minimum length and at a random point; after each, an access in the first cycle (configuration beat, stale completion, stray beat, TAP scan); BAD_BEAT, an illegal opcode and STALE_SCALARS after reset
     - R6, R7
   * - reset_sweep
     - ``rst_n`` in each clk cycle from two before to six after the Update-DR that sets START, with no run after the reset; START written in Update-DR in each of cycles 5 to 15 of a 16-cycle core reset (the last half TCK period), which must start no run, leave REFUSED at 0 and let a beat through 40 cycles after release; START written in the first cycle after ``cpl_ready`` rises, which the idle core must take; ``rst_n`` in each of the 43 core cycles before a Capture-DR of BIST_STATUS, which must read the last run's result while fewer than four rising clk edges lie between the fall of ``rst_n`` and the capture, and DONE = 0 or every FAIL bit 1 from the fourth on (either, where the fourth edge falls on the capture edge), with REFUSED at 0. The run sets bit 9 of every basis macro stuck at 1 (``+fault_mem=u_mem.g_ram.u_ram +fault_bit=9 +fault_kind=stuck1``), so each run fails on the 64 basis macros and passes on the eight scalar macros. A FAIL bit of 0 under DONE = 1 is then a false pass on a basis macro, and on a scalar macro it tells the last run's result from the reset value
     - R8
   * - bist
     - March C- through the TAP on all 72 memories with ``FIGURE bist_cycles``; PROGRAM and configuration held during the run, and a COMMIT held by a run taken at most 64 cycles after the run's 2,560 operations; STALE_SCALARS when the permit arrives after the run with only a 127-beat SCALARS packet; a core reset with START held; a start during a job (REFUSED); ``trst_n`` during a run; a COMMIT accepted in each of 12 consecutive cycles from 4 before to 7 after the Update-DR edge that sets START, each followed by a program that stops on an illegal opcode so that its status beat drops the permit, where a run may be taken only if the COMMIT is accepted after it, and REFUSED may be set only if the COMMIT came before the request
     - R9, S4
   * - parity
     - a run that leaves every memory word at zero, then a scalar reload and a baby-step job: no PARITY error and correct results; between reload and job, an interval with ``test_mode`` = 1 and ``tck`` held high, in which the TAP reads IDCODE on ``clk``, ignores ``trst_n``, and a SCALARS packet with other values reaches no memory
     - S4
   * - faults
     - with bit 9 of T6 in partition 3 stuck at 1 (``+fault_mem=u_slice3.g_bank[5] +fault_bit=9 +fault_kind=stuck1``), March C- through the TAP sets FAIL bit 34 and no other, and a baby-step job that reads the macro gives PARITY in its status beat, with every other lane checked
     - S4
   * - tap
     - IDCODE, Capture-IR, BYPASS under every unused code, register lengths, Pause-DR and Pause-IR, Capture-DR without shift, Update-IR straight after Capture-IR (IDCODE selected), BIST_CONTROL read-back with the reserved bit, TMS reset, a run started with the reserved bit set, and a run started with ``tck`` stopped at 0 for 2,000 cycles after the falling edge in Update-DR, in which a PROGRAM offered 8 cycles after that edge must wait for the run
     -

Every run starts from power-up. ``rst_n`` and ``trst_n`` are low from
time 0, with nothing else changing at time 0, and rise after 16 clock
periods and one TCK period. The design's assertions are switched off
(``$assertoff``) until ``rst_n`` rises. We do this because the reset pipeline
flops have no reset of their own, so the units see their reset a few edges
after ``rst_n`` and hold random state until then. By the time ``rst_n``
rises every unit has been in reset for more than ten cycles, and each
assertion's own ``disable iff`` covers the rest. Clocks, resets and the
flags that the bench's processes read are given their values where they
are declared, so the runs are cycle for cycle the same from a zero, an
all-ones and a random start.

A March C- run is 2,560 operations at one a cycle. In the bist run's
COMMIT sweep the COMMIT that a run holds is accepted 14 cycles after the
run's operations (START crossing, pipeline to the partitions and back,
input register), and the bench allows 64, so a run that repeats an element
fails.

``bist_cycles`` is measured at the ports: the core cycles from the falling
TCK edge of the Update-DR that sets START to the rising TCK edge of the
first Capture-DR of BIST_STATUS that reads DONE = 1, with a Capture-DR every
five TCK periods. It includes the START and DONE synchronisers and the
polling interval, up to about 150 cycles more than the core's own time.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where *PEU interface* leaves a detail open, the bench and the model take
these readings:

* A MUL with a = b aligns nothing and counts two reader references.
* The slot table is kept across PROGRAM packets. Every program that the bench
  sends declares the slots it reads with SET, so the other reading passes too.
* A BABY whose range passes slot 31 stops the program when it is reached.
  The bench sends a COMMIT first, so a design that waits for the permit
  passes too.
* A data beat after the last operand of a running job is a stray beat.
* The first beat of a held configuration packet is not taken at all, as
  the Holding rules state (``s_axis_tready`` low on that beat), so a decoder
  that parks the beat in its input register fails the check.
* The interface gives no value for a result that used a word with bad
  parity, only the PARITY bit. In the faults run the lane of the faulty
  partition is left out of the data check and the digest of the job that
  reads it, and every other lane, ``tuser``, ``tlast`` and the status beat
  are checked exactly.
* The interface says only that ``test_mode`` = 1 clocks the TAP from
  ``clk`` and holds its resets off. The bench takes it that no memory is
  read or written while ``test_mode`` is 1, so that scan shift and capture
  never disturb the memory contents, and checks that a SCALARS packet sent
  then leaves the scalar memories unchanged.

The bench takes its limits for ``tile_cycles`` (32,768 cycles) and for the
pipeline in the gap between jobs (184 cycles) from ``peu_pkg::MACS``, as
*PEU interface* (Throughput and latency) gives them for one MAC and halves
them for two.

No sequence that the specification allows reads a memory word with bad
parity from healthy memories: a SCALARS packet that makes the scalars valid
rewrites every scalar word, and a position reads only basis words written for
it. The parity run therefore checks that a design fresh from a March run
reports no false PARITY error, and the faults run makes a memory faulty
instead. The macro models take the plusargs ``+fault_mem=PATH``,
``+fault_bit=N`` and ``+fault_kind=stuck0|stuck1|flip_on_read``, and apply
the fault to every read of the macro whose instance path holds PATH. Both
are read with backslashes and spaces removed and ``/`` as a dot, and the
names of PATH must match consecutive names of the instance path, each one
exactly or as the end of the path's name after an underscore. So
``u_slice3.g_bank[5]`` finds the macro in RTL
(``u_slice3.g_bank[5].u_mem.g_ram.u_ram``), in the partition's netlists
(``\g_bank[5].u_mem.g_ram.u_ram`` inside ``u_slice3``) and in the netlists
that sign-off flattens for gatesim, which prefix the name
(``u_slice3.u_g_bank[5].u_mem.g_ram.u_ram``). The model prints a ``FAULT`` line with its own path (the
macro's, followed by ``.u_model``). The case file names the same fault, and the run fails if the
plusargs disagree with it.

Seen to fail
~~~~~~~~~~~~

The bench was run on hand-made mutants of the RTL, each one operator,
condition, constant or reset changed, and judged without the RTL's own
assertions. Of 47 such mutants across the scheduler, decoder, stream ports,
collection, result FIFO, basis sequencer, MAC, reduction, configuration,
parity, TAP, BIST sequencer, March controller and reset pipeline, 41 are
caught. Four of the first misses led to new stimulus: a result drain of one
beat every 200 cycles (a start check that allowed seven free FIFO entries),
a stall behind a job's last result beats (a job that ended before its
results left ``m_axis``), a stray beat as the first beat after reset, and
read-then-write pairs behind unrelated products (a reader lost from the set
of one tag). The six that remain change nothing that the runs reach at the
ports: two reset values of partition fail bits that the top replaces at the
end of every run, the reset value of a start pulse whose input is 0 during
reset, SCALE on a BABY, whose sources share one scale in the RTL's check, a
timing term of the STALE_SCALARS check, and the scheduler's queued job-end
write meeting two completions in consecutive cycles, which the runs make
likely (completions held to the end of a job and released back to back at a
sweep of offsets) but do not hit.

Survivors of earlier sign-off mutant draws led to this stimulus:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - a BIST request taken while a COMMIT sits in the input register (``occupied`` lost from the stream's busy term)
     - the COMMIT sweep of the bist run
   * - one slot bit of one tag's reader set inverted (``record_sources``, tag 2 or 13, slot 2)
     - the writes of slot 2 behind readers on tags 2 and 13 (completions run)
   * - the TAP clock mux left on ``tck`` in scan test
     - the IDCODE read on ``clk`` with ``tck`` held high (parity run)
   * - the scalar memory enabled while ``test_mode`` is 1
     - the SCALARS packet sent in scan test mode (parity run)
   * - a queued SET write applied in the cycle of a completion (``!retire`` lost from ``queued_apply``)
     - the SETs that meet a swept completion (completions run)
   * - the first March element run in two phases (``element == 0`` lost from ``single`` in ``peu_march``), 256 more operations
     - the bound on the COMMIT that a run holds (bist run)
   * - a collar that compares its read data in every cycle with ``we`` low, not only in a run (``peu_mem_collar``)
     - the partition bench, which reads ``bist_fail`` after jobs that follow a run; the top cannot see it, because it reads the fail bits only as a run ends

Sign-off figures
----------------

Both levels run the same testbench. The top's ``design.json`` lists all
twelve runs. The partition's ``designs/peu_slice.json`` lists the nine that
reach the partition: workload, stalls, two_jobs, misorder, completions,
resets, bist, parity and faults. The partition's sign-off also runs
``tests/unit/slice/slice_tb.sv`` as an extra bench, which counts for its
coverage and mutants but not at a release. The figures below come from
the whole sign-off runs of the hand-off at both levels on the current
RTL and bench, ``peu-27b`` on the top (gatesim on top-27's synthesised
and final netlists) and ``peu_slice-27`` on the partition (gatesim on
slice-14-eco's, whose database slice-27's GDS holds), each in its folder
under ``build/signoff/``. The times are sign-off's ``rtl_simulation_s``
in those runs, each on a machine shared with other checks of its run.
The workload run alone also passed gatesim on the older partition build
slice-3b2d87a (``v-gatesim-slice``), once the resets were held from time 0.

.. list-table::
   :header-rows: 1

   * - check
     - top (``signoff/peu.toml``)
     - partition (``signoff/peu_slice.toml``)
   * - bench, time of all runs
     - 12 runs, 45.5 s (57 s alone on an idle machine, below)
     - 9 runs and the partition bench, 36.1 s
   * - coverage, lines
     - 100.0%
     - 100.0%, also by the design's own bench alone
   * - coverage, branches
     - 99.6%, one unreachable point left out
     - 100.0%, also by the design's own bench alone
   * - mutants, all modules
     - 30 of 30 (2 others proved equivalent)
     - 28 of 30, 27 of 30 by the design's own bench alone
   * - mutants, control logic
     - 19 of 20
     - 20 of 20
   * - gatesim
     - every run passes on the synthesised and the final netlist of top-27, from three random starts and from all ones (24 items); on top-19 the runs had passed although five registers sat behind unclocked gate clones (below)
     - every run passes on the synthesised and the final netlist of slice-14-eco, from three random starts and from all ones (18 items)

The top's gate-level runs passed on top-19 with five registers unclocked
(one each behind the clock gates of scheduler records 8 to 10 and slot 31,
and one in collection stage 2). To see why, the runs were simulated on a
scratch copy of the RTL in which each of these groups never loads, and in
which single fields and bits are held (Verilator, seed 1, judged at the
ports only). Only programs that read slots 0 and 1 at one level and scale
reached tags 8 to 10, and nothing read their results, so a record's level,
scale or reader set held at its reset value passed every run (9 field
mutants). Slot 31 was read only by the evaluate run's tree, whose level
bit 4 and scale bits 1 to 5 equal the reset value. The completions run now
ends with a sweep of 512 programs (``record_program`` in
``tests/gen_cases.py``), one for each tag and slot. In each, products hold
the tags below the tag under test, a RESCALE on that tag reads the slot
into a copy, a write of a second slot (the slot plus 8) must go ahead, a
write of the slot must wait, and a RESCALE reads the copy. The bench's
engine keeps the tag's completion (the ``keep`` script step) until the
program's next commands have arrived and 40 cycles more. A reader bit held
at 0 lets the write of the slot overtake its reader, which the destination
hazard check sees. A reader bit held at 1 makes the write of the second
slot wait for a completion that the engine keeps back until that write has
arrived, so the program deadlocks and the watchdog fails the run. Level and
scale are set in polarities that alternate over slots and tags, so that
every record bit takes both values on every tag and the command check sees
a bit that is stuck. The run's limit went from 40,000 to 90,000 cycles
with the first sweep of 122 programs, and to 250,000 with this one.

On top-19, with the first sweep, all 9 field mutants, 60 single-bit
mutants of the three records and all 11 single-bit mutants of slot 31's
level and scale failed the run. Collection stage 2 was already covered:
every single-bit mutant of its registers fails a run except bits 2 and 7 of
``tuser``, which the result buffer ties to 0, so a register held at 0
there changes nothing.

The first sweep was then put to a larger draw of scheduler mutants on a
scratch copy of the RTL (Verilator, seed 1, the completions run first, and
every other run for a mutant that passed it): every reader bit of every
tag held at 0, and every bit of every record's destination, level, scale
and reader set and of every slot's level and scale held at 1 from
start-up, 1,632 in all. The first sweep killed 1,063 and missed 569, all
in the records of tags other than 8 to 10, and none of them equivalent:

.. list-table::
   :header-rows: 1

   * - mutants
     - missed by the first sweep
     - why no run failed
   * - reader bit held at 0, tags other than 8 to 10 (416)
     - 395
     - the sweep read one slot on each of these tags, so a write of any
       other slot could overtake a reader of it unseen
   * - reader bit held at 1, every tag (512)
     - 157
     - a write then waited for a tag that did not read its slot, and the
       engine let the tag complete once the next commands had arrived, so
       the extra wait never stalled the stream
   * - record level or scale bit held at 1 (176)
     - 17
     - the record holds the result's level and scale, one less than the
       slot's, so the two polarities were not complements and some bits
       were 1 in both
   * - destination bits, slot bits, and tags 8 to 10's reader bits (528)
     - 0
     -

The present sweep kills all 1,632 with the completions run alone. That
draw was run on a scratch copy with the same bench, model and case files,
byte for byte, as the repository's. The mutants are not in the repository,
and these runs used seed 1 only. Registers of collection stage 2 held at 1
were not run.

The bench checks its own timing in reset_sweep and bist: the edge at
which the TAP model sees Update-DR or Capture-DR must be the one that the
run predicted. Both are sums of reals, and with ``+seed=3`` the
reset_sweep run failed on an exact comparison of two values that agree to
the printed picosecond. The check now allows 0.01 ps (well inside the
1 ps precision) and fails when the prediction is 1 ps off, which was run
on a scratch copy of the bench. The table-size check that ``load_case``
gained with the sweep fails on the new completions case when the bench's
program table is held at its old 32 entries. After both changes all 12
runs pass with seeds 1, 2 and 3 on the RTL.

The bench times are the sum of the runs' own wall times with Verilator at
``-O1``. The sweep of 512 programs added about 5 s to the completions
run, which now takes about 101,000 cycles. The 18 program streams of the
evaluate run, the START tests of the reset_sweep and tap runs and the
shorter COMMIT sweep of the bist run take the top's simulated time from
888 us to 921 us (3.7%). Run alone on an idle machine (``signoff run
signoff/peu.toml --only bench``, run peu-27-bench at commit 992d8c6), the
twelve runs take 57 s together: reset_sweep 12.5 s, stalls 8.7 s,
completions 7.1 s, workload 6.6 s, evaluate 4.9 s, two_jobs 4.2 s and the
other six 13.2 s (``runs/peu/bench_27_idle_excerpt.txt``). Inside whole
sign-off runs they took 46 s (peu-27b) and 64 s (peu-27). That is over
the 40 s that gatesim and mutants allow for; both pass, more slowly
(mutants took 1,776 s in peu-27b), and the item is open. All 12 runs
pass with seed 1, and the four that the mend's tests change pass with
seeds 2 and 3.

The top's coverage leaves out the scheduler's ``default`` state branch. The
state register has three bits for seven states, reset gives ``IDLE`` and
every assignment names a state, so the eighth code never occurs. Two
points are not reached:

* The saturation of the decoder's packet index (``peu_decoder``, the
  ``else`` of ``if (!beat_index[7])``) needs a configuration packet of more
  than 128 beats. The case files have none.
* The scan input of ``peu_scan_async_flop`` (``scan_en`` = 1). The bench
  holds ``scan_en`` at 0, and scan shift is simulated on the netlists by
  the scan shift script.

The surviving mutants change nothing that a test can reach:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no run fails
   * - top
     - reset value of ``status_sent`` (``peu_stream_output``) stuck at 1
     - only the scheduler reads it, and only in its STATUS state. Both units leave reset on the same edge, when the scheduler is in IDLE, and the flag is recomputed on that edge.
   * - top
     - lost reset of ``tag0_valid`` (``peu_slice``)
     - it differs only in the first cycle of a partition reset, while the next stage is itself held in reset, so it would show after a partition reset of one cycle. The minimum reset of 16 cycles never gives one.
   * - partition
     - BIST enable of T8's collar stuck at 1 while the controller is active
     - the macro is then also read during the controller's three drain cycles, at address 255, which the last March read has just read, so the read data does not change
   * - partition
     - BIST write enable of T5's collar stuck at 1 while the controller is active
     - every March read also writes the pattern it expects, which is the word already stored, and the macro model returns the old word on a write, so a healthy memory and a memory with a read fault give the same data

RTL freeze
----------

The RTL is frozen at commit 599667c. The runs after it, the partition's
whole sign-off (slice-13) and the top through its clock tree (top-10 to
top-12), called for no RTL change: their misses were physical and were
fixed in the flow. Any later RTL change names in its commit the report,
review finding or failing test that calls for it, and the partition and
the top are then built and signed off again.

Running
-------

``signoff run signoff/peu.toml --only bench`` builds and runs the bench as
``design.json`` lists it. By hand, from the root::

    verilator --binary --timing -O1 -j 4 --Mdir build/tb/obj -o peu_tb \
        rtl/peu_pkg.sv rtl/*.sv tb/models/*.sv tb/peu_tb_pkg.sv tb/peu_tb_tap.sv \
        tb/peu_tb_models.sv tb/peu_tb.sv CELLS --top-module peu_tb
    build/tb/obj/peu_tb +test=evaluate +period_ns=0.9434

where CELLS stands for simulation models of the four kit cells that the RTL
instantiates. ``+seed=N`` changes the random timing, and ``+trace`` prints
every command, configuration beat and the first and last beat of each job.
The last line is ``BENCH PASS`` or ``BENCH FAIL``.
