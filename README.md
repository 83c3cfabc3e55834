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

**The design is not signed off.** The gather partition passes the whole sign-off (`SIGNOFF PASS`), and every
other level has open items, listed below and in [signoff/pending](signoff/pending).

## Status

Figures come from the whole sign-off runs on the final layouts, made from commit `4249126`: runs `finish-16` (lane and
gather partition), `finish-18` (top) and `eco-5` (the ECO lane), recorded in
[runs/signoff.csv](runs/signoff.csv) and in the run records
[runs/signoff_slu_lane.rst](runs/signoff_slu_lane.rst), [runs/signoff_slu_gather.rst](runs/signoff_slu_gather.rst),
[runs/signoff_slu.rst](runs/signoff_slu.rst) and [runs/signoff_eco.rst](runs/signoff_eco.rst). Each level was run
whole once, in the order lane, gather partition, top, on the same GDS. The ECO top was run at the same time as the
base top (67 minutes). It fails on slack, on its mutant score (25 of 30 on the patched RTL) and on its check of
the changed lane's run, and 27 checks pass. Its IR and power checks counted the changed lanes without their own
run's power, because their GDS had been streamed again after that run (it was restored byte for byte later), so
its drop and power are optimistic. Figures at the SRAM macros rest on the kit's typical-only models, so their timing and power
are estimates.

