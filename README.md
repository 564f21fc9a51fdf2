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

![Routed block: histogram macros left, event macros right, keep-out at the north-east](runs/route-4.png)

*Route 4 after the last-fix stage, cells coloured by unit (runs/route-4.rst).*

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`). The block is
**not signed off**: the last `make signoff` run (route 4, variant `base-eco`) passed every
check of the sign-off command but electrical, clocks and DRC, and the items under "Open" are not
met.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 8.695 ns, slack >= 0 | +0.059 ns, both modes, every corner met | route 4 sign-off |
| Hold, every corner | slack >= 0 | +0.079 ns (fast corner) | route 4 sign-off |
| Sustained throughput | >= 1.0 event/cycle | 1.0000 | bench `test=workload` |
| Band latency after the close | <= 450 cycles | 416 worst over all runs | bench, all runs |
| Logic cells (no buffers or ties) | about 31,000 (at most 62,000) | 28,120 in the flow's netlist | route 4 sign-off (size) |
| Macro area | >= 1,203,000 um2 | 1,203,010 um2 | route 4 sign-off |
| Utilization without the keep-out | about 52% | 55.48% (874,497 um2 of cells) | `make check-layout` on route 4 |
| Idle standard-cell power | <= 15% of full load | 12.2% (routed, SPEF) | `make check-power` on route 4 |
| Partial-load power | <= 40% of full load | 27.7% (routed, SPEF) | `make check-power` on route 4 |
| Flops behind a clock gate | >= 90% | 99.4% (7,375 flops, 198 gates) | `make check-gating` on route 4 |
| Search datapath held outside a search | no toggles | 0 toggles in idle and accumulate | `make check-isolation` on route 4 |
| Keep-out 200 x 200 um | no cells, no wires | 0 cells, 0 nets | `make check-keepout` on route 4 |
| TopMetal2 | nothing drawn | nothing in the database or GDS | `make check-topmetal2` on route 4 |
| Static IR drop | <= 2% per rail | pass | route 4 sign-off (ir) |
| Slew, capacitance, fanout | Liberty's limits | 2 macro input pins at 0.685 ns (0.595), 5 drivers up to 334 fF (300) | route 4 sign-off |
| Clock-pin slew | <= 150 ps | 325 ps on 5 of 7,375 pins | route 4 sign-off |
| DRC, LVS | clean | LVS pass; DRC 2,327 M2.b markers where two macro pairs abut | route 4 sign-off |
| Coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | `make test` |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | `make test`, `runs/mutants-2.rst` |

Route 4 is the whole flow of commit `13943f5` through `make eco` (variant `base-eco`), judged by
`make signoff` (runs/route-4.rst). Power, gating, isolation, scan shift, the four-state check and
the layout checks ran on the same database.

## Status

Closed: the specification, the design plan and the review table (`doc/`), the RTL (frozen at
`163c2ad`, doc/plan.rst section 8), the reference model and the twelve-run testbench, coverage and
mutants, the constraints of both modes, and a routed layout with its GDS that meets setup and
hold in both modes at every corner with extracted parasitics. Sign-off passes on that layout for
the bench on both netlists, equivalence, RTL match, structure, crossings, placement, macros, the
grid, routing, antennas, power, IR drop, LVS, parasitics, corners, the SDC, constraints and
exceptions. The project's own checks pass on it: scan shift through all eight chains, the
four-state reset check, the power ratios, the gating fraction, operand isolation, skew and
insertion delay, the keep-out, utilization and TopMetal2.

Open, each listed in `signoff/pending` with its figure:

- slew on two event RAM inputs and capacitance on five drivers at the slow corner, because the
  flow's repair reads nominal parasitics while sign-off's slow corner adds 12% of capacitance,
- clock-pin slew of 325 ps on five registers of one event-buffer leaf net, whose registers lie
  420 um apart,
- DRC, with 2,327 M2.b markers of the kit's back-end deck along the seams where the backs of
  macros 1 and 2 of each column abut; `flow/macros.tcl` now keeps those backs 40 um apart, as the
  plan gives, but no routed layout has that floorplan yet,
- utilization of 55.48% on the first core, while the outline derived at freeze is not yet laid
  out.

The plan's own idle budget of 10% is missed (12.2%), while the specification's 15% is
met. The hand-off views (LEF, Liberty) are not written yet.

Figures in this file come from the flow of commit `13943f5` and the runs named above. Commits
`0becfbf` (macro seams) and `415f9a8` (delay cells barred from the final-stage repair) then
changed flow inputs, so `make signoff` on this checkout builds a new layout whose figures are not
yet measured. A placement and tree with the new seams gave +0.15 ns setup and +0.07 ns hold in
the flow's own mode (cts-2 in `runs/runs.rst`). `make ci` passed on a clean clone of `0becfbf`
in about 12 minutes.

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
| `make checks`, `make check-layout` | the project's own checks one by one |

The test command is `make ci`, which `.ci/run` calls. `build/` is a local folder and is never
committed. A flow stage runs again only when the content of its inputs changes.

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
