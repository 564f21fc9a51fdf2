===================================================================
Route 13: scan order, hold repair and a last fix on sign-off's view
===================================================================

Route 13 is the first candidate of release 1.3: the library-only build of runs/hold-1.rst
(route 12) with the fixes of that record's causes, on the same outline, RTL (``163c2ad``) and
function. Its flow is ``ada502f``. The tree stage orders the scan chains again on the balanced
tree (flow/scan_chains.tcl), the tree and global-route stages repair hold at zero margin, a leaf
clock net whose driver lies more than 375 um from its sinks gets a repeater beside them, the reset
bounds of constraints/tbs.sdc end at the registers' reset pins, and the last fix takes out and
trims surplus hold cells, repairs with sign-off's hold uncertainty, reads its result in sign-off's
modes and corners and repairs a second time where that reading is short (doc/plan.rst, sections
2.5 and 3.6).

1. Run
======

``make final`` and ``make eco`` at eight threads from an empty build folder (synthesis 37 s,
floorplan 38 s, placement 259 s, tree 362 s, route 2,316 s, final 1,495 s, last fix 4,073 s in two
passes), then ``make -o eco signoff THREADS=8``, ``make hold-census`` on the last fix's fast
extraction, ``make gate-paths`` and ``make picture``. The placement and route ran beside other
jobs, so their times are longer than an idle machine gives.

.. image:: route-13.png

2. Tree stage and global routes
===============================

Table 1 sets the stages before the last fix against route 12, both on placement estimates
(``make report-func``, ``make tree-figures``).

.. table:: Table 1. Route 12 and route 13 before the last fix

   =====================================================  =======================  =======================
   Figure                                                 Route 12 (library only)  Route 13
   =====================================================  =======================  =======================
   hold cells placed by the tree stage                    741                      237
   scan hops over 0.05 ns of hold skew at the restitch    --                       1,551 before, 303 after
   tree stage: setup func / flow, slow (ns)               +0.374 / +0.206          +0.405 / +0.206
   tree stage: hold, fast (ns)                            +0.055                   -0.009
   tree stage: latest / mean clk register, slow (ns)      3.329 / 3.200            3.326 / 3.200
   tree stage: clk spread, slow / typ / fast (ns)         0.210 / 0.192 / 0.214    0.205 / 0.177 / 0.209
   tree stage: clock pins over 150 ps, typical            7                        1
   hold cells added on global routes, in the final stage  224, 28                  88, 136
   global routes: overflow, wire (um)                     0, 3,281,803             0, 3,306,484
   global routes: clk spread, slow (ns)                   0.520                    0.372
   detailed route: wire (um), time                        2,467,739, 22 min        2,471,560, 29 min
   =====================================================  =======================  =======================

The restitch left 303 hops whose hold skew exceeds 0.05 ns, where the column order had 1,551, and
the tree stage placed 237 hold cells. The repeaters of the new reach rule (eight leaf nets) took
the typical corner's clock pins over 150 ps from seven to one.

3. Last fix
===========

The stage took out 13 of the 461 hold cells of the earlier stages, swapped 277 to a faster master
(89 to ``sg13g2_buf_1``, 106 to ``sg13g2_dlygate4sd1_1``, 82 to ``sg13g2_dlygate4sd2_1``) and
inserted 660 in its first pass and 103 in its second. Table 2 gives its own figures at each
step and sign-off's.

.. table:: Table 2. Worst slack of the last fix (ns)

   ==========================================  =================  ==============  ===================
   Step                                        Setup, func, slow  Hold, fast      Gate enable
   ==========================================  =================  ==============  ===================
   before the last fix (own session)           +0.372             +0.044          +0.968
   pass 1: after repair, routed (own session)  +0.517, +0.517     +0.120, +0.120  +0.968, +0.968
   pass 1: extracted, sign-off's modes         +0.434             +0.003          +1.017
   pass 2: after repair (own session)          +0.434             +0.101          +1.017
   pass 2: extracted, sign-off's modes         +0.406             +0.100          +1.059
   sign-off, same database                     +0.406             +0.100          +1.059 (gate-paths)
   ==========================================  =================  ==============  ===================

