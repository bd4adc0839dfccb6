Bistre-MCC implementation plan
==============================

Bistre-MCC is the motion-compensated compounding engine of a cardiac ultrasound receive ASIC. The probe fires diverging waves in triangles of sixteen slots, eight tilts ascending and the same eight descending, and the beamformer delivers each 512-pixel zone as sixteen low-resolution IQ images. We estimate the Doppler phase of every pixel from the pairs of images that share a tilt, turn each image back to the triangle's center by that phase, and sum the sixteen into one pixel for the frame packer.

The block is one level, ``bistre_mcc``, on one clock ``clk`` of 88 MHz (11.36 ns) in IHP SG13G2, implemented flat. It holds ten SRAM macros and about 48,300 standard cells as placed, against the specification's estimate of about 30,000. Revision A is built from RTL to GDS by the flow in ``flow/``. Revision B is the same netlist on a shorter outline, made by a script on revision A's routed database.

The ports, registers and arithmetic are specified in the interface note. This plan covers how the design is built and why its sizes and margins are what they are.

Data flow
---------

Data moves west to east. A zone gets a parity when its first beat is taken, and the parity picks the bank pair and the correlation set that the zone fills. The parity travels with every beat, and the drain takes the completed zone's parity with it, so a zone is drained from its own banks whatever the input does next.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``mcc_input``
     - Registers the west stream at the pins, decodes the tag, checks the slot order and writes one 64-bit word a cycle into ``asc[p]`` (slots 0 to 7) or ``desc[p]`` (slots 8 to 15). It drives ``bf_ready`` by the rules in the interface note, "Flow control".
   * - ``mcc_config``
     - The sixteen slot offsets and the status counters. The offsets are copied into a table for the zone's parity when its last beat is taken. Replies wait in a queue of four for the east stream.
   * - ``mcc_correlator``
     - For each descending beat, reads the same-tilt ascending word, forms ``D * conj(A)`` for both pixels from the top ``CORR_WIDTH`` bits of I and Q, rounds each product to the 24-bit sum format and adds it into the pixel pair's sums by read-modify-write. Each multiplier takes two register stages (partial products of the ascending operand's upper and lower halves, then their sum), and the rounded terms and the new sums one each.
   * - ``mcc_phase``
     - CORDIC vectoring of each pixel's sum, then division by the mean pair lag of eight slots, which gives the phase per slot ``phi``.
   * - ``mcc_drain``
     - For each pixel pair, reads the eight ascending and then the eight descending words of the drained zone, and computes each word's rotation angle ``phi * offset / 2`` from that zone's offset table.
   * - ``mcc_rotator``
     - Two, one per pixel of the pair. CORDIC rotation of a sample by minus its angle, with unit gain, in nine stages: seven of two micro-rotations each and two for the gain correction.
   * - ``mcc_accumulator``
     - Sums the sixteen rotated samples of each pixel, divides by 16 with rounding and saturates to 16 bits.
   * - ``mcc_output``
     - Serializes pixels, one per eight cycles, and replies onto the east stream, pixels first.
   * - ``mcc_bist``
     - Runs the memory self-test on every macro through its own BIST port in BIST mode.

Every kit cell that the RTL names sits behind a wrapper: ``mcc_bank`` and ``mcc_corr_ram`` for the macros, ``mcc_clock_gate`` for sg13g2_slgcp_1, and ``mcc_reset_sync`` for the reset synchronizer.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 35 25 15

   * - Instance
     - Macro
     - Content
     - Orientation
   * - ``u_asc0``, ``u_asc1``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - ascending images, parity 0 and 1
     - R0, MX
   * - ``u_desc0``, ``u_desc1``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - descending images
     - R0, MX
   * - ``u_corr0_0`` to ``u_corr0_2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - correlation set 0, 96 bits a pixel pair
     - MX, R0, MX
   * - ``u_corr1_0`` to ``u_corr1_2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - correlation set 1
     - R0, MX, R0

An image bank holds eight images of 256 words, two pixels a word, at address ``slot * 256 + pair``. A correlation word holds the four 24-bit sums of a pixel pair, split over three macros. Write masks and ``A_DLY``/``B_DLY`` are tied high, and every read data bus goes straight into a register at the macro's pins. The macros have no reset, and no word is read before the current or the previous zone has written it: slot 8 writes its products without reading, so the correlation memory never needs clearing.

