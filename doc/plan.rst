========================
Fecamp-TBS Design Plan
========================

Fecamp-TBS is the surface-finding telemetry band selector of the photon-counting laser altimeter
receiver. One instance serves all six beams. It histograms the photon events of each beam over a
frame of up to 200 shots, searches the histogram for bins whose counts stand out from the
background, and sends only the frame's events that fall inside the resulting bands to the downlink.
The block is one flat level in IHP SG13G2 with eight SRAM macros, closed at 115 MHz at the slow
corner (1.08 V, 125 C). What is seen at the ports is defined in the Fecamp-TBS Interface
Specification. This plan gives the units, clocks, budgets, memories, floorplan and power structure.

1. Design and data flow
=======================

Events arrive on six valid/ready lanes, one per beam, and each lane enters its own skid FIFO. At the
ports the order unit marks where a frame starts, from a shot index below the highest one accepted at
the last edge with a legal event, and where an APPLY, a CLOSE or a command error falls among the
events. Each event carries the tag of its segment through its FIFO. The merge takes one event a
cycle from the lanes in round-robin order, only from heads of the current segment, and among those
only the lowest shot, so the events of one shot stay together and two frames or a frame and a
command never mix however long the events wait in the lanes (Interface Specification, section 3).
Events with a wrong beam field or a shot index of 200 or more are dropped there and counted.

The window unit subtracts the beam's window start from the time tag, drops events outside the
window and bins the rest into 256 bins per beam. Each binned event is counted in the histogram bank
of the open frame by read-modify-write, with same-word forwarding, and is stored as a 27-bit record
in the event bank of the open frame. A frame closes at the first event after a frame mark, at a
close command, or at the frame timeout (Interface Specification, section 4).

At a close the banks swap. The search unit reads the closed histogram bank four bins a cycle, forms
the window sums over 1, 2, 4, 8 and 16 bins and compares each with its threshold, and clears the
bank behind its reads. The band unit turns the flags and the guard into at most four bands per beam.
The replay unit then reads the closed event bank in write order and hands the band packets, the
event packets that fall inside a band, and a frame status packet to the downlink unit, which
drives the 64-bit downlink port.

Commands arrive on their own clock. They cross to the core clock through a four-word FIFO and are
decoded into the staged configuration, from which the applied, frame and search copies are taken
(Interface Specification, section 5). An APPLY, a CLOSE or an error acts only when the merge passes
its mark.

1.1 Units
---------

The units are listed in Table 1. Every unit is one module in a file of the same name, and SRAMs,
clock gates and synchronizers sit behind the wrappers on the last line. The counts are estimates
that the first synthesis corrects. The table adds up to 33,000 cells, of which about 1,470 are the
tie cells on macro test and unused pins. Without ties and buffers, which is how the size check
counts, the plan is about 31,500 logic cells, the specification's 31,000. The order unit's count is
the measured one.

.. table:: Table 1. Units and planned cell counts

   ==================================  ====================================================  =======
   Unit                                Function                                                Cells
   ==================================  ====================================================  =======
   ``tbs_lane_fifo`` x6                skid FIFO, ``FIFO_DEPTH`` 8, registered ``ev_ready``    4,000
   ``tbs_order``                       frame and command marks, port reference, tags             900
   ``tbs_merge``                       oldest-shot round robin, beam and shot checks             600
   ``tbs_window``                      window offset and test, binning, beam totals,           2,000
                                       frame open and close
   ``tbs_hist``                        read-modify-write with forwarding, one datapath         3,500
                                       per bank, search reads and clear
   ``tbs_event_buf``                   27-bit records to the write bank, overflow count          800
   ``tbs_search``, ``tbs_isqrt`` x5    thresholds, twenty sum-and-compare chains,              9,000
                                       operand isolation
   ``tbs_band``                        flags and guard into at most four bands per beam        2,500
   ``tbs_replay``                      event bank reads, band test, packet build               2,000
   ``tbs_downlink``                    packet arbiter, status queue, skid buffer,              1,500
                                       output registers
   ``tbs_cmd_cdc``                     command FIFO, Gray pointers, depth 4                      700
   ``tbs_cmd_decode``, ``tbs_config``  command packets into the four configuration             3,500
                                       copies
   ``tbs_frame_ctrl``                  frame phase, bank selects, close hold,                    400
                                       post-reset clear
   wrappers                            ``tbs_hist_ram``, ``tbs_event_ram``,                    1,600
                                       ``tbs_clock_gate`` (about 110 gates), ``tbs_sync``,
                                       ``tbs_reset_sync``, tie cells for about 1,470
                                       macro pins
   total                                                                                      33,000
   ==================================  ====================================================  =======

The skid FIFO depth moves the size most, at about 530 cells per entry of depth with the segment
tags. It also sets how long a surface return on all six beams at once can be absorbed. Each lane
then fills at one event a cycle and drains at one in six. It gains 5/6 of an entry a cycle, and a
FIFO of depth *D* lasts 6\ *D*/5 cycles before its ``ev_ready`` falls. Over the accepted range this
is 4.8 cycles at depth 4, 9.6 cycles at the planned 8 and 14.4 cycles at 12. A longer return is not
lost: ``ev_ready`` falls and the front end holds its events, while the merge keeps its one event a
cycle. ``FIFO_DEPTH`` is therefore the planned 8, which absorbs a simultaneous return of nine events
a beam. Depth 12 would add about 2,100 cells for five more events a beam, which no requirement asks
for.

1.2 Measured size
-----------------

Table 2 gives the cell count of each unit from a hierarchical synthesis of the RTL
(``make -f flow/flow.mk synth-stat``, Yosys and ABC at the slow corner), counted as logic cells
without buffers and ties. The flow itself synthesizes flat, and its count differs by a few percent.
At ``FIFO_DEPTH`` 8 the block has 29,021 logic cells, 6% under the planned 31,000. The gap lies in
the command path (1,372 cells with the command FIFO, against 4,200 planned) and in the search unit
(8,325 against 9,000), whose estimates were high. No function was added or removed to close it.

.. table:: Table 2. Measured size at FIFO_DEPTH 8

   ===============================  ==========  ==========  ==========
   Unit                             Planned     Measured    Flops
   ===============================  ==========  ==========  ==========
   ``tbs_lane_fifo`` x6             4,000       5,330       2,082
   ``tbs_order``                    900         910         78
   ``tbs_merge``                    600         1,347       109
   ``tbs_window``                   2,000       1,529       301
   ``tbs_hist``                     3,500       3,139       486
   ``tbs_event_buf``                800         849         350
   ``tbs_search``, ``tbs_isqrt``    9,000       8,325       1,324
   ``tbs_band``                     2,500       2,664       565
   ``tbs_replay``                   2,000       1,940       420
   ``tbs_downlink``                 1,500       923         258
   ``tbs_cmd_cdc``                  700         318         140
   ``tbs_cmd_decode``, config       3,500       1,054       848
   ``tbs_frame_ctrl``               400         478         200
   wrappers                         1,600       215         20
   logic cells, no buffers or ties  31,500      29,021      7,181
   ===============================  ==========  ==========  ==========

