# tandil-bmod

tandil-bmod is the MF-TDMA burst modulator bank of a satellite return-link transmitter. Four hardened modulator partitions shape and tune four carriers each (QPSK, 8PSK or 16APSK, root-raised-cosine at two samples per symbol, 33.2 Msym/s), and the top combines the 16 carriers with a polyphase synthesis channelizer into one 16-bit I/Q stream of 1.0625 GS/s for the DAC. A frame plan in two ping-pong SRAMs, written over AHB-Lite, sets each carrier's frequency, phase, gain and modulation slot by slot. The target is ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C).

![The top's A0 database by unit (07718e13, t25): router along the west spine, transform, polyphase and rotator under the spine, the hub's control and the plan SRAMs in the east strip, the four partitions in the L outline](runs/t25.png)

## Release 1.0.1

Release 1.0.1 completes the hand-off of release 1.0 for chip integration, and mends three faults of the top's RTL:

- the top is a hard block of the transmitter chip beside the DAC interface block, and hands off its own LEF (the L as its boundary, so the notch stays free for that neighbour) and its Liberty at SS, TT and FF, with the clock insertion delay to its port registers (`make top-views`, `doc/integration_top.rst`);
- each level and revision hands off its SDCs with the port budgets resolved, one per mode and corner, for a timer without the sign-off command (`make standalone-sdc`; `make check-standalone-sdc` times them against the sign-off runs);
- every GDS is written without dates, so that one database always gives one sha256 (`make gds-repeat`);
- the stream router lets no accepted beat wait behind another carrier's almost-full queue (`s_axis_tready` is low while any queue is almost full), the broadcaster wraps to slot 0 when the active bank's slot count is lowered below the slot on the air, and a pulse on `rst_n` shorter than one `hclk` period ends a core-side access with ERROR instead of hanging the bus (e513993, with a directed part in the backpressure, changeover and core_reset runs). The partition's RTL is unchanged, and the top was laid out again from its new RTL (t22);
- the partition's second B0 round takes the cells between each scan chain's tail and its scan output one threshold faster (c8b36b7): the views keep the scan arcs without a condition on `test_mode`, so the top's func modes time them with no cell of their own on the path, and the later B0 clock of the partition had left the top's B0 0.37 ps under A0's func setup at TT and FF (t23);
- the top's closure ECO first takes the three clock cells that the tree step placed for `u_part0`'s pin alone one threshold faster (bd1a13c, `eco/partition_clock.tcl`): the tree step aims every partition pin at one target from the mean of all the top's registers, and on the top from e513993's RTL `u_part0`'s port registers came 30.0 ps after the top's registers that face them at SS, with flat hold at FF at -0.0 ps into them (t24). With the swap they read +13.9 ps at SS and flat hold is +3.3 ps at FF (t25);
- the B0 ECO's sessions time every register that sign-off times: the kit's clock gates pass no rising edge in OpenSTA while SE or ENA is held at 1, so the B0 rounds open the held pins (`eco/clock_gates.tcl`), and `make count-untimed` counts the registers that each repair session leaves untimed.

State of release 1.0.1. t25 builds the top again from its closure ECO on, with the ECO's new first step (bd1a13c), in t24's build folder: the closure ECO, the top's A0 record and release run, the B0 goals, the three B0 rounds, the B0 record and release run, flat timing, the top's own checks, views and stand-alone SDCs, and the hand-off, started by hand in `make signoff`'s order with its commands (`runs/t25.rst`). The partition and the top's flow up to its routed database are t24's, unchanged by their keys. Every sign-off run and every flat-timing run passes, so the release is closed at both levels and revisions.

