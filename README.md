# Courser-SPA

Courser-SPA is one link port of an emulator interface chip, implemented flat in
ASAP7 and signed off at SS (0.63 V, 100 C). Eight 32-bit lanes, each on its own
recovered clock, pass through elastic buffers and deskew into one 1.125 GHz core
clock. The block terminates the link (CRC-32, ACK and NAK, replay), buffers four
virtual lanes, tracks 256 tags, and talks to the slow emulated endpoint over
128-bit valid and ready streams. Responses go back out on eight transmit lanes.

![Placed block: receive and replay buffers in the middle, payload column, model column at the east edge](runs/placed.png)

The picture is the placed database of run trial-2 (see *Trial placement* in
runs). The specification is *Courser-SPA design plan*, the ports and registers
are in *Courser-SPA interface*, and the review of the plan is in *Courser-SPA
design review*, all in doc.

## Targets and results

The figures come from the RTL of commit 24edc66 and the testbench and flow of the
commit that carries this README. The block is not signed off: it has been
placed, and clock trees, routing, extraction and the full `signoff run` have not
been run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Model stream throughput | 1000 beats per 1000 `model_clk` cycles | 1000 | bench `workload` |
| Lane skew 0 to 3 words at up to 300 ppm, no flit lost or duplicated | pass | pass, peak occupancy 1 to 4 of 10 | bench `skew` |
| Testbench runs | 11 of 11 | 11 pass | `make bench` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `make function` |
| core_clk setup at SS, placed, ideal clocks | within 5% of 889 ps (-44 ps) | -7.8 ps WNS, -12.2 ps TNS | ci-dry, after placement repair |
| rx_clk, tx_clk, model_clk, ring_clk setup, placed | within 5% | no failing endpoint, and at least +290 ps at global placement | trial-2, ci-dry |
| Setup and hold, both modes, SS and FF, extracted | 0 ps | not run | |
| Starting utilization | 52% | 52.9% | trial-2 floorplan |
| Outline, height over width | 1.0 to 1.3, long side west | 196.0 x 237.6 um core, 1.21 | trial-2 |
| SLVT share | at most 28% | 6.8% at global placement | trial-2 |
| Scan chains | 16 | 16 of 982 to 983 flops | trial-2 |
| Clock skew and insertion, every tree | 80 ps, 350 ps | not run | |
| Gray pointer arrival spread and delay | 120 ps, 700 ps | not run | |
| Static IR drop | 3% | not run | |
| Placed instances | about 50,000 | 76,901 (69,444 cells, 7,444 taps, 13 macros) | ci-dry |

## Status

Closed: the specification and interface, the Murphi models of the link
protocol and the transmit pipeline, the RTL of every unit, the testbench with all
eleven runs passing, mutants, the constraints of both modes, and the
flow through placement on the designed floorplan with placed timing within 5% of
the period on every clock. CI runs `signoff run --only lock,design,bench,mutants`,
the flow through global placement with its own checks, `signoff run --early` on
the placed database, and the floorplan and scan check. On a clean clone it took
46 minutes (run ci-full), 20 of them in global placement.

Open, each listed in signoff/pending where it is one of the project's own
checks: clock trees, routing, GDS and the full sign-off run in both modes, the
Gray pointer report, clock skew and insertion, IR drop, the four-state reset
simulation and the scan shift simulation. The
placed instance count is about 39% over the plan's estimate (see *Trial
placement*), with `EB_DEPTH` 10. RTL freeze has not been declared. The worst placed path is the tag tracker's
free-list head (-7.8 ps), which is the first RTL change to make before the clock
tree. Three mutants survive (see *Courser-SPA design plan*, Verification).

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
| `make function` | The same with mutants |
| `make place` | Synthesis, scan, floorplan, power grid and placement in build/orfs |
| `make early` | The flow through global placement with its checks, then `signoff run --early` |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make check-floorplan-bad` | The same check on a database with one macro moved and turned, which must fail |
| `make model` | Murphi models of the link protocol and the transmit pipeline |
| `make signoff` | The flow and the full `signoff run` |

`build/` holds every generated file and is not committed.
