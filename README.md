# Nasturtium-PLF

Nasturtium-PLF is the peer-loss fence unit of a scale-up GPU fabric switch.
It watches the 64 peers of the domain, fences a peer that stops sending
heartbeats or loses its link, and makes sure that every load and atomic to a
fenced peer still gets exactly one answer. Four transaction-table slices (one
per port group) check each request header against a region map and the fence
state, and a group pruner returns multicast and reduction member masks with
the dead peers removed. The unit is built in ASAP7 and closed at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C), and a second revision at 1.04 GHz is to
be made from the frozen base by timing ECO rounds.

![Placed top level: four slices in a row, the channel, the top logic region at the south-west corner and the pruner strip](doc/images/plf_3_place.png)

The picture is the placed top level of run `plf-place-1` (the partitions
drawn as blocks). It is made by `make picture-plf`.

## Status

This repository holds the trial netlist: the specification, the protocol
models, the full RTL and testbench, the constraints, and each of the three
levels synthesized and placed on its designed floorplan at 1.0 GHz. Nothing is
routed or signed off yet. Only `SIGNOFF PASS` from the `signoff` command is
sign-off, and no level has it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | every level placed at 1.0 ns | |
| Request rate (four slices) | 4.0 per cycle | 4.00 | bench `workload` |
| Lookup rate (four ports) | 4.0 per cycle | 4.00 | bench `workload` |
| Request path, north to south | 5 cycles | 5 cycles | bench `responses` |
| Fence decision to every partition | 4 cycles | 4 register stages in the RTL, not observed at the pins by the bench | |
| Slice cells (synthesis, 96 entries) | about 19,000 | 21,922 | `plf_slice-place-2` |
| Pruner cells (synthesis) | about 21,000 | 21,143 | `plf_pruner-place-1` |
| Top cells of its own (synthesis) | about 12,000 | 20,132 | `plf-place-1` |
| Placed setup slack, slice | -50 ps or better | +82.9 ps | `plf_slice-place-2` |
| Placed setup slack, pruner | -50 ps or better | +48.8 ps | `plf_pruner-place-1` |
| Placed setup slack, top | -50 ps or better | +45.4 ps | `plf-place-1` |
| SLVT share at placement | at most 28% (24% in the base) | 0%, 0%, 0.3% (slice, pruner, top) | the three placements |
| Utilization, slice and pruner | 54% and 48% on the final database | not routed yet (38.5% and 45.4% placed) | `plf_slice-place-2`, `plf_pruner-place-1` |
| Outline | about 6:1 | 580.6 x 133.9 um, 4.3:1 | `plf-place-1` |
| Static IR drop | 3% in all | not measured yet | |
| ECO revision | 1.04 GHz, at most 4% of instances changed | not started | |

The bench figures are from commit 193d2a5, and each run record names the
commit of its run. Timing rests on the kit's typical-only SRAM
views, so every slack is an estimate.

## What you need

- `signoff` (the sign-off command on the machine); the project's sign-off
  configurations are in `signoff/`.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with the ASAP7 platform, OpenROAD,
  Yosys (with `read_slang`) and Verilator 5.
- `rumur` (Debian package) and a C compiler for `make model`.
- Icarus Verilog for the four-state check.

## How to use it

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the checks that CI runs (below) |
| `make bench` | every testbench run on the RTL with Verilator |
| `make model` | the two Murphi protocol models and their failing variants |
| `make place-plf_slice`, `place-plf_pruner`, `place-plf` | synthesis through placement of one level |

CI runs `signoff run --only lock,design,bench,mutants` on the top, the slice
flow through global placement with its constraint and supply checks,
`signoff run --early` on every level, and the floorplan and scan check on the
placed slice.

## Documents

- `doc/interface.rst`: the interface specification (ports, header formats,
  registers, and the outcome wherever requests meet)
- `doc/plan.rst`: the implementation plan with floorplan, clocking and budgets
- `doc/design_review.rst`: the review table of the plan
- `doc/model_check.rst`: the protocol models and what they found
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
- `tb/README.rst`: the testbench runs

## Status of the work

Closed: the interface specification, the two protocol models, the RTL of
every unit at full size, the reference model and the twelve-run testbench
(all pass, both rates at 4.00), the constraints of each level, and synthesis
and placement of each level on its floorplan at 1.0 ns with positive setup
slack. CI passes.

Open, each with its reason:

- Nothing is routed or signed off. Clock trees, routing, GDS, the partitions'
  views and full `signoff run` at each level come next; the clock tree and
  routing hooks are in `flow/common/` but have not yet run to a final
  database.
- The slice is 15% over its estimate at the smallest accepted table, and the
  top's own logic 68% over its estimate (`signoff/pending`). The locked
  planned sizes are twice the requirements' estimates, which hides the top's
  miss from the size check (`signoff/pending`, `lock_cells`).
- The outline of `plf-place-1` is 4.3:1, not about 6:1. The slice core has
  since been re-derived for 96 entries (65.3 um tall), and the top has not
  been placed again with it.
- Lookup port 0 and arrival port 0 have only 13.5 um of the pruner strip
  under slice 0, which crowds global routing there (run `plf-place-1`).
- Five mutants survive the bench, inside the bars: a 16-bit liveness counter
  at saturation, a bit of the decision arbiter's round-robin mask, the epoch
  of one peer in the sequencer, a bit of a slice's doomed-entry count and the
  reset of a slice's error queue. Each needs a sharper test.
- The region-map write that meets a request held in the skid buffer under
  back-pressure is fixed in the RTL but has no directed bench test yet.
- The scan chains are stitched in the partitions only. The top's chains,
  lockup latches, the shift simulation, the four-state simulation, flat
  timing, coverage and the project's SLVT, channel and clock scripts are not
  written yet.
- RTL freeze is not declared.
