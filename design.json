{
  "top": "rau",
  "files": [
    "rtl/common/rau_pkg.sv",
    "rtl/lane/rau_lane_pkg.sv",
    "rtl/common/rau_cg.sv",
    "rtl/common/rau_rst_sync.sv",
    "rtl/common/rau_sram_256x128.sv",
    "rtl/common/rau_sram_64x256.sv",
    "rtl/common/rau_sync.sv",
    "rtl/lane/rau_bf16_scale.sv",
    "rtl/lane/rau_exp_table.sv",
    "rtl/lane/rau_exp_unit.sv",
    "rtl/lane/rau_fma_unit.sv",
    "rtl/lane/rau_fp32_add.sv",
    "rtl/lane/rau_lane.sv",
    "rtl/lane/rau_lane_candidate.sv",
    "rtl/lane/rau_lane_key.sv",
    "rtl/lane/rau_lane_normalizer.sv",
    "rtl/lane/rau_lane_row_fifo.sv",
    "rtl/lane/rau_lane_softmax.sv",
    "rtl/lane/rau_lane_value.sv",
    "rtl/lane/rau_recip_unit.sv",
    "rtl/lane/rau_score_round.sv",
    "rtl/lane/rau_score_unit.sv",
    "rtl/lane/rau_sum_unit.sv",
    "rtl/prefix/rau_prefix.sv",
    "rtl/prefix/rau_prefix_bank.sv",
    "rtl/prefix/rau_prefix_broadcast.sv",
    "rtl/prefix/rau_prefix_fill.sv",
    "rtl/prefix/rau_prefix_mask.sv",
    "rtl/prefix/rau_prefix_read_mux.sv",
    "rtl/prefix/rau_prefix_sequencer.sv",
    "rtl/top/rau.sv",
    "rtl/top/rau_ahb_slave.sv",
    "rtl/top/rau_broadcast_stage.sv",
    "rtl/top/rau_candidate_input.sv",
    "rtl/top/rau_feature_bus.sv",
    "rtl/top/rau_pass_grant.sv",
    "rtl/top/rau_pass_record.sv",
    "rtl/top/rau_result_merge.sv",
    "rtl/top/rau_tile_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rau_tb",
    "files": [
      "tb/rau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=jagged +seed=3",
      "+test=short +seed=5",
      "+test=mixed +seed=7",
      "+test=full +seed=11",
      "+test=special +seed=13",
      "+test=rst_core +seed=17",
      "+test=rst_fabric +seed=19",
      "+test=rst_all +seed=23 +verilator+rand+reset+2 +verilator+seed+23",
      "+test=ahb +seed=29",
      "+test=fbus +seed=31",
      "+test=corner +seed=37"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rau_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "lef": "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef",
      "lib": "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_64x256",
      "lef": "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef",
      "lib": "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib",
      "model": "tb/models/fakeram7_64x256.sv"
    },
    {
      "name": "rau_lane",
      "lef": "build/rau_lane/views/rau_lane.lef",
      "gds": "build/rau_lane/views/rau_lane.gds",
      "lib": "build/rau_lane/views/rau_lane_slow.lib",
      "model": null
    },
    {
      "name": "rau_prefix",
      "lef": "build/rau_prefix/views/rau_prefix.lef",
      "gds": "build/rau_prefix/views/rau_prefix.gds",
      "lib": "build/rau_prefix/views/rau_prefix_slow.lib",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rau_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
