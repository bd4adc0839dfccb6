Design review
=============

The plan was reviewed before any design work by reviewers who were given only the requirements and the plan. Each finding below is a case that was worked through step by step, and each was fixed in the plan before the RTL was written. A second reading of the plan against the requirements added S1 to S3. The last column names the testbench run (``+test=...``) or the flow run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A zone of parity 0 ends and the beamformer then idles for 10,000 cycles. With the drain tied to the filling parity, it drained the wrong bank pair or waited for the next zone, far beyond 53 cycles.
     - serious
     - Every beat carries its zone's parity. The drain takes the parity and a ready flag when the zone's last beat is taken.
     - ``gaps``: every pixel and the latency of each zone
   * - R2
     - The angle was scaled twice, once by 8 in the estimator and again by 16 in the drain, so slot 15 turned by 0.094 rad instead of 0.75 rad.
     - minor
     - The estimator passes ``phi`` per slot and the drain uses ``phi * offset / 2``.
     - ``phase``, bit-exact against the model
   * - R3
     - A weak echo (amplitude 16, phase +0.002 rad) gave ``phi = 0`` and one of -0.002 rad gave -0.0078, because dropping bits rounds down.
     - minor
     - Products are rounded by adding half an LSB before the low bits are dropped.
     - ``phase``, low-amplitude zones of both signs
   * - R4
     - The SRAM data-input hold (1.05 ns slow, 0.41 ns fast) is longer than the address hold, so hold delay was budgeted 0.2 ns short on 448 write-data pins.
     - minor
     - 0.55 ns of hold delay per live input at the slow corner, about 1,300 delay cells, added to the area.
     - hold slack in every mode at every corner, +0.021 ns at worst in ``signoff_sixth`` (record "Closure of revision A")
   * - R5
     - The central channel (0.517 mm2) was given 0.54 mm2 of cells, 105% density, while the side channels sat far from the data flow.
     - serious
     - Correlation macros moved to the die edges with 100 um channels, which widens the central channel's west end to 425 um.
     - density map and global-route overflow of the first placed run
   * - R6
     - In revision B, with the north strip as ordinary rows, about 10% of the cells sat there and legalization moved as many again, about 20% against the 15% limit.
     - serious
     - A partial placement blockage caps the strip at 30% density in revision A, only its parts above V1 and V2 take cells, and no clock cell is placed there.
     - the strip's cell count in revision A (600 of 47,878 cells in ``signoff_sixth``, floorplan check); the moved-cell count of the revision B script is still to come
   * - R7
     - The SRAM read at the largest load is 9.29 ns (9.75 ns derated), which leaves 1.27 ns, and the data-out pins span 764 um of each edge.
     - minor
     - Read flops within 100 um of their pins, as a row along the edge.
     - slow-corner setup on every macro read path, 0.826 ns at worst on the banks in ``signoff_sixth``
   * - R8
     - The east output budget looked eroded by the insertion delay (2.2 ns left at 3.0 ns insertion).
     - none
     - No change. Port budgets count from the mean clock arrival at the port registers, so insertion cancels. Those registers must sit near the mean.
     - port budget and clock checks of sign-off in every mode
   * - R9
     - A register write right after zone Z's last beat changed zone Z's offsets or not, depending on earlier output stalls, because offsets applied at the drain start.
     - serious
     - Offsets are copied into a table per parity when a zone's last beat is taken.
     - ``config`` with and without output stalls
   * - R10
     - The block was reset alone at beat 1,381 of a zone, and counting beats from zero after release misaligned every later zone.
     - serious
     - After reset, beats are dropped until a first-beat flag. Every first-beat flag restarts the count, and a zone cut short is abandoned.
     - ``reset``: mid-zone reset with the source continuing, first beat in mid-zone
   * - R11
     - An asynchronous reset assertion changed ``bf_ready`` and ``fp_valid`` inside the neighbours' setup window, losing or repeating beats.
     - serious
     - Both edges of ``rst_n`` pass through the synchronizer, and the minimum reset length is given in cycles.
     - ``reset``: resets of exactly four edges alone and at every point of a ``bf_*`` and an ``fp_*`` handshake, with an access at edge F+5; ``check_reset`` repeats it from random register and memory states on the RTL and each final netlist
   * - R12
     - Entering BIST, a beat taken on the release edge was written in the cycle after ``*_BIST_EN`` rose. Leaving BIST, the asynchronous clear dropped ``*_BIST_EN`` right after an access.
     - serious
     - The mode register has no asynchronous clear and loads during reset. The units leave reset two edges after its last load.
     - ``bist`` and ``bist_fault``, with the enable assertion in every macro model

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A stationary pixel with I = 8000 in all sixteen images sums to 128,000, which a 16-bit output cannot hold, and the plan gave no scaling, no rule for the CORDIC gain and no overflow rule. A full-scale sample turned by 45 degrees reaches 46,341 on one axis.
     - serious
     - The rotator removes its gain. Each output component is the sixteen-sample sum divided by 16, rounded, then saturated to 16 bits.
     - ``phase``: stationary and full-scale pixels, bit-exact against the model
   * - S2
     - A weak stationary echo (I = 40, Q = 0, ``CORR_WIDTH`` 12) rounds every product to zero. CORDIC vectoring of (0, 0) returns about 100 degrees, so the outer slots turned by about 94 degrees and the sum fell from 640 to about 362.
     - serious
     - ``phi`` is zero when both components of the correlation sum are zero.
     - ``phase``: weak stationary pixels
   * - S3
     - After a reset in mid-zone the frame packer had no mark for the start of the next zone, so it took 612 pixels as one zone.
     - serious
     - ``fp_tag`` 01 marks the first pixel of a zone, and the frame packer discards an unfinished zone when it sees it.
     - ``reset``: a reset during a zone's output, then complete zones

