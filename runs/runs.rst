==========
Flow runs
==========

Each row is one run of the flow on the full RTL and the stage it reached. Setup is the functional
mode at the slow corner and hold the fast corner, timed with the sign-off constraints on placement
estimates, or on extracted parasitics once the run reaches the final stage. Overflow is that of a
global route of the database, DRC the detailed router's count. Area is the standard-cell area
without the macros. Route 1 was not timed after routing, and the area of place-2 was not kept.
Runs up to cts-1 and route-1 used ``FIFO_DEPTH`` 8, later runs 12. Eco-1 is the repair after
routing tried on a copy of route 2, and route-4 is the first run with timing-driven placement and
that repair in the flow, and its last-fix row is the database of ``make signoff``. A slack
shown as met has no miss at that stage. Cts-2 is the floorplan with 40 um macro seams, timed in
the flow's own mode after the tree. Route-5 is the first run on the outline at RTL freeze, its
CTS row in the flow's own mode, its final row the extracted layout before that stage's repair,
and its two last-fix rows judged by sign-off before and after the port-skew repair.
Route-6 is ``make signoff`` from a clean clone, which gave ``SIGNOFF PASS``. Rel-1.0 is the
release run, ``make signoff`` with ``--release`` from a clean clone of ``a926ebc``, whose database
is the same file as route 6's, so its func figure is route 6's. Repeat A and B of
runs/repeat-1.rst gave that database too and have no rows of their own. Routes 7 and 8 are the
first routes of the tree of runs/tree-1.rst, made by ``make eco`` and ``make signoff`` in the
working checkout, and their databases were not timed by ``make report-func``. Rel-1.1 is the
release run of ``2e3d56a``, whose database is route 8's. Routes 9 and 10 build the tree without
the tree builder's delay buffers, route 11 is route 10's flow rebuilt at eight threads, and
rel-1.2 is the release run of release 1.2, whose database is route 10's and route 11's.
Eco-2a to eco-2c repeat only the last-fix stage of release 1.2 on sign-off's cell Liberty.
Hold-1 is the new last fix of runs/hold-1.rst, section 8, on release 1.2's final-stage database,
and route 12 the library-only build of release 1.3, whose sign-off failed on clock-pin slew and
on the record of release 1.2. Route 13 is the first candidate of release 1.3, whose sign-off
failed on the record alone before its figures were recorded again. Route 14 is the layout of the
RTL with the repaired merge and command order and eight-deep lane FIFOs, whose sign-off failed on
the clock-pin slew of one register. Route 15 is that RTL with the clock balancing trimmed to
convergence and the balanced nets split to span, and rel-1.3 the release run of release 1.3,
whose last-fix database is route 15's.

WNS is the figure of each run's record, in the mode named above. Func WNS is the worst setup slack
of the functional mode at the slow corner, with ``scan_en`` and ``test_mode`` held low as sign-off
holds them, timed by ``make report-func`` on the run's stored database with the flow's parasitics.
The flow's own mode leaves the test pins free, and on most of these databases its worst path runs
from ``scan_en``, bounded at one core period, to a clock gate or an antenna diode. All func figures
were timed afterwards on the stored databases by that target, and ``--`` marks a database that was
not kept. The target reads the parasitics ahead of the constraints, as sign-off does, so that the
port budgets count from a clock arrival with wires. On the route-4 CTS database this gives +0.289
ns, against 0.159 ns from the same constraints read first. After routing it reads the stage's
extraction, scaled per corner from route 5 on and nominal before. On the last-fix databases of
routes 5 and 6, sign-off's own extraction reads 0.17 to 0.18 ns faster than the scaled one.

.. table:: Table 1. Runs

   ========  =========  ========  =============  ========  =========  ========  ===  ==========  ======================
   Run       Stage      WNS (ns)  Func WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)  Record
   ========  =========  ========  =============  ========  =========  ========  ===  ==========  ======================
   place-1   placement  -4.934    --             -1266.2   -0.506     87,218    --   658,302     place-1-scan-order.rst
   place-2   placement  -7.456    --             -2367.4   -0.503     111,045   --   --          place-1-scan-order.rst
   place-3   placement  -3.162    --             -297.6    -0.395     6         --   648,100     place-1-scan-order.rst
   cts-1     CTS        -0.368    --             -0.527    -0.080     468       --   754,889     cts-1.rst
   route-1   route      --        --             --        --         0         0    --          route-2.rst
   route-2   final      -2.641    -2.641         -80.343   -0.103     0         0    868,581     route-2.rst
   route-2   sign-off   -3.529    -2.641         -175.2    -0.045     0         0    868,581     route-2.rst
   eco-1     sign-off   -0.746    -0.547         -7.614    met        --        0    --          eco-1.rst
   place-5   placement  -0.650    +0.489         -20.3     --         --        --   --          place-5.rst
   route-4   CTS        0.159     +0.289         0.0       0.078      --        --   --          route-4.rst
   route-4   sign-off   met       +0.222         0.0       -0.016     0         0    872,899     route-4.rst
   route-4   last fix   +0.059    +0.187         0.0       +0.079     0         0    874,497     route-4.rst
   cts-2     CTS        +0.15     +0.149         0.0       +0.07      --        --   836,547     route-4.rst
   route-5   CTS        +0.29     +0.295         0.0       +0.07      --        --   836,604     route-5.rst
   route-5   final      -2.469    -2.469         -21.565   -0.079     0         0    --          route-5.rst
   route-5   last fix   +0.190    +0.009         0.0       +0.088     0         0    876,727     route-5.rst
   route-5   last fix   +0.149    -0.025         0.0       +0.088     0         0    876,773     route-5.rst
   route-6   sign-off   +0.224    +0.054         0.0       +0.088     0         0    876,849     route-6.rst
   rel-1.0   sign-off   +0.224    +0.054         0.0       +0.088     0         0    876,849     release-1.0.rst
   route-7   sign-off   +0.125    --             0.0       +0.084     0         0    821,381     route-7.rst
   route-8   sign-off   +0.097    --             0.0       +0.042     0         0    823,489     route-8.rst
   rel-1.1   sign-off   +0.097    --             0.0       +0.042     0         0    823,489     release-1.1.rst
   route-9   sign-off   +0.479    --             0.0       +0.082     0         0    817,870     route-9.rst
   route-10  sign-off   +0.419    --             0.0       +0.100     0         0    834,934     route-10.rst
   route-11  sign-off   +0.419    --             0.0       +0.100     0         0    834,934     route-10.rst
   rel-1.2   sign-off   +0.419    --             0.0       +0.100     0         0    834,934     release-1.2.rst
   eco-2a    sign-off   +0.345    --             0.0       +0.077     0         0    814,749     eco-2.rst
   eco-2b    sign-off   +0.342    --             0.0       +0.085     0         0    817,106     eco-2.rst
   eco-2c    sign-off   +0.326    --             0.0       +0.096     0         0    828,014     eco-2.rst
   hold-1    sign-off   +0.330    --             0.0       +0.100     0         0    819,637     hold-1.rst
   route-12  sign-off   +0.427    --             0.0       +0.082     0         0    817,904     hold-1.rst
   route-13  sign-off   +0.406    --             0.0       +0.100     0         0    809,117     route-13.rst
   route-14  sign-off   +0.338    --             0.0       +0.099     0         0    792,950     route-14.rst
   route-15  sign-off   +0.477    --             0.0       +0.087     0         0    784,828     route-15.rst
   rel-1.3   sign-off   +0.477    --             0.0       +0.087     0         0    784,828     release-1.3.rst
   ========  =========  ========  =============  ========  =========  ========  ===  ==========  ======================
