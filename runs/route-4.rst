=================================================
Route 4: timing-driven layout with repair stages
=================================================

Route 4 ran the whole flow (``make final``, variant ``base``) with timing-driven placement, repair
margins of 0.3 ns for setup and 20% for slew and capacitance, and the repair on extracted
parasitics in the final stage (runs/eco-1.rst). The last-fix stage on the routed database
(``make eco``, variant ``base-eco``) followed. Each database was judged by the full sign-off run
of ``make signoff``.

Flow
====

Table 1 gives the worst slack of the flow's own mode at each stage, and that of the sign-off
constraints after the tree (``make report-cts``).

.. table:: Table 1. Timing by stage, route 4

   =========================================  ========  ========  =========  ==================
   Stage                                      WNS (ns)  TNS (ns)  Hold (ns)  Parasitics
   =========================================  ========  ========  =========  ==================
   placement, ideal clocks (place 5)          -0.650    -20.3     --         placement
   tree and repair, flow mode                 0.23      0.0       0.06       placement
   tree, sign-off constraints, func           0.159     0.0       0.078      placement
   global route and repair, flow mode         0.196     0.0       -0.084     global route
   detailed route, flow mode                  -0.663    -3.418    -0.210     extracted
   =========================================  ========  ========  =========  ==================

Global routing found no overflow, and detailed routing ended with no violation and no antenna
net after 33 minutes on eight threads. The repair in the final stage then fixed 18 slew, 18
capacitance and 5 fanout violations, inserted 25 hold buffers, and routed 2,942 nets again, in 13
minutes. The standard-cell area is 872,899 um2, and the utilization without the keep-out 55.4%.

Sign-off of the final stage
===========================

The full run on ``base`` passed lock, design, size, structure, equivalence, RTL, bench, gate
simulation, coverage, mutants, crossings, placement, macros, grid, routing, antenna, power, IR
drop, parasitics, corners, SDC, constrained, exceptions and LVS. Setup passed in both modes at
every corner. What was left::

   hold/func/fast_1p32V_m40C: -0.015831 ns, u_window.out_bin[5] to
       u_hist.bank_path[1].issue_addr[3]; 1 of 15624 endpoints miss
   slew/func/typ_1p20V_25C: 334.01 ps (at most 150), u_event_buf.read_done[0]/CLK;
       5 of 7375 pins over
   slew/func/slow_1p08V_125C: 2 pins over; u_event_ram[0].u_macro/A_REN 0.696 ns
   capacitance/func/slow_1p08V_125C: 7 pins over; place9939/X 333 fF (at most 300)
   fanout: clkbuf_1_0_0_u_search.root_clk/X 16 (at most 8), and its twin

The five slow clock pins sit on one leaf net of the event buffer's write-port gate. The tree
builder put two registers at y = 825 um and two at y = 1,250 um on one buffer with two antenna
diodes, because the gate clocks only four registers. The DRC run on this database was stopped
after 40 minutes to free the machine for the next one.

Last-fix stage
==============

The first version of ``flow/eco_routed.tcl`` split the two clock buffers with 16 loads in halves
and gave register and macro clock pins with a slow-corner slew above 0.18 ns a buffer at their
centroid (three nets). Its sign-off run was worse::

   setup/func/slow_1p08V_125C: -0.36734 ns, lane_fifo[1].u_fifo.head_valid to
       u_merge.u_branch_gate.u_cell/GATE; 2 endpoints
   hold/func/slow_1p08V_125C: -0.33483 ns, u_event_buf.bank_write[0].write_record[26] to
       u_event_ram[0].u_macro/A_DIN[26]; 34 endpoints
   fanout: clkbuf_1_0_0_u_search.root_clk/X 9 (at most 8)

The new buffers' input nets run from the old driver to the far registers, and until they are
routed the timer sees no wire on them. The repair therefore saw neither the later clock of the
event RAM nor that of a lane FIFO register. Splitting in halves also left the driver one load
over the limit.

The second version split clock nets into groups of at most eight behind new buffers and added no
buffer for far sinks. Hold then passed and the fanout limit held, but setup missed by 0.432 ns on
the merge branch-gate enable. With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, ``repair_design``
had taken a delay cell as the smallest buffer for a fan-out split::

   8  137.6880  0.7195  1.2706  6.2040 v fanout16031/X (sg13g2_dlygate4sd3_1)

