# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Routed block: routing on M2 to M7 around the receive, replay and model columns](runs/routed.png)

The picture is the routing of run r6 on M2 to M7 after its ECO stages (see
*Release run r6* in runs); release 1.0's layout (run r1) is runs/routed_r1.png. The specification is *Courser-SPA design
plan*, the ports and registers are in *Courser-SPA interface*, and the review
of the plan is in *Courser-SPA design review*, all in doc. The integration
notes for the chip team are in *Courser-SPA integration* (doc).

## Status

**The RTL on main is repaired and not yet laid out; release 1.2 stands as the
signed-off layout.** Since release 1.2 the RTL has changed for failing
testbench items (see *Link, lane and model-port repairs* in runs):

- A ring write of 1 to 15 to `REPLAY_TIMEOUT` stores 16 (ECO 1's function, now
  in the RTL itself, commit 61143cc).
- The restart handshake goes up only after the block's own acknowledged
  RESTART has been written into the transmit FIFO, and a good CTRL or DATA
  flit answers a lost acknowledgement.
- An ACK accepted as the replay timer expires wins over the timeout.
- The first response beat after a model reset is placed by `model_rsp_last`,
  and a FLUSH answer that starts before the latest FLUSH has left the block is
  discarded.
- `model_req_valid` drops at once with a model reset and with the model side's
  hold after a core reset.
- The deskew wait is timed (`EB_DEPTH` - 4 core cycles) instead of judged on a
  lagging occupancy, and a mixed slot discards its data words in the same cycle.
- `make signoff` fails when an own check fails: `make signoff-own-check-bad`
  (in CI) runs it with the four-state check on its bad input and sign-off on
  its lock and design checks alone, which pass, and the target fails (runs
  signoff-own-check-bad-1 and -2).

Each repair has a bench item that fails without it: sign-off's `faults`
check plants each released behaviour in a copy and sees its run fail (7 of 7,
run faults-1, and in CI). The bench passes at `EB_DEPTH` 10 and, by `make
bench-depth12`, at 12. CI (`bash .ci/run`) passed in 19 min 29 s on a clean
clone of 61eca29 (run ci-27). The interface and the plan state the repaired
rules and describe the RTL on main, not release 1.2's layout.

