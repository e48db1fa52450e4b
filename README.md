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

![Routed pruner partition: eight group banks along the north edge, the two mask register files, and the crossbar's buses along the strip](doc/images/plf_pruner_6_final.png)

The picture is the routed pruner of run `plf_pruner-route-2`, made by
`make picture-plf_pruner PLF_PICTURE_STAGE=6_final`.

## Status

The RTL is frozen (see `doc/plan.rst`, RTL freeze). Both partitions are
routed to GDS with their abstract views. The pruner has `SIGNOFF PASS` at
1.0 GHz (run `plf_pruner-route-2`). The slice passes every check but one:
three clock pins over the slew limit at the typical corner (run
`plf_slice-route-1`); the ECO that fixes them is in the flow, and its first
run had not finished at this commit (run `plf_slice-eco-1`). The top
is globally routed on the final views (run `plf-route-2`) but not yet routed
in detail, so it is not signed off and neither is the unit. Only `SIGNOFF
PASS` from the `signoff` command is sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | pruner +52.2 ps, slice +7.5 ps setup; hold +2.3 and +3.8 ps at FF | `plf_pruner-route-2`, `plf_slice-route-1` |
| Request rate (four slices) | 4.0 per cycle | 4.00 | bench `workload` |
| Lookup rate (four ports) | 4.0 per cycle | 4.00 | bench `workload` |
| Request path, north to south | 5 cycles | 5 cycles | bench `responses` |
| Fence decision to every partition | 4 cycles | 4 register stages in the RTL, not observed at the pins by the bench | |
| Slice cells (synthesis, 96 entries) | about 19,000 | 21,922 | `plf_slice-place-2` |
| Pruner cells (synthesis) | about 21,000 | 21,133 | `plf_pruner-route-2` |
| Top cells of its own (synthesis) | about 12,000 | 20,132 | `plf-place-1` |
| Utilization, slice and pruner | 54% and 48% | 51.0% and 31.1% | own check on the final databases |
| Channels | at most 12 um | 6.05 um between slices, 11.88 um under the row | own check on `plf-route-2` placed |
| SLVT share | at most 28% (24% in the base) | 0.74% slice, 0.81% pruner | own check on the final databases |
| Static IR drop | 3% in all: 0.5% per partition, 2.5% top | 0.25% slice, 0.45% pruner; top not measured | signoff `ir` |
| Outline | about 6:1 | 580.6 x 140.9 um, 4.1:1 | `plf-route-2` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (default draw) | signoff `mutants` |
| Trial timing at 0.9615 ns | count failing endpoints | slice 1 (-31.0 ps), pruner 0 (+23.5 ps), top not timed | `trial-0.9615-1` |
| ECO revision | 1.04 GHz, at most 4% of instances changed | not started | |

Timing rests on the kit's typical-only SRAM views, so every slack, power and
drop figure is an estimate. The figures come from the runs named in the
table, each at the commit its record gives, and the README is at the commit
that carries it.

## What you need

- `signoff` (the sign-off command on the machine). It is the project's
  sign-off, and only `SIGNOFF PASS` counts as signed off. The configurations
  are in `signoff/`, and what is not met yet stands in `signoff/pending`.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with the ASAP7 platform, OpenROAD,
  Yosys (with `read_slang`) and Verilator 5.
- Icarus Verilog for the four-state simulation, and Python 3 for the scan
  chain trace.
- `rumur` (Debian package) and a C compiler for `make model`.

## How to use it

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the checks that CI runs (below) |
| `make bench` | every testbench run on the RTL with Verilator |
| `make model` | the two Murphi protocol models and their failing variants |
| `make place-LEVEL` | synthesis through placement of one level (`plf_slice`, `plf_pruner`, `plf`) |
| `make views-plf_slice`, `views-plf_pruner` | a partition to GDS, with its LEF, netlist, SPEF and one Liberty view a corner in `build/LEVEL/views` |
| `make final-plf` | the top to GDS, with the partitions as hardened blocks |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks; it takes hours and runs outside CI |
| `make checks`, `make shift`, `make flat-timing trial-timing clock-report` | the project's own checks on the final databases |

A flow stage is made again when the content of its inputs changes
(`scripts/stage_stamps.sh`), so a fresh checkout keeps a build folder's
results. CI runs `signoff run --only lock,design,bench,mutants,coverage` on the
top, the slice flow through global placement with its constraint and supply
checks, `signoff run --early` on every level, and the floorplan and scan
check on the placed slice.

## Documents

- `doc/interface.rst`: the interface specification (ports, header formats,
  registers, and the outcome wherever requests meet)
- `doc/plan.rst`: the implementation plan with floorplan, clocking and budgets
- `doc/design_review.rst`: the review table of the plan
- `doc/model_check.rst`: the protocol models and what they found
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs, a record of each run that decided something,
  and `runs/signoff.csv` with the figures of the signed-off levels
- `tb/README.rst`, `tb/scan/README.rst`: the testbench runs and the scan
  shift simulation

## Status of the work

Closed:

- The interface specification, the two protocol models, the RTL of every
  unit, the reference model and the twelve-run testbench (all pass, both
  rates at 4.00, 100% of lines and branches at every level).
- The pruner, signed off at 1.0 GHz on its 52.92 um strip.
- The project's own checks: the scan shift simulation (every chain of the
  routed pruner, and the top's chains in a trial), the four-state simulation
  of the top, flat timing across the hierarchy, the trial timing at 0.9615
  ns, the clock arrival report, and the utilization, channel and SLVT checks.
  Each was seen to fail on a bad input (`tests/cases/`).
- RTL freeze.

Open, each with its reason:

- The top has no final routed database. Its first detailed routing (run
  `plf-route-1`, on a slice view from the clock-tree stage) was stopped at
  464 markers when the partitions' final views arrived. Its run on those
  views stopped at the start of detailed routing, because this OpenROAD
  refuses `-top_routing_layer`; the layers are now set in a hook. The run
  started again from synthesis reached global routing with no overflow and
  +41.2 ps of functional setup (run `plf-route-2`), and was stopped in
  detailed routing, which could not end within the working session. So the top has no `signoff
  run`, no GDS, and no flat timing or shift simulation on a routed top.
- The slice fails `clocks` on three clock pins (87 ps against 60 ps at the
  typical corner). One leaf buffer of a gated clock drives flops over 98 um.
  The clock leaf ECO that adds a second leaf buffer is in the flow
  (`flow/common/eco_clock_leaves.tcl`, a flow variant that `make
  views-plf_slice` runs), but its first run had not finished routing at this
  commit (run `plf_slice-eco-1`), so the slice is not signed off.
- Utilization misses: slice 51.0% against 54%, pruner 31.1% against 48%. The
  pruner's 48% strip did not route, with the present crossbar or with a
  narrower one (runs `plf_pruner-route-1` and `plf_pruner-route-3`).
- The outline is 4.1:1, not about 6:1, because the slice core for 96 entries
  at 54% is 61 um tall and the pruner strip that routes is 52.92 um tall.
- The slice kept only 7.5 ps of its 40 ps setup margin through detailed
  routing, and one endpoint fails at 0.9615 ns.
- Sizes over the estimates: slice 21,922 cells at the smallest accepted
  table, top 20,132 against 12,000 (`signoff/pending`).
- Two mutants of the default draw survive, and three of the draw with
  `--seed 3`, each unreachable from the pins, too long for a short run, or
  visible only as an order that the specification leaves free
  (`tb/README.rst`).
- `flow/common/cts_scan_order.tcl` sorts its serpentine keys as text, so its
  order is not the serpentine that its comment describes. It is left as it is
  until the partitions are rebuilt.
