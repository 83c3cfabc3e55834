# Stream load unit

The stream load unit (`slu`) of a stream-processor inference accelerator fetches streams of records from memory
over a 512-bit AXI4 read port and writes them into four stream register file lanes, one for each ALU cluster. A
lane holds two halves: the kernel reads one half through a 256-bit port while the unit fills the other, and a
swap handshake passes the halves over. The unit is built in ASAP7 for 1.35 GHz as three hardened levels: the lane
partition `slu_lane` (four instances), the gather partition `slu_gather` and the top `slu`, with 41 SRAM macros.

![Routed top level](runs/slu_routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst), and
the guide to integrating the unit and its views (`make handoff`) in [doc/integration.rst](doc/integration.rst).

## Release 1.0

Release 1.0 holds two revisions of the unit, built from one tree.

- The base revision, in which kernel reads lose every bank collision to the staging head. Its RTL is frozen
  (doc/spec.rst, RTL freeze), with one later change that lets the lane fill at full rate at every staging depth.
- The ECO revision, the late change, in which a kernel read wins a collision unless the bank's staging is within
  two words of full or the bank has refused a write four cycles running. It is the base RTL with the patches in
  `eco/`, made by a scripted stage on the base lane's routed database (`make eco`). The gather partition and the
  top stay as built, and the ECO top is the base top with the ECO lane's views.

**The base revision is not signed off.** The lane's run stays open on its mutant score, and the top's check of
its partitions' runs with it. **The ECO revision is signed off:** its lane, the gather partition and its top
pass the whole sign-off and the release runs (`signoff run --release`). Both revisions miss the project's own flat
timing check by 0.5 ps of hold on one path. The items are listed under Open below and in
[signoff/pending](signoff/pending).

## Status

The lane and the gather partition keep the layouts of run `finish-16`, judged by `make signoff` from a clean
clone of commit `f8b21b2`. The top was then laid out again as run `finish-21` and the late change made again as
stage `eco-7`, and these went through the whole sign-off one level at a time, with `--record`, on the same GDS:
the top at commit `57071e1`, the ECO lane and the ECO top at `75f78a0`. The project's own checks ran on these
runs' layouts and parasitics at `82094e3` (base revision) and `00f5abb` (ECO revision), and the release runs at
`82094e3` (ECO lane) and `00f5abb` (top and ECO top).
[runs/signoff_final.rst](runs/signoff_final.rst) gives the verdicts, report lines and own checks of the final
layouts, [runs/release.rst](runs/release.rst) those of `make signoff` and the first release runs, and
[runs/signoff.csv](runs/signoff.csv) the recorded figures. Figures at the SRAM macros rest on the kit's
typical-only models, so their timing and power are estimates.

| Target | Specification | Lane | Gather | Top | ECO lane | ECO top |
|---|---|---|---|---|---|---|
| Setup at SS, func | clk_core 740.7 ps, 22 ps uncertainty, 5% OCV | +28.5 ps | +15.9 ps | +0.6 ps | +13.5 ps | +0.6 ps |
| Hold at FF | 8 ps uncertainty | +2.0 ps | +2.7 ps | +4.1 ps | +0.8 ps | +4.1 ps |
| Clock-pin slew at TT | at most 60 ps | 29.8 ps | 28.9 ps | 24.5 ps | 31.0 ps | 24.5 ps |
| Port skew | at most 37 ps | 14.3 ps | 9.9 ps | 11.8 ps | 14.7 ps | 11.8 ps |
| Static IR drop, worst rail | 1.0% partition, 1.5% top | 0.44% | 0.73% | 1.40% | 0.50% | 1.40% |
| Power, workload | - | 49.6 mW | 89.0 mW | 309.8 mW | 50.3 mW | 313.2 mW |
| Router and DRC violations | none beyond a stock block's | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | 90% | 99.0% / 100.0% | 100.0% / 99.5% | 99.8% / 99.8% | 100.0% / 100.0% | 100.0% / 100.0% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 18 / 18 | 26 / 17 | 28 / 14 | 29 / 20 | 28 / 19 |
| Cells added or moved by the change | at most 300 | - | - | - | 296 | - |
| Placed cells | about 265,000 in all | 30,131 (x4) | 27,624 | 82,461 (230,609 in all) | 30,310 (x4) | 82,461 |
| Layout | - | `finish-16` | `finish-16` | `finish-21` | `eco-7` | `finish-21` with `eco-7` |
| Whole run | SIGNOFF PASS | OPEN (`f8b21b2`) | PASS (`f8b21b2`) | OPEN (`57071e1`) | PASS (`75f78a0`) | PASS (`75f78a0`) |
| Release run | SIGNOFF PASS | FAIL (`39c535d`) | PASS (`39c535d`) | FAIL (`00f5abb`) | PASS (`82094e3`) | PASS (`00f5abb`) |

