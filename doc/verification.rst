==============================
Fecamp-TBS Testbench
==============================

The top-level testbench ``tbs_tb`` (``tb/tbs_tb.sv``) drives Fecamp-TBS at its ports only and
compares every downlink packet, bit for bit and in order, with the transaction model
``tbs_model_pkg`` (``tb/tbs_model.sv``). Both were written from the Fecamp-TBS Interface
Specification. The bench builds with Verilator (``--binary --timing``) and runs once for each
entry of the ``bench`` list in ``design.json``. A run passes when its last line is ``BENCH PASS``.

1. Model
========

The model is fed with the transfers that the bench sees at the ports. From the cycle in which
each event was accepted it rebuilds the lane FIFOs, the segments and the merge exactly, as sections
3 and 4 of the specification give them. Every accepted event carries the number of the segment in
which it was accepted. A frame mark is placed at an edge that accepts a legal event below the port
reference, after the other events of that edge, and a command mark is placed before every event of
its edge. An event is a candidate one cycle after its accept if it belongs to the current segment.
The eligible heads are the illegal candidates and the legal ones of the smallest shot, and the
grant searches upward from the lane after the last grant. When the current segment has run out,
one mark is passed and the next segment's heads are candidates in the same cycle. A closing head
waits out the 448-cycle hold, and a pending close stops grants and passes until it is applied. The
merge order therefore decides which records survive a full event buffer in the model as it does in
the design.

The model decodes a command word in the first core cycle after its acceptance and places the mark
of an ordered command (APPLY, CLOSE, or a header that counts an error) five edges later. That is the
sixth ``clk`` edge after the ``cmd_clk`` acceptance edge, and the specification also allows the
seventh. The decoder waits while four ordered commands are decoded and not yet passed,
and holds the last word of a WINDOW, THRESH or CONTROL packet while an APPLY ahead of it has not
taken effect. An APPLY, the count of command errors and the pending close of a CLOSE take effect
when the mark is passed. Port discard is off while an APPLY mark waits.

Behind the merge the model implements the frame rules and the frame timeout, windowing and
binning, the saturating histograms and beam totals, *m*, the threshold arithmetic with its
truncations, the flags, the guarded bands with the join of a fifth band, the 2,048-record buffer
with its overflow count, the replay order, the three packet formats with every status counter,
the four configuration copies, and the command decoder with its error count. At each frame close
it computes the frame's complete list of band, event and status packets. With the plusarg
``+verbose`` the model prints every frame open and close and every decoded command word.

2. Checks
=========

The checks below run in every cycle of every run, once the power-on reset has acted.

=====================================  =========================================================
Check                                  Rule
=====================================  =========================================================
Downlink packets                       Equal to the model's list of the oldest outstanding
                                       frame, in order, with only the ``cut`` field free
Replay cut                             Band packets sent are a prefix of the list, event packets
                                       sent are the in-band records among the first
                                       stored - ``cut``, ``cut`` equals the stored count when band
                                       packets are missing, and a cut needs a later close
Band latency                           The first packet of a frame is accepted at most 450
                                       cycles after the close, when ``dl_ready`` was high from
                                       the close to that packet
``dl_valid`` and ``dl_data``           Held unchanged until the packet is accepted
``ev_ready``                           Low in reset and for 384 to 420 cycles after ``rst_n``
                                       rises, then high exactly when the lane discards or its
                                       FIFO holds fewer than ``FIFO_DEPTH`` (8) events
Lane accepts                           No accept in reset, during the clear or into a full FIFO
``cmd_ready``                          Low while either reset is asserted, and while ``clk``
                                       is stopped after ``rst_n`` rises, because the core side
                                       then still holds its synchronized reset
Apply count                            Exact, except after an APPLY word that a reset may have
                                       lost in the crossing, where either count is accepted
Frame without bands                    ``cut`` is 0 in the status of a frame with no band on
                                       any beam
Downlink silence                       A closed frame must start within 6,000 cycles
=====================================  =========================================================

The directed cases also check that the model itself gives the hand-worked result, so that a
stimulus that misses its case fails the run with a ``stimulus:`` message.

3. Stimulus rules
=================

The specification leaves a few orders free, and the bench never depends on them.

* Command words are sent in quiet gaps. Every lane queue and FIFO is empty and no event is
  accepted for 100 core cycles before the first word and after the last. The directed cases of
  ``test=frames``, ``test=cmd`` and ``test=stall`` send commands while events wait in the lanes,
  but no event is accepted at the edge before an ordered command's mark in the model or within 40
  cycles after it, because the design may place the mark one edge later.
