=============================
Fecamp-TBS Project Checks
=============================

The sign-off command checks the function, timing, layout and power of Fecamp-TBS, but it does not
shift the scan chains, compare the idle and partial-load power with full load, count the flops
behind clock gates or look at the operand isolation of the search unit. The project's own checks
below cover those targets, the reset behaviour of the control outputs and the floorplan targets of
the routed layout. Each is a Python or OpenROAD Tcl script under ``scripts/`` with a target in
``scripts/checks.mk``, is run from the repository root, writes
only under ``build/checks/`` and uses at most two threads. A check fails on a missing input, a
crash, a time-out or an output line that it cannot read, as well as on a missed target.

1. Inputs
=========

The checks read the flow's results and the constraints. Table 1 lists the make variables and
their defaults, which point at the ``base`` variant of the flow.

.. table:: Table 1. Inputs

   =================  =============================================  ==============================
   Variable           Default                                        Read by
   =================  =============================================  ==============================
   ``ODB``            ``3_place.odb``, later ``6_final.odb``         gating, power, isolation
   ``NETLIST``        written from ``ODB`` when empty                gating, power, isolation
   ``SDC``            ``constraints/tbs.sdc``                        power
   ``SPEF``           empty, so parasitics are estimated from        power
                      placement
   ``SYNTH_NETLIST``  ``1_2_yosys.v``                                comparison, four-state check
   ``FINAL_NETLIST``  ``6_final.v``                                  scan shift
   ``SCAN_CHAINS``    ``scan_chains.txt``                            scan shift
   =================  =============================================  ==============================

``make check-netlist`` synthesizes a flat netlist of the current RTL into
``build/checks/quick/tbs_synth.v`` with the slow Liberty, for use before the flow has run.

2. Simulation models
====================

2.1 Standard cells
------------------

Verilator does not simulate the kit's UDP-based cell models correctly (a plain
``sg13g2_dfrbpq_1`` never captures). ``scripts/cell_models.py`` therefore generates
``build/checks/cells.v`` from ``sg13g2_stdcell_typ_1p20V_25C.lib``. Combinational cells and
three-state buffers are written from their ``function`` and ``three_state`` strings, flops from
their ``ff`` groups with clear, preset and the clear-preset values, and latches from their
``latch`` groups. The two clock gates (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``) exist in Liberty
only as state tables. Their models are written out in the script, which stops if the state table
in the Liberty file no longer reads as expected.

With ``--self-test`` the script simulates 20 cells in Verilator and compares every output with
the Liberty semantics evaluated in Python. Combinational cells get every input vector, and
sequential cells 400 random steps in which clocks and enables never change together with data.
The test passes when no output differs.

Note that the flop models take an asynchronous clear or preset on its edge. A clear that is
already low at time 0 acts only at the first clock edge, because a two-state simulator sees no
edge there.

2.2 Memories
------------

The macros use the kit's behavioural models (``RM_IHPSG13_2P_512x32_c2_bm_bist.v``,
``RM_IHPSG13_1P_512x64_c2_bm_bist.v`` and their ``*_core_behavioral_*`` files), compiled with
``FUNCTIONAL`` defined.

2.3 Netlist comparison
----------------------

``scripts/gate_compare.py`` builds the RTL and a netlist with the generated models into one
Verilator binary (``scripts/gate_compare_tb.sv``) and drives both with the same random traffic for
12,000 cycles. Events on all six lanes, random ``dl_ready`` and random command words are applied.
The resets are first released for eight cycles and then asserted, because the reset synchronizers
start low in a two-state simulator and the RTL's asynchronous resets need a falling edge.
``ev_ready``, ``dl_valid``, ``cmd_ready`` and ``dl_data`` (while ``dl_valid`` is high) must be
equal in every cycle, and at least 20 packets must leave the design. A netlist of older RTL
fails this comparison.

3. Checks
=========

Table 2 gives what each check measures and its pass criterion.

