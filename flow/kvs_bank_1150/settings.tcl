# Bank partition settings, 1.15 GHz grade

# Floorplan, pins, grid, tree and routing of the 1.06 GHz grade
source $::env(FLOW_DIR)/kvs_bank/settings.tcl

# Outline of the 1.06 GHz grade
# The grade takes the same site, so the height is fixed and not derived from the synthesized area.
set die_height 98.280

# Spare clusters, with the centres and contents of the spared partition P4
source $::env(FLOW_DIR)/kvs_bank_spares/settings.tcl

# Threshold voltages
# Repairs take LVT and RVT first. SLVT is freed only for the paths that still miss, and barred again once it
# holds slvt_stop_share of the standard cells, to leave room under the 28% limit for hold repair and later changes.
set slvt_pattern *_ASAP7_75t_SL
set slvt_stop_share 0.24

# Via resistances in ohm a cut, the kit's values as the sign-off extraction sets them
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}


# Fill, with the SLVT fillers that the rows need beside SLVT cells
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Stages on the routes
set corners_script kvs_bank/corners.tcl
set first_net_drivers {}
set routed_hold_margin $hold_margin

# Buffer that splits a long net over its slew limit on the routed wires
set slew_split_buffer BUFx12f_ASAP7_75t_L

# Hold buffers that a path under the setup margin may shed: those with this much hold slack, in ps, or more,
# which is the routed hold margin and the delay of one buffer at FF
set hold_trim_threshold [expr {$routed_hold_margin + 15}]

# Constant ports whose trees are sized on the routed wires: none, since the partition's passed sign-off as built
set routed_port_trees {}
