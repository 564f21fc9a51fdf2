==============================================
Route 5: outline at freeze and corner repair
==============================================

Route 5 is the first run on the outline at RTL freeze (doc/plan.rst, sections 5 and 8), from an
empty ``build/`` at commit ``3edcb12``. Besides the outline it brought four changes, each aimed at
a miss of route 4 (runs/route-4.rst).

- The back-to-back macros 1 and 2 of each column stand 40 um apart (``flow/macros.tcl``).
- After the tree, clock nets are split to 8 loads, and leaf nets to a span of 250 um
  (``flow/clock_split.tcl``).
- Both repair stages after routing read the extraction with sign-off's corner scaling, 1.12 times
  the capacitance at the slow corner and 0.88 at the fast one (``flow/extract.tcl``).
- Before ``repair_design``, drivers of nets whose slew or load is over 80% of the limit are sized
  up on the routed wire, or buffered beside the driver where no stronger cell exists
  (``flow/upsize.tcl``).

Cause of the route 4 misses
===========================

Route 4's slew and capacitance misses were visible to the flow, once it read the same
parasitics as sign-off. With the scaled extraction the flow's timer gave exactly sign-off's
figures on the route 4 database::

   u_event_ram[2].u_macro/A_ADDR[6]   0.60   0.69   -0.09 (VIOLATED)
   u_event_ram[0].u_macro/A_REN       0.60   0.67   -0.07 (VIOLATED)
   place9939/X                        0.30   0.34   -0.04 (VIOLATED)

Their drivers were single-drive cells (``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_o21ai_1``) on
450 to 900 um of wire. ``repair_design`` found them, but judged each net on its own Steiner
estimate, which is shorter than the detailed route, and left them. Sizing up keeps the routed wire
and so its extracted parasitics, which makes the result visible before routing again.

The clock-pin slew of route 4 came from one event-buffer leaf net whose four registers lay in two
groups 442 um apart. On the route 4 tree, ``flow/clock_split.tcl`` found 4 nets over the fanout
limit and 20 leaf nets over 250 um.

Flow
====

Table 1 gives the flow's own figures. The flow's mode leaves ``scan_en`` and ``test_mode`` free, so
its worst setup path is not a functional one.

.. table:: Table 1. Route 5 by stage, flow mode

   ==========================================  ========  ========  =========  ===========
   Stage                                       WNS (ns)  TNS (ns)  Hold (ns)  Time (s)
   ==========================================  ========  ========  =========  ===========
   synthesis                                   --        --        --         24
   floorplan                                   --        --        --         27
   placement                                   --        --        --         224
   tree, splits and repair                     +0.29     0.0       +0.07      124
   route (global, antenna, detailed)           --        --        --         1,958
   final stage, extracted, before repair       -2.469    -21.565   -0.079     --
   last-fix stage, extracted, before repair    -0.211    -1.051    +0.026     --
   last-fix stage, extracted, after            -0.115    -0.203    +0.066     996
   ==========================================  ========  ========  =========  ===========

The tree stage split 6 nets for fanout and 23 for span. Global routing ended with no overflow
(Metal2 31.9%, Metal3 30.9% of the resource), and detailed routing with no violation. The final
stage sized up 87 drivers and buffered 16, then ``repair_design`` inserted 5 buffers, setup repair
resized 22 cells, and hold repair inserted 56 buffers. The last-fix stage sized up 6 drivers and
inserted 75 hold buffers, and routed 3,390 nets again. It then found no slew or capacitance
violation on a fresh extraction.

The final stage ran twice, because a change of ``flow/flow.mk`` added ``flow/upsize.tcl`` to its
inputs after the first run had started. Its second run gave the same figures to the last digit.

Sign-off
========

The full run (``make signoff``, output ``build/signoff-final``) gave::

   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row tbs:electrical: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row tbs:drc: remove the row
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.53994 ns (at most 0.5),
             u_frame_ctrl.done_overflow[8]$_DFF_PN0_/CLK at 2.781, mean 3.321;
             2 of 2523 port registers over

Every other check passed. The electrical and DRC checks failed only because their pending rows
were still listed. Worst setup was +0.190 ns (func, slow) and worst hold +0.088 ns (fast), the
highest clock-pin slew 127.9 ps at the typical corner, DRC (main rules) and LVS clean.

The two port registers were ``u_frame_ctrl.done_overflow[8]``, the last flop of scan chain 6,
which drives ``scan_out[6]`` from a short gated branch and was 0.59 ns early by the flow's
timer, and ``u_event_buf.macro_capture[2].fields[14]``, a capture register of ``u_event_ram[2]``
deep in the macro's branch, 0.50 ns late. ``flow/port_skew.tcl`` was then added to the last-fix
stage. It finds the 2,523 port registers as sign-off does, buffers the clock pin of each early
one and moves each late one ahead of its leaf buffer, to within 0.35 ns of the mean.

Second sign-off
===============

With ``flow/port_skew.tcl`` the last-fix stage ran again on the same final database. It found the
same 2,523 port registers, buffered ``u_frame_ctrl.done_overflow[8]`` twice (2.961 to 3.209 ns
against a mean of 3.558 ns) and moved ``u_event_buf.macro_capture[2].fields[14]`` ahead of its
leaf buffer (4.073 to 3.945 ns). Sign-off of that database (``build/signoff-final2``) gave::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: _10226_ on Metal3 at _31991_/A2
             (ratio 237.49, at most 200.00)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row tbs:clocks: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed

Every other check passed, and port skew was 0.395 ns. The antenna miss was new. The last-fix
stage had run one round of antenna repair, which inserted 17 diodes for 6 nets, and its own check
then still reported the net::

   [INFO GRT-0012] Found 6 antenna violations.
   [INFO GRT-0015] Inserted 17 diodes.
   [INFO ANT-0002] Found 1 net violations.

The detailed route after the diodes had rerouted that net. The stage now repeats repair and
detailed route up to three rounds, until the repair finds nothing.

Table 2 compares the two sign-off runs of route 5 with route 4.

.. table:: Table 2. Sign-off figures

   ================================  ===========  ==============  ==============
   Figure                            Route 4      Route 5, first  Route 5, second
   ================================  ===========  ==============  ==============
   setup, worst (ns)                 +0.059       +0.190          +0.149
   hold, worst (ns)                  +0.079       +0.088          +0.088
   slew pins over, slow corner       2            0               0
   capacitance pins over, slow       5            0               0
   clock-pin slew, typical (ps)      325          128             128
   port skew (ns, at most 0.5)       met          0.540           0.395
   antenna nets                      0            0               1
   DRC markers (main rules)          2,327        0               0
   utilization without keep-out      55.48%       52.09%          52.09%
   idle / full power                 12.2%        11.1%           11.1%
   partial / full power              27.7%        26.9%           26.9%
   ================================  ===========  ==============  ==============

Utilization and power come from the project's own checks on the same databases. The kit's extra
DRC rules were not run on route 5 (``signoff/tbs.toml``, as a release of this size does). The
plan's own idle budget of 10% is still missed, while the specification's 15% is met.
