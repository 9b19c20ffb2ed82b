s/\.B_BIST_WEN  (bist_wen & bist_port_b)/.B_BIST_WEN  (~(bist_wen \& bist_port_b))/
