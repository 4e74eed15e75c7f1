# Out-of-context timing of ght_sram_ctrl, a third above the real clocks
FREQUENCY PORT "clk_mem" 178 MHZ;
FREQUENCY PORT "clk_mem_rd" 178 MHZ;
FREQUENCY PORT "clk_sys" 120 MHZ;
