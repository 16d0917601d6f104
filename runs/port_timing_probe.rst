Port timing probe
=================

Several statements of the specification and the interface specification about port timing, the
issue credit and the reciprocal's range were found false or open to two readings. Before the
documents were corrected, we measured each point on the RTL of commit ``ef335c6`` (the RTL of
release 1.2) with a probe testbench in the simulator, and the reciprocal's range with the
reference model. The probe testbench and scripts were scratch files outside the repository and
are not kept, so no make target repeats these figures. Only the documents changed, and every
sign-off figure of release 1.2 stands.

Edges are counted as in the interface specification. E is the first rising edge that samples
rst_n low, R the first that samples it high again, and a the edge at which the first matrix beat
of a chunk transfers.

Results
-------

=========================================  ==================================  ==================================
Point                                      Documents before                    Measured
=========================================  ==================================  ==================================
east_scan before the stitch, clk low,      follows west_scan through the       0x00 with scan_en at 0 and at 1,
west_scan = 0x43                           latch                               because each latch's D is tied low
ready in the first cycle after reset       unless east_stall is high           follows east_stall of the cycle
                                                                               before
reset in test mode                         follows rst_n without delay         reset, low tready and dec_tvalid
                                                                               from the cycle after E to the one
                                                                               ending at R, transfer at R+1
vectors taken with no open chunk           not stated                          256, then vec_tready stays low
status beat entry                          before the next chunk's first       the cycle after the chunk's last
                                           decision                            decision in every paced run and
                                                                               in 46 with dec_tready low
qr, chan_tready high again after 4 and     118 cycles a matrix                 a+489 and a+4,773, so 119.0 a
40 matrices                                                                    matrix (1.1: a+465 and a+4,533,
                                                                               113.0)
chunk pace where qr sets it                120 (L+1)/2 cycles of qr            119 M + 14 for M matrices, at 10
                                                                               and 12 lanes
L = 13 at 12 lanes                         detection sets the pace             847 cycles a chunk against 845,
                                                                               7 cycles from one chunk's last
                                                                               decision to the next's first
least queue depth that keeps issue at P    floor(D/P) + 2 with the output      8 at 10 lanes, 9 at 12 lanes, so
(without the output register)              register, so depths 7 and 8         9 and 10 entries with it
=========================================  ==================================  ==================================

At one depth less, issue slowed only at chunk ends (10 cycles in place of 6 at 10 lanes, 9 in
place of 5 at 12 lanes), because the chunk's status beat counts in the credit from the issue of
its last vector. The old derivation left the status beat out.

A queue depth of 6 seemed to keep pace, but only because the credit compare is $clog2(DEPTH + 2)
= 3 bits wide there, and the beats in flight plus two wrap. With dec_tready held low it lost 15 of
130 decisions. At the built depth of 16 the compare is 5 bits wide and would need 30 beats in
flight, against at most 8. The README lists this weakness.

The status beat never had to wait for room, because the credit keeps an entry for it. The
specification's second case, in which it waits for the first later cycle with room, was not
produced.

Reciprocal range
----------------

In the model and in qr (``winner_clamp``), inv_k saturates for every norm n at or below 2^18 LSB,
a column length of 1/16, and is exact above. At n = 2^18 it is one LSB below the exact value.
Below the threshold inv_k stays near 16, so q_k is shorter than a unit vector by the column
length times 16, and the layer's estimate shrinks by n / 2^18. With n0 = 0 and the weakest column
scaled to a length of 0.039 in ten random unitary channels, the model decided 34 to 38 of 52
noise-free 16-QAM vectors wrongly and 45 to 50 of 52 64-QAM vectors. At 0.078 it decided none
wrongly. Between 0.0625 and 0.078, 64-QAM still showed one or two near-ties in 520 vectors, which
a reciprocal of unbounded width decides the same way. The counts depend on the channel drawn and
are samples, not a bound.

The model's square root of n0, its r_kk = isqrt(n >> 6) and its inv_k all round down, and
isqrt(n >> 6) equals isqrt(n) / 8 rounded down for every n tried (4,394,304 norms), so the shift
loses nothing.
