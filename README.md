# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Routed block: routing on M2 to M7 around the receive, replay and model columns](runs/routed.png)

The picture is the routing of run r4f on M2 to M7 after its ECO stages (see
*Runs r4 and r4f* in runs); release 1.0's layout (run r1) is runs/routed_r1.png. The specification is *Courser-SPA design
plan*, the ports and registers are in *Courser-SPA interface*, and the review
of the plan is in *Courser-SPA design review*, all in doc. The integration
notes for the chip team are in *Courser-SPA integration* (doc).

## Status

**Release 1.0 (run r1, commit f618efd, 2026-12-22) stays the release. The block
is not signed off.** The die area goal cannot pass on rounding (below), and the
latest full run of the flow, r4 with its continuation r4f, fails sign-off drc
on two markers that this flow's clock trunk rule makes.

The latest run is ``r4`` with ``r4f`` (see *Runs r4 and r4f* in runs). ``r4`` is
one `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit fde2b32
with an empty build folder, through the ECO, its trim round and the own checks;
its sign-off run was stopped once slack had failed on two hold endpoints at FF
(-3.8 ps), whose cause the ECO's stale port budgets were. ``r4f`` is `make
eco-ff` of commit f53ace5 on a copy of r4's results (a hold round at the fast
corner alone with the constraints read after the parasitics, a full reroute and
a second trim round), then the own checks, the picture, `signoff run --record`
and `make handoff`. Commit f53ace5's `make signoff` runs the same steps in the
same order, and its flow up to r4's trim round is r4's. Figures marked r4f come
from that run; the others from r1. The RTL is frozen at commit da615a9 (see
*RTL freeze* in the plan), and the outline of that freeze is a locked limit.

r4f's verdict: `SIGNOFF FAIL courser_spa (not signed off): 25 passed; failed:
drc; open: goals`. drc found 2 markers of rule M6.W.3 ("M6 vertical width may
not be an even integer multiple of its minimum width") at (30.77, 137.36) and
(31.15, 137.36) in 96 of 480 windows: the core_clk trunk's rule gives its nets
0.064 um on M6 and M7, twice the 0.032 um minimum, which the deck forbids. The
other 479 windows were not checked. The next run needs an odd multiple (0.096
um) or another width; that was not run. Every other sign-off check passed in
r4f: slack at 39 of 39 items (func setup +20.3 ps at SS, hold +5.2 ps at FF),
clocks, electrical, routing, lvs, power, ir, gatesim, bench, coverage, mutants
and the rest.

Closed in r4 and r4f, against r1: the core_clk tree (58.3 ps of skew and 312.0
ps of insertion at SS, 49.5 and 228.7 ps at FF in r4f, every tree passing at
both corners, where r1 read 90.6 and 362.2 ps at SS), with clock nets above the
leaves on M6 and M7; thicker timing margins (setup +20.3 ps at SS and hold +5.2
ps at FF, against r1's +5.9 and +0.4), from the trim round and the hold round at
the fast corner; the flow's timing equal to sign-off's at every mode and corner
in r4f, shift setup included (scripts/icg_liberty.tcl; the 6 to 7 ps shift
setup gap of r1 is traced and gone). CI (`bash .ci/run`) passed in 10 min 50 s
on a clean clone of commit 82e1050 beside r4's placement (run ``ci-18``) and
in 9 min 42 s on 992eab6 (``ci-19``), the commit before this one's CI record.

Closed in r1 and still standing: the sign-off checks placement, size,
structure, grid, design, crossings, parasitics, electrical, corners, lvs,
equiv, rtl, power, ir, bench (26 items), coverage, routing, macros, gatesim
(24 items), exceptions, clocks, constrained, sdc, slack, drc (96 of 480
windows) and mutants; the own checks four-state, scan shift (16 chains), Gray
pointers, SLVT share, outline and feed points; every hand-off view built and
read back.

Open:

- r4f's layout breaks M6.W.3 at the trunk (above), so r4f is not a release.
- The die area goal: the locked bound of 47,515.6 um2 is the frozen outline
  rounded down; that outline measures 47,515.6368 um2. The outline is not
  changed (pending row).
- Release 1.0's core_clk tree: 90.6 ps of skew and 362.2 ps of insertion at SS
  (limits 80 and 350), fixed in r4f but not yet in a release.
- No clean `make signoff` of one commit has run through the hold round at the
  fast corner: r4f ran it on r4's results.
- The ECO's incremental route stops on DRT-1231 at pins whose nets the repair
  did not touch (run eco-access-1), so every ECO that needs routing reroutes
  the whole block (57 min in r4, 59 min in r4f).
- Two mutants survive; the plan gives the reasoning for each. The rtl check
  notes that 192 of 50,255 compare points rest on 20,000 random cycles, not a
  proof.
- Detailed routing peaks at 37.4 GB of 48 GB at 12 threads (base route).
- The hand-off timing models read up to 28.1 ps more setup slack and 20.3 ps
  more hold slack than flat timing at SS on the input ports, the block's own
  derate (``make handoff-flat`` on r1's views, run handoff-flat-1, see
  *Hand-off views*). A top must keep that margin or time the block flat.
- The integration notes' tables come from r1.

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
| Setup, func, SS / TT / FF, extracted | 0 ps | +20.3 / +157.2 / +214.1 ps (r1: +5.9 / +143.5 / +201.4) | r4f sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +16.6 / +13.9 / +5.2 ps (r1: +16.1 / +11.2 / +0.4) | r4f sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +4,252.0 / +4,334.2 / +4,386.5 ps | r4f sign-off |
| Hold, shift, SS / TT / FF | 0 ps | +27.4 / +13.9 / +5.2 ps | r4f sign-off |
| Flow timing against sign-off | equal | setup and hold equal to 0.1 ps in both modes at SS, TT and FF (shift setup too, with scripts/icg_liberty.tcl) | r4f, `make flow-timing` |
| Slew and capacitance | 320 ps, 23.04 fF | pass at every corner in both modes (311 ps, 17.3 fF at worst) | r1 sign-off |
| Clock slew | 60 ps | 44.8 ps at worst | r4f sign-off |
| DRC, LVS (metal and vias to the cells' pins) | clean | r4f: **2 markers of M6.W.3** at the core_clk trunk in 96 of 480 windows (open); r1: clean on 96 windows; LVS clean in both | r4f and r1 sign-off |
| Detailed route violations | none | none: base route after 8 iterations, the ECO's full routes after 6 (r4) and 8 (r4f) | r4 and r4f flow logs |
| Power, workload run at the SDC periods | reported | 105.0 mW (66.6 mW macros, 18.1 mW clock) | r4f sign-off |
| Static IR drop, bump-site feed | 3% | 2.18% (15.3 mV) VDD | r4f sign-off |
| Starting utilization | 52% | 52.86% | r1, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6368 um2, locked bound 47,515.6, open), core 196.02 x 237.60 um, 1.212 | r1 sign-off |
| SLVT share | at most 28% | 11.61% of 74,560 cells | r4f, `make slvt-share` |
| Scan chains | 16, each shifting | 16 chains, all shift | r4f final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk 58.3 ps at SS and 49.5 ps at FF; every tree passes (r1: 90.6 ps at SS) | r4f, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk 312.0 ps at SS and 228.7 ps at FF; every tree passes (r1: 362.2 ps at SS) | r4f, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus passes, at most 21.3 ps | r4f, extracted, `make gray-report` |
| Gray pointer delay, SS and FF | 700 ps | every bus passes, at most 143.6 ps | r4f, extracted |
| Global route overflow | none | none | r4 |
| Placed instances | about 50,000 (first estimate) | 74,284 placed standard cells, 2,299 of them hold buffers (81,232 and 9,535 in full-2); 81,741 instances with taps and macros | r1 sign-off, `make cell-breakdown`, `make hold-buffers` |
| CI time | about 20 min | 9 min 42 s | ci-19 |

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