Bank schedule
~~~~~~~~~~~~~

A drained word must be read before the zone after next overwrites it, and a single-port bank can take only one access a cycle. Within a pixel pair the drain reads the ascending words first, so with the drain starting ``d`` cycles after zone Z's last beat, its last ascending read falls ``9 - d`` cycles before zone Z+1 ends, and zone Z+2 reaches that bank only after that. The input unit never writes a bank while a completed zone of the same parity still has reads to do in it, so under output backpressure the beamformer stalls instead of overwriting. With back-to-back zones this check never fires, the drain reads every cycle and a zone takes exactly 4,096 cycles.

The correlation memory is busy with read-modify-write until the zone ends, on port B for reads and port A for writes. The correlator therefore hands the final sums of pixel pair 0, formed during the last image, straight to the phase estimator, which then reads the other pairs from the memory once the zone has ended.

Latency and throughput
----------------------

The zone latency runs from the edge at which a zone's last beat is taken to the edge at which its first pixel is offered. The specification's limit is 53 cycles, for the frame packer's line buffer.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - last beat to first drain read, including ``phi`` of pixel pair 0
     - 2 to 8
   * - sixteen reads of pixel pair 0
     - 16
   * - macro access and read register
     - 2
   * - rotator pipeline
     - at most 16
   * - accumulate and output register
     - 2
   * - **first pixel offered**
     - **at most 44**

The phase estimator must finish a pixel pair in at most 14 cycles to stay one pair ahead of the drain. The limit rules out deeper phase or rotation pipelines. The workload run of the testbench measures both figures.

Timing budget
-------------

At the slow corner (1.08 V, 125 C) with 5% OCV and 0.34 ns of setup uncertainty, the period leaves 11.02 ns.

- **SRAM read.** The 2048x64 macro's clock-to-output is 9.0 to 9.3 ns, 9.75 ns with the late derate at the largest load, which leaves about 1.27 ns for wire and setup. No logic sits between ``A_DOUT`` and its register, and each read flop is placed within 100 um of its pin, as a row along the macro's edge.
- **SRAM input hold.** The data pins need 1.05 ns of hold at the slow corner and 0.41 ns at the fast one, the address 0.85 and 0.34 ns. The macro clock pins are clocked about 0.2 ns earlier than the registers that drive them, which also helps the read path. A lead of 0.3 ns put the correlation macros 0.675 ns before the latest register in the fourth routed pass, past the skew window that counts every sink, while the banks' worst read slack there was 0.78 ns and the correlation macros' 3.26 ns, so the lead was cut to 0.2 ns. That leaves about 0.55 ns of hold delay per live macro input at the slow corner, roughly one delay cell for each of about 1,300 inputs.
- **Ports.** Registered at the pins. The west inputs get 6.5 ns inside the block (4.5 ns outside) and the east outputs 5.3 ns (5.7 ns outside), both counted from the mean clock arrival at the port registers, so those registers must sit near the mean insertion.
- **Clock.** Insertion at most 3.0 ns at every sink, SRAM clock pins included, and skew within 0.6 ns, the deliberate SRAM offset included. We plan for 2.6 ns and 0.5 ns.
- **Repair after routing.** Global route estimates the wires, and on the SRAM data inputs its hold figure missed by more than the 0.12 ns margin that it keeps. On ``beat_data[18]`` to ``u_asc1`` ``A_DIN[18]`` in the fourth routed pass it read +0.181 ns at the fast corner where the extraction read 0.000 ns: it put 0.186 pF on the register's output net against 0.116 pF extracted, and the clock 0.19 ns later at the register and 0.14 ns later at the macro. So the last stage repairs the routed database on an extraction made as sign-off makes it (the kit's pattern rules, its cut resistances, and capacitance times 1.12 at the slow corner and 0.88 at the fast one), which gave exactly sign-off's figures on that pass. Its hold margin is 0.03 ns, since only the nets that the repair itself reroutes can move after it, and it repeats until the extraction shows no miss, two rounds at most.

Sizing
------

The specification estimated about 30,000 standard cells as placed. The fourth routed pass placed 50,413 at ``CORR_WIDTH`` 10 (run ``signoff_fourth``), so we plan the size from the synthesized units and from the cells that the flow adds, counted in that pass's routed database. The measurements are recorded in the run record "Size by unit and by flow step".

