{
  "top": "fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/common/sync_bit.sv",
    "rtl/engine/complex_multiplier.sv",
    "rtl/engine/delay_line.sv",
    "rtl/engine/engine_control.sv",
    "rtl/engine/engine_input.sv",
    "rtl/engine/engine_output.sv",
    "rtl/engine/engine_read.sv",
    "rtl/engine/engine_write.sv",
    "rtl/engine/fft_pipe.sv",
    "rtl/engine/fft_stage.sv",
    "rtl/engine/kernel_multiplier.sv",
    "rtl/engine/kernel_store.sv",
    "rtl/engine/multiplier_16x16.sv",
    "rtl/engine/output_scaler.sv",
    "rtl/engine/tile_buffers.sv",
    "rtl/engine/tile_engine.sv",
    "rtl/engine/twiddle_rom.sv",
    "rtl/top/accumulate_loop.sv",
    "rtl/top/dose_lane.sv",
    "rtl/top/dose_update.sv",
    "rtl/top/engine_port.sv",
    "rtl/top/exposure.sv",
    "rtl/top/exposure_address.sv",
    "rtl/top/exposure_bank.sv",
    "rtl/top/exposure_collector.sv",
    "rtl/top/exposure_side.sv",
    "rtl/top/intake.sv",
    "rtl/top/map_ctrl.sv",
    "rtl/top/map_scan.sv",
    "rtl/top/map_quadrant.sv",
    "rtl/top/readout.sv",
    "rtl/top/ring_cdc.sv",
    "rtl/top/ring_cdc_core.sv",
    "rtl/top/ring_cdc_ring.sv",
    "rtl/top/ring_regs.sv",
    "rtl/top/ring_stop.sv",
    "rtl/top/row_flush.sv",
    "rtl/top/row_split.sv",
    "rtl/top/sequencer.sv",
    "rtl/top/shot_area.sv",
    "rtl/top/shot_skid.sv",
    "rtl/top/tile_reader.sv",
    "rtl/fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_tb",
    "files": [
      "tb/fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=accumulate",
      "+test=sizes",
      "+test=ring",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_reset_status",
      "+test=both_resets",
      "+test=drops",
      "+test=status",
      "+test=quadrants"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "tile_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/fec.mk",
    "sdc": [
      "constraints/fec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
