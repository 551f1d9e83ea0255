# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Routed block: routing on M2 to M7 around the receive, replay and model columns](runs/routed.png)

The picture is the routing of run r15 on M2 to M7 after its ECO stages (see
*FLUSH count, run r15* in runs); release 1.0's layout
(run r1) is runs/routed_r1.png. The specification is *Courser-SPA design
plan*, the ports and registers are in *Courser-SPA interface*, and the review
of the plan is in *Courser-SPA design review*, all in doc. The integration
notes for the chip team are in *Courser-SPA integration* (doc).

## Status

**Release 1.5 is run r15 of commit c3ebbc2 (2026-12-26), and the block is
signed off:** one `make signoff SIGNOFF_FLAGS=--record` of a clean clone, from
an empty build folder beside a copy of the locked limits, read `SIGNOFF PASS
courser_spa: 29 passed`, with `lock` judged against the locked limits, and
every own check passed (four-state, scan shift, reports, power sources).
signoff/pending is empty. Release 1.4 (run r14) is replaced; *Courser-SPA
releases* in runs tells how each release differs from the one after it and
what failed in it.

Run r15 built commit c3ebbc2 from synthesis to GDS in that one `make
signoff`, ECO stages included, in 5 h 4 min 12 s. The clone was moved forward
to commit 48b7515, which adds testbench items, a planted fault and its entry in
the sign-off configuration, before the sign-off run began; no input of the flow
up to the final database differs between the two. Its routing check found no
violation, so the target did not need `make eco-drc` (see *FLUSH count, run
r15* in runs).

Each FLUSH carries the block's count of FLUSHes started since power-up, modulo
256. Neither a core reset nor a model reset alone clears the count, so a FLUSH
that the model still holds carries the tag of the latest one only after 255
further FLUSHes, or after a core reset that overlaps a model reset (the exact
rule is in *Courser-SPA interface*, Model streams). Only the answer with the
latest FLUSH's tag ends the wait, and the model may answer the FLUSHes it holds
in any order. Three bench items replay the cases that showed the old tags
failing: an older FLUSH answered after a model, a core and a model reset
(`reset_core`), after seventeen model resets, and FLUSHes answered in order
across alternating model and core resets (both `reset_model`). Each fails on release 1.4's RTL and passes on release 1.5's at
`EB_DEPTH` 10 and 12 (scratch copies of the bench, see the run record).

Every repair and mend has a bench item that fails without it: sign-off's
`faults` check plants each behaviour that was mended back into a copy and sees
its run fail (11 of 11 in r15's sign-off). The bench passes at `EB_DEPTH` 10
and, by `make bench-depth12`, at 12. `make signoff` fails when an own check
fails, and `make signoff-own-check-bad` (in CI) shows it failing on the
four-state check's bad input while sign-off passes its lock and design checks.

The repair stage moves register clock pins more than 60 um from their leaf
buffer onto a second leaf buffer of the leaf buffer's own cell, driven from the
leaf buffer's input and placed at the pins' centroid (flow/eco_clock_leaves.tcl;
no pin lay that far in r15), keeps the HB delay cells out of its slew repair, and repairs slew and
capacitance with 20% margins. Where sign-off's routing check names violations
that the router had not counted, `make signoff` routes those nets again on the
final database (`make eco-drc`, flow/eco_drc.tcl) and repeats the own checks,
the picture and the sign-off run on the result. That path was not needed in
r15 and has not run inside `make signoff`; its parts ran by hand in run r14.

The hand-off views were built from r15's final database by `make handoff` (run
handoff-r15) and checked against flat timing by `make handoff-flat` (run
handoff-flat-r15). CI (`bash .ci/run`) passed on a clean clone of commit
8621893 with CI set and an empty home folder in 22 min 23 s on the otherwise
idle machine (run ci-34), and on 48b7515 with four cores beside r15's routes in
64 min 54 s (run ci-33). The figures below are r15's unless a row says
otherwise; the commits after 48b7515 change only records and documents.

ECO 1's scripts (eco/, signoff/courser_spa_eco1.toml) are no longer built or
run in CI; they run at commit a4797f1, whose README describes them. Their last
result was not signed off (9 corner spacing violations between new routes and
held wires, see *ECO 1: REPLAY_TIMEOUT of at least 16* in runs), and release
1.5 has no use for them, since its RTL carries the change.