.. table:: Table 2. Checks

   =========================  ===============================  =========================================
   Target                     Measures                         Passes when
   =========================  ===============================  =========================================
   ``check-cells``            generated models against         no output differs
                              Liberty
   ``check-compare``          netlist with the models against  no output differs, at least 20 packets
                              the RTL
   ``check-gating``           flops whose clock passes a       at least 90% gated, every clock traced
                              clock gate                       to a port
   ``check-scan``             length and order of every chain  every chain equals the stitching record
   ``check-xcheck``           unknown control outputs after    none, and a status packet was seen
                              reset
   ``check-power``            standard-cell power at idle,     idle at most 15% and partial load at
                              partial and full load            most 40% of full load
   ``check-isolation``        toggles of the search datapath   none in either window, and no branch
                              outside a search, and of the     clock toggles at idle
                              branch clocks at idle
   ``check-command-latency``  clock edges from an APPLY's      mark at edge 6 or 7 and effect by edge 8
                              last word to its mark and its    for each of at least 60 commands
                              effect, on the RTL
   ``checks``                 all of the above
   =========================  ===============================  =========================================

3.1 Clock gating
----------------

``scripts/gating.py`` reads a netlist, or writes one from a database, and traces the clock pin of
every flop back to a port. Buffers and inverters are passed, and every ``sg13g2_slgcp_1`` or
``sg13g2_lgcp_1`` output on the way is counted. A flop is gated when at least one clock gate lies
on its path. Any other cell on a clock path fails the check. The script prints the count by unit
(the first part of the register name) and by clock root, and lists the ungated flops. The plan's
98% is printed beside the specification's 90%, which decides the result.

3.2 Scan shift
--------------

``scripts/scan_shift.py`` reads the chain record that the tree stage writes when it orders the
chains again (``scan_chains.txt``, one line per register with its chain and name, in shift order) and
simulates the stitched netlist with ``scan_en`` and ``test_mode`` high, both clocks at 40 ns and
both resets released. Chain 7 holds the ``cmd_clk`` registers. Each load shifts the longest
chain plus 96 cycles into all eight ``scan_in`` pins at once. The first load is a random bit string
per chain, and the chain length is found as the shift delay at which ``scan_out`` repeats it. The
next loads place the binary position number of each register, one bit per load, so that every
register must hold a code that no other position has. After each load the state of every
recorded register is read, and one register out of place, missing or added fails its chain.

3.3 Four-state check
--------------------

``scripts/xcheck.py`` simulates the synthesized netlist in Icarus (``iverilog -g2012``) with the
kit's own cell models and ``scripts/xcheck_tb.sv``, so every register and memory word starts
unknown. The synthesized netlist has no clock tree, but its clock gates still delay the gated
clocks by a few simulation steps. Every kit flop is therefore put behind a wrapper that delays Q
by 0.1 ns, to avoid a register behind a gate seeing data that changed on the same edge. Both
resets are asserted together for 200 ns and released. Two frames are then sent on lanes 0 and 1,
the second closed by a command, and each reset is pulsed alone afterwards. From the first
assertion on, ``ev_ready`` and ``dl_valid`` are checked at every falling edge of ``clk``,
``cmd_ready`` at every falling edge of ``cmd_clk``, and ``dl_data`` whenever ``dl_valid`` is high.
None may be unknown, and at least one status packet must be seen.

3.4 Power
---------

``scripts/power.py`` runs the bench's ``idle``, ``partial`` and ``workload`` runs on the netlist in
Verilator, with ``+period_ns=8.695``. The bench writes no files, so ``scripts/power_dump.sv``
instantiates ``tbs_tb`` and opens the SAIF dump. A first pass of each run reads the window that the
bench prints (``idle_start_ns`` to ``idle_end_ns``, ``partial_start_ns`` to ``partial_end_ns``,
``workload_start_ns`` to ``workload_end_ns``) and its verdict. A second pass dumps the activity of
``dut`` over that window only. Verilator counts toggles from the start of the dump, but T0, T1 and
the duration from time 0, so the script rewrites the SAIF with the window as its duration.

``scripts/power.tcl`` then reads the database, the typical Liberty of the cells and macros, the
SDC in ``func`` mode and the SPEF, or estimates parasitics from placement when no SPEF is given,
and runs ``report_power`` once for each activity in the same session. Standard-cell power is the
sum of the Sequential, Combinational and Clock groups: internal, switching and leakage power of
every standard cell, with the switching power of the nets that the cells drive. The Macro group
(the eight SRAMs and the nets that their outputs drive) is shown apart and not counted. Nets
driven by input ports belong to no cell and are not counted either.

The check fails when idle exceeds 15% or partial load 40% of full load, when a run does not end
with ``BENCH PASS`` on the netlist, or when less than 95% of the pins have activity. The plan's
idle budget of 10% is printed with its verdict but does not decide the result.

