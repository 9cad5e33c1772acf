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
symbols, with ``out_fail`` high on every byte. A codeword of a disabled channel
is output as its hard symbols with ``out_fail`` low, and it leaves the counters
unchanged. The corrected-symbol count of a codeword is the number of output
bytes that differ from the hard symbol, which is 0 for a failed or disabled
codeword and at most 12 otherwise.

3 Pipeline
==========

3.1 Stages
----------

The decoder is a four-stage codeword pipeline. Four codewords are in flight,
one in each stage, each with its own symbol buffer. Each stage works on one
codeword at a time and hands its result to the next through a double buffer.
The stages and their busy time per codeword are given in the following table.

===== ========================================= =============================================== ===================
Stage Units                                     Work per codeword                               Busy cycles
===== ========================================= =============================================== ===================
1     ``rsdec_input``                           writes n symbols to the buffer, keeps the       n
                                                list, accumulates the syndromes
2     ``rsdec_reenc``, ``rsdec_interp``         Lambda, Omega, transformed points, 12 common    at most 190
                                                points, 30 tree nodes
3     ``rsdec_search``, N_EVAL x ``rsdec_eval`` degree test, loads, scan of every position,     n, loads overlapped
                                                choice of the candidate
4     ``rsdec_output``                          buffer reads, corrections, output stream,       n
                                                counter update
===== ========================================= =============================================== ===================

Every stage hands over without an idle cycle, so that a sustained stream of
codewords with n of 190 or more never stalls the input. GF(2^8) arithmetic is in ``gf_mul``,
``gf_inv`` and ``gf_square``. The register ring node (``rsdec_ring``, ring
domain) and the register file (``rsdec_regs``, core domain) sit beside the
pipeline.

3.2 Stage 2
-----------

The re-encoder computes Lambda and Omega, then one transformed point every two
cycles. It starts the interpolation as soon as the first common point is
ready. The 12 common points run in a register loop and do not use the node
memory. The root is then written to the node memory, and each of the 30 tree
nodes is a separate pass that reads its parent and writes the child.

The stage time is set mainly by the tree. A level cannot start before its
parents are written, and the passes share the node memory's single port. Each
pass takes one read and one write cycle of the port, so passes can start every
2 cycles at most. When the evaluation products of cycle 2 and the update
products of cycle 4 share their multipliers, passes start at least 3 cycles
apart, so that cycle 2 of one pass never meets cycle 4 of the one before. The
two choices are given in the following table. Either keeps stage 2 at or
under 190 cycles, the bound on which the throughput rests. The choice is made
with N_EVAL at the first synthesis (section 9).

================================ ==================== ============= ===========
Engine multipliers               Pass spacing         Engine cells  Stage 2
================================ ==================== ============= ===========
Shared by evaluation and update  3 cycles or more     about 12,000  about 170
Separate                         2 cycles             about 16,000  about 140
================================ ==================== ============= ===========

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
on the node memory interface with this count.

3.4 Symbol buffers and handover
-------------------------------

Buffers are taken in strict rotation 0, 1, 2, 3 by complete codewords, and a
dropped codeword reuses its buffer. The address of a symbol is its arrival
index, 0 for the first symbol and n-1 for the last. A buffer is held from its
codeword's first write to its last read, which at full rate is more than four
codeword times (about 830 cycles at n = 204). Stage 1 therefore writes
codeword k+4 through port A into the buffer that stage 4 is still reading for
codeword k through port B, always behind stage 4's read address.

Stage 4 publishes, for each buffer, how many symbols of its current codeword
it has read (256 when the buffer is released). Stage 1 writes address a of
buffer b only when a is below that count, and ``in_ready`` falls otherwise.
A write never meets a read of the same address in one cycle.

The engine writes one bank of the node memory while root search loads from
the other. After the last leaf write of a codeword it marks the bank full and
presents the codeword's search descriptor. Root search releases the bank once
it has loaded its candidates, and the engine does not write that bank again
before the release.

