# ISOLATE ECO: the gates and registers drawn from spares
#
# hook NAME = EXPRESSION     a net of the routed base found by its function
# gate KIND NAME PIN=REF...  a spare gate, whose output is net NAME
# flop NAME CLOCK D-REF REFERENCE-REGISTER
#                            a spare scan flop on CLOCK's tree, standing for the reference's register
# move HOOK NET GATE         every load of HOOK but GATE's input moves to NET
# drive INSTANCE/PIN NET     the pin leaves its net for NET
#
# A gate or flop with near=REF stands by the driver of REF's net, where a long wire to it would sit on a slow
# path; the others stand in the middle of what they connect.
# equalize A B WIDTH and bias BUS WIDTH VALUES... shape the random values of the search and the check.
# REF is hook:NAME, net:NAME (a gate's output), flop:NAME (a new flop's QN), qn:REGISTER (a base register's QN)
# or pin:INSTANCE/PIN (the net on a base pin). Registers are named without synthesis's suffix.

# Nets of the base
# The offer is folded into the tile's handshake (tile_fire), which tile control and the scheduler both read, so the
# gate stands on that. The counts are made equal in half of the vectors, so that the search sees the count compare.
equalize u_loader_core.u_tile_control.tiles_started_q u_loader_core.u_tile_control.tile_count_q 16
# The ring's index holds 0, 1, 8 or 9 in three vectors of four, so that a start command, one vector in 8,192
# under uniform values, is seen often enough to tell the start accept from the start command alone
bias u_ring_node.register_index 8 0 1 8 9
hook tile_fire    = Q('u_loader_core.u_tile_control.walk_active_q') & ~Q('u_loader_core.u_tile_control.walk_stopping_q') & ~Q('u_config_crossing.u_ring_reset_sync.stage2') & DIFFER('u_loader_core.u_tile_control.tiles_started_q', 'u_loader_core.u_tile_control.tile_count_q', 16) & ~Q('u_loader_core.u_scheduler.meta_active_q') & ~((Q('u_loader_core.u_scheduler.half_busy_q[0]') & ~Q('u_loader_core.u_scheduler.meta_half_q')) | (Q('u_loader_core.u_scheduler.half_busy_q[1]') & Q('u_loader_core.u_scheduler.meta_half_q')))
hook write_n      = ~(PORT('ring_in_valid') & Q('u_ring_node.expect_data') & Q('u_ring_node.target_write'))
hook start_accept_n = ~(PORT('ring_in_valid') & Q('u_ring_node.expect_data') & Q('u_ring_node.target_write') & EQUAL('u_ring_node.register_index', 8, 1) & PORT('ring_in_data[0]') & ~Q('u_config_crossing.pending'))
hook load_n       = ~(PIN('u_core_reset_sync.u_bypass.u_cell/Y') & Q('u_config_crossing.u_start_request_sync.stage2') & ~Q('u_config_crossing.start_acknowledge') & ~Q('u_loader_core.u_tile_control.walk_active_q'))
hook ring_valid   = PORT('ring_in_valid')
hook ring_data    = PORT('ring_in_data[0]')
# The AR register's flag is read through copies, since its own output is on the read limit's slowest path
hook ar_valid     = copy Q('u_loader_core.u_axi_master.ar_valid_q')
hook skid_valid   = copy Q('u_loader_core.u_axi_master.skid_valid_q')
# The resets are read from leaves of their buffer trees: the core reset's root also feeds the partitions' reset pins,
# whose budgets moved by 50 ps when the root's net was routed again
hook core_rst_n   = copy PIN('u_core_reset_sync.u_bypass.u_cell/Y')
hook ring_rst_n   = copy PIN('u_ring_reset_sync.u_bypass.u_cell/Y')

# Decode index 9 and index 0
gate NAND2 index_high_a    A=qn:u_ring_node.register_index[7] B=qn:u_ring_node.register_index[6]
gate NAND2 index_high_b    A=qn:u_ring_node.register_index[5] B=qn:u_ring_node.register_index[4]
gate NOR2  index_high_zero A=net:index_high_a B=net:index_high_b
gate NOR2  index_low_9     A=qn:u_ring_node.register_index[3] B=qn:u_ring_node.register_index[0]
gate NAND2 index_middle_n  A=qn:u_ring_node.register_index[2] B=qn:u_ring_node.register_index[1]
gate NAND2 index_9_upper_n A=net:index_high_zero B=net:index_low_9
gate NOR2  index_9         A=net:index_9_upper_n B=net:index_middle_n
gate NAND2 index_low_0_n   A=qn:u_ring_node.register_index[3] B=qn:u_ring_node.register_index[0]
gate NOR2  index_low_0     A=net:index_low_0_n B=net:index_middle_n
gate AND2  index_0         A=net:index_high_zero B=net:index_low_0

