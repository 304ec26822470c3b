# Pinnerel-PNC

`pnc` is a four-subarray phase-noise tracker and pre-FFT derotator for an FR2-2 radio unit, in ASAP7
at 1.0625 GHz (SS, 0.63 V, 100 C). It delays each subarray's samples by five OFDM symbols in a pair
of 256x256 SRAMs, smooths the PTRS phase measurements with a fixed-lag two-state filter, interpolates
a phase for every sample and derotates it with one complex multiply per lane. Two register stages
carry the transmit precoder's 384-bit bus across the block. The design is about 50,000 cells and
nine SRAMs.

![Routed pnc, M2 to M7 of the final GDS of run resets_second](runs/resets_second.png)

**Release 1.2 is commit 7c9ec81: `pnc`, `pnc_eco1` and `pnc_eco2` are signed off.** `make signoff
RELEASE=1` from a clean checkout with an empty build folder (run `release_third`,
runs/release_third.rst) built the base to GDS and both metal-only revisions on its final database,
and `signoff run --release` answered **SIGNOFF PASS** at each level (`pnc` 29 checks passed,
`pnc_eco1` 30, `pnc_eco2` 30), its `record` check equal to the record of run
`resets_second` at each level, every own check passed, and each revision's base-layer XOR shows no
difference on any of the 33 layers below M1. Release 1.2 mends the reset fault of releases 1.0 and
1.1: each synchronized reset now reaches the other clock domain through a registered copy (design
review R23, "RTL freeze" below). Its outline, pins, constraints and function in operation are
release 1.1's; the integration notes give what changes for the chip top. Later commits change
only tests and documents.

The kit has only a typical model of each SRAM, which the block reads at both corners with a 0.90
early and 1.10 late derate. Every setup and hold figure in this file includes the paths that start
or end at a macro pin, and for those paths it is an estimate on that model: setup and hold into the
macro inputs at SS and FF, and hold after the macro outputs at FF. Rows that give setup or hold are
marked "(macro paths estimated)". `make sta-extracted` reports the macro paths apart (run
`resets_second`: hold into the macro inputs +30.0 ps and after the macro outputs +90.4 ps at FF).

