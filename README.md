# Stream load unit

The stream load unit (`slu`) of a stream-processor inference accelerator fetches streams of records from memory
over a 512-bit AXI4 read port and writes them into four stream register file lanes, one for each ALU cluster. A
lane holds two halves: the kernel reads one half through a 256-bit port while the unit fills the other, and a
swap handshake passes the halves over. The unit is built in ASAP7 for 1.35 GHz as three hardened levels: the lane
partition `slu_lane` (four instances), the gather partition `slu_gather` and the top `slu`, with 41 SRAM macros.

![Routed top level](runs/slu_routed.png)

The [specification](doc/spec.rst) describes the design, the [interface](doc/interface.rst) its ports and
registers, and the [design review](doc/design_review.rst) the review of the design and of the late change. The
guide to integrating the unit and its views (`make handoff`) is [Chip integration](doc/integration.rst).

## Release 1.0

Release 1.0 holds two revisions of the unit, built from one tree.

- The base revision, in which kernel reads lose every bank collision to the staging head. Its RTL is frozen
  ([specification](doc/spec.rst), section RTL freeze), with two later changes: one lets the lane fill at full
  rate at every staging depth, and one holds `m_axi_arvalid` low whenever `rst_core_n` is low.
- The ECO revision, the late change, in which a kernel read wins a collision unless the bank's staging is within
  two words of full or the bank has refused a write four cycles running. It is the base RTL with the patches in
  `eco/`, made by a scripted stage on the base lane's routed database (`make eco`). The gather partition and the
  top stay as built, and the ECO top is the base top with the ECO lane's views.

**The base revision is not signed off.** The lane's run stays open on its mutant score, and the top's check of
its partitions' runs with it. **The ECO revision is not signed off either.** Its lane and gather partition pass
the whole sign-off, but its top misses setup by 6.7 ps on the kernel inputs into the lanes, whose setup arcs
are about 30 ps longer in the changed lane than in the base lane. **The tops of the final layout have no whole
run yet**: their runs on it cover the timing, constraint and layout checks, some of the rest passed on the layout
before it, and the tops' mutants, IR drop, DRC and faults ran on neither. Their slack check failed in scan shift
on the reset gate's bound, which is fixed and not run again. **The gather partition's own clock-path slew check
fails** at SS on two pins by 1.4 ps. The open items are listed under Open below and in
[signoff/pending](signoff/pending).

## Status

Every level was laid out again for two faults: `m_axi_arvalid` stayed high for up to four edges after
`rst_core_n` fell, and `scan_en` was timed in no mode (run record [ARVALID in reset and the scan enable in scan
shift](runs/reset_scan_enable.rst)). The final layouts are the lane and the gather partition of run `finish-25`,
the top of run `finish-27` and the ECO lane of stage `eco-9`. The partitions' figures below are from their whole
sign-off runs with `--record`, four side by side on the design of `209fe7f`. The tops' figures are from runs on
`finish-27` at `924e6f5` that had passed or judged ten checks (lock, design, structure, placement, grid, crossings,
slack, electrical, corners and parasitics) when this README was written; their routing, sdc, constrained,
exceptions, clocks, levels and goals checks had not ended, and sdc, constrained and exceptions passed on the final
constraints in CI's early check of the top at `c0edd01`. The tops' whole runs on
`finish-26` at `9aa2422` were stopped after 21 checks each, when the early checks in CI found that the reset
gate's path needed a bound of its own, which `a78d32c` gives and `finish-27` is laid out with. On `finish-26`
both passed LVS, bench, coverage, equivalence and the RTL check, the base top power and the ECO top gate-level
simulation, and mutants, IR drop, DRC and the faults ran on neither layout. The own checks are those of `make
check-targets`, `make scan-shift`, `make xprop`, `make clock-slew` and the late change's, on the same layouts. From `924e6f5` to the
commit of this README only documents, run records and the pending list changed. No release run (`make release`) was made on
these layouts. The run record [Sign-off of the final layouts](runs/signoff_final.rst) gives the verdicts and
report lines of the layouts before them, and [runs/signoff.csv](runs/signoff.csv) the recorded figures. Figures at the SRAM macros rest on the kit's
typical-only models, so their timing and power are estimates.

