=================================================
Eco-2: the last fix timed with sign-off's Liberty
=================================================

Release 1.2 carries 2,592 hold cells, 708 more than release 1.1, because its last-fix stage
repairs hold to 0.17 ns. That margin covers the gap between the flow, which times the standard
cells with the kit's Liberty (revision 0.1.4), and sign-off, which reads the flow platform's copy
(revision 0.1.3), plus what routing the repair takes off (doc/plan.rst, section 3.6). Eco-2
times the last-fix stage with sign-off's Liberty instead, to see how many hold cells the margin
then needs. It is an experiment after the release and changes nothing in it.

1. Runs
=======

Each run is a copy of the release checkout (``9ab3876``) whose stages up to the final stage were
taken over from the working checkout's build, which equals the release build (runs/release-1.2.rst,
Table 8), so only the last-fix stage ran again. In the copy, ``flow/flow.mk`` passes the flow
platform's standard-cell Liberty to the last-fix stage alone, with the kit's SRAM views as before,
and sets its hold margin::

   PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
   SIGNOFF_LIBS = SLOW_LIB_FILES="$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib <SRAM slow views>" \
                  FAST_LIB_FILES="$(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib <SRAM fast views>" \
                  LIB_FILES="$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib <SRAM slow views>"
   ... $(ORFS) $(ECO_ROUTED) $(SIGNOFF_LIBS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_routed.tcl ...
   TBS_ECO_HOLD_MARGIN=0.14 (eco-2a), 0.16 (eco-2b), 0.18 (eco-2c)

The setup margin (0.30 ns), the gate-enable margin (0.20 ns) and the rest stayed as released. The
last-fix stage ran with ``make eco`` at four threads for eco-2a and eight for eco-2b and eco-2c,
then ``make -o eco signoff``. The copies lie outside the repository, so the lock was not compared,
and ``record`` failed each run on the cell area alone, which is 2 to 2.4% below the recorded
figure. Every other check of the sign-off command and every own check passed on each run.

The margins were chosen in turn. With both sides on the same Liberty the gap was expected to be
the 0.05 ns that routing the repair took on route 9, so eco-2a repaired to 0.088 + 0.05 = 0.14 ns.
Sign-off read +0.077 ns, a gap of 0.063 ns. Eco-2b added the 0.011 ns that eco-2a missed by and
repaired to 0.16 ns; sign-off read +0.085 ns, a gap of 0.075 ns. Eco-2c takes that gap, the target
and 0.01 ns of guard, 0.075 + 0.088 + 0.01 = 0.173 ns, rounded up to 0.18 ns.

2. Figures
==========

Hold cells are counted by ``scripts/hold_census.tcl`` on each run's sign-off output, the gate
enables by ``make gate-paths``, and the Clock group by ``check-power``. Every run starts the last
fix from the same 1,358 hold cells of the earlier stages; the cells taken out and inserted are the
last-fix log's (FLW-0968, RSZ-0032).

.. table:: Table 1. Release 1.2 and the runs of eco-2

   ====================================  =============  ================  ================  ================
   Figure                                Release 1.2    Eco-2a            Eco-2b            Eco-2c
   ====================================  =============  ================  ================  ================
   cell Liberty of the last fix          kit (0.1.4)    sign-off (0.1.3)  sign-off (0.1.3)  sign-off (0.1.3)
   hold margin of the last fix (ns)      0.17           0.14              0.16              0.18
   last-fix threads, time (s)            8, 1,819       4, 2,977          8, 1,744          8, 2,030
   hold cells taken out, inserted        20, 1,254      55, 53            34, 176           23, 831
   sign-off verdict                      PASS           FAIL (record)     FAIL (record)     PASS
   hold, fast corner (ns)                +0.100         +0.077            +0.085            +0.096
   setup, func, slow corner (ns)         +0.419         +0.345            +0.342            +0.326
   worst clock-gate enable, slow (ns)    +0.655         +0.770            +0.768            +0.718
   hold cells (count, um2)               2,592, 42,326  1,356, 22,143     1,500, 24,494     2,166, 35,370
   hold cells on scan hops               1,624          625               716               1,265
   cell area (um2)                       834,934        814,749           817,106           828,014
   latest clk register, slow (ns)        3.131          3.104             3.105             3.119
   clk spread, slow (ns)                 0.297          0.291             0.291             0.289
   clock-pin slew, typical (ps)          116            112               112               115
   port skew, slow (ns)                  0.129          0.113             0.115             0.125
   Clock group, idle / full (mW)         0.919 / 9.143  0.913 / 9.138     0.913 / 9.137     0.916 / 9.149
   idle / full, partial / full           5.5%, 22.0%    5.5%, 22.0%       5.5%, 22.0%       5.5%, 22.0%
   ====================================  =============  ================  ================  ================

Eco-2c meets every target of release 1.2 that a working run can show (hold +0.096 ns, setup
+0.326 ns, gate enables +0.718 ns, latest register 3.119 ns, Clock group 0.916 and 9.149 mW)
with 2,166 hold cells, 426 fewer than the release, and sign-off passed it with the record
compared, since its cell area lies within 2% of the release's. Eco-2b, with 1,500 hold cells,
missed the hold target of +0.088 ns by 0.003 ns. Setup falls by 0.07 to 0.09 ns against the
release, because the release's setup margin of 0.30 ns, repaired on the kit's Liberty, reads
about 0.1 ns better on sign-off's.

So the Liberty gap accounts for part of the hold cells: on sign-off's Liberty the flow's margin
still has to lie 0.07 to 0.08 ns above the target (0.063, 0.075 and 0.084 ns between the margin
and sign-off's reading in the three runs), which is what the incremental routing of the repair
and the last balancing take off, not a Liberty difference. Between margins of 0.16 and 0.18 ns
the last fix's hold repair grows from 176 to 831 cells, most of them on scan hops, whose slack lies
in that band. On sign-off's Liberty, raising sign-off's hold from +0.085 to +0.096 ns took 666
more cells, and the release, repaired on the kit's Liberty to a similar reading (+0.100 ns),
holds 426 more than eco-2c.

Eco-2c is a candidate for a later release. It has not been built from a committed flow, repeated
or run through the kit's extra DRC decks, so release 1.2 stays as released.

3. Not run
==========

No copy of a run was rebuilt, so the runs' repeatability at their thread counts was not seen, and
the kit's extra DRC rules were not run on them. The Liberty switch is not part of the committed
flow.