The layout of the repaired RTL (run r8, `make signoff` of commit 9ec7bf8) was
stopped in global routing: after pin access one gcell among a cluster of 17
BUFx24 clock buffers of lane 1 held an overflow of about 190 through six rounds
of 30 congestion iterations. The clock nets there are held to M6 and M7 and
carried the tree builder's double-spacing rule. With that rule taken off after
the tree is built (commit 7f26d6b), the same database routed globally without
overflow (run grt-probe-3, see *Layout runs r8 and r9* in runs). Run r9 (`make
signoff` of 7f26d6b on r8's placement, from the clock tree stage) then routed
globally without overflow in 15 min 40 s and in detail without violations in
59 min, and its repair stage on the extracted block reached +9.1 ps setup and
+5.0 ps hold in the flow's own timing. It was ended during that stage's full
route by the end of the session, so it has no final database, own checks or
sign-off verdict. No release 1.3 has been built or signed off, and the
hand-off views are still release 1.2's.

ECO 1's scripts (eco/, signoff/courser_spa_eco1.toml) are no longer built or
run in CI; they run at commit a4797f1, whose README describes them. Their last
result was not signed off (9 corner spacing violations between new routes and
held wires, see *ECO 1: REPLAY_TIMEOUT of at least 16* in runs).

**Release 1.2 is run r6 of commit 14669b2 (2026-12-23), and the block is
signed off:** sign-off (the command as installed then, before its rebuilt,
levels and faults checks) read `SIGNOFF PASS courser_spa: 28 passed`, with `lock` judged against the locked
limits, and `signoff run --release` on the same build reads `SIGNOFF PASS courser_spa: 29 passed`.
signoff/pending is empty. Release 1.1 (run r5, commit 5f0a870) is replaced.

Run `r6` is one `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit 14669b2 with an empty build folder, beside a copy of the locked limits
(see *Release run r6* in runs). The hand-off views were built from r6's final
database by `make handoff` of commit 5067c98, whose changes after 14669b2 touch
only the hand-off scripts and the records. Release 1.2's RTL is that of the
freeze at commit da615a9 (see *RTL freeze* in the plan), and it rebuilds from
its own commit (run r7 of 64b7c3c gave r6's database byte for byte); main's
RTL and clock tree script have changed since. The outline of the freeze is a
locked limit, whose die area
bound (47,515.6 to 47,515.7 um2) now holds the outline's 47,515.6368 um2. The
design, the flow and the outline are those of r5, and every router and repair
figure of r6 equals r5's.

Closed in r6: every sign-off check (lock, placement, size, structure, grid, design, crossings, parasitics, electrical, slack 39 of 39, corners, equiv, lvs, coverage, rtl, bench 26 items, routing, power, constrained, clocks, exceptions, sdc, gatesim 24 items, macros, ir, drc on 96 of 480 windows, mutants and goals, the die area goal included); every own check (four-state,
scan shift through 16 chains with the shift exceptions' endpoints disturbed,
clock skew and insertion of all twelve trees at SS and FF, Gray pointer spread
and delay at SS and FF, SLVT share, outline, feed points); the standalone
constraints against the committed ones at SS, TT and FF in both modes within
1 ps, and the timing models within 2 ps of derated flat timing in every port
group at SS and FF (runs handoff-r6, handoff-flat-r6; each seen failing on its bad input). CI (`bash .ci/run`) passed in 10 min 30 s on a clean clone of cfa6a57, the commit that first carried r6's records (run `ci-22`).

Open:

- The repaired RTL has no finished layout: run r8 stopped in global routing on
  the overflow among lane 1's clock buffers, and run r9 with the repair of the
  clock rule was ended in the repair stage's route (see Status). Release 1.3 (a `make
  signoff` with SIGNOFF PASS and every own check, the hand-off views rebuilt
  from it, and integration notes, runs table and this README true of it) is
  still to be built.
- The realign overflow after a one-word slip at `EB_DEPTH` 10, reported on
  release 1.2's RTL, was not reproduced in about 160 settings of lane phase and
  seed, so no bench item fails on it; the repair shortens the stop of the pops
  from two or three core cycles to one.
- The deskew wait limit leaves one core cycle of margin at depth 10 (longest
  legal wait seen five cycles, limit six), and a lane that waits the full limit
  holds nine words of ten, in scratch runs with internal monitors.
- A FLUSH answer that starts after the latest FLUSH has left the block ends the
  wait whichever FLUSH it answers; the interface requires the model not to
  begin the answer to a FLUSH once it has taken a newer one, and no bench item
  covers a model that breaks that rule.
- ECO 1's open points stand at commit a4797f1 (corner spacing, equivalence
  against the patched synthesis undecided, duplicated cone logic, padding).
- drc judges 96 of the die's 480 windows in a sign-off run, and the draw
  favours windows with more wiring. The default draw of r6 and three more draws (runs
  drc-seed6-r6a to drc-seed8-r6a) judged 232 of the 480 windows, every one
  clean; the other 248, mostly over the memory columns where the wiring is
  sparse, have never been drawn (see *drc over the die* in *Release run r6*).
- Hold at FF in func mode is +2.3 ps: the hold round at the fast corner adds
  buffers only under its 1 ps floor.
- The flow's own repair stage (`make eco`, part of every build) still routes
  the whole block again, since its incremental route stopped on DRT-1231 at
  pins whose nets the repair did not touch (run eco-access-1; about 46 min in
  r5 and 57 min in r6). Why the router found no access point there was not
  established. ECO 1 does not use that stage: it routes only the changed nets
  in a scratch session with every other net held (see *ECO 1: REPLAY_TIMEOUT
  of at least 16* in runs).
- Two mutants survive; the plan gives the reasoning for each. The rtl check
  notes that 192 of 50,255 compare points rest on 20,000 random cycles, not a
  proof.
- Detailed routing peaks at 37.6 GB of 48 GB at 12 threads, so no second
  router or sign-off run fits beside it.
- The scan shift check's disturbance of the reset synchronizers and the
  memories has not been seen to fail on its own: with test_mode at 0 in a
  scratch run the chains still shifted, since those outputs reach only
  functional D logic. The check's bad input drops scan_en instead.
- The timing models give no arc for the assertion edge of the twelve reset
  ports, so a top that uses them does not time it.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | r6 sign-off, bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass on the RTL and the final netlist, 5,220 flits checked on the RTL, peak occupancy 1 to 5 of 10 | bench and gatesim `skew` in r6 sign-off, *Skew run of the testbench* |
| Testbench runs | every item | 26 of 26 items | r6 sign-off |
| Coverage, all runs | 90% of lines and branches | 99.81% of lines, 99.07% of branches | r6 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | r6 sign-off |
| Gate-level simulation of every bench run | pass | 24 of 24 items | r6 sign-off |
| Four-state reset simulation | no control output unknown after reset | none unknown | r6, `make four-state` |
| Setup, func, SS / TT / FF, extracted | 0 ps | +22.9 / +156.0 / +212.7 ps (r1: +5.9 / +143.5 / +201.4) | r6 sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +17.1 / +14.2 / +2.3 ps (r1: +16.1 / +11.2 / +0.4) | r6 sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +4,180.4 / +4,289.5 / +4,352.5 ps | r6 sign-off |
| Hold, shift, SS / TT / FF | 0 ps | +26.2 / +14.2 / +5.3 ps | r6 sign-off |
| Flow timing against sign-off | equal | setup and hold equal to 0.1 ps in both modes at SS, TT and FF (shift setup too, with scripts/icg_liberty.tcl) | flow-timing-r5 (r6 equals r5 in every sign-off figure), `make flow-timing` |
| Slew and capacitance | 320 ps, 23.04 fF | pass at every corner in both modes (308.9 ps, 16.4 fF at worst) | r6 sign-off |
| Clock slew | 60 ps | 47.7 ps at worst | r6 sign-off |
| DRC, LVS (metal and vias to the cells' pins) | clean | clean on the 96 of 480 windows of the default draw and on 232 of 480 over four draws, LVS clean (r4f had 2 markers of M6.W.3 at the trunk's 0.064 um width) | r6 sign-off |
| Detailed route violations | none | none: base route after 9 iterations, the ECO's full route after 8 | r6 flow logs |
| Power, workload run at the SDC periods | reported | 105.2 mW (66.6 mW macros, 18.1 mW clock) | r6 sign-off |
| Static IR drop, bump-site feed | 3% | 2.18% (15.3 mV) VDD | r6 sign-off |
| Starting utilization | 52% | 52.86% | r6, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6368 um2, within the locked 47,515.6 to 47,515.7), core 196.02 x 237.60 um, 1.212 | r6 sign-off |
| SLVT share | at most 28% | 11.70% of 74,864 cells | r6, `make slvt-share` |
| Scan chains | 16, each shifting | 16 chains, all shift, with the shift exceptions' endpoints disturbed every cycle | r6 final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk 57.0 ps at SS and 51.4 ps at FF; every tree passes (r1: 90.6 ps at SS) | r6, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk 308.8 ps at SS and 229.1 ps at FF; every tree passes (r1: 362.2 ps at SS) | r6, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus passes, at most 20.1 ps | r6, extracted, `make gray-report` |
| Gray pointer delay, SS and FF | 700 ps | every bus passes, at most 145.8 ps | r6, extracted |
| Global route overflow | none | none | r6 |
| Placed instances | about 50,000 (first estimate) | 74,864 placed standard cells, 2,346 of them hold buffers (81,232 and 9,535 in full-2); 82,321 instances with taps and macros | r6 sign-off, `make cell-breakdown`, `make hold-buffers` |
| CI time | about 20 min | 19 min 29 s (with the faults check and the bench at depth 12) | ci-27 |

The rows above with run r6 are release 1.2's, the signed-off release, on its
RTL and bench. On the repaired RTL and the new bench at commit d31c5cb: bench
26 of 26 items, coverage and mutants pass with the same two survivors, faults
7 of 7, the bench at depth 12 and the four-state check pass (runs function-1,
faults-1, four-state-1, ci-25); no layout figure exists for it yet.

## Tools

| Tool | Use |
| --- | --- |
| `signoff` | The sign-off command, configured in signoff/courser_spa.toml. Only its SIGNOFF PASS counts as signed off. |
| Verilator 5, Icarus Verilog | Testbench and simulation |
| Yosys with read_slang | Synthesis |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | Floorplan to GDS |
| KLayout with its Python module (`$PYTHON_EXE`) | Layout pictures |
| rumur (Debian package) | Protocol model checking, `make model`, outside CI |

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command that CI runs, `make ci` |
| `make bench` | Testbench runs on the RTL through `signoff run --only lock,design,bench` |
| `make function` | The same with coverage, mutants and the planted faults of tb/faults, each of which a bench run must catch |
| `make bench-depth12` | Every bench run on a copy of the RTL whose `EB_DEPTH` is 12 |
| `make four-state`, `make four-state-bad` | Four-state reset simulation in Icarus, and the same on RTL with one reset removed, which must fail |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | The flow in build/flow up to each stage, through GDS |
| `make eco` | Repair on the routed block against its extraction, as the flow variant eco: setup and then hold by threshold voltage swaps first, applied without routing when they suffice; sizing, buffering, and hold buffers below a 1 ps floor, then detailed routing of the whole block from its guides in a session of its own (an incremental route of the changed nets first with `ECO_ROUTE_ATTEMPTS` above 0); then antenna repair, extraction, fill and GDS; last the trim round (`make eco-trim`), which times the rerouted block again on its extraction and repairs it by threshold voltage swaps alone, without routing; then the hold round at the fast corner alone (`make eco-ff`), with the constraints read after the parasitics, which adds hold buffers where that corner misses the 1 ps floor and, if it does, routes the block again and trims once more |
| `make eco-route-trial` | The ECO's route scripts on the flow's gcd example: an incremental route stopped early must fail its violation check, the routes in sessions of their own must end clean |
| `make flow-timing` | Worst setup and hold of a routed database in the flow's own timing, both modes at SS, TT and FF; the SEQ libraries are read through run-time copies without the clock gate condition that OpenSTA drops under `scan_en` at 1 (scripts/icg_liberty.tcl) |
| `make handoff-flat`, `make handoff-flat-bad` | Worst port slack per port group of the Liberty views against flat timing of the hand-off netlist and SPEF, with and without derates, at SS and FF, which fails where a model reads more than 2 ps above derated flat timing; and the same on models written without the derate, which must fail |
| `make integration-tables` | Macro, port, scan chain and supply strap figures of a final database for the integration notes |
| `make handoff` | The hand-off views (GDS, database, LEF, late and early Liberty at SS, TT and FF, netlists, SPEF, SDC per mode and corner, pin order, clock reports) into build/handoff, each read back, the SDC against the committed constraints at every corner within 1 ps |
| `make handoff-check-sdc-bad` | The SDC check at FF on a func file counted from the SS arrivals alone, which must fail |
| `make gray-table GRAY_RUN=name` | The Gray pointer report as a table in runs |
| `make cell-breakdown`, `make hold-buffers`, `make scan-hops` | Cells by unit and class, hold buffers by path class and corner, and scan hops by clock leaf |
| `make clock-growth` | Each clock sink's arrival on two databases (by default the clock tree stage's and the final one) and the change by driving net, a diagnosis |
| `make early` | The flow through global placement with its checks, then `signoff run --early` |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make check-floorplan-bad` | The same check on a database with one macro moved and turned, which must fail |
| `make reports`, `make reports-bad` | Clock skew and insertion, Gray pointer spread and delay (SS and FF, a session each), SLVT share and outline on the final database, and each on its bad input |
| `make scan-shift`, `make scan-shift-bad`, `make scan-shift-exceptions-bad` | Shift through all 16 chains of the final netlist in Verilator with random values forced every cycle on the scan flops' D inputs, the reset synchronizers' outputs and the memories' read data (the endpoints of the shift mode's false paths); the same with a broken chain, and with scan_en dropped for one cycle, each of which must fail |
| `make power-sources` | Bump-site feed points from the final database, compared with signoff/power_sources.toml |
| `make picture` | Picture of the routed block |
| `make model` | Murphi models of the link protocol and the transmit pipeline |
| `make signoff` | The flow to GDS, the ECO stage, the own checks and the full `signoff run` into build/signoff/full; fails when sign-off or any own check fails |
| `make signoff-own-check-bad` | `make signoff` on a built or unbuilt checkout with the four-state check on its bad input and sign-off's lock and design checks alone, which must fail |

`build/` holds every generated file and is not committed. The flow runs with 8
threads (`NUM_CORES`) up to global routing and with 12 (`ROUTE_CORES`) from
detailed routing on, and its results repeat exactly at those counts.