| Target | Specification | Lane | Gather | Top | ECO gather | ECO lane | ECO top |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Setup at SS, func | clk_core 740.7 ps, 22 ps uncertainty, 5% OCV | +35.8 ps | +27.9 ps | +4.0 ps | +27.9 ps | +9.3 ps | -6.7 ps |
| Hold at FF | 8 ps uncertainty | +2.9 ps | +3.6 ps | +3.9 ps | +3.6 ps | +1.9 ps | +3.9 ps |
| Clock-pin slew at TT | at most 60 ps | 26.8 ps | 31.0 ps | clocks check not finished | 31.0 ps | 29.6 ps | clocks check not finished |
| Port skew | at most 37 ps | 10.1 ps | 19.5 ps | clocks check not finished | 19.5 ps | 13.2 ps | clocks check not finished |
| Static IR drop, worst rail | 1.0% partition, 1.5% top | 0.50% | 0.50% | not run | 0.50% | 0.51% | not run |
| Power, workload | - | 49.7 mW | 88.6 mW | not run | 88.7 mW | 50.4 mW | not run |
| Router and DRC violations | none beyond a stock block's | 0 and 0 | 0 and 0 | 0 router violations in the flow, DRC not run | 0 and 0 | 0 and 0 | as the top |
| Line and branch coverage | 90% | 99.0% / 100.0% | 100.0% / 99.5% | 99.8% / 99.8% (CI at `924e6f5`) | 100.0% / 99.5% | 100.0% / 100.0% | passed on `finish-26`, no figure kept |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 18 / 18 | 26 / 17 | 28 / 14 (CI at `924e6f5`) | 26 / 17 | 29 / 20 | not run |
| Cells added or moved by the change | at most 300 | - | - | - | 0 | 298 | - |
| Placed cells | about 265,000 in all | 29,366 (x4) | 27,092 | 89,767 (234,323 in all) | 27,092 | 29,572 (x4) | 89,767 (235,147 in all) |
| Strided fill rate | one 512-bit beat per cycle | 1.00 beats per cycle | 1.00 | 1.00 (CI at `924e6f5`) | 1.00 | 1.00 | bench passed on `finish-26`, no figure kept |
| Indexed gather request rate | one request per cycle | 1.00 requests per cycle | 1.00 | 1.00 (CI) | 1.00 | 1.00 | as above |
| Kernel read rate | one 256-bit read per lane per cycle | 1.00 reads per lane per cycle | 1.00 | 1.00 (CI) | 1.00 | 1.00 | as above |
| Lane read latency | at most 4 cycles | 4 cycles, no figure recorded | 4 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| SLVT share | at most 28% of cells | 0.51% | 3.66% | 7.34% (3.49% over all levels) | 3.66% | 0.79% | 7.34% (3.49% over all levels), the base top's cells |
| Utilization before the clock tree and repair | lane 62%, gather 64% | 62.20% | 63.85% | - | 63.85% | 62.15% | - |
| Channels between partitions | at most 10 um | - | - | 9.822 um, widest of 5 | - | - | 9.822 um, widest of 5, the base top's floorplan |
| Layout | - | `finish-25` | `finish-25` | `finish-27` | `finish-25` | `eco-9` | `finish-27` with `eco-9` |
| Whole run (partitions `209fe7f`; tops ten checks at `924e6f5`) | SIGNOFF PASS | OPEN | PASS | FAIL, on the reset gate's bound in scan shift alone, fixed in `5953862` and not run again | PASS | PASS | FAIL, on setup, and on the same bound in scan shift |
| Release run | SIGNOFF PASS | not run | not run | not run | not run | not run | not run |