Beside ``report_power.log`` the script writes ``power.csv`` into its report folder
(``build/checks/power/``), one row per load and ``report_power`` group with the internal,
switching, leakage and total power in mW. Each row also names the run, its window and verdict,
the clock rates counted from the toggles of ``clk`` and ``cmd_clk`` in the window's activity, the
share of annotated pins, the corner with the nominal voltage and temperature of the standard-cell
Liberty, the parasitics and the Liberty files read. An old table is removed at the start, so a
run that stops early leaves none. The hand-off figures are read from this table.

3.5 Operand isolation
---------------------

``scripts/isolation.py`` takes every flop whose name begins with ``u_search.`` (the threshold,
root, product, count and sum registers and their control) and every net whose whole fan-in,
through combinational cells, is those registers. These nets are the adders, comparators,
``tbs_isqrt`` stages and threshold multiplier of the search unit. Nets that also depend on
other units, such as the capture of ``search_rd_data``, are left out. Their toggles are counted
in two windows of the netlist simulation above.

* Idle: the bench's idle window.
* Accumulate: from ``workload_start_ns`` to 460 cycles before the first downlink packet. A frame's
  first packet leaves within 450 cycles of its close, so no search runs in this window while
  events arrive at full rate.

The check passes when no such net toggles in either window and 99% of them are found in the
dump. Both windows must be at least 256 cycles long.

The idle window also holds the branch clocks to the Fecamp-TBS Design Plan, section 2.3, which
stops every gated clock until the first event, command word or command reset. The branch clock
gates are found by cell type and instance name. They are the gates of the six lane FIFOs
(``lane_fifo[i].u_fifo.u_branch_gate.u_cell``), of the two histogram banks
(``u_hist.bank_path[i].u_bank_gate.u_cell``) and the ``u_branch_gate.u_cell`` of the order unit,
merge, window, event buffer, search, band, replay, downlink, command decoder, configuration and
frame control, 19 in all. Each must be a clock gate whose clock comes from a port through buffers and
inverters alone. A missing gate, or a gate of that name that is not in the list, fails the check.
The toggles of every gate's output net in the idle window are printed, and the check fails when
one of them is not 0 or is missing from the dump. The outputs of the leaf gates are counted and
printed as well, but do not decide the result.

The netlist is simulated by the binary in ``sim/`` of the checks folder, which ``CHECKS_DIR``
moves. A spoiled netlist gets a binary of its own in its work folder.

3.6 Command latency
-------------------

``scripts/command_latency.py`` builds the RTL with ``scripts/command_latency_tb.sv``, which sends 80
APPLY commands with no event waiting, each at another phase of ``cmd_clk`` against ``clk``. It
counts the rising edges of ``clk`` from the ``cmd_clk`` edge that accepts each APPLY to the edge at
which the order unit places its mark and to the edge at which the merge passes it, and holds them to
the Interface Specification, section 5.4: the mark at edge 6 or 7 and the effect by edge 8. A run
with fewer than 60 commands, a mark or an effect missing, or an unparsed line fails. The probe reads
two signals inside the design, which the sign-off bench may not, so it stands apart from the bench.

4. Failure on a bad input
=========================

Each check was seen to fail once on a spoiled input. Table 3 lists the make targets that repeat
this. A target succeeds only when its check fails with the expected line.

.. table:: Table 3. Failure targets

   ===============================  =================================================  ======================
   Target                           Spoiled input                                      Expected failure
   ===============================  =================================================  ======================
   ``check-cells-bad``              ``sg13g2_dfrbpq_1`` model with Q inverted          ``FAIL
                                                                                       sg13g2_dfrbpq_1``
   ``check-compare-bad``            ``sg13g2_a21oi_1`` model with its output inverted  output differences
   ``check-gating-bad``             every clock gate of the netlist turned into a      0.0% gated
                                    buffer
   ``check-scan-bad``               chain record with two registers of chain 3         2 of 8 chains differ
                                    swapped and one of chain 5 left out
   ``check-xcheck-bad``             reset pin of the ``dl_valid`` register tied high   unknown control
                                                                                       outputs
   ``check-power-bad``              every clock gate of the simulated netlist turned   idle above 15%
                                    into a buffer
   ``check-isolation-bad``          accumulate window moved onto the first search      search nets toggle
   ``check-branch-clocks-bad``      copy of the netlist with SCE of                    branch clock of lane 1
                                    ``lane_fifo[1].u_fifo.u_branch_gate.u_cell`` tied  toggles
                                    to 1'b1
   ``check-command-latency-bad``    effect bound lowered to edge 5                     effect later than
                                                                                       edge 5
   ``checks-bad``                   all of the above
   ===============================  =================================================  ======================

