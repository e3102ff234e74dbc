{
  "top": "sienna_top",
  "files": [
    "rtl/lib/sienna_sync.sv",
    "rtl/lib/sienna_rst_sync.sv",
    "rtl/lib/sienna_clk_gate.sv",
    "rtl/lib/sienna_clk_mux.sv",
    "rtl/lib/sienna_sram_lv.sv",
    "rtl/lib/sienna_rf_2clk.sv",
    "rtl/part/part_capture.sv",
    "rtl/part/part_cmd_decode.sv",
    "rtl/part/part_tracker.sv",
    "rtl/part/part_burst.sv",
    "rtl/part/part_delta.sv",
    "rtl/part/part_packer.sv",
    "rtl/part/part_strm_fifo.sv",
    "rtl/part/part_flush_ctl.sv",
    "rtl/part/part_cfg_shadow.sv",
    "rtl/part/sienna_part.sv",
    "rtl/top/top_reset.sv",
    "rtl/top/top_ts_counter.sv",
    "rtl/top/top_cfg.sv",
    "rtl/top/top_cfg_cross.sv",
    "rtl/top/top_landing.sv",
    "rtl/top/top_merger.sv",
    "rtl/top/top_assembler.sv",
    "rtl/top/top_out_fifo.sv",
    "rtl/top/top_fabric_port.sv",
    "rtl/top/sienna_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ch_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ch_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mrg_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "host_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "mrg_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sienna_tb",
    "files": [
      "tb/sienna_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=protocol",
      "+test=ch_reset",
      "+test=mrg_reset",
      "+test=host_reset",
      "+test=clock_stop",
      "+test=overload",
      "+test=stall",
      "+test=fabric",
      "+test=tracker",
      "+test=long_stop",
      "+test=murphi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sienna_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "sienna_part"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
