Timing with the delivered constraints
=====================================

A chip that instantiates mimodet times each copy with the views' netlist, SPEF and standalone SDC,
in which every port budget is a number against clk. A neighbouring copy shares no clock path with
this one beyond the chip's tree, so a budget counted from the clock port gets no common-path credit,
and the standalone file is the honest form of the block's budget. The project's own constraints
count from a reference register instead and take that credit.

The check
---------

``make check-standalone-sdc`` (checks/standalone_sdc and checks/standalone_sdc.tcl, part of
``checks-routed``) times ``mimodet.v`` with ``spef/mimodet_CORNER.spef`` and each file
``sdc/mimodet_MODE_CORNER.sdc`` of ``VIEWS_DIR``, in OpenSTA 3.1.0, one session per mode and corner
with that corner's kit libraries alone, on 4 threads. Clocks are propagated because the files say
so, and the check fails if a file does not. A session fails on any of these:

- negative setup or hold slack,
- any problem that ``check_setup -verbose`` reports, unconstrained endpoints among them,
- a driver with loads but no parasitics, or a net with partial parasitics,
- a missing netlist, SPEF or SDC, a file whose first lines name another mode or corner, or a read
  that fails,
- any error or warning in the log beyond the kit libraries' own (Warning 1212, timing groups from
  an output port), an abort, or a log without the session's PASS line.

Each session prints its setup and hold slack with the endpoint and the count of endpoints below
zero, and when it fails, the worst path in full and the 20 worst endpoints.

Release 1.0
-----------

The check was run on the views of release 1.0 (the layout of commit ``c98eacf`` with the view
scripts of commit ``43d5f0f``) with the scripts of commit
``39a123d``. Each session took 2 to 3 minutes and 2.2 GB.

=====  ======  ==================================  ============  ========================  =======
Mode   Corner  Setup (ps)                          Hold (ps)     Unconstrained endpoints   Result
=====  ======  ==================================  ============  ========================  =======
func   SS      -4.88 (east_scan[7], 8 endpoints)   +23.31        0                         fail
func   TT      +15.62 (east_scan[7])               +15.29        0                         pass
func   FF      +27.44 (east_scan[7])               +9.11         0                         pass
shift  SS      +2,124.77 (east_scan[7])            +27.07        24,999                    fail
shift  TT      +2,145.27 (east_scan[7])            +16.32        24,999                    fail
shift  FF      +2,157.09 (east_scan[7])            +9.68         24,999                    fail
=====  ======  ==================================  ============  ========================  =======

The SPEF has no parasitics for 387 drivers, all without loads (unused FAx1 outputs, SRAM read bits,
tie cells and two buffers), so every loaded net is annotated.

The lock-up latch paths at SS
-----------------------------

Each east_scan[i] leaves through the lock-up latch u_ctrl.u_lockup_i, which opens on the falling
edge, and the output buffer beside the pin. The standalone output delay at SS is the 260 ps budget
less the registers' early mean arrival (222.60 ps), so with the 22 ps of setup uncertainty the port
must be reached by 681.30 ps, 310.95 ps after the falling edge. The worst path:

.. code-block:: text

                           370.35  370.35   clock clk (fall edge)
        2   15.38   44.58   25.13  395.48 v clk (in)
        5   39.38   42.27   38.28  433.76 v clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
        8   28.58   32.95   58.62  492.39 v clkbuf_leaf_4_clk/Y (BUFx12f_ASAP7_75t_L)
        1    6.59   13.74   36.77  529.15 v clkbuf_3_8_0_clk/Y (BUFx12f_ASAP7_75t_L)
        3   12.75   17.47   27.88  557.03 v clkbuf_4_9_0_clk/Y (BUFx12f_ASAP7_75t_L)
       15   20.94   25.23   31.27  588.30 v clkbuf_5_27__f_clk/Y (BUFx12f_ASAP7_75t_L)
        1    0.52    9.59   33.24  621.55 v u_ctrl_u_lockup_7_clock_buffer17518/Y (BUFx2_ASAP7_75t_L)
                     9.59    0.04  621.59 v u_ctrl.u_lockup_7/CLK (DLLx1_ASAP7_75t_SL)
        1    1.25   17.38   43.65  665.24 v u_ctrl.u_lockup_7/Q (DLLx1_ASAP7_75t_SL)
        1    5.06   12.47   20.58  685.82 v output1160/Y (BUFx6f_ASAP7_75t_SL)
                    12.51    0.36  686.18 v east_scan[7] (out)
                           -37.40  681.30   output external delay
                                    -4.88   slack (VIOLATED)