Release 1.2's figures against the targets (run `resets_second`, commits 8aeb800 and 4ee2f0c, `make
signoff` with `signoff run --record`, which the release run repeated within its record check;
sign-off's figures are in runs/signoff.csv):

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off verdicts, `pnc`, `pnc_eco1`, `pnc_eco2` | SIGNOFF PASS | SIGNOFF PASS (28, 29, 29 passed; `record` not compared in a recording run); with `--release`, 29, 30 and 30 passed | sign-off; run `release_third` at 7c9ec81 |
| Bench: every run on the RTL; on the synthesized and final netlists | pass | 14 of 14; 20 of 20 | sign-off (`bench`, `gatesim`) |
| Throughput, output samples per 1,000 cycles | at least 925.0 | 925.22 | sign-off |
| Latency beyond five symbols | at most 24 cycles | 12 cycles | sign-off |
| Coverage and mutants | the limits of signoff/pnc.limits.toml | pass (one survivor, listed under "Open items") | sign-off |
| Setup, both modes, SS, TT, FF, OCV, extracted (macro paths estimated) | no negative slack | +24.8, +246.5, +319.8 ps | sign-off (`slack`) |
| Hold, both modes, SS, TT, FF, extracted (macro paths estimated) | no negative slack | +16.0, +11.7, +5.1 ps | sign-off (`slack`) |
| Port registers from their mean clock arrival | within 5% of the period (47.1 ps) | 24.6, 31.3 and 36.3 ps at SS, TT and FF; 0 of 982 over | sign-off (`clocks`) |
| `clk` register skew at SS extracted | at most 50 ps, 40 aimed at | 47.4 ps (met; 40 not reached); sign-off's `clock_skew_ns`, the worst corner (FF), 54.0 ps | flow's report of the final database; sign-off |
| `clk` and `aclk` mean latency at SS | - | 363.3 and 348.5 ps | flow's report |
| Clock pin slew at TT | at most 60 ps | 28.1 ps, 0 of 7,455 pins over | sign-off (`clocks`) |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits, 5% inside aimed at | pass; worst slew 285.4 of 320 ps (10.8% inside), capacitance 16.7 of 23.0 fF | sign-off (`electrical`) |
| Power at TT on the workload | at most 65 mW (release 1.1's target) | 60.77 mW: macros 39.35, clock 6.70, sequential 8.59, combinational 6.14 (standard-cell leakage 1.24 inside the last three) | sign-off (`power`) |
| Static IR drop per rail | at most 3% | VDD 1.24%, VSS 1.01% | sign-off (`ir`) |
| Hold buffers, share of standard cells | under 5% | 2,215 (3.9% of 57,069): 642 port, 1,188 function data, 385 scan input, 0 macro input | `make hold-report` |
| Standard-cell area, cells | below release 1.0's 8,065.6 um2 | 7,818.8 um2, 57,069 placed cells (50,054 synthesized) | sign-off |
| Global route overflow; router violations | none | 0 on every layer; 0 after routing, each ECO round and the clean-up | flow |
| DRC of the final layouts | the kit's deck | pass at each level: 258 rules on 126 of the die's 630 windows; 48,148 markers in 17 rules that stock blocks break too are not judged (sign-off's note) | sign-off (`drc`) |
| LVS of the final layouts | clean | clean at each level | sign-off (`lvs`) |
| Outline | die 58,230 to 58,240 um2 | 341.28 x 170.64 um (58,236 um2) | sign-off (`goals`), `make check-final` |
| Utilization at floorplan, and final | 52% at floorplan | 52.1%, and 54.2% routed | `make check-final` |
| SLVT share | at most 35% of cells | 1.1% (653 of 57,069) | `make slvt-final` |
| Spare cells | at least 2% of cell area, every point within 20 um | 2.69% (106 groups, 211.7 um2), farthest point 19.9 um | `make check-final` |
| Pins against release 1.0's | all equal | 1,098 of 1,098 | `make pins-check` |
| Scan shift through every chain; no control output unknown after reset | 8 of 8; none | 8 of 8 at each level; none | `make scan-sim-final`, `eco1-scan`, `eco2-scan`, `make xcheck` |
| Reset assertion across the clock domains | the interface description's "Resets" | 3,765 trials, none failed; on the design before the change 283 fail, 15 of them in the `aresetn` runs | `make reset-timing`, `make reset-timing-bad`, with the gate-enable check (runs/resets_second.rst) |
| Revisions: spare cells, nets rerouted, router violations | none left | `pnc_eco1` 32 cells, 80 nets, 0; `pnc_eco2` 62 cells, 142 nets, 0 | `make eco1-layout`, `make eco2-layout` |
| Revisions: setup at SS; hold at FF (macro paths estimated) | no negative slack, setup at least the base's | `pnc_eco1` +24.8, +5.1 ps; `pnc_eco2` +24.8, +4.8 ps | sign-off |
| Revisions: routed netlist against the patched RTL; base layers, placement, tree, pins, outline | equivalent; unchanged | pass at each revision (`equiv`, `frozen`) | sign-off |
| Revisions: base-layer XOR against the base | no difference | 0 on each of 33 layers, each | `make xor` |
| CI (`make ci` through `.ci/run`, empty HOME) | 20 minutes aimed at | 12 of 12 passed in 24.2 min on an otherwise idle machine: over the 20 minutes aimed at (at 7c9ec81, 39.4 min at the lowest priority beside the release run) | a20e12e, fresh clone |

Two of the project's own checks stand in for targets that the sign-off command does not measure:
`make check-final` (outline, utilization, keep-outs, pin sides, macro orientation, spare-cell area
and reach, routing layers and the grid's M7 straps) and `make slvt-final`. Both run on the final
database in `make signoff`, with the scan shift, the four-state simulation, the reset assertion
check, the flow's extracted timing (`make sta-extracted`) and the hold buffer report
(`make hold-report`).

Release 1.0 was commit 0da0cbb (run `release_first`, runs/release_first.rst), and release 1.1 commit
99ba33c (run `release_second`, runs/release_second.rst); each, like release 1.2, stays buildable from its commit: in a
clean clone, `git checkout COMMIT` and `make signoff RELEASE=1` with an empty `build/` rebuild it and
compare it with its own record. Both carry the reset fault of design review R23.

## Release 1.1

Release 1.1 recovers power and area on the same function, constraints, outline and pins: each
macro's clock is gated with its access enable, the `clk` tree is balanced across the gates and
again on the extracted wires, repair keeps 10% inside each slew and capacitance limit, and every
pin is placed from release 1.0's pin file. Run `recover_first` (runs/recover_first.rst, commit
ab14300) decided the methods. Run `recover_second` (runs/recover_second.rst) rebuilt the base in
the working copy, found and fixed a setup miss of `pnc_eco2` (commit 4c644d6), and recorded the
figures of all three levels (runs/signoff.csv, commit 99ba33c). Run `release_second`
(runs/release_second.rst) is release 1.1: `make signoff RELEASE=1` at 99ba33c from a clean
checkout, whose final databases, views and figures equal the recording run's.

Release 1.0 stays buildable from its commit: in a clean clone, `git checkout 0da0cbb` and `make
signoff RELEASE=1` with an empty `build/` rebuild it and compare it with its own record.

| Figure | Release 1.1 target | Release 1.0 (0da0cbb, run `release_first`) | Release 1.1 (99ba33c, run `release_second`) |
|---|---|---|---|
| Sign-off verdicts, `pnc`, `pnc_eco1`, `pnc_eco2` (`--release`) | SIGNOFF PASS | SIGNOFF PASS (29, 30, 30 passed) | SIGNOFF PASS (29, 30, 30 passed) |
| Power at TT on the workload (sign-off) | at most 65 mW | 85.85 mW: clock 6.96, sequential 8.61, combinational 6.37, macros 63.92 (standard-cell leakage 1.24 is part of the first three) | 61.01 mW: clock 6.82, sequential 8.59, combinational 6.25, macros 39.35 (standard-cell leakage 1.24 is part of the first three) |
| Macro clock power from the Liberty | at most 3 mW | 25.7 mW | 1.19 mW |
| `clk` register skew at SS extracted | at most 50 ps, 40 aimed at | 114.1 ps | 48.2 ps (met; 40 not reached) |
| `clk` and `aclk` mean latency at SS | - | 343.9 and 333.4 ps | 365.0 and 354.1 ps (`aclk` skew 1.8 ps); macro clock pins 56 to 108 ps before the `clk` mean at the tree stage |
| Hold buffers, share of standard cells (`make hold-report`) | under 5% | 5,222 (8.7% of 60,001): 1,050 port, 1,479 function data, 497 scan input, 2,196 macro input | 2,453 (4.3% of 57,367): 1,082 port, 905 function data, 374 scan input, 92 macro input |
| Standard-cell area (sign-off), cells | below 8,065.6 um2 | 8,065.6 um2, 60,001 cells | 7,830.8 um2, 57,367 cells |
| Worst data slew | at least 5% inside | 315.9 of 320 ps | 287.0 of 320 ps (10.3% inside) |
| Clock pin slew at TT | at most 60 ps | 31.1 ps | 31.2 ps |
| Port registers from the mean, SS | within 47.1 ps | 42.5 ps | 12.4 ps |
| `pnc`: setup at SS, TT, FF (macro paths estimated) | no negative slack | +10.8 ps at SS | +21.8, +258.6, +314.3 ps |
| `pnc`: hold at SS, TT, FF (macro paths estimated) | no negative slack | +13.8, +16.5, +4.0 ps | +17.9, +15.2, +6.7 ps |
| Hold at FF, flow's report and sign-off (macro paths estimated) | both at least 0 | -8.3 and +4.0 ps | +6.7 and +6.7 ps |
| Static IR drop, VDD and VSS | at most 3% | 1.59%, 1.46% | 0.84%, 0.90% |
| Pins against release 1.0's LEF | all equal | | 1,098 of 1,098 equal (`make pins-check`) |
| `pnc_eco1`: setup at SS, TT, FF; hold at SS, TT, FF (macro paths estimated) | no negative slack, setup at least the base's | +10.7 ps at SS; +13.8, +16.5, +4.0 ps | +21.8, +258.7, +313.4 ps; +18.2, +15.2, +6.7 ps |
| `pnc_eco2`: setup at SS, TT, FF; hold at SS, TT, FF (macro paths estimated) | no negative slack, setup at least the base's | +5.4 ps at SS; +13.7, +16.5, +4.0 ps | +21.8, +238.5, +313.2 ps; +18.3, +15.2, +6.7 ps |
| Revisions: spare cells, nets rerouted, router violations | none left | 32 and 58 cells, 79 and 136 nets, 0 | 33 and 60 cells, 82 and 138 nets, 0 |
| DRC of the final layouts (sign-off's deck) | pass | pass: 258 rules on 126 of 630 windows; 48,191 markers in 18 rules not judged | pass at each level: 258 rules on 126 of the die's 630 windows; 47,969 markers in 18 rules that stock blocks break too are not judged (sign-off's note) |
| Revisions: XOR below M1, scan shift | no difference, 8 of 8 chains | 0 of 33 layers, 8 of 8, each | 0 of 33 layers, 8 of 8, each |
| CI (`.ci/run`, empty HOME, fresh clone) | 20 minutes aimed at | 15.9 min (b646c03) | 16.3 min, 10 passed (99ba33c) |

### After release 1.1

Run `recover_third` (runs/recover_third.rst, commit 9fcc15e) rebuilt the base with each input
port's hold taken by its input buffer, sized as a delay cell, and one hold cell at most, and with
the macro clock gates placed for 20 ps of macro input hold (run `ports_first`, runs/ports_first.rst,
judged the choices at the tree stage). `make signoff` recorded it at all three levels in
runs/signoff.csv: SIGNOFF PASS (28, 29, 29 passed). It is not a release; release 1.1 stays 99ba33c.

| Figure | Release 1.1 (99ba33c, `release_second`) | Run `recover_third` (9fcc15e, recorded) |
|---|---|---|
| Power at TT, workload | 61.01 mW | 60.86 mW: clock 6.81, sequential 8.59, combinational 6.12, macros 39.35 |
| Standard-cell area, cells | 7,830.8 um2, 57,367 | 7,824.8 um2, 57,239 |
| Hold buffers (`make hold-report`) | 2,453 (4.3%): port 1,082, function 905, scan 374, macro input 92 | 2,331 (4.1%): port 715, function 1,228 (253 of them after macro outputs), scan 388, macro input 0 |
| Input ports by hold cells before their register | 2 with 0, 25 with 1, 408 with 2, 58 with 3 | 21 with 0, 295 with 1, 175 with 2, 2 with 3; 485 input buffers sized as delay cells |
| `clk` skew at SS extracted (sign-off) | 48.2 ps | 48.7 ps |
| `pnc` setup at SS, TT, FF; hold at SS, TT, FF (macro paths estimated) | +21.8, +258.6, +314.3; +17.9, +15.2, +6.7 ps | +21.1, +235.5, +291.9; +20.9, +15.3, +5.9 ps |
| `pnc_eco1`, `pnc_eco2` setup at SS; hold at FF (macro paths estimated) | +21.8, +21.8; +6.7, +6.7 ps | +21.1, +21.1; +5.9, +6.0 ps |
| Static IR drop, VDD and VSS | 0.84%, 0.90% | 1.19%, 1.00% |
| Revisions: spares, nets; XOR; scan shift | 33 and 60, 82 and 138; 0 of 33; 8 of 8 | the same |

Run `resets_first` (runs/resets_first.rst) rebuilt the base on the registered reset copies
(commit b0838a5) and ran its routed ECO rounds in four builds: the `clk` skew came out at 65.4 ps
with the rounds of release 1.1, 54.5 ps after a first round that also balances the gate trees and
register leaves (commit cb12334), and later again when the second round upsized gates on a net
that several gates share (61.6 ps) or moved them (94.5 ps). Run `resets_second`
(runs/resets_second.rst, commit 8aeb800) keeps that first round and lets the second only delay
what is early: 47.4 ps at SS.

CI at commit 42bb5b1 (`.ci/run` in a fresh clone, empty HOME) passed, 12 of 12, in 29.1 minutes at
the lowest priority beside a base build, so its time says nothing of the 20 minutes aimed at.

## RTL freeze

The RTL was frozen at the content of commit 2c7d1ba. From there an RTL change needs a reason from a
report, a review or a failing test. One change has been made since, for release 1.1 (commit
0817687): each SRAM wrapper gates its macro's clock with the macro's access enable, behind the
clock-gate wrapper with `scan_en` as test enable. Its reason is release 1.0's power report (run
`release_first`): the macros' Liberty charges 1.345 pJ on every clock edge, enabled or not, which
was 25.7 mW of the 85.85 mW at TT, while a buffer macro is accessed about one cycle in thirteen.
The function is unchanged, and the locked testbench passes on the changed RTL as it stands.

A second change (commit b0838a5) times each reset where the other clock domain takes it. Each
synchronized reset is asserted asynchronously, and the `clk` domain's reset was taken as it stood by
`aclk` registers of the AXI4-Lite side, and the `aclk` domain's reset by `clk` registers and gate
enables of the register block. Nothing timed the phase at which the assertion met the other clock,
so a read waiting for the core when `rst_n` fell could be answered OKAY with stale data or twice, and
an `aresetn` could land a `TAG_OFFSET` write in part, against the interface description's "Resets".
Each synchronized reset now also drives a two-flop registered copy in its own domain, which the
register block, both ends of the request handshake and the AXI side's SLVERR decision take on timed
paths. The register block therefore enters and leaves reset two edges after the rest of its domain,
and the interface description gives the outcomes at the ports. The locked testbench passes on the
changed RTL as it stands, and `make reset-timing` checks the assertion with the reset's arrival
drawn at each register within its 470 ps bound.

Coverage runs in CI with the bench and the mutants. No code is excluded
from coverage. Two branches are not reached by the bench: the saturation of an event counter at
0xFFFF (`rtl/pnc_regs.sv`, 65,535 events), and the test-mode reset bypass of the synchronizer and
its copy (`rtl/pnc_reset_sync.sv`), which the functional bench never selects.

The outline at freeze is 341.28 x 170.64 um (58,236 um2), with a core of 336.96 x 168.48 um.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, Python 3, and the `signoff` command, which is the project's
sign-off tool. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the vector and error-analysis checks and the metal-only revisions' patched benches and early checks (`make eco-ci`), beside the flow through global placement with its constraint, macro and supply checks and `signoff --early` on the stitched database, then through detailed placement for the layout check (keep-outs hold only on a legal placement), and the own checks, each also on its bad input |
| `make place` | synthesis and the own stages through detailed placement, into `build/pnc/` |
| `make eco`, `make eco2`, `make route-clean` | the flow on to the clock trees, global and detailed routing, fill, the two timing ECO rounds on the routed database, and the rerouting of the nets that the last round's router report names |
| `make final` | the final database, netlist and GDS from the routing clean-up |
| `make signoff` | `make final` and the hand-off views, then flow/signoff.sh: the base's `signoff run` beside the metal-only revisions' layouts (one after the other), their patched synthesis and views, the own checks of every level, the base-layer XOR and the revisions' `signoff run`; each run records its figures in runs/signoff.csv. `make signoff RELEASE=1` runs sign-off with `--release` at every level instead, which compares the figures with the committed record |
| `make views` | the hand-off views in `build/pnc/views/`: LEF, Liberty at SS and FF, SPEF, SDC of both modes, netlist |
| `make grid-check` | the power grid alone, filled and streamed, through the kit's DRC deck |
| `make calibrate-rc` | fits the placement wire model to a routed run's SPEF and compares the two |
| `make sta-extracted`, `make hold-report` | the final database's timing on its SPEF per mode and corner, and the hold buffers by endpoint kind and on each input port's way to its register |
| `make xor`, `make spare-map`, `make handoff` | the base-layer XOR of a revision against the base, the spare-cell map (doc/spare_map.rst), and the hand-off package; each has a `-bad` target that must fail |
| `make eco1-bench`, `make eco2-bench` | the patched benches of the metal-only revisions |
| `make eco1-layout`, `make eco2-layout`, `make eco1-scan`, `make eco2-scan` | a revision's layout on the base's final database (flow/eco1.tcl, flow/eco2.tcl), and the scan shift through its chains |
| `make eco1-trial`, `make eco2-trial` | a revision's mapping on the base's global route (`TRIAL_DB`) with placement parasitics and its timing report, in a folder of its own, to judge a mapping before routing |
| `make bench` | the testbench's runs on the RTL under `signoff` |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make check-layout` | holds a placed database to the floorplan and scan targets |
| `make pins-check`, `make pins-check-bad` | every signal pin's layer and rectangle on the final database against release 1.0's (flow/pins.tcl), and the same with one pin moved, which must fail |
| `make reset-timing`, `make reset-timing-bad` | the reset assertion check: the synthesized netlist with each load of a synchronized reset on its own delay within the ports' 470 ps bound, `rst_n` or `aresetn` falling at 10 ps steps across AXI4-Lite reads and writes, each outcome checked against the interface description and each register-block gate enable against its setup time before a `clk` edge; and the same on a copy with the resets crossing directly (tests/cases/reset_direct.patch), which must fail |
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