3.5 Throughput
--------------

A stream of one channel length n is decoded at one codeword per max(n, T2)
cycles, where T2 is the stage 2 time and at most 190 cycles. Stages 1, 3 and 4
each take n cycles, and stage 2 takes T2 whatever the length, because the
re-encoding works on the 16 positions of U alone. At n = 204 this is one
codeword every 204 cycles, 137 million symbols per second or about 1.1 Gb/s.
Below n = 190 the codeword rate is set by stage 2, and the symbol rate falls in
proportion to n. The rates at each length are given in the Lastovo-RSD
Interface, section 4.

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
     - valid/ready
     - x, y_hard, y_second, tree flag, last flag, the 12 common points
       (entries 4 to 15) first, then the 4 tree points (entries 0 to 3)
   * - Codeword information, re-encoder to engine
     - stable from the first point to the transfer of the last
     - channel, length, enable, buffer, tree positions, reliabilities and
       y_second, positions of U with y_hard, Lambda_x coefficients 0 to 15
   * - Node memory port, engine
     - single port, one-cycle read
     - enable, write, address (bit 5 bank, bits 4:0 node), 384-bit data
   * - Node reads, root search to engine
     - request and same-cycle grant, the engine wins
     - address, read data from the capture registers in the cycle after the
       grant
   * - Bank handover, engine and root search
     - bank-full levels, one-cycle release pulses
     - search descriptor of the selected bank, which is the codeword
       information and one bit per leaf that is set when the leaf chose Q1
   * - Result descriptor, root search to output stage
     - valid/ready
     - channel, length, enable, buffer, fail, t, tree positions, root count
       (0 to 8), 8 root positions and 8 error values
   * - Symbol buffer reads, output stage from port B
     - one-cycle read
     - buffer select, address, {second, hard}
   * - Count update, output stage to register file
     - one-cycle pulse at the last byte of a codeword
     - channel, corrected count (0 to 12), failed flag
   * - Channel settings, register file to input stage
     - level
     - length and enable of each of the 16 channels
   * - Register transfer, ring node and register file
     - four-phase request and acknowledge across the clock domains
     - The ring side holds the command, an 8-bit address and 16-bit write
       data, and the core side 16-bit read data and a 2-bit status, all with
       no reset. The core reset state also crosses into the ring domain.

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

Both the engine and the root search use the single port. A fixed-priority
arbiter gives the engine the port, and root search loads wait. At full rate
the loads fall between the last leaf write of one codeword and the first tree
access of the next, a window of about 100 cycles in which the engine does not
use the port. Root search reads at most 16 leaves per codeword, in rank order,
and stops when N_EVAL candidates have passed the degree test.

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
names are used by the constraints and the sign-off configuration.

=================== ============ ========================================== =================
Item                Name         Value                                      Uncertainty
=================== ============ ========================================== =================
Core clock          core_clk     7.30 ns in ``func``, 50 ns in ``shift``    0.22 ns setup
Ring clock          ring_clk     40 ns in ``func``, 50 ns in ``shift``,     1.2 ns setup
                                 asynchronous to core_clk
Hold uncertainty                                                            0.05 ns
Functional mode     func         ``test_mode`` = 0
Scan shift mode     shift        ``scan_en`` = 1 and ``test_mode`` = 1 by
                                 case analysis
=================== ============ ========================================== =================

Each clock port drives a root buffer (``rsdec_clock_buf``). The sky130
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
side therefore never changes data that the other side is sampling. After its
own reset the ring node waits for the synchronized acknowledge to be low before
it raises a request.

The core reset synchronizer's output reaches the ring domain through another
``rsdec_sync``. While it is set, the node answers a request at once with the
"core in reset" status and raises no request. If it sets while a request is
high, the node drops the request, waits for the acknowledge to fall, and
answers with that status. The crossing paths are bounded to one core period
with a maximum delay and no hold check, and the held data are stable for the
two cycles of the request synchronizer before the core samples them.

