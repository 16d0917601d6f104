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

Distances in um, on the final DEF of release 1.0 and on the layout of commit ``3bb7ba8`` (the head,
whose rows start one row above the south edge). The layout of commit ``7f99e47`` read 1.1 um or
less for every stream port and 9.3 um for west_scan. The release 1.1 run (commit ``ba29f09``) read 3.8 um or less for
every stream port (vec_tready the farthest) and 8.7 um for west_scan[1].

=================================  ===============  ===============  ==============
Ports                              1.0 median, max  head median,     1.0 over 15 um
                                                    max
=================================  ===============  ===============  ==============
chan_tdata (192)                   43.0, 207.8      0.7, 1.3         159
chan_tuser, tlast, tvalid, tready  134.7, 148.6     0.9, 1.3         4
vec_tdata (96)                     148.5, 223.8     0.5, 0.9         96
vec_tlast, tvalid, tready          206.2, 241.5     1.0, 1.6         3
dec_tdata, tuser, tlast, tvalid    207.1, 222.8     0.8, 1.6         27
dec_tready                         219.5            2.1              1
rst_n                              13.7             0.5              0
west_slot, stall, chunk            135.6, 171.1     1.0, 2.3         8
east_slot, stall, chunk            140.8, 171.4     1.6, 2.3         8
west_scan                          11.9, 22.1       4.6, 8.7         2
east_scan                          0.9, 4.4         1.2, 1.9         0
=================================  ===============  ===============  ==============

Port timing
-----------

Worst setup slack at SS in the functional mode, from the standalone hand-off SDC of each layout
timed in OpenSTA with its netlist and SPEF (views of release 1.0, views built by ``make views``
on the layouts of commits ``7f99e47`` and ``3bb7ba8``, and the views of the release 1.1 run of
commit ``ba29f09``, whose placement is that of ``3bb7ba8`` with the lock-up latches clocked by
arrival). Inputs count from the pin to their first register, outputs from their last register to
the pin.

=============================================  ==========  ==========  ==========  ==========
Ports                                          1.0 (ps)    7f99e47     3bb7ba8     1.1
                                                           (ps)        (ps)        (ps)
=============================================  ==========  ==========  ==========  ==========
chan_* inputs                                  42.9        12.3        10.8        11.7
vec_tdata, vec_tlast, vec_tvalid               44.8        24.3        16.7        31.3
dec_tready                                     50.6        36.8        46.8        40.9
west_slot, west_stall, west_chunk              134.8       44.8        53.9        91.0
chan_tready, vec_tready                        95.0        142.2       154.9       136.8
dec_tdata, dec_tuser, dec_tlast, dec_tvalid    66.8        116.6       120.3       136.4
east_slot, east_stall, east_chunk              93.4        72.5        84.7        41.7
east_scan                                      -4.9        3.1         -9.9        0.4
=============================================  ==========  ==========  ==========  ==========

Stream outputs gained 47 to 60 ps, because the wire now lies before the register. Inputs lost 4 to 81 ps,
because the enables and the chunk increment that follow an input register now spread from the pin
to their logic within the same cycle. Every stream port keeps at least 10 ps at SS in the
standalone file. east_scan depends on where the tree puts its latches' clock, not on placement
(standalone_sdc.rst). On the release 1.1 layout, with the placement of ``3bb7ba8`` and
another tree and repair, every group but east_scan keeps 11.7 ps or more. The east chain outputs
came out 43 ps below the ``3bb7ba8`` layout's; that path was not read one by one.

Internal paths
--------------

Sign-off's setup slack at SS in the functional mode was 9.3 ps at release 1.0, 9.8 ps on the
layout of ``7f99e47`` and 7.8 ps on that of ``3bb7ba8`` (``--only slack`` runs), and hold at FF
9.1, 6.8 and 6.7 ps. The release run of 1.1 (``ba29f09``) read setup +12.4 ps at SS and hold +9.4
ps at FF. Its worst paths were read in margin.rst (Release 1.1): in the project's constraints the
five worst are chan_tvalid into the enables of ingest's beat registers at their pins (11.5 ps, 52 ps
of it in wire), then rotate, lanes and qr as at 1.0.