The third version bars delay cells until the hold repair, and repairs setup before hold. It split
two clock nets with four buffers, inserted 3 buffers for slew and capacitance and 82 hold buffers
(margin 0.08 ns), and routed 3,300 nets again, in 20 minutes on six threads.

Result
======

Table 2 gives the sign-off figures of the three databases. The last column is the database that
``make signoff`` judges.

.. table:: Table 2. Sign-off of route 4

   ===============================  ============  ============  ============  ============
   Check                            Final stage   Last fix 1    Last fix 2    Last fix 3
   ===============================  ============  ============  ============  ============
   setup, worst (ns)                met           -0.367        -0.432        +0.059
   hold, worst (ns)                 -0.016        -0.335        met           +0.079
   slew pins over, slow corner      2             2             2             2
   capacitance pins over, slow      7             6             5             5
   fanout over 8                    2             2             0             0
   clock pins over 150 ps, typical  5             2             5             5
   ===============================  ============  ============  ============  ============

On the last database (``make signoff``, output ``build/signoff-final3``) every check of the
sign-off command passed but electrical, clocks and DRC::

   PASS  lock, design, size, structure, equiv, rtl, bench, gatesim, coverage, mutants, crossings
   PASS  placement, macros, grid, routing, antenna, power, ir, lvs
   PASS  slack        39 of 39 items passed
   PASS  parasitics, corners, sdc, constrained, exceptions
   OPEN  electrical   13 of 19 items passed
   OPEN  clocks       14 of 16 items passed

The kit's back-end DRC deck found 2,327 ``M2.b`` markers, all on two horizontal seams: 1,290 at
y = 1,047.12 um, where the back of ``u_event_ram[2]`` abuts that of ``u_event_ram[1]``, and 1,037
at y = 990.26 um between ``u_hist_ram[2]`` and ``u_hist_ram[1]``. The same count came from route 2,
so the markers follow the floorplan, which stacked those macros with no gap against the 40 um of
plan Table 14. The front-end deck and four of the six extra decks found nothing. The two
remaining extra decks had run for over 40 minutes without a result when this record was
written. The own checks passed on the database (``make check-scan check-xcheck check-power
check-gating check-isolation check-layout``)::

   SCAN PASS: 7375 registers in 8 chains
   idle / full                12.2%       15%      pass
   partial / full             27.7%       40%      pass
   gated share 99.4%, target 90%, plan 98% (met)
   CLOCKTREE PASS: slow: clk 7231+12 pins, insertion 2.611 to 3.714 ns, skew 1.103 ns
   UTILIZATION PASS: 55.48% of the core without the keep-out (cells 874497.3 um2, ...)
   TOPMETAL2 PASS: database 0 shapes (...), GDS 0 shapes on layer 134

Worst paths
===========

Table 3 gives the five worst setup paths of the func mode at the slow corner from the route 4
sign-off run on the last-fix database (``make signoff``, output ``build/signoff-final3``). Both
tables of this section were generated by ``scripts/worst_paths.py`` from that run's path reports,
which it checks against the run's slack at every endpoint. The path reports of the final stage's own
sign-off run were not kept. The last column is read from each path's report lines: the port budget,
a clock-gate enable or a recovery check where one applies, the delay cells on the path, the number
of stages after the start point, and the largest single step with its cell, load and delay.

.. table:: Table 3. Worst setup paths of route 4 (func, slow corner)

   ==================================  ======================================  ==========  =========================================================
   Start point                         End point                               Slack (ns)  Limited by
   ==================================  ======================================  ==========  =========================================================
   lane_fifo[5].u_fifo.head_entry[23]  lane_fifo[4].u_fifo.head_entry[27]/D    +0.059      1 delay cell 0.64 ns, 27 stages, nand3_1 at 80 fF 0.92 ns
   lane_fifo[5].u_fifo.head_entry[23]  lane_fifo[4].u_fifo.head_entry[28]/D    +0.142      1 delay cell 0.64 ns, 27 stages, nand3_1 at 73 fF 0.87 ns
   lane_fifo[5].u_fifo.head_entry[23]  u_merge.grant_time[15]/D                +0.256      1 delay cell 0.64 ns, 23 stages, a22oi_1 at 67 fF 0.73 ns
   u_config.frame_timeout[1]           u_frame_ctrl.u_branch_gate.u_cell/GATE  +0.272      clock-gate enable, 19 stages, nand4_1 at 90 fF 1.37 ns
   lane_fifo[5].u_fifo.head_entry[23]  u_merge.grant_time[14]/D                +0.332      1 delay cell 0.64 ns, 23 stages, a22oi_1 at 59 fF 0.67 ns
   ==================================  ======================================  ==========  =========================================================

