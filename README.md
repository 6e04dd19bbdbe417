# Amakihi-BERT

Amakihi-BERT is the PAM4 MLSE bit-error-rate analyzer for one 26.5625 GBd lane of
a 200G PAM4 port, implemented in ASAP7 at 1.0 GHz. It takes 32 six-bit samples
per core beat, decides the symbols with 32 four-state MLSE engines in four
hardened copies of the channel partition `mlse_chan`, Gray-decodes and checks
them against PRBS13Q or PRBS31Q, and keeps error statistics in ping-pong
histogram banks. The top level `amakihi_top` holds the four partitions, 26
SRAMs, six regional clock gates and an AXI4-Lite host interface.

![Routed top level of release 1.2 (R24, flow 127bf08), M5 to M7: four partitions, the bands above and below them, reorder and histogram SRAMs in the east strip](runs/top_6_final_small.png)

Release 1.2 is the signed-off release: a new layout of both levels from the
sources, with the release 1.2 flow (local clock gates in the partition, a
resized partition, recovery to slower threshold voltages at both levels)
and the swap request fix of the timebase. Both levels give SIGNOFF PASS,
and every own check passes. `make signoff` in a clean checkout of tag
`v1.2` rebuilt both levels' routed databases byte for byte and signed them
off in 4 h 10 min (R25).

## Targets and results

The table gives release 1.2, built in one build folder at commits 884c5a5
to 127bf08 (R23, section 1, and R24 say which stages ran at which commit;
the top from its slew stage on at 127bf08). `make signoff` in a clean
checkout of `v1.2` (R25) gave the same routed databases and sign-off
figures, but for the mutant check's sample (29 of 30 and 17 of 20). Release 1.1's figures are in the
[release notes](doc/release_notes.rst), sections 1 to 3. Timing is at SS
(0.63 V, 100 C) unless stated, with extracted parasitics.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput of the sustained workload | at least 26.6 symbols/cycle | 26.67 | sign-off bench `+test=workload`, R24 | met |
| Latency, sample to flags | constant, at most 400 cycles | N = 328 (minimum 315 at E = 8) | specification 4.4 | met |
| Statistics, no event dropped | at a symbol error rate of 1e-3 | 0 dropped in the bench cases; expected 5.6e-7 (model, 50,000,000 beats) | specification 6.6 | met |
| Setup and hold, mlse_chan | closed in both modes | setup +10.2 ps, hold +4.8 ps (FF) | sign-off, R23, 5517f83 | met |
| Setup and hold, amakihi_top | closed in both modes | setup +10.1 ps (SS), hold +5.9 ps (FF), met at every corner and mode | sign-off, R24, 127bf08 | met |
| Flat timing | setup at SS, hold at FF and SS, both modes | setup +10.1 ps (SS); hold +24.2 ps (SS), +4.3 ps (FF), both modes | R24, `make check-flat` | met |
| Core insertion delay | at most 590 ps | 527.5 ps maximum, 466.5 ps mean (flat) | R24, `make check-clocks` | met |
| Skew | 100 ps block, 80 ps partition | 94.3 ps block (SS, func), 42.3 ps partition | R24, `make check-clocks` | met |
| Regional gate arrivals, sinks behind one gate | within 25 ps, all | 0.3 ps, 32,594 of 32,594 | R24, `make check-clocks` | met |
| Gate-enable paths | met in both modes | func setup +235.0 ps (SS), hold +281.1 ps (FF); shift +5062.0 ps, +838.1 ps | R24, `make gate-enables` | met |
| Slew | 320 ps | no pin over (five drivers SLVT, two nets with a repeater half way, two clock nets routed again alone) | R24 | met |
| Idle power, six regions stopped | at most 15% of full load | 2.53% (2.228 of 88.152 mW, standard cells, flat) | R24, `make check-power` | met |
| SLVT share | at most 32% of cells | 0.04% of 201,891 | R24, `make check-vt` | met |
| Partition utilization | 54% | 54.82% | R24, `make check-utilization` | met |
| Channels between partitions | at most 12 um | 10.776 to 10.824 um | R24, `make check-utilization` | met |
| Static IR drop | 3% (2% partition, 1% top) | partition 0.53%; top 0.51% VDD, 0.50% VSS | sign-off, R24 and R26 | met |
| Routing, DRC, LVS | no violation | 0; the DRC deck ran on 36 of 160 windows of the partition and 231 of 1,152 of the top, and ASAP7 has no LVS deck, so LVS traces metal to the cell pins | sign-off, R23, R24 and R26 | met |
| Power, sustained workload | reported; release 1.2 goal at most 162.3 mW top, 27.92 mW partition | 154.75 mW (170.84 in release 1.1), of it 103.6 mW the four partitions (25.91 mW each, own run); partition 25.91 mW (29.39) | sign-off, R23 and R24 | goals met |
| Scan chains | shift through every chain | 40 top-level chains (33,245 flops) and 8 in the partition (6,992) pass | R23 and R24, `make check-scan` | met |
| Bench, coverage, mutants | every run, 90%, 85% and 70% | 12 of 12; 99.2% lines, 98.7% branches; 28 of 30, 16 of 20 (2 and 1 proved equivalent) in R24, 29 of 30, 17 of 20 (3 and 2) in R25 | sign-off, R24 and R25 | met |
| Die area | 115,000 um^2 top, 15,900 um^2 partition | 114,970 and 14,616 | sign-off, R23 and R24 | met |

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

Each release is a tag of this repository and is rebuilt from its tag in a
clean clone with an empty `build/`, for example by `git checkout v1.1` and
then `make signoff` (build guide, section 7). Release 1.0 has the layout of
release 1.0.1. The releases are listed in the table below, with the date of
the run that gave their sign-off figures and the power of the top in the
sustained workload. Tag `v1.2` is the commit of release 1.2's records, whose
flow, RTL and constraints are those of 127bf08; it was rebuilt and signed
off from its tag in R25.

Release 1.1's ECO (its patch and register list in `eco/`, its sign-off
configuration `signoff/amakihi_top_eco.toml` and the targets of
`mk/eco.mk`) is not part of `make signoff` or CI on this checkout, since
release 1.1's fix is now in `rtl/` and `tb/`. It runs at commit e9d8d2c
(tag `v1.1`).

| Release | Tag | Commit | Sign-off figures | Power, top | Records |
|---|---|---|---|---|---|
| 1.0 | `v1.0` | 1230483 | 2026-12-25, R15 (flow 8596bc9) | 170.8 mW | [release notes](doc/release_notes.rst), section 1 |
| 1.0.1 | `v1.0.1` | d31cf4e | 2026-12-26, R15 judged at b933ff6 | 170.8 mW | [release notes](doc/release_notes.rst), section 2 |
| 1.1 | `v1.1` | e9d8d2c | 2026-12-27, ECO in the `make signoff` at 7951052 | 170.8 mW | [release notes](doc/release_notes.rst), section 3 |
| 1.2 | `v1.2` | 130125e | 2026-12-29, R23 (partition) and R24 (top), rebuilt clean in R25 | 154.75 mW | [release notes](doc/release_notes.rst), section 4 |
