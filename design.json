{
  "top": "atwater_bf",
  "files": [
    "rtl/apb_config.v",
    "rtl/apb_registers.v",
    "rtl/apb_slave.v",
    "rtl/channel_state.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/command_input.v",
    "rtl/correlator.v",
    "rtl/correlator_accumulators.v",
    "rtl/correlator_carrier_nco.v",
    "rtl/correlator_code_generator.v",
    "rtl/correlator_code_jump.v",
    "rtl/correlator_code_nco.v",
    "rtl/correlator_despread.v",
    "rtl/correlator_wipeoff.v",
    "rtl/engine_datapath.v",
    "rtl/engine_epoch_queue.v",
    "rtl/engine_multiplier.v",
    "rtl/engine_reciprocal.v",
    "rtl/engine_register_file.v",
    "rtl/engine_sequencer.v",
    "rtl/reset_sync.v",
    "rtl/result_output.v",
    "rtl/rls_engine.v",
    "rtl/sample_buffer.v",
    "rtl/sample_input.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x32.v",
    "rtl/steering.v",
    "rtl/steering_attitude.v",
    "rtl/steering_multiplier.v",
    "rtl/steering_sine_table.v",
    "rtl/stepping_tie.v",
    "rtl/sync_cell.v",
    "rtl/tap_access.v",
    "rtl/atwater_bf.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atwater_bf_tb",
    "files": [
      "tb/atwater_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/release_1_5"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wraps",
      "+test=latency",
      "+test=result_stream",
      "+test=restart,tests/release_1_5/sixteen_starts",
      "+test=commands",
      "+test=steering",
      "+test=covariance_limit",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweeps",
      "+test=small_sums"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atwater_bf_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/atwater_bf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
