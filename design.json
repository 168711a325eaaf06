{
  "top": "hermit_ppu",
  "files": [
    "rtl/hermit_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/mbist_collar.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/bilinear_gather.sv",
    "rtl/partition/camera_partition.sv",
    "rtl/partition/feature_banks.sv",
    "rtl/partition/feature_intake.sv",
    "rtl/partition/map_clamp.sv",
    "rtl/partition/partition_registers.sv",
    "rtl/partition/point_queue.sv",
    "rtl/partition/pose_table.sv",
    "rtl/partition/projection_loop.sv",
    "rtl/partition/projection_multiplier.sv",
    "rtl/partition/projection_perspective.sv",
    "rtl/partition/projection_reciprocal.sv",
    "rtl/partition/projection_transform.sv",
    "rtl/partition/return_queue.sv",
    "rtl/partition/small_fifo.sv",
    "rtl/test/clock_control.sv",
    "rtl/test/mbist_engine.sv",
    "rtl/test/tap_controller.sv",
    "rtl/top/booth_pair.sv",
    "rtl/top/carry_save_tree.sv",
    "rtl/top/feature_skid.sv",
    "rtl/top/field_of_view.sv",
    "rtl/top/motion_compensation.sv",
    "rtl/top/odometry_history.sv",
    "rtl/top/painted_packer.sv",
    "rtl/top/point_dispatcher.sv",
    "rtl/top/pose_adder.sv",
    "rtl/top/pose_arithmetic.sv",
    "rtl/top/pose_interpolator.sv",
    "rtl/top/pose_mac.sv",
    "rtl/top/pose_multiplier.sv",
    "rtl/top/radar_intake.sv",
    "rtl/top/register_port.sv",
    "rtl/top/select_adder.sv",
    "rtl/top/top_registers.sv",
    "rtl/hermit_ppu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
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
    "top": "hermit_ppu_tb",
    "files": [
      "tb/csr_master.sv",
      "tb/tap_master.sv",
      "tb/paint_checker.sv",
      "tb/hermit_ppu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_pass",
      "+test=three_pass",
      "+test=sorted",
      "+test=frames,late_maps",
      "+test=edges",
      "+test=passes",
      "+test=odometry,access_reset",
      "+test=resets,reset_handshake",
      "+test=tap",
      "+test=view",
      "+test=sparse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "refmodel/hermit_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "camera_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hermit_ppu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_paint_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Universal Built-in Test System Based on a Fault Periodicity Table and a Test Algorithm Template"
    ]
  }
}