The three rates are the bench figures of the partitions' whole runs and of the base top's bench in CI
(`bench_strided_beats_per_cycle`, `bench_gather_requests_per_cycle` and `bench_kernel_reads_per_cycle` in each
`report.json`, and in [runs/signoff.csv](runs/signoff.csv) for the whole runs). Every level runs the unit's testbench, so each level gives the unit's rates.
The bench's colliding reads are random. Under reads that collide in every cycle the late change's workload run
fails when a lane takes fewer than 1.99 words per cycle, and its lanes take 1.9948 to 2.0000 (RTL of the late
change, unchanged since `db8e0f9`). The read latency is not recorded as a figure. The testbench fails any kernel
response that does not come exactly four cycles after its read was accepted, and every bench run passed, on the
RTL and in the gate-level check on the synthesized and final netlists of each partition's whole run and of the
ECO top's run on `finish-26`. The SLVT share,
utilization and channels come from the own target checks (`make check-targets` and `make check-targets-eco`).
The late change's gather partition and top keep the base layouts, so their figures are the base ones. Its gather
partition's power and bench figures differ from the base partition's because its bench runs the changed lanes.

The project's own checks, on the whole runs' layouts and parasitics:

| Check | Base revision | ECO revision |
|---|---|---|
| Targets (utilization, channels, pin edges, M6 third, SLVT share, grant rooms) | pass at every level, SLVT 3.49% over all levels | pass on the changed lane, SLVT 0.79%, utilization 62.15% |
| Cell budget of the change (300 added or moved a lane) | - | pass, 294 added, 4 moved, 26 resized in place |
| Clock-path slew at SS, TT and FF, both modes (50 ps) | lane pass, 43.5 ps at SS; **gather fails, 51.4 ps at SS on two pins**; top not run on `finish-27` | pass: ECO lane 43.5 ps at SS |
| Scan shift through every chain, on the final netlists | pass at every level, 48 of 48 chains at the top | pass, the ECO lane's 8 chains with its new flops |
| Four-state reset check, on RTL, synthesized and final netlists | pass at every level | pass, changed lane and top |
| Equivalence of the routed netlist with the RTL | proved in CI at every level | the ECO lane proved equivalent to the patched RTL (128 s) |
| Clock report, static IR drop summed over the levels, flat timing across the hierarchy | not run on these layouts, since they read the tops' whole runs | not run on these layouts |

## What is closed and what is open

Closed:

- `m_axi_arvalid` is low at every `clk_core` edge at which `rst_core_n` is low. The top gates the port with the
  pin, and the reset test resets the core while a read waits for ARREADY; that test failed at four edges on the
  RTL before the gate. The gate's path is timed as a path of the AXI port, and the gather partition gives its
  ARVALID output 580 ps of budget for it ([ARVALID in reset and the scan enable in scan
  shift](runs/reset_scan_enable.rst)).
- `scan_en` is timed in scan shift at every level, from 0 to 4 ns and at the top against both clocks: setup and
  hold at every SE pin, clock-gate test enable and macro enable gate. The layout stages repair the scan enable's
  hold, and the partitions' timing views carry setup and hold arcs on `scan_en`. Functional mode keeps it at 0.
- The lane fills at two words per cycle at every `STAGE_DEPTH` from 4 to 31 (run record
  [Fill rate at every staging depth](runs/stage_depth.rst)), and CI runs the bench at depth 4 as well.
