# Fecamp-TBS

Fecamp-TBS is the surface-finding telemetry band selector of a photon-counting laser altimeter
receiver. Six beam lanes bring 32-bit photon events into eight-entry skid FIFOs. An order unit marks
at the ports where each frame starts and where each APPLY, CLOSE or command error falls among the
events, and a round-robin merge passes one event a cycle, segment by segment, to a window unit. A
histogram of each beam is built over a frame of up to 200 shots in two-port SRAM. At the frame
close a search unit forms window sums over 1 to 16 bins and flags those above a background
threshold, a band unit turns the flags into at most four bands per beam, and a replay unit sends
the frame's buffered events that fall inside a band as 64-bit downlink packets. Configuration
arrives as typed packets on a 32-bit command stream in its own clock domain. The block is one flat
level in IHP SG13G2 with eight SRAM macros, built for 115 MHz at the slow corner. Because it is one
level, sign-off's timing is already flat.

![Routed block: histogram macros left, event macros right, keep-out at the north-east](runs/release-1.2.png)

*The released layout, registers coloured by unit (runs/release-1.2.rst). The clock tree is drawn in
runs/release-1.2-clock.png.*

## Work toward release 1.3

Release 1.2 is the current release, and the targets table and the release sections below give
its figures. The working checkout (from `1a2ccaa` on) prepares release 1.3, whose aim is one cell
library from synthesis to sign-off and fewer hold cells, removed at their causes
(runs/hold-1.rst). Synthesis, every flow stage, the own checks, sign-off and the hand-off views
now read one standard-cell Liberty, the flow platform's revision 0.1.3 that sign-off reads
(`flow/libs.mk`, doc/plan.rst section 3.7). The tree stage orders the scan chains again on the
balanced tree, and the last fix takes out and trims surplus hold cells, repairs with sign-off's
hold uncertainty, reads its own result in sign-off's modes and corners and repairs again where
that reading is short (doc/plan.rst, sections 2.5 and 3.6). The reset bounds of the constraints
end at the registers' reset pins.

Route 13, the first candidate (flow `ada502f`, runs/route-13.rst), was signed off in the working
checkout: the first run failed `record` alone, on the figures that the work moved, and the run
that recorded them again (`signoff run ... --record`, runs/signoff.csv) gave `SIGNOFF PASS tbs:
29 passed` with the lock compared. Every own check passed. The table gives route 13 against
release 1.2 and the targets of release 1.3.

| Figure | Release 1.2 (on 0.1.3) | Route 13 | Target of release 1.3 |
|---|---|---|---|
| Setup, func, slow (ns) | +0.419 | +0.406 | >= +0.30 |
| Hold, fast, both modes (ns) | +0.100 | +0.100 | >= +0.088 |
| Worst clock-gate enable (ns) | +0.655 | +1.059 | >= +0.50 |
| Last fix's own figures against sign-off (ns) | 0.20 setup, 0.05 hold apart | equal to 0.001 | within 0.02 |
| Hold cells (on scan hops) | 2,592 (1,624) | 1,211 (405) | <= 1,100 (<= 150), missed |
| Hold-cell area (um2) | 42,326 | 18,627 | |
| Standard-cell area (um2) | 834,934 | 809,117 | < 823,489 |
| Total power, full load, typical (mW) | 25.333 | 25.342 | < 25.333, missed |
| Clock group, idle / partial / full (mW) | 0.911 / 2.263 / 9.027 | 0.905 / 2.215 / 9.155 | <= 1.2 idle, <= 10.0 full |
| Latest `clk` register, slow (ns) | 3.131 | 3.071 | <= 3.3 |
| Spread of `clk`, slow / typ / fast (ns) | 0.297 / 0.196 / 0.169 | 0.304 / 0.192 / 0.157 | <= 0.5 |
| Clock-pin slew, typical (ps); port skew (ns) | 116; 0.129 | 127; 0.084 | <= 150; <= 0.5 |
| Scan wire, nets into scan pins (m) | 0.3716 | 0.4036 | <= release 1.2, missed |
| Excepted endpoints | 14,924 | 14,918 | |

