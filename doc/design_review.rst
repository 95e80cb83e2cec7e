Design review
=============

The plan was reviewed before design work by working concrete cases through
it: budgets across boundaries and corners, the floorplan, clocks and power,
and the design's own hazards. Only faults shown by a failing case were kept.
A second review of the plan added six cases (S1 to S6). The table gives each
fault, the fix now in the specification, and the test or run that covers it.
Testbench runs and flow checks marked "planned" do not exist yet. The two
protocol models exist and pass, and each named variant of them gives the
counterexample for the fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - failing case
     - severity
     - fix in the specification
     - covered by
   * - R1
     - T_j[p] read once and held for eight cycles: sum 7 accumulates 18 cycles after the read, six past the scheduler's limit of 12
     - high
     - bank j is read in each of the eight cycles that use T_j[p], so every product accumulates 11 cycles after its own read (*PEU implementation plan*, Baby-step job, MAC pipeline)
     - assertion on the read-to-accumulate distance of every product, in the partition RTL; refill model, MAC pipeline with this read order
   * - R2
     - T_2 = 2 T_1^2 - 1 needs a constant and T_3 a subtraction at matched scale, and only the baby-step job existed
     - high
     - linear-step job y = k + a1 x1 + a2 x2 with its own scalars, destination ready only after its results have left (*PEU interface*, Scheduler program, Result stream; *PEU implementation plan*, Linear job)
     - evaluate, a degree-63 evaluation against the reference model
   * - R3
     - the next job's constants were written while the last tile of the current job ran, so its c0 sums were off by the difference
     - high
     - configuration is held with ``s_axis_tready`` low while a job is active or a permit is pending, and each COMMIT permits one job (*PEU interface*, Holding rules)
     - two_jobs; scheduler model, variant ``no_hold``
   * - R4
     - tile beats sent as one block per basis power stall the in-place refill at the first T8 read, 17,810 cycles per tile
     - medium
     - position-major beat order with a tag check that sets TILE_TAG (*PEU interface*, Tile beat order)
     - workload prints ``tile_cycles``; misorder expects TILE_TAG
   * - R5
     - no flow control on the result lanes, so a 10-cycle drop of ``m_axis_tready`` loses six words
     - high
     - credit return on ``res_``, a 16-word result FIFO, and a position starts only with eight free entries (*PEU implementation plan*, Partition ports, Baby-step job; *PEU interface*, Throughput and latency)
     - stalls; refill model
   * - R6
     - after a core reset alone, the engine's completion of an old tag 3 retires a new command with tag 3, and the stream source resumes mid-packet
     - high
     - ``rst_n`` resets both sides of every link (ARESETn), and a completion whose tag is not outstanding is dropped and sets CPL_TAG (*PEU interface*, Resets, Command link, Error bits)
     - resets, reset_sweep and completions; scheduler model with a reset while commands are outstanding, variant ``engine_keeps``
   * - R7
     - ``rst_n`` falls between edges and ``cmd_valid`` or ``s_axis_tready`` still allows a transfer; a flop behind a closed clock gate keeps its value through reset
     - medium
     - the four handshake outputs are 0 from the cycle ``rst_n`` falls, the clock gate wrapper ORs the pipelined reset into its enable, and the minimum reset is 16 cycles (*PEU interface*, Resets; *PEU implementation plan*, Test)
     - assertion that no handshake completes from the cycle ``rst_n`` falls, in the bench; resets, with an access in the first cycle after release
   * - R8
     - a core reset clears DONE and FAIL while the TCK side still sees DONE = 1, so Capture-DR reads a false pass
     - high
     - the FAIL bits reset to 1 on the fourth rising ``clk`` edge after ``rst_n`` falls, keep the last run's result until then, and are cleared when a run starts (*PEU interface*, TAP and BIST registers, Where requests meet)
     - reset_sweep, ``rst_n`` in each of the 43 core cycles of the two TCK periods before a Capture-DR of BIST_STATUS, with every basis macro faulty so that each run fails: the last run's result before the fourth rising ``clk`` edge after ``rst_n`` falls, DONE = 0 or every FAIL bit 1 from then on, REFUSED 0
   * - R9
     - START left at 1 and a later core reset start a March run that overwrites the tiles being loaded
     - high
     - START changes on the falling ``tck`` edge in Update-DR, a run starts only on a 0-to-1 change of START seen after reset, and only when the core is idle, else REFUSED is set; a START written while ``rst_n`` is low is ignored; no job starts during a run (*PEU interface*, TAP and BIST registers)
     - bist, with a core reset while START is held, a request during a job and ``trst_n`` during a run; reset_sweep, START written in Update-DR in each cycle of the last half TCK period of a core reset and in the first cycle after ``cpl_ready`` rises; tap, a run started with ``tck`` stopped in Update-DR
   * - R10
     - all 68 chains shift together, and top chains of about 1,000 flops are near twice the slice chains of 550
     - medium
     - eight chains in each partition and four at the top, every chain within 3% of the mean of all 68, the top's other flops in 64 equal segments after the slice chains (*PEU implementation plan*, Test)
     - the top's scan stitch measures all 68 chains (788 to 794 flops in top-6, 0.72% at most over the mean); scan shift simulation on the final netlists (planned)
   * - R11
     - one MAC per partition takes 32,768 cycles per tile, which the limit of 16,384 would always fail although the requirements accept it
     - medium
     - the number of MACs is the parameter ``MACS``; the limit is 16,384 with two and becomes 32,768 only if trial synthesis selects one (*PEU implementation plan*, MAC pipeline)
     - cell counts of the first synthesis and the sizing decision in the run records (one MAC); workload against the limit for the chosen ``MACS``
   * - R12
     - the kit's SRAM Liberty puts about 2.85 mW on each macro, 205 mW for 72 against 103 mW from the required figures, so IR drop is judged at up to 1.8 times the defined power
     - medium
     - the SRAMs' typical view for power is the kit's Liberty without the clock-pin energy, and 1.5 mW per 256x64 and 0.9 mW per 256x32 macro are added; results that rest on it are estimates (not yet in the *PEU implementation plan*)
     - power report of the first full pass (planned) shows 8 x (8 x 1.5 + 0.9) mW = 103.2 mW of macro power
   * - R13
     - the centre of the south edge (x = 417 um) lies under slice 6, while the centre channel is at x = 394 to 404 um
     - low
     - ``clk`` and ``rst_n`` sit at the mouth of the centre channel (not yet in the *PEU implementation plan*)
     - floorplan check of pin sides and positions (``scripts/check_targets.py``)
   * - watch
     - not shown to fail: the nine SRAMs take 142.1 um of width, so at 186 um each of five pin channels gets under 9 um
     - none
     - the first placement settles the outline; if the row does not fit, the floorplan is redesigned rather than the utilization changed
     - floorplan check of utilization and channel widths (``scripts/check_targets.py``); records of the first placements (the memory channels came out at 5.46 um with one MAC and routed in slice-11)
   * - S1
     - ``m_axis`` stalled with the FIFO empty: positions start at 0, 64 and 128 because the start check sees only the words already in the FIFO, and the third position's sums arrive at a full FIFO
     - high
     - eight entries are reserved when a position starts and released as words leave, and a position starts only with eight unreserved entries (*PEU implementation plan*, Baby-step job; *PEU interface*, Throughput and latency)
     - stalls, ``m_axis_tready`` low for 300 cycles from the first result; refill model, variant ``no_reservation``
   * - S2
     - the next job's slots are ready before its configuration arrives, the job starts, the decoder holds the packet behind busy partitions, and the stream deadlocks (or the job uses old scalars)
     - high
     - a COMMIT packet ends each job's configuration and permits one job; LIN and BABY wait for a pending permit, configuration is held while a permit is pending, and a status beat clears a pending permit only after a program that stopped on an error (*PEU interface*, Configuration packets, Holding rules, Scheduler program)
     - two_jobs, configuration held back 300 cycles after the previous job; evaluate, 18 streams with the next program's COMMIT before its PROGRAM and around the status beat; completions, a permit left by a stopped program; scheduler model, variant ``no_permit``
   * - S3
     - the source cannot see when an engine product is in the scratchpad, prefetches a LIN's operands after the configuration, and the first positions of T_2 use stale data
     - high
     - FETCH on the command link, issued only when the job's sources are ready, and the source must not read a job's operands before it (*PEU interface*, Command link)
     - completions, engine completions delayed with the source model checking every read; scheduler model, variant ``early_read``
   * - S4
     - a configuration packet accepted during a BIST run writes scalars into collars in BIST position, and the job then runs with every scalar 0 and no error
     - high
     - ``s_axis_tready`` is 0 during a run, a request is refused while a program runs, a job is active, a permit is pending, a packet is partly accepted or a command is outstanding, and every run marks the scalars invalid so that a BABY stops with STALE_SCALARS (*PEU interface*, TAP and BIST registers, Configuration packets, Scheduler program)
     - bist, SCALARS then a BIST request then COMMIT expects STALE_SCALARS; faults and parity
   * - S5
     - in scan capture (``test_mode`` = 1, ``scan_en`` = 0) paths between TAP and core flops, now both on ``clk``, are timed in no mode, so a skewed capture can pass sign-off and fail on good dice
     - medium
     - in the shift mode ``scan_en`` is constrained as an input instead of being held by case analysis, and all D and scan paths are timed on the 10 ns clock with no asynchronous exception between the two domains, hold repaired there (constraints of both levels, shift mode)
     - shift mode met at the slow corner in the top's placement (top-6, +575 ps); hold after the clock tree (planned)
   * - S6
     - T1 x T2 and T2 x T2 outstanding, T4 completes first, and the DROP that aligns T1 for T4 x T1 may be written before the older product reads T1
     - high
     - every slot counts its outstanding readers, including slice jobs from FETCH to their end, and a DROP in place or any write waits for zero readers (*PEU interface*, Scheduler program)
     - completions, out-of-order completions with late operand reads; scheduler model, variant ``no_readers``

The protocol models found seven more faults in the specification, on tags
for DROP, the pending write of a job's destinations, STALE_SCALARS before
the scalars can arrive, late completions after a core reset, inputs changed
in place by DROP, and permits left over from an earlier program. The
specification takes each fix (*Protocol models*, section Findings). A
further finding, that the position start rule costs a cycle per position,
does not hold for the design as built: the workload run measures the full
rate.
