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
its partitions' runs with it. Its top passes every other check of its whole run. **The ECO revision passes the
whole sign-off at every level** (lane, gather partition and top), and the project's own checks pass on it. No
release run was made. The open items are listed under Open below and in [signoff/pending](signoff/pending).

## Status

Every level was laid out again (run record [Clock slew margin, frozen outlines and the late change's kernel
inputs](runs/finish_28.rst)) for the repair of `m_axi_arvalid` in reset and of `scan_en` in scan shift (run record
[ARVALID in reset and the scan enable in scan shift](runs/reset_scan_enable.rst)), with every clock tree built
under the clock slew limit, every core on its frozen outline and the lanes clocked 12 ps after the top's
registers. The final layouts are the three levels of run `finish-28` and the changed lane of stage `eco-10`.
The figures below are from the whole sign-off runs with `--record` on those layouts, made between commits
`00a5ea4` and `d3e437c`, whose later changes left the layouts as they were (a rebuild at `d3e437c` gave the
same DEFs): the four partition runs side by side at `-j 3` and the two tops side by side at `-j 6`. The own checks ran on
the same layouts and the whole runs' parasitics. No release run (`make release`) was made on these layouts.
Figures at the SRAM macros rest on the kit's typical-only models, so their timing and power are estimates.

| Target | Specification | Lane | Gather | Top | ECO gather | ECO lane | ECO top |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Setup at SS, func | clk_core 740.7 ps, 22 ps uncertainty, 5% OCV | +55.4 ps | +18.8 ps | +4.1 ps | +18.8 ps | +37.0 ps | +4.1 ps |
| Hold at FF | 8 ps uncertainty | +0.1 ps | +3.0 ps | +4.0 ps | +3.0 ps | +2.7 ps | +4.0 ps |
| Clock-pin slew at TT | at most 60 ps | 25.9 ps | 25.0 ps | 25.6 ps | 25.0 ps | 28.8 ps | 25.6 ps |
| Port skew | at most 37 ps | 12.9 ps | 11.7 ps | 24.0 ps | 11.7 ps | 13.1 ps | 24.0 ps |
| Static IR drop, worst rail | 1.0% partition, 1.5% top | 0.47% | 0.54% | 1.40% | 0.54% | 0.47% | 1.40% |
| Power, workload | - | 49.6 mW | 88.9 mW | 310.3 mW, the unit | 89.1 mW | 50.3 mW | 313.8 mW, the unit |
| Router and DRC violations | none beyond a stock block's | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | 90% | 99.0% / 100.0% | 100.0% / 99.5% | 99.8% / 99.8% | 100.0% / 99.5% | 100.0% / 100.0% | 100.0% / 99.8% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 18 / 18 | 26 / 17 | 28 / 14 | 26 / 17 | 29 / 20 | 28 / 19 |
| Cells added or moved by the change | at most 300 | - | - | - | 0 | 292 | 0 |
| Placed cells | about 265,000 in all | 29,508 (x4) | 28,795 | 88,173 (235,000 in all) | 28,795 | 29,714 (x4) | 88,173 (235,824 in all) |
| Strided fill rate | one 512-bit beat per cycle | 1.00 beats per cycle | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 |
| Indexed gather request rate | one request per cycle | 1.00 requests per cycle | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 |
| Kernel read rate | one 256-bit read per lane per cycle | 1.00 reads per lane per cycle | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 |
| Lane read latency | at most 4 cycles | 4 cycles, no figure recorded | 4 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| SLVT share | at most 28% of cells | 0.43% | 4.13% | 8.32% (3.84% over all levels) | 4.13% | 0.76% | 8.32%, the base top's cells |
| Utilization before the clock tree and repair | lane 62%, gather 64% | 62.20% | 64.07% | - | 64.07% | 62.16% | - |
| Channels between partitions | at most 10 um | - | - | 9.822 um, widest of 5 | - | - | 9.822 um, the base top's floorplan |
| Layout | - | `finish-28` | `finish-28` | `finish-28` | `finish-28` | `eco-10` | `finish-28` with `eco-10` |
| Whole run | SIGNOFF PASS | OPEN | PASS | OPEN, on levels alone | PASS | PASS | PASS |
| Release run | SIGNOFF PASS | not run | not run | not run | not run | not run | not run |

