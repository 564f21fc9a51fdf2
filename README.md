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

![Release 1.3: histogram macros left, event macros right, keep-out at the north-east](runs/route-15.png)

*Release 1.3, drawn from route 15's database, which is the release database, registers coloured
by unit (runs/route-15.rst). The clock tree is drawn in runs/route-15-clock.png.*

## Status

Release 1.3 is commit `28cb2bb` (runs/release-1.3.rst). It carries the RTL of `a4bb1e1`, whose
merge, command order and replay follow the Interface Specification (sections 3.3, 4.1, 5.4 and
8.3) and whose lane FIFOs are eight deep, laid out by the flow of commit `7a08fd7`. That flow
trims the clock balancing on global routes until the latest sink stops moving and splits the
balanced clock nets to span (runs/route-14.rst, runs/route-15.rst). On a clean clone of that
commit beside the working checkout, so that the locked limits were compared,

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

gave

    SIGNOFF PASS tbs: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check passed in the same run: scan shift, the four-state check, power of the three
loads, gating, isolation, the layout checks and the command latency. `make handoff` and `make
handoff-bad` then passed in the same clone. The flow stages of that clone were built from an
empty `build/` at eight threads in a first clean clone and kept by their input digests. Every
stage database equals route 15's byte for byte but the global-route database, whose difference
does not reach the detailed route (runs/release-1.3.rst, section 3). The figures below are the
release run's, and `runs/signoff.csv` holds route 15's, which the release run's `record` check
found within 2%. Later commits change documents and records only.

Closed: the specification, the design plan and the review tables (`doc/`), the RTL (frozen at
`a4bb1e1`, doc/plan.rst section 8), the reference model and the twelve-run testbench with the
cases of the Fecamp-TBS Design Review, Table 8, coverage and mutants, the constraints of both modes,
the floorplan on the outline at freeze and release 1.3's sign-off. The last-fix stage
(`flow/eco_routed.tcl`) is part of the flow, and no ECO script or patch of an earlier layout is
kept apart from it.

Open:

- The Clock group at idle is 1.499 mW against the plan's 1.2 mW (`check-power`, typical corner).
  The always-running tree draws 1.403 mW of it with 200 cells for 47 registers, 15 of them the
  order unit's (runs/route-15.rst, section 6). Neither the order unit's share nor the small
  buffers that carry the other registers' delay has been changed.
- Hold is +0.087 ns at the fast corner, met, but 6 ps short of the last fix's own target of
  +0.093 ns (doc/plan.rst, section 3.6).
- The trim on global routes ends on the first round that moves the latest sink later and keeps
  that round, so route 15's balancing target stands 36 ps above its best round
  (runs/route-15.rst, section 4).
- The kit's extra DRC decks ran on the release layout, and every deck that finished drew no
  marker, but the deck of LU.c and LU.c1 had not finished after 336 minutes when the session
  ended, so those two rules are not checked on release 1.3 (runs/release-1.3.rst, section 6).
- Release 1.3 carries 1,140 hold cells against the plan's budget of 1,100, with the scan hops (239 of
  150) and register-to-register paths (466 of 400) over it (`make hold-census` in the release clone,
  runs/release-1.3.rst, section 4).
- The bench builds only `FIFO_DEPTH` 8. The new cases were also run at depths 4 and 12 in builds
  outside the repository, and the front-end rule of section 3.3 is a rule on the stimulus, so no
  run offers overlapping frames.
- Four mutants of the draw survive, each explained in doc/verification.rst, section 6. One of them,
  the test pin of lane 1's branch clock gate held at 1, changes only power, and the own isolation
  check holds that rule on the netlist for the idle window alone.
- The kit's extra DRC rules are not part of the sign-off, as a release of over 10,000 cells leaves
  them out (`signoff/tbs.toml`); they were run deck by deck on the GDS of each release, with
  LU.c and LU.c1 unfinished on release 1.3.
  DRC density is not checked: the block is delivered unfilled, and the density rules apply to the
  filled chip.

## Targets and results

