==============================
Mutants 1: isqrt coverage
==============================

The first mutant run on the passing bench (``signoff run --only mutants``) caught 24 of 30 over
all modules, against a bar of 26, and passed the control draw. Two survivors sat in the square-root
units::

   survivor 3: rtl/tbs_isqrt.sv:24: u_search.root_unit[3].u_isqrt.stage1_remainder[0] inverted
   survivor 28: rtl/tbs_isqrt.sv:50: u_search.root_unit[1].u_isqrt.stage1_root[2] stuck at 0

No run took m above about 1,000, so the upper digits of each root never mattered, and no window
sum sat near its threshold, so a small error of the root never moved a flag.

The saturation run gained a deep-threshold frame. Each beam gets one m value (256, 34,724,
2,128, 1,120, 8,400 and 96; 555,592 events on beam 1), K of 0xFF, a guard of 0, and for each width
one block of counts at the smallest flagged height and one a count lower. A root off by one, or a
threshold off by 16 in Q.4, then moves a band edge for every width.

.. table:: Table 1. Mutants before and after

   =========================  =============  ===========
   Bench                      All modules    Control
   =========================  =============  ===========
   before the deep frame      24 of 30       17 of 20
   with the deep frame        25 of 30       18 of 20
   bar                        26 of 30       14 of 20
   =========================  =============  ===========

Both isqrt survivors are now caught. The five that remain drop the reset of registers that are
rewritten before they are read (``u_frame_ctrl.done_m``, ``u_cmd_decode.thresh_write``, a lane FIFO
head entry, ``u_replay.tag2_valid``), or hold the test pin of a branch clock gate at 1, which only
keeps a clock running. No port shows them, and the sign-off proof did not decide them at this size.
The miss stands in ``signoff/pending``. The saturation run now takes about 10 s of the 17.6 s that
the twelve runs need together.