The three rates are the bench figures of the whole runs (`bench_strided_beats_per_cycle`,
`bench_gather_requests_per_cycle` and `bench_kernel_reads_per_cycle` in each `report.json`, and in
[runs/signoff.csv](runs/signoff.csv)). Every level runs the unit's testbench, so each level gives the unit's rates.
The bench's colliding reads are random. Under reads that collide in every cycle the late change's workload run
fails when a lane takes fewer than 1.99 words per cycle, and its lanes take 1.9948 to 2.0000 (RTL of the late
change, unchanged since `db8e0f9`). The read latency is not recorded as a figure. The testbench fails any kernel
response that does not come exactly four cycles after its read was accepted, and every bench run passed, on the
RTL and in the gate-level check on the synthesized and final netlists of each whole run. The SLVT share,
utilization and channels come from the own target checks (`make check-targets` and `make check-targets-eco`).
The late change's gather partition and top keep the base layouts, so their layout figures are the base ones.
Every other figure in their columns is from their own whole runs (`eco_slu_gather` and `eco_slu`), whose benches
run the changed lanes, so their power and bench figures, and the top's coverage and mutant scores, differ from the
base levels'.

The project's own checks, on the whole runs' layouts and parasitics:

| Check | Base revision | ECO revision |
|---|---|---|
| Targets (utilization, channels, pin edges, M6 third, SLVT share, grant rooms) | pass at every level, SLVT 3.84% over all levels | pass on the changed lane, SLVT 0.76%, utilization 62.16% |
| Cell budget of the change (300 added or moved a lane) | - | pass, 287 added, 5 moved, 58 resized in place |
| Clock-path slew at SS, TT and FF, both modes (50 ps) | pass, at SS 42.2 ps in the lane, 48.0 ps in the gather partition, 48.9 ps at the top | pass, 42.5 ps at SS in the changed lane |
| Scan shift through every chain, on the final netlists | pass at every level, 48 of 48 chains at the top | pass, the changed lane's 8 chains with its new flops |
| Four-state reset check, on RTL, synthesized and final netlists | pass at every level | pass, changed lane and top |
| Equivalence of the routed netlist with the RTL | proved in CI at every level | the changed lane proved equivalent to the patched RTL (123 s) |
| Static IR drop summed over the levels (2.5%) | pass, worst 1.94% (gather partition and top, VSS) | pass, worst 1.94% |
| Clock report, both modes | pass at every level, clock pins at most 29.9 ps at TT, 72.8 ps of skew at SS over every register of the chip | pass, changed lane and top |
| Flat timing across the hierarchy, on the whole runs' netlists and parasitics | pass, setup +8.6 ps at SS, hold +2.4 ps at FF | pass, setup +7.4 ps at SS, hold +2.0 ps at FF |

## What is closed and what is open

Closed:

- `m_axi_arvalid` is low at every `clk_core` edge at which `rst_core_n` is low. The top gates the port with the
  pin, and the reset test resets the core while a read waits for ARREADY; that test failed at four edges on the
  RTL before the gate. The gate's path is timed as a path of the AXI port, and the gather partition gives its
  ARVALID output 560 ps of budget for it.
- `scan_en` is timed in scan shift at every level, from 0 to 4 ns and at the top against both clocks: setup and
  hold at every SE pin, clock-gate test enable and macro enable gate. The layout stages repair the scan enable's
  hold, and the partitions' timing views carry setup and hold arcs on `scan_en`. Functional mode keeps it at 0.
- The late change's top meets setup at SS: sign-off's slack check passes on `finish-28` with `eco-10`, and the
  kernel inputs into the lanes keep 21 ps or more in the flow. The base top reserves 1.35 times the lanes' setup
  checks for the changed lane, whose kernel-input arcs are up to 1.29 times the base lane's, and clocks the lanes
  12 ps after its own registers.
- Every level builds and repairs its clock tree for a target under the 50 ps clock-path slew limit (45 ps in the
  partitions, 42 ps at the top). The project's clock-path slew check passes at every level on sign-off's
  parasitics, at most 48.9 ps at SS.
- Every level keeps its core at the outline frozen at RTL freeze.
- The lane fills at two words per cycle at every `STAGE_DEPTH` from 4 to 31 (run record
  [Fill rate at every staging depth](runs/stage_depth.rst)), and CI runs the bench at depth 4 as well.
