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

The picture is the routed top of run `plf-route-11` (its final ECO, run `plf-eco-5`, changed only cell flavours), made by `make
picture-plf PLF_PICTURE_STAGE=6_final PLF_PICTURE_WIDTH=600`. The routed pruner of run `plf_pruner-route-2` is in
`doc/images/plf_pruner_6_final.png`.

## Status

The RTL is frozen (see `doc/plan.rst`, RTL freeze). Every level is routed to
GDS and has had a full `signoff run` in both modes (`func`, `shift`) at every
corner, in both revisions. Only `SIGNOFF PASS` from the `signoff` command is
sign-off. The figures come from the runs named, and each run's record gives
its commit.

Base revision, 1.0 GHz:

- `plf_pruner`: SIGNOFF PASS (run `plf_pruner-route-2`).
- `plf_slice`: SIGNOFF PASS (run `plf_slice-eco-4`: the routed slice with
  its clock leaf repeaters swapped to the L flavour and a hold round that
  takes every endpoint to 10 ps at the fast corner, hold +10.1 ps).
- `plf` (the top, with the five partitions as hardened blocks): SIGNOFF
  OPEN on `ir` alone (run `plf-eco-5`, `runs/plf-eco-5.rst`, the final ECO
  of run `plf-route-11`, flow of commit 8a6479f), on its two 'tool:' rows:
  sign-off's drop analysis puts each partition pin shape's current on one
  node and reads 4.99% (VDD) and 7.85% (VSS) against 2.5%; the project's
  own check with the partitions' current spread along their pins reads
  0.75% and 0.66% and stands in. Every other check passes: setup +19.5 ps
  at a scan lockup latch, hold +2.5 ps, port skew 35.1, 29.9 and 29.5 ps
  (SS, TT, FF) against 50 ps.

Second stepping, 1.04 GHz (961.5 ps), timing ECO rounds on the routed base
(`eco/vt_swap.tcl`, `make stepping2-LEVEL`, configurations
`signoff/LEVEL_stepping2.toml`):

- `plf_pruner`: SIGNOFF PASS with no cell changed (run `plf_pruner-stepping2-1`;
  sign-off repeated on this build with the same figures).
- `plf_slice`: SIGNOFF PASS (run `plf_slice-stepping2-4`), 5 cells swapped
  (0.020%): the 2 of the setup round, and 3 of the flat-timing gain round
  (`eco/flat_gain.tcl`), which speeds up the two clock gate enables that
  the flat timing across the levels had failed. Setup +16.6 ps, hold
  +10.1 ps, port skew 35.5 ps against 48.08 ps.
- `plf`: SIGNOFF OPEN on `ir` alone, on its own two 'tool:' rows (run
  `plf-stepping2-6` on the base of run `plf-eco-5` and the slice views of
  run `plf_slice-stepping2-4`), no cell changed. Setup +0.2 ps at the scan
  lockup latch, hold +2.5 ps, port skew 35.1 ps (SS) against 48.08 ps.
  The project's flat timing across the levels passes (hold +1.8 ps at
  FF).

So the partitions are signed off in both revisions, and the top is open in
both on the `ir` rows alone, whose reason is the analysis's model of a
hardened partition's supply pins. The base of run `plf-eco-5` is tagged
`base-1.0ghz-3` as the rollback point, with that row open. `base-1.0ghz-2`
marks run `plf-eco-4`, which differs from it only in the flavour of cells
of the final ECO, and `base-1.0ghz` the earlier base of run `plf-eco-1`.
`runs/signoff.csv` holds the last recorded run of each level and stepping.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, base | 1.0 GHz at SS | setup: pruner +52.2 ps, slice +24.6 ps, top +19.5 ps; hold: pruner +2.3 ps, slice +10.1 ps, top +2.5 ps (FF); flat: setup +25.1 ps, hold +1.8 ps | `plf_pruner-route-2`, `plf_slice-eco-4`, `plf-eco-5` |
| Clock, second stepping | 1.04 GHz (961.5 ps) | setup: pruner +23.5 ps, slice +16.6 ps, top +0.2 ps (the lockup latch); flat: setup +5.8 ps, hold +1.8 ps; hold as in the base | `plf_pruner-stepping2-1`, `plf_slice-stepping2-4`, `plf-stepping2-6` |
| Port skew, top | 5% of the period (50 ps, 48.08 ps) | 35.1, 29.9 and 29.5 ps (SS, TT, FF) | `plf-eco-5`, `plf-stepping2-6` |
| ECO changes | at most 4% of instances per level | slice 5 (0.020%), pruner 0, top 0 | `plf_slice-stepping2-4`, `plf_pruner-stepping2-1`, `plf-stepping2-6` |
| Request rate (four slices) | 4.0 per cycle | 4.00 | bench `workload` |
| Lookup rate (four ports) | 4.0 per cycle | 4.00 | bench `workload` |
| Request path, north to south | 5 cycles | 5 cycles | bench `responses` |
| Fence decision to every partition | 4 cycles | 4 register stages in the RTL, not observed at the pins by the bench | |
| Slice cells (synthesis, 96 entries) | about 19,000 | 21,922 | `plf_slice-place-2` |
| Pruner cells (synthesis) | about 21,000 | 21,133 | `plf_pruner-route-2` |
| Top cells of its own (synthesis) | about 12,000 | 20,127 | `plf-route-7` |
| Utilization, slice and pruner | 54% and 48% | 51.4% and 31.1% | own check on the final databases (`plf_slice-route-3`, `plf_pruner-route-2`) |
| Channels | at most 12 um | 6.048 um between slices, 11.880 um under the row | own check on `plf-eco-5` |
| SLVT share | at most 28% (24% in the base) | base: 0.69% slice, 0.81% pruner, 1.11% top (`plf_slice-eco-4`, `plf_pruner-route-2`, `plf-eco-5`); stepping: 0.69% slice, 0.81% pruner, 1.11% top (`*-stepping2-*`) | own check |
| Static IR drop | 3% in all: 0.5% per partition, 2.5% top | 0.25% slice, 0.45% pruner; top 4.99% VDD and 7.85% VSS by sign-off, whose model puts each partition pin shape's current on one node, and 0.75% and 0.66% by the own check (`plf-eco-5`; stepping 0.78% and 0.68%, `plf-stepping2-6`) | signoff `ir`; `make check-ir-plf` |
| Outline | about 6:1 | 580.6 x 140.9 um, 4.1:1 | `plf-route-4` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (default draw) | signoff `mutants` |
| Trial timing of the base at 0.9615 ns | count failing endpoints | alone: slice 1 (-13.9 ps), pruner 0; flat: 4 (-8.9 ps), one in each slice, the slice's own failing path; none in the top's own logic (+5.8 ps) or across a partition's edge | `trial-0.9615-9` (`plf-eco-4`, `plf-eco-5`) |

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
  unit, the reference model and the twelve-run testbench (all pass, both
  rates at 4.00, 100% of lines and branches at every level).
