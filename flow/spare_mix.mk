# Gates of a spare cluster, master and count (see the specification, section
# on spare cells); each cluster also holds one scan flip-flop and tie cells
SSB_SPARE_MIX = INVx2_ASAP7_75t_L 3 BUFx4_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 \
                NAND3x1_ASAP7_75t_L 1 NOR3x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2 \
                AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 \
                AO22x1_ASAP7_75t_L 1
SSB_SPARE_FLOP = SDFHx1_ASAP7_75t_L
SSB_SPARE_TIE = TIELOx1_ASAP7_75t_L
