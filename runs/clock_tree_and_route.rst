Clock tree, routing and the grid
================================

These runs took the placed design through the clock tree, routing, GDS and the ECO stage. Runs 3
to 6 used the first netlist (210,000 cells), runs 8 to 13 the reduced one of commit ``6929ac5``.
Timing is at SS (setup) and FF (hold) with the layout constraints, on extracted wires read
through a SPEF where the table says so.

SRAM clocks
-----------

The first tree left each SRAM clock gate where placement had put it, driving the SRAM clock pin
unbuffered. u_bank/u_ram_a6 was clocked at 684 ps against 268 ps at the registers, and hold before
repair was -307.9 ps. Moving the gates to the mouths of their pin channels still left an ICGx1
driving 26 fF with 324 ps of slew, and the repair needed 10,292 hold buffers. The flow now takes the
SRAMs and their gates off the clock before the tree, hangs each gate on the net that feeds the
nearest leaf buffer afterwards, and puts a BUFx12 between the gate and the SRAM pin. The SRAMs then
sit within one leaf buffer's delay of the registers (run 5: latency 274 to 292 ps, skew 17.5 ps).

SRAM pins off track
-------------------

Run 5 stopped at once in detailed routing with DRT-0073 on all 4,679 SRAM pins. The floorplan had
put the macros on the M4 tracks as if they were upright; flipped (R180 and MX), each pin lay half a
pitch (24 nm) off its track. The floorplan script now measures the flipped distance, and the
floorplan check fails on any SRAM signal pin off the M4 tracks (seen to fail on the old DEF, 267 pins
on each macro).

Synthesis for the clock
-----------------------

Given the clock, synthesis found one path out of reach, relaxed every other path to that miss and
left ripple carries of FAx1 and MAJx2 in the lanes and expand. With the period free and time priced
high, each path is built as fast as it pays down to the target (tools/README.rst has the settings):

======================  =========  ==========  ======================
Build                   Cells      Area (um2)  Estimate
======================  =========  ==========  ======================
clock given             113,926    41,385      clock missed by 206 ps
free period             127,486    42,936      period of 775 ps
======================  =========  ==========  ======================

Power grid
----------

M8 runs horizontally like the M1 and M2 rails, and the grid generator keeps a via stack to M9 clear
of an M8 strap by the strap's spacing, so a full-width M8 strap over the rows cut every rail under
and beside it off the grid (PDN-0179). M8 straps therefore run only over the SRAM band, where there
are no rails, and tie the M9 straps together there. With single-cut stacks every 8 um the drop at
the flow's default activity (0.75 W) sat at 129 mV in a bowl of logic, mostly in the stacks
themselves; stacks of two columns under M9 straps every 4 um brought it to 48.7 mV. Both figures
are above the 3% limit (18.9 mV) at that activity, and sign-off's drop check uses the workload's
power instead, so the grid remains an open item until that check runs.

Lock-up latches
---------------

The lock-up latch on each east_scan output opens on the falling edge, so in the functional mode its
path to the port is a half cycle plus the 260 ps output budget. At the full tree latency it missed
by about 12 ps. Clocking the latches one tree level up (about 35 ps earlier) mends it within the
30 ps port-register window; moving them as a group onto a buffer of their own made them later, and
an upsized latch was sized back down by the repair.

=====  ==========  ===========  ==========  ==========  ========  ======  ========================
Run    Netlist     Stage        WNS (ps)    TNS (ps)    Hold      Router  Note
                                                        (ps)      DRC
=====  ==========  ===========  ==========  ==========  ========  ======  ========================
4      first       clock tree   -47.9       -25,700     +1.2      n/a     10,292 hold buffers
6      first       ECO          -12.8       -302.7      +10.0     0       lock-up latch paths
8      6929ac5     routed       +5.7        0           +6.4      0       single-cut grid
9      6929ac5     ECO          +5.7        0           +9.9      0       fill, 309 hold buffers
10     6929ac5     ECO          -33.6       -251.7      +5.9      0       latches on one buffer
13     6929ac5     ECO          -2.2        -8.3        +9.6      0       two-column grid
=====  ==========  ===========  ==========  ==========  ========  ======  ========================

Run 9's layout went through the sign-off command for slack, electrical and clocks: slack passed in
both modes at both corners (worst setup +11.2 ps by its own extraction), and electrical failed only
on test_mode, whose input had no buffer because the flow's port buffering passes over inputs under
case analysis. The flow now buffers test_mode after global placement.
