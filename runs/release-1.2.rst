================================================
Release 1.2: make signoff --release, clean clone
================================================

Release 1.2 is commit ``9ab3876``. It lowers the clock latency of release 1.1 and gives the
clock-gate enables a margin, on the same outline, RTL (``163c2ad``) and function
(runs/latency-1.rst, runs/route-9.rst, runs/route-10.rst). It was cloned afresh beside the
working checkout, so that the sign-off command compared the locked limits, given an empty
``build/`` folder, and built with::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff
   make handoff-bad

All three passed (exit status 0). The first ran every flow stage from synthesis through the
last-fix stage and the GDS, the sign-off command with every check at the release bars, and every
own check on the same database. The second wrote the hand-off views of that database and checked
them, and the third ran the hand-off check on a spoiled copy. The kit's extra DRC decks ran at the
same time in the working checkout on its final database, which equals the release database
(section 7); the release was declared only after they had finished.

1. Sign-off
===========

The command's verdict lines were::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  crossings    6 of 6 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 101 s
   PASS  placement    3 of 3 items passed, 105 s
   PASS  electrical   19 of 19 items passed, 191 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  slack        39 of 39 items passed, 194 s
   PASS  corners      12 of 12 items passed, 228 s
   PASS  bench        16 of 16 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  grid         7 of 7 items passed, 302 s
   PASS  clocks       16 of 16 items passed, 333 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  sdc          21 of 21 items passed, 337 s
   PASS  power        4 of 4 items passed, 338 s
   PASS  routing      6 of 6 items passed, 350 s
   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  macros       11 of 11 items passed, 370 s
   PASS  ir           2 of 2 items passed, 451 s
   PASS  lvs          11 of 11 items passed, 705 s
   PASS  rtl          6 of 6 items passed, 705 s
   PASS  drc          3 of 3 items passed, 747 s
   PASS  mutants      2 of 2 items passed, 767 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tbs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  check-scan
   PASS  check-xcheck
   PASS  check-power
   PASS  check-gating
   PASS  check-isolation
   PASS  check-layout

``lock`` compared the project's limits with the locked ones, the die-area goal included.
``record`` found all 24 main figures within 2% of runs/signoff.csv, which holds the figures of the
eight-thread rebuild of route 10 (runs/route-10.rst, section 6), and every figure equals them.
The kit's extra DRC rules were not part of this run (the command's note: a release of over 10,000
cells), and DRC density was not checked.

2. Own checks
=============

Every own check passed on the same database::

   PASS  check-scan        SCAN PASS: 7375 registers in 8 chains
   PASS  check-xcheck      XCHECK PASS
   PASS  check-power       idle / full 5.5% (15%, plan 10%), partial / full 22.0% (40%)
   PASS  check-gating      gated share 99.4%, target 90%, plan 98% (met)
   PASS  check-isolation   ISOLATION PASS
   PASS  check-layout      CLOCKTREE PASS at slow, typ and fast (clk 0.297, 0.196, 0.169 ns,
                           limit 0.5; latest clk register 3.131, 1.960, 1.324 ns, limits 3.3,
                           2.10, 1.40), KEEPOUT PASS, UTILIZATION PASS (51.04%), TOPMETAL2 PASS

3. Figures
==========

Table 1 sets the three releases side by side. Power is ``check-power`` at the typical corner on
each release's routed SPEF with the three bench runs' activity, as the hand-off file
``tbs_power.csv`` holds it, with the leakage of every group in its own row; ``check-power`` times
the clocks as ideal, as ``scripts/power.tcl`` does. The always-running tree is
``scripts/clock_power.py`` at idle with propagated clocks (runs/clock-power-1.rst for release
1.0, runs/route-8.rst for release 1.1), whose parts add up to its own Clock group of 0.914,
2.274 and 9.078 mW on the release 1.2 database. Timing, slew and port skew are sign-off's, the
register arrivals and the spread ``check-layout``'s, the gate-enable slack ``make gate-paths``'s,
and the hold cells are counted by ``scripts/hold_census.tcl`` (one thread, sign-off's fast
Liberty, extraction and constraints) as cells named ``hold*`` or of a delay-cell master outside
the clock nets. Clock buffers and delay cells count every buffer and delay cell on a clock net:
1,978 ``sg13g2_buf_8``, 228 ``sg13g2_buf_4``, 1,418 ``sg13g2_buf_2``, one ``sg13g2_buf_16`` and
205 delay cells in release 1.2 (``make tree-figures`` on the release database).