5. Routed layout
================

Four checks hold the routed layout to the clock, keep-out, layer and size targets of the Fecamp-TBS
Design Plan that the sign-off command does not measure. They read the final database, its SPEF and
its GDS, and ``make check-layout`` runs them, the clock tree at three corners, in about 100
seconds. Table 4 lists the inputs and
limits. The file defaults point at the ``base`` variant, and ``CHECKS_RESULTS`` moves all three to
another variant.

.. table:: Table 4. Layout inputs and limits

   ==========================  ========================================  ============================
   Variable                    Default                                   Read by
   ==========================  ========================================  ============================
   ``FINAL_ODB``               ``6_final.odb``                           all four
   ``FINAL_SPEF``              ``6_final.spef``                          clock tree, typical
   ``CLOCK_SPEF_SLOW``         ``FINAL_SPEF``                            clock tree, slow
   ``CLOCK_SPEF_FAST``         ``FINAL_SPEF``                            clock tree, fast
   ``FINAL_GDS``               ``6_final.gds``                           TopMetal2
   ``SDC``                     ``constraints/tbs.sdc``                   clock tree
   ``KEEPOUT_UM``              from ``flow/config.mk`` (200)             keep-out, utilization
   ``CLOCK_SKEW_MAX_NS``       0.5                                       clock tree
   ``CLOCK_INSERTION_MAX_NS``  empty                                     clock tree
   ``CLOCK_LATENCY_MAX_NS_*``  3.3, 2.10 and 1.40 (slow, typ, fast)      clock tree
   ``UTILIZATION_MAX``         empty (percent)                           utilization
   ==========================  ========================================  ============================

The Fecamp-TBS Design Plan (section 2.4) holds the spread of each clock over all its sinks to
0.5 ns at every corner, which is the default skew limit, and the latest ``clk`` register to its
latency budget of 3.3 ns at the slow corner, 2.10 ns at the typical and 1.40 ns at the fast one.
The clock tree check fails when the skew limit or the corner's latency budget is empty or not a
number, so both are always judged. It prints the earliest and the latest ``clk`` register of each
corner. The insertion delay over all sinks is reported without a verdict unless
``CLOCK_INSERTION_MAX_NS`` is set, and an empty ``UTILIZATION_MAX`` does the same for
utilization. Table 5 gives the checks.

.. table:: Table 5. Layout checks

   ==========================  ===================================  ======================================
   Target                      Measures                             Passes when
   ==========================  ===================================  ======================================
   ``check-clocktree``         sinks of each clock, insertion       every register and macro clock pin is
                               delay, skew and the latest and       reached by exactly one clock, skew
                               earliest ``clk`` register at the     and latency within their limits
                               slow corner
   ``check-clocktree-typ``     the same at the typical corner       as above
   ``check-clocktree-fast``    the same at the fast corner          as above
   ``check-keepout``           instances and shapes in the          none
                               keep-out
   ``check-topmetal2``         shapes on TopMetal2 in the database  none in either
                               and the GDS
   ``check-utilization``       cell and macro area over the core    the areas can be measured, and
                               without the keep-out                 ``UTILIZATION_MAX`` holds where set
   ``check-layout``            all of the above
   ==========================  ===================================  ======================================

Each check prints one summary line that begins with ``CLOCKTREE``, ``KEEPOUT``, ``TOPMETAL2`` or
``UTILIZATION`` and then ``PASS:`` or ``FAIL:``, and exits with a non-zero status on a failure.
Logs go to ``build/checks/layout_*.log`` and work files to ``build/checks/layout/``.

5.1 Clock tree
--------------

