=========================
Fecamp-TBS Design Review
=========================

The Fecamp-TBS Design Plan was reviewed before design work by readers who had only the requirements
and the plan. They worked concrete cases through it step by step, recomputed its budgets, and
reported only the faults that they could show with a failing case. The plan was then fixed. Each
fix is part of the Fecamp-TBS Design Plan and, where it concerns the ports, of the Fecamp-TBS
Interface Specification, which defines it in detail. Table 1 lists the findings with the test or
run that covers each one.

.. table:: Table 1. First review

   ===  ============================================  ========  ============================================  ========================  ===========
   ID   Failing case                                  Severity  Fix                                           Covered by                Result
   ===  ============================================  ========  ============================================  ========================  ===========
   R1   With the event buffer almost full, which      serious   The merge order is specified exactly (FIFO    bench run ``overflow``    pass
        events are stored depends on the cycle in               latency, round robin from the lane after the
        which each lane's events reach the merge. A             last grant), and the model derives it from
        model without cycle timing cannot tell.                 the accept cycles at the ports.
   R2   A lane enabled for the next frame discarded   serious   A lane discards at its port only while it is  bench run ``frames``      pass
        its shot-0 events at the port, because they             disabled in both the applied set and the
        arrived before the frame opened, while the              frame copy. The merge output drops by the
        model counted them. Disabling had the mirror            configuration of the event's own frame.
        fault.
   R3   A window update of six packets that           medium    Commands write a staged set, an apply         bench run ``frames``      pass
        straddled a frame open left the new frame               command copies it to the applied set in one
        with three new windows and three old ones.              cycle, and frame open copies the applied
                                                                set. The status packet carries the apply
                                                                count.
   R4   Forwarding-history valid bits on a gated      medium    The valid bits age every cycle on an ungated  bench run ``frames``      pass
        clock froze at the end of a frame and, after            clock and are cleared when a bank's clear
        the bank's clear, forwarded the old count               starts.
        into the frame that reuses the bank (58
        written instead of 1).
   R5   A close command 100 cycles after a wrap let   serious   A close command is applied at the merge       bench run ``frames``      pass
        the next frame count into a bank that was               output between events and waits for the same
        still being searched and cleared. A close               close hold as a wrap, the post-reset clear
        command during the post-reset clear had the             included.
        same fault.
   R6   After a reset of one clock domain in the      serious   Bit 31 marks a header, which carries type     bench runs ``cmd``,       pass
        middle of a command packet, the rest of the             and length. After a reset the decoder drops   ``resets``
        packet was decoded as a header and wrote                words until a header, skips unknown types by
        garbage into the configuration.                         their length and writes a packet whole in
                                                                one cycle.
   R7   A downlink stall across a close cut the       medium    The status packet of the cut frame, with its  bench run ``stall``       pass
        replay and also dropped the status packet               count of events not sent, goes out ahead of
        that reports the cut, so the count never                the next frame's band packets.
        left the block.
   R8   One iterative square root for all five        medium    Five isqrt units, one per width, compute a    ``FIGURE                  416 worst,
        widths made the thresholds of beam 0 about              beam's thresholds in parallel within 12       band_latency_cycles`` in  goal 450
        55 cycles late, so bands were ready about               cycles.                                       every run with a close
        454 cycles after the close against 450.
   R9   With leaf gates only and 10% of about 5,200   serious   Two levels of gating, with a branch gate for  placement and routed      8.8% idle,
        flops ungated, idle power was about 42% of              each unit branch enabled by a registered      power reports             25.3% partial,
        full load and partial load about 50%. With              activity flag, at least 98% of the flops      (``scripts/power``)       release 1.1
        every flop gated, a flat tree of 110 leaf               gated, and an idle budget of 10%.
        gates still gave about 17% at idle.
   R10  The macro columns were as wide as the macros  medium    The logic strips give up the halo width       CI floorplan check        pass
        (686 um for 685.49 um, 785 um for 784.48                (west strip to 240 um, centre column 965.5
        um), so the 20 um halos did not fit and                 to 1,360 um, east strip from 2,184.5 um).
        cells would abut the macros.
   R11  The cell table left out the tie cells on      minor     The wrapper line carries 1,600 cells, and     first synthesis count     29,021
        about 1,470 macro pins and about 110 clock              the size comparison counts logic cells
        gates, and said nothing of the hold cells on            without buffers and ties. Hold repair is
        about 900 macro inputs.                                 planned at 1,000 to 1,800 cells.
   ===  ============================================  ========  ============================================  ========================  ===========


A second review of the fixed plan worked further cases through the merge, the frame close, the
bands and the downlink. Its findings and the fixes decided for them are listed in Table 2.

.. table:: Table 2. Second review

   ==  ============================================  ========  ============================================  ========================  ===========
   ID  Failing case                                  Severity  Fix                                           Covered by                Result
   ==  ============================================  ========  ============================================  ========================  ===========
   S1  Shot 50 on lane 0 and shot 51 on lane 1 were  serious   The merge grants only lane heads of the       bench run ``random``,     pass
       interleaved by the round robin. The shot-50             oldest shot of the current segment (Table 8,  directed case
       event after a shot-51 event looked like a               M3). The front end presents the shots in      ``shot_interleave``
       wrap and closed the frame early.                        order.
   S2  A downlink stall across a frame close let     serious   At a close the older frame's unsent band and  bench run ``stall``       pass
       the next frame overwrite band packets of the            event packets are dropped and counted, and
       previous one that had not been sent.                    its status packet is kept in a two-entry
                                                               status queue. When the queue is full, whole
                                                               frames' status is dropped, and the gap in
                                                               frame numbers at the next status packet
                                                               gives their number.
   S3  A close command at the end of a frame,        medium    A close command clears the stored previous    bench run ``frames``      pass
       followed by the next frame's shot 0, closed             shot index, so the next legal event only
       a second and empty frame.                               opens a frame. A close command with no frame
                                                               open does nothing else.
   S4  A fifth band in one beam was undefined, and   serious   When a fifth band would result, the two       bench run ``random``,     pass
       the band dropped could be the one holding               neighbouring bands with the smallest gap are  directed case
       the ground return.                                      joined, the lower pair on a tie, so every     ``five_bands``
                                                               flagged bin stays inside a band.
   S5  Events that paused and resumed at a higher    medium    An open frame is also closed when no legal    bench run ``idle``        pass
       shot index never wrapped, so two frames were            event has left the merge for the frame
       counted as one.                                         timeout, which is set by command and counted
                                                               on the core clock.
   ==  ============================================  ========  ============================================  ========================  ===========


The results come from the sign-off bench check on the RTL with ``FIFO_DEPTH`` 12, in which all
twelve runs pass, from the power script on the placed trial netlist (typical corner, before the
clock tree, so an estimate until the routed measurement), and from the hierarchical synthesis
count recorded in the Fecamp-TBS Design Plan, section 1.2.

A review of release 1.0 worked its clock tree and its worst paths through against the released
database. Table 3 lists its findings, the fixes of release 1.1 and the runs that cover them.

.. table:: Table 3. Release 1.0 review

   ==  ============================================  ========  ============================================  ========================  ===============
   ID  Failing case                                  Severity  Fix                                           Covered by                Result
   ==  ============================================  ========  ============================================  ========================  ===============
   T1  The clock network took 18.6 of 34.9 mW at     serious   A tree of ``sg13g2_buf_4`` and                runs/clock-power-1.rst,   Clock group
       full load and 2.9 of 3.3 mW at idle in the              ``sg13g2_buf_8``, repeaters every 300 um,     runs/tree-1.rst,          11.07 mW full,
       tree that always runs. Every tree buffer was            balanced below the gates on placement         runs/route-8.rst,         1.78 mW idle
       ``sg13g2_buf_16``, and 76 delay buffers ran             estimates, global routes and the              ``check-power``           (route 8)
       above the branch gates in every cycle.                  extraction (plan, section 2.4).
   T2  The plan gave no budget for the spread of     serious   A budget of 0.5 ns at every corner, derived   ``check-layout``,         0.354, 0.283,
       ``clk``, which reached 1.71 ns at the slow              from hold (plan, section 2.4), held by        ``check-clocktree-skew-   0.248 ns
       corner.                                                 ``check-layout``.                             bad``                     (route 8)
   T3  Four hold delay cells sat at the output of    medium    Repaired at the cause, the skew. With the     runs/route-8.rst,         2 cells,
       ``u_frame_ctrl.done_stored[2]``, six in all             spread within 0.5 ns the hop needs less       section 3                 +2.91 ns
       on its path (3.94 ns slow), on the third                delay.                                                                  (route 8)
       worst setup path (+0.319 ns). Its scan hop
       to ``u_event_buf.frame_stored[6]/SCD`` had
       1.58 ns of skew, and hold repair puts its
       delay ahead of every load of the driver.
   T4  The worst setup path, ``ev_data[186]`` to     medium    Nets over 300 um are buffered before the      runs/route-8.rst,         58 fF, 0.69 ns,
       lane FIFO 5, had an ``sg13g2_nand3_1``                  repair after the tree, and the final stages   section 3                 +0.919 ns
       driving 363 um (105 fF, 1.23 ns). The kit               read the constraints after the parasitics.                              (route 8)
       has no larger ``nand3``, repair does not
       buffer a net with one load, and the final
       stages read the constraints before the
       parasitics, which moved the port budgets
       by 0.1 ns.
   T5  The hand-off index and figure files named     minor     The headers name the commit and paths inside  ``make handoff``,         pass
       the absolute path of the build folder.                  the checkout, and the check rejects an        ``make handoff-bad``      (release 1.1)
                                                               absolute path or a missing commit.
   T6  The kit's rules LU.c and LU.c1 had not        minor     The deck runs again on the release 1.0        runs/release-1.0.rst,     0 markers,
       finished on the release database after 137              database with a patience of 40.               section 6                 release 1.0
       minutes.                                                                                                                        (LU.c 193 min)
   ==  ============================================  ========  ============================================  ========================  ===============

A review of release 1.1 read its clock latency, its clock-gate enables and its hold repair against
the released database (runs/latency-1.rst). Table 4 lists its findings, the fixes of release 1.2
and the runs that cover them. The results are those of the release 1.2 run (runs/release-1.2.rst),
whose database is the same file as route 10's (runs/route-10.rst).

.. table:: Table 4. Release 1.1 review

   ==  ============================================  ========  ============================================  ========================  ===============
   ID  Failing case                                  Severity  Fix                                           Covered by                Result
   ==  ============================================  ========  ============================================  ========================  ===============
   U1  Every ``clk`` register arrived at 3.77 to     serious   The tree builder adds no delay buffers        runs/route-9.rst,         3.131 ns latest,
       4.12 ns at the slow corner. The tree                    (``-no_insertion_delay``), the balancing      runs/release-1.2.rst,     2.833 earliest
       builder's 74 delay buffers lifted the                   carries long gaps on delay cells, and clock   ``check-layout``          (release 1.2)
       branch gates and the ungated registers,                 nets are routed on Metal4 and Metal5. A
       and balancing stages placed on placement                latency budget of 3.3 ns (plan, section 2.4)
       estimates lifted the rest.                              is held by ``check-layout``.
   U2  Three of the five worst setup paths ended at  serious   The gates' clock is no longer early against   ``make gate-paths``,      +0.655 ns
       a branch gate's enable (+0.097 ns), whose               the launching registers (1.10 against 3.13    runs/release-1.2.rst,     (release 1.2)
       clock came 3.30 ns before the launching                 ns), and the last fix repairs the enables     Table 6
       register's.                                             0.20 ns beyond its setup margin.
   U3  The idle Clock group (1.77 mW) was mostly     serious   The 32 registers' delay is carried by delay   scripts/clock_power.py,   0.914 mW idle,
       the always-running tree (1.67 mW), most of              cells on their own nets, and the gates sit    runs/release-1.2.rst      0.820 mW tree
       it shared ``sg13g2_buf_8`` delay chains.                on the trunk's natural arrivals.                                        (release 1.2)
   U4  An ``sg13g2_nand4_1`` drove 44 fF in 0.82 ns  medium    The enables are repaired to 0.5 ns of         runs/latency-1.rst,       replay gate
       on the worst gate path. Its net was under               margin and their launch clock is 1 ns         section 6;                +0.655 ns with
       the long-net threshold and the path met                 earlier. The weak driver itself stays.        runs/release-1.2.rst      a nand4_1 at
       each step's margin.                                                                                                             56 fF, 1.00 ns
   U5  Hold was repaired to 0.08 ns and sign-off     medium    Margins derived from the measured gap         runs/route-9.rst,         +0.100 ns
       read +0.042 ns. The flow and sign-off read              (plan, section 3.6): hold 0.17 ns, setup      runs/release-1.2.rst      (release 1.2)
       different revisions of the cell Liberty.                0.30 ns. Hold cells that keep the margin
                                                               without their delay come out first.
   U6  The clock routing rule was stripped from      minor     The rule comes off for the incremental        flow/clock_rules.tcl,     950 of 4,030
       every clock net before the routes that                  routes and goes back on every net whose       runs/release-1.2.rst      clock nets
       count.                                                  pins are unchanged.                                                     (release 1.2)
   U7  The kit's extra DRC rules were unchecked on   minor     The decks ran deck by deck on release 1.1's   runs/release-1.1.rst,     0 markers on
       release 1.1.                                            own GDS, and on the working checkout's        section 6;                1.1 and 1.2
                                                               database, equal to release 1.2's.             runs/release-1.2.rst,     (LU.c 198 and
                                                                                                             section 7                 219 min)
   ==  ============================================  ========  ============================================  ========================  ===============

