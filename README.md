# Pinnerel-PNC

`pnc` is a four-subarray phase-noise tracker and pre-FFT derotator for an FR2-2 radio unit, in ASAP7
at 1.0625 GHz (SS, 0.63 V, 100 C). It delays each subarray's samples by five OFDM symbols in a pair
of 256x256 SRAMs, smooths the PTRS phase measurements with a fixed-lag two-state filter, interpolates
a phase for every sample and derotates it with one complex multiply per lane. Two register stages
carry the transmit precoder's 384-bit bus across the block. The design is about 50,000 cells and
nine SRAMs.

![Routed pnc](runs/close_first.png)

The block is **not signed off**. The closure pass `close_first` (runs/close_first.rst) rebuilt it
from the floorplan with the clock pins on the north edge, a power grid with M7 straps, a placement
wire model fitted to extraction, scan chains reordered on the clock tree, the kit's hold cells and
a timing ECO stage on the routed database. Before its ECO stage, sign-off's `slack`, `clocks` and
`electrical` checks on the routed layout (commit 2c6c530) found setup -2.2 ps, hold down to
-11.9 ps at FF, port registers 52.1 ps from the mean clock arrival (over 47.1) and one slew pin. The whole
sign-off run of the final layout after the ECO stage (commit 52d417e, `signoff run
signoff/pnc.toml -D flow=build/close1`) passes setup, slew, port buffers, LVS, placement, grid,
power, IR drop, equivalence and gate-level simulation, and DRC passed on two further window sets.
It missed hold at FF by 1.4 ps on one path, and the clock pin slew at TT on 29 port registers whose
clock pins the ECO stage moved up one tree level (159 ps against 60 ps). A second ECO round (commit
03a14bc, `make eco2`) closed hold: setup +10.6 ps and hold +7.5 ps pass in every mode and corner by
sign-off, with electrical, routing, LVS and IR drop passing on that layout. The clock pin slew stays at
159.5 ps on 37 pins and is the one open item in signoff/pending; DRC of the second round's layout
was not recorded. `make signoff`
has not yet run from a clean checkout. The table gives each target against the latest measured
figure, with the commit and run that produced it.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Bench: every run on the RTL | pass | 10 of 10 pass | 80888c3, `route_first` sign-off |
| Bench on the synthesized and final netlists | pass | pass | 80888c3, `route_first` sign-off (`gatesim`) |
| Throughput, output samples per 1,000 cycles | at least 925.0 | 925.22 | 80888c3, bench `workload` |
| Latency beyond five symbols | at most 24 cycles | 12 cycles | 80888c3, bench `workload` |
| Line and branch coverage | 90% each | 100% and 99.24% | 80888c3, `route_first` sign-off |
| Mutants caught, all and control | 85% and 70% | 30 of 30, 20 of 20 | 80888c3, `route_first` sign-off |
| Setup, every mode, SS with OCV, extracted | no negative slack | passes (+10.6 ps) | 03a14bc, `close_first` second ECO round, sign-off |
| Hold, every mode, SS, TT and FF, extracted | no negative slack | passes (worst +7.5 ps); after the first round -1.4 ps at FF | 03a14bc, `close_first` second ECO round, sign-off |
| Port registers from their mean clock arrival | within 5% of the period (47.1 ps) | 35.5 ps SS, 28.4 ps FF | 52d417e, `close_first`, ECO stage report |
| Register tree, SS extracted | skew about 40 ps aimed at | skew 108.7 ps, mean `clk` 343.6 ps, mean `aclk` 333.4 ps | 52d417e, `close_first` |
| Hold buffers | under 5% of cells aimed at | 4,975 (8.3% of 59,710), against 9,519 (13%) before | 52d417e, `close_first`, `make hold-report` |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | pass | 52d417e, `close_first` sign-off (`electrical`) |
| Global route overflow | none | 0 on every layer | 1b53757, `close_first` |
| Router violations | none | 0 after detailed route and after the ECO route | 52d417e, `close_first` |
| DRC of the power grid | none beyond a stock block's | 0 markers on two window sets (grid alone) | 1b53757, `make grid-check` |
| LVS of the final layout | clean | clean | 52d417e, `close_first` sign-off |
| DRC of the final layout | none beyond a stock block's | 0 markers on the windows of `--seed 2` and `--seed 3` | 52d417e, `close_first` |
| Static IR drop per rail | at most 3% | pass | 52d417e, `close_first` sign-off (`ir`) |
| Clock pin slew at TT | at most 60 ps | **159.5 ps on 37 pins** (the moved port registers) | 03a14bc, `close_first` second ECO round, sign-off (`clocks`) |
| Outline | die 58,230 to 58,240 um2 | 341.28 x 170.64 um (58,236 um2) | 52d417e, `make check-final` |
| Utilization at floorplan, and final | 52% at floorplan | 52.1%, and 54.6% routed | 52d417e, `close_first` |
| SLVT share | at most 35% of cells | 0.9% | 52d417e, `make slvt-final` |
| Spare cells | at least 2% of cell area, every point within 20 um | 2.62% (106 groups, 211.7 um2), farthest point 19.9 um | 52d417e, `make check-final` |
| Scan shift through every chain | all 8 chains | 8 of 8 on the final netlist | 52d417e, `make scan-sim-final` |
| No control output unknown after reset (Icarus) | none | none | 52d417e, `make xcheck` |

