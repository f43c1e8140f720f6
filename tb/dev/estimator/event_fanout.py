EVENT_REGISTERS = ("track_event", "lost", "use_measurement", "event_pass", "event_high", "event_middle",
                   "event_enable")

for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or not any(driver.name.startswith(f"{register}_TRELLIS_FF") for register in EVENT_REGISTERS):
        continue
    delays = []
    for user in net.users:
        delays.append(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)))
    print(f"event fan-out: {driver.name} net {name}, {len(delays)} sinks, longest {max(delays, default=0.0):.2f} ns")
