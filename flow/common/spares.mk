# Spare cells

# One group's cells, placed together on a regular grid after global
# placement. The partitions carry two flops a group, since their fixes
# are mostly in pipelines; the top's groups are smaller, because its
# logic is spread thin over the west strip and the channels.
export SPARE_CELLS_PARTITION = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
  NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L \
  XOR2x2_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
export SPARE_CELLS_TOP = INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L

# Every logic cell within this distance of a complete group
export SPARE_REACH_UM = 20
