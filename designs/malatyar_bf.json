{
  "top": "malatyar_bf",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/phase_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/reset_sync_full.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/partition/apodizer.sv",
    "rtl/partition/bf_partition.sv",
    "rtl/partition/bist_collar.sv",
    "rtl/partition/delay_engine.sv",
    "rtl/partition/delay_state_ram.sv",
    "rtl/partition/element_table.sv",
    "rtl/partition/gather_crossbar.sv",
    "rtl/partition/line_accumulator.sv",
    "rtl/partition/pair_geometry.sv",
    "rtl/partition/partition_control.sv",
    "rtl/partition/psum_output.sv",
    "rtl/partition/request_queue.sv",
    "rtl/partition/root_search.sv",
    "rtl/partition/sample_bank.sv",
    "rtl/partition/sample_writer.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/clock_reset_unit.sv",
    "rtl/top/line_sequencer.sv",
    "rtl/top/malatyar_bf.sv",
    "rtl/top/mbist_controller.sv",
    "rtl/top/psum_adder.sv",
    "rtl/top/register_file.sv",
    "rtl/top/register_reset_sync.sv",
    "rtl/top/sample_input.sv",
    "rtl/top/tx_delay_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "test_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "malatyar_bf_tb",
    "files": [
      "model/bf_model_pkg.sv",
      "tb/bf_tb_pkg.sv",
      "tb/malatyar_bf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tight",
      "+test=collision",
      "+test=overrun",
      "+test=bist",
      "+test=axi",
      "+test=config",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_both +seed=4 +verilator+rand+reset+1",
      "+test=capture"
    ],
    "defines": []
  },
  "spec": "doc/plan.rst",
  "model": "model/bf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "bf_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/malatyar_bf.func.sdc"
    ]
  },
  "goal": {
    "figure": "focal_points_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}