Protocol models
===============

The scheduler keeps a slot table that the command link, the operand stream
and the partitions all change, and the partitions refill their basis banks in
place while they read them. Both are easy to get subtly wrong, so we check
them in Murphi with rumur before the scheduler RTL is written. There are two
models in ``model/``:

* ``scheduler.m`` follows the messages between the scheduler, the decoder,
  the engine, the operand source and the partitions. A message that arrives
  in a state that does not expect it is an error.
* ``tile_refill.m`` follows one partition cycle by cycle through a baby-step
  job: the operand buffer, the basis banks, the read sequencer, the MAC
  pipeline, the accumulator ring, the result FIFO with its reservations and
  the collection stage.

Both check ownership (no slot or word is overwritten while a reader still
needs it), data (every read sees the value that the specification says),
order (results, commands and jobs in program order) and progress (every
reachable state can still finish the run).

Running the models
------------------

``make model`` installs ``rumur`` if it is missing and runs
``model/run_models.sh``. The script translates each model, compiles the
checker with ``gcc -O2 -mcx16`` for two threads, and runs it under a
time-out of 300 s. It fails on any error, a time-out, a compile error or
output that it cannot read. It is not part of CI.

Each model has a constant ``VARIANT``. Value 0 is the specification, and
every other value removes one rule. After the two models pass, the runner
checks every variant and fails unless each one gives a counterexample with
its expected message, so every property is seen to fail at least once.
``make model MODEL_VARIANT=scheduler:no_readers`` checks one variant as if it
were the design. It fails, as it must::

    model scheduler:no_readers: counterexample, states 889, 0.0 s
        Assertion failed: ...scheduler_no_readers.m:604.7-605.61: a slot is
        overwritten while a reader is outstanding
    make: *** [model/model.mk:11: model] Error 1

Results of the last run (two threads):

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - scheduler
     - 6 slots, 2 tags, 9 instructions, 2 jobs, 1 reset, 1 unknown completion, 1 BIST request
     - 3,980
     - 15,691
     - 0.1 s
   * - tile_refill
     - 8 banks, 8 sums, 2 positions, 3 limb tiles, 11-cycle MAC pipeline, 16-entry result FIFO, 4 credits, 16-beat operand buffer
     - 236,733
     - 945,709
     - 55 s

Scheduler and command link model
--------------------------------

The scheduler runs a fixed program that is the smallest one in which every
request of the protocol meets another:

.. list-table::
   :header-rows: 1

   * - pc
     - instruction
     - what it exercises
   * - 0, 1
     - SET s0 (level 2, scale 1), SET s1 (level 2, scale 2)
     - inputs in the scratchpad
   * - 2
     - MUL s2 = s0 x s1
     - tag 0
   * - 3
     - RESCALE s3 = s1
     - tag 1, may complete before the MUL
   * - 4
     - MUL s4 = s3 x s1
     - DROP of s1 in place while the MUL and the RESCALE still read it
   * - 5
     - BABY s5 from s2, s4
     - DROP of s2, permit, FETCH, operands read from the scratchpad
   * - 6
     - MUL s2 = s4 x s4
     - write to a slot that the running job still reads
   * - 7
     - LIN s0 = s5, s4
     - second job, reads the first job's result
   * - 8
     - END
     - status beat after the last completion and job

The model's BABY reads two basis slots and writes one sum. Its configuration
packet is SCALARS, which sets the scalars-valid flag. The LIN takes a STEP
packet. The operand source sends, for each job, the first and last beat of
its configuration packet, then COMMIT, then waits for FETCH, reads the job's
sources from the scratchpad and sends the operand beat. It sends the PROGRAM
packet either first or after the first job's COMMIT (two start states).

The engine takes MUL, RESCALE and DROP into a table indexed by tag. For each
command it reads the sources, writes the result and returns the completion,
each as a step of its own, so completions come back in any order and reads
may come late. FETCH goes on to the operand source. The scratchpad holds a
version, level and scale for each slot, so every read can be compared with
what the slot table promised when the command was issued.

The environment may, once in a run, reset the core together with the engine,
the source and the sink (ARESETn), deliver a completion for a tag that is
not outstanding, and request a BIST run. A rule that gives up further resets
lets the progress check see every state without a reset to escape through.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - kind
   * - every read by the engine and the operand source sees the version, level and scale that the command or FETCH expects
     - assertion
   * - no slot is written while another command or job still has to read it
     - assertion
   * - a ready slot holds what the table says (version, level, scale)
     - invariant
   * - reader counts and pending writes equal the outstanding commands and job
     - invariant
   * - a job starts only on its own permit, with its configuration complete
     - assertion
   * - a baby-step job starts only with valid scalars
     - assertion
   * - configuration never changes while a job runs, and no permit is pending while a job runs
     - assertion, invariant
   * - the operand beat arrives only for the job announced by FETCH
     - assertion
   * - MUL and LIN operands are at one level (alignment)
     - assertion
   * - CPL_TAG is set only by a completion whose tag was not outstanding
     - invariant
   * - STALE_SCALARS is set only after a BIST run
     - invariant
   * - no job, program or permit while a BIST run is active
     - invariant
   * - from every state the program ends, its status beat is sent and the source finishes
     - liveness

