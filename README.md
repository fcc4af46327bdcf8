# tandil-bmod

tandil-bmod is the MF-TDMA burst modulator bank of a satellite return-link transmitter. Four hardened modulator partitions shape and tune four carriers each (QPSK, 8PSK or 16APSK, root-raised-cosine at two samples per symbol, 33.2 Msym/s), and the top combines the 16 carriers with a polyphase synthesis channelizer into one 16-bit I/Q stream of 1.0625 GS/s for the DAC. A frame plan in two ping-pong SRAMs, written over AHB-Lite, sets each carrier's frequency, phase, gain and modulation slot by slot. The target is ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C).

![The top after the clock tree, run t12: four partitions (blue) in the L outline, the hub's cells below the spine, the DAC notch at the southeast](runs/t12.png)

## Targets and measured figures

Nothing below is signed off as a whole. The partition passes its whole sign-off run (p11, `SIGNOFF PASS`). The top is routed with no violations and has a GDS and a whole sign-off run (t12), which is open on the misses listed in `signoff/pending`.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0625 GHz, WNS >= 0 at sign-off | partition +8.0 ps; top -16.7 ps on 5 endpoints (sign-off, extracted) | p11 at 1e16c1e, t12 at d87ec5f |
| hold at 5 ps uncertainty (A0) | no hold miss | partition +7.0 ps in both modes; top -42.0 ps at SS on 111 endpoints, the plan SRAMs' read data | p11, t12 |
| SRAM-input hold (B1) | met at FF and SS | partition +45.8 ps at FF, +130.6 ps at SS | p11 |
| max transition | 150 ps (A0), 110 ps (B0) | partition 118.5 ps; top 289.5 ps on 29 clock pins | p11, t12 |
| clock-pin slew | 60 ps at TT (ASAP7 sign-off) | partition 32.2 ps; top 246.3 ps on 60 pins | p11, t12 |
| port budgets | stream 425 ps, strobe 470 ps, DAC 330 ps, AHB 2.0 ns | in the SDCs from the mean clock arrival; partition passes, top open on the scan inputs' entries | p11, t12 |
| port registers | within 30 ps of the registers' mean arrival | partition 8.1 ps; top 21.3 ps at FF and SS (final report) | p11, t12 |
| SLVT share | at most 28% | partition 1.2%, top 1.4% | p11, t12 |
| hold buffers | under 10% of cell area per level | partition 3.5%, top 4.4% | p11, t12 |
| partition utilization | 52%, square | 53.6% (cells and SRAMs over the core), 118.8 um square core | p11, `scripts/check_targets.py` |
| top channels and spine | channels at most 12 um, spine 12 um clear of the notch (B5) | widest channel 12.00 um, spine 12.00 um | t12, `scripts/check_targets.py` |
| B0 delta (B2) | half of 3% added or resized on the first clock-tree database | partition 0.76%, top 1.73% | p11, t12, `scripts/check_b0_delta.py` |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.40%; top 4.96% VDD, 7.11% VSS at the partitions | p11, t12 |
| symbol rate (bench_symbol_msps) | at least 33.2 Msym/s | 33.2 | CI at 23b3d09 |
| DAC rate (bench_dac_msps) | at least 1062 MS/s | 1062.5 | CI at 23b3d09 |
| partition size | about 26,000 cells | 26,334 after synthesis at SPAN 12 | p11 |
| top's own size | about 20,000 cells (corrected to 34,400) | 34,626 after synthesis | t12 |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 | CI at 23b3d09 |
| coverage | 90% of lines and branches | passes | CI at 23b3d09 |

## Status

RTL is frozen at 23b3d09. That commit made the last changes that a report called for: the four-state run asked for resets on the NCO's table address and the transform's feedback lines, and the top's worst placed path asked for one core-reset register per unit. From here on an RTL change needs a reason from a report, a review or a failing test. Coverage and mutants run in CI.

The partition is signed off on its own (p11). The top is routed to GDS on the designed L floorplan with a 12 um spine, and its first whole sign-off run (t12) is open on:

- setup -16.7 ps on the sequencer's `running` loop, which crosses the hub to the strobe logic and back, and hold -42 ps on the plan SRAMs' read data, because the SRAMs are clocked 213 ps ahead of the top's registers;
- clock slew on the partitions' clock buffers and the port-register leaves, which no repair step sees;
- IR drop at the partitions (4.96% VDD, 7.11% VSS against 2%), since the top reaches each partition's M5 pins only through via stacks under its M8 straps, and DRC markers at those via stacks (V6 spacing and M6 width);
- the lockup latches' D pins, unconstrained because the partition's views have no shift arc, and the partitions' scan inputs, which the equivalence checks see as rewired macro inputs.

The fixes for the first item are in the flow for the next clock tree (plan SRAM clocks brought back to 65 ps ahead, 30 ps setup margin) but have not been through a full run. Every open item stands in `signoff/pending` with its figure and cause.

The bench (11 runs) passes bit-exactly against the reference model, and the mutant and coverage checks pass at both levels. The top's surviving mutants, and why none can be caught by a check that follows the specification, are listed in the specification under Verification. The partition run's eight survivors are listed there too, and stay open until each has a better test or a reading; two of them sit on the partition's `smp_valid`, which the top leaves unconnected. The project's own checks are:

| script | checks | state |
|---|---|---|
| `scripts/check_spectrum.py` | every carrier inside its own channel, none across the band edge | passes; in CI with a run that must fail |
| `scripts/check_floorplan.py` | partition outline, utilization, keep-outs, pin edge and order, macro orientation, scan flops, routing layers | passes; in CI with a run that must fail |
| `flow/scripts/ci_check.py` | SDC read warnings, unconstrained endpoints, macro placement, supplies | passes; in CI |
| `scripts/check_scan.py` | a shift simulation through every chain, partition and top | passes on p11 and on t12 (five chains, 21,813 flops) |
| `scripts/check_xprop.py` | no unknown control output after reset, DAC samples known (Icarus, synthesized netlists) | passes |
| `scripts/check_targets.py` | SLVT share, hold-buffer share, utilization and square outline, top channels and spine | passes on p11 and t12 |
| `scripts/flat_timing.py` | flat setup and hold across the hierarchy, partition insertion delay against the top's registers | fails on t12 with p11: setup -17.0 ps, hold -42.0 ps at SS, -34.4 ps in shift into the lockup latches, port registers 32 to 70 ps early (pending) |
| `scripts/check_b0_delta.py` | the B0 delta on the first clock-tree database (B2) | partition passes (0.76%, p11); top fails (1.73%, t12, pending) |
| `scripts/check_b0_sdc.py` | the B0 SDCs set 10 ps of hold uncertainty and 110 ps of transition (B3) | passes on all four |

Each was seen to fail on a bad input. `make signoff` (`scripts/signoff_steps.sh`) runs the builds, both sign-off runs and all of these checks. It was not run end to end in one go: its steps were run one by one on the same builds, and their results are in the run record t12.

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
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check below; hours |
| `make check-scan`, `make check-scan-top`, `make flat-timing`, `make check-b0-sdc`, `make check-b0-delta` | the own checks one by one, each with a `-bad` target that must fail |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 model/bmod_const.py rtl/bmod_const_pkg.sv` | regenerates the constant package |
