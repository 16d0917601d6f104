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
=========================  =========  ===========  =========  ==========  =========  ========  =====  ===========

The first row was timed with the functional constraints (scan_en held at 0), the second with the
layout constraints, which leave scan_en free so that shift paths are timed too. Neither run
reached global route, so there is no overflow or DRC figure yet. Records:

- `First synthesis`_ (trial_synthesis.rst)
- `Area reduction`_ (area_reduction.rst)
- `Lane count`_ (lane_count.rst)
- `Placement v2`_ (placement_v2.rst)

.. _First synthesis: trial_synthesis.rst
.. _Area reduction: area_reduction.rst
.. _Lane count: lane_count.rst
.. _Placement v2: placement_v2.rst