Basis refill model
------------------

The model advances one clock edge per rule. Each cycle it chooses whether an
operand beat arrives and whether ``m_axis`` takes a word, and a second start
state holds both at 1 for the whole run. Every decision of a cycle is made on
the registered state, as the RTL would.

.. list-table::
   :header-rows: 1

   * - table
     - contents
   * - operand buffer
     - 16 beats in stream order, T1[p] to T8[p] for each p, tiles in order
   * - banks
     - for each bank and position, the tile of the word held and its reads so far
   * - read sequencer
     - current position and step, bank j read in steps 8(j - 1) to 8(j - 1) + 7
   * - MAC pipeline
     - 11 stages from bank read to accumulate, each holding tile, position, bank and sum
   * - accumulator ring
     - for each sum, the products accumulated so far
   * - result FIFO
     - 16 entries, with the count of entries reserved by started positions
   * - collection stage
     - up to 4 words held for ``m_axis``, one credit each

The stalls are those of the plan and no others: a position waits for its
beats and for eight unreserved FIFO entries, a beat waits for a free bank
port and for the eighth read of the word it replaces, the operand buffer
waits for room, the FIFO waits for a credit, and the collection stage waits
for ``m_axis``. There is no bypass.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - kind
   * - every read of T_j[p] sees the word of the tile being computed, and reads come in sum order
     - assertion
   * - a word is replaced only after its eighth read
     - assertion
   * - no bank is read and written in one cycle
     - assertion
   * - each product lands in its own sum, j = 1 first and j = 8 last
     - assertion
   * - the result FIFO never overflows, and results leave in order
     - assertion
   * - reservations never exceed the FIFO and cover its contents
     - invariant
   * - at full rate, every position after the first starts in the cycle after the previous one ends
     - assertion
   * - every result leaves
     - liveness

Findings
--------

The models pass with the rules below. Each one changes the text of the
specification, and we propose the exact wording.

1. **The position start rule costs one cycle per position.** With the plan's
   rule, a position starts only when its eight words are in the banks. The
   beats of the next position are written from the head of the operand
   buffer while the current position reads the banks. Each beat T_j waits
   while bank j is read, so the writes trail the reads bank by bank, and T8
   is written in the cycle after the current position ends. The next
   position then starts one cycle late, every position, and the writes never
   catch up. A limb tile takes 16,640 cycles instead of 16,384, over the
   throughput limit (variant ``words_in_banks``, and a cycle count of four
   full-size tiles: 16,640 cycles between tile ends with the plan's rule,
   16,384 with the rule below). In the *PEU implementation plan*, section
   Baby-step job, replace the paragraph that begins "A position takes 64
   cycles" with:

       A position takes 64 cycles. It starts when all eight of its beats
       have arrived, in the banks or in the operand buffer, and the result
       buffer has eight entries that no started position has reserved. Bank
       j is read in cycles 8(j - 1) to 8(j - 1) + 7 of each position. Beats
       are written from the head of the operand buffer in stream order, each
       in a cycle when its bank is not read, and a word of the next tile only
       once the eighth read of the word it replaces has been issued. The
       words still in the buffer when a position starts are therefore
       written in its first cycles, before their banks are read. Waiting for
       all eight words to be in the banks would cost a cycle per position,
       because the last word is written in the cycle after the previous
       position ends.

   The same holds with one MAC, where a position takes 128 cycles.

   The full-size RTL keeps the plan's rule and the workload run measures
   32,768 cycles per limb tile with one MAC, 128 for each position
   (``FIGURE tile_cycles``), so this finding does
   not hold for the design as built. A word that is written behind the reads
   belongs to the next tile, which reaches that position a whole tile later.
   The operand buffer holds the next tile's words, so the stream stays a tile
   ahead of the reads, and a position never waits for its own words once the
   first tile is loaded. The model's loss appears only where the stream is
   less than one position ahead of the reads, and the plan's rule stands.

