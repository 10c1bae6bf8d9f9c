Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it: ordinary operation, limits, errors and mode changes, and the area, timing,
clock and power budgets. Each row gives the failing case that was shown, its severity, the
fix now in the specification, and the test or run that covers it. The implementation changed
the plan once (row C1), and that change was worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lane ``l`` holds ``conj(H(:, l))`` and row ``b`` of ``X`` is broadcast, so the lane
       forms ``(H^H conj(X))(l, b)``. With ``X = [[2, j], [-j, 2]]`` and ``H(:, 0) = [1, 0]``,
       ``W(0, 1)`` must be ``j`` and came out ``-j``.
     - high
     - Column ``b`` of ``X`` is broadcast (Arithmetic, Weights).
     - ``model/test_model.py`` (weights against a floating-point ``H^H A^-1`` with a
       non-real off-diagonal); every bench run, bit-true
   * - R2
     - After reset the first update read covariance words that were never written, and a
       range of 144, then 24, then 144 PRBs gave subbands 2 to 11 covariance from an older
       slot.
     - high
     - Per-subband state bits for covariance written, covariance of the previous slot,
       inverse valid and weights valid; reset clears them and the SRAMs are never cleared.
     - bench runs ``reset`` and ``range``; gate-level runs from random starts
   * - R3
     - A beam that held noise in slot ``n-1`` gets a strong user in slot ``n``: with
       ``A X = 3`` on that beam the warm start diverges. A beam 36 dB above the others rounds
       their diagonal of ``A`` to 0.
     - high
     - The test on the first ``T`` scales the start so that no eigenvalue of ``T`` exceeds
       1.5, and restarts from the scaled identity where a part of ``Tm`` saturates, ``tr T``
       is 0 or below or no scale down to 7/256 suffices (row I13); every normalized diagonal
       carries a load of 12 LSB (row N4).
     - bench run ``interferer`` (restart taken, checked in the model), bench run
       ``corners`` (its strong beam)
   * - R4
     - The output buffer held two beats under backpressure when reset came; its clock gate
       was off during reset, so the two beats left after release.
     - high
     - The synchronized reset is ORed into every clock gate's enable.
     - bench run ``reset``; the four-state reset check
   * - R5
     - A block of estimate columns with one column missing shifted every later column into
       the wrong layer, unflagged.
     - medium
     - A block must hold exactly ``n_sb * L`` columns; any other length writes no weights
       and every data RE of the slot is flagged.
     - bench run ``columns``
   * - R6
     - Configuration switched at the strobe reached old-slot REs still queued, and a packet
       split by the strobe gave the new range with the old regularization.
     - medium
     - A packet counts only when complete; the parser switches at the strobe, the
       sequencer at the slot marker, from a copy in the marker.
     - bench run ``config_switch``
   * - R7
     - A 215 um core at 48% left 0.109 um2 a cell, less than the scan flip-flops alone
       need.
     - medium
     - The outline is sized from the first full synthesis (spec, Floorplan).
     - the first synthesis and placement records in ``runs/``; the floorplan check in CI
   * - R8
     - The lane range excluded 7 lanes on a wrong latency argument.
     - medium
     - LANES may be 7 to 10; this implementation uses 8, with a 25-cycle apply latency.
     - bench run ``latency`` (``FIGURE latency_cycles``)
   * - R9
     - The upper triangle of ``X (2I - T)`` costs 384 cycles, not 272, and at 24 PRBs no
       interleave partner existed.
     - low
     - The cycle table was corrected, and row C1 removes the need for a partner.
     - bench run ``workload`` (``FIGURE slot24_cycles``); ``scripts/slot_cycles.py`` for
       the full slot
   * - C1
     - Worked case: the passes of one subband run back to back. Each dependent pass waits
       20 cycles for its predecessor's write-back; a full slot has about 100 such waits,
       about 2,000 cycles of 614,400. Column loads through the lanes' shared write port take 128
       cycles a group, so the update costs 2,848 cycles a subband instead of the plan's
       1,792. No
       failing case was found; the full slot stays near 400,000 cycles.
     - none
     - None needed; the specification's cycle table carries the new figures.
     - bench run ``workload``; ``scripts/slot_cycles.py``
   * - C2
     - The model's self-test at about 30 dB SNR: the plan's row-sum test on ``I - T`` read
       1,889 to 2,501 for a converging warm start, so every slot restarted and the estimate
       never got past two iterations. A beam four times stronger than before saturated its
       ``Tm`` diagonal at 2047 and read 1,023, so that test also kept a diverging start.
       Class thresholds of 1,024 and 256 let an iteration saturate ``Xm`` entry by entry.
     - high
     - The test restarts on a diagonal of ``Tm`` at or above 1,536 or below 0; the class
       thresholds became 512 and 128, and later a measured exponent (row N7). The diagonal
       test was later replaced by a scale from a bound on the eigenvalues of ``T`` (rows I8,
       I12 and I13).
     - ``model/test_model.py`` (warm start kept at realistic SNR, a beam four times stronger
       scaled without divergence); bench run ``interferer``

