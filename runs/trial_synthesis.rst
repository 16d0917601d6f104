First synthesis and placement
=============================

The first full netlist of the block (RTL as in commit ``edbd32b``, LANES = 10) synthesized to
191,599 cells and 23,971 registers, 2.3 times the 82,000 cells planned. Standard-cell area was
25,415 um2 against the 12,000 um2 that the plan assumed, so the outline came out at
402.84 x 200.88 um.

Synthesis of each unit alone showed where the cells went:

===========================  ========  ===============================================
Unit                         Cells     Cause
===========================  ========  ===============================================
expand                       62,583    20 pair entries (s1, s2, d34) formed in parallel
                                       and held, 2,489 output bits
qr                           47,301    16 real 20x20 multipliers in 8 row units
lane (each of 10)            about     run-time 20-way selection of s1, s2 and d34,
                             5,900     although a lane uses at most six entries
backsub                      11,910
rotate                       10,949
rest of the block            10,700    memories' registers, queues, control
===========================  ========  ===============================================

Fewer lanes could not close the gap: LANES = 4 still gave 162,581 cells, and the latency limit of
40 cycles holds only from 10 lanes up (47 cycles at 4). Therefore expand, the lanes and qr were cut
rather than the lane count (see Area reduction).

Placement of this netlist was legal and passed the floorplan check, with the setup slack at SS far
from closed:

.. code-block:: text

   Design area 50696 um^2 67% utilization.
   worst slack max -246.6
   worst slack min -0.9

The worst paths ran through full-adder chains in expand. Scan swapped 23,961 flops into 8 chains
of about 2,995, and scan_en reached 23,990 pins through a tree of 1,163 buffers.
