# tandil-bmod

tandil-bmod is the MF-TDMA burst modulator bank of a satellite return-link transmitter. Four hardened modulator partitions shape and tune four carriers each (QPSK, 8PSK or 16APSK, root-raised-cosine at two samples per symbol, 33.2 Msym/s), and the top combines the 16 carriers with a polyphase synthesis channelizer into one 16-bit I/Q stream of 1.0625 GS/s for the DAC. A frame plan in two ping-pong SRAMs, written over AHB-Lite, sets each carrier's frequency, phase, gain and modulation slot by slot. The target is ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C).

![The placed top, run t03: four partitions (blue) in the L outline, the hub's cells below the spine, the DAC notch at the southeast](runs/t03.png)

## Targets and measured figures

Nothing below is signed off. The partition is routed and has had a whole sign-off run (p10, `SIGNOFF OPEN`). The top has its scan chains and clock tree, but global route stops with 122 overflow at the inner corner (t07), so it has no routed database, GDS or layout sign-off yet.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0625 GHz, WNS >= 0 at sign-off | partition routed: WNS -4.6 ps, TNS -13.7 ps (sign-off, extracted); top placed: WNS -22.4 ps, TNS -90.4 ps (28 ps uncertainty, 5% OCV, scan flops and clock gates in) | p10 at 379fe67, t04 at 17852ee |
| placed slack at this stage | WNS -47 ps or better | met at both levels | p07, t04 at 17852ee |
| hold at 5 ps uncertainty (A0) | no hold miss | partition routed: -2.1 ps functional, -16.9 ps in scan shift (sign-off); top not routed | p10 at 379fe67 |
| SRAM-input hold (B1) | met at FF and SS | partition: +43.8 ps at FF, +128.4 ps at SS | p10 at 379fe67 |
| max transition | 150 ps (A0), 110 ps (B0) | partition: 158.4 ps on 78 pins | p10 at 379fe67 |
| port budgets | stream 425 ps, strobe 470 ps, DAC 330 ps, AHB 2.0 ns | in the SDCs from the mean clock arrival; `signoff run --early` passes sdc at both levels | CI at 2d9a8e9 |
| SLVT share | at most 28% | partition 0.8%; top not measured | p10 at 379fe67 |
| hold buffers | under 10% of cell area per level | partition 1.0%; top not measured | p10 at 379fe67 |
| partition utilization | 52%, square | 120.96 um square, 51.3% placed, 52.7% with 5% kept for the tree and hold buffers | p07 |
| top channels | at most 12 um | widest channel 11.88 um; the spine clears the notch by 10.80 um against 12 um (open) | t06 at d533745, `scripts/check_targets.py --level top` |
| port registers at the top | within 30 ps of the mean arrival | 16.3 ps at FF, 33.1 ps at SS after the tree (placement parasitics, open) | t07 at d533745 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.39%; top not run | p10 at 379fe67 |
| symbol rate (bench_symbol_msps) | at least 33.2 Msym/s | 33.2 | CI at 17852ee |
| DAC rate (bench_dac_msps) | at least 1062 MS/s | 1062.5 | CI at 17852ee |
| partition size | about 26,000 cells | 26,475 after synthesis at SPAN 12 | p07 |
| top's own size | about 20,000 cells (corrected to 34,400) | 34,373 after synthesis | t04 |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 | CI at 17852ee |
| coverage | 90% of lines and branches | passes | CI at 17852ee |

## Status

The design is not signed off. Both levels are synthesized at full size and placed on the designed floorplan. The partition is taken through scan stitching, clock tree, routing, GDS and per-corner views, and its whole sign-off run is open on small misses: setup -4.6 ps, functional hold -2.1 ps, scan-shift hold -16.9 ps and slew 158.4 ps on 78 pins. The top has its chains and clock tree but does not route yet: the placer packs the hub's logic against the inner corner, where 122 global-route overflows remain. Every open item stands in `signoff/pending` with its figure and cause.

The bench (11 runs) passes bit-exactly against the reference model, and the mutant and coverage checks pass; the surviving mutants and why none can be caught by a check that follows the specification are listed in the specification under Verification. The project's own checks are:

| script | checks | state |
|---|---|---|
| `scripts/check_spectrum.py` | every carrier inside its own channel, none across the band edge | passes; in CI with a run that must fail |
| `scripts/check_floorplan.py` | partition outline, utilization, keep-outs, pin edge and order, macro orientation, scan flops, routing layers | passes; in CI with a run that must fail |
| `flow/scripts/ci_check.py` | SDC read warnings, unconstrained endpoints, macro placement, supplies | passes; in CI |
| `scripts/check_scan.py` | a shift simulation through every partition chain | passes on the routed partition; no top mode yet |
| `scripts/check_xprop.py` | no unknown control output after reset (Icarus, synthesized netlists) | fails: `dac_i`/`dac_q` stay unknown at gate level (pending) |
| `scripts/check_targets.py` | SLVT share, hold-buffer share, utilization and square outline, top channels and spine | partition passes; top spine 10.80 um (pending) |

Each was seen to fail on a bad input. Not started yet: flat timing across the hierarchy, the B0 delta count and the B0 SDC check, the B0 ECO, `make signoff` and RTL freeze.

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
| `make final-partition`, `make cts-top`, `make grt-top` | the partition to GDS and views, the top's clock tree and global route |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 model/bmod_const.py rtl/bmod_const_pkg.sv` | regenerates the constant package |