7 Scan and clock gating
=======================

Scan is full, with 8 chains stitched by location after the first global
placement. Chains 0 to 6 hold the core_clk flops and chain 7 the ring_clk
flops, so no chain crosses a domain and no lockup latch is needed. No chain
ends on a synchronizer's first stage. The scan ports are declared in the RTL,
and the outputs are tied low until stitching. About 7,500 scan flops give
chains of about 1,040 flops on the core clock, shifted at 20 MHz.

Wide register groups with a common load enable are clocked through
``rsdec_clock_gate``: the descriptor registers, the evaluator shadow sets and
the search descriptors. Every clock gate is a latch-based gate whose test
enable is driven by ``scan_en``.

8 Floorplan
===========

8.1 Outline
-----------

The outline is 4:1, with the long edges running east and west, between the
deinterleaver to the north and the transport-stream demultiplexer to the
south. Its size follows from the cell and macro area at a starting utilization
of 52%, as given in the following table. The first synthesis replaces the cell
estimate, and the outline is fixed at RTL freeze.

=================================== ============== ===================================================
Item                                Value          Derivation
=================================== ============== ===================================================
Scan flops                          0.48 mm2       7,500 x 63.5 um2 (sg13g2_sdfrbpq_1)
Other cells                         0.26 mm2       23,500 at about 11 um2
Node macros                         0.30 mm2       6 x 784.48 x 64.36 um
Symbol macros                       0.23 mm2       4 x 419.95 x 136.97 um
Core area                           2.44 mm2       (0.74 + 0.53) / 0.52
Core                                3,130 x 783 um 4:1 from 2.44 mm2, rounded up to the placement grid
=================================== ============== ===================================================

8.2 Macro placement
-------------------

The six node macros are 784 x 64 um strips with every pin on one long edge,
and they block Metal1 to Metal4. They stand in two rows along the north and
south core edges, three to a row from the west edge, which takes 2,353 um of
the length. The north row is unrotated and the south row is mirrored (R0 and
MX), so that all pins face the central band. The band between the rows is
783 - 2 x 64.36 = 654 um high.

The engine is laid out as six slices, each under the pins of its own macro,
holding the capture, evaluation and update registers of that macro's 64 bits.
The reduction spine, the discrepancy fan-out, the point preparation stage and
the interpolation control run along the middle of the band. Cycle 3 of the
node update carries the reduction along the 2.35 mm band, and is estimated at
about 5.2 ns of the 7.08 ns left after uncertainty. The re-encoder and the
root search evaluators sit in the band's east part, where the leaf data and
the transformed points meet. Over the strips only Metal5 is free for
signals, and no signal route needs to cross them.

The remaining 777 um at the east end hold a corridor and the symbol column.
The four symbol macros (420 x 137 um) form a column at the east edge. From
north to south they are a macro in R0, a channel, a macro in R0, a channel, a
macro in MX, a channel and a macro in MX, so that every pin edge faces a
channel of 40 um that opens west toward the corridor. The middle channel
serves two macros. The column is 4 x 137 + 3 x 40 = 668 um high, which leaves
about 115 um of the core height.

The corridor between the node rows and the symbol column is about 357 um wide.
It holds the input stage under the input pins on the north edge and the output
stage over the output pins on the south edge. The register file sits beside
the corridor, and the ring node next to it, so that the crossing wires stay
well inside one core period. Macro orientation is R0 or MX only.

8.3 Pins
--------

The pins are placed on the edges given in the following table.

========= =========================================================== =====
Edge      Ports                                                       Pins
========= =========================================================== =====
North     input stream, over the corridor                             30
South     output stream, under the corridor                           17
West      clocks, resets, ring input, ``scan_en``, ``test_mode``,     23
          ``scan_in``
East      ring output, ``scan_out``                                   17
========= =========================================================== =====

8.4 Power grid
--------------

