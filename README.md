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

![Routed block: histogram macros left, event macros right, keep-out at the north-east](runs/route-6.png)

*Route 6, the signed-off layout, registers coloured by unit (runs/route-6.rst).*

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`). The block is
**signed off**: `make signoff` on a clean clone of commit `d101500` (route 6) rebuilt the layout
from synthesis to GDS, the sign-off command gave `SIGNOFF PASS` in both modes at every corner, and
every own check passed on the same database.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 8.695 ns, slack >= 0 | +0.224 ns, both modes, every corner met | route 6 sign-off |
| Hold, every corner | slack >= 0 | +0.088 ns (fast corner) | route 6 sign-off |
| Sustained throughput | >= 1.0 event/cycle | 1.0000 | bench `test=workload` |
| Band latency after the close | <= 450 cycles | 416 worst over all runs | bench, all runs |
| Logic cells (no buffers or ties) | about 31,000 (at most 62,000) | 28,120 in the flow's netlist | route 6 sign-off (size) |
| Macro area | >= 1,203,000 um2 | 1,203,010 um2 | route 6 sign-off |
| Utilization without the keep-out | about 52% | 52.09% (876,849 um2 of cells) | `make check-layout` on route 6 |
| Outline | near 1.6:1 | core 2,540.16 x 1,587.60 um (1.600) | route 6 |
| Idle standard-cell power | <= 15% of full load | 11.1% (routed, SPEF) | `make check-power` on route 6 |
| Partial-load power | <= 40% of full load | 26.9% (routed, SPEF) | `make check-power` on route 6 |
| Flops behind a clock gate | >= 90% | 99.4% (7,375 flops) | `make check-gating` on route 6 |
| Search datapath held outside a search | no toggles | 0 toggles in idle and accumulate | `make check-isolation` on route 6 |
| Keep-out 200 x 200 um | no cells, no wires | 0 cells, 0 nets | `make check-layout` on route 6 |
| TopMetal2 | nothing drawn | nothing in the database or GDS | `make check-layout` on route 6 |
| Static IR drop | <= 2% per rail | 0.09% | route 6 sign-off (ir) |
| Slew, capacitance, fanout | Liberty's limits | none over | route 6 sign-off (electrical) |
| Clock-pin slew, port skew | <= 150 ps, <= 0.5 ns | 130 ps, 0.346 ns | route 6 sign-off (clocks) |
| Antennas | ratio <= 200 | none over | route 6 sign-off (antenna) |
| DRC, LVS | clean | both clean (the kit's main rules) | route 6 sign-off |
| Coverage | 90% of lines and branches | 99.1% lines, 97.8% branches | `make test` |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | `make test`, `runs/mutants-2.rst` |

Route 6 is `make signoff THREADS=12` on a fresh clone of commit `d101500` with an empty
`build/` (runs/route-6.rst). The sign-off command there gave lock as not applicable, because the
clone had no locked limits beside it; `signoff run --only lock` passed on the same commit in the
working checkout. Power, gating, isolation, scan shift, the four-state check and the layout
checks ran on the same database. The block is one flat level, so sign-off's timing is already
flat. Route 5 (runs/route-5.rst) is the run that found the last two misses, port skew and one
antenna net.

## Status

Closed: the specification, the design plan and the review table (`doc/`), the RTL (frozen at
`163c2ad`, doc/plan.rst section 8), the reference model and the twelve-run testbench, coverage and
mutants, the constraints of both modes, the floorplan on the outline derived at freeze, and a
routed layout with its GDS that passes sign-off (route 6). The project's own checks pass on it:
scan shift through all eight chains, the four-state reset check, the power ratios, the gating
fraction, operand isolation, skew and insertion delay, the keep-out, utilization and TopMetal2.
`make handoff` writes the views for chip integration (doc/integration.rst), and its check passed
on route 6's views. `signoff/pending` is empty.

Not checked or not met:

- the kit's extra DRC rules are left out, as a release of over 10,000 cells leaves them out
  (`signoff/tbs.toml`),
- the plan's own idle budget of 10% is missed (11.1%), while the specification's 15% is met,
- the flow is not exactly repeatable between build folders at a fixed thread count: route 5 and
  route 6 ran the same inputs to the final stage and differ by a few tens of picoseconds.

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
