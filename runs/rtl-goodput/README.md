# Goodput under loss and frame rate of the RTL

We ran the new goodput and frame-rate tests of the top-level testbench
(`tb/tests/goodput.cpp`) on the RTL of commit `f5cebbe` with the
uncommitted RTL edits that stood in the working tree at 05:50 UTC on the
day of the run. Several units were being changed at the time, so these
figures belong to that tree and not to a commit. The testbench was built
with `TB_JOBS=4 tb/build.sh goodput` into `build/tb/goodput`, and the long
runs used a copy of that simulator (`build/goodput-f/tb_sim`) so that later
builds could not replace it under them.

Every goodput test runs the reference model alone on the same traffic with
the same keyed losses before it starts the RTL, and prints both figures
per port with the tolerance derived for that port and seed. The method
and the tolerance are in the verification note, section "Goodput and
frame rate". Goodput is in Gb/s of payload delivered in order to the peer.

## Goodput, long form

64 QPs per port of 64 KB messages, timeout 500 us, 1 ms of warm-up and
4 ms measured. The QPs are configured over SPI for 12.0 ms of simulated
time, and the first data frame leaves 372 us after the bench queued the
256 opens, 330 us of which the host link spends retraining (see "On
commit b49c17a"), so a run covers 17.4 ms. A run took 749 to 1,045 s of wall
time, and a run with 256 QPs 2,446 to 2,950 s.

On the build of 05:50 UTC every long run passed but one, which failed by
rounding and passes since
the comparison counts whole packets (below). The RTL and the model
delivered the same number of packets on 24 of 32 ports, and never more
than two apart.

Random loss, 1% of data frames and 1% of the peer's frames:

| Seed | Port | RTL | Model | Apart (packets) | Tolerance (packets) | Resends in window, RTL / model | Bursts |
|---|---|---|---|---|---|---|---|
| 1 | 0 | 0.9114 | 0.9114 | 0 | 2 | 5 / 6 | 0 |
| 1 | 1 | 0.9155 | 0.9175 | 1 | 3 | 4 / 4 | 0 |
| 1 | 2 | 0.9032 | 0.9011 | 1 | 4 | 11 / 12 | 0 |
| 1 | 3 | 0.8970 | 0.8970 | 0 | 4 | 14 / 14 | 0 |
| 2 | 0 | 0.9052 | 0.9052 | 0 | 3 | 10 / 10 | 0 |
| 2 | 1 | 0.9011 | 0.9032 | 1 | 3 | 11 / 10 | 0 |
| 2 | 2 | 0.9093 | 0.9114 | 1 | 3 | 8 / 7 | 0 |
| 2 | 3 | 0.9073 | 0.9073 | 0 | 3 | 9 / 9 | 0 |
| 3 | 0 | 0.9011 | 0.9011 | 0 | 3 | 12 / 12 | 0 |
| 3 | 1 | 0.9093 | 0.9093 | 0 | 3 | 8 / 8 | 0 |
| 3 | 2 | 0.8970 | 0.8970 | 0 | 4 | 14 / 16 | 0 |
| 3 | 3 | 0.9011 | 0.8970 | 2 | 3 | 11 / 13 | 0 |
| 4 | 0 | 0.9155 | 0.9175 | 1 | 3 | 4 / 4 | 0 |
| 4 | 1 | 0.9155 | 0.9155 | 0 | 3 | 6 / 6 | 0 |
| 4 | 2 | 0.8950 | 0.8950 | 0 | 4 | 15 / 15 | 0 |
| 4 | 3 | 0.9134 | 0.9134 | 0 | 2 | 5 / 6 | 0 |

Over the 16 ports the RTL gives 0.9061 Gb/s with a standard deviation of
0.0070 (0.8950 to 0.9155), and the model 0.9062 with 0.0077. Over seeds 1
to 50 the model alone gives 0.9075 with 0.0062, which is the spread to
expect of one port's figure in a 4 ms window.

64-packet bursts at 1 in 1,000 data frames:

| Seed | Port | RTL | Model | Apart (packets) | Tolerance (packets) | Resends in window, RTL / model | Bursts |
|---|---|---|---|---|---|---|---|
| 1 | 0 | 0.9257 | 0.9257 | 0 | 2 | 0 / 0 | 0 |
| 1 | 1 | 0.7946 | 0.7946 | 0 | 11 | 64 / 64 | 1 |
| 1 | 2 | 0.9257 | 0.9257 | 0 | 7 | 45 / 37 | 1 |
| 1 | 3 | 0.9257 | 0.9257 | 0 | 2 | 0 / 0 | 0 |
| 2 | 0 | 0.7905 | 0.7905 | 0 | 9 | 64 / 64 | 2 |
| 2 | 1 | 0.7946 | 0.7946 | 0 | 7 | 27 / 37 | 1 |
| 2 | 2 | 0.7946 | 0.7946 | 0 | 11 | 64 / 64 | 1 |
| 2 | 3 | 0.9257 | 0.9257 | 0 | 2 | 0 / 0 | 0 |
| 3 | 0 | 0.7946 | 0.7946 | 0 | 11 | 64 / 64 | 1 |
| 3 | 1 | 0.9257 | 0.9257 | 0 | 2 | 0 / 0 | 0 |
| 3 | 2 | 0.9257 | 0.9257 | 0 | 2 | 0 / 0 | 0 |
| 3 | 3 | 0.6615 | 0.6636 | 1 | 21 | 128 / 128 | 2 |
| 4 | 0 | 0.7946 | 0.7946 | 0 | 11 | 64 / 64 | 1 |
| 4 | 1 | 0.8151 | 0.8110 | 2 | 2 | 0 / 7 | 1 |
| 4 | 2 | 0.7946 | 0.7946 | 0 | 11 | 64 / 64 | 1 |
| 4 | 3 | 0.9257 | 0.9257 | 0 | 2 | 0 / 0 | 0 |

Over the 16 ports the RTL gives 0.8447 Gb/s with a standard deviation of
0.081 (0.6615 to 0.9257). A burst costs a port 0.13 Gb/s of the window,
and two bursts 0.26. Over seeds 1 to 50 the model alone gives 0.8643 with
0.0824.

One seed with 256 QPs per port and random loss (47.5 ms of SPI setup,
53.7 ms simulated, 2,950 s):

| Port | RTL | Model | Apart (packets) | Tolerance (packets) |
|---|---|---|---|---|
| 0 | 0.9134 | 0.9134 | 0 | 3 |
| 1 | 0.9155 | 0.9155 | 0 | 3 |
| 2 | 0.9114 | 0.9114 | 0 | 3 |
| 3 | 0.9114 | 0.9114 | 0 | 3 |

The same seed with 256 QPs and bursts (53.7 ms simulated, 2,446 s) gave
exactly the figures of burst seed 1 with 64 QPs on every port: 0.9257,
0.7946, 0.9257 and 0.9257 Gb/s on both sides. A burst is keyed on the
port's count of data frames, so it falls at the same frame positions
whatever the number of QPs.

**The failure of burst seed 4.** Port 1 delivered 398 packets in the RTL
and 396 in the model. Two packets is exactly the tolerance, but the first
version of the test compared goodput in Gb/s, and the difference of two
doubles came out a rounding step above the tolerance:

```
FAIL goodput_burst: port 1 goodput 0.8151 Gb/s against the model's 0.8110, tolerance 0.0041 (at 17420.526 us)
```

The comparison now counts packets, and the same seed passes on the build
of 07:00 UTC, where port 1 delivered 397 packets against the model's 396
(749 s). The two packets are not an edge effect, though. The burst fell on
port 1 near the end of the window, and the model resent 7 of its packets
inside the window where the RTL resent none. The model starts a QP's timer
when a packet is granted with nothing outstanding, while the interface
note (Timeouts) starts it at the first commit, and the RTL follows the
interface note. With 8 KB of staging the grant comes up to about 62 us
ahead of the commit. In a run of burst seed 1 with `+verbose`, stopped
once the resends had been logged, port 2 lost QP 37's first packet at
327.4 us after the port's first frame and resent it 504.3 us later, where
the model resent the packet at the same frame position 442.4 us after it.
The latency term of the tolerance does not cover this, because the timer
start is a rule of the model and not one of its latencies. We left both
the model and the tolerance as they are.

## On commit b49c17a

Commit `b49c17a` landed while the long runs were going. We built it with our tests copied in, under `build/goodput-f/tree_head`
(`git archive b49c17a rtl tb model`, then `TB_JOBS=3 tb/build.sh exp`).
The short tests and the three frame-rate tests pass there with the same
figures as above. The long goodput tests fail, random seed 1 and burst
seeds 1 and 4 alike, at the same frame:

```
12045.483 us  configuration written
12074.482 us  domain 4 reset value 0
12074.571 us  link side 0: far end sends train 1 again
12074.571 us  link side 1: far end sends train 1 again
12402.371 us  link side 0: host transmitter up
12550.142 us  port 1 sends QP 15 PSN 1110016 msg 2 offset 0 len 1024
FAIL goodput_random: port 1: port 1: QP 15 PSN 0x10f000 at 12550.142 us: frame differs from the model at byte 40 (msg 1 offset 0 len 1024) (at 12558.898 us)
```

Domain 4 is `sublink_up`. Both sides of the host link went down 29 us
after the bench queued the OPEN of 64 QPs per port and two work requests
for each, and came back after the 330 us of training. The work requests
in flight were lost (the status list's item on a side that goes down), so
QP 15 of port 1 sent message 2 first and the scoreboard stopped the run.
The build of 05:50 UTC went down at the same instant, but lost no work
request that the test needed, so its runs passed.

Small benches on the same build narrow the cause:

| Bench | Result |
|---|---|
| 128 OPENs per side, nothing else | both sides stay up |
| 13 ms idle after boot | both sides stay up |
| SPI setup of 64 QPs per port, then 1 ms idle | both sides stay up |
| 128 OPENs per side and at once 256 work requests | side 1 down at 379.04 us and side 0 at 379.64 us, 18 us after the frames were queued, up again at 707.4 us |
| the same, with 100 us between the OPENs and the work requests | both sides stay up |

The interface note sets no limit on how fast the host may send QP
commands and work requests, so we take this for a fault of the host link
or the command path behind it, and we did not change the test to avoid
it. `goodput_random` and `goodput_burst` are listed in
`tb/known_misses.txt` with this cause.

On the working tree of 08:04 UTC (commit `41fbac1` with the edits then in
progress) both sides still go down at 12074.671 us and are up again at
12402.737 us, but `goodput_random` seed 1 passes there with the figures of
the 05:50 build (932 s, `build/goodput-f/tb_sim3`). Whether a lost work
request breaks a run thus depends on the timing of the rest of the RTL,
and the tests can pass while the fault stays.

## Goodput, short form (CI)

Two QPs per port, timeout 100 us, 150 us of warm-up and 500 us measured,
1,344 us simulated in all.

| Test | Port 0 | Port 1 | Port 2 | Port 3 | Tolerance | Wall time |
|---|---|---|---|---|---|---|
| `goodput_random_short`, seed 1 | 0.9175 / 0.9175 | 0.9339 / 0.9339 | 0.9339 / 0.9339 | 0.9339 / 0.9175 | 2 packets, 0.0328 | 80 s |
| `goodput_burst_short`, seed 13 | 0.9339 / 0.9339 | 0.9339 / 0.9339 | 0.0655 / 0.0655 | 0.9339 / 0.9339 | 2 packets, 0.0328 | 81 s |

Each cell is RTL / model in Gb/s. Port 3 of the random case delivered one
packet more in the RTL. The burst of seed 13 starts on port 2 about 180 us
after its first frame and lasts to the end of the window, so the port
delivers four packets there. Goodput can exceed the 0.9259 ceiling in so
short a window, because recovered packets from before it are counted
too. These figures are from the last build (07:10 UTC), run with
`tb/run_tests.sh` three at a time, at 52 and 55 s. The builds of 05:50 and
07:00 UTC gave the same figures, at 91 and 105 s with four other
simulations running and at 80 and 81 s two at a time.

## Frame rate

Four QPs per port of single-size messages, no loss, 100 us of warm-up.

| Payload | Frame time | Frames allowed in the window | Frames sent, each port | Longest gap | Wall time |
|---|---|---|---|---|---|
| 64 bytes | 1,168 ns | 256 in 300 us | 257 | 96 ns | 54 s |
| 256 bytes | 2,704 ns | 110 in 300 us | 111 | 96 ns | 67 s |
| 1,024 bytes | 8,848 ns | 67 in 600 us | 68 | 96 ns | 89 s |

These are from the last build, three at a time, and the earlier builds
gave the same counts. Every port sent back to back with the 12-byte gap
and nothing more, so the RTL meets the wire's frame rate at all three
sizes and no unit was found limiting. The busy share of the wire is printed as 100.0 to 100.3%,
because the last frame's wire time is counted whole even where it runs
past the end of the window.

## Checks seen to fail

Each check was run once on an input that must fail it:

| Run | Result |
|---|---|
| `goodput_random_short +host_turnaround_us=100` (the RTL's host answers grants after 100 us, the model's after 5) | FAIL, port 0 goodput 0.5079 Gb/s against the model's 0.9175, tolerance 0.0328 |
| `goodput_burst_short +seed=2` (no burst on any port) | FAIL, no burst fell before the end of the window |
| `frame_rate_1024 +host_turnaround_us=100` | FAIL, port 0 sent 42 frames in the window, the wire allows 67 |
| `frame_rate_64 +host_turnaround_us=200` | FAIL, port 0 sent 32 frames in the window, the wire allows 256 |
| `frame_rate_64 +qps=1` | PASS, 257 frames on every port |

The last row was meant as a bad input, after the status list's item on the
single-QP message rate, which says that one QP reaches line rate only with
messages of 268 bytes or more. One QP per port reached line rate with
64-byte messages on this tree, so that item may no longer hold. The
scoreboard checks of the goodput tests are those of the existing tests and
were not planted again.

## Commands

```
TB_JOBS=4 tb/build.sh goodput
cp build/tb/goodput/tb_sim build/goodput-f/tb_sim
build/goodput-f/tb_sim +test=goodput_random +seed=N      # N = 1 to 4, side by side
build/goodput-f/tb_sim +test=goodput_burst +seed=N
build/goodput-f/tb_sim +test=goodput_random +seed=1 +qps=256
build/goodput-f/tb_sim +test=goodput_burst +seed=1 +qps=256
build/goodput-f/tb_sim +test=goodput_burst +seed=1 +verbose   # stopped after the resends
TB_JOBS=2 tb/build.sh goodput                              # 07:00 UTC
cp build/tb/goodput/tb_sim build/goodput-f/tb_sim2
build/goodput-f/tb_sim2 +test=goodput_burst +seed=4
TB_JOBS=1 tb/build.sh goodput                              # 07:10 UTC
TB_VARIANT=goodput TB_NO_BUILD=1 TB_JOBS=3 tb/run_tests.sh goodput_random_short goodput_burst_short \
    frame_rate_64 frame_rate_256 frame_rate_1024
g++ -std=c++17 -O2 -Wall -Wextra -Werror -Imodel/include model/tools/goodput_compare.cpp \
    model/src/*.cpp -o build/goodput-f/goodput_compare
build/goodput-f/goodput_compare --loss random --first-seed 1 --last-seed 50
build/goodput-f/goodput_compare --loss burst --first-seed 1 --last-seed 50
build/goodput-f/goodput_compare --loss random --qps 2 --timeout-us 100 --warmup-us 150 --window-us 500 \
    --first-seed 1 --last-seed 50
```

On commit b49c17a, with `T=build/goodput-f/tree_head`:

```
mkdir -p $T && git archive b49c17a rtl tb model | tar -x -C $T
cp tb/tests/goodput.cpp tb/tests/traffic.* $T/tb/tests/ && cp model/tools/goodput_compare.* $T/model/tools/
cd $T && TB_JOBS=3 tb/build.sh exp
build/tb/exp/tb_sim +test=goodput_random +seed=1 +verbose
build/tb/exp/tb_sim +test=goodput_burst +seed=1          # and +seed=4
```

The small benches of that section were added there as a test file of
their own, which is not in the project. Logs are in `build/tb/logs/goodput`. Each long run took one core, and
four ran side by side on a machine with a load average of 12 to 30.

## Not run or not checked

- The figures are from a working tree in which other units were changing,
  and the long runs used the build of 05:50 UTC. Burst seed 4 was rerun
  on the build of 07:00 UTC, and the short and frame-rate tests on those
  of 07:00 and 07:10 UTC.
- We ran four seeds of each long form with 64 QPs, and seed 1 of each
  with 256 QPs. Loss of the peer's frames in bursts was not run.
- With 256 QPs per port the first data frame left 1,149 us after the
  bench queued the opens and work requests. The window starts from the
  first frame, so this does not enter the figures, and we did not trace
  whether the host link retrained more than once there.
- No test asserts when a timeout resend leaves, so the timer-start
  difference above is seen only in the verbose log.