The wrapper line holds 181 clock gates, the synchronizers and the reset synchronizers. Tie cells
are counted apart by the size check, so the 1,470 planned for macro pins do not appear here.

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The block has two unrelated clocks and two modes, given in Table 3. Setup uncertainty is 3% of each
period and hold uncertainty is 50 ps. Every mode is timed at the slow, typical and fast corners with
5% on-chip variation, early and late, on cells and nets.

.. table:: Table 3. Clocks

   ===========  ======  ===========  =========  ===================  ==================
   Clock        Mode    Period (ns)  Frequency  Setup uncert. (ns)   Hold uncert. (ns)
   ===========  ======  ===========  =========  ===================  ==================
   ``clk``      func    8.695        115 MHz    0.261                0.050
   ``cmd_clk``  func    20.0         50 MHz     0.600                0.050
   ``clk``      shift   40.0         25 MHz     1.200                0.050
   ``cmd_clk``  shift   40.0         25 MHz     1.200                0.050
   ===========  ======  ===========  =========  ===================  ==================

The period of ``clk`` is set by the 512-word macros, whose clock-to-data-out leaves about 1 ns of
the cycle (section 3.1).

2.2 Clock domain crossings and resets
-------------------------------------

The command FIFO is the only data crossing. It holds four words, written on ``cmd_clk`` and read on
``clk``, with 3-bit Gray pointers passed through two-stage ``tbs_sync`` synchronizers. The pointer
round trip is about 3.3 to 4.8 ``cmd_clk`` cycles, depending on the phase of the two clocks, and a
long command burst therefore sees ``cmd_ready`` fall now and then. No deeper FIFO is planned,
because configuration traffic is light.

Each reset is asserted asynchronously and released through its own ``tbs_reset_sync``. A
synchronized copy of each reset also resets the far side of the command FIFO, and the reset
handshake keeps ``cmd_ready`` low while either side is in reset. The effect and minimum length of
each reset are given in the Interface Specification, section 9.

2.3 Clock gating
----------------

Clock gates are ``sg13g2_slgcp_1`` cells behind ``tbs_clock_gate``, with the test enable on
``scan_en``, in two levels. A branch gate at the top of each unit branch is enabled by a registered
activity flag of that branch. Below it, leaf gates serve each FIFO entry (enabled by its write
strobe), each pipeline stage (by the stage's event valid), each macro port clock (by the memory
enable), and the counters, pointers and configuration registers (by their increment or write
strobes). Table 4 lists the branches.

.. table:: Table 4. Clock-gate branches

   ==========================  ==============================================  ===================
   Branch                      Registers                                       Branch enable
   ==========================  ==============================================  ===================
   ingest                      lane FIFOs, order marks, merge, window          ``ev_valid`` OR
                                                                               FIFO non-empty
   histogram bank 0            bank 0 datapath and port clocks (channel A)     activity flag
   histogram bank 1            bank 1 datapath and port clocks (channel B)     activity flag
   event buffer                record writer, event macro write ports          activity flag
   search and band             thresholds, sum chains, band unit               activity flag
   replay and downlink         replay, arbiter, status queue, output stage     activity flag
   command and configuration   decoder, configuration copies, FIFO read side   activity flag
   ==========================  ==============================================  ===================

The ingest branch has one gate for each lane FIFO, and with ``scan_en`` low the branch clock of lane
*i* runs in a cycle exactly when ``ev_valid[i]`` is high or that FIFO holds an event at the start of
the cycle. Every other branch runs only while its unit has work, so no gated clock runs from the
first cycle in which ``ev_ready`` is high after the post-reset clear until ``ev_valid`` or
``cmd_valid`` is first high or ``cmd_rst_n`` is first low.

In the RTL the seven branches are served by 19 branch gates, one for each lane FIFO and each
histogram bank, and one each for the order unit, merge, window, event buffer, search, band, replay,
downlink, command decoder, configuration copies and frame control. The order unit's branch runs
while a command mark is placed or a mark waits.

