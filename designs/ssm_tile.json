{
  "top": "ssm_tile",
  "files": [
    "rtl/ssm_pkg.sv",
    "rtl/ssm_clock_gate.sv",
    "rtl/ssm_operand_store.sv",
    "rtl/ssm_lane.sv",
    "rtl/ssm_exp_table.sv",
    "rtl/ssm_fp32_mul.sv",
    "rtl/ssm_fp32_add.sv",
    "rtl/ssm_exp.sv",
    "rtl/ssm_mul_bf16.sv",
    "rtl/ssm_scale_bf16.sv",
    "rtl/ssm_decay_unit.sv",
    "rtl/ssm_acc_to_fp32.sv",
    "rtl/ssm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ssm_engine_tb",
    "files": [
      "rtl/ssm_reset_sync.sv",
      "rtl/ssm_sram_256x256.sv",
      "rtl/ssm_sram_256x64.sv",
      "rtl/ssm_sram_128x64.sv",
      "rtl/ssm_beat_fifo.sv",
      "rtl/ssm_cmd_decoder.sv",
      "rtl/ssm_axi_manager.sv",
      "rtl/ssm_running_sum.sv",
      "rtl/ssm_loader.sv",
      "rtl/ssm_sequencer.sv",
      "rtl/ssm_feeder.sv",
      "rtl/ssm_state_store.sv",
      "rtl/ssm_scan_unit.sv",
      "rtl/ssm_result_collector.sv",
      "rtl/ssm_output_writer.sv",
      "rtl/ssm_completion.sv",
      "rtl/ssm_engine.sv",
      "sim/models/ICGx1_ASAP7_75t_R.sv",
      "sim/models/fakeram7_256x256.sv",
      "sim/models/fakeram_256x64.sv",
      "sim/models/fakeram7_128x64.sv",
      "tb/ssm_axi_memory.sv",
      "tb/ssm_cmd_driver.sv",
      "tb/ssm_cpl_monitor.sv",
      "tb/ssm_protocol_checker.sv",
      "tb/ssm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=backpressure +stall=25 +jitter=64 +seed=5 +wstall_at=96 +wstall_length=400",
      "+test=special",
      "+test=decay_edges",
      "+test=reset",
      "+test=latency +latency=160",
      "+test=page_bounds +latency=40",
      "+test=init_handover +latency=40 +write_latency=8"
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/spec.rst",
  "model": "model/ssm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssm_tile/config.mk",
    "sdc": [
      "constraints/ssm_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