| level | revision | state | sign-off run | verdict | run, commit |
|---|---|---|---|---|---|
| partition | A0 | closed | `signoff run signoff/bmod_partition.toml --release` | SIGNOFF PASS, 29 checks; setup +8.0 ps, hold +7.0 ps, 40.68 mW | t24 at c8b36b7: `6_final.odb` a7fac416 (the A0 baseline), GDS 3106ad46 |
| partition | B0 | closed | `signoff run signoff/bmod_partition_b0.toml --release` | SIGNOFF PASS, 30 checks; setup +19.7 ps, hold +3.6 ps, 40.70 mW, 295 cells changed (record renewed at a2b23c4) | t24: `7_b0.odb` 29103c62, GDS 8c7cd118, with the scan outputs one threshold faster |
| top | A0 | closed | `signoff run signoff/tandil_bmod.toml --release` | SIGNOFF PASS, 30 checks; setup +5.2 ps, hold +3.3 ps, 198.54 mW (record renewed at 1ffbc4e). Flat timing passes: setup +8.0 ps, hold +4.9 ps at SS and +3.3 ps at FF; `u_part0`'s port registers +13.9 ps after the top's at SS, every partition within +19.7 ps | t25 at 1ffbc4e: `7_eco.odb` 07718e13, GDS 2886fe9d |
| top | B0 | closed | `signoff run signoff/tandil_bmod_b0.toml --release` | SIGNOFF PASS, 31 checks; setup +9.2 ps (func TT +169.0 ps against A0's +155.85, FF +218.8 against +211.41), hold +3.1 ps, 198.83 mW, 907 cells changed (record renewed at 0b41f70). Flat timing passes: setup +9.2 ps, hold +5.1 ps at SS and +1.3 ps at FF; every partition within +20.9 ps | t25 at 0b41f70: `7_b0.odb` d64d0933, GDS 639c8b7e |
| both | A0, B0 | written | `make handoff` | `doc/handoff_manifest.csv` lists 86 files, every row from a SIGNOFF PASS run (the top's from t25's runs, the partition's from t24's) | t25 |

The bank's standard cells, as the sign-off runs count them in the A0 databases (t24 for the partition, t25 for the top): 4 x 30,882 in the partitions and 41,260 in the top, 164,788 in all, against the requirements' about 124,000 (4 x 26,000 + 20,000). After synthesis they are 4 x 26,329 + 34,480 = 139,796; the specification corrects the top's own size from 20,000 to 34,400 (Sizes, margins and timing budgets, Cells), and repair, clock tree, scan and hold buffers add the rest.

A sign-off run counts one check more where the locked limits' source is beside the checkout: its `lock` check compares the limits with that source, and is not applicable in a checkout on its own. The counts below are those of a run with the source; a checkout on its own gives one less.

`make signoff`'s critical path at the pinned thread counts is the partition's build, the top's build, its closure ECO, the first minutes of the top's A0 run, the top's three B0 rounds and the top's B0 run, then flat timing, the top's views, the stand-alone SDCs and the hand-off. In t21 these took 32, 46, 20, 5, 80 and 32 minutes (in t22, on a machine about half as fast, 81, 105 and 39 minutes for the first three; in t24, 35, 55, 20, 5, 74 and 42 minutes; in t25, 25 minutes for the closure ECO with its first step, 62 for the B0 rounds and 21 for the B0 run at 12 threads), and `make signoff` at fb1c650 (which did not yet have the last three steps) 3 h 58 min from an empty build folder; on the machine of t18 to t20 the same steps took about twice as long (101 minutes for the top's build, 3 h 37 min for the B0 rounds in t19), about 9 hours in all, more than one working session. Every stage is keyed on the content of its inputs, so a `make signoff` started again in the same build folder goes on from the first stage whose inputs changed.

## Release 1.0

The release is at 514b901: the code that built the top's B0 in t19 (1fa87d8, with faa8686's empty pending list) and the record of its sign-off run. Later commits add records and documents only. A0 and B0 are signed off at both levels, and `signoff/pending` is empty.

`make signoff` has run twice from a clean checkout with an empty build folder, at 8 threads for the flows, 4 for the partition's lane and 6 for the top's side steps: t16 on the first machine, and t18 on its successor after that machine and its build folder were replaced. Both rebuilt every A0 database byte for byte (partition a7fac416, top 0deced77 before its closure ECO and ba578c19 after it; `doc/a0_baseline.csv`). t19 continued in t18's build: the top's A0 release run passed on t18's databases, and the top's B0 was built there in three rounds, the first two by `make b0-top` at 5e37ecf and the third by that recipe's commands at 1fa87d8 (`runs/t19.rst`). No clean `make signoff` has yet run the third round.