Two of the project's own checks stand in for targets that the sign-off command does not measure:
`make check-final` (outline, utilization, keep-outs, pin sides, macro orientation, spare-cell area
and reach, routing layers and the grid's M7 straps) and `make slvt-final`. Both run on the final
database in `make signoff`, with the scan shift, the four-state simulation, the flow's extracted
timing (`make sta-extracted`) and the hold buffer report (`make hold-report`).

## RTL freeze

The RTL is frozen at the content of commit 2c7d1ba, which is what this pass implemented. From here
an RTL change needs a reason from a report, a review or a failing test. No RTL change was called for
by the reports of this pass. Coverage runs in CI with the bench and the mutants. No code is excluded
from coverage. Two branches are not reached by the bench: the saturation of an event counter at
0xFFFF (`rtl/pnc_regs.sv`, 65,535 events), and the test-mode reset bypass of the synchronizer
(`rtl/pnc_reset_sync.sv`), which the functional bench never selects.

The outline at freeze is 341.28 x 170.64 um (58,236 um2), with a core of 336.96 x 168.48 um.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, Python 3, and the `signoff` command, which is the project's
sign-off tool. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the vector and error-analysis checks and the metal-only revisions' patched benches and early checks (`make eco-ci`), beside the flow through global placement with its constraint, macro and supply checks and `signoff --early` on the stitched database, then through detailed placement for the layout check (keep-outs hold only on a legal placement), and the own checks, each also on its bad input |
| `make place` | synthesis and the own stages through detailed placement, into `build/pnc/` |
| `make eco` | the flow on to the clock trees, global and detailed routing, fill, and the timing ECO stage on the routed database |
| `make final` | the final database, netlist and GDS from the ECO stage |
| `make signoff` | `make final`, the hand-off views, the own checks and reports on the final database and netlist, and `signoff run` on the routed GDS |
| `make views` | the hand-off views in `build/pnc/views/`: LEF, Liberty at SS and FF, SPEF, SDC of both modes, netlist |
| `make grid-check` | the power grid alone, filled and streamed, through the kit's DRC deck |
| `make calibrate-rc` | fits the placement wire model to a routed run's SPEF and compares the two |
| `make sta-extracted`, `make hold-report` | the final database's timing on its SPEF per mode and corner, and the hold buffers by endpoint kind |
| `make xor`, `make spare-map`, `make handoff` | the base-layer XOR of a revision against the base, the spare-cell map (doc/spare_map.rst), and the hand-off package; each has a `-bad` target that must fail |
| `make eco1-bench`, `make eco2-bench` | the patched benches of the metal-only revisions |
| `make bench` | the testbench's runs on the RTL under `signoff` |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make check-layout` | holds a placed database to the floorplan and scan targets |
| `make scan-sim`, `make xcheck`, `make slvt` | the scan shift simulation, the four-state reset simulation and the SLVT share; `scan-sim-final`, `slvt-final` and `check-final` run on the final database |
| `make picture`, `make picture-gds` | draws a stage database, or M2 to M7 of the GDS, as a PNG |

`build/` may be a link to a larger disk. Each stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the error analysis and the vector generator |
| `tests/cases/` | the generated vectors, and small inputs of the project's own checks |
| `views/` | the behavioural model of the 128x64 SRAM, which the kit does not ship |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | the ORFS synthesis settings and the own OpenROAD stages |
| `signoff/` | the sign-off configuration, the specification's limits, and open items |
| `doc/` | the specification, the interface description, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

The open items stand in signoff/pending with their figures and causes. The clock pin slew on the
port registers that the ECO stage moved up the tree is the one sign-off miss, and its cause at the
worst pin is not found yet. The register tree's skew (108.7 ps)
and the hold buffer share (8.3%) miss the figures aimed at: the gather slots of lanes 1 and 2 sit on
gated trees 20 to 40 ps later than the ungated mean, and the spare flops in the spare columns are
the latest sinks. The whole sign-off run of `close_first` and `make signoff` from a clean checkout
are still to be recorded. The metal-only revisions have their patches, benches, configurations,
XOR and spare map, but their ECO databases are not built yet. `runs/runs.rst` lists what has run.