The first pass's route took 0.117 ns of hold off a scan hop, ``u_config.apply_count[3]`` to
``u_search.threshold_beam[0]/SCD``, whose capture clock runs through one of the new reach
repeaters (``cts_split_span_313``, 0.210 ns at the fast corner). The second pass repaired it and
99 other endpoints, and the stage's final figures equal sign-off's to 0.001 ns.

4. Hold cells
=============

Table 3 gives the census of the routed database (``make hold-census`` on the last fix's fast
extraction, which equals sign-off's).

.. table:: Table 3. Hold cells of route 13 by class and stage, with the spare cells at +0.088 ns

   ==========================  ====  ============  =====  ========  ==============  =====
   Class                       Tree  Global route  Final  Last fix  Total (um2)     Spare
   ==========================  ====  ============  =====  ========  ==============  =====
   scan hop                    7     2             9      387       405 (6,508)     316
   register to register        69    0             16     229       314 (4,487)     143
   macro input                 149   5             83     49        286 (4,507)     18
   ``ev_data``/``ev_valid``    2     81            25     66        174 (2,602)     18
   ``cmd_data``/``cmd_valid``  0     0             0      31        31 (506)        17
   ``scan_in``                 0     0             0      1         1 (16)          1
   total                       227   88            133    763       1,211 (18,627)  513
   ==========================  ====  ============  =====  ========  ==============  =====

Table 4 groups the scan hops by the clock cells that their registers share.

.. table:: Table 4. Scan hops by clock sharing

   ===========  =====  ==========  =====  =============  ==============
   Sharing      Hops   With cells  Cells  Route 10 hops  Route 10 cells
   ===========  =====  ==========  =====  =============  ==============
   leaf net     2,025  0           0      1,299          2
   leaf gate    1,489  3           3      1,294          19
   branch gate  3,458  284         284    3,877          966
   nothing      395    113         118    897            637
   ===========  =====  ==========  =====  =============  ==============

The new order put 1,921 more hops on one leaf net or below one leaf gate, and the scan hops carry
405 hold cells against 1,624 in route 10. But 387 of them came with the last fix, and 307 of
those are spare on the routed database: the first pass repairs on the extraction taken before the
stage's own clock edits (balancing and port skew), whose new nets have no parasitics until they
are routed, so it sees hops with a late capture that routing takes back. The same holds for 72 of
the register-to-register cells. Every path with a hold cell keeps at least +0.105 ns.

5. Sign-off
===========

``make -o eco signoff`` gave::

   SIGNOFF FAIL tbs (not signed off): 29 passed; failed: record

``record`` failed on the cell area (809,117 against 834,934 um2 recorded) and the excepted
endpoints (14,918 against 14,924), which the fixes moved. Every own check passed. The figures
were then recorded with ``signoff run signoff/tbs.toml -D variant=base-eco -j 8 --record``, which
gave::

   SIGNOFF PASS tbs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock compared, and runs/signoff.csv now holds route 13's figures. The worst paths are
in Tables 5 to 8 (``make gate-paths``).

.. table:: Table 5. Worst setup paths of route 13 (func, slow corner)

   ==================================  ================================================  ==========  ==============================================================================
   Start point                         End point                                         Slack (ns)  Limited by
   ==================================  ================================================  ==========  ==============================================================================
   u_band.candidate_size[16]           u_band.band_row[4].stored_last[7]/D               +0.406      26 stages, buf_1 at 64 fF 0.55 ns fanout 8
   u_band.candidate_size[16]           u_band.band_row[3].stored_last[7]/D               +0.453      26 stages, buf_1 at 64 fF 0.55 ns fanout 8
   u_band.candidate_size[16]           u_band.band_row[5].stored_last[7]/D               +0.478      26 stages, buf_1 at 64 fF 0.55 ns fanout 8
   lane_fifo[2].u_fifo.head_entry[21]  lane_fifo[1].u_fifo.head_entry[21]/D              +0.490      32 stages, nand3_1 at 42 fF 0.52 ns
   ev_data[120]                        lane_fifo[3].u_fifo.entry_store[11].stored[29]/D  +0.514      input budget 3.50 ns, 1 delay cell 0.68 ns, 8 stages, nand4_1 at 56 fF 0.92 ns
   ==================================  ================================================  ==========  ==============================================================================

.. table:: Table 6. Worst hold paths of route 13 (func, fast corner)

   =============================================  =================================================  ==========  =======================================================
   Start point                                    End point                                          Slack (ns)  Limited by
   =============================================  =================================================  ==========  =======================================================
   u_hist.search_owner[1]                         u_hist_ram[3].u_macro/A_ADDR[0]                    +0.100      data 0.582 ns, skew +0.138 ns, macro hold time 0.294 ns
   u_event_buf.frame_stored[7]                    u_frame_ctrl.done_stored[7]/D                      +0.101      data 0.186 ns, skew +0.143 ns
   lane_fifo[4].u_fifo.entry_store[6].stored[24]  lane_fifo[4].u_fifo.entry_store[7].stored[24]/SCD  +0.101      scan hop, data 0.133 ns, skew +0.077 ns
   u_band.band_row[5].stored_last[14]             u_band.band_row[3].stored_last[14]/SCD             +0.103      scan hop, data 0.130 ns, skew +0.072 ns
   lane_fifo[5].u_fifo.entry_store[7].stored[19]  lane_fifo[5].u_fifo.entry_store[4].stored[19]/SCD  +0.103      scan hop, data 0.131 ns, skew +0.072 ns
   =============================================  =================================================  ==========  =======================================================

.. table:: Table 7. Worst clock-gate enable paths of route 13 (func, slow corner)

   =========================  ==========================================================  ==========  ==================================================================================
   Start point                End point                                                   Slack (ns)  Limited by
   =========================  ==========================================================  ==========  ==================================================================================
   u_window.out_closes        u_event_buf.u_branch_gate.u_cell/GATE                       +1.059      12 stages, nand4_1 at 57 fF 0.96 ns, clock 3.074 ns at launch, 1.119 ns at capture
   u_window.out_closes        u_window.u_branch_gate.u_cell/GATE                          +1.145      13 stages, nand3_1 at 67 fF 0.83 ns, clock 3.074 ns at launch, 1.049 ns at capture
   u_merge.frame_close        u_replay.u_branch_gate.u_cell/GATE                          +1.245      13 stages, nand4_1 at 56 fF 1.00 ns, clock 3.087 ns at launch, 1.107 ns at capture
   u_config.frame_timeout[1]  u_frame_ctrl.u_branch_gate.u_cell/GATE                      +1.333      19 stages, nand4_1 at 23 fF 0.67 ns, clock 3.055 ns at launch, 1.036 ns at capture
   ev_valid[1]                lane_fifo[1].u_fifo.entry_gate[7].u_entry_gate.u_cell/GATE  +1.403      input budget 3.50 ns, 10 stages, nor2b_1 at 42 fF 0.51 ns, 2.173 ns at capture
   =========================  ==========================================================  ==========  ==================================================================================

.. table:: Table 8. Worst scan hops of route 13 (hold, fast corner)

   =============================================  ==================================================  ===============  ================
   Start point                                    End point                                           Slack func (ns)  Slack shift (ns)
   =============================================  ==================================================  ===============  ================
   lane_fifo[4].u_fifo.entry_store[6].stored[24]  lane_fifo[4].u_fifo.entry_store[7].stored[24]/SCD   +0.101           +0.101
   u_band.band_row[5].stored_last[14]             u_band.band_row[3].stored_last[14]/SCD              +0.103           +0.103
   lane_fifo[5].u_fifo.entry_store[7].stored[19]  lane_fifo[5].u_fifo.entry_store[4].stored[19]/SCD   +0.103           +0.103
   u_window.frame_m[34]                           u_frame_ctrl.done_m[34]/SCD                         +0.105           +0.105
   lane_fifo[1].u_fifo.entry_store[11].stored[1]  lane_fifo[1].u_fifo.entry_store[10].stored[18]/SCD  +0.105           +0.105
   =============================================  ==================================================  ===============  ================

6. Against the targets
======================

Table 9 sets route 13 against the targets of release 1.3.

.. table:: Table 9. Route 13 against the targets of release 1.3

   =========================================  ================  =====================================================  =======
   Target of release 1.3                      Limit             Route 13                                               Met
   =========================================  ================  =====================================================  =======
   sign-off                                   SIGNOFF PASS      PASS after the figures were recorded again             yes
   setup, func, slow                          >= +0.30 ns       +0.406 ns                                              yes
   hold, fast, both modes                     >= +0.088 ns      +0.100 ns                                              yes
   worst clock-gate enable                    >= +0.50 ns       +1.059 ns                                              yes
   own final figures against sign-off         within 0.02 ns    0.000 setup, 0.000 hold, 0.000 gate                    yes
   hold cells                                 <= 1,100          1,211                                                  no
   hold cells on scan hops                    <= 150            405                                                    no
   standard-cell area                         < 823,489 um2     809,117 um2                                            yes
   total power, full load, typical            < 25.333 mW       25.342 mW                                              no
   Clock group, idle / full                   <= 1.2 / 10.0 mW  0.905 / 9.155 mW                                       yes
   idle / full, partial / full                <= 10%, <= 40%    5.5%, 21.7%                                            yes
   gated flops                                >= 90%            99.4%                                                  yes
   clk spread, slow / typ / fast              <= 0.5 ns         0.304 / 0.192 / 0.157 ns                               yes
   latest clk register, slow                  <= 3.3 ns         3.071 ns                                               yes
   clock-pin slew, typical                    <= 150 ps         127 ps                                                 yes
   port skew                                  <= 0.5 ns         0.084 ns                                               yes
   scan wire (nets into SCD, half-perimeter)  <= release 1.2    0.4036 m against 0.3716 m                              no
   global-route overflow                      <= release 1.2    0                                                      yes
   own checks                                 pass              all six pass                                           yes
   hand-off check, extra DRC decks            pass, clean       hand-off check passed; decks not run                   open
   =========================================  ================  =====================================================  =======

Three targets are missed on this first attempt. The hold cells miss by 111 and the scan hops by
255, because of the last fix's first pass (section 4). Total power at full load lies 0.009 mW
above release 1.2's on the same files, where the Clock group rose by 0.128 mW (the reach repeaters
and the balancing) and the other groups fell. The scan wire, taken as the half-perimeter of the
nets into scan pins, reads 8.6% above release 1.2's on the routed database, where the nets into
scan pins are whole hops now that fewer hold cells cut them. At the tree stage the new order had
less scan wire than the column order on the same placement (0.389 against 0.393 m), and route
overflow stayed at zero. ``make handoff`` wrote the views of route 13, whose index names the cell
Liberty of revision 0.1.3 at each corner, and its check passed, and ``make handoff-bad`` failed on
the spoiled copy as it must, the wrong fast-corner digest included. The kit's extra DRC decks were
not run on route 13.

7. Next attempt
===============

The second attempt keeps the fixes that route 13 shows working (one library, the restitch, the
reading in sign-off's view and the second pass) and takes on the first pass's view of its own
clock edits. The last fix will route and extract the balancing and port-skew edits before its
hold repair, or give their new nets estimated parasitics, so that the repair sees the arrivals
that the routed database has. It will also run the recovery once more on the extracted database
after the second pass. The eight reach repeaters and the balancing below them are to be read
against the Clock group's 0.128 mW rise before the total-power target is judged again.
