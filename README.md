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

![Routed top: the four slices in a row along the north edge, the pruner strip under them across the 11.88 um channel, and the top's own logic west of the pruner](doc/images/plf_6_final.png)

The picture is the routed top of run `plf-route-14` (its final ECO, run
`plf-eco-7`, changed one cell's flavour), made by `make picture-plf
PLF_PICTURE_STAGE=6_final PLF_PICTURE_WIDTH=600`. The routed pruner of run `plf_pruner-route-7` is in
`doc/images/plf_pruner_6_final.png`.

## Status

The figures come from the runs named; their records and `runs/signoff.csv`
are at the commit that carries this README, and each record gives the
commit that its run used. Only `SIGNOFF PASS` from the `signoff` command is
sign-off.

The delivered layout is of the RTL of commit c7bbd24, which holds the four
mends made after freeze (`tb/README.rst` names the test of each): the slice
of run `plf_slice-route-5`, the pruner of run `plf_pruner-route-7` and the
top of run `plf-route-14` with its final ECO (run `plf-eco-7`), tagged
`base-1.0ghz-4` as the rollback point, and the second stepping made on it
(runs `plf_slice-stepping2-5`, `plf_pruner-stepping2-3`,
`plf-stepping2-8`). The slice's layout was made at an earlier commit; the
RTL that its synthesis reads has not changed since (a flow stage counts
only those files, `scripts/stage_stamps.sh`). Every sign-off named below
was run on the RTL of commit c7bbd24.

The slice and the pruner are signed off in both revisions. The top is not
signed off in either revision: its runs are `SIGNOFF OPEN`, with 28 checks
passed and the two drop rows of `ir` open as 'tool:' rows, so the block as a
whole is not signed off.

Base revision, 1.0 GHz:

- `plf_slice`: SIGNOFF PASS (run `plf_slice-route-5`, with its final ECO:
  leaf repeaters to the L flavour and the hold round). Setup +17.6 ps, hold
  +10.0 ps, port skew 33.2 ps, clock slew 35.7 ps.
- `plf_pruner`: SIGNOFF PASS (run `plf_pruner-route-7`, with its final ECO:
  the port skew round and the hold round). Setup +44.9 ps, hold +12.7 ps,
  port skew 35.7 ps, clock slew 27.1 ps at TT. Its clock tree centres
  each leaf buffer on its registers, puts repeaters on clock wires over
  60 um and moves outlying registers to a nearer leaf of their own clock.
- `plf` (the top, with the five partitions as hardened blocks): SIGNOFF
  OPEN (run `plf-eco-7`), not signed off. 28 checks pass, among them
  setup +14.6 ps, hold +3.5 ps, port skew 27.1 ps, clock slew 37.0 ps at
  TT, DRC, LVS and `levels`. `ir` is open on its two 'tool:' rows: sign-off
  reads a drop of 5.01% (VDD) and 7.89% (VSS) against 2.5%, with each
  partition pin shape's current on one node; the project's own check with
  the pins cut into 1.8 um pieces (`make check-ir-plf`) reads 1.30% and
  0.83% and stands in. The clock tree centres each leaf buffer on its
  registers and gives port registers leaves of at most 16 registers from
  an early enough tap, and hold is repaired to 15 ps at global route. Flat
  timing across the levels passes at both corners (setup +14.6 ps, hold
  +3.0 ps at FF), and the partitions' flip-flops are clocked within -2.0
  to +14.3 ps of the top's own on the mean at SS (`make clock-report`).

Second stepping, 1.04 GHz (961.5 ps), timing ECO rounds on the routed base
(`eco/vt_swap.tcl`, `make stepping2-LEVEL`, configurations
`signoff/LEVEL_stepping2.toml`):

- `plf_slice`: SIGNOFF PASS (run `plf_slice-stepping2-5`), 5 cells swapped
  (0.020%): 2 in the setup round and 3 in the flat-timing gain round
  (`eco/flat_gain.tcl`). Setup +7.2 ps, hold +10.0 ps.
- `plf_pruner`: SIGNOFF PASS (run `plf_pruner-stepping2-3`), no cell
  changed. Setup +6.4 ps, hold +12.7 ps, SLVT 0.74%.
- `plf`: SIGNOFF OPEN (run `plf-stepping2-8`), not signed off. 4 cells
  swapped (0.01%) in the setup round, setup -23.9 to +6.3 ps at 961.5 ps,
  hold +3.5 ps, SLVT 1.01%. 29 checks pass; `ir` is open on its two
  'tool:' rows, 5.13% and 8.07% by sign-off's model against 1.35% and
  0.86% by the own check (`make check-ir-stepping2`). Flat timing passes
  at both corners (setup +8.4 ps, hold +3.0 ps at FF).

Tag `base-1.0ghz-4` marks the layout of the present RTL (runs
`plf-route-14` and `plf-eco-7` with the partitions of runs
`plf_slice-route-5` and `plf_pruner-route-7`). Earlier tags mark layouts of
the RTL before the mends: `base-1.0ghz-3` (run `plf-eco-5`, whose sign-off
left open only the `ir` 'tool:' rows), `base-1.0ghz-2` (run `plf-eco-4`)
and `base-1.0ghz` (run `plf-eco-1`). `runs/signoff.csv` holds the last
recorded run of each level and stepping.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, base | 1.0 GHz at SS | setup: pruner +44.9 ps, slice +17.6 ps, top +14.6 ps; hold: pruner +12.7 ps, slice +10.0 ps, top +3.5 ps; flat: setup +14.6 ps, hold +3.0 ps | `plf_pruner-route-7`, `plf_slice-route-5`, `plf-eco-7` |
| Clock, second stepping | 1.04 GHz (961.5 ps) | setup: pruner +6.4 ps, slice +7.2 ps, top +6.3 ps; flat: setup +8.4 ps, hold +3.0 ps | `plf_pruner-stepping2-3`, `plf_slice-stepping2-5`, `plf-stepping2-8` |
| Port skew | 5% of the period (50 ps, 48.08 ps) | slice 33.2 ps, pruner 35.7 ps, top 27.1 ps (SS) | `plf_slice-route-5`, `plf_pruner-route-7`, `plf-eco-7` |
| Clock slew | 60 ps at TT | slice 35.7 ps, pruner 27.1 ps, top 37.0 ps | `plf_slice-route-5`, `plf_pruner-route-7`, `plf-eco-7` |
| ECO changes | at most 4% of instances per level | slice 5 (0.020%), pruner 0, top 4 (0.01%) | `plf_slice-stepping2-5`, `plf_pruner-stepping2-3`, `plf-stepping2-8` |
| Request rate (four slices) | 4.0 per cycle | 4.00 | bench `workload` |
| Lookup rate (four ports) | 4.0 per cycle | 4.00 | bench `workload` |
| Request path, north to south | 5 cycles | 5 cycles | bench `responses` |
| Fence decision to every partition | 4 cycles | 4 register stages in the RTL, not observed at the pins by the bench | |
| Slice cells (synthesis, 96 entries) | about 19,000 | 21,952 | `plf_slice-route-5` |
| Pruner cells (synthesis) | about 21,000 | 21,356 | `plf_pruner-route-7` |
| Top cells of its own (synthesis) | about 12,000 | 20,171 | `plf-route-14` |
| Utilization, slice and pruner | 54% and 48% | 51.3% and 32.3% | own check on the final databases (`plf_slice-route-5`, `plf_pruner-route-7`) |
| SLVT share | at most 28% (24% in the base) | base: 0.73% slice, 0.74% pruner, 1.01% top; stepping: 0.74% slice, 0.74% pruner, 1.01% top | own check |
| Static IR drop | 3% in all: 0.5% per partition, 2.5% top | 0.25% slice, 0.45% pruner; top 5.01% VDD and 7.89% VSS by sign-off's model, which puts each partition pin shape's current on one node ('tool:' rows), 1.30% and 0.83% by the own check with the pins cut | signoff `ir`, `make check-ir-plf` (`plf-eco-7`) |
| Channels | at most 12 um | 6.048 um between slices, 11.880 um under the row | own check on `plf-eco-7` |
| Outline | about 6:1 | 580.6 x 140.9 um, 4.1:1 | floorplan of the top |
| Coverage | 90% of lines and branches | 100% and 100% at every level | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 20 of 20, slice 30 and 19, pruner 29 and 18 (default draw) | signoff `mutants` |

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
| `make final-eco-plf` | the top's final ECO on its routed database (net names and threshold-voltage swaps, no new wire), to GDS; sign-off reads this variant |
| `make views-plf`, `make views-stepping2-plf` | the top's hand-off views of each revision (LEF, GDS, netlist, SPEF, a Liberty view a corner, constraints in the functional and shift modes) in `build/plf/views` and `build/plf/views-stepping2` |
| `make stepping2-LEVEL`, `make signoff-stepping2-LEVEL` | the second stepping's timing ECO round on a level's routed base (the base signed off first), and its sign-off at 961.5 ps |
| `make flat-timing-stepping2 check-slvt-stepping2 check-ir-stepping2` | the own checks on the second stepping |
| `make flat-gain-bad-inputs` | the flat-timing gain round seen to fail on bad gains files (after `make stepping2-plf_slice`) |
| `make signoff` | every level to GDS (the top through its final ECO), `signoff run` on each, both steppings, and the project's own checks; it takes hours and runs outside CI |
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
  unit with the four mends of commits 251c2ee and c7bbd24, the reference
  model and the fourteen-run testbench (all pass, both rates at 4.00, 100%
  of lines and branches at every level), and the four-state run.
- The slice and the pruner on the present RTL, each signed off in both
  revisions (runs `plf_slice-route-5`, `plf_slice-stepping2-5`,
  `plf_pruner-route-7`, `plf_pruner-stepping2-3`).
- Every sign-off check of the top except the two `ir` 'tool:' rows, in
  both revisions (runs `plf-eco-7`, `plf-stepping2-8`).
- The top's hand-off views of both revisions (`make views-plf`, `make
  views-stepping2-plf`, run from `make signoff`), written from the
  databases of runs `plf-eco-7` and `plf-stepping2-8`: LEF, GDS, netlist,
  SPEF, a Liberty view a corner (each in a session with only that corner
  loaded) and the functional and shift constraints, with clk at 1000 and
  961.5 ps in the functional files. Nothing has read them back in an
  integrator's tool.
- ECO inputs that served earlier layouts stay in `eco/retired/`, outside
  the build and CI, each with the commit at which it runs
  (`eco/retired/README.rst`): the final ECO's swaps of run `plf-eco-5`
  (commit 8a6479f), the trunk swaps of runs `plf-eco-5` and `plf-eco-6`
  (commit 8500486), and the pruner's clock pin metal ECO of run
  `plf_pruner-route-4` (commit ae927ba), which did not route. The present
  layout needs none of them: `flow/plf_eco/eco_swaps.txt` lists no swap.

Open, each with its reason (`signoff/pending` has the rows):

- The top's `ir` 'tool:' rows, in both revisions: sign-off's drop analysis
  puts each partition pin shape's current on one node, and each partition
  pin is an M6 strap across the whole partition. It reads 5.01% (VDD) and
  7.89% (VSS) against 2.5% on run `plf-eco-7`, and 5.13% and 8.07% on
  its stepping (run `plf-stepping2-8`). The
  project's own check spreads the current along the pins
  (`scripts/ir_spread.sh`) and reads 1.30% and 0.83% on run `plf-eco-7`
  (`make check-ir-plf`), and 1.35% and 0.86% on the stepping (`make
  check-ir-stepping2`). It stands in; the top is not signed off
  while the rows are open.
- The flat-timing gains of the slice's stepping
  (`eco/stepping2_gains_plf_slice.txt`) were set on an earlier layout;
  whether the present layout needs them was not checked apart.
- Scripts shared with the partitions (`flow/common/cts_scan_order.tcl`,
  `flow/common/cts_macro_clocks.tcl`, `eco/vt_swap.tcl`) order some lists
  of database objects by their handles' text, where the order decides only
  between equal choices; a hold round has been seen to break one tie
  another way. `flow/common/cts_scan_order.tcl` also sorts its serpentine
  keys as text.
- Utilization misses: slice 51.3% against 54% (run `plf_slice-route-5`),
  pruner 32.3% against 48% (run `plf_pruner-route-7`). A trial of the
  slice on a core 2.16 um lower routed clean at 53.1% and failed clock
  slew on 8 registers (run `plf_slice-route-4`); the pruner's 48% strip did
  not route (runs `plf_pruner-route-1` and `plf_pruner-route-3`).
- The outline is 4.1:1, not about 6:1, because the slice core for 96
  entries at 54% is 62 um tall and the pruner strip that routes is
  52.92 um tall.
- Sizes over the estimates: slice 21,952 cells at the smallest accepted
  table, top 20,171 against 12,000 (run `plf-route-14`, `signoff/pending`).
- Two mutants of the top's default draw survive, neither visible at the
  pins in a short run (`tb/README.rst`). The two-state bench cannot see the
  POISON index fault, because Verilator reads an out-of-range bit-select
  as 0; the four-state run carries that test.
