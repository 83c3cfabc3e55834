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
  ([specification](doc/spec.rst), section RTL freeze), with one later change that lets the lane fill at full rate
  at every staging depth.
- The ECO revision, the late change, in which a kernel read wins a collision unless the bank's staging is within
  two words of full or the bank has refused a write four cycles running. It is the base RTL with the patches in
  `eco/`, made by a scripted stage on the base lane's routed database (`make eco`). The gather partition and the
  top stay as built, and the ECO top is the base top with the ECO lane's views.

**The base revision is not signed off.** The lane's run stays open on its mutant score, and the top's check of
its partitions' runs with it. **The ECO revision is not signed off either.** A change to `dist_ready` in the late
change lets its lane fill at two words per cycle while kernel reads collide in every cycle, where it filled at
1.80 (run record [Fill rate of the late change under colliding reads](runs/eco_fill_rate.rst)). Its lane and
gather partition pass the whole sign-off and the release runs (design of `db8e0f9`), but its top misses setup by
4.0 ps on the kernel inputs into the lanes, because the changed lane's kernel input arcs are 4.2 ps slower than
those of the lane before the change, whose top had 0.1 ps on the same path. Timed flat across the hierarchy, the
same ECO design meets setup by 8.4 ps. The project's own checks pass in both revisions. The open items are listed
under Open below and in [signoff/pending](signoff/pending).

## Status

The final layouts are the lane and the gather partition of run `finish-16`, the top of run `finish-23` and the
ECO lane of stage `eco-8`. The base revision's figures below are from `make signoff` at commit `c5a71c6` (2 h 47
min), which ran the whole sign-off of all six levels with `--record` and then the project's own checks of both
revisions. It ran in a clean clone whose build folder a first `make signoff` at `cffcca2` had filled from empty:
that run laid out every level again, byte for byte as before, made the late change and wrote the hand-off views,
and then stopped on two own checks that found no routed netlist in their fault copies, which `c5a71c6` fixes. The
ECO revision's figures are from the whole runs of its lane, gather partition and top on the design of `db8e0f9`,
after the change to `dist_ready` and the stage `eco-8`, and from its own checks on them. The base revision's
release runs are those of commit `91e484a`, on the same layouts, and the ECO revision's those of `98158f6`. From
`db8e0f9` to the commit of this README only documents, records and a comment in the patch changed. The run records
[Sign-off of the final layouts](runs/signoff_final.rst) and [Fill rate of the late change under colliding
reads](runs/eco_fill_rate.rst) give the verdicts, report lines, own checks and release runs, the run record [Hold
into the partitions](runs/partition_hold.rst) the last change to the top, and [runs/signoff.csv](runs/signoff.csv)
the recorded figures. Figures at the SRAM macros rest on the kit's typical-only models, so their timing and power
are estimates.

