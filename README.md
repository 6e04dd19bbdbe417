# Amakihi-BERT

Amakihi-BERT is the PAM4 MLSE bit-error-rate analyzer for one 26.5625 GBd lane of
a 200G PAM4 port, implemented in ASAP7 at 1.0 GHz. It takes 32 six-bit samples
per core beat, decides the symbols with 32 four-state MLSE engines in four
hardened copies of the channel partition `mlse_chan`, Gray-decodes and checks
them against PRBS13Q or PRBS31Q, and keeps error statistics in ping-pong
histogram banks. The top level `amakihi_top` holds the four partitions, 26
SRAMs, six regional clock gates and an AXI4-Lite host interface.

![Routed top level (R09), M5 to M7: four partitions, the bands above and below them, reorder and histogram SRAMs in the east strip](runs/top_6_final_small.png)

The design is **not signed off**. Both levels are placed; clock trees,
routing, GDS and the full sign-off run have not been done yet.

## Targets and results

Each figure names the run record in `runs/` and the commit that gave it.
Timing figures are at SS (0.63 V, 100 C), func mode, ideal clocks and
placement parasitics, and rest on the SRAMs' typical-only views, so they are
estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput of the sustained workload | at least 26.6 symbols/cycle | 26.67 | bench `+test=workload`, 6216ac9 | met |
| Latency, sample to flags | constant, at most 400 cycles | N = 264 (minimum 251 at E = 8) | specification 4.4, 6216ac9 | met |
| Setup, mlse_chan | closed in both modes | +135.6 ps func, placed | R02, 6216ac9 | open (no tree, no routing) |
| Setup, amakihi_top | closed in both modes | +19.8 ps func placed, -451.1 ps at global route | R03, R06, 6216ac9 | open |
| Hold, both levels | closed, also at FF | -10.1 ps and -9.6 ps before repair | R02, R03 | open |
| Core insertion delay | at most 590 ps | not measured (no clock tree) | none | open |
| Skew | 100 ps block, 80 ps partition | not measured | none | open |
| Regional gate arrivals | within 25 ps | not measured | none | open |
| Idle power, six regions stopped | at most 15% of full load | not measured | none | open |
| SLVT share | at most 32% of cells | 0% | R02, R03 | met at placement |
| Partition utilization | 54% on the routed database | 52.3% placed | R02, 6216ac9 | open until routed |
| Channels between partitions | at most 12 um | 10.8 um | R03, 6216ac9 | met |
| Static IR drop | 3% (2% partition, 1% top) | not measured | none | open |
| Bench | every run passes | 10 of 10 | `signoff --only bench`, bb7d077 | met |
| Mutants | 85% and 70% caught | 90% and 80% (27 of 30, 16 of 20) | `signoff --only mutants`, bb7d077 | met |
| Band capacity (DR8) | no global-route overflow | 0 on every layer | R06, 6216ac9 | met |

Open items with their figures are listed in `signoff/pending`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (with floorplan and clocking), interface (ports and registers), integration notes, design review results |
| `rtl/` | SystemVerilog of both levels, macro behavioural models in `rtl/macros/` |
| `model/` | Python reference model; `model/gen_cases.py` writes `tests/cases/` |
| `tb/` | top-level testbench, four-state reset simulation, scan shift and power activity benches |
| `constraints/` | SDC of each level and mode (ps, fF) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `mk/` | the project's own checks (scan shift, clock tree, flat timing, idle power, SLVT, utilization) |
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
| `make top-final top-abstract` | top from RTL to routed database and GDS in `build/top`, on the partition's views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | every level from the sources, `signoff run` on both, the hand-off views and all own checks (hours, outside CI) |
| `make check-scan` and the other `check-*` targets | one own check; each has a `-bad` twin that must fail |
| `make routed-pictures` | pictures of the routed levels in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

A stage is redone when the content of its inputs changes, so `build/` may be
kept between sessions or removed at will.

## Known weaknesses

These were found by simulation, by the sign-off runs or by reading the design,
and are not yet fixed or tested.

- Six mutants survive the bench (the bars of 85% and 70% are met): a beat
  counter's carry past 196,608 beats in one interval, the statistics drain
  done flag, the STAT clock gate's test enable stuck at 1, the abandoned
  histogram read path of the host registers, an engine's first-symbol clear,
  and two reorder tag-write conditions (partition 2 valid, tag entry epoch).
  Each needs a longer or more targeted case.
- The reorder tag holds a count of completed words per block, so a withheld
  word followed by a later word of the same block would read as present.
  Engines return words in order, which the design relies on.
- Two link losses close together can make a block wait 17 to 20 cycles for
  its engine, which raises OVERRUN although the input contract holds. No word
  misses its read time in the cases that show it.
- The statistics take at most five events from a beat (specification 6.2).
  In bursty traffic the middle errors of bursts longer than two are counted as
  dropped; at a symbol error rate of 1e-2 with isolated errors 38% of events
  are dropped. Totals stay exact.
- A STOP written during the 24-cycle start preamble is ignored, and strobes
  during the start and stop sequences are ignored.
- The timebase reset is kept from creating an interval edge by the relative
  delay of two synchronizers, which the crossing check does not judge.
- A core reset does not cancel a start-time sample in flight, which can load
  INTERVAL_TIME for the abandoned measurement.
- Counter upper halves above 2^32 were never reached in simulation.
- The model does not cover resets, the host interface, clock control or the
  timebase; those runs take their expected values from the specification.
- Setup at the top is -451 ps with global-route parasitics (R06); the power
  grid of the top reports 86 PDN-0195 warnings beside a reorder SRAM.
