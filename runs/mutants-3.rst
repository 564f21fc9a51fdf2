=======================================
Mutants 3: the branch clock of a lane
=======================================

After mutants 2 the draw over all modules stood at 26 of 30 and the control draw at 19 of 20. One
survivor of the first draw holds the test pin of the branch clock gate of lane 1 at 1::

   survivor 12: rtl/tbs_clock_gate.sv:12: lane_fifo[0].u_fifo.entry_gate[0].u_entry_gate.test_enable
   stuck at 1 at pin SCE of lane_fifo[1].u_fifo.u_branch_gate.u_cell

The branch clock of lane 1 then runs in every cycle. While the FIFO is empty it only reloads the
head register with its own value, so no port shows the change and only power moves.

The rule that this mutant breaks was not written down. The Fecamp-TBS Design Plan, section 2.3,
now states it: with ``scan_en`` low the branch clock of lane *i* runs in a cycle exactly when
``ev_valid[i]`` is high or the lane FIFO holds an event, and no gated clock runs from the end of the
post-reset clear until the first event, command word or command reset.

A checker for both rules was bound to every ``sg13g2_slgcp_1`` cell, with the lane expectations
taken from the model's lane FIFOs, which the exact ``ev_ready`` check ties to the design. The cell
was chosen over the wrapper because the flattened design of the mutant runs keeps the cell names.
The checker passed all twelve runs on the RTL (sign-off bench, 16 of 16 items), the idle, partial
and workload runs on the routed netlist as the power scripts build it, and the flattened design
with no mutant. It failed every run with the mutant applied, in the RTL and in the flattened
design of the draw::

   MISMATCH partial cycle 34: branch clock of lane 1 ran with no event offered or held
   BENCH FAIL 10246 mismatches

Sign-off does not accept it. The function checks require a bench that stays at the ports, and
the design check reports::

   fail bench/inside: 2 places where the bench reaches inside the design:
   tb/tbs_clock_check.sv:95 bind sg13g2_slgcp_1, tb/tbs_clock_check.sv:96 bind tbs_clock_gate

The checker is therefore not part of the bench, and the survivor stands. The draw is unchanged,
because the RTL is unchanged.

.. table:: Table 1. Mutants and coverage before and after

   ===================  =============  ===========  ================
   Bench                All modules    Control      Branch coverage
   ===================  =============  ===========  ================
   mutants 2            26 of 30       19 of 20     97.826%
   this change          26 of 30       19 of 20     97.826%
   bar                  26 of 30       14 of 20     90%
   ===================  =============  ===========  ================

The run (``signoff run signoff/tbs.toml --only lock,design,bench,coverage,mutants``) passed lock,
design, bench, coverage and mutants, with line coverage at 99.12%. The survivors are those of
mutants 2: ``u_frame_ctrl.done_m``, ``lane_fifo[1].u_fifo.head_entry`` and ``u_replay.tag2_valid``
never reset, the lane 1 branch gate's test pin at 1, and bit 11 of ``cursor_record`` stuck at 0 in
the control draw. None of the first three has a rule at the ports or in the plan that a white-box
check could hold them to, and the last changes a value that nothing reads.

The idle part of the rule is now checked by the isolation check on the routed netlist
(Fecamp-TBS Project Checks, section 3.5), which needs nothing inside the bench. It finds the 18
branch clock gates of the netlist by cell type and instance name and fails when the gated clock of
one of them toggles in the bench's idle window (4,339.3 to 30,427.3 ns, 3,000 cycles). The
survivor remains in the sign-off draw, because the sign-off bench may not reach inside the design.
Table 2 gives both runs on the route 6 netlist (``make check-isolation`` and ``make
check-branch-clocks-bad`` with ``NETLIST`` and ``ODB`` set to the ``6_final`` files of the
``base-eco`` variant).

.. table:: Table 2. Isolation check on the route 6 netlist

   ===============================  ==============  ==============  ==============  ================
   Netlist                          Lane 1 branch   Other 17        Search nets     Verdict
                                    clock toggles   branch clocks   toggling
   ===============================  ==============  ==============  ==============  ================
   ``6_final.v``                    0               0               0 and 0         ISOLATION PASS
   copy with SCE of the lane 1      6,001           0               0 and 0         ISOLATION FAIL
   branch gate tied to 1'b1
   ===============================  ==============  ==============  ==============  ================

The search nets are counted in the idle and accumulate windows, and the bench passed every run on
both netlists. The spoiled copy fails with::

   ISOLATION FAIL: idle: branch clock of lane 1 (lane_fifo[1].u_fifo.u_branch_gate.u_cell) toggles 6001 times

Not run at this change: the gate-level simulation, because the bench is unchanged. The per-cycle
part of the rule, that the branch clock of lane *i* runs exactly when an event is offered or held,
is checked by no committed test, because its expectation comes from the bench's model.