Four of the five start at the head entry of lane FIFO 5 and run through the merge grant in 23 to 27
stages. Their first step after the register is a delay cell (``fanout15996``, a
``sg13g2_dlygate4sd2_1``) that a repair had used as a fan-out buffer for eight loads, at 0.64 ns,
the weakness listed under Open. The fifth is the frame control's branch-gate enable from the frame
timeout register, 19 stages with a ``sg13g2_nand4_1`` driving 90 fF in 1.37 ns.

Table 4 gives the five worst hold paths at the fast corner from the same route 4 sign-off run. For a
hold path the last column gives the data delay from the launch clock pin and the skew, which is how
much later the capture clock arrives than the launch clock after pessimism removal.

.. table:: Table 4. Worst hold paths of route 4 (func, fast corner)

   =============================================  =================================================  ==========  =======================================================
   Start point                                    End point                                          Slack (ns)  Limited by
   =============================================  =================================================  ==========  =======================================================
   lane_fifo[4].u_fifo.head_valid                 lane_fifo[4].u_fifo.discard/SCD                    +0.079      scan hop, data 0.290 ns, skew +0.299 ns
   lane_fifo[3].u_fifo.entry_store[3].stored[27]  lane_fifo[3].u_fifo.entry_store[5].stored[27]/SCD  +0.092      scan hop, data 0.138 ns, skew +0.094 ns
   u_hist.bank_path[0].result_data[21]            u_hist_ram[1].u_macro/B_DIN[21]                    +0.094      data 0.553 ns, skew +0.058 ns, macro hold time 0.351 ns
   u_hist.bank_path[0].result_data[21]            u_hist_ram[0].u_macro/B_DIN[21]                    +0.095      data 0.553 ns, skew +0.057 ns, macro hold time 0.351 ns
   u_search.sum8_earlier[32]                      u_search.out_word[0]/SCD                           +0.095      scan hop, data 0.161 ns, skew +0.118 ns
   =============================================  =================================================  ==========  =======================================================

Three are scan-chain hops from a register's Q straight to the next one's SCD, which the kit's
Liberty checks for hold whatever SCE holds. On the worst, ``lane_fifo[4].u_fifo.head_valid`` drives
seven loads, and its 0.29 ns of data delay stands against a skew of 0.30 ns. The other two carry the
histogram write data of bank 0 into port B of both its macros, where the macro's hold time of 0.35
ns is the limit.

Open
====

- Two event RAM inputs keep a slew of 0.685 ns against 0.595, and five drivers up to 334 fF
  against 300 fF, at the slow corner. The flow repairs on the nominal extraction, while
  sign-off's slow corner has 1.12 times its capacitance (334 / 1.12 = 298 fF), so the repair
  does not see them.
- Five registers behind one event-buffer leaf buffer keep a clock-pin slew of 325 ps at the
  typical corner. A buffer for the far registers needs the tree to be built again, or the two
  registers placed beside the others.
- The repair in the final stage (``flow/eco.tcl``) bars the weak buffers but not the delay cells,
  so it can use a delay cell as a buffer too. It was not changed, because the final stage would
  then run again before the last-fix stage.
- The idle power of 12.2% meets the specification (15%) but not the plan's budget of 10%.
- The macro seams are now two halos wide (``flow/macros.tcl``), which needs the whole flow again.
  Placement and the tree with the new seams (variant ``seam``, run cts-2) gave +0.15 ns setup
  and +0.07 ns hold in the flow's own mode, against +0.23 and +0.06 ns for route 4. That run
  went no further.