A second review of the plan, by reading alone, gave cases N1 to N6 below. Each was checked
against the specification as built. N1 was fixed at once, and N2 to N6 and N7 (in part) after
the RTL freeze (Specification, section Changes after the RTL freeze). The test written for N1
gave case N7.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - A constant covariance ``A = J + I``: the row-sum test of ``I - T`` reads 1.61 for a
       converging estimate and restarts every slot, so the weak directions stay at 0.12 of
       their true inverse.
     - high
     - The diagonal test of row C2 replaced the row-sum test.
     - ``model/test_model.py``: ``test_j_plus_i_weak_directions_converge`` (``c (J + I)``
       with lambda ``c / 100``, three sizes: ``T`` on a weak direction reaches 1.00 with no
       restart in ten slots), with a negative control that restarts every slot (0.09);
       the strong direction is case N7
   * - N2
     - Output backpressure holds ``s_axis_tready`` low across a strobe; the REs waiting at
       the input are accepted after it, count as the new slot and leave flagged with zero
       weights.
     - high
     - Mark mode (configuration bit ``slot_marks``): a beat of kind 5 starts the slot and
       travels with the data, and the strobe is ignored (Interface, Slot structure).
     - bench run ``slot_marks``: an 8,000-cycle output stall whose strobe arrives while
       old-slot REs wait at the input, strobes inside mark-mode slots, both mode switches
       and reserved kinds; no output beat may be flagged
   * - N3
     - ``rst_n`` falls just before an edge: the synchronizer's asynchronous output drops
       ``s_axis_tready`` and ``m_axis_tvalid`` inside the neighbours' setup window, and
       enters every clock-gate enable at once.
     - medium
     - Two more synchronizer stages without asynchronous clear; every reset, port gate and
       clock-gate enable is driven from the last (spec, Clocks, reset and test).
     - bench run ``reset``: ``rst_n`` falls at 10%, 50%, 90% and 99% of the period with
       beats in flight on both streams; no handshake from the cycle after edge 2 (edge 3
       in the late case) to the fourth edge after the rise, and ``s_axis_tready`` and
       ``m_axis_tvalid`` move only at rising edges in every run; the four-state reset check;
       ``make reset-paths`` on the placed netlist (no path from ``rst_n`` or an
       asynchronously cleared flip-flop reaches a port, a clock-gate enable or a data input
       other than the next stage; it finds 1,855 such endpoints on the netlist of the old
       synchronizer)
   * - N4
     - Two fully correlated beams of normalized power 2000 and 1.4 with lambda 0.05 LSB:
       ``Am`` rounds to ``[2000, 53; 53, 1]``, which is indefinite although both diagonals
       meet the one-LSB floor.
     - high
     - A diagonal load of 12 LSB, above the largest rounding error of a row, replaces the
       one-LSB floor, and ``eA`` keeps the loaded diagonal from saturating (spec, The update).
     - ``model/test_model.py``: ``test_normalized_covariance_positive_definite`` (minor
       23,347, and exact leading minors of 60 rank-deficient covariances, smallest pivot
       11.4 LSB) with a negative control without the load (60 of 60 not positive definite),
       ``test_warm_start_kept_on_rank_deficient_covariance`` (no restart in 60 warm starts),
       ``test_exponent_keeps_loaded_diagonal_below_saturation``; bench runs ``corners``
       (its strong beam) and ``interferer``
   * - N5
     - The range moves from PRBs 0 to 23 to PRBs 120 to 143: subband 0 still takes the
       covariance of PRBs 0 to 11, which is another band.
     - medium
     - A slot whose ``prb_start`` differs from the previous slot's drops the previous
       slot's covariance, so every subband updates from ``lambda I`` (Interface, Slot
       structure).
     - ``model/test_model.py``, ``test_moved_prb_start_drops_covariance`` (the normalized
       ``A`` of every subband is that of lambda I alone), with a negative control that keeps
       the start; bench run ``range`` (PRBs 0 to 23, then 120 to 143)
   * - N6
     - ``R`` is a raw sum, so a short last subband or an extra SRS symbol changes the output
       amplitude by up to 3.5 dB within a slot.
     - medium
     - The engine counts each subband's samples and scales ``R`` by an 11-bit reciprocal of
       the count before it normalizes ``A``, and ``lambda`` is given for one sample (spec,
       The update; Interface, Configuration packet). Counts whose ratio is a power of two
       give the same outputs bit for bit; for other counts the rounding of the reciprocal
       moves ``Am`` by one LSB, which on a rank-deficient covariance moves the outputs by
       0.12 dB after 6 slots and 0.20 dB after 20, within the 0.25 dB of the test. A 16-bit
       reciprocal moves other entries there and leaves 1.37 dB, so the sensitivity remains.
     - ``model/test_model.py``: ``test_amplitude_independent_of_sample_count`` (72, 48 and
       144 samples of the same repeated samples give the same outputs bit for bit) with a
       negative control on raw sums (9.2 dB),
       ``test_amplitude_close_for_other_sample_counts`` (0.12 dB for 72, 42, 30, 66 and 36
       samples after 6 slots),
       ``test_amplitude_close_for_other_sample_counts_after_twenty_slots`` (0.20 dB after 20
       slots), ``test_amplitude_spread_against_reciprocal_width`` (16 bits: 1.37 dB), ``test_output_amplitude_independent_of_sample_count`` (subband 11 of a
       140-PRB slot and a slot with one more SRS symbol, through the stream, the same weights
       as subband 0); bench run ``sample_count``, whose own amplitude check compares the
       outputs of the same REs; every bench run, bit-true
   * - N7
     - The ``J + I`` test of N1, read on the strong direction (all beams alike): ``T`` there
       settles at 0.64 to 1.19 after ten slots, against 1.00 on the weak directions. At
       convergence the largest ``|Xm|`` is 287 to 493 and the off-diagonals 18 to 31 LSB,
       so the strong direction of ``X``, 1/17 of its largest eigenvalue, rests on a few
       LSBs and the iteration stops on rounding.
     - medium
     - Partly fixed. The exponent of each iteration is set from the measured largest part of
       ``X U``, which then lies between 1,024 and 2,047 (spec, The update). The strong
       direction now settles within 8 LSB of its row sum of 64 to 128 LSB, 0.92 to 1.08
       over 40 sizes. A correction below half an LSB of an entry is lost in the rounding,
       so 5% cannot be held for every size with 12-bit ``Xm``. For ``R = c (J + I)`` from
       one sample and ``lambda`` of ``c / 100``, the exact inverse, rounded to nearest in 12
       bits at the same exponent, reads the same 0.938 for ``c = 1000`` (1.000 with 16-bit
       parts); an estimate within 5% exists only off the nearest rounding (diagonal one LSB
       up: 0.953), which an update that aims at the inverse and rounds to nearest reaches
       only by chance. A model experiment that rounds each diagonal after adding its row's
       rounding errors (``model/n7_row_rounding.py``) holds 0.993 to 1.007 over 20 sizes.
       It spoiled the weights of other covariances under the diagonal test of step b (up to
       0.998 relative error against 0.0041) and under the row-sum limit of 2 (0.988 against
       0.080). Under the trace bound of step b and the further scaling of step c it errs
       by 0.657 at most against the engine's 0.0041 (spec, The update). It is not in the RTL.
     - ``model/test_model.py``, each for ``R = c (J + I)`` from one sample and ``lambda`` of
       ``c / 100``: ``test_j_plus_i_strong_direction_converges`` stays a listed miss (0.94
       for ``c = 1000``; 0.97 and 1.05 for the other two sizes, within 5% asked);
       ``test_j_plus_i_strong_direction_beyond_format`` (the rounded exact inverse misses 5%
       at ``c = 1000``) with its control ``test_format_check_rejects_wider_mantissa`` (16-bit
       parts: no miss), ``test_j_plus_i_estimate_off_nearest``;
       ``test_j_plus_i_strong_direction_within_rounding`` (12 sizes, at most 6.8 of 9 LSB),
       ``test_iteration_fills_twelve_bits`` (54 iterations, 1,180 to 2,043) with a negative
       control on the class rule (308 to 1,022); every bench run, bit-true

