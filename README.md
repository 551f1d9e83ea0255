# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Placed block: receive and replay buffers in the middle, payload column, model column at the east edge](runs/placed.png)

The picture is the placed database of run trial-2 (see *Trial placement* in
runs). The specification is *Courser-SPA design plan*, the ports and registers
are in *Courser-SPA interface*, and the review of the plan is in *Courser-SPA
design review*, all in doc.

## Status

The block is not signed off. The RTL is frozen at commit da615a9 (see *RTL
freeze* in the plan). Its first full pass (run ``pass-1``, see *First full pass*
in runs) reached global routing with timing met at global-route parasitics and
no overflow, and was stopped in detailed routing, whose first iteration took an
hour and left 29,205 violations, most of them on M2 and M3. There is therefore no
routed database, GDS or full `signoff run` yet, and the figures of the routed
block (setup and hold after extraction in both modes at SS, TT and FF, power, IR
drop, DRC, LVS) are open.

Closed: the specification and interface, the Murphi models, the RTL of every
unit, the testbench (11 runs, coverage 99.81% of lines and 99.07% of branches),
mutants, the constraints of both modes, the flow through clock trees and global
routing, the four-state reset simulation, and the sign-off logic checks size,
structure, equiv and crossings on the global route database of pass-1. CI runs
`signoff run --only lock,design,bench,coverage,mutants`, the four-state check and
its bad input, the flow through global placement with its own checks, `signoff
run --early` on the placed database, and the floorplan and scan check.

Open, each in signoff/pending with its figure:

- core_clk's tree misses the 80 ps skew at both corners and the 350 ps insertion
  at SS (109.2 ps and 442.6 ps at SS, 113.4 ps skew at FF). Every other tree
  meets both.
- The model reset bridge's request and phase pair spreads 128.1 ps at SS on the
  global route database (placement parasitics), over the 120 ps that the Gray
  buses are held to. All 22 Gray buses pass at SS and FF there.
- Sign-off's rtl check finds 7,596 of 15,627 register next states different
  from the RTL on the global route database, where 160 registers of the RTL and
  114 of the netlist have no partner by name. equiv (final netlist against
  synthesis) passes, and gatesim passed every run on both netlists of the trial
  database. The cause is not yet analysed.
- The scan shift simulation passes on the trial clock tree database, and has not
  run on a final netlist.
- The instance count at global route, 85,672 (78,215 cells, 7,444 taps and 13
  macros), is 71% over the plan's estimate of about 50,000, with `EB_DEPTH` 10.
  Three mutants survive (see *Courser-SPA design plan*, Verification).

The figures below come from the RTL of commit da615a9 and the flow, testbench and
scripts of the commit that carries this README, except where a run names an
earlier one.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass, peak occupancy 1 to 4 of 10 | bench `skew` |
| Testbench runs | 11 of 11 | 11 pass | CI dry run of 773fb3f |
| Coverage, all runs | 90% of lines and branches | 99.81% of lines, 99.07% of branches | CI dry run of 773fb3f |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | CI dry run of 773fb3f |
| Four-state reset simulation | no control output unknown after reset | 3,129 samples, none unknown | `make four-state` |
| Setup and hold, SS and FF, global route parasitics | 0 ps, hold with 10 ps margin | setup +0.01 ps, hold +10.0 ps | pass-1 global route |
| Setup and hold, both modes, SS, TT and FF, extracted | 0 ps | not run | |
| Starting utilization | 52% | 52.92% | pass-1 floorplan, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6 um2), core 196.02 x 237.60 um, 1.212 | pass-1 floorplan |
| SLVT share | at most 28% | 9.29% of 78,215 cells | pass-1 global route, `make slvt-share` |
| Scan chains | 16, each shifting | 16 of 982 to 983 flops, 11 lockup latches, all shift | trial clock tree database, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk 109.2 and 113.4 ps; others at most 24.2 ps | pass-1 clock trees, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk 442.6 ps at SS and 342.7 ps at FF; others at most 244.1 ps | pass-1 clock trees |
| Gray pointer arrival spread, SS and FF | 120 ps | Gray buses at most 53.5 ps; model reset bridge pair 128.1 ps at SS | pass-1 global route, placement parasitics |
| Gray pointer delay, SS and FF | 700 ps | at most 152.7 ps | pass-1 global route, placement parasitics |
| Global route overflow | none | none, 25.1% of derated tracks | pass-1 |
| Static IR drop | 3% | not run | |
| Placed instances | about 50,000 | 85,672 (78,215 cells, 7,444 taps, 13 macros) | pass-1 global route |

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