The same paths on the release layout, in OpenSTA with the views' netlist and SPEF. Clock is the
late arrival of the falling edge at the latch's clock pin, counted from the edge. Skew is the
latch's clock arrival against the registers' mean (242.40 ps), worked out as the port-skew check
does but on the views' SPEF. Positions are in um, and every pin is at x = 373.42.

=====  ==========  ================  ==========  ========  =========  ======  =====  ======  ========
Bit    Pin y       Latch x, y        Clock (ps)  Skew      Latch      Buffer  Wires  Slack   Clock
                                                 (ps)      (ps)       (ps)    (ps)   (ps)    buffer
=====  ==========  ================  ==========  ========  =========  ======  =====  ======  ========
0      5.00        372.38, 4.59      249.02      -14.50    43.71      20.52   0.41   -2.71   26.54
1      17.39       372.33, 17.55     248.83      -14.66    43.65      20.50   0.41   -2.44   26.51
2      29.77       372.22, 28.62     248.72      -14.75    43.61      20.49   0.59   -2.46   26.51
3      42.16       372.22, 45.63     249.15      -14.38    43.59      20.46   0.94   -3.19   26.60
4      54.49       372.22, 54.27     248.36      -15.19    43.57      20.47   0.44   -1.89   26.36
5      66.88       372.28, 66.69     250.06      -13.76    43.67      20.50   0.40   -3.68   26.82
6      79.26       372.38, 78.84     250.83      -13.11    43.73      20.52   0.41   -4.54   27.00
7      91.64       372.22, 91.26     251.24      -12.75    43.65      20.48   0.46   -4.88   27.18
=====  ==========  ================  ==========  ========  =========  ======  =====  ======  ========

Every latch and its output buffer (BUFx6f, SLVT, at x = 372.82) already stand beside the pin,
within 1.2 um across and 3.5 um along the edge, and all their wires add less than 1 ps. The latch
(DLLx1, SLVT) takes 44 ps and the buffer 20.5 ps. The clock reaches the latch through the tree to
its fifth level (clkbuf_5_21__f_clk at x = 355.3 um for bits 0 to 3, clkbuf_5_27__f_clk at x = 354.8
um for bits 4 to 7), up to 6.1 ps of wire to the east edge and the latch's own BUFx2 of 26.4 to
27.2 ps. The data path is as short as the cells and the placement allow, so the miss lies in
the clock. Placing the latches beside their pins, which the release layout already does, gains
nothing here.

What would make them meet
-------------------------

Cells were swapped on the release netlist in OpenSTA, with the SPEF kept, to see what each choice
is worth:

==============================================  ===========  ============  =====================
Change, every bit                               Worst slack  Widest skew   Note
                                                (ps)         (ps)
==============================================  ===========  ============  =====================
none (release 1.0)                              -4.88        -15.19
latch clock buffer BUFx2 SLVT                   -0.12        -19.43
latch clock buffer BUFx3 SLVT                   +0.91        -20.28        fastest on this load
latch clock buffer BUFx4 SLVT                   -8.58        -12.97
latch DLLx2 SLVT                                -6.06        -15.20
latch DLLx3 SLVT                                -9.01        -15.19
output buffer BUFx4f SLVT                       -5.81        -15.19
output buffer BUFx3 SLVT                        -5.07        -15.19
output buffer BUFx8 SLVT                        -9.35        -15.19
output buffer BUFx2 SLVT                        -8.41        -15.19
clock buffer BUFx2 SLVT, latch DLLx2 SLVT       -1.30        -19.43
==============================================  ===========  ============  =====================

