# Metal revision 1 of release 1.2, the rehearsal of the metal-only ECO (make metal-eco)
# Each disconnect names the net that the pin leaves, so that the list stops on a database whose
# connections differ from those it was written for.

# Metal revision bit 0 moves from its tie-low cell to the tie-high cell beside it. The tie-high
# cell's own net is left with no pin and is removed by the stage.
disconnect u_revision.g_bit[0].u_low L_LO metal_revision[0]
disconnect u_revision.g_bit[0].u_high L_HI u_revision.g_bit[0].high
connect u_revision.g_bit[0].u_high L_HI metal_revision[0]

# Two spare inverters of cluster 1 1, 32 um from the gate, go in series ahead of one input of the
# ID decode (addr == 7) on the hclk side, from the held address bit 4. The path stays within hclk,
# whose 20 ns period leaves it about 17 ns of setup slack, and the inverters add delay where hold
# has more than 0.5 ns at both corners. The bit's other loads, its scan path among them, stay on
# the bit.
disconnect spare_1_1_inv_0 A spare_low_1_1_1
disconnect spare_1_1_inv_1 A spare_low_1_1_1
net eco1_addr4_inverted
net eco1_addr4_restored
disconnect _43012_ B req_addr[4]
connect spare_1_1_inv_0 A req_addr[4]
connect spare_1_1_inv_0 Y eco1_addr4_inverted
connect spare_1_1_inv_1 A eco1_addr4_inverted
connect spare_1_1_inv_1 Y eco1_addr4_restored
connect _43012_ B eco1_addr4_restored