``scripts/check_clock_tree.tcl`` reads the Liberty files of one corner, the database, the SDC in
the ``func`` mode and the SPEF in OpenROAD. The slow corner uses
``sg13g2_stdcell_slow_1p08V_125C`` and the ``slow_1p08V_125C`` files of both macros, and the fast
corner ``sg13g2_stdcell_fast_1p32V_m40C`` and the macros' ``fast_1p32V_m55C`` files. The typical
corner uses the ``typ_1p20V_25C`` files of cells and macros and the nominal SPEF. The slow and
fast corners read ``CLOCK_SPEF_SLOW`` and ``CLOCK_SPEF_FAST``, which default to the nominal SPEF.
Sign-off and the timing models scale it by 1.12 and 0.88, and with the scaled files (an ECO
variant's ``6_1_eco_after_slow.spef`` and ``6_1_eco_after_fast.spef``) the slow ``clk`` tree of
route 6 reads 0.15 ns later at its latest register and its skew equals sign-off's. The script sets ``::clock_tree_built`` before it reads the SDC, so the port budgets are
taken from the built tree, and unsets ``SDC_TEST_PINS_FREE``, so ``scan_en`` and ``test_mode`` are
held low as in the functional mode. Every clock is then propagated.

Every register clock pin and macro clock pin that the timer finds is listed in
``clock_pins_<corner>.txt`` with its clock and insertion delay. ``clock_tree_<corner>.csv`` gives
for each clock the registers alone, without the macro pins: their count, mean, earliest and latest
insertion delay, the earliest and latest register, and the SPEF read. The insertion delay counts from the
clock edge at the port, so it includes the delay of the driving cell that the SDC places on the
port. It is the mean of the early and late arrival of the rising edge, which cancels the 5%
on-chip variation of the SDC. Skew is the spread of these delays, once over the registers and once
with the macro clock pins.

The database gives the expected sinks. A register is an instance of a sequential cell whose
Liberty model has a register clock pin, which leaves out the clock gates. The macro clock pins are
the pins of type CLOCK on the macros. Those driven only by a tie cell (``A_BIST_CLK`` and
``B_BIST_CLK``) are test clocks and are counted apart. The check fails when a register or macro
clock pin is reached by no clock or by more than one, when a clocked sink is missing from the
database count, or when a limit of Table 4 is exceeded. The skew limit applies to the skew with the
macro pins, and the insertion limit to the latest sink.

5.2 Keep-out
------------

``scripts/check_keepout.tcl`` takes the keep-out as the ``KEEPOUT_UM`` square at the north-east
corner of the core in the database. Every instance is tested, fill cells included, and every shape
of the routed signal wires, vias and special wires of all nets. Anything that overlaps the square
by a positive area fails the check, and a shape that only touches its edge does not. The routing
obstructions and the placement blockage that the floorplan puts over the keep-out are not shapes
and are not tested.

5.3 TopMetal2
-------------

``scripts/check_topmetal2.py`` runs ``scripts/check_topmetal2.tcl`` in OpenROAD on the database,
which counts the TopMetal2 shapes of the signal wires and vias, the special wires and vias, the
block pins, the block obstructions and the pin and obstruction shapes of every cell master used.
The script then reads the GDS with the KLayout Python module. The GDS layer number of TopMetal2 is
read from the kit's layer map (``libs.tech/klayout/tech/sg13g2.map``), which gives layer 134 for
its drawing, pin, fill, obstruction and text data. Shapes of every datatype on that layer are
counted through the whole hierarchy from the top cell, macros included. One shape in either view
fails the check.

5.4 Utilization
---------------

``scripts/check_utilization.tcl`` adds the master areas of the standard cells and of the macros.
Fill and decap cells, which are both of the LEF class CORE SPACER in the kit, are left out, and so
would be tap and end cells, of which the kit has none. Tie, antenna, delay and buffer cells are
counted. Utilization is the cell and macro area over the core area without the keep-out. The check
prints the areas, the die and core outlines with their aspect ratios, and the line
``FIGURE utilization_percent``. It passes when it can measure, and fails above ``UTILIZATION_MAX``
when that is set.

5.5 Results
-----------

The checks were run on the layout of run route-2 (``make -k check-layout
CHECKS_RESULTS=build/flow/results/ihp-sg13g2/tbs/route1``, the copy of that database in the
``route1`` variant). Table 6 gives the clock tree at both corners. The database holds 7,375
registers and 12 macro clock pins, and every one is reached by exactly one clock. The 12 test clock
pins of the macros are tied.

.. table:: Table 6. Clock tree of route-2, functional mode (ns)

   ===========  ======  =========  ============  =========  =========  =========  ========
   Clock        Corner  Registers  Macro pins    Min        Mean       Max        Skew
   ===========  ======  =========  ============  =========  =========  =========  ========
   ``clk``      slow    7,231      12            2.490      3.279      3.589      1.099
   ``cmd_clk``  slow    144        0             0.752      0.825      0.850      0.098
   ``clk``      fast    7,231      12            1.132      1.484      1.784      0.651
   ``cmd_clk``  fast    144        0             0.331      0.363      0.376      0.046
   ===========  ======  =========  ============  =========  =========  =========  ========

The macro clock pins fall inside the register spread, so the skew with them equals the register
skew. The earliest ``clk`` sink at both corners is ``u_frame_ctrl.next_frame[0]``. The latest is
``u_search.threshold_beam[0]`` at the slow corner and ``u_event_buf.last_read[2]`` at the fast
corner. Table 7 gives the areas.

.. table:: Table 7. Areas of route-2

   ====================================  ==============  ===========
   Item                                  Area (um2)      Instances
   ====================================  ==============  ===========
   standard cells                        868,580.5       40,496
   macros                                1,203,010.2     8
   fill and decap, not counted           1,545,504.1     431,250
   core, 2,460.00 x 1,538.46 um          3,784,611.6
   keep-out                              40,000.0
   core without the keep-out             3,744,611.6
   utilization                           55.32%
   ====================================  ==============  ===========

Route-2 was laid out on the first core. Its die is 2,480.16 x 1,562.68 um (aspect 1.587) and its
core 2,460.00 x 1,538.46 um (aspect 1.599). That core is 1.54 um lower than the ``CORE_AREA`` it
was built with, because it holds a whole number of rows (407 rows of 3.78 um). The keep-out is
measured from that edge (x 2,270.08 to 2,470.08 um, y 1,349.80 to 1,549.80 um).

Table 8 gives the verdicts.

.. table:: Table 8. Layout check results of route-2

   =======================  ======  ===============================================================
   Check                    Result  Summary
   =======================  ======  ===============================================================
   clock tree, slow         PASS    counts add up, no limits set
   clock tree, fast         PASS    counts add up, no limits set
   keep-out                 PASS    0 instances, 0 signal nets, 0 supply nets
   utilization              PASS    55.32%, no limit set
   TopMetal2                FAIL    1 database shape, 0 GDS shapes
   =======================  ======  ===============================================================

The TopMetal2 shape is the routing obstruction that the floorplan places over the keep-out on every
routing layer, TopMetal2 included (2,270.08, 1,349.80 to 2,480.16, 1,562.68 um). It draws nothing
in the GDS, where layer 134 is absent, but it reserves TopMetal2 over the corner in the database.

5.6 Failure on a bad input
--------------------------

Table 9 lists the failure targets of the layout checks, which ``make check-layout-bad`` runs
together. The spoiled databases are written by ``scripts/spoil_layout.tcl`` into
``build/checks/layout_bad/``. Each target succeeded on route-2, and ``check-clocktree-skew-bad``,
added later, on release 1.0 with a limit of 2.0 ns, above that database's own spread of 1.71 ns.

.. table:: Table 9. Layout failure targets

   ============================  ==================================================  =====================
   Target                        Spoiled input                                       Expected failure
   ============================  ==================================================  =====================
   ``check-clocktree-bad``       clock pin of the first scan flop by name            ``1 of 7375
                                 disconnected                                        registers reached
                                                                                     by no clock``
   ``check-clocktree-skew-bad``  the first scan flop by name behind three            ``clk skew ... above
                                 ``sg13g2_dlygate4sd3_1`` cells (about 1.7 ns at     0.5 ns``
                                 the slow corner)
   ``check-clocktree-latency-``  every load of the ``clk`` port behind three         ``clk register``
   ``bad``                       ``sg13g2_dlygate4sd3_1`` cells, checked against     ``latency ... above``
                                 a slow budget of 4.3 ns that the database meets     ``4.3 ns``
   ``check-keepout-bad``         one ``sg13g2_nand2_1`` moved to the middle of the   ``1 instances, 1
                                 keep-out and a new net with a 40 um Metal3          signal nets``
                                 segment across it
   ``check-topmetal2-bad``       GDS copy with a 40 x 40 um rectangle on 134/0       ``GDS 1 shapes``
                                 at the centre of the top cell
   ``check-utilization-bad``     ``UTILIZATION_MAX`` of 10%                          ``above 10%``
   ============================  ==================================================  =====================

``check-clocktree-latency-bad`` failed on route 8, whose latest register (4.120 ns) meets the
4.3 ns budget of the spoiled run, with the spread unchanged at 0.354 ns, so it failed on the
latency alone.

5.7 Clock latency and gate-enable reports
-----------------------------------------

Two reports break down the clock network of a routed database for the run records. Neither gives
a verdict, and each fails on a missing input or a line that it cannot read.

``make clock-latency`` writes every ``clk`` sink's clock path stage by stage at the slow corner
(``scripts/clock_latency.tcl``), the names of the tree stage's clock cells
(``scripts/clock_stage_names.tcl``, from ``LATENCY_TREE``), and tables of the arrival at each
level of the tree, the branch gates, the ungated registers and the latest path by kind of stage
(``scripts/clock_latency.py``) into ``build/checks/latency/``. ``LATENCY_ODB`` and
``LATENCY_SPEF`` default to the last-fix database and its slow extraction.

``make gate-paths`` times the five worst clock-gate enables of the signed-off database in the
functional mode at the slow corner (``scripts/gate_paths.tcl``), loaded as sign-off loads it from
its own ``layout/final.odb``, ``effective.sdc`` and extraction, and ``scripts/worst_paths.py
--gates`` adds their table to the worst-path tables, with ``--scan-hops`` the five worst scan hops
in the func and shift modes at the fast corner, from sign-off's slack of every endpoint. Like
every own check that times cells, the report reads the cell Liberty that flow/libs.mk names, the
file that sign-off reads. On route 8 its worst path equals sign-off's (+0.097 ns).

5.8 Hold census
---------------

``make hold-census`` (``scripts/hold_census.tcl``) counts the hold cells of a routed database, by
default sign-off's ``layout/final.odb`` on its fast extraction in the func mode (``HOLD_MODE=shift``
for the shift mode). A hold cell is an instance named ``hold*``, or of an ``sg13g2_dlygate*``
master, that drives no clock net. Each cell is charged to the worst hold path through it and
classed by that path (scan hop, register to register, macro input, ``ev_data``/``ev_valid``,
``cmd_*``, ``scan_in``, other). Its stage is the first of the databases named in ``HOLD_STAGES``
(tree, global route, final) that holds it on the same net, or the last fix if none does. The
census gives count and area by class, stage and master, the delay that each class's cells give
against what their paths need at ``HOLD_TARGET_NS`` (0.088 ns), the spare cells, and the scan hops
by the clock cells that their registers share, with the five worst hops. The tables go to
``build/checks/hold/``. The target fails on a missing input, on a run without its closing line, on
a missing table, or when the tables' count differs from the per-cell file. ``make
hold-census-bad`` runs it on the placed database, which holds no hold cell, and passes only if
the census fails there.