Table 5 gives the findings of the release 1.2 plan's own review (the Fecamp-TBS Design Review,
section "Release 1.2 plan") with the test or run each names.

.. table:: Table 5. Release 1.2 plan review

   ==  ============================================  ============================================  =======================================================
   ID  Case                                          Fix                                           Run and result
   ==  ============================================  ============================================  =======================================================
   Q1  The routing gate could not be passed.         Candidates are judged against route 8's own   runs/route-9.rst, Tables 1 and 2: latest 3.518 ns on
                                                     row for the same stage; the targets on the    global routes against 4.185; runs/release-1.2.rst,
                                                     routed, signed-off database.                  Table 2: every target met on the release database
   Q2  The idle target rested on delay that the      The plan derives the tree's 1.09 mW from the  runs/latency-1.rst, Table 4 (1.41 to 1.47 ns without
       spread and port-skew bars still require.      registers' arrival and carries their delay    the delay buffers); release 1.2: 0.820 mW, port skew
                                                     on delay cells.                               0.129 ns (runs/release-1.2.rst, Table 1)
   Q3  An RTL change to the enables had no check     No RTL change was needed: the layout meets    ``make gate-paths`` on the release run: +0.655 ns
       that could decide it.                         the enable margin, so the RTL stays at        worst (runs/release-1.2.rst, Table 6)
                                                     ``163c2ad``.
   Q4  The hold target exceeded the flow's repair    Margins derived from the gap (plan, section   release 1.2: hold +0.100 ns, setup +0.419 ns; the
       margin, and raising it cost setup.            3.6); hold cells without need come out.       ``ev_data[152]`` path still carries two hold cells
                                                                                                   (1.21 ns) and keeps +0.526 ns (flow's Liberty,
                                                                                                   route 10, the same database)
   Q5  A clock routing rule would be stripped        The rule goes back on unchanged nets.         ``5_route.odb``: 999 of 3,857 clock nets with the rule,
       before the routes that count.                                                               ``6_final.odb``: 950 of 4,030 (release 1.2)
   ==  ============================================  ============================================  =======================================================

