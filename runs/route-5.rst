==============================================
Route 5: outline at freeze and corner repair
==============================================

Route 5 is the first run on the outline at RTL freeze (doc/plan.rst, sections 5 and 8), from an
empty ``build/`` at commit ``3edcb12``. Besides the outline it brought four changes, each aimed at
a miss of route 4 (runs/route-4.rst).

- The back-to-back macros 1 and 2 of each column stand 40 um apart (``flow/macros.tcl``).
- After the tree, clock nets are split to 8 loads, and leaf nets to a span of 250 um
  (``flow/clock_split.tcl``).
- Both repair stages after routing read the extraction with sign-off's corner scaling, 1.12 times
  the capacitance at the slow corner and 0.88 at the fast one (``flow/extract.tcl``).
- Before ``repair_design``, drivers of nets whose slew or load is over 80% of the limit are sized
  up on the routed wire, or buffered beside the driver where no stronger cell exists
  (``flow/upsize.tcl``).

Cause of the route 4 misses
===========================

Route 4's slew and capacitance misses were visible to the flow, once it read the same
parasitics as sign-off. With the scaled extraction the flow's timer gave exactly sign-off's
figures on the route 4 database::

   u_event_ram[2].u_macro/A_ADDR[6]   0.60   0.69   -0.09 (VIOLATED)
   u_event_ram[0].u_macro/A_REN       0.60   0.67   -0.07 (VIOLATED)
   place9939/X                        0.30   0.34   -0.04 (VIOLATED)

Their drivers were single-drive cells (``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_o21ai_1``) on
450 to 900 um of wire. ``repair_design`` found them, but judged each net on its own Steiner
estimate, which is shorter than the detailed route, and left them. Sizing up keeps the routed wire
and so its extracted parasitics, which makes the result visible before routing again.

The clock-pin slew of route 4 came from one event-buffer leaf net whose four registers lay in two
groups 442 um apart. On the route 4 tree, ``flow/clock_split.tcl`` found 4 nets over the fanout
limit and 20 leaf nets over 250 um.

Flow
====

Table 1 gives the flow's own figures. The flow's mode leaves ``scan_en`` and ``test_mode`` free, so
its worst setup path is not a functional one.

.. table:: Table 1. Route 5 by stage, flow mode

   ==========================================  ========  ========  =========  ===========
   Stage                                       WNS (ns)  TNS (ns)  Hold (ns)  Time (s)
   ==========================================  ========  ========  =========  ===========
   synthesis                                   --        --        --         24
   floorplan                                   --        --        --         27
   placement                                   --        --        --         224
   tree, splits and repair                     +0.29     0.0       +0.07      124
   route (global, antenna, detailed)           --        --        --         1,958
   final stage, extracted, before repair       -2.469    -21.565   -0.079     --
   last-fix stage, extracted, before repair    -0.211    -1.051    +0.026     --
   last-fix stage, extracted, after            -0.115    -0.203    +0.066     996
   ==========================================  ========  ========  =========  ===========

The tree stage split 6 nets for fanout and 23 for span. Global routing ended with no overflow
(Metal2 31.9%, Metal3 30.9% of the resource), and detailed routing with no violation. The final
stage sized up 87 drivers and buffered 16, then ``repair_design`` inserted 5 buffers, setup repair
resized 22 cells, and hold repair inserted 56 buffers. The last-fix stage sized up 6 drivers and
inserted 75 hold buffers, and routed 3,390 nets again. It then found no slew or capacitance
violation on a fresh extraction.

The final stage ran twice, because a change of ``flow/flow.mk`` added ``flow/upsize.tcl`` to its
inputs after the first run had started. Its second run gave the same figures to the last digit.

Sign-off
========

The full run (``make signoff``, output ``build/signoff-final``) gave::

   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row tbs:electrical: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row tbs:drc: remove the row
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.53994 ns (at most 0.5),
             u_frame_ctrl.done_overflow[8]$_DFF_PN0_/CLK at 2.781, mean 3.321;
             2 of 2523 port registers over

Every other check passed. The electrical and DRC checks failed only because their pending rows
were still listed. Worst setup was +0.190 ns (func, slow) and worst hold +0.088 ns (fast), the
highest clock-pin slew 127.9 ps at the typical corner, DRC (main rules) and LVS clean.

The two port registers were ``u_frame_ctrl.done_overflow[8]``, the last flop of scan chain 6,
which drives ``scan_out[6]`` from a short gated branch and was 0.59 ns early by the flow's
timer, and ``u_event_buf.macro_capture[2].fields[14]``, a capture register of ``u_event_ram[2]``
deep in the macro's branch, 0.50 ns late. ``flow/port_skew.tcl`` was then added to the last-fix
stage. It finds the 2,523 port registers as sign-off does, buffers the clock pin of each early
one and moves each late one ahead of its leaf buffer, to within 0.35 ns of the mean.

Second sign-off
===============

With ``flow/port_skew.tcl`` the last-fix stage ran again on the same final database. It found the
same 2,523 port registers, buffered ``u_frame_ctrl.done_overflow[8]`` twice (2.961 to 3.209 ns
against a mean of 3.558 ns) and moved ``u_event_buf.macro_capture[2].fields[14]`` ahead of its
leaf buffer (4.073 to 3.945 ns). Sign-off of that database (``build/signoff-final2``) gave::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: _10226_ on Metal3 at _31991_/A2
             (ratio 237.49, at most 200.00)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row tbs:clocks: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed

Every other check passed, and port skew was 0.395 ns. The antenna miss was new. The last-fix
stage had run one round of antenna repair, which inserted 17 diodes for 6 nets, and its own check
then still reported the net::

   [INFO GRT-0012] Found 6 antenna violations.
   [INFO GRT-0015] Inserted 17 diodes.
   [INFO ANT-0002] Found 1 net violations.

