================================================================
Route 14: the repaired merge and command order, laid out once
================================================================

Route 14 lays out the RTL of ``a4bb1e1``: the order unit that marks frames and ordered commands at
the ports, the merge that works through the segments and stops on a pending close, the replay of a
frame without a band, and eight-deep lane FIFOs (Interface Specification, sections 3.3, 4.1, 5.4
and 8.3; Fecamp-TBS Design Review, Table 8). The flow is route 13's (runs/route-13.rst) with one
change in the last fix, and the outline is the one at RTL freeze.

1. Run
======

``make eco THREADS=8`` from an empty build folder, the last fix run twice (section 3) (synthesis 39 s, floorplan 38 s, placement
431 s, tree 592 s, route 3,631 s, final 2,413 s, last fix 6,433 s), then ``make -o eco signoff
THREADS=8 SIGNOFF_FLAGS=--record``, ``make gate-paths``, ``make picture`` and ``make
clock-picture``. The route and final stages ran beside the bench, coverage and mutant runs and a
CI run from a clean clone, so their times are longer than an idle machine gives.

.. image:: route-14.png

2. Timing of the order unit
===========================

The first placement of the new RTL missed setup by 0.399 ns on the event inputs. Each lane's wrap
test (its shot below the port reference) was gathered across all six lanes and selected the tag of
every FIFO entry in the same cycle, so ``ev_data`` of lane 1 reached an entry of lane 5 through 19
stages across the west strip.

::

   Startpoint: ev_data[56] (input port clocked by clk)
   Endpoint: lane_fifo[5].u_fifo.entry_store[5].stored[33]$_DFF_PN0_
   -0.399   slack (VIOLATED)

Each lane now tests its own event and picks its own tag, and the specification places a frame mark
after the other events of its edge, so no lane waits for another. The placement then met setup
(+0.136 ns worst, ideal clocks). The tree stage of that RTL read -0.621 ns at the enable of the
order unit's branch gate, an OR of the six lanes' accepts into a gate near the root. The 15
registers that change with same-edge inputs, the port reference and the port tag, moved to the
root clock with a hold multiplexer (``a4bb1e1``), and the branch gate is enabled by command marks
and waiting marks alone.

Table 1 gives the stages before the last fix (placement estimates before routing, the flow's
reports).

.. table:: Table 1. Stages before the last fix

   ===========================================  ==================
   Figure                                       Route 14
   ===========================================  ==================
   placement: setup func, slow (ns)             +0.136
   tree stage: setup func / hold (ns)           +0.100 / -0.002
   global route: setup / hold (ns)              +0.29 / 0.00
   global route overflow                        0
   last fix, before repair: setup / hold /      +0.189 / +0.047 /
   gate enables (ns)                            +0.356
   ===========================================  ==================

3. Last fix
===========

The first pass repaired to setup +0.345, hold +0.120 and gate enables +0.529 ns on the last fix's
extraction, and read +0.279, +0.083 and +0.453 ns in sign-off's modes and corners once routed. Both
the hold and the gate readings were short of the targets, so the second pass ran, and it stopped in
``repair_timing -setup``:

::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_order.merge_tag\[2\]$_DFF_PN0_/Q
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_37287_/Y' and net
   'u_config.error_enable' at grid (1191600, 558000): found route to 1 pins, expected 2

Rebuffering builds a net again from its global route, and the first pass's incremental route had
left the guide of ``u_config.error_enable`` short of one pin. The second pass now sizes cells and
swaps pins only, and a repair that still stops is reported (FLW-0978) rather than ending the stage.
The stage ran again from the final-stage database.

Table 2 gives the last fix's own readings in sign-off's modes and corners (``ECO_SIGNOFF`` and
``ECO_READING`` lines of the stage log) after each pass.

.. table:: Table 2. Last fix, sign-off's modes and corners (ns)

   ======================================  =========  =========
   Reading                                 Pass 1     Pass 2
   ======================================  =========  =========
   setup, func, slow                       +0.279     +0.338
   hold, func and shift, fast              +0.083     +0.099
   clock-gate enables, func, slow          +0.453     +0.451
   hold cells placed by the pass           838        4
   ======================================  =========  =========