Closed in r15: every sign-off check (lock, placement, size, structure, design, grid, crossings, equiv, lvs, coverage, rtl, parasitics, electrical, slack 39 of 39, corners, bench 26 items, macros, power, gatesim 24 items, ir, clocks 43 of 43, exceptions, constrained, sdc, routing, drc on its draw, mutants, goals and faults 11 of 11); every own check (four-state, scan shift through 16 chains with the shift exceptions' endpoints disturbed, clock skew and insertion of all twelve trees at SS and FF, Gray pointer spread and delay at SS and FF, SLVT share, outline, feed points); the hand-off views, each read back, with the standalone constraints against the committed ones at SS, TT and FF in both modes within 1 ps, and the timing models within 2 ps of derated flat timing in every port group at SS and FF (runs handoff-r15, handoff-flat-r15), with `make handoff-flat-bad` failing on them as it must (handoff-flat-bad-r15).

Open:

- `signoff run --release` was not run on r15's build.
- The repeat path of `make signoff` (its routing check failing, `make eco-drc`,
  and a second pass of the own checks and the sign-off run) has not run as a
  whole; r15 did not need it, and in run r14 its parts were started by hand.
- The bench's FLUSH tag check takes a core reset and a model reset seen at the
  same `model_clk` edge as a power-up. Resets that overlap only inside the
  synchronizer window, which clear the count too, would fail that check; the
  bench never gives such resets.
- Where the repair stage puts second leaf buffers in, their own input pins saw
  up to 81.6 ps of slew in leaf-clone-probe-2 (placement parasitics, r13's
  base), above the 60 ps that sign-off asks of register clock pins; sign-off
  judges register clock pins only. r15 has no such buffer.
- The bench's RTL runs took 36.66 s together in r15's sign-off, beside the
  hand-off build, 29.56 s in ci-33 and 26.91 s in ci-34, against the 40 s that the requirements
  allow; the three FLUSH items added about 3 s.
- In run r14 the trim round's own session read a worst setup slack of
  -1,049.47 ps after its hold swaps, while a fresh session on the same database
  and sign-off read +21.1 ps; r15's trim read +20.53 ps. The cause was not
  traced.
- No bench item fails on a realign overflow after a one-word slip at
  `EB_DEPTH` 10: such an overflow, once reported, was not reproduced in about
  160 settings of lane phase and seed (see *Link, lane and model-port repairs*
  in runs). The deskew stops the pops for one core cycle there.
- The deskew leaves one word of room at depth 10: the highest occupancy on the
  writer's side in `make lane-wait` is 9 of 10 words (11 of 12 at depth 12,
  run ci-30), and the wait limit of six cycles is one cycle above the longest
  legal wait of five.
- In scratch runs of release 1.3 at some lane phases the lanes realigned only at
  the next marker slot after a one-word slip; the cause was not traced. `make
  lane-wait` now requires every one-word slip of its runs to realign at once,
  and on the current RTL they do.
- On release 1.2's RTL, items 2, 4 and 5 of the repairs are not reached by the
  bench (the restart hang stops 11 of 12 runs at power-up); the planted faults
  show them failing instead.
- drc judges 96 of the die's 480 windows in a sign-off run, and the draw
  favours windows with more wiring. On r15 only the default draw ran.
