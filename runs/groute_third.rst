Pipelined multipliers, a new outline and the BIST gate-level failure
====================================================================

The second routed pass (record "Second routed pass, from a clean checkout") left four problems that global route could judge again: setup on the correlator's multipliers, 58.3% utilization, clock slew under one leaf buffer, and the final netlist's BIST gate-level tests. Each fix below was judged at global route with the fitted wire capacitance, on 8 threads unless noted.

Multipliers
-----------

The worst path of ``groute_nowire`` ran from ``u_correlator.asc_i1[5]`` through one 10 by 10 multiplier to ``product_qi1[17]``, 12.3 ns of data path. Its cells stood in three places: the top of the central channel (y 941 to 949 um), ch3 (y 1,266 to 1,293 um) and the north strip (y 1,516 to 1,531 um), joined by ``sg13g2_buf_16`` stages driving up to 0.36 pF:

::

   2    0.295    0.199    0.325    6.035 ^ place11736/X (sg13g2_buf_4)
   2    0.020    0.468    1.370    7.406 ^ _40077_/X (sg13g2_xor2_1)
   1    0.171    1.120    1.219   10.726 ^ _40164_/Y (sg13g2_a21oi_2)
                                   -2.310   slack (VIOLATED)

Commit 1bd481a splits every multiplier over two register stages at half of the ascending operand (partial products of the upper, signed half and the lower, unsigned half, then their sum), and delays the read sums by one more stage to match. It adds 349 flops (29,360 um2 at synthesis). The zone latency stays 33 cycles, because the correlator is not on that path.

Outline
-------

The outline had been sized from the first synthesis (0.606 mm2 of cells), and the second pass filled 58.3% of the free area. ``flow/settings.tcl`` now takes the new synthesis (512,522 um2, 4,374 flops, about 5,700 tied inputs) and 64,000 um2 for the tree and repair as measured in ``groute_nowire``. The core grows from 2,451.36 by 1,530.90 um to 2,513.76 by 1,572.48 um, V1 from 125.65 to 169.33 um and the central channel from 227.58 to 261.60 um. The floorplan check now adds the allowance for hold cells, tree and repair (85,228 um2) to the placed cells until the tree exists, so it judges the routed design's utilization at every stage.

The first placement on the new outline stopped in legalization (``DPL-0036``): global placement had left ``offsets0[87]`` over the middle of ``u_asc1``, 225 um from a row, beyond the default reach. The first legalization now has the reach that the tree stage uses, and moved no cell more than 366.5 um.

Global route runs
-----------------

``groute_pipe3`` had the new RTL and outline, leaf clock buffers moved to their registers (below) and a 15% slew and capacitance margin in the first repair. It read -1.492 ns. The two worst groups had new causes:

- ``fanout_split_0`` and ``fanout_split_5`` stood in the north strip at y 1,534.7 um, while their driver and loads sat at y 650 to 860 um. The split buffers had been placed at their group's centre, which lay over ``u_desc0``, and legalization put them in the strip. Each detour was about 0.4 pF. Splits now walk their loads in 100 um bands and stand at the group's load nearest to the centre.
- A correlator gate (``_54911_``, ``sg13g2_a21oi_1``) drove 0.269 pF at 3.4 ns of slew after the antenna diodes, jumpers and fanout splits had moved wires. Slew, capacitance and setup are now repaired a second time after those steps.

``groute_adj`` repeated the global route of ``groute_pipe3`` with 45% of Metal2 kept back instead of 15%, because the wider V1 has room for it and a crowded Metal2 slowed the detailed router. It had no overflow and read -1.466 ns (TNS -16.8 against -11.1 ns), so the setting was kept.

``groute_pipe4`` had all of the above and read -0.992 ns. Its worst path ended at the scan input of ``u_rotator0.last_y[1]`` behind 85 ``rebuffer`` cells in a row, each driving only the next, which the second setup repair had strung and then failed on (``RSZ-0062``). The route stage now removes every run of four or more such cells after each setup repair. ``groute_pipe`` repeated the global route from the same clock tree with that removal, which took out 17 buffers after the first repair and none after the second.

=============  ===========  ===========  ==============  ========  ===========================
Run            Setup (ns)   TNS (ns)     Hold fast (ns)  Overflow  Cell area (um2) / cells
=============  ===========  ===========  ==============  ========  ===========================
groute_nowire  -2.310       -15.9        +0.026          0         665,604 / 47,026
groute_pipe3   -1.492       -11.1        +0.053          0         714,928 / 50,023
groute_adj     -1.466       -16.8        +0.050          0         715,908 / 50,058
groute_pipe4   -0.992       -1.76        +0.051          0         718,559 / 50,293
groute_pipe    -0.206       -0.274       +0.051          0         718,043 / 50,220
=============  ===========  ===========  ==============  ========  ===========================

``groute_pipe`` fills 51.0% of the free area. Its worst path is in ``u_rotator0``, from ``last_y[4]`` to ``low_q[24]``, and the correlator's worst is +0.018 ns.

Clock slew
----------

The seven registers that read 152.85 ps of clock slew in the second pass hung on ``clkbuf_2_1__f_clock_tap_u_correlator_u_gate_0_net`` at (718.6, 1,481.8) um, 550 um from all of them at y 914 to 945 um. The tree builder had left the leaf buffer at its branch point. After the leaf trees are built, a buffer that clocks only registers and stands more than 50 um from their centre is now moved there (34 buffers in ``groute_pipe4``), before the tree is balanced.

BIST gate-level failure
-----------------------

The final netlist of the second pass failed the ``bist`` and ``bist_fault`` tests at every draw. A Verilator build of that netlist, with the same options as sign-off's and a copy of the memory model that prints its pins at each edge, showed the sequence at ``u_asc0`` for seed 1:

::

   651126 ns  edge 57317  A_BIST_EN=1 A_BIST_MEN=1   last self-test write, scan_mode 0
   651132 ns  the bench raises scan_mode and scan_en
   651138 ns  edge 57318  A_BIST_EN 1 to 0           first shift edge
   651178 ns  edge 57319  assertion: enable high at an edge next to a change of A_BIST_EN to 0

Scan stitching had put the mode register ``bist_mode`` on chain 5, so the first shift edge loaded its neighbour's 0 and every memory's BIST enable fell one edge after a self-test access. The RTL and the synthesized netlist have no chains, so they passed. Sign-off's simulation keeps no clock buffers (the netlist's clock is one net to every flop and macro), so a race between tree branches is ruled out. The same copy of the netlist with ``bist_mode`` off the chain and held in scan mode passed all 48 gate-level runs. With it off the chain but without the hold, the runs passed too, yet ``A_BIST_EN`` followed the ``bist_en`` port 42 times in the 800-cycle shift, because the shifting synchronizer opened the load.

Commit e47cb6f blocks the load while ``scan_mode`` is high, and the scan stitch leaves ``bist_mode`` off the chains with its scan input on its own output. The floorplan check accepts a flop held out of the chains only if its scan input is its own output. On ``groute_pipe4``'s scan database it passed (8 chains of 546 to 547 flops, 1 held out). With the held-out pattern pointed at the reset synchronizer's first stage by a settings override, it failed with "u_reset_sync.sample$_DFF_P_ is held out of the chains but its SCD is not its own Q".

Not checked here
----------------

None of these runs was routed in detail. The shift-mode hold path from the held-out flop's output to its own scan input was not timed separately. The earlier routed pass's chain order, which would show why its netlist passed, was not kept.
