Specification
=============

``mmse_engine`` is the uplink MMSE combining engine of a 64T64R radio unit. It takes the 16
beams of each resource element (RE) after the fixed spatial DFT and combines them into up to
8 layers with MMSE weights. It is one flat ASAP7 hard macro with one clock at 1,228.8 MHz
(period 813.8 ps) and six ``fakeram7_256x256`` SRAMs, and it owns up to 144 PRBs at 30 kHz
spacing. A slot of 0.5 ms is 614,400 cycles.

The ports, beat formats, configuration packet, ordering rules and reset behaviour are in
the Interface page. This page gives the arithmetic, which every output follows bit for bit, and
the implementation: units, memories, passes, budgets, clocking and floorplan.

**RTL freeze.** The RTL was frozen at commit 0a8e968 (``LANES = 8``). From then on an RTL
change needs a reason from a report, a review or a failing test, and its before-and-after
figures in the layout runs. Six review cases, one proof and two later faults changed it
since (section Changes after the RTL freeze), and the outline was derived again from the
netlist of the first seven and fixed (section Floorplan).

In each slot the engine does three things with its eight-lane complex multiply-accumulate
array:

- it accumulates the covariance ``R = sum y y^H`` of every 12-PRB subband over the even
  subcarriers of the DMRS and SRS symbols;
- at the start of the next slot it forms ``A = R / N + lambda I`` for each subband, with ``N``
  the number of REs in ``R``, and refines the
  inverse estimate ``X ~ A^-1`` with two Newton-Schulz iterations, warm-started from the
  previous slot's estimate, and multiplies ``X`` by the arriving channel estimates into
  weights ``W = H^H X``;
- it applies the weights to every data RE, ``z = W y``.

Arithmetic
----------

The reference model ``model/mmse_model.py`` implements this section, and the testbench holds
every output to it bit for bit.

Notation and formats
~~~~~~~~~~~~~~~~~~~~

A complex value has a real part (I) and an imaginary part (Q), each a two's-complement
integer. Samples, channel estimates, mantissas of ``A``, ``T``, ``U``, ``X`` and ``W`` are
12-bit; covariance sums are 32-bit; outputs are 16-bit. ``conj`` is exact: the conjugate of a
12-bit value whose Q is -2048 has Q = +2048 inside the arithmetic, because conjugation is done
by the sign of the partial products and never by negating a stored 12-bit value. Products and
sums are exact (no intermediate rounding); accumulators are 40 bits wide, which no sum below
can exceed.

Every rounding uses one function. For an integer ``x``, an integer shift ``s`` (positive to
the right) and a width ``w``,

    ``rs(x, s, w) = sat_w(rne(x * 2^-s))``

where ``rne`` rounds to the nearest integer with ties to even, and ``sat_w`` clamps to
``[-2^(w-1), 2^(w-1) - 1]``. A complex value is rounded part by part. ``bitlen(m)`` is the
number of bits of a non-negative integer (``bitlen(0) = 0``, ``bitlen(2047) = 11``), and
``clog2(m)`` is the smallest ``c >= 0`` with ``2^c >= m``. ``|v|max`` of a complex value is
``max(|I|, |Q|)``.

Covariance
~~~~~~~~~~

For each subband ``s`` the engine keeps the upper triangle ``R(i, j)``, ``0 <= i <= j <= 15``.
Each DMRS or SRS symbol adds the even REs ``y`` of the subband:

    ``R(i, j) = sat_32(Rold(i, j) + sum_k y_k(i) conj(y_k(j)))``

where ``Rold`` is the stored sum, or 0 for the first symbol accumulated into subband ``s`` in
the current slot. The saturation is applied once per symbol, after the whole subband's sum.
The engine also counts the REs accumulated into each subband in the slot, its samples
``N``. The count stops at 2,047.

The update
~~~~~~~~~~

At the start of slot ``n`` the engine updates each active subband ``s`` (in the new
configuration) in ascending order. ``R`` is the covariance gathered in slot ``n-1`` and ``N``
its samples. If the subband had none, or if ``prb_start`` of slot ``n`` differs from that of
slot ``n-1``, ``R`` is zero and ``N`` is taken as 1. ``lambda`` is the subband's
regularization from the new configuration, in units of ``2^-8`` of the square of a sample
LSB.

0. Count: ``u = clog2(N)`` and ``q = rne(2^(u+10) / N)``, which lies between 1,024 and
   2,046. ``P(i, j) = q R(i, j) + lambda 2^(u+2) delta(i, j)`` is ``A 2^(u+10)``, with
   ``A = R / N + lambda / 256`` within the rounding of ``q``.
1. Diagonal: ``a_i = Re P(i, i)`` for each ``i`` and ``D = max_i a_i``. ``eP`` is the
   smallest ``e >= 0`` for which ``floor(max(D, 0) 2^-e)`` is below 2035, and
   ``S = sum_i a_i + 192 * 2^eP``.
2. Normalized ``A``: ``Am(i, j) = rs(P(i, j), eP, 12) + 12 delta(i, j)`` for ``i <= j``. The
   full matrix is Hermitian: ``Am(j, i) = conj(Am(i, j))``. ``eA = eP - u - 10`` and
   ``A = Am 2^eA``.
3. Start: the start is warm if the subband has a valid inverse estimate and the PRB range
   (start and count) and the layer mask equal those of the previous slot. A warm start takes
   the stored mantissas ``Xm`` (an upper triangle, Hermitian as above) and their exponent
   ``eX``. Otherwise the start is the scaled identity: ``Xm = 1024 I`` and
   ``eX = u - clog2(max(S, 0))``. ``X = Xm 2^eX``.
