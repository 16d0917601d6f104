Runs
====

Each row is one run of the flow at full size. Slack is at SS (setup) and FF (hold) with the
project's constraints; before the clock tree, clocks are ideal. Area is the standard-cell area
without the 25,281 um2 of SRAMs.

=========================  =========  ===========  =========  ==========  =========  ========  =====  ===========
Run                        Commit     Stage        Cells      WNS (ps)    TNS (ns)   Hold      DRC    Area (um2)
                                                                                     (ps)
=========================  =========  ===========  =========  ==========  =========  ========  =====  ===========
`First synthesis`_         edbd32b    placement    191,599    -246.6      -323.7     -0.9      n/a    25,415
`Placement v2`_            6929ac5    placement    116,319    -261.0      -1,395.0   -0.7      n/a    18,999
`Route run 8`_             6929ac5    routed       127,486    +5.7        0.0        +6.4      0      21,906
`Route run 13`_            6929ac5    ECO          127,486    -2.2        -0.008     +9.6      0      n/a
`First sign-off`_ placed   bd356ef    placement    127,614    -296.3      -2,120.5   -0.7      n/a    20,385
`First sign-off`_ tree     bd356ef    clock tree   127,614    -73.9       -47.6      +1.3      n/a    21,423
`First sign-off`_ routed   bd356ef    routed       127,614    -8.9        -0.113     +7.9      0      21,883
`First sign-off`_ ECO      bd356ef    ECO          127,614    -7.2        -0.018     +7.9      0      21,883
`Closure`_ default price   a4c2053    routed       127,614    -18.5       -1.780     -1.4      0      21,855
`Closure`_ default price   a4c2053    ECO          127,614    -9.1        -0.110     +4.5      0      n/a
`Closure`_ price 10        a4c2053    ECO          127,614    -10.3       -0.090     +9.0      0      n/a
`Second sign-off`_ placed  c4883f1    placement    127,614    -246.2      -1,675.4   -0.5      n/a    20,441
`Second sign-off`_ tree    c4883f1    clock tree   127,614    -32.1       -7.8       +1.7      n/a    21,355
`Second sign-off`_ routed  c4883f1    routed       127,614    +0.1        0.0        +6.7      0      21,956
`Second sign-off`_ ECO     c4883f1    ECO          127,614    +0.9        0.0        +9.7      0      21,989
`Release 1.0`_ placed      c98eacf    placement    127,614    -202.0      -1,532.4   -0.3      n/a    20,404
`Release 1.0`_ tree        c98eacf    clock tree   127,614    -1.1        -0.004     +9.6      n/a    21,727
`Release 1.0`_ routed      c98eacf    routed       127,614    +2.0        0.0        +4.5      0      22,039
`Release 1.0`_ ECO         c98eacf    ECO          127,614    +5.7        0.0        +9.0      0      22,061
`Release 1.1`_ placed      95a8501    placement    127,614    -209.4      -1,543.0   -1.4      n/a    20,462
`Release 1.1`_ LVT latch   95a8501    clock tree   127,614    -18.0       -0.305     +2.8      n/a    21,688
`Release 1.1`_ LVT latch   95a8501    routed       127,614    -6.8        -0.064     +0.2      0      21,995
`Release 1.1`_ LVT latch   95a8501    ECO          127,614    +5.2        0.0        +7.2      0      n/a
`Release 1.1`_ tree        7f99e47    clock tree   127,614    -12.3       -0.174     +1.8      n/a    21,682
`Release 1.1`_ routed      7f99e47    routed       127,614    -6.2        -0.021     +2.6      0      21,990
`Release 1.1`_ ECO         7f99e47    ECO          127,614    +4.6        0.0        +7.3      0      22,042
`Release 1.1`_ strip       3bb7ba8    placement    127,614    -218.1      -1,567.6   -1.4      n/a    20,449
`Release 1.1`_ strip       3bb7ba8    clock tree   127,614    -5.3        -0.022     +10.0     n/a    21,677
`Release 1.1`_ strip       3bb7ba8    routed       127,614    +0.4        0.0        +7.2      0      22,006
`Release 1.1`_ strip       3bb7ba8    ECO          127,614    +0.4        0.0        +7.2      0      22,006
`Release 1.1`_ latch tap   f1c3bf8    placement    127,614    -218.1      -1,567.6   -1.4      n/a    20,449
`Release 1.1`_ latch tap   f1c3bf8    clock tree   127,614    +2.2        0.0        +9.6      n/a    21,814
`Release 1.1`_ latch tap   f1c3bf8    routed       127,614    +2.2        0.0        +7.9      0      22,135
`Release 1.1`_ latch tap   f1c3bf8    ECO          127,614    +5.8        0.0        +9.9      0      22,154
`Area recovery`_ price 1   4be5812    clock tree   116,470    -63.4       -38.748    +0.9      n/a    21,439
`Area recovery`_ price .3  4be5812    clock tree   107,302    -136.4      -156.057   +0.9      n/a    21,405
`Area recovery`_ wires     4be5812    clock tree   120,909    -11.3       -0.187     +6.0      n/a    21,438
`Area recovery`_ hold 4    4be5812    clock tree   127,614    +2.2        0.0        +4.7      n/a    21,795
`Area recovery`_ scan      77130dd    clock tree   127,614    -3.6        -0.012     +10.0     n/a    21,630
`Area recovery`_ scan      77130dd    routed       127,614    +0.1        0.0        +6.6      0      21,880
`Area recovery`_ scan      77130dd    ECO          127,614    +5.5        0.0        +9.0      0      n/a
`Layout 1.2`_ first        34beb7c    placement    100,737    -204.6      -883.8     -0.1      n/a    16,730
`Layout 1.2`_ first        34beb7c    clock tree   100,737    +2.3        0.0        +9.9      n/a    17,778
`Layout 1.2`_ first        34beb7c    routed       100,737    +6.2        0.0        +8.0      0      18,102
`Layout 1.2`_ first        34beb7c    ECO          100,737    +5.9        0.0        +8.0      0      n/a
`Layout 1.2`_ fixed        8f365c5    placement    100,737    -210.3      -908.0     -0.3      n/a    16,730
`Layout 1.2`_ fixed        8f365c5    clock tree   100,737    +2.2        0.0        +10.0     n/a    17,857
`Layout 1.2`_ fixed        8f365c5    routed       100,737    +3.0        0.0        +8.8      0      18,239
`Layout 1.2`_ fixed        8f365c5    ECO          100,737    +7.0        0.0        +8.8      0      n/a
=========================  =========  ===========  =========  ==========  =========  ========  =====  ===========

