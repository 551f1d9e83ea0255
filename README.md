# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Routed block: routing on M2 to M7 around the receive, replay and model columns](runs/routed.png)

The picture is the routing of the release run r1 on M2 to M7 after its ECO
stage (see *Release run r1* in runs). The specification is *Courser-SPA design
plan*, the ports and registers are in *Courser-SPA interface*, and the review
of the plan is in *Courser-SPA design review*, all in doc. The integration
notes for the chip team are in *Courser-SPA integration* (doc).

## Status

**Release 1.0, 2026-12-22. The block is not signed off.** Two items stay open
in signoff/pending: the core_clk tree misses its skew and insertion limits at
SS, and the die area goal cannot pass on rounding (below). `signoff run
--release` was not run, since the die area row alone keeps it from passing.

The release run is ``r1``: one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` and `make handoff` on a clean clone of commit f618efd
with an empty build folder, 3 h 6 min (see *Release run r1*). The figures below
come from it. The RTL is frozen at commit da615a9 (see *RTL freeze* in the
plan), and the outline of that freeze is a locked limit.

This commit's flow differs from f618efd's after the clock tree stage, and no
full run of it has ended. Clock nets that drive other clock buffers or gates
are routed on M6 and M7, and the core_clk trunk's two long nets have double
width and spacing on those layers; the ECO stage routes the whole block again
at once instead of first trying an incremental route. Run ``r3`` of commit
3fe90c2, with the same trunk rule also on M4 and M5, was stopped in its base
detailed route on 15 rect-only violations at the trunk's M5 via stacks, which
led to this commit's rule. The other differences from f618efd are documents,
diagnosis and report targets (`make eco-route-trial`, `make clock-growth`,
`make integration-tables`, `make handoff-flat`) and outputs of
scripts/clock_report.tcl that stay off unless asked for.

r1's sign-off verdict was SIGNOFF FAIL on one item: the pending row for shift
hold at FF, which had failed in run full-4 and now passed, so that sign-off
asked for the row's removal; goals was open on the die area. With the row
removed (commit f6f66f5), ``signoff run`` on r1's database (run
``r1-pending``) gave ``SIGNOFF OPEN courser_spa (not signed off): 27 passed; open: goals``:
every sign-off check passes but the goals check, open on the die area. The
own clock report still fails on the core_clk tree (below), which sign-off's
own clock checks do not limit in the same way.

Closed in r1: setup and hold at SS, TT and FF in both modes (setup +5.9 ps at
SS, hold +0.4 ps at FF, func); the ECO stage's detailed routing, now clean by
the router's own count (its full route in a session of its own, after the
incremental route stopped on DRT-1231); clock slew (46.1 ps); the sign-off
checks placement, size, structure, grid, design, crossings, parasitics,
electrical, corners, lvs, equiv, rtl, power, ir, bench (26 items), coverage,
routing, macros, gatesim (24 items), exceptions, clocks, constrained, sdc, drc
(96 of 480 windows) and mutants; the own checks four-state, scan shift (16
chains), Gray pointers (44 buses at SS and FF), SLVT share, outline and feed
points; every hand-off view built and read back. CI (`bash .ci/run`) passed in
10 min 39 s on a clean clone of commit 5a2b657 alone on the machine (run
``ci-15``), in 12 min 50 s on b707c3b beside a detailed route (``ci-16``) and in
9 min 56 s on ecb2862 (``ci-17``), the last commit before this one's records and
pending text.

Open:

- core_clk's tree in the release run r1: skew 90.6 ps at SS (limit 80; 79.9
  ps at FF), insertion 362.2 ps at SS (limit 350). Routing made the branches
  behind the hand-placed trunk 20 to 27 ps later than estimated, with the
  trunk's first net on a detour over M4 and M5 (*Where routing adds core_clk
  skew*). This commit routes clock nets above the leaves on M6 and M7 with the
  trunk at double width there. Its base detailed route, routed as a trial on
  run r3's global route (run route-trunk-rule-1), read 57.6 ps of skew and
  311.4 ps of insertion at SS (48.1 and 227.3 ps at FF), every tree passing.
  No release run of this flow has been made, so the pending row ``clock_trees``
  stays.
- The die area goal: the locked bound of 47,515.6 um2 is the frozen outline
  rounded down; that outline measures 47,515.6368 um2. The outline is not
  changed (pending row).
- Thin margins: setup +5.9 ps at SS and hold +0.4 ps at FF. The ECO repaired
  against the first route's parasitics (+19.2 and +5.0 ps in its own timing);
  the full reroute that followed moved them.
- The ECO's incremental route stops on DRT-1231 at pins whose nets the repair
  did not touch. Rerouted with those nets (run eco-access-1), it passed the
  first pin but took about 20 min an iteration and met two new pins. Every ECO
  that needs routing therefore reroutes the whole block (49 min in r1).
- Two mutants survive; the plan gives the reasoning for each. The rtl check
  notes that 192 of 50,255 compare points rest on 20,000 random cycles, not a
  proof.
- Detailed routing peaks at 37.4 GB of 48 GB at 12 threads (base route).
- The hand-off timing models read up to 28.1 ps more setup slack and 20.3 ps
  more hold slack than flat timing at SS on the input ports, the block's own
  derate (``make handoff-flat`` on r1's views, run handoff-flat-1, see
  *Hand-off views*). A top must keep that margin or time the block flat.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | r1 sign-off, bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass on the RTL and the final netlist, 5,220 flits checked, peak occupancy 1 to 5 of 10 | bench and gatesim `skew` in r1 sign-off, *Skew run of the testbench* |
| Testbench runs | every item | 26 of 26 items | r1 sign-off |
| Coverage, all runs | 90% of lines and branches | 99.81% of lines, 99.07% of branches | r1 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | r1 sign-off |
| Gate-level simulation of every bench run | pass | 24 of 24 items | r1 sign-off |
| Four-state reset simulation | no control output unknown after reset | none unknown | r1, `make four-state` |
| Setup, func, SS / TT / FF, extracted | 0 ps | +5.9 / +143.5 / +201.4 ps | r1 sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +16.1 / +11.2 / +0.4 ps | r1 sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +4,275.2 / +4,359.3 / +4,407.7 ps | r1 sign-off |
| Hold, shift, SS / TT / FF | 0 ps | +22.2 / +11.2 / +4.2 ps | r1 sign-off |
| Flow timing against sign-off | equal | func setup and hold and shift hold equal to 0.1 ps at SS, TT and FF; shift setup 6 to 7 ps lower in the flow (over 4 ns of slack) | r1, `make flow-timing` |
| Slew and capacitance | 320 ps, 23.04 fF | pass at every corner in both modes (311 ps, 17.3 fF at worst) | r1 sign-off |
| Clock slew | 60 ps | 46.1 ps at worst | r1 sign-off |
| DRC, LVS (metal and vias to the cells' pins) | clean | sign-off drc clean on 96 of 480 windows, LVS clean | r1 sign-off |
| Detailed route violations | none | none: base route after 7 iterations, the ECO's full route after 7 | r1 flow logs |
| Power, workload run at the SDC periods | reported | 104.8 mW (66.6 mW macros, 18.2 mW clock) | r1 sign-off |
| Static IR drop, bump-site feed | 3% | 2.20% (15.4 mV) VDD, 1.86% (13.0 mV) VSS | r1 sign-off |
| Starting utilization | 52% | 52.86% | r1, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6368 um2, locked bound 47,515.6, open), core 196.02 x 237.60 um, 1.212 | r1 sign-off |
| SLVT share | at most 28% | 11.82% of 74,284 cells | r1, `make slvt-share` |
| Scan chains | 16, each shifting | 16 chains, all shift | r1 final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk **90.6 ps** at SS (open) and 79.9 ps at FF; every other tree passes (28.8 ps at most) | r1, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk **362.2 ps** at SS (open) and 273.8 ps at FF; every other tree passes (197.0 ps at most) | r1, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus passes, at most 20.9 ps | r1, extracted, `make gray-report` (runs/gray_pointers.rst) |
| Gray pointer delay, SS and FF | 700 ps | every bus passes, at most 145.4 ps | r1, extracted |
| Global route overflow | none | none | r1 |
| Placed instances | about 50,000 (first estimate) | 74,284 placed standard cells, 2,299 of them hold buffers (81,232 and 9,535 in full-2); 81,741 instances with taps and macros | r1 sign-off, `make cell-breakdown`, `make hold-buffers` |
| CI time | about 20 min | 9 min 56 s | ci-17 |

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
| `make eco` | Repair on the routed block against its extraction, as the flow variant eco: setup and then hold by threshold voltage swaps first, applied without routing when they suffice; sizing, buffering, and hold buffers below a 1 ps floor, then detailed routing of the whole block from its guides in a session of its own (an incremental route of the changed nets first with `ECO_ROUTE_ATTEMPTS` above 0); then antenna repair, extraction, fill and GDS; last the trim round (`make eco-trim`), which times the rerouted block again on its extraction and repairs it by threshold voltage swaps alone, without routing |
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