Open for release 1.3: four targets are missed on this first attempt. The hold-cell and scan-hop
budgets are missed because the last fix's first pass repairs on an extraction that lacks the
parasitics of its own clock edits, so 307 of its 387 scan-hop cells are spare once routed
(runs/route-13.rst, section 4). Total power is 0.009 mW above release 1.2's, where the Clock
group rose by 0.128 mW. The scan wire into scan pins reads 8.6% above release 1.2's once routed,
although the new order had less than the old at the tree stage (runs/route-13.rst, section 6). `make handoff` and `make handoff-bad` passed on route 13's views
in the working checkout. The kit's extra DRC decks and the release run from a clean clone have
not been run on route 13.

## Release 1.2

Release 1.2 is commit `9ab3876`. It lowers the clock latency of release 1.1 and gives the
clock-gate enables a real margin, on the same outline, RTL (`163c2ad`), function and targets.
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a fresh clone of that commit, beside the
working checkout so that the locked limits were compared, rebuilt the block from an empty
`build/` and gave

    SIGNOFF PASS tbs: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every own check passing on the same database, and `make handoff` then wrote and checked the
views in the same clone (runs/release-1.2.rst). The release database is byte for byte the one of
route 10 and of its eight-thread rebuild, whose figures `runs/signoff.csv` records, in every
stage's database from synthesis to the last-fix stage (last-fix MD5 `8843df59`), and its GDS
equals theirs in every record but the header dates (`make gds-compare`). The kit's
extra DRC decks, which the release sign-off leaves out, were run to the end on that database in
the working checkout, and every deck, LU.c and LU.c1 included, finished without a marker
(`PASS drc 3 of 3` after 13,119 s; runs/release-1.2.rst, section 7).

In release 1.1 the tree builder's own delay buffers lifted every `clk` register to 3.8 to 4.1 ns
at the slow corner, and a branch gate's enable was launched 3.3 ns after the gate's own clock
(runs/latency-1.rst). The tree builder now adds no delay buffer, the flow's balancing carries
the delay that early subtrees and the 32 ungated registers need on delay cells, clock nets are
routed on Metal4 and Metal5, the tree builder's spacing rule stays on the clock nets that the edits
leave alone, and the last-fix stage repairs setup, the gate enables and hold to margins derived
from the gap between the flow's and sign-off's timing (doc/plan.rst, sections 2.4 and 3.6;
runs/route-9.rst, runs/route-10.rst). The RTL is unchanged.

### Releases 1.0, 1.1 and 1.2

Power is `check-power` at the typical corner on each release's routed SPEF, with the activity of
the three bench runs, in mW, as the hand-off file `tbs_power.csv` holds it. Timing, spread, slew
and skew are sign-off's and `check-layout`'s on each release database, the gate-enable slack is
`make gate-paths` and the hold cells are counted by scripts/hold_census.tcl. Release 1.0's
register arrivals, gate-enable slack and hold cells were measured afterwards on its release
database with the scripts of release 1.2 (runs/release-1.2.rst, section 3).