The second pass reached the hold target (0.093 ns) and the setup margin, but not the gate target:
the stage warns ``FLW-0969 ... gate enables 0.451 ns, short of the targets``. The plan's margin for
the clock-gate enables (+0.50 ns, doc/plan.rst section 3.6) is therefore missed by 0.05 ns, while
sign-off's own setup check on the gates is met. The first pass also trimmed 259 of the 447 hold
cells of the earlier stages to a faster master. Each pass ran its antenna loop three times:
``repair_antennas`` found no violation in the second and third rounds and still asked for another
detailed route, which cost about 4 minutes a round.

4. Sign-off
===========

``make -o eco signoff THREADS=8 SIGNOFF_FLAGS=--record`` gave

::

   SIGNOFF FAIL tbs (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt,
   levels, faults, record
   fail slew/func/typ_1p20V_25C: 174.8 ps (at most 150), u_search.threshold_beam[0]$_DFFE_PN0P_/CLK;
   1 of 7000 pins over

and of the own checks ``check-scan``, ``check-xcheck``, ``check-power``, ``check-gating``,
``check-isolation`` and ``check-command-latency`` passed, while ``check-layout`` failed on the
plan's latency budget and stopped before its keep-out, utilization and TopMetal2 parts:

::

   CLOCKTREE FAIL: slow: clk register latency 3.543 ns above 3.3 ns at
   u_event_buf.macro_capture[3].fields[38]$_DFF_PN0_

Table 3 sets route 14 against route 13, both in the working checkout (sign-off, ``check-power``
at the typical corner on the routed SPEF, ``check-layout``).

.. table:: Table 3. Route 13 and route 14

   ==============================================  ===================  ===================
   Figure                                          Route 13             Route 14
   ==============================================  ===================  ===================
   RTL, ``FIFO_DEPTH``                             ``163c2ad``, 12      ``a4bb1e1``, 8
   logic cells in the synthesized netlist          28,119               27,495
   standard-cell area (um2)                        809,117              792,950
   setup, func, slow (ns)                          +0.406               +0.338 (``ev_data``
                                                                        to the port tag)
   hold, fast, both modes (ns)                     +0.100               +0.099
   clock-gate enables, slow (ns, last fix)         +1.059               +0.451
   clock-pin slew, typical (ps)                    127                  174.8 at one pin
   port-register skew, slow (ns)                   0.084                0.161
   ``clk`` registers, slow: earliest / latest      -- / 3.071           3.208 / 3.543
   (ns)
   static IR drop, VDD / VSS                       --                   0.059% / 0.063%
   standard cells, idle / partial / full (mW)      --                   1.805 / 5.069 /
                                                                        20.726
   idle / full, partial / full                     --                   8.7%, 24.5%
   Clock group, idle (mW)                          0.905                1.535
   flops behind a clock gate                       --                   99.2% of 7,000
   ==============================================  ===================  ===================

Three figures of the clock tree are worse than route 13's: one ``u_search`` clock pin with 174.8 ps
of slew at the typical corner (sign-off's limit is 150 ps), the latest ``clk`` register at 3.543 ns
against the plan's 3.3 ns, and the Clock group at idle at 1.535 mW against the plan's 1.2 mW. Route
14 added 15 registers on the root clock, the order unit's port reference and port tag, which the
flow balances with always-running delay stages as it does the other ungated registers; this is the
likely cause of the idle Clock group and is not yet shown by a census. The slew pin and the latest
register were not traced further in this run. Both are listed in ``signoff/pending``.

5. Not run
==========

The release run from a clean clone, the kit's extra DRC decks, ``make handoff``, ``make gate-paths``,
``make hold-census`` and the keep-out, utilization and TopMetal2 parts of ``check-layout`` were not
run on route 14. The gate-enable figure above is the last fix's own reading, which equalled
sign-off's on route 13.
