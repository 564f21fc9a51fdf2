=================================================
Hold-1: where release 1.2's hold cells come from
=================================================

Release 1.2 (route 10, ``9ab3876``) carries 2,592 hold cells, one for every 2.8 flops. This record
takes its routed database apart before any fix: the cells by the stage that placed them, by path
class and by master, the delay that they give against what their paths need, the clock sharing of
the scan hops, the step at which the last fix loses its margin, and the two excepted endpoints
that sign-off counts beyond release 1.1. Every figure is timed with the cell Liberty that the
project now reads throughout, the flow platform's revision 0.1.3 named in flow/libs.mk (doc/plan.rst,
section 3.7), and route 10's own rows are measured again with it as the baseline of release 1.3.
The last section gives the first build of release 1.3, which changes the library alone.

1. Runs
=======

Every run reads route 10's build folder, written ``R`` below, whose databases equal the release
run's (``4_cts.odb`` ``6f8464b6``, ``5_1_grt.odb`` ``36b56acb``, ``base-eco/6_final.odb``
``8843df59``, ``3_place.odb`` ``b8eceff5``), from a checkout at ``1a2ccaa`` or later, at two
threads. ``B=$R/flow/results/ihp-sg13g2/tbs`` and ``E=$B/base-eco``::

   make report-func ODB=$B/base/4_cts.odb                                           # 53 s
   make tree-figures TREE_ODB=$B/base/4_cts.odb                                     # 19 s
   make report-func ODB=$B/base/5_1_grt.odb                                         # 53 s
   make tree-figures TREE_ODB=$B/base/5_1_grt.odb                                   # 24 s
   make report-func ODB=$E/6_final.odb SPEF=$E/6_1_eco_after.spef                   # 121 s
   FINAL="ODB=$E/6_final.odb NETLIST=$E/6_final.v SPEF=$E/6_final.spef CHECKS_RESULTS=$E \
          CLOCK_SPEF_SLOW=$E/6_1_eco_after_slow.spef CLOCK_SPEF_FAST=$E/6_1_eco_after_fast.spef"
   make check-layout $FINAL                                                         # 99 s
   make clock-latency $FINAL LATENCY_TREE=$B/base/4_cts.odb                         # 28 s
   make gate-paths PATHS_RUN=$R/signoff                                             # 18 s
   make check-power $FINAL                                                          # 231 s
   make tree-figures TREE_ODB=$E/6_final.odb TREE_SPEF=$E/6_final.spef              # 45 s
   make hold-census HOLD_ODB=$E/6_final.odb HOLD_STAGES=$B/base \
     HOLD_SPEF=$R/signoff/parasitics/fast_1p32V_m40C.spef                           # 225 s
   make hold-census ... HOLD_TARGET_NS=0.17                                         # Table 11
   make hold-census ... HOLD_MODE=shift                                             # section 11
   signoff run signoff/tbs.toml --early $B/base/3_place.odb --out build/signoff-early-r10 -j 2
   signoff run signoff/tbs.toml --early $E/6_final.odb --out build/signoff-early-r10-final -j 2

``make report-func`` and ``make tree-figures`` time the tree-stage and global-route databases on
placement estimates, since no target loads global-route parasitics. The hold census times the
routed database as sign-off does, in the ``func`` mode with ``scan_en`` and ``test_mode`` held low,
on sign-off's fast extraction. The gap of section 8 comes from the last-fix stage run again on
route 10's final-stage database (section 8 gives its command).

2. Route 10 on the chosen cell Liberty
======================================

Route 10's rows were measured again with the files of flow/libs.mk. The published column gives release 1.2's figures, taken with revision 0.1.4 except where marked 0.1.3.

2.1 Tree stage
--------------

Table 1 gives the tree stage (``base/4_cts.odb``) on placement estimates. The published column
is the route 9 row of runs/route-9.rst, Table 1, taken on the same tree (the stage's 1,115 hold
buffers, registers at 3.16 to 3.36 ns). ``make report-func`` reads the parasitics ahead of the
constraints, as sign-off does, and ``make tree-figures`` reads them after.

.. table:: Table 1. Tree stage of route 10, placement estimates

   ===========================================  ==================  ======================  ===================
   Figure                                       Published (0.1.4)   Measured again (0.1.3)  Source
   ===========================================  ==================  ======================  ===================
   latest / earliest clk register, slow (ns)    3.36 / 3.16         3.357 / 3.161           ``tree-figures``
   mean clk register, slow (ns)                 --                  3.228                   ``tree-figures``
   latest clk register, typ / fast (ns)         --                  2.248 / 1.671           ``tree-figures``
   clk spread, slow / typ / fast (ns)           0.196 / -- / --     0.197 / 0.174 / 0.218   ``tree-figures``
   clock-pin slew, typical (ns)                 0.148               0.147                   ``tree-figures``
   setup, func, slow (ns)                       +0.227              +0.474                  ``tree-figures``
   setup, func, slow (ns)                       --                  +0.474                  ``report-func``
   hold, func, fast (ns)                        --                  +0.091                  ``report-func``
   setup, flow's mode, slow (ns)                --                  +0.060                  ``report-func``
   hold, flow's mode, fast (ns)                 --                  +0.091                  ``report-func``
   hold buffers of the tree stage               1,115               1,115                   stage log
   ===========================================  ==================  ======================  ===================

