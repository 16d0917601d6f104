===============================
mimodet interface specification
===============================

mimodet has one clock, three AXI4-Stream interfaces on the south edge and a chain of matched ports
on the west and east edges. It has no register map. Its settings arrive in configuration beats on
the channel stream, and it reports in status beats on the decision stream. The functions
``parse_channel_stream()`` and ``run_streams()`` of the reference model (``model/mimodet_model.py``)
define the stream rules, and the testbench checks the block against them.


Ports
=====

===========  ===  =====  =====  ======================================================================
Port         Dir  Width  Edge   Function
===========  ===  =====  =====  ======================================================================
clk          in   1      south  the only clock, on the M5 track nearest the south centre
rst_n        in   1      south  reset, active low, asynchronous, synchronised inside
scan_en      in   1      south  scan shift enable, 0 in functional operation
test_mode    in   1      south  bypasses the reset synchroniser for scan test, 0 in functional operation
chan_tdata   in   192    south  channel stream: configuration and matrix beats
chan_tuser   in   1      south  1 marks a configuration beat
chan_tlast   in   1      south  last beat of a chunk (checked only)
chan_tvalid  in   1      south  channel beat valid
chan_tready  out  1      south  channel beat accepted
vec_tdata    in   96     south  vector stream: one subcarrier's four received samples
vec_tlast    in   1      south  last vector of a chunk (checked only)
vec_tvalid   in   1      south  vector beat valid
vec_tready   out  1      south  vector beat accepted
dec_tdata    out  24     south  decision stream: four decisions, or a status word
dec_tuser    out  1      south  1 marks a status beat
dec_tlast    out  1      south  1 on a status beat, the last beat of a chunk
dec_tvalid   out  1      south  decision beat valid
dec_tready   in   1      south  decision beat taken
west_slot    in   1      west   slot strobe from the west neighbour
west_stall   in   1      west   stall request from the west neighbour
west_chunk   in   6      west   chunk index from the west neighbour
west_scan    in   8      west   scan inputs, one per chain
east_slot    out  1      east   slot strobe to the east neighbour
east_stall   out  1      east   stall request to the east neighbour
east_chunk   out  6      east   chunk index plus one to the east neighbour
east_scan    out  8      east   scan outputs, one per chain
===========  ===  =====  =====  ======================================================================

Timing at the ports
-------------------

Delays count from the mean clock arrival at the block's registers. Every port has a
BUFx4_ASAP7_75t_L driver and a 5 fF load, in both modes.

=============================================  ===================  ====================
Ports                                          Input delay min/max  Output delay min/max
=============================================  ===================  ====================
``chan_*`` and ``vec_*`` inputs, dec_tready    0 / 300 ps
chan_tready, vec_tready, ``dec_*`` outputs                          0 / 300 ps
``west_*``                                     0 / 260 ps
``east_*``                                                          0 / 260 ps
rst_n, scan_en, test_mode                      0 / 300 ps
=============================================  ===================  ====================

Every stream input and west_slot, west_stall and west_chunk go straight into a flop, and
west_scan[i] into the first flop of chain i. Every stream output and east_slot, east_stall and
east_chunk come straight from a flop (the increment of the chunk index comes before its register),
and east_scan comes from its lock-up latch. No output depends combinationally on an input.

Pin order and positions
-----------------------

The south pins keep the front-end buffer's order: channel, clock group, vectors, decisions, with
bits ascending west to east. They lie on M5, numbered 0 to 326 from the west:

=========  ================================================
Index      Pins, west to east
=========  ================================================
0-191      chan_tdata[0] to chan_tdata[191]
192-195    chan_tuser, chan_tlast, chan_tvalid, chan_tready
196-197    test_mode, scan_en
198        clk
199        rst_n
200-295    vec_tdata[0] to vec_tdata[95]
296-298    vec_tlast, vec_tvalid, vec_tready
299-322    dec_tdata[0] to dec_tdata[23]
323-326    dec_tuser, dec_tlast, dec_tvalid, dec_tready
=========  ================================================

W is the outline width, a whole multiple of 8.64 um so that copies tile the row (Floorplan,
Outline, in the specification). The M5 tracks lie at x = 12 nm + k 48 nm, so W/2 falls 12 nm
west of a track. clk lies on that track, at x = W/2 + 12 nm, and its 24 nm wide shape reaches back
to W/2. Pin k < 198 lies at x = W/2 - (198 - k)(W/2 - 2 um)/198 and pin k > 198 at
x = W/2 + (k - 198)(W/2 - 2 um)/128, each on the nearest M5 track. At the 354.24 um outline of
release 1.2 the pitch is 0.864 or 0.912 um west of clk and 1.344 or 1.392 um east of it, and the
end pins lie about 2 um from the corners.

