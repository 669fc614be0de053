Checksum and tolerance
======================

Kelvin-ARU checks each chunk by comparing a weighted sum of its output
elements with the same weighted sums of its two inputs. Three checksum trees
(upstream, local and output) reduce every beat to one signed integer with a
shared exponent, and each tree accumulates its beats in an extended
floating-point format. When the chunk ends, the verdict subtracts the two
input checksums from the output checksum and compares the difference with a
tolerance. The tolerance is accumulated beside the checksums from the
exponents of the same beats, and it bounds every rounding in the lanes, the
trees and the accumulators.

Every rule on this page is bit exact. The RTL and the reference model
(``model/aru_model.py``) must give the same bits for every field, and the
vectors in ``tests/cases/`` are written by ``model/make_vectors.py`` from that
model.

Formats
-------

=============  =================================  ====================================
Format         Fields                             Value
=============  =================================  ====================================
BF16 element   ``s``, ``e[7:0]``, ``f[6:0]``      binary16 brain float
Beat value     ``T`` (26-bit signed), ``E``       ``T * 2^(E - 142)``
ext            ``sign``, ``X[9:0]``, ``M[31:0]``  ``(-1)^sign * M * 2^(X - 542)``
tol            ``X[9:0]``, ``S[15:0]``            ``S * 2^(X - 526)``
=============  =================================  ====================================

A nonzero ext value has ``M[31] = 1`` and a nonzero tol value has
``S[15] = 1``. Zero is all bits 0 in both formats. Both formats place their
leading one at ``2^(X - 511)``, so you compare an ext magnitude with a tol
value by comparing ``X`` first and then ``M`` against ``S`` followed by 16
zero bits.

Element 0 of a beat is bits 15:0, and element ``i`` has the weight
``w_i = i + 1``.

Both ext and tol exponents stay between 370 and 660 for every input, so
neither format can overflow or underflow.

Lane adder
----------

Each lane adds its two BF16 operands exactly and rounds once to nearest even.
Subnormal operands and results are kept. A result beyond the largest finite
value becomes Inf of the same sign. An exact zero sum of operands of opposite
sign is +0, and -0 plus -0 is -0. Every NaN result, whether from a NaN operand
or from Inf plus -Inf, is ``0x7FC0``.

Checksum tree
-------------

Each tree first decodes every element into an 8-bit significand ``m`` and an
exponent ``ee``.

===================================  ======================  ======  =================
Element                              ``m``                   ``ee``  Note
===================================  ======================  ======  =================
``e = 0`` (zero or subnormal)        ``{0, f}``              1
``0 < e < 255``                      ``{1, f}``              ``e``
``e = 255``, upstream or local tree  ``{1, f}``              255     chunk unchecked
Inf, output tree                     ``8'hBF``               255     taken as 191 x 2^121
NaN, output tree                     0                       1       sets ``out_nan``
===================================  ======================  ======  =================

The tree then forms the beat value as follows:

1. Multiply each significand by its weight, ``p_i = w_i * m_i`` (13 bits).
2. Take the largest exponent of the beat, ``E = max(ee_i)``.
3. Align each product with 8 guard bits,
   ``a_i = (p_i << 8) >> (E - ee_i)``. The shift drops bits, and a shift of
   21 or more gives 0.
4. Negate ``a_i`` when the element's sign bit is set, and add all sixteen
   exactly into the 26-bit signed ``T``.

The beat value is ``T * 2^(E - 142)``. A step 0 chunk feeds -0.0 to every
upstream lane, so its upstream tree sees ``T = 0`` and ``E = 1`` on every beat.

Accumulation
------------

You convert a beat value to ext exactly. A zero ``T`` gives zero. Otherwise,
with ``n`` the position of the leading one of ``|T|``,
``M = |T| << (31 - n)``, ``X = E + 369 + n`` and ``sign`` is the sign of ``T``.

The ext adder rounds toward zero. For operands ``A`` and ``B``:

1. Swap them if ``B`` is larger in magnitude, comparing ``X`` and then ``M``.
2. Align ``B`` with 2 guard bits, ``b = (M_B << 2) >> (X_A - X_B)``, dropping
   the bits shifted out (0 for a shift of 34 or more).
3. Form ``r = (M_A << 2) + b`` when the signs are equal and
   ``r = (M_A << 2) - b`` when they differ (35 bits, never negative).
4. If ``r = 0`` the result is +0. If ``r[34]`` is set, ``M = r >> 3`` and
   ``X = X_A + 1``. Otherwise shift ``r`` left by the ``k`` places that bring
   its leading one to bit 33, then ``M = r >> 2`` and ``X = X_A - k``.
5. The result takes the sign of ``A``.