The worst func path at the tree stage is the enable of ``u_frame_ctrl.u_branch_gate`` from
``u_config.frame_timeout[0]`` (+0.474 ns), and in the flow's own mode ``scan_en`` to the ``SCE``
pin of ``u_window.u_branch_gate`` (+0.060 ns). The stage's own log, on the kit's Liberty in the
flow's mode, closed at ``worst slack max 0.00`` and ``min 0.06``. Arrivals, spread and slew agree
with the published row to its rounding. Setup does not: the published +0.227 ns lies 0.247 ns
below the figure read now, more than the 0.077 ns by which the two revisions differ on a gate
enable, and its path was not recorded, so the cause of that difference is not known.

2.2 Global routes
-----------------

Table 2 gives the global-route database (``base/5_1_grt.odb``). Neither ``report-func`` nor
``tree-figures`` can read global-route parasitics, so both time this database on placement
estimates. The published figures are the global-route balancing's own readings on global-route
parasitics (flow/grt_balance.tcl in the stage log, runs/route-10.rst, section 1), which are not
the same measurement.

.. table:: Table 2. Global routes of route 10

   ===========================================  ==========================  ======================  ===================
   Figure                                       Published (0.1.4)           Measured again (0.1.3)  Source
   ===========================================  ==========================  ======================  ===================
   latest / earliest clk register, slow (ns)    3.136 / -- (GRT, late)      3.446 / 2.956           ``tree-figures``
   mean clk register, slow (ns)                 --                          3.113                   ``tree-figures``
   latest clk register, typ / fast (ns)         --                          2.379 / 1.756           ``tree-figures``
   clk spread, slow / typ / fast (ns)           --                          0.489 / 0.443 / 0.395   ``tree-figures``
   clock-pin slew, typical (ns)                 --                          0.147                   ``tree-figures``
   setup, func, slow (ns)                       --                          +0.535                  ``report-func``
   hold, func, fast (ns)                        --                          +0.018                  ``report-func``
   setup, flow's mode, slow (ns)                0.27 (GRT, stage log)       +0.193                  ``report-func``
   hold, flow's mode, fast (ns)                 0.08 (GRT, stage log)       +0.017                  ``report-func``
   ===========================================  ==========================  ======================  ===================

On placement estimates the latest register reads 0.31 ns later than the balancing saw it on
global-route parasitics, and hold reads +0.018 ns where the stage repaired it to 0.08 ns. The worst path in the flow's own mode ends at the input of an antenna diode,
``test_mode`` to ``ANTENNA_37/A`` (section 9). A global-route row on global-route parasitics with
revision 0.1.3 needs a target that loads the routing guides first, which the project does not
have.

2.3 Routed, signed-off database
-------------------------------

Table 3 gives the last-fix database (``base-eco/6_final.odb``) with its extraction, as
``make signoff`` passes them to the own checks: ``6_1_eco_after_slow.spef`` and
``6_1_eco_after_fast.spef`` for the slow and fast corners and ``6_final.spef`` for the typical one.
The published figures marked 0.1.3 were already taken with that revision, the others with
revision 0.1.4.

.. table:: Table 3. Routed database of route 10

   ============================================  =====================  ======================  ===================
   Figure                                        Published              Measured again (0.1.3)  Source
   ============================================  =====================  ======================  ===================
   latest / earliest clk register, slow (ns)     3.131 / 2.833          3.130 / 2.833           ``check-layout``
   latest / earliest clk register, typ (ns)      1.960 / 1.763          1.959 / 1.763           ``check-layout``
   latest / earliest clk register, fast (ns)     1.324 / 1.155          1.325 / 1.155           ``check-layout``
   mean clk register, slow / typ / fast (ns)     3.011 / 1.871 / 1.236  3.011 / 1.871 / 1.236   ``check-layout``
   clk spread, slow / typ / fast (ns)            0.297 / 0.196 / 0.169  0.297 / 0.196 / 0.169   ``check-layout``
   cmd_clk latest, slow / typ / fast (ns)        0.809 / 0.509 / 0.339  0.809 / 0.509 / 0.340   ``check-layout``
   clock-pin slew, typical (ps)                  116 (0.1.3)            116                     ``tree-figures``
   port skew, slow (ns)                          0.129 (0.1.3)          not measured            sign-off (clocks)
   setup, func, slow (ns)                        +0.419 (0.1.3)         +0.419                  ``report-func``
   hold, func, fast (ns)                         +0.100 (0.1.3)         +0.100                  ``report-func``
   setup / hold, flow's mode (ns)                --                     +0.214 / +0.100         ``report-func``
   worst clock-gate enable, slow (ns)            +0.655 (0.1.3)         +0.655                  ``gate-paths``
   mean delay, branch gate to clock pin (ns)     1.736                  1.736                   ``clock-latency``
   latest register's path (ns)                   3.131                  3.130                   ``clock-latency``
   clock buffers and delay cells                 3,830                  3,830                   ``tree-figures``
   standard-cell area (um2)                      834,934                834,934                 ``check-layout``
   utilization without the keep-out              51.04%                 51.04%                  ``check-layout``
   ============================================  =====================  ======================  ===================