4. Two iterations, ``k = 0, 1``. Each forms ``T = A X`` in full, the test (k = 0, warm
   start only) and ``X' = X (2I - T)`` in its upper triangle:

   a. ``Tm(r, c) = rs(sum_m Am(r, m) Xm(m, c), -(eA + eX + 10), 16)`` for all ``r, c``.
      ``Tm`` is ``T`` with 10 fractional bits.
   b. Test: the warm start is dropped if any part (I or Q) of any ``Tm(r, c)`` is -32768 or
      32767. Otherwise ``t1 = sum_r Re Tm(r, r)``, ``t2 = sum_r sum_c Re(Tm(r, c) Tm(c, r))``
      and ``S = sum_r sum_c (|Re Tm(r, c)| + |Im Tm(r, c)|)``, and the start is dropped if
      ``t1`` is 0 or below. ``W = 16 t2 - t1^2 + 24 S + 16 |t1| + 2048``, or 0 if that is
      negative. With ``h`` the smallest integer ``>= 0`` for which ``W < 2^(2h + 8)``,
      ``m = floor(W 2^-2h)``, plus 1 if ``h`` is above 0, and the bound is
      ``B = 16 (t1 + 8) + ceil(16 sqrt(15 m)) 2^h``. The start is scaled by
      ``sigma = (s / 8) 2^-j``, the largest of 1, 7/8, 3/4, 5/8, 1/2, 7/16 and so on (``s`` = 8,
      7, 6 or 5 for ``j`` = 0 to 4, and ``s`` = 8 or 7 for ``j`` = 5: 22 levels, down to
      7/256) with ``B <= floor(393216 / sigma)``, and dropped if none has. If ``sigma`` is
      below 1, the exponent becomes ``eX - j``, ``Xm`` is kept and ``s`` enters in step c,
      unless ``eX - j`` is below -48, in which case the warm start is dropped. A dropped
      start becomes the scaled identity of step 3. After a drop or a scaling, step a is
      repeated, with no second test.
   c. ``Um(r, c) = rs(16384 s delta(r, c) - s^2 Tm(r, c), 6, 12)``, which for ``s = 8`` gives
      ``sat_12(2048 delta(r, c) - Tm(r, c))``. ``U`` is ``2 (s / 8) I - (s / 8)^2 T``, so step
      d takes the step ``X (2I - T)`` from the start ``(s / 8) X``. An iteration starts at
      the level of ``sigma`` that step b chose, in the first iteration of a warm start, and
      at ``sigma = 1`` otherwise. If any part of ``Um`` is -2048 or 2047 in an iteration of a
      warm start that was not dropped, the iteration moves to the next level: ``s`` steps
      from 8 to 7, 6 and 5, and from 5 back to 8 with the exponent lowered by one
      (``eX - 1``, with ``Xm`` kept), and steps a and c are repeated. Where the next level is
      the 23rd counted from ``sigma = 1`` of the iteration's ``Xm`` and ``eX``, or takes
      ``eX`` below -48, the warm start is dropped, and the update begins again from the
      scaled identity of step 3 with both iterations. The iterations of the scaled identity
      are not tested.
   d. Product: ``G(r, c) = sum_m Xm(r, m) Um(m, c)``, exactly, for ``r <= c`` and for
      ``r > c`` within the two diagonal blocks (``r, c <= 7`` or ``r, c >= 8``). ``M`` is the
      largest ``|G(r, c)|max`` over all of these.
   e. Exponent: ``e' = eX + bitlen(M) - 21``, clamped to -48 to 15.
   f. ``Xm'(r, c) = rs(G(r, c), 10 + e' - eX, 12)`` for ``r <= c``. ``X'`` has exponent
      ``e'``. The diagonal keeps the imaginary part that this rounding gives, and the full
      matrix takes the diagonal as stored.

5. The result of the second iteration is stored as the subband's inverse estimate, with its
   exponent, and the subband has a valid inverse estimate from then on.

The exponent ``eX`` is stored as ``eX + 48`` in 6 bits.

The iteration maps each eigenvalue ``mu`` of ``T`` to ``mu (2 - mu)``, so it converges when
every eigenvalue lies between 0 and 2, and it diverges from one at 2 or above. ``T = A X``,
with ``A`` positive definite and ``X`` Hermitian, has the eigenvalues of
``A^(1/2) X A^(1/2)``, which are real. Their sum is ``tr T`` and the sum of their squares
``tr T^2``, and the largest of 16 real numbers exceeds their mean by at most
``sqrt(15 / 16)`` times the root of their summed squared deviations, so no eigenvalue
exceeds ``(tr T + sqrt(15 (16 tr T^2 - (tr T)^2))) / 16``. The bound is exact when 15 of the
eigenvalues are equal, as for a user equally strong on every beam (``R = a J + b I``). Each
part of ``Tm`` is within half an LSB of ``T``, which moves ``t1`` by at most 8 LSB and ``t2``
by at most ``1.42 S + 128`` LSB squared, and ``W`` and the 8 in ``B`` cover both. The table
rounds the root up, so ``B / 256`` bounds every eigenvalue of ``T`` in units of ``2^-10``,
and ``sigma`` brings it to 1.5 or below. Two iterations then leave a direction that starts
between 0.5 and 1.5 at 0.9375 of its inverse or above, and one that starts lower gains a
factor of up to 4. The imaginary parts that step f leaves on the diagonal of ``Xm`` make
``X`` Hermitian only within its rounding, which the margin between 1.5 and 2 covers.

The traces do not depend on how far ``T`` is from normal, and its row sums do. Where ``A``
spans 25 dB or more, ``T`` of a settled estimate against the next slot's covariance has every
eigenvalue between about 0.3 and 2, while its largest absolute row sum reaches 3 to 14,
because each new sample of a strong user moves the strong directions of ``A`` against the
weak directions of ``X``. A limit on the row sums would scale such a start by 3/16 to 1/2 in
every slot, and two iterations bring its directions back only part of the way, so the
estimate would never settle and the strong users' directions, which rest on a few LSBs of
``Xm``, would fall into its rounding. For the same reason the parts of ``T`` reach 8 and
more, so ``Tm`` has 16 bits, and only a part at the end of that range drops the start. A
negative diagonal of ``Tm`` occurs on such starts with every eigenvalue positive, and does
not drop them. A trace of 0 or below shows an eigenvalue below 0, which no positive definite
``X`` gives, and restarts the subband, and so does a start that no ``sigma`` down to 7/256
brings to 1.5.

``U`` keeps 12 bits, the width of the lanes' operands. A diagonal of ``T`` below 0, which a
kept start may have, or an off-diagonal part of ``sigma^2 T`` of 2 or more, which a channel
that changes between slots gives, takes a part of ``U`` past the range of ``Um``. The
saturated part would leave that column of ``X U`` short by the difference, enough to invert
a direction that rests on a few LSBs. The next level of ``sigma`` shrinks ``sigma^2 T``, so
step c scales the iteration further until ``U`` fits, at the cost of one more ``T`` pass a
level, and the estimate still follows the covariance of the slot before. A ``U`` of 9
fractional bits would not saturate there, but its coarser rounding lost layers and positive
definiteness elsewhere in the same scenes. The scaled identity needs no test: its ``T`` and
that of its first iteration are polynomials in ``A`` up to rounding, with every eigenvalue
between 0 and 1, so every part of ``T`` is within 1 in size and only a diagonal below one
LSB of ``Tm`` takes its part of ``Um`` to 2,047, which errs by less than one LSB.
On the fading scene of ``model/fading_sweep.py`` (the same users, every entry ``h`` of the
channel moved to ``0.99 h + sqrt(1 - 0.99^2) g`` at each slot, about 60 Hz of Doppler over a
0.5 ms slot), 200 draws of 30 slots lose 250 of 16,000 layer-slots from slot 10 on, by the
measure above, and no update keeps its stored estimate. 3,972 of the 6,000 updates take
further levels. At a correlation of 0.95 a slot the same draws lose 21 layer-slots. Where the
levels climb over several slots, a direction that rests on a few LSBs of ``Xm`` can come out
inverted until the start is dropped, so strong users lose layers there as well as weak ones
(draw 4, slots 13 to 19).

