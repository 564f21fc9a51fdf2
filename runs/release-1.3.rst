================================================
Release 1.3: make signoff --release, clean clone
================================================

Release 1.3 is commit ``28cb2bb``. It carries the RTL of ``a4bb1e1``, with the merge and command
order of the Interface Specification (sections 3.3, 4.1 and 5.4), eight-deep lane FIFOs and the
repairs of the Fecamp-TBS Design Review, Table 8 (M1 to M4), laid out by the flow of ``7a08fd7``
on the outline, pins and supplies of releases 1.0 to 1.2. Its layout is route 15's
(runs/route-15.rst). Against route 15 the commit adds documents only: the edges of the Interface
Specification that runs/interface-1.rst measured, and the integration notes' reset and hand-off
check text.

1. Runs
=======

A first clone of ``befe622`` into a scratch folder, with an empty ``build/``, ran ``make eco
THREADS=8`` (10,691 s). The clone was then fast-forwarded to ``28cb2bb``, whose changes since
``befe622`` are documents only, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, ``make
handoff`` and ``make handoff-bad`` ran in it. Every flow stage was kept by its input digests. The
command gave ``SIGNOFF PASS tbs: 29 passed; not applicable: lock, frozen, rebuilt, levels,
faults``, and every own check, the hand-off and the spoiled hand-off passed. The lock check was
not applicable, because that clone did not lie beside the working checkout, where the locked
limits are, so nothing was compared. That run is therefore not the release run.

The release run is a second clone of ``28cb2bb``, made beside the working checkout, whose
``build/`` held a copy of the first clone's flow results. Every stage was kept by its input
digests (``synth: inputs unchanged, 1_synth.odb kept`` down to ``eco: inputs unchanged``), and

::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff
   make handoff-bad

ran in it, with exit status 0 for all three. Table 1 gives the first clone's stage times. The
kit's extra DRC decks ran beside both clones (section 6), so the route stage took longer than in
route 15 (2,965 s).

.. table:: Table 1. Stage times of the first clone, eight threads

   ================  ========
   Stage             Time (s)
   ================  ========
   synthesis         60
   floorplan         42
   placement         503
   tree              575
   route             3,584
   final stage       1,564
   last-fix stage    4,363
   ================  ========

2. Sign-off
===========

