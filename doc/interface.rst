=====================================
Fecamp-TBS Interface Specification
=====================================

Fecamp-TBS takes photon events from six laser beams, histograms them over a frame of up to 200
shots, finds the bins whose counts stand out from the background, and sends only the events that
fall near them to the downlink. This document gives what is seen at the ports and the rules that
decide every packet, fully enough to build a bit-exact reference model. The floorplan, clocking and
budgets are in the Fecamp-TBS Design Plan.

1. Conventions
==============

Cycle *t* of a clock ends at its rising edge *t*. A transfer on a valid/ready port happens at a
rising edge where valid and ready are both high. Every valid and ready output of the block comes
straight from a register. Numbers in brackets are bit ranges, most significant bit first. A count
called saturating stops at its largest value.

2. Ports
========

The ports are listed below. Core ports are timed on ``clk`` and command ports on ``cmd_clk``. Lane
*i* of the event bus is ``ev_data[32*i+31:32*i]``.

=================  ====  =====  =========  =================================================
Port               Dir   Width  Clock      Function
=================  ====  =====  =========  =================================================
``clk``            in    1      .          Core clock, 115 MHz
``rst_n``          in    1      async      Core reset, active low
``ev_valid``       in    6      clk        Event valid, one bit per lane
``ev_ready``       out   6      clk        Event ready, one bit per lane
``ev_data``        in    192    clk        Six 32-bit events
``dl_valid``       out   1      clk        Downlink packet valid
``dl_ready``       in    1      clk        Downlink ready
``dl_data``        out   64     clk        Downlink packet
``cmd_clk``        in    1      .          Command clock, 50 MHz, asynchronous to ``clk``
``cmd_rst_n``      in    1      async      Command reset, active low
``cmd_valid``      in    1      cmd_clk    Command word valid
``cmd_ready``      out   1      cmd_clk    Command word ready
``cmd_data``       in    32     cmd_clk    Command word
``scan_en``        in    1      .          Scan shift enable, low in functional mode
``test_mode``      in    1      .          Test mode, low in functional mode
``scan_in``        in    8      .          Scan chain inputs
``scan_out``       out   8      .          Scan chain outputs
=================  ====  =====  =========  =================================================

The parameter ``FIFO_DEPTH`` sets the depth of each lane FIFO. It is 8 and may be set from 4 to
12. ``scan_en`` and ``test_mode`` must be low in functional operation.

3. Event lanes and merge
========================

3.1 Event format
----------------

An event is ``{beam[31:29], shot[28:21], time[20:0]}``. The time tag counts in time LSBs. An event
is legal when its beam field equals its lane number and its shot index is below 200.

3.2 Lane ports
--------------

``ev_ready[i]`` is low while the core is in reset and until the post-reset clear has finished
(section 9). After that, lane *i* is in one of two states.

* Port discard: the lane is disabled both in the applied set and in the frame copy (section 5),
  and no APPLY waits for its mark to be passed (section 5.4). ``ev_ready[i]`` is high and every
  accepted event is discarded without being counted.
* Normal: ``ev_ready[i]`` is high in a cycle exactly when the lane FIFO holds fewer than
  ``FIFO_DEPTH`` events at the start of that cycle.

A change of state applies to events accepted from the second clock edge after the one at which it
is caused: the edge at which a frame's opening event leaves the merge, or at which an APPLY's mark is
placed or passed.

An event accepted at edge *t* is in the FIFO from cycle *t+1*, and can leave the merge at edge *t+1*
at the earliest.

3.3 Merge
---------

The events are ordered at the ports before they are merged. Marks divide the events taken into the
lane FIFOs into segments, in the order of acceptance. A mark is placed at a rising edge for one of
two reasons:

* A command mark, at the edge given in section 5.4 for an ordered command. It lies before every
  event accepted at that edge.
* A frame mark, at an edge that accepts a legal event whose shot index is lower than the port
  reference. It lies before those events and after the other events accepted at that edge.

The port reference is the highest shot index among the legal events accepted at the last edge that
accepted one. It is invalid after reset and after the command mark of a CLOSE. Where both marks fall
at one edge, the command mark comes first, and the frame mark is tested against the port reference
as the command mark leaves it. Events discarded at a port (section 3.2) take no part.