Every figure below comes from release 1.3's sign-off run and the own checks of the same run unless
the last column names another run.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 8.695 ns, slack >= 0 | +0.477 ns, both modes, every corner met | sign-off (slack) |
| Hold, every corner | slack >= 0 | +0.087 ns (fast corner) | sign-off (slack) |
| Sustained throughput | >= 1.0 event/cycle | 1.0000 | sign-off (bench, `test=workload`) |
| Band latency after the close | <= 450 cycles | 410 worst over all runs | sign-off (bench, goals) |
| Logic cells (no buffers or ties) | about 31,000, at most 46,500 (1.5 times) | 27,495 in the synthesized netlist | sign-off (size) |
| Macro area | >= 1,203,000 um2 | 1,203,010 um2 | sign-off (goals) |
| Die area at RTL freeze | <= 4,130,000 um2 | 4,122,832 um2 (2,560.32 x 1,610.28 um) | sign-off (goals) |
| Utilization without the keep-out | about 52% | 49.79% (784,828 um2 of cells) | `check-layout` |
| Idle standard-cell power | <= 15% of full load (plan 10%) | 8.7% (routed, SPEF) | `check-power` |
| Partial-load power | <= 40% of full load | 24.6% (routed, SPEF) | `check-power` |
| Flops behind a clock gate | >= 90% | 99.2% (6,942 of 7,000) | `check-gating` |
| Search datapath held outside a search | no toggles | 0 toggles in idle and accumulate | `check-isolation` |
| Branch clocks at idle | stopped | 0 toggles on all 19 branch gates | `check-isolation` |
| Ordered command latency (specification 5.4) | mark at edge 6 or 7, effect by edge 8 | mark at edge 6, effect by edge 7 (80 commands) | `check-command-latency` |
| Latest `clk` register, slow corner (plan) | <= 3.3 ns | 3.064 ns | `check-layout` |
| Clock-gate enables, slow corner (plan) | slack >= +0.50 ns | +0.640 ns | `make gate-paths` on the sign-off database |
| Clock group at idle, typical corner (plan) | <= 1.2 mW | 1.499 mW, missed | `check-power` |
| Keep-out 200 x 200 um, TopMetal2 | no cells or wires, nothing drawn | none in the keep-out, no TopMetal2 shape | `check-layout` |
| Static IR drop | <= 2% per rail | 0.050% VDD, 0.053% VSS | sign-off (ir) |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off (electrical) |
| Clock-pin slew, port skew | <= 150 ps, <= 0.5 ns | 85.9 ps; 0.156 ns | sign-off (clocks) |
| Antennas | ratio <= 200 | none over | sign-off (antenna) |
| DRC, LVS | clean | both clean (the kit's main rules) | sign-off (drc, lvs) |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | sign-off (coverage) |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | sign-off (mutants) |

The block is one flat level, so sign-off's timing is already flat. The power figures handed to
the chip are release 1.3's, in doc/integration.rst, section 5.

## Release 1.3

Release 1.3 is commit `28cb2bb` (runs/release-1.3.rst). It is the first release of the repaired
RTL (`a4bb1e1`; doc/design_review.rst, Table 8, M1 to M4) on the outline, pins, supplies and
abstract of release 1.2. Against release 1.2 it has 375 registers and 50,106 um2 of cell area
fewer, 0.058 ns more setup slack, a `clk` tree 0.07 ns earlier at the slow corner and 1,452 hold
cells fewer, and 13 ps less hold slack. Its Clock group at idle is 0.58 mW higher, because the
always-running tree now clocks the order unit's port registers as well (runs/route-15.rst,
section 6).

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

### Releases 1.0 to 1.3

Power is `check-power` at the typical corner on each release's routed SPEF, with the activity of
the three bench runs, in mW, as the hand-off file `tbs_power.csv` holds it. Timing, spread, slew
and skew are sign-off's and `check-layout`'s on each release database, the gate-enable slack is
`make gate-paths` and the hold cells are counted by scripts/hold_census.tcl. Release 1.0's
register arrivals, gate-enable slack and hold cells were measured afterwards on its release
database with the scripts of release 1.2 (runs/release-1.2.rst, section 3).

