# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Routed block: routing on M2 to M7 around the receive, replay and model columns](runs/routed.png)

The picture is the routing of run r14 on M2 to M7 after its ECO stages (see
*Second leaf buffers, run r14* in runs); release 1.0's layout
(run r1) is runs/routed_r1.png. The specification is *Courser-SPA design
plan*, the ports and registers are in *Courser-SPA interface*, and the review
of the plan is in *Courser-SPA design review*, all in doc. The integration
notes for the chip team are in *Courser-SPA integration* (doc).

## Status

**Release 1.4 is run r14 of commit 6c410bf (2026-12-25), and the block is
signed off:** sign-off read `SIGNOFF PASS courser_spa: 29 passed`, with `lock`
judged against the locked limits, and every own check passed (four-state,
scan shift, reports, power sources). signoff/pending is empty. Release 1.3
(run r12, commit c6848e0) is replaced.

Release 1.4 carries two RTL mends made since release 1.3 (commit da6e5ef, see
*Deskew wait and FLUSH tag mends, run r13* in runs):

- The deskew's wait counts the cycles in which the pops stop before a wait and
  the mixed slot, ends a wait in which a lane still holds its aligned lead at
  `EB_DEPTH` - 8 core cycles unless the wait can still be a one-word slip, and
  never waits while a lane is held in reset. In release 1.3 a lane reset just
  before a marker slot or a MARKER lost on one lane could overflow other lanes'
  elastic buffers.
- Each FLUSH carries a tag made of the block's count of FLUSHes sent since the
  last core reset and the model side's count of FLUSHes taken since the last
  model reset, and only an answer with the latest FLUSH's tag ends the wait.
  The model may answer the FLUSHes it holds in any order. In release 1.3 every
  FLUSH carried tag 0, and the endpoint had to not begin the answer to a FLUSH
  once it had taken a newer one.

Release 1.3 carried the RTL repairs made since release 1.2 for failing
testbench items, and release 1.4 keeps them (see *Link, lane and model-port
repairs* in runs):

- A ring write of 1 to 15 to `REPLAY_TIMEOUT` stores 16 (ECO 1's function, now
  in the RTL itself).
- The restart handshake goes up only after the block's own acknowledged
  RESTART has been written into the transmit FIFO, and a good CTRL or DATA
  flit answers a lost acknowledgement.
- An ACK accepted as the replay timer expires wins over the timeout.
- The first response beat after a model reset is placed by `model_rsp_last`.
- `model_req_valid` drops at once with a model reset and with the model side's
  hold after a core reset.
- The deskew wait is timed instead of judged on a lagging occupancy, and a
  mixed slot discards its data words in the same cycle.

Each repair and mend has a bench item that fails without it: sign-off's
`faults` check plants each released behaviour in a copy and sees its run fail
(10 of 10 in r14's sign-off, with release 1.3's deskew at both depths and its
model bridge). The bench passes at `EB_DEPTH` 10 and, by `make
bench-depth12`, at 12. `make signoff` fails when an own check fails, and `make
signoff-own-check-bad` (in CI) shows it failing on the four-state check's bad
input while sign-off passes its lock and design checks.

The layout changed with the RTL in run r13, which built commit da6e5ef from an
empty build folder and routed clean, but failed the own clock report at SS
(`core_clk` skew 85.5 ps, insertion 351.4 ps): its repair stage had put a
clock repeater in series after the leaf buffer at 12 register clock pins more
than 60 um from it, and every one of the 20 latest sinks sat behind one. Since
commit ab8b8e7 the repair stage moves such pins onto a second leaf buffer of
the leaf buffer's own cell, driven from the leaf buffer's input and placed at
the pins' centroid (flow/eco_clock_leaves.tcl), and in r14 `core_clk` has
65.1 ps of skew and 330.7 ps of insertion at SS. The rest of the repair stage
is as in release 1.3: the HB delay cells stay out of its slew repair, and slew
and capacitance are repaired with 20% margins (both from run r10, see *Layout
runs r10 to r12 of the repaired RTL*).

Run `r14` is one `make signoff SIGNOFF_FLAGS=--record` of commit ab8b8e7 in
r13's clone beside a copy of the locked limits, resumed at the flow's repair
stage on r13's routed base database. Its sign-off failed on one M4 corner
spacing violation between two nets that the repair had not touched, which the
full route's last iteration had not counted. `make eco-drc` (commits 27eff78 and
6c410bf, flow/eco_drc.tcl) routed those two nets again on the final database,
with a third whose pin had stopped its first attempt on DRT-1231, and
the own checks, the picture and the sign-off run of `make signoff` (`signoff
run --record`), started side by side by hand at commit 6c410bf on that
database, gave the verdict above (see *Second leaf buffers, run r14* in runs).
The hand-off views were built from r14's final database by `make handoff` (run
handoff-r14) and checked against flat timing by `make handoff-flat` (run
handoff-flat-r14). CI (`bash .ci/run`) passed on a clean clone of commit 9548646 with CI set and
an empty home folder in 22 min 41 s on the otherwise idle machine (run ci-32). The figures below are r14's unless a row says
otherwise; the commits after 6c410bf change only records and documents.