Release 1.0's register arrivals, gate-enable slack and hold cells were measured afterwards on its
release database with the scripts of release 1.2: ``check-clocktree`` on its slow last-fix
extraction, ``make gate-paths`` on its sign-off output, whose worst enable is
``ev_valid[4]`` into lane 4's entry gate 8, and ``scripts/hold_census.tcl`` on its fast last-fix
extraction, which read its worst hold as sign-off did (+0.088 ns).

.. table:: Table 1. Releases 1.0, 1.1 and 1.2

   ============================================  ======================  ======================  ======================
   Figure                                        Release 1.0             Release 1.1             Release 1.2
   ============================================  ======================  ======================  ======================
   commit                                        ``a926ebc``             ``2e3d56a``             ``9ab3876``
   Clock group, idle / partial / full (mW)       3.104 / 5.812 / 18.642  1.773 / 3.435 / 11.071  0.919 / 2.289 / 9.143
   Sequential, idle / partial / full (mW)        0.186 / 1.596 / 7.958   0.186 / 1.568 / 7.818   0.186 / 1.571 / 7.832
   Combinational, idle / partial / full (mW)     0.000 / 0.541 / 3.028   0.000 / 0.620 / 3.380   0.000 / 0.608 / 3.337
   Macro (estimate), idle / partial / full (mW)  0.000 / 0.415 / 5.219   0.000 / 0.415 / 5.219   0.000 / 0.415 / 5.219
   Leakage, idle / partial / full (mW)           0.016 / 0.016 / 0.016   0.014 / 0.014 / 0.014   0.014 / 0.015 / 0.015
   Total, idle / partial / full (mW)             3.306 / 8.381 / 34.864  1.973 / 6.052 / 27.502  1.119 / 4.898 / 25.547
   idle / full, partial / full (cells)           11.1%, 26.9%            8.8%, 25.3%             5.5%, 22.0%
   Clock group at full load against 1.0                                  -40.6%                  -51.0%
   always-running tree, idle (mW)                2.929                   1.669                   0.820
   setup, func, slow corner (ns)                 +0.224                  +0.097                  +0.419
   worst clock-gate enable, slow (ns)            +0.546                  +0.097                  +0.655
   hold, fast corner (ns)                        +0.088                  +0.042                  +0.100
   latest / earliest clk register, slow (ns)     4.195 / 2.484           4.120 / 3.766           3.131 / 2.833
   clk spread, slow / typ / fast (ns)            1.710 / 1.108 / 0.758   0.354 / 0.283 / 0.248   0.297 / 0.196 / 0.169
   clock-pin slew, typical (ps)                  130                     87                      116
   port skew, slow (ns)                          0.346                   0.149                   0.129
   cell area (um2)                               876,849                 823,489                 834,934
   hold cells (count, um2)                       2,212, 36,121           1,884, 30,756           2,592, 42,326
   clock buffers and delay cells                 3,340                   3,463                   3,830
   static IR drop                                0.094%                  0.064%                  0.051%
   ============================================  ======================  ======================  ======================

The Clock group is 17.4% below release 1.1 at full load and 48.1% below it at idle, and 51.0%
below release 1.0 at full load. Setup, the worst gate enable and hold are above both earlier
releases. Release 1.2 holds 708 more hold cells than release 1.1 and 380 more than release 1.0:
the last fix repairs hold to 0.17 ns, which covers the gap between the flow's cell Liberty
(revision 0.1.4 of the kit) and sign-off's (0.1.3, the flow platform's copy), and 1,624 of the
2,592 cells lie on scan hops (doc/plan.rst, section 3.6).

Table 2 holds the release against every target of release 1.2.

.. table:: Table 2. Targets of release 1.2

   ==========================================  ==================  ========================  ======================
   Target of release 1.2                       Bar                 Release 1.2               Source
   ==========================================  ==================  ========================  ======================
   sign-off with ``--release``, lock compared  SIGNOFF PASS        SIGNOFF PASS, 30 passed   section 1
   die area and outline                        as release 1.1      2,560.32 x 1,610.28 um    sign-off (goals, lock)
   setup and hold, both modes, every corner    met                 met (39 of 39)            sign-off (slack)
   every own check                             pass                pass                      section 2
   clk spread, every corner                    at most 0.5 ns      0.297 / 0.196 / 0.169 ns  ``check-layout``
   flops behind a clock gate                   at least 90%        99.4%                     ``check-gating``
   idle / full, partial / full                 at most 10%, 40%    5.5%, 22.0%               ``check-power``
   clock-pin slew, typical                     at most 150 ps      116 ps                    sign-off (clocks)
   hand-off check                              pass                pass                      section 6
   latest clk register, slow, routed           at most 3.3 ns      3.131 ns                  ``check-layout``
   setup, func, slow corner                    at least +0.30 ns   +0.419 ns                 sign-off (slack)
   every clock-gate enable path                at least +0.50 ns   +0.655 ns                 ``make gate-paths``
   hold, fast corner, macro inputs included    at least +0.088 ns  +0.100 ns                 sign-off (slack)
   Clock group, typical, idle                  at most 1.2 mW      0.919 mW                  ``check-power``
   Clock group, typical, full load             at most 10.0 mW     9.143 mW                  ``check-power``
   extra DRC decks on the release GDS          finished, clean     0 markers, every deck                   section 7
   ==========================================  ==================  ========================  ======================

