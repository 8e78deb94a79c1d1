Tile mutants
============

The tile's mutants check draws 30 mutants from the tile's RTL, injects each into tile 0 of the
top-level bench and needs 26 of them caught. A mutant that a proof shows to change no output is
replaced by a new draw, and one whose proof does not decide counts as a survivor. The mutants
table (``mutants.csv``) of run ``release_1_0`` has 35 rows: 26 caught,
5 proved equivalent and replaced, and 4 survivors, so 26 of 30 (86.7%). Mutant 29 is proved
equivalent in some runs only. Where its proof stops undecided it is a fifth survivor and the
run gets 25 of 30 (83.3%), under the bar. Sign-off runs that proof under a CPU-time limit of 20 s
(``prlimit --cpu=20`` in its command). It decided in about one run in three on this machine, at
any thread count (Proof times, below). ``make prove-mutant29`` gives the same result by a proof of
its own, whatever the load.

Mutant 29
---------

``make prove-mutant29`` (``scripts/prove_mutant.py``) writes a copy of the tile RTL under
``build/mutants/mutant29`` in which ``g_lane[1].u_lane.u_gain.offset_s2`` has no reset and holds
its value while ``rst_n`` is low, and compares that PWL instance with the released one. It gave::

   PASS prove_mutant29: xtc_tile.g_lane[1].u_lane.u_gain.offset_s2 never reset, held while the
   reset is asserted: instance g_lane[1].u_lane.u_gain of xtc_tile equals the released one at term
   in every step from reset, for all inputs, clock and reset waveforms (smtbmc z3, 6.2 s)

The whole target took 6.8 s. Five more runs in a row all passed, in 5.9 to 7.2 s, against a
time-out of 240 s. The instance is taken as ``read_slang`` specializes it inside
the tile, so it has exactly the gain PWL's parameters (12-bit unsigned base, 8-bit slope, 7-bit
offset, 2 rounding bits). Its inputs ``segment``, ``offset``, ``bases`` and ``slopes`` are free,
``clk`` and ``rst_n`` are free signals of a multiclock model (``clk2fflogic``), so a reset may
fall anywhere between clock edges, every register of both copies starts unknown, and ``rst_n`` is
low in the first step. The rest of the tile is the same logic in the released and the mutated
tile, reads the instance only through ``term``, and gives it the tile's own ``rst_n``. Equal
``term`` in every step from reset therefore gives equal tile outputs.

A bare miter of the two instances did not decide: ``abc pdr`` ran out of its 240 s, and
``abc bmc3`` stalled at frame 6 of 24. The difficulty is the 8-by-7 multiplier. The two products
agree only because the stale offset meets the zero slope that the same reset loaded, and the
first clock edge after the reset loads slope and offset together. The check therefore proves the
invariant below by 3-step k-induction. It contains the equality of ``term``, so the outputs are
equal in every reachable step.

.. list-table::
   :header-rows: 1

   * - part of the invariant
     - why it holds
   * - ``term``, ``base_s2``, ``slope_s2``, ``product_s3`` and ``base_s3`` equal on both sides
     - same inputs and, from reset, the same values
   * - ``slope_s2 == 0`` or ``offset_s2`` equal on both sides
     - reset clears the slope, and the edge that loads a slope loads the offset too

The same invariant proved by ``abc pdr`` instead took 48 s. Any result but a decided PASS fails
the target: an UNKNOWN, a time-out or an error exits with status 2. Where the proof fails, the
script searches for a difference at the outputs with ``abc bmc3`` over 16 steps and reports a
counterexample only if it finds one. ``make test-prove-mutant29`` runs the same check, with the
same invariant, on mutant 32 (``g_lane[1].u_lane.u_vertical.offset_s2[5]`` stuck at 0), which the
bench catches, and passes only on a counterexample with its trace::

   [prove_mutant32] trace, outputs in hex: step rst_n clk clean.term mutant.term
   [prove_mutant32] trace:    0 0 0 0 0
   [prove_mutant32] trace:    1 1 0 0 0
   [prove_mutant32] trace:    2 1 1 0 0
   [prove_mutant32] trace:    3 1 0 0 0
   [prove_mutant32] trace:    4 1 1 0 0
   [prove_mutant32] trace:    5 1 0 0 0
   [prove_mutant32] trace:    6 1 1 6200 5410
   FAIL prove_mutant32: counterexample, xtc_pwl_mutant$xtc_tile_mutant.g_lane[1].u_lane.u_vertical
   differs from xtc_pwl$xtc_tile.g_lane[1].u_lane.u_vertical at the outputs in step 6 from reset
   (abc bmc3, 2.8 s); trace .../mutants/cases/mutant32/run/proof_search/engine_0/trace.vcd
   PASS prove_mutant32_case: the proof failed with a counterexample on the damaged design

