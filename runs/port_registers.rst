Port registers at their pins
============================

The specification (Floorplan, South band) puts every input and output register within about 15 um
of its pin, with minsearch, the output queue and decout at the east end beside the decision pins.
Release 1.0 left that to the timing-driven placer, which put the registers near their logic
instead. ``checks/port_registers.tcl`` measures, for every port, the Manhattan distance from the
pin to the nearest register that the port reaches through buffers, inverters and at most two
other gates (forward to a D or SI pin from an input, backward from an output), and fails beyond
15 um. clk, scan_en and test_mode have no register and are left out. A chain output is measured
from its west twin's pin, where its register belongs.

Release 1.0
-----------

On the final DEF of release 1.0 (layout of commit ``c98eacf``) the check failed 308 of the 356
ports it holds:

.. code-block:: text

   vec_tready       vec_tready          241.5 um  u_vecfifo.vec_tready$_DFF_P_
   vec_tdata[93]    vec_tdata[93]       223.8 um  u_vecfifo.slot\[0\]\[93\]$_DFFE_PP_
   dec_tdata[22]    dec_tdata[22]       222.8 um  u_decout.u_queue.out_data\[22\]$_DFFE_PP_
   west_stall: register u_ctrl.east_stall$_DFF_P_ lies 171.1 um from west_stall, over 15.0 um
   port registers: FAIL

Cause and fix
-------------

Timing-driven global placement weighs a port net like any other, and the port budgets of 300 and
260 ps left the port nets so much slack that the registers were drawn to their fan-out. Each
such port net then carried up to four buffers across half the die.

``flow/place_pre.tcl`` now runs before global placement. For every port it finds the registers
that the port reaches through the fewest gates (at most two beyond buffers), and where there are
one or two it fixes them on free sites of the nearest rows, at the pin's x for a south pin and at
its y for a side pin. The chain's east outputs take their register to the west twin's pin. A
port that enables a whole word (chan_tvalid reaches 202 registers, dec_tready 27) is left to the
placer, because the word's own registers stand beside it. Global placement then places the logic
around the fixed registers, and ``flow/place_post.tcl`` releases them for legalisation. On the
first run 346 ports fixed 440 registers.

Distances
---------

Distances in um, on the final DEF of release 1.0 and on the layout of commit ``7f99e47``, which the
release 1.1 flow rebuilds.

=================================  ===============  ===============  ==============
Ports                              1.0 median, max  1.1 median, max  1.0 over 15 um
=================================  ===============  ===============  ==============
chan_tdata (192)                   43.0, 207.8      0.4, 1.1         159
chan_tuser, tlast, tvalid, tready  134.7, 148.6     0.6, 1.0         4
vec_tdata (96)                     148.5, 223.8     0.3, 1.1         96
vec_tlast, tvalid, tready          206.2, 241.5     0.7, 0.8         3
dec_tdata, tuser, tlast, tvalid    207.1, 222.8     0.4, 1.7         27
dec_tready                         219.5            2.4              1
rst_n                              13.7             0.5              0
west_slot, stall, chunk            135.6, 171.1     0.9, 1.5         8
east_slot, stall, chunk            140.8, 171.4     1.2, 2.3         8
west_scan                          11.9, 22.1       6.4, 9.3         2
east_scan                          0.9, 4.4         0.9, 1.7         0
=================================  ===============  ===============  ==============

Port timing
-----------

Worst setup slack at SS in the functional mode, from the standalone hand-off SDC of each release
timed in OpenSTA with its netlist and SPEF (views of 1.0 and views built by ``make views`` on the
layout of commit ``7f99e47``). Inputs count from the pin to their first register, outputs from
their last register to the pin.

=============================================  =============  =============
Ports                                          1.0 (ps)       1.1 (ps)
=============================================  =============  =============
chan_* inputs                                  42.9           12.3
vec_tdata, vec_tlast, vec_tvalid               44.8           24.3
dec_tready                                     50.6           36.8
west_slot, west_stall, west_chunk              134.8          44.8
chan_tready, vec_tready                        95.0           142.2
dec_tdata, dec_tuser, dec_tlast, dec_tvalid    66.8           116.6
east_slot, east_stall, east_chunk              93.4           72.5
east_scan                                      -4.9           3.1
=============================================  =============  =============

Outputs gained 47 to 50 ps, because the wire now lies before the register. Inputs lost 14 to 90
ps, because the enables and the chunk increment that follow an input register now spread from the
pin to their logic within the same cycle. Every port keeps at least 12 ps at SS in the standalone
file, and east_scan's gain comes from the SLVT clock buffer of its latch (standalone_sdc.rst).