Signals use Metal1 to Metal5. The block grid has Metal1 rails, Metal5 straps
running east and west, and TopMetal1 straps running north and south, which are
the block's supply pins. Metal5 straps cross every macro to reach its Metal4
supply pins. TopMetal2 belongs to the chip and holds no shape of this block, so
the TopMetal2 spacing rule of the kit (TM2.bR) has nothing to measure here. The
static IR drop is at most 2% on each rail, and this is the block's share of
the chip's budget.

8.5 Memory timing
-----------------

Read timing sets the placement around the macros. The IHP macros give read
data 5.1 to 5.4 ns after the clock at the slow corner. The margin left for the
wire to the first register is derived in the following table.

=========================================== ==========
Item                                        ns
=========================================== ==========
Core clock period                           7.30
Setup uncertainty                           -0.22
Clock to read data, 5.4 ns with 5% OCV      -5.67
Setup of the capturing scan flop            -0.20
Margin for the wire                         about 1.2
=========================================== ==========

The macro drives its pin without a buffer, so the margin allows only a short
wire. Every read data bit is therefore captured by a register within about
100 um of its pin, in the rows under the macro.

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

The advance adds to the read margin. It is bounded above by the hold of the read
data at the capture registers, where the fastest read (about 1.8 ns at the
fast corner) allows about 1.5 ns. The write side has several nanoseconds of
setup to spare. The clock tree is built to this window, and the run records
report each macro's advance at both corners.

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

The input stream crosses only from the north pins to the input stage in the
corridor below them, and the output stream from the output stage to the south
pins, a few hundred micrometres each. The ring input runs about 2.4 mm from the
west edge to the ring node, which the 20.8 ns budget covers with repeaters.
Scan ports are given 40% of their clock's period outside the block.

9 Size
======

The only size setting is ``N_EVAL`` in rtl/rsdec_pkg.sv, the number of
evaluators (planned 4, accepted 2 to 6). The codeword rate holds at any count,
because the evaluators take the candidates that pass the degree test, most
reliable first, and the rest are not evaluated. A smaller count can only fail
more codewords. The test vectors are generated for each count.

The first synthesis sets ``N_EVAL`` and the multiplier choice of section 3.2
for both kits, to bring the placed count nearest the estimate of 31,000 cells.
Every unit and macro is at full size from that synthesis. The planned cells by
unit at ``N_EVAL`` = 4 are given in the following table, and the figures of the
first synthesis run, recorded with the runs, fill its last column.

================================================= =========== ========================================
Unit                                              Planned     First synthesis
================================================= =========== ========================================
Input stage                                       2,500       to be filled from the first synthesis run
Re-encoder                                        4,000       to be filled from the first synthesis run
Interpolation engine (shared multipliers)         12,000      to be filled from the first synthesis run
Root search (about 1,800 per evaluator, shared    8,000       to be filled from the first synthesis run
units)
Correction and output                             1,200       to be filled from the first synthesis run
Ring node, register file and crossings            2,500       to be filled from the first synthesis run
Control, wrappers and clock gates                 800         to be filled from the first synthesis run
Total                                             31,000      to be filled from the first synthesis run
================================================= =========== ========================================

10 Verification
===============

10.1 Reference model
--------------------

The reference model (Python, in model/) decodes a codeword stream as the
hardware does, bit for bit, following section 2. It is checked against an
independent Chase decoder that runs bounded-distance decoding on each test
vector. The cases include 8 errors in R with U correct, 8 errors split between
U and R, 9 to 12 errors helped by second choices, and errors at common points
and tree positions.

10.2 Test vectors
-----------------

The model's generator writes the vector files of tests/cases from fixed seeds.
One file is written for each codeword set and each ``N_EVAL`` from 2 to 6,
and the testbench picks the file of the count in rtl/rsdec_pkg.sv. The unit
files hold the re-encoder, interpolation and root search records. Every record
layout is given in Decoder test vectors, sections 2 to 6. The codeword sets
are given in the following table.

