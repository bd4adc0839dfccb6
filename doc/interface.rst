Bistre-MCC interface
====================

Bistre-MCC takes the sixteen low-resolution images of one diverging-wave firing triangle from the beamformer and returns one motion-compensated image to the frame packer. It has one clock, ``clk``, and one reset, ``rst_n``. This note gives everything that is seen at the ports and in the configuration registers, with the arithmetic that decides every output bit, so that the block can be verified from it.

Conventions
-----------

- A transfer on a stream happens at a rising edge of ``clk`` at which both ``valid`` and ``ready`` are high.
- Once ``fp_valid`` is high it stays high, with ``fp_data`` and ``fp_tag`` unchanged, until the transfer happens. Only a reset withdraws it.
- ``fp_valid`` does not wait for ``fp_ready``. It is low for at least one cycle after each transfer, so the east stream carries at most one word every two cycles.
- ``bf_ready`` depends only on the block's own state, never on ``bf_valid``, ``bf_tag`` or ``bf_data`` in the same cycle.
- The beamformer may change or withdraw a beat that has not been taken.
- All numbers are two's complement. ``>>>`` is an arithmetic shift right, which rounds towards minus infinity. Angles are binary angles of 16 bits, in which 1 LSB is pi/32768 and every sum wraps modulo 2^16.

Ports
-----

===========  ====  =====  =====  =========================================================
Port         Side  Dir    Width  Function
===========  ====  =====  =====  =========================================================
clk          S     in     1      clock, 88 MHz in operation, 25 MHz in scan shift
rst_n        S     in     1      reset, active low, asynchronous to ``clk``
bist_en      S     in     1      sampled during reset: 1 selects BIST mode
bist_done    S     out    1      BIST finished
bist_fail    S     out    1      BIST found a mismatch
bf_valid     W     in     1      beamformer stream valid
bf_ready     W     out    1      beamformer stream ready
bf_data      W     in     64     beat data
bf_tag       W     in     6      beat kind and slot
fp_valid     E     out    1      frame packer stream valid
fp_ready     E     in     1      frame packer stream ready
fp_data      E     out    32     pixel or reply word
fp_tag       E     out    2      word kind
scan_mode    N     in     1      test mode, static in test
scan_en      N     in     1      scan shift enable
scan_in      N     in     8      scan chain inputs
scan_out     N     out    8      scan chain outputs
===========  ====  =====  =====  =========================================================

Every output is driven from a register, except ``scan_out``, which comes from the last register of its chain.

Beamformer stream
-----------------

Beat kinds
~~~~~~~~~~

============  ==============  ===================================================================
``bf_tag``    Kind            ``bf_data``
============  ==============  ===================================================================
00 ssss       image beat      {Q1, I1, Q0, I0}, 16 bits each, of slot ``ssss``
01 0000       first beat      as an image beat, slot 0, pixel pair 0 of a new zone
10 0000       register write  address in bits 39:32, write data in bits 31:0
11 0000       register read   address in bits 39:32
============  ==============  ===================================================================

Bits 63:40 of a register beat, and bits 31:0 of a read, are ignored. A beat with kind 01, 10 or 11 whose low four tag bits are not 0000 is malformed.

Zones
~~~~~

A zone is 512 pixels, sent as 4,096 image beats in firing order. Beat ``b`` of a zone (0 to 4,095) carries pixel pair ``k = b mod 256`` (pixels 2k and 2k+1) of slot ``s = b / 256``. Slots 0 to 7 are the ascending half of the triangle, with tilts 0 to 7, and slots 8 to 15 the descending half, with tilts 7 to 0. So descending slot ``8 + j`` has the tilt of ascending slot ``7 - j``.

The input side is either filling a zone or waiting for a first beat. It waits after reset, after a zone is complete and after a zone is abandoned.

- While waiting, a first beat starts a zone at beat 0. Image beats of kind 00 are dropped without being counted.
- While filling, the next image beat must have kind 00 and the expected slot ``s``. It is then taken as beat ``b``. After beat 4,095 the zone is complete and the input waits again.
- A first beat while filling abandons the zone in progress and starts a new zone with it. The abandoned zone produces no output.
- A malformed beat, or an image beat of kind 00 whose slot is not the expected one while filling, is dropped and counted in ``DROPPED``. If it is an image beat, or a first beat with a slot other than 0, the zone in progress is abandoned and the input waits for a first beat.
- Register beats are taken whether a zone is being filled or not, and do not count as image beats.

