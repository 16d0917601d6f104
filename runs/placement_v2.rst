Placement of the reduced block
==============================

The reduced netlist (commit ``6929ac5``, 116,319 cells) placed legally at 66% utilisation, and the
floorplan check passed. Setup at SS with ideal clocks, 5% derates and 22 ps uncertainty, before
any setup repair, missed on 16,749 of about 20,000 endpoints:

.. code-block:: text

   Design area 44280 um^2 66% utilization.
   worst slack max -261.0
   tns max -1395033.0
   worst slack min -0.7

==============================  =========  ==========  ==========
Endpoints in                    Failing    Worst (ps)  TNS (ns)
==============================  =========  ==========  ==========
u_backsub                       1,557      -261.0      -211.0
lanes                           1,940      -236.8      -109.2
u_expand                        3,759      -180.4      -285.3
side queues                     1,594      -172.4      -191.1
u_rotate                        859        -169.2      -57.3
u_bank                          777        -169.5      -48.2
u_qr                            5,297      -169.1      -396.0
==============================  =========  ==========  ==========

Two causes show in the paths:

- Synthesis sizes every path to just meet the clock with its own wire estimate, so any real wire
  puts it behind. The worst path starts with 245 ps of clock-to-output and a buffer, because a
  minimum-size scan flop drives 15 fF. Sizing and buffering, which the flow does only after the
  clock tree, recover part of this.
- backsub forms the partial products of its 22x24 scaling multiply in one cycle: 634 ps of logic
  from the rotate output register. That needs an RTL change.

Fixes that followed: the RTL splits the deepest stages within the latency limit, and the flow
repairs setup after the clock tree in both modes.
