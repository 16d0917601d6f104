First whole sign-off run
========================

The first whole sign-off run built the RTL of commit ``c170708`` with the flow of commit
``6e19412`` from a clean build folder to the ECO'd GDS (``make eco``, 18 minutes at 8 threads),
then ran the whole sign-off command on it (``signoff run signoff/mimodet.toml -j 4``) and the
project's own checks. Its misses were closed in closure.rst, and second_signoff.rst gives the run after.

Flow
----

=====================  ==========  ==========  ========  =======  ====================================
Stage                  WNS (ps)    TNS (ps)    Hold      Cells    Note
                                               (ps)
=====================  ==========  ==========  ========  =======  ====================================
synthesis                                                127,614  20,657 registers, 42,997 um2 with SRAMs
placement (ideal)      -296.3      -2,120,546  -0.7      135,993  no setup repair yet, SLVT 15.6%
clock tree, repaired   -73.9       -47,570     +1.3      147,099  SLVT 21.2%
routed, extracted      -8.9        -112.5      +7.9      151,902  0 router violations, SLVT 26.3%
ECO, extracted         -7.2        -18.1       +7.9      151,902  139 hold buffers, 0 violations
=====================  ==========  ==========  ========  =======  ====================================

The flow's figures use the layout constraints (scan_en free, both modes at once) on its own
extraction. Global routing ended with 69 tracks of overflow on 69 edges, which detailed routing
cleared. The outline is 373.46 x 186.84 um, and scan stitched 20,647 flops into eight chains of
2,580 or 2,581.

The first attempt of this run (commit ``bd356ef``) stopped the sign-off command's netlist checks:
the scan-enable buffers and their nets had the same names, which its netlist reader rejects

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 95 s
           error run: yosys exited with 1: .../layout/final.v:658045: ERROR: Cannot add cell
           `\scan_en_branch_10' because a signal with the same name was already created

Commit ``6e19412`` names the nets apart, and the run was repeated from the floorplan.

Project checks
--------------

=======================  =========================================================  ======
Check                    Figure                                                     Result
=======================  =========================================================  ======
scan shift               8 chains of 2,580 or 2,581 flops, 2,645 bits intact each   pass
four-state reset         126 control registers (58 gated) known after both resets   pass
SLVT share               26.2% of 151,902 cells on the final layout                 pass
utilisation              65.3% of the outline by cells and SRAMs                    pass
insertion delay (SS)     309.3 ps at u_bank/u_ram_b2 (limit 380)                    pass
port-register skew (SS)  lock-up latches 36.1 to 38.4 ps early (limit 30)           fail
two abutted copies       chain setup 101.2 ps (SS), chain hold 82.5 ps (FF),        pass
                         scan hold 400.6 ps (FF)
equivalence              placed netlist proved equal to the RTL in 2 min 16 s       pass
=======================  =========================================================  ======

The lock-up latches are clocked one tree level early on purpose: each east_scan output leaves
through a latch that opens on the falling edge, so in the functional mode its path to the port is
half a cycle plus the 260 ps output budget, and at the full tree latency it missed by about 12 ps.
Earlier enough to meet that budget is too early for the 30 ps port-register window. The miss stays
listed; a fix would have to take the scan output out of the functional port budget or move the
latch, and neither has been decided.

The two-copy run judges the paths across the abutment. The pair's other paths read -259.5 ps of
setup and -210.5 ps of hold at SS in the functional mode. These cross no abutment and the single
block meets them in sign-off, so they are expected to come from the wrapper's constraints (its
stream ports have no budgets), but they have not been traced, and they stay a listed weakness.

Sign-off
--------

The whole sign-off run (``signoff run signoff/mimodet.toml -j 4``, 138 minutes) ended:

.. code-block:: text

   SIGNOFF FAIL mimodet (not signed off): 25 passed; failed: drc, slack, record; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults

   FAIL  slack        35 of 36 items passed, 2634 s
           fail setup/func/SS: -0.003862 ns (at least 0), u_rotate.product_common[3][6]$_DFF_P_/QN
           to u_rotate.out_ytilde[151]$_DFFE_PP_/D; 2 of 43580 endpoints miss, by 0.007721 ns in all
   PASS  ir           2 of 2 items passed, 5214 s
   PASS  clocks       10 of 10 items passed, 5234 s
   PASS  gatesim      22 of 22 items passed, 5236 s
   PASS  routing      5 of 5 items passed, 6819 s
   FAIL  drc          3 of 4 items passed, 8225 s
           fail rule/V6.S.1-2-3: 12472 of 'Min. spacing between V6 : 45nm' at (177.00, 93.42) ...
           stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
           note: the deck ran on 145 of the die's 722 windows
   PASS  mutants      2 of 2 items passed, 8236 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mimodet: run once with --record, and commit it

The other passing checks are design, size, structure, bench, placement, coverage, crossings,
equiv, lvs, electrical, parasitics, corners, grid, rtl, macros, power, exceptions, constrained,
sdc and goals. lock did not apply because the build folder of this run has no lock files beside
it; it passes in the project's own checkout.

=============================  ====================  ==================================
Figure                         Value                 Bar
=============================  ====================  ==================================
setup slack, func SS           -3.9 ps               0
setup slack, func FF / shift   +61.4 ps / +2,180 ps  0
hold slack, FF / SS            +8.1 ps / +24.4 ps    0
power (workload)               116.7 mW              (44.1 mW in the SRAMs)
static drop                    1.42% (9.95 mV)       3%
clock latency                  254.6 ps              380 ps (specification)
port skew                      34.4 ps               the clocks check's bar
clock slew                     29.5 ps               60 ps
DRC markers beyond stock       12,472 (V6.S.1-2-3)   0
router violations              0                     0
wire length                    1.082 m, M2 to M7     signals on M1 to M7
=============================  ====================  ==================================

Causes and next steps, each listed in signoff/pending:

- slack: rotate's product sum, which the ECO's repair could not move (RSZ-0062); the fix is a
  re-balanced rotate stage, which the RTL freeze now allows on this report.
- drc: the grid's vias between M6 and M7 stand closer than the 45 nm that V6 needs. The grid
  script must give that add_pdn_connect a wider cut pitch; this needs a new grid and a full rerun.
  The deck ran on 145 of the 722 windows, so more markers of the same kind can exist.
- record: runs/signoff.csv has no reference row yet.
