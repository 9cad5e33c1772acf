.. ----------------------------------------------------------------------------
.. plan.rst  Decoder specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==================================
Lastovo-RSD Decoder Specification
==================================

1 Design
========

Lastovo-RSD is the low-complexity Chase (LCC) Reed-Solomon decoder of a
16-channel cable receiver. It decodes RS(204,188) codewords, shortened from
RS(255,239) with t = 8 (ITU-T J.83, Annex A), at one symbol per cycle,
time-shared over 16 channels. The block is built on IHP SG13G2 at 137 MHz. A
sky130 netlist at 85 MHz is kept as a synthesis-only reference with the same
behavior at the ports, cycle for cycle. The ports, the stream protocols and the
registers are specified in the Lastovo-RSD Interface.

1.1 Code and arithmetic
-----------------------

Arithmetic is over GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. The generator roots are
alpha^0 to alpha^15, so the first root is b = 0. The inverse of 0 is defined
as 0.

The channel length n is 17 to 255, with 204 as the default. A codeword is the
polynomial c(x) with coefficient c_j at position j, for j = 0 to n-1. The first
symbol received is position n-1 and the last is position 0. Positions n to 254
are virtual zeros of the shortened code. The locator of position j is
X_j = alpha^j.

1.2 Positions U and R
---------------------

The set U holds the 16 least reliable received positions of a codeword. Their
values are erased and re-encoded. The set R holds the other 239 positions of
the full code, including the 255 - n virtual zeros. Because R always contains
every position outside U, the coordinate transform does not depend on the
channel length.

The 12 more reliable positions of U (list entries 4 to 15) are the common
interpolation points. The 4 least reliable ones (entries 0 to 3) are the tree
positions, where both the hard and the second-choice symbol are tried.

1.3 Test vectors and rank
-------------------------

The four tree positions give 16 test vectors. Test vector t (0 to 15) takes the
second choice at tree level l when bit (3 - l) of t is set, so t = 0 is the
hard-decision word. Reliabilities are 6-bit numbers in which 0 is the least
reliable. The cost of a test vector is the sum of the reliabilities of the
tree positions at which it takes the second choice. Test vectors are ranked by
ascending cost, and ties are taken by ascending t. "Most reliable" means first
in this rank throughout this document.

The method follows the algebraic Chase decoder of J. Bellorado and
A. Kavcic, Low-Complexity Soft-Decoding Algorithms for Reed-Solomon Codes,
Part I, An Algebraic Soft-In Hard-Out Chase Decoder (IEEE Transactions on
Information Theory, vol. 56, no. 3, 2010). The sections below define the
arithmetic bit for bit. The reference model implements them, and the RTL must
give the model's output at every port.

2 Decoding algorithm
====================

2.1 Syndromes and the reliability list
--------------------------------------

The input stage computes the 16 syndromes S_k = r(alpha^k) of the hard word
by Horner's rule in arrival order, starting from zero. ::

    S_k <- S_k * alpha^k + hard        k = 0 .. 15, one step per symbol

It also keeps a list of 16 slots sorted by ascending reliability. An empty slot
has reliability 64. A symbol with reliability r is inserted when r is strictly
less than the reliability of slot 15. It goes after every slot whose
reliability is at most r, so that among equal reliabilities the earlier symbol
comes first, and slot 15 falls out. Since every received reliability is below
64, the first 16 symbols always enter the list. Each entry holds the fields
given in the following table.

======== ====== ================================================
Field    Bits   Contents
======== ====== ================================================
pos      8      position j
locator  8      X_j = alpha^j
hard     8      hard-decision symbol
second   8      second-choice symbol
rel      6      reliability
======== ====== ================================================

At the end of the codeword the list is U, with entry 0 the least reliable.

2.2 Re-encoding and the coordinate transform
--------------------------------------------

The re-encoder forms the erasure locator over U and the erasure evaluator. ::

    Lambda(x) = prod over u in U of (1 + X_u x)          degree 16
    Omega(x)  = S(x) Lambda(x) mod x^16,   S(x) = sum of S_k x^k

The transformed value of the hard symbol at each position u of U is a plain
polynomial evaluation. ::

    y_hard(u) = X_u^15 Omega(1/X_u) = sum over k = 0 .. 15 of Omega_k X_u^(15-k)
    P(u)      = prod over v in U, v != u, of (X_u + X_v)
              = sum over odd k of Lambda_k X_u^(15-k)

No inversion is needed, for the following reason. For b = 0 the Forney formula
gives the erasure value e_u = X_u Omega(1/X_u) / Lambda'(1/X_u), and
Lambda'(1/X_u) = X_u^-14 P(u), so e_u = X_u^15 Omega(1/X_u) / P(u). The
transform divides e_u by the column multiplier X_u of the b = 0 code and by
the product of (X_u + X_j) over j in R. That product equals X_u^-1 / P(u),
so the transformed value is e_u P(u), and P(u) cancels.

For the four tree positions the re-encoder also gives the transformed value of
the second choice. Changing the received symbol at u by d changes e_u by d, so
the transformed value changes by d P(u). ::

    y_second(u) = y_hard(u) + (second(u) XOR hard(u)) P(u)

The root search receives the reversed erasure locator Lambda_x. ::

    Lambda_x(x) = prod over u in U of (x + X_u) = x^16 Lambda(1/x)

Its coefficients are those of Lambda in reverse order, and its leading
coefficient (16) is 1.

2.3 Interpolation
-----------------

The interpolation engine runs Koetter's algorithm at multiplicity one. The state
is two bivariate polynomials and two weighted-degree counters. ::

    Q0 = q00(x) + q01(x) y        counter w0
    Q1 = q10(x) + q11(x) y        counter w1

Each of the four polynomials has 12 coefficients (k = 0 to 11). The start
state is q00 = 1, q01 = 0, q10 = 0, q11 = 1 with w0 = 0 and w1 = -1. One point
(x_i, y_i) updates the state as follows.

1. The discrepancies are D0 = q00(x_i) + y_i q01(x_i) and
   D1 = q10(x_i) + y_i q11(x_i).
2. If D0 = 0 and D1 = 0, the state does not change.
3. Otherwise the pivot p is the index with a nonzero discrepancy and the
   smaller counter. On equal counters with both discrepancies nonzero, p = 0.
4. The other index j is updated with the old pivot state,
   Q_j <- D_p Q_j + D_j Q_p, in both of its polynomials. This applies also
   when D_j = 0.
5. The pivot is multiplied by (x + x_i) and truncated to 12 coefficients, so
   coefficient 12 is dropped. Its counter w_p grows by 1.

The truncation never changes a decoded word. The sum w0 + w1 starts at -1 and
grows by at most one per point, so after 16 points the smaller counter is at
most 7. The x part of Q_p has degree at most w_p and the y part at most
w_p + 1, so the polynomial chosen at a leaf has degree 8 or less and is never
truncated. A truncated polynomial has a counter of 11 or more. Its discrepancy
can only decide whether the smaller polynomial is scaled by a constant, which
cancels in the error values of section 2.5.

2.4 Common points and the tree
------------------------------

The 12 common points are list entries 4 to 15 in this order, with
y = y_hard. Their result is node 0, the root of the tree.

Node k of the tree has the children 2k+1 (hard choice) and 2k+2 (second
choice). The nodes of level l are 2^l - 1 to 2^(l+1) - 2, and they branch on
tree entry l with x = locator and y = y_hard or y_second. The leaves are nodes
15 to 30, and leaf 15 + t holds test vector t.

At a leaf the chosen polynomial is Q1 when w1 < w0, and Q0 otherwise. Its x
part is called q0c and its y part q1c.

2.5 Root search
---------------

A leaf passes the degree test when q1c is not zero, deg(q0c) < deg(q1c) and
deg(q1c) <= 8. The zero polynomial has degree -1.

The leaves are taken in rank order, and the first N_EVAL that pass are loaded
into the evaluators, with the most reliable in evaluator 0. The others are not
evaluated. Each loaded candidate is evaluated at every position j = 0 to n-1,
and j is a root when q1c(X_j) = 0. The order of the positions is free, and the
RTL scans them from 0 upward. A candidate is valid when the number of its roots
among positions 0 to n-1 equals deg(q1c). Roots at positions of U count, since
an error at a position of U appears as a root there. A valid candidate changes
at most 8 symbols of its test vector.

The error value at each root j is relative to the test vector's own symbol at
j. The shared locator unit gives Lx(j) = Lambda_x(X_j), which is zero exactly
when j is in U. The evaluator forms the following sums. ::

    full0(j)  = q0c(X_j)
    odd0(j)   = sum over odd k of q0c_k X_j^k
    odd1(j)   = sum over odd k of q1c_k X_j^k
    oddLx(j)  = sum over odd k of Lambda_x,k X_j^k

The error value is value(j) = num(j) inv(odd1(j)) G(j), with the factors given
in the following table.

============ ======================== ==================================
Factor       j in R (Lx(j) != 0)      j in U (Lx(j) = 0)
============ ======================== ==================================
G(j)         X_j inv(Lx(j))           X_j inv(oddLx(j))
num(j)       full0(j)                 odd0(j) + y_tv(j) odd1(j)
============ ======================== ==================================

Here y_tv(j) is y_second at a tree position whose bit is set in t, and y_hard
at every other position of U. The factor X_j in G is the column multiplier of
the b = 0 code. At a root of a valid candidate odd1(j) is never zero, because
its roots are distinct.

2.6 Output word
---------------

The chosen candidate is the first valid one, in rank order, among those
loaded. The output symbol at each position is the second choice at a tree
position whose bit is set in t, and the hard symbol elsewhere, XOR value(j) at
each root j.

When no loaded candidate is valid, the codeword fails. Its output is the hard
symbols, with ``out_fail`` high on every byte, and its second byte leaves with
bit 7 set, the transport error indicator. A hard symbol whose bit 7 is already
set leaves unchanged. In a 204-byte transport-stream packet the second byte is
the first header byte after the sync byte, and its bit 7 is the
transport_error_indicator (ISO/IEC 13818-1, section 2.4.3.3), so that a
demultiplexer discards the packet. A codeword of a disabled channel is output as its hard symbols with
``out_fail`` low and no indicator, and it leaves the counters unchanged. The
corrected-symbol count of a codeword is the number of decoded symbols that
differ from the hard symbol, which is 0 for a failed or disabled codeword and
at most 12 otherwise. The indicator is not a decoded symbol and is not
counted. The output stream is specified in the Lastovo-RSD Interface, section
3.

Release 1.3 added the indicator by a metal-only change on release 1.2's
layout (section 11). From release 1.4 on it is part of the RTL, the reference
model, the benches and the test vectors.

2.7 Correction capability
-------------------------

A test vector that differs from the transmitted codeword in at most 8
positions, at positions of U or of R, is decoded to that codeword. The model
agrees with bounded-distance decoding of every test vector in its random
campaign and in the review cases, so which words are corrected depends only on
which test vectors are loaded.

