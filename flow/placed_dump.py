# ============================================================================
# placed_dump.py
# nextpnr pre-route hook, placed cells and arc estimates
# ============================================================================

# Writes every cell with its site and every net arc with the placer's delay
# estimate to $PLACED_DUMP, then stops nextpnr before routing.

import os

output = os.environ.get("PLACED_DUMP", "placed_dump.tsv")
with open(output, "w") as handle:
    for name, cell in ctx.cells:
        settings = []
        if cell.type in ("MULT18X18D", "DP16KD"):
            for key in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK",
                        "REGMODE_A", "REGMODE_B"):
                try:
                    settings.append(f"{key}={cell.params[key]}")
                except Exception:
                    pass
        handle.write(f"C\t{name}\t{cell.type}\t{cell.bel}\t{','.join(settings)}\n")

    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            handle.write(f"N\t{name}\t-\t-\n")
        else:
            handle.write(f"N\t{name}\t{driver.cell.name}\t{driver.port}\n")
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            handle.write(f"U\t{user.cell.name}\t{user.port}\t{delay:.3f}\n")

print(f"placed_dump: written {output}", flush=True)
os._exit(0)
