{
  "top": "tdi_partition",
  "files": [
    "rtl/tdi_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_acc_bank.sv",
    "rtl/sram_row_bank.sv",
    "rtl/sram_phase_table.sv",
    "rtl/register_block.sv",
    "rtl/row_writer.sv",
    "rtl/phase_generator.sv",
    "rtl/tap_fetch.sv",
    "rtl/resampler_lane.sv",
    "rtl/accumulator.sv",
    "rtl/tdi_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "marapi_tdi_tb",
    "files": [
      "rtl/async_fifo.sv",
      "rtl/met_receiver.sv",
      "rtl/packet_parser.sv",
      "rtl/drift_unit.sv",
      "rtl/line_control.sv",
      "rtl/lane_distributor.sv",
      "rtl/result_station.sv",
      "rtl/status_port.sv",
      "rtl/config_station.sv",
      "rtl/output_merger.sv",
      "rtl/marapi_tdi.sv",
      "tb/marapi_tdi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=nodrift",
      "+test=extremes",
      "+test=backpressure400",
      "+test=backpressure_long",
      "+test=late_stall",
      "+test=midline_writes",
      "+test=core_reset",
      "+test=met_reset",
      "+test=lost_beat",
      "+test=line_step",
      "+test=back_to_back"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tdi_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tdi_partition/config.mk",
    "sdc": [
      "constraints/tdi_partition.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