Review of revision B
--------------------

Revision B's plan was reviewed with only the requirements and the plan at hand, by a review that had no part in writing it. The covering runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The strip's 600 cells (about 12,000 um2) can only go to V1, V2 and ch3 below the new edge, since the macros reach to within 3 um of it. V2's north part holds about 45,000 um2 of rows under a 20% cap in A, and legalization without a density term can fill it to about 38%, bringing back the vertical overflow that the cap was set against.
     - serious
     - Measured on the placed revision B before routing: V1's north part goes from 20.5% to 25.6%, V2's from 11.3% to 20.7% and ch3 from 22.6% to 26.8%, because the quadratic targets spread over V1, V2 and ch3 and the legalizer takes gaps that fit. No cap was added.
     - Global route of revision B's touched nets without overflow and its detailed route to 0 violations (run ``revision_b_first``)
   * - B2
     - Moved flops keep their fixed clock buffer. A flop moved 300 um or more from it sees more clock slew and insertion, with 35 ps of skew margin in A (own check 0.565 ns), and an ECO clock buffer would break the frozen clock tree.
     - serious
     - Flops are pulled towards their clock buffer by their clock net in the quadratic system, the frozen comparison keeps the clock tree, and B's own clock check judges insertion, skew and slew at every sink.
     - Own clock check on B's final database, sign-off ``clocks`` and ``frozen`` in B's configuration
   * - B3
     - PlaceRow keeps the cells' order, so a new cell whose target falls inside a run of abutting cells pushes them whatever their weight (a 16.8 um flop at x' = 103 between cells at 100 and 104 moves three cells by up to 11 um).
     - minor
     - The cost of such a row includes the pushed neighbours, so a nearby row with a gap usually wins. The pushes count as moved cells within the budget.
     - Moved-cell count of the revision B script (156 pushed cells in ``revision_b_first``)
   * - B4
     - A goal on moved cells alone leaves out removed cells, and fill removed and put back would count many times the budget if it were counted.
     - minor
     - A second goal holds moved plus removed cells to 7,181. Sign-off leaves fill out of both figures.
     - Sign-off ``goals`` and ``frozen`` figures of B's configuration
   * - B5
     - Keeping only the pin order lets a west pin move one slot along its edge unnoticed.
     - minor
     - The frozen comparison keeps the pin shapes too, with only the eighteen north pins excepted.
     - Sign-off ``frozen`` of B's configuration
   * - B6
     - Run literally unchanged, A's ECO and final stages write A's final database, which is B's frozen start, so B would be compared with itself.
     - minor
     - B builds into ``build/flow_b`` and reads A's final database only. Its feed points go to a file of their own.
     - ``make revision_b``
   * - B7
     - A's utilization band of 47% to 53% fails B's 55.2%.
     - minor
     - B's floorplan check holds 53% to 59%.
     - ``check_floorplan_b`` on B's final database
   * - B8
     - The rail on B's new edge exists only over V1 and V2, so most TopMetal1 straps end over a north bank or ``u_corr1_2`` with no rail under them.
     - minor
     - Every strap ends 0.22 um (0.63 um for the rail's own net) above the new core edge, as pdngen ends them at A's edge, and the grid check confirms that each net is in one piece.
     - ``check_power_grid`` in the revision B script, sign-off ``grid`` and ``ir``
   * - B9
     - A strip diode placed by quadratic placement lands about 370 um from the input that it protects, and moved loads of a shared tie cell can end up far apart.
     - minor
     - Each strip diode is legalized next to the cell whose pin it protected (the nearest pin on its net in A), and the antenna repair after routing adds what the new wires need. Removing the diodes instead made repair_antennas crash, since it names new diodes by count. Tie cells are placed with their loads and not shared again.
     - Sign-off ``antenna`` of B and the antenna check in the revision B script
   * - B10
     - The plan justified the quadratic system by a net from every strip cell to a fixed cell, which fails for a tie cell whose loads all sit in the strip, and gave a 32-pin filter that removes nothing.
     - none
     - The plan now states the condition per group of joined cells (a flop's clock net always reaches its fixed clock buffer) and that the filter is a guard only.
     - ``check_strip_place``: a group without an anchor is an error

Review of release 1.1
---------------------

Release 1.1 changes the phase estimator's architecture, so the specification change was reviewed with only the requirements, the plan and the interface note at hand, by a review that had no part in it. The first version (a shift in the load cycle) gave E1 to E7 and was then replaced by the second version (a normalization cycle) for timing, and a second review of the new text gave E8 to E10. Cases that the reviews worked and found to hold: the zero sum and sums with one component zero, full-scale sums and -2^23 on either component and both, each fold of C.re < 0 with C.im positive, negative and zero, C.re = 0 with C.im negative, k(v) against the leading-zero count of v XOR (v << 1) over every word within 70,000 and 200,000 random words, all four examples in both releases, the 26-bit bound over every iteration (largest 2.3288 * 2^23), and every weak-echo figure of the grid, each worked from the text alone. No new register is added, so scan and reset have nothing new to cover.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A weak echo of amplitude 2,592 at +0.002 rad per slot with start phase 2*pi*434/4096 has every operand at (31, 25), so C.im = 0 and phi = 0, although the first text promised the right sign from 2,592 for any start phase; such cases reach 2,943 on a grid of 16,384 phases.
     - serious
     - The figures are stated as results of a named grid (4,096 start phases, 326 rates, 4,160 amplitudes). On it the sign is right from 2,943, and the text names the start phases that still give phi = 0 at 2,942 and on a finer grid.
     - Model sweep ``model/phase_sweep.py`` in the patched copy; the ``weak`` case in the ``phase`` run, whose generator asserts the figures on every pixel
   * - E2
     - A = 2,660, phi_true = -0.3, start phase 2*pi*7766/16384 gives an error of 0.01667 rad per slot, over the first text's bound of 0.015.
     - minor
     - The bound is stated for the named grid, where the largest error is 0.01495 rad per slot (A = 2,952, +0.3).
     - As E1
   * - E3
     - Release 1.0's error passes 4 LSB up to sums of about 2^16, not 2^13 as first written (for example (-43167, -49820)).
     - minor
     - Restated with that sum.
     - Model tests in the patched copy
   * - E4
     - The note gave two rules and no way to tell which build follows which, so a testbench could not pick its expected pixels.
     - serious
     - The note says that release 1.0 is the first released layout and release 1.1 the functional ECO on it, and a zone's output depends on the release.
     - ``bistre_mcc`` and ``bistre_mcc_b`` run release 1.0's bench and cases; ``bistre_mcc_eco1`` and ``bistre_mcc_b_eco1`` run the patched copy's
   * - E5
     - The first rule's range [2^22, 2^23) excluded m = 2^23 without saying so, and its leading-zero count had no stated width.
     - minor
     - Superseded by the second rule, whose count is over the 26-bit words and whose exceptions are named.
     - Model tests at every power-of-two edge
   * - E6
     - The first text quoted release 1.1 figures that no checked-in model or RTL had produced.
     - minor
     - Every figure in the text now comes from the patched model or from the bench on the patched RTL, and the text says which.
     - Model tests and bench of the patched copy (CI step ``eco1-signoff-sources``)
   * - E7
     - The note gave CORR_WIDTH as 12 as built, but the RTL sets 10.
     - minor
     - Corrected to 10.
     - Synthesis log of the release builds
   * - E8
     - For C = (-1, -2^23) the fold gives y0 = +2^23, which no shift keeps inside [-2^23, 2^23), while the second text named x0 = 2^23 as the only exception.
     - minor
     - Both exceptions are named, each with s = 0. The pair correlation produces neither.
     - Model tests with -2^23 on either component and both
   * - E9
     - The 4 LSB statement covered magnitudes of 2^23 in directions that give components of +2^23, which are not 24-bit sums, and its 88 magnitudes were not listed.
     - minor
     - The statement now names only the set that the model ran: every integer magnitude from 1 to 2^17 in 2,048 directions.
     - Model tests in the patched copy
   * - E10
     - The cycle counts (13 and 14 a pair) could not be derived from 14 CORDIC steps without the schedule.
     - minor
     - The note gives the schedule: both pixels side by side, the load in the previous pair's last cycle, step 13 settled by a choice, and the normalization's own cycle, against the drain's 16 cycles a pair.
     - Workload run of the patched copy (4,096 cycles a zone, latency 34); the 14 cycles between pair starts were measured by a harness of the estimator kept outside the repository

Weaknesses still open
---------------------

- R3 holds on average, not for every pixel. Over 64 start phases the weak-echo estimates come out at +21.0 and -14.3 LSB against a true 20.9, but a single weak pixel can still come out with the wrong sign, because the operands are cut to their top bits by truncation and the vectoring CORDIC takes small sums without scaling them up (a sum of (8, 0) gives 101 LSB). A leading-zero normalization of the sum ahead of the CORDIC would remove the second cause. Release 1.1 adds that normalization (review of release 1.1, and the interface note's weak-echo figures); the item stays here until the ``weak`` case passes on both ECO netlists. It passed in sign-off's gate-level runs on A's routed ECO netlist (run ``eco1_best_a``), which has not passed timing, and on B's patched netlist before its antennas and timing ECO (run ``eco1_gatesim_b``); B's final netlist does not exist yet.
- The mutant draws with seeds 2 and 3 leave eight survivors that no test within the specification reaches (run record "Mutant draws with seeds 2 and 3"): one equivalent, one unreachable from reset, one address permutation of a bank, and five registers without reset that are cleared by their inputs or reloaded before use. The final phase angle is always odd, so no case can put it on a rounding midpoint.
- Scan shift is checked by simulation of the stitched netlist, which sees chain lengths and connections but not two flops swapped within a chain.
