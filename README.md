# pressure-retx

Four-port RDMA transmit slice for an LFE5U-85F, speed grade 8, CABGA554,
written in SystemVerilog. The slice takes work requests and payload from
the host over two LVDS sub-links, sends every first transmission straight
to one of four RGMII gigabit PHYs, keeps the payload in SDRAM until it is
acknowledged, and resends holes selectively from per-QP SACK/NAK bitmaps.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design, one folder per unit, `rtl/top/slice_top.sv` on top |
| `constraints/` | pin, bank and clock constraints |
| `doc/` | specification, interface, clock and reset plan, pin plan, design review, unit notes |
| `model/` | C++ reference model and its unit tests, Murphi protocol models |
| `tb/` | top-level Verilator testbench, device primitive models, SDRAM, PHY and host models |
| `tests/` | unit benches, and in `tests/cases/` the test inputs written for this project |
| `flow/`, `scripts/` | synthesis, place-and-route and check scripts |
| `runs/` | records of the runs that decided something |

The documents to start from are `doc/specification.rst` (the design and its
budgets), `doc/interface.rst` (everything seen at the pins and registers)
and `doc/design_review.rst` (faults found in the plan and the test of each).

## Test command

```
make test
```

This is what CI runs (`.ci/run`). It lints the whole top level, runs the
reference model's unit tests and scenarios, checks the pin plan against the
device database, runs every unit's own testbench and the short top-level
testbench, synthesizes the whole
design and packs it for the device, and checks that the planted faults of
`tests/cases/mutants.tsv` are caught. Outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi protocol models (Debian's `rumur`) |
| `make pnr SEED=n` | place and route of the whole design on one seed |
| `make full` | four seeds side by side and the long simulations |

`build/` holds every generated file. Each stage is redone when the content
of its inputs changes, and every result can be rebuilt from the committed
files with `make full`.

## Status

The figures below come from the RTL of commit `079f96c` and the runs
named with each, unless a row names another commit. Every target stands as the
requirements set it.

### Met

| Item | Result | Run |
|---|---|---|
| Design review | 23 findings, each with its fix and named test, in `doc/design_review.rst`: 10 from the plan's review, 5 later cases, and 8 from the review of the changed plan, which ran while the first units were being written | review of the changed plan |
| Reference model | bit-exact sender and loss-injecting receiver; 58 unit tests and scenarios pass, 5 wrong scenarios rejected | `make model-test` |
| Goodput per port at 1 Gb/s, 256 QPs | 0.926 Gb/s without loss (the ceiling), 0.907 at 1% random loss, 0.876 under 64-packet bursts at 1 in 1,000 | `runs/model-goodput` |
| Protocol models | message model (969,000 states) and pipeline model (one and two QPs) pass in under 5 minutes each, three planted faults caught | `make model` |
| Pin and bank plan | 201 ports on 225 of 259 pins, checked against the Trellis database, 12 bad files rejected | `make pins` |
| Link I/O structure | pin-sourced edge clock, ECLKSYNCB, CLKDIVF, DELAYF with IDDRX2F, ODDRX2F and LVDS inputs on C/D pairs all place and route | `runs/probe-link-io` |
| Whole design synthesizes and packs | 60,966 of 83,640 logic cells (73%), 48,060 flip-flops, 200 of 208 EBRs, 4 multipliers, 3 PLLs | `make pack`, `runs/pnr-full-3` |
| Whole design places and routes, and a bitstream is written | block RAMs fixed by `flow/floorplan.py`, placement saved and routed by router2 with an 8-tile margin; `make full` routed seeds 1 and 2 of four, and an explore run of seed 2 wrote the bitstream with ecppack; timing is not met (Open, item 1) | `make full`, `bash flow/pnr.sh 2 explore`, `runs/pnr-full-3` |
| Unit benches | engine (with window fill and holes at bitmap index 255 and 0), host link (35 checks, 2,584 code-table checks), port (91), SDRAM, registers (28 groups, every event line at its least spacing); each seen failing on a planted fault | `make benches` |
| Netlist smoke test | the smoke test passes on the synthesized netlist of commit `079f96c` at gate level, at the same simulated time as on its RTL (812.9 us); on the netlist of `bb8eed2` the whole CI set passed; a netlist with one LUT inverted fails | `make netsim` |
| Planted faults | six rows (one constraint, one flow setting, four RTL in the link and register units), all caught | `make mutants` |
| Lint of the whole top level | clean with `-Wall` and the listed waivers | `make lint` |
| Top-level testbench, CI set | 12 of 12 pass: smoke, errors and stalls, drifting clocks, each domain's reset alone in mid-traffic, and review findings 1, 2, 3 and 6 | `make tb` |
| Top-level testbench, long set | 9 of 9 pass: the tests of review findings 4 (0.923 Gb/s on the port with a 1 Mb/s QP), 5 (`full_pool`, the pool of port 3 full with every message completed), 8 (link down reported 860 us after the peer went silent) and 10 (`rate_full`, 0.922 Gb/s payload on each port over 6.3 ms), and the five later cases | `tb/run_tests.sh long` |
| Four-state check | no unknown control or data output after reset (Icarus, on yosys's elaboration) | `tb/xcheck.sh` |
| Line coverage | 94.6% of `rtl/` (3,991 of 4,221 lines) over the CI set, target 90% | `tb/coverage.sh` |
| CI | a fresh clone of commit `cfaae96` with an empty HOME passes `.ci/run` in 8 minutes 53 seconds | `.ci/run` |

### Open

Each item below is a missed target, a failing test, a part not yet
built or a known weakness, with its reason.

1. **Timing closure is not met.** The whole design places and routes
   (`runs/pnr-full-3`), but `make full` on the final netlist routed seeds
   1 and 2 of four, and on them core_clk reaches 72.65 and 70.68 MHz
   against 90 and the link clocks 117.3 to 127.9 MHz against 150. Seed 1
   misses sdram_clk by 0.14 MHz and one RGMII receive clock by 0.44 MHz;
   seed 2 meets sdram_clk, tx_clk and all four receive clocks. Seeds 3 and
   4 did not route in three attempts each (least overuse 196 to 609). The
   first routes had their worst core paths on handshakes between distant
   units, which are now registered; the worst paths now sit inside the
   host link beside EBR row 22, with nets between neighbouring tiles taking
   up to 6.7 ns of routing. The units alone reach 117 to 152 MHz out of
   context (item 2). More than three changes (floorplan, registered
   handshakes, wider routing margin) have not closed the gap, and the next
   step is more room for the host link at the top of the die.
2. **Out-of-context targets, a third above each clock.** The host link's
   link clocks reach 154.7 to 169.4 MHz against 200, after more than three
   attempts (`runs/ooc-link`); its core clock reaches 120.6 to 138.7 MHz.
   The engine reaches 128.3, 117.4 and 119.3 MHz on seeds 1 to 3 against
   120 (`runs/ooc-engine`). One port reaches about 154 MHz on tx_clk and
   165 MHz on its RGMII receive clock against 167 (`runs/ooc-port`). The
   SDRAM side misses 177.8 MHz on one seed of three (seed 3, 167.8 MHz, in
   the controller's sequencer; `runs/ooc-sdram`).
3. **EBRs.** The design takes 200 of 208 against the specification's 136.
   The engine's bitmap RAM takes 16 where 12 would hold it, because the
   depth-banked form did not route, and the register unit takes 16 where
   4 were given. The later release has 8 EBRs to spare.
4. **Units over their estimates.** The host link is 2.6 times its 4,500
   LUTs and the register unit 1.5 times its 1,800; the others are under,
   and the sum is within 700 of the specification's 53,500.
5. **Full-length rate runs** in Verilator cover 6.3 ms of simulated time
   (`rate_full`, 0.922 Gb/s of payload per port); the goodput figures
   under 1% loss and bursts over a second rest on the reference model.
6. **Access in the first cycle after a reset** is aimed exactly only for
   the receive and core domains; for the others the testbench's first
   access lands some cycles later.
7. **Not yet run or not checkable.** nextpnr-ecp5 reports no hold
   analysis, so hold is not checked. The routed bounds of the Gray-coded
   pointers of every clock crossing are not checked (nextpnr reports only
   the worst crossing path per pair of clocks, a reset synchronizer's first
   stage on the core to SDRAM pair at 10.25 ns). router2 settles on some
   placements and diverges on others (seeds 1, 2 and 4 of five on the
   netlist of `bb8eed2` with one router seed, seeds 1 and 2 of four on the
   final netlist), so `flow/pnr.sh` stops a route that has stopped
   improving and tries twice more with another seed and margin. The
   bitstream was not loaded into a device. Line coverage of `rtl/` over
   the CI set (94.6%, `tb/coverage.sh`) comes from the top-level testbench
   in zero-delay simulation only. The four-state check passes, but on
   yosys's elaboration of the RTL, because Icarus cannot parse the source.
8. **Interface timing budgets** exist for the SDRAM (`doc/sdram.rst`, on
   assumed -7 figures) but not yet for RGMII or the host link.
9. **Planted RTL faults** are drawn in the link and register units only
   (rows rtl-3 to rtl-6), and both register rows landed in the SPI slave,
   so they say nothing about the counters or the statistics.
10. **Unit bench gaps.** The SDRAM bench never makes a command load meet a
    burst's address write-back in one clock, nor clears a port with a read
    in flight. The register bench reads counters and statistics only after
    its traffic stops. The engine bench checks ACK_REQ exactly only on its
    window_fill QPs.
11. **Unchecked arguments.** The engine's and register unit's RAMs are
    built without read-during-write logic on written arguments that no
    assertion checks. A statistics read can wait for ever if records come
    on every cycle, which is faster than the unit notes allow.
12. **Engine word 3 after a timeout** reads the expiry's next PSN, where the
    reference model keeps the highest SACKed PSN apart. The holes are the
    same.
13. **NAK latency margin.** The streamed engine takes 1.04 us from a NAK to
    its first resend's commit, 1.18 us behind a 16-group walk, against the
    0.90 us the specification gives those steps. The SDRAM side now takes
    up to 692 ns to a slot's first beat against its 0.7 us line, and the
    builder starts a resend 6 cycles later than before. The register
    stages between distant units add a cycle on the acknowledgment's way
    into the engine and one on the frame's way to the MAC. The NAK tests of
    the CI set still meet 12 us.
14. **New packets at minimum size.** The builder now takes about 11 more
    cycles per new packet, one of them in its new input stage; no test
    asserts line rate at minimum frames.
15. **Single-QP message rate.** Two work-request entries per QP cap one QP
    at two messages per 5.6 us credit round trip, so one QP alone reaches
    line rate only with messages of 268 bytes or more.
16. **Host link side down.** Completions, events and credits that fall due
    while a side is down are lost, and the host resets and reopens the QPs
    of that side; a payload arriving as a side comes back can meet a
    duplicate grant.
17. **Rate reduction on congestion-marked acknowledgments** belongs to the
    later release and is not built; ECE is parsed and counted.
18. **SDRAM bank bit 1 leaves from a fabric register.** Pin AD3
    (`sdl_ba[1]`) sits in a special bottom I/O tile that has no IOLOGIC
    fuses in the Trellis database, so ecppack cannot write its pad
    register. The register is in the fabric on both sides, and its
    clock-to-pad is outside the command margin of `doc/sdram.rst` until
    the routed delay of that net is checked.
