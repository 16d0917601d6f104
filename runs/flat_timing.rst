Flat timing of two copies against sign-off
==========================================

The project's flat run of two abutted copies (checks/flat_two_copy) read paths inside a copy up
to 22 ps worse than sign-off's timing of the block alone. The same paths and arcs were timed side
by side in the router's timer and in OpenSTA (``sta``), on the released layout (flow of commit
``c4883f1``, sign-off output of the second sign-off run, second_signoff.rst), in functional mode. The scripts are those of
commits ``255be77``, ``1cdaaf2`` and ``b37cd1f``.

Cause
-----

There were two causes, and the larger one was the timer.

- The router's timer, by default, times the inputs of a gate that switch together as one event,
  and adds a delay and a slew of its own that no Liberty table holds. OpenSTA, and with it
  sign-off, reads each arc from its table alone. On FAx1 cells the extra delay is 7 to 9 ps an
  arc before the derate, with up to 11 ps of extra slew that slows the next stage as well.
- The run read the router's own extraction (``eco/6_final.spef``) in place of sign-off's
  (``parasitics/SS.spef`` and ``FF.spef``, OpenRCX with sign-off's via resistances). That moved
  paths inside a copy by up to 5 ps.

The libraries were not a cause. Sign-off reads the RVT files first and a copy of the SEQ files
without the clock gate's ``when`` condition, while the check reads LVT first and the kit's own
files. Cell names differ between the Vt flavours, and in functional mode the condition does not
hold any gate shut, so the same arcs were chosen. Slews, loads, derates and the clock agreed once
the parasitics did.

The arc
-------

FAx1 ``_150978_`` in ``u_expand`` (copy_a), ``A`` falling to ``CON`` rising, at SS, on the path
from ``u_expand.u_points.second_order[0][2]`` to ``u_expand.point2[0]``:

.. code-block:: text

   OpenSTA, report_dcalc -from copy_a/_150978_/A -to copy_a/_150978_/CON
     A v -> CON ^   input_net_transition = 57.8959   Delay = 40.6349   Slew = 67.0568
   OpenSTA, the path through it
     1.5051  68.2772  42.6666  397.0391 ^ copy_a/_150978_/CON (FAx1_ASAP7_75t_L)

==========================  ===============  ================  ==========
Figure                      router's timer   OpenSTA           difference
==========================  ===============  ================  ==========
input slew (ps)             57.93            57.90             0.04
effective load (fF)         1.503            1.503             0
table delay (ps)            40.64            40.63             0.01
inputs switching together   7.49             none              7.49
delay after derate (ps)     50.54            42.67             7.87
slew out (ps)               70.59            68.28             2.31
==========================  ===============  ================  ==========

The carry arc of the next adder on that path (``_182411_``, ``CI`` to ``CON``) took another
8.4 ps of delay and 11.3 ps of slew for its inputs switching together. Each input of FAx1 has three
arcs to ``CON`` (two with a ``when`` condition and a default), and both timers took the worst of
them, with table values that agreed to 0.01 ps.

With the router's joint-input delay turned off (Tools, Notes) its timer agreed with OpenSTA on
every path compared to 0.1 ps. Because the run must read as sign-off reads, it now runs in
OpenSTA (``FLAT_TIMING_RUN``) and reads sign-off's extraction of each corner.

A third fault, outside the copies, showed once OpenSTA ran the pair. OpenSTA keeps a net's
parasitics under its driver, so a copy's port net driven from outside the copy was left without
wires. The clock port lost 7.1 fF, and every abutted net lost the east copy's half. The check now joins the port nets of
both copies into nets of the pair (checks/pair_spef.py) and reads them last. This moved no path
inside a copy, but it moved the abutment: the net from ``east_chunk[1]`` to ``west_chunk[1]``
carries 30.6 fF and reaches its receiver with a 200 ps slew.

Before and after
----------------

Worst path inside a copy, functional mode. Sign-off's figures are those of the block in the
second sign-off run's timing reports (``sta.tsv``), for the same endpoint.

=================================  =====================  =====================  ================
Figure                             before (router's       after (OpenSTA,        sign-off
                                   timer and SPEF)        sign-off's SPEF)
=================================  =====================  =====================  ================
setup SS                           -21.8 ps               +6.4 ps                +6.4 ps
                                   (u_expand.point2[0],   (u_qr row 2 MAC,       (same endpoint
                                   sign-off +22.1 there)  out_sum[39])           as after)
hold SS                            +24.5 ps               +25.1 ps               +25.1 ps
                                   (g_lane[2] e3_im1)     (u_qr row 0 y1_q[4])
setup FF                           +255.8 ps              +263.2 ps              +263.2 ps
                                   (u_ctrl.u_lockup_0)    (u_ctrl.u_lockup_0)    (u_ctrl.u_lockup_0)
hold FF                            +9.7 ps                +9.9 ps                +9.9 ps
                                   (u_ingest.beat_valid)  (u_ingest.beat_valid)  (u_ingest.beat_valid)
=================================  =====================  =====================  ================

The steps between, at SS on the same inputs:

=====================  =================  ===========================  ===========
Timer                  Parasitics         Worst setup inside a copy    Hold
=====================  =================  ===========================  ===========
router, joint inputs   router's           -21.8 ps (u_expand)          +24.5 ps
router, joint inputs   sign-off's         -17.2 ps (u_expand)          +25.1 ps
router, one by one     router's           +1.3 ps (u_qr)               +24.5 ps
router, one by one     sign-off's         +6.35 ps (u_qr)              +25.13 ps
OpenSTA                router's           +1.3 ps (u_qr)               not read
OpenSTA                sign-off's         +6.36 ps (u_qr)              +25.10 ps
sign-off (block)       sign-off's         +6.361 ps (u_qr)             +25.100 ps
=====================  =================  ===========================  ===========

Across the abutment the check now reads, in functional mode:

======  =============  =============  =============  =============
Corner  chain setup    chain hold     scan setup     scan hold
======  =============  =============  =============  =============
SS      38.7 (80.9)    292.1 (198.6)  36.4 (38.1)    481.9 (482.3)
FF      355.2 (400.4)  173.4 (87.4)   190.1 (191.5)  426.6 (426.6)
======  =============  =============  =============  =============

Figures are in ps, with the router's reading of the second sign-off run in parentheses. The abutted nets
are slower with both halves of their wire, so setup across the abutment fell by up to 45 ps and
hold rose. Both copies read the same figures inside, since they read one SPEF.

The pair's own worst slack can lie at an outer port. Those ports count their budgets from the
mean clock arrival over both copies, which is not the register that the block alone counts from,
so that figure is not compared with sign-off. An OpenSTA session of the pair takes about seven
minutes against half a minute in the router's timer, and the check runs four.
