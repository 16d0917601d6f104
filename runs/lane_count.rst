Lane count
==========

LANES sizes the block. It was synthesized at every lane count that meets or nearly meets the
latency limit, with the project's synthesis script (commit ``6929ac5``):

======  =========  ===================================  ===============
LANES   Cells      Decision latency (cycles, limit 40)  Vectors per
                                                        1000 cycles
======  =========  ===================================  ===============
4       96,744     47                                   66.7
6       104,900    42                                   100
10      116,319    38 (measured)                        167
12      124,918    37                                   200
======  =========  ===================================  ===============

The latencies at 4, 6 and 12 lanes follow from the unit latencies (33 + P cycles with the present
units, P = 60/LANES). The figure at 10 lanes is the workload run's ``FIGURE latency_cycles``.

Four lanes come nearest to the planned 82,000 cells, but miss the decision-latency limit by seven
cycles, and six lanes by two. No unit can give up that many cycles: rotate, backsub and expand
are already within one or two cycles of their multipliers' depth at 740.7 ps. The block therefore
has 10 lanes, the smallest count that meets the latency limit, and is recorded as 42% over
the planned cell count. The sign-off command's size bar (1.5 times the locked 164,000-cell
ceiling) is not at risk.

Release 1.2 recovered area in every unit (run record Area recovery) and added a shared choice of
the lanes' bundle words. At 10 lanes every lane takes the same layer-2 entry in a cycle and the
layer-3 entries come in two patterns, so the shared choice saves about 3,100 cells. At 6 and 12
lanes nearly every lane has a pattern of its own, and the same choice costs 2,490 and 1,286 cells
more than a multiplexer in each lane would. The top-level testbench passes at 4, 6, 10 and 12
lanes with the RTL of release 1.2, with latencies of 47, 42, 38 and 37 cycles. The table above
was not synthesized again.
