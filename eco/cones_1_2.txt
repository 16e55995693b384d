# ------------------------------------------------------------------
# cones_1_2.txt
# Registers that release 1.2 changes
# ------------------------------------------------------------------

# Each line names instances of the patched netlist (* matches any text)
# and the pin whose fan-in cone is taken into the routed database.

# STATUS.IDLE bit of the status snapshot, now the quiet condition
u_ring.u_status_snapshot.held_data[75]$_DFF_P_                 D
