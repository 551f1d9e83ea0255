# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Routed block: routing on M2 to M7 around the receive, replay and model columns](runs/routed.png)

The picture is the routing of run full-1 on M2 to M7 (see *Full pass full-1* in
runs). The specification is *Courser-SPA design plan*, the ports and registers
are in *Courser-SPA interface*, and the review of the plan is in *Courser-SPA
design review*, all in doc.

## Status

The block is not signed off. The RTL is frozen at commit da615a9 (see *RTL
freeze* in the plan). Run ``full-1``, one `make signoff` on a clean clone of
commit b814ac6, rebuilt every stage to GDS and ran the whole `signoff run` in
both modes at SS, TT and FF in 4 h 10 min. Its verdict was SIGNOFF FAIL: 21
checks pass, 6 fail and 2 are open. Of the six, rtl, parasitics, power and
record failed only on pending rows left from the earlier run route-3 under which
nothing failed any more, and those rows are gone. The two real failures are
crossings (a scan stitch fault, fixed in the flow since) and IR drop on VSS.

Closed, from full-1: the specification and interface, the Murphi models, the
RTL of every unit, and the sign-off checks lock, size, placement, structure,
grid, design, equiv, rtl, parasitics, power, bench (25 items), coverage (99.81%
of lines, 99.07% of branches), mutants, corners, lvs, macros, gatesim (22 runs
on the final netlist), routing, exceptions, constrained, clocks, sdc, drc and
goals. Of the project's own checks, the four-state reset simulation, the scan
shift through all 16 chains of the final netlist, the Gray pointer report on
extracted parasitics (44 buses at SS and FF), the SLVT share, the outline and
the bump-site feed points pass. CI runs `signoff run --only
lock,design,bench,coverage,mutants`, the four-state check and its bad input, the
flow through global placement with its own checks, `signoff run --early` on the
placed database, and the floorplan and scan check.

Open, each in signoff/pending with its figure and cause:

- Setup misses by 61.8 ps at SS (74 endpoints, tag tracker move payload) in
  func mode. Hold misses by 1.9 ps at FF in func mode (3 endpoints, into a
  virtual lane buffer macro) and by 0.7 ps at FF in shift mode (1 SI pin). The
  ECO stage (`make eco`) on full-1 reached +20.4 ps of setup and +10.0 ps of
  hold at the flow's extraction before routing; its detailed routing of 898 nets
  was stopped in the third iteration, so no ECO result has been signed off.
- crossings: a synchronizer first stage of the response FIFO ended a model_clk
  scan segment and fed its lockup latch. flow/scan_stitch.tcl now ends every
  segment off a first stage, and the floorplan and scan check fails on full-1's
  placed database for it; no layout has been routed with the fix yet.
- IR drop: 3.28% on VSS (limit 3%) at a lane clock buffer near the south-west
  corner; VDD passes.
- Slew over 320 ps on 96 pins at SS (worst 523.6 ps), and 8 scan_in ports with
  no buffer ahead of the first flop.
- core_clk's tree: skew 97.2 ps at SS and 81.6 ps at FF (limit 80), insertion
  363.8 ps at SS (limit 350).
- The placed count, 74,469 cells in the final database (sign-off's count), is
  far over the plan's estimate of about 50,000. Two mutants survive, and the plan
  gives the reasoning for each (see *Courser-SPA design plan*, Verification).

The figures below come from run full-1: RTL of commit da615a9, flow,
constraints and scripts of commit b814ac6. The commit that carries this README
differs from b814ac6 in the scan stitch (segment ends, and a buffer at each
scan_in port), the floorplan and scan check (a line for segment ends, and chains
followed through up to 16 buffers), the bench run ``core_stall`` with its plan
text, repair margins (setup 40 ps, hold 18 ps, slew 20%), repair of test_mode's
nets at placement, M8 and M9 power straps at a 10 um pitch over the whole core
with the feed points that they give, and a delay buffer ahead of each core_clk
pin of the model bridge register files.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | full-1 sign-off, bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass, peak occupancy 1 to 4 of 10 | bench `skew` |
| Testbench runs | every item | 25 of 25 items; 26 of 26 with `core_stall` | full-1 sign-off; CI dry run of 875cc17 |
| Coverage, all runs | 90% of lines and branches | 99.81% of lines, 99.07% of branches | full-1 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; 29 of 30 with `core_stall` | full-1 sign-off; mutant run of b9a3846 |
| Gate-level simulation of every bench run | pass | 22 of 22 | full-1 sign-off |
| Four-state reset simulation | no control output unknown after reset | none unknown | full-1, `make four-state` |
| Setup, func, SS / TT / FF, extracted | 0 ps | -61.8 / +160.2 / +216.0 ps | full-1 sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +22.7 / +13.0 / -1.9 ps | full-1 sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +4,307.9 / +4,374.3 / +4,416.8 ps | full-1 sign-off |
| Hold, shift, SS / TT / FF | 0 ps | +2.3 / +2.6 / -0.7 ps | full-1 sign-off |
| Slew and capacitance | 320 ps, 23.04 fF | 96 pins over 320 ps at SS (523.6 ps worst), 66 at TT, 69 at FF; capacitance passes | full-1 sign-off |
| DRC, LVS (metal and vias to the cells' pins) | clean | clean | full-1 sign-off |
| Detailed route violations | none | none after 7 iterations | full-1 |
| Power, workload run at the SDC periods | reported | 104.5 mW (66.6 mW macros, 17.9 mW clock) | full-1 sign-off |
| Static IR drop, bump-site feed | 3% | VDD passes, VSS 3.28% (23.0 mV) | full-1 sign-off |
| Starting utilization | 52% | 52.86% | full-1 floorplan, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6 um2), core 196.02 x 237.60 um, 1.212 | full-1 floorplan |
| SLVT share | at most 28% | 10.82% of 74,469 cells | full-1, `make slvt-share` |
| Scan chains | 16, each shifting | 16 of 984 or 985 flops, all shift | full-1 final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk 97.2 and 81.6 ps; others at most 31.0 ps | full-1, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk 363.8 ps at SS and 264.9 ps at FF; others at most 216.2 ps | full-1, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus and bridge pair passes | full-1, extracted, `make gray-report` |
| Gray pointer delay, SS and FF | 700 ps | every bus passes | full-1, extracted |
| Global route overflow | none | none, 27.70% of derated tracks | full-1 |
| Placed instances | about 50,000 | 74,469 placed cells in the final database | full-1 sign-off (placement) |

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