With 72 samples of 16 beams the noise eigenvalues of ``A`` move by a factor of 2 or more
between slots, so a settled estimate often starts a slot with an eigenvalue of ``T`` above
1.5, and the start is scaled in some slots. On the four-user scene of
``model/stationary_sweep.py`` (users at 17, 17, 11 and 5 dB a beam, 20 LSB of noise, one
DMRS symbol a slot), 399 draws of 40 slots lose no layer: from slot 10 on, no layer gets more
than 10% of its 576 signs wrong in a slot where the floating-point MMSE combiner gets 1% or
fewer wrong. No warm start is dropped there, and after the update every eigenvalue of
``A X'`` lies between 0.41 and 1.56. One update of the 11,970 from slot 10 on scales further
on a saturated part of ``U`` (draw 323, slot 11). On the weights of the 36 constant covariances of
``model/n7_row_rounding.py`` (10 slots each) the estimate errs by 0.0027 on average and
0.0041 at most against the exact inverse of ``Am``. Their estimates stay positive definite in every slot from 10 to 30
(``test_constant_covariance_estimate_stays_positive_definite``). Their eigenvalues span 26
to 30 dB, so the strong directions of ``A`` rest on one or two LSBs of ``Xm``. The plan's
test, a row sum of ``|I - T|`` below 1, restarted instead, and at realistic SNR it rejected
every warm start (row sums of 1.8 to 2.4 for a converging estimate), so the estimate never
got past two iterations.

Unless ``e'`` is clamped, step e puts the largest part of ``Xm'`` between 1,024 and 2,047,
whatever the growth of the iteration. Step d takes ``M`` over the entries that the lanes form
(section Passes). ``X U`` is Hermitian except for the rounding of ``T``, so an entry below the
triangle raises ``M`` only when its bit length exceeds that of every entry in the triangle,
which takes a part right at a power of two, and ``Xm'`` then tops out between 512 and 1,023.
The only saturation left is a part that rounds up to 2,048, which saturates to 2,047 and errs
by less than one LSB. The XU passes of each iteration therefore run twice (section Passes),
first to measure ``M`` and then to write ``Xm'``.

The diagonal load of 12 LSB in step 2 keeps ``Am`` positive definite. Rounding moves the
diagonal of a row by at most half an LSB and each of its 15 other entries by at most
``1/sqrt(2)`` LSB, 11.1 LSB in all, and the load exceeds that, so by Gershgorin's theorem
``Am`` is positive definite whenever ``R`` is positive semidefinite. Every covariance sum is,
unless it saturated. The exponent of step 1 keeps the loaded diagonal at 2047 or below, and no
off-diagonal of a positive semidefinite ``P`` exceeds ``D``, so no entry of ``Am`` saturates.
In absolute terms the load adds ``12 * 2^eA`` to ``A``, 19 to 22 dB below the strongest beam
whenever ``eP`` is above 0, so where ``lambda / 256`` is smaller than that the load sets the
regularization of the weak directions. ``S`` includes the load, so the scaled identity start
stays below the inverse of the largest eigenvalue of ``A``.

Because ``A`` holds ``R / N``, the output amplitude does not depend on how many samples a
subband gathered. The count enters only through ``q``, whose relative error is at most
``2^-11``. Where the same samples, repeated, fill a full subband (72 samples), the 8-PRB last
subband of a 140-PRB range (48) and a full subband with an extra SRS symbol (144), the three
``P`` differ by exact powers of two, so ``Am``, ``eA``, the estimates, the weights and every
output are the same bit for bit, as long as ``eP`` is above 0 in all three. For other counts
the rounding of ``q`` can move entries of ``Am`` by one LSB, and the outputs then differ by
what one LSB of ``Am`` does to the inverse. In the scene of ``model/test_model.py`` (a
covariance of rank 6 of 16, from six noisy samples repeated) that is 0.12 dB of output
power for 72, 42, 30, 66 and 36 samples after 6 slots, and 0.42 dB after 20 slots, where the
estimate for 72 samples reads 77.40 dB and the one for 66 samples, whose ``Am`` differs by one
LSB in some entries, reads 77.82 dB. The inverse of such a covariance is badly conditioned,
and the 12-bit estimate of it does not settle: the output power of one count wanders by
tenths of a dB from slot to slot, so the spread depends on the slot and on which entries the
LSB moves (0.09, 0.40, 0.42, 0.68, 0.18 and 0.63 dB after 10, 15, 20, 25, 30 and 40 slots,
``model/n6_slot_spread.py``). It comes from one LSB of ``Am``, not from the count as such: in
the model, a 16-bit reciprocal moves other entries and leaves 0.11 dB after 20 slots (66
samples against the rest), and only a 21-bit one gives every count of that scene the same
``Am`` (``test_amplitude_spread_against_reciprocal_width``). The RTL keeps the 11-bit reciprocal.

A direction in which ``X`` is much smaller than its largest eigenvalue still rests on few
LSBs. Near convergence an iteration moves each entry by the matching entry of
``X (I - T)``, and a move below half an LSB is lost in the rounding, so the error of such a
direction stops at about half an LSB for each entry that it spans. For ``R = c (J + I)`` from
one sample and ``lambda`` of ``c / 100`` (one direction 17 times the others) the strong
direction of ``Xm``, its row sum, is 64 to 128 LSB and settles within 8 LSB, so ``T`` in that
direction lies between about 0.92 and 1.08 while the weak directions reach 1.00
(``model/test_model.py``, design review N7). Where the exact inverse's row sum on such a
direction is itself about that rounding, as for ``R = 56 s^2 J + 14 s^2 I`` (about 7 LSB), the
estimate of the direction is mostly rounding and can come out inverted.

That spread is the format's as much as the iteration's. For ``R = c (J + I)`` from one sample
and ``lambda`` of ``c / 100``, every entry of a row rounds alike, so even the exact inverse of
``Am``, scaled to the same exponent and rounded to
nearest in 12 bits, errs by up to 8 LSB of the row sum: for ``c = 1000`` it reads 0.938 on the
strong direction, the same as the iteration, 0.969 for ``c = 50000`` and 1.047 for
``c = 2^20`` (again the same). With 16-bit parts it reads 1.000 at all three. A 12-bit estimate
within 5% exists for ``c = 1000``, but off the nearest rounding: the iterated estimate with its
diagonal one LSB higher reads 0.953, and seven LSB higher 1.003 (weak directions 1.003).
The update aims at the inverse and rounds to nearest (requirements, Formats), so it reaches
such an estimate only by chance, and the 5% that design review N7 asks is not held at every
size. An update that aims off the inverse on purpose was tried in the model only
(``model/n7_row_rounding.py``, an experiment, not the design): step f rounds each diagonal
after adding the real parts' rounding errors of the other parts of its row, so that each row
sum errs by half an LSB at most, and every rounding is still to nearest. Over 20 sizes of
``J + I`` it holds the strong direction within 0.007 and the weak ones within 0.007, where
the engine's rule errs by up to 0.094 on the strong direction. On the weights of 36 random
covariances (three strong directions and noise, 10 slots each), against the exact inverse of
their ``Am``, it errs by up to 0.657 (0.022 on average), where the engine's rule errs by
0.0041 at most (0.0027 on average). On 11 of those covariances its ``U`` saturates within 30
slots, and the further scaling of step c then ends in a restart every 10 slots. The engine keeps rounding each part on its own. The row
rule is not in the RTL, and whether it should be is open.

