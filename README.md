# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Routed block: routing on M2 to M7 around the receive, replay and model columns](runs/routed.png)

The picture is the routing of run r5 on M2 to M7 after its ECO stages (see
*Release run r5* in runs); release 1.0's layout (run r1) is runs/routed_r1.png. The specification is *Courser-SPA design
plan*, the ports and registers are in *Courser-SPA interface*, and the review
of the plan is in *Courser-SPA design review*, all in doc. The integration
notes for the chip team are in *Courser-SPA integration* (doc).

## Status

**Release 1.1 is run r5 of commit 5f0a870 (2026-12-23). The block is not
signed off:** sign-off reads `SIGNOFF OPEN courser_spa (not signed off): 26
passed; open: goals`. Every sign-off check passes, and the one open item is the
die area goal, which cannot pass on rounding (below). Release 1.0 (run r1,
commit f618efd) is replaced.

Run ``r5`` is one `make signoff SIGNOFF_FLAGS=--record; make handoff` on a
clean clone of commit 5f0a870 with an empty build folder (see *Release run r5*
in runs). It ran the whole flow in 2 h 54 min: the ECO with its full reroute,
the trim round and the hold round at the fast corner, the own checks and the
sign-off run, then the hand-off, whose views were all built and read back. The
only change from runs r4 and r4f is the core_clk trunk's width on M6 and M7,
0.096 um in place of 0.064 um, which is an even multiple of the minimum width that the
deck's M6.W.3 and M7.W.3 forbid. The RTL is frozen at commit da615a9 (see *RTL
freeze* in the plan), and the outline of that freeze is a locked limit.

Closed in r5: every sign-off check but goals (placement, size, structure,
grid, design, crossings, parasitics, electrical, slack 39 of 39, corners,
equiv, lvs, coverage, rtl, bench 26 items, routing, power, constrained, clocks,
exceptions, sdc, gatesim 24 items, macros, ir, drc on 96 of 480 windows and
mutants); every own check (four-state, scan shift through 16 chains, clock
skew and insertion of all twelve trees at SS and FF, Gray pointer spread and
delay at SS and FF, SLVT share, outline, feed points); the flow's timing equal
to sign-off's at all twelve mode and corner figures (run flow-timing-r5). CI
(`bash .ci/run`) passed in 9 min 56 s on a clean clone of 0a13cd5 (run
``ci-20``), the commit that first carried r5's records.

Open:

- The die area goal: the locked bound of 47,515.6 um2 is the frozen outline
  rounded down, and that outline measures 47,515.6368 um2. The outline is not
  changed (pending row), so sign-off reads OPEN and not PASS.
- drc judges 96 of the die's 480 windows in a sign-off run. Four more draws
  (`--seed` 2 to 5) on r5's GDS were clean too (runs drc-seed2-r5 to
  drc-seed5-r5), but draws may overlap, so not every window has been checked.
- Hold at FF in func mode is +2.3 ps in r5 (r4f +5.2 ps): the hold round at
  the fast corner adds buffers only under its 1 ps floor.
- The ECO's incremental route stops on DRT-1231 at pins whose nets the repair
  did not touch (run eco-access-1), so every ECO that needs routing reroutes
  the whole block (46 min in r5).
- Two mutants survive; the plan gives the reasoning for each. The rtl check
  notes that 192 of 50,255 compare points rest on 20,000 random cycles, not a
  proof.
