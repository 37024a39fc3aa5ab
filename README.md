# OSTIA-DDP

OSTIA-DDP is the adaptive background and defect detection subsystem of a web inspection chip. It keeps a running
16-bin histogram of the last 16 sampled lines for each of the 2,048 columns of a line-scan camera, scores every
pixel against its column's median and interquartile range, and turns the scores into a 4-bit defect map per pixel
and merged defect events. It is built in IHP SG13G2 at 125 MHz as the top level `ostia_ddp` with four copies of
the hardened partition `ddp_tap`, 30 SRAM macros in all.

![Placed top level](doc/ostia_ddp_placed.png)

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the floorplan, power
and clocks in `doc/floorplan.rst`.

## Targets and results

Figures come from commit `COMMIT` (runs named in `runs/runs.rst`; sign-off excerpts in `runs/signoff/`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 8.0 ns | FIGURES | |

## Closed and open

STATUS

## Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, and the machine's
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model checks, case files, pin order, the bench, coverage and mutants under sign-off at both levels, synthesis, equivalence, both layouts through GDS, the flow gate, floorplan checks, early sign-off and scan shift |
| `make signoff` | rebuilds both levels from a clean checkout and runs the whole sign-off at each level and the project's own scripts |
| `make sim TEST=name` | one bench run in the four-state simulator |

`build/` is a link to a folder outside the checkout on a workstation; `make` rebuilds everything in it from
committed files.
