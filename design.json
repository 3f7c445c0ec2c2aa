{
  "top": "hfc_top",
  "files": [
    "rtl/hfc_parser_pkg.sv",
    "rtl/hfc_top.sv",
    "rtl/hfc_time.sv",
    "rtl/hfc_xbar.sv",
    "rtl/hfc_uri_bank.sv",
    "rtl/hfc_scorer.sv",
    "rtl/hfc_regs.sv",
    "rtl/hfc_tap.sv",
    "rtl/hfc_mbist_ctrl.sv",
    "rtl/hfc_bank_mbist.sv",
    "rtl/hfc_sync.sv",
    "rtl/hfc_lane.sv",
    "rtl/hfc_ingress.sv",
    "rtl/hfc_context.sv",
    "rtl/hfc_aligner.sv",
    "rtl/hfc_parser.sv",
    "rtl/hfc_parser_classes.sv",
    "rtl/hfc_parser_fields.sv",
    "rtl/hfc_parser_names.sv",
    "rtl/hfc_parser_length.sv",
    "rtl/hfc_parser_loop.sv",
    "rtl/hfc_field_hash.sv",
    "rtl/hfc_client_counter.sv",
    "rtl/hfc_lane_request.sv",
    "rtl/hfc_mbist.sv",
    "rtl/hfc_sram_256x128.sv",
    "rtl/hfc_sram_256x64.sv",
    "rtl/hfc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hfc_tb",
    "files": [
      "tb/hfc_tb_pkg.sv",
      "tb/hfc_tb_traffic.sv",
      "tb/hfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=hot_uri",
      "+test=latency",
      "+test=segments",
      "+test=random +seed=1",
      "+test=idle",
      "+test=contention",
      "+test=decay",
      "+test=regs +sram128_fault",
      "+test=tap_mbist",
      "+test=resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hfc_model.py",
  "macros": [
    "hfc_lane",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
