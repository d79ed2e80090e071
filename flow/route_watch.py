#!/usr/bin/env python3
import os
import re
import signal
import sys
import time

# Watch router2's log and stop the router when its overuse has not beaten
# its best for a set number of iterations, or has grown far above it. On
# this design router2 either settles within about 150 iterations or grows
# its overuse without end, and it would only give up by itself after 1,000
# iterations.
if len(sys.argv) != 4:
    sys.exit("usage: route_watch.py NEXTPNR_LOG PID PATIENCE")

log, pid, patience = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
best, best_iteration = None, 0


def alive(process):
    try:
        with open("/proc/%d/stat" % process) as handle:
            return handle.read().split()[2] != "Z"
    except OSError:
        return False


while alive(pid):
    time.sleep(20)
    try:
        text = open(log).read()
    except OSError:
        continue
    for iteration, overused in re.findall(r"iter=(\d+) wires=\d+ overused=(\d+)", text):
        iteration, overused = int(iteration), int(overused)
        if best is None or overused < best:
            best, best_iteration = overused, iteration
        last = iteration
    # Iterations slow down as the overuse grows, so a route that has grown
    # to ten times its least overuse is stopped at once.
    grown = best is not None and overused > max(10 * best, best + 2000)
    if best is not None and best > 0 and (last - best_iteration > patience or grown):
        print("route_watch: least overuse %d at iteration %d, %d at iteration %d, router stopped"
              % (best, best_iteration, overused, last))
        os.kill(pid, signal.SIGTERM)
        sys.exit(3)