Subtraction negates ``B`` first, and the negation of zero is zero.

Each tree sends beat ``k`` of the chunk to the even partial sum when ``k`` is
even and to the odd one when ``k`` is odd. Both partials start at zero and add
their beats in beat order. At the end of the chunk ``C = even + odd``. The
verdict then computes ``S = C_up + C_loc`` and ``D = C_out - S``.

Tolerance
---------

The tolerance is a sum of powers of two, and every step of its arithmetic
rounds up. Each power is given by its exponent ``k`` (the term is ``2^k``).

=====================================  ==================================
Term                                   Exponent ``k``
=====================================  ==================================
Upstream beat                          ``E_up - 136``
Local beat                             ``E_loc - 136``
Output beat, tree term                 ``E_out - 136``
Output element, finite                 ``ee_i + c_i - 135``
Output element, Inf                    ``127 + c_i``
Output element, NaN                    no term
=====================================  ==================================

Here ``c_i = ceil(log2(w_i))``, which is 0, 1, 2, 2, 3, 3, 3, 3 and then 4 for
elements 8 to 15. The tree exponents ``E_up``, ``E_loc`` and ``E_out`` and the
element exponents ``ee_i`` are the decoded ones of the checksum tree.

Beat terms
~~~~~~~~~~

An upstream or local beat has a single term, which is exact in tol:
``S = 16'h8000`` and ``X = E + 375``.

An output beat has up to 17 terms (sixteen elements and the tree term). You
sum them on a grid of 11 fraction bits below the largest one:

1. Take the largest exponent ``K`` of the beat's terms.
2. Give each term the integer weight ``q = 2^(11 - (K - k))`` when
   ``K - k <= 11``, and ``q = 1`` otherwise. A term below the grid therefore
   counts as one whole grid step, which rounds it up.
3. Add the weights exactly, ``Q = sum(q)``. ``Q`` is at most
   ``17 * 2^11 = 34816``, so it fits in 16 bits.
4. Convert ``Q * 2^(K - 11)`` to tol exactly. With ``n`` the position of the
   leading one of ``Q``, ``S = Q << (15 - n)`` and ``X = K + 500 + n``.

Round-up add
~~~~~~~~~~~~

The tolerance adder returns the smallest tol value that is at least the exact
sum of its two operands. For operands ``A`` and ``B`` with ``X_A >= X_B``:

1. Shift ``S_B`` right by ``X_A - X_B``. The sticky bit is the OR of the bits
   shifted out (all of ``S_B`` for a shift of 16 or more).
2. Add, ``N = S_A + (S_B >> (X_A - X_B))`` (17 bits), and set ``X = X_A``.
3. If ``N[16]`` is set, the sticky bit also takes ``N[0]``, ``N`` shifts right
   by one and ``X`` increments.
4. If the sticky bit is set, ``N`` increments. If that carries ``N`` to
   ``2^16``, ``S = 16'h8000`` and ``X`` increments again. Otherwise
   ``S = N[15:0]``.

A zero operand leaves the other unchanged. The add is commutative, so the
operand order does not matter, but the grouping below does.

Chunk tolerance
~~~~~~~~~~~~~~~

Each tree accumulates its beat terms with the round-up add, in even and odd
partials exactly like its checksum, and adds the two partials when the chunk
ends. That gives ``TOL_up``, ``TOL_loc`` and ``TOL_out``. The verdict forms
``TOL_in = TOL_up + TOL_loc`` and then ``TOL = TOL_out + TOL_in``, both with
the round-up add.

``C_up``, ``C_loc`` and ``TOL_in`` of a chunk's first pass are kept per slot.
A replay computes ``C_out`` and ``TOL_out`` again from its own output beats
and reuses the stored three.

Verdict
-------

A chunk is unchecked when any element of its upstream or local beats has
``e = 255``. It is reported as UNCHECKED and never retried, whatever ``D``
is. Otherwise the chunk is flagged when ``|D| > TOL`` or when any output beat
of the pass set ``out_nan``. ``D = 0`` never flags, because ``TOL`` is never
zero.

Signature words
---------------

========  ==============================================================
Word      Content
========  ==============================================================
0, 1, 2   ``C_up``, ``C_loc``, ``C_out`` as ``{sign, X[9:0], M[30:10]}``
          (the leading one dropped and the rest truncated), zero as 0
3         ``{chunk_id[7:0], code[3:0], replay_count[1:0], framing,
          order, tol[15:0]}``
========  ==============================================================

``tol[15:0]`` is ``{X[9:0], S[14:9]}`` of ``TOL``, rounded up. When any bit of
``S[8:0]`` is set the 6-bit fraction increments, and a carry out of the
fraction clears it and increments ``X``.