The first row was timed with the functional constraints (scan_en held at 0), the others with the
layout constraints, which leave scan_en free so that shift paths are timed too. Cells are those of
the synthesized netlist. Placed rows have ideal clocks and no setup repair yet; later rows are on
extracted wires after the flow's repair. Global routing ended with 69 tracks of overflow in the
first sign-off run (96 in run 13, 52 in the second sign-off run, 41 in release 1.0, 64 and 73 in the
first release 1.1 runs, 64 with the latch taps), which detailed routing cleared with no violation.
The latch tap rows share the strip rows' placement and choose each lock-up latch's clock tap by its
arrival after the tree (standalone_sdc.rst); the release run of 1.1 rebuilt that final DEF. The closure rows with a price are runs of the same commit with the router's repair
price set as in tools/repair_settings.tcl, which the release adopted. The area recovery rows run the
RTL of release 1.1 with a cheaper synthesis (time priced at 1 and 0.3 against 3, or wire loads
from the 1.1 floorplan), a hold margin of 4 ps, and the scan stitch by clock gate. The rows of
layout 1.2 run the recovered RTL on its 354.24 x 177.12 um outline (27 and 46 tracks of overflow);
the fixed rows add the three flow fixes of that record. Records:

- `First synthesis`_ (trial_synthesis.rst)
- `Area reduction`_ (area_reduction.rst)
- `Lane count`_ (lane_count.rst)
- `Placement v2`_ (placement_v2.rst)
- `Clock tree, routing and the grid`_ (clock_tree_and_route.rst), runs 3 to 13
- `Testbench, coverage and mutants`_ (function_checks.rst)
- `First sign-off`_ (first_signoff.rst), the flow and the first whole sign-off run on the last RTL
- `Closure`_ (closure.rst), the grid's vias, the lock-up latches, setup and the Vt share
- `Second sign-off`_ (second_signoff.rst), the flow and the whole sign-off run on the layout of c4883f1
- `Don't-use cells`_ (dont_use.rst), the don't-use list held in every stage
- `Setup margin`_ (margin.rst), the worst paths of the release layout by unit
- `CI time`_ (ci_time.rst), each job of CI before and after
- `Release 1.0`_ (release.rst), the release run from a clean checkout
- `Release 1.1`_ (release.rst), the tiling outline, the port registers at their pins and the release
  run from a clean checkout. The first two 1.1 flows share their placement and differ in the clock
  buffer of the lock-up latches (LVT, then SLVT). The release run of the second failed the IR check,
  and the strip rows start the rows one row above the south edge, which mends it. The latch tap
  rows choose each latch's clock by arrival; the release run of ``ba29f09`` rebuilt that layout and
  ended SIGNOFF PASS.
