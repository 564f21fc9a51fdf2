================================================
Route 10: clock nets on Metal4 and Metal5
================================================

Route 10 is route 9's tree (the same ``4_cts.odb``) with the clock nets held to Metal4 and
Metal5 from global routing on (flow/clock_layers.tcl) and the last-fix hold margin at 0.17 ns.
It is the flow of ``49eb113``: ``make eco`` in a copy of the checkout with the tree stage taken
over from route 9, the route and final stages at four threads and the last-fix stage at eight,
then ``make signoff THREADS=8`` in the working checkout, which found every stage's inputs
unchanged. Sign-off gave::

   SIGNOFF FAIL tbs (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       21 of 24 items passed
           fail excepted_endpoints: 14924, recorded as 14922 (within 0.02)
           fail power_mw: 21.07, recorded as 22.846 (within 0.457)
           fail setup_slack_ns: 0.41874, recorded as 0.0971 (within 0.174)

The record still holds route 8's figures, so it fails on the gains and on two more excepted
endpoints (14,924 against 14,922), which were not traced. Every other check passed.
The own checks passed::

   PASS  check-scan  check-xcheck  check-power  check-gating  check-isolation  check-layout
   latency slow: clk registers earliest 2.833 ns, latest 3.131 ns, limit 3.3 ns
   latency typ:  clk registers earliest 1.763 ns, latest 1.960 ns, limit 2.10 ns
   latency fast: clk registers earliest 1.155 ns, latest 1.324 ns, limit 1.40 ns

1. Global routes
================

Held to the upper layers, the same tree read 0.25 ns earlier on global routes before any edit
(3.257 against 3.507 ns for the latest register, mid arrival, slow corner, a scratch global route
of route 9's ``4_cts.odb`` with and without ``-clock Metal4-Metal5``). The balancing on global
routes then started from a latest register of 3.432 ns (late arrival) instead of 3.890 ns, trimmed
it to 3.110 ns and balanced the rest to it, with the latest at 3.136 ns. Global routing had no overflow
either way, and the layers took 7,200 and 1,700 more units of Metal5 and Metal4 demand.

2. Figures
==========

Table 1 sets route 10 beside route 8 (release 1.1) and route 9, with the targets of release 1.2.
Power is ``check-power`` at the typical corner on the routed SPEF with the three bench runs, and
the Clock group is split with scripts/clock_power.py. Hold cells are counted by
scripts/hold_census.tcl on sign-off's fast extraction.

.. table:: Table 1. Route 10 against route 8 and route 9

   =========================================  ======================  ======================  ======================  ===============
   Figure                                     Route 8 (release 1.1)   Route 9                 Route 10                Target
   =========================================  ======================  ======================  ======================  ===============
   latest / earliest clk register, slow (ns)  4.120 / 3.766           3.271 / 2.906           3.131 / 2.833           at most 3.3
   clk spread, slow / typ / fast (ns)         0.354 / 0.283 / 0.248   0.364 / 0.258 / 0.199   0.297 / 0.196 / 0.169   at most 0.5
   setup, func, slow corner (ns)              +0.097                  +0.479                  +0.419                  at least +0.30
   worst clock-gate enable, slow (ns)         +0.097                  +0.510                  +0.655                  at least +0.50
   hold, fast corner (ns)                     +0.042                  +0.082                  +0.100                  at least +0.088
   clock-pin slew, typical (ps)               87                      103                     116                     at most 150
   port skew (ns)                             0.149                   0.214                   0.129                   at most 0.5
   Clock group, idle (mW)                     1.775                   0.921                   0.914                   at most 1.2
   Clock group, full (mW)                     11.073                  9.149                   9.078                   at most 10.0
   always-running tree (mW)                   1.669                   0.824                   0.820                   about 1.09
   cells, idle / partial / full (mW)          1.970 / 5.634 / 22.280  1.122 / 4.486 / 20.361  1.117 / 4.480 / 20.325
   idle / full, partial / full                8.8%, 25.3%             5.5%, 22.0%             5.5%, 22.0%             10%, 40%
   cell area (um2)                            823,489                 817,870                 834,934
   hold cells (count, um2)                    1,884, 30,756           1,502, 24,527           2,592, 42,326
   clock buffers                              3,463                   --                      3,625 and 205 delay
   clock nets with the spacing rule           0 of 3,505              1,055 of 4,108          950 of 4,030
   static IR drop                             0.064%                  0.052%                  0.051%
   =========================================  ======================  ======================  ======================  ===============

Every target of release 1.2 that a working run can show is met on route 10. The kit's extra DRC
rules have not been run on it (section 5).

The hold margin of 0.17 ns put 1,254 hold cells into the last fix, 1,624 of the 2,592 on scan
hops, and cost 17,000 um2 against route 9. Sign-off read hold +0.100 ns. The margin covers the
0.032 ns by which sign-off, reading another revision of the cell Liberty, read hold below the
flow on route 9 (doc/plan.rst, section 3.6). Setup fell from +0.479 to +0.419 ns with it.

3. Where the latency goes
=========================

Tables 2 to 4 are written by ``make clock-latency`` on route 10's last-fix extraction at the slow
corner (``6_1_eco_after_slow.spef``, as ``check-layout`` reads it), in the form of
runs/latency-1.rst.

.. table:: Table 2. Branch gates of route 10: clock at the gate and the stages above it (ns)

   =================================  =====  =====  =============================  ==========================  ===========================
   Branch gate                        CLK    GCLK   Stages above (after the root)  Delay and balancing stages  CLK without them (estimate)
   =================================  =====  =====  =============================  ==========================  ===========================
   u_cmd_cdc.u_read_pointer_gate      0.931  1.078  3 tree, 1 repeater             0.000                       0.931                      
   u_cmd_decode.u_branch_gate         0.931  1.083  3 tree, 1 repeater             0.000                       0.931                      
   u_cmd_cdc.u_running_gate           0.931  1.085  3 tree, 1 repeater             0.000                       0.931                      
   lane_fifo[3].u_fifo.u_branch_gate  0.970  1.144  3 tree, 1 repeater             0.000                       0.970                      
   lane_fifo[4].u_fifo.u_branch_gate  0.971  1.141  3 tree, 1 repeater             0.000                       0.971                      
   lane_fifo[5].u_fifo.u_branch_gate  0.974  1.143  3 tree, 1 repeater             0.000                       0.974                      
   lane_fifo[2].u_fifo.u_branch_gate  1.000  1.172  3 tree, 1 repeater             0.000                       1.000                      
   u_hist.bank_path[1].u_bank_gate    1.007  1.191  3 tree, 1 repeater             0.000                       1.007                      
   u_frame_ctrl.u_branch_gate         1.041  1.237  3 tree, 1 repeater             0.000                       1.041                      
   u_search.u_branch_gate             1.063  1.271  3 tree, 1 repeater             0.000                       1.063                      
   u_merge.u_branch_gate              1.064  1.268  3 tree, 1 repeater             0.000                       1.064                      
   u_window.u_branch_gate             1.074  1.295  3 tree, 1 repeater             0.000                       1.074                      
   lane_fifo[1].u_fifo.u_branch_gate  1.075  1.276  3 tree, 1 repeater             0.000                       1.075                      
   u_config.u_branch_gate             1.075  1.297  3 tree, 1 repeater             0.000                       1.075                      
   lane_fifo[0].u_fifo.u_branch_gate  1.095  1.306  3 tree, 1 repeater             0.000                       1.095                      
   u_hist.bank_path[0].u_bank_gate    1.138  1.365  3 tree, 1 repeater             0.000                       1.138                      
   u_downlink.u_branch_gate           1.148  1.387  3 tree, 1 repeater             0.000                       1.148                      
   u_replay.u_branch_gate             1.158  1.405  3 tree, 1 repeater             0.000                       1.158                      
   u_event_buf.u_branch_gate          1.164  1.414  3 tree, 1 repeater             0.000                       1.164                      
   u_band.u_branch_gate               1.170  1.404  3 tree, 1 repeater             0.000                       1.170                      
   =================================  =====  =====  =============================  ==========================  ===========================

No delay buffer lies above any branch gate, and the gates are clocked between 0.93 and 1.17 ns,
on the natural arrivals of the trunk.

.. table:: Table 3. Path of the latest register of route 10

   ===============================================  =============  ========  ==============  ==========  ==========  =====  =============
   Stage                                            Cell           Kind      Level           Input (ns)  Delay (ns)  Loads  Net HPWL (um)
   ===============================================  =============  ========  ==============  ==========  ==========  =====  =============
   clkbuf_0_clk                                     buf_8          tree      root            0.114       0.190       2      324          
   clkbuf_1_1_0_clk                                 buf_8          repeater  always-running  0.303       0.166       1      406          
   clkbuf_1_1_1_clk                                 buf_8          tree      always-running  0.470       0.155       2      376          
   clkbuf_2_3_0_clk                                 buf_8          tree      always-running  0.625       0.169       2      565          
   clkbuf_3_7_0_clk                                 buf_8          tree      always-running  0.795       0.376       6      1082         
   u_band.u_branch_gate.u_cell                      slgcp_1        gate      branch gate     1.170       0.234       1      5            
   clock_balance_6114147                            dlygate4sd1_1  balance   branch tree     1.404       0.203       1      10           
   clock_balance_3314119                            dlygate4sd1_1  balance   branch tree     1.607       0.206       1      4            
   clock_balance_014086                             buf_4          balance   branch tree     1.813       0.136       1      12           
   clkbuf_0_u_band.band_row[0].u_row_gate.clk       buf_8          tree      branch tree     1.949       0.154       2      367          
   clkbuf_1_1__f_u_band.band_row[0].u_row_gate.clk  buf_8          tree      branch tree     2.103       0.184       6      238          
   u_band.band_row[0].u_row_gate.u_cell             slgcp_1        gate      leaf gate       2.287       0.202       1      24           
   clkbuf_0_u_band.band_row[0].row_clk              buf_8          tree      leaf tree       2.489       0.172       2      297          
   cts_split_fanout_4214046                         buf_8          split     leaf tree       2.660       0.188       8      333          
   eco_clock_balance_618926                         buf_2          eco       leaf tree       2.849       0.159       1      15           
   clkbuf_4_2_0_u_band.band_row[0].row_clk          buf_8          tree      leaf tree       3.007       0.123       4      99           
   (clock pin)                                                               pin             3.131                                       
   ===============================================  =============  ========  ==============  ==========  ==========  =====  =============

The latest register, ``u_band.band_row[0].stored_first[30]``, reaches its branch gate at 1.17 ns
over a trunk of five buffers, passes three balancing stages (0.55 ns), the band row's gate, and
a leaf tree of two levels with a split buffer and one more balancing stage (0.16 ns). Without its
balancing stages it would arrive at about 2.4 ns. The
latest register without any such stage, ``u_event_buf.last_read[2]``, would arrive at about
2.94 ns, against 3.16 ns in release 1.1.

.. table:: Table 4. Mean delay from the branch gate's output to the clock pin, 7,199 gated registers of route 10 (ns)

   ========  =====
   Kind      Delay
   ========  =====
   tree      0.669
   repeater  0.003
   split     0.084
   balance   0.619
   grt       0.124
   eco       0.079
   other     0.000
   gate      0.158
   total     1.736
   ========  =====

Below a branch gate the balancing stages of the three passes now take 0.82 ns on average, and the
tree builder adds no delay buffer there either.

4. Worst paths
==============

Tables 5 and 6 are written by ``python3 scripts/worst_paths.py build/signoff --name "route 10"``
and Table 7 by ``make gate-paths``.

.. table:: Table 5. Worst setup paths of route 10 (func, slow corner)

   ==================================  ====================================  ==========  ====================================
   Start point                         End point                             Slack (ns)  Limited by
   ==================================  ====================================  ==========  ====================================
   lane_fifo[2].u_fifo.head_entry[22]  lane_fifo[4].u_fifo.head_entry[29]/D  +0.419      24 stages, a221oi_1 at 72 fF 1.21 ns
   lane_fifo[2].u_fifo.head_entry[22]  lane_fifo[4].u_fifo.head_entry[0]/D   +0.484      25 stages, a221oi_1 at 72 fF 1.21 ns
   lane_fifo[2].u_fifo.head_entry[22]  lane_fifo[4].u_fifo.head_entry[11]/D  +0.499      25 stages, a221oi_1 at 72 fF 1.21 ns
   lane_fifo[2].u_fifo.head_entry[22]  lane_fifo[4].u_fifo.head_entry[8]/D   +0.499      25 stages, a221oi_1 at 72 fF 1.21 ns
   lane_fifo[2].u_fifo.head_entry[22]  lane_fifo[4].u_fifo.head_entry[9]/D   +0.529      25 stages, a221oi_1 at 72 fF 1.21 ns
   ==================================  ====================================  ==========  ====================================

.. table:: Table 6. Worst hold paths of route 10 (func, fast corner)

   =======================  ==============================  ==========  =======================================
   Start point              End point                       Slack (ns)  Limited by
   =======================  ==============================  ==========  =======================================
   u_config.frame_k[6]      u_config.search_k[6]/D          +0.100      data 0.135 ns, skew +0.081 ns
   u_config.frame_guard[0]  u_config.search_guard[2]/SCD    +0.101      scan hop, data 0.131 ns, skew +0.075 ns
   u_config.frame_k[27]     u_config.search_k[27]/D         +0.102      data 0.138 ns, skew +0.084 ns
   u_replay.test_beam[2]    u_search.threshold_beam[2]/SCD  +0.103      scan hop, data 0.194 ns, skew +0.151 ns
   u_config.frame_k[28]     u_config.search_k[28]/D         +0.103      data 0.138 ns, skew +0.083 ns
   =======================  ==============================  ==========  =======================================

.. table:: Table 7. Worst clock-gate enable paths of route 10 (func, slow corner)

   =========================  ==========================================================  ==========  ==================================================================================
   Start point                End point                                                   Slack (ns)  Limited by
   =========================  ==========================================================  ==========  ==================================================================================
   u_merge.frame_close        u_replay.u_branch_gate.u_cell/GATE                          +0.655      14 stages, nand4_1 at 56 fF 1.00 ns, clock 3.130 ns at launch, 1.100 ns at capture
   u_window.out_closes        u_window.u_branch_gate.u_cell/GATE                          +1.050      14 stages, nand3_1 at 60 fF 0.76 ns, clock 3.162 ns at launch, 1.020 ns at capture
   u_config.frame_timeout[0]  u_frame_ctrl.u_branch_gate.u_cell/GATE                      +1.088      20 stages, nand4_1 at 41 fF 0.70 ns, clock 3.191 ns at launch, 0.989 ns at capture
   u_window.out_closes        u_event_buf.u_branch_gate.u_cell/GATE                       +1.257      13 stages, nand4_1 at 40 fF 0.74 ns, clock 3.162 ns at launch, 1.106 ns at capture
   ev_valid[4]                lane_fifo[4].u_fifo.entry_gate[9].u_entry_gate.u_cell/GATE  +1.356      input budget 3.50 ns, 6 stages, nor2b_1 at 55 fF 0.65 ns, 2.201 ns at capture
   =========================  ==========================================================  ==========  ==================================================================================

The worst setup path runs from lane FIFO 2's head register through the merge unit's grant logic
into lane FIFO 4, with an ``sg13g2_a221oi_1`` driving 72 fF in 1.21 ns, and the worst gate enable
is the replay gate's at +0.655 ns, with its launching clock at 3.13 ns and the gate's at 1.10 ns.
The worst hold paths are registers of ``u_config`` whose capture clock is 0.08 ns late.

5. Pictures
===========

runs/route-10.png shows the registers by unit (``make picture``) and runs/route-10-clock.png the
clock tree by part with the branch and leaf gates (``make clock-picture``), both from route 10's
last-fix database. The always-running tree holds 99 buffers on 13.3 mm of routed wire, the tree
between branch and leaf gates 854 buffers on 58.0 mm, and the leaf trees 2,815 on 274.3 mm.

6. Rebuild at eight threads
===========================

The flow of ``49eb113`` was then built again in a fresh clone from an empty build folder with
``make eco`` at the pinned eight threads (route 11). Every stage's database equalled route 10's,
the route and final stages included, which route 10 had run at four threads. Table 8 gives the
digests.

.. table:: Table 8. Databases of route 10 and the eight-thread rebuild (MD5)

   ===========================  ============  ============
   Database                     Route 10      Rebuild
   ===========================  ============  ============
   ``base/4_cts.odb``           ``6f8464b6``  ``6f8464b6``
   ``base/5_1_grt.odb``         ``36b56acb``  ``36b56acb``
   ``base/5_route.odb``         ``fab4894b``  ``fab4894b``
   ``base/6_final.odb``         ``7395f5c9``  ``7395f5c9``
   ``base-eco/6_final.odb``     ``8843df59``  ``8843df59``
   ===========================  ============  ============

In the working checkout, on the rebuild's database, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` then gave::

   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tbs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with every own check passing and the same figures as route 10. runs/signoff.csv holds them.

7. Not done
===========

The kit's extra DRC rules were run on route 10's GDS, whose database equals the rebuild's, with
``signoff run --only drc -j 4`` from the same scratch configuration as release 1.1's (section 6
of runs/release-1.1.rst). Every deck that finished drew no marker: the main rules after 28 to 32
minutes, LU.a, LU.d and LU.d1 after 14 to 23, the metal, fill and slot rules after 22, and the
front-end deck of 194 rules after 92. The deck of LU.c and LU.c1, which took 198 minutes on
release 1.1, had not finished when the run was stopped after 94 minutes, so those two rules are
unchecked on this database and the run gave no verdict.

All the decks, LU.c and LU.c1 included, later ran to the end on the rebuild's final database,
which equals route 10's and the release's, and drew no marker (runs/release-1.2.rst, section 7).
