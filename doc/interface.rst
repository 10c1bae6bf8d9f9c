Interface
=========

The engine has one clock, one reset, one input stream, one output stream, the slot strobe and
the scan ports. Both streams are AXI4-Stream and are synchronous to ``clk``. This page gives
everything that is visible at the ports, and is meant to be complete enough to verify the
block from. The arithmetic that produces the output values is in the specification
(the Specification, section Arithmetic).

Ports
-----

=====================  ====  =====  ====  ==============================================
port                   dir   width  edge  description
=====================  ====  =====  ====  ==============================================
``clk``                in    1      S     core clock, 1,228.8 MHz; 200 MHz in scan shift
``rst_n``              in    1      S     reset, active low, asynchronous assertion
``s_axis_tdata``       in    384    W     16 beams of 12-bit I/Q
``s_axis_tuser``       in    3      W     beat kind
``s_axis_tlast``       in    1      W     closes a symbol, a column block or a packet
``s_axis_tvalid``      in    1      W
``s_axis_tready``      out   1      W
``m_axis_tdata``       out   256    E     8 layers of 16-bit I/Q
``m_axis_tuser``       out   1      E     zero-weight flag
``m_axis_tlast``       out   1      E     closes a data symbol
``m_axis_tvalid``      out   1      E
``m_axis_tready``      in    1      E
``slot_strobe``        in    1      S     one-cycle slot start pulse (strobe mode)
``scan_en``            in    1      S     scan shift enable, also the clock gates' test enable
``scan_in``            in    16     S     scan chain inputs
``scan_out``           out   16     S     scan chain outputs
=====================  ====  =====  ====  ==============================================

The scan chains are stitched by the layout flow. In the RTL ``scan_in`` is unread and
``scan_out`` is held at zero. Keep ``scan_en`` low in functional operation.

Beat format
-----------

Every input beat carries 16 complex values. Beam ``b`` occupies bits ``24b+23:24b``, with the
in-phase part in the lower 12 bits and the quadrature part in the upper 12 bits, both in two's
complement. ``s_axis_tuser`` gives the kind of the beat.

=========  ==================  ==================================================
``tuser``  kind                content
=========  ==================  ==================================================
0          data RE             one resource element, combined and sent out
1          DMRS RE             one resource element, accumulated into the covariance
2          SRS RE              as DMRS
3          estimate column     the 16 beam coefficients of one layer in one subband
4          configuration       one beat of a configuration packet
5          slot mark           in mark mode, the first beat of a slot; its data and ``tlast``
                               are ignored. In strobe mode, reserved
6, 7       reserved            accepted and dropped; its ``tlast`` ends nothing
=========  ==================  ==================================================

Each output beat is one combined data RE. Layer ``l`` occupies bits ``32l+31:32l``, with I in
the lower and Q in the upper 16 bits. Inactive layers are zero. ``m_axis_tuser[0]`` is 1 when
the RE was combined with zero weights (see Zero weights below); all layers are then zero.
``m_axis_tlast`` repeats the ``s_axis_tlast`` of the data RE.

Symbols and subbands
--------------------

Data, DMRS and SRS beats are resource elements (REs). The engine counts them: the RE index
``k`` is 0 for the first RE after a ``tlast`` on any beat of kind 0 to 4, after the start of a
slot, or after reset,
and increments by one for every RE beat of kind 0, 1 or 2. An RE that carries ``tlast`` ends
the symbol. Within a symbol the REs arrive in subcarrier order from the first subcarrier of
the configured PRB range, so RE ``k`` lies in subband ``s = floor(k / 144)`` (12 PRBs of 12
subcarriers). The range holds ``12 * prb_count`` REs, and the active subbands are 0 to
``ceil(prb_count / 12) - 1``. An RE with ``k >= 12 * prb_count`` is out of range. The counter
stops at its largest value, so a very long symbol stays out of range.

Only the even REs (``k`` even) of DMRS and SRS symbols are accumulated. Odd and out-of-range
DMRS and SRS REs are dropped.

The DMRS or SRS REs of one subband in one symbol should arrive without data REs or estimate
columns between them. Where such beats interrupt them, each uninterrupted run is added to the
stored sum and saturated on its own. A run can be a single RE, such as an even RE that carries
``tlast``, and it is accumulated on its own like any other run. Only a data RE, an estimate
column, a ``tlast`` on a beat of kind 0 to 4 and a slot start end a run. Other beats, and a
change between DMRS and SRS, do not. At most four runs wait for accumulation at a time
(section Flow control and ordering).

