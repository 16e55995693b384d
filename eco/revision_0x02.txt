# ------------------------------------------------------------------
# revision_0x02.txt
# Metal change from revision 0x01 to 0x02
# ------------------------------------------------------------------

# Bit 0 goes from 1 to 0: its load moves from the tiehi to the tielo
# placed beside it.
move_loads  u_ring.u_registers.u_revision.g_bit[0].g_high.u_tie L_HI  @revision_alt_0/L_LO

# Bit 1 goes from 0 to 1 through a spare inverter, which the bit's own
# tielo then drives. Cluster c08_r06 is the nearest to the bit's load
# (u_ring._1063_ at 1276.80, 1115.10 um in release 2.1): its inv1 lies
# 118 um from the load, measured as x plus y, against 165 um for
# c08_r07 and 169 um for c07_r06.
move_loads  u_ring.u_registers.u_revision.g_bit[1].g_low.u_tie L_LO   @spare_c08_r06_inv1/Y
disconnect  spare_c08_r06_inv1 A
connect     spare_c08_r06_inv1 A  @u_ring.u_registers.u_revision.g_bit[1].g_low.u_tie/L_LO