The west and east pins lie on M4, 16 on each edge, numbered 0 to 15 from the south. Pin k of both
edges lies at y = 5 um + k (H - 84 um - 10 um)/15 on the nearest M4 track, so every east pin is on
the same track as its west twin, and all of them are below the macro band (H is the outline
height). At the 177.12 um height of release 1.2 the pitch is 5.52 or 5.568 um.

=====  ===========  =====  ===========  =====  ===========  =====  ===========
Index  Pin          Index  Pin          Index  Pin          Index  Pin
=====  ===========  =====  ===========  =====  ===========  =====  ===========
0      scan[0]      4      scan[2]      8      scan[4]      12     scan[6]
1      chunk[0]     5      chunk[2]     9      chunk[4]     13     slot
2      scan[1]      6      scan[3]      10     scan[5]      14     scan[7]
3      chunk[1]     7      chunk[3]     11     chunk[5]     15     stall
=====  ===========  =====  ===========  =====  ===========  =====  ===========

Each name takes the prefix ``west_`` on the west edge and ``east_`` on the east edge.


Streams
=======

All three streams follow AXI4-Stream:

- A beat transfers at a rising edge of clk at which tvalid and tready are both high.
- A sender holds tvalid, tdata, tuser and tlast steady from raising tvalid until the beat
  transfers. The block does the same on the decision stream.
- tready may be high without tvalid, and dec_tready may change in any cycle.
- There is no tkeep, tstrb, tid or tdest. dec_tdata, dec_tuser and dec_tlast are undefined while
  dec_tvalid is low.

chan_tready is high except in reset, in the cycle after a cycle in which east_stall is high, in
the cycle after a configuration beat transfers, and while ingest waits for qr after a configuration
beat that opened a chunk. vec_tready is high except in reset, in the cycle after a cycle in which
east_stall is high, and while the vector FIFO and its two-entry write stage cannot take another
vector. The FIFO and its write stage hold 256 vectors together. A FIFO read takes the macro's only
port, so the write stage can fill for a cycle while the FIFO is far from full, and vec_tready can
then be low for up to two cycles. dec_tvalid is high while the output queue holds a beat.

The two input streams must be driven independently. Without vectors the block accepts three
chunks with matrices and the configuration beat of a fourth, and then holds chan_tready low until
the vectors of the first chunk arrive.

Channel stream
--------------

