ctx.addClock("clk_link", 150)
ctx.addClock("clk_core", 55)
