==================================
Size 1: cell count and FIFO depth
==================================

The first synthesis of the full RTL was counted by unit with a hierarchical Yosys run
(``make -f flow/flow.mk synth-stat``), as logic cells without buffers and ties. The flat flow
synthesis of the same RTL at FIFO_DEPTH 8 gave 27,520 cells, of which 1,852 were buffers, two were
ties and eight were macros.

.. table:: Table 1. Logic cells against FIFO depth

   ==========  ===========  =======
   FIFO_DEPTH  Logic cells  Flops
   ==========  ===========  =======
   8           27,256       6,788
   12          29,021       7,556
   ==========  ===========  =======

The depth was set to 12, the value in the accepted range of 4 to 12 that comes nearest to the
planned 31,000 cells. The remaining 6% lies in the command path (1,354 cells against 4,200
planned) and the search unit (8,299 against 9,000), whose estimates were high. Nothing was added
or removed to close the gap. The count by unit is in the Fecamp-TBS Design Plan, section 1.2.

At depth 12 the closing event of a frame can wait longer in its lane FIFO at full load, so the
latency counted from the port accept rose from 450 to 475 cycles. The band latency that the
specification defines, from the close at the merge output, stayed at 416 cycles.