The detailed route after the diodes had rerouted that net. The stage now repeats repair and
detailed route up to three rounds, until the repair finds nothing.

Table 2 compares the two sign-off runs of route 5 with route 4.

.. table:: Table 2. Sign-off figures

   ================================  ===========  ==============  ==============
   Figure                            Route 4      Route 5, first  Route 5, second
   ================================  ===========  ==============  ==============
   setup, worst (ns)                 +0.059       +0.190          +0.149
   hold, worst (ns)                  +0.079       +0.088          +0.088
   slew pins over, slow corner       2            0               0
   capacitance pins over, slow       5            0               0
   clock-pin slew, typical (ps)      325          128             128
   port skew (ns, at most 0.5)       met          0.540           0.395
   antenna nets                      0            0               1
   DRC markers (main rules)          2,327        0               0
   utilization without keep-out      55.48%       52.09%          52.09%
   idle / full power                 12.2%        11.1%           11.1%
   partial / full power              27.7%        26.9%           26.9%
   ================================  ===========  ==============  ==============

Utilization and power come from the project's own checks on the same databases. The kit's extra
DRC rules were not run on route 5 (``signoff/tbs.toml``, as a release of this size does). The
plan's own idle budget of 10% is still missed, while the specification's 15% is met.

Worst paths
===========

Table 3 gives the five worst setup paths of the func mode at the slow corner from the second route 5
sign-off run (output ``build/signoff-final2``). Both tables of this section were generated by
``scripts/worst_paths.py`` from that run's path reports, which it checks against the run's slack at
every endpoint. The first sign-off run (``build/signoff-final``) had the same five setup paths, with
the branch-gate enable at +0.190 ns and the lane FIFO path at +0.240 ns, and the same hold paths but
the fifth. The last column is read from each path's report lines: the port budget, a clock-gate
enable or a recovery check where one applies, the delay cells on the path, the number of stages
after the start point, and the largest single step with its cell, load and delay.

.. table:: Table 3. Worst setup paths of route 5 (func, slow corner)

   ==================================  =====================================  ==========  ===============================================================================
   Start point                         End point                              Slack (ns)  Limited by
   ==================================  =====================================  ==========  ===============================================================================
   u_window.out_opens                  u_event_buf.u_branch_gate.u_cell/GATE  +0.149      clock-gate enable, 1 delay cell 0.66 ns, 12 stages, buf_1 at 140 fF 0.76 ns
   lane_fifo[3].u_fifo.head_entry[24]  lane_fifo[4].u_fifo.head_entry[29]/D   +0.197      23 stages, a221oi_1 at 65 fF 1.12 ns
   ev_data[186]                        lane_fifo[5].u_fifo.head_entry[29]/D   +0.222      input budget 3.50 ns, 1 delay cell 0.63 ns, 8 stages, nand3_1 at 105 fF 1.23 ns
   u_frame_ctrl.done_stored[2]         u_replay.read_next[0]/D                +0.274      6 delay cells 3.94 ns, 27 stages, buf_1 at 31 fF 0.34 ns
   lane_fifo[3].u_fifo.head_entry[28]  u_merge.grant_time[9]/D                +0.303      22 stages, nand3_1 at 82 fF 1.15 ns
   ==================================  =====================================  ==========  ===============================================================================

The worst setup path is the event buffer's branch-gate enable, from ``u_window.out_opens`` through
12 stages. Besides a hold delay cell of 0.66 ns, four of its steps take 0.64 to 0.76 ns, each a
buffer or inverter driving 104 to 229 fF, so wire is its main limit. The other four are the paths of
route 6: the merge grant at 22 and 23 stages, the event port with its 3.5 ns budget, and
``u_frame_ctrl.done_stored[2]`` with six hold delay cells of 3.94 ns in all.

Table 4 gives the five worst hold paths at the fast corner from the same second route 5 sign-off
run. For a hold path the last column gives the data delay from the launch clock pin and the skew,
which is how much later the capture clock arrives than the launch clock after pessimism removal.

.. table:: Table 4. Worst hold paths of route 5 (func, fast corner)

   =============================================  ==================================================  ==========  ============================================================
   Start point                                    End point                                           Slack (ns)  Limited by
   =============================================  ==================================================  ==========  ============================================================
   lane_fifo[1].u_fifo.entry_store[7].stored[20]  lane_fifo[1].u_fifo.entry_store[10].stored[20]/SCD  +0.088      scan hop, data 0.137 ns, skew +0.096 ns
   scan_in[7]                                     u_link_write_reset.first_stage/SCD                  +0.098      input port, min delay 0.00 ns, data 0.078 ns, skew +0.031 ns
   lane_fifo[1].u_fifo.entry_store[7].stored[13]  lane_fifo[1].u_fifo.entry_store[10].stored[13]/SCD  +0.099      scan hop, data 0.141 ns, skew +0.090 ns
   lane_fifo[1].u_fifo.entry_store[8].stored[17]  lane_fifo[1].u_fifo.entry_store[5].stored[8]/SCD    +0.099      scan hop, data 0.129 ns, skew +0.075 ns
   lane_fifo[1].u_fifo.entry_store[8].stored[7]   lane_fifo[1].u_fifo.entry_store[10].stored[18]/SCD  +0.100      scan hop, data 0.127 ns, skew +0.073 ns
   =============================================  ==================================================  ==========  ============================================================

Four are scan-chain hops inside lane FIFO 1 from a register's Q straight to the next one's SCD, and
one is the scan input of chain 7 through its port buffer. The kit's Liberty gives the SCD hold check
no condition on SCE, so sign-off times them in the func mode as well. Their data delay of 0.13 to
0.14 ns exceeds a skew of at most 0.10 ns.