Flow control
~~~~~~~~~~~~

``bf_ready`` is low while one of these holds, and only then:

- The block is in reset, or in BIST mode.
- Four or more reads were counted at the last edge. A read is counted at every edge from the one after it is taken to the one at which its reply is offered, and an edge at which ``bf_ready`` was high counts one more read, whatever kind of beat it took, or none. The reply queue holds four replies besides the one on the east port.
- One of the next three image beats goes to a memory bank that is still being read for an earlier zone, because the east stream has stalled. The three follow the last beat that has reached the input's state, and a beat reaches it two edges after it is taken. So from two edges after a zone's beat 2,045 is taken, ``bf_ready`` also waits for the zone's descending bank, and from two edges after its beat 4,093, for the next zone's ascending bank, whether or not beats 4,094 and 4,095 have come.

With ``bf_valid`` always high, image beats only and ``fp_ready`` always high, ``bf_ready`` stays high outside reset, and one zone is taken every 4,096 cycles.

Frame packer stream
-------------------

========  ===================  ===================================
fp_tag    Word                 fp_data
========  ===================  ===================================
00        pixel                {Q, I}, 16 bits each
01        first pixel          pixel 0 of a zone, {Q, I}
10        last pixel           pixel 511 of a zone, {Q, I}
11        register reply       {address[7:0], value[23:0]}
========  ===================  ===================================

Pixels leave in pixel order, 0 to 511, and zones in the order in which they were completed on the west stream. A zone's pixels start with tag 01 and end with tag 10. After a reset in mid-zone the frame packer discards an unfinished zone when it sees the next tag 01.

Replies leave in the order of the reads that caused them. When a pixel and a reply are both waiting, the pixel goes first. With ``fp_ready`` high, replies delay a pixel by at most one cycle. Beyond that, the interleaving of replies among pixels is free, and a checker must not depend on it.

Timing figures
~~~~~~~~~~~~~~

- Throughput: one zone per 4,096 cycles, with the source always valid and the sink always ready. The east stream then carries one pixel every eight cycles on average.
- Zone latency: the number of ``clk`` cycles from the edge at which the last beat of a zone is taken to the edge after which its first pixel is offered (the edge at which ``fp_valid`` rises with tag 01). It is at most 53 cycles when ``fp_ready`` has not been low with a pixel due since the block last had no pixel due.

Configuration registers
-----------------------

=============  ===========  ======  ====================================================  ==========================
Address        Name         Access  Content                                               Reset value
=============  ===========  ======  ====================================================  ==========================
0x00 to 0x0F   OFFSET0..15  R/W     bits 7:0, signed offset of slot ``s`` from the        ``2s - 15``
                                    triangle's center, in half slots
0x10           STATUS       R       bits 15:0 ``ZONES``, bits 23:16 ``DROPPED``           0
other          (none)       R       reads 0, writes are ignored                           0
=============  ===========  ======  ====================================================  ==========================

- ``ZONES`` counts zones completed since reset and wraps at 2^16.
- ``DROPPED`` counts dropped malformed or out-of-order beats, and stops at 255.
- A write to OFFSET takes bits 7:0 of the write data. Writes to STATUS are ignored.
- A read returns one reply, ``{address, value}``. An OFFSET value is sign-extended to 24 bits.

Ordering rules:

- Beats take effect in stream order. A read returns the register as it is after every earlier beat of the stream, so a read after a write to the same register returns the new value.
- The offsets that apply to a zone are those in the registers when the zone's last beat is taken. A write before the last beat in stream order applies to that zone, a write after it applies to the next one, whatever the east stream does in the meantime.
- A write produces no reply.

Processing
----------

The output of a zone depends only on its 4,096 beats, the parameter ``CORR_WIDTH`` (written ``W`` below, from 10 to 16, 10 as built), the offsets that apply to it and the release, which changes only the phase estimate. For each pixel pair ``k`` and each pixel ``n`` (0 for the even pixel, 1 for the odd), write ``S[t] = (I[t], Q[t])`` for the pixel's sample in slot ``t``.

Pair correlation
~~~~~~~~~~~~~~~~

With ``h = 2W - 20`` and for ``j`` from 0 to 7, ``D = S[8 + j]`` and ``A = S[7 - j]``:

