Row grid
========

Four copies of the block abut in one row, so every grid that a copy carries must continue into the
next copy. ``make check-row-grid`` reads the final DEF (outline, rows, tracks, pins and supply
wiring) with the routing directions of the kit's technology LEF, and fails on five rules:

======  =================================================================================
Rule    Fails on
======  =================================================================================
width   a die width that is not a whole multiple of the site step and of the step of every
        layer's x tracks
straps  an upright VDD or VSS strap on M1, M2, M8 or M9 with no strap of the same net, layer
        and width one pitch east, in its own copy or in a copy shifted by the die width, or a
        level strap or rail that reaches one side edge and not the other at the same y
tracks  a signal pin whose centre across its layer is off that layer's tracks
twins   an east pin whose y differs from that of its west twin
clock   clk off the M5 track nearest the centre of the south edge, or its shape clear of
        that centre
======  =================================================================================

The pitch of a strap pattern is the smallest step between the straps of one net, layer and width.
Via landing patches (DRCFILL) are left out. A missing file, a section without its END, or a
statement that the reader does not parse stops the check with an error and exit code 2.

The 1.0 layout
--------------

The check was run at commit ``db88db7`` on the final DEF of the release 1.0 layout (flow of commit
``c98eacf``, SHA-256 ``f4b30675b07b...``). It took 8.9 s and failed two rules:

.. code-block:: text

   width  FAIL  6 of 11 pitches do not divide the width
     Pad x tracks 0.080 um: the width leaves 0.024 um
     M9 x tracks 0.080 um: the width leaves 0.024 um
     M8 x tracks 0.080 um: the width leaves 0.024 um
     M7 x tracks 0.064 um: the width leaves 0.024 um
     M6 x tracks 0.048 um: the width leaves 0.024 um
     M5 x tracks 0.048 um: the width leaves 0.024 um
   straps FAIL  2 of 956 straps and strap rows not continued by the neighbour copy
     VDD M9 0.800 um strap at x 371.000 has no partner at 375.000, the next is at 376.464
     VSS M9 0.800 um strap at x 373.000 has no partner at 377.000, the next is at 374.464
   tracks PASS  0 of 359 signal pin shapes off their layer's tracks
   twins  PASS  0 of 16 east pins off their west twin's track
   clock  PASS  clk at x 186.732 um, 0.000 um from the south centre
   ROW GRID CHECK FAILED: width straps

The width of 373.464 um is 6,916 sites and 10,374 steps of 36 nm, but leaves 24 nm on the 48, 64
and 80 nm steps of M5 to M9 and Pad. Copies 1 and 3 therefore sit 24 nm off the x tracks of copies
0 and 2 on those layers. The M9 straps repeat every 4 um for each net, which leaves 1.464 um of the
width. The first VDD strap of the next copy follows the last of this copy 5.464 um later, and the
first VSS strap 1.464 um later. The 374 rails on each of M1 and M2 run from edge to edge and pass.
The 21 rows of M8 pieces lie in the pin channels and reach neither side edge, so no neighbour needs
to continue them.

Cause and fix
-------------

The floorplan sized the width to whole sites with the centre of the south edge on an M5 track,
which keeps the 54 and 36 nm steps but not the others. The least common multiple of 54, 36, 48, 64
and 80 nm is 8.64 um, so a width of 371.52 um (43 such steps, with a height of 185.76 um, 688
rows) suits every layer. The M9 straps then need a pitch that divides the width, such as 4.32 um
for each net with the other net half a pitch off. At that width the centre (185.760 um) lies 12 nm
from the nearest M5 track, so clk sits on the track at 185.772 um with its 24 nm shape touching the
centre. The check itself changes no flow script.

No layout at the new outline was available, so the passing direction was shown on a hand-made
excerpt at that outline (``tests/cases/row_grid/good.def``: four rows, five rails a layer, 86 M9
straps a net, eight signal pins). ``make check-row-grid-cases`` runs it together with a bad copy
of it and a copy one site wider:

======  ======================  =====================  ============================  ======================
Rule    1.0 layout              Good case              Bad case                      Good case, one site
                                                                                     wider
======  ======================  =====================  ============================  ======================
width   FAIL, 6 of 11 pitches   pass, 8.64 um divides  pass                          FAIL, 10 of 11
straps  FAIL, 2 M9 straps       pass                   FAIL, 1 M9 strap, 1 M2 rail   FAIL, 2 M9 straps,
                                                                                     10 rails
tracks  pass, 359 shapes        pass                   FAIL, chan_tdata[0]           pass
twins   pass, 16 pairs          pass                   FAIL, east_slot               pass
clock   pass                    pass, 12 nm off        FAIL, one track west          FAIL, shape clear
======  ======================  =====================  ============================  ======================

Each rule was thus seen to fail once. At the same commit the reader's errors were tried on a missing
DEF, a missing LEF, a DEF cut short inside SPECIALNETS, a DEF without TRACKS, a pin with an unknown
orientation and a point with an extra value, and each stopped the check with exit code 2.

The 1.1 layout
--------------

The floorplan now sizes the width in 8.64 um steps, the M9 straps repeat every 4.32 um, and clk
takes the M5 track nearest the centre (commit ``f2f803a``). On the final DEF of the flow of commit
``7f99e47``, which the release run of ``fdd9fb1`` rebuilt, the check passed every rule, and it
passed again inside that run, on the layout of commit ``3bb7ba8``, and in the release run of 1.1
(commit ``ba29f09``, 931 straps and strap rows continued, the other lines the same):

.. code-block:: text

   outline 371.520 x 185.760 um, 361 pins, 1027 supply wires on M1 M2 M8 M9
   width  PASS  0 of 11 pitches do not divide the width
   straps PASS  0 of 933 straps and strap rows not continued by the neighbour copy
            VDD M9 0.800 um: 86 upright straps, pitch 4.320 um, width leaves 0.000 um, 0 not continued
            VSS M9 0.800 um: 86 upright straps, pitch 4.320 um, width leaves 0.000 um, 0 not continued
   tracks PASS  0 of 359 signal pin shapes off their layer's tracks
   twins  PASS  0 of 16 east pins off their west twin's track
   clock  PASS  clk at x 185.772 um, 0.012 um from the south centre
   ROW GRID CHECK PASSED

The M1 and M2 rails (185 of each net on each layer) reach both side edges. The M8 pieces (10 of
VDD, 11 of VSS) lie in the pin channels and reach neither edge. The check also runs in CI's layout
gate and in ``make signoff``.

What was not checked
--------------------
- The width rule takes the x tracks of every layer, including M6, M8 and Pad, whose preferred
  direction is horizontal. On this kit that gives the same 8.64 um as the upright layers alone.
- The check reads the block's DEF alone. It does not check the chip's access to the south pins, DRC
  or LVS across a shared edge, or the strap lengths past the north and south edges.
- An uneven strap pattern (straps in pairs, for example) would be reported as broken, because its
  pitch is taken as the smallest step.
- On the 1.0 layout ``make checks-routed`` now fails at check-row-grid, as it should.