The clock tree reads the same on both revisions to within 0.001 ns at every corner, and every
check of ``check-layout`` passed (CLOCKTREE, KEEPOUT, UTILIZATION and TOPMETAL2). ``check-layout``
measures neither clock-pin slew nor port skew, so the slew is ``make tree-figures`` at the typical
corner on ``6_final.spef`` (0.116 ns, the figure of sign-off's clocks check) and the port skew stays
sign-off's. The tables of ``make clock-latency`` equal runs/route-10.rst, Tables 2 to 4, to within
0.001 ns, and the worst-path tables of
``make gate-paths`` equal Tables 5 to 7 there. The cell area is the sum of the database's cell
outlines, which the Liberty does not enter. The flow's own mode reads setup +0.214 ns on
``scan_en`` to ``ANTENNA_84/A``, another antenna diode (section 9).

2.4 Power
---------

Table 4 gives ``check-power`` at the typical corner on ``6_final.spef`` with the activity of the
three bench runs, in the form of the hand-off file ``tbs_power.csv``: each group without its
leakage, and the leakage of every group in a row of its own. The last three rows are
scripts/clock_power.py on the same activity with propagated clocks.

.. table:: Table 4. Power of route 10, typical corner (mW)

   =============================================  ======================  ======================
   Figure                                         Published (0.1.4)       Measured again (0.1.3)
   =============================================  ======================  ======================
   Clock group, idle / partial / full             0.919 / 2.289 / 9.143   0.911 / 2.263 / 9.027
   Sequential, idle / partial / full              0.186 / 1.571 / 7.832   0.186 / 1.569 / 7.820
   Combinational, idle / partial / full           0.000 / 0.608 / 3.337   0.000 / 0.593 / 3.252
   Macro (estimate), idle / partial / full        0.000 / 0.415 / 5.219   0.000 / 0.416 / 5.219
   Leakage, idle / partial / full                 0.014 / 0.015 / 0.015   0.014 / 0.014 / 0.015
   Total, idle / partial / full                   1.119 / 4.898 / 25.547  1.111 / 4.855 / 25.333
   standard cells, idle / partial / full          1.117 / 4.480 / 20.325  1.108 / 4.437 / 20.111
   idle / full, partial / full (standard cells)   5.5%, 22.0%             5.5%, 22.1%
   Clock group by part, idle / partial / full     0.914 / -- / 9.078      0.906 / 2.249 / 8.963
   always-running tree, idle                      0.820                   0.812
   tree between branch and leaf gates, full       --                      4.750
   =============================================  ======================  ======================

On revision 0.1.3 total power at full load is 25.333 mW, 0.214 mW below the published figure,
and the standard cells 20.111 mW. Nearly all of the difference lies in the Clock group (0.116 mW)
and the combinational cells (0.085 mW). The ratios are unchanged to within 0.1%. Sign-off's own
power figure (21.070 mW, already on revision 0.1.3) does not change.

3. Totals
=========

The terms of the tables are defined in Table 5.

.. table:: Table 5. Terms of the census

   ==================  ==========================================================================
   Term                Definition
   ==================  ==========================================================================
   hold cell           an instance named ``hold*`` or of a ``sg13g2_dlygate*`` master that drives
                       no clock net (205 delay cells on clock nets are left out)
   path                the worst hold path through a cell. Cells are taken in order of their own
                       worst slack, and each path is charged with the cells on it not yet charged.
   stage               the first stage database that holds an instance of the cell's name driving
                       the same net, provided every later one holds it too. A cell that no stage
                       database holds came with the last fix. A cell whose name drops out and
                       comes back, or drives another net, is undecided.
   delay               arrival at the cell's output less arrival at its input on its path
   given               the delay of the cells charged to a path
   surplus             the path's hold slack less the target of +0.088 ns
   needed              given less surplus, at least zero, which is what the path's cells must
                       still give for the path to sit at the target, everything else unchanged
   spare               cells of a path that can each be taken out, smallest delay first, while
                       the rest still give the needed delay
   launch, capture     early arrival at the launching clock pin (for an input port, at the SDC's
                       reference register) and late arrival at the capturing one
   net skew            capture less launch less the pessimism removed, which is the spread of late
                       and early arrival at the nearest cell common to both clock paths
   leaf net            both registers on one clock net
   leaf gate           two clock nets below the same nearest clock gate (``sg13g2_slgcp_1``)
   branch gate         two different nearest gates below a common clock gate upstream
   nothing             no clock gate in common
   ==================  ==========================================================================

Table 6 sets the census against the figures of release 1.2's records (runs/release-1.2.rst, Table
1 and section 3; runs/eco-2.rst, Table 1).

.. table:: Table 6. Route 10 totals against the release 1.2 records

   ==========================================  ==================  ===================================
   Figure                                      Release 1.2 record  This census
   ==========================================  ==================  ===================================
   hold cells                                  2,592               2,592
   hold cell area (um2)                        42,326              42,326.3
   hold cells on scan hops                     1,624               1,624
   hold cells placed before the last fix       1,358               1,358 in ``6_final.odb``, 1,338 kept
   hold cells taken out, inserted by last fix  20, 1,254           20, 1,254
   worst hold, fast corner (ns)                +0.100              +0.100 (+0.0996)
   ==========================================  ==================  ===================================

The totals agree. The 1,358 cells of the release records are the hold cells in the final stage's
database, before the last fix. The last fix's hold recovery took 20 of them out, so 1,338 remain
in the routed database, and 1,338 + 1,254 = 2,592. The record's count was made with the same
Liberty, since the flow platform's copy is the file that sign-off reads.

