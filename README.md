# Fecamp-TBS

Fecamp-TBS is the surface-finding telemetry band selector of a photon-counting laser altimeter
receiver. Six beam lanes bring 32-bit photon events into skid FIFOs, a round-robin merge passes one
event a cycle to a window unit, and a histogram of each beam is built over a frame of up to 200
shots in two-port SRAM. At the frame close a search unit forms window sums over 1 to 16 bins and
flags those above a background threshold, a band unit turns the flags into at most four bands per
beam, and a replay unit sends the frame's buffered events that fall inside a band as 64-bit
downlink packets. Configuration arrives as typed packets on a 32-bit command stream in its own clock
domain. The block is one flat level in IHP SG13G2 with eight SRAM macros, built for 115 MHz at the
slow corner.

![Routed block: histogram macros left, event macros right, keep-out at the north-east](runs/route-2.png)

*First routed layout of the full RTL (FIFO_DEPTH 12), cells coloured by unit (runs/route-2.rst).*

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`). The block is
**not signed off**: no routed database has passed `signoff run`, and the items listed under "Open"
are not met or not yet measured.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 8.695 ns, slack >= 0 | -3.529 ns routed, sign-off timing (-0.368 ns after the tree at FIFO_DEPTH 8) | `runs/route-2.rst`, `runs/cts-1.rst` |
| Hold, fast corner | slack >= 0 | -0.045 ns routed | `runs/route-2.rst` |
| Sustained throughput | >= 1.0 event/cycle | 1.0000 | bench `test=workload` |
| Band latency after the close | <= 450 cycles | 416 worst over all runs | bench, all runs |
| Logic cells (no buffers or ties) | about 31,000 (at most 62,000) | 29,021 at FIFO_DEPTH 12 | `runs/size-1.rst` |
| Macro area | >= 1,203,000 um2 | 1,203,010 um2 | CI floorplan check |
| Utilization without the keep-out | about 52% | 51.0% placed, 55.3% routed | CI floorplan check, `runs/route-2.rst` |
| Idle standard-cell power | <= 15% of full load | 10.8% routed with SPEF (1.8% placed) | `runs/route-2.rst` |
| Partial-load power | <= 40% of full load | 26.5% routed with SPEF (19.4% placed) | `runs/route-2.rst` |
| Flops behind a clock gate | >= 90% | 99.4% | `runs/power-place-1.rst` |
| Search datapath held outside a search | no toggles | 0 toggles on 7,795 nets | `runs/power-place-1.rst` |
| Keep-out 200 x 200 um | no cells, no wires | 0 cells, 0 nets placed | CI floorplan check |
| TopMetal2 | nothing drawn | nothing | CI floorplan check |
| Crossings and netlist structure | as listed in `signoff/tbs.toml` | pass on the routed layout | `runs/route-2.rst` |
| Static IR drop | <= 2% per rail | not measured | |
| DRC, LVS | clean | not run (router: 0 violations, 1 antenna net) | `runs/route-2.rst` |
| Mutants caught | 26 of 30 and 14 of 20 | 25 of 30 and 18 of 20 | `runs/mutants-1.rst` |

## Status

Closed: the specification, the design plan and the review table (`doc/`), the full-size RTL at
FIFO_DEPTH 12, the reference model and the twelve-run testbench (all pass), constraints for the
functional and scan-shift modes, the flow through placement with the designed floorplan, grid,
scan replacement and stitching, a first routed layout with its GDS, and the project's own checks
of power ratios, gating, isolation, scan shift and unknown states.

Open, each listed in `signoff/pending` with its figure:

- setup at the slow corner (-3.529 ns on the routed layout) and hold at the fast corner
  (-0.045 ns), with slew, capacitance and clock-slew misses; the flow has no repair after routing,
- the mutant draw over all modules (25 of 30 caught, bar 26; the survivors are not visible at
  the ports).

Not yet run: the whole `signoff run` (equivalence, gate simulation, coverage, layout, IR drop, DRC
and LVS; crossings, structure and timing were run on the routed layout), and the scan shift
simulation on the routed netlist. The power ratios above come from a layout that misses setup, so
they are not the exit measurement yet.

Figures in this file come from the runs named above, made on commit `1990490` and its
predecessors named in each record.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is
signed off), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK (`PDK_ROOT`).

## Use

| Command | What it does |
|---|---|
| `make test` | `signoff run signoff/tbs.toml --only lock,design,bench,mutants` |
| `make ci` | the test above, then synthesis through placement, the floorplan checks and `signoff run --early` |
| `make -f flow/flow.mk place` | synthesis, floorplan and placement into `build/flow` |
| `make checks` | the project's own checks on the flow's newest database |

The test command is `make ci`, which `.ci/run` calls. `build/` is a local folder and is never
committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tbs` |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, grid, scan, clock and report scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | interface specification, design plan, design review, verification and checks |
| `runs/` | table of runs, run records and layout pictures |