A chunk is one configuration beat (chan_tuser = 1) followed by the matrix beats of
ceil(L'/2) matrices, two beats each, where L' = min(L, 512). chan_tlast is expected on the chunk's
last beat, which is the configuration beat itself when L = 0.

==========  ====================================================================================
Bits        Configuration beat field
==========  ====================================================================================
[23:0]      noise variance n0 = N0/Es, unsigned, LSB 2^-18. N0 is the complex noise variance per
            receive antenna in the units of y, and Es the mean symbol energy in level units (42
            for 64-QAM, 10 for 16-QAM).
[24]        modulation: 1 for 64-QAM, 0 for 16-QAM
[31:25]     ignored
[41:32]     chunk length L in subcarriers, 0 to 1023
[191:42]    ignored
==========  ====================================================================================

The first beat of a matrix carries elements 0 to 7 and the second beat elements 8 to 15. Element
e = 4i + j is the gain from transmit antenna j to receive antenna i. Within its beat it occupies
bits [24m+23:24m] with m = e mod 8, real part in the low 12 bits and imaginary part in the high 12,
each signed with LSB 2^-9 (a gain of 1.0 is 512).

Vector stream
-------------

vec_tdata carries receive antenna i in bits [24i+23:24i], real part in [24i+11:24i] and imaginary
part in [24i+23:24i+12], each signed with LSB 2^-4 of a level. Vectors are assigned by count, and each
chunk takes the next 13 L' vectors. Vector number s L' + n of a chunk is symbol s of subcarrier n
and uses matrix n/2 (rounded down).

Decision stream
---------------

Each vector gives one decision beat, with dec_tuser = 0 and dec_tlast = 0. Bits [6a+5:6a] hold
transmit antenna a (a = 0 to 3, column a of H): the real index in [6a+5:6a+3] and the imaginary
index in [6a+2:6a]. The index of level L is (L + M)/2 with M = 7 for 64-QAM (indices 0 to 7) and
M = 3 for 16-QAM (indices 0 to 3, bit 2 zero).

Each chunk ends with one status beat, with dec_tuser = 1 and dec_tlast = 1:

==========  ====================================================================================
Bits        Status beat field
==========  ====================================================================================
[5:0]       chunk index
[6]         modulation of the chunk
[7]         L was above 512 and was clamped
[8]         a configuration beat arrived while this chunk's matrix beats were due, and was dropped
[9]         matrix beats arrived outside any chunk before this chunk's configuration beat, and were
            dropped
[10]        chan_tlast was wrong on a beat of this chunk, or high on a configuration beat dropped
            into it
[11]        vec_tlast was wrong on a vector of this chunk
[23:12]     zero
==========  ====================================================================================

Chunks leave in the order of their configuration beats. A chunk's 13 L' decision beats leave in
vector order, followed by its status beat. Its first decision needs all its matrices decomposed,
and its status beat needs all its vectors. The model (``run_streams()``) lists the beats of
complete chunks only, so the beats seen before a stream ends or a reset match the start of that
list.


Chain
=====

Each chain signal passes through the block with one register, so that four abutted copies form a
row. In the cycle after rising edge t, east_slot and east_stall equal west_slot and west_stall as
sampled at t, and east_chunk equals west_chunk as sampled at t, plus one (mod 64).

- The slot strobe has no other effect inside the block.
- In the cycle after every cycle in which east_stall is high, chan_tready and vec_tready are low
  and detection issues no vector, because the ready flops take the registered stall. qr and the
  vectors already issued carry on.
- A chunk's index is east_chunk minus one (mod 64) in the cycle in which its configuration beat
  transfers, that is west_chunk as sampled at the edge before the transfer.
- west_scan[i] to east_scan[i] is scan chain i (Test mode and scan, below).

The chain registers take no reset, so a copy in reset keeps forwarding the chain for its
neighbours.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or resource, and
wherever a sender departs from the normal stream.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ingest write and qr read on one channel buffer macro in one cycle
     - The write wins. The read waits for a cycle in which that macro is not written. A macro is
       written at most every other cycle, so the read waits at most one cycle.
   * - vector FIFO write and read in one cycle
     - The read wins and the write waits in the stage. vec_tready falls only when the stage is
       full.
   * - bank swap, with qr finishing chunk k+1 and detection issuing the last vector of chunk k
     - The order is free. The banks swap in the cycle after the later of the two.
   * - qr and detection on the banks
     - They never meet, because each side owns one bank between swaps.
   * - status beat and a decision for the output queue
     - The status beat enters in a cycle without a decision, after its chunk's last decision and
       before the next chunk's first, which comes at least P cycles after the last. It enters in
       the cycle after the chunk's last decision, or in the first later cycle in which the queue
       has room.
   * - beat entering and head leaving the output queue in one cycle
     - Both happen.
   * - configuration beat while matrix beats are due
     - Dropped, and flag [8] set on the open chunk (also [10] if its chan_tlast is high). It counts
       as none of the due beats.
   * - two configuration beats at a chunk boundary
     - The first opens a chunk and the second is dropped into it, unless the first has L = 0, in
       which case the second opens the next chunk.
   * - configuration beat while qr holds earlier matrices
     - Accepted. chan_tready is then low until qr has finished every earlier matrix, and the new
       settings apply only to later matrices.
   * - matrix beat with no open chunk
     - Dropped, and flag [9] set on the next chunk. Its chan_tlast is not checked.
   * - L = 0
     - A chunk with no matrices and no vectors, which gives only its status beat.
   * - L above 512
     - Clamped to 512, flag [7]. Matrix beats that the sender meant for the rest are stray (flag
       [9] on the next chunk).
   * - odd L
     - ceil(L/2) matrices. The last matrix serves subcarrier L - 1 alone.
   * - more than 13 L' vectors
     - The extra vectors are the first of the next chunk.
   * - fewer than 13 L' vectors
     - Detection waits for the rest. The decisions of the vectors that came leave as usual, and
       the chunk's status beat and every later beat wait.
   * - vectors before their chunk's configuration beat
     - They wait in the FIFO, and vec_tready falls when it is full.
   * - wrong chan_tlast or vec_tlast
     - Flag [10] or [11] only. Framing is by count and does not change.
   * - west_stall high in any cycle
     - As in Chain. No data change.
   * - dec_tready low in any cycle, for any time
     - Beats wait in the output queue, and none is lost or repeated. Issue pauses when the queue's
       credit runs out. Without backpressure the latency does not change.
   * - rst_n low in any cycle
     - As in Reset.

Reset
=====

rst_n is asynchronous and enters through a two-flop synchroniser, whose output is registered once
more to give the internal reset, and the logic behind it uses a synchronous reset. Let E be the
first rising edge that samples rst_n low, and R the first that samples it high again. The
synchroniser output is high from the cycle after edge E+1, and the internal reset is active from the
cycle after edge E+2 to the cycle that ends at edge R+2. The tready and dec_tvalid flops are cleared
from the synchroniser output, so they are low in the same cycles as the internal reset. rst_n must
stay low for at least three rising edges.

- In every cycle in which the internal reset is active, chan_tready, vec_tready and dec_tvalid are
  low, so no transfer completes at an edge at which the block is in reset. Channel and vector
  beats that transfer at edges E, E+1 and E+2 are discarded.
- A reset discards everything in flight: the open chunk and its settings, a pending stray-beat
  flag, the contents of the channel buffer, both banks and the vector FIFO, the detection
  pipeline, the output queue and a waiting status beat. Decisions that have not transferred are
  lost.
- In the first cycle after the reset, the one that begins at edge R+2, chan_tready and vec_tready
  are high unless east_stall was high in the cycle before, so a beat offered in that cycle
  transfers at edge R+3.
  dec_tvalid stays low until the first decision.
- After a reset no chunk is open. The first channel beat should be a configuration beat (a matrix
  beat is stray), and the first vector belongs to the first chunk configured after the reset.
- east_slot, east_stall and east_chunk keep following the west inputs through the reset.
  east_scan is as in Test mode and scan.


Test mode and scan
==================

Functional operation holds scan_en and test_mode at 0. With test_mode at 1 the synchroniser is
bypassed, and the reset acts at the next edge. With E and R as in Reset, the internal reset is
then active, and chan_tready, vec_tready and dec_tvalid are low, from the cycle after edge E to the
cycle that ends at edge R, so a beat offered in the cycle that begins at R transfers at edge R+1.

With scan_en at 1 every scan flop shifts and every clock gate is open, whatever rst_n does, because
the reset acts through the flops' functional inputs. Chain i runs from west_scan[i] through its
flops to the lock-up latch u_ctrl/u_lockup_i and on to east_scan[i]. The latch is open while clk
is low, so east_scan[i] changes only after a falling edge and holds through the next rising edge,
where the east neighbour samples it. A bit sampled from west_scan[i] at edge t therefore enters
the neighbour's chain at edge t + N_i, where N_i is the chain's flop count (specification, Test).
Before the chains are stitched, each latch's D is tied low, so east_scan is 0. In functional
operation east_scan carries the last flop of each chain and has no function.


Test cases
==========

The testbench reads cases that ``tests/gen_cases.py`` writes from the reference model. Case NAME
is the folder ``tests/cases/NAME`` with four files. Each starts with one comment line and holds one
hex word a line, and the three stream files end with a word of all ones.

==========  ===========  ================================================================================
File        Word         Content
==========  ===========  ================================================================================
chan.hex    200 bits     [191:0] chan_tdata, [192] chan_tuser, [193] chan_tlast, [199:194] the chunk
                         index presented on west_chunk for the beat
vec.hex     100 bits     [95:0] vec_tdata, [96] vec_tlast
dec.hex     28 bits      expected beats: [23:0] dec_tdata, [24] dec_tuser, [25] dec_tlast
case.hex    32 bits      0x4D494D4F, the number of segments, six words per segment, then the totals of
                         channel beats, vectors and expected beats
==========  ===========  ================================================================================

A case is a list of segments, each taking the next beats of the three stream files. The six words
of a segment are its channel beats, its vectors, its expected beats, a reset word, the number of
the probe vector plus one, and the number of the probe's decision beat plus one (zero for no
probe). The expected beats are the model's output for the segment's streams alone. A reset word
of zero means no reset. Otherwise bits [31:28] say what the reset counts (1 channel beats, 2
vectors, 3 decision beats transferred in the segment), bits [25:0] how many, bit 26 that the reset
is applied with test_mode high, and bit 27 that dec_tready stays low until the reset. The testbench measures the decision latency on the probe.