5.9 Cell library
----------------

``make liberty-compare`` (``scripts/liberty_compare.py``) compares the cell Liberty of
flow/libs.mk with the kit's own revision at each corner, on the cells that a netlist uses: tables
of delay, transition, constraint and internal power that differ and by how much, area, leakage
and pin capacitance values, and the pin capacitance ranges. It fails when a cell of the netlist
is missing from either file. The hand-off index ``tbs_views.txt`` lists each corner's cell Liberty
with its revision and SHA-256 digest, and the hand-off check fails when a corner is missing or its
digest differs from the file that flow/libs.mk names. ``make handoff-bad`` spoils the fast
corner's digest and expects that failure.

5.10 GDS of two builds
----------------------

Two builds of the same database give GDS files whose bytes differ in the dates of the library and
structure headers, so their digests cannot show that the layouts are equal. ``make gds-compare
GDS_OTHER=file`` reads the last-fix GDS and the other file as GDSII records
(``scripts/gds_compare.py``) and compares every record, with the dates of the ``BGNLIB`` and
``BGNSTR`` records left out. It prints ``GDS EQUAL`` with the count of records, or ``GDS DIFFER``
at the first record that differs, and it fails on a missing, empty or cut-short file and on one
without a GDSII header or an end-of-library record. ``make gds-compare-bad`` moves the first
coordinate of the last boundary of a copy by one database unit, and the comparison must fail on
that record. It did on the release 1.2 GDS (record 8,221,409), and the release GDS compared equal
to the working checkout's (8,221,414 records, runs/release-1.2.rst, section 5).
