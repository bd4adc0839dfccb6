Integration notes
=================

Bistre-MCC is delivered as a hard block, ``bistre_mcc``, with its GDS, a LEF abstract, Liberty timing models for each mode at the slow and fast corners, the final netlist, SPEF and the SDC of each mode. ``make views`` writes them into ``build/flow/views``. Revision B is to keep the netlist and the pin order on an outline shorter by the north strip, and is not built yet.

The timing models are written one corner per session from the block's own extraction with the kit's rules, which hold one process corner, so their wire delays at the slow corner are about 12% lighter than sign-off's. They also count the SDC's ``sg13g2_buf_4`` driver on ``clk`` into every arc. The SPEF is that same extraction.

Placement in the chip
---------------------

- The beamformer abuts the west edge. Its stream pins (``bf_*``) sit in the mouth of the central channel and its outputs must reach them within 4.5 ns of the clock, counted from the mean clock arrival at the block's port registers.
- The frame packer sits east, across a routing channel. The ``fp_*`` pins sit in the mouth of the central channel on the east edge, with 5.7 ns outside the block.
- ``clk``, ``rst_n`` and the BIST pins enter from the south, at the V2 column. The scan pins are on the north edge, above V1 and V2.
- The block's clock insertion is at most 3.0 ns at every sink, SRAM clock pins included, with skew within 0.6 ns, so that it balances with both neighbours.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps running north to south, 2.2 um wide at a pitch of 37.8 um per net. The chip feeds them where its own TopMetal2 straps cross them. The block draws nothing on TopMetal2, which stays free for the chip. The static drop limit of the chip is shared between the levels, and the block's own share is 36 mV (3% of 1.2 V) per rail at the crossings that the sign-off configuration names.

The drop analysis assumes that the chip's TopMetal2 straps run east to west over the block, one ``VDD`` and one ``VSS`` strap every 151.2 um, with the ``VSS`` strap half a pitch above the ``VDD`` strap, and that each crossing with a TopMetal1 strap of the same net is a via array that holds the supply. The feed points are written by ``make feed_points`` into the sign-off configuration. A chip grid with a wider pitch must be checked again with its own crossings.

Reset and modes
---------------

The clock must run during reset. ``rst_n`` may change at any time, and it must stay low for at least four clock cycles. ``bist_en`` selects the memory self-test and is taken only during reset, so it must be steady for the whole pulse and for two cycles after ``rst_n`` rises. The block leaves reset four edges after it samples ``rst_n`` high. A reset of this block alone drops the zone in progress and every queued pixel, and the frame packer must discard the unfinished zone when the next first-pixel tag arrives.

Scan uses eight chains with ``scan_mode`` held high for the whole test and ``scan_en`` high for shift, at up to 25 MHz.
