# tandil-bmod

tandil-bmod is the MF-TDMA burst modulator bank of a satellite return-link transmitter. Four hardened modulator partitions shape and tune four carriers each (QPSK, 8PSK or 16APSK, root-raised-cosine at two samples per symbol, 33.2 Msym/s), and the top combines the 16 carriers with a polyphase synthesis channelizer into one 16-bit I/Q stream of 1.0625 GS/s for the DAC. A frame plan in two ping-pong SRAMs, written over AHB-Lite, sets each carrier's frequency, phase, gain and modulation slot by slot. The target is ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C).

![The top by unit after its closure ECO, run t15: router along the west spine, transform, polyphase and rotator under the spine, the hub's control and the plan SRAMs in the east strip, the four partitions in the L outline](runs/t15.png)

## Targets and measured figures

At A0 both levels give `SIGNOFF PASS` in whole runs: the partition (p12) and the top (t15 after its closure ECO), on builds of the flow at a444e50 with the configurations at 5d6b0bf, and flat timing across the hierarchy and every own check pass on the same builds. Those builds were made stage by stage this session, not by one `make signoff` from a clean checkout, so the design is not yet signed off in the project's sense; that run is the next step. B0 is open: the partition's B0 ECO passes every check but slew on six pins, and the top's B0 ECO has not been run. Figures are the sign-off runs' unless the last column names a script.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0625 GHz, WNS >= 0 at sign-off | partition +8.0 ps; top +1.9 ps (`u_sequencer.running` to `ctx_run`); flat +1.9 ps | p12, t15, `scripts/flat_timing.py` |
| hold at 5 ps uncertainty (A0) | no hold miss | partition +7.0 ps; top +4.5 ps at SS, +3.0 ps at FF in both modes; flat +3.0 ps at FF | p12, t15, `scripts/flat_timing.py` |
| SRAM-input hold (B1) | met at FF and SS | partition +45.8 ps at FF, +130.6 ps at SS; the plan SRAMs pass in the top's run | p12, t15 |
| max transition | 150 ps (A0), 110 ps (B0) | A0: partition 118.5 ps, top 134.7 ps at SS with no clock pin over; B0: partition 118.5 ps on 6 pins (open) | p12, t15, B0 partition |
| clock-pin slew | 60 ps at TT (ASAP7 sign-off) | partition 32.2 ps; top 37.7 ps on 5,027 pins | p12, t15 |
| port budgets | stream 425 ps, strobe 470 ps, DAC 330 ps, AHB 2.0 ns | in the SDCs from the mean clock arrival; both levels pass | p12, t15 |
| port registers | within 30 ps of the registers' mean arrival | partition 8.1 ps; top 16.4 ps at SS, 17.7 ps at TT, 17.3 ps at FF | p12, t15 |
| partition port registers against the top's | within 30 ps | +1.6 to +23.1 ps (u_part2 at SS) | t15 with p12, `scripts/flat_timing.py` |
| SLVT share | at most 28% | partition 1.2%, top 1.4% | p12, t15, `scripts/check_targets.py` |
| hold buffers | under 10% of cell area per level | partition 3.5%, top 3.3% before the ECO's 230 | p12, t15, `scripts/check_targets.py` |
| partition utilization | 52%, square | 53.6% (cells and SRAMs over the core), 118.8 um square core, 14,631 um2 die | p12, `scripts/check_targets.py` |
| top outline, channels and spine | at most 111,000 um2; channels at most 12 um, spine 12 um clear of the notch (B5) | 110,860 um2 bounding box; widest channel 12.00 um, spine 12.00 um | t15, `scripts/check_targets.py` |
| B0 delta (B2) | half of 3% added or resized on the first clock-tree database | partition 0.76%, top 1.17% | p11, t15, `scripts/check_b0_delta.py` |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.44% / 0.43% at the stack points; top 1.14% VDD, 1.27% VSS from the bumps | p12, t15 |
| symbol rate (bench_symbol_msps) | at least 33.2 Msym/s | 33.2 | p12, t15 |
| DAC rate (bench_dac_msps) | at least 1062 MS/s | 1062.5 | p12, t15 |
| partition size | about 26,000 cells | 26,329 after synthesis at SPAN 12 | p12 |
| top's own size | about 20,000 cells (corrected to 34,400) | 34,583 after synthesis | t15 |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20; top 28 of 30 and 16 of 20 | p12, t15 |
| coverage | 90% of lines and branches | passes at both levels | p12, t15 |

## Status

RTL is frozen at 23b3d09, with one later change that t12's equivalence report called for: the top's RTL wires the partitions' scan chains and their lockup latches (`rtl/tandil_bmod.sv`), so that synthesis and layout agree on every partition scan input. It changes no functional path (the equivalence and RTL checks compare with `scan_en` and `test_mode` low, and pass).

The partition passes its whole run (p12), fed at the points where the top's via stacks land on its pins. The top (t15) passes its whole run on the closure ECO's layout (`make eco-top`): the ECO moved the clock port's two far loads behind a buffer at the pin and added 235 slew and hold buffers on the routed database. Each class that t12 left open was fixed at its cause:

- the power grid: an M8/M9 mesh with via stacks on every partition pin's midpoint, fed from the bump array (`flow/scripts/power_sources.py`), with cut pitches and pads that the deck accepts (`flow/scripts/top_pdn.tcl`);
- the clock tree: a buffer at the clock pin, every attachment routed with repeaters along macro-free paths, long tree wires repaired, and each partition pin and port-register group aimed at both corners;
- setup: the strobe pins and registers over the east strip beside the sequencer, so that its one-cycle loop stays local;
- constraints and equivalence: the partition's views keep their scan arcs, the scan ports have their functional budgets, and the chains are wired in the RTL.

Open: the B0 stepping. The partition's B0 ECO (`make b0-partition`) passes frozen, goals (0.82% changed), slack with 10 ps of hold uncertainty, DRC, LVS and equivalence, but six pins stay over B0's 110 ps (the `cfg_rdata` output ports at 118.5 ps, whose port buffers the repair leaves as they are), and the top's B0 ECO waits for it. They stand in `signoff/pending`. `make signoff` holds every step from the builds to B0; it was not run end to end in one go: its steps were run one by one on the same builds (run records p12 and t15).

The bench (12 runs) passes bit-exactly against the reference model at both levels. Two of the partition's mutants survive, and the specification (Verification, Surviving mutants) says why neither changes a value that a zero-delay simulation can see. The project's own checks are:

| script | checks | state |
|---|---|---|
| `scripts/check_spectrum.py` | every carrier inside its own channel, none across the band edge | passes; in CI with a run that must fail |
| `scripts/check_floorplan.py` | partition outline, utilization, keep-outs, pin edge and order, macro orientation, scan flops, routing layers | passes; in CI with a run that must fail |
| `flow/scripts/ci_check.py` | SDC read warnings, unconstrained endpoints, macro placement, supplies | passes; in CI |
| `scripts/check_scan.py` | a shift simulation through every chain, partition and top | passes on p12 and on t15's ECO netlist (five chains, 21,813 flops) |
| `scripts/check_xprop.py` | no unknown control output after reset, DAC samples known (Icarus, synthesized netlists) | passes |
| `scripts/check_targets.py` | SLVT share, hold-buffer share, utilization and square outline, top channels and spine | passes on p12 and t15 |
| `scripts/flat_timing.py` | flat setup and hold across the hierarchy, partition insertion delay against the top's registers | passes on t15 with p12 at SS and FF in both modes |
| `scripts/check_b0_delta.py` | the B0 delta on the first clock-tree database (B2) | passes at both levels (0.76%, 1.17%) |
| `scripts/check_b0_sdc.py` | the B0 SDCs set 10 ps of hold uncertainty and 110 ps of transition (B3) | passes on all four |

Each was seen to fail on a bad input.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. `bmod_const_pkg.sv` is generated by `model/bmod_const.py`. |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its constants and the case generator |
| `tests/cases/` | stimulus and expected data written by `model/gen_cases.py` |
| `doc/` | specification, interface and design review |
| `flow/` | constraints by mode, ORFS configurations and the hook scripts of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Python 3 and GNU make. Nothing is fetched at build time.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (`scripts/ci_steps.sh`): `signoff run --only lock,design,bench,coverage,mutants` at the top and `lock,design,bench` at the partition, the spectrum check, the partition through placement with its checks and the floorplan check, top synthesis, and `signoff run --early` on both levels; about 15 minutes |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of a level |
| `make abstract-partition`, `make final-top` | the partition to GDS and its per-corner views, the top to GDS |
| `make signoff` | both levels to GDS, the partition's sign-off run, the top's closure ECO and its sign-off run, every own check below, then the B0 ECOs of both levels and their sign-off runs; hours |
| `make eco-top` | the top's closure ECO on its routed database (`eco/eco_repair.tcl`), which reads the parasitics of `signoff run --only parasitics -D layout=build/top/results/asap7/tandil_bmod/base/6_final --out build/signoff/top_routed` |
| `make b0-partition b0-abstract-partition`, `make b0-top` | the B0 ECO of each level on its A0 layout, and the partition's B0 views |
| `make handoff`, `make a0-baseline`, `make eco-reports`, `make pin-order` | the hand-off folders and their manifest, the A0 baseline record, the ECO reports in `eco/reports/`, the pin orders in `doc/pins/` |
| `make check-scan`, `make check-scan-top`, `make flat-timing`, `make check-b0-sdc`, `make check-b0-delta` | the own checks one by one, each with a `-bad` target that must fail |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 model/bmod_const.py rtl/bmod_const_pkg.sv` | regenerates the constant package |
