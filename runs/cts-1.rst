===========================================
CTS 1: first clock tree and timing repair
===========================================

This run took the full RTL (6,591 scan flops, 173 clock gates) through placement and the clock
tree. After the tree, the flow reads the constraints again with ``clock_tree_built`` set, so that
the port budgets count from the mean clock arrival, and then runs setup and hold repair with a hold
margin of 0.05 ns, in the flow's mode with ``scan_en`` and ``test_mode`` free. The figures below
are from a separate session on the tree database with the sign-off constraints of each mode
(``make -f flow/flow.mk report-cts``), on placement parasitics.

Results
=======

The flow's repair left the functional mode 0.37 ns short, on a clock-gating check::

   u_frame_ctrl.u_branch_gate.u_cell/GATE (sg13g2_slgcp_1)    9.505    9.873   -0.368 (VIOLATED)
   u_merge.grant_time[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)      11.192   11.258   -0.066 (VIOLATED)
   lane_fifo[4].u_fifo.head_entry[21]$_DFFE_PN0P_/D          11.703   11.746   -0.043 (VIOLATED)

The branch gates sit near the root, at 1.43 ns of clock latency at the slow corner, while the
registers that drive their enables are reached at 3.5 to 4.5 ns::

   Clock clk
     4.379 source latency u_cmd_decode.close_request$_DFF_PN0_/CLK ^
    -1.427 target latency u_merge.u_branch_gate.u_cell/CLK ^

Of the 6,447 ``clk`` registers, 12 have a slow-corner latency from 3.0 to 3.5 ns, 5,195 from 3.5
to 4.0 ns and 1,240 from 4.0 to 4.5 ns. Each enable of a branch gate therefore loses about 3 ns
of its cycle.

.. table:: Table 1. Before and after the clock tree, functional mode

   ================  ========  ========  =========  ===========  =========  ============
   Stage             WNS (ns)  TNS (ns)  Hold (ns)  GR overflow  Wire (m)   Cells (um2)
   ================  ========  ========  =========  ===========  =========  ============
   placement         -3.162    -297.6    -0.395     6            2.64       642,180
   tree and repair   -0.368    -0.527    -0.080     468          3.03       754,889
   ================  ========  ========  =========  ===========  =========  ============

Repair inserted 1,350 hold buffers and 69 setup buffers, and resized 289 cells. The cell area grew
by 18%, and the utilization without the keep-out went from 49.3% to 52.3%. In the shift mode,
setup holds with 3.08 ns to spare.

Open
====

- The hold misses left (-0.080 ns at the fast corner) are on ``ev_data`` inputs into the lane FIFO
  entries, whose leaf gates put them 0.47 ns later than the mean arrival that the input delay
  counts from. The flow's session, with the test pins free, saw them met.
- The branch-gate enables need either gates placed deeper in the tree or enables launched from
  registers nearer the root. The tree builder balanced the registers among themselves and left the
  branch-gate clock pins 2 to 3 ns earlier.
- Overflow after the tree is 468, 401 of it on Metal2, from the hold buffers.
