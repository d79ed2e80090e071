#!/usr/bin/env python3
import os
import re
import signal
import sys
import time

# Watch router2's log and stop the router when its overuse has not beaten
# its best for a set number of iterations. On this design router2 either
# settles within about 150 iterations or grows its overuse without end,
# and it would only give up by itself after 1,000 iterations.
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
    if best is not None and best > 0 and last - best_iteration > patience:
        print("route_watch: least overuse %d at iteration %d, none better in %d iterations, router stopped"
              % (best, best_iteration, last - best_iteration))
        os.kill(pid, signal.SIGTERM)
        sys.exit(3)