- The pruner and the slice, signed off at 1.0 GHz and in the second
  stepping at 961.5 ps.
- The top routed clean (runs `plf-route-7`, `plf-route-9` to
  `plf-route-11`): every lockup latch beside its lockup leaf (no clock pin
  over 60 ps), no router marker, hold met at every corner, and every
  sign-off check passing but `ir` ('tool:' rows), in the base (run
  `plf-eco-5`) and in the second stepping (run `plf-stepping2-6`).
- The top's clock tree holds its register tree behind a delay buffer, so
  that the slices are no longer clocked 35 to 45 ps after the top's
  registers (run `plf-route-11`). The flow's hold repair at the clock tree
  stage inserted 812 buffers instead of 2,443, the cell area fell from
  3,530 to 3,448 um2, and the top's worst setup rose from 0.0 ps (a
  borrowing latch) to +19.5 ps.
- The routed partitions' clocks meet the top's registers: the final ECO
  gives eight trunk buffers (the west branch, the western slices' leaves,
  and the pruner's branch, leaf and delay buffers) the SL flavour, with no
  new wire (run `plf-eco-5`). Timed flat at SS, slices 0 and 1 moved from
  19 ps after the top's registers to 1 ps, and the pruner from 31 to
  12 ps (FF: 17 to 11 ps, and 10 to 5 ps). The flat hold at FF into the
  western slices' request headers rose from +1.1 to +5.9 ps, and the
  hold round of the final ECO swapped 97 cells instead of 129.
- A detailed route repeats exactly: run `plf-route-12` routed the top again
  from run `plf-route-11`'s clock tree database on 12 threads, with the same
  violation count in every pass and the same final DEF and netlist.
- The top's port skew: 35.1, 29.9 and 29.5 ps (SS, TT, FF), inside the
  second stepping's 48.08 ps, with the clock tree repair balancing the port
  registers against all registers' mean and one swap of the final ECO's
  port skew round (`eco/port_skew.tcl`).
- The second stepping at every level, with its own sign-off configuration,
  `[frozen]` table (ports, logic, clock tree, placement, pins, every
  routing layer), goals (period, at most 4% of cells changed) and per-round
  records of the cells changed and the SLVT share.
- The project's own checks on the rebuilt top: flat timing on runs
  `plf-eco-5` and `plf-stepping2-6` (both corners, both modes, all
  passing), SLVT and spread drop on both, and channels, the shift
  simulation, the clock report and trial timing on run `plf-eco-5` (runs
  `plf-eco-5`, `plf-stepping2-6`, `trial-0.9615-9`).
  Each check was seen to fail on a bad input (`tests/cases/`). The flat
  check counts the top's port budgets as sign-off does, from the mean of
  the top's own registers: it leaves the partitions' registers out of the
  list that the constraints' helper (`/opt/signoff/sdc.tcl`) averages, and
  fails if the constraints do not count with that helper. Counted so, a
  crossbar input whose port registers sit inside a slice (clocked 35 to
  45 ps later) has that much more setup time and that much less hold time
  than the earlier count from every register's mean gave it.
- RTL freeze.
- The base of run `plf-eco-5` is tagged `base-1.0ghz-3` as the rollback
  point, with the top's `ir` rows open (`base-1.0ghz-2` marks run
  `plf-eco-4`). The older tag `base-1.0ghz`
  (commit 82ba5db) marks the layout of run `plf-eco-1`, which the flow of
  that commit does not remake exactly.

