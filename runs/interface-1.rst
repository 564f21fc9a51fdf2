=================================================================
Interface 1: cut edge, ready edges after reset, mark after a wait
=================================================================

The Interface Specification left two edges open and gave a third that the design does not have.
Section 8.3 gave no edge at which a replay cut takes effect. Section 9 gave no edge at which
``ev_ready`` and ``cmd_ready`` rise after a reset, although section 4.3 holds a pending close
through the post-reset clear, so the end of the clear decides when that close is applied. Section
5.4 said that a command accepted while the decoder waits is marked at the sixth or seventh edge
after the wait ends. Each point was measured on the RTL of ``a4bb1e1`` (the RTL of route 15, and
unchanged since) and the specification now states what the design does. The RTL, the bench and
the layout are unchanged.

The measurements come from two small Verilator testbenches built with the RTL, the kit's SRAM
models and the cell models of ``scripts/netlist_sim.py``, the way ``scripts/command_latency.py``
builds its probe. They read the order unit's ``command_mark``, the merge's ``command_pass``,
``frame_pass``, ``close_slot`` and ``closes``, the decoder's ``word_take`` and the replay's hand-over
signals, so they cannot be part of the sign-off bench. They were scratch files and are not kept in
the repository. Edges are counted as in ``scripts/command_latency_tb.sv``: a signal that is high in
the cycle before an edge acts at that edge.

1. Replay cut
=============

Frame 0 (40 shots, a peak in bin 3 on every beam and one background event a shot and lane) was
closed by the first event of frame 1, and a CLOSE sent 440 cycles later was held to the end of the
close hold, so frame 1 closed while frame 0 was replaying with ``dl_ready`` high::

   EDGE 988 CLOSE edge (merge)
   EDGE 1396 HANDED event=0 data=40010004c0014000 (close+408)
   EDGE 1436 HANDED event=1 data=0028040082080000 (close+448)
   EDGE 1437 CLOSE edge (merge)
   EDGE 1438 replay sees the close
   EDGE 1438 HANDED event=1 data=0000060078060000 (close+1)
   EDGE 1439 SENT 0000060078060000 type=0 frame=0
   EDGE 1440 SENT 80047800006e8000 type=2 frame=0 stored=480 cut=442

The event packet handed over at the edge after frame 1's close edge (beam 0, shot 3, record 36) is
sent, and the status counts it as handed over: 480 stored less 442 cut leaves records 0 to 37, that
record and the background record behind it, which left the test stage at the same edge. The
replay takes the merge's registered close, so it sees the close one edge after the close edge of
section 8.2. Section 8.3 now gives that edge.

2. Ready outputs after reset
============================

Both resets were released 24 times at release phases 0.37 ns apart across the ``clk`` period, in
12 runs with ``cmd_rst_n`` released 0, 7 or 14 ns after ``rst_n`` and 6 with it released 53 to
76 ns before. A CLOSE was accepted during the clear in every second run. The counts are the same at
``FIFO_DEPTH`` 4, 8 and 12::

   24 RESET ev_ready high after edge 387 from rst_n release
   24 RESET cmd_ready high after cmd_clk edge 5 from later release
   12 RESET close applied at edge 387 after rst_n release

Section 9 now gives the 387th ``clk`` edge for ``ev_ready`` and for a held close, and the fifth
``cmd_clk`` edge for ``cmd_ready``. A simulation resolves every synchronizer at its first sampling
edge, so the one edge more that a release meeting a sampling edge can take is stated from the
two-stage synchronizers and was not seen.

3. Mark of a command held by a wait
===================================

Lanes 1 to 5 were offered events of shot 20 in every cycle, with shift 8 on every beam, enable
``0x3E`` and a frame open, so their FIFOs stayed full. Four error headers (types 7 to 10, length 0)
filled the mark slots and the words behind them waited. *P* is the edge at which the merge passed
the mark that ended the wait. Table 1 gives the cases at ``FIFO_DEPTH`` 8; depths 4 and 12 gave the
same offsets from *P*.

.. table:: Table 1. Mark edge of a held command

   =====================================================  ========  =============  ============
   Words after the wait starts                            *P*       Mark           Offset
   =====================================================  ========  =============  ============
   CLOSE                                                  638       642 (CLOSE)    *P* + 4
   APPLY                                                  638       642 (APPLY)    *P* + 4
   CLOSE, then an error header                            638, 640  642, 644       *P* + 4, +4
   WINDOW (two words), then CLOSE                         638       644 (CLOSE)    *P* + 6
   APPLY, CONTROL (held), CLOSE                           638       642 (CLOSE)    *P* + 4
   APPLY, CONTROL (held), WINDOW (two words), CLOSE       638       644 (CLOSE)    *P* + 6
   =====================================================  ========  =============  ============

In the third row the error header behind the CLOSE waits again for the slots and is marked four
edges after the next pass (640). In the fifth and sixth rows *P* is the pass of the APPLY's mark,
the edge at which the APPLY takes effect. The decoder's trace shows the cause: the waiting word is
taken from the command FIFO at *P* + 1, and a word needs three more edges to its mark::

   EDGE 638 PASS command close=0
   EDGE 639 TAKE a8000000
   EDGE 642 MARK apply=0 close=1 err=0

Each word taken from the FIFO ahead of the held command after the wait moves its mark one edge
later. The last word of a CONTROL packet held for an APPLY already sits in the word stage and is
decoded at *P* + 1 while the next word is taken, so it does not move the mark. The replacement
sentence therefore counts the words taken from the command FIFO, not the words decoded.

With the CLOSE sent 12 to 17 ``cmd_clk`` cycles after the fourth error header, its acceptance moved
up to the end of the wait. Its mark stayed at *P* + 4 (642) until that fell before the sixth edge
after the acceptance, and from there it was placed at the sixth edge, as for a command that does
not wait. Each acceptance below is the first ``clk`` edge after the accepting ``cmd_clk`` edge::

   CLOSE accepted at edge 635: mark 642, P + 4, eighth edge after acceptance
   CLOSE accepted at edge 637: mark 642, P + 4, sixth edge after acceptance
   CLOSE accepted at edge 640: mark 645, P + 7, sixth edge after acceptance

Section 5.4 now states the mark edge of a held command from *P*, with that lower bound. The earlier
mark orders nothing wrongly outside the 32-cycle window of section 5.4, so only the sentence
changed.

4. Not checked
==============

* The probes are not kept, and no make target repeats them.
* The late resolution of a synchronizer was not simulated (section 2).
* The bench's reference model still marks a held command five edges after the edge at which it
  decodes it once the wait has ended, which can be a little later than the design. The bench
  leaves the order of a command against events within 32 cycles free, and the model is unchanged.
