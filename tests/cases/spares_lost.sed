s/^\(NAND2x1_ASAP7_75t_R [0-9]*\)$/\10/
