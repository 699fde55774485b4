{
  "top": "output_channel",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/channel/sram_256x128.sv",
    "rtl/channel/sram_collar.sv",
    "rtl/channel/line_buffer.sv",
    "rtl/channel/channel_config.sv",
    "rtl/channel/csc_matrix.sv",
    "rtl/channel/chroma_halfband.sv",
    "rtl/channel/chroma_vertical.sv",
    "rtl/channel/ordered_dither.sv",
    "rtl/channel/output_format.sv",
    "rtl/channel/tmds_lane.sv",
    "rtl/channel/tmds_encoder.sv",
    "rtl/channel/output_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    }
  ],
  "reset": {
    "port": "pix_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "splitter_core_tb",
    "files": [
      "rtl/common/synchronizer.sv",
      "rtl/top/reset_sync.sv",
      "rtl/top/rx_capture.sv",
      "rtl/top/raster_tracker.sv",
      "rtl/top/packet_parser.sv",
      "rtl/top/pixel_broadcast.sv",
      "rtl/top/mbist_controller.sv",
      "rtl/top/ready_select.sv",
      "rtl/top/status_stream.sv",
      "rtl/top/bus_station.sv",
      "rtl/top/splitter_core.sv",
      "model/pixel_math_pkg.sv",
      "model/status_model_pkg.sv",
      "model/splitter_model_pkg.sv",
      "tb/splitter_stimulus_pkg.sv",
      "tb/splitter_core_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=config +seed=2",
      "+test=bist_rerun +seed=1 +sram_fault=all +sram_fault_addr=21 +sram_fault_bit=3 +sram_fault_move_ns=2449 +sram_fault_until_ns=4797",
      "+test=bist_fault +seed=1 +sram_fault=13 +sram_fault_addr=90 +sram_fault_bit=77",
      "+test=bist_video +seed=3",
      "+test=reset_pix +seed=4 +then=reset_bus +then_seed=5 +then2=bist_abort_late +then2_seed=16",
      "+test=reset_both +seed=6 +sram_reread_unchecked +sram_reread_checked_from_ns=1020",
      "+test=raster +seed=7 +then=raster_split_de +then_seed=12 +then2=raster_reread +then2_seed=13 +sram_reread_unchecked",
      "+test=sts_stall +seed=8",
      "+test=frame420 +seed=9 +then=random +then_seed=10 +then2=frame420_no_blanking +then2_seed=14",
      "+test=raster_full_de +seed=11 +then=raster_de_at_frame_start +then_seed=15",
      "+test=bist_abort_early +seed=1 +sram_fault=all +sram_fault_addr=45 +sram_fault_bit=100"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/splitter_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/output_channel/config.mk",
    "sdc": [
      "constraints/output_channel/func.sdc"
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