* A close command is sent only after the hold of the previous close has ended, and the next
  events wait for its own hold. The held close commands of ``test=frames`` and of the directed
  cases are the exception. They are decoded long before the hold ends, so the cycle in which they
  apply is exact.
* A lane whose port discard state changes at a frame open or at an APPLY mark is offered no event
  for four cycles after the change, and its ``ev_ready`` is not judged in that time.
* A reset is asserted just after a rising edge of ``clk`` and never while a command word is
  offered, and it stays low for 80 ns.
* ``clk`` is stopped low for some core resets, from the first falling edge after the assertion
  to one period after the release in test mode, or to five ``cmd_clk`` cycles after it in
  functional mode. ``test_mode`` is raised only for such a reset, and falls ten core cycles after
  ``clk`` restarts, once both reset synchronizers have settled.
* Shots are presented in order across lanes, so that no event of shot *s* follows an accepted
  event of shot *s* + 1 of the same frame. Every event of a frame is accepted at an earlier edge
  than the first events of the next frame.

At power-on both resets are pulsed twice. The first pulse brings the reset synchronizers out of
their random start, and the second gives every flop an asserting reset edge, which a gate-level
run from a random start needs. Nothing is judged before the second pulse.

The model flags a command decoded within 40 cycles of a frame open or wrap, an event accepted
against these margins of an ordered command's mark, and an event offered on a settling lane, as a
stimulus error.

4. Runs
=======

The runs, their stimulus and the review cases that each covers are listed below. R1 to R11 are
the findings of the design review of the plan, and S1 to S5 those of its second review.

==========================  ==========================================================  ==========
Run                         Stimulus and checks                                         Cases
==========================  ==========================================================  ==========
``test=workload``           All six lanes offered events in every cycle over five        R8
                            frames of 200 shots, with searches and complete replays.
                            Measures the merge rate and the band latency
``test=idle``               A window of 3,000 idle cycles after the clear, then a        S5
                            frame whose events stop after shot 120 and resume at shot
                            150 after a frame timeout of 512 cycles
``test=partial``            Beams 1 and 4, one event every eight cycles, three frames    .
``test=random +seed=N``     Random windows, shifts, K, guard and enables, random valid   S1, S4
                            gaps, illegal events and ``dl_ready``, short frames that
                            meet the close hold, and the directed cases
                            ``shot_interleave``, ``five_bands`` and ``thresholds``
``test=resets``             ``rst_n`` alone while event packets stream, ``cmd_rst_n``    R6
                            alone and both, in mid traffic after random traffic, with
                            a lane event and an APPLY word waiting for the first ready
                            cycle. Then ``rst_n`` asserted 0 to 9 core cycles after
                            the last word of a THRESH packet was accepted, followed by
                            an APPLY and a frame in which K moves flags, once in
                            functional mode and once in test mode with ``clk`` stopped
                            through the reset. ``cmd_rst_n`` asserted 0 to 9 cycles
                            after an APPLY word, followed by a short frame. Last,
                            ``rst_n`` with ``clk`` stopped for five ``cmd_clk`` cycles
                            after the release. The lanes pause around the APPLY that
                            follows the command reset in mid traffic
``test=overflow``           About 3,200 in-window events on four beams in one frame,     R1
                            and 400 illegal events that saturate ``merge_drops``
``test=frames``             A close command during the post-reset clear, lane 3          R2, R3,
                            disabled and enabled across frame opens during a return      R4, R5,
                            on all beams, window updates applied before and after a      S3
                            frame open, frame 2 opened on the histogram word of frame
                            0's last write, a close command 100 or more cycles after
                            a wrap with a wrap waiting at the hold end, a close
                            command at the end of a frame followed by shot 0, and
                            three short frames held by the close hold. Then the
                            directed close-hold and frame-mark cases
``test=cmd``                Each reset after part of a multi-word packet, unknown        R6
                            types, wrong lengths, packets cut short by a header,
                            WINDOW for beams 6 and 7, a shift of 12, and 70 errors
                            that saturate ``cmd_errors`` across a command reset,
                            each observed through the next frame. Then the
                            directed command-order cases