- Electrical checks pass at every level of both revisions, all corners and both modes. The top's clock is a
  designed trunk to the partitions ([The top's clock plan](runs/top_clock_plan.rst)).
- The top's route stage repairs its routed wires in up to four rounds, removing buffers first.
- The late change fills at two words per cycle while kernel reads collide in every cycle, at every depth measured
  (4, 5, 16 and 31). A review of the change found no overflow in 1,680 lane-only runs, and a proof of the bank
  alone holds at depths 4, 5, 7 and 10 ([Fill rate of the late change under colliding
  reads](runs/eco_fill_rate.rst), and [design review](doc/design_review.rst), section Review of the fill-rate fix).
- The ECO stage keeps within 292 of its 300 cells on the new base lane. It maps its patch logic for a 550 ps period
  as well as for area, and chains each new flop beside flops of its own clock leaf, which took 10 hold buffers
  off the change (297 added before, 287 after).
- The committed views of the partitions and of the changed lane equal the rebuilt ones, and a rebuild of the lane
  and of the changed lane from the committed files gave the same DEF, byte for byte.
- The late change is specified, reviewed ([design review](doc/design_review.rst), section Review of the late
  change), patched, tested in both shapes at depths 4 and 31, and made by a scripted stage on the base lane. Its
  known limits are measured at depths 4, 5, 16 and 31 ([specification](doc/spec.rst), section Known limits).
  Kernel stall cycles under colliding reads: 3068 in the base revision, 215 in the ECO revision (workload run).
- The four-state reset check and the scan shift run on the final routed netlists of both revisions, and the scan
  shift proves the chain list against the netlist's own chains and the specification's counts before it shifts.
- `fill_done` and `fill_idle` are checked at every lane's ports in the project's own bench runs: each comes 6
  cycles or more after the last word on `dist_*`, as the specification's cycle table gives. CI runs the checks at
  depth 4 on the base revision and at 4 and 31 on the late change, and `make bench-lane-ports-bad` sees them
  fail on a lane whose `input_empty` leaves out a placed word ([Coverage and mutants](runs/verification.rst),
  section Lane-port checks).
- CI runs the coverage check at every level and fails on an unrouted net or a missing router report as well.
  A fresh clone passed `.ci/run` in 21 min 30 s at commit `15788fa` (run record [CI time](runs/ci_time.rst)
  describes how its steps share the cores), and in 18 min 52 s at commit `680981e`, which adds the lane-port
  checks and whose later commits change only documents.

Open, each listed in [signoff/pending](signoff/pending) where a check sees it:

- The lane's mutant score: 18 of 30 against 26 (control logic 18 of 20 passes). Every survivor needs a staged
  word, a waiting head or a staging depth below 8, which no legal input gives in the base revision at depth 31.
  A monitor over every run, resets in mid-fill and a larger proof patience each left the score as it was
  ([Coverage and mutants](runs/verification.rst)). The ECO lane, which uses the staging, catches 29 of 30.
- The top's check of its partitions' runs (levels) cannot pass while the lane's run is OPEN.
- No release run (`make release`) was made on these layouts.
- The late change's drain. Colliding reads hold the banks near full, so the last swap comes 43 to 105 cycles after
  the last beat at depth 31, against 21 to 24 in the base revision, and no fix lies within the requirements' rule
  ([design review](doc/design_review.rst), section Review of the late change, finding 2, and
  [specification](doc/spec.rst), section Known limits). In the late change's bench a `dist_ready` that ignores
  the credit count is not caught (finding 3).
- A weakness of the late change's bench: the kernel test's check that a loss of 4-word records follows a loss
  two cycles later fails at depths 5, 10 and 16, with and without the change to `dist_ready`. The bench runs at 4
  and 31, where it holds.
- A weakness of the lane-port checks: they run only in the project's own bench runs on the RTL, because the
  sign-off bench may not reach inside the unit. At the unit's ports a lane that reports `fill_done` or
  `fill_idle` early only moves swaps and descriptors up to 3 cycles earlier, which the specification allows, so
  the sign-off bench, its mutant draws and its gate-level runs do not see such a fault.
- A weakness of the reset test: it resets the core at one point of the clock cycle only, half a cycle after an
  edge and away from `pclk` edges, and tries ARVALID held only on a strided stream's first line.
- The thinnest margins: the lane's hold reads +0.1 ps at FF in its whole run (+3.4 ps in the flow), and
  `m_axi_arready` into the gather partition keeps +4.1 ps of setup at the top, between the ARREADY hold into
  the partition and the AXI address outputs beside it.
- Overlapping records fill at 1.78 to 6.50 words a cycle, against the 8 words of a beat, although the R port
  takes a beat in every cycle (`overlap_fill_rate`, `make overlap-rate`, [specification](doc/spec.rst), section
  Known limits).
- The unit holds 235,000 placed cells against the planned 265,000 at the largest legal `STAGE_DEPTH` of 31.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It builds the documents, runs the testbench (also at a staging depth of 4 with the lane-port checks, and the late
change's bench at depths 4 and 31), measures coverage and draws mutants at every level under the sign-off command, synthesizes every level
at full size and takes it through placement, scan, clock tree and routing to GDS, checks the placed floorplans,
runs the early sign-off checks on the placed layouts, holds the routed layouts' router violations, unrouted nets
and slack to [signoff/pending](signoff/pending), proves the synthesized and the routed netlists equal to the RTL,
and runs the four-state reset check, the scan shift simulation and the bad-input cases of the own checks and of
the lane-port checks. The steps run side by side on 15 cores (`CI_CORES`), and every tool keeps its fixed thread
count, so the results are those of a serial run. A fresh clone passed in 18 min 52 s at commit `680981e`, and in
21 min 30 s at commit `15788fa`, before the lane-port checks.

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
| `tb/` | the self-checking top-level testbench and its reference model, and the lane-port checks of the own bench runs |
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
