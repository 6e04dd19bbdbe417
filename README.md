# Amakihi-BERT

Amakihi-BERT is the PAM4 MLSE bit-error-rate analyzer for one 26.5625 GBd lane of
a 200G PAM4 port, implemented in ASAP7 at 1.0 GHz. It takes 32 six-bit samples
per core beat, decides the symbols with 32 four-state MLSE engines in four
hardened copies of the channel partition `mlse_chan`, Gray-decodes and checks
them against PRBS13Q or PRBS31Q, and keeps error statistics in ping-pong
histogram banks. The top level `amakihi_top` holds the four partitions, 26
SRAMs, six regional clock gates and an AXI4-Lite host interface.

![Routed top level (R15, flow 8596bc9), M5 to M7: four partitions, the bands above and below them, reorder and histogram SRAMs in the east strip](runs/top_6_final_small.png)

Releases 1.0.1 and 1.1 are signed off. Both levels give SIGNOFF PASS in
each, release 1.1's ECO gives SIGNOFF PASS too, and every own check passes.
Release 1.0 gave SIGNOFF PASS at both levels with one item open, its Liberty
views, which release 1.0.1 closed. This checkout carries release 1.1's fix
in `rtl/` and `tb/` and is the start of release 1.2, for which no
clean-checkout `make signoff` is recorded yet.

## Targets and results

Each figure names the run record in `runs/` and the commit of the
databases. The table gives release 1.0 (R15). Release 1.1 changes only the
ECO's cones, and its sign-off figures are in the
[release notes](doc/release_notes.rst), section 3.2. Timing is at SS
(0.63 V, 100 C) unless stated, with extracted parasitics. The top of R15 was built from the flow of commit 8596bc9 on
placement inputs unchanged since 8fff877.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput of the sustained workload | at least 26.6 symbols/cycle | 26.67 | sign-off bench `+test=workload`, R15 | met |
| Latency, sample to flags | constant, at most 400 cycles | N = 328 (minimum 315 at E = 8) | specification 4.4 | met |
| Statistics, no event dropped | at a symbol error rate of 1e-3 | 0 dropped in the bench cases; expected 6e-7 (model, 2,000,000 beats) | specification 6.6 | met |
| Setup and hold, mlse_chan | closed in both modes | setup +70.7 ps, hold +6.1 ps (FF) | sign-off, 4ba6a91 | met |
| Setup, amakihi_top | closed in both modes | +21.2 ps (SS), met at every corner and mode | R15, 8596bc9 | met |
| Hold, amakihi_top | closed in both modes | +0.024 ps (FF), +14.8 ps (TT), +23.3 ps (SS), both modes | R15, 8596bc9 | met |
| Flat timing | setup at SS, hold at FF and SS, both modes | setup +21.2 ps (SS); hold +23.3 ps (SS) and met at FF (0.0 ps at one decimal), both modes | R15, `make check-flat` | met |
| Core insertion delay | at most 590 ps | 510.1 ps maximum, 455.0 ps mean (flat) | R15, `make check-clocks` | met |
| Skew | 100 ps block, 80 ps partition | 87.4 ps block, 28.9 ps partition | R15, `make check-clocks` | met |
| Port-register skew (sign-off) | 50 ps | 39.0 ps | R15 | met |
| Clock-pin slew at TT (sign-off) | 60 ps | 43.3 ps | R15 | met |
| Regional gate arrivals | within 25 ps | 1.0 ps | R15, `make check-clocks` | met |
| Gate-enable paths | met in both modes | func setup +261.6 ps (SS), hold +279.4 ps (FF); shift `scan_en` to SE +5070.5 ps, +865.7 ps | R15, `make gate-enables` | met |
| Every core flop behind one gate | all | 32,658 of 32,658 | R15, `make check-clocks` | met |
| Slew | 320 ps | no pin over (one driver swapped to SLVT by `eco_drive.tcl`) | R15 | met |
| Idle power, six regions stopped | at most 15% of full load | 4.31% (5.01 of 116.2 mW, standard cells, flat) | R15, `make check-power` | met |
| SLVT share | at most 32% of cells | 0.05% of 230,893 | R15, `make check-vt` | met |
| Partition utilization | 54% | 54.41% | R15, `make check-utilization` | met |
| Channels between partitions | at most 12 um | 10.776 to 10.824 um | R15, `make check-utilization` | met |
| Static IR drop | 3% (2% partition, 1% top) | partition 0.62%; top 0.58% VDD, 0.57% VSS | sign-off 4ba6a91, R15 | met |
| Routing, DRC, LVS | no violation | 0 | R15 | met |
| Power, nominal workload | reported | 170.8 mW, of it 117.6 mW the four partitions (29.39 mW each, own run) and 42.1 mW the top's ten SRAMs | R15 | reported |
| Scan chains | shift through every chain | 40 top-level chains (33,304 flops) and 8 in the partition pass | R15, `make check-scan` | met |
| Bench, coverage, mutants | every run, 90%, 85% and 70% | 12 of 12; 99.2% lines, 98.7% branches; 29 of 30, 17 of 20 (2 and 2 proved equivalent) | R15 sign-off run | met |
| Band capacity (DR8) | no global-route overflow | 0 on every layer | R06, R15 | met |
| Die area | 115,000 um^2 top, 15,900 um^2 partition | 114,970 and 15,848 | sign-off | met |

## Build and test

`make signoff` rebuilds both levels from a clean checkout to GDS, signs
each off with `signoff run`, and runs every own check and the hand-off
(`make handoff`, into `build/handoff`). It takes hours and runs outside CI.

The test command is `bash .ci/run`, which runs `make ci`: the sign-off front
end with coverage (`signoff run signoff/amakihi_top.toml --only
lock,design,bench,mutants,coverage` and the partition's coverage), the model
self-test, the four-state reset simulation, the partition flow through
placement with the floorplan check (and its check on a damaged copy),
the target file bench and its twin with the gate held open, and
`signoff run --early` on the placed partition and on the top's synthesized
netlist. CI builds no partition views, so the top's early run does not judge
the paths into and out of the partitions, which the top's sign-off in
`make signoff` does.

Make targets, build folders, thread counts, job slots, the ECO stages
and the building of older releases are described in the
[build guide](doc/build_guide.rst). The RTL is frozen at 2f315b5, and every
RTL change since is listed with its reason in the
[release notes](doc/release_notes.rst), section 5, with the known
weaknesses in section 6.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout (GDS merge and pictures), Python 3.11 with the standard library, GNU
make and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Releases

Each release is a tag of this repository. Releases 1.0.1 and 1.1 are
rebuilt from their tags in a clean clone with an empty `build/`, for example
by `git checkout v1.1` and then `make signoff` (build guide, section 7).
Release 1.0 has the layout of release 1.0.1. The releases are listed in the
table below, with the date of the run that gave their sign-off figures and
the power of the top in the nominal workload.

| Release | Tag | Commit | Sign-off figures | Power, top | Records |
|---|---|---|---|---|---|
| 1.0 | `v1.0` | 1230483 | 2026-12-25, R15 (flow 8596bc9) | 170.8 mW | [release notes](doc/release_notes.rst), section 1 |
| 1.0.1 | `v1.0.1` | d31cf4e | 2026-12-26, R15 judged at b933ff6 | 170.8 mW | [release notes](doc/release_notes.rst), section 2 |
| 1.1 | `v1.1` | e9d8d2c | 2026-12-27, ECO in the `make signoff` at 7951052 | 170.8 mW | [release notes](doc/release_notes.rst), section 3 |