| Target | Specification | Lane | Gather | Top | ECO gather | ECO lane | ECO top |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Setup at SS, func | clk_core 740.7 ps, 22 ps uncertainty, 5% OCV | +28.5 ps | +15.9 ps | +3.0 ps | +15.9 ps | +17.1 ps | -4.0 ps |
| Hold at FF | 8 ps uncertainty | +2.0 ps | +2.7 ps | +3.2 ps | +2.7 ps | +2.0 ps | +3.2 ps |
| Clock-pin slew at TT | at most 60 ps | 29.8 ps | 28.9 ps | 24.0 ps | 28.9 ps | 29.8 ps | 24.0 ps |
| Port skew | at most 37 ps | 14.3 ps | 9.9 ps | 12.4 ps | 9.9 ps | 15.4 ps | 12.4 ps |
| Static IR drop, worst rail | 1.0% partition, 1.5% top | 0.44% | 0.73% | 1.40% | 0.73% | 0.50% | 1.40% |
| Power, workload | - | 49.6 mW | 89.0 mW | 309.9 mW | 89.1 mW | 50.3 mW | 313.3 mW |
| Router and DRC violations | none beyond a stock block's | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | 90% | 99.0% / 100.0% | 100.0% / 99.5% | 99.8% / 99.8% | 100.0% / 99.5% | 100.0% / 100.0% | 100.0% / 99.8% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 18 / 18 | 26 / 17 | 28 / 14 | 26 / 17 | 29 / 20 | 28 / 19 |
| Cells added or moved by the change | at most 300 | - | - | - | 0 | 295 | - |
| Placed cells | about 265,000 in all | 30,131 (x4) | 27,624 | 82,199 (230,347 in all) | 27,624 | 30,337 (x4) | 82,199 (231,171 in all) |
| Strided fill rate | one 512-bit beat per cycle | 1.00 beats per cycle | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 |
| Indexed gather request rate | one request per cycle | 1.00 requests per cycle | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 |
| Kernel read rate | one 256-bit read per lane per cycle | 1.00 reads per lane per cycle | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 |
| Lane read latency | at most 4 cycles | 4 cycles, no figure recorded | 4 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| SLVT share | at most 28% of cells | 0.30% | 2.99% | 8.09% (3.40% over all levels) | 2.99% | 0.69% | 8.09%, the base top's cells |
| Utilization before the clock tree and repair | lane 62%, gather 64% | 62.12% | 63.46% | - | 63.46% | 62.08% | - |
| Channels between partitions | at most 10 um | - | - | 9.822 um, widest of 5 | - | - | 9.822 um, the base top's floorplan |
| Layout | - | `finish-16` | `finish-16` | `finish-23` | `finish-16` | `eco-8` | `finish-23` with `eco-8` |
| Whole run (base `c5a71c6`, ECO `db8e0f9`) | SIGNOFF PASS | OPEN | PASS | OPEN | PASS | PASS | FAIL, setup |
| Release run (base `91e484a`, ECO `98158f6`) | SIGNOFF PASS | FAIL | PASS | FAIL | PASS | PASS | not run |

The three rates are the bench figures of the whole runs (`bench_strided_beats_per_cycle`,
`bench_gather_requests_per_cycle` and `bench_kernel_reads_per_cycle` in each `report.json` and in
[runs/signoff.csv](runs/signoff.csv)). Every level runs the unit's testbench, so each level gives the unit's rates.
The bench's colliding reads are random. Under reads that collide in every cycle the late change's workload run
fails when a lane takes fewer than 1.99 words per cycle, and its lanes take 1.9948 to 2.0000. The read latency is not recorded as a figure. The testbench fails any kernel response that
does not come exactly four cycles after its read was accepted, and every bench run passed, on the RTL and in the
gate-level check on the synthesized and final netlists of each whole run. The SLVT share, utilization and
channels come from the own target checks (`make check-targets` on the base layouts in the same `make signoff`,
`make check-targets-eco` on the changed lane after its whole run). The late change's gather partition and top keep the base layouts,
so their figures are the base ones. Its gather partition's power and coverage differ from the base partition's
because its bench runs the changed lanes.

The project's own checks, on the whole runs' layouts and parasitics (base revision in the same `make signoff`, ECO
revision after its whole runs on the design of `db8e0f9`):

| Check | Base revision | ECO revision |
|---|---|---|
| Targets (utilization, channels, pin edges, M6 third, SLVT share, grant rooms) | pass at every level, SLVT 3.40% over all levels | pass on the changed lane, SLVT 0.69%, utilization 62.08% |
| Cell budget of the change (300 added or moved a lane) | - | pass, 294 added, 1 moved, 62 resized in place |
| Clock report (insertion, skew, clock-pin slew at most 60 ps at TT) | pass at every level and mode, clock pins at most 35.4 ps at TT | pass at every level and mode, changed lane 30.4 ps at TT |
| Clock-path slew at SS, TT and FF, both modes (50 ps) | pass: lane 46.4 ps, gather 46.6 ps, top 46.0 ps at SS | pass: ECO lane 46.4 ps at SS |
| Static IR drop summed over a partition and the top (2.5% a rail) | pass, 2.07% worst (gather, VDD) | pass, 2.07% worst (gather, VDD), ECO lane 1.90% |
| Flat timing across the hierarchy | pass: +12.7 ps setup (func, SS), +1.97 ps hold (func, FF), +6.9 ps hold (shift, FF) | pass: +8.4 ps setup (func, SS), +1.97 ps hold (func, FF), +6.0 ps hold (shift, FF) |
| Scan shift through every chain, on the final netlists | pass at every level, 48 of 48 chains at the top | pass, the ECO lane's 8 chains with its new flops |
| Four-state reset check, on RTL, synthesized and final netlists | pass at every level | pass, changed lane and top, with the 16 new registers of each lane |
| Equivalence of the routed netlist with the RTL | proved in CI at every level | the ECO lane proved equivalent to the patched RTL |

