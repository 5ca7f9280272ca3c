{
  "top": "sfn_echo",
  "files": [
    "rtl/ahb_slave.sv",
    "rtl/bist_port.sv",
    "rtl/clock_gate.sv",
    "rtl/correlator.sv",
    "rtl/correlator_lane.sv",
    "rtl/derotator.sv",
    "rtl/dot_product.sv",
    "rtl/echo_extractor.sv",
    "rtl/gated_register.sv",
    "rtl/gold_jump.sv",
    "rtl/gold_sequence.sv",
    "rtl/ingest_back.sv",
    "rtl/ingest_front.sv",
    "rtl/integration_control.sv",
    "rtl/phase_cordic.sv",
    "rtl/pilot_fifo.sv",
    "rtl/pilot_store.sv",
    "rtl/prefix_adder.sv",
    "rtl/product_sum.sv",
    "rtl/profile_accumulator.sv",
    "rtl/register_bank.sv",
    "rtl/register_handshake.sv",
    "rtl/report_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_rounding.sv",
    "rtl/ripple_adder.sv",
    "rtl/signature_generator.sv",
    "rtl/sine_table.sv",
    "rtl/site_accumulator.sv",
    "rtl/site_tracker.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_bit.sv",
    "rtl/sfn_echo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "fe_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfn_echo_tb",
    "files": [
      "tb/sfn_echo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_traffic",
      "+test=short_integrations",
      "+test=full_scale",
      "+test=doppler",
      "+test=stream_errors",
      "+test=fifo_full",
      "+test=ahb",
      "+test=bist",
      "+test=meets",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sfn_echo_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Fault Tolerant Arithmetic Logic: A Case Study Using Parallel-Prefix Adders"
    ]
  }
}
