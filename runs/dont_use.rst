Don't-use cells in every stage
==============================

The release layout (flow of commit c4883f1) held 5,439 cells of the platform's weak drives
(``*xp*``, such as INVxp33 and NOR2xp67), which synthesis is barred from. The don't-use list bound
synthesis and the stock stages that call ``set_dont_use`` (placement, resizing, the tree and global
routing), but not the floorplan. The floorplan's own setup repair runs before any project hook, so
it had no list and put in 14,661 weak cells. Later stages kept most of them, and the ECO's Vt
recovery then swapped SLVT weak cells for LVT weak twins (9 warnings LPN-0157).

Fix
---

One list, ``flow/dont_use.cells``, is read by synthesis, by the layout flow's configuration
(``DONT_USE_CELLS``) and by ``flow/dont_use.tcl``, which the floorplan sources ahead of its repair
(``PRE_FLOORPLAN_TCL``) and the ECO sources before its routed repair and the Vt recovery. The Vt
recovery skips a twin that the list bars (commit dd827b5). ``make check-dont-use``
(``checks/dont_use.py``) fails on any instance in the final layout whose master matches the list,
except the filler cells and the scan flops and clock gates that carry the name of a register or
clock gate of the synthesized netlist. It runs in CI's layout gate and in ``make signoff``.

It was seen to fail three times: on the release layout (5,439 instances), on a copy of the new
final DEF with one INVx1 changed to INVxp33 (1 instance), and with the filler cells left off its
list (39,671 instances).

Before and after
----------------

Flow timing in ps, in the flow's own timer (tools/README.rst), same synthesized netlist.

==============================  =================  =================
Figure                          c4883f1            dd827b5
==============================  =================  =================
Weak cells after the floorplan  14,661             0
Placed, before repair           -246.2             -202.0
After the tree and its repair   -32.1              -1.1
Routed                          +0.1               +2.0
After the ECO                   +0.9               +5.7
Hold after the ECO              +9.7               +9.0
SLVT share, routed              34.9%              28.0%
Vt swaps in the ECO             10,294             0
Weak cells in the final layout  5,439              0
Standard cells, final           151,729            152,809
==============================  =================  =================

The weak cells were slower than the drives that replace them, so the repair after the tree closed
31 ps further, and the Vt recovery had nothing to do. Sign-off's timing of the new layout reads
+9.3 ps of setup at SS (runs/margin.rst).