## What is closed and what is open

Closed:

- The lane fills at two words per cycle at every `STAGE_DEPTH` from 4 to 31 (run record
  [Fill rate at every staging depth](runs/stage_depth.rst)), and CI runs the bench at depth 4 as well.
- Electrical checks pass at every level of both revisions, all corners and both modes. The project's clock-path
  slew check (50 ps at SS, TT and FF, both modes) passes at every level of both revisions. The top's trunk, which
  read 84.0 ps, now drives at most 55 um a branch, its leaf spurs are buffered and its builder aims at 42 ps
  ([The top's clock plan](runs/top_clock_plan.rst)). The ECO lane's new flops join leaves with slew to spare
  ([Late change on the routed lane](runs/eco.rst)).
- The top's static IR drop, with each partition at its own run's power, and its sum with each partition's, are
  within their shares in both revisions after the grid and bump plan were derived from the current
  ([specification](doc/spec.rst), section Power grid, and run record
  [Power grid of the top](runs/top_power_grid.rst)).
- The top's clock is a designed trunk to the partitions ([The top's clock plan](runs/top_clock_plan.rst)), and
  the top's setup repair keeps margin on its paths through the lanes for the late change.
- The late change fills at two words per cycle while kernel reads collide in every cycle, at every depth measured
  (4, 5, 16 and 31), where it filled at 1.80 at depth 31. `dist_ready` now counts the claimed head's write out of
  its room sum, and the claim rule is unchanged. A review of the change found no overflow in 1,680 lane-only runs,
  and a proof of the bank alone holds at depths 4, 5, 7 and 10. A claim that counted the word on its way was
  tried first and not kept, because it changed the rule ([Fill rate of the late change under colliding
  reads](runs/eco_fill_rate.rst), and [design review](doc/design_review.rst), section Review of the fill-rate fix).
- The ECO lane and the ECO gather partition pass the whole sign-off and the release runs at `98158f6`, and the
  late change's own checks (targets, cell budget, clock report, clock-path slew, four-state check, scan shift,
  equivalence, IR sum and flat timing) pass on its layouts. The gather partition has a sign-off configuration of
  its own, which keeps the base partition frozen. The ECO stage keeps within 295 of its 300 cells, puts the new loads of the base lane's
  adder outputs behind buffers and moves new flops that no clock leaf keeps within 45 ps beside their leaf
  ([Fill rate of the late change under colliding reads](runs/eco_fill_rate.rst), and
  [Late change on the routed lane](runs/eco.rst)).
- The gather partition signs off, with the release bars too. The committed views of the partitions and of the
  changed lane equal the rebuilt ones.
- The late change is specified, reviewed ([design review](doc/design_review.rst), section Review of the late
  change), patched, tested in both shapes at depths 4 and 31, and made by a scripted stage on the base lane. Its
  known limits are measured at depths 4, 5, 16 and 31 ([specification](doc/spec.rst), section Known limits).
  Kernel stall cycles under colliding reads: 3068 in the base revision, 215 in the ECO revision (workload run).
