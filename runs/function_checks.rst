Testbench, coverage and mutants
===============================

The sign-off command's function checks on the RTL of commit ``c170708`` (the last RTL change)
passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        14 of 14 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 626 s

================================  ========  =======
Figure                            Bar       Value
================================  ========  =======
lines covered                     90%       100%
branches covered                  90%       99.8%
mutants caught (30 drawn)         85%       86.7%
control mutants caught (20)       70%       90.0%
decision latency (cycles)         40        38
cycles per 1000 vectors x lanes   60,600    60,000
================================  ========  =======

Six mutants survived. We list them as weaknesses of the testbench; none has a better test yet.

- output_queue: the full-queue term of ``in_ready`` stuck at 0. The issue rule never lets the
  queue fill, so no run reaches it.
- backsub: bit 24 of a Booth partial product of the late scaling multiply stuck at 0. It needs a
  reciprocal near 2^24 together with a particular digit, which no case gives.
- qr_rsqrt: bit 3 of the step counter stuck at 1 in its end test.
- qr: a bit of a schedule constant inverted in a row's Horner step.
- ctrl: bit 0 of the lane-activity count stuck at 1, which only lengthens a lane clock gate's
  window.
- candidate_lane: lane 9's last-candidate flag stuck at 1; minsearch takes the vector's start and
  end from lane 0, so no output depends on that flag.

The last two change no output at all as far as we can see; the sign-off command's proof did not
settle them within its time.