ECO 1's scripts (eco/, signoff/courser_spa_eco1.toml) are no longer built or
run in CI; they run at commit a4797f1, whose README describes them. Their last
result was not signed off (9 corner spacing violations between new routes and
held wires, see *ECO 1: REPLAY_TIMEOUT of at least 16* in runs), and release
1.4 has no use for them, since its RTL carries the change.

Closed in r14: every sign-off check (lock, placement, size, structure, design, grid, crossings, equiv, lvs, coverage, rtl, parasitics, electrical, slack 39 of 39, corners, bench 26 items, macros, power, gatesim 24 items, ir, clocks 43 of 43, exceptions, constrained, sdc, routing, drc on its draw, mutants, goals and faults 10 of 10); every own check (four-state, scan shift through 16 chains with the shift exceptions' endpoints disturbed, clock skew and insertion of all twelve trees at SS and FF, Gray pointer spread and delay at SS and FF, SLVT share, outline, feed points); the hand-off views, each read back, with the standalone constraints against the committed ones at SS, TT and FF in both modes within 1 ps, and the timing models within 2 ps of derated flat timing in every port group at SS and FF (runs handoff-r14, handoff-flat-r14).

Open:

- Release 1.4's database was not built in one uninterrupted run. Its base
  stages (synthesis to the base route) come from run r13, which built commit
  da6e5ef from an empty build folder; the flow's inputs up to the base route
  are the same at 6c410bf. The repair stage on, the first sign-off run, `make
  eco-drc` and the second sign-off run come from r14. `make signoff` does not
  run `make eco-drc` by itself: a build from scratch of 6c410bf needs the same
  three steps (`make signoff`, `make eco-drc` on its routing violations, `make
  signoff SIGNOFF_BUILD=`), and it is not shown that they give r14's database
  byte for byte.
- `signoff run --release` was not run on r14's build.
- The second leaf buffers' own input pins saw up to 81.6 ps of slew in
  leaf-clone-probe-2 (placement parasitics, before routing), above the 60 ps
  that sign-off asks of register clock pins; sign-off judges register clock
  pins only, and the worst there is 57.00 ps at TT.
- The trim round's own session read a worst setup slack of -1,049.47 ps after
  its hold swaps, while a fresh session on the same database and sign-off read
  +21.1 ps; the cause was not traced.
- The full route of the repair stage counted no violation, but sign-off's
  routing check found one M4 corner spacing violation in it; `make eco-drc`
  mends such violations after the fact, and its reroute stopped once on
  DRT-1231 at a pin of a net it had not touched.
- The realign overflow after a one-word slip at `EB_DEPTH` 10, reported on
  release 1.2's RTL, was not reproduced in about 160 settings of lane phase and
  seed, so no bench item fails on it; the repair shortens the stop of the pops
  from two or three core cycles to one.
- The deskew leaves one word of room at depth 10: the highest occupancy on the
  writer's side in `make lane-wait` is 9 of 10 words (11 of 12 at depth 12,
  run ci-30), and the wait limit of six cycles is one cycle above the longest
  legal wait of five.
- Two FLUSHes carry the same tag after both a core reset and a model reset, or
  sixteen FLUSHes, so an endpoint that still holds such an older FLUSH can end
  the wait with its answer (interface, *Model interface*). No bench item covers
  that case.
- In scratch runs of release 1.3 at some lane phases the lanes realigned only at
  the next marker slot after a one-word slip; the cause was not traced. `make
  lane-wait` now requires every one-word slip of its runs to realign at once,
  and on the current RTL they do.
- On release 1.2's RTL, items 2, 4 and 5 of the repairs are not reached by the
  bench (the restart hang stops 11 of 12 runs at power-up); the planted faults
  show them failing instead.
- drc judges 96 of the die's 480 windows in a sign-off run, and the draw
  favours windows with more wiring. For release 1.2 four draws judged 232 of
  the 480 windows, every one clean; on r14 only the default draw ran.
- Hold at FF in func mode is +5.0 ps: the hold round at the fast corner
  adds buffers only under its 1 ps floor.
- The flow's own repair stage (`make eco`, part of every build) still routes
  the whole block again (about an hour), since its incremental route stopped
  on DRT-1231 at pins whose nets the repair did not touch (run eco-access-1).
  Why the router found no access point there was not established.
