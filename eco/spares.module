# Spare module: master and count
INVx2_ASAP7_75t_R 2
BUFx2_ASAP7_75t_R 2
NAND2x1_ASAP7_75t_R 2
NOR2x1_ASAP7_75t_R 2
AND2x2_ASAP7_75t_R 1
OR2x2_ASAP7_75t_R 1
AOI21x1_ASAP7_75t_R 1
OAI21x1_ASAP7_75t_R 1
AOI22x1_ASAP7_75t_R 1
OAI22x1_ASAP7_75t_R 1
XOR2x1_ASAP7_75t_R 1
XNOR2x1_ASAP7_75t_R 1
SDFHx1_ASAP7_75t_L 1
TIELOx1_ASAP7_75t_R 1
TIEHIx1_ASAP7_75t_R 1