Configuration packet
--------------------

A configuration packet has exactly two beats of kind 4, the second with ``tlast``.

====  ============  ===========  ======================================================
beat  bits          field        meaning
====  ============  ===========  ======================================================
0     7:0           prb_start    first PRB of the range, recorded and compared only
0     15:8          prb_count    PRBs in the range, 1 to 144
0     23:16         layer_mask   active layers, bit ``l`` for layer ``l``
0     28:24         out_gain     output gain exponent ``g``, 0 to 31
0     29            slot_marks   1 for mark mode, 0 for strobe mode (section Slot structure)
1     32s+31:32s    lambda(s)    noise regularization of subband ``s`` for one sample,
                                 unsigned, in units of ``2^-8`` of the square of a
                                 sample LSB, s = 0 to 11
====  ============  ===========  ======================================================

The engine divides each subband's covariance by the number of DMRS and SRS REs that it
accumulated before it adds ``lambda``. Set ``lambda`` to the noise power of one beam in one RE
(for example 800 x 256 for noise of 20 LSB RMS in each of I and Q). It does not change with
the number of DMRS or SRS symbols or with the size of the subband, and neither does the output
amplitude, beyond what one LSB of ``Am`` does where the counts are not a power of two apart
(Specification, The update).

Other bits of beat 0 are ignored. A packet is taken into the shadow registers only when its
second beat with ``tlast`` is accepted. A packet with a ``tlast`` on its first beat, more than
two beats before its ``tlast``, or a ``prb_count`` of 0 or above 144, is discarded whole, and
the shadow registers keep their values. Beats of other kinds between the two beats of a
packet do not break it.

A packet takes effect at the next slot start after it is complete, and not before. A packet
whose beats straddle a slot start therefore takes effect one slot later than its first beat
suggests. The PRB range and the slot mode start to govern the input stream from the first
beat of the new slot. Layer mask, gain and regularization govern every beat of the new slot and no beat of
the old one, even when beats of the old slot are still queued inside the engine at the strobe.

After reset every register set holds ``prb_start`` 0, ``prb_count`` 144, ``layer_mask``
0xFF, ``out_gain`` 0, ``slot_marks`` 0 and every ``lambda`` 0.

Slot structure
--------------

A slot starts in one of two ways, chosen by the configuration field ``slot_marks``:

- Mark mode (``slot_marks`` 1): a beat of kind 5, the slot mark, starts the new slot. The mark
  and every later beat belong to it, whenever the mark is accepted. ``slot_strobe`` is
  ignored.
- Strobe mode (``slot_marks`` 0, the reset value): ``slot_strobe``, a one-cycle pulse, starts
  the new slot. The input beat accepted in the strobe's cycle and every later beat belong to
  it. At most three slot strobes may arrive from the cycle after an accepted beat up to and
  including the cycle in which the next beat is accepted. Each of them starts a slot of its
  own. Once one of them starts a slot in mark mode, the rest are ignored.

Use mark mode whenever the output stream can be held off across a slot boundary. In strobe
mode the boundary is the time of the strobe, so a beat of the old slot that waits at the
input while ``s_axis_tready`` is low at the strobe is accepted after it and counts as a beat
of the new slot: its RE is combined with the new slot's weights, or flagged if they do not
exist yet. In mark mode the boundary travels with the data, so the length of a stall has no
effect on which slot a beat belongs to.

A packet that changes ``slot_marks`` takes effect at the next slot start of the current mode,
so the first slot in mark mode is started by a strobe, and the first slot back in strobe mode
by a mark. A slot normally carries, in this order: an optional
configuration packet (for the next slot), one block of estimate columns, and 14 symbols of
which some are DMRS or SRS symbols and the rest data symbols. The engine does not require
this order; the rules below say what any order does.

At each slot start the engine, in queue order after all beats of the old slot:

1. takes the configuration carried with the slot start (the shadow registers at the strobe
   or at the slot mark);
2. marks the covariance gathered in the old slot as the one to use, and starts a new one.
   If the new ``prb_start`` differs from the old slot's, the subbands now cover other PRBs,
   so the old slot's covariance is dropped and every subband updates as if it had none;