- Two mutants survive; the plan gives the reasoning for each.
- Detailed routing peaks at about 36 GB of 48 GB at 12 threads, so no second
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
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | r14 sign-off, bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass on the RTL and the final netlist | bench and gatesim `skew` in r14 sign-off |
| Repairs and mends since release 1.2, each planted back | every planted fault caught | 10 of 10 | r14 sign-off `faults` |
| Deskew wait on the writer's side, lane resets, lost MARKERs and slips | no overflow, slips realigned at once | highest occupancy 9 of 10 words (11 of 12 at depth 12) | `make lane-wait` in ci-30 |
| Testbench runs | every item | 26 of 26 items; at `EB_DEPTH` 12 every run passes | r14 sign-off; `make bench-depth12` in ci-30 |
| Coverage, all runs | 90% of lines and branches | 99.55% of lines, 97.89% of branches | r14 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | r14 sign-off |
| Gate-level simulation of every bench run | pass | 24 of 24 items | r14 sign-off |
| Four-state reset simulation | no control output unknown after reset | none unknown (3,129 samples) | r14, `make four-state` |
| Setup, func, SS / TT / FF, extracted | 0 ps | +21.1 / +147.5 / +207.7 ps (release 1.3, r12: +20.3 / +153.7 / +212.4) | r14 sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +26.8 / +12.8 / +5.0 ps (r12: +10.7 / +11.9 / +5.5) | r14 sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +4,260.9 / +4,343.1 / +4,387.8 ps | r14 sign-off |
| Hold, shift, SS / TT / FF | 0 ps | +26.8 / +12.8 / +5.0 ps | r14 sign-off |
| Slew and capacitance | 320 ps, 23.04 fF | pass at every corner in both modes (r10 failed: 588 ps and 25.1 fF on one net) | r14 sign-off |
| Clock slew | 60 ps | 57.00 ps at worst (r13: 59.56 ps; r10: 73.3 ps) | r14 sign-off |
| DRC, LVS (metal and vias to the cells' pins) | clean | clean on the 96 of 480 windows of the default draw, LVS clean | r14 sign-off |
| Detailed route violations | none | none: base route after 7 iterations (r13), the ECO's full route after 8, and the reroute of `make eco-drc` after 3; sign-off's routing check clean after `make eco-drc` (one M4 corner spacing before) | r13 and r14 flow logs, r14 sign-off |
| Power, workload run at the SDC periods | reported | 105.6 mW (66.6 mW macros, 19.0 mW clock, 2.0 mW leakage) | r14 sign-off |
| Static IR drop, bump-site feed | 3% | VDD 1.43% (10.0 mV), VSS 1.50% (10.5 mV) | r14 sign-off |
| Starting utilization | 52% | 52.93% | r14, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6368 um2, within the locked 47,515.6 to 47,515.7), core 196.02 x 237.60 um, 1.212 | r14 sign-off |
| SLVT share | at most 28% | 12.10% of 75,124 cells | r14, `make slvt-share` |
| Scan chains | 16, each shifting | 16 chains, all shift, with the shift exceptions' endpoints disturbed every cycle | r14 final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk 65.1 ps at SS and 58.3 ps at FF; every tree passes | r14, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk 330.7 ps at SS and 245.7 ps at FF; every tree passes | r14, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus passes, at most 32.1 ps | r14, extracted, `make gray-report` |
| Gray pointer delay, SS and FF | 700 ps | every bus passes, at most 130.9 ps | r14, extracted |
| Global route overflow | none | none | r13 |
| Placed instances | about 50,000 (first estimate) | 75,124 placed standard cells (sign-off's count) | r14 sign-off |
| Timing models against derated flat timing | within 2 ps | -0.01 to +0.00 ps in every port group at SS and FF | handoff-flat-r14 |
| CI time | about 20 min | 22 min 41 s on the full machine (ci-32); 19 min 29 s (ci-27); 37 min 0 s at 6 cores beside run r13's sign-off (ci-31) | ci-32, ci-27, ci-31 |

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
| `make lane-wait`, `make lane-wait-bad` | The deskew's wait rule at depths 10 and 12 against each buffer's occupancy on the writer's side, with internal monitors that the bench may not use: lane resets before a marker slot, lost MARKERs and one-word slips on three lane layouts; and the same on release 1.3's deskew, which must fail |
| `make four-state`, `make four-state-bad` | Four-state reset simulation in Icarus, and the same on RTL with one reset removed, which must fail |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | The flow in build/flow up to each stage, through GDS |
| `make eco` | Repair on the routed block against its extraction, as the flow variant eco: a second leaf buffer, driven from the leaf buffer's input, for register clock pins more than 60 um from their leaf buffer, slew and capacitance repair with 20% margins and without the HB delay cells, setup and then hold by threshold voltage swaps first, applied without routing when they suffice; sizing, buffering, and hold buffers below a 1 ps floor, then detailed routing of the whole block from its guides in a session of its own (an incremental route of the changed nets first with `ECO_ROUTE_ATTEMPTS` above 0); then antenna repair, extraction, fill and GDS; last the trim round (`make eco-trim`), which times the rerouted block again on its extraction and repairs it by threshold voltage swaps alone, without routing; then the hold round at the fast corner alone (`make eco-ff`), with the constraints read after the parasitics, which adds hold buffers where that corner misses the 1 ps floor and, if it does, routes the block again and trims once more |
| `make eco-drc` | The nets that sign-off's routing check names (`ECO_DRC_VIOLATIONS`, by default build/signoff/full/routing/violations.txt) routed again on the final database with every other wire kept, up to four attempts when the router stops on a pin without an access point, then reported, extracted and streamed again; run it after a `make signoff` whose routing check failed, then `make signoff SIGNOFF_BUILD=` |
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
