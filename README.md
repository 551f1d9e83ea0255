# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Routed block: routing on M2 to M7 around the receive, replay and model columns](runs/routed.png)

The picture is the routing of run full-2 on M2 to M7 (see *Full pass full-2* in
runs), which the ECO of run eco-1 left as it was. The specification is *Courser-SPA design plan*, the ports and registers
are in *Courser-SPA interface*, and the review of the plan is in *Courser-SPA
design review*, all in doc.

## Status

The block is not signed off. The RTL is frozen at commit da615a9 (see *RTL
freeze* in the plan), and the outline of that freeze is a locked limit.

The latest sign-off run is ``eco-1``: the full `signoff run` on run full-2's
routed block (one clean `make signoff` of commit 525c4c0) after the post-route
ECO stage of commit 8b0dd78, which made 57 threshold voltage swaps and left the
routing as it was (see *Post-route ECO on run full-2* in runs). Its verdict is
SIGNOFF FAIL, on the misses listed under Open below. Setup at SS, which failed
by 54.7 ps on full-2, now passes with +21.1 ps. The flow's own timing of a
routed database equals sign-off's to 0.1 ps in both modes at every corner
(*Flow timing against sign-off on run full-2*), so the ECO repairs against what
sign-off reads.

Since full-2 the flow has changed at the clock tree stage, and no full `make
signoff` has run on it yet. The new core_clk tree (*core_clk tree, second
design*) gave 45.3 ps of skew and 330.4 ps of insertion at SS at the tree stage
on full-2's placement, against 52.1 and 350.3 ps before, and with the hold
margin lowered from 18 to 8 ps it placed 1,939 + 316 hold buffers through global
route (run ``grt-5``) against full-2's 8,956 + 581. Its routed and extracted
figures, and the ECO's hold repair with routing, are not measured.

Closed, from eco-1 unless named: the specification and interface, the Murphi
models, the RTL of every unit, and the sign-off checks lock, size, placement,
structure, grid, design, equiv, rtl, crossings, parasitics, electrical, corners,
lvs, routing, power, macros, bench (26 items), coverage, gatesim (24 items on
the final netlist) and setup and hold at every corner in both modes. Of the
project's own checks the four-state reset simulation, the scan shift through all
16 chains, the Gray pointer report (44 buses at SS and FF, *Pointer crossings of
run full-2*), the SLVT share, the outline and the bump-site feed points pass on
eco-1's database. `make handoff` builds and reads back every hand-off view from
full-2's and eco-1's databases (*Hand-off views*), and the integration notes are in
*Courser-SPA integration*. CI runs `signoff run --only
lock,design,bench,coverage,mutants`, the four-state check and its bad input,
the flow through global placement with its own checks, `signoff run --early`
on the placed database, and the floorplan and scan check, side by side under
`make -j`, in 21 to 24 minutes (runs ``ci-fast`` and ``ci-10``).

Open. The first three stand in signoff/pending with their figures and causes:

- Clock slew 61.4 ps at TT (limit 60) on 7 of 15,780 clock pins in eco-1 as in
  full-2. The leaf net of the worst pin (u_link_tx.fifo_wr_data[3]) also carries
  a receive buffer's SRAM clock pin 50 um from its leaf buffer. The new tree
  hangs each SRAM pin on the nearest leaf buffer's net instead; not yet routed.
- core_clk's tree on full-2's routing: skew 96.6 ps at SS and 81.3 ps at FF
  (limit 80), insertion 358.2 ps at SS (limit 350), by `make clock-report`.
  The new tree is above, not yet routed.
- The die area goal: the locked bound of 47,515.6 um2 is the frozen outline
  rounded down; that outline measures 47,515.6368 um2 (run ``goals-1``). The
  outline is not changed.
- The ECO's routing path has no routed result: its first round on full-2
  stopped in detailed routing with DRT-1231, a pin left without access points,
  and a third round (6 hold buffers, 309 nets) was stopped in its second
  detailed routing iteration at the end of the session.
- 81,232 placed cells against the first estimate of about 50,000; the plan now
  gives the size by unit and cell class (*Planned size against run full-2*).
  9,535 of them are hold buffers, 7,294 on scan shift hops (*Hold buffers of
  run full-2*). Two mutants survive, and the plan gives the reasoning for each
  (see *Courser-SPA design plan*, Verification).
- Detailed routing holds 33 to 37.5 GB of the machine's 48 GB, at 8 threads in
  the ECO's first round on full-2 as at 12 in full-2's routing; a smaller malloc arena count cut it to
  3.5 GB in pin access but ran seven times slower, and nothing else was tried.