Table 6 gives the findings of the review of release 1.2, with the run of the release 1.3 work that
answers each. Release 1.3 is not yet made, so the results are those of route 13, its first
candidate.

.. table:: Table 6. Release 1.2 review

   ==  ============================================  ========  ============================================  ========================  ======================
   ID  Case                                          Severity  Fix                                           Run                       Result
   ==  ============================================  ========  ============================================  ========================  ======================
   V1  The flow mapped, repaired and wrote the       serious   One revision in flow/libs.mk, the one sign-   runs/hold-1.rst,          route 12: 1,709 hold
       hand-off views with the kit's cell Liberty              off reads; the hand-off index names it and    sections 2 and 10         cells against 2,592 on
       (0.1.4), sign-off timed with the platform's             its check holds the digest.                                             the library alone
       (0.1.3).
   V2  The last fix needed 0.063 to 0.084 ns         serious   Placed at a step: 0.025 ns in the route,      runs/hold-1.rst, section  own and sign-off
       between its margin and sign-off's reading,              0.050 ns from the gate uncertainty carried    8; runs/route-13.rst,     figures equal to 0.001
       and no run showed where.                                below the gates. The stage reads sign-off's   Table 2                   ns
                                                               modes and repairs again.
   V3  Scan chains were stitched blind to the clock  serious   The tree stage orders the chains again by     runs/route-13.rst,        303 late hops from
       tree, and hops across gates captured 0.09 to            leaf clock driver within the 50 um columns.   Tables 1 and 4            1,551; 405 scan-hop
       0.15 ns late.                                                                                                                   cells (target 150,
                                                                                                                                       missed)
   V4  1,358 hold cells were placed before the last  serious   Tree and global-route stages repair at zero   runs/route-13.rst, Table  461 before the last
       fix on arrivals that the final tree no                  margin; recovery down to the repair margin.   3                         fix; 1,211 in all
       longer has.                                                                                                                     (target 1,100, missed)
   V5  Almost every hold cell was an                 medium    Surplus cells are swapped to the fastest      runs/route-13.rst,        277 swapped; hold
       sg13g2_dlygate4sd3_1 of about 0.25 ns where             master that keeps the margin.                 section 3                 cells 18,627 um2
       paths need far less.                                                                                                            against 42,326
   V6  Sign-off counted two excepted endpoints more  minor     One antenna diode on a reset net, counted by  runs/hold-1.rst, section  14,918 on route 13,
       than release 1.1.                                       both reset exceptions; the bounds end at the  9                         before and after
                                                               reset pins.                                                             routing
   ==  ============================================  ========  ============================================  ========================  ======================