The whole-tile miter, the direct statement, is ``make prove-mutant29-tile``. As a bare miter
under ``abc pdr`` it did not decide in 1,800 s (frame 11, about 9,000 clauses in the last frame).
With the invariant stated over the whole tile instead (137 register equalities and the same
slope or offset lemma, ``clk`` low in the first step), ``smtbmc z3`` passed the base case but did
not finish the induction step in 1,200 s. Neither form of the whole-tile proof decides in a time
that a make target can afford, which is why the check works at the instance.

Surviving mutants
-----------------

Mutants 5, 8 and 22 are equivalent to the tile from reset. The value that each leaves behind a
reset reaches the stage 7 product only together with a gain that the same reset cleared, so it
is multiplied by zero. Sign-off's proofs of these three ended without a verdict (its proof logs
stop at the frame limit), which makes them survivors, the same as mutant 29 in its undecided
runs. Each was proved equal at the lane's outputs with an invariant of the same kind.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mutant (``mutants.csv``)
     - register and effect
     - tile output and top
     - legal stimulus at the top
   * - 3: ``rtl/xtc_tile.sv:46: west_edge_stage is never reset``
     - The row-start flags of the beats in flight at a reset stay in the 5-stage flag pipeline
       and choose lane 0's west term (``zero_swing_lat[2]`` instead of ``west_lat_in``) for the
       slots that were in flight. Only the two slots that were in ``code_s0`` and ``code_s1``
       meet a gain from the reloaded table. The others meet the zero gain of the reset pipeline.
     - Reaches ``comp_code`` of lane 0, 8 and 9 advances after the reset, when the reset came
       while a row's first beat was in ``code_s0`` or ``code_s1`` and the table was reloaded
       before the next advance. Those slots hold no
       beat: the sequencer's ``stage_valid`` and ``collect_valid`` are reset, so the feeder
       neither pushes them to the output nor writes them to the row memory.
     - None. The difference stays in slots that the top discards. ``make mutant3-top`` resets the
       core with a row's first beat in ``code_s0`` and in ``code_s1`` of tile 0, and no top
       output differed (Mutant 3 at the top, below). The bench never resets the core that close
       to a row start: the register never differed in its 12 runs.
   * - 5: ``rtl/xtc_lane.sv:176: g_lane[2].u_lane.partial_s5 is never reset``
     - The stale stage 5 sum goes into ``sum_s6`` at the first advance, while ``gain_s6`` is
       still the reset zero, so stage 7 multiplies it by zero.
     - Reaches no output. Proved: lane 2 equal at every output from reset, 207 s.
     - None, equivalent. The register differed in 4 of the bench's runs, ``comp_code`` never.
   * - 8: ``rtl/xtc_pwl.sv:56: g_lane[2].u_lane.u_vertical.base_s3 is never reset``
     - The stale base gives one wrong vertical term at the first advance, which passes through
       ``partial_s5`` and ``sum_s6`` and meets the gain of the gain PWL's reset state, zero.
     - Reaches no output. Proved: lane 2 equal at every output from reset, 106 s.
     - None, equivalent. Register differed in 4 bench runs, ``comp_code`` never.
   * - 22: ``rtl/xtc_pwl.sv:56: g_lane[2].u_lane.u_vertical.product_s3 is never reset``
     - As mutant 8, with the stale product in place of the stale base.
     - Reaches no output. Proved: lane 2 equal at every output from reset, 213 s.
     - None, equivalent. Register differed in 2 bench runs, ``comp_code`` never.
   * - 29, where undecided: ``rtl/xtc_pwl.sv:37: g_lane[1].u_lane.u_gain.offset_s2 is never
       reset``
     - The stale offset only meets the zero slope of the same reset.
     - Reaches no output. Proved by ``make prove-mutant29``, 6 s.
     - None, equivalent.

