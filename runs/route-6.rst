========================================
Route 6: make signoff from a clean clone
========================================

Route 6 is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` run on a fresh clone of commit
``d101500`` with an empty ``build/``, so every stage from synthesis to the last-fix stage, the
GDS, the sign-off command and every own check ran in it. Its flow is that of route 5
(runs/route-5.rst) with the port-skew repair and the repeated antenna repair of the last-fix
stage. The sign-off command's verdict was::

   SIGNOFF PASS tbs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lay outside the project's working folder, where the command finds no locked limits to
compare, so it gave ``lock`` as not applicable. The same commit's ``signoff run --only lock`` in
the working checkout passed (2 of 2 items). ``record`` wrote the figures to ``runs/signoff.csv``,
which is that run's file. Every own check passed on the same database::

   PASS  check-scan        SCAN PASS: 7375 registers in 8 chains
   PASS  check-xcheck      XCHECK PASS
   PASS  check-power       idle / full 11.1% (15%), partial / full 26.9% (40%)
   PASS  check-gating      gated share 99.4%, target 90%
   PASS  check-isolation   ISOLATION PASS
   PASS  check-layout      skew, keep-out, utilization 52.09%, TopMetal2

Flow
====

Table 1 gives the stage times on eight threads and the flow's own figures. The flow's mode
leaves ``scan_en`` and ``test_mode`` free, so its worst setup path is not a functional one.

.. table:: Table 1. Route 6 by stage

   ==========================================  ========  ========  =========  ========
   Stage                                       WNS (ns)  TNS (ns)  Hold (ns)  Time (s)
   ==========================================  ========  ========  =========  ========
   synthesis                                   --        --        --         23
   floorplan                                   --        --        --         26
   placement                                   --        --        --         202
   tree, splits and repair                     +0.29     0.0       +0.07      118
   route                                       --        --        --         1,895
   final stage, extracted, before repair       -2.433    -22.168   -0.081     966
   last-fix stage, extracted, after            -0.367    -1.776    +0.066     1,345
   ==========================================  ========  ========  =========  ========

Global routing had no overflow and detailed routing no violation. The final stage sized up 89
drivers and buffered 16. The last-fix stage buffered the clock pin of
``u_frame_ctrl.done_overflow[8]`` three times and moved ``u_event_buf.macro_capture[2].fields[14]``
ahead of its leaf buffer, sized up 5 drivers and inserted 82 hold buffers. Its first antenna
round put 15 diodes on 4 nets and the second found none.

Route 5 and route 6 ran the same stage inputs up to the final stage, and their figures differ
slightly (at the final stage, -2.469 against -2.433 ns before repair). The flow is therefore not
exactly repeatable from one build folder to another, even at a fixed thread count.

Sign-off figures
================

Table 2 gives the main figures of the run (``build/signoff-clean``).

.. table:: Table 2. Route 6 sign-off

   ===================================  ==============  ==========================
   Figure                               Route 6         Limit
   ===================================  ==============  ==========================
   setup, worst, func slow (ns)         +0.224          >= 0
   hold, worst, fast (ns)               +0.088          >= 0
   setup, shift slow (ns)               +4.810          >= 0
   clock-pin slew, typical (ps)         129.8           150
   port skew, slow (ns)                 0.346           0.5
   clock latency, mean (ns)             3.325           --
   standard-cell area (um2)             876,849         --
   wire length (um)                     2,523,993       --
   DRC markers, main rules              0               0
   IR drop (%)                          0.094           2
   power, full-load workload (mW)       29.16           --
   ===================================  ==============  ==========================

The kit's extra DRC rules were not run (``signoff/tbs.toml``), as a release of over 10,000 cells
leaves them out. The plan's own idle budget of 10% is missed (11.1%), while the specification's
15% is met.