The project's own checks on the same layouts:

| Check | Base revision | ECO revision |
|---|---|---|
| Targets (utilization, channels, pin edges, M6 third, SLVT share, grant rooms) | pass at every level | - |
| Cell budget of the change (300 added or moved a lane) | - | pass, 292 added, 4 moved, 61 resized in place |
| Clock report (insertion, skew, clock-pin slew at most 60 ps at TT) | pass at every level | - |
| Clock-path slew at SS, TT and FF, both modes (50 ps) | pass: lane 46.4 ps, gather 46.6 ps, top 47.4 ps at SS | pass: ECO lane 46.4 ps at SS |
| Static IR drop summed over a partition and the top (2.5% a rail) | pass, 2.07% worst (gather, VDD) | pass, 2.07% worst (gather, VDD), ECO lane 1.90% |
| Flat timing across the hierarchy | fails by 0.5 ps of hold (func, FF) on `scan_in[4]` into `u_lane0`; +10.1 ps setup (func, SS), +6.9 ps hold (shift, FF) | fails by 0.5 ps of hold (func, FF) on the same path; +9.3 ps setup (func, SS) |
| Scan shift through every chain | pass at every level, 48 chains at the top | pass, the ECO lane's 8 chains with its new flops |
| Four-state reset check, RTL and netlist | pass at every level | - |
| Equivalence of the routed netlist with the RTL | - | the ECO lane proved equivalent to the patched RTL |

## What is closed and what is open

Closed:

- The lane fills at two words per cycle at every `STAGE_DEPTH` from 4 to 31 ([runs/stage_depth.rst](runs/stage_depth.rst)),
  and CI runs the bench at depth 4 as well.
- Electrical checks pass at every level of both revisions, all corners and both modes. The project's clock-path
  slew check (50 ps at SS, TT and FF, both modes) passes at every level of both revisions. The top's trunk, which
  read 84.0 ps, now drives at most 55 um a branch, its leaf spurs are buffered and its builder aims at 42 ps
  ([runs/top_clock_plan.rst](runs/top_clock_plan.rst)). The ECO lane's new flops join leaves with slew to spare
  ([runs/eco.rst](runs/eco.rst)).
- The top's static IR drop, with each partition at its own run's power, and its sum with each partition's, are
  within their shares in both revisions after the grid and bump plan were derived from the current (doc/spec.rst,
  Power grid; [runs/top_power_grid.rst](runs/top_power_grid.rst)).
- The top's clock is a designed trunk to the partitions ([runs/top_clock_plan.rst](runs/top_clock_plan.rst)), and
  the top's setup repair keeps margin on its paths through the lanes for the late change.
- The ECO revision signs off at every level, in the whole runs and the release runs. The ECO top meets setup with
  +0.6 ps on the base top's own worst path, where it missed by 29.8 ps. The ECO stage keeps the ECO lane's
  `dist_ready` and kernel inputs near the base lane's, within 296 of its 300 cells, and the base top reserves
  setup on the lanes' arcs ([runs/eco.rst](runs/eco.rst)).
- The gather partition signs off, with the release bars too.
- The late change is specified, reviewed (doc/design_review.rst, Review of the late change), patched, tested in
  both shapes at depths 4 and 31, and made by a scripted stage on the base lane. Its known limits are measured at
  depths 4, 5, 16 and 31 (doc/spec.rst, Known limits). Kernel stall cycles under colliding reads: 3068 in the base
  revision, 215 in the ECO revision (workload run).