| Figure | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| Commit and record | `a926ebc`, runs/release-1.0.rst | `2e3d56a`, runs/release-1.1.rst | `9ab3876`, runs/release-1.2.rst | `28cb2bb`, runs/release-1.3.rst |
| Clock group, idle / partial / full (mW) | 3.104 / 5.812 / 18.642 | 1.773 / 3.435 / 11.071 | 0.919 / 2.289 / 9.143 | 1.498 / 2.793 / 9.273 |
| Sequential, idle / partial / full (mW) | 0.186 / 1.596 / 7.958 | 0.186 / 1.568 / 7.818 | 0.186 / 1.571 / 7.832 | 0.261 / 1.559 / 7.538 |
| Combinational, idle / partial / full (mW) | 0.000 / 0.541 / 3.028 | 0.000 / 0.620 / 3.380 | 0.000 / 0.608 / 3.337 | 0.000 / 0.631 / 3.507 |
| Macro (estimate), idle / partial / full (mW) | 0.000 / 0.415 / 5.219 | 0.000 / 0.415 / 5.219 | 0.000 / 0.415 / 5.219 | 0.000 / 0.416 / 5.218 |
| Leakage, idle / partial / full (mW) | 0.016 / 0.016 / 0.016 | 0.014 / 0.014 / 0.014 | 0.014 / 0.015 / 0.015 | 0.013 / 0.014 / 0.014 |
| Total, idle / partial / full (mW) | 3.306 / 8.381 / 34.864 | 1.973 / 6.052 / 27.502 | 1.119 / 4.898 / 25.547 | 1.772 / 5.412 / 25.549 |
| Standard cells, idle / full and partial / full | 11.1%, 26.9% | 8.8%, 25.3% | 5.5%, 22.0% | 8.7%, 24.6% |
| Clock group at full load against release 1.0 |  | -40.6% | -51.0% | -50.3% |
| Always-running tree, idle (mW) | 2.929 | 1.669 | 0.820 | 1.403 |
| Setup, functional mode, slow corner (ns) | +0.224 | +0.097 | +0.419 | +0.477 |
| Worst clock-gate enable, slow corner (ns) | +0.546 | +0.097 | +0.655 | +0.640 |
| Hold, fast corner (ns) | +0.088 | +0.042 | +0.100 | +0.087 |
| Latest / earliest `clk` register, slow (ns) | 4.195 / 2.484 | 4.120 / 3.766 | 3.131 / 2.833 | 3.064 / 2.785 |
| Spread of `clk`, slow / typ / fast (ns) | 1.710 / 1.108 / 0.758 | 0.354 / 0.283 / 0.248 | 0.297 / 0.196 / 0.169 | 0.279 / 0.181 / 0.131 |
| Clock-pin slew, typical corner (ps) | 130 | 87 | 116 | 86 |
| Port-register skew, slow corner (ns) | 0.346 | 0.149 | 0.129 | 0.156 |
| Standard-cell area (um2) | 876,849 | 823,489 | 834,934 | 784,828 |
| Hold cells | 2,212 | 1,884 | 2,592 | 1,140 |
| Clock buffers and delay cells | 3,340 (2,878 `sg13g2_buf_16`, 454 dummy loads) | 3,463 (2,240 `sg13g2_buf_8`, 315 `sg13g2_buf_4`, 904 `sg13g2_buf_2`, 4 delay cells) | 3,830 (1,978 `sg13g2_buf_8`, 228 `sg13g2_buf_4`, 1,418 `sg13g2_buf_2`, 1 `sg13g2_buf_16`, 205 delay cells) | 3,282 (1,771 `sg13g2_buf_8`, 202 `sg13g2_buf_4`, 1,075 `sg13g2_buf_2`, 234 delay cells) |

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
| `make checks`, `make check-layout` | the project's own checks one by one, `make check-command-latency` among them |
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
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock, balancing, repair and report scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | interface specification, design plan, design review, verification and checks |
| `runs/` | table of runs, run records and layout pictures |