The lane proofs compare ``g_lane[2].u_lane`` as the tile specializes it, coefficient table and
clock gates included, at ``comp_code``, ``coef_out``, ``lat``, ``lat_late`` and
``zero_swing_lat``, with ``smtbmc z3``. Their invariants state that every other register is
equal and that each stage that may differ sees a zero gain further on (for mutant 5:
``partial_s5`` equal or ``gain_s5 == 0``, ``sum_s6`` equal or ``gain_s6 == 0``). They also hold
``clk`` low in the first step, because the clock gates' latches have no reset and agree only
after ``clk`` has been low once. The core reset of the top lasts at least 8 clock edges, so that
holds at every reset.

Mutants proved equivalent
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant (``mutants.csv``)
     - why no output changes
   * - 13: ``rtl/xtc_lane.sv:212: g_lane[0].u_lane.low_product_s7[3] inverted``
     - Bits 5 to 0 of ``low_product_s7`` pass unchanged into bits 5 to 0 of the stage 8 sum,
       where the other addends are zero, so they never carry, and ``error_s8`` takes bits 29 to
       10. A Python model of stages 7 to 9 showed no difference in 2,000,000 random samples.
   * - 15: ``rtl/xtc_pwl.sv:37: g_lane[0].u_lane.u_vertical.offset_s2 is never reset``
     - As mutant 29, in the vertical PWL. The same check with the same invariant did not decide
       in 240 s on the 12-by-8 multiplier (reasoning, not proved here).
   * - 24: ``rtl/xtc_pwl.sv:76: g_lane[0].u_lane.u_lateral.rounded[10] stuck at 0 in 'rounded >
       TERM_MAX'``
     - ``rounded`` is 18 bits signed and ``TERM_MAX`` is 32767, so the comparison depends only on
       the sign and bits 16 and 15 (reasoning).
   * - 29: ``rtl/xtc_pwl.sv:37: g_lane[1].u_lane.u_gain.offset_s2 is never reset``
     - Proved by ``make prove-mutant29``.
   * - 33: ``rtl/xtc_lane.sv:245: g_lane[1].u_lane.error_s8[2] inverted in '$signed({5'b0, code_s8,
       6'd32}) + 21'(error_s8)'``
     - The other addend has zeros in bits 4 to 0, so bit 2 of ``error_s8`` cannot carry into
       bit 6, where ``shifted`` begins (reasoning).

Runs
----

Two simulations, both with Verilator, backed the reasoning. ``scripts/mutant_sim.py`` built the
locked bench around a top that drives its ports from a copy with the mutated tile 0 and compares
them with the released top's at every falling edge of either clock. In all 12 runs of the tile's bench list, for
mutants 3, 5, 8 and 22, the bench passed, no top output differed and no output of tile 0
differed. ``scripts/mutant_tile_run.py`` drives a released and a mutated tile with the same
inputs: it loads the tables, feeds the first beats of a row, resets 0 to 5 advances after the
first beat, reloads the tables and advances 16 times. Over 60 trials (3 seeds) mutant 3 changed
``comp_code`` of lane 0 in 15 trials, always 8 or 9 advances after the reset, and no other
output. Mutants 5, 8, 15, 22 and 29 changed nothing.

