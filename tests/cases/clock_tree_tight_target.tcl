dict set insertion_limit clk_cfg 0.1