Nothing stands in signoff/pending: release 1.2 passed sign-off at all three levels (run
`release_third`). Open, and not sign-off misses:

- `make reset-timing` shows a write that lands in part only through its window check on the register
  block's three gate enables (a change less than 50 ps before a `clk` edge, the kit's ICGx1 setup
  at SS), since in its model the registers behind one gate see the gate's edge at once; its
  `aresetn` runs fail on the design before the change by that check alone. Its cell models start every flop at zero, since the registers without reset otherwise
  carry an unknown into the synthesized response decode, so it finds unknowns only from the SRAM
  models.
- One mutant survives the bench: `hist_pending` set instead of cleared in a core reset
  (`rtl/pnc_smoother.sv`). It reads the history macro during a reset and once after it, and the
  answer finds no read waiting, since the register block leaves reset two edges after the smoother.
  No sequence at the ports tells it apart, by reading the RTL, so it has no test.
- Macro timing rests on the kit's typical SRAM models at every corner, derated 0.90 and 1.10, so
  the macro paths' setup and hold are estimates. The kit has no corner views of these macros.
- Input-port hold (release 1.1's plan: one sized delay cell a port). The need at FF is the
  constraints' 5% derate gap between the reference register's early and the port register's late
  clock arrival (about 32 ps at the mean), the uncertainty, the hold time and the 10 ps margin, less
  the port's own path: about 42 ps, up to 60, above the 28 to 34 ps of the kit's largest LVT delay
  cell (runs/ports_first.rst). Release 1.1 has 408 of 493 input ports with two hold cells and 58
  with three; run `recover_third` has 295 with one beside an input buffer sized as a delay cell, 175
  with two and 2 with three; run `resets_second` 347 with one and 120 with two. The kit's RVT delay
  cells were not tried.
- Macro hold. Release 1.1 has 92 hold buffers before macro inputs (design review R20). Run
  `recover_third` places the macro gates for 20 ps of input hold and has none there. Its record
  counts 253 hold cells after macro outputs, by a script run by hand on its final database, which
  is gone. On the final database of `resets_first`'s first build, with the same gate placement,
  each hold cell's input followed back through buffers and hold cells comes from a port or an
  undriven net (653) or from logic (1,578), none from a macro, and the read paths out of the macros
  keep +86.5 ps of hold at FF; at the tree stage they read 92.5 to 135.7 ps. So the 253 are not
  confirmed, and a gate placement that also guards the read path's hold (tried at the tree stage:
  no gate moved) changes nothing on this base. Run `resets_second` has no hold buffer before a macro input, and its
  macro paths keep +30.0 ps of input hold and +90.4 ps of hold after the outputs at FF.
- The `clk` skew meets its 50 ps at SS (47.4 ps), not the 40 ps aimed at (design review R21), and
  reads 54.0 ps at FF, where the specification sets no bound. The latest registers are lane 2's
  gather slots and the register block's counter gates (388 to 393 ps at SS), late below their own
  gates, where the ECO rounds do not reach.

`runs/runs.rst` lists what has run.