Weights
~~~~~~~

When the last estimate column of subband ``s`` arrives and the subband has a valid inverse
estimate, the engine computes for every active layer ``l`` and every beam ``b``

    ``v(l, b) = sum_i conj(H(i, l)) X(i, b)``, with ``X`` taken as ``Xm`` (full Hermitian).

With ``M`` the largest ``|v(l, b)|max`` over active layers, ``sW = max(0, bitlen(M) - 11)``,
``Wm(l, b) = rs(v(l, b), sW, 12)`` and ``eW = eX + sW``. Inactive layers get
``Wm(l, b) = 0``. ``W = Wm 2^eW`` is ``H^H X`` (not ``H^H conj(X)``).

Apply
~~~~~

A data RE ``y`` of subband ``s`` with weights becomes, for every active layer ``l``,

    ``z(l) = rs(sum_b Wm(l, b) y(b), -(eW + g), 16)``

where ``g`` is ``out_gain``. Inactive layers are 0. An RE without weights gives zeros and the
flag (the Interface page, section Zero weights).

Size of the numbers
~~~~~~~~~~~~~~~~~~~

A product of two 12-bit complex values has parts within +-2^23, which take 25 bits. 72
products and a 32-bit preload stay within 2^38, so the 40-bit accumulators never wrap.
``P`` has parts below ``2^42 + 2^45`` and is rounded from 48 bits. ``rs`` shifts lie within
-67 to +59 and are carried as 8-bit signed values.

Units
-----

============================  ==============  ===================================================
unit                          module          job
============================  ==============  ===================================================
staging buffer, parser        ``mmse_stage``  input register, RE and column counting, configuration
                                              shadow registers, the 256-entry ring in two SRAMs,
                                              the work queue, the bypass for an isolated data RE
slot sequencer                ``mmse_seq``    slot markers, the update, accumulation, weight and
                                              apply passes, SRAM addresses, per-subband state
MAC lanes                     ``mmse_lanes``  eight ``mmse_lane`` copies: a 12 x 12 complex
                                              multiply-accumulate each, a 16-entry operand file
operand network               ``mmse_opnet``  SRAM output registers, the Hermitian row expander,
                                              scaling and normalization of ``A``, the broadcast
                                              register, per-lane beam selection, the write-back
                                              paths
normalize and round           ``mmse_norm``   ``rs`` units, the test and measure logic, the
                                              triangle packer, the output buffer and stream
rounding unit                 ``mmse_round``  one pipelined ``rs``
wrappers                      ``mmse_sram``,  the SRAM macro, the ICG cell and the reset
                              ``mmse_clock_   synchronizer
                              gate``,
                              ``mmse_reset_
                              sync``
============================  ==============  ===================================================

Passes
~~~~~~

All work on the array is done in passes. A pass streams one element per cycle into the
lanes. Each element either loads the lanes' operand files or is a multiply-accumulate step,
in which every lane multiplies an A operand (the broadcast value, or its own beam of the
current RE) by a B operand (an operand-file entry, its own slice of an SRAM word, or its own
beam) and adds the product to its accumulator. At the last step of a sum every lane hands its
sum to the normalize unit. One task holds the array for a whole pass, and the sequencer waits
for a pass's last write-back before it starts a pass that reads it.

====================  ============================  ============================  ==========
pass                  lane operand file             stream, per cycle             cycles
====================  ============================  ============================  ==========
accumulate (s, p)     not used                      one staged RE; lane ``l``     <= 72
                                                    takes ``y(i) conj(y(j))`` of
                                                    its entry ``8p + l``
T, group g            column ``8g + l`` of ``X``,   row ``r`` of ``Am``,          128 + 256
                      one entry a cycle             ``r = 0..15``
XU, group g           column ``8g + l`` of ``U``,   row ``r`` of ``Xm``,          128 + 128 or
                      one entry a cycle             ``r = 0..7`` (g = 0) or       128 + 256
                                                    ``0..15`` (g = 1)
weights (s)           ``conj(H(:, l))``, one        column ``b`` of ``Xm``,       2 x 256
                      column beat per lane          ``b = 0..15``, twice
                                                    (measure, then write)
apply                 not used                      ``y(b)`` broadcast, lane      16
                                                    ``l`` takes ``Wm(l, b)``
====================  ============================  ============================  ==========

The lanes' operand files share one 24-bit write port, so loading a column into each of the
eight lanes takes 128 cycles, one entry a cycle. An entry of a Hermitian column that comes
from the mirrored half of the stored triangle is loaded with its conjugate flag set. The
product ``T = A X`` therefore costs 2 x (128 + 256) = 768 cycles, and the upper triangle of
``X U`` costs 128 + 128 + 128 + 256 = 640 cycles, because the group of lanes holding columns
8 to 15 needs all 16 rows. Each iteration runs the XU passes twice: the first time the normalize
unit measures the bit length of the largest part of ``X U`` over the triangle, and the second
time it rounds and writes ``Xm'``. Passes that depend on each other are separated by 20 cycles.
An apply and the one-cycle load of an estimate column into a lane do not depend on each
other, so either follows the other without a gap. A data RE that arrives after such a load
has ended therefore meets an idle array.

The 17 accumulation passes of a subband do not depend on each other either, because pass
``p`` reads and writes only covariance words ``2p`` and ``2p + 1``. Once the first pass of a
run has waited the 20 cycles for whatever ran before it, each pass starts in the cycle after
the previous pass's last element, and the next task waits 20 cycles after the last pass. A
pass of 72 REs takes 75 cycles (its start, two preload reads and 72 sums), so the passes of
a subband take 1,275 cycles a symbol, or 1,241 in the symbol that opens the subband's sums
in a slot and has no preload. Each ring read that yields to a write of an arriving beat adds
one cycle.

Those passes share the covariance port, on which a write takes the cycle from a read. A pass
writes its two words 11 and 12 cycles after its last element, and a pass with a preload
reads its two words 2 and 3 cycles after its start. A pass with a preload therefore does not
start 8 to 10 cycles after the last element of an accumulation pass. Only runs of at most 6
REs ever meet that rule. ``make -C tests/formal proofs`` proves this rule of the sequencer.
The engine also asserts in every bench run that no SRAM read meets a write-back, which
checks the write latency as well.

