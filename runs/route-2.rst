===================================
Route 1 and 2: first routed layouts
===================================

Route 1 took the CTS 1 database (``FIFO_DEPTH`` 8) through global and detailed routing. Route 2
ran the whole flow again on the RTL with ``FIFO_DEPTH`` 12 (7,375 scan flops) through routing,
fill, extraction and the GDS (``make -f flow/flow.mk final``), and was timed with the sign-off
constraints on the extracted SPEF (``make -f flow/flow.mk report-final``).

Results
=======

Both routed without overflow and with no violation left in the detailed router. Route 2 kept one
antenna violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.

The flow's own timing, with the test pins free, moved little from the tree to global routing, but
the extracted layout of route 2 missed by 2.6 ns in the functional mode. The worst path runs
through two weak cells driving long nets between the east strip and the event-buffer registers in
channels C and D::

   8    0.531    2.732    2.152    8.551 v fanout3033/X (sg13g2_buf_1)
   4    0.253    3.416    4.196   12.747 ^ _23116_/Y (sg13g2_nor2b_1)
   ...
   -2.641   slack (VIOLATED)   u_event_buf.record_count[10]$_DFF_PN0_/D

.. table:: Table 1. Timing by stage, route 2

   ================================  ========  ========  =========  ===========================
   Stage and constraints             WNS (ns)  TNS (ns)  Hold (ns)  Parasitics
   ================================  ========  ========  =========  ===========================
   tree and repair, flow mode        -0.30     -1.95     0.05       placement estimate
   global route and repair, flow     -0.82     -6.22     --         global-route estimate
   final, functional mode            -2.641    -80.343   -0.103     extracted
   final, shift mode                 3.317     0.0       -0.103     extracted
   ================================  ========  ========  =========  ===========================

On the extracted layout, 87 pins exceed Liberty's maximum slew, 13 nets its maximum capacitance
and 8 drivers the fanout limit of 8. Global routing found a wire length of 3.40 m, and detailed
routing laid 2.59 m. Detailed routing took 35 minutes in route 1 and 54 minutes in route 2 on six
threads. The cell area is 868,581 um2, and the utilization without the keep-out 55.3%.

Sign-off's timing, crossing and structure checks on the routed layout
(``signoff run signoff/tbs.toml --only crossings,structure,timing``) passed the crossings, the
structure, the constraint checks and the corners, and found the same misses with its own RC
corners: setup -3.529 ns at the slow corner on the same path, hold -0.045 ns at the fast corner,
clock-pin slew of 245 ps at the typical corner on 13 registers behind the event buffer's leaf
gates (limit 150 ps), and three scan inputs (``scan_in[2]``, ``scan_in[5]``, ``scan_in[6]``)
without an input buffer. The port buffers are added before the chains are stitched, while the
scan inputs drive nothing, so the stitch now puts a buffer beside each ``scan_in`` pin, and
drives each ``scan_out`` pin from a buffer beside it.

Open
====

- The flow has no repair after detailed routing. The slew and capacitance misses, and with them
  the worst setup paths, need repair on the extracted parasitics and an incremental route.
- The timing of the flow's global-route stage and that of the extracted layout differ by 1.8 ns
  on the worst path, so the flow's estimates are optimistic for long nets here.
- Hold at the fast corner misses by 0.103 ns between registers of the event buffer
  (``u_event_buf.read_done[3]`` to ``u_event_buf.last_read[3]``), whose clocks arrive 0.42 ns
  apart. The flow's hold repair left a margin of 0.05 ns in its own mode, which the extracted
  layout does not keep.

Sign-off timing and routed power
================================

The route 2 database was copied to the variant ``route1`` and timed by the sign-off command
(``signoff run signoff/tbs.toml -D variant=route1 --only timing``), which extracts its own
parasitics. It reads 0.9 ns worse than the flow's report on the same worst path::

   FAIL  slack  setup/func/slow_1p08V_125C: -3.5288 ns, u_window.out_closes to
                u_event_buf.record_count[10]; 395 of 15633 endpoints miss, by 175.2 ns in all
                hold/func/fast_1p32V_m40C: -0.044772 ns, u_event_buf.read_done[3] to
                u_event_buf.last_read[3]; 12 of 15624 endpoints miss
   FAIL  electrical  slew/func/slow_1p08V_125C: 147 pins over; worst _31787_/A 6.074 ns
                capacitance/func/slow_1p08V_125C: 30 pins over; worst _31782_/Y 639.4 fF
                port_buffers: scan_in[2], scan_in[5], scan_in[6] meet logic with no buffer
   FAIL  clocks  slew/func/typ_1p20V_25C: 244.86 ps (at most 150) at
                u_event_buf.event_wen[1]/CLK; 13 of 7375 pins over
   PASS  parasitics, corners, constrained, exceptions, sdc

