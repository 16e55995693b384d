# ------------------------------------------------------------------
# cones.txt
# Registers and gate enables that release 1.1 changes
# ------------------------------------------------------------------

# Each line names instances of the patched netlist (* matches any text)
# and the pin whose fan-in cone is taken into the routed database. New
# registers and clock gates are found by name and need no line.

# Start mask, cleared by a cut before context completion
u_scheduler.u_epoch_timer.start_mask[*]$_DFF_PN0_             D

# Search state, which runs on through a cut first pass
u_scheduler.u_selector.select_state*                          D
u_scheduler.u_selector.pointer[*]*                            D
u_scheduler.u_selector.origin[*]*                             D
u_scheduler.u_selector.search_position[*]*                    D
u_scheduler.u_selector.second_pass*                           D
u_scheduler.u_selector.wrapped*                               D
u_scheduler.u_selector.first_pass_took*                       D
u_scheduler.u_selector.last_taken[*]*                         D
u_scheduler.u_selector.selected_count[*]*                     D

# Served flags, chosen slots and snapshot, by their gate enables
u_scheduler.u_selector.u_current_gate.u_cell                  GATE
u_scheduler.u_selector.g_selected[*].u_selected_gate.u_cell   GATE
u_scheduler.u_slot_pool.u_snapshot_gate.u_cell                GATE

# Loader start on the selector's load strobe
u_scheduler.u_loader.load_state[*]*                           D
u_scheduler.u_loader.lane[*]*                                 D
u_scheduler.u_loader.u_factor_gate.u_cell                     GATE
