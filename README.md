# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 for sign-off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.
The block is flat and is the only level, so there is no hierarchy to time flat.

![Routed block: routing on M2 to M7 around the receive, replay and model columns](runs/routed.png)

The picture is the routing of run route-3 on M2 to M7 (see *Routed pass* in
runs). The specification is *Courser-SPA design plan*, the ports and registers
are in *Courser-SPA interface*, and the review of the plan is in *Courser-SPA
design review*, all in doc.

## Status

The block is not signed off. The RTL is frozen at commit da615a9 (see *RTL
freeze* in the plan). Its first full pass reached GDS as run ``route-3``, the
global route database of run ``pass-1`` routed again with the layer adjustments
of flow/grt_pre.tcl, and the whole `signoff run` in both modes at SS, TT and FF
gave SIGNOFF FAIL: 22 checks pass, 7 fail, 5 do not apply (see *Routed pass* in
runs). route-3 was resumed by hand and is not a clean `make signoff`. A clean
run of the current flow (``pass-2``) has reached global routing with no
overflow, and its detailed routing has not run to the end.

Closed, from route-3 unless said: the specification and interface, the Murphi
models, the RTL of every unit, and the sign-off checks lock, size, placement,
structure, grid, design, crossings, equiv, bench (25 items), coverage (99.81% of
lines, 99.07% of branches), mutants, corners, lvs, macros, gatesim (22 runs on
the final netlist), routing, exceptions, constrained, clocks, sdc, drc and goals.
Of the project's own checks, the four-state reset simulation, the scan shift
through all 16 chains of the final netlist, the Gray pointer report on
extracted parasitics (44 buses at SS and FF), the SLVT share, the outline and
the bump-site feed points pass. CI runs `signoff run --only
lock,design,bench,coverage,mutants`, the four-state check and its bad input, the
flow through global placement with its own checks, `signoff run --early` on the
placed database, and the floorplan and scan check.

Open, each in signoff/pending with its figure and cause:

- Setup misses by 313.6 ps at SS and 41.9 ps at TT in the tag tracker, and hold
  by 45.7 ps at FF and 21.1 ps at TT in func mode. The routed block has not yet
  been through the ECO stage (`make eco`, flow/eco.tcl), whose repair on
  route-3's database brought setup to -89.5 ps at the flow's own extraction
  before its routing.
- Shift mode timed functional paths between the twelve trees that one scan
  clock drives (hold -271.6 ps, output hold -117.0 ps, output setup -503.6 ps
  through the reset bypass, removal -52.4 ps). It now times the scan paths only
  (see *Scan* in the plan), and on route-3's database only SI pins miss hold:
  -4.9 ps at SS and -33.9 ps at FF (`signoff run --only slack`).
- Slew over 320 ps on 185 pins and capacitance on 2, and 7 scan_in ports
  without a buffer.
- 112 nets of the lane clock trees have no parasitics, because their names
  carry the port bit (rx_clk[0]_regs), so power and IR drop could not run. The
  ECO stage renames them.
- rtl: 7,596 of 15,627 register next states differ, because stock synthesis
  folded three arrays into wider words and merged equal registers. Synthesis now
  keeps the RTL's names (flow/synth.tcl), and rtl passes on its synthesized
  database; no layout of it has been routed yet.
- core_clk's tree: skew 154.9 ps at SS and 147.9 ps at FF, insertion 477.3 ps
  at SS in route-3. The trunk of flow/cts_pre.tcl gave 78.5 ps and 351.7 ps at
  SS at pass-2's clock tree stage (placement parasitics).
- record: no run with `--record` yet.
- The instance count, 85,672 at global route (78,215 cells, 7,444 taps and 13
  macros), is 71% over the plan's estimate of about 50,000. Three mutants
  survive (see *Courser-SPA design plan*, Verification).

The figures below come from the RTL of commit da615a9. route-3 ran the flow of
commit 0953fbb with stock synthesis; the flow, constraints and scripts of the
commit that carries this README differ from it in synthesis (register names),
the core_clk trunk, detailed routing threads and the ECO stage.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | route-3 sign-off, bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass, peak occupancy 1 to 4 of 10 | bench `skew` |
| Testbench runs | every item | 25 of 25 items | route-3 sign-off |
| Coverage, all runs | 90% of lines and branches | 99.81% of lines, 99.07% of branches | route-3 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | CI dry run of 773fb3f |
| Gate-level simulation of every bench run | pass | 22 of 22 | route-3 sign-off |
| Four-state reset simulation | no control output unknown after reset | none unknown | route-3, `make four-state` |
| Setup, func, SS / TT / FF, extracted | 0 ps | -313.6 / -41.9 / +100.5 ps | route-3 sign-off |
| Hold, func, SS / TT / FF, extracted | 0 ps | +4.7 / -21.1 / -45.7 ps | route-3 sign-off |
| Setup, shift, SS / TT / FF | 0 ps | +3,845.7 / +4,071.4 / +4,168.8 ps; output setup -503.6 / -446.2 / -416.6 ps | route-3 sign-off |
| Hold, shift, SS / TT / FF | 0 ps | -271.6 / -246.2 / -246.7 ps; with the current shift SDC -4.9 / -4.9 / -33.9 ps | route-3 sign-off; `--only slack` on route-3 |
| Slew and capacitance | 320 ps, 23.04 fF | 185 pins over 320 ps (474.4 ps worst), 2 pins over 23.04 fF | route-3 sign-off, SS |
| DRC, LVS (metal and vias to the cells' pins) | clean | clean | route-3 sign-off |
| Detailed route violations | none | none after 7 iterations | route-3 |
| Starting utilization | 52% | 52.92% | pass-1 floorplan, `make outline-check` |
| Outline, height over width | 1.0 to 1.3, long side west | die 198.18 x 239.76 um (47,515.6 um2), core 196.02 x 237.60 um, 1.212 | pass-1 floorplan |
| SLVT share | at most 28% | 9.29% of 78,215 cells | route-3, `make slvt-share` |
| Scan chains | 16, each shifting | 16 of 982 or 983 flops, 11 lockup latches, all shift | route-3 final netlist, `make scan-shift` |
| Clock skew, every tree, SS and FF | 80 ps | core_clk 154.9 and 147.9 ps; others at most 21.3 ps | route-3, extracted, `make clock-report` |
| Clock insertion, every tree, SS and FF | 350 ps | core_clk 477.3 ps at SS and 374.3 ps at FF; others at most 219.5 ps | route-3, extracted |
| Gray pointer arrival spread, SS and FF | 120 ps | every bus and bridge pair passes | route-3, extracted, `make gray-report` |
| Gray pointer delay, SS and FF | 700 ps | every bus passes | route-3, extracted |
| Global route overflow | none | none, 28.79% of derated tracks | route-3 |
| Static IR drop | 3% | not run (sign-off could not read the parasitics) | route-3 |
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
