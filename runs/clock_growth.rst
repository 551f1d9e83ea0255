Where routing adds core_clk skew
================================

The core_clk tree of commit 8b0dd78 measures 45.3 ps of skew and 330.4 ps of
insertion at SS at the clock tree stage, with placement parasitics, and about
90 ps and 362 ps on the routed, extracted block (runs full-4 and r1). This
record reads where the difference comes from, on run ``r1``'s base flow (commit
f618efd) before its ECO stage: its clock tree database (4_cts.odb, placement
estimate, clock wires at M5's resistance and capacitance) against its routed
database (base 6_final.odb with its SPEF).

Commands, with the scripts of commit 5e754d3::

    make clock-growth GROWTH_BEFORE=<r1>/base/4_cts.odb GROWTH_AFTER=<r1>/base/6_final.odb GROWTH_CORNER=SS
    make clock-growth ... GROWTH_CORNER=FF

Each sink's late arrival comes from scripts/clock_report.tcl (one corner a
session, the func constraints), written out with ``ARRIVALS`` set; the
grouping by branch below was read off those files by the driver of each sink's
net.

By branch
---------

The tree has three branches below the port (see *core_clk tree, second
design*): the root tree, built by the tree builder from core_clk_root; the
west band tree, behind the hand-placed trunk (core_clk_trunk_0, _1 and
_west); and the transmit FIFO entries, behind the same trunk's core_clk_trunk_gates
and the entries' clock gates.

.. list-table:: core_clk arrivals in ps, run r1, base flow, 11,786 sinks
   :header-rows: 1

   * - Branch
     - Sinks
     - Tree stage, SS
     - Routed, SS
     - Mean change, SS
     - Mean change, FF
   * - Root tree
     - 4,661
     - 285.1 to 308.3
     - 271.8 to 300.1
     - -11.8
     - -8.2
   * - West band (with the receive buffer SRAMs)
     - 3,029
     - 298.2 to 330.4
     - 315.1 to 362.4
     - +19.6
     - +18.6
   * - Transmit FIFO entries
     - 4,096
     - 290.3 to 318.6
     - 310.3 to 351.2
     - +26.9
     - +25.5

Skew went from 45.3 to 90.6 ps at SS and from 39.1 to 80.0 ps at FF; insertion
from 330.4 to 362.4 ps at SS (latest sink u_vl_buffer.g_lane[1].u_ram.u_macro/clk
at both) and from 242.7 to 273.9 ps at FF. Routing did not spread the sinks
within a branch much; it moved the branches apart: the root tree came out
earlier than its estimate, the two branches behind the trunk later.

Along the trunk
---------------

.. list-table:: Arrival at the trunk's pins in ps, SS
   :header-rows: 1

   * - Pin
     - Tree stage
     - Routed
   * - core_clk_trunk_0/Y
     - 40.0
     - 38.4
   * - core_clk_trunk_1/A
     - 65.9
     - 76.1
   * - core_clk_trunk_1/Y
     - 101.8
     - 115.2
   * - core_clk_trunk_west/A
     - 118.5
     - 135.8
   * - core_clk_trunk_west/Y
     - 148.8
     - 167.9
   * - core_clk_trunk_gates/A
     - 121.0
     - 139.5
   * - core_clk_trunk_gates/Y
     - 157.0
     - 177.3

The wire from core_clk_trunk_0 to core_clk_trunk_1 takes 25.9 ps estimated and
37.7 ps routed (26.1 and 37.9 ps at FF), the wires from core_clk_trunk_1 to the
west and gates buffers 4 to 5 ps more than estimated, and the buffers 2 to 3 ps
more each, from their larger loads. By the trunk's end both branches are 19 to
20 ps later than estimated; their own trees add the rest of the growth. In the
SPEF the net core_clk_trunk_0_out has 3,001 ohm of resistance in all, about
24 ohm per um over its span, against M5's 19.3 ohm per um in the estimate. The
layers the router gave the trunk were not read.

The global route's estimate
---------------------------

flow/trial/grt_clock_estimate.tcl routes r1's 5_1_grt.odb globally again and
times core_clk on ``estimate_parasitics -global_routing``, in one flow session
with both corners loaded (run ``grt-estimate-1``, 4 min). It read at the slow
corner (WC)::

    grt estimate  WC  core_clk_trunk_1/A         64.2 ps
    grt estimate  WC  core_clk_trunk_west/Y     142.2 ps
    grt estimate  WC  core_clk_trunk_gates/Y    151.3 ps
    grt estimate  WC  core_clk 11784 register clock pins, earliest 287.9, latest 338.4, skew 50.5 ps

That is about the placement estimate's tree (45.3 ps, 330.4 ps), and the trunk
reads faster still (64.2 ps at core_clk_trunk_1/A against 65.9 placed and 76.1
routed). The global route's estimate therefore does not show what detailed
routing does to this tree, and a change to the trunk cannot be judged at global
route: it needs a detailed route and extraction.

What follows
------------

