# FLOORPLAN
set edge_strip 8.0                ;# die edge to the outer partition edges
set centre_channel 8.0
set partition_gap 8.0             ;# between partitions of one column
set south_strip 16.0
set row_halo 0.5                  ;# rows stop short of a partition edge
set edge_clearance 1.08           ;# no rows this close to the die edge
set partition_y_grid 0.192        ;# M4 and M6 tracks coincide every 0.192 um
set site_width 0.054
set row_height 0.27
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Release 1.1's pins, taken from its final DEF by make pin-tables: ports in line with the
# partitions' outer pins, clk and the ring, core and TAP groups on the south edge.
set pin_table $::env(FLOW_DIR)/irl_top/pins.txt
set clock_port clk

# Registers of the top's units are fenced by instance name. The aggregate buckets sit where
# the centre channel crosses the middle row channel, between the eight requesters. The ring
# bridge, TAP, MBIST sequencer, resets and configuration root sit in the south strip,
# beside their pins.
set aggregate_units {u_agg.* u_regs.bucket* u_regs.refill_shift* u_regs.agg_read* u_regs.agg_offset*}  ;# its configuration feeds the level loop
set aggregate_span 120.0          ;# length of centre channel around the middle row channel
set south_units {u_ring_bridge.* u_tap.* u_mbist_seq.* u_reset.* u_regs.*}

# Stage registers beside each row of partitions, by register name and bits a row, or bits a partition.
set row_registers {
  u_regs.row_write 1 u_regs.row_addr 12 u_regs.row_wdata 32 u_regs.row_valid 2
  u_regs.up_valid 1 u_regs.up_broadcast 1 u_regs.up_target 3
  u_regs.own_wait 2 u_regs.above_wait 1 u_regs.error_seen 1
  u_regs.chain_valid 1 u_regs.chain_error 1 u_regs.chain_rdata 32
  u_mbist_seq.row_active 1 u_mbist_seq.row_clear 1 u_mbist_seq.row_op_valid 1
  u_mbist_seq.row_op_write 1 u_mbist_seq.row_addr 7 u_mbist_seq.row_data 1
}
set partition_registers {u_mbist_seq.fail_in 8 u_reset.tree_pipe 1}
set row_stage_height 20.0         ;# least fence height where the aggregate cuts a pin field

# POWER GRID
set rail_width 0.018
set m7_width 0.288
set m7_pitch 4.8                  ;# per net, so a strap pair falls in every 8 um channel
set m8_width 2.0
set m8_pitch 6.0                  ;# 2.0 um straps need 1.0 um of space at this width
set m9_width 2.0
set m9_pitch 6.0
set partition_cut_pitch {0.34 0.08} ;# V6 spacing breaks at the default via array pitch
set upper_cut_pitch 0.114         ;# V8 arrays at the default pitch break the GDS check
set m8_ohm_per_um 8.4e-3
set m9_ohm_per_um 8.9e-3

# BUMPS
set bump_pitch 50.0               ;# per net, the nets offset by half a pitch each way
set bump_pad 16.0
set bump_edge_margin 8.0          ;# pad centres at least this far inside the die
set feed_step 2.0                 ;# feed points along an M9 strap under a pad

# IR STUDY
set supply_volts 0.7              ;# typical corner, which sign-off takes for power
set ir_scale 1.25
set sram_watts [expr {48 * 3e-3 + 16 * 1e-3}]
set logic_watts 0.160
set placeholder_master DECAPx10_ASAP7_75t_R
set placeholder_step 2.376        ;# one placeholder every two of its widths

# SCAN
set scan_chains 4
set first_scan_port 64            ;# top chains on scan_in and scan_out 64 to 67
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_cluster 24        ;# scan flops on one enable buffer
set scan_enable_tile 10.0         ;# um, tiles in which the enable clusters are gathered

# PLACEMENT
set max_fanout 24                 ;# where the constraints give none, for the scan enable tree
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_R
set sample_edge_pipe 0            ;# partition whose outer edge gets the trial route

# CLOCK TREE
set trunk_buffer BUFx16f_ASAP7_75t_R
set trunk_step 60.0               ;# um between trunk buffers from the clock pin to the root
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30             ;# ps
set top_tree_delay BUFx4f_ASAP7_75t_R ;# delay cell in front of the top's own tree
set top_tree_delays_max 8
set top_tree_trim_cells {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
# Release 1.1's +41.5 ps on the functional paths at SS, with room for extracted wires, which came out
# slower than global routes.
set setup_margin 50.0             ;# ps
set hold_margin 5                 ;# ps, on top of the 8 ps of hold uncertainty
# Hold repair pads no end that meets its margin, so the margin on extracted wires is sign-off's bar
# for the top's hold at FF, release 1.1's +10.2 ps, with 0.8 ps for the fill and the final extraction.
set eco_hold_margin 12            ;# ps
# The ECO's setup margin is release 1.1's +41.5 ps on the functional paths at SS, with 3.5 ps for the
# fill and the final extraction.
set eco_setup_margin 45.0         ;# ps
set scan_hold_cell HB1xp67_ASAP7_75t_R

# ROUTE
set route_overflow_limit 10       ;# gcell edges over capacity left to the detailed router
