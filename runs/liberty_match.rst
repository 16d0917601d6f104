Timing models against the flat pair
===================================

The modem places four copies of mimodet in a row, and a top is timed with each copy as its Liberty
model. The check ``check-liberty-match`` asks whether a pair timed that way reads as the same pair
timed flat. At each of SS, TT and FF it times two copies abutted as the modem places them (copy_a's
east ports on copy_b's west ports) twice in OpenSTA:

- flat, from the final netlist and the SPEF of each copy, with the port nets of both copies
  joined into nets of the pair, as in the two-copy run (Flat timing of two copies against
  sign-off, Cause),
- with each copy as the corner's timing model, and no parasitics between them.

Both runs clock the pair at 740.7 ps with 22 ps and 8 ps of uncertainty, hold scan_en and
test_mode at 0, drive every input through BUFx4_ASAP7_75t_L and load every output with 5 fF, and
keep the one-period bound on rst_n.

Figures
-------

=================  =========================================================  ======================
Figure             How it is read                                             For
=================  =========================================================  ======================
input_setup        clock period minus the port's setup slack, input delay 0   every outer input
input_hold         minus the port's hold slack, input delay 0                 every outer input
                                                                              but rst_n
output_max, _min   latest and earliest arrival at the port after the clock    every outer output
                   edge at the clock port
abut_*_setup,      worst slack through each of copy_b's west pins, in the     8 chain and 8 scan
abut_*_hold        chain (slot, stall, chunk) and scan groups                 pins
through_max, _min  delay from an input to an output                           none found
=================  =========================================================  ======================

The outer ports take their delays against the clock port, not against the registers' mean clock
arrival as the block's budgets do, because a model has no register to count from. A requirement or
a clock-to-output does not depend on the delay given, which only moves the slack. The check fails
on a difference over 10 ps (``LIBERTY_MATCH_LIMIT``), on a figure that one run has and the other
lacks, and on a line of either run's figures that it cannot parse or a run that stops before its
end line.

Derates
-------

The flat run takes the block's derates (0.95 and 1.05 on cells and wires, 0.90 and 1.10 on the
SRAM). The model run sets none of its own and gives the model cell a derate of exactly 1 on its
delays and checks (``set_timing_derate -early 1.0`` and ``-late 1.0``, ``-cell_delay`` and
``-cell_check``, on the lib cell). A cell's derate overrides any derate set for the whole design,
so the model's arcs, written under the block's derates, are not derated a second time even if a
top's SDC derates everything.

Run on the released layout
--------------------------

The views of ``make views`` did not exist yet, so we wrote throw-away models of the released
layout (flow of commit ``c4883f1``) with the router's ``write_timing_model``, one corner a
session, from the functional constraints without a driving cell on the clock port, on sign-off's
extraction and with the router's joint-input delay turned off. The netlist and SPEF were those of
the second sign-off run's output. The check of commit ``789b970`` read them at each corner:

======  ==================  ===============================  ==================
Corner  Worst difference    Where                            Figures compared
======  ==================  ===============================  ==================
SS      -213.0 ps           input_setup rst_n                1,389
TT      -158.4 ps           input_setup rst_n                1,389
FF      -127.9 ps           input_setup rst_n                1,389
======  ==================  ===============================  ==================

The check fails at every corner, with 207 faults at SS, 181 at TT and 149 at FF, every one a
difference over the limit. Leaving rst_n aside, the differences at SS were (model minus flat, in
ps):

=================  ========  ==========================  ==========================
Figure             Median    Least                       Most
=================  ========  ==========================  ==========================
output_max         -25.9     -27.4 (east_slot)           -14.6 (east_scan[5])
output_min         +24.4     +14.1 (east_scan[7])        +26.4 (east_stall)
abut_chain_setup   +27.1     +24.2 (west_slot)           +28.2 (west_chunk[5])
abut_chain_hold    +25.0     +22.9 (west_chunk[1])       +30.8 (west_slot)
abut_scan_setup    +15.5     +15.4                       +15.7
abut_scan_hold     +14.6     +14.5                       +14.8
input_setup        +1.4      -0.3 (b_chan_tdata[16])     +12.1 (b_vec_tdata[85])
input_hold         -3.8      -13.4 (a_vec_tdata[85])     -0.3
=================  ========  ==========================  ==========================

- The models' clock-to-output arcs carry no derate. In the router's timer, a flat run of the
  pair without derates read every clock-to-output within 1.2 ps of the model that timer wrote,
  while the flat run with derates reads them about 5% of the insertion delay and output path later
  (max) and earlier (min). The abutment slacks take the same gap from copy_a's side, so they read
  15 to 31 ps better in the model pair. At TT and FF the gaps shrink with the delays (output_max
  -18.5 and -14.6 ps in the median).
- rst_n has a one-period bound that ignores the clock tree. A setup arc can't carry that, and the
  model's arc on rst_n counts the insertion delay, so the model pair lets rst_n arrive 213 ps later
  at SS than the flat pair does.
- Twelve south stream inputs of each copy read 10.0 to 13.4 ps less hold in the model at SS
  (vec_tdata[85] the most), and vec_tdata[85] 12.1 ps more setup. At TT and FF these stay under
  the limit. We have not looked at why.

These are faults of the throw-away models and of what a timing model can hold, not of the check.
The views that ``make views`` writes must be read by the check before they are handed off.

Failing once on a moved arc
---------------------------

``check-liberty-match-mutant`` copies the SS model and moves its ``setup_rising`` arc on
``west_slot`` by +15 ps in every table entry (checks/liberty_mutate.py). The check must then fail,
and against the model as written only that pin's figures may move. On the throw-away models:

.. code-block:: text

   check against the flat pair, moved model (SS)
   liberty_match SS: 1389 figures compared, worst difference -213.02 ps at input_setup rst_n
   liberty_match SS: abut_chain_hold copy_b/west_slot: flat 352.42 ps, model 383.18 ps, difference +30.76 ps
   liberty_match SS: input_setup west_slot: flat -50.09 ps, model -28.71 ps, difference +21.38 ps
   liberty_match SS: FAIL, 207 faults

   moved model against the model as written
   liberty_match SS: 1389 figures compared, worst difference -15.00 ps at abut_chain_setup copy_b/west_slot
   liberty_match SS: abut_chain_setup copy_b/west_slot: written 199.18 ps, moved 184.18 ps, difference -15.00 ps
   liberty_match SS: input_setup west_slot: written -43.71 ps, moved -28.71 ps, difference +15.00 ps
   liberty_match SS: FAIL, 2 faults
   check-liberty-match-mutant: PASS, the check failed on the moved arc alone

Against the flat pair the moved arc put input_setup of west_slot over the limit (+6.4 ps before,
+21.4 ps after), but it brought abut_chain_setup through copy_b/west_slot from +24.2 ps to +9.2
ps, inside the limit, because the model's own fault runs the other way. The count of faults stayed
at 207. The comparison with the unmoved model is what shows that the check sees a 15 ps move
alone. The flat run takes about five minutes a corner and the model run a quarter of a minute;
the three corners took 17 minutes in all, at 4.0 GB.

Not run
-------

The check has not read the views of ``make views`` or the new layout. Shift mode is not compared,
since the views hold the functional mode only.