Operand width
~~~~~~~~~~~~~

``CORR_WIDTH`` sets the correlator's eight multipliers and nothing that changes the throughput. The frozen RTL synthesizes to 36,491 cells at width 10 (sign-off's ``synth_cells``), 38,930 at 12 and 43,297 at 16 (run ``size_flat``). We build at width 10, the narrowest accepted.

Cells per unit
~~~~~~~~~~~~~~

Each unit was synthesized by the flow's script with the hierarchy kept (run ``size_units``), without macros and ties. A row counts every instance of the unit.

==========================================  =========  ===========  ===========  ================  ===========
Unit                                        Instances  Cells at 10  Flops at 10  Area at 10 (um2)  Cells at 12
==========================================  =========  ===========  ===========  ================  ===========
Rotators                                    2          18,096       1,050        210,186           18,378
Correlator                                  1          8,064        1,214        123,604           10,807
Phase estimator                             1          4,436        376          53,945            4,436
Drain                                       1          2,162        173          27,234            2,162
Configuration                               1          1,294        544          33,053            1,294
Output                                      1          1,181        245          19,594            1,181
Accumulator                                 1          891          89           11,355            891
Input                                       1          386          174          11,062            386
BIST                                        1          195          45           3,538             195
Mode register and reset synchronizer        2          18           6            408               18
Bank and correlation memory wrappers        10         1,540        458          31,280            1,540
Clock gate wrappers and top-level logic     12         133          0            1,420             133
Total                                                  38,396       4,374        526,680           41,421
==========================================  =========  ===========  ===========  ================  ===========

The rotators and the correlator hold 68% of the logic. Mapped one module at a time, the units come to 5.2% more cells than the flat netlist, mostly two-input NAND gates and drive-2 sizes. The flat netlist is what is placed, so the plan starts from it.

Cells added by the flow
~~~~~~~~~~~~~~~~~~~~~~~

==============================================================  ========================  ========  ===========
Kind (instance names)                                           Added at                  Cells     Area (um2)
==============================================================  ========================  ========  ===========
Synthesized cells, flops swapped for scan flops                 synthesis, floorplan      36,489    576,640
Tie cells, one per tied input                                   global placement          5,707     41,419
Electrical repair after placement (``place*``)                  placement                 3,258     26,790
Scan-enable tree and fanout repair (``fanout*``)                scan stitching            823       5,989
Other repair (``wire*``, ``rebuffer*`` and more)                placement, global route   655       13,000
Clock tree (``clock_*``, ``clkbuf_*``, ``clkload*``)            clock tree                2,095     40,252
Hold buffers (``hold*``)                                        clock tree, global route  810       13,140
Scan link buffers                                               scan stitching            268       1,954
Port buffers                                                    global placement          111       1,611
Antenna diodes                                                  routing                   197       1,072
Placed in ``signoff_fourth``                                                              50,413    721,868
==============================================================  ========================  ========  ===========

Tie cells
~~~~~~~~~