| Target | Specification | Lane | Gather | Top | ECO lane | ECO top |
|---|---|---|---|---|---|---|
| Setup at SS, func | clk_core 740.7 ps, 22 ps uncertainty, 5% OCV | +28.5 ps | +15.9 ps | +1.2 ps | -149.1 ps | -112.4 ps |
| Hold at FF | 8 ps uncertainty | +2.0 ps | +2.7 ps | +3.8 ps | -0.8 ps | +3.8 ps |
| Clock-pin slew at TT | at most 60 ps | 29.8 ps | 28.9 ps | 28.0 ps | 37.6 ps | 28.0 ps |
| Port skew | at most 37 ps | 14.3 ps | 9.9 ps | 7.2 ps | 15.2 ps | 7.2 ps |
| Static IR drop, worst rail | 1.0% partition, 1.5% top | 0.44% | 0.73% | 1.40% | 0.49% | 1.40% (lanes not at their run's power) |
| Power, workload | - | 49.6 mW | 89.0 mW | 309.2 mW | 50.1 mW | 111.0 mW (lanes from their Liberty only) |
| Router and DRC violations | none beyond a stock block's | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | 90% | 99.0% / 100.0% | 100.0% / 99.5% | 99.8% / 99.8% | 100.0% / 100.0% | 100.0% / 99.8% |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 18 / 18 | 26 / 17 | 28 / 14 | 29 / 20 | 25 / 19 |
| Placed cells | about 265,000 in all | 30,131 (x4) | 27,624 | 80,929 (229,077 in all) | 30,298 (x4) | 80,929 |
| Verdict | SIGNOFF PASS | FAIL | PASS | OPEN | FAIL | FAIL |

The project's own checks on the same layouts (`make check-targets clock-slew ir-sum flat-timing scan-shift xprop`
and the ECO revision's `eco-budget ir-sum-eco flat-timing-eco`):

| Check | Base revision | ECO revision |
|---|---|---|
| Targets (utilization, channels, pin edges, M6 third, SLVT share, grant rooms) | pass at every level | - |
| Cell budget of the change (300 added or moved a lane) | - | pass, 280 added, 0 moved |
| Clock-path slew at SS, TT and FF, both modes (50 ps) | pass: lane 46.4 ps, gather partition 46.6 ps (SS) | - |
| Static IR drop summed over a partition and the top (2.5% a rail) | pass, 2.07% worst (gather, VDD) | not run, since the ECO top's drop left out the lanes' own power |
| Flat timing across the hierarchy | +10.5 ps setup (func, SS), +2.0 ps hold (func, FF), +3.0 ps hold (shift, FF); shift at SS not finished at this commit | -149.1 ps setup (func, SS), -0.8 ps hold (func, FF), both inside the changed lane |
| Scan shift through every chain, four-state reset check | pass (CI at `eee258f`, same layouts) | scan shift of the ECO lane not run |

## What is closed and what is open

Closed:

- The lane fills at two words per cycle at every `STAGE_DEPTH` from 4 to 31 ([runs/stage_depth.rst](runs/stage_depth.rst)),
  and CI runs the bench at depth 4 as well.
- Electrical checks pass at every level, both corners and both modes: the scan-enable tree is repaired with
  `scan_en` released, and SRAM clock pins hang on branches of their own ([runs/slew.rst](runs/slew.rst)). The
  project's clock-path slew check (50 ps at SS, TT and FF, both modes) passes at every level.
- The top's static IR drop, with each partition at its own run's power, and its sum with each partition's, are
  within their shares after the grid and bump plan were derived from the current (doc/spec.rst, Power grid;
  [runs/top_power_grid.rst](runs/top_power_grid.rst)).
- The top's clock is a designed trunk to the partitions, 466 ps deep in place of 516 ps
  ([runs/top_clock_plan.rst](runs/top_clock_plan.rst)).
- The gather partition signs off.
- The late change is specified, reviewed (doc/design_review.rst, Review of the late change), patched, tested in
  both shapes at depths 4 and 31, and made by a scripted stage on the base lane within its cell budget
  ([runs/eco.rst](runs/eco.rst)). Kernel stall cycles under colliding reads: 3068 in the base revision, 215 in the
  ECO revision (workload run, Verilator).
- `make handoff` writes the views of both revisions, and the partitions' LEF and Liberty are committed under
  `views/` and compared with the rebuilt ones by the sign-off. CI takes about 19 minutes
  ([runs/ci_time.rst](runs/ci_time.rst)).

Open, each listed in [signoff/pending](signoff/pending) where a check sees it:

- The lane's mutant score: 18 of 30 against 26 (control logic 18 of 20 passes). Every survivor needs a staged
  word, a waiting head or a staging depth below 8, which no legal input gives in the base revision at depth 31.
  A monitor over every run, resets in mid-fill and a larger proof patience each left the score as it was
  ([runs/verification.rst](runs/verification.rst)). The ECO lane, which uses the staging, catches 29 of 30.
- The top's check of its partitions' runs (levels) cannot pass while the lane's run is not PASS. The lane's whole
  run also recorded an error in its fault check, because the Makefile changed while the fault copies were made;
  all six faults were caught in a run of their own on the same layout.
- The ECO lane misses setup by 149.1 ps at SS on 16 endpoints, and one scan path misses hold at FF by 0.8 ps. The
  copied claim logic sits in the grant rooms, 15 to 40 um from the grant logic, and the repair may not add buffers
  within the 300-cell budget. Three attempts reached -93.4 to -184.7 ps, each over the budget
  ([runs/eco.rst](runs/eco.rst)). The ECO top therefore misses setup on the kernel inputs into the lanes
  (-112.4 ps). Its mutant score is 25 of 30 on the patched RTL, and its IR drop has to be judged again with the
  changed lanes at their own run's power, together with the ECO revision's IR sum.
- The review of the late change found a kernel read pattern that locks a bank at 3-word records into a loop that
  fills at 0.906 beats per cycle, and a longer drain of the staging while reads go on; neither has a fix within
  the requirements' rule (doc/design_review.rst, Review of the late change).
- Release runs (`signoff run --release`) were not made: each is a whole run, and the time went to the whole runs
  of both revisions. `make signoff` was not run from a clean checkout in one piece; its steps were run one by one.
- Overlapping records fill at fewer than eight words a cycle (doc/spec.rst, Known limits).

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
run. A fresh clone passed in 18 min 50 s at commit `eee258f` while a whole sign-off run used the machine too.

`make signoff` rebuilds every level, writes the top's bump feed points, makes the late change on the lane
(`make eco`), runs the whole sign-off on one level at a time for both revisions and then the project's own checks.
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
