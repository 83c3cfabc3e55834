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

## Status

The RTL is frozen (doc/spec.rst, RTL freeze). Layout figures come from runs `finish-9` (lane), `finish-13` (gather
partition) and `finish-14` (top), made from commit `1c3f87c`, and from the whole sign-off runs on those layouts in
[runs/signoff_slu_lane.rst](runs/signoff_slu_lane.rst), [runs/signoff_slu_gather.rst](runs/signoff_slu_gather.rst)
and [runs/signoff_slu.rst](runs/signoff_slu.rst). The run figures are recorded in
[runs/signoff.csv](runs/signoff.csv). Layout figures rest on the kit's typical-only SRAM models, so their timing
and power at the macros are estimates. No level is signed off: the lane is OPEN on its mutant score, the gather
partition fails slew on its scan-enable tree, and the top fails its IR drop and the check of its partitions' runs.

| Target | Specification | Lane | Gather | Top | Run |
|---|---|---|---|---|---|
| Setup at SS, func | clk_core 740.7 ps, 22 ps uncertainty, 5% OCV | +26.6 ps | +28.5 ps | +4.1 ps | sign-off |
| Hold at FF | 8 ps uncertainty | +2.7 ps | +2.0 ps | +5.5 ps | sign-off |
| Hold across the hierarchy, FF | 0 | - | - | +1.5 ps (func), +3.0 ps (shift) | flat-timing |
| Setup across the hierarchy, SS | 0 | - | - | +13.8 ps (func) | flat-timing |
| Router and DRC violations | none beyond a stock block's | 0 and 0 | 0 and 0 | 0 and 0 | sign-off |
| Clock-pin slew at TT | at most 60 ps | 27.3 ps | 29.6 ps | 28.0 ps | sign-off |
| Port skew | at most 37 ps | 18.1 ps | 24.7 ps | 17.6 ps | sign-off |
| Static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | 0.52% | 0.77% | 3.23% VDD, 3.58% VSS | sign-off |
| IR drop summed over the levels | 2.5% per rail | - | - | 4.35% worst (gather VSS) | ir-sum |
| Power, workload | - | 49.5 mW | 89.2 mW | 220.7 mW | sign-off |
| Utilization | lanes 62%, gather 64% | 62.19% | 63.49% | - | check-targets |
| Channels between partitions | at most 10 um | - | - | 9.82 um | check-targets |
| Free M6 tracks over each lane | one third | 965 of 2,890 | - | 543 of 3,860 reserved tracks used | check-targets |
| SLVT share | at most 28% of cells | 0.13% | 5.16% | 8.07% (3.68% over all levels) | check-targets |
| Placed cells | about 265,000 in all | 29,714 (x4) | 28,338 | 82,373 | 229,567 in all |
| Macros | 41 | 8 (x4) | 9 | 0 | |
| Strided, gather and kernel rates | at least 0.99 a cycle | - | - | 1.00, 1.00, 1.00 | bench, workload |
| Kernel read latency | at most 4 cycles | exactly 4 | - | - | bench, every run |
| Line and branch coverage | 90% | 99.1% / 100% | 100% / 99.5% | 99.8% / 99.8% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 20 / 18 | 27 / 17 | 28 / 14 | sign-off |

The flat timing figures come from `make flat-timing` on the same layouts, with the sign-off runs' parasitics where
a run was made from the layout, else the flow's own extraction.

## What is closed and what is open

Closed at every level: the specification, interface and review table; the protocol model checks; the RTL and the
self-checking testbench with the three throughput figures; constraints by mode; synthesis at the real clock with
`STAGE_DEPTH` at 31 (the largest legal depth, since the unit comes out smaller than planned: see
[runs/synthesis.rst](runs/synthesis.rst)); equivalence of the synthesized and the routed netlists with the RTL;
the designed floorplans and their check; scan stitching with a shift simulation through all 64 chains; clock
trees, routing, fill and GDS; the four-state reset check; coverage; gate-level simulation, crossings, DRC, LVS,
timing and clocks in the whole sign-off runs; flat timing across the hierarchy; RTL freeze with each level's
outline.

Open, each listed in [signoff/pending](signoff/pending) where a check sees it:

- The lane's mutants: 20 of 30 caught against 26. The survivors sit in the staging slots that only the late
  change fills, so no test of the base revision reaches them. The top's check of its partitions' runs cannot
  pass while the lane's run is open.
- The top's static IR drop: 3.23% on VDD and 3.58% on VSS against 1.5%. The worst points are the lanes, each
  reported as one node that carries the lane's whole current; the top's own cells reach 1.56% and 2.28%
  ([runs/signoff_slu.rst](runs/signoff_slu.rst)).
- The gather partition's scan-enable tree reaches 0.360 ns of slew at SS against 0.32 ns on 40 pins. The top's
  route stage repairs slews with a 10% margin, and the partition's does not yet.
- The IR drop summed over a partition and the top reaches 4.35% against 2.5%, because the top's own share is over.
- The lane fills at full rate only from a staging depth of 6, against the requirement that the rates hold at
  any depth from 4 to 31. The chosen depth, 31, holds it.
- Overlapping records fill at fewer than eight words a cycle (doc/spec.rst, Known limits).
- The top's port paths into the partitions keep about 10 ps of setup at sign-off, because the derates on the
  top's tree still take about 35 ps of each such path. The partition trunk of run `finish-15` took the tree from
  516 ps to 466 ps, and that layout has so far been through the sign-off's slack and clock checks alone
  ([runs/top_clock_plan.rst](runs/top_clock_plan.rst)).
- The late change (ECO) is specified, and its RTL is a patch in `eco/` that the build applies to a copy
  ([runs/eco_rtl.rst](runs/eco_rtl.rst)). It is not yet placed, routed or signed off.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It builds the documents, runs the testbench and draws mutants at every level under the sign-off command,
synthesizes every level at full size and takes it through placement, scan, clock tree and routing to GDS, checks
the placed floorplans, runs the early sign-off checks on the placed layouts, holds the routed layouts' router
violations and slack to [signoff/pending](signoff/pending), proves the synthesized and the routed netlists equal
to the RTL, and runs the four-state reset check and the scan shift simulation. The steps run side by side on 15
cores (`CI_CORES`), and every tool keeps its fixed thread count, so the results are those of a serial run. It
takes about 20 minutes on a machine that other jobs share, three quarters of it in the top's mutants
([runs/ci_time.rst](runs/ci_time.rst)). Other targets run one step at a time unless you give make `-j`, as in
`make -j15 bench`. `make model` runs the protocol model checks, and `make signoff` rebuilds every level, writes
the top's bump feed points, runs the whole sign-off on one level at a time and then the project's own checks
(targets, clock trees, IR drop summed over the levels, flat timing, scan shift and the four-state reset check).

The late change is built from a patched copy. `make eco-src` writes `rtl/` and `tb/` with every patch in `eco/`
applied to `build/eco/src/`, and `make eco-bench`, `make eco-bench-depth` and `make eco-synth` run the bench and
synthesis on that copy.

The project needs these tools on the path: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD, KLayout, Yosys, Python 3 with docutils, GNU make, and `rumur` for the model checks. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`. Build output goes to `build/`, which you can make a link to a cache folder.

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