- Detailed routing peaks at 37.6 GB of 48 GB at 12 threads (r5's base route).
- The hand-off timing models read up to 27.3 ps more setup slack and 19.4 ps
  more hold slack than derated flat timing at SS on the port groups, since the
  models carry no derate (``make handoff-flat`` on r5's views, run
  handoff-flat-r5, see *Hand-off views* in the integration notes). A top must
  keep that margin or time the block flat.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | r5 sign-off, bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass on the RTL and the final netlist, 5,220 flits checked on the RTL, peak occupancy 1 to 5 of 10 | bench and gatesim `skew` in r5 sign-off, *Skew run of the testbench* |
| Testbench runs | every item | 26 of 26 items | r5 sign-off |
| Coverage, all runs | 90% of lines and branches | 99.81% of lines, 99.07% of branches | r5 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | r5 sign-off |
| Gate-level simulation of every bench run | pass | 24 of 24 items | r5 sign-off |
| Four-state reset simulation | no control output unknown after reset | none unknown | r5, `make four-state` |
| Setup, func, SS / TT / FF, extracted | 0 ps | +22.9 / +156.0 / +212.7 ps (r1: +5.9 / +143.5 / +201.4) | r5 sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +17.1 / +14.2 / +2.3 ps (r1: +16.1 / +11.2 / +0.4) | r5 sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +4,180.4 / +4,289.5 / +4,352.5 ps | r5 sign-off |
| Hold, shift, SS / TT / FF | 0 ps | +26.2 / +14.2 / +5.3 ps | r5 sign-off |
| Flow timing against sign-off | equal | setup and hold equal to 0.1 ps in both modes at SS, TT and FF (shift setup too, with scripts/icg_liberty.tcl) | flow-timing-r5, `make flow-timing` |
| Slew and capacitance | 320 ps, 23.04 fF | pass at every corner in both modes (308.9 ps, 16.4 fF at worst) | r5 sign-off |
| Clock slew | 60 ps | 47.7 ps at worst | r5 sign-off |
| DRC, LVS (metal and vias to the cells' pins) | clean | clean on the 96 of 480 windows of the default draw, LVS clean (r4f had 2 markers of M6.W.3 at the trunk's 0.064 um width) | r5 sign-off |
| Detailed route violations | none | none: base route after 9 iterations, the ECO's full route after 8 | r5 flow logs |
| Power, workload run at the SDC periods | reported | 105.2 mW (66.6 mW macros, 18.1 mW clock) | r5 sign-off |
| Static IR drop, bump-site feed | 3% | 2.18% (15.3 mV) VDD | r5 sign-off |
| Starting utilization | 52% | 52.86% | r5, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6368 um2, locked bound 47,515.6, open), core 196.02 x 237.60 um, 1.212 | r5 sign-off |
| SLVT share | at most 28% | 11.70% of 74,864 cells | r5, `make slvt-share` |
| Scan chains | 16, each shifting | 16 chains, all shift | r5 final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk 57.0 ps at SS and 51.4 ps at FF; every tree passes (r1: 90.6 ps at SS) | r5, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk 308.8 ps at SS and 229.1 ps at FF; every tree passes (r1: 362.2 ps at SS) | r5, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus passes, at most 20.1 ps | r5, extracted, `make gray-report` |
| Gray pointer delay, SS and FF | 700 ps | every bus passes, at most 145.8 ps | r5, extracted |
| Global route overflow | none | none | r5 |
| Placed instances | about 50,000 (first estimate) | 74,864 placed standard cells, 2,346 of them hold buffers (81,232 and 9,535 in full-2); 82,321 instances with taps and macros | r5 sign-off, `make cell-breakdown`, `make hold-buffers` |
| CI time | about 20 min | 9 min 56 s | ci-20 |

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
| `make function` | The same with coverage and mutants |
| `make four-state`, `make four-state-bad` | Four-state reset simulation in Icarus, and the same on RTL with one reset removed, which must fail |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | The flow in build/flow up to each stage, through GDS |
| `make eco` | Repair on the routed block against its extraction, as the flow variant eco: setup and then hold by threshold voltage swaps first, applied without routing when they suffice; sizing, buffering, and hold buffers below a 1 ps floor, then detailed routing of the whole block from its guides in a session of its own (an incremental route of the changed nets first with `ECO_ROUTE_ATTEMPTS` above 0); then antenna repair, extraction, fill and GDS; last the trim round (`make eco-trim`), which times the rerouted block again on its extraction and repairs it by threshold voltage swaps alone, without routing; then the hold round at the fast corner alone (`make eco-ff`), with the constraints read after the parasitics, which adds hold buffers where that corner misses the 1 ps floor and, if it does, routes the block again and trims once more |
| `make eco-route-trial` | The ECO's route scripts on the flow's gcd example: an incremental route stopped early must fail its violation check, the routes in sessions of their own must end clean |
| `make flow-timing` | Worst setup and hold of a routed database in the flow's own timing, both modes at SS, TT and FF; the SEQ libraries are read through run-time copies without the clock gate condition that OpenSTA drops under `scan_en` at 1 (scripts/icg_liberty.tcl) |
| `make handoff-flat` | Worst port slack per port group of the Liberty views against flat timing of the hand-off netlist and SPEF, with and without derates, at SS and FF |
| `make integration-tables` | Macro, port, scan chain and supply strap figures of a final database for the integration notes |
| `make handoff` | The hand-off views (GDS, database, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, pin order, clock reports) into build/handoff, each read back |
| `make gray-table GRAY_RUN=name` | The Gray pointer report as a table in runs |
| `make cell-breakdown`, `make hold-buffers`, `make scan-hops` | Cells by unit and class, hold buffers by path class and corner, and scan hops by clock leaf |
| `make clock-growth` | Each clock sink's arrival on two databases (by default the clock tree stage's and the final one) and the change by driving net, a diagnosis |
| `make early` | The flow through global placement with its checks, then `signoff run --early` |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make check-floorplan-bad` | The same check on a database with one macro moved and turned, which must fail |
| `make reports`, `make reports-bad` | Clock skew and insertion, Gray pointer spread and delay (SS and FF, a session each), SLVT share and outline on the final database, and each on its bad input |
| `make scan-shift`, `make scan-shift-bad` | Shift through all 16 chains of the final netlist in Verilator, and the same with a broken chain |
| `make power-sources` | Bump-site feed points from the final database, compared with signoff/power_sources.toml |
| `make picture` | Picture of the routed block |
| `make model` | Murphi models of the link protocol and the transmit pipeline |
| `make signoff` | The flow to GDS, the ECO stage, the own checks and the full `signoff run` into build/signoff/full |

`build/` holds every generated file and is not committed. The flow runs with 8
threads (`NUM_CORES`) up to global routing and with 12 (`ROUTE_CORES`) from
detailed routing on, and its results repeat exactly at those counts.