- `Port registers`_ (port_registers.rst), the registers placed at their pins and what that did to
  port timing
- `Stage rebuilds by content`_, which stages make reruns after a change
- `Hand-off views`_ (views.rst), the block's views for a top, written from the released layout
- `Flat timing`_ (flat_timing.rst), the two-copy run brought to agree with sign-off
- `Liberty match`_ (liberty_match.rst), the timing models against the flat pair
- `Row grid`_ (row_grid.rst), whether the final layout tiles in the abutted row
- `Delivered constraints`_ (standalone_sdc.rst), the views' standalone SDC timed as a chip times
  one copy, and the lock-up latch paths to east_scan
- `DRC across the abutment`_ (row_drc.rst), the kit's deck on a strip across the shared edge of
  two copies
- `Area recovery`_ (area_recovery.rst), the account of release 1.1's cells and the recovery
  toward release 1.2
- `Layout 1.2`_ (layout_1_2.rst), the first layout of the recovered RTL and the flow fixes it asked
  for

.. _First synthesis: trial_synthesis.rst
.. _Area reduction: area_reduction.rst
.. _Lane count: lane_count.rst
.. _Placement v2: placement_v2.rst
.. _Route run 8: clock_tree_and_route.rst
.. _Route run 13: clock_tree_and_route.rst
.. _Clock tree, routing and the grid: clock_tree_and_route.rst
.. _Testbench, coverage and mutants: function_checks.rst
.. _First sign-off: first_signoff.rst
.. _Closure: closure.rst
.. _Second sign-off: second_signoff.rst
.. _Don't-use cells: dont_use.rst
.. _Setup margin: margin.rst
.. _CI time: ci_time.rst
.. _Release 1.0: release.rst
.. _Release 1.1: release.rst
.. _Port registers: port_registers.rst
.. _Stage rebuilds by content: stage_rebuilds.rst
.. _Hand-off views: views.rst
.. _Flat timing: flat_timing.rst
.. _Liberty match: liberty_match.rst
.. _Row grid: row_grid.rst
.. _Delivered constraints: standalone_sdc.rst
.. _DRC across the abutment: row_drc.rst
.. _Area recovery: area_recovery.rst
.. _Layout 1.2: layout_1_2.rst
