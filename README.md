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

The picture is the routed top of run `plf-route-6` (base layout), made by `make
picture-plf PLF_PICTURE_STAGE=6_final PLF_PICTURE_WIDTH=600 PLF_FINAL_VARIANT_plf=base`. The routed pruner of run `plf_pruner-route-2` is in
`doc/images/plf_pruner_6_final.png`.

## Status

The RTL is frozen (see `doc/plan.rst`, RTL freeze). Every level is routed to
GDS and has had a full `signoff run` in both modes (`func`, `shift`) at every
corner. Only `SIGNOFF PASS` from the `signoff` command is sign-off:

- `plf_pruner`: SIGNOFF PASS at 1.0 GHz (run `plf_pruner-route-2`).
- `plf_slice`: SIGNOFF PASS at 1.0 GHz (run `plf_slice-route-3`, the slice
  built again with a repeater halfway along each clock leaf that reached a
  register more than 60 um away; clock slew 43.0 ps against 60 ps).
- `plf` (the top, with the five partitions as hardened blocks): SIGNOFF FAIL
  (run `plf-route-6`, the top built again on the new slice with the lockup
  leaves, the common clock leaf repeaters and the SDC read again after the
  port registers move; sign-off judged the routed base layout, since the
  final ECO's reroute was stopped). Equivalence, LVS, setup at every
  corner, port skew, power and the rest pass; the input-port hold misses
  of run `plf-route-5` are gone. Open: `slack`, one scan path at -0.96 ps
  hold (FF); `clocks` and `electrical`, one lockup latch clocked across the
  channel (373.8 ps of clock slew); `routing`, one router marker; `ir`,
  4.99% VDD and 7.85% VSS by sign-off's model of the partitions' current,
  0.78% by the project's own check that stands in (a 'tool:' row).

So the unit is not signed off. The figures below are from the runs named,
and `runs/signoff.csv` holds the last recorded run of each level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | setup: pruner +52.2 ps, slice +24.6 ps, top +17.1 ps (by the partitions' views) and -3.0 ps flat (one input into a slice's clock gate enable); hold: pruner +2.3 ps, slice +4.9 ps, top -0.96 ps at FF on one scan path (-1.0 ps flat) | `plf_pruner-route-2`, `plf_slice-route-3`, `plf-route-6`; flat: `trial-0.9615-4` |
| Request rate (four slices) | 4.0 per cycle | 4.00 | bench `workload` |
| Lookup rate (four ports) | 4.0 per cycle | 4.00 | bench `workload` |
| Request path, north to south | 5 cycles | 5 cycles | bench `responses` |
| Fence decision to every partition | 4 cycles | 4 register stages in the RTL, not observed at the pins by the bench | |
| Slice cells (synthesis, 96 entries) | about 19,000 | 21,922 | `plf_slice-place-2` |
| Pruner cells (synthesis) | about 21,000 | 21,133 | `plf_pruner-route-2` |
| Top cells of its own (synthesis) | about 12,000 | 20,132 | `plf-place-1` |
| Utilization, slice and pruner | 54% and 48% | 51.4% and 31.1% | own check on the final databases (`plf_slice-route-3`, `plf_pruner-route-2`) |
| Channels | at most 12 um | 6.048 um between slices, 11.880 um under the row | own check on `plf-route-6` |
| SLVT share | at most 28% (24% in the base) | 0.69% slice, 0.81% pruner, 1.03% top | own check on the final databases (`plf_slice-route-3`, `plf_pruner-route-2`, `plf-route-6`) |
| Static IR drop | 3% in all: 0.5% per partition, 2.5% top | 0.25% slice, 0.45% pruner; top 4.99% VDD and 7.85% VSS by sign-off, whose model puts each partition pin shape's current on one node, and 0.78% and 0.78% by the own check with the partitions' current spread along their pins (`plf-route-6`) | signoff `ir`; `make check-ir-plf` |
| Outline | about 6:1 | 580.6 x 140.9 um, 4.1:1 | `plf-route-4` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (default draw) | signoff `mutants` |
| Trial timing at 0.9615 ns | count failing endpoints | alone: slice 1 (-13.9 ps), pruner 0 (+23.5 ps); flat: 6 in all (-26.1 ps), top's own logic 0 | `trial-0.9615-4` |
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
| `make final-eco-plf` | the top's final ECO on its routed database (net names and threshold-voltage swaps, no new wire), to GDS; sign-off reads this variant |
| `make signoff` | every level to GDS (the top through its final ECO), `signoff run` on each, and the project's own checks; it takes hours and runs outside CI |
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
  rates at 4.00, 100% of lines and branches at every level). The bench now
  requires ERROR on every unmapped word, as the specification does.
- The pruner, signed off at 1.0 GHz on its 52.92 um strip, and the slice,
  signed off at 1.0 GHz (run `plf_slice-route-3`).
- Every level routed to GDS with a full `signoff run` in both modes: the
  partitions on their layouts of runs `plf_slice-route-3` and
  `plf_pruner-route-2`, the top on run `plf-route-6` (equivalence, LVS,
  setup at every corner, port skew, DRC by the deck and power pass).
