import os

for entry in os.environ["OOC_CLOCKS"].split():
    name, mhz = entry.split(":")
    ctx.addClock(name, float(mhz))
