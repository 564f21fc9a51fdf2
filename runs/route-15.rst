=============================================================
Route 15: the clock tree of route 14 trimmed to its own paths
=============================================================

Route 15 lays out the RTL of ``a4bb1e1`` again, on route 14's outline and floorplan, with three
changes of the flow (``7a08fd7``). Route 14 failed sign-off on one clock pin and missed the
plan's latency budget (runs/route-14.rst, section 4). Both faults lay in the clock balancing.

1. Run
======

``make eco THREADS=8`` from an empty build folder (synthesis 50 s, floorplan 47 s, placement
461 s, tree 538 s, route 2,965 s, final 1,415 s, last fix 4,914 s), then ``make -o eco signoff
THREADS=8 SIGNOFF_FLAGS=--record`` twice (section 5), ``make clock-latency``, ``make gate-paths``,
``make picture`` and ``make clock-picture``. The synthesis, floorplan and placement databases are
byte for byte route 14's; the tree stage is the first that differs.

.. image:: route-15.png

2. Cause
========

``make clock-latency`` on route 14's last-fix database gave

::

   Registers: 6856, arrival 3.208 to 3.543 ns; less delay buffers and balancing stages
   (estimate): 0.985 ns at u_core_reset.first_stage$_DFF_PN0_/CLK to 2.820 ns at
   u_event_buf.macro_capture[3].fields[28]$_DFF_PN0_/CLK

so every register of route 14 arrived 0.4 to 0.7 ns after the latest path without a balancing
stage. The tree stage balances on placement estimates to the latest sink it finds there, 3.662 ns
at the slow corner. On global routes the stages that delay the latest sinks are taken out first,
one per chain a round, while the latest sink moves earlier. Route 14 allowed six rounds, and the
latest sink still moved by 0.05 ns in the sixth:

::

   [INFO FLW-0985] clock balance: trim round 5, 39 stages out, latest 3.441 ns from 3.493 ns
   [INFO FLW-0982] clock balance: clk round 0, target 3.441 ns, latest 3.441 ns, 147 stages added

The balancing then lifted every subtree to 3.441 ns on global routes, and the last fix to
3.604 ns on its extraction. The slew pin had a cause of its own. A balancing stage of the tree
stage, ``clock_balance_763``, took over the five registers of a net that also drove buffers. The
span split passes such nets by, and one of the five, ``u_search.threshold_beam[0]``, lay 983 um
from the other four, so its clock pin saw 174.8 ps at the typical corner.

3. Changes
==========

- The trim on global routes runs until the latest sink moves by less than 0.01 ns, at most twenty
  rounds (``TBS_BALANCE_TRIM_ROUNDS`` in flow/config.mk).
- The nets that the tree stage's balancing makes are split to the 250 um span again
  (flow/post_cts.tcl). That split moved four groups, the slew pin's among them:

  ::

     [INFO FLW-0971] clock split: clock_balance_190_net14123 spans 1018 um, 2 of 4 sinks moved behind cts_balance_split_span_0
     [INFO FLW-0971] clock split: clock_balance_763_net14696 spans 983 um, 1 of 5 sinks moved behind cts_balance_split_span_3

- The last fix's antenna loop asks ``check_antennas`` on the routed database before each new
  route. In route 14 ``repair_antennas`` found no violation and still asked for a route, five times
  over both passes at about 7 minutes each. In route 15 the first pass repaired 16 violations with
  one route and the second pass needed none.

4. Tree and last fix
====================

The trim ran seventeen rounds, from 3.868 to 2.946 ns. Its last round moved the latest sink 36 ps
later (2.982 ns) and ended the trim, and that round's stages were not put back, so the target is
36 ps above the best round. Table 1 sets the balancing of both routes side by side (stage logs
and ``check-layout``).

