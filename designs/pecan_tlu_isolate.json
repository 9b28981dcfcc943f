{
  "top": "pecan_tlu",
  "files": [
    "build/eco/isolate/source/rtl/tlu_axi_read_master.sv",
    "build/eco/isolate/source/rtl/tlu_bank_ram.sv",
    "build/eco/isolate/source/rtl/tlu_beat_steer.sv",
    "build/eco/isolate/source/rtl/tlu_block_planes.sv",
    "build/eco/isolate/source/rtl/tlu_buffer_state.sv",
    "build/eco/isolate/source/rtl/tlu_clock_gate.sv",
    "build/eco/isolate/source/rtl/tlu_config_crossing.sv",
    "build/eco/isolate/source/rtl/tlu_distributor.sv",
    "build/eco/isolate/source/rtl/tlu_fetch_scheduler.sv",
    "build/eco/isolate/source/rtl/tlu_fill_input.sv",
    "build/eco/isolate/source/rtl/tlu_fill_queue.sv",
    "build/eco/isolate/source/rtl/tlu_loader_core.sv",
    "build/eco/isolate/source/rtl/tlu_metadata_buffer.sv",
    "build/eco/isolate/source/rtl/tlu_metadata_ram.sv",
    "build/eco/isolate/source/rtl/tlu_pointer_expand.sv",
    "build/eco/isolate/source/rtl/tlu_quadrant.sv",
    "build/eco/isolate/source/rtl/tlu_read_port.sv",
    "build/eco/isolate/source/rtl/tlu_read_station.sv",
    "build/eco/isolate/source/rtl/tlu_record_store.sv",
    "build/eco/isolate/source/rtl/tlu_reorder_buffer.sv",
    "build/eco/isolate/source/rtl/tlu_reorder_slice.sv",
    "build/eco/isolate/source/rtl/tlu_reset_bypass.sv",
    "build/eco/isolate/source/rtl/tlu_reset_sync.sv",
    "build/eco/isolate/source/rtl/tlu_ring_node.sv",
    "build/eco/isolate/source/rtl/tlu_ring_registers.sv",
    "build/eco/isolate/source/rtl/tlu_sync_2ff.sv",
    "build/eco/isolate/source/rtl/tlu_tile_control.sv",
    "build/eco/isolate/source/rtl/tlu_write_queue.sv",
    "build/eco/isolate/source/rtl/tlu_writeback_station.sv",
    "build/eco/isolate/source/rtl/pecan_tlu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pecan_tlu_tb",
    "files": [
      "build/eco/isolate/source/tb/tlu_reference_pkg.sv",
      "build/eco/isolate/source/tb/tlu_tb_pkg.sv",
      "build/eco/isolate/source/tb/tlu_tb_l2.sv",
      "build/eco/isolate/source/tb/tlu_tb_ring.sv",
      "build/eco/isolate/source/tb/tlu_tb_shader.sv",
      "build/eco/isolate/source/tb/tlu_tb_writeback.sv",
      "build/eco/isolate/source/tb/pecan_tlu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=l2_stress",
      "+test=shader_order",
      "+test=snoop",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_registers",
      "+test=reset_overlap",
      "+test=start_pending",
      "+test=four_fragments",
      "+test=two_planes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/isolate/source/tb/tlu_reference_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "tlu_quadrant"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pecan_tlu/config.mk",
    "sdc": [
      "constraints/pecan_tlu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}