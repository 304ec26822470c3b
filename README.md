# Pinnerel-PNC

`pnc` is a four-subarray phase-noise tracker and pre-FFT derotator for an FR2-2 radio unit, in ASAP7
at 1.0625 GHz (SS, 0.63 V, 100 C). It delays each subarray's samples by five OFDM symbols in a pair
of 256x256 SRAMs, smooths the PTRS phase measurements with a fixed-lag two-state filter, interpolates
a phase for every sample and derotates it with one complex multiply per lane. Two register stages
carry the transmit precoder's 384-bit bus across the block. The design is about 50,000 cells and
nine SRAMs.

![Placed pnc](runs/place_first.png)

The block is **not signed off**. It has been taken through clock tree synthesis and global routing
with its scan chains stitched. Hold is not closed yet, so detailed routing, GDS and the whole
sign-off run are the next work, and `make signoff` fails until they exist. The table gives each target against the
latest measured figure, with the commit and run that produced it.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Bench: every run on the RTL | pass | 10 of 10 pass | 4613661, `signoff --only lock,design,bench` |
| Throughput, output samples per 1,000 cycles | at least 925.0 | 925.22 | 4613661, bench `workload` |
| Latency beyond five symbols | at most 24 cycles | 12 cycles | 4613661, bench `workload` |
| Line and branch coverage | 90% each | 100% and 99.2% | 4613661, `signoff --only coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 4613661, `signoff --only mutants` |
| Cells at synthesis (`TABLE_DEPTH` 256) | about 50,000 | 50,262 | ac40abd, runs/synth_first.rst |
| Setup slack at placement, SS with OCV | no worse than -47 ps | +3.1 ps (`scan_in[0]`), +11.0 ps on function ports and registers | 1d5d807, runs/place_first.rst |
| Setup and hold at global route, after the clock tree | no negative slack | setup -17.2 ps (SS), hold -83.5 ps (SS) and -81.6 ps (FF) | 584847a, runs/groute_first.rst |
| Global route overflow | none | 0 on every layer | 584847a, runs/groute_first.rst |
| Port registers from their mean clock arrival | within 5% of the period | 4.5% (SS), 3.3% (FF) | 584847a, runs/groute_first.rst |
| Setup and hold in every mode, SS and FF, extracted | no negative slack | not run yet | |
| Utilization at floorplan, and placed | 52% at floorplan | 52.1%, and 53.0% placed | 1d5d807, runs/place_first.rst |
| SLVT share | at most 35% of cells | 0.2% at placement | 1d5d807, runs/place_first.rst |
| Spare cells | at least 2% of cell area, every point within 20 um | 2.39% (86 groups), farthest point 19.9 um | 1d5d807, runs/place_first.rst |
| Scan shift through every chain | all 8 chains | 8 of 8 (7 x 1,050 and 1 x 77 flops) | 2b668a5, tests/scan on the stitched netlist |
| No control output unknown after reset (Icarus) | none | none | 2b668a5, `make xcheck` |
| Static IR drop per rail | at most 3% | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, Python 3, and the `signoff` command, which is the project's
sign-off tool. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the vector and error-analysis checks, the flow through detailed placement with the constraint, macro and supply checks at global placement, `signoff --early` on the placed database, and the own checks, each also on its bad input. It takes about 30 minutes, over the 20 minutes aimed at, because synthesis and global placement alone take about 12 |
| `make place` | synthesis and the own stages through detailed placement, into `build/pnc/` |
| `make bench` | the testbench's runs on the RTL under `signoff` |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make check-layout` | holds the placed database to the floorplan and scan targets |
| `make scan-sim`, `make xcheck`, `make slvt` | the scan shift simulation, the four-state reset simulation and the SLVT share |
| `make picture` | draws a stage database as a PNG |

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

The main ones are hold closure after the clock tree, detailed routing, fill and GDS, the whole
sign-off run in both modes, the RTL freeze, and the metal-only revisions. `runs/runs.rst` lists
what has run so far.