``test=stall``              ``dl_ready`` low from shot 185 of frame 0, which fills the   R7, S2
                            event buffer, until after the close of frame 1, then low
                            in the middle of the event packets of frame 2 until frame
                            3 closes, then at 40%. Then ``no_band_frames``
``test=saturation``         65,636 events in bin 100 of beam 2 and none elsewhere in     .
                            the beam, then ``boundaries`` on all six beams, with
                            555,592 events on beam 1 in one frame
==========================  ==========================================================  ==========

The directed cases of the merge and the command order are listed below. Each starts from
the reset configuration with ``dl_ready`` high, and each checks in the model that its stimulus
gave the intended frames. The runs ``+test=close_stall``, ``+test=command_order``,
``+test=frame_marks`` and ``+test=no_bands``, which are not in the bench list, run one group
alone after the power-on reset, and ``+case=N`` selects the *N*-th case of a group in the order
listed.

==========================  ==========  ========================================  ========================================
Case                        Run         Stimulus                                  Expected result
==========================  ==========  ========================================  ========================================
``close_behind_hold``       ``frames``  A wrap starts the hold, a CLOSE follows   The event waits in its lane. The CLOSE
                                        25 cycles later, and a legal event 40     closes the wrap's frame with one record
                                        cycles after the CLOSE's mark             at the end of the hold, and the event
                                                                                  opens the next frame
``close_without_frame``     ``frames``  A CLOSE closes a frame, a second CLOSE    Nothing is granted until the hold ends.
                                        follows 56 cycles later with no frame     The second CLOSE has no effect, and the
                                        open, then a legal event                  event opens a frame that stays open
``timeout_behind_hold``     ``frames``  A timeout of 256 cycles. A wrap starts    The timeout closes the frame with one
                                        the hold, the new frame's timeout is      record at the end of the hold, and the
                                        pending from 257 cycles later, and a      event's own frame closes at the end of
                                        legal event follows at 320                the next hold
``illegal_behind_hold``     ``frames``  As ``close_behind_hold``, with 20         ``ev_ready`` of lane 3 falls once its
                                        illegal events on lane 3                  FIFO is full, and the events count in
                                                                                  the next frame's ``merge_drops``
``eight_held_frames``       ``frames``  Eight frames back to back, each of one    Eight frames
                                        event of shot 1, eight of shot 60 and
                                        one of shot 61, every wrap but the first
                                        held
``falling_first_shots``     ``frames``  Three frames of first shots 151, 135 and  Five frames, including the two that
                                        120 queued behind held wraps              start the hold
``frames_after_close``      ``frames``  The first events of a frame (lanes 0 to   The two frames stay apart, and the
                                        2, shot 50) at the edge before a held     illegal event counts in the first
                                        CLOSE applies, and the next frame's
                                        first event (lane 3, shot 10) with an
                                        illegal event at the edge after
``frames_after_timeout``    ``frames``  The same around a frame timeout of 512    The two frames stay apart
                                        cycles
``close_over_full_lanes``   ``cmd``     A shift of 8 on every beam and 40 events  Every event accepted before the CLOSE is
                                        of shot 30 on every lane, so that every   in the frame that it closes
                                        FIFO stays full. The lanes pause and a
                                        CLOSE is sent
``apply_behind_hold``       ``cmd``     A wrap starts the hold and the next       The held frame opens with the set before
                                        frame's wrap (lane 3, shot 5) waits at    the APPLY. The frame after it has enable
                                        its head. CONTROL (enable 0x37, guard     0x37 and guard 4, and still the old
                                        4), APPLY and a WINDOW for beam 2 follow  window of beam 2
                                        100 cycles after the wrap
``close_after_block``       ``cmd``     2 x ``FIFO_DEPTH`` events of shot 150 on  One frame holds every shot-150 event,
                                        every lane, a CLOSE 33 cycles after the   and shots 0 to 7 form the next one
                                        last accept, then shots 0 to 7
``packets_behind_waits``    ``cmd``     Five wraps (lane 1, shot 50), each held   No word is lost, and each APPLY copies
                                        by the hold of the previous close.        the set as the packets ahead of it left
                                        Behind four of them an APPLY waits, in    it. The frames of the later wraps show
                                        three followed by a packet whose last     each set in turn, and the CLOSE closes
                                        word waits with up to five words queued   the third wrap's frame with one record
                                        behind it. Behind the third wrap, three   and three errors
                                        errors and a CLOSE fill every mark and
                                        seven words queue
