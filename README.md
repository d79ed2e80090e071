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
device database, checks that every synchronizer of the elaborated design
is fed by one register of its source clock, runs every unit's own
testbench and the short top-level testbench, synthesizes the whole
design and packs it for the device, and checks that the planted faults of
`tests/cases/mutants.tsv` are caught. Outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi protocol models (Debian's `rumur`) |
| `make pnr SEED=n` | place and route of the whole design on one seed, with the hold, crossing and timing reports (`FLOORPLAN_REGIONS=all` confines each unit to its region) |
| `make full` | four seeds side by side and the long simulations |
| `make netsim` | the smoke test on the synthesized netlist at gate level |
| `make mutants-top` | every planted RTL fault judged by the top-level CI set as well |

`build/` holds every generated file. Each stage is redone when the content
of its inputs changes, and every result can be rebuilt from the committed
files with `make full`.

## Status

The figures below come from the runs named with each, on the commits that
the runs name. Every target stands as the requirements set it, and the
NAK deadline is missed for NAKs that collide on one port (Open, item 18). The
design as it stands takes 160 of 208 EBRs and 65,890 of 83,640 logic
cells (78%, commit `0ade091`), and it does not route (Open, item 1).

### Met

| Item | Result | Run |
|---|---|---|
| Design review | 67 findings, each with its fix and named test, in `doc/design_review.rst`: 10 from the plan's review, 5 later cases, 8 from the review of the changed plan, 5 from the review of the host link's move to the core clock, 4 from the interface budgets and the register storage, 1 from the long goodput tests, 4 from the review of the reset change (made after it was built), 22 from the reviews of the grant path, host command and engine changes (each made before its change was built), 1 from the SPI and MDIO budgets, 6 from the review of the changed sender rules (made before they were built), and 1 found by the engine bench's cases for an uncorrectable word | review of each changed plan, engine bench |
| Reference model | bit-exact sender and loss-injecting receiver; 58 unit tests and scenarios pass, 5 wrong scenarios rejected | `make model-test` |
| Goodput per port at 1 Gb/s, 256 QPs, model | 0.926 Gb/s without loss (the ceiling), 0.907 at 1% random loss, 0.876 under 64-packet bursts at 1 in 1,000 | `runs/model-goodput` |
| Goodput on the RTL against the model | over seeds 1 to 4, 64 QPs per port, 4 ms windows: 0.9061 Gb/s per port at 1% random loss (model 0.9062), 0.8447 under 64-packet bursts; 24 of 32 ports matched the model's packet count, none more than 2 apart; 256 QPs on seed 1 matched exactly | `runs/rtl-goodput` |
| Frame rate across payload sizes | four ports at once reach the wire's frame rate at 64, 256 and 1,024 bytes, every gap 12 bytes | `frame_rate_64`, `frame_rate_256`, `frame_rate_1024` |
| Protocol models | message model (1,070,736 states), pipeline model (one and two QPs, 976,526 and 1,150,386 states) and grant-order model (one port, 11,183,152 states, written before its RTL) pass in under 3 minutes each, eight planted faults caught | `make model` |
| Pin and bank plan | 201 ports on 225 of 259 pins, checked against the Trellis database, 12 bad files rejected | `make pins` |
| Link I/O structure | pin-sourced edge clock, ECLKSYNCB, CLKDIVF, DELAYF with IDDRX2F, ODDRX2F and LVDS inputs on C/D pairs all place and route | `runs/probe-link-io` |
| Whole design synthesizes and packs | 65,890 of 83,640 logic cells (78%), 49,684 flip-flops, 160 of 208 EBRs, 690 LUT RAM write ports, 4 multipliers, 3 PLLs, commit `0ade091`; 11,836 flip-flops on reset nets and 499 at most per net on commit `184125a` | `make pack`, `runs/pnr-full-8` |
| Block RAMs at most 160 | 160 of 208: engine words in three banks of four (12), one scheduler EBR shared, host link grant rings in LUT RAM (24), register unit in its 4 | `make pack` |
| Units alone, a third above their clocks | on seeds 1 and 2 after the first cuts and on seed 1 after the last change of each unit: transmit control 138.8, 146.8 and 143.1 MHz against 120, 136.6 and 132.2 on seeds 1 and 2 of commit `f37564d` after the engine's events were shortened, 123.1 and 122.1 on seeds 1 and 2 of commit `89d7bd2` with the mended sender rules, and 126.4 and 124.9 on seeds 1 and 2 of commit `0ade091` with the uncorrectable-word mends; one port 125.0 to 126.6 (core, 120), 168.5 to 176.7 (tx_clk, 167), 191.2 to 209.2 (receive clock, 167); SDRAM side 141.6 to 147.1 (core) and 184.7 to 191.9 (sdram_clk, 177.8); host link core 133.3 to 136.1; register unit 151.2 to 154.0 (a script not in the repository), and 155.8 to 163.6 on seeds 1 to 3 with the core PLL at its real pins (`flow/probe_spi_mdio.sh`). Seed 3 was not run again | `runs/pnr-full-5` to `runs/pnr-full-8`, `runs/probe-spi-mdio`, and `runs/ooc-*` for the earlier figures |
| Thin link clocks | the link clocks hold only the lane gearboxes, alignment, 8b/10b, training, deskew and the crossings (1,532 to 1,540 LUTs per side, 2,090 to 1,068 flip-flops); framing, CRC and packing run in the core | `runs/ooc-link`, run 29 |
| Hold | nextpnr's own hold check is shown to run by a canary on every route; `scripts/check_hold.py` adds an assumed 0.30 ns global skew and the related PLL clocks, and on a re-route of seed 2 of commit `079f96c` every one of 122,891 inputs keeps a positive margin, least 0.107 ns | `runs/hold-check` |
| Synchronizer inputs | on the elaborated design of every CI run, each of 177 synchronizers and 384 Gray pointer bits is fed by one register of its source clock, a pin, or resets joined by OR; seven planted tops, among them a decoded state, fail | `make crossings` |
| Crossings bounded in routed delay | every Gray pointer, multi-bit crossing and synchronizer listed; on the seed-2 re-route all 68 multi-bit crossings stay within one period of the faster clock, worst skew 1.10 ns; the check fails on a detoured bit | `scripts/check_crossings.py`, `runs/hold-check` |
| Interface budgets | RGMII transmit and receive, host link, both SDRAMs, SPI and MDIO, with every assumed figure marked; the RGMII receive data pass a zero-hold DELAYG, the SDRAM capture clock moved to 105 degrees, bank bit 1 has two cycles to pin AD3, MISO moves after the SCK rise (32.19 ns of setup and 26.60 ns of hold at 10 MHz) and MDC is the core clock over 38 (21.88 ns above the 400 ns least period); the SPI and MDIO pin delays come from a routed probe of the register unit on three seeds, not from the whole design | `doc/io_timing.rst`, `runs/probe-spi-mdio` |
| Unit benches | engine (stalled offers, word 3 around timeouts, expiries at every phase of the microsecond tick, stale NAKs below base, no round-robin pick of a QP without holes, resend lookups, commits and acknowledgments that read an uncorrectable word, read-during-write check planted), host link (58 and 96 checks with staging credit, grant order and command credit, 2,584 code-table checks), port (91), SDRAM (load meeting a write-back, port cleared with a read in flight, bank lead), registers (31 groups with MISO timing, statistics bench, six planted checks), the two stream register stages (random traffic with resets in mid-traffic, three planted faults); each seen failing on a planted fault | `make benches` |
| Planted faults | 21 rows, 19 RTL rows over every unit and 2 of them equivalent; all 19 rows that are not equivalent caught by their checks in CI, commit `ab8d5e0`; a row whose line is gone fails the run; judged by the top-level CI set as well, 14 of 16 were caught by at least one check on the first run (`make mutants-top`, not run again since) | `make mutants`, `doc/mutants.rst` |
| Lint of the whole top level | clean with `-Wall` and the listed waivers | `make lint` |
| Top-level testbench, CI set | 26 of 26 pass on commit `0ade091`: smoke, errors and stalls, drifting clocks, each domain's reset alone in mid-traffic with an access in the first cycle after it, review findings 1, 2, 3 and 6, the short goodput forms, 64-byte frame rate, host command bursts under the command credit, stale counts after a core reset, grant and event order, round-robin after a lookup miss, the silence limit, one-byte messages at the minimum-frame rate (at least 297 frames per port in 200 us), a NAK inside a timeout round that raises the highest SACKed PSN over holes, and the round-robin pick from the pointer | `make tb`, `tb/coverage.sh` |
| Top-level testbench, long set | 13 of 13 pass on commit `0ade091`: findings 4 (0.923 Gb/s on the port with a 1 Mb/s QP), 5 (`full_pool`), 8 (link down reported 861 us after the peer went silent) and 10 (`rate_full`, 0.922 Gb/s payload on each port over 6.3 ms), the long goodput tests, frame rate at 256 and 1,024 bytes, and the five later cases | `tb/run_tests.sh long` |
| Netlist smoke test | the smoke test passes on the synthesized netlist of commit `0ade091` at gate level, at the RTL's simulated time (812.5 us) | `make netsim` |
| Four-state check | no unknown control or data output over 123.5 us after reset (70,477 samples) with both SDRAMs calibrated on a shortened power-up, SPI reads and writes, an indirect QP read, 36 frames over the four ports and resets of the receive, SDRAM and transmit domains alone (Icarus, on yosys's elaboration), commit `0ade091`; two planted faults fail it. The host link does not train in this run | `tb/xcheck.sh` |
| Line coverage | 94.8% of `rtl/` (4,222 of 4,455 lines) over the CI set of commit `0ade091`, target 90% | `tb/coverage.sh` |
| CI | a fresh clone of commit `ab8d5e0` with an empty HOME passes `.ci/run` in 7 minutes 29 seconds on 15 cores, beside four layout seeds and the long set: 26 of 26 tests of the CI set, all 19 planted faults that are not equivalent caught | `.ci/run` |

### Open

Each item below is a missed target, a failing test, a part not yet
built or a known weakness, with its reason.

1. **Timing closure is not met, and the design as it stands does not
   route.** The last netlist that routed (commit `079f96c`,
   `runs/pnr-full-3`) reached 72.65 and 70.68 MHz on core_clk against 90
   and 117 to 128 MHz on the link clocks against 150. Since then the block
   RAMs came down from 200 to 160, which moved about 5,000 LUT sites of
   storage into LUT RAM and logic, and router2 turned back after about ten
   iterations at 12,000 to 19,700 overused wires (`runs/pnr-full-4`). Three
   further attempts are recorded in `runs/pnr-full-5`: constant inputs on
   local ties (no gain), a density cap in HeAP (worse), and data registers
   without reset with reset copies per load group and smaller units, which
   cut the wirelength by 13% and brought the least overuse to 6,713 to
   7,253 on four seeds of commit `184125a` before the routes turned back.
   The netlist of commit `f37564d`, which holds the fixes to the faults
   seen at the pins, fared the same on four seeds (`runs/pnr-full-6`):
   least overuse 7,108 to 7,659 at iteration 14, then the routes grew to
   58,302 to 62,336 overused wires by iteration 47 and were stopped.
   The netlist of commit `89d7bd2`, with the mended sender rules and 872
   logic cells more, did the same (`runs/pnr-full-7`): least overuse
   7,856 to 8,591 at iteration 12 or 13, then 59,210 to 59,425 overused
   wires at iteration 44 or 45, when the routes were stopped.
   The netlist of commit `0ade091`, with the uncorrectable-word mends and
   96 logic cells more, did the same (`runs/pnr-full-8`): least overuse
   7,578 to 8,176 at iterations 12 to 14, then 57,136 to 58,800 overused
   wires at iteration 44, when the routes were stopped.
   A plan with each builder beside its engine, routing without timing
   weights and router1 did not help either. router2's congestion map puts
   54% of what is left in the four retransmission engines, around the EBR
   rows of their bitmap and context words, on a die that is 78% full. The
   next steps are fewer wires between each engine and its word RAM (the
   unbanked form of `runs/pnr-full-4` halved the overuse but needs 16 EBRs
   more than the 160 allowed), and the host link's 2.6-fold size. With no
   routed netlist there are no fmax, hold or crossing figures for the
   current design and no bitstream, and release 1.0 is not cut.
2. **The host link's link clocks miss their out-of-context target.** They
   reach 169.9 to 183.5 MHz against 200 on seeds 1 and 2 of this round
   (`runs/pnr-full-5`), and 173.1 to 184.9 on seeds 1 to 3 before it
   (`runs/ooc-link`); about 70% of each worst path is routing (lane cut
   into the decoder, training sequencer, deskew into the filter, the core
   fault synchronizer into training). The register unit's figures of
   151.2 to 154.0 MHz alone came from a script that is not in the
   repository; the one that is, `flow/probe_spi_mdio.sh`, times it with
   the core PLL and its pins.
3. **Logic regions are not used by the placement.** `flow/floorplan.py`
   defines a region for every unit and `make pack` checks that none
   overlap and none is over 90% full (89% at most), but with the regions
   on, the static placer's last legalisation did not finish in 16 to 17
   minutes and HeAP's fourth iteration in 20, so `make pnr` places with the
   block RAM plan alone (`FLOORPLAN_REGIONS=0`). The 80% aim cannot be met
   at all while the design fills 78% of the LUT sites.
4. **Block RAMs and unit sizes against the estimates.** The design takes
   160 EBRs against the specification's 136. The host link takes 11,774
   LUT-equivalents and 202 LUT RAMs (2.6 times its 4,500) and the register
   unit 3,429 and 112 LUT RAMs (1.9 times its 1,800), unit synthesis of
   commit `f37564d`.
5. **Nets between regions that leave after logic.** 88 bits remain
   (`scripts/check_boundaries.py`, not yet part of `make pack`): the
   builder's new-payload ready and the host link's payload data and
   `new_avail`, whose timing the scheduler relies on, the builder's
   `next_req`, two event bits of the host link, and two bits inside the
   resend-payload stages. The resets have a copy per load group, 499
   loads at most; the largest enables are inside the engines (436 loads
   on each engine's idle flag).
6. **Frames sent without command credit are refused silently to the
   host.** Each port queues 128 QP commands and work requests in the
   side's word-buffer RAM and returns the places by `COMMAND_CREDIT`, so a
   host that keeps the credit never loses a command (`command_rule`,
   `command_burst`). A frame sent without credit to a full queue is
   dropped and counted only in host-link event 10 or 11, per side and over
   SPI, so the host cannot tell which QP lost a command and resets the
   QPs it sent such frames for.
7. **Hold and crossings rest on a re-route of an older placement.** The
   figures of the Met list come from a re-route of seed 2 of
   `runs/pnr-full-3`; no placement of the current netlist routed. The
   global clock skew is assumed (0.30 ns), because nextpnr gives every
   load of a global the same delay, and nextpnr's hold check takes the
   sign of a clock delay made in logic the wrong way round. A LUT RAM
   write read across clocks is not timed. No bitstream of the current
   netlist exists, and no bitstream was loaded into a device.
8. **Interface budgets rest on assumed figures.** The RGMII receive
   budget holds for a clock insertion delay of 0.83 to 2.23 ns, which
   nothing measures, and the tap spread of DELAYG is assumed. Bank bit 1
   of the SDRAM has two cycles from its fabric register to pin AD3, with
   a simulation check of the lead; its routed arrival was read on one
   seed only. The SPI and MDIO budgets take their pin delays from a routed
   probe of the register unit alone, whose routes are uncongested, and
   the slow-slew allowance of the LVCMOS33 outputs (5 ns) is assumed.
9. **Goodput windows are short.** The RTL goodput runs cover 4 ms windows
   (17.4 ms simulated with set-up), not a second, and the frame-rate tests
   run without loss. The model starts a QP's timer at the grant and the
   RTL at the commit, so the RTL's timeout resends leave up to about 62 us
   later; no test checks that timing.
10. **Checks that did not see a fault.** Planted faults rtl-17 and rtl-19
    are caught by their unit benches only. The first-cycle checks of
    `reset_tx` never failed on an RTL fault, because later stages drop a
    cut frame anyway. Several planted faults of the host link's new
    framing logic left the link bench passing (the column drop after a
    core fault, either mux drop rule alone, the core writing while a side
    is down, control records losing their place); `doc/host_link.rst`
    lists them. The SDRAM side let words of a cut read reach port 0 after
    a reset of one core clock, shorter than its synchronizer allows.
11. **NAK latency margin.** The engine takes up to 94 cycles (1.04 us)
    from a NAK to its first resend on `txsel` behind a 16-group walk (76
    measured in the engine bench), against the 0.90 us the specification
    gives those steps, which comes out of the 1.05 us margin; the register
    stages between distant units add cycles too. The NAK tests of the CI
    set still meet 12 us.
12. **Single-QP message rate.** Two work-request entries per QP cap one QP
    at two messages per 5.70 us credit round trip, so one QP alone reaches
    line rate only with messages of 274 bytes or more.
13. **Host link side down.** Completions, events and credits that fall due
    while a side is down are lost, and the host resets and reopens the QPs
    of that side; a payload arriving as a side comes back can meet a
    duplicate grant.
14. **Statistics above the unit notes' rate.** Records faster than two in
    12 cycles per port stay exact only while each port's records fall on
    at most four QPs; beyond that they are lost, which simulation stops
    on.
15. **Rate reduction on congestion-marked acknowledgments** belongs to the
    later release and is not built; ECE is parsed and counted.
16. **The reset change was reviewed after it was built.** Data registers
    lost their resets unit by unit, each checked by its unit bench, the CI
    set, the four-state check and the planted faults, and the independent
    review of the changed plan came afterwards (design review rows 34 to
    37). No formal check shows that the ports behave as before.
17. **The four-state check leaves the host link idle.** Its link inputs only
    toggle, so no side trains, nothing is granted and the payload and
    resend paths stay idle in that run, and it does not check that the
    frames it sends were taken. A core or link reset is not part of it.
18. **The 12 us NAK deadline is not met for colliding NAKs.** When k NAKs
    on one port start recovery rounds within one frame time, their first
    resends leave one after another, and the k-th is bounded by
    12 + (k - 1) x 8.85 us, not 12 us. One wire cannot carry two maximum
    frames within 12 us, so no design of one port meets the requirement
    for the second of two such NAKs. A NAK that finds no other first
    resend due on its port meets 12 us. `colliding_naks` checks the
    bound with two and with three colliding NAKs.
19. **Bitmap lanes outside the window are not scrubbed.** An acknowledgment
    streams only the lanes of the context words that hold a PSN between
    base and next, so a single-bit upset in another lane is corrected only
    when the window reaches it or at the QP's next `OPEN`, and a second
    upset in the same 64-bit lane before then sends a live QP to ERROR. A
    scrub pass would cost about half an engine cycle per packet.
20. **Uncorrectable words left partly open.** An acknowledgment whose
    only uncorrectable word is a bitmap lane still frees the groups that
    its intact context words release, and reports their completions,
    before the QP goes to ERROR, because the lanes are decoded beside the
    walk. Every other event with an uncorrectable word keeps the QP's
    blocks. An expiry
    that reads an uncorrectable word still puts the QP in the timeout
    queue, which costs one lookup that misses. The write-back of the event
    that sends the QP to ERROR encodes the damaged word afresh, so a later
    `RESET` can report a damaged next PSN in `QP_CLOSED` with nothing to
    show it. None of these puts a frame on the wire.
21. **Engine bench weaknesses.** The bench's frame-order record keeps
    seven bits of the QP number, so QPs 128 apart compare equal there,
    and its count of grants that have left is not cleared at a core reset,
    which weakens the check of `WR_CREDIT` release order after one.
