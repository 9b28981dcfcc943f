../../rtl/tlu_axi_read_master.sv
../../rtl/tlu_bank_ram.sv
../../rtl/tlu_beat_steer.sv
../../rtl/tlu_block_planes.sv
../../rtl/tlu_buffer_state.sv
../../rtl/tlu_clock_gate.sv
../../rtl/tlu_config_crossing.sv
../../rtl/tlu_distributor.sv
../../rtl/tlu_fetch_scheduler.sv
../../rtl/tlu_fill_input.sv
../../rtl/tlu_fill_queue.sv
../../rtl/tlu_loader_core.sv
../../rtl/tlu_metadata_buffer.sv
../../rtl/tlu_metadata_ram.sv
../../rtl/tlu_pointer_expand.sv
../../rtl/tlu_quadrant.sv
../../rtl/tlu_read_port.sv
../../rtl/tlu_read_station.sv
../../rtl/tlu_record_store.sv
../../rtl/tlu_reorder_buffer.sv
../../rtl/tlu_reorder_slice.sv
../../rtl/tlu_reset_bypass.sv
../../rtl/tlu_reset_sync.sv
../../rtl/tlu_ring_node.sv
../../rtl/tlu_ring_registers.sv
../../rtl/tlu_sync_2ff.sv
../../rtl/tlu_tile_control.sv
../../rtl/tlu_write_queue.sv
../../rtl/tlu_writeback_station.sv
../../rtl/pecan_tlu.sv
../../rtl/sram_models/fakeram7_128x64.sv
../../rtl/sram_models/fakeram7_64x256.sv
../../rtl/sram_models/fakeregfile_64x64.sv
../../tb/cell_models/AO22x1_ASAP7_75t_R.sv
../../tb/cell_models/ICGx2_ASAP7_75t_R.sv
../../tb/cell_models/INVx1_ASAP7_75t_R.sv
../../tb/tlu_reference_pkg.sv
../../tb/tlu_tb_pkg.sv
../../tb/tlu_tb_ring.sv
../../tb/tlu_tb_shader.sv
../../tb/tlu_tb_writeback.sv
tlu_walks_pkg.sv
tlu_walks_l2.sv
pecan_tlu_walks_tb.sv
