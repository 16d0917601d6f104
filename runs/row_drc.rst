DRC across the abutment of two copies
=====================================

The modem abuts four copies of mimodet in R0, the east edge of each copy on the west edge of the
next. Sign-off's DRC runs the kit's deck on windows of one copy, so it never sees a neighbour's
shapes. ``make check-row-drc`` (checks/row_drc.py) runs the same KLayout deck of the ASAP7 platform
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on a strip across the shared edge of two copies,
and on the same strip of each copy alone, and fails on any marker that the pair has and neither
copy has alone.

The check
---------

- A top cell with two instances of the block, the second at x = die width, is written to a
  temporary GDS in the build folder. The die width comes from the die-area layer (235/0) and is
  373.464 um.
- The strip reaches 10 um (``ROW_DRC_STRIP``) either side of the shared edge, x = 363.464 to
  383.464 um, over the full height with 0.25 um to spare, y = -0.313 to 187.099 um. It is cut
  three times: from the pair, from copy 0 alone (the west side) and from copy 1 alone (the east
  side), all in the pair's coordinates. Every shape is cut at the strip's sides in the same place
  in all three.
- The flow's GDS holds pin shapes on datatype 251 of each metal and the deck reads datatype 0
  only, so the pin shapes are added to the drawn metal. On the release GDS every pin shape lies
  under drawn metal already, and this changes nothing.
- The deck runs hierarchically with its rules as the kit wrote it. A copy in the build folder
  changes two things. The thread count is 2 for the pair and 1 for each copy alone, 4 in all, and
  the three runs go side by side. Each rule's output is flattened before it is written, because
  the hierarchical report keeps a marker in its cell and names one instance of that cell only.
- Markers are compared by rule and by their exact shape. A marker of the pair that neither copy has
  alone counts as added, and any added marker fails the check (exit status 1). The check also fails
  (exit status 2) on a missing GDS, deck or die area, on a deck run that exits with an error or
  does not reach its last line, on a report that lacks a rule of the deck or holds one that the
  deck does not name, on a marker it cannot read and on a run over ``ROW_DRC_TIMEOUT`` (5,400 s).
  It was seen to fail on a missing GDS, an unset ``FLOW_HOME``, a deck with a broken line and a
  20 s time-out.

Release layout
--------------

The check of commit ``8d62227`` was run on the release 1.0 GDS, the layout of commit ``c98eacf``
(``final.gds`` of the release build):

.. code-block:: text

   row_drc: second copy at x = 373.464 um, die width 373.464 um, pin shapes of 8 layers added to the drawn metal
   row_drc: strip (363.464,-0.313;383.464,187.099) um, written in 25 s
   row_drc: pair strip ran in 39.3 minutes
   row_drc: west strip ran in 12.9 minutes
   row_drc: east strip ran in 11.1 minutes
   row_drc: 258 rules, 23691 markers in the pair's strip, 24438 in the copies' strips alone, 748 of these not in the pair
   row_drc: FAIL: the abutment adds 1 marker in 1 rule, listed in .../row_drc/added.txt
   M9.S.8  1  (373.4,-0.04;374.064,186.849)

The whole check took 39.8 minutes, with a load average of 7 to 23 on the machine from other
jobs. Markers by rule:

=====================  ======  ====================  =======
Rule                   Pair    Alone (west + east)   Added
=====================  ======  ====================  =======
ACTIVE.A.1A            23      10 + 13               0
ACTIVE.AUX.1_edges     519     305 + 214             0
ACTIVE.WELL.EN.1       75      37 + 38               0
GCUT.AUX.1             54      24 + 30               0
LIG.A.1                13      9 + 4                 0
LIG.GATE.A.3           13      9 + 4                 0
LIG.LISD.A.2           4       3 + 1                 0
LIG.LISD.OV.1          4       3 + 1                 0
LIG.LISD.S.7           64      64 + 0                0
LIG.S.4-5              442     213 + 229             0
LIG.W.1                13      9 + 4                 0
LISD.A.1               37      23 + 14               0
LISD.W.1               534     313 + 221             0
M1.A.1                 176     95 + 81               0
M1.S.2                 460     224 + 236             0
M1.S.6                 3       2 + 1                 0
M1.W.1                 52      29 + 23               0
M2.A.1                 54      45 + 9                0
M2.S.2                 1       0 + 1                 0
M2.S.6                 1       0 + 1                 0
M2.W.1                 41      34 + 7                0
M3.A.1                 2       2 + 0                 0
M3.W.1                 28      28 + 0                0
M4.S.3                 4       4 + 0                 0
M4.S.5                 170     112 + 58              0
M4.W.5                 46      26 + 20               0
M5.S.5                 30      28 + 2                0
M5.W.1                 12      8 + 4                 0
M6.W.5                 4       0 + 4                 0
M8.W.2                 5,928   2,964 + 2,964         0
M9.S.8                 1       0 + 0                 1
NSELECT.ACTIVE.EN.1    332     189 + 143             0
PSELECT.ACTIVE.EN.1    339     194 + 145             0
SDT.W.1                577     330 + 247             0
V0.LIG.A.1             12      8 + 4                 0
V0.LISD.EN.3           180     118 + 62              0
V0.M1.EN.1             6       3 + 3                 0
V0.S.1                 16      16 + 0                0
V0.W.1                 13      9 + 4                 0
V1.M1.EN.1             0       374 + 374             0
V1.M2.EN.2             17      12 + 5                0
V1.W.1                 7       3 + 4                 0
V2.M2.EN.1             56      56 + 0                0
V2.M3.AUX.2            3,736   1,868 + 1,868         0
V2.W.1                 56      56 + 0                0
V3.M4.EN.2             21      10 + 11               0
V3.W.1                 10      10 + 0                0
V4.M4.EN.1             21      16 + 5                0
V4.W.1                 21      16 + 5                0
V5.M6.AUX.2            3,528   1,906 + 1,622         0
V5.W.1                 7       4 + 3                 0
V7.M8.AUX.2            5,928   2,964 + 2,964         0
=====================  ======  ====================  =======

Apart from the M9.S.8 marker, 3,419 of the pair's markers touch the strip's cut sides and the
other 20,271 fall in the eleven rules that the release run's DRC also found inside the block and
counted as stock markers (V7.M8.AUX.2, M8.W.2, V2.M3.AUX.2, V5.M6.AUX.2, M1.S.2, LIG.S.4-5, M4.S.5,
LIG.LISD.S.7, M5.S.5, V0.S.1, M4.S.3). The copies alone have them in the same places.

The 748 V1.M1.EN.1 markers that the pair lacks lie at the first rail via inside each of the
strip's cut sides (x = 363.465 and 383.445 um), one on each of the 374 rails below the macro band.
The shapes within 10 um of those vias are the same in the pair and in the copy alone, and the
pair's rails differ only in running on through the shared edge. The cause was not traced further.
These markers come from the cut and are not judged.

Cause
-----

The M9 supply straps are 0.8 um wide at a 2 um step. The first strap of a copy covers x = 0.6 to
1.4 um and the last x = 372.6 to 373.4 um, both VSS. Across a shared edge the two straps therefore
stand 0.064 + 0.6 = 0.664 um apart over the full height. M9.S.8 asks for 1.0 um between two M9
edges when one of them is at least 1 um long. Inside a copy the straps are 1.2 um apart, and
neither copy alone has an M9.S.8 marker in the strip.

The chip cannot join the two straps, because a strap 0.8 + 0.664 + 0.8 = 2.264 um wide breaks
M9.W.5 (at most 2 um). With 187 straps at a 2 um step, the two end gaps add up to 1.464 um minus
the strap width whatever the offset, so the grid must change in the block:

- one strap fewer (186), which leaves 2.664 um between neighbours' end straps, or
- straps at most 0.464 um wide.

Neither has been tried. Both change the block's supply pins and the static IR drop, which must be
measured again. Until the grid changes, ``check-row-drc`` fails, and with it ``checks-routed`` and
``make signoff``.

Shifted pair
------------

The check was run again with the second copy 20 nm west of the abutment
(``make check-row-drc-shifted``, which passes ``--shift -0.020`` and passes only if the check
fails by added markers). The outermost cells of the two copies then overlap by 20 nm. The check
failed, and the target passed:

