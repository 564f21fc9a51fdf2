=========================================
ECO 1: repair after routing on route 2
=========================================

The flow's last repair runs at global routing, and route 2 lost 1.8 ns between that stage and its
extracted layout. ECO 1 tried the repair stage that now follows detailed routing
(``flow/eco.tcl``) on a copy of the route 2 database (variant ``eco1``), then timed the result
with the sign-off command (``signoff run signoff/tbs.toml -D variant=eco1 --only timing``).

Method
======

The stage extracts the routed database in a session of its own, reads the SPEF, and runs
``repair_design`` with 20% slew and capacitance margins, ``repair_timing -setup`` with a margin of
0.2 ns and ``repair_timing -hold`` with 0.05 ns. Cells are legalized, the wires of every net whose
pins or cells changed are removed, and the incremental global and detailed routers route them
again, followed by one antenna repair and fill.

Two problems were found and fixed on the way. Extraction in the repair session left short
diagonal patches at the macros' off-grid pins, and the detailed router stopped on them::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(422.67, 1330.14)
                    end=(423.84, 1328.04), layer Metal2 on net net871

Extraction now runs in a separate session. The routed database itself carries the same patches
at macro and port pins, so the nets of every macro pin and port are routed again as well. Reading
estimated parasitics under the SPEF stops the timer (``EST-0104 inconsistent parasitics state``),
so the nets that the repair creates are timed on their pin loads alone until they are routed.

Results
=======

The stage touched 4,545 nets and routed 4,207 of them again. Detailed routing converged to no
violation twice (before and after 39 antenna diodes). It took 32 minutes on four threads.

.. table:: Table 1. Sign-off timing of route 2 before and after the repair

   ===========================  ============  ============
   Check                        Route 2       ECO 1
   ===========================  ============  ============
   setup, slow corner (ns)      -3.529        -0.746
   setup endpoints missed       395           24
   hold, fast corner (ns)       -0.045        met
   recovery, slow corner (ns)   met           -0.794
   ===========================  ============  ============

The setup misses left are on the merge grant (``lane_fifo[2].u_fifo.head_entry[27]`` to
``u_merge.grant_time[18]``), a path of 23 levels whose registers were placed 1 mm apart. The
recovery miss is new. The repair put ``sg13g2_buf_1`` fan-out buffers on the core reset tree, which
it sized against pin loads only, and one of them drives 0.50 pF with a slew of 3.1 ns::

   8  498.0561  3.1182  2.3658  6.9036 ^ fanout8921/X (sg13g2_buf_1)

The repair now excludes ``sg13g2_buf_1`` and ``sg13g2_buf_2``. Route 4 is the first run with the
stage in the flow.