| level | revision | sign-off run | verdict | record |
|---|---|---|---|---|
| partition | A0 | `signoff run signoff/bmod_partition.toml --release` | SIGNOFF PASS, 29 checks | p12; t16, t18 |
| top | A0 | `signoff run signoff/tandil_bmod.toml --release` | SIGNOFF PASS, 30 checks | t15; t16, t19 |
| partition | B0 | `signoff run signoff/bmod_partition_b0.toml --release` | SIGNOFF PASS, 30 checks | p14; t18, t19 |
| top | B0 | `signoff run signoff/tandil_bmod_b0.toml --release` | SIGNOFF PASS, 31 checks (the record run before it: 30) | t19 |

The hand-off is in place: `doc/handoff_manifest.csv` lists the 50 files of both levels and revisions (database, GDS, netlist, SPEF per corner and SDCs, and the partition's LEF and Liberty per corner) with sha256, size, sign-off run, verdict and commit, written in t19 by the `handoff` recipe's commands at 443053b (taken from `make -n handoff B0_TOP_RUN=build/signoff/tandil_bmod_b0_release`). The top's B0 database is 6f3e165d, the partition's p14's 9a6db328.

## Targets and measured figures

Figures are the sign-off runs' unless the last column names a script. The partition's A0 is p12's database (rebuilt byte for byte in t16, t18, t22 and t24), and its B0 is t24's. The top's figures are of its layout from e513993's RTL: where a row names t25, of t25's A0 and B0 databases (the routed database of t22, rebuilt byte for byte in t24, then t25's closure ECO and B0 rounds); where it names only t22 or t24, of t24's, from a step that reads the routed database before the closure ECO or that t25 did not run again; a row that names only t15 to t21 is of the layout before e513993 and was not measured again.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0625 GHz, WNS >= 0 at sign-off | partition +8.0 ps; top +5.2 ps; flat +8.0 ps | t24, t25, `scripts/flat_timing.py` |
| hold at 5 ps uncertainty (A0) | no hold miss | partition +7.0 ps; top +4.9 ps at SS, +5.4 ps at TT, +3.3 ps at FF; flat +4.9 ps at SS, +3.3 ps at FF (t24's -0.0 ps at FF into `u_part0` was mended in t25) | t24, t25, `scripts/flat_timing.py` |
| hold at 10 ps uncertainty (B0) | no hold miss | partition +3.6 ps at FF, +7.4 ps at TT, +10.4 ps at SS; top +3.1 ps at FF, +5.3 ps at TT, +5.1 ps at SS; flat +5.1 ps at SS, +1.3 ps at FF | t24, t25, `scripts/flat_timing.py` |
| setup in B0 | at least A0's in every mode and corner | partition: func SS/TT/FF +19.7/+188.1/+231.2 ps against +8.0/+169.5/+217.5 ps, shift 13.7 to 25.1 ps over A0; top: func +9.2/+169.0/+218.8 ps against +5.2/+155.9/+211.4 ps, shift +212.2/+389.1/+487.0 ps against +178.4/+369.6/+475.9 ps; flat +9.2 ps at SS | t24, t25, `eco/reports/`, `scripts/flat_timing.py` |
| B0 ECO changes | added and resized at most 3%, moved at most 1% of A0's instances | partition 295 (0.96%) and 21; top 907 (806 added, 101 resized; 2.20% of 41,266) and 29 | t24, t25 |
| SRAM-input hold (B1) | met at FF and SS | partition +45.8 ps at FF, +130.6 ps at SS; the plan SRAMs pass in the top's run | p12, t16 |
| max transition | 150 ps (A0), 110 ps (B0) | A0: partition 118.5 ps, top 134.2 ps at SS; B0: partition 106.1 ps, top 99.0 ps | p12, p14, t25 |
| clock-pin slew | 60 ps at TT (ASAP7 sign-off) | partition 32.2 ps (B0 32.0 ps); top 39.3 ps on 5,027 pins (B0 40.0 ps) | p12, t25 |
| port budgets | stream 425 ps, strobe 470 ps, DAC 330 ps, AHB 2.0 ns | in the SDCs from the mean clock arrival; both levels pass | p12, t16 |
| port registers | within 30 ps of the registers' mean arrival | partition 8.1 ps (B0 8.3 ps); top 24.5 ps at SS, 23.0 ps at TT, 21.3 ps at FF (B0 20.3, 17.9, 17.1 ps) | p12, p14, t25 |
| partition port registers against the top's | within 30 ps | A0: -2.7 to +16.0 ps at SS, +0.4 to +19.7 ps at FF (`u_part0` +13.9 and +19.7 ps; t24 had +30.0 ps at SS); B0: -3.2 to +17.9 ps at SS, -1.0 to +20.9 ps at FF | t25, `scripts/flat_timing.py` |
| SLVT share | at most 28% | A0: partition 1.22%, top 1.37% (on the database before the closure ECO); B0: partition 1.48%, top 1.71% | t24, t25, `scripts/check_targets.py` |
| hold buffers | under 10% of cell area per level | partition 3.46% (B0 3.45%), top 3.08% (B0 3.32%) | t24, t25, `scripts/check_targets.py` |
| partition utilization | 52%, square | 53.6% (cells and SRAMs over the core), 118.8 um square core, 14,631 um2 outline | p12, t18, `scripts/check_targets.py` |
| top outline, channels and spine | at most 111,000 um2; channels at most 12 um, spine 12 um clear of the notch (B5) | 110,860 um2 bounding box; widest channel 12.00 um, spine 12.00 um | t15, t24, `scripts/check_targets.py` |
| B0 delta (B2) | half of 3% added or resized on the first clock-tree database | partition 0.76%, top 1.15% | t24, `scripts/check_b0_delta.py` |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.44% / 0.43% at the stack points (B0 0.44%); top 1.14% VDD, 1.27% VSS from the bumps (B0 the same) | p12, p14, t25 |
| symbol rate (bench_symbol_msps) | at least 33.2 Msym/s | 33.2 | p12, t16, t18, t24 |
| DAC rate (bench_dac_msps) | at least 1062 MS/s | 1062.5 | p12, t16, t18, t24 |
| partition size | about 26,000 cells | 26,329 after synthesis at SPAN 12 | p12, t18, t24 |
| top's own size | about 20,000 cells (corrected to 34,400) | 34,480 after synthesis | t24 |
| mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20; top 28 of 30 and 16 of 20 | p12, t24 |
| coverage | 90% of lines and branches | passes at both levels | p12, t24 |

## Status

RTL is frozen at 23b3d09, with two later changes. e513993 mends three faults of the top's RTL (stream router, broadcaster, fabric bridge; see Release 1.0.1), and the top was laid out again from it in t22. The earlier one is what t12's equivalence report called for: the top's RTL wires the partitions' scan chains and their lockup latches (`rtl/tandil_bmod.sv`), so that synthesis and layout agree on every partition scan input. It changes no functional path (the equivalence and RTL checks compare with `scan_en` and `test_mode` low, and pass).

A0's sign-off runs and flat timing pass at both levels. The top's closure ECO (`make eco-top`) first takes the three clock cells in front of `u_part0`'s clock pin one threshold faster (`eco/partition_clock.tcl`), then moves the clock port's two far loads behind a buffer at the pin and adds 215 slew and hold buffers on the routed database (t25). Each class that t12 had left open was fixed at its cause:

- the power grid: an M8/M9 mesh with via stacks on every partition pin's midpoint, fed from the bump array (`flow/scripts/power_sources.py`), with cut pitches and pads that the deck accepts (`flow/scripts/top_pdn.tcl`);
- the clock tree: a buffer at the clock pin, every attachment routed with repeaters along macro-free paths, long tree wires repaired, and each partition pin and port-register group aimed at both corners, `u_part0`'s pin brought 17.2 ps earlier at the slow corner by the closure ECO (t25);
- setup: the strobe pins and registers over the east strip beside the sequencer, so that its one-cycle loop stays local;
- constraints and equivalence: the partition's views keep their scan arcs, the scan ports have their functional budgets, and the chains are wired in the RTL.

B0 is an ECO on each level's A0 database (`eco/eco_repair.tcl` through `make b0-partition`, `make b0-top`), with logic, clock tree, registers, SRAMs, pins and outline frozen. Its first round repairs slew and hold on the A0 run's extraction, and mends the pins that the extraction puts over 110 ps less 3% on nets that the repair left, since the repair judges slew on placement estimates. The partition's second round starts from the first round's database and extraction and raises every mode and corner to A0's setup slack plus 2 ps by swapping data cells of the worst paths one threshold faster, which keeps their footprint, pins and wires; it also takes the cells between each chain's tail and its scan output one threshold faster, since the views keep the scan arcs unconditioned and the top's func modes, which have no cell of their own on those paths, would otherwise see them longer than A0's (t23, t24). The top takes three rounds: its second repairs slew, setup and hold on the first round's extraction (t17's one round had left setup at -10.4 ps and 11 pins over 110 ps), and its third makes up by threshold swaps alone the setup that the second round's routed buffers cost (-3.2 ps at SS in t19), with each corner's floor judged on the A0 run's reference registers for the port budgets of that mode and corner. Each level's ECO report (`eco/reports/`) lists every instance added, resized and moved, and setup per mode and corner before and after.