The merge works through the segments in order. In each cycle it may grant one lane, whose head event
then leaves the merge at the end of that cycle. The candidates are the lanes whose head belongs to
the current segment at the start of the cycle. The eligible heads are every illegal candidate and
those legal candidates whose shot index equals the smallest among the legal candidates. The merge
grants the first eligible lane found by searching upward from the lane after the last granted one,
modulo 6. After reset the last granted lane is 5, so lane 0 is searched first.

When no head belongs to the current segment and a mark follows it, the merge passes that mark in the
same cycle, and the heads of the next segment are the candidates of that cycle. Only one mark is
passed in a cycle. No mark is passed while a close is pending (section 4.1). Passing a frame mark
makes the next legal event close the open frame (section 4.1), and passing a command mark gives the
command its effect (section 5.4). The mark of a CLOSE leaves no candidate in its cycle.

The eligibility rule keeps the events of one shot together when the next shot has already reached
another lane. The front end must present the events of a frame in order of shot index across
lanes: once an event of shot *s* of a frame has been accepted on any lane, no event of that frame
with a lower shot index may follow on any lane. Every event of a frame must be accepted at an
earlier edge than the first events of the next frame, and every legal event accepted at the edge of
a frame's first events must have a shot index below the highest one of the frame before. A frame is
told from the one before only in that case, or if a CLOSE or the frame timeout lies between them.
Otherwise the two are one frame.

The merge grants one event in every cycle in which it has a candidate, except while a close is
pending and when the granted head would close a frame during the close hold (section 4.3).

3.4 Merge output
----------------

Each event leaving the merge is handled in this order:

1. An illegal event is dropped and counted in ``merge_drops``.
2. A legal event takes part in frame open and close (section 4).
3. A legal event whose lane is disabled in the frame copy of its own frame is dropped and counted in
   ``merge_drops``.
4. The remaining events go to the window unit (section 4.4).

4. Frames
=========

4.1 Open and close
------------------

A frame closes at the first legal event that leaves the merge after a frame mark has been passed.
That event opens the next frame and belongs to it. A legal event that leaves the merge while no
frame is open opens a frame. Opening a frame copies the applied set into the frame copy.

A CLOSE command sets a pending close in the cycle in which the merge passes its mark, and a frame
timeout sets one as section 4.2 gives. The pending close is applied in the first cycle, from that
one on, in which the close hold is inactive. From the cycle in which it is set through the one in
which it is applied, the merge grants nothing and passes no further mark. If a frame is open, it
closes and no new frame opens, so the next legal event that leaves the merge only opens a frame. A
close with no frame open has no other effect.

Frames are numbered from 0 after ``rst_n``, in an 8-bit count that wraps. Frame *k* uses histogram
bank and event bank *k* mod 2.

4.2 Frame timeout
-----------------

An open frame is closed as by a close command when no legal event has left the merge for
``timeout`` x 256 cycles, where ``timeout`` is the field of the frame copy. If the last legal event
left the merge in cycle *g* and none follows, the close is pending from cycle *g* + 256 x ``timeout``
+ 1. A timeout of 0 disables it. The count restarts at each legal event that leaves the merge and stops while no frame is open.
This closes a frame whose events stop and later resume at a higher shot index, which no wrap would
detect.

4.3 Close hold
--------------

A close that closes a frame in cycle *c* holds the next close until cycle *c+448*, the earliest cycle
in which it can be applied. A close command with no frame open does not start the hold. No close is
applied during the post-reset clear. If the granted head would close a frame while the
hold is active, no lane is granted in that cycle and the last granted lane is unchanged. At 200 shots
a frame the hold never binds.

4.4 Window and binning
----------------------

For an event of beam *b*, the offset is ``(time - start[b]) mod 2^21``, with ``start`` and ``shift``
from the frame copy. The event is in the window
when the offset is below ``256 << shift[b]``, and its bin is ``offset >> shift[b]``. Events outside
the window are dropped without a count. Every event inside the window is binned and counted.

* The bin count is incremented, saturating at 65,535.
* The beam total is incremented, saturating at 2^21 - 1.
* The event is given the next record index *n* of the frame, from 0. Records 0 to 2,047 are stored
  as ``{beam[2:0], shot[7:0], offset[15:0]}``. Later events are counted in ``overflow``
  (saturating at 4,095) and not stored, but they are still binned and counted.

