=====================================
Mutants 2: resets with the clock held
=====================================

After mutants 1 the draw over all modules stood at 25 of 30, one short of the bar. Each survivor
was traced to the ports, in functional and test mode, with ``clk`` running and stopped.

Two became visible. ``u_cmd_decode.thresh_write`` without its reset is cleared by the first clock
edge while the synchronized core reset still holds the staged set. With ``test_mode`` high,
``rst_n`` passes its synchronizer, so a reset applied while ``clk`` is stopped lets the core leave
reset before any edge, and the surviving write pulse then stores the reset payload (K of 0) into
the staged set. The next frame's band packets differ from the model. The control mutant
``u_read_running_sync.q`` stuck at 1 raises ``cmd_ready`` while the core side still holds its
synchronized reset, which the bench now checks with ``clk`` stopped for five ``cmd_clk`` cycles
after ``rst_n`` is released.

The ``resets`` run now repeats the threshold-packet reset loop in test mode with ``clk`` stopped,
and ends with a core reset that keeps ``clk`` stopped past its release. It takes 83,018 cycles,
and the twelve runs together about 13 s.

.. table:: Table 1. Mutants and coverage before and after

   ===================  =============  ===========  ================
   Bench                All modules    Control      Branch coverage
   ===================  =============  ===========  ================
   mutants 1            25 of 30       18 of 20     97.585%
   this change          26 of 30       19 of 20     97.826%
   bar                  26 of 30       14 of 20     90%
   ===================  =============  ===========  ================

Line coverage stayed at 99.12%. Four survivors of the draw over all modules change no output in
any sequence. ``u_frame_ctrl.done_m`` loads at the edge that raises ``frame_done`` and is read
only after it. A lane FIFO head entry is read only while ``head_valid`` is set, and the edge that
sets it also loads the entry. ``u_replay.tag2_valid`` is cleared by the frame close that is the
replay clock's first edge after a reset. A branch clock gate's test pin held at 1 keeps the clock
running and changes only power. In the control draw, bit 11 of ``cursor_record`` is set only after
the last of 2,048 records, and nothing reads it then.

Not run at this change: the gate-level simulation of the new resets.