In the first ``T`` of a warm start the normalize unit also forms ``t1``, ``t2`` and ``S``
for step b. A row of ``T`` pairs with entries of earlier rows, so the unit keeps rows 0 to 7
of the group 0 pass, whose upper triangle serves the rest of that pass and is then reused for
rows 8 to 15 of the group 1 pass, and rows 8 to 15 of the group 0 pass for rows 0 to 7 of the
group 1 pass. As each row arrives, every lane multiplies its part by its partner's, I by I
and Q by Q, leaving each product as two carry-save rows, and in the next cycle one compressor
adds the 32 rows, their constant and ``t2`` so far. ``W`` follows one cycle later, ``m``,
``h`` and the table's root one cycle after that, and the comparison of ``B`` with the 22
limits gives ``j``, ``s`` and a drop in the next. They land one cycle before the sequencer
reads them at the end of the drain of the group 1 pass, so the test adds no cycles to the
update. The sequencer passes ``s`` with the repeated ``T``, whose ``U`` words the normalize
unit then forms with it.

The plan interleaved two subbands so that one subband's pass runs while the other's result
drains. In this implementation a dependent pass waits 20 cycles for its predecessor's last
write-back, after a pass of at least 256 cycles, which costs about 2,000 cycles in a full
slot (0.3%). The passes of one subband
therefore run back to back, with no partner subband, and a lone subband (24 PRBs and fewer)
costs the same per subband as a full slot.

Memories
~~~~~~~~

All six SRAMs are ``fakeram7_256x256``: 256 words of 256 bits, one port, full-word writes
only. Their only Liberty view is typical, so every timing figure that rests on it is an
estimate.

=========================  =======================================================  ======
instance                   contents                                                 words
=========================  =======================================================  ======
``u_stage_lo``             ring entries: beams 0 to 7 of an RE or column (bits      256
                           191:0), entry kind and tags (bits 255:192), or the
                           first half of a slot marker's configuration
``u_stage_hi``             ring entries: beams 8 to 15, or the second half of a     256
                           slot marker's configuration
``u_cov_0``, ``u_cov_1``   covariance triangles of subbands 0 to 5 and 6 to 11,     204
                           34 words each; entry ``e`` in word ``e / 4``, slot
                           ``e mod 4`` (64 bits: I in 31:0, Q in 63:32)
``u_inv``                  inverse triangles, 14 words a subband, 10 mantissas a    168
                           word (24 bits: I in 11:0, Q in 23:12)
``u_wgt``                  weights, word ``16 s + b`` holds ``Wm(0..7, b)``         192 +
                           (lane ``l`` in bits 24l+23:24l); scratch: ``Um`` rows    46
                           (words 192 to 223) and the first iterate (224 to 237)
=========================  =======================================================  ======

A covariance triangle is stored in the order in which the accumulation passes make it:
lane ``l`` of pass ``p`` holds entry ``8p + l``. Lane ``l`` takes row ``l`` (``j = l`` to 15)
in passes 0 to ``15 - l``, then row ``15 - l`` in passes ``16 - l`` to 16, so that each lane
selects its first beam from two rows only, and pass ``p`` reads and writes exactly words
``2p`` and ``2p + 1``. An
inverse triangle is stored by column group: first the 36 entries with ``c <= 7``, row by row,
then the 100 entries with ``c >= 8``, row by row. That is the order in which the two XU
passes produce them, so the packer fills words in sequence. The per-subband exponents
(``eX``, ``eW``), the sample counts of the current and the previous slot and the state bits
live in registers of the sequencer.

Port use never collides. A pass reads one macro per cycle while its write-backs go to
another, and accumulation passes that follow each other keep their covariance preloads and
write-backs apart (section Passes). The only port that two requests can meet on is the
staging ring's, where a write of an arriving beat wins and a read of the accumulation stream
waits one cycle.

======================  ==================  ==================  =========================
pass                    reads every cycle   reads at load       writes
======================  ==================  ==================  =========================
accumulate              stage (RE)          cov (preload)       cov
T, iteration 0          cov (``A``)         inv (``X``)         wgt (``Um``)
T, iteration 1          cov (``A``)         wgt (first iter.)   wgt (``Um``)
XU, iteration 0         inv (``X``)         wgt (``Um``)        wgt (first iterate)
XU, iteration 1         wgt (first iter.)   wgt (``Um``)        inv (result)
weights                 inv (``X``)         stage (columns)     wgt (``Wm``)
apply                   wgt (``Wm``)        stage (RE)          output
======================  ==================  ==================  =========================

The staging ring and the work queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted beat that the engine keeps becomes one ring entry: data REs, even in-range
DMRS and SRS REs, estimate columns and slot markers. A slot marker is written at each slot
start, ahead of the beat accepted in the strobe's cycle in strobe mode and in place of the slot
mark in mark mode, and carries the shadow configuration in its two words. The queue is the ring itself, in order. Complete DMRS or SRS subbands are counted
in a small FIFO of their lengths, so that the sequencer knows when a subband's REs are all in
the ring before it starts its 17 accumulation passes over them. Configuration beats and
dropped REs do not enter the ring.

The FIFO holds four lengths. While it is full, the parser holds any DMRS or SRS RE at the
head, because a run of one RE opens and closes on the same beat and would push its length
into the full FIFO. No run is open at that point, since only a push fills the FIFO and every
push closes the open run.

The parser sees the stream at the head of a two-entry skid behind the input register, and
the slot mode and PRB range in force there change only when it writes a slot marker. Each
skid entry keeps the number of strobes that arrived up to its beat's handshake, and a flag
for a beat of kind 5, decoded at the input. In strobe mode the head first writes one marker
for each counted strobe and then takes the beat, dropping a kind-5 beat. In mark mode it
skips the count and writes a marker in place of a kind-5 beat. Strobes are counted in both
modes because a beat in the skid may still change the mode ahead of them.

An isolated data RE skips the ring: when the ring is empty and the array is idle, the input
register hands it to the RE register directly.

Apply pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted in clock edges from the input handshake (edge 0) for an isolated data RE:

======  ===========================================================
edge    stage
======  ===========================================================
0       input register
1       RE register (bypass); weight read address for beam 0
2       weight SRAM samples the address
3       SRAM output register, broadcast register for ``y(0)``
4       lane issue register
5       lane operand register
6, 7    two multiply stages
8       first accumulation (beam 0); beam 15 at edge 23
24, 25  ``rs``, two stages
26      output register: ``m_axis_tvalid``
27      output handshake
======  ===========================================================

The latency is 27 cycles against the limit of 29.

Throughput
----------

At eight lanes a full slot (144 PRBs, 12 data symbols, 2 DMRS symbols, 8 layers) needs these
array cycles:

===============================================  ========
task                                             cycles
===============================================  ========
apply, 20,736 REs x 16                           331,776
accumulation, 2 x 12 subbands x 17 x 72          29,376
update, 12 x (2 x (768 + 2 x 640) + 32 + 15)     49,716
weights, 12 x 512                                6,144
total before pass overhead and port stalls       417,012
===============================================  ========

