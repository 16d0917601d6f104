CI time
=======

CI (``make ci``, the test command) took about 75 minutes at the release. Each job was timed on
two rehearsals, each a clean clone run through ``.ci/run`` with an empty HOME on this machine
(15 cores). The first is the release's CI of commit 0254494, taken from the dates of its reports
and logs; the second is commit a293890, after the changes below, run while a whole sign-off run
(4 cores) and two other timing jobs shared the machine, so its figures are upper bounds.

Jobs
----

=========================================  ==============  ==============  ==========================
Job                                        0254494 (min)   a293890 (min)   Runs beside
=========================================  ==============  ==============  ==========================
Model tests (quick)                        under 1         under 1         nothing
Function checks (lock, design, bench,      10.0            12.7            the whole layout job
coverage, mutants)
Synthesis                                  1.0             0.9             function checks
Floorplan                                  0.5             0.7             function checks
Placement with reports and the             1.2             1.3             function checks
floorplan and scan check
Early sign-off of the placed layout        7.0             10.8            clock tree to ECO
Clock tree with repair                     2.1             8.5             early sign-off
Global and detailed routing                2.7             2.5             early sign-off
Final report and GDS                       2.0             2.1             early sign-off
ECO with GDS                               1.7             2.6             nothing
Layout gate                                50.4            5.9             equivalence
Equivalence of the netlist                 1.9             2.4             layout gate
Whole run                                  71              24.4
=========================================  ==============  ==============  ==========================

Cause
-----

The layout gate was most of the time. It ran sign-off's sdc, constrained, exceptions and slack
checks on the routed layout, and the audit of the constraints alone took 50 minutes there with
propagated clocks and extracted wires. The early sign-off had already run the same constraint
checks on the placed layout in 6 minutes, and ``make signoff`` runs them all on the routed one,
so the gate repeated both. The rest of the layout job ran in series, with the early sign-off
between placement and the clock tree.

Fix
---

- The layout gate keeps the router's violation count, the don't-use check of the final layout, and
  sign-off's placement and grid checks (about 6 minutes), and drops the routed constraint and slack
  checks, which ``make signoff`` makes.
- The early sign-off runs beside the clock tree, routing and ECO, and the equivalence proof beside
  the layout gate.
- The equivalence proof now takes the ECO'd final netlist (2.4 minutes, against 1.9 for the placed
  one).

No check that CI is asked to make was dropped: the flow at full size through detailed routing and
the ECO, equivalence of the final netlist, the early sign-off, the floorplan and scan check, and
the function checks with mutants and coverage all run. The second rehearsal passed and wrote the
same final DEF as the flow run of commit dd827b5, byte for byte.

A third rehearsal, of commit 2151ed9 (the view scripts and checks of release 1.0, which CI does
not run), passed in 22.3 minutes beside the release run's sign-off, and wrote the same final DEF.

What is left
------------

The function checks (12.7 minutes, 757 s of it mutants) and the layout job (about 21 minutes)
now run side by side, so the layout job sets the time. Its longest step under load was the clock
tree with its repair (8.5 minutes, against 4 on a quiet machine). The machine's load was not
controlled in the second rehearsal, and a quiet run was not made.

Release 1.1
-----------

``.ci/run`` on a clean clone of commit ``8fa9a3a`` (the records of release 1.1, with the design,
flow and checks of ``ba29f09``), with an empty HOME, took 820 s (13.7 minutes), exit 0, on the
machine that ran the release, while nothing else ran. Every step passed, among them the mutants
(595 s), the lane gates and their mutant, the layout gate with the port registers and the row grid,
and the equivalence proof of the final netlist. This machine runs the flow in about 9 minutes, so
the figure is not comparable with the 22.3 minutes above.

Release 1.2 candidate
---------------------

``.ci/run`` on a clean clone of commit ``2736f40`` (the recovered RTL, the flow fixes of the first
1.2 layout and the unit testbench target), with an empty HOME, took 634 s (10.6 minutes), exit 0,
beside a whole sign-off run of the same commit. Every step passed, among them the mutants (424 s),
the lane gates and their mutant, the unit testbenches and their mutant, the layout gate with the
port registers and the row grid, and the equivalence proof of the final netlist.
