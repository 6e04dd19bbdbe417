{
  "top": "amakihi_top",
  "files": [
    "rtl/amakihi_pkg.sv",
    "rtl/adaptation.sv",
    "rtl/amakihi_top.sv",
    "rtl/band_pipe.sv",
    "rtl/chan_feed.sv",
    "rtl/chan_return.sv",
    "rtl/chan_start.sv",
    "rtl/chan_store.sv",
    "rtl/chan_targets.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/dealer.sv",
    "rtl/engine_acs.sv",
    "rtl/engine_branch.sv",
    "rtl/engine_pack.sv",
    "rtl/host_axi.sv",
    "rtl/host_regs.sv",
    "rtl/ingress.sv",
    "rtl/mlse_chan.sv",
    "rtl/mlse_engine.sv",
    "rtl/overrun_count.sv",
    "rtl/pattern_checker.sv",
    "rtl/prbs_reference.sv",
    "rtl/reorder.sv",
    "rtl/reorder_tags.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/sram_256x64_1p.sv",
    "rtl/stat_counter.sv",
    "rtl/stat_counters.sv",
    "rtl/stat_events.sv",
    "rtl/stat_flush.sv",
    "rtl/stat_queue.sv",
    "rtl/statistics.sv",
    "rtl/sync_cell.sv",
    "rtl/timebase.sv",
    "rtl/valid_delay.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tb_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amakihi_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=nominal,scrambled",
      "+test=adapt",
      "+test=reset_access,tb_reset_phase,region_resets",
      "+test=swaps,ready_drain,scan_exit",
      "+test=stopstart,preamble_stop,region_sequence",
      "+test=contract,overruns",
      "+test=stat_stopped,target_close,edge_strobes",
      "+test=resets,start_sample_reset,cfg_reset_start",
      "+test=prbs",
      "+test=host,stat_alone",
      "+test=counters,wide_counter,late_strobes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amakihi/top.py",
  "macros": [
    "mlse_chan",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/amakihi_top_func.sdc"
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
