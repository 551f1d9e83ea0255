Hold buffers of run full-2
==========================

Run full-2 repaired hold at the clock tree stage and again after global routing,
with a margin of 18 ps (``HOLD_SLACK_MARGIN``) at the WC and BC corners together,
on its flow constraints and estimated parasitics. Its flow logs read:

.. code-block:: text

   4_1_cts.log  [INFO RSZ-0046] Found 8793 endpoints with hold violations.
   4_1_cts.log  [INFO RSZ-0032] Inserted 8956 hold buffers.
   5_1_grt.log  [INFO RSZ-0059] Removed 2 buffers.
   5_1_grt.log  [INFO RSZ-0046] Found 592 endpoints with hold violations.
   5_1_grt.log  [INFO RSZ-0032] Inserted 581 hold buffers.

The final database holds 9,535 cells named ``hold*``, 579 more than after the
clock tree stage (see *Planned size
against run full-2*), covering 955.9 um2. The tables below are
scripts/hold_buffers.tcl (``make -j2 hold-buffers``) on full-2's 6_final.odb
with its SPEF.

Method
------

Each hold buffer is followed forward through buffers and logic to the
endpoints it reaches (register, latch, clock gate and macro input pins, output
ports). An endpoint is a scan shift hop (SI pin, lockup latch, ``scan_out``), a
crossing (D pin of a synchronizer first stage, ``*sync*.meta``), reset (D pin of
a reset synchronizer stage, asynchronous set or reset pin), a macro input,
functional (any other D pin, clock gate enable) or other.

The block is then timed in four OpenROAD sessions, SS and FF each in func mode
(the func constraints) and in shift mode (the shift constraints), with the
extracted SPEF and the Liberty of that corner alone, as the clock report does.
For every endpoint the four worst hold paths through hold buffers are kept. The
estimate for a path is its hold slack less the delay of the hold buffers on it,
from each buffer's input arrival to its output arrival. A buffer's estimate at
a corner is the lowest over the paths through it in either mode, and it takes
the class of the endpoint of its worst path. A buffer is counted as needed at a
corner when its estimate there is below 0 ps.

Results
-------

Buffers by class and by the corner at which the estimate fails without them:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Fail at SS and FF
     - Fail at FF only
     - Pass both, under 18 ps at one
     - Pass both by 18 ps or more
     - Not on a kept path
   * - Scan shift hop
     - 7,294
     - 730.8
     - 2
     - 221
     - 6,909
     - 162
     - 0
   * - Functional
     - 1,298
     - 130.2
     - 1,074
     - 20
     - 183
     - 11
     - 10
   * - Reset
     - 11
     - 1.1
     - 0
     - 0
     - 11
     - 0
     - 0
   * - Macro input
     - 932
     - 93.7
     - 322
     - 441
     - 133
     - 15
     - 21
   * - Crossing, other
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - **Total**
     - **9,535**
     - **955.9**
     - **1,398**
     - **682**
     - **7,236**
     - **188**
     - **31**

No buffer fails at SS only. By corner:

.. list-table::
   :header-rows: 1

   * - Corner that needed the buffer
     - Buffers
     - Area (um2)
   * - SS and FF
     - 1,398
     - 142.0
   * - FF only
     - 682
     - 68.8
   * - Neither, under 18 ps at one corner
     - 7,236
     - 724.2
   * - Neither, 18 ps or more at both
     - 188
     - 17.7
   * - Not on a kept path
     - 31
     - 3.2

Endpoints behind hold buffers, with the worst hold slack and the worst estimate
in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - SS slack
     - SS estimate
     - FF slack
     - FF estimate
   * - Scan shift hop
     - 7,478
     - 57.6
     - -9.8
     - 16.0
     - -26.5
   * - Functional
     - 2,020
     - 42.2
     - -80.2
     - 9.4
     - -40.9
   * - Reset
     - 11
     - 106.4
     - 35.6
     - 46.9
     - 11.7
   * - Macro input
     - 1,645
     - 77.8
     - -83.4
     - 5.4
     - -69.4

By the estimate, 2,080 buffers (210.8 um2) hold endpoints that would fail
without them, most of them at both corners. Those are functional D pins and
macro inputs. Another 7,236 buffers, 6,909 of them on scan shift hops, keep paths that
would pass at both corners without them but below the 18 ps margin at one of
them, so the margin, not a failing path, put three quarters of the hold buffers
in. No hold buffer reaches a synchronizer first stage, and 414 buffers reach
endpoints of more than one class. The unit that each buffer serves is in
*Planned size against run full-2*, with the transmit FIFO (3,080) and the lane
buffers (2,001) the largest.

What the estimate leaves out
----------------------------