Error bound
-----------

Take a clean pass, in which every lane returned the correctly rounded sum.
For element ``i`` of a beat, let ``s_i`` be the exact sum of its two inputs
and ``o_i`` the value that the output tree takes for the lane's result. The
computed difference splits into three parts::

   D = sum over beats and lanes of w_i * (o_i - s_i)
       + truncation in the three trees
       + rounding in the ext adds

Each part is bounded by its own tolerance terms.

Lane rounding
   A finite result is within half an ulp of ``s_i``, and half an ulp at the
   result's exponent is ``2^(ee_i - 135)`` for normal and subnormal results
   alike. Rounding never lowers the binade, so this holds when the sum rounds
   up to the next power of two. Because ``w_i <= 2^c_i``, the weighted error is
   at most the element term ``2^(ee_i + c_i - 135)``. The error equals the
   term when ``w_i`` is a power of two and the sum is a tie. Inf results are
   treated under `Inf and NaN`_.

Tree truncation
   Only a product shifted by more than 8 places loses bits, and it loses less
   than one unit of ``2^(E - 142)``. The element that sets ``E`` is never
   shifted, so one beat of one tree loses less than ``15 * 2^(E - 142)``.

Ext rounding
   One ext add is off by less than ``2.25`` units of the larger operand's
   last place, a quarter unit from the alignment and at most two from the
   final truncation. That is below ``2.25 * 2^-31`` of the larger operand,
   whose magnitude is at most the sum of the magnitudes of the beat values it
   contains. A beat value is below ``136 * 255 * 2^(E - 134)``, and in a
   chunk of 128 beats it takes part in at most 67 adds (64 in its partial,
   the combine, ``S`` and ``D``). Its share of the rounding is therefore below
   ``67 * 2.25 * 136 * 255 * 2^(E - 165)``, which is ``0.63 * 2^(E - 142)``.

Truncation and rounding together stay below ``16 * 2^(E - 142)``, a quarter
of the tree term ``2^(E - 136)`` of every beat and tree, and the margin
covers the small growth of the partial sums by their own errors. Every step
of the tolerance arithmetic rounds up, so ``TOL`` is at least the exact sum of
all terms. Hence ``|D| <= TOL`` for every clean pass with finite results.

Detection
~~~~~~~~~

Now let one element carry an error ``delta = o_i - s_i`` with
``|delta| > 2 * TOL``, every other element being correct. The other lanes,
the trees and the ext adds are bounded exactly as above, by terms that are
computed from the same beats, so together they amount to at most ``TOL``.
Because ``w_i >= 1``::

   |D| >= w_i * |delta| - TOL > 2 * TOL - TOL = TOL

and the chunk flags. The error is measured against the exact sum, and for an
Inf result it is measured from the value that the output tree takes.

Inf and NaN
-----------

A chunk with Inf or NaN in an upstream or local element is not checked. The
trees still run on it, so its signature words are defined, but its verdict
is UNCHECKED and it is never retried.

A NaN result from finite inputs is never correct, because no sum of two
finite values is NaN. It contributes nothing to the output checksum or to the
tolerance, and ``out_nan`` flags the chunk.

An Inf result from finite inputs is an overflow. The exact sums that round to
+Inf fill the interval from ``2^128 - 2^119`` (the tie above the largest
finite value, which rounds to even) to ``2^129 - 2^121`` (twice the largest
finite value). The output tree takes Inf as 191 x 2^121 (about 1.49 x 2^128),
which lies within 2^127 of every sum that rounds to Inf. The Inf element term
``2^(127 + c_i)`` is at least ``w_i * 2^127``, so it covers that error in every
lane. A false Inf in place of a sum below 2^127 in magnitude has an error of at
least 2^128 - 2^121, and it flags as long as the rest of the chunk's tolerance
is below 2^125.

The value 1.5 x 2^128, the middle of the interval, would leave up to
``w_i * 2^119`` uncovered in lanes 0, 1, 3, 7 and 15, where ``w_i = 2^c_i``.
``test_overflow_near_threshold`` builds that chunk (all five lanes rounded up
to Inf from the threshold, the other lanes on rounding ties). With 191 x 2^121
it gives ``|D| / TOL = 0.987``.

Vector files
------------

``model/make_vectors.py`` writes the unit vectors into ``tests/cases/``. Each
file is hex text with one vector a line and its fields separated by one space,
and lines that start with ``//`` are comments. The second line names the
fields. A beat is 64 hex digits with element 15 first, so element 0 is the
last four digits. An ext value is 11 hex digits, ``{sign, X[9:0], M[31:0]}``,
a tol value is 7 hex digits, ``{X[9:0], S[15:0]}``, and ``T`` is 26-bit two's
complement in 7 hex digits.