The tree stage balances the branches on an estimate that is optimistic for the
trunk's long wires and pessimistic for the root tree's short ones, so after
routing the branches behind the trunk are about 30 to 40 ps later than the root
tree. No fix was routed in this session. The ones this points to, none of them
tried yet:

- keep the trunk's nets on M6 and M7 (11.9 and 12.5 ohm per um in the
  platform's figures) with a wide non-default rule, so that the routed trunk is
  no slower than its estimate;
- estimate the trunk's nets at the resistance that the router gives them when
  the tree stage balances the leaves;
- failing both, start the root tree later by the routed difference at the tree
  stage, which costs insertion, of which 350 ps allows little.

Clock nets on M6 and M7
-----------------------

The SPEF and the routed wires of r1 show where the trunk's first wire lost its
time. core_clk_trunk_0_out runs 59 um west on M4 along the south edge of the
die, 77 um north on M5 and 14 um back east on M4: 152 um of wire for 124 um of
span, about 3,000 ohm at M4's and M5's 20 ohm/um. The estimate took the
straight path. Commit 6f2e820 therefore routes every clock net that drives
other clock buffers or gates on M6 and M7 (``set_routing_layers -clock``, 11.9
and 12.5 ohm/um), which the router keeps in the database for the ECO, and
gives the trunk's two long nets twice the width and spacing on M4 to M7 (rule
``core_clk_trunk``). Leaf nets stay on M2 to M7.

Run ``clock-layers-2`` (flow/trial/clock_layers.tcl) routed r1's clock tree
database globally with these settings, with the flow's pin access and 30
congestion iterations. The guides of the trunk, root and branch nets lay on
M6 and M7 with the pin stacks below, and the leaf nets on M1 to M4. The
global route had no overflow but took 12 min 42 s against r1's 1 min 55 s, and
it dropped the rule from seven congested root nets (GRT-0273). Its estimate,
against the same estimate without the settings (run grt-estimate-1), at SS:

.. list-table:: core_clk on the global route's estimate in ps, SS
   :header-rows: 1

   * - Pin or figure
     - grt-estimate-1
     - clock-layers-2
   * - core_clk_trunk_1/A
     - 64.2
     - 51.2
   * - core_clk_trunk_west/Y
     - 142.2
     - 115.9
   * - core_clk_trunk_gates/Y
     - 151.3
     - 121.8
   * - Earliest register
     - 287.9
     - 258.5
   * - Latest register
     - 338.4
     - 300.2
   * - Skew
     - 50.5
     - 41.7

Since this estimate missed r1's routed tree, the settings are judged on the
routed block of the release run that follows.

Routed with clock nets on M6 and M7
-----------------------------------

Run ``route-trunk-rule-1`` (flow/trial/route_trunk_rule.tcl, 12 threads) took
run r3's global route database, which has the clock layer range of commit
6f2e820, set the trunk rule's M4 and M5 widths back to the default as commit
671d8a6 does, and routed it in detail: 24,354, 2,635, 1,626, 69, 12, 10, 10
and 0 violations, about 50 min, then extraction with OpenRCX as the flow's
final report does. ``make clock-report`` and the same report with the trunk
pins and arrivals written out read, on that database with its SPEF:

.. list-table:: core_clk after detailed route and extraction in ps
   :header-rows: 1

   * - Figure
     - r1, SS
     - route-trunk-rule-1, SS
     - r1, FF
     - route-trunk-rule-1, FF
   * - Skew (limit 80)
     - 90.6
     - 57.6
     - 79.9
     - 48.1
   * - Insertion (limit 350)
     - 362.2
     - 311.4
     - 273.8
     - 227.3
   * - core_clk_trunk_1/A
     - 76.1
     - 54.2
     -
     -
   * - core_clk_trunk_west/Y
     - 167.9
     - 126.7
     -
     -
   * - core_clk_trunk_gates/Y
     - 177.3
     - 133.8
     -
     -
   * - Root tree sinks
     - 271.8 to 300.1
     - 253.8 to 283.3
     -
     -
   * - West band sinks
     - 315.1 to 362.4
     - 270.1 to 311.4
     -
     -
   * - Transmit FIFO entries
     - 310.3 to 351.2
     - 264.0 to 305.1
     -
     -

The trunk's first wire now takes 15.5 ps (25.9 estimated and 37.7 routed in
r1), and the branches behind the trunk come 40 to 50 ps earlier than in r1,
the root tree about 18 ps earlier. All twelve trees pass both limits at SS and
FF (24 items each); the latest sink is still the receive buffer
u_vl_buffer.g_lane[1].u_ram at SS. This is a base route without the ECO,
antenna repair and fill, and not a sign-off run. Its flow timing
(``make flow-timing``) before any ECO read setup -42.4 ps at SS and hold -6.3 ps
at FF in func mode and -4.3 ps at FF in shift mode, against r1's -40.5 and
-18.0 ps in func mode before its ECO. The release run of commit 671d8a6, which
would apply the ECO and sign off, has not been made.