A reading of the implementation against the requirements after its first whole sign-off
pass (run 19) gave findings I1 to I6 below. The proof of a surviving mutant gave I7 while
release 1.0 was being signed off. A reading of release 1.1 against the requirements and its
own documents gave I8 to I11, and tests of the scaled warm start through the stream gave
I12 and I13.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - Outline rounded up in 5.4 um steps: 30,040 um2 of cells, taps and SRAMs needed a
       250.17 um core at 48%, and 253.8 um started at 46.6%, 2.6% more area per engine than
       the requirements' utilization gives.
     - medium
     - Derived again from the netlist of the review fixes in 0.54 um steps (a pair of rows is
       ten sites): 253.26 um core, 257.58 um die, start 48.00% (spec, Floorplan). The
       smaller core put an M9 strap over two SRAM edges (26 M8.L.1 markers in run 27), so
       the SRAM pairs now step east until clear of the straps (runs 28 and 30).
     - the floorplan log's ``start_utilization`` line; the core and die area goals of the
       sign-off configuration; the locked die-area ceiling
   * - I2
     - Clock tree without margin: SRAM clock pins at 212 and 447 ps at SS, 244.5 ps between
       launching and capturing sinks, clock slew 59.6 ps against the 60 ps limit, so a
       chip-level input slew a few ps worse fails it; thousands of hold buffers a layout.
     - medium
     - Each SRAM pin gets its own buffer chain to a stated arrival against the registers'
       mean (spec, Clocks, reset and test), the tree is built of LVT buffers and routed at
       double width above the registers' nets; the clock report gives registers and SRAM
       pins apart.
     - ``make clock-report``; sign-off's clocks and electrical checks; runs 21 to 25 and 30
       (register skew 23.6 ps at SS, clock slew at most 48.5 ps at SS with none over 54 ps,
       29.6 ps at TT by sign-off)
   * - I3
     - Power feed the chip cannot build: the drop assumed chip straps crossing the M9 straps
       every 21.6 um, but this kit has no metal above M9 except Pad. With a 43.2 um bump
       array the same grid read 21.9% at the eastern SRAMs.
     - medium
     - The chip places bumps on Pad over the macro's M9 straps: 28 um pads at a 43.2 um
       pitch, VDD and VSS alternating (Integration, Power). The macro's grid stacks every
       SRAM pin to each M9 strap of its net, lays M8 on every rail, and widens M9 to 2.0 um.
     - sign-off's ir check with the bumps as its sources (``scripts/feed_points.py``);
       run 54 (layout of commit 87367a4): 2.08% on VDD and 1.84% on VSS, which leaves at
       least 0.92% to the chip (run 44: 1.25% and 1.34%);
       ``make ir-feeds`` on run 44's build: 4.6% to 14.5% when fed at the strap ends only
       or from pads at two or three times the pitch
   * - I4
     - Clock note reversed: the port budgets count from the registers' mean arrival, 363 ps
       after ``clk`` at SS, but the integration note asked the chip to balance its tree to
       the pin as to a register, so outputs arrive up to 363 ps late and input hold fails.
     - medium
     - The note asks the chip to reach the ``clk`` pin earlier than the neighbours'
       registers by the insertion delay, and gives it per corner from the Liberty views
       and the hand-off SDCs (Integration, Clock and reset).
     - the table in the integration note, rebuilt with the views; ``make sdc-check``
   * - I5
     - Hand-off SDC not self-contained: it sourced a file of the sign-off installation by an
       absolute path and made clocks propagated only when a Tcl variable was set, so
       elsewhere it stopped or timed an ideal clock, 363 ps off.
     - medium
     - ``make views`` writes hand-off SDCs for func and shift at SS and FF from the final
       database, with resolved port delays and propagated clocks and no ``source``.
     - ``make sdc-check``: every port's setup and hold slack from the hand-off SDC equals
       that of the project's constraints, in fresh sessions; it fails on a copy with ideal
       clocks
   * - I6
     - Control mutants at the bare bar: 14 of 20 caught, and six survivors explained by a
       reading that nothing backed.
     - low
     - A sharper latency check (a column load right behind an apply) catches one. On the RTL
       with the review fixes, 15 of 20 control and 26 of 30 of the whole draw are caught
       (run 26). All nine survivors are proved to change no output: 20, 103 and 107
       outright, 24 and 26 under a bound on the lanes' sums that is argued by hand, and 29,
       94, 96 and 104 with one step each read from the RTL, 29 and 94 with ``scan_en`` held
       at 0 (tb/README.rst, section Surviving mutants).
     - sign-off's mutants check; ``make -C tests/mutants proofs``
   * - I7
     - A DMRS or SRS run of one sample (an RE with ``tlast``, RE 142 after a data RE, the
       last even RE of the range) opens and closes its group on one beat, and the stage
       pushed its length even when the queue of four lengths was full. Eight one-RE DMRS
       symbols in a row stop the engine. Found by the proof of mutant 29.
     - high
     - Every DMRS or SRS RE waits at the stage's head while the queue is full (spec, Changes
       after the RTL freeze), commit 9ac1ff8. Release 1.0 has the fault; release 1.1 (commit
       0bf9241) has the fix and is signed off by run 33.
     - bench run ``corners`` (one-sample bursts, a comb DMRS symbol), which stops at its cycle
       limit on the release RTL and passes on the fix; ``make -C tests/formal proofs``
   * - I8
     - A warm start whose ``T`` has an eigenvalue of 2 or more diverges, and the test of
       step b looked only at the diagonal of ``Tm``. At 20 dB per beam with 72 samples of 16
       beams, the noise eigenvalues of ``A`` move by a factor of 2 between slots, so 23 of
       the 84 settled slots of six channel draws (12 PRBs, 8 QPSK layers) had more than 5%
       decision errors, the worst 55%.
     - high
     - Step b scales a kept warm start by the largest of 1, 7/8, 3/4, 5/8, 1/2 and so on that
       brings the largest row sum of ``T`` to 2, and drops it on a negative diagonal or a
       saturated part, commits 84c0f38 and 249456e. Rows I12 and I13 changed the bound.
     - ``model/test_model.py``: ``test_settled_slots_decide_like_mmse`` (0 of 84 settled
       slots over 5%) with its control ``test_decision_check_rejects_restart_every_slot``;
       bench run ``interferer``, which ends with eight such slots and fails on the RTL of
       release 1.1 against the outputs of the changed model
   * - I9
     - Every accumulation pass waited the 20-cycle drain of a dependent pass, although pass
       ``p`` reads and writes only covariance words ``2p`` and ``2p + 1``. A subband and
       DMRS symbol took about 1,700 cycles (5.8 complex MACs a cycle); six 144-PRB DMRS
       symbols at full rate took 122,450 cycles to the next data RE.
     - medium
     - The passes of a run start back to back, and a pass with a preload keeps off the cycles
       in which the last pass's write-backs take the covariance port (spec, Passes), commits
       6c4f2c4 and 6c68af0: 98,278 cycles for the six symbols, 1,365 a subband and symbol.
     - bench run ``latency``, which ends with a DMRS burst timed against 5,640 cycles (6,838
       on release 1.1, 5,514 now); the engine's assertion that no SRAM read meets a
       write-back, in every bench run; ``make -C tests/formal proofs`` (``acc_port``)
   * - I10
     - The shift constraints held ``scan_en`` at 1 by case analysis, so no path from it to the
       SE pins of the scan flip-flops and clock gates was timed in any mode, against the
       2.0 ns that the Timing budgets give every port in shift.
     - medium
     - Mode ``shift`` leaves ``scan_en`` free (spec, Clocks, reset and test), commit a1828bf;
       the integration notes give its delay to the earliest and latest SE pin.
     - sign-off's ``slack`` in mode ``shift``; ``make scan-enable-delay``, which fails on the
       former constraints (no arrival at the SE pins); ``make sdc-check``, which fails on a
       port without a setup or hold check in shift mode (1,322 such checks under the former
       constraints in the project's timer)
   * - I11
     - The README's targets table gave the full slot as 450,122 cycles against "about 420,000"
       without saying that it is missed, and ``scripts/slot_cycles.py`` held it only to the
       614,400-cycle slot.
     - low
     - The specification reads "about" as at most 5% above (441,000 cycles, section
       Throughput), and the check holds the full slot to it, commit 5e40d49. At 442,060
       cycles the full slot misses it and is listed as a miss with its cause.
     - ``python3 scripts/slot_cycles.py`` (a listed miss; it fails if the slot meets the
       limit while listed)
   * - I12
     - The scaled warm start of I8 kept an eigenvalue of ``T`` at or just below 2 where the
       row sum of ``Tm`` is tight, as for a user equally strong on every beam
       (``R = 56 s^2 J + t^2 I``). After a power step of that user, two iterations left ``T``
       on the user's direction at -0.14, the rounding of ``Xm`` held it at -0.11, and every
       decision for the user was inverted in the 12 slots that followed.
     - high
     - Step b scales the start until ``sigma (L + 16) <= 1536``, so that every eigenvalue of
       the scaled ``T`` is 1.5 or below, commit 4919e8f. The user's direction settles at
       0.79 of its inverse. Row I13 replaced the row sums by a bound from ``tr T`` and
       ``tr T^2``, with the same result on these steps.
     - bench run ``interferer``, which ends with two such power steps, each layer held to
       the MMSE combiner in the last 10 slots (the case's generator fails on the former
       model, and the steps' outputs differ from the former RTL's at the first data RE
       after the step); ``test_power_step_user_direction_within_rounding`` over 162 steps
       in the model, with its control ``test_power_step_check_rejects_former_scale_rule``
   * - I13
     - On a stationary channel whose covariance is sampled afresh each slot (four QPSK users
       at 17, 17, 11 and 5 dB a beam, 20 LSB of noise, one DMRS symbol a slot), ``T`` of a
       settled estimate has every eigenvalue between about 0.3 and 2 but row sums of 3 to
       14. The bound of I12 scaled the start by 3/16 to 1/2 in every slot, the estimate
       never settled, and the strong users' directions fell into the rounding of ``Xm``. In
       24 of 399 draws of the model a layer erred in more than 10% of its decisions in a
       slot where the floating-point combiner erred in 1% or fewer. The 12-bit ``Tm``
       saturated on such starts, and a negative diagonal of ``Tm`` dropped starts whose
       eigenvalues were all positive.
     - high
     - Step b scales the start by a bound on the largest eigenvalue from ``tr T`` and
       ``tr T^2``, with a margin for the rounding of ``Tm``; ``Tm`` has 16 bits, a negative
       diagonal no longer drops the start, and ``tr T`` of 0 or below does (spec, The
       update), commits 020aa4a to 6271a3f. A part of ``U`` at an end is handled as in row
       I14. No draw of 399 loses a layer, and the weights of constant covariances err by
       0.0041 at most (0.298 under I12).
     - bench run ``columns``, which ends with draws 30 and 323 of the scene (the generator
       fails on the former model at draw 30, slot 20);
       ``test_stationary_users_decide_like_mmse`` (27 draws of 40 slots) with its controls
       ``test_stationary_check_rejects_restart_every_slot`` and
       ``test_stationary_check_rejects_row_sum_rule``;
       ``test_constant_covariance_estimate_stays_positive_definite``;
       ``model/stationary_sweep.py`` over 399 draws
   * - I14
     - On a slowly fading channel (the users of I13, every entry of ``H`` moved to
       ``0.99 h + 0.14 g`` a slot), a warm update whose ``U`` saturated kept the stored
       estimate. ``T`` of a kept estimate against the next covariance drifts further from
       ``I`` every slot, so ``U`` saturated again, and the estimate was kept for up to 37
       slots in a row (draws of 40 slots) while the weaker users' layers were lost.
     - high
     - Step c moves an iteration whose ``U`` saturates to the next level of ``sigma``, a
       level at a time, and restarts from the scaled identity where no level is left (spec,
       The update), commit 26d1420. In 200 draws of 30 slots no update keeps its estimate and
       250 layer-slots are lost (1,402 before).
     - bench run ``columns``, which ends with draws 21 and 142 of the scene (the RTL of
       commit 1554ad1 fails them at the probe of draw 21, slot 3); ``test_fading_users_follow_the_channel`` (24 draws of 30 slots) with its
       control ``test_fading_check_rejects_kept_estimate``; ``model/fading_sweep.py``