A bin update is visible to an event for the same histogram word in the next cycle, so every count is
exact however the events follow each other.

4.5 Memory map
--------------

The histogram of bank *b* uses macros 2\ *b* and 2\ *b*\ +1 (``u_hist_ram``). Word
``w = beam*128 + bin[7:1]`` lies in macro 2\ *b* + ``w[0]`` at address ``w[9:1]``, with the even
bin in bits 15:0 and the odd bin in bits 31:16. The event records of bank *b* use macros 2\ *b* and
2\ *b*\ +1 (``u_event_ram``). Record *n* lies in macro 2\ *b* + ``n[10]`` at address ``n[9:1]``,
in bits 26:0 when ``n[0]`` is 0 and in bits 58:32 when ``n[0]`` is 1.

5. Configuration and commands
=============================

5.1 Configuration copies
------------------------

The configuration exists in four copies. Commands write the staged set. An APPLY command copies the
staged set into the applied set in one cycle and increments ``apply_count``, a 4-bit count since
``rst_n``. Frame open copies the applied set and ``apply_count`` into the frame copy. Frame close
copies the closing frame's copy into the search copy, which search, band and replay use until the
next close. The fields and their values after ``rst_n`` follow.

===========  =========  ===========  ==============================================
Field        Width      Reset        Meaning
===========  =========  ===========  ==============================================
start[b]     21 x 6     0            Window start of beam *b*, in time LSBs
shift[b]     4 x 6      0            Bin width of beam *b* is 2^shift LSBs, 0 to 8
k[w]         8 x 5      0x30         K for widths 1, 2, 4, 8, 16, Q4.4
guard        4          1            Guard in bins, 0 to 15
enable       6          0x3F         Beam enables, bit *b* for beam *b*
timeout      16         0            Frame timeout in units of 256 cycles, 0 is off
===========  =========  ===========  ==============================================

5.2 Command words
-----------------

Commands are 32-bit words on the command port. Bit 31 is set in a header word and clear in a payload
word. A header holds the type in bits 30:27, the payload length in words in bits 26:24, and
type-specific fields in bits 23:0. A payload word holds data in bits 30:0.

The packet types are listed below. Bits not named are ignored.

=====  ========  ======  ====================================================================
Type   Name      Length  Fields
=====  ========  ======  ====================================================================
1      WINDOW    1       header [2:0] beam; payload [20:0] start, [24:21] shift
2      THRESH    2       payload 0 [7:0] k1, [15:8] k2, [23:16] k4; payload 1 [7:0] k8, [15:8] k16
3      CONTROL   1       payload [5:0] enable, [9:6] guard, [25:10] timeout
4      APPLY     0       staged set to applied set, ``apply_count`` + 1
5      CLOSE     0       sets a pending close (section 4.1)
=====  ========  ======  ====================================================================

A shift above 8 is stored as 8. WINDOW, THRESH and CONTROL packets write the staged set once their
last word has been decoded. APPLY, CLOSE and the command errors are ordered against events
(section 5.4).

5.3 Command errors
------------------

The following are errors. Each is counted in ``cmd_errors``, a 6-bit saturating count that the next
frame close reports and clears.

* A packet of type 0 or 6 to 15. It is skipped by its length.
* A known type with a length other than the one in the table. It is skipped by its length.
* A WINDOW packet for beam 6 or 7. It is not applied.
* A header that arrives before the previous packet's payload is complete. The previous packet is
  dropped and the new header starts a packet.

Payload words outside a packet are dropped without a count, as are the words that follow either
reset until the next header. A header that cuts a packet short and is itself in error counts two
errors. A header counts one error of its own however many of these faults it has. Its errors are
counted when the merge passes its command mark (section 5.4).

5.4 Ordering against events
---------------------------

Command words cross into the core clock through a four-word FIFO. An APPLY, a CLOSE and a header that
counts an error are ordered commands, and each places a command mark (section 3.3). The mark of a
command is placed at the sixth rising edge of ``clk`` after the edge of ``cmd_clk`` at which its last
word was accepted, or at the seventh where a synchronizer of the crossing resolves a cycle late. The
header is the last word of a packet with an error. The
command takes effect in the cycle in which the merge passes its mark: an APPLY copies the staged set,
a CLOSE sets a pending close, and the errors are counted. An event granted in that cycle sees the
effect. Every event accepted before the mark has then left the merge, and no later one has.