4. Latency and worst paths
==========================

Table 3 gives the clock insertion delay by corner from ``check-layout`` on the release database,
counted from the clock port, with the slow and fast corners on the extraction scaled for them. It
is the delay that ``tbs_clocks.csv`` hands to the chip (doc/integration.rst, section 3.2). The
latest ``clk`` register is ``u_band.band_row[0].stored_first[30]`` at the slow corner and
``u_event_buf.last_read[2]`` at the others, and the earliest ``u_event_buf.frame_overflow[5]``
at the slow and typical corners.

.. table:: Table 3. Clock insertion delay of the release database (ns)

   ===========  ======  =========  ========  =====  ======  ======  ===============
   Clock        Corner  Registers  Earliest  Mean   Latest  Spread  Budget (latest)
   ===========  ======  =========  ========  =====  ======  ======  ===============
   ``clk``      slow    7,231      2.833     3.011  3.131   0.297   3.3
   ``clk``      typ     7,231      1.763     1.871  1.960   0.196   2.10
   ``clk``      fast    7,231      1.155     1.236  1.324   0.169   1.40
   ``cmd_clk``  slow    144        0.719     0.775  0.809   0.090
   ``cmd_clk``  typ     144        0.449     0.488  0.509   0.060
   ``cmd_clk``  fast    144        0.304     0.327  0.339   0.035
   ===========  ======  =========  ========  =====  ======  ======  ===============

Tables 4 to 6 are written by ``make gate-paths PATHS_NAME="the release run"`` in the release
clone, from the sign-off run's database, constraints and extraction. They equal the tables of
route 10 (runs/route-10.rst, Tables 5 to 7), whose database is the same file.

.. table:: Table 4. Worst setup paths of the release run (func, slow corner)

   ==================================  ====================================  ==========  ====================================
   Start point                         End point                             Slack (ns)  Limited by
   ==================================  ====================================  ==========  ====================================
   lane_fifo[2].u_fifo.head_entry[22]  lane_fifo[4].u_fifo.head_entry[29]/D  +0.419      24 stages, a221oi_1 at 72 fF 1.21 ns
   lane_fifo[2].u_fifo.head_entry[22]  lane_fifo[4].u_fifo.head_entry[0]/D   +0.484      25 stages, a221oi_1 at 72 fF 1.21 ns
   lane_fifo[2].u_fifo.head_entry[22]  lane_fifo[4].u_fifo.head_entry[11]/D  +0.499      25 stages, a221oi_1 at 72 fF 1.21 ns
   lane_fifo[2].u_fifo.head_entry[22]  lane_fifo[4].u_fifo.head_entry[8]/D   +0.499      25 stages, a221oi_1 at 72 fF 1.21 ns
   lane_fifo[2].u_fifo.head_entry[22]  lane_fifo[4].u_fifo.head_entry[9]/D   +0.529      25 stages, a221oi_1 at 72 fF 1.21 ns
   ==================================  ====================================  ==========  ====================================

.. table:: Table 5. Worst hold paths of the release run (func, fast corner)

   =======================  ==============================  ==========  =======================================
   Start point              End point                       Slack (ns)  Limited by
   =======================  ==============================  ==========  =======================================
   u_config.frame_k[6]      u_config.search_k[6]/D          +0.100      data 0.135 ns, skew +0.081 ns
   u_config.frame_guard[0]  u_config.search_guard[2]/SCD    +0.101      scan hop, data 0.131 ns, skew +0.075 ns
   u_config.frame_k[27]     u_config.search_k[27]/D         +0.102      data 0.138 ns, skew +0.084 ns
   u_replay.test_beam[2]    u_search.threshold_beam[2]/SCD  +0.103      scan hop, data 0.194 ns, skew +0.151 ns
   u_config.frame_k[28]     u_config.search_k[28]/D         +0.103      data 0.138 ns, skew +0.083 ns
   =======================  ==============================  ==========  =======================================

