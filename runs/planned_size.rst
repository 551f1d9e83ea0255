Planned size against run full-2
===============================

The plan expected the placed block to hold about 50,000 instances. Run full-2
synthesized 68,755 standard cells and placed 81,232, both counted without the
13 macros, the tap cells and the fill, as the sign-off command counts them. The
tables below are scripts/cell_breakdown.tcl (``make cell-breakdown``) on full-2's
synthesized database (1_synth.odb) and final database (6_final.odb). The same
script on the placed, clock tree and global route databases gives the stage
totals.

Cells are classed by master and by the names that the flow gives its cells.
A buffer or inverter whose input is on a clock net counts as clock tree,
whatever its name. Synthesis names only the registers, clock gates and macros
after their units and numbers its gates, so 52,886 of the synthesized
instances carry no unit in their names. Each of those takes the unit
that most of its nearest named loads belong to (its nearest named drivers
when it has no such loads), walking the signal nets. The unit figures for
gates and buffers are therefore an attribution, not a count of names.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesized
     - Final
     - Final area (um2)
   * - Flip-flops, scan
     - 0
     - 15,745
     - 5,739.1
   * - Flip-flops, plain
     - 15,769
     - 24
     - 9.1
   * - Latches (scan lockup)
     - 0
     - 11
     - 2.5
   * - Clock gates
     - 100
     - 100
     - 26.2
   * - Logic gates
     - 46,777
     - 46,777
     - 4,699.1
   * - Buffers from synthesis
     - 6,107
     - 0
     - 0
   * - Tie cells
     - 2
     - 36
     - 1.6
   * - Macro wrapper logic (tie cells)
     - 0
     - 310
     - 13.6
   * - Clock tree buffers and inverters
     - 0
     - 1,377
     - 602.0
   * - Clock tree dummy loads (clkload)
     - 0
     - 904
     - 89.5
   * - Repair buffers, global placement (place)
     - 0
     - 4,626
     - 427.7
   * - Repair buffers and clones, later stages (wire, rebuffer, load_slew,
       clone, max_cap, split)
     - 0
     - 384
     - 60.6
   * - Hold buffers (hold)
     - 0
     - 9,535
     - 955.9
   * - Port buffers (input, output, scan_in, test_mode)
     - 0
     - 1,403
     - 102.9
   * - **Standard cells, taps and macros excluded**
     - **68,755**
     - **81,232**
     - **12,729.6**
   * - Macros
     - 13
     - 13
     - 13,480.9
   * - Tap cells
     - 0
     - 7,444
     - 217.1
   * - Fillers and decaps (not counted)
     - 0
     - 47,733 and 74,975
     - 995.8 and 16,665.2

The synthesized standard cells cover 9,758.9 um2. The stage totals of
standard cells, taps and macros excluded, are 68,755 after synthesis, 69,219
after placement, 80,489 after the clock tree stage and 81,232 after global
route, which detailed routing and fill leave unchanged.

By unit
-------

Lanes count all eight copies. Clock trees, port buffers and taps are not given
to units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Final
     - Of which repair buffers
     - Of which hold buffers
     - Final area (um2)
   * - ``u_tag_tracker``
     - 33,444
     - 33,065
     - 2,325
     - 1,146
     - 7,571.2
   * - ``g_lane[n].u_lane_rx`` (8)
     - 6,935
     - 8,722
     - 189
     - 2,001
     - 1,810.2
   * - ``u_deskew``
     - 5,248
     - 5,147
     - 122
     - 224
     - 786.6
   * - ``u_tx_fifo``
     - 4,693
     - 8,014
     - 271
     - 3,080
     - 1,900.2
   * - ``u_link_rx``
     - 4,428
     - 5,029
     - 84
     - 684
     - 834.8
   * - ``u_tx_lanes``
     - 4,408
     - 4,315
     - 198
     - 212
     - 650.3
   * - ``u_link_tx``
     - 4,370
     - 4,947
     - 440
     - 454
     - 3,616.9
   * - ``u_trace_pipe``
     - 1,088
     - 2,603
     - 583
     - 932
     - 376.9
   * - ``u_model_bridge``
     - 1,030
     - 1,733
     - 193
     - 368
     - 1,145.5
   * - ``u_link_regs``
     - 864
     - 836
     - 20
     - 36
     - 120.9
   * - ``u_vl_buffer``
     - 857
     - 1,682
     - 559
     - 298
     - 6,400.8
   * - ``u_ring_node``
     - 693
     - 731
     - 16
     - 76
     - 101.6
   * - ``u_rsp_sched``
     - 674
     - 654
     - 10
     - 13
     - 87.9
   * - Reset synchronizers (12)
     - 36
     - 83
     - 0
     - 11
     - 12.3
   * - Clock trees, port buffers
     - 0
     - 3,684
     - 0
     - 0
     - 794.4
   * - Tap cells
     - 0
     - 7,444
     - 0
     - 0
     - 217.1
   * - **Total, macros and taps included**
     - **68,768**
     - **88,689**
     - **5,010**
     - **9,535**
     - **26,427.5**

