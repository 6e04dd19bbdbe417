{
  "top": "mlse_chan",
  "files": [
    "rtl/amakihi_pkg.sv",
    "rtl/chan_feed.sv",
    "rtl/chan_return.sv",
    "rtl/chan_start.sv",
    "rtl/chan_store.sv",
    "rtl/chan_targets.sv",
    "rtl/clock_gate.sv",
    "rtl/engine_acs.sv",
    "rtl/engine_branch.sv",
    "rtl/engine_pack.sv",
    "rtl/mlse_chan.sv",
    "rtl/mlse_engine.sv",
    "rtl/sram_128x64_2p.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "sw_clear",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "amakihi_tb",
    "files": [
      "rtl/amakihi_pkg.sv",
      "rtl/adaptation.sv",
      "rtl/amakihi_top.sv",
      "rtl/band_pipe.sv",
      "rtl/clock_control.sv",
      "rtl/dealer.sv",
      "rtl/host_axi.sv",
      "rtl/host_regs.sv",
      "rtl/ingress.sv",
      "rtl/overrun_count.sv",
      "rtl/pattern_checker.sv",
      "rtl/prbs_reference.sv",
      "rtl/reorder.sv",
      "rtl/reorder_tags.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x64_1p.sv",
      "rtl/stat_counter.sv",
      "rtl/stat_counters.sv",
      "rtl/stat_events.sv",
      "rtl/stat_flush.sv",
      "rtl/stat_queue.sv",
      "rtl/statistics.sv",
      "rtl/sync_cell.sv",
      "rtl/timebase.sv",
      "rtl/valid_delay.sv",
      "tb/axi_lite_master.sv",
      "tb/macro_models.sv",
      "tb/amakihi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=nominal",
      "+test=contract"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amakihi/partition.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlse_chan_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
