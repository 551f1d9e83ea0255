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

**Release 1.3 (release 1.2 with ECO 1) is not signed off yet; release 1.2
stands.** ECO 1 makes a ring write of 1 to 15 to `REPLAY_TIMEOUT` store 16. The
change is eco/eco1_rtl.patch, which make applies to a copy of the frozen RTL;
its bench items fail on the frozen RTL and pass on the patch (`make
eco1-test`). `make eco1` builds it on release 1.2's final database: it adds the
new register cones (95 cells added, 36 removed, no released cell moved or
resized), routes only the changed nets in a scratch session with every other
net held, and copies the routes back. On run r7's final database (equal to
r6's) run r7-eco1a (commit 7ce4aee) took 12 min 46 s from the logic stage to
the GDS, against 56 min 34 s for the router alone to route the block again;
64 released nets got new wiring, 95 new nets were routed, and every other net
kept its released wiring. Every own check passed on its database, and sign-off
on signoff/courser_spa_eco1.toml passed 26 checks, `frozen`, timing (worst slacks as
release 1.2's; no slack item moved by more than 1.7 ps), equiv, rtl, bench, gatesim and LVS among them,
but read `SIGNOFF FAIL`: routing and drc found 9 corner spacing violations on
M2 and M3 between new routes and held wires, which the router does not check
against special wires; goals counted 195 nets rerouted against a bound of 150
that had left the new nets out (now 300); and record had no row yet. The route
stage now measures corners against the held wires and routes the held net
again where one comes too close, but in run r7-eco1 (commit 895860c) each
round's rerouted neighbours came too close to other held wires or left
violations against them (1, 8, 1, 9, 4, 6, 1 and 3 held nets in eight rounds),
and the route stage stopped after its eighth round without a result. See *ECO 1: REPLAY_TIMEOUT of at
least 16* in runs.

Release 1.2 stays buildable: `make signoff` still builds it from the frozen
RTL and scripts. Run r7 (`make signoff` of commit 64b7c3c on a clean clone,
restarted once after its ECO route was killed for want of memory) gave a final
database equal byte for byte to r6's, and reads `SIGNOFF PASS courser_spa: 28
passed` with every own check passing. No later commit changes the files that
build release 1.2's database. CI (`bash .ci/run`), which now also runs the
ECO's bench on the patched copy and the new items on the frozen RTL, passed in
13 min 35 s on a clean clone of 7ce4aee (run ci-23) and in 12 min 7 s on a
clean clone of a6f6a40, the commit whose records this README gives (run
ci-24).

**Release 1.2 is run r6 of commit 14669b2 (2026-12-23), and the block is
signed off:** sign-off reads `SIGNOFF PASS courser_spa: 28 passed`, with `lock` judged against the locked
limits, and `signoff run --release` on the same build reads `SIGNOFF PASS courser_spa: 29 passed`.
signoff/pending is empty. Release 1.1 (run r5, commit 5f0a870) is replaced.

Run `r6` is one `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit 14669b2 with an empty build folder, beside a copy of the locked limits
(see *Release run r6* in runs). The hand-off views were built from r6's final
database by `make handoff` of commit 5067c98, whose changes after 14669b2 touch
only the hand-off scripts and the records. The RTL is frozen at commit da615a9 (see *RTL freeze*
in the plan), and the outline of that freeze is a locked limit, whose die area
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

- ECO 1 (release 1.3) is not signed off: its routes break the corner spacing
  rule against held wires, which the router does not check (see Status), and
  the route stage's own corner check has not yet converged. Until it lands,
  the hand-off views and the integration notes' ECO section describe r7-eco1a's
  database, not a release.
- ECO 1: `equiv` against the patched copy's own synthesis leaves 30 CRC
  registers undecided even at a patience of 12 (run eco1-equiv-p12), none of
  them in the changed cones, so the ECO configuration's synthesized netlist is
  the released synthesis with the patched netlist's new cones; `rtl` compares
  the layout with the patched RTL itself.
- ECO 1: the new cones are copied whole from the patched netlist, so logic that
  the old cones shared with other registers is built again (95 cells added
  against 36 removed), and the cones read `core_rst_n` and `test_mode` behind
  their input buffers over nets of up to 63 um.
- ECO 1: `make eco1-release` has not run end to end in one go. r7 built and
  signed off release 1.2 (restarted once), and r7-eco1 ran `make eco1` in a
  clone of its own whose build/flow was a link to r7's.
- ECO 1's route needs three sites of padding beside each new cell: with none,
  its first round left 8 violations among the new cells (run eco1-dev-5a),
  whose cause in the router's pin access was not traced.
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
| CI time | about 20 min | 12 min 7 s (with the ECO's bench) | ci-24 |
| ECO 1 bench items: `REPLAY_TIMEOUT` written 0, 1, 15, 16, 17 and read back; timer replays at least 16 core cycles apart | fail on the frozen RTL, pass on the patched copy | as required | eco1-test-1, r7-eco1 sign-off (bench 26 items, gatesim 24 items) |
| ECO 1 cells added | at most 150 (the ECO's own target) | 95 (36 removed, none moved or resized) | r7-eco1a sign-off |
| ECO 1 nets rerouted | at most 300 (the ECO's own target; 150 in r7-eco1a's configuration) | 195 (64 rewired, 95 new, 36 removed): **fails the bound of 150 of that run** | r7-eco1a sign-off |
| ECO 1 time, logic stage to GDS | less than a full route | 12 min 46 s (a full route: 56 min 34 s for the router alone in r7) | r7-eco1a |
| ECO 1 routing and DRC | clean | **9 corner spacing violations** (M2.S.6, M3.S.6) between new routes and held wires | r7-eco1a sign-off |

The rows above with run r6 are release 1.2's, the signed-off release. ECO 1's
database (r7-eco1a) has 74,923 placed cells, 105.24 mW, and the same worst
slacks as r6 (+22.9 ps setup at SS, +2.3 ps hold at FF).

## Tools

| Tool | Use |
| --- | --- |
| `signoff` | The sign-off command, configured in signoff/courser_spa.toml, and for ECO 1 in signoff/courser_spa_eco1.toml. Only its SIGNOFF PASS counts as signed off. |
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
| `make function` | The same with coverage and mutants |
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
| `make signoff` | The flow to GDS, the ECO stage, the own checks and the full `signoff run` into build/signoff/full |
| `make eco1-copy`, `make eco1-test` | ECO 1 (a `REPLAY_TIMEOUT` write of 1 to 15 stores 16): the RTL and bench copied into build/eco1 with the patches of eco/ applied, and the bench's `link_errors` run on the frozen RTL, which must fail, and on the patched copy, which must pass (runs/replay_timeout_eco.rst) |
| `make eco1-synth`, `make eco1-logic`, `make eco1-reference` | ECO 1's synthesis of the patched copy, its new register cones on the released routed database, placed with every released cell locked (eco/eco1_logic.tcl), and the released synthesis with the same cones, which is the ECO configuration's synthesized netlist |
| `make eco1-route`, `make eco1-finish` | ECO 1's route of the changed nets alone, in a scratch session from the DEF with every other net held as special wires, in rounds that route a held neighbour again only where a round ends on it (eco/eco1_route.py); then antenna check, fill, final report and GDS |
| `make eco1-compare`, `make eco1-compare-bad` | Cells added, removed, resized and moved, nets with new wiring and wire length of the ECO's database against the released one; fails on a net with new wiring that is neither changed nor a listed neighbour, and on a moved or resized released cell; the bad input leaves one changed net out of the list |
| `make eco1-own-checks`, `make eco1-signoff`, `make eco1-timing` | The own checks on the ECO's database (four-state on the patched RTL, scan shift, clock, Gray, SLVT and outline reports, feed points, compare), `signoff run signoff/courser_spa_eco1.toml` into build/signoff/eco1, and flow timing with the worst slack at the changed registers |
| `make eco1`, `make eco1-release` | The ECO's stages, own checks and sign-off on a built release 1.2; and the same after `make signoff`, from a clean clone |
| `make eco1-bench`, `make eco1-handoff`, `make eco1-handoff-flat` | The ECO configuration's bench on the patched copy (in CI); the hand-off views and their flat-timing check from the ECO's database into build/eco1/handoff |

`build/` holds every generated file and is not committed. The flow runs with 8
threads (`NUM_CORES`) up to global routing and with 12 (`ROUTE_CORES`) from
detailed routing on, and its results repeat exactly at those counts.