| Figure | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Commit and record | `a926ebc`, runs/release-1.0.rst | `2e3d56a`, runs/release-1.1.rst | `9ab3876`, runs/release-1.2.rst |
| Clock group, idle / partial / full (mW) | 3.104 / 5.812 / 18.642 | 1.773 / 3.435 / 11.071 | 0.919 / 2.289 / 9.143 |
| Sequential, idle / partial / full (mW) | 0.186 / 1.596 / 7.958 | 0.186 / 1.568 / 7.818 | 0.186 / 1.571 / 7.832 |
| Combinational, idle / partial / full (mW) | 0.000 / 0.541 / 3.028 | 0.000 / 0.620 / 3.380 | 0.000 / 0.608 / 3.337 |
| Macro (estimate), idle / partial / full (mW) | 0.000 / 0.415 / 5.219 | 0.000 / 0.415 / 5.219 | 0.000 / 0.415 / 5.219 |
| Leakage, idle / partial / full (mW) | 0.016 / 0.016 / 0.016 | 0.014 / 0.014 / 0.014 | 0.014 / 0.015 / 0.015 |
| Total, idle / partial / full (mW) | 3.306 / 8.381 / 34.864 | 1.973 / 6.052 / 27.502 | 1.119 / 4.898 / 25.547 |
| Standard cells, idle / full and partial / full | 11.1%, 26.9% | 8.8%, 25.3% | 5.5%, 22.0% |
| Clock group at full load against release 1.0 |  | -40.6% | -51.0% |
| Always-running tree, idle (mW) | 2.929 | 1.669 | 0.820 |
| Setup, functional mode, slow corner (ns) | +0.224 | +0.097 | +0.419 |
| Worst clock-gate enable, slow corner (ns) | +0.546 | +0.097 | +0.655 |
| Hold, fast corner (ns) | +0.088 | +0.042 | +0.100 |
| Latest / earliest `clk` register, slow (ns) | 4.195 / 2.484 | 4.120 / 3.766 | 3.131 / 2.833 |
| Spread of `clk`, slow / typ / fast (ns) | 1.710 / 1.108 / 0.758 | 0.354 / 0.283 / 0.248 | 0.297 / 0.196 / 0.169 |
| Clock-pin slew, typical corner (ps) | 130 | 87 | 116 |
| Port-register skew, slow corner (ns) | 0.346 | 0.149 | 0.129 |
| Standard-cell area (um2) | 876,849 | 823,489 | 834,934 |
| Hold cells | 2,212 | 1,884 | 2,592 |
| Clock buffers and delay cells | 3,340 (2,878 `sg13g2_buf_16`, 454 dummy loads) | 3,463 (2,240 `sg13g2_buf_8`, 315 `sg13g2_buf_4`, 904 `sg13g2_buf_2`, 4 delay cells) | 3,830 (1,978 `sg13g2_buf_8`, 228 `sg13g2_buf_4`, 1,418 `sg13g2_buf_2`, 1 `sg13g2_buf_16`, 205 delay cells) |

Every target of release 1.2 is met (runs/release-1.2.rst, Table 2). The Clock group fell by
17.4% at full load and 48.1% at idle against release 1.1, the latest register by 0.99 ns, and
setup, the gate enables and hold are all above release 1.0's figures. The cost is 2,592 hold
cells, 708 more than release 1.1, most on scan hops, because the last fix repairs hold to 0.17 ns
to cover the gap between the flow's cell Liberty and sign-off's.

## Release 1.1

Release 1.1 is commit `2e3d56a`, made by the same command on a fresh clone of that commit
(runs/release-1.1.rst). It rebuilt the clock tree of release 1.0 for power and skew: a tree of
`sg13g2_buf_4` and `sg13g2_buf_8` instead of `sg13g2_buf_16`, balanced below the clock gates three
times, on placement estimates, on global-route parasitics and on the last-fix extraction. Its
database is byte for byte the one of route 8 (runs/route-8.rst). The kit's extra DRC decks were
run on its GDS afterwards and drew no marker (runs/release-1.1.rst, section 6).

## Release 1.0

Release 1.0 is commit `a926ebc`, made by the same command on a fresh clone of that commit
(runs/release-1.0.rst). Its database is byte-for-byte the one of route 6 and of three further
builds under checkout paths of 10 to 27 characters (runs/repeat-1.rst). The kit's extra DRC
rules, which a release of this size leaves out, were run on it afterwards, and every deck,
LU.c and LU.c1 included, drew no marker (runs/release-1.0.rst, section 6).

## Targets and results