Table 7 gives the findings of the release 1.3 plan's own review (the Fecamp-TBS Design Review,
section "Release 1.3 plan") with the run each names.

.. table:: Table 7. Release 1.3 plan review

   ==  ============================================  ========  ============================================  ========================  ======================
   ID  Case                                          Severity  Fix                                           Run                       Result
   ==  ============================================  ========  ============================================  ========================  ======================
   S1  The baselines were measured on the other      serious   Route 10 measured again on 0.1.3, and a       runs/hold-1.rst,          total power 25.333 mW,
       Liberty revision.                                       library-only build first.                     sections 2 and 10         setup +0.419, hold
                                                                                                                                       +0.100 ns on 0.1.3
   S2  Moving the event-port and macro clocks could  serious   Both classes keep their cells, and the        runs/route-13.rst, Table  206 port and 286
       not remove their hold cells.                            budget is derived by class (plan, Table 10).  3                         macro-input cells
   S3  A clock-ordered scan chain would give up the  serious   The column serpentine stays; groups by leaf   runs/route-13.rst,        tree-stage scan wire
       column order's locality.                                driver within a column.                       section 6                 0.389 m against 0.393
                                                                                                                                       m; routed half-
                                                                                                                                       perimeter 8.6% above
                                                                                                                                       release 1.2 (missed)
   S4  A restitch after the tree stage would leave   serious   The restitch runs inside the tree stage       runs/route-13.rst, Table  237 tree-stage cells;
       that stage's hold cells on the old order.               before its repair and writes the chain        1; check-scan             check-scan passes on
                                                               report there.                                                           the new chains
   S5  The last fix's own reading differed from      serious   Extra uncertainty off after the setup         runs/route-13.rst, Table  within 0.001 ns of
       sign-off's by construction.                             repair; figures taken in sign-off's modes     2                         sign-off
                                                               and corners.
   ==  ============================================  ========  ============================================  ========================  ======================

