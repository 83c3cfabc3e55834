# Stream load unit

The stream load unit (`slu`) of a stream-processor inference accelerator fetches streams of records from memory
over a 512-bit AXI4 read port and writes them into four stream register file lanes, one for each ALU cluster. A
lane holds two halves: the kernel reads one half through a 256-bit port while the unit fills the other, and a
swap handshake passes the halves over. The unit is built in ASAP7 for 1.35 GHz as three hardened levels: the lane
partition `slu_lane` (four instances), the gather partition `slu_gather` and the top `slu`, with 41 SRAM macros.

![Routed top level](runs/slu_routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the design review in [doc/design_review.rst](doc/design_review.rst).

## Status

Figures come from commit `e08ef8a` (layout, runs `finish-6` and the layout sign-off runs in
[runs/routed_levels.rst](runs/routed_levels.rst)) and `4cce103` (testbench, coverage and mutants in
[runs/verification.rst](runs/verification.rst)). Layout figures rest on the kit's typical-only SRAM models, so
their timing at the macros is an estimate. One whole sign-off run has been made, at the lane ([runs/signoff_slu_lane.rst](runs/signoff_slu_lane.rst)):
24 checks pass there, and nothing is signed off yet.

| Target | Specification | Lane | Gather | Top | Run |
|---|---|---|---|---|---|
| Setup at SS, func | clk_core 740.7 ps, 22 ps uncertainty, 5% OCV | +51.2 ps | +21.1 ps | -2.4 ps | finish-6 |
| Hold at FF, func | 8 ps uncertainty | +3.7 ps | +1.4 ps | +3.6 ps | finish-6 |
| Router violations | none | 0 | 0 | 0 | finish-6 |
| Clock-pin slew at TT | at most 60 ps | 27.7 ps | 29.9 ps | 33.7 ps, worst of all levels | layout sign-off (partitions), clock-report |
| Utilization | lanes 62%, gather 64% | 62.20% | 63.92% | - | check-targets |
| Channels between partitions | at most 10 um | - | - | 9.82 um | check-targets |
| Free M6 tracks over each lane | one third | 965 of 2,890 | - | 127 of 3,860 reserved tracks used | check-targets |
| SLVT share | at most 28% of cells | 0.03% | 3.9% | 8.2% (3.6% over all levels) | check-targets |
| Placed cells | about 265,000 in all | 29,877 (x4) | 29,610 | 83,846 | finish-6, 232,964 in all |
| Macros | 41 | 8 (x4) | 9 | 0 | finish-6 |
| Strided beats per cycle | at least 0.99 | - | - | 1.00 | bench, workload |
| Gather requests per cycle | at least 0.99 | - | - | 1.00 | bench, workload |
| Kernel reads per cycle | at least 0.99 | - | - | 1.00 | bench, workload |
| Kernel read latency | at most 4 cycles | exactly 4 | - | - | bench, every run |
| Line and branch coverage | 90% | 99.0% / 100% | 100% / 99.4% | 99.8% / 99.7% | coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 20 / 18 | 26 / 17 | 28 / 14 | mutants |
| Static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | 0.44% | not run | not run | sign-off, lane |
| DRC and LVS | no error beyond a stock block's | pass | not run | not run | sign-off, lane |
| Hold across the hierarchy | 0 | - | - | -13.8 ps at FF | flat-timing |


## What is closed and what is open

Closed at every level: the specification, interface and review table; the protocol model checks; the RTL
and the self-checking testbench with the three throughput figures; constraints by mode, passing the early
sign-off checks; synthesis at the real clock with `STAGE_DEPTH` at 31 (the largest legal depth, since the
unit comes out smaller than planned: see [runs/synthesis.rst](runs/synthesis.rst)); equivalence of the
synthesized and the routed netlists with the RTL; the designed floorplans and their check; scan stitching with a shift
simulation through all 64 chains; clock trees, routing, fill and GDS; the four-state reset check; coverage.

Open, each listed in [signoff/pending](signoff/pending) where a check sees it:

- The lane's mutants: 20 of 30 caught against 26. The survivors sit in the staging slots that only the late
  change fills, so no test of the base revision reaches them.
- The routed top misses setup by 2.4 ps on `krd2_req_ready`.
- The lane fills at full rate only from a staging depth of 6, against the requirement that the rates hold at
  any depth from 4 to 31. The chosen depth, 31, holds it.
- Overlapping records fill at fewer than eight words a cycle (doc/spec.rst, Known limits).
- The lane's whole sign-off run fails gate-level simulation: an assertion in the top's lane FIFO is judged
  before the reset reaches it when the simulation starts from a random state. Its `record` check waits for a
  run with `--record`.
- Whole sign-off runs of the gather and the top have not been made, so their power, IR drop, DRC, LVS,
  gate-level simulation and crossings are not yet judged.
- Hold across the hierarchy misses by 13.8 ps at FF (flat timing), though each level alone meets it.
- The late change (ECO) is not built. The RTL is not frozen.


## Building and testing

The test command, which CI runs on every landing, is

    make ci

It builds the documents, runs the testbench and draws mutants at every level under the sign-off command,
synthesizes every level at full size and takes it through placement, scan, clock tree and routing to GDS, checks
the placed floorplans, runs the early sign-off checks on the placed layouts, holds the routed layouts' router
violations and slack to [signoff/pending](signoff/pending), proves the synthesized and the routed netlists equal
to the RTL, and runs the four-state reset check and the scan shift simulation. It takes about 50 minutes. `make model` runs the protocol model checks, and
`make signoff` rebuilds every level and runs the full sign-off.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits, and the list of open items |
| `designs/` | the design descriptions that the sign-off command reads |
| `runs/` | the table of runs, run records and layout pictures |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `doc/` | specification, interface and design review |