.. table:: Table 6. Worst clock-gate enable paths of the release run (func, slow corner)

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
into lane FIFO 4, with an ``sg13g2_a221oi_1`` driving 72 fF in 1.21 ns. The worst gate enable is
the replay gate's, launched by ``u_merge.frame_close`` at 3.13 ns against the gate's clock at
1.10 ns, with an ``sg13g2_nand4_1`` at 56 fF. The worst hold paths are registers of ``u_config``
whose capture clock is 0.08 ns late. The ``ev_data`` input paths keep their port hold cells: on
route 10, the same database, ``ev_data[152]`` carries two (1.21 ns) and keeps +0.526 ns of setup
on the flow's Liberty.

5. Build
========

Table 7 gives the time of each stage at eight threads. The machine ran the extra DRC decks of
section 7 and the measurements of section 3 beside it, so the route and last-fix stages took
longer than in the eight-thread rebuild.

.. table:: Table 7. Stage times

   ================  ========
   Stage             Time (s)
   ================  ========
   synthesis         27
   floorplan         32
   placement         225
   tree              264
   route             1,574
   final stage       1,096
   last-fix stage    1,819
   sign-off command  767
   ================  ========

Every stage's database equals route 10's and its eight-thread rebuild's byte for byte, from
synthesis to the last-fix stage. Table 8 gives the MD5 digests that were compared. The GDS and
SPEF files differ only in their headers' dates: a comparison of every GDS record, with the dates
of the library and structure headers left out, found the release GDS equal to the working
checkout's (8,221,414 records, ``scripts/gds_compare.py``).

.. table:: Table 8. Stage databases (MD5)

   ========================  ============  ====================  ============
   Database                  Route 10      Eight-thread rebuild  Release run
   ========================  ============  ====================  ============
   ``base/1_synth.odb``      ``11583041``  ``11583041``          ``11583041``
   ``base/2_floorplan.odb``  ``133e7b6a``  ``133e7b6a``          ``133e7b6a``
   ``base/3_place.odb``      ``b8eceff5``  ``b8eceff5``          ``b8eceff5``
   ``base/4_cts.odb``        ``6f8464b6``  ``6f8464b6``          ``6f8464b6``
   ``base/5_1_grt.odb``      ``36b56acb``  ``36b56acb``          ``36b56acb``
   ``base/5_route.odb``      ``fab4894b``  ``fab4894b``          ``fab4894b``
   ``base/6_final.odb``      ``7395f5c9``  ``7395f5c9``          ``7395f5c9``
   ``base-eco/6_final.odb``  ``8843df59``  ``8843df59``          ``8843df59``
   ``base-eco/6_final.v``    ``fdad099e``  ``fdad099e``          ``fdad099e``
   ========================  ============  ====================  ============