Open:

- the tree step aims all four partition clock pins at one target, from the mean arrival of all the top's registers (`flow/scripts/top_cts_attach.tcl`), while flat timing compares each partition with the top's registers that face it. On the top from e513993's RTL that left `u_part0`'s port registers 30.0 ps after those at SS (t24); the closure ECO's first step names `u_part0` and takes its own clock cells one threshold faster (t25: +13.9 ps at SS, +19.7 ps at FF). Aiming each pin at its own facing registers in the tree step needs a new top build from the tree step on, which was not run.
- `make signoff` from an empty build folder took 3 h 58 min in t21; on the machine of t18 to t20, which ran the flows about half as fast, its critical path comes to about 9 hours, more than one working session. Its stages are keyed on content, so a run started again in a build folder that outlived its session goes on from where it stopped. The top's three B0 rounds (80 minutes in t21: 50, 25 and 5) were not shortened: their result depends on the router's thread count and on which nets each round routes again, and the first round's DRT-1231 retry (about a third of that round) is the router's own stop on a pin that it did not touch.
- the top's views carry no derates, so their port arcs differ from the sign-off run's derated port paths by up to 53.9 ps at A0 and 53.5 ps at B0, at SS (`doc/views/tandil_bmod_a0_port_arcs.txt` and `doc/views/tandil_bmod_b0_port_arcs.txt`, t25).
- the partition's synthesis key takes every file in `rtl/`, so a change to the top's RTL rebuilds the partition (byte-identical, as in p12 and again in t22, 81 minutes).
- the partition's first B0 round gives `7_b0_1.odb` d5908e51 (t18, and again in t21 and t24), not p13's 88d0e2b2; its second round gave p14's database until c8b36b7 added the scan outputs' swaps; the cause of the first difference was not looked for.
- a stage's content key reads the SPEFs of a sign-off run without their `*DATE` line (`flow/scripts/stamp.py`, from the commit after ec6d8b5). Before that, every sign-off run that extracted again started the ECO stages again: in t21's second `make signoff`, in the same build at ec6d8b5, the closure ECO ran again and gave ba578c19 byte for byte, and the B0 stages were running again when this was written. The change alters the keys of the stages that read SPEFs (closure ECO, B0 rounds, the top's views) once, so a build folder from before it runs them once more.
- the key of the top's B0 rounds takes the round 3 setting `TYPICAL_LIB_FILES='$(TC_NLDM_LIB_FILES) ...'` inside double quotes, so the shell expands the make references as empty commands ('not found' on stderr); the key is the same at every run, and is left so that the B0 stages keep their keys.

Closed in 1.0.1: the GDS files carry no date (t20, `make gds-repeat`), the B0 ECO's sessions time the registers behind held clock gates (t20, `make count-untimed`), the top's B0 meets A0's setup in every mode and corner again, with the partition's scan outputs one threshold faster (t24), and flat timing passes on the top from e513993's RTL at A0 and B0, with `u_part0`'s clock pin earlier (t25).

`doc/integration_partition.rst` and `doc/integration_top.rst` are the integration notes.

The bench (12 runs, with the directed parts for the three mends in backpressure, changeover and core_reset) passes bit-exactly against the reference model at both levels. Two of the partition's mutants survive, and the specification (Verification, Surviving mutants) says why neither changes a value that a zero-delay simulation can see. The project's own checks are:

| script | checks | state |
|---|---|---|
| `scripts/check_spectrum.py` | every carrier inside its own channel, none across the band edge | passes; in CI with a run that must fail |
| `scripts/check_floorplan.py` | partition outline, utilization, keep-outs, pin edge and order, macro orientation, scan flops, routing layers | passes; in CI with a run that must fail |
| `flow/scripts/ci_check.py` | SDC read warnings, unconstrained endpoints, macro placement, supplies | passes; in CI |
| `scripts/check_scan.py` | a shift simulation through every chain, partition and top | passes on both levels' A0 and B0 netlists (t24; the top's again in t25: five chains, 21,812 flops) |
| `scripts/check_xprop.py` | no unknown control output after reset, DAC samples known (Icarus, synthesized netlists) | passes |
| `scripts/check_targets.py` | SLVT share, hold-buffer share, utilization and square outline, top channels and spine | passes on both levels' A0 and B0 databases (t24; the top's again in t25) |
| `scripts/flat_timing.py` | flat setup and hold across the hierarchy, partition insertion delay against the top's registers | passes in all 8 runs of t25 (A0 and B0, SS and FF, func and shift); it had failed in t24 on the top from e513993's RTL (A0 hold -0.0 ps at FF, `u_part0` +30.0 ps at SS). It passed on t15 with p12 (t16, t19) and on t19's B0 with p14 |
| `scripts/check_b0_delta.py` | the B0 delta on the first clock-tree database (B2) | passes at both levels (0.76%, 1.15%; t24, the top's again in t25) |
| `scripts/check_b0_sdc.py` | the B0 SDCs set 10 ps of hold uncertainty and 110 ps of transition (B3) | passes on all four |
| `scripts/count_untimed.tcl` | register clock pins that each repair session of the flow and the ECO leaves without a clock edge, per level, mode and corner | 0 in every repair session, and in the B0 rounds' figures and floors with the held gates opened (t20 at both levels, t21 at the partition, t24 at both levels, t25 at the top) |
| `scripts/gds_records.py` (`make gds-repeat`) | the partition's final database streamed twice gives one sha256, and differs from ORFS's dated stream in the dates alone | passes (t20, t21, t24) |
| `scripts/check_top_views.py` | the top's LEF against its database and `doc/pins/tandil_bmod.pins`: outline, signal pins, supplies, obstructions | passes on A0 and B0 (t25) |
| `scripts/check_standalone_sdc.py` | each stand-alone SDC in a plain OpenSTA session, without a warning, within 1 ps of the sign-off run's worst setup and hold per mode and corner | passes at both levels and revisions, each of the 72 figures 0.000 ps apart (t25) |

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
| `make signoff` | both levels to GDS, the partition's sign-off run, the top's closure ECO and its sign-off run, every own check below, then the B0 ECOs of both levels and their sign-off runs, the top's views, the stand-alone SDCs and the hand-off; about 9 hours from an empty build folder (see Release 1.0.1) |
| `make eco-top` | the top's closure ECO on its routed database (`eco/eco_repair.tcl`), which reads the parasitics of `signoff run --only parasitics -D layout=build/top/results/asap7/tandil_bmod/base/6_final --out build/signoff/top_routed` |
| `make b0-partition b0-abstract-partition`, `make b0-top` | the B0 ECO of each level on its A0 layout, and the partition's B0 views |
| `make handoff`, `make a0-baseline`, `make eco-reports`, `make pin-order` | the hand-off folders and their manifest, the A0 baseline record, the ECO reports in `eco/reports/`, the pin orders in `doc/pins/` |
| `make check-scan`, `make check-scan-top`, `make flat-timing`, `make check-b0-sdc`, `make check-b0-delta` | the own checks one by one, each with a `-bad` target that must fail |
| `make count-untimed`, `make gds-repeat`, `make check-top-views`, `make check-standalone-sdc` | the checks added in 1.0.1; each `-bad` target passes only when its check rejects the planted fault |
| `make top-views`, `make standalone-sdc` | the top's LEF and Liberty per corner (`flow/top/views.mk`), the stand-alone SDCs (`flow/standalone_sdc.mk`) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `python3 model/bmod_const.py rtl/bmod_const_pkg.sv` | regenerates the constant package |