- ``di = D.I >>> (16 - W)``, ``dq = D.Q >>> (16 - W)``, ``ai = A.I >>> (16 - W)``, ``aq = A.Q >>> (16 - W)``
- ``re = di*ai + dq*aq`` and ``im = dq*ai - di*aq``, exactly
- ``round(x) = (x + 2^(h-1)) >>> h``, or ``x`` when ``h = 0``
- ``C.re = sum of round(re)`` and ``C.im = sum of round(im)`` over the eight pairs

Each term is at most 2^19 in magnitude, so each component of ``C`` is at most 2^22 in magnitude and the 24-bit sums never overflow.

Phase estimate
~~~~~~~~~~~~~~

Release 1.0 is the block's first released layout. Release 1.1 is a functional ECO on that layout, which adds a normalization step to the phase estimate. Every other rule in this note holds for both releases.

If ``C.re = 0`` and ``C.im = 0``, then ``phi = 0``. Otherwise ``C`` is folded into the right half-plane, normalized in release 1.1 and vectored by a 14-step CORDIC:

- fold: if ``C.re < 0``, then ``x0 = -C.re``, ``y0 = -C.im`` and ``z0 = -32768``, else ``x0 = C.re``, ``y0 = C.im`` and ``z0 = 0``
- release 1.0: ``x = x0``, ``y = y0``, ``z = z0``
- release 1.1: ``s = max(min(k(x0), k(y0)) - 3, 0)``, ``x = x0 * 2^s``, ``y = y0 * 2^s``, ``z = z0``
- for ``i`` from 0 to 13: if ``y >= 0``, then ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + T[i]``; else ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - T[i]``
- ``a`` is the final ``z`` as a signed 16-bit binary angle
- ``phi = (a + 4) >>> 3``, computed as an integer without wrapping, from -4,096 to 4,096

``x0`` and ``y0`` are 26-bit signed words, ``x0`` from 0 to 2^23 and ``y0`` from -2^23 to 2^23. For a 26-bit word ``v``, ``k(v)`` is the number of leading bits equal to its sign bit ``v[25]``, from 1 to 26. Note that ``k(v) - 1`` is the leading-zero count of bits 25 to 1 of ``v XOR (v << 1)``, so the normalization needs no negation.

In words, ``s`` is the largest shift, from 0 to 23, after which ``x`` and ``y`` both still lie in [-2^23, 2^23). The exceptions are ``x0 = 2^23`` (the fold of ``C.re = -2^23``) and ``y0 = 2^23`` (the fold of ``C.im = -2^23`` with ``C.re < 0``), which lie outside that range already and get ``s = 0``. The pair correlation never produces those sums, because it keeps both components within 2^22 in magnitude, but the rule covers every 24-bit sum. The normalization comes after the zero rule, since a zero sum has no direction, and after the fold, so it never sees a negative ``x0``.

``x`` and ``y`` need 26 bits in both releases. At the first CORDIC step both are at most 2^23 in magnitude, so the vector is at most ``sqrt(2) * 2^23`` long, and the CORDIC gain of 1.6468 keeps every intermediate value within ``2.33 * 2^23``, below 2^25. ``T[i]`` is ``atan(2^-i)`` in binary angle units, rounded to the nearest integer:

====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
i     0     1     2     3     4    5    6    7   8   9   10  11  12  13
T[i]  8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1
====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==

``phi`` is the Doppler phase per slot: the angle of ``C`` spans the mean pair lag of eight slots, since pair ``j`` spans ``2j + 1`` slots.

Examples (``-8`` as a 26-bit word is 23 ones, then 000):

==============  ==================  ==================  ==  ====================  ===============  ===============
``C``           ``x0``, ``k(x0)``   ``y0``, ``k(y0)``   s   ``x``, ``y``          1.1: a, phi      1.0: a, phi
==============  ==================  ==================  ==  ====================  ===============  ===============
(8, 0)          8, 22               0, 26               19  2^22, 0               1, 0             805, 101
(0, -8)         0, 26               -8, 23              20  0, -2^23              -16383, -2048    -15579, -1947
(2, -1)         2, 24               -1, 26              21  2^22, -2^21           -4835, -604      1797, 225
(-2^23, 0)      2^23, 2             0, 26               0   2^23, 0               -32767, -4096    -32767, -4096
==============  ==================  ==================  ==  ====================  ===============  ===============

In release 1.1, ``a`` is within 4 LSB of the angle of ``C`` for every sum that we vectored through the reference model: every integer magnitude from 1 to 2^17 in 2,048 directions, with each component rounded to an integer. Release 1.0 vectors short sums coarsely. Its error reaches 6,633 LSB (36 degrees) at ``C = (2, -1)`` and still exceeds 4 LSB at ``C = (-43167, -49820)``, which is about 2^16 long.

