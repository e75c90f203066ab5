# Top level settings

# Design
set design kvs
set partition_cell kvs_bank
set partition_rows 2
set partition_columns 4

# Floorplan
# The spine band carries the eastbound buses on the horizontal layers M4 and M6. Half of their tracks are
# taken as free for the buses, the rest going to pin access, power vias and the branches of the return mux.
set channel_width 10.0
set channel_limit 12.0
set edge_margin 5.0
set spine_track_layers {M4 M6}
set spine_track_share 0.5
set partition_halo 2.0
set placement_grid 0.432

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
# M7 straps run over everything and take the partitions' M6 supply pins; M8 and M9 form the mesh that
# the bumps feed. Each rail's bumps stand 40 um apart in x and y, the two rails offset by 20 um. The spine's
# rails reach M7 only where a strap crosses them, so the M7 pitch sets the rails' own drop: under the densest
# spine logic it was 2.4% of the supply at a pitch of 10.8 um, up to 1.9% at 5.4 um and 0.8% at 2.7 um.
set m7_width 0.288
set m7_pitch 2.7
set mesh_width 1.6
set mesh_pitch 8.0
set bump_pitch 40.0
set bump_offset 10.0
set bump_rail_offset 20.0
set bump_pad 16.0

# Scan
set core_chains 16
set apb_chain 16

# Placement
set place_density 0.60
set place_seed 1
set centred_pin_patterns {wc_row* wc_half wc_data*}

# Timing corners of the tree and routing stages
set timing_corners {slow SS fast FF}

# Clock tree
# The trunk runs along the spine's mid-line from the west pin to the middle of the die, then splits
# east and west twice to a tap at each column's centre, with repeaters at most a trunk step apart.
# Each tap drives its column's two partition pins and the root of its spine tree; up to the given count
# of buffers on either side balances the column.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_step 200.0
set clock_trunk_layers M6-M7
set clock_balance_buffers 12
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Timing repair after the tree and on the routed wires
# The routed repair times both corners in one session, where the port budgets take another reference
# register than sign-off's one-corner sessions do, and fast-corner hold on the request and write ports
# read about 9 ps better there, and sign-off's extraction another 9 ps worse; its hold margin covers both.
set setup_margin 15
set hold_margin 10
set route_hold_margin 28

# Global and detailed routing
set route_layer_adjustment 0.25
set route_end_iteration 64

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Test ports
# Nets of the scan enable tree are split until each is under this slew at SS on the global routes, in ps, which
# leaves room under the library's 320 ps for the detailed routes.
set test_port_slew_target 220
set test_port_split_buffer BUFx8_ASAP7_75t_R

# Spare clusters, with the contents of E7's and its centres on the band's mid-line
source $::env(FLOW_DIR)/kvs_eco/settings.tcl
set spare_centres {
  0 42.120 127.170
  1 115.992 127.170
  2 189.864 127.170
  3 263.736 127.170
  4 337.608 127.170
  5 411.480 127.170
  6 485.352 127.170
  7 559.224 127.170
}
