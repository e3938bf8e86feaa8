# Spare cells

# One group's cells, placed together on a regular grid after global
# placement. They are RVT, the flavour that repair leaves on most cells,
# since it would otherwise swap the spare flops, which it may touch. The
# partitions carry two flops a group, since their fixes are mostly in
# pipelines. The top's groups are smaller, because its logic is spread
# thin over the west strip and the channels.
export SPARE_CELLS_PARTITION = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
  XOR2x2_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_CELLS_TOP = INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L

# Every logic cell within this distance of a complete group
export SPARE_REACH_UM = 20
