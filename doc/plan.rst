=====================
mimodet specification
=====================

mimodet detects the symbols of a 4x4 MIMO link with 16-QAM or 64-QAM on every layer. It is
hardened as one flat ASAP7 macro, top module and level ``mimodet``, that runs at 1.35 GHz at the
slow corner (SS, 0.63 V, 100 C). For every pair of subcarriers it takes a channel matrix and
computes a sorted QR decomposition of the noise-extended channel. Each received vector is then
rotated by Q, given a linear MMSE estimate by back-substitution, and decided as the nearest of 60
candidate vectors. The algorithm is the one of "A Highly Parallelized MIMO Detector for
Vector-Based Reconfigurable Architectures" (sections III-A to III-C), with the layer order below.

The reference model (``model/mimodet_model.py``) is bit-exact. It defines every word length,
rounding and tie rule, and the RTL must match it in every bit. The ports, beat formats and stream
rules are in the interface specification (``interface.rst``).


Data flow
=========

::

   chan_* --> ingest --> channel buffer (3 SRAM) --> qr (sorted QR, 120 cycles a matrix)
                                                        |
                                                        v
                                       bank A / bank B (7 + 7 SRAM, ping-pong)
                                                        |
   vec_* --> vector FIFO (1 SRAM) --> rotate --> backsub --> expand --> lanes --> minsearch --> decout --> dec_*

- Work comes in chunks of up to 512 subcarriers, so up to 256 matrices. A chunk takes 13 received
  vectors per subcarrier, one for each data symbol of a slot, in the order symbol 0 subcarriers 0
  to L-1, then symbol 1, and so on. Subcarrier n uses matrix n/2 (rounded down).
- qr fills one bank with a chunk's Q, R and diagonal reciprocals while detection reads the other.
  The banks swap when both sides have finished their chunk.
- Detection issues one vector every P = 60/LANES cycles. Each lane evaluates P of the 60
  candidates, one a cycle.

LANES is the sizing parameter of the top. It may be 4, 5, 6, 10 or 12 (P = 15, 12, 10, 6 or 5).
It is 10 until the first synthesis and is then set to the value whose netlist comes nearest to
82,000 cells.

============================  =========  ========
Sizing                        planned    built
============================  =========  ========
LANES                         10         10
standard cells                82,000     100,719
standard-cell area (um2)      12,000     14,756
============================  =========  ========

The planned 82,000 cells were an estimate. Release 1.2 has 100,719 standard cells after the area
recovery (run record Area recovery, which gives what limits each unit), and the block's size is
taken as that from release 1.2 on. The sign-off ceiling stays at 164,000.

The modem places four copies in a row. Eight 100 MHz carriers at 30 kHz spacing have 8 x 3276
subcarriers, and a 0.5 ms slot carries 13 data symbols, so the row must detect 681 M vectors/s, or
170 M/s per copy. At 10 lanes a copy detects 1.35 GHz / 6 = 225 M vectors/s, a load of 76%. The
same copy needs 6.6 M matrices/s from qr, which delivers 11.25 M/s at 120 cycles a matrix.


Detection
=========

Layer order
-----------

At each of its four steps qr picks the remaining column of [H; sigma I] with the largest norm (the
extended norm). Layer 1 is therefore the strongest and layer 4 the weakest. Detection starts from
the weakest layer and gives it the widest expansion:

==============  ===================  ===========================================================
Layer           Points kept          How they are found
==============  ===================  ===========================================================
4 (weakest)     5                    nearest points to its MMSE estimate
3               4                    nearest points to its MMSE estimate
2               3                    nearest points to its MMSE estimate
1 (strongest)   1 per candidate      successive partial expansion against multiples of r11
==============  ===================  ===========================================================

This gives 5 x 4 x 3 = 60 candidates. Candidate c = 12 i4 + 3 i3 + i2, where i_k ranks the point
on layer k (0 is the nearest).

For each candidate the strongest layer is found by successive partial expansion. The value
z = y~1 - r12 x2 - r13 x3 - r14 x4 is compared, per real and imaginary part, with the boundaries
b r11 for b = 0, +-2, +-4, +-6 (b = 0, +-2 for 16-QAM). The level is the odd level between two
boundaries, -M + 2 times the number of boundaries at or below z, so it is clamped to +-M (M = 7 or
3). There is no divide.

