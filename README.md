# Amakihi-BERT

Amakihi-BERT is the PAM4 MLSE bit-error-rate analyzer for one 26.5625 GBd lane of
a 200G PAM4 port, implemented in ASAP7 at 1.0 GHz. It takes 32 six-bit samples
per core beat, decides the symbols with 32 four-state MLSE engines in four
hardened copies of the channel partition `mlse_chan`, Gray-decodes and checks
them against PRBS13Q or PRBS31Q, and keeps error statistics in ping-pong
histogram banks. The top level `amakihi_top` holds the four partitions, 26
SRAMs, six regional clock gates and an AXI4-Lite host interface.

![Routed top level (R15), M5 to M7: four partitions, the bands above and below them, reorder and histogram SRAMs in the east strip](runs/top_6_final_small.png)

Both levels give SIGNOFF PASS. The partition `mlse_chan` was recorded at
4ba6a91 and passed again from clean checkouts at 8596bc9 and b933ff6. The
top `amakihi_top` of R15 (flow 8596bc9) was recorded at 0aa3d0e: routing,
DRC, LVS, IR, setup and hold at every corner in both modes, slew, the clock
checks and every function check pass. Hold at FF is met by 0.024 ps. A
`make signoff` from an empty `build/` at b933ff6 rebuilt both levels to
netlists identical to R15's and passed sign-off and every own check. The
Liberty views of both levels are calibrated to the flat timing at their
ports and pass the project's Liberty check, within 2.5 ps at a point that
no calibration sees (R15, integration notes section 6). RTL freeze and
every change since are listed below, and Release 1.0 is in its own
section. Release 1.1, a functional ECO on the routed release 1.0 top that
fixes a start-time fault after a cfg reset, gives SIGNOFF PASS in the
clean-checkout `make signoff` at 7951052 (99 nets rerouted, 39 cells added,
none moved; setup +18.5 ps, hold +3.4 ps at FF); its calibrated views,
Liberty check, hand-off SDC check, own checks and hand-off passed in the
same clone and build after that run's slot ended, last section.

## Targets and results

Each figure names the run record in `runs/` and the commit of the
databases. The table gives release 1.0 (R15); release 1.1 changes only the
ECO's cones, and its sign-off figures are in its own section. Timing is at SS (0.63 V, 100 C) unless stated, with extracted
parasitics. The top of R15 was built from the flow of commit 8596bc9 on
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

## Size

The requirements estimate 24,000 cells per partition and 14,000 for the
top's own logic. At E = 8, the least engine count for the lane, the eight
engines alone take about 36,600 cells (R01), so the planned size is the
measured one: 47,828 cells per partition and 22,928 in the top's own logic
at first synthesis, 224,935 placed cells in the whole block (R09). The
locked ceilings (48,000 and 28,000 planned, 72,000 and 42,000 at most) hold
them; the partition synthesizes to 48,356 cells after the changes below
(44,750 without buffers and ties, sign-off of commit 4ba6a91).

## RTL freeze

The RTL is frozen at commit 2f315b5, the last commit that changed `rtl/`.
Since then every RTL change needs a reason from a report, a review or a
failing test, and is listed here.