2. **STALE_SCALARS must not fire before the scalars can arrive.** In
   *PEU interface*, section Scheduler program, "A BABY reached while the
   scalars are not valid" sets the error as soon as the program gets to the
   instruction. The source sends the PROGRAM packet first and the job's
   SCALARS packet later, so an ordinary run stops with STALE_SCALARS
   (variant ``stale_when_reached``). Replace that sentence with:

       A BABY whose permit is pending while the scalars are not valid sets
       error STALE_SCALARS and stops the program. The check waits for the
       permit because the scalars arrive with the job's configuration.

3. **A DROP needs a tag.** In *PEU interface*, section Scheduler program,
   replace the fourth wait condition with:

       for MUL and RESCALE, and for each DROP that aligns levels, a command
       tag is free.

4. **A job's destinations carry a pending write.** Without it a later
   instruction could write a destination of a running job. In *PEU
   interface*, section Scheduler program, replace "and its destinations
   become ready when the job's last result beat has left ``m_axis``" with:

       Its destinations get a pending write and are not ready from the FETCH
       command until the job's last result beat has left ``m_axis``.

5. **The completion must follow the engine's reads and write.** The reader
   counts release a slot for a DROP in place when the readers' completions
   arrive, and FETCH lets the source read a slot once its writer has
   completed. A completion sent before the write lets the source read the old
   value (variant ``posted_completion``). In *PEU interface*, section Command
   link, add after "in any order":

       The engine returns a completion only after it has read the command's
       sources and written its result where the operand source reads it.

6. **A completion from before a reset is not harmless.** If the engine kept
   a command across the reset, its late completion retires the new command
   that was given the same tag, and the slot is marked ready before it is
   written (variant ``engine_keeps``). CPL_TAG catches it only while the tag
   is free. In *PEU interface*, section Resets, replace "Commands in flight
   at the reset are forgotten, and a completion that arrives after it finds
   no outstanding tag." with:

       Commands in flight at the reset are forgotten, and the engine returns
       no completion for them. A late completion would retire a new command
       that was given the same tag, and CPL_TAG flags it only while that tag
       is free.

7. **A program changes its own inputs.** A DROP writes its slot in place, so
   aligning an input changes it in the scratchpad. A program restarted after
   a reset in mid-run then finds an input at the wrong level (variant
   ``inputs_kept``). In *PEU interface*, section Resets, add:

       A DROP writes its slot in place, so a program may change its input
       slots in the scratchpad. After a core reset in mid-program, the host
       places the inputs again before it sends the PROGRAM packet.

8. **A permit can outlive its program.** This one was found while writing
   the model and is not checked by it, because the model runs one program. A
   program that stops on an error while a COMMIT is pending leaves the
   permit pending, and the first job of the next program would start on it
   with the old configuration. In *PEU interface*, section Holding rules, the
   status beat of a program that stopped on an error clears a pending permit.
   A program that reaches END has used a COMMIT for each of its jobs, so its
   status beat leaves a permit that the next program's source sent ahead.

What the writer had to decide
-----------------------------

These readings fill gaps in the text without changing it:

* A DROP for level alignment is issued once all the wait conditions of its
  instruction hold, including the permit of a LIN or BABY. The instruction
  itself follows when the dropped slot is ready again.
* A job starts when its FETCH enters the command register: the permit is
  used, ``ctl_start`` goes to the partitions and the sources count as readers
  in that cycle. The operand source sees FETCH when it is transferred.
* The source may send the PROGRAM packet before the first job's
  configuration or after its COMMIT. Both orders are checked.
* A BIST request between a SCALARS packet and its COMMIT, with no program
  running, is taken. The scalars then become invalid, and the BABY stops
  with STALE_SCALARS once its permit is pending. This is the specified
  outcome, not a finding.
* The operand buffer is a FIFO, and beats go into the banks in stream order.
* The collection stage returns a credit in the cycle ``m_axis`` takes a word.
  The RTL adds a register on the way across the spine, which only delays the
  partition.

What the models leave out
-------------------------

Both models are the smallest at which the requests meet, and both run well
inside the five-minute limit. They leave out:

* in the scheduler model, BABY with eight basis slots and eight sums,
  alignment of more than two sources, the error exits other than
  STALE_SCALARS, more than one program per run, and the sizes of the real
  design (32 slots, 16 tags, 5-bit levels, scales modulo 64);
* the scheduler's own pipeline, which the plan does not fix yet, so the rule
  that a freed tag is not reissued in the cycle of its completion is left to
  the testbench and an assertion in the RTL;
* the cycle timing of ``cmd`` and ``cpl`` (``cmd`` is one register,
  ``cpl_ready`` is always 1 out of reset) and the length of packets beyond
  their first and last beat;
* the TAP side of BIST, ``trst_n`` and the fail bits, which the BIST runs of
  the testbench cover;
* in the refill model, 254 of the 256 positions, the other seven partitions
  (they run in step), the second MAC (c1 has the same timing as c0), the
  linear job, parity, tag checks and reset.

