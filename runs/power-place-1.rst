==========================================
Power 1: load ratios on the placed netlist
==========================================

The three power workloads of the testbench (``test=idle``, ``test=partial`` and
``test=workload``) were simulated on the placed netlist of the trial RTL (FIFO_DEPTH 8, database
of 10:48 copied to ``build/checks/snap``) with cell models generated from the typical Liberty, and
``report_power`` was read at the typical corner on placement parasitics
(``make check-power``). There is no clock tree yet, so the clock power of the tree is missing and
the idle ratio is optimistic. The routed measurement with extracted parasitics has not been made.

The script's report::

   load     bench             window (ns)   internal  switching   leakage     cells    macros
   idle     PASS            4174 to 30262     0.2246     0.0000    0.0080    0.2326    0.0029
   partial  PASS            5792 to 89204     1.6811     0.8831    0.0081    2.5723    0.4184
   full     PASS          11009 to 107804     7.9965     5.2222    0.0082   13.2268    5.2209

.. table:: Table 1. Standard-cell power ratios against the specification

   ================  ========  =======  ======
   Ratio             Measured  Limit    Plan
   ================  ========  =======  ======
   idle / full       1.8%      15%      10%
   partial / full    19.4%     40%      .
   ================  ========  =======  ======

The two-level gating does what the review finding R9 asked for: at idle only the root, the branch
gates, the synchronizers and 43 ungated flops see the clock, and 99.4% of the flops sit behind a
gate (``make check-gating``). The search datapath showed no toggle on 7,795 nets in the idle
window and in an accumulate window of about 1,750 cycles (``make check-isolation``).

Unchecked: glitch power (the activity is zero-delay), the clock tree's own power, and the routed
parasitics.