=========== ===========================================================================
Set         Contents
=========== ===========================================================================
errors      n = 204: no error, 1 to 8 errors, errors at common points and tree
            positions, 8 errors in R, 8 errors split between U and R, 9 to 12
            errors helped by second choices, uncorrectable words, equal reliabilities
lengths     n = 17, 18, 100, 188, 204, 254 and 255
workload    at least 72 codewords of n = 204 from a realistic soft channel
=========== ===========================================================================

The testbench chooses channels, enables, start and end flags and timing
itself. A disabled channel's expected output is the hard symbol with
``out_fail`` low.

10.3 Unit benches
-----------------

Each pipeline unit has a bench driven by the unit records. The engine's bench
prints the worst node update count over a full tree and the stage 2 cycle
count. The input stage bench covers the list's tie rule and the framing rules,
and the ring node bench covers every frame and status of the Lastovo-RSD
Interface, section 5.

10.4 Top-level testbench
------------------------

The self-checking top-level testbench is written from this specification and
the Lastovo-RSD Interface by someone other than the RTL's author. It compares
every output transfer with the vector files and checks the registers through
the ring. Its runs are given in the following table, and together they stay
under 40 seconds.

================= ==========================================================================
Run               Checks
================= ==========================================================================
errors            the errors set on all channels, with disabled channels
lengths           the lengths set, with each length set through the ring
workload          throughput figure and power activity (section 10.5)
backpressure      random ``out_ready`` and input gaps, with an assertion that no unread
                  symbol is overwritten
framing           early and late ``in_end``, ``in_start`` inside a codeword, a core reset
                  in mid-codeword followed by the rest of that codeword
registers         register map, statuses, malformed frames, forwarding, response time,
                  and writes in each cycle around a codeword's ``in_start``
core reset        core reset in mid-traffic, a ring access in each cycle of the handshake
                  and in the first ring cycle after release
ring reset        ring reset in mid-frame and in each core cycle of a transfer, release in
                  each byte of a frame that carries 0x5A as data
resets            both resets at their minimum length, alone and together, from a random
                  start state and at random phases
trace             fixed clock phases for the trace comparison (section 10.6)
================= ==========================================================================

The concurrent assertion of the node update bound fires in every run.

10.5 Throughput figure
----------------------

The workload run sends at least 64 codewords of 204 symbols back to back with
``out_ready`` high. It measures the input and the output separately. The
input figure is the number of cycles from the first accepted ``in_start`` to
the last accepted ``in_end``, plus one, divided by the number of codewords.
The output figure is the number of cycles from the first ``out_start``
transfer to the last, divided by the number of codeword intervals between
them. The bench prints the larger of the two as
``FIGURE cycles_per_codeword``, and the specification's limit is 204.

10.6 Trace comparison
---------------------

The trace comparison runs the same bench on the sky130 synthesized netlist
and the IHP routed netlist and compares every port, cycle for cycle. Its run
sets ``ring_clk`` to 5.5 core periods, with edges at least 1.8 ns from core
edges, and releases both resets in the middle of a core_clk cycle. A crossing
or a reset release near an edge can resolve a cycle apart on two netlists
whose clock insertion differs. Random-phase reset and crossing tests are
checked against the specification instead. The comparison is seen to fail once
on a netlist with a deliberate one-cycle change.

10.7 Sign-off
-------------

There is one hardened level, ``rsdec``, flat on IHP. The sky130 reference has
its own sign-off configuration, synthesized at 85 MHz and never laid out. Both
include the locked limits of their names. Timing figures of the sky130
reference rest on typical-only SRAM models and are estimates.

The project's own checks cover what the sign-off command does not measure: a
scan shift simulation through every chain, a short four-state simulation in
which no control output is unknown after reset, the report of each macro's
clock advance, and a check in CI that holds the placed design to the
floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers). Timing across a hierarchy does not
apply, because the block is flat. The design review and the state of each of
its findings are given in the Lastovo-RSD Design Review.