The layout picture, runs/release-1.2.png (``make picture``), and the clock-tree picture,
runs/release-1.2-clock.png (``make clock-picture``), were drawn from the release database. The
always-running tree holds 99 buffers on 13.3 mm of routed wire, the tree between branch and leaf
gates 854 buffers on 58.0 mm, and the leaf trees 2,815 on 274.3 mm. The tree builder's spacing
rule stands on 999 of the 3,857 clock nets of ``5_route.odb`` and 950 of the 4,030 of the final
database (route 10's count, the same files).

6. Hand-off
===========

``make handoff`` passed its check, whose last lines were::

   PASS tbs_power.csv header at commit 9ab38767d398, paths in the checkout
   PASS tbs_power.csv loads: idle 1.1193, partial 4.8980, full 25.5465 mW, each the sum of its parts
   PASS tbs_power.csv rails: VDD 17.56 mA, 0.589 mV; VSS 17.56 mA, 0.609 mV
   PASS tbs_clocks.csv header at commit 9ab38767d398, paths in the checkout
   PASS tbs_clocks.csv clk mean insertion 3.011 > 1.871 > 1.236 ns from slow to fast
   PASS tbs_clocks.csv cmd_clk mean insertion 0.775 > 0.488 > 0.327 ns from slow to fast
   PASS tbs_views.txt header at commit 9ab38767d398, paths in the checkout
   PASS tbs_views.txt lists 13 views
   CHECK handoff build/handoff: all views present and complete

and ``make handoff-bad`` saw the check fail on each of its nine spoils::

   CHECK handoff build/handoff-bad: 9 failed
   handoff-bad: the check failed on the spoiled copy, as it must

The index that ``make handoff`` wrote, ``tbs_views.txt``, was::

   # tbs_views.txt  Generated by make handoff at commit 9ab38767d398 from build/flow/results/ihp-sg13g2/tbs/base-eco
   tbs.gds          layout       57a6390d0955bd878dce9c77a80d55d147d3ba23ef5d241b0cc0dfb68dd05b2d
   tbs.lef          abstract     4701893fd3dcd75fa4bcaab20bab89bebce4de253cf05ae5932362bc244ac699
   tbs.v            netlist      65365ff1c881575f9aa09b7acde326f8f865dabde310e1de76087a3c0099e30a
   tbs_power.csv    power        d3cf5e32a7cb949539ce52fb455017fd614e0967ae3e236731c452434af332e0
   tbs_clocks.csv   clocks       9655f5ca737e7b06345b954ca30d73b67d997c76436e2513ddd7e530feaa2ea5
   tbs_slow.lib     corner slow  81175eb381bb4ae220b9db179c84e283e309d505161c7a4803e92cbb812f7655
   tbs_slow.spef    corner slow  a11de61c4f306f296954ee138abf3a7e5b0be0be7431bb23a4a3a40f363bdcc1
   tbs_typ.lib      corner typ   c65e24790c6348255c8fad6466e20ee19382fdb7e65366a6c474e0fb1cb603d8
   tbs_typ.spef     corner typ   0c401581158c7777700015368932563ece17deaa050f7bf83c9a8a12e83f2332
   tbs_fast.lib     corner fast  996a3b335030da798e9ba0deb332c1134eed74f42e9bb558f171e8bb44facd95
   tbs_fast.spef    corner fast  25523a0a458a3e2f5fa06243e3617c9de043852e32ee94d6b15bec4b259580e2
   tbs_func.sdc     mode func    e8b925c46b003b3f6339e765158eaabf1834a43a431ad18be61300a010559089
   tbs_shift.sdc    mode shift   1fa07dcb9ac07e3ea9f7e745196944933e094abf9394908d1712e7d768624b20

The GDS and SPEF digests change with every build, because their headers carry the date.

7. Extra DRC rules
==================

The kit's extra DRC rules are left out of the release sign-off, as for releases 1.0 and 1.1. They
were run on the working checkout's final database (last-fix MD5 ``8843df59``, the release
database), by the sign-off command alone, ``signoff run --only drc -j 4``, from a scratch copy of
the configuration with ``extra_rules = true`` and ``patience = 100`` that was not committed, as in
runs/release-1.1.rst, section 6. The run started before the release run and ran beside it. Table 9
gives what each deck found and when it finished, counted from the start of the run.

.. table:: Table 9. Extra DRC decks on the release database

   =======================================  =======  ==========
   Rules                                    Markers  Time (min)
   =======================================  =======  ==========
   main rules (back end, front end, wells)  0        29 to 34
   LU.a                                     0        17
   LU.d                                     0        14
   LU.d1                                    0        24
   metal, fill and slot rules               0        23
   front end, devices, pads and seal        0        97
   LU.c, LU.c1                              0        219
   =======================================  =======  ==========

The run's verdict lines were::

   PASS  drc          3 of 3 items passed, 13119 s
   SIGNOFF PARTIAL tbs-extra4 (not signed off): 1 passed; not run: lock, design, ...

and the deck of LU.c and LU.c1 logged ``Rule LU.c: 0 error(s)`` and ``Rule LU.c1: 0 error(s)``
after 215 minutes of its own, 219 minutes after the start of the run, longer than on release 1.1
(198 minutes) because the release run, the measurements of section 3 and the runs of
runs/eco-2.rst shared the machine. The
run is ``--only drc`` and so signs nothing off, but no rule of the kit's extra decks drew a marker
on the release 1.2 database. Every deck's marker database (``.lyrdb``) holds no item. The command
read the macros as black boxes and did not check density.

8. Not run
==========

DRC density is not checked. The block is delivered unfilled, and the kit's density rules apply to
a filled layout, so they are left to the chip, whose fill covers the block. Builds at another
thread count than the pinned eight for synthesis, placement and the last fix, and any check of the
views inside a chip, were not run. The two excepted endpoints that sign-off counts beyond release
1.1 (14,924 against 14,922, and 46,175 timed endpoints against 46,174) were not traced. The early
sign-off run of ``make ci`` on the placed database of the same flow counts 14,922 and 46,174, so
they come in after placement.