The script breaks the tag tracker down further by register group in the same
way. Five groups hold 23,442 of its 33,444 synthesized instances: the 2,048
flops of the 256-entry ``link_mem`` list with 5,610 gates (7,658), and the
logic ahead of ``free_head`` (4,239), ``issue_head`` (4,009), ``fetched_tag``
(4,006) and ``head_ready`` (3,530). The first three read ``link_mem`` through
``link_read`` and ``head_ready`` reads the 256 ``done`` flags, each a 256-way
selection.

Where the difference comes from
-------------------------------

The estimate of about 50,000 was already short at synthesis, by 18,755 cells.
The tag tracker is 33,444 of the 68,768 synthesized instances, of which 23,442
are its linked tag list and the selections that read it, and the registers
alone are 15,769 flip-flops. Every other unit is 6,935 instances or fewer (the
eight lanes together).

The flow adds 12,477 standard cells between synthesis and the final database.
Global placement removes the 6,107 buffers from synthesis and puts back 4,626
repair buffers of its own, 1,481 fewer. The rest is added:

.. list-table::
   :header-rows: 1

   * - Added by the flow
     - Cells
   * - Hold buffers
     - 9,535
   * - Clock tree buffers, inverters and dummy loads
     - 2,281
   * - Port buffers
     - 1,403
   * - Repair buffers and clones after placement
     - 384
   * - Tie cells (344) and lockup latches (11)
     - 355
   * - Synthesis buffers removed, placement repair buffers added
     - -1,481
   * - **Total**
     - **12,477**

Hold buffers are the largest share, 11.7% of the final count, and they come from
the clock tree stage (80,489 against 69,219 after placement, with the trees).
Without them the block would hold 71,697 cells. Their causes are in *Hold
buffers of run full-2*.

The planned size is therefore about 69,000 synthesized cells and about 81,000
placed cells at the 18 ps hold margin of run full-2.

Release run r1
--------------

``make cell-breakdown`` on run r1's final database (the eco variant, after
the post-route repair) gave 81,741 placed instances and 74,284 standard cells
without taps, macros and fill. The synthesized netlist is the same as full-2's
(68,755 cells).

.. list-table:: Final database by class, run r1
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Flip-flops, scan / plain
     - 15,745 / 24
     - 5,739.1 / 9.1
   * - Latches (scan lockup)
     - 11
     - 2.5
   * - Clock gates
     - 100
     - 32.1
   * - Logic gates
     - 46,777
     - 4,697.8
   * - Tie cells
     - 36
     - 1.6
   * - Macro wrapper logic
     - 310
     - 13.6
   * - Clock tree buffers and inverters
     - 1,675
     - 632.4
   * - Clock tree dummy loads
     - 904
     - 89.7
   * - Repair buffers, global placement
     - 4,626
     - 425.7
   * - Repair buffers and clones, later stages
     - 374
     - 61.3
   * - Hold buffers
     - 2,299
     - 225.2
   * - Port buffers
     - 1,403
     - 102.9
   * - **Standard cells, taps and macros excluded**
     - **74,284**
     - **12,032.8**
   * - Tap cells (not counted above)
     - 7,444
     - 217.1
   * - Macros (not counted above)
     - 13
     - 13,480.9

Against full-2 the block lost 7,236 hold buffers (2,299 against 9,535), the
hold margin before routing having gone from 18 to 8 ps with repair after
routing on the extracted block (*Hold buffers of run full-2*, its section on
the release run r1). The planned size is about 69,000
synthesized and 74,000 placed standard cells.

Not covered
-----------

The unit attribution is a rule of nearest named neighbours, checked only in
that every instance is attributed and the unit totals equal the class totals.
The unit table of r1 (make cell-breakdown's output) is not copied here.
