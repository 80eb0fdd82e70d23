s/^assign ADDR_MUX=(A_BIST_EN==1'b1)?A_BIST_ADDR:A_ADDR;/assign ADDR_MUX=((A_BIST_EN==1'b1)?A_BIST_ADDR:A_ADDR) \& ~(1 << 3);/