Every figure below comes from the release 1.2 run unless the last column names another run.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 8.695 ns, slack >= 0 | +0.419 ns, both modes, every corner met | sign-off (slack) |
| Hold, every corner | slack >= 0 | +0.100 ns (fast corner) | sign-off (slack) |
| Sustained throughput | >= 1.0 event/cycle | 1.0000 | sign-off (bench, `test=workload`) |
| Band latency after the close | <= 450 cycles | 416 worst over all runs | sign-off (bench, goals) |
| Logic cells (no buffers or ties) | about 31,000, at most 46,500 (1.5 times) | 28,119 in the synthesized netlist | sign-off (size) |
| Macro area | >= 1,203,000 um2 | 1,203,010 um2 | sign-off (goals) |
| Die area at RTL freeze | <= 4,130,000 um2 | 4,122,832 um2 (2,560.32 x 1,610.28 um) | sign-off (goals) |
| Utilization without the keep-out | about 52% | 51.04% (834,934 um2 of cells) | `check-layout` |
| Idle standard-cell power | <= 15% of full load (plan 10%) | 5.5% (routed, SPEF) | `check-power` |
| Partial-load power | <= 40% of full load | 22.0% (routed, SPEF) | `check-power` |
| Flops behind a clock gate | >= 90% | 99.4% (7,375 flops) | `check-gating` |
| Search datapath held outside a search | no toggles | 0 toggles in idle and accumulate | `check-isolation` |
| Branch clocks at idle | stopped | 0 toggles on all 18 branch gates | `check-isolation` |
| Spread of `clk` (plan) | <= 0.5 ns at every corner | 0.297, 0.196, 0.169 ns | `check-layout` |
| Latest `clk` register, slow corner (plan) | <= 3.3 ns (2.10 typ, 1.40 fast) | 3.131 ns (1.960, 1.324) | `check-layout` |
| Clock-gate enables, slow corner (plan) | slack >= +0.50 ns | +0.655 ns | `make gate-paths` |
| Clock group, typical corner (plan) | idle <= 1.2 mW, full <= 10.0 mW | 0.919 mW idle, 9.143 mW full | `check-power` |
| Kit's extra DRC decks (release 1.2) | finished, no marker | every deck finished, 0 markers (LU.c and LU.c1 after 219 min) | `signoff run --only drc` |
| Keep-out 200 x 200 um | no cells, no wires | 0 cells, 0 nets | `check-layout` |
| TopMetal2 | nothing drawn | nothing in the database or GDS | `check-layout` |
| Static IR drop | <= 2% per rail | 0.051% | sign-off (ir) |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off (electrical) |
| Clock-pin slew, port skew | <= 150 ps, <= 0.5 ns | 116 ps, 0.129 ns | sign-off (clocks) |
| Antennas | ratio <= 200 | none over | sign-off (antenna) |
| DRC, LVS | clean | both clean (the kit's main rules) | sign-off (drc, lvs) |
| Coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | sign-off (coverage) |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | sign-off (mutants) |

Power, gating, isolation, scan shift, the four-state check and the layout checks ran on the
release database. The block is one flat level, so sign-off's timing is already flat. The
power figures handed to the chip are in doc/integration.rst, section 5.

## Status

Closed: the specification, the design plan and the review tables (`doc/`), the RTL (frozen at
`163c2ad`, doc/plan.rst section 8), the reference model and the twelve-run testbench, coverage and
mutants, the constraints of both modes, the floorplan on the outline at freeze, and the routed
layout with its GDS, signed off at the release bars in release 1.2, which also meets the plan's
latency, gate-enable, hold and clock-power targets. `make handoff` writes the views and the power
and clock figures for chip integration (doc/integration.rst), and its check passed on the release
views. `signoff/pending` is empty, and `tb/` equals its locked copy.

Not checked or not met:

- Release 1.2 carries 2,592 hold cells against release 1.1's 1,884 (1,624 of them on scan hops).
  Their causes are recorded in runs/hold-1.rst: the flow's cell Liberty (revision 0.1.4 of the
  kit) read every short path faster than sign-off's (0.1.3), the clock gates' extra setup
  uncertainty took the hold uncertainty off every register below them in the last fix's repair
  (0.05 ns of the 0.075 ns gap that eco-2 found), and the scan order ignored the clock tree. The
  working checkout's flow removes them (section "Work toward release 1.3"), and its first
  candidate, route 13, still misses the hold-cell budget.
- The `ev_data[152]` input path still carries two hold cells (1.21 ns) and keeps +0.526 ns of
  setup on the flow's Liberty; the input ports' hold delay counts from the mean clock arrival,
  and the locked minimum input delay of 0.0 ns stays (doc/plan.rst, section 3.6).
