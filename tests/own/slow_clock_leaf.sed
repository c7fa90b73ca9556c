s/^ sg13g2_buf_16 clkbuf_leaf_105_clk_regs (/ sg13g2_dlygate4sd3_1 clkbuf_leaf_105_clk_regs (/
