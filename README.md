# sf_slice

`sf_slice` is one slice of the coherent fabric's snoop filter. It tracks which of six agents may hold each 32-byte sector of 4,096 lines of 128 bytes, in two banks of 256 sets by 8 ways held in eight 256x128 SRAMs under SEC-DED, answers one lookup per cycle from the home node with the per-agent presence of the touched sectors, and back-invalidates the lines it must drop. It is built flat on ASAP7 with the seven-layer stack (M1 to M7) at 1.0 GHz. The plan is `doc/spec.rst`, the ports, messages and registers are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip integration.

![placed sf_slice](runs/placed.png)

Placed design of run r02 (commit 5e79ab9): the eight SRAMs along the north edge, registers coloured by unit (bank 0 blue, bank 1 cyan, back-invalidation queue red, ingress green, conflict tracker light green, registers purple, egress orange), other cells grey, M7 strap pairs brown.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, `func` | WNS >= 0 | +4.8 ps at placement, ideal clocks | r02, 5e79ab9 |
| hold at SS and FF | >= 0 | open: no clock tree yet | |
| `clk_core` insertion delay | <= 350 ps | open | |
| `clk_core` skew, macro clock pins included | <= 80 ps | open | |
| SLVT share of cells | <= 32% | 22.9% at placement | r02, 5e79ab9 |
| static IR drop, VDD and VSS | <= 3% | open: grid built, not analysed | |
| shapes on M8, M9, V7, V8 | none | platform without them; GDS and abstract not built yet | |
| utilization at the floorplan | 52% | 52% (core 224.05 x 149.34 um, die 228.37 x 153.12 um) | r02, 5e79ab9 |
| placed instances | about 50,000 | 45,335 at `BIQ_DEPTH` 28, the largest accepted depth | r02, 5e79ab9 |
| `lookups_per_cycle` | >= 0.99 | 1.0 | bench, 5e79ab9 |
| `random_lookups_per_cycle` | reported | 0.944 | bench, 5e79ab9 |
| `idle_latency_cycles` | <= 8 | 7 | bench, 5e79ab9 |

## Status

Closed: the specification, the RTL at full size, the testbench with its twelve runs (all pass in `signoff run --only lock,design,bench`), the seven-layer platform, the constraints for `func` and `shift`, synthesis, floorplan, power grid, scan swap and stitching of eight chains, and placement, which meets 1.0 ns at SS with ideal clocks.

Open: the clock tree, routing, ECO, GDS and hand-off views; the whole sign-off run; mutants and coverage in CI; the Murphi models' results in the documents. The design is not signed off.

## Use

The project needs the installed tools: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, and the ASAP7 platform of ORFS. `make model` also needs Rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, the checks' failure cases, the flow through placement, `signoff run --early` and the floorplan check |
| `make bench` | `signoff run signoff/sf_slice.toml --only lock,design,bench` |
| `make place` | platform, synthesis, floorplan, power grid, scan swap, placement and stitching |
| `make model` | the two Murphi models, outside CI |
| `make picture-placed` | the layout picture of the placed database |

Build results go to `build/`. A stage is redone when the content of its inputs changes.