The window unit was placed in the east strip, beside the replay unit, while the histogram
datapath and the event writer sit in the channels to the west and north of it, so its frame and
record signals cross the event column on weak drivers. The next run needs the window held near
the merge and a repair of slew and capacitance on the extracted parasitics.

The power script ran on the same database with the flow's SPEF (``make check-power``, typical
corner, activity of the three bench runs on the routed netlist, all three in one run)::

   load     bench             window (ns)   internal  switching   leakage     cells    macros
   idle     PASS            4339 to 30427     2.2132     0.9882    0.0132    3.2146    0.0029
   partial  PASS            5931 to 89343     5.5546     2.2949    0.0133    7.8628    0.4184
   full     PASS          11174 to 107804    21.2432     8.4597    0.0133   29.7162    5.2219

.. table:: Table 2. Standard-cell power ratios, placed and routed

   ================  ===========  ===========  =======  ======
   Ratio             Placed       Routed       Limit    Plan
   ================  ===========  ===========  =======  ======
   idle / full       1.8%         10.8%        15%      10%
   partial / full    19.4%        26.5%        40%      .
   ================  ===========  ===========  =======  ======

The clock tree adds most of the idle power, because the root drives the branch gates and the
ungated flops every cycle. Both ratios meet the specification, and idle misses the plan's own
budget of 10% by 0.8 points. These figures come from a layout that misses setup, so they are not
yet the exit measurement.

Worst paths at sign-off
=======================

Table 3 gives the five worst setup paths of the func mode at the slow corner from the route 2
sign-off timing run (``--only timing`` on variant ``route1``, output ``build/signoff-route2``). Both
tables of this section were generated by ``scripts/worst_paths.py`` from that run's path reports,
which it checks against the run's slack at every endpoint. The last column is read from each path's
report lines: the port budget, a clock-gate enable or a recovery check where one applies, the delay
cells on the path, the number of stages after the start point, and the largest single step with its
cell, load and delay.

.. table:: Table 3. Worst setup paths of route 2 (func, slow corner)

   ===================  =========================================  ==========  ===================================
   Start point          End point                                  Slack (ns)  Limited by
   ===================  =========================================  ==========  ===================================
   u_window.out_closes  u_event_buf.record_count[10]/D             -3.529      9 stages, nor2b_1 at 280 fF 4.66 ns
   u_window.out_closes  u_event_buf.record_count[11]/D             -3.494      8 stages, nor2b_1 at 280 fF 4.66 ns
   u_window.out_closes  u_event_buf.record_count[9]/D              -3.397      7 stages, nor2b_1 at 280 fF 4.66 ns
   u_window.out_closes  u_event_buf.bank_write[0].write_addr[8]/D  -3.170      6 stages, nor2b_1 at 280 fF 4.66 ns
   u_window.out_closes  u_event_buf.bank_write[1].write_addr[8]/D  -2.746      6 stages, nor2b_1 at 280 fF 4.66 ns
   ===================  =========================================  ==========  ===================================

All five start at ``u_window.out_closes`` and end in the event writer's record count and write
address. Each carries the same two steps, a ``sg13g2_buf_1`` fan-out buffer driving eight loads and
591 fF in 2.37 ns, then a ``sg13g2_nor2b_1`` driving 280 fF in 4.66 ns. These are the weak drivers
on long nets across the event column described above.

Table 4 gives the five worst hold paths at the fast corner from the same route 2 sign-off timing
run. For a hold path the last column gives the data delay from the launch clock pin and the skew,
which is how much later the capture clock arrives than the launch clock after pessimism removal.

.. table:: Table 4. Worst hold paths of route 2 (func, fast corner)

   ==================================  ======================================  ==========  =======================================
   Start point                         End point                               Slack (ns)  Limited by
   ==================================  ======================================  ==========  =======================================
   u_event_buf.read_done[3]            u_event_buf.last_read[3]/D              -0.045      data 0.200 ns, skew +0.267 ns
   u_event_buf.read_done[2]            u_event_buf.last_read[2]/D              -0.042      data 0.204 ns, skew +0.267 ns
   lane_fifo[5].u_fifo.head_entry[21]  lane_fifo[4].u_fifo.head_entry[21]/SCD  -0.038      scan hop, data 0.187 ns, skew +0.279 ns
   u_event_buf.event_wen[2]            u_event_buf.last_read[3]/SCD            -0.036      scan hop, data 0.197 ns, skew +0.252 ns
   lane_fifo[5].u_fifo.head_entry[26]  lane_fifo[4].u_fifo.head_entry[27]/SCD  -0.035      scan hop, data 0.192 ns, skew +0.280 ns
   ==================================  ======================================  ==========  =======================================

The event buffer's paths into ``last_read`` and the scan-chain hops between the heads of lane FIFOs
5 and 4 miss, because their capture clocks arrive 0.25 to 0.28 ns after the launch clocks, while the
data takes 0.19 to 0.20 ns.