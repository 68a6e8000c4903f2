# S45 1.2 gate-level change on S45 1.1's spare cells
#
# gate NAME KIND CLUSTER PIN=SOURCE ...
#   A spare of KIND from the cluster, with each input named here taken off the cluster's tie net.
#   Unnamed inputs stay tied low. SOURCE is INSTANCE/PIN, an output of S45 1.1's database, or the
#   NAME of an earlier gate.
# move INSTANCE/PIN NAME
#   An input of S45 1.1's database taken off its net and put on the output of gate NAME.

# FLOOR OF RESPONSE_TIMEOUT
# Write data bits 15 to 9, from the inverted outputs of the ring node's capture register.
gate any_10_11   NAND2x1 22 A=u_ring_node.capture_wdata_q[10]$_DFF_P_/QN B=u_ring_node.capture_wdata_q[11]$_DFF_P_/QN
gate any_12_13   NAND2x1 22 A=u_ring_node.capture_wdata_q[12]$_DFF_P_/QN B=u_ring_node.capture_wdata_q[13]$_DFF_P_/QN
gate zero_10_13  NOR2x1  22 A=any_10_11 B=any_12_13
gate zero_14_15  AO22x1  22 A1=u_ring_node.capture_wdata_q[14]$_DFF_P_/QN A2=u_ring_node.capture_wdata_q[15]$_DFF_P_/QN
gate any_10_15   OAI21x1 22 A1=zero_10_13 B=zero_14_15
gate zero_10_15  AO22x1  22 A1=zero_10_13 A2=zero_14_15
gate any_9_15    AOI21x1 22 A1=u_ring_node.capture_wdata_q[9]$_DFF_P_/QN A2=zero_10_15
gate next_bit_9  AOI21x1 22 A1=u_ring_node.capture_wdata_q[9]$_DFF_P_/QN A2=any_10_15

# Write enables of bits 8 to 0, held off when the value is below 512, so that those bits store 0.
# The second is a NAND2 and an inverter, so that cluster 23 keeps an AO22 within reach of the band
# between clusters 21 and 24.
gate write_low      AO22x1  23 A1=_048703_/Y A2=any_9_15
gate write_low_nr_n NAND2x1 23 A=_048705_/Y B=any_9_15
gate write_low_nr   INVx2   23 A=write_low_nr_n

move _048706_/B2 write_low
move _048708_/B1 write_low
move _048710_/A2 write_low
move _048712_/A2 write_low
move _048716_/A2 write_low
move _048714_/B2 write_low_nr
move _048718_/B2 write_low_nr
move _048720_/B2 write_low_nr
move _048722_/B2 write_low_nr
move _048724_/B1 next_bit_9

# PART CODE 0x44
# Bit 8 of the ID read loses its ID term: the term's AND5 input is held high by a spare inverter
# whose input stays tied low.
gate one INVx2 22
move _047408_/E one