Table 8 gives the findings on the merge and command order, from failing cases of the RTL frozen at
``163c2ad`` (M1 to M5), from the review of the changed specification and plan (M6 to M12) and from
the sign-off of its first layout (M13 and M14). Each
test of M1 to M4 fails on that RTL and passes on the repaired one (Fecamp-TBS Testbench, section 4).

.. table:: Table 8. Merge and command order review

   ===  ============================================  ========  ============================================  ==========================  ======================
   ID   Case                                          Severity  Fix                                           Covered by                  Result
   ===  ============================================  ========  ============================================  ==========================  ======================
   M1   A CLOSE or a frame timeout that waited for    serious   A pending close stops every grant and every   bench run frames, close-    fail before, pass
        the close hold did not stop the merge. An               mark pass until it is applied (Interface      hold cases a to d           after
        event accepted during the hold entered the              Specification, section 4.1).
        frame that the close then closed, a second
        CLOSE split the next pass, and a lane of
        illegal events stayed ready.
   M2   Commands acted a fixed few cycles after       serious   APPLY, CLOSE and errors place command marks   bench run cmd, command-     fail before, pass
        decode. A CLOSE over full lane FIFOs closed             at the ports and act when the merge passes    order cases a to c          after
        before events accepted 65 cycles earlier,               them (sections 3.3 and 5.4).
        and an APPLY behind a held wrap reached the
        wrap's frame.
   M3   Frames that met in the lanes were joined.     serious   Frame marks at the ports from the port        bench run frames, frame-    fail before, pass
        Eight back-to-back frames behind held wraps             reference; the merge takes only heads of the  mark cases: eight frames,   after
        came out as four.                                       current segment (section 3.3).                151/135/120, after a
                                                                                                              CLOSE, after a timeout
   M4   A frame with no band tested every stored      medium    Replay goes to the status at once and hands   bench run stall, no-band    fail before, pass
        record before its status, which went out                every record over (section 8.3).              case                        after
        1,949 and 2,461 cycles after the close.
   M5   FIFO_DEPTH 12 served only the cell count.     minor     Depth 8, the planned one, derived from the    every bench run at depth 8  pass
                                                                absorption of a simultaneous return (plan,    (ev_ready checked in every
                                                                section 1.1).                                 cycle)
   M6   A command queued behind a waiting ordered     serious   Four mark slots; the decoder waits only when  bench run cmd, case         pass; catches the read
        command was decoded, and marked, only once              they would fill or for a staged write behind  packets_behind_waits        strobe mutant
        that one took effect.                                   an APPLY (section 5.4).
   M7   An APPLY that enables a lane reached its      medium    No port discard while an APPLY waits          bench run cmd, case         pass; catches the slot
        port only when the mark was passed, so the              (section 3.2).                                discard_behind_marks        mutant
        lane discarded events of the next frame
        without a count.
   M8   The front-end rule let two frames overlap at  medium    Frames are accepted in order, and a frame's   stimulus of every bench     specification
        the ports.                                              first events lie below the highest shot of    run
                                                                the frame before (section 3.3).
   M9   The latency of an ordered command was not     medium    Section 5.4 gives the mark edge, the effect   make check-command-latency  marks at edge 6,
        given, and the bound left out held closes               edge and each delay.                                                      effect by edge 7 over
        ahead of it.                                                                                                                      80 phases
   M10  A command mark cost a merge cycle at an edge  medium    Every mark is passed in the cycle in which    every bench run             pass
        that the ports do not fix, so the merge                 its segment runs out; only a CLOSE stops the
        order after it could not be derived from the            merge.
        accepts.
   M11  A cycle at every frame mark would cut the     serious   A frame mark is passed in the same cycle,     bench run workload          1.0000 events a cycle
        sustained rate below one event a cycle.                 and the next segment's heads are candidates
                                                                at once.
   M12  The wrap test of every lane fed each lane's   medium    Each lane tests its own event, and the frame  runs/route-14.rst,          setup +0.477 ns,
        tag in the same cycle (-0.399 ns at                     mark lies after the other events of its       runs/route-15.rst           gate enables +0.640
        placement), and the lanes' accepts fed the              edge; port reference and tag run on the root                              ns (route 15)
        order unit's branch gate (-0.621 ns after               clock.
        the tree).
   M13  Route 14's tree arrived 0.4 to 0.7 ns after   serious   The trim on global routes runs until the      runs/route-15.rst,          latest register 3.064
        its own paths (latest register 3.543 ns                 latest sink stops moving (at most twenty      Table 1; check-layout       ns (budget 3.3 ns)
        against 3.3 ns), because the trim on                    rounds).
        global routes stopped after six rounds.
   M14  A balancing stage took over registers up to   serious   The nets that the balancing makes are split   sign-off (clocks)           no clock pin over
        983 um apart, and one clock pin saw 174.8               to the 250 um span again.                                                 150 ps
        ps at the typical corner.
   ===  ============================================  ========  ============================================  ==========================  ======================