``discard_behind_marks``    ``cmd``     Lane 5 disabled in both sets, behind      The 20 events are discarded and lane 5
                                        held wraps. Three errors and a CLOSE      stays ready. Behind each APPLY the lane
                                        wait while lane 5 is offered 20 events,   takes ``FIFO_DEPTH`` events and its
                                        then four rounds of an APPLY and two      ready falls, and they count in the next
                                        errors, each followed by ``FIFO_DEPTH``   frame's ``merge_drops``. The rounds
                                        events on lane 5 once the marks are 40    place the APPLY in every one of the
                                        cycles old                                four mark slots
``no_band_frames``          ``stall``   K of 255 for every width, and 1, 2 and 3  No band, the status within 450 cycles of
                                        events in every bin of every beam in      the close, and a ``cut`` of 0
                                        three frames of one shot each, each
                                        closed by the next one's first event
==========================  ==========  ========================================  ========================================

In ``test=saturation`` the beam total is 65,636, so *m* is 4,102 and the width-1 threshold is
4,102 + (48 x 64) / 4 = 4,870 in Q.4. The saturated count gives 65,535 x 16, which is flagged,
while a wrapped count of 100 would give 1,600 and no band. The run expects one band from bin 84
to bin 116 (flags from bin 85 to 115 through the 16-bin windows, and a guard of 1), 2,048 event
packets and an ``overflow`` of 4,095.

In ``five_bands`` beam 1 holds 40 events in each of bins 20, 60, 100, 140 and 200, so *m* is 12
and every window that holds one of these bins is flagged. With a guard of 2 the runs are 3 to
37, 43 to 77, 83 to 117, 123 to 157 and 183 to 217. The three gaps of 5 tie, so the lowest pair
is joined and the bands are 3 to 77, 83 to 117, 123 to 157 and 183 to 217.

In ``thresholds`` every beam holds, on a background of one to three counts per bin, two blocks
for each of four widths. Their sums are ceil(*T* / 16) and one count less, computed from the *m*
that the blocks themselves give, K is between 128 and 255 for all widths, and the guard is 0.
One step in the square root moves *T* by K / 4 in Q.4, which is at least two counts, so the
bands show an error of one in any of the five square roots. In ``test=random`` *m* lies between
about 16 and 60 on all six beams.

In ``boundaries`` every beam holds such a pair of blocks for all five widths, at an *m* that is
set exactly. A block of *w* bins starts every 17 bins from bin 8, in the width order 1, 2, 1, 4,
2, 8, 4, 16, 8, 16, where the first block of each width is the one at ceil(*T* / 16). The other
bins share the rest of a beam total of 16 *m* + 8 evenly. K is 255 for all widths and the guard
is 0. A block flags only its own window, so every beam expects the bands 8 to 27 (the blocks of
widths 1 and 2, joined across the smallest gap), 63 to 66, 103 to 110 and 149 to 164. A step in
a square root moves *T* by at least 63 in Q.4, and any error of 16 in *T* removes a band or adds
a run. The *m* of each beam and the roots that it gives are listed below.

====  ======  ========  ==================================
Beam  *m*     Events    ``isqrt(m*w)`` for w = 1 to 16
====  ======  ========  ==================================
0     256     4,104     16, 22, 32, 45, 64
1     34,724  555,592   186, 263, 372, 527, 745
2     2,128   34,056    46, 65, 92, 130, 184
3     1,120   17,928    33, 47, 66, 94, 133
4     8,400   134,408   91, 129, 183, 259, 366
5     96      1,544     9, 13, 19, 27, 39
====  ======  ========  ==================================

Beam 1 takes *m* over 32,768, where the width-2 root reaches 256 and the roots of widths 8 and 16
reach 512, so every root unit sets the highest digit that its width can reach. The other values set the middle
digits and remainders of the pipelined square root, which stay at zero for the small *m* of the
random runs. The frame takes about 750,000 cycles, and ``test=saturation`` is therefore the
longest run, at about 20 s of the bench's 27 s in Verilator.

5. Figures
==========

Each run prints the figures below on lines of the form ``FIGURE name value``.

==========================  ===================================================================
Figure                      Meaning
==========================  ===================================================================
``events_per_cycle``        Events leaving the merge per cycle over the steady window of
                            ``test=workload``, with four decimals. The model counts them from
                            the accept cycles, and exact ``ev_ready`` checks on full FIFOs tie
                            them to the design. It is 1.0000 only if the merge never idles
                            while a FIFO holds an event
