# Spare cell plan

# Contents of a cluster: name, master, count
# The kit has no 2:1 mux cell, so a mux is an AO22 with an inverter on its select, as synthesis
# builds it.
set spare_plan(grid) {
  inv INVx1_ASAP7_75t_R 2
  inv_x2 INVx2_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  buf_slvt BUFx2_ASAP7_75t_SL 1
  nand NAND2x1_ASAP7_75t_R 2
  nor NOR2x1_ASAP7_75t_R 2
  aoi AOI21x1_ASAP7_75t_R 1
  oai OAI21x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  xor XOR2x2_ASAP7_75t_R 1
  xnor XNOR2x2_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_L 1
}

# Clusters at the register port and the stream ports hold more flops and gates
set spare_plan(port) {
  inv INVx1_ASAP7_75t_R 4
  inv_x2 INVx2_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  buf_slvt BUFx2_ASAP7_75t_SL 1
  nand NAND2x1_ASAP7_75t_R 4
  nor NOR2x1_ASAP7_75t_R 4
  aoi AOI21x1_ASAP7_75t_R 1
  oai OAI21x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 2
  xor XOR2x2_ASAP7_75t_R 1
  xnor XNOR2x2_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_L 5
}

# The tie cell that holds every input of a cluster
set spare_plan(tie) TIELOx1_ASAP7_75t_R

# Grid pitch and the farthest a standard cell may lie from a cluster's centre, in um
# A square grid of 28 um leaves no point more than 19.8 um from a grid point; clusters are added
# where the macros push a grid point away.
set spare_plan(pitch) 28.0
set spare_plan(reach) 20.0

# Port clusters: pins whose span is split into two clusters, and units whose cell centroid gets one
set spare_plan(port_pins) {reg_* ingress_* report_* capture_*}
set spare_plan(port_units) {u_reg_bank.* u_reg_port.*}
