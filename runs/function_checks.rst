Testbench, coverage and mutants
===============================

The sign-off command's function checks (``--only design,bench,coverage,mutants``) on commit
``c84ce2f`` passed. The RTL is that of commit ``c170708`` (the last RTL change). The testbench's
ties case has the lane 9 chunk described below, and the reset run's segment with the sink held
now resets after 90 vectors instead of 40, so that the reset meets a queue with no entry left for
decisions (with 40, no decision had reached the queue yet).

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        14 of 14 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 581 s

================================  ========  =======  ===========
Figure                            Bar       Value    c170708
================================  ========  =======  ===========
lines covered                     90%       100%     100%
branches covered                  90%       99.8%    99.8%
mutants caught (30 drawn)         85%       86.7%    86.7%
control mutants caught (20)       70%       95.0%    90.0%
decision latency (cycles)         40        38       38
cycles per 1000 vectors x lanes   60,600    60,000   60,000
================================  ========  =======  ===========

The last column is the first run of these checks, on commit ``c170708`` itself. The draw is the
same in both runs, since the RTL did not change. Commit ``045aa94`` (the ties chunk alone) gave
the same figures as ``c84ce2f``.

Surviving mutants
-----------------

The run on ``c170708`` left six survivors. One of them now fails a run. The other five are held to
change no output of the block under any input, by the reasoning below; four of them change no
specified behaviour either, and one changes only the lane clock gating. Each of the six was also
applied to a copy of the RTL and run through all eleven runs: only the lane 9 mutant
fails (the ties run), and the real RTL passes every run.

- candidate_lane (caught): lane 9's last-candidate test ``out_index != LAST_INDEX`` stuck at 1.
  The first record said that no output depends on it, which is wrong: the candidate index is the
  tie key of the lane tree and of the running minimum. With the test stuck, lane 9 counts on past
  59 while vectors are issued back to back, wraps to 0, and from the second vector of such a run
  its candidates carry indices below those of lower lanes. The ties case now ends with a chunk in
  which every vector's least distance is shared by lane 9 and a lower lane (a zero column with no
  noise term ties all five points of layer 4, and a repeated column leaves layer 3 to the third or
  fourth point, see ``gen_cases.py``). Applied to a copy of the RTL, the mutant gave 7 wrong decisions in the
  ties run, the first at beat 527 (tdata ``4e463b`` for ``6e363c``, layer 4's fifth point for its
  first).
- output_queue: the full-queue term of ``in_ready`` stuck at 0. In every cycle after reset
  free_entries, the beats stored, the head register and a status beat waiting in decout add up to
  17. ctrl issues only while free_entries is at least the beats in flight plus two, counts each
  decision from its issue and each chunk's status beat from the issue of the chunk's last vector
  until a cycle after decout has counted it, and sends an empty chunk's status beat only with
  nothing in flight and one entry free. So every beat offered to the queue already has an entry:
  a decision arrives with at least one entry free, and a status beat either arrives with one free
  or waits with its entry counted. When the queue holds 16 beats behind a valid head, no entry is
  free and nothing is offered, and ``in_ready`` is read only together with an offered beat
  (``accept``, and ``push_status``, which needs a status beat). decout resets one cycle ahead of
  ctrl and the pipeline and leaves reset one cycle ahead of them, and no beat arrives in that
  cycle, because the pipeline's valid bits are then cleared. The status register's wait for a
  free entry is unchanged as well, since the queue is never full while it holds a status beat.
  In a copy of the RTL with a check added, the sum held in every cycle of all eleven runs. No run fills the queue (16 beats
  behind the head): the stalls runs and the reset run's held segment reach 15, the credit limit
  for decisions, and the last entry is taken only by a chunk's status beat.
