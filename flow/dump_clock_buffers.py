import os

# GLOBAL BUFFER INPUTS
# report.json has no timing for a net without a clocked launch, so the route from a clock pad or its
# DELAYF into a DCCA is written here after routing, with the cells and ports at both ends.
outputs = {}
inputs = {}
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is not None and driver.cell.type == "DCCA":
        outputs[str(driver.cell.name)] = str(name)
    for user in net.users:
        if user.cell.type == "DCCA" and str(user.port) == "CLKI":
            # delay_t is in ps on ECP5
            inputs[str(user.cell.name)] = (net, f"{ctx.getNetinfoRouteDelay(net, user) / 1000:.3f}")

path = os.environ.get("CLOCK_BUFFERS_CSV", "clock_buffers.csv")
with open(path, "w") as out:
    out.write("buffer,output_net,input_net,driver,driver_type,driver_port,route_ns\n")
    for buffer, (net, delay) in sorted(inputs.items()):
        driver = net.driver
        driver_name = str(driver.cell.name) if driver.cell is not None else "-"
        driver_type = str(driver.cell.type) if driver.cell is not None else "-"
        out.write(f"{buffer},{outputs.get(buffer, '-')},{net.name},{driver_name},{driver_type},"
                  f"{driver.port},{delay}\n")
