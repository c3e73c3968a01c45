ctx.addClock("clk", 89)
ctx.addClock("clk_sdram", 133.33)