.. list-table::
   :header-rows: 1

   * - run
     - command
   * - side by side in the bench
     - ``python3 scripts/mutant_sim.py --name mutant3 --register west_edge_stage --change no-reset
       --out build/mutants/sim/mutant3`` (``--path 'g_lane[2].u_lane'`` and so on for the others)
   * - directed tile run
     - ``python3 scripts/mutant_tile_run.py --name mutant3 --register west_edge_stage --change
       no-reset --out build/mutants/tile_run/mutant3``
   * - lane proof, mutant 5
     - ``python3 scripts/prove_mutant.py --name mutant5_lane --design designs/xtc_tile.json
       --models tb/scan/sg13g2_slgcp_1.v --path 'g_lane[2].u_lane' --register partial_s5 --change
       no-reset --scope 'g_lane[2].u_lane' --hold-low clk --registers-equal --free-register sum_s6
       --lemma 'clean.partial_s5 == mutant.partial_s5 || clean.gain_s5 == 0' --lemma
       'clean.sum_s6 == mutant.sum_s6 || clean.gain_s6 == 0' --timeout 300 --out
       build/mutants/mutant5_lane``
   * - lane proofs, mutants 8 and 22
     - The same on ``u_vertical.base_s3`` or ``u_vertical.product_s3``, with ``u_vertical.term``,
       ``partial_s5`` and ``sum_s6`` left free and four lemmas. The mutated register is equal, or
       the gain PWL's ``base_s3``, ``product_s3`` and ``term`` are zero and so are ``gain_s5`` and
       ``gain_s6``. The vertical ``term`` is equal, or the gain PWL's ``term`` and ``gain_s5`` are
       zero. The other two are those of mutant 5.

Mutant 3 at the top
-------------------

``make mutant3-top`` (``scripts/mutant_top_reset.py``) builds the released top and a copy with
mutant 3 in tile 0 side by side in Verilator, outside the locked bench, and drives both with the
same stimulus. It loads the tables (342 COEF_DATA writes), enables the core and sends the first
beats of a frame-start row, three for ``code_s0`` and four for ``code_s1``, then stops, so that no
advance comes near the reset. With the row's first beat in ``code_s0`` (or ``code_s1``) of tile 0,
asserted on the released copy in the cycle before the reset acts, it holds ``rst_n`` low for 8
clock edges, clears ENABLE, waits for IDLE, reloads the tables, enables again and sends two full
rows of 640 beats back to back. Every top output of both copies is compared at every falling
edge of ``clk`` and ``cfg_clk``. The run fails unless ``west_edge_stage`` differs and tile 0's
``comp_code`` differs at an advance at least once, so that it exercises the mutant. The tables
are random, except that each lane's zero-swing vertical and lateral bases and its gain at code 0
keep the empty slots' code away from the clamp, which would otherwise hide the changed west term.

.. list-table::
   :header-rows: 1

   * - reset with the first beat in
     - edges compared
     - cycles with ``west_edge_stage`` different
     - tile 0 ``comp_code`` different
     - top outputs different
   * - ``code_s0`` (core reset acting in clk cycle 4161)
     - 14,463 (9,642 clk, 4,821 cfg_clk)
     - 4,161
     - 1 cycle, 9 advances after the reset, ``tile_out_valid`` low
     - 0
   * - ``code_s1`` (cycle 4162)
     - 14,463
     - 4,159
     - 1 cycle, 8 advances after the reset, ``tile_out_valid`` low
     - 0

::

   PASS mutant3_top_reset: mutant3, no top output differed; code_s0: 14463 edges compared (9642
   clk, 4821 cfg_clk), 4161 register-difference cycles, 1 tile 0 comp_code difference cycles, 0 of
   them on a valid beat; code_s1: ...

The changed code reached the feeder's collect register while ``collect_valid`` was low and was
overwritten at the next advance, so it was neither pushed to the output nor written to the row
memory, as the reading of the sequencer and feeder said. Seeds 2 and 3 of the tables gave the same
pattern. ``make test-mutant3-top`` runs the same stimulus on mutant 32, which the bench catches,
and passes only because the check fails::

   FAIL mutant3_top_reset: mutant32 code_s0: top output pix_out_data released '...8d09c00 mutant
   '...8d15c00 at the falling edge of cfg_clk in clk cycle 8974 (78033.656 ns); 196 compared edges
   differ; ...
   PASS mutant3_top_reset_case: the check failed on
   g_tile[0].u_tile.g_lane[1].u_lane.u_vertical.offset_s2 bit 5 stuck at 0, a mutant the bench catches