- Flat timing across the hierarchy passes in both revisions, where it missed hold by 0.5 ps on a lane's scan
  input: the top's hold repair now keeps a reserve at each partition's clock pin for the derates that a timing
  view leaves out ([Hold into the partitions](runs/partition_hold.rst)).
- `make signoff` at `c5a71c6` judged every level of both revisions, with the lock check in every whole run, on
  layouts that a `make signoff` at `cffcca2` had rebuilt from an empty build folder byte for byte. Every own check
  passed in it, and each of them has a bad-input case that the sign-off plants as a `[[fault]]`. `make
  handoff` wrote the views of both revisions (39 files each). The partitions' LEF and Liberty, and the changed
  lane's, are committed under `views/` and compared with the rebuilt ones by the sign-off. A fresh clone with a
  filled cache redoes no stage, since streams, netlists and the late change's steps follow their inputs' content.
- The four-state reset check and the scan shift run on the final routed netlists of both revisions, and the scan
  shift proves the chain list against the netlist's own chains and the specification's counts before it shifts.
- CI runs the coverage check at every level and fails on an unrouted net or a missing router report as well. It
  took 19 min 7 s on a fresh clone at commit `56c68fa` (run record [CI time](runs/ci_time.rst) describes how its
  steps share the cores).

Open, each listed in [signoff/pending](signoff/pending) where a check sees it:

- The lane's mutant score: 18 of 30 against 26 (control logic 18 of 20 passes). Every survivor needs a staged
  word, a waiting head or a staging depth below 8, which no legal input gives in the base revision at depth 31.
  A monitor over every run, resets in mid-fill and a larger proof patience each left the score as it was
  ([Coverage and mutants](runs/verification.rst)). The ECO lane, which uses the staging, catches 29 of 30.
- The top's check of its partitions' runs (levels) cannot pass while the lane's run is OPEN.
- The ECO top misses setup by 4.0 ps at SS on `krd0_req_word[0]` into `u_lane0/krd_req_word[0]`, with 6
  endpoints and 13.7 ps in all (whole run on the design of `db8e0f9`). The changed lane's kernel input arcs are
  slower than those of stage `eco-7`, on whose lane the top had 0.1 ps on the same path: 146.2 against 142.0 ps of setup on
  `krd_req_word[0]` in the slow view, and 153.0 against 148.6 ps on `krd_req_shape`. The kernel inputs reach
  `loss_q` and `read_valid_q` through the copied loss logic, which the stage maps again. Raising the stage's
  target for the port paths from 40 to 55 ps gained 0.4 ps (scratch stage run, not kept). Timed flat across the
  hierarchy with the sign-off parasitics, the same design meets setup by 8.4 ps, so the miss lies in the lane's
  timing view, which the top must use. The ECO top's first run read the ECO gather partition's run folder while
  that run was still going, so its power, IR drop and levels checks found no report. A second whole run at
  `29edfef`, on the same design, passed them and failed on setup alone by the same 4.0 ps (30 checks pass).
- The late change's drain. Colliding reads hold the banks near full, so the last swap comes 43 to 105 cycles after
  the last beat at depth 31, against 21 to 24 in the base revision, and no fix lies within the requirements' rule
  ([design review](doc/design_review.rst), section Review of the late change, finding 2, and
  [specification](doc/spec.rst), section Known limits). In the late change's bench a `dist_ready` that ignores
  the credit count is not caught (finding 3).
- A weakness of the late change's bench: the kernel test's check that a loss of 4-word records follows a loss
  two cycles later fails at depths 5, 10 and 16, with and without the change to `dist_ready`. The bench runs at 4
  and 31, where it holds.
- Overlapping records fill at 1.78 to 6.50 words a cycle, against the 8 words of a beat, although the R port
  takes a beat in every cycle (`overlap_fill_rate`, `make overlap-rate`, [specification](doc/spec.rst), section
  Known limits).
- The unit holds 230,347 placed cells against the planned 265,000 at the largest legal `STAGE_DEPTH` of 31.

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
those of a serial run. A fresh clone passed in 16 min 27 s at commit `cffcca2`.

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