The decoder waits, taking no word, in two cases. Four marks of ordered commands can be placed and
not yet passed, so the decoder waits while the commands decoded and not yet passed would fill them.
The last word of a WINDOW, THRESH or CONTROL packet waits while an APPLY ahead of it has not taken
effect, so that the APPLY copies the staged set as it stood at the APPLY. A command that a wait
holds is marked at the fourth rising edge of ``clk`` after the edge at which the merge passes the
mark that ends the wait, one edge later for each word taken from the command FIFO ahead of it after
the wait, and never before the sixth edge after its last word was accepted.

The effect of a command is therefore ordered by time against events accepted more than 32 core cycles
before or after its last word was accepted at the command port, or after the end of a wait that held
it. Within that window the order is free.

When no earlier event waits in a lane and no close is pending, an ordered command takes effect at the
edge after its mark, the seventh or eighth rising edge of ``clk`` after its last word was accepted. Each earlier event still in a
lane delays it by one cycle, up to ``6 x FIFO_DEPTH`` cycles, and each close ahead of its mark that the
close hold holds, a frame start or a CLOSE, by up to 448 cycles. An ordered command ahead of it
delays it as much as that command waits. While the decoder waits, the command FIFO fills and
``cmd_ready`` falls. Outside reset and those waits, ``cmd_ready`` is low for at most two ``cmd_clk``
cycles at a time.

6. Threshold arithmetic
=======================

The search runs on the closed frame. For each beam, *m* is the beam total shifted right by 4 and
saturated at 65,535, which is the mean count per bin in Q12.4. For each width *w* in 1, 2, 4, 8 and
16 the threshold is computed with truncation at every step.

============================================  ==========  ===========
Quantity                                      Width       Format
============================================  ==========  ===========
``mw = m << log2(w)``                         20 bits     Q.4
``r = isqrt(mw)``, floor of the square root   10 bits     Q.2
``p = k[w] * r``                              18 bits     Q.6
``T = mw + (p >> 2)``                         21 bits     Q.4
============================================  ==========  ===========

The window sum ``S(w, e)`` is the sum of the saturated counts of bins ``e-w+1`` to ``e`` of one
beam. It is formed only when ``e-w+1`` is at least 0, so it never crosses a beam. The window is
flagged when ``(S << 4) >= T``.

7. Bands
========

A bin *j* is covered when a flagged window ``(w, e)`` has ``e-w+1 <= j <= e``. A bin is guarded when
a covered bin lies within ``guard`` bins of it, for bins 0 to 255. The bands of a beam are the
maximal runs of guarded bins in ascending order.

When a beam has more than four runs, the two neighbouring bands with the smallest gap are joined,
where the gap is the number of unguarded bins between them, and this repeats until four remain. On
a tie the lower pair is joined. Every flagged bin therefore stays inside a band. A beam may have no
band.

8. Downlink
===========

8.1 Packets
-----------

``dl_valid`` stays high and ``dl_data`` stays unchanged until the packet is accepted. The three
packet types are given below. Bits shown as 0 are always zero in that type.

======  ==========================================================================================
Type    Fields
======  ==========================================================================================
Band    [63:62] 01, [61:54] frame, [53:51] beam, [50:48] bands of the beam (1 to 4),
        [47:46] band index, [45:38] first bin, [37:30] last bin, [29:14] *m* of the beam, [13:0] 0
Event   [63:62] 00, [61:54] frame, [53:51] beam, [50:49] band index, [48:41] shot,
        [40:25] offset, [24:17] bin, [16:0] 0
Status  [63:62] 10, [61:54] frame, [53:50] ``apply_count`` of the frame copy, [49:38] stored
        records, [37:26] ``overflow``, [25:14] ``cut``, [13:6] ``merge_drops``, [5:0] ``cmd_errors``
======  ==========================================================================================

``merge_drops`` is an 8-bit saturating count of the events dropped at the merge output since the
previous close. Drops while no frame is open count toward the next frame.

8.2 Replay order
----------------

Replay of a frame starts when all six beams of the frame have bands. It sends, in this order:

1. The band packets, beam 0 to 5, bands in ascending order.
2. An event packet for each stored record, in record order, whose bin (offset shifted right by the
   search copy's ``shift`` of its beam) lies in a band of its beam. The packet carries that band's
   index.
3. The status packet.

The first packet of a frame is sent within 450 cycles of the close when ``dl_ready`` is high. The
count starts at the edge at which the closing event leaves the merge, or at which a pending close is
applied, and ends at the edge that transfers the first packet. For a close by a frame mark or a
timeout, the merge rule of section 3.3 fixes that edge, so a reference model can count it from the
port accepts. For a CLOSE it follows the edge of the command's mark (section 5.4). The plan gives
about 415.

8.3 Replay cut
--------------

Replay of frame *N* is cut when frame *N+1* closes, because the event bank of *N* then becomes the
write bank. The cut takes effect one edge after the close edge of section 8.2, so a packet of *N*
handed to the output stage at that edge is still sent. Band and event packets of *N* that have not
reached the downlink output stage are dropped. ``cut`` is the number of stored records of *N* not
yet handed to the output stage, where a record outside every band counts as handed over once it has
been tested. When no beam of *N* has a band, no record is tested and every one counts as handed over
when the replay starts. If band packets were cut, ``cut`` equals the stored count. Packets already
in the output stage (the output register and the skid buffer) are always sent.

The status packet of *N* is then placed in a two-entry status queue, which is sent ahead of the band
packets of *N+1*. If the queue is full, the status of *N* is dropped and the receiver sees a gap in
the frame numbers.

9. Resets
=========

Both resets are asserted asynchronously and released through two-stage synchronizers. Each must stay
low for at least four ``cmd_clk`` cycles (80 ns), which covers both synchronizers and the handshake.

=============  ==================================================================================
Reset          Effect
=============  ==================================================================================
``rst_n``      Clears every core register: lane FIFOs, marks, merge, frames, counters, every
               configuration copy, ``apply_count``, the downlink and the status queue. Resets both
               sides of the command FIFO through synchronized copies. After release both histogram
               banks are cleared in 384 cycles, and ``ev_ready`` rises only after that.
``cmd_rst_n``  Resets both sides of the command FIFO and the decoder's partial packet. Words in the
               FIFO are lost, and an ordered command decoded in the last two cycles may be lost.
               The configuration, ``apply_count``, ``cmd_errors``, command marks already placed, a
               pending close and all other core state are kept.
=============  ==================================================================================

At the rated clocks, ``ev_ready`` rises at the 387th rising edge of ``clk`` after ``rst_n`` is
released, the edge at which the clear ends and a close that it held is applied, and ``cmd_ready``
rises at the fifth rising edge of ``cmd_clk`` after the later release of the two resets when the
command FIFO has room, each up to one edge later when a release meets a synchronizer's sampling
edge.

No port accepts a transfer while the logic behind it is in reset. ``ev_ready`` and ``dl_valid`` are
low while the core is in reset. ``cmd_ready`` is low while either reset or its synchronized copy in
the other clock is asserted, and is otherwise high when the command FIFO has room. ``test_mode``
routes both resets past their synchronizers.

10. Contention cases
====================

Where two requests meet on one address or resource, the outcome is as listed below.

==============================================  ================================================
Case                                            Outcome
==============================================  ================================================
Events to one histogram word in consecutive     Each sees the previous update; counts are exact
cycles
Read and write of one word in the same cycle    Resolved by forwarding; the macro value is not
                                                used
Search read against the clear of a word         The clear writes zero one cycle after the read
A close while the hold is active                Held; a closing head is not granted, and a
                                                pending close stops the merge until it ends
A command mark and a frame mark at one edge     The command mark comes first
A close command with no frame open              Waits for the hold, then has no effect
Replay still running at the next close          Cut as in section 8.3
A header before the previous payload ends       The old packet is dropped and counted
An ordered command and events within 32 cycles  Order free, fixed by the edge of its mark
Frames that meet in the lanes                   Kept apart by their frame marks
A lane disabled or enabled mid-frame            Takes effect at the next frame open
Full lane FIFO                                  ``ev_ready`` low; nothing is lost
Full event buffer                               Binned and counted, not stored; ``overflow``
Downlink stalled                                Replay waits; only a close cuts it
==============================================  ================================================
