Second sign-off run
===================

The release run builds the RTL of commit ``c170708`` with the flow of commit ``c4883f1`` to the
ECO'd GDS (``make eco`` at 8 threads, 22 minutes from a clean build folder), then runs the whole
sign-off command on it (``signoff run signoff/mimodet.toml -j 4 --record``) with the pending list
of commit ``0254494``, which is empty, and the project's own checks. A clean clone of commit
``0254494`` run through ``.ci/run`` rebuilt the same final DEF, byte for byte.

Flow
----

=====================  ==========  ==========  ========  =======  ====================================
Stage                  WNS (ps)    TNS (ps)    Hold      Cells    Note
                                               (ps)
=====================  ==========  ==========  ========  =======  ====================================
synthesis                                                127,614  20,657 registers, 42,997 um2 with SRAMs
placement (ideal)      -246.2      -1,675,361  -0.5      136,119  no setup repair yet, SLVT 21.6%
clock tree, repaired   -32.1       -7,840      +1.7
routed, extracted      +0.1        0           +6.7      151,729  0 router violations, SLVT 34.8%
ECO, extracted         +0.9        0           +9.7      151,729  10,294 cells back to LVT, SLVT 28.0%
=====================  ==========  ==========  ========  =======  ====================================

The flow's figures use the layout constraints (scan_en free, both modes at once) on its own
extraction. With scan_en held at 0, the placed figure is -228.5 ps. Global routing ended with 52
tracks of overflow, which detailed routing cleared. The outline is 373.46 x 186.84 um, and scan
stitched 20,647 flops into eight chains of 2,580 or 2,581. closure.rst gives the changes since the
first sign-off run and the trials behind them.

In the Vt recovery, replace_cell warned 9 times that an LVT twin falls under the flow's don't-use
patterns (``*xp*``). Such weak cells were already in the layout (5,439 of them, put in by the
router's repair, against none in the synthesized netlist), so the patterns bind synthesis but not
the router's repair. It has not been looked into further.

Project checks
--------------

=======================  =========================================================  ======
Check                    Figure                                                     Result
=======================  =========================================================  ======
scan shift               8 chains of 2,580 or 2,581 flops on the final netlist,     pass
                         2,645 bits intact each
four-state reset         126 control registers (58 gated) known after both resets   pass
SLVT share               28.0% of 151,729 cells on the final layout                 pass
utilisation              placed layout within 75% of the outline                    pass
insertion delay (SS)     303.3 ps at u_bank/u_ram_b2 (limit 380)                    pass
port-register skew       11.8 ps at SS (u_ctrl.u_lockup_5), 6.8 ps at FF            pass
two abutted copies       chain setup 80.9 ps (SS), chain hold 87.4 ps (FF),         pass
                         scan setup 38.1 ps (SS), scan hold 426.6 ps (FF)
equivalence              placed netlist proved equal to the RTL (CI rehearsal)      pass
=======================  =========================================================  ======

The two-copy run now gives the outer ports the block's own budgets from the registers' mean clock
arrival. Its hold misses on those ports are gone (worst hold of the pair +3.7 ps at FF, inside a
copy). Its worst setup inside a copy reads -21.8 ps at SS, against +6.4 ps in sign-off's timing of
the block alone. On one such path in qr, each FAx1 carry output came out about 14 ps slower in the
pair run than in the flow's timing of the block, with the same slews and loads. The cause has not
been found, and that figure is not a miss of the abutment. It stays a listed weakness of the check.

Sign-off
--------

The whole sign-off run took 112 minutes at ``-j 4`` (16.5 GB at most) and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2291 s
   PASS  ir           2 of 2 items passed, 3714 s
   PASS  clocks       10 of 10 items passed, 4388 s
   PASS  routing      5 of 5 items passed, 5258 s
   PASS  drc          3 of 3 items passed, 6595 s
           note: the deck ran on 145 of the die's 722 windows; --seed draws others
           note: 116480 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6689 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mimodet: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other passing checks are size, design, structure, bench, placement, coverage, crossings, grid,
lvs, equiv, macros, electrical, parasitics, corners, power, rtl, gatesim, exceptions, constrained,
sdc and goals. lock does not apply in a build folder without the lock files beside it, and record
does not apply in the run that writes runs/signoff.csv; later runs compare against it.

=============================  =========================================  ======================
Figure                         Value                                      Bar
=============================  =========================================  ======================
setup slack, func SS           +6.4 ps (qr row 2 MAC, to out_sum)         0
setup slack, func SS outputs   +25.7 ps (east_scan[3] from its latch)     0
setup slack, func FF / shift   +45.2 ps / +2,155 ps                       0
hold slack, FF / SS            +9.9 ps / +25.1 ps, both modes             0
timed endpoints                87,248                                     every one
power (workload, TT)           117.6 mW, 44.1 mW of it in the SRAMs,      (none)
                               2.8 mW leakage
static drop                    VSS 1.67% (11.7 mV), VDD 0.38%             3%
clock latency (mean, SS)       245.2 ps                                   380 ps (specification)
clock skew / port skew (SS)    24.8 ps / 9.3 ps                           37.0 ps port skew
clock slew                     25.0 ps                                    60 ps
DRC markers beyond stock       0                                          0
routing                        0 opens, 0 shorts, 0 rule violations       0
wire length                    1.078 m on M2 to M7, 1,415,438 vias        signals on M1 to M7
cell area                      21,891 um2                                 (none)
=============================  =========================================  ======================

The record of these figures (runs/signoff.csv) was written by this run's ``--record``. The DRC
deck ran on a sample of 145 windows, as the sign-off command chooses. It found no V6 spacing marker
there, where the first run had found 12,472.

What the run does not cover
---------------------------

- Five mutants survive the testbench. function_checks.rst gives the reasoning on each; four change
  no specified behaviour, and one (ctrl's lane-activity count) keeps every lane clock gate open,
  which no port shows and the sign-off command's rules keep the bench from reaching.
- The SRAM has typical timing and power views only, so paths through it and its power are
  estimates (the sign-off command's notes).
- The setup margin is small: 6.4 ps at SS in sign-off's timing and 0.9 ps in the flow's.
