# ------------------------------------------------------------------
# revision_0x02.txt
# Metal change from revision 0x01 to 0x02
# ------------------------------------------------------------------

# Bit 0 goes from 1 to 0: its load moves from the tiehi to the tielo
# placed beside it.
move_loads  u_ring.u_registers.u_revision.g_bit[0].g_high.u_tie L_HI  @revision_alt_0/L_LO

# Bit 1 goes from 0 to 1 through a spare inverter, which the bit's own
# tielo then drives. In release 4.3 (as in 4.2) the bit's load is
# u_ring._1128_ at 1055.04, 1003.59 um, and the nearest spare inverter
# is cluster c06_r06's inv0, 127.4 um from it measured as x plus y,
# against 132.2 um for its inv1 and 147.6 um for c07_r06's inv1.
move_loads  u_ring.u_registers.u_revision.g_bit[1].g_low.u_tie L_LO   @spare_c06_r06_inv0/Y
disconnect  spare_c06_r06_inv0 A
connect     spare_c06_r06_inv0 A  @u_ring.u_registers.u_revision.g_bit[1].g_low.u_tie/L_LO