The script of release 1.2, run on the same inputs, gives the same classes to the cell (1,624,
449, 302, 182, 32, 2 and 1). Nine macro-input cells now sit on another path of the same class,
because the old script charged every cell on the first path that it timed, and a cell now goes
to its own worst path. A cell's delay now leaves out the wire into the cell, which changes it by
0.0005 ns on average and 0.009 ns at most.

The hold cells were numbered in the order of the stages (``hold17089`` to ``hold18203`` at the
tree stage, ``hold18222`` to ``hold18896`` on global routes, ``hold18903`` to ``hold18919`` in the
final stage, ``hold19135`` to ``hold20388`` in the last fix), and every cell found in a stage
database drives the net of the same name there. No stage is undecided.

4. Stage and class
==================

Table 7 gives the hold cells by the stage that placed them and by the class of their path, as
count and area (um2). The detailed route added no hold cell, so the two global-route databases
hold the same 1,341.

.. table:: Table 7. Hold cells by stage and class, count (um2)

   ======================  ==============  ============  ========  ==============  ==============
   Class                   Tree            Global route  Final     Last fix        Total
   ======================  ==============  ============  ========  ==============  ==============
   scan hop                450 (7,348)     150 (2,449)   9 (147)   1,015 (16,575)  1,624 (26,519)
   register to register    204 (3,331)     47 (767)      2 (33)    196 (3,201)     449 (7,332)
   macro input             256 (4,180)     11 (180)      6 (98)    29 (474)        302 (4,932)
   ``ev_data/ev_valid``    162 (2,645)     17 (278)      0         3 (49)          182 (2,972)
   ``cmd_data/cmd_valid``  22 (359)        0             0         10 (163)        32 (523)
   ``scan_in``             1 (16)          0             0         1 (16)          2 (33)
   other                   1 (16)          0             0         0               1 (16)
   total                   1,096 (17,897)  225 (3,674)   17 (278)  1,254 (20,477)  2,592 (42,326)
   ======================  ==============  ============  ========  ==============  ==============

The one cell of class other lies on ``dl_ready``. Every hold cell is an ``sg13g2_dlygate4sd3_1``
(16.33 um2), whose delay on its path is 0.231 to 0.441 ns, 0.250 ns on average, so the table by
master has one row a class, equal to the totals of Table 7.

Table 8 gives the stage databases and how many of their hold cells the routed database keeps.

.. table:: Table 8. Stage databases

   ================  ===============  ==========  =====
   Stage             Database         Hold cells  Kept
   ================  ===============  ==========  =====
   tree              ``4_cts.odb``    1,115       1,096
   global route      ``5_1_grt.odb``  1,341       1,321
   global route      ``5_route.odb``  1,341       1,321
   final             ``6_final.odb``  1,358       1,338
   ================  ===============  ==========  =====

5. Delay given and needed
=========================

Table 9 sets, for each class, the delay that the cells give against what their paths need at
the target of +0.088 ns, with the cells split by the surplus of their path.

.. table:: Table 9. Delay given and needed by class, target +0.088 ns (ns)

   ======================  =====  =====  ======  ======  =======  =====  =====  ==========  =====
   Class                   Cells  Paths  Given   Needed  Surplus  Spare  <0.05  0.05-0.15   >0.15
   ======================  =====  =====  ======  ======  =======  =====  =====  ==========  =====
   scan hop                1,624  1,624  406.08  7.18    441.60   1,288  0      1           1,623
   register to register    449    449    111.17  2.12    121.10   325    0      0           449
   macro input             302    236    77.76   37.27   43.72    51     3      109         190
   ``ev_data/ev_valid``    182    182    45.04   7.11    39.12    27     0      7           175
   ``cmd_data/cmd_valid``  32     32     8.07    0.20    7.93     12     0      0           32
   ``scan_in``             2      2      0.47    0.01    0.53     1      0      0           2
   other                   1      1      0.23    0.00    0.29     1      0      0           1
   total                   2,592  2,526  648.82  53.89   654.29   1,705  3      117         2,472
   ======================  =====  =====  ======  ======  =======  =====  =====  ==========  =====

On sign-off's reading, 1,705 of the 2,592 cells are spare: each could be taken out of its path
and the path would still hold +0.088 ns. Their paths need 53.9 ns of the 648.8 ns that the cells
give. The scan hops need 7.2 ns of 406.1 ns, about 4 ps a hop, and every hop with a cell but one
has more than 0.15 ns of surplus. The macro inputs are the only class whose cells are mostly
needed (37.3 of 77.8 ns), on 236 paths with up to three cells each, and they hold the three
cells whose paths lie within 0.05 ns of the target.

Table 10 splits the spare cells by the stage that placed them.

.. table:: Table 10. Spare cells by stage and class, target +0.088 ns

   ======================  ====  ============  =====  ========  =====
   Class                   Tree  Global route  Final  Last fix  Total
   ======================  ====  ============  =====  ========  =====
   scan hop                261   77            8      942       1,288
   register to register    123   23            2      177       325
   macro input             33    1             2      15        51
   ``ev_data/ev_valid``    12    12            0      3         27
   ``cmd_data/cmd_valid``  5     0             0      7         12
   ``scan_in``             0     0             0      1         1
   other                   1     0             0      0         1
   total                   435   113           12     1,145     1,705
   ======================  ====  ============  =====  ========  =====

The last fix placed 1,145 of the spare cells, 91% of its 1,254. Table 11 takes the same census
at the last fix's own hold margin of 0.17 ns instead of the target.

