=============
Design review
=============

The plan was reviewed twice, each time by reviewers who had only the requirements and the plan and
worked concrete cases through it. The first review gave DR-1 to DR-13 and the second SR-1 to SR-3.
The hand-off of release 1.0 was then read as the chip that places four copies in a row reads it,
which gave HR-1 to HR-5, fixed for release 1.1. The RTL changes of the area recovery for release
1.2 were read and run against the RTL of release 1.1 in a review apart from their writing, which
gave AR-1 to AR-4. Each row keeps the failing case, its severity, the
fix that the plan and the specification now carry, and what covers it. Runs are those of the
top-level testbench (``+test=NAME``), unit testbenches are in ``tests/units/``, and model tests are
in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The layer-1 slice used odd multiples of r11 as boundaries. With r11 = 1000 LSB, Re z = +500
       and -500 fell in one interval, so one of them got the wrong level and an inflated distance.
     - serious
     - Boundaries at 0, +-2, +-4, +-6 times r11 (0, +-2 for 16-QAM), the odd level between them,
       the upper level on a boundary.
     - model test Slicer (sweep, boundaries go up), ``candidate_lane_tb.sv``, run ties (one-LSB steps across
       the boundaries)
   * - DR-2
     - Ties had no rule. H = 2 I gives four equal column norms, y = 0 ties four points for the
       first rank, and an estimate at (7.5, 7.5) leaves the fifth point open, so model and RTL
       could differ.
     - serious
     - One total order: QR pivot to the lower column, points by distance, then lower real, then
       lower imaginary level, minimum to the lower candidate index.
     - model tests Ties and the window against brute force, ``qr_tb.sv``, runs ties and saturation
   * - DR-3
     - Latency grows as the lane count falls, and the lane depth is 5, not 4. Six lanes miss the
       40-cycle limit.
     - serious
     - Latency 33 + P from the unit budgets (39 at 10 lanes), the limit held at the built lane
       count, and a smaller count takes its cycles out of the front end.
     - run workload (``FIGURE latency_cycles``), sign-off goals check
   * - DR-4
     - The plan had 327 south pins, fewer than the requirements expected, so the recorded order
       might not match the abutting front-end buffer.
     - minor
     - The interface specification records all 327 pins with their order and positions.
     - floorplan check of the placed south pin order
   * - DR-5
     - With rst_n falling just before an edge while chan_tvalid was high, chan_tready was still
       high, so a beat was acknowledged and then lost in the reset.
     - serious
     - Two-flop reset synchroniser, rst_n low for at least three edges, and every tready and
       dec_tvalid a flop output that is low in every reset cycle.
     - run reset (five phases, in mid-traffic, a transfer in the first cycle after), four-state
       reset simulation
   * - DR-6
     - A reset while qr waited for the bank swap never reached its flops, because its clock gate
       was closed, so ctrl saw a stale done after the reset. Gated flops also stayed unknown from
       power-on.
     - serious
     - Each clock gate's enable is its functional enable or the reset, and no enable is computed
       inside its own gated domain.
     - four-state reset simulation with qr and the lanes idle, run reset
   * - DR-7
     - dec_tready fell with five vectors in flight, and the single output register was
       overwritten. Stalling the pipeline instead needs dec_tready at every flop within a cycle.
     - serious
     - An output queue of at least 8 entries, and issue only while free entries exceed the vectors
       in flight.
     - run stalls (100 cycles low, then random), run reset (sink not ready until the queue is
       full), run workload (no backpressure)
   * - DR-8
     - In scan shift between abutted copies at FF, the last flop of one copy clocked early and the
       first of the next late left about -38 ps of hold slack, which block-level timing with its
       260 ps input delay cannot see.
     - serious
     - A lock-up latch, open while clk is low, before every east_scan output.
     - flat two-copy hold in shift mode at FF, scan shift simulation through every chain
   * - DR-9
     - The fakeram has no write mask and a 192-bit beat covers one and a half macros, so a second
       write to the middle macro destroyed half of the first beat.
     - minor
     - Each channel buffer macro is written once per matrix, with the first beat's upper 64 bits
       held until the second beat.
     - run channel_halves (distinct halves, configuration beats between the two beats)
   * - DR-10
     - Pin channels of 10 to 12 um left rows too short for taps, and an empty channel left the
       SRAM clock pin 84 um from a buffer, with about 110 ps of slew against 60 ps.
     - serious
     - Channels are placement blockages, and the R180 and MX orientations put clk, addr, ce and we
       at the south end, next to an interface strip that holds the bank logic.
     - floorplan check, ``signoff run --early`` (taps), sign-off clocks and electrical checks
   * - DR-11
     - Two rows of 84 um macros need 168 um of a 168 to 172 um outline, so upright macros in the
       south band overlapped the bank band.
     - serious
     - All 18 macros stand in the north band (the R90 fix first chosen is replaced, see SR-2). The
       floorplan script fails when the band, its channels and the south band do not fit the
       recomputed outline.
     - floorplan script and check, sign-off macros and placement checks
   * - DR-12
     - The kit's SRAM view charges 1.345 pJ per clock edge whatever ce_in does, 65 mW for all 18,
       against the 2 mW per SRAM that the IR limit assumes.
     - serious
     - Each SRAM clock is gated by its access enable, and sign-off adds 2 mW for each of the 18.
     - sign-off power and ir checks
   * - DR-13
     - More than half of the registers sit behind lane gates of 37 to 56 ps, which moves the mean
       clock arrival 21 to 47 ps from the ungated port registers against a window of 37 ps.
     - serious
     - Every leaf branch passes one gate stage, always enabled where it has no enable.
     - sign-off clocks check at SS and FF, port-register skew script
   * - SR-1
     - While qr still worked through a 64-QAM chunk, the configuration beat of the next chunk
       (16-QAM, new noise variance) was accepted at once and changed the settings for the 252
       matrices not yet decomposed. Runs with one configuration each would pass.
     - serious
     - A configuration beat applies only to later matrices. After one, ingest accepts nothing
       until qr has finished every earlier matrix, and modulation, length, chunk index and flags
       travel with the chunk.
     - runs short_chunks and modulation (back-to-back chunks with other settings), run
       config_errors
   * - SR-2
     - The channel buffer and FIFO macros were placed R90, which turns the bit cells' fins and
       gates across the die's one direction. With an abstract SRAM view, placement, DRC and LVS
       all pass anyway.
     - serious
     - Only R0, R180, MX and MY. All 18 macros stand upright in the north band in nine facing
       pairs, left R180 and right MX.
     - floorplan check (macro orientation), sign-off macros check
   * - SR-3
     - With an 8-entry queue, dec_tready low near a chunk end, one decision queued and seven
       vectors in flight, the status beat took the last entry and the seventh decision was lost.
       Letting the status beat bypass the queue would reorder it.
     - serious
     - Status beats enter the queue after their chunk's last decision and wait in their own
       register. The issue rule counts every chunk-end status request in flight as an entry, since
       a single reserved entry lost decisions when several short chunks ended close together.
     - ``decout_tb.sv`` (queue filled to no free entry, chunk ends in flight, random
       backpressure), run reset (sink not ready until the queue is full), runs stalls and
       short_chunks (chunks of length 0 and 1)
   * - HR-1
     - The 373.464 um width is whole sites but not whole pitches of M5 to M9 (48, 64 and 80 nm).
       Copies 1 and 3 sat 24 nm off the vertical tracks of copies 0 and 2, and the 4 um M9 pattern
       broke at each abutment, where the kit's deck found an M9 spacing marker between the
       copies' edge straps.
     - serious
     - The width is a whole number of 8.64 um steps (371.52 um), the M9 straps of each net repeat
       every 4.32 um, every pin stands on its track and clk on the M5 track nearest the centre.
     - row-grid check, row DRC check, floorplan check
   * - HR-2
     - The placer put port registers up to 242 um from their pins (vec_tready, vec_tdata,
       dec_tdata), so port nets carried up to four buffers across half the die inside the port
       arcs of the timing models.
     - moderate
     - Each port's register is fixed at its pin for global placement, the output queue and decout
       at the east end, and the chain registers at their west inputs.
     - port-register check (15 um)
   * - HR-3
     - The hand-off SDC, timed on the block alone, left east_scan up to 4.9 ps short in the
       functional file of SS, because a budget from the clk pin gets no common-path credit, and
       every shift file left 24,999 endpoints unclocked, because scan_en held at 1 stops the clock
       at each clock gate in OpenSTA.
     - serious
     - Each lock-up latch, an SLVT DLLx1 into an SLVT BUFx6f, takes its clock from a tap and a
       chain of one or two BUFx2 chosen after the tree by its arrival, and the shift files hold the
       scan flops' SE pins instead of scan_en. A fixed tap met on one tree and not on another; the
       chosen tap meets on the release layout, by 0.39 ps at east_scan[0] (a narrow window,
       listed as open in the README).
     - standalone SDC check (func and shift at SS, TT and FF)
   * - HR-4
     - ctrl's lane-activity count stuck at 1 kept every lane clock gate open, which no port shows,
       and the testbench passed.
     - moderate
     - The specification states when the lane gates must be closed, and a checker bound into the
       RTL holds every lane's enable to that rule in every testbench run.
     - lane-gate check and its mutant target (sign-off's mutants check cannot see the enable,
       because its benches may not reach inside the design)
   * - HR-5
     - The abstract was never read back against the GDS.
     - minor
     - Every LEF pin and supply shape is compared with the GDS's shapes and labels.
     - LEF read-back check and its mutant target
   * - AR-1
     - qr started a matrix every 116 cycles after its norms were compared a cycle after their sums
       (119 after its first projection moved a cycle later), against 113. With a configuration
       beat, a chunk of two matrices and a second configuration beat, chan_tready came back 3
       cycles later and the first decision left 3 cycles later than at release 1.1 (6 at 119).
       Every data beat was equal.
     - minor
     - None in the RTL. The requirements give qr 120 cycles a matrix. The specification gives 119
       cycles a matrix and 14 a chunk and derives the pace of short chunks from them, and the
       interface specification gives no cycle count for chan_tready after a chunk.
     - top-level testbench (latency 38, throughput 6,000), comparison of the decision and status
       beats with the RTL of release 1.1 (all equal), qr testbench
   * - AR-2
     - qr read its write tags in the row index logic above their declaration. The simulator and
       Verilator accepted it, but the reset-X check's SystemVerilog reader stopped on it, so that
       check could not run.
     - moderate
     - The declarations stand ahead of their first use (commit ``ab31ee4``).
     - reset-X check
   * - AR-3
     - With qr's issue flags now registers, the reset-X check named them by the input ports of the
       row units that they feed, forced those ports and found 60 registers unknown, although both
       registers clear in reset.
     - minor (the check, not the design)
     - The check reads the design a second time with its hierarchy and names each reset register
       in the module that declares it, never by an input port (commit ``50d79d8``). It passes on
       the RTL of release 1.1 (122 registers) and of 1.2 (129).
     - reset-X check
   * - AR-4
     - One qr row index array was written by both a clocked and a combinational process, which the
       SystemVerilog standard forbids for a variable of an always_comb.
     - minor
     - The noise units' indices are registers of their own (commit ``2f3aa3a``).
     - reset-X check (reads the RTL with a strict reader)

