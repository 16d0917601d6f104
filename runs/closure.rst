Closure of setup, the grid's vias and the Vt share
===================================================

The first whole sign-off run (first_signoff.rst, commit ``6e19412``) failed setup by 3.9 ps in rotate and
DRC on 12,472 V6 spacing markers in the power grid, and the project's port-skew check failed on the
lock-up latches. These runs closed those items on the unchanged RTL of commit ``c170708``.

Grid vias
---------

pdngen builds each stack from the rails and from the SRAMs' M4 pins to the M9 straps with the cut
layers' own spacing, which put the V6 cuts of a two-column array 34 nm apart (45 nm needed). With
``-cut_pitch {0.114 0.114}`` on both stacks (commit ``a4c2053``), every cut layer of a stack keeps
114 nm. A look at the floorplan's via definitions gave:

.. code-block:: text

   via6_7_800_96_1_2_114_114 cuts=2 layers=V6 min_spacing_dbu=82.0
   via7_8_800_96_1_2_114_114 cuts=2 layers=V7 min_spacing_dbu=82.0
   via8_9_800_96_1_2_114_114 cuts=2 layers=V8 min_spacing_dbu=74.0

The stacks keep two columns, so their resistance is unchanged.

Lock-up latches
---------------

Straight on the clock net one level up the tree, the latches came 36 to 38 ps before the registers'
mean at SS (30 ps allowed). Behind a BUFx2 of their own (commit ``e47fc1d``) the port-skew check on
the routed layout read 13.4 ps early at SS, and east_scan met its functional budget by 5.9 ps in the
flow's timing.

Setup
-----

With the grid and latch changes alone, the layout missed setup by 18.5 ps after routing. The
failing paths were structural: the lanes' index registers through two compare levels of minsearch
(about 600 ps of logic, all in SLVT), rotate's layer sum, and the lanes' partial sums, with the
gated lane branches clocked about 40 ps after the free branch of minsearch. The router's repair
stopped with a note that, at its default price, 1% of the period was worth only about 2% of area:

.. code-block:: text

   [INFO RSZ-9933] Room was not short (16205 um^2 free, 78.5 % of the cells): further steps gained
   less than they cost (rows marked x). At this slack 1 % of the period is worth 1.7 % of area.

The repair's price of speed and two ways of repairing the routed database were therefore tried. The
ECO rows with the routed repair use the router's own repair on extracted wires, which reroutes and
extracts round by round. Slack is in ps at SS on the flow's extraction, TNS in ns.

==================================  ===============  ===============  ================  ============
Run                                 Clock tree       Routed           ECO               Hold after
                                    WNS / TNS        WNS / TNS        WNS / TNS         ECO (ps)
==================================  ===============  ===============  ================  ============
default price (``a4c2053``)         -62.3 / -49.2    -18.5 / -1.780   -11.5 / -0.554    +4.6
  same, routed repair in the ECO                                      -9.1 / -0.110     +4.5
  same, routed repair, high effort                                    -10.1 / -0.117    +5.5
  same, clock tree repair first                                       -9.1 / -0.101     +4.6
price 10 from the floorplan         -42.5 / -10.5    -12.7 / -0.144   -10.3 / -0.090    +9.0
price 30 after the tree only        -85.9 / -46.1    -27.6 / -5.42    -21.4 / -1.34     +1.7
price 30 from the floorplan         -32.1 / -7.84    +0.1 / 0         +0.9 / 0          +9.7
==================================  ===============  ===============  ================  ============

The clock tree repair undid its only round (skew 61 to 80 ps, setup -26.4 ps). The price counts
most in placement: applied only after the tree, the same price of 30 did worse than the default.
The last row is the flow of commit ``9017f6e``; the same run at 4 and at 8 threads gave the same
figures to the last digit up to routing. Its routed design has 151,729 cells and 47,237 um2 of
cells and SRAMs (68% of the core).

Vt share
--------

The higher price left 52,778 of the 151,729 cells in SLVT (34.8%), above the 32% of instances
allowed. The project's Vt check had run on the placed layout (21.6%) and so did not see it; it now
runs on the final layout. Since the kit's Vt flavours of a cell share footprint and pins, the ECO
returns SLVT cells with at least 25 ps of setup slack to LVT on the routed database (commit
``ad932be``), in order of slack, and restores any that put a path below the worst slack before it.
Of the 52,778 SLVT cells, 40,294 had 25 ps or more. A trial to 30% on the layout of ``9017f6e``:

.. code-block:: text

   vt: 52778 of 151729 cells SLVT (34.8%), worst setup 0.93 ps
   vt: 40294 SLVT cells with at least 25.0 ps of setup slack
   vt: 19 cells restored
   vt: 7260 cells back to LVT; 45518 of 151729 cells SLVT (30.0%), worst setup 0.93 ps

Hold stayed at +9.68 ps. The flow aims at 28%, which second_signoff.rst gives.

What stays open
---------------

- The routed worst slack is under 1 ps in the flow's timing; sign-off's timing reads +6.4 ps
  (second_signoff.rst).
- The minsearch and rotate stages stay the longest logic in the block; a further cut of the period
  would need them rebalanced in the RTL.