- The hand-off timing models read up to 27 ps more optimistic than flat timing
  on the trace ports, and the FF model's port budgets count from the SS clock
  arrival (see *Hand-off views*).

The figures below come from run eco-1 where it measured them (sign-off of the
ECO'd full-2 database, flow of commit 8b0dd78) and from run full-2 otherwise
(RTL of commit da615a9, flow of commit 525c4c0).

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | eco-1 sign-off, bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass on the RTL and the final netlist, 5,220 flits checked, peak occupancy 1 to 5 of 10 | bench and gatesim `skew`, *Skew run of the testbench* |
| Testbench runs | every item | 26 of 26 items | eco-1 sign-off |
| Coverage, all runs | 90% of lines and branches | 99.81% of lines, 99.07% of branches | eco-1 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | eco-1 sign-off |
| Gate-level simulation of every bench run | pass | 24 of 24 items | eco-1 sign-off |
| Four-state reset simulation | no control output unknown after reset | none unknown | eco-1, `make four-state` |
| Setup, func, SS / TT / FF, extracted | 0 ps | +21.1 / +153.4 / +211.6 ps (-54.7 at SS in full-2) | eco-1 sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +32.1 / +14.1 / +0.1 ps | eco-1 sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +4,253.5 / +4,341.5 / +4,394.3 ps | eco-1 sign-off |
| Hold, shift, SS / TT / FF | 0 ps | +32.1 / +14.1 / +0.1 ps | eco-1 sign-off |
| Flow timing against sign-off | equal | equal to 0.1 ps, both modes, SS, TT and FF | flow-timing-1 on full-2, `make flow-timing` on eco-1 |
| Slew and capacitance | 320 ps, 23.04 fF | pass at every corner in both modes | eco-1 sign-off |
| Clock slew | 60 ps | 61.4 ps at TT on 7 of 15,780 clock pins; SS and FF pass | eco-1 sign-off |
| DRC, LVS (metal and vias to the cells' pins) | clean | clean | eco-1 sign-off |
| Detailed route violations | none | none after 7 iterations | full-2 |
| Power, workload run at the SDC periods | reported | 104.7 mW (66.6 mW macros, 17.8 mW clock) | eco-1 sign-off |
| Static IR drop, bump-site feed | 3% | 2.18% (15.2 mV) on the worst rail; VSS 1.96% in full-2 | eco-1 sign-off |
| Starting utilization | 52% | 52.86% | full-2 floorplan, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6368 um2, locked bound 47,515.6), core 196.02 x 237.60 um, 1.212 | full-2 floorplan, goals-1 |
| SLVT share | at most 28% | 10.24% of 81,232 cells | eco-1, `make slvt-share` |
| Scan chains | 16, each shifting | 16 of 984 or 985 flops, all shift | eco-1 final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk 96.6 and 81.3 ps; others at most 30.1 ps (new tree: 45.3 and 39.1 ps before routing, grt-5) | eco-1, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk 358.2 ps at SS and 260.0 ps at FF; others at most 216.0 ps (new tree: 330.4 and 242.6 ps before routing, grt-5) | eco-1, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus passes, at most 22.6 ps (48.5 in full-2) | eco-1, extracted, `make gray-report` |
| Gray pointer delay, SS and FF | 700 ps | every bus passes, at most 153.0 ps (178.8 in full-2) | eco-1, extracted |
| Global route overflow | none | none, 27.61% of derated tracks | full-2 |
| Placed instances | about 50,000 (first estimate) | 81,232 placed cells, 9,535 of them hold buffers (new tree and margin: 2,255 hold buffers through global route, grt-5) | eco-1 sign-off (placement) |
| CI time | about 20 min | 24 min 1 s | ci-fast |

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
| `make eco` | Repair on the routed block against its extraction, as the flow variant eco: setup and then hold by threshold voltage swaps first, applied without routing when they suffice; sizing, buffering, and hold buffers below a 1 ps floor, routed again; then extraction, fill and GDS |
| `make flow-timing` | Worst setup and hold of a routed database in the flow's own timing, both modes at SS, TT and FF |
| `make handoff` | The hand-off views (GDS, database, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, pin order, clock reports) into build/handoff, each read back |
| `make gray-table GRAY_RUN=name` | The Gray pointer report as a table in runs |
| `make cell-breakdown`, `make hold-buffers` | Cells by unit and class, and hold buffers by path class and corner |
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