=====================  =====================================================
File                   Fields
=====================  =====================================================
``bf16_add.hex``       ``A B SUM``
``beat_checksum.hex``  ``TREE BEAT T E FLAG``. ``TREE`` is 0 for an input
                       tree and 1 for the output tree. ``FLAG`` is the
                       unchecked flag of an input tree and ``out_nan`` of
                       the output tree.
``ext_add.hex``        ``OP A B RESULT``, where ``OP`` 0 is A + B and 1 is
                       A - B.
``tol_beat.hex``       ``BEAT TOL_OUT``, the output-beat tolerance of one
                       beat.
``tol_add.hex``        ``A B RESULT`` of the round-up add.
``chunk_beats.hex``    ``CHUNK BEAT LAST STEP0 UP LOCAL OUT``. ``UP`` is 8000
                       in every element of a step 0 chunk. ``OUT`` is what
                       the output tree sees, which differs from the lane sums
                       where a chunk carries an injected fault.
``chunk_results.hex``  ``CHUNK FLAG UNCHECKED OUT_NAN WORD0 WORD1 WORD2 TOL16
                       D TOL``. ``WORD0`` to ``WORD2`` are the signature
                       checksums of the upstream, local and output trees,
                       ``TOL16`` is the signature tolerance, and ``D`` and
                       ``TOL`` are the full difference and tolerance.
=====================  =====================================================

Model tests
-----------

You run the model tests with::

   python3 -m unittest discover -s tests -p 'test_*.py'

They take about 15 s and print one line for each finished check.
``model/make_vectors.py`` writes the vectors, and a test fails when a file
in ``tests/cases/`` differs from what the generator writes now.

==========================  ====================================================
Group                       What it checks
==========================  ====================================================
Lane adder                  1,024 pairs of special values and 10,000 random
                            pairs against exact rational rounding, which also
                            checks the adder vectors
Tree and ext                tree truncation below ``15 * 2^(E - 142)`` on 3,000
                            beats, exactness without wide shifts, ext adds
                            within 2.25 ulp on 8,000 pairs
Tolerance format            round-up add against the exact ceiling, grid
                            round-up of beat terms, signature round-up
Clean bound                 each part of the bound and the verdict on maximum
                            rounding, cancellation, opposite checksums, wide
                            exponent spread within and across beats,
                            subnormals, overflow to Inf, 1 to 128 beats and 60
                            random chunks
Detection                   the smallest BF16 error above ``2 * TOL`` of either
                            sign flags, in random chunks and against maximum
                            rounding, a NaN or false Inf flags in every lane,
                            Inf or NaN inputs make the chunk unchecked
Vectors                     files match the generator, chunk results follow
                            from their beats, an edited line is caught
Sequencer                   the rules of the sequencer model, below
==========================  ====================================================

Two checks were seen to fail on purpose. With every element term halved, the
maximum rounding chunk flags, and a truncating adder disagrees with the exact
reference. The largest ``|D| / TOL`` of a passing clean chunk is 0.966, on
64 beats that round only the power-of-two lanes.

The tests do not cover every adder input pair, every error value or every
chunk, so the bound rests on the proof above and the tests sample it. They
compare the model with exact arithmetic and with its own vectors, not with
the RTL, which the unit testbenches do from ``tests/cases/``.

Sequencer model
---------------

``model/ring_model.py`` follows the sequencer rules at the level of chunks.
It steps one beat per cycle with ``dn_ready`` always high, a verdict 15
cycles after a pass's last beat, the last beat leaving the output buffer 5
cycles after it entered the lanes, and a parity window of 8 cycles. Upstream
beats are present unless a chunk names the first cycle at which they arrive.
For a list of chunks with their injected faults it gives the downstream order
of passes, the events and a log of opens, replays and releases.
``link_occupancy`` replays that order through a link that holds each pass
until it is decided and delivers in opening order, and reports how many
chunks the link had to hold.

The tests check the ring order and the round wrap, a persistent fault at
``RETRY_LIMIT`` 2 with the link holding two chunks, a replay that is clean,
a parity error after a clean verdict, ``evt_error`` on every pass, FAILED
with HALTED and RESTART, a
replay that goes ahead of an opened chunk still waiting for its upstream
beats, a stall report, and 130 chunks at ``RING_SIZE`` 3. The model does
not cover back pressure, ``LANES = 8``, register writes in mid-traffic or the
timing of individual beats.

Note that an open chunk whose upstream beats never arrive (for example
because the link discarded the FAILED chunk that they depend on) keeps the
unit from IDLE. RESTART is then not legal in that unit, and only a core reset
clears it.