3. forgets every subband's weights;
4. computes the inverse estimate of every active subband from the covariance of the old slot
   (the update).

Beats of the new slot are processed only after the update. Weights applied in slot ``n`` are
therefore always made from covariance gathered in slot ``n-1``.

Estimate columns
----------------

Each beat of kind 3 is one column ``H(:, l)`` of the channel estimate of subband ``s``, beam
``b`` in the usual place. A block of columns is closed by ``tlast``. The columns carry no
index: the j-th column of a block (from 0) belongs to subband ``floor(j / L)`` and to the
``(j mod L)``-th set bit of the layer mask, where ``L`` is the number of active layers. A
block must hold exactly ``n_sb * L`` columns, with ``n_sb`` the number of active subbands.

When the last column of subband ``s`` arrives, the weights ``W(s)`` are computed and written,
if the subband has a valid inverse estimate. If a block turns out longer or shorter than
``n_sb * L``, or ``L`` is 0, every subband's weights are forgotten until a later block of the
same slot writes them again, and the remaining columns of the block are ignored. A later block
in the same slot starts from column 0 again and computes weights afresh. Until its own columns
arrive, a subband keeps the weights of the earlier block. Only the ``tlast`` of a column beat
closes a block, and the start of a slot ends any open block. A data RE placed between the
columns of a block is combined with the weights written so far.

Zero weights
------------

A data RE is combined with zero weights, and flagged with ``m_axis_tuser[0] = 1``, when its
subband has no weights in the current slot, or when it is out of range. A subband has no
weights from the start of the slot until its columns have been processed, when its columns were missing
or malformed, or when it had no valid inverse estimate (no update since reset for it). With a
layer mask of 0 every output is zero and the flag is 0, in range or not and with or without
weights.

Flow control and ordering
-------------------------

Output beats leave in the order of the data REs at the input. The engine never reorders and
never drops a data RE. ``s_axis_tready`` is the engine's own flow control and may fall in any
cycle: when the staging ring is full, around a slot start, while DMRS or SRS runs wait in the
ring, and in reset. The engine keeps the lengths of at most four runs. While four wait, the
input stops at the next DMRS or SRS RE until the oldest run has been accumulated, and
``s_axis_tready`` falls after at most one further beat. A series of DMRS or SRS symbols of
one or a few REs therefore holds ``s_axis_tready`` low for most of its length.
``m_axis_tvalid`` stays high until the beat is taken, and ``m_axis_tdata``, ``m_axis_tuser``
and ``m_axis_tlast`` do not change while it waits.
The engine holds no beat back for any reason other than its own work: with the output always
ready, a data RE that meets an empty queue and an idle array leaves at most 29 cycles after
its input handshake (counted from the clock edge of the input handshake to the edge of the
output handshake).

A data RE that reaches the head of the queue before its subband's weights exist is combined
with zero weights at once and is never held back, so no input sequence can stop the queue.

Reset
-----

``rst_n`` low resets the whole engine at once: the staging ring and work queue are emptied,
the output buffer is emptied, the covariance, inverse and weight state is forgotten (the
SRAMs are not cleared, but every subband is marked as having no covariance, no inverse
estimate and no weights), and the configuration returns to its reset values.

``rst_n`` is synchronized to ``clk`` in both directions, so that no port and no register
sees it change between clock edges. Counting the rising edges of ``clk`` after ``rst_n``
falls as 1, 2, 3 and so on, the engine enters reset at edge 2, or at edge 3 when ``rst_n``
falls within a setup time before edge 1. Handshakes on either stream can still take place at
edges 1 and 2 (and 3 in the late case). A beat accepted then is discarded by the reset, and an
output beat taken then is a real beat of the time before it. From the cycle after the edge
at which the engine enters reset until it leaves reset, ``s_axis_tready`` and
``m_axis_tvalid`` are 0, no input beat is accepted, no output beat is offered and the slot
strobe is ignored. ``rst_n`` must stay low for at least four clock cycles.

The engine leaves reset at the fourth rising edge of ``clk`` after ``rst_n`` rises, or at the
fifth when ``rst_n`` rises within a recovery time before the first. From the first cycle after
that edge the engine accepts input. No beat of the time before the reset
ever leaves.

The first update after reset starts every subband's inverse estimate afresh, and every
subband without covariance from the previous slot uses its regularization alone.
