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
test_mode at 0, drive every input through BUFx4_ASAP7_75t_L, load every output with 5 fF and take
the block's derates.

Figures
-------

=================  =========================================================  ======================
Figure             How it is read                                             For
=================  =========================================================  ======================
input_setup        clock period minus the port's setup slack, input delay 0   every outer input
                                                                              (rst_n: Reset)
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

Both runs set the block's derates for every cell and wire (0.95 and 1.05, and 0.90 and 1.10 on
the SRAM in the flat run), as a top sets them for all of its cells, so the driving cells on the
outer ports are derated in both. The router writes the model's setup and hold arcs with these
derates inside them: at SS the setup arc of vec_tdata[85] for ideal edges reads 45.19 ps, which is
what its timer gives for that path derated (45.2 ps), where underated it reads 24.9 ps. It writes
the clock-to-output arcs underated. The model cell therefore takes the delay derate like any cell,
and its checks are held at exactly 1 (``set_timing_derate -cell_check`` on the lib cell), which a
cell's own derate keeps even if a top derates checks for the whole design.

Reset
-----

rst_n is asynchronous to clk, and the block's constraints bound its paths by one period with
``-ignore_clock_latency`` in place of the clocked setup. No setup arc of a model can hold a bound
that ignores the clock tree, and the model's arc on rst_n is the synchroniser's clocked setup, which
counts the insertion delay. Both runs therefore drop the bound and time rst_n against the clock
port as that clocked setup, which is the figure the model carries. The bound itself is carried by
the hand-off constraints (``set_max_delay -ignore_clock_latency`` from rst_n in every functional
SDC of the views), which a top must keep on its own reset path. rst_n has no hold figure, since
the synchroniser resamples it.

Run on the views of the new layout
----------------------------------

The check read the views of the new layout (weak cells barred in every stage), first as written by
the views flow of commit ``80f4639``, with the check of that commit, and then as written by ``make
views`` of commit ``f6db0f5``, with the check of commit ``a42cd7c``. The second run reused the
flat figures of a flat run of commit ``a42cd7c`` (``REUSE_FLAT=1``), since both sets of views hold
the same netlist and SPEF.

=======  ==================================  ==================================  ========  ======
Corner   Views and check of ``80f4639``      Views of ``f6db0f5``, check of      Compared  Faults
                                             ``a42cd7c``
=======  ==================================  ==================================  ========  ======
SS       -203.47 ps, input_setup rst_n       +6.71 ps, input_setup west_slot     1,389     67, 0
TT       -152.60 ps, input_setup rst_n       +5.32 ps, input_setup west_slot     1,389     13, 0
FF       -123.71 ps, input_setup rst_n       +3.61 ps, input_setup west_slot     1,389     1, 0
=======  ==================================  ==================================  ========  ======

The check passes at every corner. Every output, abutment and rst_n figure is within 4.8 ps, and
every stream input within 2.0 ps (SS). Three changes brought it there:

- rst_n is timed as the synchroniser's clocked setup in both runs (Reset). Flat and model now
  agree to 0.8 ps at SS, 1.1 ps at TT and 1.0 ps at FF.
- The driving cells on the outer ports are derated in the model run as in the flat run (Derates).
  The median difference at SS moved from +2.1 to +0.8 ps for output_min, from +2.6 to -0.2 ps for
  abut_chain_hold and from +2.8 to +0.1 ps for abut_scan_hold.
- The views correct each stream input's setup and hold arcs for the driving cell into its port
  net (below). With the first two changes alone the check still failed at SS (56 faults, worst
  +17.82 ps at input_setup a_vec_tdata[85]) and TT (14, +12.28 ps), and passed at FF (+9.01 ps).

The release layout is the same layout, rebuilt byte for byte from a clean checkout of ``c98eacf``.
``make views`` and the check of commit ``43d5f0f`` ran on that build again and gave the same table:
+6.71 ps at SS, +5.32 ps at TT and +3.61 ps at FF, all at input_setup west_slot, 1,389 figures a
corner, no fault, and ``check-liberty-match-mutant`` caught the moved arc. The models that the view
scripts of ``c98eacf`` wrote failed there as in the first column (runs/release.rst).

Cause of the stream-input differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's model writer times each input from an ideal ramp at the pin, with the slew of the
table's index, and puts the whole port net into the arc. It ignores the driving cell and the load
that the constraints set on an input: SS models written with and without them are identical, byte
for byte. Its tables agree with OpenSTA timing the netlist from such a ramp (vec_tdata[85] at SS,
falling, ideal clock: 45.19 ps in the table at 0 ps and 65.82 ps at 80 ps, 45.2 and 65.8 ps from
the netlist, derated). A top, in turn, drives the model's pin as a lumped capacitance, the port
net's total. Where the port net has kilohms of wire before most of its capacitance, the driver
into the lumped capacitance plus the ramp through the wire reads later at the first gate, and with
a slower edge, than the same driver into the real RC net, which sees the far capacitance shielded.
For vec_tdata[85] at SS (25.1 fF, 2.2 kohm in its first two segments, buffer input1096 at the far
end), underated:

=============================================  ================  ==================
Way of timing the port net                     At input1096/A    Slew there
=============================================  ================  ==================
BUFx4 into the RC net (flat pair)              59.4 ps           161 ps
BUFx4 into 25.1 fF (35.5 ps, 80.1 ps slew),    71.3 ps           194 ps
then an ideal 80.1 ps ramp through the net
=============================================  ================  ==================

The difference follows the port net's Elmore delay from the pin to its load, as summed from
the SPEF. Over the 294 inputs of one copy at SS, with the first two changes in, the input_setup
difference correlates with it at r = 0.96 and grows by 0.34 ps a picosecond (input_hold by
-0.29 ps):

=================  ======  =====================  =====================
Elmore delay       Inputs  input_setup, mean      input_hold, mean
=================  ======  =====================  =====================
under 10 ps        197     +0.8 ps                -0.3 ps
10 to 20 ps        49      +5.9 ps                -5.1 ps
20 to 30 ps        23      +7.9 ps                -6.4 ps
30 to 40 ps        17      +10.9 ps               -8.6 ps
40 ps and more     8       +14.4 ps               -11.6 ps
=================  ======  =====================  =====================

The 19 inputs of each copy that failed at SS (chan_tdata[181] and [187], vec_tdata[24] to [27],
[30], [66], [74], [79], [82], [85], [86], [89], [90] and [92] to [95]) all have an Elmore delay
of 27.4 ps or more. The model read them late, which makes setup pessimistic and, more to the
point, hold optimistic at a top.

Fix
~~~

Neither the constraints that the models are written under nor the check's boundary can remove
this, since the writer takes no driver and a Liberty pin holds no resistance. ``make views`` now
corrects the written model for the driving cell that the constraints name for every input
(BUFx4_ASAP7_75t_L). Two OpenSTA sessions a corner do it:

- the first reads the written model in a wrapper with the block's ports and the corner's
  standalone constraints, and takes the arrival and slew at each model pin, as a top sees them
  (``flow/views_drive.tcl``),
- the second times the block's netlist and SPEF from each input twice, once from that arrival and
  slew as an ideal edge at the pin, which is how the tables are made, and once with the driving
  cell into the port net (``flow/views_boundary.tcl``). Each input's setup arc takes the setup
  slack that the driven port loses, and its hold arc the hold slack (``flow/views_boundary.py``).

The corrections at SS run from -18.7 to 0 ps on setup and from 0 to +15.8 ps on hold, at TT to
-13.6 and +12.2 ps and at FF to -10.1 and +9.0 ps, with vec_tdata[85] the largest. The six
sessions added 7.9 minutes to ``make views`` (2.2 GB), which took 14 minutes in all at 4 threads. The model is
thereby right for the driving cell of the constraints, and a top that drives a stream input
through a stronger or weaker cell sees part of the error again. The chain inputs (west_*) keep
the arcs as written, since in the row they are driven by the neighbouring copy's east outputs,
whose abutment figures the check compares. Corrected for BUFx4 as well, they made
abut_chain_setup read up to 6.7 ps optimistic at SS, against 0.3 ps as written. Their outer
figures, driven by BUFx4 in the check, read up to +6.7 ps (input_setup west_slot at SS).

A layout with an input buffer close to each pin would keep the port nets short and need no
correction. On this layout every input with an Elmore delay under 27 ps was within the limit
without it.

Run on the layout of c4883f1
----------------------------

The views of ``make views`` did not exist yet, so throw-away models were written of the released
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
  the limit. The cause has not been looked at.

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

On the views of the new layout written by ``make views`` of commit ``f6db0f5``, with the check of
commit ``a42cd7c``, the moved arc makes the only two faults against the flat pair, both on its
own pin:

.. code-block:: text

   check against the flat pair, moved model (SS)
   liberty_match SS: 1389 figures compared, worst difference +21.71 ps at input_setup west_slot
   liberty_match SS: abut_chain_setup copy_b/west_slot: flat 224.71 ps, model 204.93 ps, difference -19.78 ps
   liberty_match SS: input_setup west_slot: flat -60.75 ps, model -39.04 ps, difference +21.71 ps
   liberty_match SS: FAIL, 2 faults

   moved model against the model as written
   liberty_match SS: abut_chain_setup copy_b/west_slot: written 219.93 ps, moved 204.93 ps, difference -15.00 ps
   liberty_match SS: input_setup west_slot: written -54.04 ps, moved -39.04 ps, difference +15.00 ps
   liberty_match SS: FAIL, 2 faults
   check-liberty-match-mutant: PASS, the check failed on the moved arc alone

Not run
-------

The check has not read views of the released layout written by ``make views``. The flat figures
of the last run are those of the first, since ``make views`` of commit ``f6db0f5`` wrote the same
netlist and SPEF (byte for byte but for the SPEF's date line) and the router wrote the same models
before correction. The corrections were not tried with another driving cell, and no layout with
buffers at the pins was built. Shift mode is not compared, since the views hold the functional
mode only.
