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
runs). The specification is *Courser-SPA design plan*, the ports and registers
are in *Courser-SPA interface*, and the review of the plan is in *Courser-SPA
design review*, all in doc.

## Status

The block is not signed off. The RTL is frozen at commit da615a9 (see *RTL
freeze* in the plan). Run ``full-2``, one `make signoff` on a clean clone of
commit 525c4c0, rebuilt every stage to GDS and ran the whole `signoff run` in
both modes at SS, TT and FF in 4 h 47 min. Its verdict was SIGNOFF FAIL: 23 checks
pass and 5 fail. The misses on the design are setup at SS (slack) and clock
slew at TT (clocks); crossings, ir and electrical, and two rows of slack, failed
only on pending rows written for run full-1 under which nothing failed any
more, and those rows are gone.

Closed, from full-2: the specification and interface, the Murphi models, the
RTL of every unit, and the sign-off checks lock, size, placement, structure,
grid, design, equiv, rtl, crossings, parasitics, power, ir (2.18% on VDD, 1.96%
on VSS), electrical, bench (26 items), coverage (99.81% of lines, 99.07% of
branches), mutants (29 of 30, 19 of 20), corners, lvs, macros, gatesim (24
items on the final netlist), routing, exceptions, constrained, sdc, drc and
goals, and hold at every corner in both modes. Against full-1 this
closes the crossings miss (scan stitch), the drop on VSS, every slew and port
buffer miss, and the hold misses at FF in both modes. Of the project's own checks, the four-state
reset simulation, the scan shift through all 16 chains of the final netlist,
the Gray pointer report on extracted parasitics (44 buses at SS and FF), the
SLVT share, the outline and the bump-site feed points pass. CI runs `signoff
run --only lock,design,bench,coverage,mutants`, the four-state check and its bad
input, the flow through global placement with its own checks, `signoff run
--early` on the placed database, and the floorplan and scan check.

Open, each in signoff/pending with its figure and cause:

- Setup misses by 54.7 ps at SS in func mode (4 endpoints, -67.7 ps in all),
  from the virtual lane read select into the tag tracker's move payload. The
  launch register sits on the west band's clock tree, 68 ps later than the
  capture register on the root tree, and two x1 gates on the path drive 16 and
  25 fF of wire. The flow met +40.0 ps on this path at global route. The ECO
  stage (`make eco`) has no routed result on any run: on full-1 its detailed
  routing was stopped in the third iteration, and it was not run on full-2.
- Clock slew 61.4 ps at TT (limit 60) on 7 of 15,780 clock pins, the worst at
  the register u_link_tx.fifo_wr_data[3], in both modes; SS and FF pass. Its
  leaf net has not been traced.
- core_clk's tree: skew 96.6 ps at SS and 81.3 ps at FF (limit 80), insertion
  358.2 ps at SS (limit 350). The earliest sinks are the model bridge register
  files; commit c8d1d25, after full-2, delays their clock pins and took the skew
  at the clock tree stage from 77.0 to 52.1 ps at SS on the same placement (see
  *Clock tree trials* in runs), not yet through routing. No trial met the
  insertion limit.
- The placed count, 81,232 cells in the final database (sign-off's count), is
  far over the plan's estimate of about 50,000, 8,956 of them hold buffers
  placed at the clock tree stage under the 18 ps hold margin. Two mutants
  survive, and the plan gives the reasoning for each (see *Courser-SPA design
  plan*, Verification).

The figures below come from run full-2: RTL of commit da615a9, flow,
constraints and scripts of commit 525c4c0. The commit that carries this README
differs from 525c4c0 in the floorplan and scan check (chains followed through up
to 16 buffers), the delay buffer ahead of each core_clk pin of the model bridge
register files at the clock tree stage, the pending rows and the records.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | full-2 sign-off, bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass, peak occupancy 1 to 4 of 10 | bench `skew` |
| Testbench runs | every item | 26 of 26 items | full-2 sign-off |
| Coverage, all runs | 90% of lines and branches | 99.81% of lines, 99.07% of branches | full-2 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | full-2 sign-off |
| Gate-level simulation of every bench run | pass | 24 of 24 items | full-2 sign-off |
| Four-state reset simulation | no control output unknown after reset | none unknown | full-2, `make four-state` |
| Setup, func, SS / TT / FF, extracted | 0 ps | -54.7 / +153.4 / +211.6 ps | full-2 sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +32.1 / +14.1 / +0.1 ps | full-2 sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +4,253.5 / +4,341.5 / +4,394.3 ps | full-2 sign-off |
| Hold, shift, SS / TT / FF | 0 ps | +32.1 / +14.1 / +0.1 ps | full-2 sign-off |
| Slew and capacitance | 320 ps, 23.04 fF | pass at every corner in both modes | full-2 sign-off |
| Clock slew | 60 ps | 61.4 ps at TT on 7 of 15,780 clock pins; SS and FF pass | full-2 sign-off |
| DRC, LVS (metal and vias to the cells' pins) | clean | clean | full-2 sign-off |
| Detailed route violations | none | none after 7 iterations | full-2 |
| Power, workload run at the SDC periods | reported | 104.7 mW (66.6 mW macros, 17.8 mW clock) | full-2 sign-off |
| Static IR drop, bump-site feed | 3% | VDD 2.18% (15.2 mV), VSS 1.96% (13.7 mV) | full-2 sign-off |
| Starting utilization | 52% | 52.86% | full-2 floorplan, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6 um2), core 196.02 x 237.60 um, 1.212 | full-2 floorplan |
| SLVT share | at most 28% | 10.17% of 81,232 cells | full-2, `make slvt-share` |
| Scan chains | 16, each shifting | 16 of 984 or 985 flops, all shift | full-2 final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk 96.6 and 81.3 ps; others at most 30.1 ps | full-2, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk 358.2 ps at SS and 260.0 ps at FF; others at most 216.0 ps | full-2, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus passes, at most 48.5 ps | full-2, extracted, `make gray-report` |
| Gray pointer delay, SS and FF | 700 ps | every bus passes, at most 178.8 ps | full-2, extracted |
| Global route overflow | none | none, 27.61% of derated tracks | full-2 |
| Placed instances | about 50,000 | 81,232 placed cells in the final database | full-2 sign-off (placement) |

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
| `make eco` | Timing, slew and hold repair on the routed block against its extraction, routed again and streamed, as the flow variant eco |
| `make early` | The flow through global placement with its checks, then `signoff run --early` |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make check-floorplan-bad` | The same check on a database with one macro moved and turned, which must fail |
| `make reports`, `make reports-bad` | Clock skew and insertion, Gray pointer spread and delay (SS and FF, a session each), SLVT share and outline on the final database, and each on its bad input |
| `make scan-shift`, `make scan-shift-bad` | Shift through all 16 chains of the final netlist in Verilator, and the same with a broken chain |
| `make power-sources` | Bump-site feed points from the final database, compared with signoff/power_sources.toml |
| `make picture` | Picture of the routed block |
| `make model` | Murphi models of the link protocol and the transmit pipeline |
| `make signoff` | The flow to GDS, the own checks and the full `signoff run` into build/signoff/full |

`build/` holds every generated file and is not committed. The flow runs with 8
threads (`NUM_CORES`) up to global routing and with 12 (`ROUTE_CORES`) from
detailed routing on, and its results repeat exactly at those counts.