Both pixels of a pair are vectored side by side, one CORDIC step a cycle. The sum is loaded in the cycle in which the previous pair takes its last step, and step 13, whose angle is 1 LSB, is settled by choosing between the two results of step 12, so release 1.0 takes 13 cycles a pixel pair. The normalization takes a cycle of its own between the load and step 0, so release 1.1 takes 14, exactly the estimator's budget of 14, which keeps it one pair ahead of the drain's 16 cycles a pair. On the release 1.1 RTL the workload run takes one zone every 4,096 cycles with a largest zone latency of 34 cycles (release 1.0: 33), against the limit of 53.

Weak echoes
^^^^^^^^^^^

A pure echo of amplitude ``A`` moving at ``phi_true`` rad per slot has the sample ``I = A * cos(p + phi_true * t)``, ``Q = A * sin(p + phi_true * t)`` in slot ``t``, each rounded to the nearest integer. We vectored such echoes through the reference model with ``W = 10``, 1.1 * 10^10 of them for each release, on this grid:

- start phases ``p = 2 * pi * n / 4096`` for ``n`` from 0 to 4,095
- ``|phi_true|`` from 0.002 to 0.005 rad per slot in steps of 0.0001, and from 0.005 to 0.3 in steps of 0.001 (326 rates), each with both signs
- ``A`` from 16 to 1,008 in steps of 16, from 1,024 to 2,044 in steps of 4, every integer from 2,048 to 4,095, from 4,096 to 8,188 in steps of 4, from 8,192 to 32,736 in steps of 32, and 32,767 (4,160 amplitudes)

On this grid, in both releases, every echo with ``A`` of at least 2,943 (about 46 LSB of the 10-bit operand) meets two figures:

- ``phi`` is not zero and has the sign of ``phi_true``
- ``phi * pi / 32768`` is within 0.015 rad per slot of ``phi_true``

The largest error there is 0.01495 rad per slot (``A = 2,952``, ``phi_true = +0.3``, ``n = 3,215``). These are results on the grid, not bounds for every start phase and rate. At ``A = 2,942`` and ``phi_true = 0.002``, the start phase ``n = 3,574`` leaves every operand at (32, -33) in all sixteen slots, so ``C.im = 0`` and ``phi = 0``, and ``-0.002`` has such a start phase as well. With start phases in steps of 2 * pi / 16,384, two echoes at ``A = 2,943`` and ``|phi_true| = 0.002`` still give ``phi = 0``. The normalization cannot help there, because ``C.im`` is already zero.

What the normalization removes is a reversed sign at low amplitude. On the same grid:

=========================================================  ===========  ===================================
Pure echoes on the grid, ``W = 10``                        Release 1.0  Release 1.1
=========================================================  ===========  ===================================
``phi`` nonzero with the right sign, from ``A``            2,943        2,943
largest error from that amplitude up (rad per slot)        0.01495      0.01495
``phi`` never of the opposite sign, from ``A``             1,792        432
the same for ``|phi_true|`` up to 0.1                      1,792        16 (every grid amplitude)
=========================================================  ===========  ===================================

The ``phase`` bench run plays the ``weak`` case after its own. The case generator asserts both figures for each of its 2,048 pixels, which are grid echoes of both signs from 2,943 up: the 256 start phases of each sign with the smallest ``|phi|`` at 2,943 and 0.002 rad per slot, the 16 start phases of each sign with the largest error at each amplitude from 2,943 to 2,958 and 0.3 rad per slot, and 1,024 random grid points. Its offsets are ``2t + 97``, so a phi error of 1 LSB changes every one of its pixels.

Rotation
~~~~~~~~

Slot ``t`` of the pixel is turned by minus ``theta[t] = (phi * OFFSET[t] + 1) >>> 1``, taken modulo 2^16 as a signed binary angle. OFFSET is in half slots, so ``theta`` is ``phi`` times the slot's distance from the triangle's center. The rotation is a 14-step CORDIC with its gain removed:

- ``r = -theta`` modulo 2^16, signed; ``x = 4 * I``, ``y = 4 * Q``
- if bits 15 and 14 of ``r`` differ: ``x = -x``, ``y = -y``, and ``r`` is ``r - 32768`` modulo 2^16, signed
- for ``i`` from 0 to 13: if ``r >= 0``, then ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``r' = r - T[i]``; else ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``r' = r + T[i]``
- ``R.I = (x * 39797 + 2^17) >>> 18`` and ``R.Q = (y * 39797 + 2^17) >>> 18``