The 15 cycles of each subband's update are the sequencer's division for ``q``, one quotient
bit a cycle. A warm start that is dropped or scaled costs another 768 cycles for the
repeated ``T``, and so does each further level of step c. On the fading scene of
``model/fading_sweep.py`` two thirds of the updates take further levels, up to 14 in one
update (10,752 cycles). A full slot in which every subband took 14 would need 129,024 cycles
more than the count below, which still fits the 614,400-cycle slot. The measured slots below
take no further level. The 24-PRB workload (2 subbands, otherwise the same) needs 55,296 + 4,896 +
8,286 + 1,024 = 69,502 cycles before overhead, against its bound of 102,400. The testbench
measures ``slot24_cycles`` from the strobe of the measured slot to its last output beat,
after a first slot that fills the covariance, with the input offered in every cycle and the
output always ready.

The requirements ask about 420,000 cycles for a full slot, a count of array cycles like the
table above. The project reads "about" as at most 5% above, 441,000 cycles, to allow for the
starts and drains of passes that such a count leaves out, and ``scripts/slot_cycles.py``
measures a full slot of the workload's kind against it. The full
slot misses it (README, targets): where the warm start is scaled in every subband, the
repeated ``T`` adds 12 x 768 = 9,216 cycles to the table, and the starts, preload reads and
drains of the passes add about 16,000.

Clocks, reset and test
----------------------

One clock, ``clk``, reaches every register and all six SRAMs. The tree is built of LVT
buffers and balanced over the registers, clock gates included, and every net of the tree
above the registers' own is routed at double width and spacing. Each SRAM clock pin is
driven by a short chain of buffers of its own, tapped from the tree where the clock arrives
early enough, with the last buffer beside the pin. The chain sets the pin's arrival at SS
against the registers' mean arrival, from which the port budgets also count:

==============================  ===========  ====================================================
SRAM                            arrival      reason
==============================  ===========  ====================================================
``u_stage_lo``, ``u_stage_hi``  50 ps early  The ring registers beside them write them directly,
                                             and the SRAM needs 50 ps of hold at its inputs. At
                                             the mean these paths lack 20 to 30 ps of hold at FF.
``u_inv``, ``u_wgt``            20 ps early  Their enables come from nearby registers through
                                             little logic and keep only 3 to 13 ps of hold at
                                             the mean.
``u_cov_0``, ``u_cov_1``        at the mean  Their address and enable paths, from the sequencer
                                             to the north edge, are the longest into any SRAM
                                             (about 90 ps of setup slack at the mean before
                                             repair), and their hold has 40 ps to spare.
==============================  ===========  ====================================================

The slack figures are placement estimates after the tree, taken while run 21 was prepared.
No SRAM is clocked late, because every read path into the operand network keeps over 270 ps
of setup slack at the mean. Clock slew is aimed at 54 ps or less at SS on every pin of the
clock nets, 90% of the 60 ps limit at clock pins, so that a slower edge at the clock port
leaves room. The tree is built with a maximum transition of 53 ps on the clock path, so
that the tree builder also repeats the long branches below the clock gates and on the
trunks, which it otherwise leaves at up to 110 um from one buffer. In run 25 the worst pin of
the clock nets was at 48.4 ps.

The reset
synchronizer (``mmse_reset_sync``) has four stages. The first two are cleared by ``rst_n``
at once and release it after two clock edges; the last two have no asynchronous clear and
synchronize the assertion as well, because an asynchronous assertion would reach the port
handshakes and the clock-gate enables between clock edges. Every other register takes the
last stage's output as a synchronous reset, so every functional
register can be an ASAP7 scan flip-flop, which has no asynchronous reset. The synchronized
reset is ORed into every clock gate's enable, so that gated registers see it, and it holds
``s_axis_tready`` and ``m_axis_tvalid`` at 0.

The four stages stay out of the scan chains. The third stage can go metastable when it samples
the assertion, so its output must reach the fourth stage alone, and with the fourth stage out
as well, shift keeps the functional reset path. ``make reset-paths`` (``scripts/reset_paths.py``,
also run by ``make ci-flow``) reads the placed netlist and fails if a combinational path from
``rst_n`` reaches anything but an asynchronous pin, or if a flip-flop with an asynchronous pin
reaches anything but the data input of the next stage.