.. table:: Table 11. Needed delay (ns) and spare cells at a target of +0.088 and +0.17 ns

   ======================  =============  ============  =============  ============
   Class                   Needed, 0.088  Spare, 0.088  Needed, 0.17   Spare, 0.17
   ======================  =============  ============  =============  ============
   scan hop                7.18           1,288         98.04          23
   register to register    2.12           325           27.84          13
   macro input             37.27          51            54.55          21
   ``ev_data/ev_valid``    7.11           27            21.07          4
   ``cmd_data/cmd_valid``  0.20           12            2.76           0
   ``scan_in``             0.01           1             0.10           0
   other                   0.00           1             0.02           0
   total                   53.89          1,705         204.40         61
   ======================  =============  ============  =============  ============

At 0.17 ns only 61 cells are spare, so the cells were placed for the margin rather than for the
target. Even there a scan hop needs 0.060 ns on average (98.0 ns over 1,624 hops) from a cell
that gives 0.250 ns.

6. Clock arrivals by class
==========================

Table 12 gives the mean launch and capture arrivals of the paths that carry hold cells, with
their slack.

.. table:: Table 12. Clock arrivals of the paths with hold cells, fast corner (ns, means over paths)

   ======================  =====  ======  =======  ================  =========  ==========
   Class                   Paths  Launch  Capture  Capture - launch  Min slack  Mean slack
   ======================  =====  ======  =======  ================  =========  ==========
   scan hop                1,624  1.166   1.298    0.132             +0.234     +0.360
   register to register    449    1.151   1.283    0.132             +0.263     +0.358
   macro input             236    1.179   1.303    0.123             +0.122     +0.273
   ``ev_data/ev_valid``    182    1.174   1.313    0.138             +0.228     +0.303
   ``cmd_data/cmd_valid``  32     0.311   0.353    0.042             +0.308     +0.336
   ``scan_in``             2      0.743   0.799    0.057             +0.311     +0.350
   other                   1      1.174   1.295    0.120             +0.381     +0.381
   ======================  =====  ======  =======  ================  =========  ==========

The ``ev_data`` paths launch from the constraint's reference register at 1.174 ns and capture at
1.313 ns on average (1.280 to 1.348 ns). The 0.138 ns between them is mostly the 5% derate
on an insertion delay of about 1.24 ns, early on the launch and late on the capture. Those paths
keep +0.303 ns of hold slack on average with their cells, and need 7.1 of their 45.0 ns.

7. Scan hops
============

Table 13 groups the 7,367 scan hops (every ``SCD`` pin whose hold path starts at a register) by
the clock cells that their two registers share, with the hold cells that each group carries.
The eight other ``SCD`` pins start at ``scan_in``.

.. table:: Table 13. Scan hops by clock sharing, fast corner (ns)

   ============  =====  ==========  =====  ======  ========  ========  =============  =============  ===========  ======
   Sharing       Hops   With cells  Cells  um2     Mean c-l  Max c-l   Mean net skew  Max net skew   Net > 0.05   Worst
   ============  =====  ==========  =====  ======  ========  ========  =============  =============  ===========  ======
   leaf net      1,299  2           2      33      0.122     0.129     0.000          0.003          0            +0.168
   leaf gate     1,294  19          19     310     0.123     0.181     0.015          0.089          80           +0.115
   branch gate   3,877  966         966    15,774  0.124     0.270     0.037          0.201          885          +0.100
   nothing       897    637         637    10,402  0.112     0.216     0.083          0.177          703          +0.103
   total         7,367  1,624       1,624  26,519                                                    1,668        +0.100
   ============  =====  ==========  =====  ======  ========  ========  =============  =============  ===========  ======

Capture less launch (c-l) is about 0.12 ns on every hop, which is the derate on both sides of a
1.2 ns insertion delay. The pessimism removal takes it back for the part of the tree that the two
registers share, which leaves nothing on a leaf net. Hops whose registers share a leaf net or a
leaf gate, 2,593 of them, carry 21 hold cells. The hops across leaf gates carry 966 cells and
the hops without a gate in common 637. Of the 1,624 hops with a cell, 1,180 capture more than
0.05 ns after their launch once the pessimism is removed, against 485 of the 5,743 hops without
one.

Table 14 lists the five worst scan hops. None carries a hold cell.

.. table:: Table 14. Five worst scan hops, fast corner (ns)

   ===========================================================  ================================================================  ======  ======  =======  =====  ========  ===========
   Launch register                                              Capture pin                                                       Slack   Launch  Capture  c-l    Net skew  Sharing
   ===========================================================  ================================================================  ======  ======  =======  =====  ========  ===========
   ``u_config.frame_guard[0]$_DFF_PN1_``                        ``u_config.search_guard[2]$_DFF_PN0_/SCD``                        +0.100  1.134   1.279    0.146  0.075     branch gate
   ``u_replay.test_beam[2]$_DFF_PN0_``                          ``u_search.threshold_beam[2]$_DFFE_PN0P_/SCD``                    +0.103  1.171   1.353    0.182  0.152     nothing
   ``u_config.frame_k[15]$_DFF_PN0_``                           ``u_config.search_k[7]$_DFF_PN0_/SCD``                            +0.107  1.141   1.290    0.149  0.079     branch gate
   ``lane_fifo[2].u_fifo.entry_store[4].stored[24]$_DFF_PN0_``  ``lane_fifo[2].u_fifo.entry_store[10].stored[24]$_DFF_PN0_/SCD``  +0.111  1.177   1.334    0.157  0.064     branch gate
   ``u_config.applied_start[121]$_DFF_PN0_``                    ``u_config.search_k[20]$_DFF_PN1_/SCD``                           +0.112  1.151   1.295    0.144  0.074     branch gate
   ===========================================================  ================================================================  ======  ======  =======  =====  ========  ===========

