Release run
===========

The release run builds the RTL of commit ``c170708`` with the flow of commit ``6e19412`` from a clean
build folder to the ECO'd GDS (``make eco``, 18 minutes at 8 threads), then runs the whole sign-off
command on it (``signoff run signoff/mimodet.toml -j 4``) and the project's own checks.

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
block meets them in sign-off, so we expect them to come from the wrapper's constraints (its
stream ports have no budgets), but we have not traced them, and they stay a listed weakness.

Sign-off
--------

The whole sign-off run started at 08:52 with four cores and had not finished when this record was
written (about 83 minutes in): the DRC windows (39 of 145 done), the gate-level simulations, the
drop analysis and the audit of the clocks were still running. What it had reported:

.. code-block:: text

   PASS  design       14 of 14 items passed, 87 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  structure    7 of 7 items passed, 179 s
   PASS  bench        14 of 14 items passed, 277 s
   PASS  placement    4 of 4 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 350 s
   PASS  crossings    4 of 4 items passed, 464 s
   PASS  equiv        6 of 6 items passed, 914 s
   PASS  lvs          7 of 7 items passed, 1260 s
   PASS  electrical   13 of 13 items passed, 2618 s
   PASS  parasitics   3 of 3 items passed, 2627 s
   FAIL  slack        35 of 36 items passed, 2634 s
           fail setup/func/SS: -0.003862 ns (at least 0), u_rotate.product_common[3][6]$_DFF_P_/QN
           to u_rotate.out_ytilde[151]$_DFFE_PP_/D; 2 of 43580 endpoints miss, by 0.007721 ns in all
   PASS  corners      11 of 11 items passed, 2637 s
   PASS  grid         7 of 7 items passed, 2661 s
   PASS  rtl          7 of 7 items passed, 2845 s
   PASS  macros       7 of 7 items passed, 3435 s
   PASS  power        3 of 3 items passed, 4100 s

lock, frozen, rebuilt and antenna did not apply (the build folder of this run has no lock files
beside it, nothing is frozen or rebuilt, and the kit has no antenna rules); the lock check passes
in the project's own checkout. Still running at the time of writing: routing, ir, drc, clocks,
sdc, constrained, exceptions, gatesim, mutants, goals, faults, levels and record. The power check
took its activity from the workload run between 21,486 and 80,666 ns, and notes that the SRAMs'
power is only what their Liberty and the 2 mW each of the limits give.

Worst slack by mode and corner, from the run's timing data:

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      -3.9         +24.4
func   FF      +61.4        +8.1
shift  SS      +2,180.0     +24.4
shift  FF      +2,191.0     +8.1
=====  ======  ===========  ==========

The setup miss sits in rotate's product sum, which the flow's ECO could not repair (RSZ-0062, the
same two endpoints at -7.2 ps by its own extraction). It is listed in signoff/pending. A fix
would re-balance that rotate stage, which the RTL freeze now asks to justify by this report.