.. code-block:: text

   row_drc: second copy at x = 373.444 um, die width 373.464 um, pin shapes of 8 layers added to the drawn metal
   row_drc: pair strip ran in 41.7 minutes
   row_drc: 258 rules, 32553 markers in the pair's strip, 28823 in the copies' strips alone, 748 of these not in the pair
   row_drc: FAIL: the abutment adds 4478 markers in 3 rules, listed in .../row_drc/shifted/added.txt
   check-row-drc-shifted: PASS, the check failed on the shifted pair

=========  ======  ====================  =======
Rule       Pair    Alone (west + east)   Added
=========  ======  ====================  =======
GATE.S.1   3,731   0 + 0                 3,731
GATE.S.3   746     0 + 0                 746
M9.S.8     1       0 + 0                 1
=========  ======  ====================  =======

The edge cells' gates of the two copies fall off the 54 nm gate pitch (GATE.S.1) and closer than
34 nm (GATE.S.3) in every row below the macro band, and the end straps stand 0.644 um apart. The
rails and pins that overlap are the same metal on both sides and merge without a marker.

============================  ==================  =====================================
Figure                        Release pair        Second copy 20 nm west
============================  ==================  =====================================
second copy at x (um)         373.464             373.444
markers in the pair's strip   23,691              32,553
markers of the copies alone   24,438              28,823
added by the abutment         1 (M9.S.8)          4,478 (GATE.S.1, GATE.S.3, M9.S.8)
result                        FAIL                FAIL
time of the check             39.8 minutes        42.4 minutes
============================  ==================  =====================================

Release 1.1
-----------

With the width at 43 steps of 8.64 um and the M9 straps of each net every 4.32 um (release.rst),
the check ran inside the release run of commit ``fdd9fb1`` on its final GDS, with the strip from
x = 361.52 to 381.52 um:

.. code-block:: text

   row_drc: pair strip ran in 42.8 minutes
   row_drc: west strip ran in 14.2 minutes
   row_drc: east strip ran in 14.0 minutes
   row_drc: 258 rules, 24573 markers in the pair's strip, 25313 in the copies' strips alone, 740 of these not in the pair
   row_drc: PASS, the abutment adds no marker

The last VDD strap of copy 0 and the first VSS strap of copy 1 now stand 1.36 um apart, as every
pair inside the block, so M9.S.8 is gone. The 740 markers that the copies have alone and the pair
has not are again the V1.M1.EN.1 markers at the strip's cut. On the head's layout (commit
``3bb7ba8``, rows one row above the south edge) the check gave: the same, no marker added:

.. code-block:: text

   row_drc: pair strip ran in 48.4 minutes
   row_drc: 258 rules, 24551 markers in the pair's strip, 25289 in the copies' strips alone, 738 of these not in the pair
   row_drc: PASS, the abutment adds no marker

In the release run of 1.1 (commit ``ba29f09``, the layout of ``f1c3bf8``) it gave the same, no
marker added:

.. code-block:: text

   row_drc: 258 rules, 24232 markers in the pair's strip, 24970 in the copies' strips alone, 738 of these not in the pair
   row_drc: PASS, the abutment adds no marker


What is not covered
-------------------

- Only the strip, 10 um either side of the shared edge. The spacing and enclosure rules of the
  deck reach at most 1 um, so every such interaction across the edge lies inside it. The latch-up
  rule (ACTIVE.LUP.1, 30 um) sees the strip cut off.
- One shared edge. Every copy is the same and abuts its neighbour at the same offset, and the deck
  runs with its grid section off as the kit ships it, so the other two edges of the row would give
  the same markers. The 24 nm offset of the odd copies on the M5, M7 and M9 track grids is not
  checked, because the deck's track-grid rules are in that section.
- The SRAMs have no layout in the GDS. Copy 0's u_bank.u_ram_b6 and copy 1's u_chanbuf.u_ram_0
  meet at the shared edge above y = 102.84 um, and within the strip only the grid's shapes over
  them were checked. Their signal pins face the pin channels, 16.72 um from the edge.
- The north and south edges, the front-end buffer on the south edge and MY placement.
- LVS across the abutment.
- Markers that the pair shares with the copies alone are not judged here.
- The check ran on the release GDS and its shifted pair only.