- Electrical checks pass at every level of both revisions, all corners and both modes. The top's clock is a
  designed trunk to the partitions ([The top's clock plan](runs/top_clock_plan.rst)).
- The top's static IR drop, with each partition at its own run's power, is within its share in both revisions
  ([specification](doc/spec.rst), section Power grid, and run record
  [Power grid of the top](runs/top_power_grid.rst)).
- The top's route stage repairs its routed wires in up to four rounds, removing buffers first, since hold
  buffers placed on the global routes' estimates had taken 38 AXI outputs 26.9 ps past setup (`finish-25`).
- The late change fills at two words per cycle while kernel reads collide in every cycle, at every depth measured
  (4, 5, 16 and 31). A review of the change found no overflow in 1,680 lane-only runs, and a proof of the bank
  alone holds at depths 4, 5, 7 and 10 ([Fill rate of the late change under colliding
  reads](runs/eco_fill_rate.rst), and [design review](doc/design_review.rst), section Review of the fill-rate fix).
- The ECO lane and the ECO gather partition pass the whole sign-off. The ECO stage keeps within 298 of its 300
  cells on the new base lane, with its patch logic mapped for a 550 ps period as well as for area, and the late
  change's own checks pass on its layouts (targets, cell budget, clock-path slew, four-state check, scan shift and equivalence; the clock report, IR sum and flat timing read the top's whole run and were not run).
- The gather partition passes the whole sign-off. The committed views of the partitions and of the changed lane
  equal the rebuilt ones.
- The late change is specified, reviewed ([design review](doc/design_review.rst), section Review of the late
  change), patched, tested in both shapes at depths 4 and 31, and made by a scripted stage on the base lane. Its
  known limits are measured at depths 4, 5, 16 and 31 ([specification](doc/spec.rst), section Known limits).
  Kernel stall cycles under colliding reads: 3068 in the base revision, 215 in the ECO revision (workload run).
- The four-state reset check and the scan shift run on the final routed netlists of both revisions, and the scan
  shift proves the chain list against the netlist's own chains and the specification's counts before it shifts.
- CI runs the coverage check at every level and fails on an unrouted net or a missing router report as well.
  A fresh clone passed `.ci/run` in 31 min 54 s at commit `c0edd01`, with the tops' sign-off runs beside it
  (run record [CI time](runs/ci_time.rst) describes how its steps share the cores).

Open, each listed in [signoff/pending](signoff/pending) where a check sees it:

- The lane's mutant score: 18 of 30 against 26 (control logic 18 of 20 passes). Every survivor needs a staged
  word, a waiting head or a staging depth below 8, which no legal input gives in the base revision at depth 31.
  A monitor over every run, resets in mid-fill and a larger proof patience each left the score as it was
  ([Coverage and mutants](runs/verification.rst)). The ECO lane, which uses the staging, catches 29 of 30.
- The top's check of its partitions' runs (levels) cannot pass while the lane's run is OPEN.
- The ECO top misses setup by 6.7 ps at SS on `krd0_req_shape` into `u_lane0/krd_req_shape`, with 11 endpoints
  and 32.2 ps in all, all kernel inputs into the lanes (run on `finish-27`; 11.0 ps on `finish-26`). The changed
  lane's setup arcs on its kernel inputs are about 30 ps longer than the base lane's (`krd_req_shape` 135.6
  against 105.2 ps, the largest entries of the slow views), more than the 25% that the top's repair reserves on the
  lanes' checks. The top's port path takes 20.5 ps of the 40 ps that the lane's budget allows it, but sign-off
  clocks the lanes' registers earlier than the register that the port budgets count from. Raising the stage's
  port-path target from 40 to 55 ps gained 0.4 ps (`eco-8`), and mapping the patch for a 550 ps period left the
  arcs as they were.
- The tops' slack check on `finish-27` failed in scan shift on the reset gate's path alone, by 3.4 to 3.5 ns at
  every corner, because its bound was one functional cycle in both modes. Commit `5953862` bounds it by the cycle of
  each mode. The tops' slack check has not run again since.
- The tops of the final layout have no whole run: mutants, IR drop, DRC, the faults, the clock report, the IR sum
  and flat timing across the hierarchy have not run on `finish-27`.
- The gather partition's clock-path slew, the project's own check at 50 ps, reads 51.4 ps at SS on two pins of
  `finish-25` (the input of `clkbuf_sram_branch_04210` and the skid register's clock gate, on one net), in both
  modes, with sign-off's parasitics; TT and FF pass, and sign-off's own clock check reads 31.0 ps at TT against
  60. The flow holds clock paths to 50 ps on its own extraction, which read 50.6 ps there. A lower target for
  the gather partition's clock paths, and the layouts and runs after it, are not made yet.
- No release run (`make release`) was made on these layouts.
- The late change's drain. Colliding reads hold the banks near full, so the last swap comes 43 to 105 cycles after
  the last beat at depth 31, against 21 to 24 in the base revision, and no fix lies within the requirements' rule
  ([design review](doc/design_review.rst), section Review of the late change, finding 2, and
  [specification](doc/spec.rst), section Known limits). In the late change's bench a `dist_ready` that ignores
  the credit count is not caught (finding 3).
- A weakness of the late change's bench: the kernel test's check that a loss of 4-word records follows a loss
  two cycles later fails at depths 5, 10 and 16, with and without the change to `dist_ready`. The bench runs at 4
  and 31, where it holds.
- A weakness of the reset test: it resets the core at one point of the clock cycle only, half a cycle after an
  edge and away from `pclk` edges, and tries ARVALID held only on a strided stream's first line.
- Overlapping records fill at 1.78 to 6.50 words a cycle, against the 8 words of a beat, although the R port
  takes a beat in every cycle (`overlap_fill_rate`, `make overlap-rate`, [specification](doc/spec.rst), section
  Known limits).
- The unit holds 234,323 placed cells against the planned 265,000 at the largest legal `STAGE_DEPTH` of 31.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It builds the documents, runs the testbench (also at a staging depth of 4, and the late change's bench at depths 4
and 31), measures coverage and draws mutants at every level under the sign-off command, synthesizes every level
at full size and takes it through placement, scan, clock tree and routing to GDS, checks the placed floorplans,
runs the early sign-off checks on the placed layouts, holds the routed layouts' router violations, unrouted nets
and slack to [signoff/pending](signoff/pending), proves the synthesized and the routed netlists equal to the RTL,
and runs the four-state reset check, the scan shift simulation and the bad-input cases of the own checks. The
steps run side by side on 15 cores (`CI_CORES`), and every tool keeps its fixed thread count, so the results are
those of a serial run. A fresh clone passed in 31 min 54 s at commit `c0edd01`, with the tops' sign-off runs
beside it.

`make signoff` rebuilds every level with its routed netlist, writes the top's bump feed points, makes the late
change on the lane (`make eco`) and writes the hand-off views, then runs the whole sign-off of both revisions, the
four partition runs side by side and then the two tops side by side (each top reads its partitions' runs),
recording each run's figures in `runs/signoff.csv`, and then the project's own checks of both revisions side by
side. `make release` runs every level of both revisions with the release bars, each into its own folder under
`build/signoff/release/`. `make handoff` writes the views of both revisions under `build/handoff/`, and `make
views` commits the partitions' views under `views/`. `make eco-src` writes `rtl/` and `tb/` with every patch in
`eco/` applied under `build/eco/src/`, and `make eco-bench-depth` runs the bench on that copy. `make eco-review`
runs its workload at `STAGE_DEPTH` 4, 5, 16 and 31 for the figures of the late change's known limits, and `make
overlap-rate` measures the fill rate of overlapping records. `make coverage` runs the sign-off's coverage check at
every level.
`make model` runs the protocol model checks.

The project needs these tools on the path: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD, KLayout, Yosys, Python 3 with docutils, GNU make 4.4 or newer, and `rumur` for the model checks. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build output goes to `build/`, which you can make a link
to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file: `lane/`, `gather/`, `top/`, and `common/` for the wrappers |
| `sim/` | behavioural models of the three macro types, with the LEF pin names |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/` | the project's own test inputs (`cases/`), and the four-state (`xprop/`) and scan shift (`scan/`) testbenches |
| `model/` | the Murphi models of the AXI messages and the reorder buffer pipeline |
| `constraints/` | timing constraints of every level, by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finishing scripts |
| `scripts/` | the project's own checks, and the script that shares the cores among the steps of `make ci` |
| `signoff/` | sign-off configurations, the specification's locked limits, and the list of open items |
| `designs/` | the design descriptions that the sign-off command reads |
| `runs/` | the table of runs, run records and layout pictures |
| `views/` | the partitions' abstracts and timing views, committed from the build by `make views` |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `doc/` | specification, interface and design review |
| `eco/` | the late change as patches on the frozen RTL, and the make rules that apply them to a copy |