# Write DEBUG, cleared by the ring reset
gate INV   write           A=hook:write_n
gate NAND2 debug_write_n   A=net:write B=net:index_9
gate INV   debug_write     A=net:debug_write_n
gate INV   debug_value     A=flop:debug_isolate
gate OAI22 debug_keep_n    A1=net:debug_write A2=net:debug_value B1=net:debug_write_n B2=hook:ring_data
gate INV   ring_reset      A=hook:ring_rst_n
gate NOR2  debug_next      A=net:ring_reset B=net:debug_keep_n
flop debug_isolate ring_clk net:debug_next u_ring_registers.debug_isolate

# Copy DEBUG into the pending set at an accepted start
gate INV   start_accept    A=hook:start_accept_n
gate INV   pending_value   A=flop:pending_isolate
gate OAI22 pending_keep_n  A1=net:start_accept A2=net:pending_value B1=hook:start_accept_n B2=net:debug_value
gate INV   pending_next    A=net:pending_keep_n
flop pending_isolate ring_clk net:pending_next u_config_crossing.pending_isolate

# Load the walk's copy with the rest of the configuration, cleared by the core reset
gate INV   load            A=hook:load_n near=hook:load_n
gate INV   isolate_value   A=flop:start_isolate near=hook:load_n
gate OAI22 isolate_keep_n  A1=net:load A2=net:isolate_value B1=hook:load_n B2=net:pending_value near=hook:load_n
gate INV   core_reset      A=hook:core_rst_n near=hook:load_n
gate NOR2  isolate_next    A=net:core_reset B=net:isolate_keep_n near=hook:load_n
flop start_isolate core_clk net:isolate_next u_config_crossing.start_isolate near=hook:load_n
gate BUFX4 isolate_far_n   A=flop:start_isolate near=hook:load_n

# Hold the offer while a read or a color request of the walk is left
# The colors' term joins last, through an AOI22 that also takes the walk's ISOLATE bit, because the scheduler's
# flags arrive late and stand far from the AXI master's.
gate NAND2 idle_a          A=qn:u_loader_core.u_axi_master.outstanding_q[0] B=qn:u_loader_core.u_axi_master.outstanding_q[1]
gate NAND2 idle_b          A=qn:u_loader_core.u_axi_master.outstanding_q[2] B=qn:u_loader_core.u_axi_master.outstanding_q[3]
gate NAND2 idle_c          A=qn:u_loader_core.u_axi_master.outstanding_q[4] B=qn:u_loader_core.u_axi_master.outstanding_q[5]
gate NAND2 idle_d          A=qn:u_loader_core.u_axi_master.outstanding_q[6] B=qn:u_loader_core.u_axi_master.handshake_valid_q
gate NOR2  idle_e          A=hook:ar_valid B=hook:skid_valid
gate NOR2  idle_ab         A=net:idle_a B=net:idle_b
gate NOR2  idle_cd         A=net:idle_c B=net:idle_d
gate AND2  idle_abcd       A=net:idle_ab B=net:idle_cd
gate AND2  colors_idle     A=qn:u_loader_core.u_scheduler.color_todo_q[0] B=qn:u_loader_core.u_scheduler.color_todo_q[1]
gate AND2  idle_e_colors   A=net:idle_e B=net:colors_idle
gate AOI22 hold_next       A1=net:idle_abcd A2=net:idle_e_colors B1=net:isolate_far_n B2=net:isolate_far_n near=hook:tile_fire
flop isolate_hold core_clk net:hold_next u_loader_core.u_tile_control.isolate_hold_q near=hook:tile_fire

# Gate the tile offer
gate AND2  offer_fire      A=hook:tile_fire B=flop:isolate_hold near=hook:tile_fire
move hook:tile_fire net:offer_fire offer_fire

# Read DEBUG at index 9 and the new VERSION at index 0
gate NOR2  read_target     A=qn:u_ring_node.expect_data B=qn:u_ring_node.target_read
gate AND2  read_valid      A=net:read_target B=hook:ring_valid
gate AND2  read_here       A=net:read_valid B=hook:ring_rst_n
gate NAND2 version_0_n     A=net:read_here B=net:index_0
gate AND2  debug_read      A=net:index_9 B=net:debug_value
gate NAND2 debug_read_n    A=net:read_here B=net:debug_read
gate NAND2 data_0_keep_n   A=pin:u_ring_node.ring_out_data[0]$_SDFFE_PP0P_/D B=net:version_0_n
gate NAND2 data_0_next     A=net:data_0_keep_n B=net:debug_read_n
gate AOI22 data_1_next_n   A1=net:read_here A2=net:index_0 B1=pin:u_ring_node.ring_out_data[1]$_SDFFE_PP0P_/D B2=pin:u_ring_node.ring_out_data[1]$_SDFFE_PP0P_/D
gate INV   data_1_next     A=net:data_1_next_n
drive u_ring_node.ring_out_data[0]$_SDFFE_PP0P_/D net:data_0_next
drive u_ring_node.ring_out_data[1]$_SDFFE_PP0P_/D net:data_1_next