- Hold at FF in func mode is +4.7 ps: the hold round at the fast corner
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
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | r15 sign-off, bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass on the RTL and the final netlist | bench and gatesim `skew` in r15 sign-off |
| Repairs and mends, each planted back | every planted fault caught | 11 of 11 | r15 sign-off `faults` |
| FLUSH wait after resets, FLUSHes answered out of order and in order | the latest FLUSH's own answer ends the wait, no old answer reaches the host | three items pass at `EB_DEPTH` 10 and 12 and fail on release 1.4 | r15 sign-off, ci-33 `make bench-depth12` |
| Deskew wait on the writer's side, lane resets, lost MARKERs and slips | no overflow, slips realigned at once | highest occupancy 9 of 10 words (11 of 12 at depth 12) | `make lane-wait` in ci-33 |
| Testbench runs | every item, all runs under 40 s | 26 of 26 items in 36.66 s; at `EB_DEPTH` 12 every run passes | r15 sign-off; `make bench-depth12` in ci-33 |
| Coverage, all runs | 90% of lines and branches | 99.55% of lines, 97.88% of branches | r15 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | r15 sign-off |
| Gate-level simulation of every bench run | pass | 24 of 24 items | r15 sign-off |
| Four-state reset simulation | no control output unknown after reset | none unknown (3,129 samples) | r15, `make four-state` |
| Setup, func, SS / TT / FF, extracted | 0 ps | +20.5 / +171.7 / +224.0 ps | r15 sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +14.4 / +12.5 / +4.7 ps | r15 sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +4,288.5 / +4,375.7 / +4,424.5 ps | r15 sign-off |
| Hold, shift, SS / TT / FF | 0 ps | +23.5 / +12.5 / +5.4 ps | r15 sign-off |
| Slew and capacitance | 320 ps, 23.04 fF | pass at every corner in both modes | r15 sign-off |
| Clock slew | 60 ps | 51.17 ps at worst | r15 sign-off |
| DRC, LVS (metal and vias to the cells' pins) | clean | clean on the 96 of 480 windows of the default draw, LVS clean | r15 sign-off |
| Detailed route violations | none | none: base route after 7 iterations and the ECO's full route after 7; sign-off's routing check clean | r15 flow logs and sign-off |
| Power, workload run at the SDC periods | reported | 105.2 mW (66.6 mW macros, 18.6 mW clock, 2.0 mW leakage) | r15 sign-off |
| Static IR drop, bump-site feed | 3% | VDD 1.54% (10.8 mV), VSS 1.35% (9.5 mV) | r15 sign-off |
| Starting utilization | 52% | 52.94% | r15, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6368 um2, within the locked 47,515.6 to 47,515.7), core 196.02 x 237.60 um, 1.212 | r15 sign-off |
| SLVT share | at most 28% | 9.90% of 74,654 cells | r15, `make slvt-share` |
| Scan chains | 16, each shifting | 16 chains, all shift, with the shift exceptions' endpoints disturbed every cycle | r15 final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk 63.7 ps at SS and 54.4 ps at FF; every tree passes | r15, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk 326.8 ps at SS and 243.2 ps at FF; every tree passes | r15, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus passes, at most 30.1 ps | r15, extracted, `make gray-report` |
| Gray pointer delay, SS and FF | 700 ps | every bus passes, at most 131.3 ps | r15, extracted |
| Global route overflow | none | none | r15 |
| Placed instances | about 50,000 (first estimate) | 74,654 placed standard cells (sign-off's count) | r15 sign-off |
| Timing models against derated flat timing | within 2 ps | -0.01 to +0.00 ps in every port group at SS and FF | handoff-flat-r15 |
| CI time | about 20 min | 22 min 23 s on the full machine (ci-34); 64 min 54 s at 4 cores beside run r15's routes (ci-33) | ci-34, ci-33 |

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
| `make eco-drc` | The nets that sign-off's routing check names (`ECO_DRC_VIOLATIONS`, by default build/signoff/full/routing/violations.txt) routed again on the final database with every other wire kept, up to four attempts when the router stops on a pin without an access point, then reported, extracted and streamed again; `make signoff` calls it when its routing check fails |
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
| `make signoff` | The flow to GDS, the ECO stage, the own checks and the full `signoff run` into build/signoff/full; where the routing check names violations, `make eco-drc` and a second pass of the own checks, the picture and the sign-off run (`SIGNOFF_DRC_REPAIR`, on by default), the first pass kept in build/signoff/full-first; fails when sign-off or any own check fails |
| `make signoff-own-check-bad` | `make signoff` on a built or unbuilt checkout with the four-state check on its bad input and sign-off's lock and design checks alone, which must fail |

`build/` holds every generated file and is not committed. The flow runs with 8
threads (`NUM_CORES`) up to global routing and with 12 (`ROUTE_CORES`) from
detailed routing on, and its results repeat exactly at those counts.