Open, each with its reason (`signoff/pending` has the rows):

- Top `ir` in both revisions: sign-off's static drop is 4.99% on VDD and
  7.85% on VSS against 2.5% (5.11% and 8.03% in the stepping), worst at
  the pruner's node at (353.8, 31.1) um. The analysis puts each of a
  partition's supply pin shapes, with its share of the partition's current,
  on one node. Each partition's pins are M6 straps across the whole
  partition, which its cells draw on all along, and the top reaches them
  through vias at every M7 strap. The project's own check (`make
  check-ir-plf`, `make check-ir-stepping2`, `scripts/ir_spread.sh`) runs
  the same static analysis (OpenROAD psm, sign-off's resistances, bump map
  and powers) with each partition's supply pins cut into 1.8 um pieces. With
  the pins whole it gives sign-off's figures (4.99% and 7.84%); with them
  cut it reads 0.75% and 0.66% (0.78% and 0.68% in the stepping, runs
  `plf-eco-5` and `plf-stepping2-6`). It stands in for sign-off's `ir`
  at the top, whose rows give the reason as 'tool:'.
  Runs of `ir` alone with signoff 1.6d gave the same figures again, the
  last on the layouts of runs `plf-eco-4` and `plf-stepping2-5`.
- The flat-timing gains of the second stepping are fixed figures: the
  gain round (`eco/flat_gain.tcl`) raises the two slice clock gate enables
  that the flat timing of run `plf-stepping2-2` failed (-19.2 ps at
  `u_slice1`'s egress skid gate, -3.7 ps at `u_slice3`'s response gate)
  by their miss plus 5 ps, listed in `eco/stepping2_gains_plf_slice.txt`.
  Neither level's own round sees such a path: the slice times it against
  its port budget, which allows 45 ps for the top's buffering where the top
  of run `plf-stepping2-2` took 131 ps (79 ps of it hold buffers, for the 149 ps
  of hold that the slice's view asked at the pin), and the top times it through the slice's
  view, whose setup on the pin is a single value written with no driving
  cell (31.5 ps optimistic on the worst path). The gains were set when the
  flat check counted the budgets from the mean of every register, the
  partitions' included, which lay about 33 to 40 ps after the top's own
  registers' mean that sign-off and now the flat check count from; so they
  are larger than the present check asks. A change that moves another path
  across a partition's edge needs the flat timing again and, if it fails,
  a new line in the gains file.
- Hold at the top is thin: +2.5 ps at FF in sign-off in both revisions
  (`u_liveness.count[109]` to `u_liveness.timeout_flag[6]`), and +1.8 ps
  in the flat timing, from `u_slice2` into `u_spine.drain_peer_capture[17]`
  (slice 2's view reads such paths 5 to 10 ps better than the flat
  timing). Both are after the specification's 8 ps of hold uncertainty.
  The final ECO's hold round works in the flow mode, whose inputs arrive
  10 ps early, and leaves 17 endpoints under zero there, down to -7.1 ps.
- The clock tree repair balances the partitions on placement parasitics,
  and the routed balance rests on the final ECO's listed trunk swaps,
  which were chosen for this layout. Slices 0 and 1 are still 11 ps
  after the top's registers at FF, and the pruner 12 ps at SS (run
  `plf-eco-5`). A new layout needs the swaps chosen again, or a balance
  on global-route parasitics in the clock tree repair.
- The top's scripts order lists of database objects by name since commit
  0a23492 (`flow/plf/object_order.tcl`), three builds gave the same
  database through the clock tree, and run `plf-route-12` gave the same
  routed layout as run `plf-route-11`.
- Scripts shared with the partitions (`flow/common/cts_scan_order.tcl`,
  `flow/common/cts_macro_clocks.tcl`, `eco/vt_swap.tcl`) still order some
  lists of database objects by their handles' text, where the order decides
  only between equal choices. This shows in the final ECO's hold round:
  run `plf-route-12`'s round differed from run `plf-eco-4`'s in one of 129
  swaps, with the same worst slacks, so `make final-eco-plf` may not remake
  run `plf-eco-5` cell for cell. They are left until the partitions are
  rebuilt, since a change to them remakes the partitions and, through their
  views, the top.
- Utilization misses: slice 51.4% against 54% (run `plf_slice-route-3`),
  pruner 31.1% against 48%. A trial of the slice on a core 2.16 um lower
  (die 140.4 x 66.42 um) routed clean at 53.1%, within the target, with
  setup +17.2 ps at the flow's final report (run `plf_slice-route-4`).
  Its sign-off failed the clock slew limit on 8 registers (65.3 ps against
  60 ps at TT) and, as expected with a new outline, the recorded areas.
  It is not adopted, and no top was built on it. The pruner's 48% strip did not route, with the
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
