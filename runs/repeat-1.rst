=====================================
Repeat 1: two builds of one commit
=====================================

Route 5 and route 6 ran the same stage inputs and gave different layouts (at the final stage,
-2.469 against -2.433 ns before repair). Sign-off's ``record`` check, and any ECO on the routed
database, need ``make`` to give the same database again from the same commit, so the flow was
built several times from empty and compared stage by stage.

1. Builds
=========

Table 1 lists the builds. Each ran in an empty ``build/`` folder at the flow's pinned eight
threads (``FLOW_CORES``), the two of commit ``6d39cea`` side by side. Route 5 and route 6 are the
stored builds of runs/route-5.rst and runs/route-6.rst.

.. table:: Table 1. Builds compared

   ==========  ========  =====================================  ===========  ==================
   Build       Commit    Checkout path                          Path length  Stages
   ==========  ========  =====================================  ===========  ==================
   route 5     3edcb12   ``/work/main``                         10           synthesis to route
   route 6     d101500   ``/var/cache/fecamp-tbs/clean``        27           all
   repeat A    6d39cea   ``/var/cache/fecamp-tbs/rep-a``        27           all
   repeat B    6d39cea   ``/var/cache/fecamp-tbs/rep-b``        27           all
   ==========  ========  =====================================  ===========  ==================

The stage inputs of the four commits are equal up to routing. Route 5's final and last-fix
stages ran from later commits and are left out.

2. First stage that differs
===========================

Table 2 gives the first eight hexadecimal digits of the MD5 sum of each stage's database. Repeat A,
repeat B and route 6 are equal at every stage, the last-fix database included. Route 5 is equal up
to ``3_4_place_resized.odb`` and differs from detailed placement on.

.. table:: Table 2. Stage databases (MD5, first eight digits)

   ============================  ========  ========  ========  ========
   Database                      Route 5   Route 6   Repeat A  Repeat B
   ============================  ========  ========  ========  ========
   ``1_2_yosys.v``               71882723  71882723  71882723  71882723
   ``2_floorplan.odb``           133e7b6a  133e7b6a  133e7b6a  133e7b6a
   ``3_3_place_gp.odb``          f31543bf  f31543bf  f31543bf  f31543bf
   ``3_4_place_resized.odb``     934764f7  934764f7  934764f7  934764f7
   ``3_5_place_dp.odb``          12d57ff3  b8eceff5  b8eceff5  b8eceff5
   ``4_cts.odb``                 3cecbd90  e87ef94f  e87ef94f  e87ef94f
   ``5_1_grt.odb``               1d982e54  a2e63b51  bf546457  a2e63b51
   ``5_2_route.odb``             54e4f87f  12a3a070  12a3a070  12a3a070
   ``6_final.odb``               8e7fb749  28c9355f  28c9355f  28c9355f
   ``base-eco/6_final.odb``      --        9459b8aa  9459b8aa  9459b8aa
   ============================  ========  ========  ========  ========

The two logs of detailed placement differ in one line of the mirroring step and in the wire
length that follows it::

   route 5   [INFO DPL-0020] Mirrored 2632 instances    HPWL after 1806441.5 u
   route 6   [INFO DPL-0020] Mirrored 2633 instances    HPWL after 1806441.2 u

3. Cause
========

The detailed placement stage alone was run again from the same ``3_4_place_resized.odb`` in copies
of the checkout at other paths. Paths of 24, 27 and 46 characters gave route 6's database
(``b8eceff5``, 2,633 cells mirrored) in nine runs, and a path of 10 characters, ``/work/pdtz``,
gave route 5's (``12d57ff3``, 2,632). The result depends on the length of the path under which
OpenROAD reads its inputs, and not on the thread count or the machine's load. Route 5 ran under
``/work/main``, route 6 in a clone under ``/var/cache``. The most likely mechanism is an order
that follows memory addresses inside the mirroring step, which shift with the length of the path
strings that the session holds. It was not traced further inside OpenROAD.

4. Fix
======

``flow/flow.mk`` now runs every stage through a link of fixed length to the checkout,
``/tmp/tbs-flow-`` followed by twelve hexadecimal digits of the checkout's path, with ``PWD``
naming the link and ``OLDPWD`` removed. With the same stage run through such links from
``/work/pdtz``, ``/var/cache/fecamp-tbs/pq`` and a 46-character path, all three gave
``b8eceff5``.

5. After the fix
================

Two builds of commit ``a926ebc``, which holds the fix, ran side by side in empty folders under
paths of other lengths: the release run of runs/release-1.0.rst in ``/work/tbs-release`` (17
characters) and repeat C in ``/var/cache/fecamp-tbs/rc2`` (25 characters). Table 3 compares them
with repeat A.

.. table:: Table 3. Stage databases after the fix (MD5, first eight digits)

   ============================  ========  ===========  ========
   Database                      Repeat A  Release run  Repeat C
   ============================  ========  ===========  ========
   ``3_5_place_dp.odb``          b8eceff5  b8eceff5     b8eceff5
   ``4_cts.odb``                 e87ef94f  e87ef94f     e87ef94f
   ``5_1_grt.odb``               bf546457  bf546457     a2e63b51
   ``5_2_route.odb``             12a3a070  12a3a070     12a3a070
   ``6_final.odb``               28c9355f  28c9355f     28c9355f
   ``base-eco/6_final.odb``      9459b8aa  9459b8aa     9459b8aa
   ``base-eco/6_final.v``        f39a9333  f39a9333     f39a9333
   ============================  ========  ===========  ========

Every stage gave the same database, and the last-fix database, which sign-off reads, is the same
file as route 6's. The release run's sign-off figures therefore equal route 6's, and its
``record`` check passed against them. The fix changes no result of a build under a path of route
6's length, so routes 6 and later need no new figures.

A third build of ``a926ebc``, repeat D, ran in ``/work/rpt1``, a path of 10 characters like
route 5's. Its detailed placement mirrored 2,633 cells, as route 6's did, and its databases
equal those of Table 3 at every stage (``5_1_grt.odb`` gave ``bf546457``), with the last-fix
database ``9459b8aa`` and the GDS equal apart from its dates. Before the fix a path of that
length gave route 5's placement.

6. What does not repeat
=======================

``5_1_grt.odb`` differs between repeat A and repeat B in 713 bytes, while its DEF, the router
guides, every net's and instance's flags and every pin's access points are equal, and the next
stage's database is the same in every build. The difference was not traced, and it does not reach
the routed database. The GDS and SPEF files differ only in the dates that KLayout and OpenRCX
write into their headers. With those records left out they are equal in every build.

Not compared: builds at another thread count, and builds on another machine.
