First layout of release 1.2
===========================

The first whole run of ``make signoff`` on the recovered RTL (commit ``34beb7c``, with the outline
of 354.24 x 177.12 um that the smaller netlist gives) routed cleanly and met timing in sign-off,
but three project checks and the views failed. Each had a cause in the flow, not in the RTL.

Scan input registers
--------------------

::

    port registers: west_scan[1]: register u_qr.g_row\[4\].u_row.acc_re\[14\]$_DFF_P_ lies 20.4 um from west_scan[1], over 15.0 um
    port registers: west_scan[3]: register u_qr.g_row\[4\].u_row.column_im\[1\]\[13\]$_DFFE_PP_ lies 22.4 um from west_scan[3], over 15.0 um

A west_scan pin's register is the first flop of its chain, which the scan stitch chooses after the
first global placement, so it cannot be fixed at the pin beforehand as the other port registers
are. The stitch took the westmost flop of the band's lowest strip, which lay within 8.7 um of its
pin at release 1.1 and 20.4 and 22.4 um away here. The stitch now puts the band's flop nearest the
pin first, and the rest follows in sweeps as before.

Lock-up latch clock
-------------------

::

    port_skew: u_ctrl.u_lockup_5 (output side): -40.0 ps from the mean

The tree step gives each lock-up latch the tap and buffer chain whose arrival lies nearest 22 ps
ahead of the registers' mean. It tried each option on all eight latches at once, so a tap that
several latches share carried several chains in the trial and fewer in the end. u_lockup_5 chose
the net above the tap of the other seven, with two buffers, and read -18.2 ps in its trial. As
chosen it read -45.7 ps in the same stage's estimate and -40.0 ps on the routed layout, beyond the
30 ps that a port register may lie from the mean. The choice now tries every option again for
each latch alone, with the others on their choice and the mean taken again, in two passes, and
reports the gaps of the final choice.

Supply pins on M8
-----------------

::

    supply pin VDD has no shape on M8

The grid's M8 straps are cut over the macro band by the SRAM grid's 2 um halos, which left pieces
of 1.84 to 2.56 um in the 7.84 um pin channels of release 1.1. In the 5.92 um channels of 1.2
pdngen left no piece, so the supply pins are the M9 straps alone and the abstract writer stopped.
The grid now has no M8 strap, and the views and the LEF read-back take M9 as the only supply pin
layer.

rtl check
---------

::

    FAIL  rtl          4 of 6 items passed, 2669 s
        note: 2 registers of the RTL have no partner: qr_words[751], u_qr.stored_im[47]
        note: 2 registers of the final netlist have no partner: u_qr.stored_im[3][15], u_qr.stored_re[5][15]

qr's stored projections are two unpacked arrays of 16-bit words. Synthesis names their bits by both
indices, the check's reader by one flattened index or by the top's net where a bit drives qr's
output directly. All but two bits paired by function, and 3,076 registers and six bank inputs
behind those two were left undecided. The arrays are now listed under retimed in the sign-off
configuration, as nearest_points' order array already was. The equivalence proof of the final
netlist against the RTL (make equivalence) passed on this layout and covers every register.

After the fixes
---------------

The same RTL with the three flow fixes was laid out again and checked:

==============================  =======================================  ===========================
Check                           First layout                             After the fixes
==============================  =======================================  ===========================
port registers (15 um)          west_scan[1] 20.4 um, west_scan[3] 22.4  every port within 7.3 um
                                um                                       (west_scan[7])
port-register skew (30 ps)      u_lockup_5 at -40.0 ps (SS)              u_lockup_3 at -27.6 ps (SS)
views                           stopped at the abstract                  written
standalone SDC, func SS         not run                                  east_scan[4] +8.08 ps
row grid                        passed                                   passed
flow setup and hold after ECO   +5.9 ps, +8.0 ps                         +7.0 ps, +8.8 ps
==============================  =======================================  ===========================

The first run's sign-off went on to its end on the first layout and failed the rtl check alone
(SIGNOFF FAIL, 27 passed), with setup +10.6 ps at SS, hold +7.9 ps at FF and 110.3 mW. Its figures
are not a record, because the layout changed.

Sign-off of the candidate
-------------------------

A clean clone of commit ``2736f40`` (the fixes above and the unit testbench target) with an
empty build folder ran ``make signoff`` with the figures recorded (``SIGNOFF_FLAGS=--record``, not
under the release bars). The layout equals the fixed trial's final DEF byte for byte.

::

    SIGNOFF PASS mimodet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
setup                       +11.2 ps at SS (g_lane[0] e2_2_n into partial3), shift +2,175.4
hold                        +8.4 ps at FF, +15.2 at TT, +25.9 at SS
power                       111.1 mW at TT on the workload, 44.2 mW of it in the SRAMs,
                            2.7 mW leakage
static IR drop              VSS 0.46% (3.24 mV), VDD 0.36% (2.51 mV)
DRC                         0 violations on 130 windows (124 of 722 tiles)
mutants                     90% of all (27 of 30), 85% of control (17 of 20)
rtl                         passed, 3,075 of 54,849 points on 20,000 random cycles
equivalence                 proved (make equivalence)
port registers              every port within 7.3 um, stream ports within 2.1 um
port-register skew          27.6 ps at SS, 17.3 ps at FF (u_lockup_3), sign-off clocks 23.0 ps
insertion delay             300.5 ps at SS (u_bank.u_ram_a6)
SLVT share                  28.0%
standalone SDC              all six pass, func setup +8.08 ps at SS (east_scan[4])
timing models               worst +1.78, +1.66 and +1.89 ps at SS, TT and FF
LEF read-back               523 pin rects equal the GDS's pin shapes
row grid, row DRC           passed, the abutment adds no marker
scan shift, reset-X         passed
unit tests, lane gates      passed
two abutted copies          chain setup 17.5 ps and scan setup 55.1 ps at SS, chain hold
                            186.5 ps and scan hold 409.7 ps at FF
==========================  ===============================================================

``make signoff`` ended with exit 0 after 64.4 minutes. Beside the run, ``.ci/run`` on another clean
clone of the same commit passed in 10.6 minutes (runs/ci_time.rst).
