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

![Placed block: histogram macros left, event macros right, keep-out at the north-east](runs/place-4.png)

*Placement of the full RTL (FIFO_DEPTH 12) in the CI flow, cells coloured by unit.*

## Targets and results

The figures below come from the runs named in the last column (records in `runs/`). The block is
**not signed off**: no routed database has passed `signoff run`, and the items listed under "Open"
are not met or not yet measured.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 8.695 ns, slack >= 0 | -0.368 ns after the clock tree (FIFO_DEPTH 8 netlist) | `runs/cts-1.rst` |
| Sustained throughput | >= 1.0 event/cycle | 1.0000 | bench `test=workload` |
| Band latency after the close | <= 450 cycles | 416 worst over all runs | bench, all runs |
| Logic cells (no buffers or ties) | about 31,000 (at most 62,000) | 29,021 at FIFO_DEPTH 12 | `make -f flow/flow.mk synth-stat` |
| Macro area | >= 1,203,000 um2 | 1,203,010 um2 | CI floorplan check |
| Utilization without the keep-out | about 52% | 51.0% placed | CI floorplan check |
| Idle standard-cell power | <= 15% of full load | 1.8% (placed, no tree, typical) | `make check-power` |
| Partial-load power | <= 40% of full load | 19.4% (placed, no tree, typical) | `make check-power` |
| Flops behind a clock gate | >= 90% | 99.4% | `make check-gating` |
| Search datapath held outside a search | no toggles | 0 toggles on 7,795 nets | `make check-isolation` |
| Keep-out 200 x 200 um | no cells, no wires | 0 cells, 0 nets | CI floorplan check |
| TopMetal2 | nothing drawn | nothing | CI floorplan check |
| Static IR drop | <= 2% per rail | not measured | |
| DRC, LVS | clean | not run | |
| Mutants caught | 26 of 30 and 14 of 20 | 24 of 30 and 17 of 20 | `make test` |

## Status

Closed: the specification, the design plan and the review table (`doc/`), the full-size RTL at
FIFO_DEPTH 12, the reference model and the twelve-run testbench (all pass), constraints for the
functional and scan-shift modes, the flow through placement with the designed floorplan, grid,
scan replacement and stitching, and the project's own checks of power ratios, gating, isolation,
scan shift and unknown states.

Open (the mutant draw stands in `signoff/pending`; the rest has not yet been judged by a whole `signoff run`):

- setup timing at the slow corner (0.368 ns short after the clock tree, on branch clock-gate enables),
- the mutant draw over all modules (24 of 30 caught, bar 26),
- routing, GDS, parasitic extraction and the whole `signoff run`, with the routed power measurement,
  IR drop, DRC and LVS.

Figures in this file come from commit `163c2ad` and the runs named above.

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