- The project's own checks on the layouts of runs `plf_slice-route-3`,
  `plf_pruner-route-2` and `plf-route-6` (`runs/trial-0.9615-4.rst`): the
  scan shift simulations (every chain of the routed slice and pruner, and
  the top's nine chains through the routed partitions), the four-state
  simulation of the RTL and of its elaboration, the trial timing at 0.9615
  ns, the clock arrival report, the channel and SLVT checks, and the spread
  drop check (0.78% on each net, which stands in for sign-off's `ir` at the
  top). Flat timing and utilization ran and fail (below). Each check was
  seen to fail on a bad input (`tests/cases/`).
- RTL freeze.

Open, each with its reason (`signoff/pending` has the rows):

- Top `ir`: with each partition counted at the power of its own run (4 x
  30.9 mW slices, 74.5 mW pruner), sign-off's static drop is 4.99% on VDD
  (34.9 mV) and 7.85% on VSS (55.0 mV) against 2.5% (runs `plf-route-5`
  and `plf-route-6`), worst at the pruner's node at (353.8, 31.1) um. The
  analysis puts each of a partition's supply pin shapes, with its share of
  the partition's current, on one node. That is the analysis's model, not
  the layout: each partition's pins are M6 straps across the whole
  partition, which its cells draw on all along, and the top reaches them
  through vias at every M7 strap. The project's own check (`make
  check-ir-plf`, `scripts/ir_spread.sh`) runs the same static analysis
  (OpenROAD psm, sign-off's resistances, bump map and powers) on the top's
  layout with each partition's supply pins cut into 1.8 um pieces, so that
  its current enters along the straps. With the pins whole it gives
  sign-off's figures (4.99% and 7.84%, run `plf-route-5`); with them cut it
  reads 0.78% on VDD and on VSS (5.4 mV, run `plf-route-6`), under the 2.5%
  limit. It stands in for sign-off's `ir` at the top, whose rows in
  `signoff/pending` give the reason as 'tool:'. It was seen to fail on its
  three bad inputs (`tests/cases/ir_spread_bad_inputs.sh`: pins whole, no
  power file, no partition powers). An earlier version read the cells'
  Liberty views, and the analysis then read 342 mV on the same layout; it
  now reads none, as sign-off's analysis does.
- Top `clocks` and `electrical`: one scan lockup latch, `scan_lockup_7_7`,
  has 373.8 ps of clock slew (60 ps allowed, 380.8 ps against Liberty's
  320 ps, run `plf-route-6`), and one more pin is over 60 ps. The latch
  drives the pruner's scan input through a buffer, so the tree preparation
  left it where it was, and the clock repair clocked it from the pruner's
  lockup leaf across the channel. `flow/plf/cts_repair.tcl` now moves every
  such latch beside its leaf (commit fa68f25); the top has not been built
  with it.
- Top `slack`: one hold miss of -0.96 ps at the fast corner, on the top's
  scan path `u_sequencer.undrained[30]` to `undrained[47]` (both modes).
  The hold misses at input ports of run `plf-route-5` (-24.4 ps, 96
  endpoints) are gone.
- Top `routing`: one M3 spacing marker beside the grid's via stack (`VSS`
  and `net6651`, a scan enable net, at (46.05, 6.46) um) that the detailed
  router left after 51 passes; run `plf-route-5` left one of the same kind
  at (45.84, 10.24) um. The final ECO's reroute of the net found 268 and
  263 markers in its first two passes over the filled layout and was
  stopped, so sign-off judged the base layout. Why the router finds
  hundreds of markers there when one net is routed again is not known; the
  filler cells that the layout holds after routing are the first suspect.
- Flat timing (`trial-0.9615-4`) fails at 1.0 GHz by -3.0 ps on one setup
  endpoint, the top's input `xb1_req_ready` into the enable of a clock gate
  in `u_slice1`, and by -1.0 ps on the hold miss above. At 0.9615 ns the
  slice alone now misses by 13.9 ps (1 endpoint) and 6 endpoints fail
  flat.
- The slice's margins after its clock leaf repeaters (run
  `plf_slice-route-3`): setup +24.6 ps (+48.5 ps before), and port skew
  49.0 ps against 50 ps at the slow corner, because a port register of the
  response stage is clocked one repeater later than the rest.
- Utilization misses: slice 51.4% against 54% (run `plf_slice-route-3`),
  pruner 31.1% against 48%. The pruner's 48% strip did not route, with the
  present crossbar or with a narrower one (runs `plf_pruner-route-1` and
  `plf_pruner-route-3`).
- The outline is 4.1:1, not about 6:1, because the slice core for 96 entries
  at 54% is 62 um tall and the pruner strip that routes is 52.92 um tall.
- Sizes over the estimates: slice 21,922 cells at the smallest accepted
  table, top 20,132 against 12,000 (`signoff/pending`).
- Two mutants of the default draw survive, and three of the draw with
  `--seed 3`, each unreachable from the pins, too long for a short run, or
  visible only as an order that the specification leaves free
  (`tb/README.rst`).
- `flow/common/cts_scan_order.tcl` sorts its
  serpentine keys as text, so its order is not the serpentine that its
  comment describes; it is left until the partitions are rebuilt.
