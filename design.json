{
  "top": "jalap_fec",
  "files": [
    "rtl/accumulator_segment.sv",
    "rtl/apb_register_file.sv",
    "rtl/booth_multiplier.sv",
    "rtl/clock_gate.sv",
    "rtl/compressor_4to2.sv",
    "rtl/decoder_core.sv",
    "rtl/decoder_lane.sv",
    "rtl/demapper.sv",
    "rtl/four_operand_adder.sv",
    "rtl/handshake_sink.sv",
    "rtl/handshake_source.sv",
    "rtl/input_unit.sv",
    "rtl/interleaver_address.sv",
    "rtl/lane_network.sv",
    "rtl/max_log_dimension.sv",
    "rtl/metric_update.sv",
    "rtl/output_unit.sv",
    "rtl/pass_sequencer.sv",
    "rtl/prefix_adder.sv",
    "rtl/register_block.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_macro.sv",
    "rtl/sram_pair.sv",
    "rtl/synchronizer.sv",
    "rtl/variable_node_unit.sv",
    "rtl/window_buffer.sv",
    "rtl/jalap_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jalap_fec_tb",
    "files": [
      "tb/jalap_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=framing",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=reset_both",
      "+test=back_to_back",
      "+test=output_stall,few_iterations",
      "+test=extremes",
      "+test=transfer_cut,reset_sweep +sweep_stride=23"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jalap_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