``x`` and ``y`` need 21 bits and ``r`` 18 bits. The constant 39,797 is 2^16 divided by the CORDIC gain of 1.64676, rounded, so the rotation has unit gain. ``R`` needs 17 bits, since a full-scale sample turned by 45 degrees reaches 46,341 on one axis.

Compounding
~~~~~~~~~~~

The pixel is the sum of its sixteen rotated samples, divided by 16 with rounding and saturated to 16 bits:

- ``P.I = sat((sum of R.I over the 16 slots + 8) >>> 4)``, likewise ``P.Q``
- the sum of sixteen ``R`` values needs 21 bits
- ``sat`` clamps to the range -32,768 to 32,767

A stationary pixel with the same sample in all slots therefore comes out within three LSBs of that sample.

Reset
-----

``rst_n`` is taken through a two-stage synchronizer on both edges, so the block enters and leaves reset at ``clk`` edges and the clock must run during reset. Let ``E`` be the first rising edge at which ``rst_n`` is sampled low, and ``F`` the first at which it is sampled high again.

- After edge ``E + 1`` the block is in reset: ``bf_ready``, ``fp_valid``, ``bist_done`` and ``bist_fail`` are low, every zone in progress, every queued pixel and reply is discarded, the registers return to their reset values and the input waits for a first beat. The memories keep their contents, which are never read before being written again.
- The mode register loads ``bist_en`` at every edge from ``E + 3`` to ``F + 1``.
- The block leaves reset at edge ``F + 4``. ``bf_ready`` is high from edge ``F + 4`` in functional mode unless a flow-control cause holds, so the first beat can be taken at edge ``F + 5``.
- The minimum reset is ``rst_n`` low for four rising edges of ``clk``, with ``bist_en`` steady from edge ``E`` to edge ``F + 1``. This covers an uncertainty of one edge at each end of the pulse, the synchronizer, and the two edges between a mode change and the first memory access. A pulse of that length can be sampled low at only two edges (``F = E + 2``), which is all that the block needs.

No port accepts a transfer while the logic behind it is in reset. A pixel offered on the east stream when reset arrives is withdrawn, and the frame packer sees its zone without a last pixel.

Modes
-----

==========  ========  =============  ===========  ==================================================
Mode        ``clk``   ``scan_mode``  ``scan_en``  Behaviour
==========  ========  =============  ===========  ==================================================
functional  11.36 ns  0              0            as above; ``bist_done`` and ``bist_fail`` stay low
BIST        11.36 ns  0              0            ``bf_ready`` and ``fp_valid`` stay low
scan shift  40 ns     1              1            chains shift from ``scan_in`` to ``scan_out``
==========  ========  =============  ===========  ==================================================

The mode is chosen only by ``bist_en`` during reset. Every memory's BIST enable follows the mode register. Around each change of that register, in the edge before and the edge after it, no memory enable is high, since the memories forbid it.

In scan mode the clock gates pass the clock, the reset synchronizer is bypassed so that ``rst_n`` clears the registers directly, and every memory enable is held low. The mode register holds its value while ``scan_mode`` is high and is on no scan chain, so the memories' BIST enables never change in scan mode, even when it starts one edge after a self-test access. Functional behaviour with ``scan_mode`` high is not specified. The block must be reset after scan mode, and its outputs are not specified from the fall of ``scan_mode`` until it leaves that reset.

Memory self-test
~~~~~~~~~~~~~~~~

In BIST mode the test starts when the block leaves reset and runs on all ten memories at once, with ``P`` the pattern 0x5555 (alternating bits, bit 0 set) over the word width and ``~P`` its complement:

=======  ==========  ==================================
Element  Order       Operations at each address
=======  ==========  ==================================
M0       ascending   write ``P``
M1       ascending   read ``P``, write ``~P``
M2       descending  read ``~P``, write ``P``
M3       ascending   read ``P``
=======  ==========  ==================================

The image banks (2,048 words) are tested on their one port. The correlation memories (256 words) are written on port A and read on port B. One address sequence of 2,048 steps drives all ten, and a correlation memory takes part only at addresses below 256. Each read is compared with its expected word at the memory's read register.

- ``bist_fail`` rises at the first mismatch and stays high until reset.
- ``bist_done`` rises when the last read has been compared, at most 12,400 cycles after the block leaves reset, and stays high until reset.
