# Partition spare cell settings

# Cluster centres, in um
# Two clusters stand in the channels between the SRAM pairs, where the write buffer entries are placed, and three
# in the band above the SRAMs: one at its middle, with the pointers, the credit count, the command register and
# the forwarding select, and one at each end, with the read register. The middle one stands in the 3 um between
# the clearances of the SRAMs below and of the port buffers at the north edge.
set spare_centres {
  0 35.3 58.0
  1 104.7 58.0
  2 25.0 87.5
  3 70.0 90.0
  4 115.0 87.5
}

# Reach of a cluster
# The least output limit of the spare gates is 23 fF (AOI21x1 at SS). Half of it is 11.5 fF, which about 69 um of
# signal wire at 0.167 fF/um takes, so a cell within 60 um of a cluster can be reached by a metal-only fix
# without a repeater.
set spare_reach 60.0

# Contents of one cluster, as cell and count
# Four sizing changes of the partition's control logic, synthesized onto the spare types alone and cut at the nets
# of B9 (make bank-spare-sizing), take at most 170 cells (the held half-0 drain: 169 gates and 1 flop). The
# largest count of each type over the four cases is 42 INVx1, 28 NAND2x1, 31 NOR2x1, 25 AOI21x1, 15 OAI21x1,
# 12 AOI22x1, 26 OAI22x1 and 2 flops. The five clusters together hold each of these with at least 13% margin, so
# the largest change fits into the set. The kit has no 2:1 mux, so AO22x1 with one of the inverters stands in.
set spare_flops {
  SDFHx1_ASAP7_75t_R 2
}
set spare_gates {
  ICGx1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 10
  NAND2x1_ASAP7_75t_R 7
  NOR2x1_ASAP7_75t_R 7
  AOI21x1_ASAP7_75t_R 6
  OAI21x1_ASAP7_75t_R 4
  AOI22x1_ASAP7_75t_R 3
  OAI22x1_ASAP7_75t_R 6
  AO22x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 2
}

# Tie cell of each cluster
# Liberty gives the tie cell no fanout or capacitance limit and the constraints set none, so one tie cell holds
# every input of its cluster low, the clock pins of the flops and the clock gate included.
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Free area around each centre
# A square window about the centre must have spare_free_ratio times the cluster's area free of cells and of the
# start's M1 and M2 wires. Where it has not, the centre moves by one window at a time, at most spare_slide um.
set spare_window 10.0
set spare_free_ratio 3.0
set spare_slide 20.0

# Clearance of the grid's via columns, in um on each side of an M5 strap pair
set strap_clearance 0.2

# Least distance of a spare cell from an SRAM and from a port buffer, in um
set sram_clearance 4.0
set port_buffer_clearance 3.0