The latch and the output buffer are already the fastest sizes, and the port must keep its buffer.
Every picosecond must then come from the latch's clock, and the port-skew window (30 ps from the
mean) bounds how early it may come. To clear the SS budget by 5 ps, bit 7 needs its clock about 10
ps earlier than now, which puts it about 23 ps before the mean, inside the window. The tree offers
no tap there. Straight on the fifth-level net the latches came 36 to 38 ps early (Closure of
setup, the grid's vias and the Vt share, Lock-up latches), outside the window. Behind any buffer
they come at least 20 ps after that net, because no buffer of the kit is faster on this load. A
placement-based estimate in OpenROAD found nothing better in hanging the buffer beside the
fifth-level driver or on the fourth-level net. The first made the latches later, and the second
spread them 22 to 45 ps early.

The layout was rebuilt with the BUFx3 to confirm the gain. From the release placement, the clock
tree, routing and ECO were run again with ``flow/cts_post.tcl`` of commit ``4557cd2`` changed in
that one cell (the flow on 4 threads, the release on 8), and the views written from the result.
The check then read:

=====  ======  ============================================  ===========
Mode   Corner  Setup (ps)                                    Hold (ps)
=====  ======  ============================================  ===========
func   SS      -0.61 (east_scan[5], the only endpoint)       +24.21
func   TT      +19.09 (east_scan[5])                         +15.49
func   FF      +30.23 (east_scan[5])                         +9.10
shift  SS      +2,129.04, with 24,999 unconstrained          +25.48
=====  ======  ============================================  ===========

Against the release layout, east_scan[5] gained 6.0 ps of clock and 3.7 ps in the latch, but lost
7.1 ps in its output buffer. Placement leaves an SLVT BUFx2 at every east_scan pin, and the repair
after the tree upsizes it only as far as the flow's own timing asks. On the release layout it made
seven of the eight BUFx6f (the routed repair the eighth), and on the rebuilt layout, whose latches
were clocked earlier, it made six of them BUFx3 and left two as BUFx2, bit 5 among them (27.6 ps
against the BUFx6f's 20.5 ps). The flow's timing counts east_scan from a reference register and
credits the common clock path, so it reads these outputs as met and gives an earlier clock back as
smaller buffers. The port-skew check on the rebuilt layout read u_ctrl.u_lockup_4 21.0 ps before
the mean at SS (16.0 ps on the release layout) and passed at SS and FF. The change was not kept,
because it meets the budget by at most 1 ps and takes 5 ps of the skew window.

A margin therefore needs one of these, which are decisions for the interface:

- Move budget from west_scan to east_scan. At SS, west_scan meets its standalone setup by 203.10 ps
  (into u_qr_feed.qr_matrix[57] through five hold buffers) and its hold by 82.75 ps. An east_scan
  output budget of 240 ps with a west_scan input budget of 280 ps would leave east_scan about 15 ps
  and west_scan about 183 ps.
- Take east_scan out of the functional setup budget. In the functional mode scan_en is 0, and a
  neighbour's west_scan reaches only scan inputs that are not selected, so the path exists only
  in the shift mode, where it meets by 2,124 ps. A ``set_false_path -setup`` to east_scan in the
  functional constraints would keep the hold check.

If the budget stays, the flow must time east_scan as the standalone file does, or size the
output buffers up itself and keep them, before a faster clock buffer is of any use.

Shift mode
----------

Every shift file leaves 24,999 of 43,817 endpoints unconstrained. The files hold scan_en at 1, and
OpenSTA passes no clock through a clock gate whose SE is held at 1, so the registers and SRAM inputs
behind the lane, qr, expand and SRAM gates have no clock. At SS the gate g_lane[0].u_gate.u_cell
passes a clock arrival of -INF. The two-copy check holds the scan flops' SE pins at 1 for this
reason. With scan_en free and the SE pins of the 20,647 scan flops held at 1 on the release views
at SS, check_setup reported nothing, setup read +2,124.77 ps and hold +23.31 ps. The shift
constraints were not changed here.

Bad inputs
----------

Beside the release views, which fail at func SS and in every shift file as above, the check was
run with ``STANDALONE_SDC_CORNERS="TT FF"`` on a copy of the views in which the TT functional file
had 300 ps more output delay on dec_tdata[0], the FF functional file was the SS file, and the shift
files were missing. It failed on each:

.. code-block:: text

   standalone_sdc func TT: setup -123.28 ps at dec_tdata[0], endpoints below zero: 1
   standalone_sdc: FAIL: .../mutant_views/sdc/mimodet_func_FF.sdc is not the standalone file of FF
   standalone_sdc: shift TT: missing .../mutant_views/sdc/mimodet_shift_TT.sdc
   standalone_sdc: shift FF: missing .../mutant_views/sdc/mimodet_shift_FF.sdc

An earlier version of the script, which kept the setup search's path ends while it searched hold
paths, aborted twice in OpenSTA (an assertion in the timing graph's edge table); the abort was
reported as a failure. The script now releases them, and none of the 17 sessions since has
aborted.

Not checked
-----------

- The check as a whole has not been seen to pass, because every set of views so far fails in the
  shift files. The functional sessions at TT and FF pass.
- The BUFx3 rebuild changed more than the latch clocks, because the repair after the tree ran again
  on 4 threads, and no rebuild of the release placement without the change was made to separate
  the two. Only the port-skew check and this check were run on it.
- Pulse width, slew, capacitance and fanout limits are not part of the check.

Release 1.1
-----------

Two changes make the delivered files meet on their own block.

- The lock-up latches are clocked through an SLVT BUFx2 instead of an LVT one (commit
  ``7f99e47``). On the first layout of release 1.1, whose latches had the LVT buffer, east_scan
  missed by 2.07 ps at func SS. Cells swapped in OpenSTA on that layout's views gave +3.29 ps with
  the SLVT BUFx2 and -11.44 ps with an RVT one. A larger latch lost time (DLLx2 -0.35 ps, DLLx3
  -3.91 ps with the SLVT buffer), and a larger port buffer gained at most 1.7 ps (BUFx6f, -0.39 ps
  with the LVT clock buffer). The latches also stand closest to the 30 ps limit of the
  port-register skew, so no earlier clock was tried.
- The standalone shift files hold every scan flop's SE pin at 1 instead of scan_en
  (``flow/views_sdc.tcl``, commit ``323f8cf``), as the two-copy check does. With scan_en held at 1
  OpenSTA stops the clock at every clock gate, which left 24,999 endpoints without a clock. The
  change leaves scan_en free, so its paths are timed too.

The check ran inside the release run of commit ``fdd9fb1`` on its layout (equal to that of
``7f99e47``), and on the layout of ``3bb7ba8``, whose rows start one row above the south edge
(release.rst), after ``make views`` on that build. Setup and hold in ps, no endpoint unclocked in
any file:

=====  ======  ========================  ========  ========================  ========
Mode   Corner  fdd9fb1 setup             hold      3bb7ba8 setup             hold
=====  ======  ========================  ========  ========================  ========
func   SS      +3.11 (east_scan[3])      +23.22    -9.88 (east_scan[3], 8)   +26.21
func   TT      +22.76                    +13.27    +12.57                    +15.45
func   FF      +34.16                    +6.81     +25.71                    +6.72
shift  SS      +2,132.76                 +23.22    +2,119.77                 +26.21
shift  TT      +2,152.41                 +13.27    +2,142.22                 +15.45
shift  FF      +2,163.81                 +6.81     +2,155.36                 +6.72
=====  ======  ========================  ========  ========================  ========

On the fdd9fb1 layout the latch clock arrived 28.0 ps before the registers' mean at SS (port-register
skew check, limit 30 ps), and every file passed. The layout of 3bb7ba8 has another clock tree,
on which the same net one level up, behind the same SLVT BUFx2, puts the latches only 19.4 ps
ahead (u_ctrl.u_lockup_5, same check), and east_scan misses by 4.45 to 9.88 ps. Between the two
trees the latch clock moved by 8.6 ps and the worst slack by 13.0 ps, so the window that meets both
limits lies roughly between 25 and 30 ps before the mean (22 to 30 ps by the table below). That
is narrower than the spread between trees, so the tap has to be chosen by its arrival time after
the tree is built. Moving budget from west_scan to east_scan is not open to the block: the
specification gives both chain sides 260 ps, and sign-off's limits hold the output budget to at
least that.

Latch clocks chosen by arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``f1c3bf8`` chooses each latch's clock after the tree (``flow/lockup_clock.tcl``, called from
``flow/cts_post.tcl``). The latch becomes an SLVT DLLx1 and its port buffer an SLVT BUFx6f. The
candidate taps are the three nets above the latch's leaf, and the candidate chains between tap and
latch are one or two BUFx2 in SLVT, LVT or RVT (seven chains). Every tap and chain is tried on all
eight latches at once, with placement parasitics, and each latch keeps the option whose rising
clock arrival at the slow corner lies nearest 22 ps ahead of the registers' mean. The latch and its
port buffer are then held from resizing, because the flow's timing repair credits the common clock
path and would size them down.

Two variants were tried on the way and not kept:

- Without the port buffer, an SLVT DLLx2 driving the pin straight, east_scan met the standalone
  file by 9.6 to 18.1 ps at SS, but sign-off's electrical check failed its port_buffers item on the
  eight east_scan ports (a port must meet logic through a buffer). The buffer stays.
- A longer chain whose Vt is set again on the routed layout: after the tree each latch took the
  tap and chain length (up to three BUFx2) whose span from all-SLVT to all-RVT held the target, and
  the ECO then set each buffer's Vt by the latch's extracted arrival. The ECO brought every latch
  from 29.1 to 31.0 ps ahead to 25.0 to 26.2 ps ahead of the mean, but east_scan then missed the
  standalone file by up to 0.63 ps at SS (east_scan[5]): through three buffers led by an RVT one the
  falling edge, which launches east_scan, arrives 4.6 ps later against the rising edge than through
  one or two, and only the rising edge counts in the skew. Before that, the same ECO step on top of
  a 23 ps target for the tree had stopped on u_ctrl.u_lockup_7, which the tree had hung two levels
  up behind two RVT buffers and which routing put 35.0 ps ahead, beyond what any Vt could take back.
  Neither variant was committed.

On the routed layout of ``f1c3bf8`` (the flow's extraction at the slow corner; the standalone
slack from ``make check-standalone-sdc`` on its views, func SS):

=======  ==================  ===================  ==================  ===============
Latch    Tap                 Chain (BUFx2)        From the mean (ps)  east_scan slack
                                                  tree / routed       (ps)
=======  ==================  ===================  ==================  ===============
0        clknet_4_13_0_clk   SLVT, SLVT           -21.3 / -22.6       +0.39
1        clknet_4_13_0_clk   SLVT, SLVT           -21.4 / -22.6       +0.54
2        clknet_4_13_0_clk   RVT                  -22.6 / -24.7       +3.46
3        clknet_4_13_0_clk   RVT                  -22.9 / -27.6       +6.49
4        clknet_4_14_0_clk   SLVT, SLVT           -22.8 / -26.6       +6.89
5        clknet_4_14_0_clk   SLVT, SLVT           -23.0 / -26.5       +6.79
6        clknet_4_14_0_clk   SLVT, SLVT           -23.0 / -26.6       +6.96
7        clknet_4_14_0_clk   SLVT, LVT            -21.1 / -24.6       +3.86
=======  ==================  ===================  ==================  ===============

Every latch met the standalone file, and the port-register skew check read the widest at 27.6 ps
(u_ctrl.u_lockup_3, limit 30). The window is narrow: on these chains the standalone slack is about
the latch's lead on the mean less 22 ps, so the latches must land between some 22 and 30 ps ahead,
while routing moved them 1.2 to 4.7 ps earlier than the tree's estimate here and 11.2 ps on the
trial above. The worst margin, 0.39 ps at east_scan[0], is listed as a weakness: another placement
or tree can miss again, and the check in ``make signoff`` is what catches it.

The release run of 1.1 (commit ``ba29f09``, ``make release`` from a clean checkout) rebuilt the
final DEF of ``f1c3bf8`` byte for byte and ran the check on its own views. Setup and hold in ps,
no endpoint unclocked in any file, every file passing:

=====  ======  ========================  ========
Mode   Corner  ba29f09 setup             hold
=====  ======  ========================  ========
func   SS      +0.39 (east_scan[0])      +25.62
func   TT      +20.57 (east_scan[0])     +15.59
func   FF      +31.87 (east_scan[0])     +9.37
shift  SS      +2,130.04                 +25.62
shift  TT      +2,150.22                 +15.59
shift  FF      +2,161.52                 +9.37
=====  ======  ========================  ========