| Change | Files | Reason |
|---|---|---|
| Engine wait bound 16 to 64 cycles, N = 256 + 64 + E (328 at E = 8). The input contract counts every payload row that a link loss leaves missing as a beat at its latest due cycle (specification 2.6, 3.6, 4.4). | `rtl/amakihi_pkg.sv` | `link_losses` (in the `contract` run): link losses close together after dense runs made blocks wait up to 21 cycles and raised 4 overruns within the contract |
| A STOP written during the start preamble is held and taken at its end, a START written during a stop sequence is held until it ends, and START with STOP in IDLE starts and stops. | `rtl/clock_control.sv` | `preamble_stop`: "STATUS never reached IDLE with BANKS_FINAL after a STOP 10 cycles after START" |
| Strobes seen in STARTING and STOPPING open intervals with their own swaps, a strobe at the closing edge delays the close, and the START labels its bank at h+4. | `rtl/clock_control.sv`, `rtl/timebase.sv`, `rtl/amakihi_top.sv` | `edge_strobes`: "start strobe raised -5.6 ns after the START handshake opened no interval" |
| The strobe toggle is cleared after a tb reset inside a four-phase handshake with the cfg_clk edge detector, and the tb reset minimum is 2 pin cycles. | `rtl/timebase.sv` | `tb_reset_phase`: "tb reset of 7.0 ns at phase 0.5 ns made INTERVAL 4 from 3" |
| A core reset drops the start-time sample of the START it abandons. | `rtl/timebase.sv` | `start_sample_reset`: "INTERVAL_TIME 00a6000011ca after a core reset abandoned its START, was 00a600000d1f" |
| Release 1.1 ECO: no start-time request is raised for 20 cfg_clk cycles after the internal cfg reset (specification 8.5). Made in release 1.1 as `eco/release_1.1.patch` on the routed release 1.0 top, and applied as it stands to `rtl/` and `tb/` for release 1.2, whose bench runs `cfg_reset_start` beside `resets`. | `rtl/timebase.sv`, `tb/amakihi_tb.sv` | `cfg_reset_start`: "INTERVAL_TIME 00a5fffffec9 for a START after a cfg reset 0 cycles into a START, sample due after 00a5fffffeca and by 00a5fffffed3" |
| The statistics take every event of a beat through a queue of four beats, walked one event a cycle into an eight-event queue ahead of the read-modify-write, instead of at most five events a beat. The top's own logic grows from 22,928 to 25,626 cells at synthesis. | `rtl/stat_queue.sv` (new), `rtl/stat_events.sv`, `rtl/stat_flush.sv`, `rtl/statistics.sv` | `ser1e3_isolated` and `ser1e3_bursts` (in the `prbs` run) dropped 4 of 868 and 10 of 328 events at a symbol error rate of 1e-3, where specification 6.6 allows none |
| Local clock gate `u_local_gate_shadow` in each engine: the shadow target set and shadow block fields load on its clock, enabled by the block start (8 gates, 856 flops, enable low at 99.55% of the partition's clock edges on the workload, expected saving 0.48 mW). Every local gate is the `clock_gate` wrapper with its test enable on `scan_en` (specification 8.2). | `rtl/mlse_engine.sv`, `rtl/engine_branch.sv`, `rtl/clock_gate.sv`, `designs/mlse_chan.json` | partition sign-off power at f76a46d (`power/instances.tsv`): the 856 flops of `u_branch.shadow_targets` and `shadow_*` drew 0.491 mW, 0.574 uW each, 96% of it internal clock power, while they change once a block |
| Local clock gate `u_local_gate_active` in each engine: the active target set and active block fields load on its clock, enabled by symbol 0 of a block (8 gates, 856 flops, enable low at 99.55%, expected saving 0.48 mW). | `rtl/mlse_engine.sv`, `rtl/engine_branch.sv` | the same report: the 856 flops of `u_branch.active_targets` and `active_*` drew 0.491 mW, 0.574 uW each |
| Local clock gate `u_local_gate_holding` in each engine's packer: the half-word holding register loads on its clock, enabled by `half_done` (8 gates, 400 flops, enable low at 95.53%, expected saving 0.21 mW). | `rtl/engine_pack.sv` | the same report: the 400 flops of `out_upper`, `out_word`, `out_block`, `out_data`, `out_sample` and `out_fill` drew 0.224 mW, 0.560 uW each |
| One local clock gate `u_local_gate_store` for each of the three 48-bit words of each engine's read store, enabled when a read word returns for that word (24 gates, 1,152 flops, enable low at 96.42%, expected saving 0.60 mW). | `rtl/chan_feed.sv` | the same report: the 1,152 flops of `u_feed.g_engine[*].store` drew 0.640 mW, 0.556 uW each |
| Local clock gate `u_local_gate_targets` on the partition's 16-entry target file, enabled by a target update (1 gate, 96 flops, enable low at 99.62%, expected saving 0.055 mW). | `rtl/chan_targets.sv`, `rtl/mlse_chan.sv` | the same report: the 96 target-file flops drew 0.056 mW, 0.581 uW each |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with floorplan and clocking), interface (ports and registers), integration notes, design review results |
| `rtl/` | SystemVerilog of both levels, macro behavioural models in `rtl/macros/` |
| `model/` | Python reference model; `model/gen_cases.py` writes `tests/cases/` |
| `tb/` | top-level testbench, four-state reset simulation, scan shift and power activity benches |
| `constraints/` | SDC of each level and mode (ps, fF) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `mk/` | the project's own checks (scan shift, clock tree, flat timing, idle power, SLVT, utilization, Liberty views), the calibration of the timing views and the hand-off |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures, `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout (GDS merge and pictures), Python 3.11 with the standard library, GNU
make and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the sign-off front
end with coverage (`signoff run signoff/amakihi_top.toml --only
lock,design,bench,mutants,coverage` and the partition's coverage), the model
self-test, the four-state reset simulation, the partition flow through
placement with the floorplan check (and its check on a damaged copy),
`signoff run --early` on the placed partition and the top synthesis.

| Command | Result |
|---|---|
| `make chan-final chan-abstract` | partition from RTL to routed database, GDS, netlist, SPEF and views in `build/chan` |
| `make top-final top-abstract` | top from RTL to routed database and GDS in `build/top`, on the partition's views; the routed top is repaired and routed again (`flow/eco.tcl`, `eco_groute.tcl`, `eco_route.tcl`) and its last slew misses taken by threshold-voltage swaps (`eco_drive.tcl`), each at eight threads and 90 minutes at most |
| `make eco-route eco-final ECO_PATCH=... ECO_REGISTERS=...` | an ECO in `build/eco` on the routed top of `build/top` (release 1.1's patch and register list are in `eco/`, and since release 1.2 in `rtl/` and `tb/`): the patch applied to a copy of `rtl/` and `tb/`, synthesized, its changed cones carried into the routed release 1.0 top, placed in free sites, routed with every other wire held, in rounds that release the held nets named by the router's rule check against the released top's markers, its last hold misses buffered and routed alike, and the whole top checked once more (`flow/eco_patch.tcl`, `eco_drc.tcl`, `eco_patch_route.tcl`, `eco_hold.tcl`, `eco_finish.tcl`), eight threads, 60 minutes at most a stage and 90 for each held route |
| `make eco-timing` | the worst setup and hold slack of release 1.0 and release 1.1 in each mode and corner, from their sign-off reports, in `runs/eco_timing_release_1.1.rst` |
| `make signoff-eco`, `make eco-checks`, `make eco-handoff` | `signoff run signoff/amakihi_top_eco.toml` on the ECO (release 1.1's configuration), every own check on it, and its hand-off in `build/eco/handoff` |
| `make handoff` | both levels as built from the sources, one folder per level in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, latency files, netlist, SPEF, SDC per mode and corner with the port delay references resolved, scan chain listing and supply pins, with a checksum manifest |
| `make check-handoff-sdc` | every port's setup and hold slack with the resolved SDC files, in a session without the sign-off command's files, against the project's SDC (`-bad` twin) |
| `make check-liberty` | each level's calibrated Liberty views against the flat timing at its ports, at the calibration's ideal point and at a weak-driver point that no calibration sees (`-bad` twin on a damaged view) |
| `make gate-enables` | setup and hold of the six regional gate enables in both modes on the routed top (`-bad` twin) |
| `make gate-enables-chan` | setup and hold of the 49 local gate enables (ENA in func, SE from `scan_en` in shift) on the routed partition alone (`-bad` twin with a tied ENA and a tied SE) |
| `make clock-picture`, `make ir-pictures` | the top's clock network and the IR maps of both rails in `runs/` |
| `make signoff` | both levels from the sources, `signoff run` on each, the calibrated views, every own check and the hand-off, as one parallel graph with 15 job slots in which the flow stages go first (hours, outside CI) |
| `make check-release-sums` | in a checkout of release 1.0.1 or 1.1, the rebuilt databases, netlists and DEF of release 1.0 against `runs/release_1.0.sha256` (`-bad` twin) |
| `make check-scan` and the other `check-*` targets | one own check; each has a `-bad` twin that must fail |
| `make routed-pictures` | pictures of the routed levels in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

A stage is redone when the content of its inputs changes, so `build/` may be
kept between sessions or removed at will. Every stage runs at a fixed thread
count that the command line cannot change (four, and eight for the detailed
routes and the repair and ECO stages), so that its result repeats exactly.
The detailed router gives byte-identical databases at four and at eight
threads on both levels (`runs/r16_route_threads.rst`).

In `make signoff`, a command holds a job slot for each of its threads
(`scripts/cores.sh`), and the chain of flow stages, the longest in the
graph, goes first: while a flow stage waits for slots, and for a minute
after one ends, no other command takes a slot, and until the ECO's last
flow stage has ended every other command leaves eight slots free, less
those that flow stages hold. A sign-off goes next: while one waits, no
check takes a slot, since among checks that keep taking slots as they
come free it would seldom find six or eight slots free at once. Checks
take turns by age. The released top's sign-off runs at six cores beside
the ECO's eight-thread stages. The checks' timing and power sessions run
at two threads (`CHECK_THREADS`), since a session of the whole top keeps
about two cores busy at four threads; their reports are the same at one,
two and four (R18). The Liberty flat timing sessions, which time the whole
top, run at one thread, with the same table byte for byte as at four, and
write one table each (`build/LEVEL/ports/`), made as soon as the level is
routed and read by both the calibration and the Liberty check. The
hand-off SDC files are resolved and checked by one target for each level
and mode, four side by side.

A clean-checkout `make signoff` at dabedcc took 3 h 44 min 44 s (clean
clone, empty `build/`, otherwise idle machine of 15 cores, started
2026-12-27T16:01:55Z, exit status 0, `/usr/bin/time`: 776% of a core on
average, 22.5 GB peak), within the five hours aimed at; every stage ran from
that checkout. Events from the start: partition flow 0 h 40 min, partition
sign-off (SIGNOFF PASS) 0 h 57 min, release 1.0 top final 2 h 10 min, ECO
final 2 h 40 min, release 1.0 top sign-off (SIGNOFF PASS) 2 h 49 min, ECO
calibrated views 3 h 23 min, ECO sign-off (SIGNOFF PASS) 3 h 30 min,
hand-off 3 h 40 min, last own check 3 h 45 min. Stage times in seconds
(`.time` files): partition synthesis 43, place 354, cts 90, groute 402,
route 1,320 (eight threads), final 170; top synthesis 21, pdn 99, place
416, cts 413, groute 714, route 1,586, eco 112, eco_groute 119, eco_route
1,611, eco_drive 32, final 92; ECO start_drc 126, patch 18, patch_route
1,397, hold 30, hold_route 110, finish 138, final 100. No flow stage waited
for a slot. Results are release 1.0's: `make check-release-sums` OK on every
database, netlist and DEF; all 31 figures of `runs/signoff.csv` equal (three
at the file's rounding); the 36 hand-off files equal to those of the run at
7951052 apart from the GDS date records, the SPEF `*DATE` line and the SDC
header line that names the SPEF's hash; the 22 flat tables and the
calibrated views equal to those of the run at e9d8d2c byte for byte. The run
before the last changes, at e9d8d2c, took 5 h 34 min 21 s, and earlier ones
about eight hours (d31cf4e) and more than 7 h 16 min (7951052); the causes
and changes are in R18 (`runs/r18_signoff_schedule.rst`).

A `make signoff` that the end of a machine slot cuts off continues in the
next slot: keep the checkout and its `build/`, and run `make signoff` again.
Every finished stage is kept by its content stamp. A stage that was running
leaves a marker `LOG.running` naming its output, and `make signoff` first
removes that output, which may be written only in part, so the stage runs
again from its start. A run continued so counts as a clean-checkout run only
if every stage ran from that one checkout, with `build/` empty at its start.

## Known weaknesses

These were found by simulation, by the sign-off runs or by reading the design,
and are not yet fixed or tested.

- Four mutants survive at the top, and no input can show them
  (specification, section 10.3): the HIST_STALE term of the histogram read
  issue, the clear of an engine's first-symbol flags, the valid of partition
  2's tag write, and a ring term of the statistics queue's drain flag
  (`queue_holds`). The mutant check counts them as survivors because its
  proof does not finish on the top level.
- The reorder tag holds a count of completed words per block, so a withheld
  word followed by a later word of the same block would read as present. The
  design relies on each engine returning its words in order. The
  testbench's reorder SRAM model asserts this on every write in every run
  (specification, section 10.2), but no formal proof is made.
- The input contract counts every payload row that a link loss leaves
  missing as a beat at its latest due cycle, which bounds the engine wait at
  64 cycles. Under the two rules of the plan alone the wait has no bound,
  since a part-filled block holds an engine as long as a full one. A lane on
  the 425/512 pattern that comes back at once after a link loss can break the
  third rule in a window. The model self-test shows no engine wait in that
  case, but no proof covers it.
- The statistics drop a beat's events only when four queued beats are still
  being walked (specification 6.6). The expected dropped fraction is about
  6e-7 at a symbol error rate of 1e-3, about 50 events a second at line
  rate, reaches 1e-6 at 1.1e-3 and rises with about the sixth power of the
  rate. Above 6.2e-3 (isolated errors) or 7.5e-3 (1+aD bursts) the
  single-port flush cannot keep up, and at 1e-2 37.6% and 25.8% of events
  are dropped. Totals stay exact. The queue has had no review of its own.
- The statistics queue continues a walk after a resync burst only for a
  resync that arrives with a checked beat, which the checker never sends, so
  that branch is not covered.
- The testbench sees each region's clock only at the clock pins of its SRAMs.
  That every flip-flop of a region is behind the same gate as its SRAMs is
  checked on the layout, not in simulation.
- After a very short tb reset the tb_clk side can re-sample while the
  cfg_clk side loads, with about one tb_clk cycle of margin.
- The quiet time of release 1.1 after a cfg reset (20 cfg_clk cycles) is
  sized for the tb_clk period of 6.4 ns: the handshake is at rest 31.6 ns
  after the withdrawal and the first new request rises 46 ns after it. A
  tb_clk period above 10 ns would need a longer quiet time.
- No strobe is captured during a timebase reset's clear handshake, which
  ends by the later of 11 tb_clk cycles after the internal reset rises and 5
  after it falls (specification 8.5).
- Only a histogram word is taken across 2^32 in simulation, by a preload of
  the bank's SRAM model. The flip-flop counters of STAT are not, and the
  interval's beat count stops at 200,000 beats, below the carry out of its
  first 6-bit block at 2^18.
- The model leaves out resets, the host interface, clock control and the
  timebase, so the runs reset_access, swaps, stopstart, stat_stopped, resets
  and host, and the counter and event checks of counters and contract, take
  their expected values from the specification, which lists the source of
  every run in section 10.1.
- The testbench carries its own models of the two SRAM macros
  (`tb/macro_models.sv`), with the behaviour of `rtl/macros`, to check the
  return order and to preload a histogram word, so a change to `rtl/macros`
  must be made in both.
- A TARGET write that arrives in the last cycle with STAT_CLOCKED set is
  answered OKAY, but STAT takes it only when it next runs, and TARGET reads
  the old value until then (ports and registers, section 7).
- The bench takes at most 12 runs, so the later cases run after the test of
  an existing run (a run may name several tests), and several of them are
  timed from N.
- The routed top is repaired once (`flow/eco.tcl`) on the extracted wires
  of its first route, routed again from a new global route that keeps the
  first route's global route on 771 of its 891 clock nets, and its last slew
  misses are taken by threshold-voltage swaps that change no wire
  (`flow/eco_drive.tcl`). The 120 clock nets that the repair changes get a
  new global route, and the south-east arm's clusters still came out of the
  second route up to 37 ps later than the 436.6 ps they were matched to
  (R15). Hold at FF is met by 0.024 ps (R15 sign-off), on the path from
  `u_reorder.return_valid[2]_reg` into reorder SRAM 4: any further change
  of the routed top must be judged again.
- The router cannot take a repair of many cells into the routed top
  incrementally: with the old wires kept, its first pass reached 1,059,375
  violations and then stopped with a segmentation fault (R15 trial), so the
  release's repair is routed again from the start. The release 1.1 ECO is
  routed with every other wire held as special wiring, but the router
  checks neither held wires against the new cells' pin access nor corner
  spacing against held wires, so each round of that route is followed by
  the router's rule check with every wire in place, and a held net that a
  new marker names is routed in the next round (R17 section 5). The check
  is judged against the released top's own 390 markers; the 354 of them
  and the 3 new ones that lie within one net are left to sign-off's rule
  deck, which passes both releases, and the ECO's stages do not judge
  them.
- Parasitic extraction drops the router's patches from the database of the
  session it runs in. A database written after it fails the sign-off's
  corner-spacing, minimum-area and enclosure rules by thousands and loses
  wires in the GDS, as a first version of `eco_drive.tcl` did (R15). The
  same failures met the second routes of R12 and R13, made in a session that
  had extracted before; that they had this cause is likely but was not
  checked. Every stage now writes its database before it extracts, or reads
  the parasitics of an earlier stage.
- The flow's sessions time the partitions by their Liberty views, so port
  budgets count from the mean clock arrival of the top's own registers,
  while the flat timing takes in the partitions' flip-flops. Paths from
  ports and partition pins read up to 42 ps less hold slack flat (R13). The
  repair meets them with a 50 ps margin of their own, at the cost of 1,228
  hold buffers in R15.
- `write_timing_model` leaves the derates out of its arcs, writes one
  clock-to-output arc for late and early paths and single-value setup and
  hold arcs, so its models missed the flat timing at the ports by up to
  24.3 ps (partition) and 60.0 ps (top, R15), optimistic. The views that
  sign-off, the top's views and the hand-off read are now calibrated to the
  flat timing (`scripts/calibrate_liberty.py`, integration notes section 6)
  and pass the Liberty check within 2.5 ps, but the calibration is fitted at
  three input points and one load. A clock port with a real transition and
  input transitions far beyond the slow point are not judged.
- The top's flow stages read the partition's models as written, which are
  optimistic by up to 24.3 ps at the partition's pins, as they were when
  R15 was built; moving them onto the calibrated views rebuilds every top
  stage after synthesis and was not done. Sign-off of the top reads the
  calibrated views and gives the same figures as with the written ones
  (setup +21.2 ps, hold +0.024 ps), since the worst paths lie in the top's
  own logic, and the flat timing across the partition pins keeps at least
  182.0 ps of setup (SS) and 20.2 ps of hold (FF).
- A one-thread command in `make signoff` runs on its recipe's own job slot
  and does not pass through the precedence rules of `scripts/cores.sh`
  (flow reserve, sign-off first). In the run at dabedcc the ECO's 11 flat
  tables took eleven slots as the ECO's last flow stage ended, and the
  ECO's sign-off waited about 13 minutes for eight slots (R18). No flow
  stage waited in that run; a flow stage could wait behind one-thread
  commands, which would lengthen the run but not change a result.
- Idle power leaves out the SRAMs and any glitch power, and OpenSTA passes no
  activity out of an SRAM, so full load reads low and the ratio errs high.

## Earlier releases

`rtl/` and `tb/` carry release 1.1's function since its patch was folded
into them, so the flow of this checkout no longer builds release 1.0 or
1.1. Each is built from its own commit, with `git checkout COMMIT` and
`make signoff` from an empty `build/`.

| Release | Commit | What `make signoff` builds there |
|---|---|---|
| 1.0.1 (tag `v1.0.1`) | d31cf4e | both levels of release 1.0 with the calibrated views, their sign-off, checks and hand-off |
| 1.1 (tag `v1.1`) | e9d8d2c | release 1.0 as above, then the ECO of `eco/release_1.1.patch`, its sign-off, checks and hand-off |

## Release 1.0

Release 1.0 is the top of R15 (flow 8596bc9) on the partition of 4ba6a91,
with the figures of the targets table above. It was tagged `v1.0` at
1230483 with one item open: the Liberty models missed the flat timing at
their ports, the partition's by up to 24.3 ps and the top's by up to
60.0 ps at SS, optimistic for setup and hold. Commits f912c3c and b933ff6
calibrate the views to the flat timing (`runs/r15_timing_views.rst`,
integration notes section 6); layouts, netlists and parasitics are
unchanged, and the hand-off's Liberty files are the calibrated views. That
state is tagged `v1.0.1`. Both levels give SIGNOFF PASS with `--release`,
and no sign-off item or project check is open (`signoff/pending` is
empty).

| Run | Result | Where |
|---|---|---|
| `signoff run signoff/mlse_chan.toml --release` | SIGNOFF PASS, 29 passed (databases of 4ba6a91, judged at 881370f; the partition's sign-off reads no timing view) | `runs/excerpts/mlse_chan_release.txt` |
| `signoff run signoff/amakihi_top.toml --release` on R15 | SIGNOFF PASS, 30 passed (databases of 8596bc9, calibrated partition views, judged at b933ff6) | `runs/excerpts/amakihi_top_release.txt` |
| `signoff run signoff/amakihi_top.toml --record` on R15 | SIGNOFF PASS, 29 passed; every figure in `runs/signoff.csv` unchanged from the run with the written views | `runs/excerpts/amakihi_top_signoff.txt` |
| Own checks on R15 (`make own-checks`) | scan, clocks of both levels, flat timing, gate enables, idle power, SLVT and utilization pass (R15 record); the Liberty check passes on the calibrated views of both levels at SS and FF, at the ideal and the weak point (b933ff6); every bad twin rejected its damaged copy | `runs/r15_top_closure.rst`, `runs/r15_timing_views.rst` |
| `make signoff` in a clean clone with an empty `build/` (started at 1230483; moved to f912c3c while the partition's sign-off ran and to b933ff6 while the top's first route ran, commits that leave every flow stage's inputs unchanged, and every later stage ran at them; the `make signoff-top` already running had read the partition-view recipe of f912c3c, so those views were built once by `make build/chan/views/mlse_chan_SS.lib` in the clone after the second move, and the running make found them current) | exit status 0 after 5.0 hours beside other runs. Partition SIGNOFF PASS (28 passed), top SIGNOFF PASS (29 passed) with the figures of `runs/signoff.csv`; netlists of both levels and every Liberty view, written and calibrated, identical to this build's; hand-off manifest equal but for the GDS and SPEF files, whose headers carry the date; every own check passed (scan, clocks of both levels, flat timing, gate enables, idle power 4.31%, SLVT 0.05%, utilization 54.41%, channels, Liberty views of both levels) and every bad twin rejected its damaged input | this section |

Closed at the top: routing, DRC, LVS, IR, setup and hold in both modes at
every corner, flat timing, slew, clock insertion and skew, clock-pin slew,
port-register skew, gate enables, idle power, SLVT share, utilization,
channels, scan shift, the bench on the netlists, gate-level simulation,
equivalence, crossings, mutants and the Liberty views. Still weak, though
met: the FF hold margin of 0.024 ps, which leaves no room for any change of
the routed top, and the top's flow stages reading the partition's models as
written (Known weaknesses).

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO on its routed top, which
fixes the fault that release 1.0 listed among its weaknesses: a START
written right after a cfg reset could complete against the withdrawn
start-time request's late acknowledge, so `INTERVAL_TIME` and its bank
label took a time count from before the START. No start-time request is
now raised for 20 `cfg_clk` cycles after the internal cfg reset
(specification 8.5, review row DR16). The partition is that of release 1.0.
The ECO is made by `make` on the release 1.0 top that it rebuilds (commit
d31cf4e's flow), so `make signoff` still rebuilds release 1.0 from `rtl/`
and then applies `eco/release_1.1.patch`. Run record:
`runs/r17_release_1.1_eco.rst`; picture of the changed area:
`runs/eco_release_1.1.png`.

Tag `v1.1` marks the commit that carries these records. Its flow stages
are those of 7951052; since then the graph of `make signoff`, the slot
rules of `scripts/cores.sh` and the search of `scripts/liberty_check.tcl`
changed (R18), and every table and view compared since is byte for byte
the clean run's.

Release 1.1 is signed off: `signoff run signoff/amakihi_top_eco.toml`
gives SIGNOFF PASS with 30 passed on the ECO that the clean-checkout
`make signoff` at 7951052 built, beside the partition's and the release
1.0 top's SIGNOFF PASS in the same run. The partition's sign-off is that
of release 1.0, unchanged.

| Item | Result | Where |
|---|---|---|
| Fault case `cfg_reset_start` on the release 1.0 RTL (patched bench, Verilator) | fails: 8 of 88 trials take a count one below the START's own ("INTERVAL_TIME 00a5fffffec9 ... sample due after 00a5fffffeca") | R17 section 1 |
| The same case and the other 11 bench runs on the patched RTL | pass | R17 section 1 |
| Cones carried into the routed top | 7 registers (5 new scan flops), 33 gates, 4 old gates removed, no start cell moved | R17 sections 3 and 4 |
| ECO route (flow of 7951052): held routes in rounds, each followed by the router's rule check against the released top's 390 markers | 71, 85, 91 and 93 nets in four rounds (19, 6, 2 and 0 new markers between two objects); the hold buffer's 2 nets in one; the whole-top check found 0 new markers between two objects (3 within one net, left to sign-off's deck); 2,032 s for the four rounds at eight threads | R17 section 5 |
| ECO sign-off in the clean-checkout `make signoff` at 7951052 | SIGNOFF PASS, 30 passed: goals (0 cells moved, 39 added, 99 nets rerouted, against 0, 80 and 150), frozen, routing, DRC, LVS, slack, gate-level simulation with `cfg_reset_start` on the ECO netlist, equivalence with the resynthesized patched RTL, IR, mutants and record | `runs/excerpts/amakihi_top_eco.txt`, R17 section 6 |
| Timing before and after, same run | setup at SS +21.2 to +18.5 ps (func); hold at FF +0.024 to +3.4 ps (both modes); every mode and corner in the table | `runs/eco_timing_release_1.1.rst`, R17 section 6 |
| Release 1.0 in the same run | partition SIGNOFF PASS (28 passed), top SIGNOFF PASS (29 passed), every figure of `runs/signoff.csv`; `make check-release-sums` in the clone: all 7 databases, netlists and DEF of both levels equal to `runs/release_1.0.sha256` (written at d31cf4e), and its bad twin refused a changed sum | this section |
| ECO's own checks, by hand: the recipes of `make eco-checks`' targets (`make -n` with `BUILD=build/eco`) run in the clean clone on its ECO database, with reports in a scratch folder, beside the running `make signoff` | PASS: SLVT 0.05% of 230,928 cells; utilization 54.41%, channels 10.776 to 10.824 um; scan shift through 40 chains and 33,309 flops (release 1.0: 33,304; the cfg_clk chain 549 flops); clocks at SS, TT and FF in both modes (insertion 510.1 ps, block skew 87.1 ps, partition skew 28.9 ps, gate arrivals 1.0 ps, 32,658 of 32,658 sinks behind one gate); gate enables in both modes (setup +261.6 ps, hold +279.7 ps), idle power 4.31% (5.011 of 116.167 mW); flat timing: see the next row | this section |
| ECO's flat timing (`check-flat` recipe, by hand as above) | func: PASS at SS (setup +18.5 ps, hold +23.4 ps in the top's own logic; across the partition pins at least +181.5 ps setup) and at FF (hold +3.4 ps on `u_reorder.return_valid[2]_reg` into reorder SRAM 4, the path that held release 1.0 at 0.024 ps; across the partition pins at least +19.9 ps); shift: PASS at SS and FF | this section |
| ECO's calibrated views, in the clean-checkout `make signoff` at 7951052 | written at 7 h 16 min into the run (18 flat and model sessions from 6 h 10 min); largest moves at SS: setup +36.0 ps, hold +36.6 ps, early clock to output -40.1 ps | this section |
| The rest of that run in the same clone and `build/`, after its slot ended: `make signoff` again from 2026-12-27T03:52Z (it kept every finished stage and re-ran the partition's sign-off, SIGNOFF PASS with 28 passed), stopped at 04:43Z to free the machine, then the targets still open, by their own recipes in one make of 15 slots: `signoff-eco`, the checks of `make eco-checks` side by side on `BUILD=build/eco`, then `make handoff` (1 h 34 min, 04:44Z to 06:18Z) | ECO sign-off again SIGNOFF PASS, 30 passed, mutants 96.7% with mutant 101 proven equivalent this time (survivors 10, 90, 102 and 105); scan shift 40 chains and 33,309 flops; SLVT 0.05%; utilization 54.41%, channels 10.776 to 10.824 um; clocks of both levels at SS, TT and FF in both modes (insertion 510.1 ps, block skew 87.1 ps, partition 28.9 ps, gate arrivals 1.0 ps, 32,658 of 32,658 sinks behind one gate; partition tree 253.8 ps); gate enables in both modes; idle power 4.31% (5.011 of 116.167 mW); flat timing func and shift at SS and FF: all PASS | `runs/excerpts/amakihi_top_eco.txt` |
| `check-liberty-top` on the ECO's calibrated views, same make | PASS at SS and FF: at the ideal point every difference 0.0 ps; at the weak point setup -1.2 to +2.5 ps, hold -2.2 to +1.1 ps, clock to output -1.5 to -0.6 ps (tolerance 5 ps) | `runs/excerpts/amakihi_top_eco.txt` |
| `check-handoff-sdc` on the ECO (both levels, both modes), same make | PASS: every port's setup and hold slack with the resolved files equal to the project's SDC at SS, TT and FF (largest difference 0.0000 ps; the top in shift mode 545 ports, 506 setup and 506 hold timed), in sessions without the sign-off command's files | `runs/excerpts/amakihi_top_eco.txt` |
| `make handoff` on the ECO, same make | 36 files in two level folders with `MANIFEST.txt`; the top's netlist and Liberty views are the ECO's (`build/eco/top/6_final.v`, `views/`), byte for byte | this section |
| Earlier ECO trials (flows of 7e3ce87 and before) | first: FAIL on routing, LVS and frozen; second: FAIL on routing and hold at FF (-0.206 ps); third (a last detailed route of the whole top): FAIL on one goal only, 248 nets rerouted against 150 | R17 sections 5 and 6 |
| Hand-off SDC files with resolved port delay references, `make check-handoff-sdc` on the release 1.0 levels | PASS: every port's setup and hold slack equal to the project's SDC at SS, TT and FF in both modes, on both levels; the bad twin rejected three damaged files | integration notes section 5 |
| Detailed route at four and at eight threads | byte-identical databases and DEF on both levels | `runs/r16_route_threads.rst` |
| Clean-checkout `make signoff` at dabedcc (empty `build/`, idle machine) | 3 h 44 min 44 s, exit status 0; SIGNOFF PASS on the partition, the release 1.0 top and the ECO; every own check passed and every bad twin rejected its input; release 1.0 sums, the 31 figures of `runs/signoff.csv` and the hand-off as release 1.0's and the earlier runs' | `runs/r18_signoff_schedule.rst`, `runs/excerpts/signoff_clean_dabedcc.txt` |

Open in release 1.1: the cause of the 2.7 ps of setup lost at SS, on a
release 1.0 path with no ECO cell (R17 section 6). A clean-checkout
`make signoff` of release 1.1 takes 3 h 45 min (dabedcc, section "Use"). The ECO's first mutant run passed with
one survivor more than release 1.0's, number 101 in the unchanged
`rtl/engine_pack.sv`, which release 1.0's run proves equivalent; the ECO's
second sign-off run proved it equivalent too (R17 section 7). The release 1.0 fault left the
known weaknesses with this sign-off, since `cfg_reset_start` passes on the
patched RTL and in the gate-level simulation of the ECO netlist.
