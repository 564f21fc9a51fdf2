==========================================
Placement 1 to 3: scan order and density
==========================================

The first placements of the full RTL ran synthesis, the floorplan of the plan's Table 5 and global
and detailed placement at ``PLACE_DENSITY`` 0.60, with the scan chains stitched after global
placement. Timing below is the functional mode at the slow corner on placement parasitics, with
ideal clocks, scan flops, clock gates, 5% derates and the setup uncertainty in. Congestion comes
from a trial global route of the placed database (``make -f flow/flow.mk report-place``). The RTL
was still being written, so the three runs saw slightly different netlists (6,620 to 6,705 flops).

Cause
=====

The trial route of run 1 did not converge::

   [INFO GRT-0096] Final congestion report:
   Total          1896995       1279775           67.46%            23 / 22 / 87218
   [INFO GRT-0018] Total wirelength: 10603648 um

The overflow sat over the macro columns, where only Metal4 and Metal5 are free. A sum of the
half-perimeter of every net gave 6.67 m, of which 4.55 m were nets into a scan data pin. The
stitch sorted its registers by y first and by column second, so each chain ran up and down the
whole core height for every register. Lowering the density to 0.40 (run 2) spread the cells and
made both timing and congestion worse, which ruled the density out.

Fix
===

The stitch now sorts by 50 um column first and by y within the column, north-going in even
columns, so neighbours in a chain are neighbours on the die. The density went back to 0.60.

.. table:: Table 1. Placement runs, functional mode, slow corner

   ===  =======  ==========  =========  =========  ==============  =============  ===========
   Run  Density  Scan order  WNS (ns)   TNS (ns)   Hold WNS (ns)   GR overflow    Wire (m)
   ===  =======  ==========  =========  =========  ==============  =============  ===========
   1    0.60     y first     -4.934     -1266.2    -0.506          87,218         10.60
   2    0.40     y first     -7.456     -2367.4    -0.503          111,045        10.89
   3    0.60     column      -3.162     -297.6     -0.395          6              2.64
   ===  =======  ==========  =========  =========  ==============  =============  ===========

Run 3 also showed a crossing timed as a plain ``clk`` to ``cmd_clk`` path
(``u_cmd_cdc.u_read_pointer_sync.first_stage[2]/D``, slack -1.443 ns against a 200 ns edge):
synthesis had merged the top bit of the Gray read pointer with the binary count, so the exception
that named ``read_gray`` registers missed it. The crossing exceptions now run from the launching
clock to the synchronizer inputs, and the sign-off crossing entry lists the binary counts too.

Open
====

Hold is repaired only after the clock tree. The worst setup paths of run 3 run from
``u_frame_ctrl.init_active`` through the merge grant into the lane FIFO head registers, through
chains of ``sg13g2_buf_1`` fanout buffers of up to 1.3 ns each; timing repair has not run on them
yet at this stage.