The estimate subtracts the buffers' cell delays from the path as it stands. It
does not recompute the driver's delay and output slew with the buffers' wire and
pin load moved onto it, the wire delay of the merged net, the endpoint's hold
requirement under a different data slew, or the sizing and other repair done
with the buffers in place. It judges a chain as a whole, so it says whether a
chain was needed, not how many of its buffers. Only the four worst paths
through hold buffers to each endpoint are kept, so a buffer off those paths
(31) has no estimate. The TT corner was not timed, and the flow's own view (its
constraints, which time scan hops on the functional clocks, and its estimated
parasitics) was not repeated. No database with buffers removed was timed.

In the shift sessions 3,410 of the 11,154 endpoints had a hold path through
hold buffers, all of them scan shift hops. Shift mode leaves out the D pins,
macro inputs and synchronizer stages, but also 4,068 SI pins. These are all in the transmit FIFO
entries (3,001) and the lane buffer entries (1,067), behind clock gates. In the one hop examined
(``u_tx_fifo.g_entry[4].word[190]`` at FF) both flops' clock pins carry
scan_clk, yet OpenSTA reports no path from the launching flop and an infinite
hold slack at the SI pin. These endpoints' figures come from func mode alone.
Shift mode holds ``scan_en``, and with it every clock gate's SE input, at 1 by
case analysis, and OpenSTA passes no rising edge through an ICG cell whose ENA
or SE input is held at 1; the sign-off command's help (*closing*, ASAP7) notes
the same and says that sign-off times those registers. Which of its shift
mode paths reach these pins was not looked at.

Scan hops by clock leaf
-----------------------

``make scan-hops`` (scripts/scan_hop_leaves.tcl) follows each scan flop's SI
back through buffers to the flop that drives it and asks whether the two share
a clock leaf net. On the global route databases of full-2 (old tree, 18 ps
margin) and grt-5 (the tree of commit 8b0dd78, 8 ps margin; the same database,
by checksum, as full-3's global route):

.. code-block:: text

   full-2  scan flops 15745, flop to flop hops 15718, from a port, lockup latch or logic 27
           same clock leaf net:      10419 hops, 4086 with buffers, 4091 buffers
           different clock leaf net: 5299 hops, 3420 with buffers, 3484 buffers
   grt-5   scan flops 15745, flop to flop hops 15718, from a port, lockup latch or logic 27
           same clock leaf net:      10419 hops, 7 with buffers, 8 buffers
           different clock leaf net: 5299 hops, 688 with buffers, 747 buffers

At the 18 ps margin two in five hops within one leaf net took a buffer: the
margin, not skew, put them in. At 8 ps almost none do, and the 755 buffers left
on scan hops (a third of grt-5's 2,255 hold buffers) sit on hops between leaf
nets. Reordering the chains by clock leaf after the tree would remove most of
those 5,299 hops between leaves; with scan hops no longer most of the hold
buffers it was not tried.


Release run r1
--------------

``make -j2 hold-buffers`` on run r1's final database (the eco variant), with
the same method, counted 2,299 hold buffers (225.2 um2): 1,939 at the clock
tree stage and 316 at global routing, both at the 8 ps margin, and 44 from
the post-route repair on the extracted block. Before and after: 9,535 in
full-2, 2,299 in r1. The script's own lines:

.. code-block:: text

   class                                             buffers   area um2   both     FF     SS margin  clear untimed
   Scan shift hop (SI pin, lockup latch, scan_out)       650       61.3      6    176      0    410     57      1
   Functional (D pin, clock gate enable)                 882       87.2    468    383      3     24      4      0
   Macro input (SRAM, register file)                     767       76.6    288    391      0     56     13     19
   total                                                2299      225.2    762    950      3    490     74     20

   corner that needed the buffer                     buffers   area um2
   Would fail at SS and FF                               762       76.7
   Would fail at FF only                                 950       93.8
   Would fail at SS only                                   3        0.3
   Passes both, under 8 ps at one                        490       45.7
   Passes both by 8 ps or more                            74        6.7
   On none of the paths kept                              20        2.0

By this estimate 1,715 of the 2,299 buffers hold an endpoint that would fail
at FF or SS without them, 490 hold one that would pass at both corners but
with less than the 8 ps margin, and 74 hold endpoints that would pass by 8 ps
or more. Scan hops are 650 of them by this class rule. ``make scan-hops`` on
the same database read::

   r1      scan flops 15745, flop to flop hops 15718, from a port, lockup latch or logic 27
           same clock leaf net:      10419 hops, 7 with buffers, 8 buffers
           different clock leaf net: 5299 hops, 691 with buffers, 754 buffers

so nearly all scan hop buffers sit between leaf nets, as in grt-5. Reordering
the chains by clock leaf was not tried. The output lists no crossing or reset class for r1.
