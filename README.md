# Amakihi-BERT

Amakihi-BERT is the PAM4 MLSE bit-error-rate analyzer for one 26.5625 GBd lane of
a 200G PAM4 port, implemented in ASAP7 at 1.0 GHz. It takes 32 six-bit samples
per core beat, decides the symbols with 32 four-state MLSE engines in four
hardened copies of the channel partition `mlse_chan`, Gray-decodes and checks
them against PRBS13Q or PRBS31Q, and keeps error statistics in ping-pong
histogram banks. The top level `amakihi_top` holds the four partitions, 26
SRAMs, six regional clock gates and an AXI4-Lite host interface.

![Routed top level (R09), M5 to M7: four partitions, the bands above and below them, reorder and histogram SRAMs in the east strip](runs/top_6_final_small.png)

The design is **not signed off**. The partition `mlse_chan` gives SIGNOFF
PASS on its own (R08). The top is routed to GDS with a complete sign-off
run, which fails on hold, setup by 32.6 ps, slew, port-register skew, the
top's IR drop and one router violation; the open items are listed in
`signoff/pending` with their figures. RTL freeze is declared below.

## Targets and results

Each figure names the run record in `runs/` and the commit of the
databases. Timing is at SS (0.63 V, 100 C) unless stated, with extracted
parasitics.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput of the sustained workload | at least 26.6 symbols/cycle | 26.67 | bench `+test=workload`, R08, c4bb326 | met |
| Latency, sample to flags | constant, at most 400 cycles | N = 264 (minimum 251 at E = 8) | specification 4.4 | met |
| Setup and hold, mlse_chan | closed in both modes | setup +102 ps, hold +7.0 ps (FF) | R08, c4bb326 | met |
| Setup, amakihi_top | closed in both modes | -32.6 ps func (12 endpoints, SRAM read to host data) | R09, ca0e313 | open |
| Hold, amakihi_top | closed in both modes | -161 ps at FF, 914 endpoints, scan paths | R09, ca0e313 | open |
| Core insertion delay | at most 590 ps | 701.4 ps maximum, 470.5 ps mean (flat) | R09, ca0e313 | open |
| Skew | 100 ps block, 80 ps partition | 304.8 ps block, 27.9 ps partition | R08, R09 | open (block) |
| Regional gate arrivals | within 25 ps | 0.3 ps | R09, ca0e313 | met |
| Every core flop behind one gate | all | 32,025 of 32,025 | R09, ca0e313 | met |
| Idle power, six regions stopped | at most 15% of full load | 4.49% (5.06 of 112.6 mW, standard cells, flat) | R09, ca0e313 | met |
| SLVT share | at most 32% of cells | 0.05% of 224,935 | R09, ca0e313 | met |
| Partition utilization | 54% | 54.01% | R08, c4bb326 | met |
| Channels between partitions | at most 12 um | 10.776 to 10.824 um | R09, ca0e313 | met |
| Static IR drop | 3% (2% partition, 1% top) | partition 0.62%; top 9.30% VSS, 1.64% VDD | R08, R09 | open (top) |
| Scan chains | shift through every chain | 40 top-level chains and 8 in the partition pass | R08, R09 | met |
| Bench, coverage, mutants | every run, 90%, 85% and 70% | 12 of 12; 99.3% lines, 98.7% branches; 27 of 30, 16 of 20 | CI, 9f475cb | met |
| Band capacity (DR8) | no global-route overflow | 0 on every layer | R06, R09 | met |

## RTL freeze

The RTL is frozen at commit 2f315b5, the last commit that changed `rtl/`.
Since then every RTL change needs a reason from a report, a review or a
failing test, and is listed here. None has been made.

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
- The DIST clock tree spans the die and spreads over 144 ps after the tree
  and 305 ps in the routed layout, with one leaf driven at a 381 ps slew.
  It sets the insertion (701 ps), block skew and port-register skew misses.
- Hold at the top was repaired after the tree only. Global-route parasitics
  moved the DIST tree enough to open 1,296 scan-path hold misses, whose
  repair there did not finish in 20 minutes.
- The top's VSS drop reads 9.3% at one cell in the south band (83.2, 20.5 um)
  and VDD 1.64% at a reorder SRAM, against a 1% share; the grid there was
  not yet examined. The top's power grid also gives 86 PDN-0195 warnings
  beside a reorder SRAM.
- The top's scan inputs reach logic with no input buffer, and 41 pins are
  over the 320 ps slew limit after routing.
- The partition database of R08 was built with the scan script before its
  chains were given fixed bits by clock domain. The partition has one domain,
  so its chains are unchanged, and `make signoff` rebuilds it from the
  committed script.
- The own checks for scan, clocks, flat timing, SLVT, utilization and power
  were seen failing on trial databases, not yet on the routed ones.
- Idle power leaves out the SRAMs and any glitch power, and OpenSTA passes no
  activity out of an SRAM, so full load reads low and the ratio errs high.