The worst two hops carry the net skew of release 1.2's worst-path table (+0.075 and +0.151 ns
there, runs/release-1.2.rst, section 4), whose skew column removes the pessimism too.

8. The last fix's gap
=====================

At eco-2's settings the last fix repaired hold to its margin and sign-off read 0.063 to 0.084 ns
less (runs/eco-2.rst). The stage was run again at eco-2b's settings (hold margin 0.16 ns, the rest
as released, sign-off's cell Liberty) on route 10's final-stage database, with reports added after
each step and nothing else changed (``make -o final eco FLOW_CORES=4``, 3,189 s). Its database is
byte-equal to eco-2b's (MD5 ``026c3bcc``), so sign-off's figures are eco-2b's own. Table 15 gives
the worst slack at each step. Steps (a) to (c') are timed in the stage's session, in the flow's
own mode with both corners loaded, where func and shift read alike. Step (d) is each of sign-off's
modes and corners in a session of its own (flow/eco_reading.tcl).

.. table:: Table 15. Worst slack of the last fix at eco-2b's settings, step by step (ns)

   ========================================================  =============  ==========  =================
   Step                                                      Setup, slow    Hold, fast  Gate enable, slow
   ========================================================  =============  ==========  =================
   (a) after ``repair_timing -hold``, as the repair sees it  +0.286         +0.160      +0.580
   (b) after the incremental route, on the old parasitics    +0.286         +0.160      +0.580
   (c) after the fresh extraction (the stage's old report)   +0.142         +0.135      +0.568
   (c') the same session, gate uncertainty taken off         +0.293         +0.085      +0.768
   (d) sign-off's modes, one corner a session                +0.342 (func)  +0.085      +0.768
   sign-off                                                  +0.342         +0.085      +0.768
   ========================================================  =============  ==========  =================

The 0.075 ns between the margin and sign-off has two causes. The incremental route takes 0.025 ns,
between (b) and (c), because the new wires have no parasitics until the extraction. The worst path
there is a scan hop without a hold cell (``done_m[72]`` to ``frame_m[65]/SCD``) whose capture clock
runs through a balancing buffer of the same stage. The other 0.050 ns is the stage's own reading:
the 0.20 ns of extra setup uncertainty that the gate-enable repair puts on the clock gates' ``CLK``
pins is carried by the timer to every register below each gate, and a pin's uncertainty given for
setup alone leaves those registers without the SDC's 0.05 ns of hold uncertainty. The hold repair
and the stage's report therefore worked 0.05 ns short, which every run of eco-2 shows exactly
(0.127 against 0.077, 0.135 against 0.085, 0.146 against 0.096 ns). The same uncertainty makes the
stage read setup 0.20 ns below sign-off. From (c') on, the mode, the single-corner sessions and the
extraction add nothing: the stage's nominal SPEF equals sign-off's typical one but for its header.

The stage now takes the extra uncertainty off right after the setup repair, so that the hold
repair and every later report read sign-off's view, and judges its result on step (d). A second
pass repairs on the new extraction and routes again where that reading falls short of 0.093 ns of
hold (the target and 0.005 ns), of 0.30 ns of setup or of 0.50 ns on a gate enable. With the
margin then needed only for what a pass's own route takes off, the first pass repairs to 0.093 +
0.025 = about 0.12 ns, and the second to 0.10 ns, since it adds data-path cells only. Table 16
gives that stage on route 10's final-stage database (``make -o final eco FLOW_CORES=4``, 6,130 s,
then ``make -o eco signoff THREADS=4``).

.. table:: Table 16. The new last fix on route 10's final-stage database, margin 0.12 ns (ns)

   ====================================================  ======================  ======================  ======================
   Step                                                  Setup, func, slow       Hold, fast              Gate enable
   ====================================================  ======================  ======================  ======================
   pass 1: repair, routed, extracted (own session)       +0.326, +0.326, +0.317  +0.120, +0.120, +0.090  +0.780, +0.780, +0.774
   pass 1: sign-off's modes                              +0.334                  +0.090                  +0.774
   pass 2 (9 endpoints, 8 hold cells): sign-off's modes  +0.330                  +0.100                  +0.775
   sign-off, same database                               +0.330                  +0.100                  +0.775
   ====================================================  ======================  ======================  ======================

The stage's final figures agree with sign-off's to 0.001 ns, on this database and on eco-2b's.
Sign-off passed (29 checks; the lock was not compared from that copy, and ``record`` passed), and
the database carries 1,655 hold cells (27,026 um2), against 2,166 for eco-2c, the one eco-2 run
that met +0.088 ns. The first pass lost 0.030 ns in its route, and the second pass closed it.

9. Excepted endpoints beyond release 1.1
========================================

Sign-off counts an excepted endpoint once for each exception that covers it, in the first corner
of each mode. Table 17 gives the count by exception for the early run on the placed database
(``base/3_place.odb``) and for the release run on the final one.

.. table:: Table 17. Endpoints covered by each exception of constraints/tbs.sdc

   ==================================================  ===========  ==========  ============  ===========
   Exception (line)                                    func placed  func final  shift placed  shift final
   ==================================================  ===========  ==========  ============  ===========
   ``set_max_delay -from`` reset ports (113)           8            8           7,375         7,376
   ``set_false_path -hold -from`` reset ports (115)    8            8           7,375         7,376
   write pointer into its synchronizer (126, 128)      3 + 3        3 + 3       3 + 3         3 + 3
   read pointer and running flag (132, 134)            4 + 4        4 + 4       4 + 4         4 + 4
   FIFO words (138, 140)                               32 + 32      32 + 32     32 + 32       32 + 32
   total                                               94           94          14,828        14,830
   ==================================================  ===========  ==========  ============  ===========

Both extra counts are one pin, ``ANTENNA_37/A``, in the shift mode, where ``test_mode`` routes
``rst_n`` past the synchronizers to every reset pin. It is the only difference between the two
runs' lists of timed endpoints, which also explains the one more timed endpoint (46,175 against
46,174). ``ANTENNA_37`` is an ``sg13g2_antennanp`` that the antenna repair of the global-route
stage inserts (66 diodes in ``5_1_grt.log``, none in ``4_cts.odb``). It stands on
``net11677``, which ``place11678`` (an ``sg13g2_buf_8`` of placement's repair) drives to the reset
pins of ``u_event_buf.read_done[2]`` and ``u_event_buf.last_read[2]``. A diode's input has no
timing check, but ``set_max_delay`` without ``-to`` ends a path at every pin that the reset
reaches, so in the shift mode the timer reports::

   Startpoint: rst_n (input port)
   Endpoint: ANTENNA_37/A (internal path endpoint)
   Path Group: path delay
   ...  1.761   data arrival time   8.695   data required time   6.934   slack (MET)

and the false path of line 115 covers the same pin. The endpoints of ``rst_n`` and ``cmd_rst_n``
in the shift mode are 7,376: the 7,375 register reset pins and the diode. No name of the
constraints follows a flow edit here. The exception follows the reset nets, and a physical edit
that puts a pin on them adds an endpoint. Which nets get a diode depends on the routing, so the
figure moves with any route.

In the flow's own mode the free test pins have the same kind of bound without ``-to``
(constraints/tbs.sdc, line 149), and there the diodes become the worst setup endpoints: on global
routes ``test_mode`` to ``ANTENNA_37/A`` read -0.726 ns before the stage's repair (``5_1_grt.log``),
the worst of the five endpoints for which that repair upsized six cells, and on the routed database ``scan_en`` to ``ANTENNA_84/A`` is the
flow's worst path (+0.214 ns).

The fix is at the exception: the reset bound ends at the registers' reset pins, found by query, so
no diode, mux input or later buffer becomes an endpoint. The change, now in constraints/tbs.sdc
(``3994e09``), is::

   --- a/constraints/tbs.sdc
   +++ b/constraints/tbs.sdc
   @@ -108,11 +108,15 @@
    # rst_n and cmd_rst_n are asserted asynchronously and released through the
    # reset synchronizers. They have no input delay, and their paths get a bound
    # of one core period instead of a recovery check against either clock.
   +# The bound ends at the registers' reset pins, because without -to every
   +# other pin on the reset nets becomes an endpoint too, such as the input of
   +# an antenna diode that global routing adds.
    set crossing_bound 8.695
    set reset_ports [get_ports {rst_n cmd_rst_n}]
   -set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
   +set reset_pins  [all_registers -async_pins]
   +set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $reset_pins
    # The synchronizers resolve the release, so the resets have no hold check.
   -set_false_path -hold -from $reset_ports
   +set_false_path -hold -from $reset_ports -to $reset_pins

Table 18 gives sign-off's early run on both databases with the released and with the changed
constraints. With the change the figures are the same before and after routing. The two func
endpoints that it also drops are ``_37116_/A1`` (the ``sg13g2_mux2_2`` that selects ``rst_n`` for
the core reset in test) and ``_37346_/A`` (its counterpart on the link reset), where ``test_mode``
held low stops ``rst_n`` in the func mode, so a bound there times nothing. The early runs passed
``exceptions``, ``constrained`` and ``sdc`` in all four cases, and ``make check-placed`` passed
on the placed database with the changed constraints in the flow, func and shift modes
(``0 queries match nothing``).

.. table:: Table 18. Sign-off's early run, excepted and timed endpoints

   =====================  ===================  ===================
   Database               Released             Changed
   =====================  ===================  ===================
   ``base/3_place.odb``   14,922 and 46,174    14,918 and 46,172
   ``base-eco/6_final``   14,924 and 46,175    14,918 and 46,172
   =====================  ===================  ===================

The release run's own figures on ``base-eco/6_final.odb`` are 14,924 and 46,175, as the early run
reads them. runs/signoff.csv records 14,924 and 46,175, so ``record`` fails on the change until
the figures are recorded again. The flow's bound on the test pins (line 149) would need the
``SCE`` pins of the 198 clock gates beside the register pins (its 14,944 endpoints are register
data and reset pins, 198 gate ``SCE`` pins and the two diodes), and it is not part of this change.

10. Library-only build
======================

The first build of release 1.3 changes the cell Liberty alone (``1a2ccaa``): the flow, the checks
and the hand-off read flow/libs.mk, and nothing else differs from route 10. It ran as ``make eco``
at eight threads from an empty build folder (synthesis 32 s, floorplan 32 s, placement 220 s, tree
270 s, route 1,865 s, final 1,182 s, last fix 2,044 s, beside the runs of this record), then
``make -o eco signoff``, ``make hold-census`` and ``make gate-paths``. Table 19 sets it against
route 10 measured with the same files.

.. table:: Table 19. Library-only build against route 10, both on revision 0.1.3

   ==============================================  ======================  ======================
   Figure                                          Route 10                Library-only build
   ==============================================  ======================  ======================
   synthesis cells, area with macros (um2)         30,118, 1,768,700       30,116, 1,768,659
   hold cells placed by the tree stage             1,115                   741
   hold cells after global route, final stage      1,341, 1,358            965, 993
   last fix: hold cells taken out, inserted        20, 1,254               15, 731
   hold cells (um2)                                2,592 (42,326)          1,709 (27,906)
   of them on scan hops                            1,624                   926
   spare at +0.088 ns                              1,705                   885
   setup, func, slow (ns)                          +0.419                  +0.427
   hold, fast (ns)                                 +0.100                  +0.082
   worst clock-gate enable, slow (ns)              +0.655                  +0.777
   latest / earliest clk register, slow (ns)       3.130 / 2.833           3.104 / 2.818
   clk spread, slow / typ / fast (ns)              0.297 / 0.196 / 0.169   0.286 / 0.214 / 0.190
   clock-pin slew, typical (ps)                    116                     170 (2 pins over 150)
   port skew (ns)                                  0.129                   0.137
   Clock group, idle / partial / full (mW)         0.911 / 2.263 / 9.027   0.923 / 2.228 / 9.081
   total power at full load, typical (mW)          25.333                  25.326
   standard-cell area (um2)                        834,934                 817,904
   excepted, timed endpoints                       14,924, 46,175          14,922, 46,174
   sign-off verdict                                PASS                    FAIL (clocks, record)
   ==============================================  ======================  ======================

With the same RTL, constraints and settings, the flow on revision 0.1.3 placed 374 fewer hold
cells at the tree stage and 523 fewer in the last fix. Revision 0.1.4 reads each input pin's
smallest capacitance for hold, 77 to 79% of the nominal one, so every short path the flow timed
with it was faster than sign-off later read it, and the repair placed cells for paths that
sign-off finds long enough. Hold at sign-off came out 0.006 ns short of the target with the
last fix's margin of 0.17 ns unchanged, which section 8 places.

Sign-off failed on two items. ``record`` compares with release 1.2's figures, from which cell
area and the excepted endpoints now differ. ``clocks`` found 170.3 ps on the clock pins of
``u_event_buf.last_read[0]`` and ``last_read[1]``, whose leaf buffer ``clkbuf_1_1__f_u_event_buf.select_clk``
the tree builder left 430 um from them. The two registers lie 42 um apart, so the span rule of
flow/clock_split.tcl did not split the net. The rule now also gives a leaf net a repeater beside
its sinks when its driver lies more than 1.5 spans (375 um) from them. The own checks passed.

11. Checks of the census
========================

The census fails on its inputs rather than report a zero. Both cases were seen:

- ``make hold-census-bad`` runs the census on the placed database ``3_place.odb``, which holds no
  hold cell. It logged ``HOLD FAIL: no hold cells in .../base/3_place.odb`` and the target passed,
  since the check failed as it must.
- ``make hold-census`` with ``HOLD_SPEF=.../signoff/parasitics/fast_missing.spef`` logged
  ``HOLD FAIL: missing input .../fast_missing.spef`` and ended with status 2.

The target also fails if the script ends without ``HOLD done``, if a table is missing or empty,
or if the cell count of the tables differs from the rows of the per-cell file. The script fails
when a scan-hop cell ends on a scan pin that has no timed hop, or when a cell is left without a
class.

With the placed database named as the global-route stage, between the tree stage and the final
stage, the 1,096 tree-stage cells drop out and come back, and the census gave them as undecided.

In the ``shift`` mode the census gave the same worst hold (+0.100 ns), classes and stages. The
scan hops need 7.18 ns with 1,289 spare cells, one more than in ``func``, and the other classes
agree to 0.003 ns. Every cell was charged to a path as bad as its own worst slack, no cell was
untimed, and every ``SCD`` pin has a timed hold path.

12. Not checked
===============

The needed delay and the spare cells are a first-order reading of each path alone. Taking a cell
out also changes the load on its driver and the slack of the other paths through it, so a
removal must be timed again before it is trusted, and the setup slack that the spare cells cost at
the slow corner was not measured. The stage of a cell rests on its name and output net in the
stage databases, and the timing that each stage saw when it placed its cells was not read back.
Clock sharing is read from the netlist through the clock gates' ``CLK`` inputs and the buffers'
single inputs.

The global-route rows of section 2 are on placement estimates only, since no target loads
global-route parasitics, and port skew was not measured again outside sign-off. Release 1.2's
published tree-stage setup (+0.227 ns) lies 0.247 ns below the figure read now on the same
database, more than the two revisions differ by, and its path was not recorded, so that
difference is not explained. The constraint change of section 9 was tested by sign-off's early
runs and ``check-placed``, and is first built in the next candidate.