A test vector with k second choices ranks after the hard-decision vector and
after every vector that takes a subset of its second choices, so it is at best
the (2^k)-th in rank. The evaluators take the first ``N_EVAL`` vectors that
pass the degree test, so a vector beyond that place in rank is loaded only
when enough of the vectors ranked before it fail the degree test. With
``N_EVAL`` = 2 the block corrects the words given in the following table. The
outcomes rest on the model tests and on the errors set at ``N_EVAL`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Errors in the hard symbols
     - Outcome at ``N_EVAL`` = 2
   * - 0 to 8, at any positions of U and R
     - corrected by the hard-decision vector
   * - 9, one of them at a tree position whose second choice is right
     - corrected when the vector with that second choice is among the first
       two degree-test passers, as in every such word of the errors set
   * - 10, two of them at tree positions whose second choices are right
     - corrected only when at least two of the three vectors ranked before it
       fail the degree test. Every such word of the errors set fails, and the
       model tests show a word that needs ``N_EVAL`` of 4.
   * - 11 or 12, three or four of them at tree positions whose second
       choices are right
     - The vector ranks 8th or 16th. In every such word of the model tests
       and the errors set it is not loaded at ``N_EVAL`` of 6 or less, and the
       codeword fails.
   * - more than 8 even with every right second choice taken
     - the codeword fails

3 Pipeline
==========

3.1 Stages
----------

The decoder is a four-stage codeword pipeline. Four codewords are in flight,
one in each stage, each with its own symbol buffer. Each stage works on one
codeword at a time and hands its result to the next through a double buffer.
The stages and their busy time per codeword are given in the following table,
with the bound of this specification and the figure measured at n = 204.

===== ========================================= =============================================== =============== ===================================
Stage Units                                     Work per codeword                               Bound           Measured
===== ========================================= =============================================== =============== ===================================
1     ``rsdec_input``                           writes n symbols to the buffer, keeps the       n               one symbol per cycle (top-level
                                                list, accumulates the syndromes                                 bench, run test=workload)
2     ``rsdec_reenc``, ``rsdec_interp``         Lambda, Omega, transformed points, 12 common    190             166 at most (engine unit bench)
                                                points, 30 tree nodes
3     ``rsdec_search``, N_EVAL x ``rsdec_eval`` degree test, loads, scan of every position,     n, loads        result 67 cycles after the last
                                                choice of the candidate, error values           overlapped      position (root search unit bench)
4     ``rsdec_output``                          buffer reads, corrections, output stream,       n               one byte per cycle (top-level
                                                counter update                                                  bench, run test=workload)
===== ========================================= =============================================== =============== ===================================

Every stage hands over without an idle cycle, so that a sustained stream of
codewords of n = 204 never stalls the input. GF(2^8) arithmetic is in
``gf_mul``, ``gf_inv`` and ``gf_square``. The register ring node
(``rsdec_ring``, ring domain) and the register file (``rsdec_regs``, core
domain) sit beside the pipeline.

3.2 Stage 2
-----------

The re-encoder takes the codeword descriptor and builds Lambda and Omega in
16 cycles, one list entry per cycle. It then evaluates y_hard and P at the 16
locators by Horner's rule in 15 cycles. All points and the codeword
information for root search are final 33 cycles after the descriptor is
taken, and the points are then offered at up to one per cycle. The
re-encoder's 30 multipliers are shared between the two steps.

The 12 common points run in a register loop and do not use the node memory.
The twelfth common pass writes the root to the node memory, so it waits until
the bank of its codeword is free. Each of the 30 tree nodes is then a separate
pass that reads its parent and writes the child.

The stage time is set mainly by the passes. A level cannot start before its
parents are written, and the passes share the node memory's single port. The
evaluation products of cycle 2 and the update products of cycle 4 share their
multipliers, so passes start at least 3 cycles apart and cycle 2 of one pass
never meets cycle 4 of the one before. An assertion in the engine checks
this. The engine therefore takes at most one common point every 3 cycles.
Separate multipliers, with passes every 2 cycles, were the alternative. Shared
multipliers were built, because they need fewer cells and stage 2 still stays
within its bound of 190 cycles, on which the throughput rests. The separate
variant was not synthesized. The figures are given in the following table.
Those of the engine unit bench were measured at commit 4e2d8ed on the frozen
RTL of commit 83b847f (section 10.3).

========================== ===================== ==============================================
Item                       Planned               As built
========================== ===================== ==============================================
Engine multipliers         shared                shared, 81 in all (section 9)
Pass spacing               3 cycles or more      3 cycles or more
Engine cells               about 12,000          20,959 (synth_ihp_1, ``N_EVAL`` = 4)
Stage 2                    about 170 cycles      166 cycles from the descriptor taken to the
                                                 last leaf write, for each of 83 codewords
                                                 sent one at a time (engine unit bench)
Engine window              not given             94 cycles from the root write to the last
                                                 leaf write, with the tree points on time
                                                 (engine unit bench)
Leaf writes back to back   not given             129 cycles apart, with 16 search reads in the
                                                 35 free cycles between windows (engine unit
                                                 bench, descriptors back to back)
========================== ===================== ==============================================

With descriptors back to back the engine completes a codeword every 129
cycles, well ahead of the 204 cycles of a stream of n = 204. The engine holds
more cells than planned. Section 9 gives the reason.

3.3 Node update
---------------

The node update bound is at most 6 cycles from the parent's read to the
child's write, SRAM read included. It is counted inclusively, from the cycle
in which the node memory samples the parent's read address to the cycle in
which it samples the child's write, so count = write cycle - read cycle + 1.
One pass has the registered steps given in the following table, which meet the
bound exactly with no cycle to spare.

====== ===================================================================
Cycle  Step
====== ===================================================================
0      the node memory samples the parent's read address
1      read data captured in registers at the macro pins, no logic in front
2      partial sums of the discrepancy products in each slice
3      reduction across the slices, D0 and D1, choice of the pivot,
       registered copies of both discrepancies for each slice
4      update products in every slice, registered as the write data
5      the node memory samples the child's write
====== ===================================================================

The bound cannot be met by adding pipeline stages, because each common point
and each tree level depends on the one before. The point preparation stage
supplies x_i^k and y_i x_i^k for k = 0 to 11, so each discrepancy is one sum
of 24 products with no multiply after the reduction. The RTL asserts the bound
on the node memory interface with this count, in every bench that simulates
the engine. The engine unit bench measured a worst count of exactly 6 over 249
codewords.

3.4 Symbol buffers and handover
-------------------------------

Buffers are taken in strict rotation 0, 1, 2, 3 by complete codewords, and a
dropped codeword reuses its buffer. The address of a symbol is its arrival
index, 0 for the first symbol and n-1 for the last. A buffer is held from its
codeword's first write to its last read, which at full rate is more than four
codeword times (about 906 cycles at n = 204, the latency of section 3.5 and
the codeword's own length). Stage 1 therefore writes codeword k+4 through
port A into the buffer that stage 4 is still reading for codeword k through
port B, always behind stage 4's read address. At n = 204 and full rate each
symbol is read 118 cycles before codeword k+4 writes its address, the overwrite
margin defined below.

Stage 4 publishes, for each buffer, how many symbols of its current codeword
it has read (256 when the buffer is released). A buffer that holds a complete
codeword stays closed to writes until stage 4 begins to read it. Stage 1 then
writes address a of buffer b only when a is below the read count, and
``in_ready`` falls otherwise. A write never meets a read of the same address
in one cycle, and an assertion in the input stage checks that no unread
symbol is overwritten.

The overwrite margin of a slot, address a of buffer b, is the cycle in which
port A samples the write of address a for a later codeword (codeword k+4, or
a dropped codeword that reuses the buffer) less the cycle in which port B
sampled the read of address a for codeword k, both at the macro pins. The
margin of a buffer reuse is the least over the slots that the later codeword
overwrites. Stage 4's read count passes a in the cycle after the read of a,
so the handover keeps every margin at 1 or more, and a margin of 1 means that
stage 1 waited for stage 4. A write that met the read of its slot would count
0, and a write before the read has no margin and is an error. With
``out_ready`` high and codewords of one length n of 190 or more at full rate,
stage 4 reads symbol a of codeword k 2n + 291 + a cycles after its accepted
``in_start``, from the take of its result 4 cycles before its ``out_start``,
and stage 1 writes symbol a of codeword k+4 4n + 1 + a cycles after it. Every
margin is then 2n - 290, which is 90 at n = 190, 118 at n = 204 and 220 at
n = 255. Codewords of n = 17 arrive faster than stage 2 takes them, and
stage 1 then waits for the buffers, with margins of 1. The probes of ``make
bench-long`` (section 10.4) measure the margin of every reuse in every run
and fail at 0 or less. The least margins of make bench-long at commit 546988c
are given in the following table, by the length written over a buffer that
held a codeword of the same length, and for a length written over another.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Reuse
     - Runs
     - Least margin
   * - n = 204 over 204
     - workload (76 reuses), errors, framing, channels, registers,
       ring_reset, both_resets, and the late-scan stream of lengths,
       late_scan
     - 118 cycles, none waited
   * - n = 204 over 204
     - flow, seeds 1 and 2, core_reset and mixed, seed 3, with
       backpressure, input gaps or core resets
     - 1 cycle, where stage 1 waited
   * - n = 255 over 255
     - lengths, late_scan (4 reuses in its stream of 8)
     - 220 cycles, none waited
   * - n = 17 over 17
     - lengths, late_scan (8 reuses), channels (84) and saturation
       (73,769, of which 73,755 waited)
     - 1 cycle, where stage 1 waited
   * - n = 188 over 188
     - channels (1 reuse, in its stream of all 7 lengths)
     - 51 cycles
   * - n = 100 over 100
     - lengths, late_scan (1 reuse, by the lone codeword)
     - 1,247 cycles
   * - n = 190
     - none: no run sends codewords of 190 symbols, since the vector files
       hold none and no plusarg of the bench changes the lengths of run
       test=lengths
     - not measured, 90 by the formula above
   * - a length over another
     - lengths, late_scan (25 reuses), channels (299) and mixed, seed 3
     - 1 cycle, where stage 1 waited (n = 204 over 100 in runs lengths and
       channels)

The node memory has two banks, taken by codewords in turn. The engine builds
a codeword's tree in one bank while the other keeps the leaves of the codeword
before it until root search has loaded them. After the last leaf write of a
codeword the engine marks the bank full and presents the codeword's search
descriptor. Root search releases the bank once it has loaded its candidates,
and the engine does not write that bank again before the release. The banks
share the single port. The engine owns it from the root write of a codeword
to its last leaf write, and root search reads only outside that window, while
the engine is idle, runs the common passes of the next codeword in its
register loop or waits for a bank. Section 5.1 gives the timing of these
reads.

3.5 Throughput
--------------

Stages 1, 3 and 4 each take n cycles, and stage 2 takes the same time
whatever the length, because the re-encoding works on the 16 positions of U
alone. A stream of one channel length n is therefore bounded to one codeword
per max(n, 190) cycles. At n = 204 this is one codeword every 204 cycles, 137
million symbols per second or about 1.1 Gb/s.

The root search starts every scan a fixed 56 cycles after its codeword's last
leaf write and presents each result 67 cycles after the scan's last position,
whenever the output stage has taken the result before it. Because the offset
covers the longest load, the output keeps the input's period whatever the
number of leaf reads (section 5.1). The latency from an accepted
``in_start`` to its ``out_start`` transfer is then 702 cycles at n = 204 with
``out_ready`` high, for every codeword of a stream. The top-level bench
measures the rate and the latency of every codeword at n = 204 and at other
lengths (section 10.4). The Lastovo-RSD Interface, section 4, gives the rates
that the bound implies.

A stream of mixed lengths is bounded codeword by codeword. A stream here
begins with an ``in_start`` that finds the decoder empty, keeps ``out_ready``
high, and ``in_valid`` high within each codeword, until its last
``out_start``, and drops no codeword. Its codewords are numbered k = 1, 2, ...
in order, with n_k the length of codeword k, a_k the cycle in which its
``in_start`` is accepted and o_k the cycle of its ``out_start`` transfer. Then
o_k is at most B_k, where the terms of codewords before the first are left
out. ::

    e_k = max(a_k + n_k, e_(k-1) + n_k, o_(k-4) + n_k - 3, l_(k-2) - 91)
    l_k = max(e_k + 167, l_(k-1) + 190, o_(k-3) - n_(k-3) + 71)
    B_k = max(l_k + n_k + 127, o_(k-1) + max(n_(k-1), n_k, 65), o_(k-2) + n_k + 67)

e_k bounds the cycle in which stage 1 writes the codeword's last symbol and
l_k that of its last leaf write. Stage 1 writes each symbol in the cycle after
its arrival, after the codeword before, and after stage 4 has read the same
address for the buffer's codeword before, which stage 4 reads from 3 cycles
before that codeword's ``out_start`` (section 3.4). It completes a codeword
only once the re-encoder has taken the descriptor before, which it does on
handing its last point to the engine, at least 30 tree passes 3 cycles apart
and one node update before that codeword's last leaf write (sections 3.2 and
3.3). The last leaf write follows the last symbol by 167 cycles on an idle
decoder, which is the idle latency 2n + 294 less the n cycles of stage 1, the
scan offset of 56, the n cycles of the scan, the 67 to the result and the 4
from the result's take to ``out_start``, and stage 2 takes at most 190 cycles
a codeword (section 3.1). The engine writes the root of codeword k into the
bank that the load of codeword k-2 releases. That load begins once codeword
k-3's scan has started, at least n_(k-3) + 71 cycles before that codeword's
``out_start``, and the load, the root pass and the window of 94 cycles end at
most 142 cycles after that start (section 5.1). The scan starts at its offset,
after the scan before, which ends at least 71 cycles before that codeword's
``out_start``, and once the output stage has taken the result of codeword k-2,
which leaves room for the pick. The pick of its result waits for the output
stage to take the result before, and the result follows the pick by 65 cycles,
and stage 4 sends the codeword before in n_(k-1) cycles. A codeword whose load
ends after its slot, because the engine's window of the next codeword held its
leaf reads (section 5.1), may start its scan up to 100 cycles later, and its
B_k also takes l_k + n_k + 227 and o_(k-1) + n_k - n_(k-1) + 140. The ports
do not show a late load, so at the ports every codeword is held to B_k with
these terms.

Every term grows with the o_j in it, so the same recursion with B_j in place
of o_j bounds every codeword of a stream from its lengths and ``in_start``
cycles alone, and for a source that offers the codewords back to back from
a_1 alone. For one length n it gives the idle latency 2n + 294 for the first
codeword, unless its load ends late, which adds up to 100 cycles, and then
max(n, 190) cycles per codeword, the bound above. The sum
over a mixed stream of the larger max(n, 190) of each codeword and the one
before is no bound, since a short codeword held at the output behind long
ones keeps its buffer and the input then waits for it. In make bench-long at
commit 546988c, run test=lengths, the mixed stream of 16 codewords of 17,
100, 204 and 255 symbols took 3,419 cycles from its first ``out_start`` to
its last, 227.933 cycles per codeword and 16 cycles over that sum, against a
stream bound of 3,661 cycles (244.067 per codeword). Run test=channels sent
42 codewords of all 7 lengths of the lengths set in 8,295 cycles (202.317
per codeword) against a bound of 9,246 (225.512). Every codeword of both was
within its B_k, the closest by 0 cycles. The probes hold each codeword of
every such stream of every run to B_k (section 10.4).

The sky130 reference has the same cycle counts at 85 MHz, which gives
0.68 Gb/s at n = 204.

4 Unit interfaces
=================

Every handshake between units is valid/ready. A transfer happens in a cycle
with both high, and the payload is stable while valid is high and ready is
low. Array fields are flattened into packed vectors, element i at
``[W*i +: W]``. The unit interfaces are given in the following table. All are
in the core domain except the ring handshake.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Interface
     - Transfer
     - Contents
   * - Codeword descriptor, input stage to re-encoder
     - valid/ready, held in a register until taken
     - channel, length, enable, buffer, 16 syndromes, and the 16 list entries
       (position, locator, hard, second, reliability), entry 0 least reliable
   * - Symbol buffer writes, input stage to port A
     - one write per accepted symbol of a codeword
     - buffer select, arrival index, {second, hard}
   * - Read counts, output stage to input stage
     - level, every cycle
     - per buffer, symbols of the current codeword read so far (0 to 256)
   * - Point stream, re-encoder to engine
     - valid/ready, up to one point per cycle from 33 cycles after the
       descriptor is taken
     - x, y_hard, y_second, tree flag, last flag, the 12 common points
       (entries 4 to 15) first, then the 4 tree points (entries 0 to 3)
   * - Codeword information, re-encoder to engine
     - final with the first point, stable until the transfer of the last
     - channel, length, enable, buffer, tree positions, reliabilities and
       y_second, positions of U with y_hard, Lambda_x coefficients 0 to 15
   * - Node memory port, engine
     - single port, one-cycle read
     - enable, write, address (bit 5 bank, bits 4:0 node), 384-bit data
   * - Node reads, root search to engine
     - request held until a registered grant, at most one read every two
       cycles, only outside the engine's window from root write to last leaf
       write
     - address, read data from the capture registers in the cycle after the
       grant
   * - Bank handover, engine and root search
     - bank-full levels, one-cycle release pulses
     - search descriptor of the selected bank, which is the codeword
       information and one bit per leaf that is set when the leaf chose Q1
   * - Result descriptor, root search to output stage
     - valid/ready, valid 67 cycles after the scan's last position unless the
       previous result is still held
     - channel, length, enable, buffer, fail, t, tree positions, root count
       (0 to 8), 8 root positions and 8 error values
   * - Symbol buffer reads, output stage from port B
     - one-cycle read
     - buffer select, address, {second, hard}
   * - Count update, output stage to register file
     - one-cycle pulse in the cycle after the transfer of a codeword's last
       byte
     - channel, corrected count (0 to 12), failed flag
   * - Channel settings, register file to input stage
     - level
     - length and enable of each of the 16 channels
   * - Register transfer, ring node and register file
     - four-phase request and acknowledge across the clock domains
     - The ring side holds the command, an 8-bit address and 16-bit write
       data, and the core side 16-bit read data and a 2-bit status, all with
       no reset. The core reset state also crosses into the ring domain.

The output stage reads the symbols of a result's buffer in arrival order and
forms each byte as section 2.6 gives. The bytes pass through a queue of four
entries, and the first entry drives the output stream. Its fail bit is set on
every byte of an enabled codeword that fails, and it drives ``out_fail``. The
register ``after_start`` is cleared by the core reset and loaded with
``out_start`` at each output transfer, so it is high while the byte at the
ports follows a codeword's first byte. Bit 7 of ``out_byte`` is the OR of the
queue's bit 7 and the fail bit AND ``after_start``, which gives the transport
error indicator on the second byte. The count update takes its
corrected-symbol count from the queue, ahead of the OR, so the indicator is
never counted.

5 Memories and kit wrappers
===========================

5.1 Node memory
---------------

The node memory holds 64 words of 384 bits in six single-port 64x64 macros.
Coefficient k of polynomial p is at bits ``[32k + 8p +: 8]``, with p = 0 for
q00, 1 for q01, 2 for q10 and 3 for q11. Macro m holds bits ``[64m +: 64]``,
which are coefficients 2m and 2m+1 of all four polynomials, so each slice of
the engine works on the bits of one macro. Address bit 5 selects the bank,
which is the codeword's parity, and bits 4 to 0 the node (0 for the root, 1 to
30 for the tree, leaves at 15 to 30).

Both the engine and root search use the single port. The engine owns the
port from the root write of a codeword to its last leaf write, 94 cycles when
the tree points are on time, because the capture registers hold the parent of
each tree pass until its update. Outside that window the engine does not use
the port, since its common passes run in a register loop. A search read
request is taken in any cycle outside the window except one in which the
grant is high, since the request then still shows the address just read. The
grant is registered. It rises in the cycle after the node memory has taken the
request, and the read data stand in the capture registers in the cycle after
the grant, so root search reads at most once every two cycles. With
codewords back to back the engine leaves 35 free cycles between its windows,
which hold 18 reads at most.

When a bank turns full, root search ranks its 16 leaves and then reads them in
rank order until ``N_EVAL`` candidates have passed the degree test, 16 leaves
at most. At ``N_EVAL`` = 2 it reads 3 leaves when the first two pass, since
the third read is taken before the second result is known. Counted from the
last leaf write, the ranking ends 20 cycles later, each read takes 2 cycles,
and a load of 16 reads whose last leaf passes ends after 55 cycles.

Every scan therefore starts 56 cycles after its codeword's last leaf write, or
on the cycle after the scan before has taken its last position if that is
later. The loader counts the offset from the start of its ranking and hands
the remaining count to the shadow set with the leaves, so the next bank can be
loaded while a set waits for its start. A load that the engine or a full
shadow set delays past the offset starts its scan as soon as the front allows.
At n = 204 and full rate the port is free for 110 cycles between windows, so
the leaf reads never wait for the engine, and every scan starts exactly on its
offset. With 3 reads, which is what most codewords need, the load ends 26
cycles before the scan starts. The fixed offset costs every codeword those 26
cycles of latency, so that a codeword whose leaves fail the degree test (about
1 in 4,000 soft channels of the workload kind has one) does not delay its own
result and those of every later codeword in the stream. The RTL asserts that
no scan starts before its offset and that a load on time starts its scan
exactly on it.

5.2 Symbol buffers
------------------

Four two-port 256x16 macros hold the symbols of the four codewords in flight,
each word being {second, hard}. Port A is the write port of stage 1 and port B
the read port of stage 4.

5.3 Wrappers
------------

The memories, clock gates, clock buffers and synchronizers are behind
wrappers, with one set per kit in rtl/kit/ihp and rtl/kit/sky130. Kit-specific
RTL appears nowhere else. The wrappers and the cells behind them are given in
the following table.

========================================= ================================================ ==================================================
Wrapper                                   IHP SG13G2                                       sky130 reference
========================================= ================================================ ==================================================
``rsdec_node_ram``                        6 x RM_IHPSG13_1P_64x64_c2_bm_bist               12 x sky130_sram_1kbyte_1rw1r_32x256_8,
                                                                                           read-write port only
``rsdec_sym_ram`` (4 instances)           RM_IHPSG13_2P_256x16_c2_bm_bist                  sky130_sram_1kbyte_1rw1r_32x256_8, 16 of 32 bits
``rsdec_clock_gate``                      sg13g2_slgcp_1                                   sky130_fd_sc_hd__sdlclkp_1
``rsdec_clock_buf``                       sg13g2_buf_8                                     sky130_fd_sc_hd__clkbuf_8
``rsdec_sync``, ``rsdec_reset_sync``      plain flops                                      plain flops
========================================= ================================================ ==================================================

The IHP macros have A_DLY tied to 1 and their BIST inputs tied off. Every
memory enable is held off while ``scan_en`` is high. Both wrapper sets read in
one cycle, so the ports of the block behave the same on both kits, cycle for
cycle.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The block has two clocks and two modes, given in the following table. The same
names are used by the constraints and the sign-off configuration. The block is
built for a 150 MHz grade, whose core clock is 6.667 ns in the functional
mode, and one layout is signed off at both grades (section 10.7). The compact
derivative (section 13) has the same clocks and modes at 137 MHz alone, and
its shift mode times ``scan_en`` instead of holding it.

=================== ============ ========================================== =================
Item                Name         Value                                      Uncertainty
=================== ============ ========================================== =================
Core clock          core_clk     7.30 ns in ``func`` (6.667 ns in the       0.22 ns setup
                                 150 MHz grade), 50 ns in ``shift``
Ring clock          ring_clk     40 ns in ``func``, 50 ns in ``shift``,     1.2 ns setup
                                 asynchronous to core_clk
Hold uncertainty                                                            0.05 ns
Functional mode     func         ``test_mode`` = 0 and ``scan_en`` = 0 by
                                 case analysis
Scan shift mode     shift        ``scan_en`` = 1 and ``test_mode`` = 1 by
                                 case analysis
Compact shift mode  shift        ``test_mode`` = 1 by case analysis,
                                 ``scan_en`` free and timed as a test input
                                 on the test budget of each clock domain
                                 (section 7.1)
=================== ============ ========================================== =================

Each clock port drives a root buffer (``rsdec_clock_buf``). The core clock
port also drives the buffer of the memory clock branch, which the clock tree
stage adds (section 8.5). The sky130
reference runs core_clk at 11.76 ns (85 MHz) with the same ring clock.

6.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
2-flop reset synchronizer in their own domain. In ``test_mode`` each
synchronizer is bypassed, so both resets are controlled from their pins. What
a reset of each domain alone does, and each reset's minimum length, are given
in the Lastovo-RSD Interface, section 7.

6.3 Crossings
-------------

The ring node and the register file exchange register accesses through a
four-phase request and acknowledge handshake. Each side synchronizes the
other's level through a 2-flop ``rsdec_sync``. The held command, address and
write data on the ring side, and the read data and status on the core side,
have no reset and are loaded only while the handshake is idle. A reset on one
side therefore never changes data that the other side is sampling. Both
synchronizers on the ring side reset to the busy state, so that after its own
reset the ring node raises no request before it has seen the core out of
reset and the acknowledge low.

The core reset synchronizer's output reaches the ring domain through another
``rsdec_sync``. While it is set, the node answers a request at once with the
"core in reset" status and raises no request. If it sets while a request is
high, the node drops the request, waits for the acknowledge to fall, and
answers with that status. The crossing paths are bounded to one core period
of the grade with a maximum delay on the data path alone, without the clock
latencies, and no hold check, and the held data are stable for the two
cycles of the request synchronizer before the core samples them.

7 Scan and clock gating
=======================

Scan is full, with 8 chains stitched by location after the first global
placement. Chains 0 to 6 hold the core_clk flops and chain 7 the ring_clk
flops, so no chain crosses a domain and no lockup latch is needed. No chain
ends on a synchronizer's first stage. Every chain ends on a flop with a
functional reset, so that each ``scan_out`` bit is known after the reset of
its domain in functional mode. The stitching moves the flop with a reset
nearest the end of each chain to its end. The scan ports are declared in the
RTL, and the outputs are tied low until stitching. The estimate was about
7,500 scan flops.
At ``N_EVAL`` = 2 the block has 8,761 flops (sign-off's count in
signoff_ihp_2). The 8,662 core_clk flops are cut into 7 chains of nearly equal
length and the 99 ring_clk flops form chain 7. The longest chain, at about
1,240 flops, shifts in 62 us at 20 MHz. The scan shift check traces each
chain in the routed netlist against the stitching report and gives its
length. The 120 spare flops (section 8.8) stand off the chains, with their scan
enable and scan input tied low, and the floorplan and scan shift checks count
them apart. In releases 1.2 and 1.3 the block has 8,773 flops, 8,674 on
core_clk in chains 0 to 6 (six of 1,240 and one of 1,234). The change of
release 1.3 puts one spare flop into chain 4, which then holds 1,241
(section 11.2). From release 1.4 on, the output stage's ``after_start`` is a
register of the RTL and is stitched like the others, and the chain lengths of
release 1.4 are those of its run record.

Register groups with a common load enable are clocked through
``rsdec_clock_gate``. These are the input stage's list entries, syndromes and
descriptor, the re-encoder's descriptor copy and working registers, the
engine's capture, point and write data registers of each slice and its two
bank descriptors, the evaluators' working and shadow sets, the root search
descriptor, locator, rank and result registers, the output stage's result
register and each counter of the register file. Every clock gate is a
latch-based gate whose test enable is driven by ``scan_en``. Release 1.3
holds 108 such gates.

Release 1.4 puts the registers that load rarely on the workload behind gates
of their own as well (section 12.2, F2), and holds 148 clock gates in the RTL.
The 40 new gates are given by unit in the following table. The evaluators'
four gates stand in each of the ``N_EVAL`` = 2 instances.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Unit
     - Gates
     - Gate and the registers behind it
   * - ``u_regs``
     - 3
     - ``u_settings_gate``: ``cfg_length`` and ``cfg_enable``.
       ``u_update_gate``: ``selected_corrected``, ``selected_failed`` and the
       other update registers. ``u_read_gate``: ``xfer_rdata`` and
       ``xfer_status``.
   * - ``u_output``
     - 2
     - ``u_address_gate``: ``position`` and ``address``. ``u_update_gate``:
       ``cnt_chan``, ``cnt_corrected`` and ``cnt_failed``.
   * - ``u_input``
     - 3
     - ``u_spare_gate``: ``spare``. ``u_occupied_gate``: ``occupied``.
       ``u_frame_gate``: ``last_index``, ``frame_chan``, ``frame_length`` and
       ``frame_enable``. The registers ``count``, ``position`` and
       ``locator``, which load with each symbol write, moved onto the
       syndromes' gate ``u_syndrome_gate``.
   * - ``u_interp``
     - 7
     - ``u_node_gate``: ``node_difference``. ``u_leaf_gate``: ``leaf_q1``.
       ``u_tree_gate``: ``tree_x``, ``tree_y`` and ``tree_y_second``.
       ``u_point_gate``: ``point_x`` and ``point_y``. ``u_loop_gate``:
       ``loop_difference``. ``u_progress_gate``: ``next_node``,
       ``common_count``, ``tree_points``, ``tree_phase``, ``bank`` and
       ``root_written``. ``u_full_gate``: ``bank_full``.
   * - ``u_reenc``
     - 4
     - ``u_second_gate``: ``y_second``. ``u_stream_gate``: ``pt_x``,
       ``pt_y``, ``pt_y_second``, ``pt_tree`` and ``pt_last``.
       ``u_sequence_gate``: ``step`` and ``phase``. ``u_count_gate``:
       ``point_index`` and ``points_left``.
   * - ``u_search``
     - 21
     - Rank: ``u_order_gate`` (``order``), ``u_counted_gate``
       (``counted_ahead``, ``counted_tv``) and ``u_probe_gate`` (``probe``,
       ``probing``). Locator: ``u_stage_gate`` (the stage registers). Each
       evaluator: ``u_meta_gate`` (``tv``, ``degree``, ``active``),
       ``u_shadow_meta_gate`` (``shadow_tv``, ``shadow_degree``,
       ``shadow_active``), ``u_count_gate`` (``root_count``) and
       ``u_sum_gate`` (``sum_odd1``, ``sum_full0``, ``sum_odd0``,
       ``sum_root``). Result: ``u_finish_gate`` (``product``, ``power``),
       ``u_pick_gate`` (the pick registers) and ``u_step_gate``
       (``root_index``, ``step``, ``processing``, ``res_valid``). Front:
       ``u_front_gate`` (``front_position``, ``front_last``,
       ``front_valid``) and ``u_final_gate`` (``front_final``). Countdown:
       ``u_load_count_gate`` and ``u_shadow_count_gate``. Read:
       ``u_read_gate`` (``search_rd_addr``, ``read_index``, ``read_tv``,
       ``search_rd_req``) and ``u_loaded_gate`` (``loaded_count``).
   * - All
     - 40
     -

The enable of each gate is the register's load condition, or a wider
condition under which the register holds its value, so that the register
takes the same value in every cycle as without the gate. The settings gate,
for example, opens on every ring access and leaves the write decode on the
register's data path, so that the ring side's held command never reaches a
gate's latch. Where every input of a register changes only at an edge of a
scan or probe step, as in the locator's stage, the evaluators' sums and the
rank's counts, the gate opens in the cycle after that step. Every gate of a
register with an asynchronous reset is also open in reset (``| ~rst_n`` in
its enable), so that the register is cleared in reset as before, even where
the reset is low from power-up and gives no falling edge. The gates of the
sums, the stage and the counts are open in reset too, since the registers
that they follow reset. The test enable of every gate is ``scan_en``. No
synchronizer is gated. The flops of ``rsdec_sync`` and ``rsdec_reset_sync``
take the clock of their domain without a gate.

7.1 Scan enable in the compact derivative
-----------------------------------------

Both modes of rsdec hold ``scan_en`` by case analysis, low in the functional
mode and high in the shift mode, so no mode of rsdec times a path from it, and
rsdec's flow sets a false path from the port (section 12.4, F6). The shift
mode of the compact derivative leaves ``scan_en`` free and times it as a test
input of each clock domain, with ``test_mode`` still held high. Its
constraints are given in the following table. The test budget is the scan
ports' share of 40% of the 50 ns shift period, and every delay counts from the
mean clock arrival at the registers of its clock, as every port budget does
(section 8.6).

=============================== ====================================== ==========================
Launch                          Endpoints                              Check
=============================== ====================================== ==========================
core_clk, 20 ns late, 0 early   core_clk registers, clock gates and    setup and hold
                                memory enables
ring_clk, 20 ns late, 0 early   ring_clk registers                     setup and hold
core_clk                        test enables of the ring_clk           one ring_clk period
                                registers                              (50 ns), no hold
ring_clk                        test enables of the core_clk           one core_clk period
                                registers and of every clock gate,     (50 ns), no hold
                                and the memory enables
=============================== ====================================== ==========================

Without the two bounds, the launch of each clock into the other domain would
fall under the crossing bound of 7.30 ns (section 6.3), which a 20 ns port
delay cannot meet, and the false paths for hold between the clocks remove
the hold checks of those launches. The bounds name their endpoints, because
sign-off's exceptions check counted no path for them when they were written
through the port. The tree that the constraints time reaches 8,675 core_clk
and 99 ring_clk scan flops, 149 clock gates and 34 memory enables.

The layout flow times ``scan_en`` to match. Each stage from placement to the
ECO stage lifts the functional mode's case analysis on the port
(``free_scan_enable``). Where a level's settings leave ``scan_enable_timed``
at 0, as rsdec's do, the stage then sets a false path from the port. The
compact derivative's settings set it to 1, so that the flow times ``scan_en``
on the interface's core_clk budget at the functional period (2.92 ns late,
0 early) and sets a false path only to ring_clk, whose loads the shift mode
alone times. Repair therefore builds the scan enable tree and mends its hold
from the mean clock arrival. With the late input delay at zero instead,
trial compact_A6 added 916 hold buffers against 283 in compact_A9 (section
13.7).

In run compact_signoff_1 the slack checks of the derivative's shift mode pass
at every corner. Its worst hold is 0.106 ns at fast, on a scan chain path from
``u_interp.g_bank[1].held[299]``, and no path from ``scan_en`` is among the
worst hold paths that sign-off reports (Lastovo-RSD Integration Notes, section
12.6).

Release 1.4's final layout (build commit 0c54ffb) was timed with the compact
derivative's shift constraints of commit b3d95df in run scan_enable_1, on
sign-off's parasitics. It passes at every corner. Its worst hold falls from
0.0985 ns, on a functional path, to 0.036 ns at fast, at the test enable of
``u_search.g_eval[0].u_eval.term[14][2]`` three cells from the port, and its
worst setup from ``scan_en`` is 15.53 ns at slow. Its tree of 1,968 buffers
and inverters is up to 34 cells deep and 13.1 ns long at slow, because repair
built it for fanout and slew alone while no path from ``scan_en`` was timed.
The run record judged the margin thin and raised no finding, since sign-off
passes. Against release 1.4's own hold target of +0.05 ns (section 12.3), the
0.036 ns is a finding of release 1.4 for its next base-layer spin, which must
time ``scan_en`` as the compact derivative does. Release 1.4 itself is not
changed.

8 Floorplan
===========

8.1 Outline
-----------

The outline is 4:1, with the long edges running east and west, between the
deinterleaver to the north and the transport-stream demultiplexer to the
south. Until RTL freeze the floorplan script derived it from the synthesized
netlist. The cell area, the area that the scan flops add when they replace the
plain flops, and the macro area give the core area at the starting utilization
of 52%. The core height is then rounded up to whole rows of 3.78 um and the
width to whole sites of 0.48 um. The outline of the routed block of run
route_ihp_3, which is the outline frozen, is derived in the following table,
beside the estimate.

=================================== ==================== ==================== =======================================
Item                                Estimate             route_ihp_3          Derivation
=================================== ==================== ==================== =======================================
Cells of the netlist                0.74 mm2 with scan   0.831 mm2            synthesis at ``N_EVAL`` = 2
Added by the scan flops             (above)              0.127 mm2            8,761 flops
Node macros                         0.30 mm2             0.302 mm2            6 x 784.48 x 64.36 um
Symbol macros                       0.23 mm2             0.230 mm2            4 x 419.95 x 136.97 um
Core area                           2.44 mm2             2.868 mm2            sum / 0.52, rounded
Core                                3,130 x 783 um       3,386.88 x 846.72 um 224 rows, 7,056 sites
Die                                 not given            3,406.88 x 866.72 um 10 um margin, 2.953 mm2
Utilization, routed                 not given            54.3%                cells and macros over the core
=================================== ==================== ==================== =======================================

The core is 8% longer and 8% taller than the estimate, because the cells
exceed it (section 9). The first floorplan, of run floorplan_ihp_1 at
``N_EVAL`` = 4, was 3,492.96 x 873.18 um. The outline is fixed at RTL freeze
(section 10.8), with a core of 3,386.88 x 846.72 um and a die of
3,406.88 x 866.72 um, and the flow settings hold these figures instead of
deriving them. The latest routed block, route_ihp_4, has this outline at a
utilization of 54.4%.

8.2 Macro placement
-------------------

The six node macros are 784.48 x 64.36 um strips with every pin on one long
edge, and they block Metal1 to Metal4. They stand in two rows along the north
and south core edges, three to a row from the west edge, 10.40 um apart. The
north row is unrotated and the south row is mirrored (R0 and MX), so that all
pins face the central band. The rows take 2,373.76 um of the core length, and
the band between them is 846.72 - 2 x 64.36 = 718.0 um high. The macro
positions of the final layout of route_ihp_3 are given in the following
table, as lower left corners in the layout's coordinates, in which the core
spans x = 10.08 to 3,396.96 um and y = 11.34 to 858.06 um.

=========================== ============ ============ ============ ===========
Macro                       x um         y um         Orientation  Pin edge
=========================== ============ ============ ============ ===========
Node macro 0                10.10        793.70       R0           south
Node macro 1                804.98       793.70       R0           south
Node macro 2                1,599.38     793.70       R0           south
Node macro 3                10.10        11.34        MX           north
Node macro 4                804.98       11.34        MX           north
Node macro 5                1,599.38     11.34        MX           north
Symbol buffer 0             2,972.32     631.67       R0           south
Symbol buffer 1             2,972.32     454.70       R0           south
Symbol buffer 2             2,972.32     277.73       MX           north
Symbol buffer 3             2,972.32     100.76       MX           north
=========================== ============ ============ ============ ===========

The four symbol macros (419.95 x 136.97 um) form a column at the east end,
4.69 um from the core edge and centred in the core height. Its macros are
40 um apart, so that every pin edge faces a 40 um channel that opens west
toward the corridor, and the middle channel serves two macros. The column is
4 x 136.97 + 3 x 40 = 667.88 um high. Rows are cut 5 um beside and 10 um in
front of every macro. Macro orientation is R0 or MX only.

The engine is laid out as six slices, each in front of the pins of its own
macro. The 64 capture registers of each slice are held in a region of the
macro's length and 40 um deep, which begins 10 um in front of its pin edge,
so that every read data bit is captured within 50 um of the pin edge. The
rest of the design is placed freely. Over the strips only Metal5 is free for
signals, and no signal route needs to cross them.

The corridor between the node rows and the symbol column is 588.46 um wide,
against the 357 um of the estimate. The mean cell position of each unit in
the final layout of release 1.2 (signoff_ihp_7) is given in the following
table. The first global placement is the same in every layout of the same
netlist, and puts the register file, the ring node, the input stage and most
of the output stage in the corridor. In route_ihp_3 the register file and the
ring node stood in the middle of the band instead.

================================== ========== ========== =========================================
Unit                               Mean x um  Mean y um  Where
================================== ========== ========== =========================================
Engine slices 0 to 2               359-1,177  623-671    in front of the north node row
Engine slices 3 to 5               425-1,364  177-201    in front of the south node row
Engine, rest                       865        418        west half of the band
Root search                        1,386      440        middle of the band
Re-encoder                         1,964      363        east half of the band
Output stage                       2,349      540        corridor, and the channels of the
                                                         symbol column
Input stage                        2,483      497        corridor, under the input pins
Ring node                          2,756      445        corridor
Register file                      2,830      205        corridor and south of the symbol column
================================== ========== ========== =========================================

The crossing paths between the ring node and the register file kept at least
2.2 ns of their 7.30 ns bound in place_ihp_1.

8.3 Pins
--------

The pins are placed on the edges given in the following table. The north and
south pins lie on Metal2 within the corridor, and the west and east pins on
Metal3 between the node rows. The scan ports stand in chain order, chain 0
southmost, each in the band of its chain.

========= =========================================================== ===== =========================
Edge      Ports                                                       Pins  Span in route_ihp_3
========= =========================================================== ===== =========================
North     input stream                                                30    x 2,394 to 2,705 um
South     output stream                                               17    x 2,394 to 2,476 um
West      clocks, resets, ring input, ``scan_en``, ``test_mode``,     23    y 129 to 740 um
          ``scan_in``
East      ring output, ``scan_out``                                   17    y 129 to 740 um
========= =========================================================== ===== =========================

Every switching port meets a buffer first, so that the outside sees one known
cell. The clock tree stage buffers every data input and output, and each
reset gets a sg13g2_buf_2 beside its pin. Each clock port drives its root
buffer, and core_clk also the buffer of the memory clock net (section 8.5).
Every port wire but the clocks' is then marked so that no later repair puts
logic onto it. Sign-off's port buffer check found no unbuffered port in
signoff_ihp_2.

The east pins face the symbol column across a strip of about 15 um between
the column and the die edge, 10 um of it the die margin. The ring and scan
outputs and the memory clock net run north and south in that strip. In
route_ihp_4 the global router overflowed 4 gcell edges in the margin, because
its capacity reduction applied there as in the core although no cell stands
in it. The reduction now applies to the core alone, and the block routes with
no overflow.

8.4 Power grid and routing layers
---------------------------------

Signals are routed on Metal2 to Metal5, and Metal1 carries the cell rails. The
block grid is given in the following table. The TopMetal1 straps are the
block's supply pins. TopMetal2 belongs to the chip and holds no shape of this
block, which the check of the final GDS confirms (route_ihp_3 and
route_ihp_4), so the TopMetal2 spacing rule of the kit (TM2.bR) has nothing to
measure here. The check was seen to fail on two TopMetal2 lines drawn 3 um
apart (route_ihp_1).

================ ============ ============ ============ ==========================================
Layer            Direction    Width um     Pitch um     Placement
================ ============ ============ ============ ==========================================
Metal1           east-west    0.44         3.78         rails along every row
Metal5           east-west    2.0          52.92        midway between two rails, every 14 rows
TopMetal1        north-south  2.2          100.8        offset 25.2 um from the core edge
Metal5 on macros east-west    2.0          12.0         across every macro to its Metal4 supply
                                                        pins, joined to TopMetal1
================ ============ ============ ============ ==========================================

Each core Metal5 strap lies midway between two rails. A strap over a rail
blocks the stacked vias from the rails of the other net to TopMetal1, and the
grid generator then leaves those rails unjoined (floorplan_ihp_1).

The static IR drop is at most 2% on each rail, and this is the block's share
of the chip's budget. Sign-off's static IR check measured a worst drop of
0.088% on VDD and 0.071% on VSS on route_ihp_3 (signoff_ihp_1), and 0.093% on
route_ihp_4 (signoff_ihp_2).

Each clock root cell draws the current of a whole tree. In releases 1.2 and
1.3 the core clock's buffer, the register tree's root buffer and the memory
clock root stood on one VDD rail segment between two TopMetal1 feeds, and the
drop at 150 MHz rose to 0.197% on VDD and 0.102% on VSS (signoff_ihp_8).
From release 1.4 the clock tree stage (flow/clock_roots.tcl) moves each clock
root cell, by up to ten rows, onto a rail segment between adjacent feeds that
no other root uses. A clock root cell is a buffer, inverter or delay cell that
a clock port reaches through nets of at most two loads, within six cells.
scripts/check_clock_roots.py (``make clock-root-check``) finds these cells in
the final layout and fails where two of them stand on one Metal1 rail segment
between adjacent feeds. It fails on the layouts of releases 1.2 and 1.3.
Its test (``make clock-root-check-test``) moves the memory clock root of a
copy of the final layout one row above the core clock's buffer and fails
unless the check fails on that copy. Both run in make signoff.

The memory clock tree's cells are kept on rail segments of their own as well.
The clock tree stage first moves each of them to the row, within twelve, with
the fewest flops near it, and to a quarter of the strap pitch from a VDD feed.
In trial spin_ihp_17 (commit befaded), the layout of release 1.4, sign-off's
IR check read 0.153% on VDD and 0.082% on VSS at 150 MHz, and 0.141% and
0.075% at 137 MHz. The VDD figure misses the release's target of 0.12%. The
memory clock tree's level-one buffer (``sg13g2_buf_16``, 76 uW) draws most of
the drop wherever it stands. Three attempts (the roots apart, the quarter
point and the quiet row) and two trials that buffered the memory tree along
its wires did not bring the drop under 0.12% (run record spin_ihp, section
4). The worst point also moves with placement. Trial spin_ihp_8, with that
buffer elsewhere, read 0.110% on VDD, and trial spin_ihp_6 read 0.149% at a
data register of the output queue. The miss is listed as a weakness.

Over the core the global router holds back part of each layer's capacity,
60% on Metal2, 45% on Metal3 and 15% on Metal4 and Metal5, and the die margin
keeps its whole capacity. The flow stops on any overflow that the last global
route leaves. route_ihp_4 routed with no overflow and no router violation, in
3.50 m of signal wire.

8.5 Memory timing and clock trees
---------------------------------

Read timing sets the placement around the macros. The IHP macros give read
data 5.1 to 5.4 ns after the clock at the slow corner. The margin left for the
wire to the first register is derived in the following table.

=========================================== ========== ==========
Item                                        137 MHz    150 MHz
=========================================== ========== ==========
Core clock period                           7.30       6.667
Setup uncertainty                           -0.22      -0.22
Clock to read data, 5.4 ns with 5% OCV      -5.67      -5.67
Setup of the capturing scan flop            -0.20      -0.20
Margin for the wire                         about 1.2  about 0.6
=========================================== ========== ==========

The macro drives its pin without a buffer, so the margin allows only a short
wire, and the memory clock's advance (below) adds to it. Every read data bit is therefore captured in the region in front of its
macro (section 8.2). In place_ihp_1, without these regions, the placer drew
the capture registers toward the logic that reads them, and the worst read
path kept 0.46 ns. With them, place_ihp_2 kept 1.03 ns.

The write data, mask and address pins need more hold than a register beside
them gives. The macro clocks are therefore advanced against the registers that
feed and read them, by the amounts derived in the following table.

=========================================== ========== ==========
Item                                        Slow ns    Fast ns
=========================================== ========== ==========
Hold required at the macro input pins       1.05       0.40
Hold uncertainty                            0.05       0.05
Launch from a register beside the pins      -0.30      -0.15
Clock advance needed, at least              0.80       0.30
=========================================== ========== ==========

The advance adds to the read margin. It is bounded above by the hold of the
read data at the capture registers, where the fastest read (about 1.8 ns at
the fast corner) allows about 1.5 ns. The write data, address and enables
have setup to spare, at least 0.940 ns at 150 MHz (signoff_ihp_6). These
paths lose what the advance gives the reads, which bounds the advance at the
slow corner as well. That bound is derived at the end of this section.

The advance is built into the clock tree (cts_ihp_1). The 14 memory clock
pins are taken off the core_clk root net onto a net of their own
(``core_clk_macro``), which a sg13g2_buf_16 drives from the core_clk port,
ahead of the root buffer. The register trees of both clocks are built first,
with clusters of at most 8 sinks, the kit's fanout limit, a skew bound of
0.15 ns and a slew bound of 0.22 ns. The memory net then gets a small tree of
its own. The registers' deeper tree clocks them later than the memories. A
delay cell (``sg13g2_dlygate4sd1_1``) is then put between the core clock's
root buffer and its register tree, which delays every register against the
memories by about 0.3 ns at slow and 0.1 ns at fast. The estimates that the
tree is built on take each corner's capacitance and the LEF's via resistance
(section 8.7), and their shorter register tree had left the symbol buffers
0.796 ns of advance at slow without the cell (route_ihp_150). The cell lies
on the part of the tree that every register shares, so paths between
registers and the port budgets lose nothing by it. That holds for releases
1.0 and 1.1. In release 1.2, with the spare flops among the sinks, the tree
builder copied the root buffer of the register tree, and the copy feeds 5,378
registers in the east half without the cell, 0.27 ns earlier at slow than the
3,412 behind it. This is the cause of release 1.2's clock skew of 0.553 ns
(run spares_review). Release 1.4 builds each register tree from one root
buffer (below). The paths from registers
to the memories' input pins lose its delay, while the reads gain it. The
least slack of such a path is 0.940 ns at 150 MHz, from the output stage's
result buffer to a symbol buffer's write enable (signoff_ihp_6). No port reaches a memory pin without a
register between.

The clock figures of the routed block are given in the following table. The
arrivals, advances and macro slacks are those of the clock report in make
signoff of run signoff_ihp_6, on the parasitics that sign-off extracts, with
the 150 MHz constraints. The insertion and skew are sign-off's, in the same
run, and are the same at both grades.

======================================== ================ ================
Item                                     Slow             Fast
======================================== ================ ================
core_clk arrival at 8,674 registers      2.155-2.341 ns   0.956-1.047 ns
ring_clk arrival at 99 registers         0.995-1.006 ns   0.457-0.480 ns
core_clk insertion, sign-off mean        2.26 ns          1.00 ns
ring_clk insertion, sign-off mean        1.00 ns          0.48 ns
Clock skew, sign-off                     0.19 ns          not reported
Port register skew                       90 ps            not reported
Arrival at the memory clock pins         1.02-1.06 ns     0.51-0.55 ns
Advance of the node macros               1.150-1.182 ns   0.453-0.463 ns
Advance of the symbol macros             1.137-1.154 ns   0.419-0.431 ns
Hold slack at the node macro inputs      0.473-0.905 ns   0.153-0.295 ns
Hold slack at the symbol macro inputs    0.757-1.089 ns   0.227-0.348 ns
Setup slack of the node macro reads      1.496-1.607 ns   4.670-4.697 ns
Setup slack of the symbol macro reads    1.690-1.762 ns   4.690-4.714 ns
======================================== ================ ================

Every macro's advance exceeds its target at both corners, and sign-off's
worst hold slack in signoff_ihp_6 is 0.105 ns at the fast corner. Sign-off
holds the clock pins to a slew of 150 ps at the typical corner, and measured
125 ps in signoff_ihp_6. The constraints set no clock-path slew limit of their
own. The clock report was seen to fail on the placed database, which has no
tree (cts_ihp_1), and on the layout of route_ihp_150_2, whose symbol buffers
had 0.796 ns of advance at slow.

Release 1.4 builds each register tree from one root buffer. The tree builder
runs with its option that makes no copies, which the flow passes from the
tools folder (Tools of the rsdec flow). With the clock gates of release 1.4
the builder had copied the ring_clk root buffer four times without it (trial
spin_ihp_2). After the register trees are built, the clock tree stage runs
scripts/check_tree_roots.tcl for each clock and stops where the registers
hang on more than one root, so a copied root stops the layout run instead of
reaching sign-off. The register tree delay cell then lies on every register's
path again. The clock figures of trial spin_ihp_17 (commit befaded), the
layout of release 1.4, are given in the following table beside release 1.3's
(signoff_ihp_7 and signoff_ihp_8, on the same base layers). Mean arrivals and
skews are sign-off's, and the memories' advances are those of the clock report
(``make clock-report``).

======================================== ================ ================
Item                                     Release 1.3      spin_ihp_17
======================================== ================ ================
core_clk mean arrival, slow              2.195 ns         2.793 ns
core_clk mean arrival, typical           1.405 ns         1.783 ns
core_clk mean arrival, fast              0.952 ns         1.203 ns
ring_clk mean arrival, slow              1.022 ns         0.923 ns
ring_clk mean arrival, typical           0.669 ns         0.619 ns
ring_clk mean arrival, fast              0.464 ns         0.449 ns
Clock skew, sign-off                     0.553 ns         0.169 ns
Port register skew                       234 ps           60 ps
Memory advance at slow, least            0.990 ns         1.526 ns
Memory advance at fast, least            0.373 ns         0.527 ns
======================================== ================ ================

The tree of release 1.4 is later than release 1.3's by about 0.60 ns at slow,
0.38 ns at typical and 0.25 ns at fast. Once the spare flops left it, the
builder built the register tree mostly of inverters (12 levels deep in trial
spin_ihp_8), and the delay cell is on every path. Run spares_review_3, a tree
without copies on release 1.2's placement, had predicted a tree 0.50 ns
later. With release 1.3's pin places the tree came out later again, at a
mean of 2.78 ns at slow against 2.602 ns in trial spin_ihp_8 (run record
spin_ihp, section 4). The memories' advance grows with the registers'
latency, since the memory clock is taken ahead of the root buffer. It stays
above the least values derived above (0.80 ns at slow and 0.30 ns at fast).
The upper bound of about 1.5 ns at fast, which the read data's hold at the
capture registers sets, has no target of its own. The greatest advance at
fast in spin_ihp_17 is 0.614 ns, at a node memory. Sign-off's hold check
covers those capture registers, and its worst hold slack at fast on
spin_ihp_17 was 0.0985 ns. The skew and the port register skew are within the
release's targets of 0.25 ns and 120 ps (section 12.3).

The cost of the register tree delay cell was measured on the layouts of
releases 1.4 and 1.5 in run delay_cell_1 (commit 58d2d74), with the
parasitics of run signoff_ihp_10. On rsdec the cell delays every core_clk
register by 0.324 ns at slow, 0.197 ns at typical and 0.126 ns at fast, which
is 11.6% of the core_clk insertion at slow (0.314 ns and 12.7% on
rsdec_compact). The block's own output slacks and its port register skew do
not change, because the register that the port budgets are counted from is
clocked through the cell as well. The inputs lose 0.013 ns of hold at fast,
the spread of the derates on the cell. A chip times the block from its
core_clk pin, and there each output's clock to output arc and each input's
hold window grow by 1.05 times the cell's delay (0.340 ns at slow and
0.132 ns at fast on rsdec). The ring_clk tree has no delay cell.

The advance is taken from every path that a register launches into a memory
input pin (address, write data, mask and enables), because the memory
captures at its earlier clock. At the slow corner this bounds the advance
from above. The bound is derived from the paths of release 1.4's final layout
(run signoff_ihp_9, build commit 0c54ffb) in run advance_ihp_1 (commit
7d628e2, ``make memory-input-paths``). They were timed at the slow corner with
the 137 MHz constraints (7.30 ns, setup uncertainty 0.22 ns and derates of
5%) on the parasitics that sign-off extracted in signoff_ihp_9. The worst such
path of each memory is given in the following table with the memory's advance
as the clock report measures it and the bound that the path allows.

============================== ========== ========== ======== ==========
Memory                         Advance    Slack      Endpoint Bound
============================== ========== ========== ======== ==========
``u_sym_ram_1``                1.530 ns   1.295 ns   A_MEN    1.811 ns
``u_sym_ram_3``                1.539 ns   1.411 ns   A_MEN    1.930 ns
``u_sym_ram_0``                1.542 ns   1.473 ns   A_MEN    1.992 ns
``u_sym_ram_2``                1.526 ns   1.501 ns   A_MEN    2.003 ns
``u_node_ram.g_macro[3]``      1.623 ns   1.731 ns   A_WEN    2.319 ns
``u_node_ram.g_macro[0]``      1.622 ns   1.776 ns   A_WEN    2.361 ns
``u_node_ram.g_macro[5]``      1.578 ns   2.287 ns   A_WEN    2.804 ns
``u_node_ram.g_macro[2]``      1.589 ns   2.277 ns   A_WEN    2.806 ns
``u_node_ram.g_macro[1]``      1.603 ns   2.389 ns   A_WEN    2.926 ns
``u_node_ram.g_macro[4]``      1.609 ns   2.507 ns   A_WEN    3.044 ns
============================== ========== ========== ======== ==========

The worst path into each symbol memory starts at the output stage's address
register ``u_output.address[0]``, and the worst path into each node memory at
the interpolation engine's ``u_interp.port_owned``. The bound of a memory is
its advance plus its worst slack less 1.0 ns, divided by 1.05. The advance is
measured midway between the early and the late clock arrival, where the
derates cancel, but the path is timed with them. A later register tree delays
the launch by 1.05 times its growth, and an earlier memory tree moves the
capture by 0.95 times, so each picosecond of advance costs at most 1.05 ps of
slack. A memory's advance is taken at its earliest register and is at most the
advance on the worst path itself (1.541 ns into ``u_sym_ram_1``), so the
bound errs low.

The path from ``u_output.address[0]`` to the A_MEN pin of ``u_sym_ram_1``
sets the bound. Sign-off's setup report of signoff_ihp_9 gives it 1.288 ns,
7 ps less than the table, and with that figure the bound is 1.530 +
0.288 / 1.05 = 1.804 ns. It is rounded down to 10 ps, which covers the
difference between the two timings, and is set at 1.80 ns
(``macro_advance_slow_max`` in the flow settings). Release 1.4's advance at
slow is 1.526 to 1.623 ns. The greatest, at node memory 3, is 0.177 ns under
the bound, and ``u_sym_ram_1`` is 0.27 ns under it.

The bound assumes that the advance alone changes, through a later register
tree or an earlier memory tree, with the data paths as they are. A new layout
also changes the paths, and sign-off's setup check times every one of them.
The bound therefore guards the clock trees and not the paths.

At 150 MHz the period is 0.633 ns shorter, and the same path keeps 0.655 ns
(signoff_ihp_9 at that grade). At an advance of 1.80 ns it would keep about
0.37 ns, which meets timing but not the +0.50 ns that release 1.4 set for that
grade (section 12.3). Keeping +0.50 ns at 150 MHz holds the advance to
1.530 + 0.155 / 1.05 = 1.678 ns, or 1.67 ns rounded down. This figure is
informative. The check holds the 137 MHz bound alone, so on a layout of both
grades an advance between 1.67 and 1.80 ns is left to sign-off's setup check
at 150 MHz.

The clock report (``make clock-report``) fails where a memory's advance at
slow is over 1.80 ns or under 0.80 ns, and where it is under 0.30 ns at fast.
Each fault is a line that names the memory's clock pin and its advance. Its
test (``make clock-report-test``) sets the delay of the core clock's buffer
``u_core_clock_buf``, which every register's clock passes and no memory's,
to 0.6 ns at slow (about 0.2 ns as laid out), and that of the memory clock root
to 0.6 ns at fast. It fails unless the report fails on each with a line of
the bound concerned. On release 1.4's layout the report failed at all 14
memory clock pins in each case, with advances of 1.952 to 2.049 ns at slow
and 0.064 to 0.150 ns at fast (run advance_ihp_1). The unaltered layout
passes, with the same report as in signoff_ihp_9.

The compact derivative (section 13) takes the same rule on its own paths. Its
worst register to memory path runs from ``u_output.result_buffer[1]`` to the
A_MEN pin of ``u_sym_ram_0`` and keeps 1.067 ns at 137 MHz in sign-off's setup
report of run compact_signoff_1, at an advance of 1.416 ns into that memory.
Its bound is 1.416 + 0.067 / 1.05 = 1.479 ns, rounded down to 1.47 ns
(``macro_advance_slow_max`` in the derivative's settings). The derivative's
advance at slow is 1.416 to 1.460 ns, the greatest at node memory 1, 10 ps
under its bound, and 0.505 to 0.568 ns at fast (clock report of release
1.5's layout, the layout of run compact_signoff_1). Release 1.7's layout has
no register tree delay cell and an advance of 1.06 to 1.13 ns at slow
(section 15). The clock report
passes on it with that bound, and its test fails on each bound (commit
66c4b80). Release 1.5's clean run, signoff_ihp_10, ran at the build commit,
which still held the derivative to 1.80 ns.

8.6 Port budgets
----------------

The external delays are the specification's, and port budgets count from the
mean clock arrival at the registers. The time left inside the block is given
in the following table, before the 5% OCV on the inside path and the setup of
the first register.

================================ ========== ========= ============ ========
Ports                            Period ns  Outside   Uncertainty  Inside
================================ ========== ========= ============ ========
Input stream and ``in_ready``    7.30       2.9       0.22         4.18
Output stream and ``out_ready``  7.30       3.3       0.22         3.78
Ring in and ring out             40.0       18.0      1.2          20.8
================================ ========== ========= ============ ========

The input pins stand over the input stage, and the output pins lie about
0.4 mm from the output stage's mean position. The ring input runs about
1.6 mm from the west edge to the ring node, well inside its 20.8 ns. Scan ports
are given 40% of their clock's period outside the block, and at least the
input stream's 2.9 ns, which the 150 MHz grade's share of 2.667 ns would
undercut. The stream and ring budgets are the same in ns at both grades, so
the inside time of the core clock's stream ports is 0.633 ns shorter at
150 MHz. The scan ports of the functional mode get 2.92 ns at 137 MHz and
2.9 ns at 150 MHz.

8.7 Wire estimates and repair
-----------------------------

The stages before detailed routing repair timing on estimated wires. Each
layer keeps the platform's resistance and capacitance per micron, each via
takes the technology LEF's resistance (20 ohms on Via1 to Via4), and the
capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one, as
sign-off's extraction scales it. The platform's own settings give each via a
tenth of the LEF's resistance and every corner the nominal capacitance. The
ECO and finish stages time each corner on the open extractor's parasitics,
which equal sign-off's.

On the global routes of two layouts, against the extraction of the same
block once routed, the estimate of the 300 least-slack endpoints read 45 ps
(route_ihp_150_2) and 345 ps (route_ihp_150_16) less slack than extraction
on average, and no endpoint more than 0.21 ns better than extraction. The
platform's settings read 57 and 121 ps more on average and single endpoints
up to 0.72 ns better, so that repair passed over paths that missed once
routed. Single long nets read up to 0.95 ns apart, because their global and
detailed routes differ. Setup is therefore repaired to a margin of 0.3 ns
after the clock tree and on the global routes, on estimates that read no
better than sign-off. The figures of each run are in route_ihp_150.

On the layout with spare cells the estimate of the 300 least-slack endpoints
read 0.272 ns less slack than extraction on average (spread 0.188 ns), and no
endpoint more than 0.266 ns better (spares_ihp_5). Repair to the 0.3 ns margin
there cost 896 cells and 8,082 um2 against repair to no margin, for 0.053 ns
more setup slack after extraction (spares_ihp_2 and spares_ihp_5). Setup is
therefore repaired to no margin from release 1.2 on, and the ECO stage repairs
what extraction shows missing.

The ECO stage times the routed block on the open extractor's parasitics and
runs a repair round only where something misses. It judges setup at the
functional period with ``scan_en`` held low, as the functional mode holds it,
and hold with ``scan_en`` free, which covers both modes. Until release 1.2 it
also judged setup with ``scan_en`` free at the functional period, a case of
no mode: the shift mode times those paths at 50 ns. Its worst path runs from
the ``scan_en`` port to a flop's scan enable, and read -0.036 ns after the
round in signoff_ihp_6 and -0.252 ns in spares_ihp_1, where the functional
figure was 0.838 ns. That criterion is dropped, and the round's setup repair
holds ``scan_en`` low.

8.8 Spare cells
---------------

The block carries spare cells in its base layers, so that a late change of
its logic can be made in the metal and via masks alone, on a routed database
whose cells, places, pins and outline stay as built. The spares are placed by
the flow and are not in the RTL, so every register of the RTL keeps its
function and the RTL is unchanged.

Changes planned for. The mix and count follow from the kinds of change that a
late fix of this block would make, given in the following table with the
cells that each needs. A spare flop in use is clocked in every cycle (below),
so a flop that replaces a register behind a clock gate needs a mux that holds
its value while the gate is off.

================================================ ========= ==========================================
Change                                           Flops     Gates
================================================ ========= ==========================================
A status or error flag in the output stage or    1         set and clear (and-or-invert), hold mux,
the ring node                                              a read select bit (mux): 3 to 4
A ring or register file counter widened by one   1         sum bit (exclusive or), carry (nand, nor),
bit, or its wrap value changed                             a terminal count decode (4-input nand),
                                                           hold mux: 5
A state of a unit's state machine added, or a    1 to 2    a state decode (4-input nand, nand, nor),
transition changed                                         next-state terms (and-or-invert): 5 to 7
A load enable's or a channel control's           0         2 to 3
condition changed
A register bit added to each of the 16 channels  16        16 hold muxes, a 16-input read select of
of the register file                                       about 23 nand and nor gates
================================================ ========= ==========================================

The planned capacity is eight changes of the first four kinds in the block,
up to four of them in one unit, or one change of the last kind. A single
change of the largest of the first four kinds needs 2 flops and about 8 gates
within reach of the logic that it changes, four changes in one unit's area
need up to 8 flops and about 30 gates within a few hundred microns, and a bit
added to every channel needs 16 flops, 16 muxes and about 23 other gates
round the register file.

Group. The spares stand in groups of one fixed mix, given in the following
table. The flop is the design's own kind, a scan flop with an asynchronous
reset, so that a spare flop takes any register's place. The gates build a
decode, a compare, a hold or select mux and an and-or term, the buffer drives
a net across a group's reach, the delay cell mends hold on a new path, the
tie-high cell holds a reset pin inactive, and the antenna diode protects a
long new net at the gate that it drives.

======================== ====== ========== ============================================
Cell                     Count  Area um2   Use
======================== ====== ========== ============================================
sg13g2_sdfrbpq_1         2      127.01     register with reset and scan, as the design's
sg13g2_nand2_1           2      14.52      any logic, read select
sg13g2_nor2_1            2      14.52      any logic, read select
sg13g2_nand4_1           1      10.89      decode of up to 4 bits
sg13g2_xor2_1            1      14.52      compare, counter bit
sg13g2_mux2_1            2      36.29      hold mux of each flop, select
sg13g2_a21oi_1           1      9.07       set and clear of a flag
sg13g2_o21ai_1           1      9.07       set and clear of a flag
sg13g2_inv_2             1      7.26       inversion
sg13g2_buf_4             1      14.52      drive across the group's reach
sg13g2_dlygate4sd3_1     1      16.33      hold on a new path
sg13g2_tiehi             1      7.26       a constant 1, a reset held inactive
sg13g2_antennanp         1      5.44       antenna diode of a long new net
sg13g2_tielo             5      36.29      ties of the 38 inputs, 8 at most each
Group                    22     322.96
======================== ====== ========== ============================================

Places. Groups stand on a regular grid in three areas of rows, given in the
following table. None stands over or between the macros, where a route to a
spare would have to pass a macro's pin edge, and none in the capture regions
of the node macros (section 8.2).

=============================== ========================= ============ ==========================
Area                            Extent um                 Grid         Pitch um
=============================== ========================= ============ ==========================
Band between the node rows      x 10.08-2,383.52,         10 x 3       237.3 x 232.7
                                y 85.70-783.70
Corridor, from the node rows to x 2,383.52-2,967.32,      4 x 6        145.9 x 141.1
the symbol column               y 11.34-858.06
North and south of the symbol   x 2,967.32-3,391.96,      2 x 1 each   212.3
column                          y 11.34-90.76 and
                                778.64-858.06
=============================== ========================= ============ ==========================

The first global placement puts the ring node, the register file, the input
stage and the east part of the output stage in the corridor and south of the
symbol column (section 8.2), and the corridor has 2.5 times the band's density
of groups. The 58 groups hold 116 spare flops and 870 spare gates (696 logic
gates, 58 delay cells, 58 tie-high cells and 58 diodes), 19,000 um2 with the two ring groups
below, which is 1.80% of the 1,054,128 um2 of cells of signoff_ihp_6 and adds
0.66 points of utilization.

Each group is a block of three rows about 38 um long at its grid point,
flops in the lowest row and gates above, with two sites between cells, so
that every pin keeps tracks over it. An open output has no net, so the router
would run other nets' Metal2 over it (29 of 932 outputs had no free track in
spares_ihp_3). While the block is routed, a Via1 landing on a Metal2 track
over each open output is therefore kept clear as a routing obstruction, placed
as far from the cell's input pins as the output's shapes allow, and the
obstructions are removed before the final views are written. The greatest distance, x plus y from a
register's origin to a spare's, follows from the pitches: 235 um in the band
and 144 um in the corridor, and 146 um north and south of the column, to
which the offset of a cell within its group adds up to 27 um. The readiness
check holds the registers of each area to 265, 170 and 175 um. The registers in the channels between the symbol
macros are reached only through the channel's west mouth, since the macros
block Metal1 to Metal4, so they are judged against the groups west of the
column alone, up to about 560 um at a channel's east end, and the check
holds them to 580 um. No group stands in
those channels, where the macros' pins take the tracks. The figures of the
final layout are those of the readiness check (below).

Ring clock. The ring node's registers are clocked by ring_clk. The two
corridor groups nearest the ring node's registers in the first global
placement get two more spare flops, clocked by ring_clk, and one more tie
cell (268.6 um2 in all). A ring_clk spare is judged against the ring_clk
registers only, within 170 um. The two flops of the ring reset synchronizer
(``u_ring_reset_sync``) stand by the reset pin at the west edge, about 2.4 mm
from the ring node, and take no late change, so their distance is reported
without a bound. The ring node's synchronizer of the core reset
(``u_ring.u_core_reset_sync``) is also clocked by ring_clk, but it stands
with the node and is held to the 170 um bound.

Connections. Every spare input is tied low, to a tie cell of its own group
that drives 8 inputs at most, the kit's fanout limit, so that a tie net stays
inside its group and a change that takes one spare cuts only that spare's
branch. The flops have a tie cell of their own. Outputs are open. With every
input low, the gates' outputs are static, and each flop is held in reset, so
its output is 0 from power-up. The spare flops are not on the scan chains at
build: their scan enable and scan input are tied low.

Releases 1.2 and 1.3 put each spare flop's clock pin on its clock's ungated
register tree, so the tree was balanced with the spares in it. The cost was
120 clock sinks more on 8,773 (1.4%). At 150 MHz the spare cells drew
0.725 mW and the tree's buffers 0.478 mW more, 1.203 mW or 3.3% of the
block in all (spares_ihp_5 against spares_ihp_7). With the spares in it, the tree
builder also clocked the east of the core about 0.3 ns earlier than the west,
which widened the clock skew that sign-off reads from 0.19 to 0.55 ns and the
port registers' skew from 90 to 234 ps, within its bound of 0.5 ns. A tree
without the spare flops was tighter but later, and left less setup slack
(spares_ihp_9). In release 1.3 the 120 spare flops drew 0.66 mW at 137 MHz,
although no change used them (power_ihp_1).

Spare clock gates. From release 1.4 the 116 core_clk spare flops take their
clock through a clock gate of their own, an ``sg13g2_slgcp_1`` cell, given in
the following table. The gate's clock input is a sink of the ungated register
tree of core_clk, behind the register tree delay cell (section 8.5), like any
register of that tree. Its enable (GATE) is on the net ``<gate>_enable`` of
a tie-low cell ``<gate>_off``, which drives nothing else, and its test enable
(SCE) is on ``scan_en``. Its gated output drives the net ``<gate>_clock``,
which the clock tree stage buffers to the clock pins of the spare flops and to
nothing else. With the enable low and ``scan_en`` low the gated tree does not
toggle, so the spare flops and the gated tree draw no clock power.

================ =========================== =============================== ================================
Clock            Gate                        Tie-low cell                    Spare flops behind the gate
================ =========================== =============================== ================================
core_clk         ``clock_gate_spares``       ``clock_gate_spares_off``       116, ``spare_gNN_flop_0`` and
                                                                             ``spare_gNN_flop_1``
================ =========================== =============================== ================================

The gate is named by ``spare_clock_gates`` in the flow settings. It and its
tie-low cell carry no spare prefix and are not in the placement record. The
gate is created with the spares, beside the clock's root buffer, and
placement moves it. Its tie-low cell then follows it.

The four ring_clk spare flops stay on the ring clock's tree without a gate.
A gate there would take ``scan_en``, a port of the core domain, through its
test enable into a clock gating check of ring_clk, which the flow's setup
repair could not meet (trial spin_ihp_3). At 25 MHz the four flops draw about
4 uW. A build of commit a4bdecb also held a gate for ring_clk
(``clock_gate_ring_spares``), which trial spin_ihp_4 removed.

The spare flops' arrivals with the gate open were measured. The clock report
(``make clock-report``) ties the gate's enable open by case analysis and
reads the arrival at every spare flop beside the register tree's. On the
layout of trial spin_ihp_17 (commit befaded), the layout of release 1.4, the
spare flops arrive at 2.745 to 2.795 ns at slow, within the register tree's
2.700 to 2.868 ns, so the skew between a used spare flop and any register
stays within the tree's own spread. Sign-off's clock and slack checks passed
on that layout with the spare flops' clock stopped.

Use of a spare flop. A change that uses a spare flop cuts its data, reset,
scan enable and scan input pins from the tie net and connects them as
follows.

=============== =====================================================================
Pin             Connection
=============== =====================================================================
CLK             unchanged, on the gated tree of the spare clock gate, whose enable
                the change ties high (below), or for a ring_clk spare flop on the
                ring tree
D               the new logic, through the group's hold mux where the register that it
                stands for is behind a clock gate
RESET_B         the reset of its own domain (the core or ring reset synchronizer's
                output, taken from a leaf of that reset's buffer tree with fewer than
                8 loads, or through a spare buffer), or the group's tie-high cell for
                a register without a reset, such as the held data of section 6.3
SCE, SCD        ``scan_en`` from a leaf with fewer than 8 loads, and the Q of the flop
                before it in a chain of its own domain, whose next flop's SCD then
                takes the spare's Q
=============== =====================================================================

The chain insertion keeps scan full, and the change updates the stitching
report, so that the scan shift check traces the new chain. A delay cell
mends hold on the new shift link where it needs one. A change that uses a
spare gate cuts the inputs that it uses from the tie net and connects them and
the output, and an input that it leaves unused stays tied. A tap on an
existing net that already has 8 loads goes through a spare buffer. The
change's own sign-off judges fanout, hold, crossings and equivalence with the
changed RTL, which catches a reset of the wrong domain or one left tied low.

A core_clk spare flop of release 1.4 is clocked only once the spare clock
gate is open. A change that uses one or more of them therefore makes these
connections once:

1. The gate's enable pin (GATE) is cut from the net of its tie-low cell
   ``<gate>_off``. The tie-low cell is left driving an open wire.
2. GATE is connected to the output (L_HI) of a tie-high cell. This is
   normally the spare tie-high cell ``spare_gNN_high`` nearest the gate, which
   the readiness check names with its distance. A net of the change that is
   held high serves as well.
3. The tie-high cell's pin and its net are given in the change's record of
   used spares, like any other spare pin that the change connects.

Given that record, the readiness check fails unless the gate's enable is on a
net driven by a tie-high cell or named in the record (below).

With the enable high, all 116 core_clk spare flops are clocked in every
cycle, those that the change does not use included. On core_clk this costs
about the 0.66 mW at 137 MHz (0.73 mW at 150 MHz) that the 120 spare flops
drew in release 1.3 (power_ihp_1), plus the gated tree's buffers, which no run has
measured yet. The four ring_clk spare flops are clocked in every cycle in
any case and draw about 4 uW at 25 MHz (6.34 uW for a flop with constant
inputs at 150 MHz, power_ihp_1). The change's own sign-off gives the
figure.

The gate's test enable keeps scan shift working in either case. While
``scan_en`` is high the gate passes the clock whatever its enable, so a used
spare flop that the change has joined to a chain shifts with it. The enable
is still tied high, because with the enable low such a flop would shift but
never capture.

Names and stages. Every spare and its tie cells are named ``spare_``
followed by the group and the cell. The prefix is set once in the flow
settings, and every stage after placement finds the spares by it. The spares
are created after the scan chains are stitched and before the incremental
global placement, which places the rest of the cells around them, and are
FIXED from then on. Gates and tie cells and their nets are marked
do-not-touch at once, and flops after the clock tree, which does not build a
tree to a do-not-touch sink. The same holds for the spare clock gates, whose
tie-low cells and enable nets are marked at once and the gates after the
clock tree. The removal of unloaded cells passes over the
prefix, repair leaves do-not-touch cells alone, detailed placement and fill
do not move FIXED cells, and each stage from placement to the finish stops if
a spare is missing, has changed its cell, or has moved.

Readiness check. A check of the final layout, run by make signoff, fails
unless every spare of the plan is placed, FIXED and where the placement stage
put it; every spare input is on its group's tie net, each tie cell drives
8 inputs at most and nothing else; no spare output is connected; every
register lies within the stated distance of a spare of each type; each
group's window (its cells grown by 10 um) keeps at least 20% of its track
length free on each of Metal2 to Metal4, about three times what the largest
planned use of one group (about 30 short connections) takes; and every spare
pin can be reached. A pin is judged reachable when at least one
Metal2 track over its Metal1 shape is free of other nets' Metal2 shapes
there, so that a via and a Metal2 wire can land on it. It was seen to fail
on a layout with a spare removed, a spare moved and an input left open.

The check also holds the spare clock gates. Every spare flop's clock pin
must be on a clock net that traces back, through buffers, inverters and delay
cells, to the gated output of its clock's spare clock gate and through no
other clock gate. Each gate's clock input must trace to its clock port
through no clock gate, and its enable must be on its tie-low cell's net, which
holds no other pin. Its test enable must trace to ``scan_en`` through buffers
and inverters, an even count of them, since the repair of the scan enable
tree puts in inverter pairs. Every load of the gated tree must be a buffer,
an inverter or the clock pin of a spare flop of that clock. A spare flop of
a clock for which ``spare_clock_gates`` names no gate, as ring_clk in release
1.4, must be on that clock's ungated tree, behind no clock gate. The report gives
each gate's place, the spare flop clock pins behind it and the spare
tie-high cell nearest to it with its distance. The check of commit d2bfbd0
passed on the final layout of a build of release 1.4 from commit a4bdecb,
which is not a sign-off run. It found 116 spare flops behind
``clock_gate_spares`` and 4 behind ``clock_gate_ring_spares``, and the
nearest spare tie-high cells 94.5 um and 69.0 um from the gates. It failed on
two copies of that layout, one with a spare flop's clock pin moved onto the
register tree net that clocks the gate and one with the gate's enable moved
onto a spare tie net, and on release 1.3's final layout, whose 120 spare
flops are on the ungated trees. That build still held the ring clock's gate,
which trial spin_ihp_4 removed.

Readiness after a change. Without a change the check judges the spares as
built. A metal-only change gives it a record of the spares that it uses, a
tab-separated file with a header line and one line for each pin that the
change connects, inputs and outputs. Its columns are given in the following
table.

======== ==================================================================
Column   Content
======== ==================================================================
name     instance name of the spare
master   its cell, as in the placement record
group    its group, as in the placement record
role     the function that the spare takes in the change, one per spare
pin      a pin that the change connects
net      the net of that pin in the change's DEF
======== ==================================================================

The check then requires each recorded pin to be on its net, and every other
pin of a used spare to stay as built: its inputs on the tie net and a flop's
clock pin on its tree, so the record never names a clock pin. A used spare
flop whose scan pins the change connects must stand in a chain of its own
clock's domain in the change's stitching report, and no other spare may stand
in any chain. Where the record uses a spare flop of a clock, that clock's
spare clock gate must have its enable on a net with one driver, which is a
tie-high cell or a net that the record names, in place of its tie-low net.
The spares left are judged as above, for placement, ties,
distance and pin reach, and the free tracks round every group. The report
gives the used spares by role and the spares left by type and area. It was
seen to fail on a recorded pin that is on another net, on a used spare's
input that is off its tie net without a line in the record, and on a used
flop whose scan pins are connected and that stands in no chain
(spares_check_1). The distance bounds were set for the spares as built. Each
group holds one of most gate types, so a change that takes one can leave
registers beyond the bound, which the check then reports as a fault
(spares_check_1, section 4).

Masks of a later change. A metal-only change on this layout changes Metal1 to
Metal5 and Via1 to Via4 only. The cells, their places (fill too), the pins,
the outline, the grid on Metal5 and TopMetal1 and the layers below Metal1
stay as built.

8.9 Decap and fill cells
------------------------

The free sites of the rows hold the kit's decap cells, ``sg13g2_decap_8`` and
``sg13g2_decap_4``, with ``sg13g2_fill_2`` and ``sg13g2_fill_1`` in gaps of one
to three sites. They are placed at the start of the detailed routing stage,
so that the router sees their Metal1. The ECO stage takes them out for a
repair round and puts them back before its routes, and the finish stage fills
what is left with plain fill cells. Until release 1.2 the rows held plain
fill alone, on the belief that the decap cells break the kit's Metal1 spacing
rule M1.b (0.18 um), which no run had shown.

The kit's DRC deck was run on the routed layout of release 1.1 filled with
80,712 ``sg13g2_decap_8`` and 11,131 ``sg13g2_decap_4`` cells after routing,
on the decap cells alone, abutted, and beside each of the library's other 77
cells, and on a layout of the flow that places them before routing. None gave
an M1.b marker. The signal routes use Metal2 to Metal5, so the router's only
Metal1 near a decap cell is its Via1 pads on cell pins, 0.26 um from the decap
cells' Metal1 at the nearest. A Metal1 box drawn 0.105 um from a decap cell,
and two decap cells 0.10 um apart, gave M1.b markers, so the deck would have
shown a fault. The report's lines are kept with the run records. Placing the
cells before routing keeps them clean by construction and left the routes,
the wire length and the slack of release 1.1's layout unchanged. The decap
cells raise the global density of Activ from 33.88% to 38.95% and of Metal1
from 26.52% to 39.25%, above the kit's minimum of 35% for each.

9 Size
======

The only size setting is ``N_EVAL`` in rtl/rsdec_pkg.sv, the number of
evaluators (planned 4, accepted 2 to 6). The codeword rate holds at any count,
because the evaluators take the candidates that pass the degree test, most
reliable first, and the rest are not evaluated. A smaller count can only fail
more codewords (section 2.7). The test vectors are generated for each count.

``N_EVAL`` is 2. The first synthesis was run at every accepted count, and each
gave far more than the estimate of 31,000 cells, as the following table shows
(synth_ihp_1 and its runs at the other counts). The count of 2 is the one
nearest the estimate. Each evaluator adds about 1,740 cells to the root
search.

======== ========= ============= =========== ============ ================
N_EVAL   Cells     Root search   Registers   Area um2     Estimated slack
======== ========= ============= =========== ============ ================
2        48,724    8,638         8,761       1,362,930    0.06 ns
3        50,608    10,377        9,273       1,402,118    0.08 ns
4        52,243    12,057        9,785       1,440,007    0.02 ns
5        54,024    13,883        10,297      1,479,008    0.01 ns
6        55,671    15,511        10,809      1,517,009    0.006 ns
======== ========= ============= =========== ============ ================

The cells by unit of the first synthesis, at the planned ``N_EVAL`` = 4, are
given in the following table beside the planned figures. Macros count as one
cell each, and the scan flops were not yet inserted.

================================================= =========== ===============
Unit                                              Planned     First synthesis
================================================= =========== ===============
Input stage                                       2,500       5,059
Re-encoder                                        4,000       8,301
Interpolation engine (shared multipliers)         12,000      20,959
Root search (about 1,800 per evaluator)           8,000       12,057
Correction and output                             1,200       1,265
Ring node, register file and crossings            2,500       3,780
Control, wrappers and clock gates                 800         812
Macros                                            not counted 10
Total                                             31,000      52,243
================================================= =========== ===============

The planned figures undercounted the engine and the re-encoder. The engine has 81
GF(2^8) multipliers with two variable inputs. Each slice has 8 that
evaluation and update share and 4 for the pivot's product with x_i, and the
point preparation has 9. The engine also has 384 capture and 384 write data registers, the
selection of the state that feeds the multipliers, and two bank descriptors
of 487 registers each, which the planned figure left out. The re-encoder has 30
shared multipliers with their operand selection and about 820 registers,
which hold its copy of the descriptor, Lambda, Omega, the 16 transformed
values and the point being offered. The input stage holds the 16-entry sorted
list with its insertion logic and the 16 syndromes.

At ``N_EVAL`` = 2 synthesis for 6.667 ns gives 48,773 cells (48,947 for
7.30 ns in release 1.0), and the routed block holds 60,510 cells with its
scan flops, clock trees, port buffers and repair buffers, in 1,054,128 um2
of cells (signoff_ihp_6). Sign-off counted 46,553 logic cells against its
plan of 62,000. The sky130 reference had 44,163 cells at ``N_EVAL`` = 4
(synth_sky130_1), and sign-off's size check counted 41,154 at
``N_EVAL`` = 2 in the sky130 level of signoff_ihp_6.

10 Verification
===============

10.1 Reference model
--------------------

The reference model (Python, in model/) decodes a codeword stream as the
hardware does, bit for bit, following section 2. It is checked against an
independent Chase decoder that runs bounded-distance decoding on each test
vector, over a random campaign and the review cases: errors at common points
and tree positions, 8 errors in R with U correct, 8 errors split between U and
R, 9 to 12 errors with the second choices right at the erroneous tree
positions, and uncorrectable words. The model tests also check the
candidate limit at every ``N_EVAL`` from 2 to 6 over the campaign, and that
the words with 11 or 12 errors fail at every count up to 6 (section 2.7). The
model sets the transport error indicator of section 2.6 on the second byte of
each failed codeword of an enabled channel. All 68 model tests pass at commit
a4bdecb, whose model is that of commit 5ccc9b5.

10.2 Test vectors
-----------------

The model's generator writes the vector files of tests/cases from fixed seeds.
One file is written for each codeword set and each ``N_EVAL`` from 2 to 6,
and the testbench picks the file of the count in rtl/rsdec_pkg.sv. The unit
files hold the re-encoder, interpolation and root search records. Every record
layout is given in Decoder test vectors, sections 2 to 6. The codeword sets
are given in the following table.

=========== ======== ====================================================================
Set         Records  Contents
=========== ======== ====================================================================
errors      41       n = 204: no error, 1 to 8 errors, errors at common points and tree
                     positions, 8 errors in R, 8 errors split between U and R, 9 to 12
                     errors with second choices right at the tree positions,
                     uncorrectable words, equal reliabilities, and words whose first
                     valid candidate is the k-th degree-test passer (k = 2 to 7)
lengths     42       n = 17, 18, 100, 188, 204, 254 and 255
workload    80       n = 204 from a soft channel
=========== ======== ====================================================================

The testbench chooses channels, enables, start and end flags and timing
itself. A disabled channel's expected output is the hard symbol with
``out_fail`` low. The expected output of a failed codeword carries the
transport error indicator (section 2.6). The vector files were written with it
at commit 5ccc9b5, and at commit a4bdecb the generator's check finds all 28
files equal to its output.

10.3 Unit benches
-----------------

Five units have a bench of their own, and a monitor measures the leaf load
schedule in a top-level bench run. ``tb/unit/run_all.sh`` runs them all, and
``make ci`` calls it. Their checks and figures at ``N_EVAL`` = 2 are given in
the following table, as make signoff of run signoff_ihp_6 printed them at
commit 5db67bf, equal line for line to those of signoff_ihp_4. Every bench
passes.

===================== ================================================= ======================================
Bench                 Checks                                            Figures
===================== ================================================= ======================================
Re-encoder            every point, y_second and codeword information    first point 34 cycles and last point
                      against 83 records, with random ``pt_ready``      62 cycles after the descriptor is
                                                                        taken at most, counted inclusively
Engine                re-encoder and engine against the interpolation   node update count 6 for every tree
                      records in three passes over 83 records, the      write, stage 2 166 cycles, engine
                      node words read back through the search reads,    window 94 cycles, search reads 31 a
                      each child write paired with its own parent       codeword in passes 1 and 2 and 16 in
                      read, and an assertion that no search read is     pass 3, 6,474 in all, none inside a
                      taken inside the engine's window                  window
Root search           every result field against 83 records, with the   result 67 cycles after the last
                      engine's registered grant, random hold-offs of    position, results exactly 204 cycles
                      at least 3 cycles and output backpressure, then   apart at a lead of 56 and 230 at a
                      at full rate with the banks turning full 56 and   lead of 30, a load of 16 reads whose
                      30 cycles before the scan slot, loads of 16       last leaf passes ends 55 cycles after
                      reads, a load whose last leaf alone passes, and   the last leaf write, every scan 56
                      loads held past their slot by hold-offs           cycles after it or just after a late
                                                                        load
Schedule monitor      leaf reads and scan start of every codeword in    56 cycles from last leaf write to
                      a top-level bench run, bound into the top level   scan start for each of 80 codewords,
                                                                        26 of them spare at 3 reads, free port
                                                                        110 cycles between windows (run
                                                                        test=workload)
Ring and registers    every frame, status, register, counter race,      1,188 checks
                      saturation and reset case of the Lastovo-RSD
                      Interface, sections 5 to 7
===================== ================================================= ======================================

The engine bench runs three passes. Pass 1 sends the points from the vectors
with random gaps and holds each bank up to 60 cycles before a search stand-in
reads all 31 nodes, so the engine's root write waits for its bank. Pass 2
sends one descriptor at a time through the re-encoder. Pass 3 sends the
descriptors back to back and reads the 16 leaves of each bank at once. Its
last leaf writes are 129 cycles apart with 35 free cycles between windows,
which hold the 16 reads without delaying the engine. The assertion was seen to
fail when a temporary bench setting forced one search read inside a window.
Without the assertion the same read overwrote the captured parent of a tree
pass, and the child's write data then differed from the vectors.

The root search bench expects every scan to start 56 cycles after its last
leaf write, or in the cycle after a late load ends when the slot has passed.
Its late-load case holds reads off until each load ends past its slot, runs
the degree test on every leaf it grants, and derives the load's end from the
last grant (2 cycles when that leaf fails, 3 when it passes). It failed on a
copy of the RTL in which the load ended without waiting for the last leaf's
data, with every scan and result one cycle early, and the run with a load
whose last leaf alone passes failed there too (54 cycles instead of 56). The
schedule checks failed on the RTL of commit 83b847f and on a copy with an
offset of 55. With hold-offs of 1 or 2 cycles (``+hold``), a read can be taken
in the cycle in which root search withdraws its request. Its data then arrive
after the load has ended, and the RTL's assertion ``arrival_in_read`` fails.
The engine holds the port only for whole windows, so the bench's hold-offs
last at least 3 cycles.

The y_second value of a tree position enters an error value only at a root
of that position in a candidate that takes the second choice there (section
2.5). The decoder never chooses such a candidate, because the vector without
that second choice ranks before it and is no farther from any codeword, so it
is valid first (section 2.7). The model chose none in the 170 codewords of the
vector sets at any ``N_EVAL`` from 2 to 6, and the 83 records of the bench
leave y_second unchecked. ``model/gen_tree_roots.py`` therefore writes six
records of its own into the build folder. In each, every leaf ranked before
one test vector fails the degree test, and that vector's leaf has a y part
with a root at every tree position, at one common point and at two positions
of R. The vector takes the second choice at every level in the first two
records, with complementary y_second values, and at a single level in each of
the others. The bench runs these records twice, with hold-offs and at full
rate.

``tb/unit/search_mutants.sh`` runs the bench on copies of the RTL, each
changed by one sed expression in the build folder. It fails unless the
unchanged RTL passes and every mutant fails with its expected error line. At
commit b09c327 both mutants were caught. With bit 12 of the locator's
y_second register held at 0, the error values of records 1 and 3 were wrong.
With a load that ended without waiting for its last leaf's data, scan 0
started one cycle early. A copy in which a scan start no longer sets the
last-position flag passed the bench, and the script reported it as a
survivor (section 10.4). Two more mutants change the ages that the scan
schedule's assertions read, for a bank held full for 254 cycles or more, and
the assertion ``scan_not_early`` caught both at commit 1adb035. The script
took about 45 s in run coverage_ihp_1, and make unit-benches runs it.

The output stage has a bench of its own, run output of
``tb/unit/run_all.sh``, which is not in the table above since no sign-off run
has printed it yet. It drives the result descriptors and answers the symbol
buffer reads from a model in the bench, and it checks every byte, ``out_chan``,
``out_start``, ``out_end``, ``out_fail``, the hold of a byte that waits on
``out_ready``, the read counts and the count update. Each run sends six
codewords of every length from 17 to 255, in a random order per length:
failed with bit 7 of the second hard symbol clear and set (bit 7 of the first
the opposite), corrected, clean, and disabled with the fail flag of the result
clear and set. Each run ends with a core reset while the second byte of a
failed codeword is held, followed by failed codewords whose first byte has
bit 7 clear. The runs and their figures at commit 3efbfd0 are given in the
following table.

============================= ========== ================================================
Run                           Cycles     Figures
============================= ========== ================================================
full rate, results back to    195,931    195,024 bytes in 195,024 cycles, no idle cycle
back, ``out_ready`` high
lone codewords                201,679    ``out_start`` 4 cycles after the take for each
                                         of 1,440 codewords
``out_ready`` 70%, holds of   286,780    failed second bytes held 204 times with bit 7
1 to 12 cycles after the                 clear and 200 times with it set
first byte, result gaps
``out_ready`` 30%, holds up   676,954    held 222 and 217 times
to 40 cycles
``out_ready`` 90%, holds up   219,729    held 195 and 195 times
to 3 cycles
============================= ========== ================================================

Every run completes 1,439 codewords, besides the one cut by the reset, with 960
count updates and passes. The five runs take 12 s with the build.
``tb/unit/output_mutants.sh`` runs the bench on four copies of the stage, each changed by one sed expression in the build
folder, and fails unless the unchanged copy passes and every mutant fails with
an ``out_byte`` mismatch. At commit b32ad40 all four were caught: the OR of
the indicator made an XOR, the indicator moved to the first byte, the flag
loaded in every cycle instead of at each transfer, and the flag kept through
the core reset. The mutants take about 65 s from an empty build folder, and
make does not run them.

The ring bench also reaches the ring node's two waits on an acknowledge that
is still high, which the top-level bench never takes, in two runs outside the
specified clocks and reset lengths. In the first, core_clk runs at 3.3 MHz and
each of eight writes is read back at once, so the node must hold the read
until the write's acknowledge has fallen. In the second, core resets of 20 to
40 ns cut 120 writes, so the core can take a request again after the node has
dropped it. Each run checks that its wait was reached. The bench also sends
malformed frames of 1 and 2 bytes after a 2-byte frame, and frames of 1, 3
and 4 bytes before writes and reads, and checks that the node's command and
data fields do not change at a frame's first byte, when the byte count still
holds the previous frame's count. A stale command or data byte is always
overwritten before a well-formed frame ends, so only those field checks can
see it, while a stale register address shows in the response to a short
frame. The bench passed 5,417 checks at commit 0299f5a and fails 8 of them
on the ring node of release 1.6, which answered such a short frame with
register address 0x5A. ``tb/unit/ring_mutants.sh`` runs the bench on 12
copies of the RTL in the same way as the root search script, with one mutant
of each branch of the counter update that only this bench reaches, one of
each wait, and one that lets each of the four field captures act on a
frame's first byte. All 12 were caught at commit 0299f5a. Make unit-benches
runs the script, which takes about 6 minutes. The
branches that the top-level bench leaves untaken, and the test of each, are
given in run coverage_ihp_1.

The input stage has no bench of its own. The top-level bench covers the
list's tie rule (equal reliabilities in the errors set) and the framing
rules.

10.4 Top-level testbench
------------------------

The self-checking top-level testbench is written from this specification and
the Lastovo-RSD Interface by someone other than the RTL's author. It compares
every output transfer with the vector files, checks the registers through the
ring, and checks every ring frame and response against the bound of 64
ring_clk cycles, counted from the request's last byte to the response's first
byte. Its runs are given in the following table with the figures that each
printed in make signoff of run signoff_ihp_6 at commit 5db67bf, equal to
those of signoff_ihp_4 but for the new probes' lines. The first 12
runs are sign-off's bench, and every run passed. Run test=saturation takes
about 190 seconds and runs only in ``make bench-long``, which make signoff
calls.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - Checks
     - Figures
   * - workload
     - throughput figure (section 10.5), a latency of exactly 702 cycles and
       an output interval of exactly 204 cycles for every codeword, register
       reads during the stream with each response timed, and the power
       activity
     - 80 codewords, 204.000 cycles per codeword in and out, latency 702 for
       every codeword, 194 responses, the worst 7 ring_clk cycles
   * - errors
     - the errors set on all channels, then 72 words that the bench builds
       from the sets' codewords, with 8 errors, or with 9 and the right
       second choice at one tree entry, ranked second by equal
       reliabilities, so that y_second is used at every tree level
     - 113 codewords checked
   * - flow, seeds 1, 2
     - random ``out_ready``, input gaps and long stalls, with the assertion
       that no unread symbol is overwritten
     - 48 codewords each
   * - framing
     - symbols outside a codeword, missing ``in_start``, early and late
       ``in_end``, ``in_start`` inside a codeword and on its last symbol,
       ``in_chan`` read only at ``in_start``, with gaps and backpressure.
       Then the rest of a codeword after the core reset that cut it, as a
       204-symbol tail ending in ``in_end``, an early ``in_end`` and an
       ``in_start`` in the tail.
     - 10,366 symbols accepted, 1,138 discarded, 20 codewords dropped, 662
       symbols discarded after the core resets
   * - channels
     - disabled channels and every length of the lengths set, each set
       through the ring. Then CTRL writes swept across an ``in_start`` of
       their channel in core-cycle steps. Each codeword must take one
       setting whole, the old one alone before the request's last byte and
       the new one alone after the response's first byte.
     - 252 writes met an ``in_start``. 114 codewords took the old setting
       and 132 the new, and 6 began after the response.
   * - registers
     - register map, statuses, malformed frames, forwarding, a response held
       behind a forwarded frame, counter clears at swept offsets from count
       updates, and every length from 0 to 16 refused with status 0x02
     - 367 responses checked, 38 frames forwarded, 5 discarded behind a
       response
   * - core_reset
     - core resets in mid-traffic, under backpressure and after a last symbol,
       a ring access with a core reset at every offset of its handshake, and
       both resets pulsed in ``test_mode``, where ``in_ready`` must rise at
       the first core edge after the release and a ring read right after the
       ring reset must be answered
     - 149 accesses, of which 43 answered 0x03, 45 written after the reset
       and 61 written and then reset. The worst response of all runs, 8
       ring_clk cycles.
   * - ring_reset
     - ring resets in mid-frame, while forwarding, while responding and at
       every offset of a register write, and a ring reset released in each
       byte of 4 frames that carry 0x5A as data, each of which must be
       ignored whole
     - 107 writes, of which 63 took effect
   * - both_resets
     - both resets together from the start state and in mid-traffic with a
       write in flight
     - 35 codewords, 97 responses
   * - mixed, seed 3
     - codewords with framing faults, register reads and writes, and frames
       for other nodes, all at once
     - 44 decoded, 16 dropped, 36 frames forwarded
   * - lengths, late_scan
     - first the workload stream with the late set's codeword, which needs a
       fourth leaf read, and two codewords of the skewed set, whose 16 leaves
       all fail the degree test, each at a latency of exactly 702 and an
       interval of exactly 204. Then streams of n = 17 and 255 against
       max(n, 190) cycles per codeword, lone codewords of n = 100 and 204,
       each of which must take 2n + 294 cycles on an idle decoder, and a
       stream of mixed lengths whose output time is printed.
     - 83 codewords at 204.000 cycles per codeword and latency 702. Idle
       latency 328, 494, 702 and 804 cycles at n = 17, 100, 204 and 255.
       129.000 and 255.000 cycles per codeword out at n = 17 and 255. Mixed
       stream 227.933, within its bound of 244.067 (section 3.5, make
       bench-long at commit 546988c).
   * - saturation (bench-long)
     - both counters of channel 5 driven through the ports to 65,535, read
       below, at and past the limit, then cleared by a write each and counted
       again
     - 73,764 corrections and 65,575 failed codewords sent. Reads 58,248 and
       65,529, then 65,530 and 65,535, then 65,535 and 65,535 twice, then 1
       and 9 after the clears.

The RTL's concurrent assertions, among them the pass spacing, the symbol
buffer overwrite, the root search result latency and the scan offset, are
active in every run from the first core reset on. Sign-off's bench may not
reach inside the design, so ``make bench-long`` binds further checks into
every run (``tb/rsdec_probes.sv``). Each child write must be updated from its
parent word, captured in the cycle after its read and written at most 6
cycles after it, SRAM read included. Each scan must start on its offset and
each result 67 cycles after its scan. Count updates must not meet, and the
ring node must never wait on a high acknowledge. In make signoff of run
signoff_ihp_6 every child write of every run counted exactly 6 (2,400 in run
test=workload), every scan of run test=workload started 56 cycles after its
last leaf write, and stage 2 took 166 cycles per codeword in run
test=workload and up to 224 in run test=lengths, where the re-encoder takes
the next descriptor while the engine is still busy. The probes also measure
the overwrite margin of every reused symbol buffer slot at the macro pins and
fail at a margin of 0 or less or a symbol overwritten before its read
(section 3.4), and they hold the ``out_start`` of each codeword of every
stream that meets the conditions of section 3.5 to its bound B_k and to the
stream's bound. In make bench-long at commit 546988c the least margin was 118
cycles at n = 204 in every run without backpressure, 220 at n = 255 and 1
wherever stage 1 waited for the handover (section 3.4). 74,873 codewords,
lone ones and those of 23 streams of two or more, were held to their bound,
none over it and the closest by 0 cycles, one load in run test=lengths and
one in run test=channels ending after its slot. Runs test=flow, test=framing
and test=mixed judge none, having backpressure, gaps or drops in every
stream. Each stream of 8 codewords or more is printed with its
``out_start`` span and its bound. These checks do not run in CI.

Sign-off measures the coverage of the RTL over the 12 runs and injects
mutants into it. The figures of run signoff_ihp_6 are given in the following
table beside sign-off's bars.

=================== ====================================================== ==========
Check               Result                                                 Bar
=================== ====================================================== ==========
Lines               99.8%, 1,144 of 1,146                                  90%
Branches            98.3%, 454 of 462                                      90%
Mutants, all        96.7%, 29 of 30 caught, 1 proved equivalent            85%
Mutants, control    90%, 18 of 20 caught                                   70%
=================== ====================================================== ==========

The lines and branches never taken are the count updates that meet in the
register file (4 branches), two waits for a low acknowledge in the ring node,
and the assertion support of the scan offset in the root search. Count
updates are at least 17 cycles apart, and the saturating branches are reached
only in run test=saturation, where coverage is not measured. The ring node's
wait in ``ACCESS_DROP`` needs a core reset shorter than its minimum of 4
ring_clk cycles, and its wait in ``ACCESS_WAIT`` a core clock below about
5 MHz (run coverage_ihp_1). Three
mutants survive. Mutant 3 inverts the update select of the engine slice that
holds coefficients 8 and 9. Q1's x part reaches coefficient 9 only when its
counter is 9 or more, every leaf below then chooses Q0, and Q0 fails the
degree test in both designs, so no input can show it. The skewed set reaches
that state, and the vector generator and the probes check the invariant.
Mutant 90 holds the root search's last-position flag when a scan starts,
which only a codeword of length 1 would need, and CTRL refuses every length
below 17. Mutant 99 ends a load without waiting for its last leaf's data,
which moves a scan only when its load ends past the slot, above the legal
rate, where output timing is not specified at the ports. The root search
unit bench catches it in its late-load and last-passes runs (section 10.3).
A trial mutant run on the RTL of release 1.4 also left bit 12 of the root
search locator's y_second register held at 0. That bit is the y_second of
tree position 1, which only a candidate that takes the second choice there
and has a root there can show, and the decoder never chooses such a
candidate. The root search unit bench catches it with records of its own
(section 10.3).
Sign-off set 18 further mutants aside by rule and redrew them, since they
change only a memory's idle pins, unused reads, the order of words or scan
mode.

In release 1.4 (run signoff_ihp_9) the branch figure is 93.2%, 426 of 457.
The same 8 branches are untaken, and 23 more, each the hold arm of a register
process behind a clock gate whose enable is exactly the process's load
condition. No input reaches them with ``scan_en`` low. The unit benches reach
the 8 branches of release 1.3, and run coverage_ihp_1 gives each item with its
reason and test.

The bank flags that hand each node memory bank from the engine to root
search (``bank_full``) are set for a few cycles of each codeword, and every
core reset of the top-level bench's runs meets both clear (run
reset_bench_1). A port-level bench of its own, ``tb/reset/bank_reset_tb.sv``,
takes core resets of 160 ns while the flags are set. It runs on rsdec and
rsdec_sym1024, in four states and in two states from zeros, from ones and
from seeds 5 and 11, and ``make unit-benches`` runs it with
``tb/reset/run.sh``. Its scenarios are given in the following table.

========================= ================================================== ====================
Scenario                  Reset                                              Flags at the reset
========================= ================================================== ====================
c, power-up               the first reset, from the start state              xx, 00, 11 or 01
a, both banks full        a 255-symbol codeword on channel 9 and three of    11
                          17 on channel 4, reset 556, 559 and 562 cycles
                          after the long codeword's last symbol
b, handover               three codewords of 204, reset at 14 offsets from   01 or 10 at 7 or 8,
                          0 to 640 cycles after the first last symbol, and   00 at the others
                          twice with ``out_ready`` low
stall                     ``out_ready`` low until the input waits 612        00
                          cycles
========================= ================================================== ====================

No port may move in reset, and ``in_ready`` must rise within 4 edges of the
release. No output transfer may come in the next 816 cycles without input,
or, after some resets, the first codeword is offered at the release and must
be taken at the first edge of ``in_ready``. Four codewords with 0 to 8
errors must then each come out once, on their channel, with their length,
framing and bytes and ``out_fail`` low, the first one 702 to 802 cycles
after its start. Both flags stand together for 10 cycles only, 555 to 564
cycles after the long codeword's last symbol in scenario a. With
``out_ready`` held low the output stage, the held result and root search's
two candidate sets hold the four codewords of the symbol buffers, so
backpressure alone leaves no bank full. The bench reads the flags by a
hierarchical reference only to show that each scenario was reached, and a
run fails if scenario a never met 11. At commit a3c0b0d all 10 runs passed,
each with 21 resets and 84 codewords (run reset_bench_1).

``tb/reset/reset_mutants.sh`` runs the bench and the RTL four-state bench on
three copies of ``rtl/rsdec_interp.sv``, each changed in one line, and fails
unless the unchanged RTL passes both and each mutant fails with its expected
lines. All three were caught at commit a3c0b0d. With the flags' reset
removed, which every other test of ``make ci`` and the top-level bench pass,
every run of the bench fails. From zeros and ones, the flags outlive the
reset of scenario a and the stale bank's codeword comes out 146 cycles after
the release with no codeword sent. In four states the flags stay unknown,
and the input stops after the first reset. With bank 0's flag reset alone,
every run fails. With ``~rst_n`` taken out of the flags' clock gate enable,
only a start with a flag set and the synchronized reset already low can show
it, and the runs from seed 11 fail with a codeword 194 cycles after the
release. The top-level bench passes these last two mutants. ``make
four-state-rtl``, in ``make ci``, runs the four-state bench on the RTL of
rsdec and rsdec_sym1024 without a layout.

10.5 Throughput figure
----------------------

The workload run sends 80 codewords of 204 symbols back to back with
``out_ready`` high. It measures the input and the output separately. The
input figure is the number of cycles from the first accepted ``in_start`` to
the last accepted ``in_end``, plus one, divided by the number of codewords.
The output figure is the number of cycles from the first ``out_start``
transfer to the last, divided by the number of codeword intervals between
them. The bench prints the larger of the two as
``FIGURE cycles_per_codeword``, and the specification's limit is 204. The
run fails unless the latency from an accepted ``in_start`` to its
``out_start`` transfer is exactly 702 cycles and the interval to the output
before exactly 204 cycles, for every codeword. The measured figures are given
in the following table (make signoff of run signoff_ihp_6).

========================================== ==============
Figure                                     Value
========================================== ==============
Input, cycles per codeword                 204.000
Output, cycles per codeword                204.000
Latency, every codeword                    702 cycles
========================================== ==============

10.6 Trace comparison
---------------------

The trace comparison (``make trace-compare``) runs every run of the top-level
bench on the sky130 synthesized netlist and the IHP routed netlist, records
every port but ``scan_out`` in each core cycle, and fails on any difference.
The sky130 reference has no scan chains and ties ``scan_out`` low. Its runs
set ``ring_clk`` to 5.5 core periods, with edges at least 1.8 ns from core
edges, and release both resets in the middle of a core_clk cycle. A crossing
or a reset release near an edge can resolve a cycle apart on two netlists
whose clock insertion differs. Random-phase reset and crossing tests are
checked against the specification instead.

In make signoff of run signoff_ihp_6, on the sky130 synthesized netlist and
the IHP routed netlist of commit 5db67bf, the traces of all 12 runs, 26 ports
over 584,087 core cycles, were identical, and the bench passed every run on
both netlists. The comparison fails when the bench fails on either netlist. It
was seen to fail on a bench failure that stopped run test=core_reset on both
netlists, and on a placed netlist whose ``out_fail`` was delayed by one cycle
(run trace_compare_1).

10.7 Sign-off
-------------

There is one hardened block, flat on IHP, signed off at two levels on the
same layout: ``rsdec`` at 137 MHz and ``rsdec_150`` at 150 MHz, whose
configurations and design files differ only in their names, the functional
core clock and the functional constraints. The sky130 reference has its own
sign-off configuration, synthesized at 85 MHz and never laid out. Each level
includes the locked limits of its name. ``make signoff`` rebuilds the block
and the reference from an empty build folder, runs both IHP levels whole with
``--record`` and then at the release bars. The sky130 level runs whole on a
linked, unplaced database of its netlist, and its constraints are checked by
``--early`` on the synthesized netlist. Its checks that need a layout stand
in the pending list, since the reference is never laid out, so sign-off does
not time the sky130 reference. The timing figures of its synthesis rest on
typical-only SRAM models and are estimates.

The block passes sign-off at both grades. In run signoff_ihp_6, make signoff
from a clean checkout of commit 5db67bf, ``rsdec`` and ``rsdec_150`` each gave
SIGNOFF PASS with 30 checks passing, and the release bars passed at both, with
31 checks each. The worst setup slack at the slow corner is 1.364 ns at 137
MHz and 0.731 ns at 150 MHz, and the worst hold slack 0.105 ns at the fast
corner, with DRC and LVS clean and a static drop of at most 0.099% on VDD and
0.079% on VSS (at 150 MHz). The netlist simulation passed every run on the
synthesized and the routed netlist from an all-ones start and from random
start states, and coverage and mutants passed on the RTL (section 10.4). The
sky130 level gave SIGNOFF OPEN with 12 checks passing, among them equivalence,
structure, crossings, gate simulation and mutants, and every open check is a
layout check of the pending list.

The project's own checks cover what the sign-off command does not measure.
They are given in the following table with their state in make signoff of run
signoff_ihp_6.

=================================== ==================================================================
Check                               State
=================================== ==================================================================
Scan shift through every chain      passes on the routed netlist: each chain traced against the
                                    stitching report, and a random pattern shifted through all 8
                                    chains arrives after exactly each chain's length
Four-state simulation               passes on the RTL and the routed netlist, no unknown output in
                                    8,992 samples
Clock advance of each macro         passes, at least 1.137 ns at the slow corner and 0.419 ns at the
                                    fast corner
Floorplan and scan targets in CI    passes (utilization 0.520 at the floorplan and 0.537 placed,
                                    keep-outs, pin sides, macro orientation, chains, routing layers)
No TopMetal2 shape in the GDS       passes, no shape and no TM2.bR violation, seen to fail on a bad
                                    GDS (route_ihp_1)
Equivalence of the placed netlist   passes in the CI part of the run
Trace comparison                    passes (section 10.6)
Unit benches and long bench         pass (sections 10.3 and 10.4)
Worst paths                         agree with sign-off within 2.2 ps in each mode
Hand-off views                      LEF, SDC and Liberty checks pass (Lastovo-RSD Integration Notes)
=================================== ==================================================================

Timing across a hierarchy does not apply, because the block is flat. The
design review and the state of each of its findings are given in the
Lastovo-RSD Design Review.

10.8 RTL freeze
---------------

The RTL was frozen at commit 83b847f ("Write a channel's CTRL fields by
comparing the channel number"). A later change to the RTL needs a reason from
a sign-off report, a review or a failing test, and its commit message states
that reason. The outline is fixed at the freeze (section 8.1).

One change came after the freeze. Commit 06b5a9b starts every root search scan
56 cycles after its last leaf write (section 5.1), because a codeword whose
leaves fail the degree test delayed every later result of its stream. The
root search unit bench showed it as a failing case, and the review of the
architecture changes found it (Lastovo-RSD Design Review, finding A2). The
block of that RTL was routed and signed off in run signoff_ihp_4 at commit
26ca687, within the frozen outline, and at both grades in run signoff_ihp_6
at commit 5db67bf, with the RTL unchanged. CI runs the lock, design, bench, coverage
and mutant checks of sign-off and every unit bench.

11 Revision of release 1.3
==========================

This section is the record of how release 1.3 made the transport error
indicator of section 2.6, as a metal-only change on release 1.2's layout.
Release 1.4 builds the indicator from the sources. The patches, the sign-off
configurations and the make targets of the change are retired from the
sources of release 1.4 (commit 495d5fe), so release 1.3 builds from its
release commit, 2c67a0b. The files that this section names are those of that
commit.

11.1 Function
-------------

Release 1.3 sets bit 7 of the second byte of every enabled codeword that
fails, which is the transport_error_indicator of a transport-stream packet
header (ISO/IEC 13818-1, section 2.4.3.3). The Lastovo-RSD Interface, section
3.1, states it at the ports. Every other byte, the flags, the counters, the
latency of 702 cycles at n = 204 and the rate of one codeword every 204 cycles
are those of release 1.2, at every length from 17 to 255.

The output stage gains one register, ``after_start``, which is cleared by the
core reset and loaded with ``out_start`` at each output transfer. It is high
while the byte at the ports follows a codeword's first byte. Bit 7 of
``out_byte`` is then the OR of the queue's bit 7 and ``out_fail`` AND
``after_start``. The counters take their corrected-symbol count from the
queue, ahead of the OR, so the forced bit is never counted. The RTL change is
eco/rtl.patch, applied by make to a copy of the frozen RTL.

11.2 Metal-only change
----------------------

The change is made on release 1.2's final database in the metal and via masks
alone, with the spare cells of section 8.8. The frozen RTL, model, benches,
vectors and flow scripts stay as they are, so make still rebuilds release 1.2's
database, and the ECO starts from it only after its DEF has the content hash
that sign-off recorded in run signoff_ihp_7. The logic is mapped onto four
spare types in eco/change.tsv, one row for each pin, in the following table.

============= ===================== =========================================================
Role          Spare type            Pins
============= ===================== =========================================================
after_start   scan flop             D from the hold mux, RESET_B on the output stage's reset,
                                    SCD and SCE threaded into scan chain 4
hold          mux2                  keeps after_start (A0), takes out_start (A1) on send (S)
indicator     a21oi                 out_fail AND after_start, OR bit 7, inverted
byte7         inv_2                 drives the output buffer of ``out_byte[7]``
============= ===================== =========================================================

scripts/eco_plan.py picks the spares. It ranks every choice among the eight
nearest free spares of each type by the estimated wire of the nets that the
change joins, and takes the first choice after which every register is still
within the readiness check's reach of a spare of each type (section 8.8). The
nearest choice took the only a21oi and inverter of group 42 and left 13
corridor registers 195 um from an inverter, against the bound of 170 um, so
the plan takes them from group 43. The used spare flop joins scan chain 4
ahead of the nearest output-stage flop, and the chain record of the change
lists it. The plan writes the pin connections, the record of used spares and
the new chain record.

flow/eco_metal.tcl reads release 1.2's final database, connects the pins,
destroys the wires of the nets whose pins changed and routes those nets
incrementally. No cell is added, removed, moved or resized, no fill or decap
cell is touched, and the router reroutes only those nets. One layout serves
both grades, as release 1.2's does. flow/eco_report.tcl times it in a session
of its own on the open extractor's parasitics.

The send strobe of the output queue now also drives the hold mux, which cost
the paths from ``out_ready`` into the queue 16 ps: the worst setup slack at
150 MHz, on ``out_ready`` to ``u_output.queue[2][16]``, falls from 0.723 ns to
0.707 ns. The path to ``out_byte[7]`` gains the a21oi, the inverter and about
0.45 mm of wire and keeps 1.52 ns of setup slack at 150 MHz (run eco_ihp_2). The spare flop's
clock arrives with those of the output queue beside it, and its scan link to
``u_output.queue[1][16]`` needs no delay cell. The supply wiring stays that
of release 1.2, which a check of the DEF's supply nets holds.

11.3 Checks of the change
-------------------------

Each grade has its own sign-off configuration of the change (rsdec_eco1 and
rsdec_150_eco1), with the locked limits of its grade included unchanged, a
frozen table and its own goals. The frozen table starts from release 1.2's
final DEF and keeps ports, clock tree, placement, base layers, pins, pin order
and outline. Its layer list names the layers that must not change, TopVia1 to
TopMetal2, because sign-off holds every named layer unchanged. A first run that
named the signal stack there failed on exactly the change's wires. The goals
are 0 cells added, removed, moved and resized and at most 15 nets rerouted,
which are the 4 nets of the change and the 11 of release 1.2 whose pins
change. Sign-off's equivalence check compares the routed netlist with the
synthesized patched RTL, and its rtl check with the patched RTL.

The project's own checks of the change are the scan shift through every chain
with the new chain record, the four-state run, the trace comparison of the
patched bench between the routed IHP netlist and a sky130 netlist synthesized
from the patched RTL, a layer-by-layer GDS comparison with release 1.2 that
allows only the drawn Metal1 to Metal5 and Via1 to Via4 shapes to differ, and
the readiness check with the record of used spares. The patched bench
(eco/tb.patch) fails on release 1.2's RTL and passes on the patched RTL and its
netlists.


12 Power of release 1.4
=======================

Release 1.4 is a new base-layer spin of both grades, built from the sources
of section 2.6. It must draw at least 10% less than release 1.3 at both
grades, and it recovers the clock skew and the static IR drop that the spare
cells of section 8.8 cost in release 1.2. The figures of the layout trials
of release 1.4 are given in section 12.4. The figures of the release itself
come from its clean run.

12.1 Power of release 1.3
-------------------------

Run power_ihp_1 split the sign-off power of release 1.3 (run signoff_ihp_8,
commit 5f3f810) by class and by unit, with scripts/power_breakdown.py at
commit 3e15133. The figures are those of sign-off's power check on the
workload at the typical corner, and both totals equal sign-off's. Switching
power is booked to the cell that drives the net, so the load of the flops'
clock pins is in the clock tree class. The power of each class is given in the
following table.

================= ============ ======= ============ =======
Class             137 MHz mW   Share   150 MHz mW   Share
================= ============ ======= ============ =======
Clock tree        6.194        18.3%   6.740        18.4%
Clock gates       0.291        0.9%    0.316        0.9%
Flop clock pins   10.910       32.2%   11.870       32.4%
Flop data         6.372        18.8%   6.861        18.7%
Memories          3.365        9.9%    3.555        9.7%
Combinational     6.034        17.8%   6.501        17.7%
Spare cells       0.664        2.0%    0.727        2.0%
Leakage           0.081        0.2%    0.081        0.2%
Total             33.910       100%    36.651       100%
================= ============ ======= ============ =======

The power of each unit is given in the following table. The flops' clock pin
and data power, the clock gates and the logic go to the unit that holds them,
and the clock tree, the memories and the spare cells are rows of their own.

=================================== ============ ============
Unit                                137 MHz mW   150 MHz mW
=================================== ============ ============
Input stage (``u_input``)           5.332        5.777
Re-encoder (``u_reenc``)            1.033        1.115
Interpolation engine (``u_interp``) 6.329        6.851
Root search (``u_search``)          6.107        6.586
Output stage (``u_output``)         1.308        1.427
Register file (``u_regs``)          1.258        1.378
Ring node (``u_ring``)              0.110        0.110
Top level                           2.208        2.384
Memories                            3.365        3.555
Spare cells                         0.664        0.727
Clock tree                          6.195        6.741
=================================== ============ ============

The flops' clock pins and the clock tree are the largest items, and with the
clock gates they take 51% of the total. The part of the tree that runs free
from the core clock port draws 4.68 mW at 137 MHz and feeds the ungated flops,
the 108 clock gates and the memories. The 1,619 ungated flops of the units are
18% of the flops, spare flops left out, but draw 71% of the flop clock pin
power, 7.77 mW at 137 MHz, and most of them load rarely. The 120 spare flops
draw 0.66 mW at 137 MHz because they are clocked in every cycle. The logic of
the top level is mostly the 9,452 repair buffers that the layout stages added,
which draw 1.77 mW at 137 MHz.

12.2 Plan of fixes
------------------

The fixes of release 1.4 are given in the following table, each with its
estimated saving at 137 MHz and its risks to function, timing and test. The
savings are estimates from run power_ihp_1 and follow sign-off's weighting of
the flops' clock pin power.

.. list-table::
   :header-rows: 1
   :widths: 20 13 23 24 20

   * - Fix
     - Saving at 137 MHz
     - Function
     - Timing
     - Test
   * - F1. Spare flops of core_clk clocked through one clock gate, held closed
       by a tie cell
     - 0.66 mW, and up to 0.44 mW of tree buffers
     - A change that uses a spare flop must tie the gate open, which clocks
       all 116 core spare flops again.
     - The gate is one more sink of the register tree, behind its delay cell.
       With the gate open, the spare flops must arrive within the register
       tree's spread.
     - Scan shift works through the gate's test enable. Sign-off and the
       readiness check must accept the gate.
   * - F2. Clock gates on the rarely loaded ungated registers
     - 3 to 4 mW, less about 2.7 uW for each new gate
     - The gate's enable must equal the register's load condition.
     - The latch-based gate needs its enable before the rising edge, and its
       clock arrives earlier than the registers'.
     - Each gate's test enable is ``scan_en``.
   * - F3. Register trees built from one root buffer, with no copy
     - Small, from fewer buffers
     - None
     - Latency and port budgets, and hold at the memories
     - None
   * - F4. Clock root cells on rail segments of their own
     - None, the fix is for IR drop
     - None
     - A moved root lengthens its trunk by up to ten rows.
     - None
   * - F5. Setup repair on the failing paths alone, to a margin of 0.25 ns
     - Not known, up to about 0.5 mW
     - None
     - Setup margin
     - None
   * - Memories
     - None
     - None
     - None
     - None

The targets of section 12.3 need 3.41 mW less at 137 MHz and 3.65 mW less
at 150 MHz. The target of 33.0 mW at 150 MHz is 9.96% under release 1.3's
36.65 mW, and a full 10% would be 3.665 mW less. F1 and F2 are estimated at 3.7 to 5.1 mW at 137 MHz, and the
estimates of F2 are upper bounds, so the target rests mainly on F2.

F1, spare flops. In releases 1.2 and 1.3 every spare flop is a sink of its
clock's ungated register tree (section 8.8). The 120 spare flops draw 0.66 mW
at 137 MHz, and the tree's buffers drew 0.478 mW more at 150 MHz with them than
without (spares_ihp_5 against spares_ihp_7), about 0.44 mW at 137 MHz. With
the spare flops among the sinks, the tree builder also copied the root buffer
of each clock's register tree (section 8.5 and run spares_review). In release
1.4 the 116 core_clk spare flops take their clock from one clock gate, whose
enable a tie-low cell holds low, so they are not clocked in functional mode.
The gate's clock input is a sink of the ungated register tree of core_clk,
behind the register tree delay cell, like any register (section 8.8). It adds
one load to a leaf net of that tree and touches no path of the design. The
gate's test enable is ``scan_en``, so a spare flop that a change puts on a
chain shifts. A change that uses a spare flop ties the gate's enable high,
which clocks all 116 core_clk spare flops again and gives back most of the
saving. The four ring_clk spare flops stay on the ring tree without a gate
(section 8.8). The readiness check of section 8.8
and sign-off's clock checks must accept the gated clock of the spare flops and
the gate's constant enable.

F2, clock gates. The candidates are the ungated registers of run power_ihp_1
that load rarely on the workload. The largest are given in the following
table with the greatest load duty of their bits and the record's gating
estimate at 137 MHz.

================================================== ====== ============ ============
Registers                                          Flops  Load duty    Estimate mW
                                                          max
================================================== ====== ============ ============
``u_regs.cfg_length``                              128    0            0.74
``u_interp.node_difference``                       90     0.24%        0.44
``u_search.u_rank.order``                          64     0.21%        0.31
``u_interp.tree_x``, ``tree_y``, ``tree_y_second`` 96     0.22%        0.43
``u_interp.leaf_q1``                               32     0.01%        0.18
``u_reenc.y_second``                               32     0.21%        0.14
``u_regs.selected_corrected``,                     48     0.45%        0.26
``selected_failed``, ``xfer_rdata``
``u_output.read_tag``, ``data_tag``                38     1.19%        0.20
================================================== ====== ============ ============

The estimate of a register is its clock pin power times one minus the
greatest load duty of its bits. The load duty counts the cycles in which a bit
changes, which is a lower bound on the cycles in which the register is loaded,
so the estimates are upper bounds. The tags of the output stage's read
pipeline show the gap. They are loaded with every read issued, in about 74% of
the workload's cycles by the toggle rate of the read address, and only their
fields that hold for a whole codeword (channel, buffer and the fail and count
flags, 8 of 19 bits) would gain from a gate. The other 95 registers that load
in under 1% of cycles hold 315 flops, with estimates of 1.40 mW in all, 0.79 mW
of it in the 20 registers above 20 uW each. The 59 registers that load in 1%
to 20% of cycles have estimates of 2.40 mW, which overstate the saving of any
register that is loaded more often than its bits change, such as the output
stage's read data capture. The plan therefore puts F2 at 3 to 4 mW at
137 MHz, less about 2.7 uW for each new gate, the mean of the 108 gates of
release 1.3 (0.291 mW). Release 1.4 adds 40 gates (section 7).

The enable of each new gate must equal the register's load condition in the
RTL, or be a wider condition under which the register holds its value, so
that the register holds in every cycle in which it held before (section 7).
Sign-off's rtl check with the locked top-level bench and the unit benches
cover the change. Sign-off's equivalence check compares each netlist with the
changed RTL, and the sky130 trace comparison compares two netlists of the same
changed RTL, so neither covers the change itself. An equivalence run of the
gated RTL against release 1.3's RTL does (Lastovo-RSD Design Review, finding
P4). The
gates are latch-based, so each enable must settle before the rising edge at
its gate, whose clock arrives earlier than the registers' by the tree below
it, and a late enable loses that part of the cycle. Each gate's test enable is
``scan_en``, as for every clock gate of section 7.

F3, register trees. The register trees are built from one root buffer with no
copy, which puts the register tree delay cell of section 8.5 on every
register's path again. The tree builder runs with its option that makes no
copies (section 8.5). The clock tree stage runs scripts/check_tree_roots.tcl
after the register trees are built and stops where the registers of a clock
hang on more than one root. The check takes as the root buffer the cell of
the synthesized netlist nearest the port on the registers' clock paths. It
counts as roots the cells that the root buffer's input net drives on the
registers' paths, and allows one. The memory clock root drives no register,
and the delay cell and the spare clock gate stand below the root buffer, so
none of them is counted. On the layout of releases 1.2
and 1.3 it stops, with 3,412 registers behind the core clock's root buffer and
5,378 behind its copy. That copy gives releases 1.2 and 1.3 a clock skew of
0.553 ns and a port register skew of 234 ps (signoff_ihp_7 and
signoff_ihp_8). The tree without spare sinks of run spares_review_1 had one
root, a spread of 0.195 ns and a port register skew of 87 ps. Run
spares_review_3 built the tree without copies on release 1.2's placement,
with the spare flops still among its sinks. Its spread was 0.219 ns and its
port register skew 115 ps, but the tree was 0.50 ns later on average, and
setup at 150 MHz at slow fell from 0.723 to 0.509 ns. The port budgets count
from the mean arrival (section 8.6), so a tree that is later as a whole moves
their reference with it and does not by itself shorten them. A later tree
costs setup through the on-chip variation derate, which grows with the
length of each clock path, at registers whose arrival falls below the mean,
and on the paths from registers to the memories' input pins, whose clock is
taken ahead of the tree. Which of these set the 0.509 ns of spares_review_3
was not recorded. The latency is therefore the main risk of F3.
The tree of spares_review_1, without spare flops among its sinks, arrived at
2.172 to 2.367 ns at slow against release 1.2's 1.924 to 2.478 ns. F1 takes
the spare flops off the trees for that reason. The latency was not won
back. In trial spin_ihp_17, the layout of release 1.4, the mean arrival at
slow is 2.793 ns, 0.60 ns later than release 1.3's (section 8.5). With
the delay cell on every register's path, the memories' advance changes, and
it must stay at least 0.80 ns at slow and 0.30 ns at fast for the hold at the
memory input pins (section 8.5). The saving is small, from fewer buffers.

F4, clock roots. In releases 1.2 and 1.3 the core clock's root buffer, the
register tree's root buffer and the memory clock root stand on one VDD rail
segment of 100.8 um between two TopMetal1 feeds, and draw 163.6 of the
segment's 176.5 uW (run spares_review). The static IR drop at 150 MHz is
0.197% on VDD there (signoff_ihp_8), within the limit of 2% and above the
release 1.4 target of 0.12%. The clock tree stage of release 1.4 places the
memory clock root two rows from the root buffer and moves each clock root
cell, by up to ten rows, onto a rail segment between adjacent TopMetal1 feeds
that no other root uses. scripts/check_clock_roots.py checks the final layout.
It counts as clock root cells the buffers, inverters and delay cells that a
clock port reaches through nets of at most two loads, within six cells. A
cell with more than one input, such as a clock gate, is not counted, nor is a
buffer beyond a net with more loads. It fails where two of them stand on
one Metal1 rail segment between adjacent feeds. It fails on the
layouts of releases 1.2 and 1.3, with the three core clock roots on the VDD
rail at y = 461.16 um between the straps at x = 892.08 and 992.88 um. Run
spares_review_3 showed that the worst drop then moves to the next strong clock
buffer at a weak point of the rails, so the check alone does not assure the
target.

F5, repair. In release 1.3 the placement stage's setup repair met one failing
endpoint, at -0.032 ns, by resizing 4,490 cells, 3,326 of them up (the
placement stage of run signoff_ihp_8, which rebuilt release 1.2's layout). The
9,452 repair buffers of the top level draw 1.77 mW at 137 MHz. Release 1.4
repairs setup on the failing paths alone and sizes no cell that timing does
not need. The repair works to a margin of 0.25 ns on the flow's estimates, so
that paths just above zero on the estimates are still mended toward the
150 MHz target of 0.50 ns. The saving is not known and is put at up to about
0.5 mW. The risk is the setup margin, which the targets of section 12.3
hold. The trials raised the margin to 0.35 ns (section 12.4).

Memories. The memories offer no saving. No memory is enabled without an
access, since the enable duty of every node memory equals the sum of its write
and read duties, and the symbol memories enable each port only to write or
read (power_ihp_1). The record notes that sign-off weights the memories'
access states by pin duties taken as independent. With the access energies of
the memories' Liberty views, a node memory would draw about 1.5 mW at 150 MHz,
about three times sign-off's figure, so sign-off may count the memory access
energy low. The memory figures of both releases are therefore uncertain.

12.3 Targets of release 1.4
---------------------------

The targets of release 1.4 are given in the following table beside the
figures of release 1.3 (run signoff_ihp_8). The cell figures of release 1.3 are
those of release 1.2's layout (signoff_ihp_7), which release 1.3 keeps. The
limits of this specification and the locked sign-off limits stand as they
are, and these targets are the release's own.

============================================ ============================ ====================
Item                                         Release 1.3                  Release 1.4 target
============================================ ============================ ====================
Power at 137 MHz, workload                   33.91 mW                     at most 30.5 mW
Power at 150 MHz, workload                   36.65 mW                     at most 33.0 mW
Clock skew, sign-off                         0.553 ns                     at most 0.25 ns
Port register skew                           234 ps                       at most 120 ps
Memory advance at slow                       0.990 ns, least              at least 0.80 ns
                                             (signoff_ihp_7)
Memory advance at fast                       0.373 ns, symbol memories    at least 0.30 ns
                                             (signoff_ihp_7)
core_clk mean arrival at slow                2.195 ns                     none
Static IR drop at 150 MHz, each rail         0.197% VDD, 0.102% VSS       at most 0.12%
Setup at slow, 137 MHz                       1.340 ns                     at least +1.0 ns
Setup at slow, 150 MHz                       0.707 ns                     at least +0.50 ns
Hold at fast                                 0.083 ns                     at least +0.05 ns
Placed cells                                 60,959                       at most 60,959
Cell area                                    1,068,159 um2                at most 1,068,159 um2
Routed utilization                           55.8%                        at most 55.8%
============================================ ============================ ====================

The target of 30.5 mW at 137 MHz is 10.1% under release 1.3's 33.91 mW, and
the target of 33.0 mW at 150 MHz is 9.96% under 36.65 mW. The advance bounds
are the least values of section 8.5. No target bounds the clock latency or
the greatest advance, which section 8.5 puts at about 1.5 ns at fast for the
hold of the read data.

12.4 Results
------------

Release 1.4 was built in the layout trials spin_ihp_1 to spin_ihp_19 (run
record spin_ihp). Each ran the layout flow from synthesis, and sign-off's
slack, clock, power and, where given, IR checks ran on its final layout.
Trials spin_ihp_18 and spin_ihp_19 stopped at the clock tree stage. Trial
spin_ihp_17, at commit befaded, is the layout of release 1.4. The release's
clean run, signoff_ihp_9, rebuilt that layout byte for byte and gave the same
figures. The
figures of spin_ihp_17 are given in the following table beside release 1.3's
(signoff_ihp_8) and the targets of section 12.3.

================================== ================ ================ ==========
Item                               signoff_ihp_8    spin_ihp_17      Target
================================== ================ ================ ==========
Power at 137 MHz                   33.91 mW         28.28 mW         30.5 mW
Power at 150 MHz                   36.65 mW         30.45 mW         33.0 mW
Setup at slow, 137 MHz             1.340 ns         1.261 ns         1.0 ns
Setup at slow, 150 MHz             0.707 ns         0.628 ns         0.50 ns
Hold at fast                       0.083 ns         0.0985 ns        0.05 ns
Clock skew                         0.553 ns         0.169 ns         0.25 ns
Port register skew                 234 ps           60 ps            120 ps
Mean clock arrival, slow           2.195 ns         2.793 ns         none
Memory advance at slow, least      0.990 ns         1.526 ns         0.80 ns
Memory advance at fast, least      0.373 ns         0.527 ns         0.30 ns
IR drop at 150 MHz, VDD and VSS    0.197%, 0.102%   0.153%, 0.082%   0.12%
Cells (flow)                       60,959           60,375           60,959
Cell area (flow)                   1,068,159 um2    1,058,167 um2    1,068,159
Routed utilization                 55.8%            55.5%            55.8%
================================== ================ ================ ==========

Every target but the IR drop on VDD is met. The IR drop at 137 MHz is 0.141%
on VDD and 0.075% on VSS. The VDD figure at both grades misses the target of
0.12% after three attempts, and the miss is listed (section 8.4). The worst
setup path at both grades is ``out_ready`` into ``u_output.queue[2][12]``, a
port budget path, as in release 1.3. It sets the highest frequency at slow
to 165.6 MHz (6.039 ns). At 150 MHz the same path keeps 1.572 ns at typical
and 2.135 ns at fast. The worst hold path runs from ``u_input.g_list`` to the
scan data input of a held register of ``u_interp.g_bank``. The spare
readiness check and the clock root check pass on this layout, with 12 clock
root cells and no two on one rail segment, and the abstract's signal pins
equal release 1.3's (``make pin-check``).

Power is 16.6% under release 1.3 at 137 MHz and 16.9% under at 150 MHz. The
power of each class is given in the following table in mW, from
scripts/power_breakdown.py on sign-off's power of each layout.

================ ========= ========= ========= =========
Class            1.3       1.4       1.3       1.4
                 137 MHz   137 MHz   150 MHz   150 MHz
================ ========= ========= ========= =========
Clock tree       6.194     5.040     6.740     5.471
Clock gates      0.291     0.405     0.316     0.441
Flop clock pins  10.910    6.871     11.870    7.423
Flop data        6.372     6.478     6.861     6.980
Memories         3.365     3.363     3.555     3.553
Combinational    6.034     6.035     6.501     6.501
Spares           0.664     0.004     0.727     0.004
Leakage          0.081     0.081     0.081     0.081
Total            33.910    28.277    36.651    30.455
================ ========= ========= ========= =========

The flops' clock pins and the clock tree give most of the saving, 5.19 mW
at 137 MHz, and the spare flops 0.66 mW. The flops behind a clock gate rose
from 7,154 to 8,229 of 8,894. The largest ungated flops left are the output
stage's queue and read tags (1.06 mW at 137 MHz) and the engine slices' pass
stage (1.79 mW). The memories are unchanged. The clock tree draws 0.36 mW
more than in trial spin_ihp_8.

The trials added six fixes to the plan and settled F5, as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Fix
     - Change
     - Cause
   * - F5
     - Setup repair on the failing paths alone, to a margin of 0.35 ns on
       the flow's estimates (trials spin_ihp_3, spin_ihp_6 and spin_ihp_10).
       The margin was 0.25 ns up to trial spin_ihp_8.
     - With no margin, a slice's capture register to its write data kept
       0.402 ns at 150 MHz (spin_ihp_2). Repair on all paths reached
       0.507 ns with 2,300 cells more (spin_ihp_5). With 0.35 ns, setup at
       150 MHz was 0.681 ns in spin_ihp_10 and 0.628 ns in spin_ihp_17.
   * - F6
     - The flow times no path from ``scan_en``. Sign-off holds ``scan_en``
       by case analysis in every mode, so no sign-off mode times such a
       path either.
     - Repair on the failing paths alone stopped at the first endpoint that
       it could not mend, ``scan_en`` into a ring_clk gate or the ring_clk
       flops' scan enables, a path of no mode (spin_ihp_3 and spin_ihp_4).
       Repair on all paths spent most of its 2,300 added cells there
       (spin_ihp_5).
   * - F7
     - The flow times the test-mode reset bypass from the reset pins to
       6.0 ns in the repair and global route stages, and not in the clock
       tree stage.
     - The shift mode's reset bound of 7.30 ns kept 0.825 ns at 137 MHz
       (spin_ihp_6), under the target of 1.0 ns, through a reset tree that
       no stage timed. spin_ihp_8 kept 1.744 ns and spin_ihp_17 keeps
       2.549 ns. Timed in the clock tree stage too, the bound made the
       register tree 0.37 ns later (spin_ihp_7).
   * - F8
     - Each synchronizer's first stage is placed beside its second stage
       (spin_ihp_9).
     - Placement pulled the ring domain's first stage 290 um toward its
       core-domain source, 363.7 um from the nearest ring spare flop, and
       the readiness check failed (spin_ihp_8).
   * - F9
     - The signal pins are placed where release 1.3's abstract has them
       (flow/pin_places.tcl), and ``make pin-check`` holds the built
       abstract to those places (spin_ihp_12).
     - With the new netlist the pin placer had moved ``core_clk`` by 5.9 um
       and ``core_rst_n`` by 154 um (spin_ihp_8).
   * - F10
     - Ring domain registers farther than 140 um (x plus y) from every ring
       spare flop are moved toward the nearest one (spin_ihp_15, which moved
       16 of them).
     - Ten ring registers lay 171 to 274 um away and the readiness check
       failed (spin_ihp_12). A placement region round the ring spare flops
       overflowed global routing (spin_ihp_13 and spin_ihp_14).
   * - F11
     - The memory clock tree's cells are kept on rail segments of their own
       with the clock root cells, each moved to the row, within twelve, with
       the fewest flops near it and to a quarter of the strap pitch from a
       VDD feed (spin_ihp_16 and spin_ihp_17).
     - The tree's level-one buffer stood among the root search's evaluators,
       and the VDD drop there read 0.202% (spin_ihp_15). The fix took it to
       0.153%, still above the target (section 8.4).

No trial ran sign-off whole, and the IR check ran on spin_ihp_1, 6, 8, 10
and 15 to 17 only. Run signoff_ihp_9 ran both grades whole on the same layout. The IR
drop on VDD misses the target of 0.12% (section 8.4), and the latency rose by
0.60 ns at slow (section 8.5). Both are listed in the Lastovo-RSD Design
Review.

13 Floorplan of the compact derivative
======================================

The compact derivative (level rsdec_compact, release 1.5) is rsdec's netlist
laid out again in a smaller outline. Its RTL, ports, modes and macros are
rsdec's, and its die area is at most 85% of release 1.4's, at most
2,509,890 um2 by the specification's limit. It has one grade, 137 MHz, in the
layout flow and in sign-off. Section 8 holds for it except where this section
differs. The trials that chose this plan are given in the run record
"Compact derivative: floorplan trials". The figures below name the trial that
made them. Trial compact_A9, whose settings stand in commit f8adfe4, was the
layout of releases 1.5 and 1.6. Release 1.7's layout, on the netlist of the
mended ring node, and its two changed settings are given in section 15.

13.1 Outline and core
---------------------

The die keeps rsdec's margins to the core, 10.08 and 9.92 um west and east
and 11.34 and 8.66 um south and north, so that the core origin stays on the
site, row and track grids. A core of h x 4h um then gives a die of
(4h + 20) x (h + 20) um, which meets the limit up to h = 779.6 um. The core
is therefore 206 rows of 3.78 um high and 6,489 sites of 0.48 um long, 4:1
exactly, and one row more would need a die of about 2,527,000 um2. The
outline is given in the following table beside rsdec's. In the layout's
coordinates the core spans x = 10.08 to 3,124.80 um and y = 11.34 to
790.02 um.

=========================================== ===================== =====================
Item                                        rsdec                 rsdec_compact
=========================================== ===================== =====================
Core                                        3,386.88 x 846.72 um  3,114.72 x 778.68 um
Rows and sites                              224 x 7,056           206 x 6,489
Die                                         3,406.88 x 866.72 um  3,134.72 x 798.68 um
Die area                                    2,952,811 um2         2,503,638 um2 (84.8%)
Band between the node rows                  718.0 um              649.96 um
Corridor, node rows to symbol column        588.46 um             316.30 um
Rows north and south of the symbol column   79.42 um each         45.40 um each
Utilization at the floorplan                0.520                 0.615
Placed utilization allowed by the check     0.62                  0.68
=========================================== ===================== =====================

The utilization at the floorplan is that of the synthesized cells, the area
that the scan flops add and the macros over the core. The limit of
2,509,890 um2 is 85% of release 1.4's die taken as 2,952,812 um2. The die of
2,952,811.03 um2 itself gives 2,509,889 um2, and the outline is 6,251 um2
under either. The floorplan check holds the settings' die to the limit in
place of rsdec's starting utilization of 52% (commit 74ce59a).

The routed utilization is given in the following table, from
scripts/utilization.py on the final layouts of run signoff_ihp_9 (release 1.4,
build commit 0c54ffb) and of trial compact_A9.

=============================================== ============== ==============
Item                                            Release 1.4    compact_A9
=============================================== ============== ==============
Cells and macros over the core                  55.5%          65.5%
Cells over the rows outside macros and halos    47.4%          59.0%
=============================================== ============== ==============

13.2 Macro placement
--------------------

The macros keep rsdec's column plan (section 8.2), laid out from the data
flow. The six node macros stand in two rows of three from the west edge,
about 10 um apart (9.92 um as placed), the north row unrotated and the south
row mirrored, so that every pin edge faces the band where the interpolation
engine and the root search stand. Slice m of the engine captures the read
data of node macro m in a region of the macro's length and 40 um deep, which
begins 10 um in front of its pin edge (section 8.2). The four symbol macros
form a column at the east end, 4.77 um from the core's east edge and centred
in the core height, with 40 um channels between them. The input stage writes
them from the corridor under the input pins, and the output stage reads them
into its capture registers in the channels. Rows are cut 5 um beside and
10 um in front of every macro. The macro positions of trial compact_A9 are
given in the following table as lower left corners.

=============== ========== ========= ============ ========= ==================================
Macro           x um       y um      Orientation  Pin edge  Facing the pin edge
=============== ========== ========= ============ ========= ==================================
Node macro 0    10.50      725.66    R0           south     capture region of slice 0
Node macro 1    804.90     725.66    R0           south     capture region of slice 1
Node macro 2    1,599.30   725.66    R0           south     capture region of slice 2
Node macro 3    10.50      11.34     MX           north     capture region of slice 3
Node macro 4    804.90     11.34     MX           north     capture region of slice 4
Node macro 5    1,599.30   11.34     MX           north     capture region of slice 5
Symbol buffer 0 2,700.08   597.65    R0           south     channel at y 557.65 to 597.65 um
Symbol buffer 1 2,700.08   420.68    R0           south     channel at y 380.68 to 420.68 um
Symbol buffer 2 2,700.08   243.71    MX           north     channel at y 380.68 to 420.68 um
Symbol buffer 3 2,700.08   66.74     MX           north     channel at y 203.71 to 243.71 um
=============== ========== ========= ============ ========= ==================================

The node rows end at x = 2,383.78 um and the column begins at x = 2,700.08 um,
so the corridor between them is 316.30 um wide against rsdec's 588.46 um. The
column is 4 x 136.97 + 3 x 40 = 667.88 um high as in rsdec, and the rows north
and south of it are 45.40 um high. Each channel opens west toward the
corridor, and the middle channel serves two macros.

The read paths set the placement round the macros (section 8.5). Their wire
in the chosen layout is given in the following table as x plus y from the
macro's read data pin to the capture register's origin, beside release 1.4's
layout of run signoff_ihp_9.

============================================== =============== ===============
Read path                                      Release 1.4     compact_A9
============================================== =============== ===============
Node macro to slice capture register, mean     17 um           23 um
Node macro to slice capture register, most     26 um           83 um
Symbol macro to output stage capture, mean     22 um           51 um
Symbol macro to output stage capture, most     35 um           198 um
============================================== =============== ===============

Every node read is captured within 45 um of its macro's pin edge, inside the
capture region. The output stage's capture registers stand in the channels,
and the longest wire runs along the south channel to symbol buffer 3. The
placed read paths kept 1.131 ns from the node macros and 1.303 to 1.384 ns
from the symbol macros with ideal clocks in compact_A9, and after the ECO
stage every core_clk path keeps at least 1.052 ns. On the worst symbol
memory enable paths the memory clock arrives 1.65 to 1.67 ns ahead of the
launching register's clock at slow, as the flow's path reports give it with
the derates. The clock report, which measures the advance midway between the
early and late arrivals, gives 1.416 to 1.460 ns at slow and 0.505 to
0.568 ns at fast, within the derivative's bound of 1.47 ns and the 0.30 ns
at fast (section 8.5).

The first global placement puts the units where the following table gives
them, as mean cell positions in the final layout of compact_A9.

================================== ========== ========== ==========================================
Unit                               Mean x um  Mean y um  Where
================================== ========== ========== ==========================================
Interpolation engine               700        383        west part of the band, slices in front
                                                         of their macros
Root search                        1,128      472        middle of the band, along its length
Re-encoder                         1,715      325        east part of the band
Input stage                        2,228      422        east end of the band and the corridor
                                                         under the input pins
Output stage                       2,086      445        result registers in the band, queue in the
                                                         corridor at x 2,602 to 2,678 um, capture
                                                         registers in the channels
Ring node                          2,389      299        west edge of the corridor
Register file                      2,554      174        south part of the corridor
================================== ========== ========== ==========================================

13.3 Pins
---------

The pins keep rsdec's edges, order, spacing and layers (section 8.3). Each
edge's group moves as one from rsdec's places by a whole number of tracks, so
that the abstract of the derivative differs from rsdec's by one shift per
edge. The west and east groups move down by half the height difference and
stay centred between the node rows, and the east group also moves with the
east edge. The input and output stream groups are centred over the corridor,
at x = 2,541.6 um, near the midpoint (2,541.685 um) of the end of the node
rows (2,383.52 um) and the column (2,699.85 um), on the Metal2 track grid. The moves and the
spans that result are given in the following table.

========= ===== ========================= =================================
Edge      Pins  Move, x and y um          Span in rsdec_compact
========= ===== ========================= =================================
North     30    -68.64, -68.04            x 2,473.44 to 2,609.76 um
South     17    -214.08, 0                x 2,495.04 to 2,588.16 um
West      23    0, -34.02                 y 95.34 to 706.02 um
East      17    -272.16, -34.02           y 95.34 to 706.02 um
========= ===== ========================= =================================

The places are generated into flow/compact_pins.tcl by
scripts/compact_pins.py from rsdec's pin places, with the die sizes of both
outlines and a centre of 2,541.6 um for the north and the south group, and
``make pin-check`` holds the built abstract to that file.

13.4 Placement density and routing capacity beside the symbol column
---------------------------------------------------------------------

The rows north and south of the symbol column, 45.40 um high, are closed by
the column on one side and the core edge on the other, and open only to the
west. Filled to the common density, they overflowed at global route on the
nets of the register file and its clock tree, by 2 gcell edges at the
column's south-west corner in trial compact_A3 and by one in the strip under
the column in trial compact_A4. During global placement each strip therefore
carries a partial placement blockage at 40% density, from 5 um west of the
column to the core's east edge (commit b0f931f). The blockages are removed
after global placement, so that the legality check passes the fixed spare
cells under them. With the blockages, trials compact_A5, compact_A6,
compact_A7 and compact_A9 routed with no overflow, and compact_A8 left one
edge over in the middle of the band. rsdec sets no density for these strips.

Every route to a channel's macro pins enters the channel by its west mouth.
On the netlist of release 1.7 global routing went over the held-back
capacity at the mouths by one or two tracks, on up to 9 gcell edges, while
every one of those edges still had free tracks (run relayout_ihp_1). The
derivative therefore holds back 50% of Metal2 and 35% of Metal3 over the
core, against rsdec's 60% and 45%, and leaves the placement as it is.
Partial placement blockages at the mouths also cleared the overflow, but the
layouts built on that placement needed 705 to 989 hold buffers against 235,
and the one that was measured missed the power goal.

13.5 Power grid
---------------

The grid keeps rsdec's layers, widths and pitches (section 8.4), as given in
the following table. The shorter core carries fewer TopMetal1 straps, and
these are the block's supply pins.

===================================== ===================== =====================
Item                                  rsdec                 rsdec_compact
===================================== ===================== =====================
Metal5 straps, east-west              2.0 um at 52.92 um    2.0 um at 52.92 um
TopMetal1 straps, north-south         2.2 um at 100.8 um,   2.2 um at 100.8 um,
                                      a quarter pitch from  a quarter pitch from
                                      the core edge         the core edge
TopMetal1 supply pin shapes           33 VDD, 34 VSS        31 VDD, 31 VSS
Metal5 over the macros                2.0 um at 12.0 um     2.0 um at 12.0 um
===================================== ===================== =====================

Sign-off's IR check on trial compact_A6 fed each supply over its 31 TopMetal1
pin shapes and read 0.183% on VDD and 0.065% on VSS at 137 MHz, against
0.141% and 0.075% for release 1.4 in signoff_ihp_9. The limit is 2% on each
rail. The worst VDD drop lay at the corridor's east side, beside the column.
On the derivative's layout (that of compact_A9), run compact_signoff_1 read
0.164% on VDD and 0.102% on VSS at 137 MHz.

13.6 Spare cells
----------------

The derivative carries rsdec's 58 spare groups of the same mix and rows
(section 8.8), on grids fitted to the areas of its outline. The areas are
given in the following table from the settings of commit 9e3745a, as extents
in the layout's coordinates.

=============================== ========================= ============ ==================
Area                            Extent um                 Grid         Pitch um
=============================== ========================= ============ ==================
Band between the node rows      x 10.08 to 2,383.52,      10 x 3       237.3 x 210.0
                                y 85.70 to 715.66
Corridor, from the node rows to x 2,383.52 to 2,694.85,   4 x 6        77.8 x 129.8
the symbol column               y 11.34 to 790.02
South of the symbol column      x 2,694.85 to 3,119.80,   2 x 1        212.5
                                y 11.34 to 56.74
North of the symbol column      x 2,694.85 to 3,119.80,   2 x 1        212.5
                                y 744.62 to 790.02
=============================== ========================= ============ ==================

Half a pitch in each direction gives a greatest register to group distance
of about 224 um in the band, 104 um in the corridor and 129 um north and
south of the column, to which the offset of a cell within its group adds up
to 27 um. These lie under the readiness check's reaches of 265, 170 and
175 um, which the derivative keeps. The two ring groups take their extra
flops in the corridor as in rsdec. The readiness check passes on the
derivative's layout, and its five failing copies fail (``make
LEVEL=rsdec_compact spare-readiness spare-readiness-test``).

13.7 Timing repair
------------------

The derivative's flow times its one grade, 137 MHz, where rsdec's times
150 MHz, and repairs to margins of its own. Its settings are given in the
following table beside rsdec's.

============================================ ==================== ====================
Setting                                      rsdec                rsdec_compact
============================================ ==================== ====================
Period timed in the flow                     6.667 ns (150 MHz)   7.30 ns (137 MHz)
Setup margin of repair on the estimates      0.35 ns              0.80 ns
Hold margin of repair                        0.10 ns              0.10 ns
Setup margin of the ECO stage                0                    1.05 ns
Hold margin of the ECO stage                 0.05 ns              0.05 ns
``scan_en`` in the flow                      not timed            core_clk loads timed
                                                                  on the interface's
                                                                  budget
============================================ ==================== ====================

With rsdec's margin of 0.35 ns at 137 MHz, trial compact_A1 ended at
0.667 ns, under the target of +1.0 ns. Timed at 150 MHz as rsdec is, trial
compact_A2 kept 0.543 ns at 150 MHz, about 1.18 ns at 137 MHz, but took
61,494 cells and 1,073,103 um2, over release 1.4's 60,375 cells and
1,058,167 um2. The derivative is therefore timed at 137 MHz with a margin of
0.80 ns on the estimates. A margin of 1.10 ns was tried once, in trial
compact_A3, which overflowed in the strips before they had their blockages,
as trial compact_A4 did at 0.80 ns. A margin of 0.60 ns left more to the ECO
stage and ended 501 cells over release 1.4 (trial compact_A7).

The flow times ``scan_en`` on the interface's core_clk budget at the
functional period, its ring_clk loads left to the shift mode, so that repair
builds the scan enable tree and mends its hold from the mean clock arrival.
With its late input delay at zero instead, trial compact_A6 added 916 hold
buffers, against 283 in compact_A9, and ended 140 cells over release 1.4.
With this timing and no ECO margin, trial compact_A5 kept 0.289 ns after
routing, on a symbol memory's enable path. The ECO stage therefore repairs
every functional path to 1.05 ns on the extracted routes, 50 ps over the
target, and took compact_A9 to 1.052 ns with 62 cells. compact_A9 ends at
59,765 cells and 1,055,046 um2, with hold at 0.106 ns at fast.

13.8 Block plan, dropped
------------------------

A second plan put the four symbol macros two by two at the east end, midway
between the input pins and the output pins, with a 20 um channel between the
pairs and 20 um between the two columns. The north pair was mirrored so that
its pins faced the input stage, and the south pair faced the output stage,
with both stream groups centred over the block. The floorplan still takes
this plan (``macro_plan block``). The block's west column stood 124 um west
of the end of the node rows, so the traffic between the band and the regions
north and south of the block passed through the 178 um between the block and
each node row. In trial compact_B1, 52 gcell edges stayed over capacity, 35
of them along the block's west side, and the global route took 5.68 m of
wire against 4.97 m in compact_A1. With 60 um between the columns to pass
wires north and south (trial compact_B2, also timed at 150 MHz), 315 edges
overflowed, 80 of them in the wider gap itself. The plan timed better on
estimates but could not be routed, and it was dropped (run record "Compact
derivative: floorplan trials", sections 5 and 6).

14 Symbol macro derivative
==========================

The symbol macro derivative (level rsdec_sym1024, release 1.6) is the compact
derivative's block with its four 256x16 symbol buffers held in one
RM_IHPSG13_2P_1024x16_c2_bm_bist. Its function, ports, ``N_EVAL`` of 2,
clocks, modes, port budgets, six node macros and 58 spare groups are those of
the compact derivative, and ``scan_en`` is timed in the shift mode as there
(section 7.1). It has seven macros. Its die area is at most 2,400,000 um2 by
the specification's limit, at one grade of 137 MHz. Sections 8 and 13 hold
for it except where this section differs. The trials that chose this plan are
given in the run record "Symbol macro derivative: layout trials", and the
figures below name the trial that made them.

14.1 Memory set and RTL
-----------------------

The memories of the derivative are given in the following table beside those
of the compact derivative.

===================== ======================================= =======================================
Item                  rsdec_compact                           rsdec_sym1024
===================== ======================================= =======================================
Node memories         6 x RM_IHPSG13_1P_64x64_c2_bm_bist      6 x RM_IHPSG13_1P_64x64_c2_bm_bist
Symbol memories       4 x RM_IHPSG13_2P_256x16_c2_bm_bist,    1 x RM_IHPSG13_2P_1024x16_c2_bm_bist,
                      419.95 x 136.97 um each                 402.61 x 385.37 um
Symbol memory area    230,082 um2                             155,154 um2
Macros in all         10                                      7
===================== ======================================= =======================================

The four buffers are held by the module ``rsdec_sym_store`` in
rtl/kit/ihp/sym1024/rsdec_sym_store.sv (commit d51f989). With the define
``RSDEC_SYM1024``, which the derivative's design description sets,
rtl/rsdec.sv instantiates it as ``u_sym_store`` in place of ``u_sym_ram_0``
to ``u_sym_ram_3``. Buffer b takes the slot at addresses 256b to 256b + 255,
and the low eight bits are the symbol's arrival index. Port A writes and
port B reads, as in section 5.2.

The write port is registered beside the macro. Its registers are given in the
following table.

=================== ===== ============ ==========================================
Register            Bits  Reset        Loaded
=================== ===== ============ ==========================================
``write_pending``   1     asynchronous every cycle, with any of the input stage's
                                       four write enables
``write_address``   10    none         on a write, {slot, write address}, behind
                                       the clock gate ``u_write_gate``
``write_data``      16    none         on a write, {second, hard}, behind the
                                       clock gate ``u_write_gate``
=================== ===== ============ ==========================================

The macro therefore writes one cycle after the input stage's request. A_MEN
and A_WEN are ``write_pending`` with ``scan_en`` low. The store adds these
27 flops and the gate, and the block holds 149 clock gates, one more than
rsdec. The read port is driven straight from the output stage.
B_ADDR is the slot of the asserted read enable and the read address, and
B_MEN and B_REN are any of the four read enables with ``scan_en`` low. Each
of the four read data lanes shows the one read port, and the output stage
takes the lane of the buffer that it read.

The one cycle of write delay is not seen at the ports. The output stage reads
a codeword only after the decoder has handed it over, many cycles after the
codeword's last symbol was written. Within a buffer that is being read, the
input stage writes only below the read position (section 3.4), which the
input stage's assertion ``no_write_past_read`` checks. A write that reaches
the macro one cycle late thus still lands on an address that was read
earlier. Every overwrite margin of section 3.4 is one cycle larger at the
macro pins, and the two ports never meet at one address in one cycle. The
store asserts this (``no_read_at_write``), and that the write enables and the
read enables are each one-hot or zero.

rsdec's synthesized netlist is unchanged by the store (SHA-256 c9d6d709, equal
to release 1.5's). The synthesis of the derivative gives 48,497 cells, of
which 8,801 are registers, against rsdec's 48,874 and 8,774. The 27 registers
more are the write port's. The 377 cells fewer come from the read lane
selection, which folds away once every lane shows the one read port. The
locked top-level testbench passes on the derivative's RTL, with 14 of 14 items
of sign-off's design check and 16 of 16 of its bench check (``signoff run
--only design,bench``) and 204 cycles a codeword.

14.2 Read and input timing of the 1024x16
-----------------------------------------

The 1024x16 reads more slowly than the 256x16. The kit's Liberty gives 7.21 ns
from B_CLK to B_DOUT at slow at the least load, against 5.07 ns for the
256x16, and 2.65 ns at fast. The read data is captured by scan flops whose
setup is 0.30 to 0.33 ns at slow. The advance of the memory clock over the
capture registers that leaves the read 1.0 ns of setup slack at slow is
derived in the following table, with the derates as the timer counts them.

============================================ ==========
Item                                         ns
============================================ ==========
Core clock period                            7.30
Clock to read data, 7.21 ns with 5% late     -7.57
derate
Setup of the capture flop, greatest          -0.33
Setup uncertainty                            -0.22
Read slack wanted                            -1.00
Advance of the memory clock needed           1.82
============================================ ==========

These figures are estimates from the kit's Liberty, made before layout. The
memory clock must thus arrive about 1.8 ns ahead of the capture registers at
slow, where the compact derivative's memories had 1.416 to 1.460 ns
(section 8.5).

The advance is taken from every path that a register launches into a memory
input pin. The compact derivative's bound of 1.47 ns (section 8.5) came from
the path from ``u_output.result_buffer[1]`` to A_MEN of a symbol memory,
through the input stage's handover comparison. In the derivative every write
pin is driven by a register beside the macro, and the write side allows an
advance of several ns. A_MEN kept 3.31 ns in trial A3bx and 3.94 ns in trial
B1bx after the global route stage. The read port's enable then bounds the
advance. B_MEN is driven from ``u_output.data_valid`` through the read request
logic, about 3.1 ns of gates, and kept 1.19 ns at an advance of about 1.95 ns
in trial A3bx. Its bound is therefore about 1.95 + 0.19 / 1.05 = 2.1 ns. The
advance of the symbol memory at slow has a window of about 1.8 to 2.1 ns. The
read data's hold at the capture registers allows far more advance at fast,
since the macro reads in 2.65 ns there.

The derivative's settings bound the advance at slow from the paths of its
first full layout (commit f482091, run record "Symbol macro derivative:
layout trials", section 8). There the read kept +1.06 ns at an advance of
2.096 ns, so +1.0 ns needs at least 2.04 ns (``symbol_advance_slow``). The
read enable kept +1.463 ns at 2.079 ns, and the node memories' worst input
path +1.617 ns at 1.949 ns. At 1.05 ps of slack for each picosecond of
advance (section 8.5) these allow 2.52 and 2.53 ns, and every memory is held
to at most 2.50 ns at slow (``macro_advance_slow_max``). The clock report
checks both bounds with the lower bound at fast, and ``make
LEVEL=rsdec_sym1024 clock-report-test`` shows it failing on each.

14.3 Clocking
-------------

Four ways of giving the symbol memory its earlier clock were tried with the
symbol macro at the east end (section 14.4). Each trial ran the layout flow to
the end of its repair stage, and its paths were timed there at slow with
parasitics estimated from placement. The trials are given in the following
table, with the clock arrival at the symbol macro, the change of every
register's clock, the read slack, the slack of B_MEN and the worst slack into
a node memory's input pins.

======= ============================================ ======== ========= ======= ======= ===========
Trial   Clock of the symbol memory                   Arrival  Register  Read    B_MEN   Node memory
                                                     ns       tree ns   ns      ns      input ns
======= ============================================ ======== ========= ======= ======= ===========
A1      on the node memories' tree                   0.943    0         0.80    1.50    0.86
        (``core_clk_macro``)
A2      as A1, a second sg13g2_dlygate4sd1_1 in the  0.943    +0.22     1.02    1.25    0.52
        register tree
A3      a branch of its own from the clock port      0.776    0         1.02    1.24    0.59
        (``core_clk_symbol``)
A4      as A1, six sg13g2_buf_8 in place of the      0.943    +0.15     0.95    1.32    0.59
        delay cell
======= ============================================ ======== ========= ======= ======= ===========

On the node memories' tree alone (A1) the read kept 0.80 ns. A later register
tree (A2 and A4) gains the read its delay, but it also moves every register's
clock, so a chip sees every port arc of the block grow by 1.05 times the added
delay (section 8.5), and every register to node memory path loses it. A2
took the worst node memory input, A_WEN, to 0.52 ns.

The derivative takes A3. The symbol memory's two clock pins are taken off
``core_clk_macro`` onto a net of their own, ``core_clk_symbol``, which a
sg13g2_buf_16 drives from the core_clk port. That root stands beside the
register tree's root buffer, and the net gets a small tree of its own. The
symbol memory's clock arrives 0.776 ns after the port at slow, 0.17 ns
earlier than on the node memories' tree. The branch changes no register's
clock, no port timing and not the node memories' advance. The register tree
delay cell stays on the register trees as in releases 1.4 and 1.5 (section
8.5).

14.4 Floorplan
--------------

The die keeps rsdec's margins to the core, 10.08 and 9.92 um west and east
and 11.34 and 8.66 um south and north. A core of 201 rows of 3.78 um and
6,331 sites of 0.48 um is 3,038.88 x 759.78 um, 4.000:1, and gives a die of
3,058.88 x 779.78 um, or 2,385,253 um2. That is 80.8% of rsdec's
2,952,811 um2 and under the limit of 2,400,000 um2. One row more, with 6,363
sites, would need a die of 2,408,851 um2. The outline is given in the
following table beside the compact derivative's.

=========================================== ===================== =====================
Item                                        rsdec_compact         rsdec_sym1024
=========================================== ===================== =====================
Core                                        3,114.72 x 778.68 um  3,038.88 x 759.78 um
Rows and sites                              206 x 6,489           201 x 6,331
Die                                         3,134.72 x 798.68 um  3,058.88 x 779.78 um
Die area                                    2,503,638 um2         2,385,253 um2
Die area against rsdec's                    84.8%                 80.8%
Corridor, node rows to symbol memory        316.30 um             258.00 um
=========================================== ===================== =====================

The six node macros keep the plan of sections 8.2 and 13.2, in two rows of
three from the west edge with their pin edges facing the band. The symbol
macro stands unrotated at the east end, 5 um from the core's east edge as the
floorplan asks and centred in the core height, with all its signal pins on
its south edge. The macro positions of the derivative's first full layout are
given in the following table as lower left corners.

=============== ========== ========= ============ ========= ==============================
Macro           x um       y um      Orientation  Pin edge  Facing the pin edge
=============== ========== ========= ============ ========= ==============================
Node macro 0    10.50      706.76    R0           south     capture region of slice 0
Node macro 1    804.90     706.76    R0           south     capture region of slice 1
Node macro 2    1,599.30   706.76    R0           south     capture region of slice 2
Node macro 3    10.50      11.34     MX           north     capture region of slice 3
Node macro 4    804.90     11.34     MX           north     capture region of slice 4
Node macro 5    1,599.30   11.34     MX           north     capture region of slice 5
Symbol macro    2,641.52   198.545   R0           south     symbol capture band
=============== ========== ========= ============ ========= ==============================

The floorplan asks for the symbol macro at x = 2,641.35 um, and the macro
placer snaps it to 2,641.52 um. The corridor between the end of the node rows
(2,383.52 um) and the macro is 258 um wide. A capture band 40 um deep begins
10 um in front of the macro's pin edge and spans its length (y = 148.545 to
188.545 um). It holds the 64 read capture registers (``u_output.captured``)
and the store's 27 write port registers, and the flow stops unless it holds
exactly these 91. The strips north and south of the macro, 177.2 um high, run
from 5 um west of the macro to 5 um east of it and carry partial placement
blockages at 40% density during global placement, as in section 13.4.

The pins keep rsdec's edges, order, spacing and layers (section 8.3), and
each edge's group moves as one by a whole number of tracks. The west and east
groups move down by half the height difference, rounded to the track, and the
east group also moves with the east edge. The input and output stream groups
are centred over the corridor, at x = 2,509.92 um on the Metal2 track grid,
near the midpoint of the end of the node rows and the macro's halo
(2,636.35 um). The moves are given in the following table.

========= ===== =========================
Edge      Pins  Move, x and y um
========= ===== =========================
North     30    -100.32, -86.94
South     17    -245.76, 0
West      23    0, -43.68
East      17    -348.00, -43.68
========= ===== =========================

The places are generated into flow/sym1024_pins.tcl by scripts/compact_pins.py
from rsdec's pin places, with a centre of 2,509.92 um for the north and the
south group. The script rounds a half-height shift to the track, which the
compact derivative's whole-track height difference did not need.

The 58 spare groups of section 8.8 stand on the grids given in the following
table, as extents in the layout's coordinates.

=============================== ========================= ============
Area                            Extent um                 Grid
=============================== ========================= ============
Band between the node rows      x 10.08 to 2,383.52,      10 x 3
                                y 85.70 to 696.76
Corridor, from the node rows to x 2,383.52 to 2,636.35,   4 x 5
the symbol macro                y 11.34 to 771.12
South of the symbol macro       x 2,636.35 to 3,043.96,   4 x 1
                                y 11.34 to 188.54
North of the symbol macro       x 2,636.35 to 3,043.96,   4 x 1
                                y 593.92 to 771.12
=============================== ========================= ============

The grids north and south of the macro are 4 x 1 and the corridor 4 x 5 from
the derivative's second full layout on (commit 721f552). In the first, with
2 x 1 and 4 x 6, registers stood outside every area or more than 175 um from
a spare.

The two ring groups, 16 and 17, take their extra flops in the band beside the
register file, where rsdec and the compact derivative put them in the
corridor. The flow draws every ring register within 140 um of a ring spare
flop. With the ring groups in the corridor, this drew the ring node's
registers east, and the ring's buses from the register file (x about
1,100 um) to the ring node crossed the re-encoder. Every such trial then
overflowed horizontally on 1 to 9 gcell edges, mostly by one track, at
TopMetal1 strap columns between x = 1,036.8 and 2,196.0 um, most of them over
the re-encoder. There the rails' via stacks to TopMetal1 close horizontal
tracks. With the ring groups
in the band both placements of section 14.5 routed with no overflow (trials
A3bx and B1bx).

14.5 Comparison of placements
-----------------------------

Two places of the symbol macro were compared at global route, both with A3's
clock and the ring groups in the band. Placement A puts the macro at the east
end as above, in the place of the compact derivative's column. Placement B
puts it in the middle of the free region east of the node band, at
x = 2,514.93 um, with the stream pins centred at x = 2,716.24 um and spare
areas of 2 x 6 in the corridor, 2 x 6 east of the macro and 2 x 1 north and
south of it. The results are given in the following table. Overflow, wire,
cells and area are the flow's figures after the global route stage, and the
slacks are timed at slow on that database with parasitics estimated from
placement, before the repair of the later stages.

=============================== ================== ==================
Item                            A (trial A3bx)     B (trial B1bx)
=============================== ================== ==================
Macro x, as asked               2,641.35 um        2,514.93 um
Stream pins, centre x           2,509.92 um        2,716.24 um
Overflow                        0                  0
Wire of the global route        4.915 m            4.876 m
Cells                           59,311             59,049
Cell area                       1,054,027 um2      1,047,364 um2
Read, worst                     +1.05 ns           +0.86 ns
B_MEN                           +1.19 ns           +1.24 ns
A_MEN                           +3.31 ns           +3.94 ns
Input stream ports, worst       -0.02 ns           +0.22 ns
Output stream ports, worst      +2.05 ns           +2.53 ns
=============================== ================== ==================

B takes less wire and fewer cells, and its stream ports keep more slack. Its
capture registers stand nearer the register tree's root, so they are clocked
0.17 ns earlier, and the read path loses that. The derivative takes A for its
read slack. The read path has no cell between the macro's pin and its capture
register, so it is the one path that repair cannot improve, while the ports'
paths are repaired in the later stages.

14.6 Layout and repair
----------------------

The derivative's layout takes the plan above with the settings of the
compact derivative of release 1.5 (section 13) except for the following.

- The first cell on each node memory output that the placer sets more than
  150 um from its pin moves into the capture band at the pin
  (``loads_at_memory_pins``), so that the node memories' read data pins
  drive no more than their 64 fF limit. In the first full layout they drove
  up to 81 fF.
- Placement runs at a density of 0.61, since at 0.62 one gcell edge at a
  TopMetal1 strap column stayed one track over at global route.
- The repairs before detailed routing, at placement and at global route,
  aim at +1.00 ns on the estimates, the setup target itself, where the
  compact derivative's aim at 0.80 ns. The ECO stage's setup repair aims at
  1.05 ns on the extracted routes, and its hold repair runs only where hold
  misses after the setup repair (``eco_hold_repair``). In release 1.6 it
  changed a few cells at a time, each timed (``eco_setup_few_cells``); from
  release 1.7 it runs the full repair (section 15).

The repair settings come from the cell target, which is at most the compact
derivative's cells and cell area plus what the RTL adds at synthesis: the
outline is not paid for in buffers. In release 1.6 synthesis of the
derivative's RTL gave 377 cells and 220 um2 of standard cells fewer than
rsdec's, so the target was at most 59,388 cells and 1,054,826 um2 against
the compact derivative's 59,765 cells and 1,055,046 um2. Release 1.7's
target and layout are given in section 15. With the
compact derivative's repair settings (second full layout, commit a73c106),
187 endpoints stood under the ECO margin after routing, and the ECO stage's
full repair inserted 1,105 buffers on 900 nets to take the worst setup from
+0.548 to +1.041 ns, for 60,622 cells and 1,066,305 um2. With the settings
above (commit 47bb390, trial sym12) 125 endpoints stood under the margin at
+0.660 ns at worst, and the ECO stage met them by sizing 95 cells: 59,378
cells and 1,055,268 um2. The count is met, and the area misses by 442 um2
(0.04%). The causes traced on the second layout, and the trials of the reset
root's place, of the ECO repair and of a netlist synthesized with the
symbol memory's clock advance, are given in the run record "Symbol macro
derivative: layout trials", sections 9 and 10.

The core reset synchronizer stands at the reset pin on the west edge, and
its tree reaches the output stage at the east end through about 30 buffers.
Its recovery checks kept +1.14 ns at slow in release 1.6's layout and keep
+2.21 ns in release 1.7's. Holding
the reset root at the middle of the register rows during placement (trials
sym8 and sym16) cleared those paths but moved the stream port paths under
target, and was not kept.

14.7 Power
----------

The derivative's power goal is release 1.4's rsdec figure, 28.3 mW at
137 MHz on the top-level bench's workload at typical, as sign-off computes it
(``[[goal]]`` on ``power_mw`` in its configuration). The derivative misses it.
Sign-off gives its third full layout 32.35 mW, against 27.88 mW for the
compact derivative, and 4.58 mW of that is the 1024x16.

The memory set causes the difference. By the kit's Liberty at typical the
1024x16 takes 32.9 pJ a write and 26.5 pJ a read, about 1.8 times the
256x16's 18.5 and 14.2 pJ, and every symbol is written and read once in
either set. On the workload the one macro's ports are enabled in 74.4% of
cycles, where each 256x16's were in 18.6%. Sign-off weights a memory's
access states by its pin duties taken as independent, which counts the four
smaller memories at a quarter of their accesses and the one larger memory at
three quarters of its own. At the true duties the four 256x16 would draw
about 3.3 mW and the 1024x16 about 6.1 mW. The store's write port registers
add 0.18 mW and the clock trees 0.65 mW. No change of layout reaches the
4.1 mW that the goal needs; a lower figure would need fewer accesses or a
memory of lower energy, which the derivative's memory set does not allow.
The breakdown is in the run record "Symbol macro derivative: layout trials",
section 10.

15 Layouts of release 1.7
=========================

Release 1.7 mends the ring node's capture of a frame's fields (Lastovo-RSD
Interface, section 5.2), so every level is synthesized and laid out again.
The new RTL gives netlists that differ throughout, not only in the ring
node: rsdec's has 48,625 cells against 48,874 and the symbol macro
derivative's 48,579 against 48,497. The trials are given in the run record
"Layouts on the mended ring node" (relayout_ihp_1).

rsdec's flow is unchanged, and its layout serves both grades as before. The
compact derivative's flow differs from release 1.5's in two settings.

- Global routing holds back 50% of Metal2 and 35% of Metal3 over the core,
  where rsdec holds back 60% and 45% (section 13.4).
- The register trees take no delay cell. The layout's register tree
  reaches the memories' least advance of 0.80 ns at slow without it, and
  with it the memories of one trial ran 1.53 to 1.65 ns ahead of the
  registers, over the derivative's greatest advance of 1.47 ns (section 8.5).

The clock root separation of section 8.4 also takes up to eight rounds, and
from the fifth round moves the other root of a clash, first by half a strap
pitch to either side, since legalisation can push a root back out of a full
row four times over. Trial compact_r2 of the run record needed it.

The symbol macro derivative's flow differs from release 1.6's in two
settings.

- A sg13g2_buf_2 stands ahead of the register tree delay cell
  (``register_delay_cells``), so that the delay cell drives the tree's first
  buffer. Every register's clock comes about 0.11 ns later than with the
  delay cell alone, the symbol memory runs 2.105 ns ahead of the registers
  at slow, within 2.04 to 2.50 ns (section 14.2), and the node memories 1.87
  to 1.91 ns. With the delay cell alone the register tree of release 1.7
  came out 0.11 ns shallower than release 1.6's, the advance was 1.996 ns,
  and the read path kept +0.96 ns. The later register clock is trial A2 of
  section 14.3 at half its delay: each register to node memory path loses
  it, and a chip sees each port arc move with it (Lastovo-RSD Integration
  Notes, section 16).
- The ECO stage runs the full setup repair (``eco_setup_few_cells`` off).
  The routed block keeps only +0.33 ns before it, on port buffers and
  repeaters of size 1 that drive long wires and on the paths from
  ``in_chan`` into ``u_input.head``, whose logic the placer spreads between
  the core's middle and the pins at the east end. Changing a few cells at a
  time stopped at +0.86 to +0.88 ns; the full repair inserts 878 buffers
  and resizes 325 cells, and reaches +1.045 ns.

The cell target of the symbol macro derivative is the compact derivative's
count and area plus what the symbol store adds at synthesis (section 14.6).
On the netlists of release 1.7 the store adds 46 cells fewer and 1,330 um2
more of standard cells, so the target is 59,818 cells and 1,056,186 um2 of
cells against the compact derivative's layout of 59,864 cells and
1,054,856 um2. The flow's figures of each layout are given in the following
table.

=================================== ================ ================ ================
Item                                rsdec            rsdec_compact    rsdec_sym1024
=================================== ================ ================ ================
Cells                               59,803           59,864           60,178
Cell area                           1,053,089 um2    1,054,856 um2    1,060,188 um2
Setup at slow, functional           +0.629 ns at     +1.073 ns        +1.045 ns
                                    150 MHz
Hold at fast                        +0.073 ns        +0.105 ns        +0.084 ns
core_clk register arrival, slow,    2.271, 2.398,    2.096, 2.240,    2.622, 2.733,
least, mean, greatest               2.505 ns         2.372 ns         2.815 ns
Memory advance at slow              1.22 to 1.35 ns  1.06 to 1.13 ns  1.87 to 1.91 ns,
                                                                      symbol 2.105 ns
=================================== ================ ================ ================

The symbol macro derivative misses its cell target by 360 cells (0.6%) and
4,002 um2 of cell area (0.4%), the buffers of the ECO stage's full repair.
With the few-cells repair the layout met the target (59,300 cells) and kept
+0.882 ns; with release 1.6's settings it kept +0.856 ns at an advance of
1.996 ns. Of the two bounds the release keeps setup and the advance, and
lists the cell count. Sign-off gives the layout +1.043 ns of setup at slow,
+0.084 ns of hold at fast and 32.17 mW (run signoff_ihp_13).