- backsub: bit 24 of the unnegated Booth row stuck at 0 (the mux's A pin), which is digit 9 of the
  imaginary remainder in the late scaling unit. It changes the product only for a digit of +2 with
  the reciprocal's bit 23 set, and lowers it by 2^42, so the rounded value by 2^20. Digit 9 is +2
  only where bits 19 to 17 of the remainder t are 011. With bits 21 and 20 also 0, t lies in
  393,216 to 524,287 (384 to 512 levels); otherwise abs(t) is at least 2^19 and the estimate is
  clamped to plus or minus (M+1) with and without the mutant. A reciprocal of 2^23 or more
  needs the layer's norm at or below 2^20 (a column of 1/8 level or less), so the columns left at
  that step are no longer, r34 (for x3) and r23 and r24 (for x2) are at most 129 LSB, and each
  rhu(r x, 8) term is at most 1,460 LSB. y~ is no longer than y, at most 362.04 levels (370,800
  LSB). So t3 and t2 stay below 373,800 LSB, under 393,216, and the mutated row never differs.
  The unit's sum is read only where x3 and the output estimate load.
- qr_rsqrt: bit 3 of the step counter stuck at 1 in its end test, so the recurrence runs on after
  its twelfth digit instead of holding. The Horner steps read the digits only in cycles
  COMPARE_k + 2 to PIVOT_k, which are digits 1 to 12 in both cases, and the reciprocal and the
  q registers are taken at PIVOT_k, before the edge that would change them. The next compare
  reloads the recurrence. Only idle values of ``digit`` and ``value`` differ.
- qr: bit 3 of a schedule constant inverted in the Horner step window. The constant is four bits
  wide, so it is COMPARE_0 + 2 = 10, which becomes 2: layer 1's Horner window opens in cycle 2.
  The accumulators then step on stale digits in cycles 2 to 8, and the Horner load in cycle 9
  (COMPARE_0 + 1) takes priority over the step and clears them, so from cycle 10 every register
  matches.
- ctrl: bit 0 of the lane-activity count stuck at 1, so the count never falls below 1 and every
  lane clock gate stays open after reset. A lane's outputs while its valid bit is low are read by
  nothing (the tree keys carry the invalid flag, the running minimum loads only a valid result, and
  the index advances only on a valid result), so no output changes. What changes is specified:
  each lane sits behind its own clock gate, which needs to open only from the lane's start through
  its last result, P + 4 = 10 cycles, so the mutant spends clock power on idle lanes. No port
  shows it, and the sign-off command bars a bench that reaches inside the design, so sign-off's
  runs cannot catch it. The lane gate check below fails every run on it. The sign-off command's own
  rule counts such a power-saving enable as equivalent once its proof finishes, which it did not
  within its time here.

Lane clock gates
----------------

Since commit ``28c089a`` a checker bound into mimodet (``tests/lane_gate_check.sv``) holds the
shared enable of the lane gates to the rule in the specification (Clocks and modes). The enable
must be high in every cycle of the internal reset and for P + 4 cycles from each lane start, and
low in every other cycle. A run in which the gates never had to close also fails. The checker
reads mimodet's internal nets, so it is not listed in ``design.json`` and sign-off's bench,
gate-level and mutant runs do not include it. ``make check-lane-gates`` runs the eleven testbench
runs on the RTL with it in the simulator, in four states. ``make check-lane-gates-mutant`` runs them
again on a copy of ``rtl/ctrl.sv`` in the build folder with the surviving mutant applied (bit 0 of
the lane count's decrement held at 1), and passes only if each run fails on the rule while the
bench itself still prints BENCH PASS.

Both targets were run on commit ``28c089a`` and passed, in 14 s and 15 s. Every run on the mutant
exited with status 1, and each reported the same first mismatch:

.. code-block:: text

   lane gate enables 1111111111 where the gating rule gives 0000000000 (rst 0, lanes_start 0, 0 cycles left)
   lane_gates: PASS, all 11 runs failed on the mutant through the gating rule

==================  ==============  =============  ==========  ===========
Run                 Cycles checked  Gates closed   RTL         Mutant
                                                   mismatches  mismatches
==================  ==============  =============  ==========  ===========
workload            109,711         29,745         0           29,744
modulation          13,864          9,172          0           9,171
short_chunks        2,813           1,389          0           1,388
stalls, seed 1      5,072           2,110          0           2,109
stalls, seed 2      5,015           2,070          0           2,069
reset               4,022           2,533          0           2,526
ties                4,909           1,469          0           1,468
saturation          2,472           904            0           903
config_errors       3,031           1,205          0           1,204
channel_halves      2,469           1,135          0           1,134
chain               3,439           1,535          0           1,534
==================  ==============  =============  ==========  ===========

The same bench with the checker was also built by hand in Verilator, as the sign-off command builds
it. All eleven runs passed on the RTL, and the workload run on the mutant stopped on its first
mismatch:

.. code-block:: text

   %Error: lane_gate_check.sv:44: Assertion failed in mimodet_tb.dut.u_lane_gate_check: lane gate
   enables 1111111111 where the gating rule gives 0000000000 (rst 0, lanes_start 0, 0 cycles left)

The sign-off command's function checks were run again on commit ``28c089a`` with 4 cores
(``--only lock,design,bench`` and ``--only lock,design,bench,mutants``, each with its own output
folder). Design, bench and mutants passed, and lock had nothing to compare in this checkout. The
draw, the RTL and the testbench are those of ``c84ce2f``, so the figures are unchanged:

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        14 of 14 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 596 s

================================  ========  =========  =========
Figure                            Bar       c84ce2f    28c089a
================================  ========  =========  =========
mutants caught (30 drawn)         85%       86.7%      86.7%
control mutants caught (20)       70%       95.0%      95.0%
decision latency (cycles)         40        38         38
cycles per 1000 vectors x lanes   60,600    60,000     60,000
================================  ========  =========  =========

Sign-off's five survivors remain: output_queue, backsub, qr_rsqrt and qr in the draw over all
modules, and the ctrl mutant in the control draw. Sign-off still counts the ctrl mutant as a
survivor, because its runs use only the testbench of ``design.json``. The project check above is
what catches it. The other four change no output by the reasoning above, and no test was added for
them.

Not checked:

- The checker runs only on the RTL. It was not tried on the synthesized or the final netlist.
- The failure on a run in which no gate had to close was never seen, because every run has idle
  cycles after reset. The report of an enable that is low where the rule needs it high was seen
  only with a scratch copy of the checker that held the window open for a million cycles.
- Coverage and the gate-level runs were not part of these sign-off runs.

Release 1.2 candidate
---------------------

The whole sign-off run of commit ``2736f40`` drew its mutants from the recovered RTL (runs/
layout_1_2.rst): 90% of all (27 of 30) and 85% of control (17 of 20) were caught, against bars of
85% and 70%. Five survive:

- ctrl: bit 0 of the lane-activity count stuck at 1 (control), as before. The lane gate check
  fails all 11 runs on it.
- output_queue: the full-queue term of ``in_ready`` stuck at 0, as before, and by the reasoning
  above.
- backsub: bit 24 of the late scaling unit's Booth row stuck at 0, as before. The unit was
  reworked, and the reasoning above was not read again against the new RTL.
- qr_rsqrt (control): the recurrence's norm register loads in every cycle. It loads
  ``winner_norm``, which qr changes only when it folds a row sum for the next compare or adds the
  last unit's square, after the Horner steps have read the twelve digits of the current layer.
  The recurrence runs on after its last digit, and its reader ignores every later value, so by
  this reading no output changes. It was not run against a copy of the RTL with the mutant.
- bank: bit 96 of bank A's word 6 stuck at 0 at the read multiplexer, which is bit 0 of perm[0],
  the antenna of layer 1. decout places layer 1's symbol by it, so an odd perm[0] in a chunk read
  from bank A would change decisions, so its survival means that no run reads such a chunk from bank A. The
  testbench is locked, and no other test covers it yet: this is a gap, listed as open.