- Sign-off counts 14,924 excepted endpoints and 46,175 timed endpoints on the release 1.2
  database against 14,922 and 46,174 on release 1.1's. The difference is one antenna diode that
  global routing puts on a reset net, counted by both reset exceptions in the shift mode
  (runs/hold-1.rst, section 9). The working checkout's constraints end the reset bounds at the
  registers' reset pins, which gives 14,918 and 46,172 before and after routing.
- The kit's extra DRC rules are not part of the sign-off, as a release of over 10,000 cells leaves
  them out (`signoff/tbs.toml`). They were run afterwards, deck by deck, on the GDS of each release
  (runs/release-1.0.rst, runs/release-1.1.rst section 6, runs/release-1.2.rst section 7). DRC
  density is not checked: the block is delivered unfilled, and the density rules apply to the
  filled chip, whose fill covers the block.
- The frozen RTL's branch enables are OR terms, not the registered activity flags of the plan,
  and the root clocks 14 flops beyond the plan's list (doc/plan.rst, section 2.3). The enables
  meet their margin in the layout (+0.655 ns), so the RTL was not changed.
- One survivor of the mutant draw, the test pin of lane 1's branch clock gate held at 1, changes
  only power. The sign-off bench may not reach inside the design, so the rule that it breaks is
  held by the own isolation check on the netlist, outside the draw, and only for the idle window
  (runs/mutants-3.rst).
- The global-route database (`5_1_grt.odb`) differed in a few hundred bytes between the builds of
  release 1.0 and 1.1, without any effect on the routed database, and the GDS and SPEF headers
  carry the date of the run (runs/repeat-1.rst). The tree stage gave the same database at four
  and eight threads (runs/route-7.rst), and so did the route and final stages of the release 1.2
  flow (runs/route-10.rst, Table 8); synthesis, placement and the last fix were not compared at
  another thread count.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is
signed off), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK (`PDK_ROOT`).

## Use

| Command | What it does |
|---|---|
| `make test` | `signoff run signoff/tbs.toml --only lock,design,bench,coverage,mutants` |
| `make ci` | the test above, then synthesis through placement, the floorplan checks and `signoff run --early` |
| `make final` | synthesis through routing and the repair on extracted parasitics, into `build/flow` (variant `base`) |
| `make eco` | the last fixes on the routed database, its final report and GDS (variant `base-eco`) |
| `make signoff` | all of the above as far as inputs changed, then `signoff run` with every check and every own check on `base-eco` |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC for each mode, into `build/handoff` |
| `make checks`, `make check-layout` | the project's own checks one by one |
| `make checks-bad`, `make check-layout-bad`, `make handoff-bad` | each own check on a spoiled input, which must fail it |
| `make report-func ODB=...` | worst slack of a stored database in the functional mode and the flow's own mode |
| `make tree-figures TREE_ODB=...` | clock cells, spread, clock-pin slew and slack of a database at three corners |
| `make clock-picture` | picture of the clock tree by part, with the branch and leaf gates marked |
| `make clock-latency` | every `clk` sink's clock path by level and kind of stage, with the tables of the latency records |
| `make gate-paths` | the five worst clock-gate enable paths of the signed-off database, timed as sign-off times them, and the worst-path tables with the five worst scan hops |
| `make hold-census`, `make hold-census-bad` | the hold cells of the signed-off database by stage, path class and master, with the delay they give against what their paths need and the scan hops' clock sharing; and the same on the placed database, which must fail |
| `make liberty-compare` | the cell Liberty of `flow/libs.mk` against the kit's own revision, on the cells that the netlist uses |
| `make gds-compare GDS_OTHER=...`, `make gds-compare-bad` | the last-fix GDS against another build's, record by record without the header dates; and the same on a spoiled copy, which must fail |

The test command is `make ci`, which `.ci/run` calls. `build/` is a local folder and is never
committed. A flow stage runs again only when the content of its inputs changes. Every stage runs
through a link of fixed length in `/tmp` to the checkout, so that the database does not depend on
where the checkout lies, and the flow's thread count is pinned at eight (`FLOW_CORES`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tbs` |
| `tb/` | reference model and self-checking testbench, equal to their locked copy |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock, balancing, repair and report scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | interface specification, design plan, design review, verification and checks |
| `runs/` | table of runs, run records and layout pictures |