The netlist has 5,707 tied inputs: 3,993 flop reset pins (every flop of the kit has one, tied high where the function has no reset), 1,704 SRAM pins (write masks, ``*_DLY``, the two-port macros' unused port-B data and enables), 2 flop data inputs and 8 scan outputs that are tied low until the chains are stitched. Global placement gives each its own tie cell, and these nets are not free: every one is routed on Metal2 or above, 1,773 reach Metal3, and together they hold 83 mm of wire. The SRAM ones are the longest (17.5 um at the median), because the rows keep 10 um from a macro's pin edge, and each write-mask pin and its self-test twin, 1.4 um apart, took a route of its own through the pin-access area that the read and write buses need.

So placement merges tie cells of the same kind that lie within 10 um of each other, up to 8 loads a tie (the Liberty fanout limit). On the fourth pass's placement this was estimated to save 2,092 cells, 15,183 um2 (2.1% of the cell area) and about 40% of the tie wire, and the scan stitching removes the tie cells that the scan outputs leave without a load.

Planned size
~~~~~~~~~~~~

We plan 48,300 placed cells at width 10, within 1,000 either way:

- 40,146 cells follow from the netlist and the ports: 36,489 synthesized cells, about 3,546 shared tie cells and 111 port buffers.
- 5,327 cells came out the same to within one cell in the third and fourth routed passes (``signoff_third``, 50,161 cells, and ``signoff_fourth``): the repair after placement, the scan-enable tree and the tree builder's own buffers and dummy loads.
- 2,779 cells follow the flow's settings: hold buffers, our clock buffers and pads, later repair, scan links, splits and diodes. They grew by 252 from the third to the fourth pass, 227 of them hold buffers, when the hold margin at global route went from 0.05 to 0.12 ns.

The tolerance covers hold repair using its whole budget of 1,300 delay cells together with one more change of the size seen between the two passes, and it stays below the step of one bit of ``CORR_WIDTH`` (about 1,450 placed cells). At width 12 we expect about 51,100 placed cells, an estimate without a layout. The flow also puts a diode at each of the SRAMs' 1,296 untied inputs, and one more at any input that the route leaves above 140 with the macro's own wire counted, which this figure predates. With them revision A placed 49,076 cells and revision B 49,149 in release 1.0.2 (runs ``antenna2_a`` and ``antenna2_b``), inside the tolerance. The floorplan check compares the routed database with this figure. Release 1.1's functional ECO adds 1,801 cells and removes 9, so its databases are held to 50,100 within the same tolerance.

The first estimate had the flops right (about 4,500 against 4,374) but gave the rest of the logic 24,200 cells, where the two rotators alone take 18,096 and the phase estimator 4,436. It also left out every cell that the flow adds apart from 1,300 hold cells: the tie cells, the clock tree and the repair and scan buffers.

Outline
~~~~~~~

The outline follows from the cell area of the routed design:

- synthesis without buffers: 512,522 um2 with 4,374 flops and about 5,700 tied inputs
- scan flops add 14.5 um2 each (sg13g2_sdfrbpq_1 over sg13g2_dfrbpq_1)
- each tied input gets its own tie cell of 7.3 um2
- the planned 1,300 hold cells take 16.3 um2 each
- the clock tree, the fanout splits and timing repair add 64,000 um2 beyond those (run ``groute_nowire``)

That is 0.703 mm2 of cells, so 50% utilization needs 1.405 mm2 of free area. With 2.544 mm2 of macros (4 x 0.4916 + 6 x 0.0963) the core is 3.949 mm2, or 2,513.76 by 1,572.48 um at 1.6 to 1, snapped to the 0.48 um site and the 3.78 um row. The die adds 9.60 um west and east and 7.56 um south and north. ``flow/settings.tcl`` holds this as a computation, so a new synthesis figure moves the outline and every macro origin with it. The second routed pass was built on an outline sized from the first synthesis (0.606 mm2 of cells), and its 0.705 mm2 of cells filled 58.3% of the free area. Before the clock tree exists, the floorplan check adds the allowance for hold cells, the tree and repair (0.085 mm2) to the placed cells, so that the utilization target of 47% to 53% is judged against the routed design at every stage.

The fourth routed pass placed 721,868 um2 of cells (``signoff_fourth``), 2.7% more than the allowance, and filled 51.2% of the free area:

=======================================================  ==================  ==================
Part                                                     Allowance (um2)     Routed (um2)
=======================================================  ==================  ==================
Synthesized cells with scan flops                        576,011             576,640
Tie cells                                                41,405              41,419
Hold cells                                               21,228              13,140
Clock tree, repair, scan links, port buffers, diodes     64,000              90,669
Total                                                    702,645             721,868
=======================================================  ==================  ==================

The hold cells took 8,088 um2 less than allowed and the clock tree and repair 26,669 um2 more. Shared tie cells take about 15,000 um2 off the routed figure, which leaves the outline unchanged, since the outline is locked at the RTL freeze.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west column
     - 0 to 703
     - 0 to 1,516
     - correlation macros, a facing pair at each die edge (channels ch1 and ch3), one macro of each set facing the central channel
   * - central channel, west part
     - 0 to 703
     - 523 to 990
     - input unit, correlator, phase estimator
   * - V1
     - 703 to 872
     - full height
     - mostly routing: correlator links to ch1 and ch3, density capped at 20% outside the central channel
   * - bank array
     - 872 to 2,514
     - 0 to 1,516
     - ``asc`` banks west, ``desc`` banks east; north row pins down, south row pins up
   * - central channel
     - 703 to 2,514
     - 627 to 888
     - read registers, drain, rotators, output unit
   * - V2
     - 1,657 to 1,729
     - full height
     - south pins, clock trunk, reset, density capped at 20% outside the central channel
   * - north strip
     - full width
     - 1,516 to 1,572
     - ordinary rows under a partial placement blockage, given up by revision B

The correlator sits at the west end of the central channel, next to the ``asc`` read registers, the input and the correlation macros. The rotators sit near V2 between the ``asc`` and ``desc`` read registers, and the output unit at the east mouth. West pins sit in the central channel's mouth, east pins likewise, south pins at V2 and north pins above V1 and V2.

Of the free area, the central channel with V1 and V2 holds about three quarters, ch1 and ch3 an eighth and the strip a tenth. V1 and V2 are the only vertical routes past the macros, to ch1, ch3 and the south pins. Filled to the channel's density, they held about 8,600 cells, much of it logic that talks to the central channel, and the global route overflowed on the vertical layers there. So above and below the central channel their placement density is capped at 20%, like the strip's at 30%. Only the strip's parts above V1 and V2, up to 200 um to either side, are open to cells. Its far ends lie 600 um and more from the logic that they would serve, and in the fourth routed pass 359 cells there had nets longer than 300 um and three registers saw 173 ps of clock slew from their tap at the top of V2. The placer also drew the correlator's datapath into ch1 and ch3, next to the correlation macros' pins, and its operands from the central channel then filled every layer over those macros. ch1 and ch3 are capped at 35%, so that mainly the macros' own registers and tie cells stay there, and the logic sits in the central channel at about 68%. The nets between ch1 and the central channel still pass through V1, which takes 70% of the width left by the macros. The global route keeps back 45% of Metal2, for the detailed router's pin access, 35% of Metal3 and 15% of Metal4 and Metal5.

The macro origins are derived from the outline and snapped to the site and row grid. They lie further out than in the first estimate, which rested on a smaller core:

===========  ========  ========  ===========
Instance     x (um)    y (um)    Orientation
===========  ========  ========  ===========
u_corr0_0    0         0         MX
u_corr0_1    0         238.14    R0
u_corr0_2    0         385.56    MX
u_corr1_0    0         990.36    R0
u_corr1_1    0         1137.78   MX
u_corr1_2    0         1375.92   R0
u_asc1       872.16    0         MX
u_asc0       872.16    888.30    R0
u_desc1      1728.96   0         MX
u_desc0      1728.96   888.30    R0
===========  ========  ========  ===========

Positions are relative to the core's lower left corner. V1 is 169.33 um wide, V2 72.32 um and the central channel 261.60 um high. Rows stay 2.4 um from the sides of every macro and 10 um from its top and bottom edges, which leaves room for pin escape in front of the pin edge. The west pins (``bf_*``) and the east pins (``fp_*``) sit on Metal3, 5.6 um apart, in the mouths of the central channel. The south pins sit on Metal2 over V2, and the north pins on Metal2 over V1 (scan inputs and controls) and V2 (scan outputs).

Clock, reset and test
---------------------

- One clock tree from the south pin up V2 to a spine along the central channel, with branches down and up V1 to ch1 and ch3. Trunk buffers are placed by script and kept out of the north strip. The SRAM clock pins hang off the trunk earlier than the register leaves. Once the tree is balanced its cells are fixed in place, so that later legalization moves none of them into the strip.
- Clock gates for the correlator, the phase estimator, the drain path, the BIST controller and the configuration registers. Macro clocks are never gated.
- Full scan with eight chains stitched by location after placement. No chain ends on a synchronizer stage. The mode register is the one flop held off the chains: its scan input is its own output and its load is blocked in scan mode, because on a chain the first shift edge moved every memory's BIST enable one edge after a self-test write, which the memories forbid (gate-level run of the second routed pass).
- ``rst_n`` is synchronized on both edges, so the neighbours never see an unclocked change of ``bf_ready`` or ``fp_valid``. The clock must run during reset.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps cross the channels and the macros, where they reach the macros' Metal4 supply pins. TopMetal1 straps carry the block's supply pins and are fed at their crossings with the chip's TopMetal2 straps. Nothing of the block is drawn on TopMetal2, and signals stay on Metal1 to Metal5.

=================  ========  ========  =================================================
Layer              Width     Pitch     Placement
=================  ========  ========  =================================================
Metal1 rails       0.44 um   3.78 um   every row boundary
Metal5, channels   1.0 um    151.2 um  midway between two rails, VDD and VSS alternating
Metal5, macros     1.0 um    30.24 um  over each macro, first strap 3.78 um from its edge
TopMetal1          2.2 um    37.8 um   full height, VDD and VSS 18.9 um apart, block pins
=================  ========  ========  =================================================

The pitches are set by the geometry:

- The rows in V1 and V2 are isolated segments between macros, and their rails reach the grid only where a TopMetal1 strap crosses them. V2 keeps 48.8 um of rows, which must hold one strap of each net, so the TopMetal1 pitch plus its width stays under that (37.8 + 2.2 = 40 um).
- The macros' VDD! pins run only 38.8 um (2048x64) and 47.0 um (256x32) up from the pin edge. A same-net pitch of 30.24 um puts at least one VDD strap over that band in both orientations.
- Metal5 is the only signal layer over the macros and carries the long horizontal buses, so its straps stay narrow. A strap above a rail would block that rail's via stack to TopMetal1, so the channel straps run midway between rails.

The static drop limit is 36 mV (3% of 1.2 V) on each rail. A hand estimate from the Liberty energies puts the SRAM power at about 38 mW at the typical corner (one 2048x64 write of 155 pJ and one read of 122 pJ every cycle, the correlator's bank reads and three 256x32 read-modify-writes of 178 pJ in half the cycles, at 88 MHz). A rail segment between two straps of its net carries well under 0.1 mA, a few microvolts on 0.31 ohm/um of Metal1, and a 2048x64 write of about 11 mA spreads over some 20 strap crossings, under 1 mV on each 1.0 um Metal5 segment. These are estimates, not an analysis run. The drop is measured by sign-off once the layout is routed, with the feed points at the crossings with the chip's TopMetal2 straps.

Revision B
----------

Revision B gives up the north strip, a full-width band of a tenth of revision A's free area, so that the channel-data buffer to the north can grow. It keeps A's netlist and is made by a script on A's final database, so A's RTL and flow stay as they are and rebuild A unchanged.

Outline
~~~~~~~

The strip's height is a tenth of the planned free area (1.405 mm2) over the core width, 55.9 um, rounded to 15 rows, 56.7 um (``strip_height`` in ``flow/settings.tcl``). The die and the core lose that height at the north edge, and nothing else of the outline moves:

==========================  ======================  ======================
Figure                      Revision A              Revision B
==========================  ======================  ======================
Die (um)                    2,532.96 x 1,587.60     2,532.96 x 1,530.90
Core (um)                   2,513.76 x 1,572.48     2,513.76 x 1,515.78
Core aspect                 1.60                    1.66
Free area (mm2)             1.409                   1.266
Utilization                 49.6%                   55.2%
==========================  ======================  ======================

Utilization counts the 699,366 um2 of standard cells of ``signoff_seventh`` over the core area less the macros, and B's repair will add a little. The north banks and ``u_corr1_2`` end 0.78 um and 2.89 um below the strip, so above them no row is lost, and B's top row segments lie only in V1 and V2. The floorplan check holds B's utilization to 53% to 59% around the 56% of the specification.

What stays and what moves
~~~~~~~~~~~~~~~~~~~~~~~~~

- The ten macros, every clock cell (all are fixed after balancing and none sits in the strip), the west, east and south pins and the rows, rails and straps below the new edge stay as they are.
- The north pins (``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``) move down by the strip's height, each at its own x on Metal2, so their order and spacing are kept.
- The strip's rows, its Metal1 rails, the Metal5 channel strap inside it and their via stacks are removed. Each TopMetal1 strap ends at the new core edge, 0.22 um above it like the rail there, or 0.63 um above it for the rail's own net, whose via stacks to TopMetal1 stand on that rail. This is how pdngen ends them at A's edge. The rail on the new edge exists only over V1 and V2, so most straps end over a north bank or ``u_corr1_2``. Every strap still reaches the Metal5 straps and rails below, so each supply net stays in one piece, which the grid check confirms.
- The static drop is fed at the crossings of the TopMetal1 straps with the chip's TopMetal2 straps that remain below the new edge. The feed points are written for B by the same script as for A, from B's database.
- The netlist changes only by resizing and buffering, so every register keeps its name and the eight scan chains keep their order and length.

The strip's cells
~~~~~~~~~~~~~~~~~

In ``signoff_seventh`` the strip holds 600 standard cells, all in the windows above V1 and V2: 133 scan flops, 125 tie cells, 23 antenna diodes and 319 buffers and gates. Fill cells are removed first and inserted again at the end. Each of the 23 diodes protects the pin nearest to it, so it is legalized next to that pin's cell rather than where the pull of its net would put it. The antenna repair after routing adds what the new wires need.

- Quadratic placement puts the strip's cells at the point where the pulls of their nets cancel, with every other cell, macro and pin as a fixed anchor (placement foundations, chapter 3, "Quadratic placement"). A net of p pins is a clique of weight 1/(p-1). A net of more than 32 pins would be left out, since it would pull its cells to its middle, but after A's fanout repair no signal net has more than nine pins. Every group of strip cells joined by nets reaches a fixed cell, at least through a flop's clock net to its fixed clock buffer, so Q is positive definite and the solution is unique. It still clumps where many cells share anchors (section 3.8), which the legalization then spreads.
- The targets are legalized one cell at a time in order of x into the row segments below the new edge by the Abacus procedure (Abacus reference, chapter 2, "PlaceRow: one row as a quadratic program"). The cells already in a segment take part with their present x as their wish and ten times the weight of a new cell. PlaceRow keeps the order of the cells, so a new cell whose target falls inside a run of abutting cells pushes them, whatever their weight, and a gap a few microns away in the same row is not used. Such a row is costly, so a nearby row with a gap at the target usually wins. Clock cells and other fixed cells split a segment. Rows are tried outwards from the target until the vertical cost alone exceeds the best trial.
- A start cell counts as moved when its location or orientation changed, and a removed start cell counts too. Fill cells are not counted. The budget is 15% of A's 47,878 standard cells, 7,181 cells, and sign-off holds the sum of its moved and removed cells to it. We expect the 600 strip cells, a few hundred neighbours pushed aside by legalization and the ECO's neighbours within 5 um of each change.

Repair and routing
~~~~~~~~~~~~~~~~~~

The nets of moved cells, the north pins' nets and every net with a wire above the new edge lose their wires. The global route is made again and the detailed router routes those nets, keeping every other wire. Antennas are repaired as in A. A's ECO stage then runs unchanged on B's routed database, with the same extraction, margins and rounds, followed by fill, the final views and the GDS.

Sign-off
~~~~~~~~

Revision B has its own configuration, ``bistre_mcc_b``, which includes the same limits as A and adds a frozen comparison with A's final database and the goal of at most 7,181 moved or removed cells. The comparison keeps the logic, the pin shapes (the eighteen north pins excepted, since they move with the edge), the pin order and the clock tree. The project's own scripts run on B's database and netlist as on A's: scan shift through every chain, the four-state simulation, clock insertion and skew, and the floorplan check with B's outline, utilization and pins and no cell above the new edge.

Release 1.1
-----------

Release 1.1 normalizes the correlation sum ahead of the phase estimator's CORDIC, so that a weak echo no longer gets a phase of the wrong sign from a coarsely vectored short sum. The rule is specified in the interface note, "Phase estimate". Both revisions had been released, so the change is made as a functional ECO on each revision's release 1.0 final database, and release 1.0 still builds unchanged from the same checkout.

The change
~~~~~~~~~~

The normalization takes its own cycle, step 15 of the estimator's step counter, between the load of the folded sum and the first CORDIC step. A pixel pair then takes 14 cycles, exactly the estimator's budget, and no register is added. A first version shifted the sum in the load cycle and added no cycle, but its 1,900 new gates, 30 levels from the correlation read registers through two negations, a leading-zero count and the shifter, came out 7 to 13 ns short at the slow corner after repair when legalized into the channel's gaps of the released layout, and still 2.8 ns short in a window of free rows (run record "Release 1.1 ECO"). In the second version the path runs from the ``x`` and ``y`` registers through a sign-bit count, built as a halving tree, and a shifter back into the same registers.

Patch and netlist
~~~~~~~~~~~~~~~~~

- ``eco/eco1.patch`` holds the changes to ``rtl/mcc_phase.v``, the model, its tests and sweep, the case generator and the testbench. Make applies it to a copy in ``build/eco1/src``, writes every case file there from the patched model and points the copy's design file at the copy, so that the bench reads the copy's cases (``+cases``).
- The patched RTL is synthesized with the flow's own script and settings. Every one of its 4,374 registers keeps its release 1.0 name; the cell kind that synthesis appends to a register's name may differ and is ignored.
- ``flow/eco_patch.py`` compares the patched netlist with each released database by function. Registers, macro pins and ports are matched by name, and every net gets its values over 4,096 random patterns of them, drawn bus by bus so that small, zero and full-scale values occur. 142 register inputs change (``x``, ``y``, ``z`` and ``step`` of both engines).
- Where a register input differs from its old function only inside a cube of register bits (here ``step = 15``), the old cone stays and a multiplexer on that cube is put in front of the register. Its new input is the new cone copied as it stands inside the cube, where any old net that agrees there is used instead of a copy. Other changed inputs get their new cone copied, reusing every old net of the same function. Cells left without a load are removed.
- The random patterns choose the patch, and yosys then proves every changed input of the patched netlist equal to the patched synthesis, with the registers, macro outputs and ports as free inputs. An input that the proof finds different gets its new cone copied gate for gate, with old nets taken only at registers, macro outputs and ports, and a proof that ends without a verdict stops the stage. Sign-off's equivalence check then proves the final netlist against the patched RTL.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The west part of the central channel, where the phase estimator sits, is 90 to 99% full in 50 um bins, so the new cells cannot go next to the registers that they serve. Each old net that gains loads in the patch keeps its old loads, and a new buffer beside its driver (a tap) takes the new ones, so that no register of release 1.0 drives the patch's long wires. The multiplexers go to the register pins that they drive, and taps and multiplexers are legalized there. In revision A every other new cell then goes to the nearest 20 um bin, from its own target (the mean place of the cells that it connects to), whose cells stay within 92% of its row area and 0.30 signal pins per um2 with it, and is legalized from there into the channel's rows, with every old cell fixed. Release 1.0's densest bin holds 0.325 signal pins per um2. Legalized straight from their targets, the cells filled every gap around the estimator and the detailed route jammed there. A window of free rows had been tried first, but the nearest one lies in V1, the only passage from the channel to ch3 below Metal5, and the global route then sent the patch's wires and the correlator's links around the column (-27.658 ns on its estimate, against -9.539 ns for the patch in the channel's gaps). Revision B's settings still name two windows, one on each side of the channel; the global placer reads no fixed area inside a region, so its cells in fact end up in the channel's gaps as well (run record "Release 1.1 ECO"). Repair then runs on the placement estimate; a cell of release 1.0 that it sizes gets its old size back, and new buffers and resized new cells are legalized with every other cell locked. Every signal net is then routed again, globally with smaller layer reserves than the flow's and in full by the detailed router, since routing only the touched nets around the kept wires overflowed: the global router reads kept wires as blockages of whole gcells (run record "Release 1.1 ECO"). The clock nets keep their wires. Routed again with the rest, they were sent around the crowded column V1 like the signal nets, and sign-off read 5.762 ns of insertion and 3.786 ns of skew on A. The clock tree's cells, connections and wires stay as they are. Antennas are repaired as in revision B, after the detailed route, and the timing ECO and final stages of release 1.0 then run on the result with two differences. The timing ECO keeps every cell of release 1.0 locked, and a release cell that repair sizes up keeps its size only where it fits between its row neighbours, so that only the ECO's own cells move. Its first round routes the whole database again with the edit stage's reserves, because the incremental route of that round's 1,536 nets on B stalled among the kept wires. No macro, pin or clock cell moves.

Sign-off
~~~~~~~~

``bistre_mcc_eco1`` (on A) and ``bistre_mcc_b_eco1`` (on B) include the same limits and the feed points of their grids. Their design file is the patched copy's, so the bench, the gate-level runs and the equivalence with the RTL all judge release 1.1. The netlist written from the database right after the patch stands for the synthesized netlist. A frozen comparison with the revision's release 1.0 final database keeps the pins, the pin order, the outline and the clock tree, and the goal holds moved and removed cells of release 1.0 to 2% of its standard cells, 957 on A and 958 on B. ``make signoff_eco`` signs off the two ECO configurations alone.