Clock gates (``mmse_clock_gate``, the kit's ICG cell) sit on each lane's pipeline, each
lane's operand file, the output buffer and the configuration registers. Their test enable is
``scan_en``. Scan uses 16 chains stitched by placement. Shift runs at 200 MHz in mode
``shift``. That mode leaves ``scan_en`` free, so its paths to the SE pins of the scan
flip-flops and clock gates are timed against the 2.0 ns port budget, along with the shift and
functional paths at the shift period. Only mode ``func`` holds ``scan_en`` at 0 by case
analysis.

Floorplan
---------

The outline was derived from the synthesized netlist of the RTL with the review fixes and is
fixed from then on in the floorplan script (``flow/outline.tcl``):

- standard cells, every flip-flop counted as its scan twin: 13,817.9 um2; the six SRAMs:
  16,758.0 um2; the tap and end cells of the rows: 210.4 um2; 30,786.3 um2 in all;
- at the 48% starting utilization of the requirements, a square core needs
  ``sqrt(30,786.3 / 0.48) = 253.26`` um a side. A pair of rows (0.54 um) is also ten sites,
  so the side steps by 0.54 um, and 469 steps give **253.26 um**, which starts at 48.00%
  (the floorplan log's ``start_utilization`` line);
- with a 2.16 um margin, the die is **257.58 um square** (aspect 1.0, at most 1.2 allowed).

The outline of the RTL freeze had rounded the side up in 5.4 um steps to 253.8 um, which
started at 46.6% with the netlist of that time. The RTL with the trace-bound test of step b
has 19,699.2 um2 of standard cells, so the same outline starts at 57.17% (run 51), where the
requirements ask for 48% (README, Open). The sign-off configuration
holds the core
and die areas (64,140.6 and 66,347.5 um2) as goals, so that a change of outline fails it.

===============  ===================  ===========  =====================================
instance         lower left (um)      orientation  place
===============  ===================  ===========  =====================================
``u_stage_lo``   (2.16, 44.26)        FN           west edge, pins facing east
``u_stage_hi``   (2.16, 129.36)       FN           west edge, 1.08 um above ``u_stage_lo``
``u_cov_0``      (83.86, 171.41)      FN           north edge, pins facing east
``u_cov_1``      (141.11, 171.41)     N            north edge, pins facing west
``u_inv``        (83.86, 2.16)        FN           south edge, pins facing east
``u_wgt``        (141.11, 2.16)       N            south edge, pins facing west
===============  ===================  ===========  =====================================

Each pair faces the other across a 24.0 um channel, through which the operand network
reaches the lanes in the centre. The two pairs are centred on the core and then stepped east
until no vertical SRAM edge lies under an M9 strap (0.32 um here), because a strap that
overlaps an SRAM edge leaves M8 edges shorter than M8.L.1 allows at its stacks. The staging column stands 40 um from the north and south
edges, and every other macro is flush with the core edge, so that no short row loses its
taps. The input stream enters on the west edge on M6, over the staging SRAMs, which block
M1 to M4. The output stream leaves on the east edge on M4. Clock, reset, scan enable and the
slot strobe enter on the south edge on M5, with the 16 scan chain ends spread along it.

Signals route on M1 to M7. The grid has M1 and M2 rails, M9 straps 2.0 um wide (the deck's
limit) with one of each net in every 10.8 um, joined to the rails by via stacks, and an M8
strap on every rail, of the rail's net, that joins the M9 straps into a mesh. Each SRAM's M4
supply pins are stacked to every M9 strap of their net that crosses them, and an M8 strap
lies on each pin. A stack would otherwise fill the pin's 2.0 um overlap with the strap, so
every stack is held to four cuts along the pin, which keeps its M7 landing at 374 nm, under
M7's 640 nm limit on horizontal width. M3 to M7 carry only the stacks, so that they stay
free for the operand buses. The chip feeds the M9 straps from a 43.2 um bump array directly
above them (Integration notes, section Power).

Timing budgets
--------------

=====================================  =============================  =====
interface                              budget outside the boundary    mode
=====================================  =============================  =====
``s_axis_*`` (beam DFT block, west)    285 ps, both directions        func
``m_axis_*`` (layer demapper, east)    325 ps, both directions        func
``slot_strobe`` (radio timing unit)    445 ps                         func
other ports (scan, reset)              445 ps                         func
every port                             2.0 ns of the 5 ns period      shift
=====================================  =============================  =====

Setup uncertainty is 24 ps and hold 8 ps in both modes, with 5% OCV on cells and nets and 10%
on the SRAMs. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. Every port is
driven by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF. The input stream is
registered just east of the staging SRAMs, the output stream at the east edge and the slot
strobe in the first flip-flop it meets.

Changes after the RTL freeze
----------------------------

Six cases of the second design review (Design review, cases N2 to N7) changed the RTL after
the freeze. Each change closes the failing case that the review gave, and changed the model,
the RTL and the bench cases together. Cases N2, N3 and N5 changed the control:

=====  =====================================================  ===================================
case   failing case                                           change
=====  =====================================================  ===================================
N2     Output backpressure holds ``s_axis_tready`` low        The configuration bit ``slot_marks``
       across a strobe, so the REs waiting at the input are   selects mark mode, in which a beat
       accepted after it and leave as REs of the new slot.    of kind 5 starts the slot and
                                                              becomes its marker (``mmse_stage``).
N3     ``rst_n`` falls just before an edge, and the           Two plain stages behind the
       synchronizer's asynchronous output drops the port      asynchronous ones
       handshakes and enters every clock-gate enable          (``mmse_reset_sync``). The engine
       between clock edges.                                   enters reset at the second edge and
                                                              leaves it at the fourth.
N5     The range moves from PRBs 0 to 23 to PRBs 120 to       The sequencer clears the previous
       143, and subband 0 still takes the covariance of       slot's covariance flags when the
       PRBs 0 to 11.                                          marker's ``prb_start`` differs
                                                              (``mmse_seq``).
=====  =====================================================  ===================================

The model follows the same rules, and its N5 test passes. The bench case ``corners`` moves
``prb_start`` twice, so its expected outputs changed. Synthesis grew from 80,653 to 80,766
cells and from 16,716 to 16,723 registers (``make synth`` on the RTL of commits 55acd49 and
9ca0b94). On the placed netlist of commit 55acd49, ``make reset-paths`` finds 1,855 endpoints
that the synchronizer's second stage reaches, among them both port handshakes and all 30
clock-gate enables; on that of commit 9ca0b94 it finds none.

Cases N4, N6 and N7 changed the arithmetic of the update:

- Diagonal load of ``A`` (N4). Two fully correlated beams of normalized power 2000 and 1.4
  with ``lambda`` at 0.05 LSB rounded to ``Am = [2000, 53; 53, 1]``, which is indefinite, and
  the one-LSB floor of the diagonal did not help. The floor is replaced by a load of 12 LSB,
  and the exponent and ``S`` of step 1 are chosen for the loaded diagonal (section The
  update).
- Exponent of ``X U`` (N7). For ``A = c (J + I)`` the strong direction of ``X`` settled at
  0.64 to 1.19 of its inverse, because the class thresholds of 512 and 128 kept the largest
  ``|Xm|`` between 287 and 493 and the off-diagonals on 18 to 31 LSB. The exponent is now
  set from the bit length of the largest part of ``X U``, measured in a first run of the
  XU passes, so that the largest part lies between 1,024 and 2,047 and no iteration
  saturates an entry by one LSB or more. The strong direction of ``J + I`` now settles at
  0.92 to 1.08, which still misses the 5% that the review asked for at some sizes. The
  magnitude class is gone. The update costs 1,280 more cycles a subband.
- Covariance divided by its sample count (N6). ``R`` was a raw sum, so the last subband of a
  140-PRB range (8 PRBs, 48 samples against 72) or an extra SRS symbol changed the output
  amplitude by up to 3.5 dB within a slot. The engine now counts the samples of each
  subband and scales ``R`` by an 11-bit reciprocal of the count before it normalizes ``A``.
  ``lambda`` is now the regularization of one sample in ``2^-8`` of the square of a sample
  LSB, where it was one of the whole sum (Interface, section Configuration packet). The
  reciprocal takes 15 cycles a subband.

A proof on the stage found that the FIFO of group lengths could overflow, which changed the
stall rule of ``mmse_stage``:

==========================================================  ====================================
failing case                                                change
==========================================================  ====================================
A DMRS or SRS run of one RE (an even RE with ``tlast``,     The stage also holds every DMRS or
RE 142 of a subband after a data RE, or the last even RE    SRS RE at the head while the FIFO is
of the range) arrives while four lengths wait. The stage    full, so no run opens then and no
stalled only an open run, so it pushed the length into the  push meets a full FIFO (section The
full FIFO over the oldest one, and the engine stopped.      staging ring and the work queue).
==========================================================  ====================================

The failing input is legal (Interface, section Symbols and subbands). With 24 PRBs and, in the
second slot, the columns, a DMRS symbol of 4 REs and four DMRS symbols of one RE, the
testbench stopped on its watchdog with 288 of 864 output beats on the RTL of commit 10534a4.
Seven SRS symbols of one RE, and runs that end at RE 142 or at the last even RE of the range
behind four one-RE symbols, stopped it as well. All of them pass with the change. These
stimuli were run from the build folder; the bench run ``corners`` now ends with such bursts
and a comb DMRS symbol, and stops at its cycle limit on the earlier RTL.

A stall changes only timing, so the model and the expected outputs are unchanged. The twelve
bench runs pass with the same latency (27 cycles) and 24-PRB slot (78,537 cycles), and three
of them end a few hundred cycles earlier or later. ``tests/formal/group_queue.py`` proves on
``mmse_stage`` by k-induction that no push meets a full FIFO and that the FIFO never counts
more than four lengths, assuming the pop rule that m30_group_pop proves of the sequencer. Its
control, with the earlier stall rule, fails at the fifth one-RE run, and its reach control
shows that a DMRS or SRS RE does meet a full FIFO.

Synthesis gives 87,296 cells against 87,403 before, with 17,445 registers in both. With ideal
clocks and no wires, the slack at SS into the input's ready register is 121.4 ps against
182.4 ps before. The layout flow through the ECO (run 31, four threads, not signed off)
routes the change with no marker of the router. Sign-off's slack check alone gives +21.5 ps
of setup slack at SS and +10.0 ps of hold slack at FF on it, against +24.8 and +11.0 ps for
release 1.0. Release 1.1 (commit 0bf9241) carries the change, and run 33 signed it off at
eight threads with the same slacks (+21.5 and +10.0 ps).

Two faults of release 1.1 changed the update, the pass order, the model, the RTL of
``mmse_norm`` and ``mmse_seq`` and five bench cases:

==========================================================  ====================================
failing case                                                change
==========================================================  ====================================
12 PRBs, 8 layers at 20 dB per beam, one DMRS symbol a      Step b scales the warm start by
slot. The noise eigenvalues of ``A`` move by a factor of 2  the largest of 1, 7/8, 3/4, 5/8,
or more between slots, so a settled estimate starts a slot  1/2 and so on that brings the
with an eigenvalue of ``T`` near or above 2 while no        largest row sum of ``T`` to 2 or
diagonal of ``Tm`` reaches 1.5. The start is kept and the   below, and drops it on a negative
slot's outputs are far from those of the MMSE combiner.     diagonal or a saturated part of
                                                            ``Tm`` (section The update).
Six DMRS symbols of 144 PRBs at full rate. Every            The passes of a run start back to
accumulation pass waited the 20-cycle drain, so a subband   back, and a pass with a preload
and symbol took about 1,700 cycles.                         keeps off the port's write-back
                                                            cycles (section Passes).
==========================================================  ====================================

The expected outputs of the bench cases ``corners``, ``interferer``, ``latency`` and
``slot_marks`` changed with the update, and ``corners``, ``interferer`` and ``latency`` gained
stimulus. Synthesis gives 90,389 cells and 18,018 registers against 87,290 and 17,445 for
release 1.1. The layout keeps the outline and meets setup at SS by +17.7 ps and hold at FF by
+9.6 ps at sign-off (run 42, README).

A fault of the scaled warm start changed step b, the model, ``mmse_norm`` and two bench
cases:

==========================================================  ====================================
failing case                                                change
==========================================================  ====================================
12 PRBs, 8 layers, a user on every beam over a diagonal     Step b scales the start until
(``R = 56 s^2 J + t^2 I``). After 11 slots its amplitude    ``sigma (L + 16) <= 1536``, so that
steps from 250 to 385. ``L`` of the start is tight, so the  every eigenvalue of the scaled ``T``
scaled start keeps an eigenvalue just below 2, and two      is 1.5 or below (section The
iterations leave ``T`` on the user's direction at -0.14.    update). The user's direction
It stays at -0.11 in every later slot, so every decision    settles at 0.79 of its inverse,
for that user is inverted.                                  within the rounding of ``Xm``.
==========================================================  ====================================

The normalize unit compares each row sum with 22 limits, ``floor(12288 2^j / s) - 16`` for
``j`` = 0 to 5, where it had 20. The expected outputs of the bench cases ``corners``,
``interferer``, ``latency`` and ``slot_marks`` changed, and ``interferer`` gained two such
power steps, each held to the MMSE combiner in its last 10 slots. Synthesis gives 89,805
cells and 18,020 registers against 90,389 and 18,018. The apply latency (27 cycles), the
24-PRB slot (77,195 cycles) and the full slot (442,060 cycles) are unchanged. The layout keeps
the outline and meets setup at SS by +13.6 ps and hold at FF by +9.5 ps at sign-off (run 44,
README).

A fault of the bound in step b changed step b and c, the model, ``mmse_norm``, ``mmse_seq``
and two bench cases:

==========================================================  ====================================
failing case                                                change
==========================================================  ====================================
12 PRBs, four QPSK users at 17, 17, 11 and 5 dB a beam on   Step b bounds the largest
a fixed channel, the covariance sampled afresh from one     eigenvalue of ``T`` from ``tr T``
DMRS symbol a slot. ``T`` of a settled estimate has every   and ``tr T^2``, which do not see
eigenvalue between about 0.3 and 2 and row sums of 3 to     how far ``T`` is from normal.
14, so the start is scaled by 3/16 to 1/2 in every slot.    ``Tm`` has 16 bits, and a negative
The estimate never settles, the strong users' directions    diagonal no longer drops the start.
fall into the rounding of ``Xm``, and in 24 of 399 draws    A warm update in which a part of
of the model a layer errs in more than 10% of its           ``U`` saturates keeps the stored
decisions in a slot where the MMSE combiner errs in 1% or   estimate (section The update).
fewer.
==========================================================  ====================================

The normalize unit keeps 92 entries of the first ``T`` for ``tr T^2`` and forms it with 16
products a row, in carry-save form, and the bound lands in the cycle in which the sequencer
reads it, so the update takes no more cycles. The expected outputs of the bench cases
``columns``, ``corners``, ``interferer``, ``latency``, ``slot_marks`` and ``stress_a``
changed, and ``columns`` gained two draws of the scene above. Synthesis gives 125,573 cells
and 23,620 registers against 89,805 and 18,020, and the layout places 149,916 standard cells
against 110,649 on the same outline. The apply latency (27 cycles), the 24-PRB slot (77,195
cycles) and the full slot (442,060 cycles) are unchanged.
The layout keeps the outline and meets setup at SS by +13.2 ps and hold by +7.3 ps (shift
mode at FF) in sign-off's slack check (run 50, README), which is not a whole sign-off pass.

A fault of step c changed step c, the model, ``mmse_seq`` and two bench cases:

==========================================================  ====================================
failing case                                                change
==========================================================  ====================================
The four users above on a channel whose every entry moves   Step c moves an iteration whose
to ``0.99 h + sqrt(1 - 0.99^2) g`` at each slot. A warm     ``U`` saturates to the next level
update whose ``U`` saturated kept its stored estimate, and  of ``sigma``, a level at a time,
``T`` of a kept estimate drifts further from ``I`` each     and restarts from the scaled
slot, so the estimate was kept in most slots and the        identity where no level is left
weights came from a covariance many slots old. In 200       (section The update).
draws of 30 slots of the model 1,402 layer-slots were
lost.
==========================================================  ====================================

The sequencer keeps the level's drop count beside the scale of ``U`` and repeats the ``T``
pass for each further level. The expected outputs of the bench cases ``columns`` and
``latency`` changed, and ``columns`` gained two draws of the scene above, which the former
RTL fails. The apply latency (27 cycles), the 24-PRB slot (77,195 cycles) and the full
slot (442,060 cycles) are unchanged. Synthesis gives 124,485 cells and 23,622 registers
against 125,573 and 23,620. The layout keeps the outline and meets setup at SS by +15.8 ps and
hold at FF by +10.2 ps in run 54, the release run of ``make signoff``, which failed on the
mutants check alone (README).