- `make signoff` ran from a clean checkout in one piece at `f8b21b2`, and `make handoff` wrote the views of both
  revisions from the final layouts (39 files each). The partitions' LEF and Liberty are committed under `views/`
  and compared with the rebuilt ones by the sign-off. A fresh clone with a filled cache redoes no stage, since
  streams, netlists and the late change's steps follow their inputs' content.
- CI took 16 min 22 s on a fresh clone at commit `841922a`, on an otherwise idle machine
  ([runs/ci_time.rst](runs/ci_time.rst) describes how its steps share the cores).

Open, each listed in [signoff/pending](signoff/pending) where a check sees it:

- The lane's mutant score: 18 of 30 against 26 (control logic 18 of 20 passes). Every survivor needs a staged
  word, a waiting head or a staging depth below 8, which no legal input gives in the base revision at depth 31.
  A monitor over every run, resets in mid-fill and a larger proof patience each left the score as it was
  ([runs/verification.rst](runs/verification.rst)). The ECO lane, which uses the staging, catches 29 of 30.
- The top's check of its partitions' runs (levels) cannot pass while the lane's run is OPEN.
- Flat timing of both revisions misses hold at FF in the functional mode by 0.5 ps on one path, from `scan_in[4]`
  through the top's port buffer to the scan input of a register in `u_lane0`. The functional mode does not select
  that input, and in the shift mode every hold path has +6.9 ps or more. The lane's register is clocked at 321.6 ps
  (late) against 280.9 ps (early) at the top's reference register, and the lane's scan inputs keep no hold margin
  inside. The top's own timing reads the path at +9.4 ps through the lane's view, about 10 ps better than flat
  timing. Slowing the lanes' check arcs by 6% in the top's hold repair, tried in a scratch build, left the path
  at -0.3 ps. A margin of about 12 ps on the top's paths into the lanes' scan inputs, or hold margin on those
  inputs inside the lane, would close it, and either needs new layouts and whole runs
  ([runs/signoff_final.rst](runs/signoff_final.rst)).
- `make signoff` was not run again in one piece on the final layouts. Its steps were run one by one on the same
  cache, and the lock check, which CI runs on every landing, was not judged in those whole runs because they ran
  from a second checkout.
- The review of the late change found a kernel read pattern that locks a bank at 3-word records into a loop that
  fills at 1.80 words per cycle at depth 31, and a longer drain of the staging while reads go on; neither has a fix
  within the requirements' rule (doc/design_review.rst, Review of the late change). In the late change's bench a
  `dist_ready` that ignores the credit count is not caught.
- Overlapping records fill at fewer than eight words a cycle (doc/spec.rst, Known limits).
- The unit holds 230,609 placed cells against the planned 265,000 at the largest legal `STAGE_DEPTH` of 31.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It builds the documents, runs the testbench (also at a staging depth of 4, and the late change's bench at depths 4
and 31) and draws mutants at every level under the sign-off command, synthesizes every level at full size and
takes it through placement, scan, clock tree and routing to GDS, checks the placed floorplans, runs the early
sign-off checks on the placed layouts, holds the routed layouts' router violations and slack to
[signoff/pending](signoff/pending), proves the synthesized and the routed netlists equal to the RTL, and runs the
four-state reset check, the scan shift simulation and the bad-input cases of the own checks. The steps run side by
side on 15 cores (`CI_CORES`), and every tool keeps its fixed thread count, so the results are those of a serial
run. A fresh clone passed in 16 min 22 s at commit `841922a`.

`make signoff` rebuilds every level, writes the top's bump feed points, makes the late change on the lane
(`make eco`), runs the whole sign-off on one level at a time for both revisions, recording each run's figures in
`runs/signoff.csv`, and then the project's own checks side by side. `make release` runs every level of both
revisions with the release bars, each into its own folder under `build/signoff/release/`.
`make handoff` writes the views of both revisions under `build/handoff/`. `make eco-src` writes `rtl/` and `tb/`
with every patch in `eco/` applied under `build/eco/src/`, and `make eco-bench-depth` runs the bench on that copy.
`make eco-review` runs its workload at `STAGE_DEPTH` 4, 5, 16 and 31 for the figures of the late change's known
limits.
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