.. table:: Table 1. Clock balancing, route 14 and route 15

   ================================================  ===================  ===================
   Figure                                            Route 14             Route 15
   ================================================  ===================  ===================
   trim rounds on global routes                      6 (cap)              17
   balancing target on global routes (ns)            3.441                2.982
   latest sink on global routes, balanced (ns)       3.473                3.166
   stages added on global routes                     514                  418
   latest sink on the last fix's extraction (ns)     3.604                3.173
   ``clk`` registers, slow: earliest / latest (ns)   3.208 / 3.543        2.785 / 3.064
   ``clk`` registers, typical / fast: latest (ns)    --                   1.902 / 1.266
   ``clk`` spread, slow / typical / fast (ns)        0.335 / -- / --      0.279 / 0.181 /
                                                                          0.131
   latest path without a balancing stage (ns)        2.820                2.944
   balancing stages in the tree (all stages)         1,944                1,446
   ================================================  ===================  ===================

Table 2 gives the last fix's own readings in sign-off's modes and corners. The first pass left
hold 0.020 ns short of the stage's target of 0.093 ns (doc/plan.rst, section 3.6), and the second
pass ended 6 ps short of it. Sign-off's hold limit is a slack of zero.

.. table:: Table 2. Last fix, sign-off's modes and corners (ns)

   ======================================  =========  =========
   Reading                                 Pass 1     Pass 2
   ======================================  =========  =========
   setup, func, slow                       +0.478     +0.477
   hold, func and shift, fast              +0.073     +0.087
   clock-gate enables, func, slow          +0.640     +0.640
   hold cells placed by the pass           650        41
   ======================================  =========  =========

The earlier tree gives the gate enables 0.19 ns more than in route 14, above the plan's margin of
0.50 ns, and setup 0.14 ns more.

5. Sign-off
===========

The first ``make -o eco signoff THREADS=8 SIGNOFF_FLAGS=--record`` gave

