# Fecamp-TBS

Fecamp-TBS is the surface-finding telemetry band selector of a photon-counting laser altimeter
receiver. Six beam lanes bring 32-bit photon events into skid FIFOs, a round-robin merge passes one
event a cycle to a window unit, and a histogram of each beam is built over a frame of up to 200
shots in two-port SRAM. At the frame close a search unit forms window sums over 1 to 16 bins and
flags those above a background threshold, a band unit turns the flags into at most four bands per
beam, and a replay unit sends the frame's buffered events that fall inside a band as 64-bit
downlink packets. Configuration arrives as typed packets on a 32-bit command stream in its own clock
domain. The block is one flat level in IHP SG13G2 with eight SRAM macros, built for 115 MHz at the
slow corner. Because it is one level, sign-off's timing is already flat.

![Routed block: histogram macros left, event macros right, keep-out at the north-east](runs/release-1.0.png)

*The released layout, registers coloured by unit (runs/release-1.0.rst).*

## Release 1.0

Release 1.0 is commit `a926ebc`. `make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a fresh clone
of that commit, beside the working checkout so that the locked limits were compared, rebuilt the
block from an empty `build/` through synthesis, placement, the clock tree, routing, the repair
stages and the GDS, and the sign-off command gave

    SIGNOFF PASS tbs: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every own check passing on the same database, and `make handoff` then wrote and checked the
views in the same clone (runs/release-1.0.rst). The release database is byte-for-byte the one of
route 6 and of three further builds of the same flow under checkout paths of 10 to 27
characters (runs/repeat-1.rst), so the release can be
rebuilt exactly from the commit.

## Targets and results

Every figure below comes from the release run unless the last column names another run.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 8.695 ns, slack >= 0 | +0.224 ns, both modes, every corner met | sign-off (slack) |
| Hold, every corner | slack >= 0 | +0.088 ns (fast corner) | sign-off (slack) |
| Sustained throughput | >= 1.0 event/cycle | 1.0000 | sign-off (bench, `test=workload`) |
| Band latency after the close | <= 450 cycles | 416 worst over all runs | sign-off (bench, goals) |
| Logic cells (no buffers or ties) | about 31,000 (at most 62,000) | 28,120 in the flow's netlist | sign-off (size) |
| Macro area | >= 1,203,000 um2 | 1,203,010 um2 | sign-off (goals) |
| Die area at RTL freeze | <= 4,130,000 um2 | 4,122,832 um2 (2,560.32 x 1,610.28 um) | sign-off (goals) |
| Utilization without the keep-out | about 52% | 52.09% (876,849 um2 of cells) | `check-layout` |
| Idle standard-cell power | <= 15% of full load | 11.1% (routed, SPEF) | `check-power` |
| Partial-load power | <= 40% of full load | 26.9% (routed, SPEF) | `check-power` |
| Flops behind a clock gate | >= 90% | 99.4% (7,375 flops) | `check-gating` |
| Search datapath held outside a search | no toggles | 0 toggles in idle and accumulate | `check-isolation` |
| Branch clocks at idle | stopped | 0 toggles on all 18 branch gates | `check-isolation` at `2b6900c` on the release database |
| Keep-out 200 x 200 um | no cells, no wires | 0 cells, 0 nets | `check-layout` |
| TopMetal2 | nothing drawn | nothing in the database or GDS | `check-layout` |
| Static IR drop | <= 2% per rail | 0.09% | sign-off (ir) |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off (electrical) |
| Clock-pin slew, port skew | <= 150 ps, <= 0.5 ns | 130 ps, 0.346 ns | sign-off (clocks) |
| Antennas | ratio <= 200 | none over | sign-off (antenna) |
| DRC, LVS | clean | both clean (the kit's main rules) | sign-off (drc, lvs) |
| Coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | sign-off (coverage) |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | sign-off (mutants) |

Power, gating, isolation, scan shift, the four-state check and the layout checks ran on the
release database. The block is one flat level, so sign-off's timing is already flat. The
power figures handed to the chip are in doc/integration.rst, section 5.

## Status

Closed: the specification, the design plan and the review table (`doc/`), the RTL (frozen at
`163c2ad`, doc/plan.rst section 8), the reference model and the twelve-run testbench, coverage and
mutants, the constraints of both modes, the floorplan on the outline at freeze, and the routed
layout with its GDS, signed off at the release bars. `make handoff` writes the views, the power
and clock figures for chip integration (doc/integration.rst), and its check passed on the release
views. `signoff/pending` is empty.

Not checked or not met:

- The kit's extra DRC rules are not part of the sign-off, as a release of over 10,000 cells leaves
  them out (`signoff/tbs.toml`). A separate `signoff run --only drc` with them switched on, on the
  release database, found no marker in five of its six extra decks (the latch-up rules LU.a, LU.d
  and LU.d1, the front-end set and the metal, fill and slot set). The sixth, with LU.c and LU.c1,
  had not finished after 137 minutes when the session ended it, so those two rules are unchecked
  (runs/release-1.0.rst, section 6).
- The plan's own idle budget of 10% is missed (11.1%), while the specification's 15% is met.
- One survivor of the mutant draw, the test pin of lane 1's branch clock gate held at 1, changes
  only power. The sign-off bench may not reach inside the design, so the rule that it breaks is
  held by the own isolation check on the netlist, outside the draw, and only for the idle window
  (runs/mutants-3.rst). That check joined the project after the release commit and ran on the
  release database.
- The global-route database (`5_1_grt.odb`) differs in a few hundred bytes between builds,
  without any effect on the routed database, and the GDS and SPEF headers carry the date of the
  run (runs/repeat-1.rst). Builds at another thread count than the pinned eight were not compared.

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
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock, repair and report scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | interface specification, design plan, design review, verification and checks |
| `runs/` | table of runs, run records and layout pictures |
