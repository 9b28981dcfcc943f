{
  "top": "pecan_tlu",
  "files": [
    "rtl/tlu_axi_read_master.sv",
    "rtl/tlu_bank_ram.sv",
    "rtl/tlu_beat_steer.sv",
    "rtl/tlu_block_planes.sv",
    "rtl/tlu_buffer_state.sv",
    "rtl/tlu_clock_gate.sv",
    "rtl/tlu_config_crossing.sv",
    "rtl/tlu_distributor.sv",
    "rtl/tlu_fetch_scheduler.sv",
    "rtl/tlu_fill_input.sv",
    "rtl/tlu_fill_queue.sv",
    "rtl/tlu_loader_core.sv",
    "rtl/tlu_metadata_buffer.sv",
    "rtl/tlu_metadata_ram.sv",
    "rtl/tlu_pointer_expand.sv",
    "rtl/tlu_quadrant.sv",
    "rtl/tlu_read_port.sv",
    "rtl/tlu_read_station.sv",
    "rtl/tlu_record_store.sv",
    "rtl/tlu_reorder_buffer.sv",
    "rtl/tlu_reorder_slice.sv",
    "rtl/tlu_reset_bypass.sv",
    "rtl/tlu_reset_sync.sv",
    "rtl/tlu_ring_node.sv",
    "rtl/tlu_ring_registers.sv",
    "rtl/tlu_sync_2ff.sv",
    "rtl/tlu_tile_control.sv",
    "rtl/tlu_write_queue.sv",
    "rtl/tlu_writeback_station.sv",
    "rtl/pecan_tlu.sv"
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
      "tb/tlu_reference_pkg.sv",
      "tb/tlu_tb_pkg.sv",
      "tb/tlu_tb_l2.sv",
      "tb/tlu_tb_ring.sv",
      "tb/tlu_tb_shader.sv",
      "tb/tlu_tb_writeback.sv",
      "tb/pecan_tlu_tb.sv"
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
  "model": "tb/tlu_reference_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "tlu_quadrant"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pecan_tlu_compact/config.mk",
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