::

   FAIL  clocks       16 of 17 items passed, 837 s
           fail pending/slew/*: nothing fails under the pending row tbs:clocks:slew/*: remove the row
   SIGNOFF FAIL tbs (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt,
   levels, faults, record

and every own check passed in the same run, ``check-layout`` in all its parts. Both rows of
``signoff/pending`` were taken out, and the second run on the same database gave

::

   PASS  clocks       16 of 16 items passed, 1548 s
   SIGNOFF PASS tbs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed again: ``check-scan``, ``check-xcheck``, ``check-power``,
``check-gating``, ``check-isolation``, ``check-layout`` and ``check-command-latency``. The lines of
``check-layout`` were

::

   CLOCKTREE PASS: slow: clk 6856+12 pins, insertion 2.785 to 3.064 ns, skew 0.279 ns
   KEEPOUT PASS: 0 instances, 0 signal nets, 0 supply nets, 0 special signal nets in the 200 x 200 um keep-out
   UTILIZATION PASS: 49.79% of the core without the keep-out (cells 784827.8 um2, ...)
   TOPMETAL2 PASS: database 0 shapes (signal 0, special 0, pins 0, obstructions 0, masters 0), GDS 0 shapes on layer 134

Table 3 sets route 15 against route 14 (sign-off, ``check-power`` at the typical corner on the
routed SPEF, ``check-layout``, ``make gate-paths``).

.. table:: Table 3. Route 14 and route 15

   ==============================================  ===================  ===================
   Figure                                          Route 14             Route 15
   ==============================================  ===================  ===================
   standard-cell area (um2)                        792,950              784,828
   setup, func, slow (ns)                          +0.338               +0.477 (``ev_data``
                                                                        to a lane head)
   hold, fast, both modes (ns)                     +0.099               +0.087
   clock-gate enables, slow (ns)                   +0.451 (last fix)    +0.640
   clock-pin slew, typical (ps)                    174.8 at one pin     85.9
   port-register skew, slow (ns)                   0.161                0.156
   static IR drop, VDD / VSS                       0.059% / 0.063%      0.050% / 0.053%
   standard cells, idle / partial / full (mW)      1.805 / 5.069 /      1.769 / 4.993 /
                                                   20.726               20.328
   idle / full, partial / full                     8.7%, 24.5%          8.7%, 24.6%
   Clock group, idle (mW)                          1.535                1.499
   utilization without the keep-out                not run              49.79%
   ==============================================  ===================  ===================

The worst gate enable runs from ``u_order.merge_tag[3]`` to the configuration unit's branch gate,
launched at 3.099 ns and captured at 1.073 ns (``make gate-paths``, Table 3 of its output). The
worst hold paths are the frame registers that ``u_frame_ctrl`` copies at a close, with 0.09 to
0.13 ns of clock skew against them.

6. Clock power at idle
======================

The Clock group at idle stays above the plan's 1.2 mW (doc/plan.rst, section 2.4).
``scripts/clock_power.py`` on route 15's routed SPEF with the idle activity and propagated clocks
reads 1.490 mW for the group (``check-power``, with ideal clocks, 1.499 mW) and puts 1.403 mW in
the always-running tree, 200 cells on 19.2 mm of routed wire, where release 1.2 had 99
buffers on 13.3 mm for 0.820 mW (runs/release-1.2.rst). The tree clocks 47 registers, 15 more than
the plan counts: the order unit's port reference and port tag. Its cells are 106
``sg13g2_buf_2``, 42 ``sg13g2_buf_8``, 2 ``sg13g2_buf_4`` and 50 delay cells, where the plan
assumed about four delay cells on each ungated register net. Counted by the registers below each
cell in the script's ``nodes.csv`` and ``sinks.csv`` (a count made outside the repository's
scripts), the 42 cells that clock only order-unit registers draw 0.187 mW, 14 cells shared with
other ungated registers 0.109 mW, and the 120 cells that clock only the 32 other ungated registers
0.518 mW.
Neither part has been changed in this run. The run, from the checkout with the idle activity of
the sign-off run's ``check-power`` and ``TBS_CELL_LIB_TYP`` and ``TBS_SRAM_LIBS_TYP`` set as
flow/libs.mk sets them, was::

   R=build/flow/results/ihp-sg13g2/tbs/base-eco
   CLOCK_POWER_ODB=$R/6_final.odb CLOCK_POWER_SPEF=$R/6_final.spef \
     CLOCK_POWER_SAIFS="idle build/checks/power/idle.saif" python3 scripts/clock_power.py

   always-running tree                          0.7755     0.6271     0.0001     1.4026  94.16%  1.0000
   idle     parts     1.4895 mW   Clock group     1.4895 mW   difference +0.000%

7. Hold cells
=============

``make hold-census`` on the sign-off database counted 1,140 hold cells (17,487 um2), 40 over the
plan's budget of 1,100 (doc/plan.rst, Table 10). Table 4 gives them by class.

.. table:: Table 4. Hold cells of route 15 by class

   ===================================  ======  ========
   Class                                Budget  Route 15
   ===================================  ======  ========
   ``ev_data``, ``cmd_*``, ``scan_in``  220     141
   macro input                          336     293
   scan hop                             150     239
   register to register                 400     466
   other                                --      1
   total                                1,100   1,140
   ===================================  ======  ========

The last fix placed 755 of them, the final stage 116, the tree stage 225 and the global-route stage
44. The census reads 155 scan-hop cells and 251 register-to-register cells as spare on the routed
database, so the classes over budget carry cells that their paths no longer need.

::

   HOLD cells total 1140 17487.2 um2, delay cells on clock nets left out 234
   HOLD surplus scan hop               given   53.481 needed    1.882 ns,  155 spare cells
   HOLD surplus register to register   given  100.139 needed    6.522 ns,  251 spare cells

8. Not run
==========

The release run from a clean clone and the kit's extra DRC decks were not run on route 15. ``make -o eco handoff`` and ``make -o eco handoff-bad`` ran on its database after the sign-off
run and gave::

   CHECK handoff /tmp/tbs-flow-f2af6c097ab8/build/handoff: all views present and complete
   CHECK handoff /tmp/tbs-flow-f2af6c097ab8/build/handoff-bad: 10 failed
   handoff-bad: the check failed on the spoiled copy, as it must

The views' index names commit ``649f7de`` with uncommitted changes to the README in the checkout.
The integration notes keep release 1.2's figures.