Directed tests from the counterexamples
---------------------------------------

Every counterexample becomes a directed test. The run names are those of the
top-level testbench.

.. list-table::
   :header-rows: 1

   * - variant
     - counterexample
     - directed test
     - run
   * - ``scheduler:no_readers``
     - MUL s2 = s0 x s1 (tag 0) and RESCALE s3 = s1 (tag 1) are issued; the RESCALE completes first; the DROP of s1 is issued and the engine writes s1 before the MUL has read it
     - Run the program above. The engine model holds tag 0 and reads its operands only when it completes, 200 cycles later, and completes tag 1 at once. Expect no DROP on ``cmd_data`` before the completion of tag 0 is accepted, and s4 equal to the reference.
     - completions
   * - ``scheduler:no_permit``
     - job 2's sources are ready after job 1 ends, and the LIN starts while the source has not yet sent job 2's configuration
     - Hold job 2's configuration back for 300 cycles after job 1's last result. Expect no FETCH before its COMMIT is accepted, and FETCH within 8 cycles after it.
     - two_jobs
   * - ``scheduler:early_read``
     - the source reads the BABY's operands after COMMIT, before the DROP of s2 has written it
     - The operand source model records, at each scratchpad read, whether the job's FETCH was seen and whether a write to the slot is outstanding, and fails on either. The engine delays the DROP's completion by 100 cycles.
     - completions
   * - ``scheduler:no_hold``
     - after job 1's operand the decoder takes job 2's configuration while job 1 still runs
     - Hold ``m_axis_tready`` low for 500 cycles at the end of job 1 and offer job 2's configuration right after job 1's last operand. Expect ``s_axis_tready`` low on its first beat until job 1's last result beat has left, and job 1's results with job 1's constants.
     - two_jobs
   * - ``scheduler:engine_keeps``
     - reset with tag 0 outstanding; after release the first MUL gets tag 0 and the old completion retires it before the engine has taken it
     - Reset with two commands outstanding. The engine model resets on ``rst_n`` and sends no completion for them, and the program's results match the reference after the rerun. Then, with no command outstanding, drive a completion for tag 5: expect CPL_TAG in the status beat and no other change.
     - resets, completions
   * - ``scheduler:inputs_kept``
     - reset after the DROP of input s1; the rerun's SET s1 finds s1 at level 1
     - Reset after the DROP of an input slot. The host model places the inputs again before it resends PROGRAM, and the results match the reference.
     - resets
   * - ``scheduler:posted_completion``
     - the engine completes the first MUL before writing s2, so s2 is ready with its old value
     - The engine model writes its scratchpad before it sends a completion, and the bench's scratchpad model fails if a ready slot is read while a write to it is outstanding.
     - completions
   * - ``scheduler:stale_when_reached``
     - PROGRAM first; the program reaches the BABY before the SCALARS packet arrives and stops with STALE_SCALARS
     - Send PROGRAM, then the first baby-step job's SCALARS packet 200 cycles later. Expect no STALE_SCALARS and results equal to the reference.
     - evaluate
   * - (specified outcome)
     - BIST request between SCALARS and COMMIT with no program running is taken
     - Send SCALARS, request BIST through the TAP, then send COMMIT and PROGRAM with a BABY. Expect the run to be taken, then STALE_SCALARS in the status beat and no FETCH.
     - bist_races
   * - ``tile_refill:no_reservation``
     - ``m_axis`` stalled from the start; a position starts on a FIFO with eight free entries while the previous position's sums are still in the pipeline, and the FIFO overflows
     - Hold ``m_axis_tready`` low from the first result of a baby-step job for 300 cycles, then release it. Expect every result, in order, with no TILE_TAG or PARITY error.
     - stalls
   * - ``tile_refill:no_read_gate``
     - ``m_axis`` stalled; the partition waits for FIFO entries before the first position of limb tile 1, whose words are already written, and limb tile 2's T1[0] overwrites tile 1's T1[0] before it is read
     - A job of at least three limb tiles with ``s_axis`` valid throughout and ``m_axis_tready`` low for 1,000 cycles from the middle of the second limb tile. Expect every result equal to the reference.
     - stalls
   * - ``tile_refill:write_during_read``
     - a bank is written in a cycle in which it is read
     - Assertion in the partition: no bank is read and written in one cycle.
     - assertion (planned)
   * - ``tile_refill:words_in_banks``
     - at full rate, position 1 starts one cycle after position 0 ends, because T8[1] is written in that cycle
     - With ``s_axis`` always valid and ``m_axis_tready`` at 1, expect ``tile_cycles`` of exactly 16,384 and, by assertion, each position start 64 cycles after the previous one within a job.
     - workload