The paper sorts its layers so that the weakest stream becomes layer 1, and applies successive
partial expansion to that layer ("A Highly Parallelized MIMO Detector for Vector-Based
Reconfigurable Architectures", section III-C, subsections 1 and 2). This design sorts the other way
and applies it to the strongest layer, because the requirements ask for it. The slice of the
strongest layer is also the most reliable single decision, while the weakest layer, detected first,
gets the five-point expansion where an error would otherwise propagate to every other layer. The
sort key differs as well. The paper ranks layers by the post-detection SNR of its equation (10),
and this design ranks by the extended column norm during the QR, which needs no matrix inverse.

Ties
----

One total order settles every tie:

- QR pivot: equal extended norms pick the lower original column.
- Nearest points: in each dimension the levels rank by distance to the estimate, the lower level
  first on a tie. Points rank by squared distance, then lower real level, then lower imaginary
  level. Only a point (a_i, b_j) with i j <= K (ranks from 1) can be among the K nearest, because
  every point of lower or equal rank in both dimensions precedes it. The search therefore covers
  at most 5, 8 and 10 points for K = 3, 4 and 5.
- Slicer: a value on a boundary takes the upper level.
- Minimum: equal distances pick the lower candidate index, in the lane tree and in the running
  minimum.
- Rescale: round half up.


Arithmetic
==========

Constellation levels are the odd integers. H, y and the noise variance are scaled to that unit, so
that y = H x + n holds with x at the levels. The noise variance field carries N0/Es in H units
squared, as the interface specification states.

A rescale by s bits is rhu(v, s) = (v + 2^(s-1)) >> s with an arithmetic shift. It rounds a tie
towards plus infinity, so -2.5 becomes -2. Square roots and the reciprocal are not rescales, and
they round down. A complex product is summed in full (ac - bd) and rounded once per part. sat_w
clips to the signed range of w bits.

Word lengths
------------

=======================  ======  =======  ============================================================
Quantity                 Bits    LSB      Why the width is enough
=======================  ======  =======  ============================================================
H (re, im)               12 s    2^-9     input, gains below 4
y (re, im)               12 s    2^-4     input, samples below 128
noise variance n0        24 u    2^-18    input, below 64
sigma = isqrt(n0)        12 u    2^-9     square root of 24 bits
QR working column        20 s    2^-13    a column norm is at most sqrt(4 x 32 + 64) = 13.9, below
                                          2^17 LSB, and a projection never lengthens a column, so the
                                          spare bits only absorb rounding
column norm n            34 u    2^-26    at most 192, below 2^34 LSB
Q1                       16 s    2^-14    entries of a unit vector
R                        16 s    2^-10    bounded by the column norm, below 2^14 LSB. r_kk is at most
                                          14,187, so its clamp at 2^15 - 1 never acts
reciprocal inv_k         24 u    2^-20    exact for column lengths above 1/16 (n above 2^18 LSB),
                                          saturated at and below, where the layer's estimate shrinks
rotated vector y~        20 s    2^-10    no larger than the norm of y, at most 362, below 2^19 LSB
back-substitution t      22 s    2^-10    at most 2^19 + 2 x 2^19 for any 16-bit R and clamped estimate
MMSE estimate            13 s    2^-8     clamped to +-(M+1), so at most 2048
r x level (p12, p22)     20 s    2^-10    at most 2 x 2^15 x 7, below 2^19
s1, s2, z and residuals  22 s    2^-10    at most 2^19 + 3 x 7 x 2^16, below 2^21
residual for squaring    12 s    2^-5     the least width at which clipping never changes a distance:
                                          a part of 1024 or more saturates the distance by itself,
                                          while 11 bits would clip 1500 to 1023 and 1023^2 < 2^20 - 1
squared distance         20 u    2^-10    saturating at 2^20 - 1 (1024 level units squared)
=======================  ======  =======  ============================================================

The model keeps s1, s2, z, t and the residuals unsaturated. The widths above hold them exactly for
any 16-bit R and 20-bit y~, so the RTL needs no saturation there either.

Steps
-----

Model function names are given in parentheses.

- sigma = isqrt(n0). Column j starts as H column j shifted left by 4, over a lower half that holds
  sigma shifted left by 4 in row 4 + j and zero elsewhere.
- QR step k (``sorted_qr``): the exact norms n of the remaining columns, the pivot as in Ties, then
  r_kk = min(isqrt(n >> 6), 2^15 - 1), which is floor(sqrt(n/64)), and inv_k = the largest v below
  2^24 with v^2 n <= 2^66 (2^24 - 1 for n = 0).
- q = sat_16(rhu(a inv_k, 19)) on all eight rows. Only rows 0 to 3 (Q1) are stored.
- For each remaining column: p = sat_20(rhu(q^H a, 14)) at the working LSB, the stored
  r = sat_16(rhu(p, 3)), and a = sat_20(a - rhu(q p, 14)) per entry. Note that r is rounded
  twice, which is not the same as one rescale by 17 bits.
- Rotation (``rotate``): y~_k = sat_20(rhu(q_k^H y, 8)).
- Back-substitution (``back_substitute``): x4 = est(y~4, inv4), t3 = y~3 - rhu(r34 x4, 8),
  x3 = est(t3, inv3), t2 = y~2 - rhu(r23 x3, 8) - rhu(r24 x4, 8), x2 = est(t2, inv2), where
  est(t, v) clamps rhu(t v, 22) to +-256 (M+1) per part.
- Expansion (``expand``): the nearest points p2, p3, p4, then e4 = y~4 - r44 p4,
  e3 = y~3 - r33 p3 - r34 p4, d34 = min(2^20 - 1, sq(e3) + sq(e4)), s2 = y~2 - r23 p3 - r24 p4 and
  s1 = y~1 - r13 p3 - r14 p4, for every (i3, i4). Products of R and a level are exact.
- Lane (``candidate``): z = s1 - r12 p2, e2 = s2 - r22 p2, x1 = slice(z), e1 = z - r11 x1, and the
  distance min(2^20 - 1, d34 + sq(e2) + sq(e1)).

The hardware splits the expansion between ``expand`` and the lanes. expand sends per-point terms
only: B14 = y~1 - r14 p4, B24 = y~2 - r24 p4 and B34 = y~3 - r34 p4 for each layer-4 point, r13 p3,
r23 p3 and r33 p3 for each layer-3 point, sq(e4) for each layer-4 point, and r12 p2 and r22 p2 for
each layer-2 point. A lane forms s1 = B14 - r13 p3, s2 = B24 - r23 p3, e3 = B34 - r33 p3 and d34
for the pair of each of its own candidates. The sums are the model's, term for term, so the split
changes no bit. Because a lane's candidates are fixed (lane l takes candidates l P to l P + P - 1),
every selection from expand's terms is fixed at elaboration, and no lane carries a run-time
selection over all 20 pairs.
- sq(e) = sat_12(rhu(Re e, 5))^2 + sat_12(rhu(Im e, 5))^2.

Every term of a distance is non-negative, so saturating each partial sum at 20 bits gives the same
result as saturating the total.


Units
=====

================  ==============  ==================================================================
Instance          Module          Function
================  ==============  ==================================================================
u_reset_sync      reset_sync      two synchroniser flops, bypassed in test_mode
u_ctrl            ctrl            chain registers, lock-up latches u_lockup_0 to 7, chunk sequencing,
                                  issue, bank swap
u_ingest          ingest          channel stream, configuration, sigma, matrix assembly
u_chanbuf         chanbuf         channel buffer, u_ram_0 to u_ram_2
u_qr              qr              sorted QR, a matrix every 119 cycles, behind its own clock gate
u_bank            bank            u_ram_a0 to a6 (bank A), u_ram_b0 to b6 (bank B), bank select,
                                  read registers
u_vecfifo         vecfifo         vector FIFO, u_ram and its write stage
u_rotate          rotate          y~ = Q1^H y
u_backsub         backsub         x4, then x3, then x2
u_expand          expand          nearest points, per-point terms, broadcast register
u_select          lane_select     the bundle words of each step, chosen once for every group of
                                  lanes that takes the same entries (pattern_select)
g_lane[i].u_lane  candidate_lane  one candidate a cycle, each lane behind its own clock gate
u_minsearch       minsearch       compare-select tree across the lanes, running minimum
u_decout          decout          antenna order, output queue, status beats
================  ==============  ==================================================================

Every detection unit is a fixed-latency pipeline that takes at most one input every P cycles and
holds its outputs until its next result. It exposes its latency as the localparam ``LATENCY``.
Because inputs are at least P cycles apart, a unit may read an input over several cycles instead
of copying it: rotate reads each layer's Q column from the bank's read register, which holds for
the vector's P cycles, and backsub reads y~, R and the reciprocals from the held outputs of rotate
and the bank in its cycles 0 to 4.
The wrappers are ``sram_256x128`` (macro instance ``u_macro``, clock gated by its access enable),
``clock_gate`` (ICGx1_ASAP7_75t_L, with SE tied to scan_en) and ``reset_sync``.

Inside the block a level L travels as the 3-bit index (L + 7)/2 for both modulations, with the
real index in the low three bits of a 6-bit point. The decision beat uses a different index and
the opposite order (interface specification, Decision stream).


Memories
========

All 18 memories are ``fakeram_256x128`` (256 words of 128 bits, 16.72 x 84.0 um, pins on one long
edge on M4, typical-only Liberty with 218 ps clock to output and 50 ps setup and hold). Timing
figures that rest on this view are estimates. Every SRAM output is registered directly, and every
SRAM clock is gated by its access enable, because the kit's view charges clock energy on every
edge. A macro whose clock is gated keeps its output, so the bank's read registers copy the read
bank's macros in every cycle without a hold multiplexer. The read bank is never written.

===============  ======  ===========================  ============================================
Memory           Macros  Word                         Access
===============  ======  ===========================  ============================================
channel buffer   3       one matrix, 16 x 24 bits     each macro written once per matrix, one read
                                                      per matrix
bank A, bank B   7 each  one matrix, words 0 to 6     qr writes one bank, detection reads the other
vector FIFO      1       one 96-bit vector            at most one write a cycle into the stage, one
                                                      read every P cycles
===============  ======  ===========================  ============================================

The fakeram has no write mask and a matrix takes two 192-bit beats, so each channel buffer macro
is written once per matrix: beat 1 bits [127:0] to u_ram_0, beat 1 bits [191:128] held and written
with beat 2 bits [63:0] to u_ram_1, and beat 2 bits [191:64] to u_ram_2. Matrix m of the open
chunk sits at address m.

A bank holds matrix m of its chunk at address m in all seven macros:

====  ====================================================================================
Word  Content (layer k+1 is index k, and a complex R entry has re in its low 16 bits)
====  ====================================================================================
0-3   word k is Q1 column of layer k+1: [32i+15:32i] re q(i,k), [32i+31:32i+16] im q(i,k),
      receive row i = 0 to 3
4     [15:0] r11, [31:16] r22, [47:32] r33, [63:48] r44, [95:64] r12, [127:96] r13
5     [31:0] r14, [63:32] r23, [95:64] r24, [127:96] r34
6     [23:0] inv1, [47:24] inv2, [71:48] inv3, [95:72] inv4, [97+2k:96+2k] perm[k] (the
      antenna of layer k+1), [127:104] zero
====  ====================================================================================

A chunk's descriptor (modulation, length, chunk index and status flags) does not fit in these
words. It is held in a register beside each bank.


Sequencing
==========

Ingest and qr
-------------

Ingest frames the channel stream by count, as the interface specification describes, and writes
each matrix to the channel buffer. It keeps the open chunk's descriptor. qr reads one matrix,
decomposes it and writes its seven words to the bank it is filling. When it
writes the chunk's last matrix, every channel-side flag of the chunk is final, and qr copies the
descriptor into that bank's register. A chunk of length zero passes through qr at once.

A configuration beat applies only to later matrices. After accepting a configuration beat that
opens a chunk, ingest accepts nothing more until qr has finished every earlier matrix. The channel
buffer therefore holds the matrices of one configuration at a time, and modulation, length, chunk
index and flags travel with the chunk from ingest through the bank to the status beat. The channel
stream then waits at each chunk boundary until qr has drained. This costs no throughput, because
qr and the bank swap, not the channel stream, set the pace of the matrices.

Bank swap and issue
-------------------

The banks swap in the cycle after both qr has finished chunk k+1 and detection has issued the last
vector of chunk k, whichever comes last. At the start there is no chunk k, so the first swap
follows qr alone.

Detection issues a vector when all of these hold:

- at least P cycles have passed since the previous issue,
- the FIFO holds a vector and the detection bank holds its chunk,
- the output queue has more free entries than beats in flight plus one (Output queue and status
  beats),
- the registered stall is low.

The FIFO read and the bank read of words 0 to 3 of matrix n/2 happen in the issue cycle, and
both arrive registered at rotate two cycles later. Words 5 and 6 (R entries, reciprocals and the
permutation) are read 6 cycles later and word 4 (the diagonal and r12, r13) 16 - P + 1 cycles
later, so that each arrives as backsub and expand take it and no queue has to carry it. The
modulation and the chunk-end marks travel beside the vector in small in-order queues. A late read
must find its bank unwritten. It does, because qr starts the first matrix of a chunk only after the
swap that releases the bank, and writes its words 118 cycles later. Detection counts the vectors of
the chunk and adds the vec_tlast flag to its descriptor.

Output queue and status beats
-----------------------------

Decisions leave through an output queue whose head is the dec_tdata register. The queue has 16
entries and the output register. Beats in flight are the decisions issued and not yet queued, and
each chunk's status beat from the issue of the chunk's last vector. A status beat that waits in its
own register holds an entry. The issue rule keeps one free entry beyond every beat in flight, so
dec_tready low never loses or repeats a beat and never has to reach the pipeline within a cycle.

A chunk's status beat enters the queue in the cycle after the chunk's last decision, or in the
first later cycle in which the queue has room. Because issues are at least P cycles apart, it
enters before the next chunk's first decision.

For the reserve not to slow issue while dec_tready stays high, the queue must hold at least
floor((D + 1)/P) + 3 entries, counting the output register, where D is the latency from FIFO read
to output register. At an issue, floor((D + 1)/P) decisions and one status beat can be in flight,
and the new vector and the reserve take two more. With the built latency (D = 32 + P) that is 9
entries at 10 lanes and 10 at 12 lanes.

Where two requests meet on one address or resource, the outcome is given in the interface
specification (Requests that meet).


Latency and throughput
======================

The decision latency D, from FIFO read to output register, was budgeted at
2 + 4 + 12 + 7 + (P - 1) + 5 + 2 + 2 = 33 + P cycles. The built units give
2 + 6 + 10 + 7 + (P - 1) + 4 + 3 + 1 = 32 + P cycles, 38 at 10 lanes.
The limit is 40 cycles at the built lane count without backpressure. It holds at 10 and 12 lanes
(38 and 37). At 6, 5 or 4 lanes the units give 42, 44 and 47, so a smaller lane count would have to
take its extra cycles out of rotate, backsub or expand. The lane count is therefore 10 (see the
run record Lane count).

=================================================  ==============  ========
Stage                                              Budget          Measured
=================================================  ==============  ========
FIFO read and register                             2               2
rotate                                             4               6
backsub (three dependent steps)                    12              10
expand (points, products, broadcast register)      7               7
lanes, first candidate to last result, (P-1) + 5   10 at P = 6     9 (depth 4)
lane tree                                          2               2
running minimum and output register                2               2
total (limit 40)                                   39 at P = 6     38
=================================================  ==============  ========

The lane depth is exactly 4 cycles at every lane count, because the tree takes the results of all
lanes in the same cycle. The matrix is read from its bank in the issue cycle, so bank reads add no
latency.

D counts the rising edges from the one that starts the FIFO read cycle (edge r) to the one that
loads the decision into the output register, so dec_tvalid is first sampled high at edge r + D + 1.
The testbench counts from the edge a at which the probe vector transfers, with the FIFO empty and
the pipeline idle, to the first edge that samples dec_tvalid high. It must therefore subtract the
fixed offset r - a + 1. The vector FIFO writes a vector at the edge after it transfers and the
issue logic starts the read cycle at the next edge, so r = a + 2 and the offset is 3 (the
testbench's ``READ_OFFSET``). The measured column comes from each unit's ``LATENCY`` and the workload run's
``FIGURE latency_cycles``.

Sustained throughput is one vector every P cycles, so 1000 P cycles per thousand vectors. The goal
allows 1% more (cycles per thousand vectors times LANES at most 60,600). It holds while the FIFO
has vectors, dec_tready is high and no stall is seen. qr takes 119 cycles a matrix and 14 more at
each chunk, so where qr sets the pace, chunks of M matrices start every 119 M + 14 cycles. A chunk
of L subcarriers needs 119 ceil(L/2) + 14 cycles of qr against 13 L P of detection. Detection
sets the pace for every L of at least 12 at every lane count up to 12, except L = 13 at 12 lanes.
There, back-to-back chunks need 7 x 119 + 14 = 847 cycles of qr against 13 x 13 x 5 = 845 of
detection, so each chunk's first decision comes 7 cycles after the previous chunk's last, not
P = 5, and throughput is 0.24% lower. Shorter chunks can be limited by qr.


Clocks and modes
================

- One clock, ``clk``. Mode ``func`` runs it at 740.7 ps (1.35 GHz). Mode ``shift`` runs it at
  5.0 ns with scan_en held at 1. Both modes have 22 ps setup and 8 ps hold uncertainty.
- Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% OCV derates on cells and nets and
  10% on the typical-only SRAM.
- After clock to output, setup, uncertainty and OCV, a cycle leaves about 600 ps for logic and
  wire. A 16x16 multiply is expected to take two stages. Long paths are fixed in the RTL during the
  trial netlist until placed slack at SS, with scan, clock gates, OCV and uncertainty, is within 5%
  of the period.
- Insertion delay is at most 380 ps at SS, and the registers on port paths lie within 30 ps of the
  mean clock arrival, against which the port budgets count.
- Vt: LVT is the base, and SLVT is used on at most 32% of instances.
- rst_n enters through the two-flop synchroniser u_reset_sync. Everything behind it uses a
  synchronous reset, because the ASAP7 scan flops have no asynchronous one. Control state, valid
  bits and counters take the reset, and datapath registers do not. Each clock gate's enable is its
  functional enable or the reset, so gated flops see every reset cycle, and no enable is computed
  inside its own gated domain. What the ports do in and after reset is in the interface
  specification.
- The lanes start each vector together, so their clock gates share one enable. It is high in
  every cycle of the internal reset and from the cycle in which expand starts the lanes through
  their last result, P + 4 cycles in all (10 at 10 lanes), and low in every other cycle. Under a
  sustained load each window lasts past the next start, so the lane gates close only in gaps of the
  vector stream and while detection is idle.
- The chain registers sit at the west inputs, so the inputs' own paths are a few microns and the
  east outputs cross the block. Two abutted copies then need the output path of one and the input
  path of the other to fit in 740.7 - 22 ps, which the flat timing of two copies checks
  (Floorplan, South band).


Floorplan
=========

Outline
-------

The outline is a rectangle twice as wide as tall, at 63% utilisation of standard cells and
SRAMs together, so W = 2 sqrt((A + 25,281 um2) / (2 x 0.63)) for a standard-cell area A. Four
copies abut in a row, so the width is a whole multiple of the site (54 nm) and of every vertical
routing pitch (36, 48, 64 and 80 nm), which is a step of 8.64 um. Each copy then starts on the
same sites, tracks and strap pattern as its neighbour. Half a step is 16 rows, so H = W/2 is whole
rows. The floorplan script recomputes W from the synthesized netlist, snaps it to the nearest
step, and stops if the outline exceeds the die-area goal of the specification (70,000 um2).

======================================  ==============================  ===============
Item                                    Planned                         From synthesis
======================================  ==============================  ===============
SRAM area (18 x 16.72 x 84.0)           25,281 um2                      same
standard-cell area A                    12,000 um2                      14,756 um2
outline W x H                           344 x 172 um                    354.24 x 177.12 um
                                                                        (41 steps, 656 rows)
die area                                59,168 um2                      62,743 um2
macro band width                        300.96 um of macros + 9 pin     same
                                        channels, 84.0 um tall
pin channel (W - 300.96) / 9            4.78 um                         5.92 um
south band below the band and halo      86 um                           91.1 um
======================================  ==============================  ===============

The figures from synthesis are those of release 1.2 (354.24 um is the step nearest the 356.5 um
that the area asks for). Release 1.1 had A = 18,176 um2 and a 371.52 x 185.76 um outline.

Macro band
----------

All 18 macros stand upright in one band at the north edge. Only R0, R180, MX and MY are
allowed, because a FinFET kit fixes the fin and gate direction for the whole die (the LEF's
SYMMETRY line would accept R90, so the floorplan check enforces this). The band is nine facing
pairs. The left macro of each pair is R180, with its pins on its east edge, and the right macro is
MX, with its pins on its west edge. Both have clk, addr, ce and we at their south end. Pairs abut
back to back, and the end macros are flush with the west and east edges, so the band spans the
whole width and its nine channels share what the macros leave. The band's top stands 24 nm below the
north edge. The height is whole M4 pitches and the flipped SRAM pins sit half a pitch off them, so
that drop puts every SRAM pin on an M4 track.

Pairs, west to east, follow the data flow and the south pin order:

====  ===============================  ===============================  =====================
Pair  Left (R180)                      Right (MX)                       Logic below
====  ===============================  ===============================  =====================
1     u_chanbuf/u_ram_0                u_chanbuf/u_ram_1                channel input, ingest
2     u_chanbuf/u_ram_2                u_vecfifo/u_ram                  ingest, FIFO stage, qr
3-6   u_bank/u_ram_a0 to a3 (Q1)       u_bank/u_ram_b0 to b3 (Q1)       qr, rotate
7-9   u_bank/u_ram_a4 to a6 (R, inv)   u_bank/u_ram_b4 to b6 (R, inv)   backsub, expand
====  ===============================  ===============================  =====================

Each macro has 267 signal pins on M4 at a pitch of 0.288 um (6 M4 tracks), with rd_out in the
north half after flipping, wd_in in the south half and clk, addr, ce and we within 6 um of the
south end. Facing pins sit at the same height, so the two pins of a pair share an M4 track from
opposite sides. A 4.78 um channel has 99 M5 tracks. Each net needs only a via from its M4 stub to
M5 inside the channel, and then runs south over the macros on M5 and M7, because the macro
blocks only M1 to M4. A pair offers 696 M5 and 522 M7 tracks over its two macros for 534 nets,
less the power via stacks. The floorplan script therefore asks for at least 4.0 um of channel and
fails below it. That holds for a standard-cell area of at least 10,490 um2 at 63%, below which the
outline must widen or the channel narrow.

Read data leave each flipped macro in its north half and travel up to 84 um to their read register
in the interface strip. With 218 ps clock to output and 10% derate this leaves over 400 ps for the
wire, an estimate on the typical-only view.

Keep-outs and rows
------------------

- Each pin channel is a placement blockage from the north edge down through the band's halo,
  because its rows would be shorter than the 14 um that taps need. Its wires use M5 to M7.
- A 2 um halo under the band keeps rows off the macros' south edges.
- The rows start one row (0.27 um) above the south edge. The grid keeps its via stacks about
  0.44 um clear of a pin, so on the edge itself the lowest VSS rail, among the 327 M5 pins, kept a
  stack at 6 of its 86 VSS straps and dropped 58% at the east end. One row up, every strap has its
  stack.
- Every macro is flush with the core edge or at least 14 um plus its halo from it. With the band
  at the north edge and spanning the width, no short rows remain beside a macro.

South band
----------

- An interface strip of rows just south of the band holds each bank word's select multiplexer,
  read register, write staging and the SRAM clock gates.
- Channel input registers sit at their pins along the west half of the south edge, and ingest sits
  under the channel buffer. Vector input registers sit at their pins east of the centre, and the
  FIFO write stage carries the vectors west to u_vecfifo.
- qr sits between the channel buffer and the bank, rotate under the Q1 pairs, and backsub and
  expand under the R pairs. The lanes fill the centre and east, with minsearch, the output queue
  and decout at the east end beside the decision pins. The running minimum is a one-cycle loop and
  is placed compactly.
- Input and output registers lie within about 15 um of their pins. A port's register is the one
  that it reaches through buffers, inverters and the fewest other gates (at most two): beat_data,
  beat_user, beat_last and chan_tready in ingest, both vector slots and vec_tready in the FIFO,
  out_data and out_valid of the output queue, the first synchroniser flop for rst_n, and each
  lock-up latch for its east_scan pin. These registers are fixed at their pins during global
  placement, so the logic behind them is placed around them, and are then legalised with the
  rest. chan_tvalid and dec_tready enable whole words and take no register of their own, because
  the word's registers already sit beside them.
- The chain passes slot, stall and chunk through one register each. It sits at the west input,
  and the east output crosses the width from it. Either side of the register has the 480 ps that
  the 260 ps budget leaves. The sending copy's repair stops once its output budget is met, so the
  crossing takes most of its 480 ps, and two abutted copies keep 17.5 ps of chain setup at SS
  (release run of dd2c953). Registering at the input keeps the input's own path to a few microns,
  which suits a budget that the neighbouring copy sets. west_scan[i] enters the first flop of
  chain i, which the scan stitch takes as the band's flop nearest the pin.

Pins are on the south edge (M5) and on the west and east edges (M4), in the order and at the
positions that the interface specification gives.

Power grid
----------

M1 and M2 carry the rails. Straps run on M9 only, with via stacks down to the rails and onto the
SRAMs' M4 power pins, and M8 holds only the stacks' landings. The M9 straps are the supply pins.
Up to release 1.1 M8 straps over the macro band left pieces in the pin channels, between the SRAM
grid's halos. In the 5.92 um channels of release 1.2 no piece is left, so the grid has none. The M9 straps of each net repeat every 4.32 um, half the outline's step, so the
pattern runs on unbroken through the row. Signals use M1 to M7. Static IR drop is at most 3% per rail, with 2 mW
added for every SRAM (all 18 are accessed in steady state) on top of the workload's power.

Every via stack keeps its cuts on a 114 nm pitch in both directions, two columns wide. At the cut
layers' default spacing the V6 cuts stood 34 nm apart, against the 45 nm that the rules ask, and
V8 cuts broke the GDS wire check.


Clock tree
==========

The clock enters at the centre of the south edge. A trunk runs to the core centre and an H-tree
feeds local trees. The SRAM clock pins sit 0.42 um above the band's south edge, a few microns from
their gates in the interface strip, and are balanced with the flops. Clock gates sit on each lane,
on qr and on each SRAM. More than half of the registers sit behind lane gates, and a gate costs 37
to 56 ps at SS, so every leaf branch passes one gate stage (an always-enabled gate where the branch
has no enable). The mean arrival then stays with the port registers.

The lock-up latches open on the falling edge, so east_scan leaves half a period after the
registers and needs its clock somewhat early to meet its 260 ps output budget. The standalone SDC
of the hand-off views gives that output no common-path credit, so the earlier launch is needed
there, and the port-register skew limit bounds it at 30 ps. Each latch is an SLVT DLLx1 into an
SLVT BUFx6f at its pin. After the tree, its clock pin moves to one of the three nets above its leaf
behind one or two BUFx2 of its own, chosen by the latch's arrival at SS: the option nearest 22 ps
ahead of the registers' mean in the tree's estimate. Each latch's options are timed with the other
latches on their own choices and the mean taken again, because a tap that several latches share
is slower with all their chains on it (run record Layout 1.2). On the release 1.1 layout routing put
the latches 22.6 to 27.6 ps ahead, and east_scan met the standalone file by 0.39 ps. On the 1.2
layout the widest lies 27.6 ps ahead, and east_scan meets it by 8.08 ps. The window is some 8 ps
wide, and routing can move a latch several ps against the tree's estimate, so a new tree can miss
it. The standalone SDC check in ``make signoff`` catches that (Timing with the delivered
constraints, ``runs/standalone_sdc.rst``).


Test
====

Full scan in 8 chains. Chain i runs from west_scan[i] to east_scan[i] through the lock-up latch
u_ctrl/u_lockup_i (open while clk is low), which keeps the hold margin between abutted copies.
Flops are swapped to scan flops after the floorplan and stitched by location after the first
global placement. Each chain covers one band of rows in the order of the scan pins on the west
edge. It starts at the band's flop nearest its west_scan pin, which is that pin's register, and
sweeps the band west to east and back in strips about 3 um high. Inside each 10 um window of a
strip the chain takes the flops clock gate by clock gate, because a link between flops behind
different gates joins two branches of the tree and needs hold buffers at FF. The synchroniser
flops stay out of the chains. In test_mode the synchroniser is bypassed.

=====  ==========
Chain  Flops
=====  ==========
0      2,178
1      2,179
2      2,178
3-4    2,179
5      2,178
6-7    2,179
=====  ==========

The chain lengths are those of the second sign-off run (layout of commit ``c4883f1``).


RTL freeze
==========

The RTL is frozen at commit ``c170708``. Its function checks (testbench, coverage, mutants) and the
release run of the layout were made on it. A later RTL change needs a report line, a review
finding or a failing test that asks for it, and is recorded with that reason.

Verification
============

- The reference model's tests (``model/test_model.py``) hold the windowed nearest-point search
  against brute force, check noiseless detection and a near-orthonormal Q, sweep the slicer across
  its boundaries, and cover the tie cases.
- Unit testbenches in ``tests/units/`` compare each unit with vectors from the model.
- The top-level testbench (``tests/mimodet_tb.sv``) is written from this specification and the
  interface specification. Its runs are selected by ``+test=NAME`` and read the case of that name,
  written by ``tests/gen_cases.py`` from the model: workload, modulation, short_chunks, stalls,
  reset, ties, saturation, config_errors, channel_halves and chain. The workload run prints
  ``FIGURE lanes``, ``FIGURE cycles_per_kvector`` and ``FIGURE latency_cycles`` and gives the
  activity for power.
- A checker bound into mimodet (``tests/lane_gate_check.sv``) holds every lane gate enable to the
  rule in Clocks and modes, in each run of the top-level testbench on the RTL, and fails a run in
  which the gates never had to close. It reads internal nets, which the sign-off command's
  testbench runs may not, so it runs only in the project checks (``make check-lane-gates``, with
  ``make check-lane-gates-mutant`` as its failing case) and not in sign-off's bench, gate-level or
  mutant runs.
- Project scripts cover the scan shift through every chain, a four-state reset simulation, flat
  timing of two abutted copies and the Liberty views against it, the floorplan check, utilisation,
  Vt mix, insertion delay and port-register skew.
- The faults that the plan reviews found, and the test or check that covers each, are in the
  design review (``design_review.rst``).