The release run's verdict lines were::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 430 s
   PASS  crossings    6 of 6 items passed, 523 s
   PASS  placement    3 of 3 items passed, 710 s
   PASS  equiv        6 of 6 items passed, 722 s
   PASS  bench        16 of 16 items passed, 725 s
   PASS  grid         7 of 7 items passed, 755 s
   PASS  electrical   19 of 19 items passed, 829 s
   PASS  parasitics   3 of 3 items passed, 830 s
   PASS  slack        39 of 39 items passed, 833 s
   PASS  corners      12 of 12 items passed, 835 s
   PASS  coverage     3 of 3 items passed, 960 s
   PASS  constrained  19 of 19 items passed, 1166 s
   PASS  exceptions   3 of 3 items passed, 1166 s
   PASS  clocks       16 of 16 items passed, 1166 s
   PASS  sdc          21 of 21 items passed, 1167 s
   PASS  routing      6 of 6 items passed, 1168 s
   PASS  power        4 of 4 items passed, 1332 s
   PASS  gatesim      24 of 24 items passed, 1333 s
   PASS  macros       11 of 11 items passed, 1340 s
   PASS  ir           2 of 2 items passed, 1544 s
   PASS  lvs          11 of 11 items passed, 1576 s
   PASS  rtl          6 of 6 items passed, 1645 s
   PASS  mutants      2 of 2 items passed, 1743 s
   PASS  drc          3 of 3 items passed, 2021 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tbs: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` compared the project's limits with the locked ones, and ``record`` found all 24 main
figures within 2% of runs/signoff.csv, which holds route 15's. The kit's extra DRC rules were not
part of this run (the command's note: a release of over 10,000 cells), and DRC density was not
checked.

The own checks of the same run gave::

   PASS  check-scan        SCAN PASS: 7000 registers in 8 chains
   PASS  check-xcheck      XCHECK PASS
   PASS  check-power       idle / full 8.7% (15%, plan 10%), partial / full 24.6% (40%)
   PASS  check-gating      gated share 99.2%, target 90%, plan 98% (met)
   PASS  check-isolation   ISOLATION PASS
   PASS  check-layout      CLOCKTREE PASS at slow, typ and fast (clk 0.279, 0.181, 0.131 ns,
                           limit 0.5; latest clk register 3.064, 1.902, 1.266 ns, limits 3.3,
                           2.10, 1.40), KEEPOUT PASS, UTILIZATION PASS (49.79%), TOPMETAL2 PASS
   PASS  check-command-latency  LATENCY PASS: 80 APPLY commands, marks at edges 6 to 6, effect
                           by edge 7

3. Rebuild
==========

Table 2 gives the MD5 digests of the stage databases. Every one equals route 15's from synthesis
to the last-fix stage, but the global-route database ``5_1_grt.odb``, which differs from byte
20,335,912 on and is 12 bytes longer. The guide file written beside it and the detailed route
built from it are equal, so the difference does not reach the layout. It was not traced. The
GDS files differ only in the dates of their headers (``make gds-compare``: ``GDS EQUAL: 8138485
records, 348 library and structure dates left out`` for the last-fix GDS, 8,095,683 records for
the final stage's), and the SPEF files only in their ``*DATE`` line.

.. table:: Table 2. Stage databases (MD5)

   ==========================  ============  ============
   Database                    Route 15      Release run
   ==========================  ============  ============
   ``base/1_2_yosys.v``        ``4650770c``  ``4650770c``
   ``base/2_floorplan.odb``    ``44271982``  ``44271982``
   ``base/3_place.odb``        ``901edaff``  ``901edaff``
   ``base/4_cts.odb``          ``896b3962``  ``896b3962``
   ``base/5_1_grt.odb``        ``fd89fed0``  ``15e7275c``
   ``base/route.guide``        ``1a4a7357``  ``1a4a7357``
   ``base/5_2_route.odb``      ``49550f75``  ``49550f75``
   ``base/5_route.odb``        ``54109347``  ``54109347``
   ``base/6_final.odb``        ``8872730c``  ``8872730c``
   ``base-eco/6_final.odb``    ``36227f68``  ``36227f68``
   ``base-eco/6_final.v``      ``c653f262``  ``c653f262``
   ==========================  ============  ============

4. Figures
==========

Table 3 sets release 1.3 beside release 1.2, measured as in runs/release-1.2.rst, section 3.
Power is ``check-power`` at the typical corner as ``tbs_power.csv`` holds it. Timing, slew and
port skew are sign-off's, the register arrivals and spread ``check-layout``'s, and the gate-enable
slack and hold cells ``make gate-paths`` and ``make hold-census`` in the release clone. The
always-running tree is route 15's ``scripts/clock_power.py`` reading (runs/route-15.rst,
section 6), on the same database. The clock cells are ``make tree-figures`` on the release
database: 1,771 ``sg13g2_buf_8``, 202 ``sg13g2_buf_4``, 1,075 ``sg13g2_buf_2`` and 234 delay
cells, beside 180 clock gates.

.. table:: Table 3. Releases 1.2 and 1.3

   ============================================  ======================  ======================
   Figure                                        Release 1.2             Release 1.3
   ============================================  ======================  ======================
   commit                                        ``9ab3876``             ``28cb2bb``
   RTL                                           ``163c2ad``             ``a4bb1e1``
   Clock group, idle / partial / full (mW)       0.919 / 2.289 / 9.143   1.498 / 2.793 / 9.273
   Sequential, idle / partial / full (mW)        0.186 / 1.571 / 7.832   0.261 / 1.559 / 7.538
   Combinational, idle / partial / full (mW)     0.000 / 0.608 / 3.337   0.000 / 0.631 / 3.507
   Macro (estimate), idle / partial / full (mW)  0.000 / 0.415 / 5.219   0.000 / 0.416 / 5.218
   Leakage, idle / partial / full (mW)           0.014 / 0.015 / 0.015   0.013 / 0.014 / 0.014
   Total, idle / partial / full (mW)             1.119 / 4.898 / 25.547  1.772 / 5.412 / 25.549
   idle / full, partial / full (cells)           5.5%, 22.0%             8.7%, 24.6%
   always-running tree, idle (mW)                0.820                   1.403
   setup, func, slow corner (ns)                 +0.419                  +0.477
   worst clock-gate enable, slow (ns)            +0.655                  +0.640
   hold, fast corner (ns)                        +0.100                  +0.087
   latest / earliest clk register, slow (ns)     3.131 / 2.833           3.064 / 2.785
   clk spread, slow / typ / fast (ns)            0.297 / 0.196 / 0.169   0.279 / 0.181 / 0.131
   clock-pin slew, typical (ps)                  116                     85.9
   port skew, slow (ns)                          0.129                   0.156
   cell area (um2)                               834,934                 784,828
   registers                                     7,375                   7,000
   hold cells (count, um2)                       2,592, 42,326           1,140, 17,487
   clock buffers and delay cells                 3,830                   3,282
   static IR drop, VDD / VSS                     0.049% / 0.051%         0.050% / 0.053%
   ============================================  ======================  ======================

``make gate-paths PATHS_NAME="the release run"`` in the release clone gives the worst setup path
from ``ev_data[57]`` into lane FIFO 1's head register (+0.477 ns, within its 3.50 ns input
budget), the worst hold path ``u_window.frame_m[95]`` to ``u_frame_ctrl.done_m[95]`` (+0.087 ns,
0.092 ns of clock skew against it) and the worst gate enable ``u_order.merge_tag[3]`` into the
configuration unit's branch gate (+0.640 ns), as on route 15. ``make hold-census`` counts 1,140
hold cells against the plan's budget of 1,100 (doc/plan.rst, Table 10), 155 of the scan-hop cells
and 251 of the register-to-register cells spare on the routed database.

The new RTL has 375 registers fewer and 50,106 um2 less cell area. Its Clock group at idle is
0.58 mW above release 1.2's and above the plan's 1.2 mW (doc/plan.rst, section 2.4): the
always-running tree clocks the order unit's 15 port registers besides the 32 that release 1.2
had, and carries their delay on ``sg13g2_buf_2`` stages (runs/route-15.rst, section 6). The
idle share of 8.7% is within the specification's 15% and the plan's 10%.

5. Hand-off
===========

``make handoff`` and ``make handoff-bad`` passed in the release clone::

   PASS tbs_views.txt header at commit 28cb2bb3850a, paths in the checkout
   PASS tbs_views.txt lists 13 views and the cell Liberty of 3 corners
   CHECK handoff /tmp/tbs-flow-ee53da47694c/build/handoff: all views present and complete
   CHECK handoff /tmp/tbs-flow-ee53da47694c/build/handoff-bad: 10 failed
   handoff-bad: the check failed on the spoiled copy, as it must

The hand-off took 180 s at its default of 4 threads and 2 sessions at once.

The abstract, netlist, timing models and SDC files are the same files as route 15's views, by
their SHA-256 in ``tbs_views.txt``. The abstract ``tbs.lef`` is also release 1.2's
(``4701893f``). The GDS and SPEF files differ in their dates, and the two figure files in the
commit of their first line.

6. Extra DRC rules
==================

The kit's extra DRC rules are left out of the release sign-off, as for the earlier releases. They
were run on route 15's last-fix database in the working checkout, whose GDS equals the release
GDS but for header dates (section 3), by the sign-off command alone, ``signoff run --only drc -j
4``, from a scratch copy of the configuration with ``extra_rules = true`` and ``patience = 100``
that was not committed. The run started just after the first clone's flow and ran beside both
clones. Table 4 gives what each deck found and when it finished, counted from the start of the
run.

.. table:: Table 4. Extra DRC decks on the release layout

   =======================================  ==============  ==========
   Rules                                    Markers         Time (min)
   =======================================  ==============  ==========
   LU.d                                     0               31
   LU.a                                     0               35
   metal, fill and slot rules               0               48
   LU.d1                                    0               56
   main rules: wells                        0               64
   main rules: front end                    0               71
   main rules: back end                     0               82
   front end, devices, pads and seal        0               219
   LU.c, LU.c1                              not finished    more than 336
   =======================================  ==============  ==========

Every finished deck's marker database (``.lyrdb``) holds no item, and the deck of front-end,
device, pad and seal rules logged 194 rules with ``0 error(s)``. The deck of LU.c and LU.c1 had
not finished after 336 minutes and was stopped at the end of the session. It ran longer than on
release 1.2 (215 minutes of its own) because two sign-off runs, two hand-offs and the first
clone's flow shared the machine with it. LU.c and LU.c1 are therefore not checked on release
1.3. They drew no marker on releases 1.0 to 1.2. The run is ``--only drc`` and signs
nothing off. The command read the macros as black boxes and did not check density.

7. Not run
==========

DRC density is not checked, because the block is delivered unfilled and the kit's density rules
apply to the filled chip. The extra rules LU.c and LU.c1 did not finish (section 6). No build at a thread count other than eight was made. The difference
of the global-route database (section 3) was not traced. The timing views were not checked inside
a chip.