``band_latency_cycles``     Worst number of cycles from the edge at which the close takes
                            effect at the merge output (the closing event leaves the merge,
                            or a pending close is applied) to the acceptance of the frame's
                            first packet. Frames with ``dl_ready`` low in that time are left
                            out. Printed by every run with a close
``accept_latency_cycles``   The same, counted from the edge that accepted the closing event
                            at its lane port, so it includes the event's FIFO residence. Frames
                            whose close the close hold delayed are also left out
``workload_start_ns``,      Steady window of ``test=workload``
``workload_end_ns``
``idle_start_ns``,          Idle window of ``test=idle``
``idle_end_ns``
``partial_start_ns``,       Partial-load window of ``test=partial``
``partial_end_ns``
==========================  ===================================================================

For a close command the model counts from its own mark, which may lie one edge from the
design's, so both latency figures can be one cycle off for such a frame. A frame timeout is
pending from cycle *g* + 256 x ``timeout`` + 1 as specified, and a wrap follows from the accepts,
so the figures are exact for them.

6. Mutants
==========

The mutants run of the bench (``signoff run signoff/tbs.toml --only
lock,design,bench,coverage,mutants``, default draw, RTL ``a4bb1e1``) catches 27 of the 30 mutants
drawn over all modules (the bar is 26), with one more set aside, and 19 of the 20 drawn in control
logic (the bar is 14), with one more proved equivalent. The command FIFO's read strobe with
``word_ready`` stuck at 1 is caught by the ``packets_behind_waits`` case of ``test=cmd``, and the
APPLY term of port discard for mark slot 2 inverted by ``discard_behind_marks`` and
``packets_behind_waits``.

Two mutants are caught only by a reset with ``clk`` stopped, both in ``test=resets``. A
``thresh_write`` that keeps its value through ``rst_n`` is cleared by the first clock edge, which in
functional mode comes while the synchronized core reset still holds the staged set. In test mode
that reset follows ``rst_n`` directly, so the first edge writes the reset payload, a K of 0, into
the staged set, and the next frame's bands differ from the model's. A ``read_running`` copy stuck
at 1 raises ``cmd_ready`` while ``clk`` is stopped after the release of ``rst_n``, when the core side
still holds its synchronized reset.

The survivors are listed below. No sequence at the ports shows them, in functional or test mode,
with ``clk`` running or stopped.

======================================================  ==========================================
Survivor                                                Reason it is not seen
======================================================  ==========================================
``u_frame_ctrl.done_m`` never reset                     Loaded at the same edge that raises
                                                        ``frame_done``, and read by the search and
                                                        the band packets only after that edge
``u_replay.tag2_valid`` never reset                     The replay clock stops in reset, and its
                                                        first edge after reset is a frame close,
                                                        which clears it and the word buffer
Test pin of the branch clock gate of lane 1 stuck at 1  The branch clock then runs every cycle,
                                                        which changes only the head register while
                                                        ``head_valid`` is clear, so only power.
                                                        The own isolation check catches it on the
                                                        netlist (idle toggles of every branch
                                                        clock), outside the sign-off draw
``cursor_record`` bit 11 stuck at 0 (control)           Only the value after the last of 2,048
                                                        records has bit 11 set, and it is unused
======================================================  ==========================================

7. Limits
=========

The following are not checked.

* The per-cycle rule for a lane's branch clock (Fecamp-TBS Design Plan, section 2.3) outside the
  idle window. The bench may not reach inside the design, and the own isolation check judges the
  branch clocks in the idle window alone.

* The order of an ordered command against events accepted at the edges next to its mark, which
  the specification leaves to the sixth or seventh edge, and the exact point of a replay cut.
* The exact cycle of a frame timeout, because no run offers an event near it.
* The status queue overflow, because no run stalls the downlink across more than one close.
* An APPLY and a frame open in the same cycle.
* Beam totals and *m* at saturation, which need over a million events in a frame, and frame
  numbers above 38.
* Port discard behind waiting marks on lanes other than lane 5, the only lane that
  ``discard_behind_marks`` disables.
* A close within 448 cycles after a close command that found no frame open.
* ``FIFO_DEPTH`` other than 8 in sign-off. The model's ``FIFO_DEPTH`` must equal the design's,
  because the ``ev_ready`` check is exact, so a build for another depth defines
  ``TBS_FIFO_DEPTH`` and sets the design's parameter to match.
