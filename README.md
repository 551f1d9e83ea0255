# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Routed block: routing on M2 to M7 around the receive, replay and model columns](runs/routed.png)

The picture is the routing of run full-4 on M2 to M7 after its ECO stage (see
*Full pass full-4* in runs). The specification is *Courser-SPA design plan*,
the ports and registers are in *Courser-SPA interface*, and the review of the
plan is in *Courser-SPA design review*, all in doc.

## Status

The block is not signed off, and release 1.0 has not been made. The RTL is
frozen at commit da615a9 (see *RTL freeze* in the plan), and the outline of that
freeze is a locked limit.

The latest full run is ``full-4``: ``make signoff`` on a clean clone of commit
6322f86, resumed at the ECO stage from commit 141b7ea after its ECO routing
stopped on DRT-1231 (see *Full pass full-4*). Its sign-off verdict was SIGNOFF
FAIL, on the hold miss below and on a pending row for TT clock slew that now
passes; with signoff/pending updated (this commit) the verdict on its database
is SIGNOFF OPEN at best, since the die area row cannot pass. Its
``make handoff`` built and read back every view.

Closed in full-4: setup at every corner in both modes (+8.9 ps at SS, func),
func hold at every corner, clock slew (46.9 ps at worst), the sign-off checks
placement, size, structure, grid, design, crossings, equiv, rtl, bench (26
items), coverage, mutants, gatesim (24 items), electrical, parasitics, corners,
lvs, power, routing, macros, ir, drc (96 of 480 windows), constrained,
exceptions and sdc; the own checks four-state, scan shift (16 chains), Gray
pointers (44 buses at SS and FF), SLVT share, outline and feed points. Hold
buffers fell from 9,535 (full-2) to 2,298, and placed cells from 81,232 to
74,283. CI (``bash .ci/run``) passed in 12 min 31 s on a clean clone of commit
6322f86 (run ``ci-12``).

Open:

- Hold in shift mode at FF: -4.8 ps on one endpoint, scan_in[15] to
  u_tx_fifo.g_entry[8].word[48] SI (pending row). Only one ECO round has run.
- The router ended the ECO's detailed routing with 3,457 violations, which
  stood for 60 iterations; sign-off's drc (which samples 96 windows) and
  routing checks passed, but the database is not clean by the router's count.
  Since commit 584f66f the ECO stage stops on a nonzero count (seen
  failing on full-4's report of 3,457); it has not run on a clean route yet.
- core_clk's tree after routing: skew 90.7 ps at SS and 80.2 ps at FF (limit
  80), insertion 362.4 ps at SS (limit 350), latest at an SRAM clock pin
  (pending row ``clock_trees``; `make clock-report`).
- The die area goal: the locked bound of 47,515.6 um2 is the frozen outline
  rounded down; that outline measures 47,515.6368 um2. The outline is not
  changed (pending row).
- 74,283 placed cells against the first estimate of about 50,000; the plan's
  size breakdown (*Planned size against run full-2*) is from full-2 and has not
  been refreshed from full-4.
- Two mutants survive; the plan gives the reasoning for each.
- Detailed routing peaks at 37.3 GB (base) and 39.2 GB (ECO) of 48 GB at 12
  threads.
- The hand-off timing models read up to 27 ps more optimistic than flat timing
  on the trace ports (see *Hand-off views*); doc/integration.rst still gives
  run full-2's clock arrivals and drop.

The figures below come from run full-4 (sign-off of its ECO'd database, flow of
commit 141b7ea) unless a row names another run.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | full-4 sign-off, bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass on the RTL and the final netlist, 5,220 flits checked, peak occupancy 1 to 5 of 10 | bench and gatesim `skew`, *Skew run of the testbench* |
| Testbench runs | every item | 26 of 26 items | full-4 sign-off |
| Coverage, all runs | 90% of lines and branches | 99.81% of lines, 99.07% of branches | full-4 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | full-4 sign-off |
| Gate-level simulation of every bench run | pass | 24 of 24 items | full-4 sign-off |
| Four-state reset simulation | no control output unknown after reset | none unknown | full-4, `make four-state` |
| Setup, func, SS / TT / FF, extracted | 0 ps | +8.9 / +143.5 / +201.6 ps | full-4 sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +15.6 / +12.3 / +0.8 ps | full-4 sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +4,275.0 / +4,359.6 / +4,408.0 ps | full-4 sign-off |
| Hold, shift, SS / TT / FF | 0 ps | +23.3 / +10.5 / **-4.8 ps** (1 endpoint, open) | full-4 sign-off |
| Flow timing against sign-off | equal | equal to 0.1 ps, both modes, SS, TT and FF (not repeated on full-4) | flow-timing-1 on full-2 |
| Slew and capacitance | 320 ps, 23.04 fF | pass at every corner in both modes | full-4 sign-off |
| Clock slew | 60 ps | 46.9 ps at worst | full-4 sign-off |
| DRC, LVS (metal and vias to the cells' pins) | clean | sign-off drc clean on 96 of 480 windows, LVS clean | full-4 sign-off |
| Detailed route violations | none | base route none after 7 iterations; **ECO route 3,457 left** (open) | full-4 flow logs |
| Power, workload run at the SDC periods | reported | 104.8 mW (66.6 mW macros, 18.2 mW clock) | full-4 sign-off |
| Static IR drop, bump-site feed | 3% | 2.20% (15.4 mV) on the worst rail | full-4 sign-off |
| Starting utilization | 52% | 52.86% | full-2 floorplan (the same in full-4), `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6368 um2, locked bound 47,515.6, open), core 196.02 x 237.60 um, 1.212 | full-4 sign-off |
| SLVT share | at most 28% | 11.82% of 74,283 cells | full-4, `make slvt-share` |
| Scan chains | 16, each shifting | 16 chains, all shift | full-4 final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk **90.7 and 80.2 ps** (open); every other tree passes | full-4, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk **362.4 ps** at SS (open) and 274.0 ps at FF; every other tree passes | full-4, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus passes, at most 20.5 ps | full-4, extracted, `make gray-report` |
| Gray pointer delay, SS and FF | 700 ps | every bus passes, at most 145.1 ps | full-4, extracted |
| Global route overflow | none | none, 27.31% of derated tracks | full-4 |
| Placed instances | about 50,000 (first estimate) | 74,283 placed cells, 2,298 of them hold buffers (81,232 and 9,535 in full-2) | full-4 sign-off, `make hold-buffers` |
| CI time | about 20 min | 12 min 31 s | ci-12 |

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
| `make eco` | Repair on the routed block against its extraction, as the flow variant eco: setup and then hold by threshold voltage swaps first, applied without routing when they suffice; sizing, buffering, and hold buffers below a 1 ps floor, then detailed routing, each route in a session of its own: the changed nets first, and the whole block from its guides if that leaves violations; then antenna repair, extraction, fill and GDS |
| `make eco-route-trial` | The ECO's route scripts on the flow's gcd example: an incremental route stopped early must fail its violation check, the routes in sessions of their own must end clean |
| `make flow-timing` | Worst setup and hold of a routed database in the flow's own timing, both modes at SS, TT and FF |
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