About 110 gates are planned. At idle only the root, the seven branch gates, the activity-flag
registers, the synchronizers and the forwarding-history valid bits are clocked. The history valid
bits stay on the ungated root clock, so they age every cycle and can never carry a forwarded count
into a frame that reuses the bank. These are about 30 flops of about 5,200, and more than 99% of
the flops are behind a gate. In the RTL as frozen the branch enables are OR terms of the event
valid and of the unit's own state rather than registered flags, and the root clocks 47 flops, 14
of them the lanes' ready and discard registers and the banks' search ownership bits, which this
list leaves out (runs/clock-power-1.rst, section 5), and 15 the order unit's port reference and port
tag. Those change with the event inputs of the same edge, and an enable gathered from all six lanes
would reach a branch gate too late. Every enable is a short cone of registers
(one to four logic levels from the source register on the three worst gate paths of release 1.1,
nine on the merge gate's ``hold_count`` term), and each leaf gate is placed at the centroid of its
registers. The enable paths are long in wire rather than in logic, because their source registers
sit 1 to 2 mm from gates that stand at the root of their branch (runs/latency-1.rst, section 5).
They are repaired in the last-fix stage to 0.20 ns beyond the setup margin (section 3.6), against
the 0.5 ns that each must keep at sign-off. In release 1.2 the worst of them, the replay gate's
enable from ``u_merge.frame_close``, keeps +0.655 ns at sign-off's slow corner, launched at
3.13 ns against the gate's clock at 1.10 ns (runs/release-1.2.rst, Table 6).

2.4 Clock tree
--------------

The ``clk`` root is at the south edge. A trunk runs up the centre column and branches west into
the histogram channels and, through them, the west strip, and east into the event channels and the
east strip. Each branch gate sits where its branch enters the region of its unit. The ``cmd_clk``
tree is small and stays in the south band with the command FIFO's write side. Sign-off holds the
clock-pin slew to 150 ps at the typical corner, the fanout to 8, and the port registers to within
500 ps of the mean clock arrival.

The tree is built of ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with ``sg13g2_buf_8`` at the root, sinks
clustered by eight and repeaters every 300 um. Leaf nets are then split to 8 loads and a 250 um
span. The tree builder's own latency balancing is off. In release 1.1 it put chains of up to 23
``sg13g2_buf_8`` above the branch gates and the ungated registers, 74 buffers that ran in every
cycle, and every sink was lifted to the latest one at 3.8 to 4.1 ns (runs/latency-1.rst). The flow
balances instead. Each subtree whose latest sink is early is delayed at its top, below the gate
that stops it, until every ``clk`` sink is within 0.1 ns of the latest on placement estimates at
the slow corner. A long gap below a gate is carried by delay cells between the gate and the first
stage, and a first stage that drives more than 200 um is an ``sg13g2_buf_8``. Only register loads
of the ungated tree are delayed, by delay cells on their own nets. A stage that takes over the
registers of a net that also drives buffers can join registers far apart, so the nets that the
balancing makes are split to the 250 um span again. Placement estimates read the tree's long wires
short, so the balancing is repeated on global-route parasitics once the design is globally routed,
and once more on the extraction in the last-fix stage (runs/route-8.rst). Before it, the stages
that delay the latest sinks are taken out, round by round, until the latest sink stops moving
earlier. Six rounds left route 14's tree 0.4 to 0.7 ns above its own paths (runs/route-15.rst).

Clock nets are routed on Metal4 and Metal5, which have a quarter of Metal2's resistance, and
Metal5 half its capacitance. On the same tree the latest register came 0.25 ns earlier on global
routes than with the clock nets on all layers (runs/route-10.rst). The tree builder gives its upper
nets a rule of double spacing. The rule is taken off the clock nets while the balancing and the
repairs route them incrementally, since incremental global routing of a net with the rule stopped
with GRT-0183, and put back on every net whose pins did not change, whose global route was made
with it.

The latency budget is 3.3 ns at the slow corner for the latest ``clk`` register, as
``check-layout`` measures it, with 2.10 ns at the typical and 1.40 ns at the fast corner in the
ratio of route 8's arrivals. Two figures bound it. The tree cannot be faster than its latest
natural path, the register whose clock passes no balancing stage and no delay buffer. That path
came at about 3.16 ns in release 1.1 and at 2.94 ns in release 1.2 (runs/route-10.rst, whose
database is release 1.2's). From above,
the branch-gate enables limit it. A branch gate is clocked from the always-running tree at 0.9 ns or
later, and the worst enable path of release 1.1 needed 5.04 ns from the launching clock edge to
the gate's setup (clock-to-Q, cone, wires and the gate's setup time). With the 0.261 ns
uncertainty and a margin of 0.5 ns, the launching register may be clocked no later than
8.695 + 0.9 - 0.261 - 5.04 - 0.5 = 3.79 ns. The budget leaves 0.14 ns above the natural path for
routing and 0.49 ns below the enable limit. Release 1.2's latest register arrives at 3.131 ns at
the slow corner, 1.960 ns at the typical and 1.324 ns at the fast one, and its earliest at
2.833, 1.763 and 1.155 ns (runs/release-1.2.rst, Table 3). Route 15, the layout of the RTL at
freeze, arrives at 3.064, 1.902 and 1.266 ns at its latest register (runs/route-15.rst, Table 1). Every nanosecond of latency also costs about 0.1 ns of
setup and hold margin between distant registers through the 5% on-chip variation of the
constraints.

The always-running tree has a budget of 1.09 mW at idle at the typical corner, the idle Clock
group's 1.2 mW less the branch gates (0.03 mW), the ``cmd_clk`` tree (0.07 mW) and the leakage
of the gated trees (0.01 mW). Its 32
registers must arrive within the spread budget of the latest sink, about 2.2 ns after their
natural arrival of 0.8 to 1.0 ns, and twelve of them are port registers. The delay is carried by
``sg13g2_dlygate4sd3_1`` cells (0.6 ns at the slow corner, 4.9 uW at 115 MHz) on the registers'
own nets, about four a net, 0.2 mW for the eight nets, where 23 shared ``sg13g2_buf_8`` (9.3 uW
each, and their wires) carried it in release 1.1. The rest of the budget is the trunk to the 20
gates and the 32 registers, its buffers and about 2.3 pF of wire. In release 1.2 the
always-running tree takes 0.820 mW at idle (section 6, Table 22), and its twelve port registers
keep the port-register skew to 0.129 ns. The RTL at freeze puts 15 more registers on it, the order
unit's port reference and port tag (section 2.3), and in route 15 the always-running tree takes
1.403 mW at idle for its 47 registers, above this budget (runs/route-15.rst, section 6).

The spread of ``clk`` over all its sinks, registers and macro clock pins, is held to 0.5 ns at
every corner, as ``check-layout`` measures it on the routed database. Hold sets the value. The
shortest paths are scan hops and neighbouring registers, whose clock-to-Q is 0.14 ns at the fast
corner (section 3.1). A capture clock later than the launch clock by the whole spread needs the
spread less 0.14 ns, plus the 0.05 ns uncertainty and the 0.08 ns repair margin, of added delay.
At 0.5 ns at the slow corner, about 0.4 ns at the fast one, that is at most 0.39 ns, one
``sg13g2_dlygate4sd3_1`` (0.27 ns fast) and a buffer. Release 1.0, with 1.71 ns of spread at the
slow corner, needed up to six delay cells (3.94 ns slow) on such a hop, behind
``u_frame_ctrl.done_stored[2]``, and they lay on its third worst setup path. For setup the spread
is a loss on the path from the latest register to the earliest one. The logic paths of sections
3.2 to 3.4 closed in release 1.0 with 1.71 ns of spread, so 0.5 ns is not their limit, and the
macro read path of section 3.1 keeps 0.10 ns for the local skew between a macro and its capture
registers. Release 1.2 spreads over 0.297, 0.196 and 0.169 ns at the slow, typical and fast
corners (runs/release-1.2.rst, Table 3).

2.5 Scan
--------

Scan replaces every flop with ``sg13g2_sdfrbpq_1`` before the power grid is built, and eight chains
are stitched by location after global placement. Chain 7 holds the ``cmd_clk`` flops (about 150)
and chains 0 to 6 the ``clk`` flops (about 720 each). In shift mode both clocks run at 40 ns,
``scan_en`` opens every clock gate, and ``test_mode`` routes ``rst_n`` and ``cmd_rst_n`` past their
synchronizers. No chain ends on the first stage of a synchronizer.

The tree stage orders the chains again once the tree is balanced and before its hold repair, so
that no hold cell is placed for the first order. Both orders run as a serpentine over 50 um
columns, north-going in even columns, and keep the chains' ports and lengths. Within a column the
registers are taken by the driver of their leaf clock net, and the groups are ordered by the scan
wire that each hop adds to the launching register's net plus a penalty for a hop whose hold skew
exceeds 0.05 ns. The skew is the capture clock's late arrival less the launch clock's early one at
the fast corner, less the pessimism of their common clock path, as the hold check reads it. With
the 5% derates on about 1.5 ns of insertion delay at the fast corner, two registers that share
only the root are about 0.15 ns apart even at equal mean arrival, while registers on one leaf net
are not. A scan hop keeps about +0.10 ns of hold slack with its capture 0.075 ns late
(runs/route-10.rst, Table 6), so 0.05 ns leaves room for the later stages. The chain report
``scan_chains.txt`` is written by the tree stage.

3. Timing budgets
=================

The figures in this section were read from the slow Liberty files of the kit
(``sg13g2_stdcell_slow_1p08V_125C`` of revision 0.1.4, ``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C``
and ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C``). The flow's cell revision 0.1.3 differs from
them by at most 4.2 ps in any delay of the cells used (section 3.7). Macro arcs are taken at a clock slew of
0.107 ns, a data slew of 0.107 ns and a load of 10 fF. Flop arcs are taken at a clock slew of
0.15 ns and a data slew of 0.08 ns, and gate delays at an input slew of 0.15 ns and 6 fF. The
usable ``clk`` cycle is 8.695 - 0.261 = 8.434 ns.

3.1 Macro read path
-------------------

Every macro data output feeds one capture register in the channel next to its pins. Table 5 gives
the budget of that path for the histogram macro, whose read is the slower.

.. table:: Table 5. Macro read budget at the slow corner

   ================================================================  ==========
   Item                                                              ns
   ================================================================  ==========
   usable cycle                                                      8.434
   ``A_CLK`` to ``A_DOUT`` rising, 512x32 two-port, 10 fF            -6.620
   late derate, 5% of 6.620                                          -0.331
   ``sg13g2_sdfrbpq_1`` D setup (rising 0.314, falling 0.318)        -0.318
   left for wire, skew and clock variation                           1.165
   clock variation below the common point, 5% early and late         -0.06
   on about 0.6 ns
   skew between macro clock pin and capture register (plan)          -0.10
   left for the wire (wire budget)                                   about 1.0
   ================================================================  ==========

The single-port 512x64 event macro gives 6.481 ns on the same arc, which makes its budget 0.15 ns
larger. Every flop becomes an ``sg13g2_sdfrbpq_1`` at scan insertion, and the budgets use its setup of
0.318 ns and clock-to-Q of 0.37 ns rather than the 0.189 ns and 0.33 ns of ``sg13g2_dfrbpq_1``.

The wire budget is far more than a short wire needs. The output's delay rises by 2.2 ps per fF
(6.620 ns at 10 fF, 6.673 ns at 34 fF), and a signal wire has about 0.17 fF and 2.1 ohm per um in
the flow's wire model for the kit. A
capture register 60 um from its pin loads the output with 10.4 fF of wire and 2.6 fF of D pin,
which adds about 7 ps to the arc, and the wire's own delay is below 1 ps. The electrical limit of
the output (64 fF maximum capacitance) would allow about 350 um. The 60 um rule therefore comes
from the floorplan, not from delay. Each macro's capture registers take the half of the 120 um
channel next to its own pins, and the output stays at the load at which its delay is quoted. What
the 1.0 ns cannot hold is logic. No gate is placed between a data output and its capture
register, because the select and increment of section 3.2 alone take about 2 ns.

The macro inputs are far from critical for setup but need hold repair. Table 6 gives the input
constraints of the two-port (2P) and single-port (1P) macros, the worse of rising and falling. The
fast values are read from the fast Liberty files at 0.05 ns slews.

.. table:: Table 6. Macro input constraints (ns)

   ================  ==========  ==========  ==========  ==========  ==========  ==========
   Pin               Setup 2P    Setup 1P    Hold 2P     Hold 1P     Hold 2P     Hold 1P
                     slow        slow        slow        slow        fast        fast
   ================  ==========  ==========  ==========  ==========  ==========  ==========
   ``ADDR``          -0.597      -0.597      0.849       0.849       0.337       0.337
   ``DIN``, ``BM``   -0.801      -0.767      0.976       0.990       0.367       0.381
   ``WEN``           0.439       0.439       0.376       0.376       0.175       0.175
   ``REN``           0.122       0.122       0.407       0.407       0.187       0.187
   ``MEN``           0.447       0.447       0.376       0.376       0.177       0.177
   ================  ==========  ==========  ==========  ==========  ==========  ==========

A negative setup means that the pin may change after the clock edge. A driving flop has a clock-to-Q
of 0.37 ns at the slow corner and 0.14 ns at the fast one, so a data input is up to 0.67 ns and
0.29 ns short of hold, counting the 50 ps uncertainty. One or two ``sg13g2_dlygate4sd3_1`` cells
(0.67 ns slow, 0.27 ns fast) on each of the about 900 functional macro inputs cover it, which gives
the 1,000 to 1,800 delay cells that hold repair adds in the channels after the clock tree.

3.2 Forwarding loop
-------------------

The histogram select stage compares the 10-bit word address of the event with the three newer writes
still in flight, takes the newest match through a 4:1 forwarding mux, increments the selected 16-bit
count with saturation and registers the result. The loop must close in one cycle, because a bin
update must be visible to the next event for the same word. Table 7 gives its longest path,
estimated from the slow Liberty at 6 fF per stage.

.. table:: Table 7. Forwarding loop estimate at the slow corner

   ==============================  =========================================  ==========
   Stage                           Cells                                      ns
   ==============================  =========================================  ==========
   address register                ``sdfrbpq_1`` clock to Q                   0.37
   10-bit compare                  ``xnor2_1``, ``nand4_1``, ``nor3_1``       0.69
   newest match                    ``a21oi_1``                                0.18
   select fanout to 32 bits        two ``buf_4`` (fanout limit 8)             0.38
   4:1 forwarding mux              ``mux4_1``, select to output               0.41
   half select                     ``mux2_1``                                 0.23
   16-bit increment                ``nand4_1``, ``nor4_1``, ``xor2_1``        0.79
   saturation                      ``or2_1``                                  0.22
   word merge                      ``mux2_1``                                 0.23
   cells                                                                      3.50
   late derate, 5%                                                            0.18
   wire allowance in the channel                                              0.30
   result register setup           ``sdfrbpq_1``                              0.32
   path                                                                       4.30
   ==============================  =========================================  ==========

The estimate leaves about 4.1 ns of the 8.434 ns cycle. The data loop itself (result register,
mux data input, increment, result register) is shorter by about 1 ns.

3.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers. Table 8 shows what each
budget leaves inside the block, less the capture setup of 0.32 ns for inputs. The test ports have
25% of the period outside the block, and ``scan_en`` meets a test-enable setup of 0.33 ns.

.. table:: Table 8. Port budgets in the functional mode

   ===================================  =======  ===========  ===========  ===========
   Ports                                Clock    Usable (ns)  Outside      Inside (ns)
   ===================================  =======  ===========  ===========  ===========
   ``ev_valid``, ``ev_data`` in         clk      8.434        3.5          4.61
   ``ev_ready`` out                     clk      8.434        3.5          4.93
   ``dl_ready`` in                      clk      8.434        4.3          3.81
   ``dl_valid``, ``dl_data`` out        clk      8.434        4.3          4.13
   ``cmd_valid``, ``cmd_data`` in       cmd_clk  19.4         9.0          10.08
   ``cmd_ready`` out                    cmd_clk  19.4         9.0          10.40
   ``scan_en``, ``test_mode`` in        clk      8.434        2.174        5.93
   ===================================  =======  ===========  ===========  ===========

Every output comes straight from a register. An output path is a clock-to-Q of 0.37 ns and a
port buffer (``buf_4`` into 30 fF, 0.22 ns) plus the wire to the edge. The ingest branch gate takes
``ev_valid`` through its OR. Its clock arrives about 0.7 ns before the mean (an estimate), and the
gate needs a setup of 0.17 ns, which leaves about 4.0 ns for the OR and the wire from the west edge.
``scan_en`` reaches about 5,300 scan and test-enable pins through a buffer tree within its 5.93 ns.
In shift mode every port has 25% of the 40 ns period outside the block.

3.4 Band deadline
-----------------

The bands of a frame must be ready within 450 cycles of its close. Table 9 gives the planned
latency.

.. table:: Table 9. Band latency after a close

   ===============================================  ==========
   Phase                                            Cycles
   ===============================================  ==========
   drain and beam 0 thresholds                      about 20
   search, 6 beams x 64 cycles                      384
   band flush                                       about 10
   total                                            about 415
   ===============================================  ==========

The budget starts when the close is applied at the merge output. The Interface Specification
counts from the edge that accepted the closing event at its lane port, which in normal operation
is one or two cycles earlier, because the FIFOs drain between shots thousands of cycles apart.

A beam has 256 bins in 128 words, and a cycle reads one word from each macro of the bank, which is
four bins, so a beam takes 64 cycles. The margin is about 35 cycles. It holds only because the five
thresholds of a beam are computed in parallel by five ``tbs_isqrt`` units, one per width. A 20-bit
radicand has a 10-bit root, found one bit a cycle, and a unit takes at most 12 cycles with its load
and result registers. The thresholds of beam *b*\ +1 are computed while beam *b* is searched.

3.5 Replay
----------

Replay starts when all six beams have bands, about 415 cycles after the close. It sends at most 24
band packets, 2,048 event packets and one status packet, one a cycle while ``dl_ready`` is high, so
a full frame takes 2,073 cycles and replay ends about 2,500 cycles after its close. The event bank
of frame *N* becomes the write bank when frame *N*\ +1 closes. A frame *N*\ +1 shorter than about
2,500 cycles cuts the replay of *N*, and a downlink stall lengthens it. A frame of 200 shots spans
thousands of cycles a shot, and the cut is seen only with short test frames or long stalls. The cut
is defined in the Interface Specification, section 8.3.

3.6 Repair margins
------------------

The flow and sign-off read one cell Liberty (section 3.7), and the last-fix stage judges its
result as sign-off does. After its last extraction it times each of sign-off's modes and corners
in a session of its own (flow/eco_reading.tcl), and repairs and routes a second time where that
reading gives less than 0.093 ns of hold (the target of +0.088 ns and 5 ps), 0.30 ns of setup or
0.50 ns on a clock-gate enable. On release 1.2's final database that reading equalled sign-off's
to 0.001 ns (runs/hold-1.rst, section 8), so the margins need to cover only what a pass's own
route takes off. The first pass repairs hold to 0.12 ns, the reading's 0.093 ns and the 0.025 ns
that the route of eco-2b took off, and the second to 0.10 ns, since it adds data-path cells only.
Setup is repaired to 0.30 ns and the clock-gate enables to a further 0.20 ns, given as extra
uncertainty at the gates' clock pins for the setup repair alone. That uncertainty comes off before
the hold repair: the timer carries a pin's setup uncertainty on to every register below the gate
without the SDC's 0.05 ns of hold uncertainty, which made release 1.2's hold repair and its report
work 0.05 ns short.

The tree and global-route stages repair hold only where it fails, since the balancing after them
moves their arrivals, and the final stage to 0.05 ns. Before its repair the last-fix stage takes
out each hold cell whose paths keep the first pass's margin without it, and swaps the rest to the
fastest master that keeps it (``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``),
because the repair inserts ``sg13g2_dlygate4sd3_1`` of about 0.25 ns also where a path is short by
a few picoseconds. The input ports' hold delay has a cause of its own: input delays count from the
reference register nearest the mean clock arrival, and the 5% derate on the insertion delay puts
an ``ev_data`` register's capture about 0.14 ns after that reference at the fast corner
(runs/hold-1.rst, section 6). The minimum input delay stays at 0.0 ns, and the macro inputs keep
their cells too, since 0.32 ns of earlier macro clock at the fast corner would take about 0.78 ns
at the slow one, beyond the spread budget.

Table 10 gives the budget of hold cells by class, with release 1.2's census and route 13's.

.. table:: Table 10. Hold cells by class

   ===================================  ======  ========================================================================  ========  ========
   Class                                Budget  Basis                                                                     Route 10  Route 13
   ===================================  ======  ========================================================================  ========  ========
   ``ev_data``, ``cmd_*``, ``scan_in``  220     the 5% derate on the insertion delay at the ports, kept                   216       206
   macro input                          336     macro hold times at the fast corner, kept (runs/latency-1.rst, Table 12)  302       286
   scan hop                             150     hops between leaf gates of one column only                                1,624     405
   register to register                 400     release 1.1 (runs/latency-1.rst, Table 12)                                449       314
   total                                1,100                                                                             2,592     1,211
   ===================================  ======  ========================================================================  ========  ========

Route 13, the first build with these margins, meets the hold, setup and gate-enable targets
(+0.100, +0.406 and +1.059 ns) but not the budget. Its last fix's first pass repairs on the
extraction taken before the stage's own clock edits, whose new nets have no parasitics until they
are routed, and 307 of its 387 scan-hop cells are spare on the routed database (runs/route-13.rst,
section 4).

3.7 Cell library
----------------

Synthesis, every flow stage, the own checks that time or power cells, sign-off and the hand-off
views read one standard-cell Liberty revision at each corner: the copy in the flow platform,
revision 0.1.3 (``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{slow_1p08V_125C,
typ_1p20V_25C,fast_1p32V_m40C}.lib``). Sign-off reads these files at the default corners that the
limits fix, and a block is handed off with the library that it was signed off on, so the flow
follows sign-off rather than sign-off following the flow. ``flow/libs.mk`` names the files once,
with the kit's SRAM views, and the configuration, the checks and the hand-off read them from
there. The kit's own copy is revision 0.1.4. Table 11 compares the two on the 48 cell types of
release 1.2's netlist (``make liberty-compare``).

.. table:: Table 11. Cell Liberty 0.1.4 (kit) against 0.1.3 (flow platform), cells of the design

   ==========================================  ===================  ===================  ===================
   Item                                        slow                 typ                  fast
   ==========================================  ===================  ===================  ===================
   cell types differing in any table           7                    6                    6
   delay tables differing (of 314)             68, at most 4.2 ps   68, at most 3.8 ps   68, at most 1.4 ps
   transition tables differing (of 314)        68, at most 15 ps    68, at most 3.1 ps   68, at most 6.6 ps
   setup and hold constraint tables (of 44)    none differ          none differ          none differ
   internal power tables differing (of 416)    72                   68                   68
   area, leakage values differing              0, 5                 0, 4                 0, 4
   pin capacitance range, 0.1.3                one value            one value            one value
   pin capacitance range, 0.1.4 (228 of 230)   77% to 165%          78% to 158%          79% to 155%
   ==========================================  ===================  ===================  ===================

The tables of the two revisions are nearly equal. What sets them apart is that 0.1.4 gives each
input pin a capacitance range, which the timer reads as the largest load for setup and the
smallest for hold, while 0.1.3 gives one value. On the same database 0.1.4 therefore reads setup
and gate enables slower (0.06 to 0.08 ns on the branch-gate enables) and hold faster. Route 10
measured again with 0.1.3 moves by less than 0.01 ns in every routed figure that the flow and the
own checks take, and the Clock group by 0.008 to 0.116 mW (runs/hold-1.rst, section 2). A chip
that times the block's views next to cells of revision 0.1.4 must allow for that difference at
the block's boundary.

4. Memories
===========

4.1 Memory map
--------------

Bank *b* of each kind is the macro pair 2\ *b* and 2\ *b*\ +1, and the banks alternate by frame.
Table 12 gives the map.

.. table:: Table 12. Memory map

   =====================  ===============================  ===================================================
   Instance               Macro                            Use
   =====================  ===============================  ===================================================
   ``u_hist_ram[0..3]``   RM_IHPSG13_2P_512x32_c2_bm_bist  word w = beam*128 + bin[7:1], 768 words a frame,
                                                           macro 2b + w[0], address w[9:1], even bin in
                                                           bits 15:0, 16-bit saturating counts
   ``u_event_ram[0..3]``  RM_IHPSG13_1P_512x64_c2_bm_bist  record n, 2,048 a frame, in word n[10:1] half n[0],
                                                           macro 2b + n[10], address n[9:1],
                                                           record = {beam, shot, offset[15:0]}, 27 bits
   =====================  ===============================  ===================================================

A histogram macro holds 384 of its 512 words in use (six beams of 64 words). An event macro holds
1,024 records in all of its 512 words.

4.2 Macros
----------

The macro data in Table 13 is read from the kit's LEF and slow Liberty files.

.. table:: Table 13. Macros

   ==================================  ================  ============  ==========  ========
   Macro                               Size (um)         Area (um2)    Clock to    Count
                                                                       data (ns)
   ==================================  ================  ============  ==========  ========
   RM_IHPSG13_2P_512x32_c2_bm_bist     685.49 x 219.77   150,650       6.620       4
   RM_IHPSG13_1P_512x64_c2_bm_bist     784.48 x 191.34   150,102       6.481       4
   total                                                 1,203,010                 8
   ==================================  ================  ============  ==========  ========

Every signal pin of both macros, both ports of the two-port macro included, lies on Metal2 along the
bottom edge of the LEF. The address and control pins sit near the middle of the edge (x 307 to
378 um on the two-port macro, 376 to 409 um on the single-port one), and the data, mask and BIST
pins spread over its width. The supply pins are vertical Metal4 stripes over the full height
(``VDD``, ``VSS``, and ``VDDARRAY`` over the array), and the macro obstructs Metal1 to Metal4. In R0
the pins face south, and in MX north.

``A_DLY`` and ``B_DLY`` are tied to 1, and the BIST pins are tied off, which with the unused write
pins of the read port makes about 1,470 tie inputs. Both histogram banks are cleared after ``rst_n``
is released. Each histogram macro writes zero to its 384 words in use on port B, all four in
parallel at one word a cycle, so the clear takes 384 cycles and ``ev_ready`` stays low until it has
finished. After each search the
closed bank is cleared one cycle behind the search reads.

5. Floorplan
============

5.1 Core size
-------------

Utilization is the instance area over the core area without the 200 x 200 um keep-out. The
standard-cell area is estimated in Table 14 from about 31,000 logic cells with areas from the slow
Liberty, using a typical datapath mix for the combinational cells, plus allowances for the tie,
hold and repair cells that the cell count leaves out. The mix is about one third
two-input NAND, NOR and inverters (5.4 to 7.3 um2), one quarter AOI and OAI gates (9.1 to
10.9 um2), one sixth XOR and XNOR (14.5 um2), and the rest multiplexers, AND and OR gates and
buffers (9.1 to 38.1 um2), which averages 11.0 um2.

.. table:: Table 14. Standard-cell area estimate

   ===========================  =======  ==========================  ===========  ==========
   Group                        Cells    Cell                        Each (um2)   Area (um2)
   ===========================  =======  ==========================  ===========  ==========
   scan flops                   5,200    ``sg13g2_sdfrbpq_1``        63.50        330,221
   clock gates                  110      ``sg13g2_slgcp_1``          30.84        3,393
   combinational                25,690   datapath mix                11.0         282,590
   logic cells                  31,000   average                     19.9         616,204
   tie cells                    1,470    ``sg13g2_tielo``, tiehi     7.26         10,669
   hold repair                  1,800    ``sg13g2_dlygate4sd3_1``    16.33        29,393
   timing repair buffers        3,000    ``sg13g2_buf_2`` to buf_8   about 12     36,000
   standard cells                                                                 692,266
   ===========================  =======  ==========================  ===========  ==========

With the macros the instances cover 1,203,010 + 692,266 = 1,895,276 um2. At 52% this needs
1,895,276 / 0.52 = 3,644,762 um2 outside the keep-out, or 3,684,762 um2 with it, which at 1.6:1 is
2,428 x 1,518 um. The macro columns and logic strips of the first floorplan filled a width of
2,460 um, and the first core was 2,460 x 1,540 um (1.60:1), 3,748,400 um2 without the keep-out. On
this estimate its utilization is 50.6%. It reaches 52% at 746,158 um2 of standard cells, which is
24.1 um2 for each planned logic cell. The routed cells came out larger, so the outline was
re-derived from their measured area at RTL freeze (section 8, Table 25). The laid-out core is that
outline on the site and row grid, 2,540.16 x 1,587.60 um (5,292 sites of 0.48 um by 420 rows of
3.78 um, aspect 1.600), in a die of 2,560.32 x 1,610.28 um. On it the instances of route 4 give
52.0% without the keep-out. Sections 5.2 to 5.4 describe this core.

5.2 Regions
-----------

Table 15 gives the placement on the core at freeze, with x from the west core edge. Both macro
columns are stacked from the north edge down.

.. table:: Table 15. Floorplan regions

   =================  ====================  ===================================================
   Region             x (um)                Contents
   =================  ====================  ===================================================
   west strip         0 to 240.16           lane FIFOs in pin order (lane 0 north), merge,
                                            window
   histogram column   260.16 to 945.65      H0 (R0, pins south), channel A, H1 (MX, pins
                                            north), H2 (R0) back to back with H1, channel B,
                                            H3 (MX)
   centre column      965.65 to 1,440.16    search unit between the histogram channel mouths,
                                            band unit, frame control, event writer
   event column       1,460.16 to 2,244.64  E0 (R0), channel C, E1 (MX), E2 (R0), channel D,
                                            E3 (MX)
   east strip         2,264.64 to 2,540.16  replay filter, downlink arbiter and output
                                            registers, below the keep-out
   south band         below the columns     command FIFO, decoder and configuration, clock and
                                            reset entry
   keep-out           2,340.16 to 2,540.16  north-east corner, y 1,387.60 to 1,587.60, no
                                            cells, no signal or supply wires
   =================  ====================  ===================================================

Hn is ``u_hist_ram[n]`` and En is ``u_event_ram[n]``. The two macros of each bank face one channel.
Every macro keeps a 20 um halo on its non-channel edges inside the core. H0 and E0 stand at the
north core edge, so their back halos fall outside it. The column offsets of 260 and 1,460 um are
rounded to the 0.48 um site grid, and the widths check as follows.

* Histogram column: 685.49 um, the macro width, with 20 um halos to the west strip (240.16 to
  260.16) and to the centre column (945.65 to 965.65).
* Event column: 784.48 um, the macro width, with halos from 1,440.16 to 1,460.16 and from 2,244.64
  to 2,264.64. The keep-out starts at x = 2,340.16, 75.52 um clear of the halo.
* Width: 240.16 + 20 + 685.49 + 20 + 474.51 + 20 + 784.48 + 20 + 275.52 = 2,540.16 um.

Table 16 checks the column heights against the core height of 1,587.60 um. The back-to-back macros
1 and 2 of each column are two halos (40 um) apart, because their abutting back edges broke the
kit's Metal2 spacing rule (M2.b) along the seam. In height, only the south end of each column
takes a halo.

.. table:: Table 16. Column height check (um)

   =========================  =============  =============
   Item                       Histogram      Event
   =========================  =============  =============
   four macros                879.08         765.36
   two channels               240.00         240.00
   back-to-back gap           40.00          40.00
   column                     1,159.08       1,045.36
   south halo                 20.00          20.00
   total                      1,179.08       1,065.36
   left for the south band    408.52         522.24
   =========================  =============  =============

Table 17 gives the lower-left corner of each placed macro, from the floorplan log less the core
origin (10.08, 11.34 um).

.. table:: Table 17. Macro placement

   ========  ==================  ===========  ==========  ===========  ==============
   Macro     Instance            x (um)       y (um)      Orient.      Pins face
   ========  ==================  ===========  ==========  ===========  ==============
   H0        ``u_hist_ram[0]``   260.16       1,367.83    R0           channel A
   H1        ``u_hist_ram[1]``   260.16       1,028.06    MX           channel A
   H2        ``u_hist_ram[2]``   260.16       768.29      R0           channel B
   H3        ``u_hist_ram[3]``   260.16       428.52      MX           channel B
   E0        ``u_event_ram[0]``  1,460.16     1,396.26    R0           channel C
   E1        ``u_event_ram[1]``  1,460.16     1,084.92    MX           channel C
   E2        ``u_event_ram[2]``  1,460.16     853.58      R0           channel D
   E3        ``u_event_ram[3]``  1,460.16     542.24      MX           channel D
   ========  ==================  ===========  ==========  ===========  ==============

5.3 Channels
------------

Each channel is 120 um, about 31 rows of 3.78 um, and holds its bank's read-modify-write datapath
or record writer, the capture registers of both macros and the hold-repair cells of their inputs.
The width is two capture zones of 60 um, one for the macro on each side. The search unit takes
either histogram bank through one register stage at the channel mouths on the centre column. The
event channels open west to the event writer and east to the replay unit. Table 18 compares the
planned cells of each region with its area, at 19.9 um2 a logic cell, 63.50 um2 a capture flop and
16.33 um2 a delay cell. The strips and the centre column are taken over the full core height, the
east strip below the keep-out, and the south band below the halos of the two columns.

.. table:: Table 18. Region fill estimate

   ======================  ============  ================================  ===========  ========
   Region                  Area (um2)    Cells                             Cells (um2)  Fill
   ======================  ============  ================================  ===========  ========
   west strip              381,278       6,600                             131,340      34%
   channel A or B          82,259        1,750 and 450 delay cells         42,174       51%
   channel C or D          94,138        400, 128 capture, 450 delay       23,437       25%
   centre column           753,332       11,900                            236,810      31%
   east strip              382,312       3,500                             69,650       18%
   south band              689,723       4,200                             83,580       12%
   ======================  ============  ================================  ===========  ========

The histogram channels are the densest regions. They also carry the escape routing of each
two-port macro's 120 functional pins and the tie cells of its 224 unused pins.

5.4 Pins
--------

Pins follow the data flow, as Table 19 gives, with positions from the core's south-west corner.
Pins on the west and east edges are on Metal3 and those on the south edge on Metal2. The lane,
downlink and command groups keep their port order within their spans.

.. table:: Table 19. Pin sides

   =====  ================================================  ====  =========  ======================
   Edge   Ports                                             Pins  Edge (um)  Span (um)
   =====  ================================================  ====  =========  ======================
   west   ``ev_data``, ``ev_ready``, ``ev_valid`` by lane    204   1,587.60   y 15.00 to 1,577.60
   east   ``dl_data``, ``dl_valid``, ``dl_ready``             66   1,387.60   y 8.66 to 1,367.60
   south  ``scan_en``, ``test_mode``, ``scan_in``             10   2,540.16   x 1,020 to 1,180
   south  ``clk``, ``rst_n``                                   2              x 1,190 to 1,210
   south  ``scan_out``                                         8              x 1,220 to 1,380
   south  ``cmd_clk``, ``cmd_rst_n``, ``cmd_valid``,          36              x 1,480 to 1,980
          ``cmd_ready``, ``cmd_data``
   =====  ================================================  ====  =========  ======================

The west edge is split into six lane groups at a pitch of 261.27 um, each 256.27 um long with a
5 um gap below it, lane 0 at the north (1,321.33 to 1,577.60) and lane 5 at the south (15.00 to
271.27). The east pins run from 20 um above the die's south edge to 20 um below the keep-out. The
core clock and reset enter at the mouth of the centre column, where the clock trunk starts, with
the scan pins on either side and the command ports below the event column.

5.5 Layers and power grid
-------------------------

Table 20 gives the use of each layer.

.. table:: Table 20. Layers

   ==============  ===========  ========================================================
   Layer           Direction    Use
   ==============  ===========  ========================================================
   Metal1          horizontal   followpins, local signals
   Metal2          vertical     signals, south pins, macro pins
   Metal3          horizontal   signals, west and east pins
   Metal4          vertical     signals, macro supply stripes
   Metal5          horizontal   signals, horizontal supply straps
   TopMetal1       vertical     vertical supply straps, which are the block supply pins
   TopMetal2       horizontal   nothing drawn, left to the chip
   ==============  ===========  ========================================================

The Metal5 straps cross the macros' Metal4 supply stripes and connect to them. ``VDDARRAY`` joins
``VDD``. Because the macros obstruct Metal1 to Metal4, Metal5 is the only signal layer over a macro
column, so the Metal5 strap pitch must leave most of its tracks free there. No strap or wire enters
the keep-out. The kit's TopMetal2 spacing rule (TM2.bR, 5 um between wide parallel lines) does not
apply, because nothing is drawn on TopMetal2. Static IR drop must stay within 2% on each rail.

6. Power
========

Table 21 gives the power targets and the plan's own budgets. All ratios are of standard-cell power
and are measured in the same run.

.. table:: Table 21. Power targets

   ===================================================  ==============  ==========
   Target                                               Specification   Plan
   ===================================================  ==============  ==========
   idle (clocks running, no events, no search)          at most 15%     10%
   partial load (two beams, one event per 8 cycles)     at most 40%     same
   flops behind clock gates                             at least 90%    98%
   search adders, comparators and threshold multiplier  held still      held still
   outside a search
   ===================================================  ==============  ==========

The two levels of gating follow from finding R9 of the Fecamp-TBS Design Review. With leaf gates
only and 10% of the about 5,200 flops ungated, idle costs about 22 pJ a cycle at the typical corner
against about 52 pJ at full load, which is 42%. Partial load comes to about 50%. Even with every
flop gated, a flat tree of about 110 leaf gates that toggles at idle gives about 17%. A scan flop's
clock pin costs about 26 fJ a cycle at the typical corner (0.022 pJ internal and 2.9 fF at 1.2 V),
so the 520 ungated flops alone take 13.5 pJ of the 22 pJ, and the tree that reaches them takes the
rest. With branch gates the whole tree below each branch stops at idle.

Operand isolation holds the input registers of the search unit's adders, comparators and threshold
multiplier at constant values outside a search, and their cones do not toggle.

Power is measured with report_power on the idle, partial and full activity of the matching
testbench runs, first after placement and then on the routed design with extracted parasitics,
where the power script (``scripts/power``) runs all three workloads in one run. Full load is the
sustained workload.

Table 22 gives the clock network as built, from the routed database of release 1.2 at the typical
corner with the activity of the three runs (runs/release-1.2.rst; the database is route 10's,
runs/route-10.rst), beside route 8, the database of release 1.1. The tree that always runs is the root's buffers, the trunk to the 20 gates on it,
and the balancing stages on the nets of its 32 registers, 99 cells in all. The tree builder adds
no delay buffer.

.. table:: Table 22. Clock power as built (mW)

   ==================================  =====  =======  ======  =================
   Part                                Idle   Partial  Full    Release 1.1, full
   ==================================  =====  =======  ======  =================
   always-running tree                 0.820  0.820    0.820   1.669
   branch gates                        0.030  0.040    0.060   0.067
   tree between branch and leaf gates  0.000  0.719    4.812   5.990
   leaf gates and leaf trees           0.005  0.637    3.327   3.279
   ``cmd_clk`` tree                    0.059  0.059    0.059   0.068
   Clock group                         0.914  2.274    9.078   11.073
   all standard cells                  1.117  4.480    20.325  22.280
   ==================================  =====  =======  ======  =================

Idle is 5.5% of full load, within the budget of 10%, and partial load 22.0%. The always-running
tree is within its budget of 1.09 mW (section 2.4).

7. Verification
===============

The specification and a SystemVerilog transaction model come before the RTL. The testbench is
written from the specification, apart from the RTL, and compares flags, bands and packets with the
model bit for bit. The model derives the merge order from the
accept cycles that it sees at the ports, so the comparison holds in overflowing frames too. Table 23
lists the bench runs.

.. table:: Table 23. Bench runs

   ===============  ==========================================================================
   Run              Content
   ===============  ==========================================================================
   ``sustained``    one event a cycle in aggregate over six beams, prints ``FIGURE
                    events_per_cycle`` and ``FIGURE band_latency_cycles``, full-load activity
   ``idle``         clocks running with no events and no search, idle activity, frame timeout
   ``partial``      two beams, one event per eight cycles, partial-load activity
   ``random``       random traffic, commands and stalls, directed cases ``shot_interleave``
                    and ``five_bands``
   ``resets``       each reset alone in mid-traffic and with the other, at its minimum length,
                    from a random start state, in each cycle of a command FIFO transfer, and
                    an access in the first cycle after each reset ends
   ``overflow``     event buffer overflow with at least two active beams
   ``stall``        downlink stall across a frame close
   ``saturation``   saturating bin counts, beam totals and *m*
   ``lane_enable``  a lane enabled and disabled across a frame boundary
   ``apply_open``   a window update whose apply lands on each side of a frame open
   ``bank_reuse``   the first event of frame *N*\ +2 on the word of frame *N*'s last write
   ``close_hold``   close commands after a wrap, during the post-reset clear and at frame end
   ``cmd_reset``    each reset inside a multi-word command packet, an unknown type, a packet
                    cut short by a new header
   ===============  ==========================================================================

Every run with a close prints ``FIGURE band_latency_cycles``. The goals are at least 1.0 events a
cycle and at most 450 cycles of band latency over all runs. The Fecamp-TBS Design Review names the
run that covers each of its findings.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for the one level
``tbs``. It covers the bench on RTL and netlists, coverage and mutants, equivalence, crossings,
timing in both modes at the slow and fast corners, the layout, power, IR drop, DRC and LVS. The
block is one flat level, and its timing is already flat. The project's own scripts cover the rest,
as Table 24 lists.

.. table:: Table 24. Project checks

   ================================  ===================================================  ==================
   Check                             Holds                                                Runs in
   ================================  ===================================================  ==================
   scan shift simulation             a pattern shifts through every chain                 make signoff
   four-state simulation (Icarus)    no control output is unknown after reset             make signoff
   power ratios                      idle and partial load against full load              make signoff
   clock-gating fraction             share of flops behind a gate                         make signoff
   operand isolation                 no toggles in the isolated cones outside a search    make signoff
   clock skew and insertion delay    per clock and mode, from the built tree              make signoff
   utilization                       instance area over core area without the keep-out    CI, make signoff
   keep-out                          no cell, and after routing no wire, inside it        CI, make signoff
   floorplan                         halos, pin sides, macro orientation, chains, layers  CI, make signoff
   TopMetal2                         nothing drawn on it                                  make signoff
   ================================  ===================================================  ==================

CI runs ``signoff run --only lock,design,bench,coverage,mutants``, the flow through placement
with the floorplan checks, and ``signoff run --early`` on the placed database. ``make signoff`` rebuilds the block from a clean checkout to
GDS and runs the command and the checks above. Until the design is signed off, each miss stands in
``signoff/pending`` with its figure.

8. RTL freeze
=============

The RTL is frozen at commit ``a4bb1e1`` (``FIFO_DEPTH`` 8), the last change to ``rtl/`` and the
design list. Later RTL changes need a reason from a report, a review finding or a failing test. The
outline is the one derived below from route 4.

Table 25 gives the measured areas of route 4 (runs/route-4.rst) and the outline that 52%
utilization at an aspect ratio of 1.6 gives for them. The instance area is divided by 0.52, the
keep-out is added, and the core is 1.6 times as wide as it is high. The die adds the same margins
as the first floorplan, 10.08 um on the west and east edges and 11.34 um on the south and north
edges.

.. table:: Table 25. Outline at RTL freeze

   ========================================  ===================  ===================
   Item                                      First floorplan      At freeze
   ========================================  ===================  ===================
   standard cells after routing (um2)        692,266 planned      872,899 measured
   macros (um2)                              1,203,010            1,203,010
   instances (um2)                           1,895,276            2,075,909
   core without the keep-out at 52% (um2)    3,644,762            3,992,133
   keep-out (um2)                            40,000               40,000
   core (um)                                 2,460.00 x 1,540.00  2,539.96 x 1,587.48
   die (um)                                  2,480.16 x 1,562.68  2,560.12 x 1,610.16
   utilization without the keep-out          50.6% planned        55.4% on the first core
   ========================================  ===================  ===================

Route 4, the layouts before it and the placement of cts-2 used the first core, on which the
measured cells give 55.4%. The outline at freeze, on the site and row grid of section 5.1, is used
by every later layout. Its macro columns and strips keep their widths, and the added 80 um of
width and 47.5 um of height go to the centre column and the south band. On route 6 (runs/route-6.rst), the
signed-off layout on that outline, the cells cover 876,849 um2 and the utilization without the
keep-out is 52.09%.