Each takes about 20 s, and both run in CI. Not run: a reset while a row streams at one beat a
cycle, where the edge at which the core reset acts is also an advance, and which of the two the
simulation applies first is a race in the stimulus.

Proof times
-----------

``scripts/proof_times.sh`` runs sign-off's mutants check of the tile alone (``signoff run
signoff/xtc_tile.toml --only mutants -j N``, each run in a folder of its own) and reads the ``Time =``
line of the proofs of mutants 15 and 29, which ABC prints when a proof ends equivalent. A proof
without that line ended on its CPU limit. The check passed exactly in the runs where mutant 29's
proof decided. Three runs at each thread count, with nothing else running::

   scripts/proof_times.sh OUT quiet 3 8 4 2 1

.. list-table::
   :header-rows: 1

   * - threads
     - check (s)
     - proof of mutant 15 (s)
     - proof of mutant 29 (s)
   * - 8
     - 90, 87, 108
     - 9.67, 8.93, 7.55
     - undecided, undecided, 12.14
   * - 4
     - 125, 141, 126
     - 9.26, 6.96, 8.85
     - undecided, 12.05, undecided
   * - 2
     - 232, 207, 208
     - 6.91, 8.49, 8.16
     - 11.06, undecided, undecided
   * - 1
     - 397, 386, 399
     - 10.24, 6.81, 7.06
     - undecided, undecided, 13.07
   * - 2, beside the top's flow
     - 224, 208
     - 8.14, 9.74
     - 11.71, undecided

The two runs beside the top's flow ran during the release run's top build, the first at the
top's global routing and the first minutes of its detailed routing (load 1.2 when it began), the
second during detailed routing on 8 threads (load 7.5).

Mutant 29's proof decided in one run of three at every thread count, in 11.06 to 13.07 s, so no
measured proof stayed under half its limit, and fewer threads did not raise the share of decided
runs. In the idle runs it decided in four of the five where mutant 15's proof took under 7.6 s,
and in none of the seven others; beside the flow it decided once with mutant 15 at 8.14 s. The proofs of mutants 13 and 24 in the same runs took 0.67 to 0.94 s and 1.27
to 1.85 s and did not rise and fall with mutant 15's. The times also move over hours: two days
earlier on the same machine mutant 15's proof took 5.4 s and mutant 29's 8.1 to 10.3 s, and in the
tile runs of ``release_1_2_1b``, three hours after the table, they took 5.5 to 6.2 s and 8.5 to
9.1 s (``runs/release_1_2_1.rst``). The cause of either spread was not measured.

Five more single runs before the table, all undecided for mutant 29, checked two settings of the
machine: at 8, 2 and 1 threads as found (mutant 15 in 10.22, 9.50 and 10.08 s), at 8 threads with
transparent huge pages always on (10.63 s), and at 8 threads with the guest's free-page reporting
to the host stopped after 40 GiB had been touched once (9.22 s). Neither setting helped, and both
were set back.

``make signoff`` therefore keeps 8 threads for the tile's two sign-off runs (``SIGNOFF_TILE_JOBS``),
since at 8 they are shortest and no thread count did better. Both runs wait until the one-minute
load is under one core (``SIGNOFF_QUIET_LOAD``), run with nothing else of the project beside them,
and the log gives both proofs' times after each run.

Open points
-----------

Sign-off's own result still depends on whether its proof of mutant 29 decides within its CPU
limit. In release 1.2.1's two clean runs, both tile runs of the first failed on it alone on a
quiet machine (9.41 and 9.55 s for mutant 15), and both of the second passed (9.13 and 8.45 s for
mutant 29). ``make prove-mutant29`` and its failing case run in CI
and in ``make signoff``. ``make prove-mutant29-tile`` ends in a time-out after 30 minutes. Mutant 3 was not run with a reset
timed into a row start inside the bench, which is locked. ``make mutant3-top`` runs it outside,
with a row stopped after its first beats (above). Mutant 15 was not proved by this check in 240 s. The lane proofs
took 106 to 213 s beside other jobs and are not make targets.
