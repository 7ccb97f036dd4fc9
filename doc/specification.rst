eldfell-pce specification
=========================

eldfell-pce emulates the optical channel of a dual-polarization coherent link. It sits on the test ASIC for laser
intersatellite modems between the pattern source and the DAC serializers, and the chip carries two instances, one
for each link direction. Every core cycle the block accepts two dual-polarization samples, rotates their
polarization by a slowly drifting Jones matrix that also carries laser phase noise, delays one polarization against
the other by a programmed whole and fractional number of samples, and sends two samples on. At 1,125 MHz this is
2.25 GS/s for each polarization, and at 1,250 MHz 2.5 GS/s.

The block is hardened as one flat ASAP7 macro whose top module is ``eldfell_pce``. One database is signed off at two
speed grades, 1,125 MHz and 1,250 MHz at the SS corner (0.63 V, 100 C), with hold also met at FF. The grades differ
only in the ``core_clk`` period, the bound on the clock crossings and the throughput. The ports and registers are
given in *eldfell-pce ports and registers*, and what the chip team must know to instantiate it is in *eldfell-pce
integration notes*.

The RTL is frozen at commit ``a975f9b``, together with the outline given under *Floorplan*. A later change of the RTL
needs a reason from a report, a review or a failing test.

::

    din --> S0 --> rotator lane 0 (sample 0) --+--> X delay line, 2 SRAMs --> offset by C ---------+--> S11 --> dout
                   rotator lane 1 (sample 1) --+--> Y delay line, 2 SRAMs --> FIR of FD_TAPS taps --+
                            ^
                            | active matrix, 96 bits, loaded every 8 pairs
                   pce_coef <-- pce_drift (quaternion), pce_phase (phase and sine table)

Design
------

Both samples of a pair pass through two rotator lanes that share one active matrix. The rotated X samples of both
lanes go to the X delay line and the rotated Y samples to the Y delay line. Each delay line is a pair of SRAMs that
delays its polarization by a programmed whole number of samples. The slow axis (Y) then passes through a
fractional-delay FIR whose taps are loaded over APB. The fast axis (X) is delayed by the FIR's centre-tap index, so
that a unit centre tap aligns the two axes. Both axes are rounded and saturated to 8 bits in front of the output
register.

The impairment state steps once every matrix period of eight pairs. The drift generator turns a unit quaternion by a
small rotation drawn from its LFSR and renormalizes it with one Newton step. The phase accumulator adds a constant
increment and an LFSR random walk. The coefficient unit maps the quaternion and the phase to the 2x2 Jones matrix,
which both lanes start to use on the same pair.

The block advances only when a pair arrives. Every pipeline register after the input register, and every piece of
impairment state, is enabled by the registered input valid, so the output stream depends on the input pair sequence
alone and never on the gaps between pairs.

.. list-table:: Modules
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``eldfell_pce``
     - top level, port registers, ``adv`` replicas, pair counter, period position, commit logic, working
       configuration, clock gates by region and by impairment step
   * - ``pce_rotator``
     - one lane, a 2x2 complex butterfly of 8-bit samples by Q1.11 entries, 16 real products (two instances)
   * - ``pce_drift``
     - unit quaternion, drift LFSR, rotation step and Newton step
   * - ``pce_phase``
     - phase accumulator, phase LFSR, 64-entry quarter-wave sine table
   * - ``pce_coef``
     - quaternion and phase to the Jones matrix, and the 96-bit active matrix register
   * - ``pce_delay_line``
     - write and read pointers, fill count, sample select and fill mask of one polarization (two instances)
   * - ``pce_delay_ram``
     - wrapper of one ``fakeregfile_128x64`` (four instances)
   * - ``pce_fd_fir``
     - fractional-delay FIR on Y and the matching delay on X, two samples a cycle, I and Q
   * - ``pce_regfile``
     - APB slave, shadow registers, commit request, status
   * - ``pce_clock_gate``, ``pce_sync``, ``pce_reset_sync``
     - wrappers of the ICG cell, the two-stage synchronizer and the reset synchronizer
   * - ``pce_booth_row``, ``pce_csa_tree``, ``pce_lfsr``
     - radix-4 Booth row, 3:2 carry-save tree and seeded LFSR, shared by the datapath units

Formats and arithmetic
----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Format
   * - Port sample component (X I, X Q, Y I, Y Q)
     - signed 8-bit integer
   * - Rotator output and delay-line sample (I and Q)
     - signed 10-bit integer
   * - Quaternion component
     - signed 18-bit, Q1.17
   * - Newton factor
     - signed 19-bit, Q2.17
   * - Phase
     - unsigned 16-bit, 2^16 to a turn
   * - Sine and cosine, Jones matrix entry
     - signed 12-bit, Q1.11
   * - FIR tap
     - signed 12-bit, Q2.10
   * - LFSR state
     - 16 bits

Every formula below is exact integer arithmetic up to the one rounding that it names. There is no truncation of
intermediate values. The following functions are used.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Function
     - Value
   * - ``rhe(v, s)``
     - ``v / 2^s`` rounded to nearest, ties to even. With ``q = floor(v / 2^s)``, ``r = v - q * 2^s`` and
       ``h = 2^(s-1)``, the result is ``q + 1`` if ``r > h``, or if ``r == h`` and ``q`` is odd, and ``q`` otherwise.
   * - ``satN(v)``
     - ``v`` clamped to ``[-2^(N-1), 2^(N-1) - 1]``
   * - ``symsat18(v)``
     - ``v`` clamped to ``[-(2^17 - 1), 2^17 - 1]``
   * - ``ones4(b)``
     - the 4-bit field ``b`` read as ones' complement (-7 to 7), which is ``b`` for ``b[3] = 0`` and ``b - 15``
       otherwise. Both 0000 and 1111 read 0, so over the LFSR's 65,535 states the value has a mean of exactly 0.

The parameter ``FD_TAPS`` (2 to 5) sets the number of FIR taps. ``C = floor((FD_TAPS - 1) / 2)`` is the centre-tap
index, so ``C`` is 0, 1, 1 and 2 for 2, 3, 4 and 5 taps. The block is built with ``FD_TAPS`` 4 and therefore
``C = 1``. The tap count was chosen after trial synthesis at three and four taps as the one that comes nearest
50,000 placed cells (47,993 at three taps in run r01, 50,818 at four in run r02). Throughput is the same at every
tap count.

Pipeline
--------

Pairs and adv
~~~~~~~~~~~~~

The input register S0 loads ``din_data`` and ``din_valid`` at every ``core_clk`` edge. ``adv`` is the registered
``din_valid``, forced to 0 while the core is in reset. It is kept as several registered replicas, one for each region,
which synthesis must not merge. An edge at which ``adv`` is 1 is an adv edge. Every register from S1 on except
``dout_valid``, and all impairment state, change only at adv edges. Their clock gates are enabled by the nearest
``adv`` replica OR the local reset copy, and the gates of the impairment steps also decode the period position
(see Impairment steps). The output register is a port register and is never gated, so it uses a multiplexer enable.

Pairs are numbered from 0 since the last core reset, and ``E_n`` is the adv edge at which pair ``n`` moves from S0
into S1. Pair ``n`` enters stage ``Sj`` at ``E_(n+j-1)``.

Each pair carries a valid bit from S1 to S11. Reset clears every valid bit, and the S1 valid bit loads 1 at every
adv edge, so the cleared contents that fill the pipeline after a reset are never sent. ``dout_valid`` is registered
at every edge as ``adv`` AND the S10 valid bit. ``dout_data`` (S11) loads S10 at adv edges and holds otherwise.

Output pair ``n`` is therefore registered at ``E_(n+10)``. This is the n+10 rule. Pair ``n`` leaves once input pair
``n+10`` has arrived, and a segment of ``N`` accepted pairs between two core resets gives ``max(0, N - 10)`` output
pairs. Once a segment holds ten pairs, ``dout_valid`` repeats ``din_valid`` two cycles later.

Stages
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Pair n enters
     - Work
   * - S0
     - every edge
     - input register, ``adv`` and its replicas
   * - S1
     - ``E_n``
     - rotator partial products and first compression, both lanes, from the active matrix
   * - S2
     - ``E_(n+1)``
     - compression to one carry-save pair for each output component
   * - S3
     - ``E_(n+2)``
     - carry-propagate add, ``rhe`` by 11, ``sat10``
   * - S4
     - ``E_(n+3)``
     - delay-line write register (address, 60-bit word, enable) for each polarization
   * - S5
     - ``E_(n+4)``
     - SRAM write edge, read address register, sample select and fill mask
   * - S6
     - ``E_(n+5)``
     - SRAM read edge
   * - S7
     - ``E_(n+6)``
     - selected and masked delay-line output pair of both axes into the sample window
   * - S8
     - ``E_(n+7)``
     - FIR products on Y, X held to match
   * - S9
     - ``E_(n+8)``
     - FIR compression
   * - S10
     - ``E_(n+9)``
     - FIR add, ``rhe`` by 10 and ``sat8`` on Y, ``sat8`` on X
   * - S11
     - ``E_(n+10)``
     - output register, ``dout_valid``

Latency
~~~~~~~

Latency is counted in ``core_clk`` cycles from the cycle in which a sample is at ``din_data`` to the cycle in which it
is at ``dout_data``, on an unbroken stream with zero programmed delay and a unit centre tap. It is 12 cycles. A sample
that the offset ``C`` moves into the next output pair takes 13 (with ``C = 1``, sample 1 of pair ``n-1`` leaves as
sample 0 of output pair ``n``). The largest latency is 12 at ``FD_TAPS`` 2 and 13 at 3 to 5, within the 16 cycles
allowed. At the built four taps sample 0 takes 12 cycles and sample 1 takes 13. With gaps in the input the latency in
cycles grows, and only the n+10 rule holds.

Trailing pairs
~~~~~~~~~~~~~~

To get the full response of the last useful input pair ``n``, the source must follow it with

::

    10 + floor((D + FD_TAPS) / 2)

more pairs, where ``D`` is the larger of ``DELAY_X`` and ``DELAY_Y``. The last sample of pair ``n`` is
``2n + 1``. On Y it reaches output sample ``2n + 1 + D + FD_TAPS - 1`` at the latest, and on X it reaches
``2n + 1 + D + C``, which is never later. That output sample lies in output pair ``n + floor((D + FD_TAPS) / 2)``,
which leaves when input pair ``n + floor((D + FD_TAPS) / 2) + 10`` arrives. With the built four taps this is 12
pairs at ``D = 0`` and 266 at ``D = 509``.

Matrix periods and impairment state
-----------------------------------

Period ``k`` holds pairs ``8k`` to ``8k + 7``, counted as they enter S1. The boundary edge of period ``k`` (for
``k >= 1``) is ``E_(8k-1)``, the adv edge at which pair ``8k - 1`` enters S1. At each boundary edge, in one cycle,
the following loads take place together:

- The active matrix loads ``M_k``, so pairs ``8k`` to ``8k + 7`` of both lanes are rotated by ``M_k``.
- The quaternion loads ``q_k``, the phase ``phi_k``, and the LFSRs ``L_k`` (drift) and ``P_k`` (phase).
- A pending commit loads the working configuration (see Configuration and commit).

The period position is the number of adv edges since reset, modulo 8, so a boundary edge is an adv edge at which
the position is 7. The units compute ``q_k``, ``phi_k`` and ``M_k`` during period ``k - 1`` in registered steps
with shared multipliers. Only the loaded values are visible, through the matrix.

Impairment steps
~~~~~~~~~~~~~~~~

Each step of ``pce_drift``, ``pce_phase`` and ``pce_coef`` is read once a period, so its registers load only at
the adv edge with their period position ``pos``, and at every edge of a core reset. Their clock gate is enabled by
``adv_band`` AND the decoded ``pos``, OR ``band_reset``. The inputs of every step hold still from one boundary
edge to the next, and every register that reads a step loads later in the same period, before the step loads
again. Each use therefore sees the value that a register loaded at every adv edge would hold. A core reset sets
``pos`` to 0, and the steps of period 0 then run in order from the first pair. The LFSRs load only at boundary
edges and sit behind the state gates.

.. list-table:: Step gates
   :header-rows: 1
   :widths: 24 12 64

   * - Gated clock
     - ``pos``
     - Registers
   * - ``clk_drift_rotation``
     - 0
     - ``rotation_sum``, ``rotation_carry`` of each component
   * - ``clk_drift_round``
     - 1
     - ``rotation_round``
   * - ``clk_drift_rotated``
     - 2
     - ``rotated``
   * - ``clk_drift_product``
     - 3, 6
     - ``partial_sum``, ``partial_carry`` (squares at 3, products with the factor at 6)
   * - ``clk_drift_norm``
     - 4
     - ``norm_sum``, ``norm_carry``
   * - ``clk_drift_factor``
     - 5
     - ``factor``
   * - ``clk_drift_state``
     - 7
     - quaternion ``state``, drift LFSR
   * - ``clk_phase_step``
     - 0
     - ``phase_step``
   * - ``clk_phase_sum``
     - 1
     - ``next_phase``
   * - ``clk_phase_table``
     - 2
     - sine and cosine magnitudes and signs
   * - ``clk_phase_sign``
     - 3
     - ``next_sine``, ``next_cosine``
   * - ``clk_phase_state``
     - 7
     - ``current_phase``, ``phase_cosine``, ``phase_sine``, phase LFSR
   * - ``clk_coef_products``
     - 1 to 4
     - carry-save products of both multipliers
   * - ``clk_coef_totals``
     - 2 to 5
     - product totals
   * - ``clk_coef_entries``
     - 3 to 6
     - entry pairs
   * - ``clk_coef_active``
     - 7
     - active matrix

The multiplier inputs are held still between uses. ``pce_coef`` selects operand step 0 at ``pos`` 0 and 1, step
``pos - 1`` at ``pos`` 2 and 3 and step 3 from ``pos`` 4 to 7, and its sign selection holds step 3 outside ``pos``
3 to 6, so its two multipliers and its entry adders see one change for each step in use. The Newton multipliers
of ``pce_drift`` keep the factor selected from ``pos`` 6 to ``pos`` 2, so their multiplicand changes only when a
new component or a new factor loads.

.. list-table:: State after core reset (period 0)
   :header-rows: 1
   :widths: 30 70

   * - State
     - Value
   * - ``q_0 = (a, b, c, d)``
     - (131071, 0, 0, 0)
   * - ``phi_0``
     - 0
   * - ``L_0``, ``P_0``
     - 0xACE1, 0x5EED
   * - ``M_0``
     - identity (``J11r = J22r = 2047``, every other entry 0)
   * - working configuration
     - the defaults of the register map

For ``k >= 1``, with ``cfg_(k-1)`` the working configuration in force during period ``k - 1``, the state steps as
follows.

::

    M_k   = coef(q_(k-1), phi_(k-1))
    q_k   = drift(q_(k-1), L_(k-1), cfg_(k-1).DRIFT_STEP)
    phi_k = (phi_(k-1) + cfg_(k-1).PHASE_INC + walk(P_(k-1), cfg_(k-1).PHASE_WALK)) mod 2^16
    L_k   = fixD(DRIFT_SEED being committed)   if a commit acts at boundary k, else lfsr^8(L_(k-1))
    P_k   = fixP(PHASE_SEED being committed)   if a commit acts at boundary k, else lfsr^8(P_(k-1))

``fixD(0)`` is 0xACE1 and ``fixP(0)`` is 0x5EED, and both return any other seed unchanged, because an LFSR at zero
would stay there.

LFSR
~~~~

Both LFSRs are 16-bit Fibonacci registers with the polynomial x^16 + x^14 + x^13 + x^11 + 1. One step is
``lfsr(L) = {L[14:0], L[15] ^ L[13] ^ L[12] ^ L[10]}``, and ``lfsr^8`` is eight steps.

Phase walk
~~~~~~~~~~

``walk(P, W)`` is 0 when ``W`` is 0, and ``ones4(P[3:0]) * 2^(W-1)`` for ``W`` from 1 to 8. The walk has zero mean,
so it spreads the phase without a frequency offset. ``PHASE_INC`` is the only frequency offset.

Drift
~~~~~

With ``q = (a, b, c, d)`` in units of 2^-17, ``S = DRIFT_STEP`` and ``L`` the drift LFSR, the step angles are zero
when ``S`` is 0 and are otherwise as follows.

::

    x = ones4(L[3:0])  * 2^(S-1)
    y = ones4(L[7:4])  * 2^(S-1)
    z = ones4(L[11:8]) * 2^(S-1)

Each angle has zero mean, so the quaternion wanders with no steady turn about any axis.

The quaternion is multiplied on the right by ``r = (1, x, y, z)`` (``q * r``), and each component saturates.

::

    a1 = symsat18(a + rhe(-b*x - c*y - d*z, 17))
    b1 = symsat18(b + rhe( a*x + c*z - d*y, 17))
    c1 = symsat18(c + rhe( a*y - b*z + d*x, 17))
    d1 = symsat18(d + rhe( a*z + b*y - c*x, 17))

One Newton step then renormalizes it. The factor ``f`` has one more integer bit than the components.

::

    norm = a1^2 + b1^2 + c1^2 + d1^2      (units of 2^-34)
    f    = 3 * 2^16 - rhe(norm, 18)       (Q2.17)
    a2   = symsat18(rhe(a1 * f, 17)), and likewise b2, c2 and d2

``drift`` returns ``(a2, b2, c2, d2)``. The saturation after both steps matters. From (131071, 0, 0, 0) with
``S = 0`` the factor is 131073 and ``rhe(131071 * 131073, 17)`` is 131072, which would wrap to -1.0 in 18 bits and
turn the matrix from I to -I. It saturates to 131071 instead.

Sine table
~~~~~~~~~~

The table holds ``T[i] = round(2047 * sin(2 * pi * i / 256))`` for ``i`` from 0 to 63. No entry lies on a rounding
tie. ``T[0]`` is 0, ``T[16]`` is 783, ``T[32]`` is 1447 and ``T[63]`` is 2046. For an 8-bit angle ``j`` (256 to a
turn) with quadrant ``Q = j[7:6]`` and index ``i = j[5:0]``, the sine is as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Q
     - ``sin8(j)``
   * - 0
     - ``T[i]``
   * - 1
     - 2047 if ``i`` is 0, else ``T[64 - i]``
   * - 2
     - ``-T[i]``
   * - 3
     - -2047 if ``i`` is 0, else ``-T[64 - i]``

``cos8(j) = sin8((j + 64) mod 256)``. The matrix uses the angle ``j = phi[15:8]``, with ``cs = cos8(j)`` and
``sn = sin8(j)`` in Q1.11.

Coefficients
~~~~~~~~~~~~

The Jones matrix applies the phase ``e^(j phase) = cs + j sn`` to the quaternion's rotation.

::

    J11 = ( a + jb)(cs + j sn)    J11r =  a*cs - b*sn    J11i = a*sn + b*cs
    J12 = ( c + jd)(cs + j sn)    J12r =  c*cs - d*sn    J12i = c*sn + d*cs
    J21 = (-c + jd)(cs + j sn)    J21r = -c*cs - d*sn    J21i = d*cs - c*sn
    J22 = ( a - jb)(cs + j sn)    J22r =  a*cs + b*sn    J22i = a*sn - b*cs

Each entry is ``sat12(rhe(sum, 17))`` of its Q2.28 sum, so an entry of exactly +1.0 saturates to 2047. Only the
eight products ``a*cs``, ``b*sn``, ``a*sn``, ``b*cs``, ``c*cs``, ``d*sn``, ``c*sn`` and ``d*cs`` are distinct.
The 96-bit active matrix holds, from the low bits up, J11r, J11i, J12r, J12i, J21r, J21i, J22r and J22i, 12 bits
each.

Rotator
-------

Lane 0 rotates sample 0 of each pair and lane 1 sample 1, both with the active matrix. With ``X = XI + jXQ`` and
``Y = YI + jYQ`` the 8-bit input components, the lane computes ``Xo = J11 X + J12 Y`` and ``Yo = J21 X + J22 Y``.

::

    XoI = J11r*XI - J11i*XQ + J12r*YI - J12i*YQ
    XoQ = J11r*XQ + J11i*XI + J12r*YQ + J12i*YI
    YoI = J21r*XI - J21i*XQ + J22r*YI - J22i*YQ
    YoQ = J21r*XQ + J21i*XI + J22r*YQ + J22i*YI

Each output is ``sat10(rhe(sum, 11))``. With the identity matrix every 8-bit input passes unchanged.

Delay lines
-----------

The X and Y delay lines are alike. The rotated samples of one polarization are ``s[i]`` (10-bit I and Q), with
``s[2n]`` and ``s[2n+1]`` from pair ``n`` and ``s[-1] = 0``.

Write side
~~~~~~~~~~

Each word holds three consecutive samples, the last one of the previous pair and both of this pair. Because of this
any delay, odd or even, is read from one word with one pointer.

.. list-table:: Delay-line word for pair n
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 19:0
     - ``s[2n-1]`` (held in a register that core reset clears)
   * - 39:20
     - ``s[2n]``
   * - 59:40
     - ``s[2n+1]``
   * - 63:60
     - zero

Within each 20-bit sample, I is in the low 10 bits and Q in the high 10 bits. Word ``n`` is written at word address
``n mod 256`` at the SRAM write edge ``E_(n+4)``. Only valid pairs write (write enable = ``adv`` AND the S4 valid
bit), so the write pointer counts valid pairs since reset. Address bit 7 picks one of the polarization's two macros
(X0 and X1, or Y0 and Y1) and bits 6:0 the row.

Read side
~~~~~~~~~

Pair ``p`` is read with the delay ``D`` in force for it (0 to 509 samples, ``DELAY_X`` for X and ``DELAY_Y`` for Y).
The word offset is ``floor(D / 2)`` (0 to 254) and the word read is ``w = p - floor(D / 2)``. The delay-line output
pair ``P_p = (u[2p], u[2p+1])`` is then as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Condition
     - ``P_p``
   * - ``w < 0``, or pair ``p`` not valid
     - zero
   * - ``D`` even
     - ``(word[39:20], word[59:40])``
   * - ``D`` odd
     - ``(word[19:0], word[39:20])``

In both cases ``u[i] = s[i - D]``. The fill mask (``w < 0``) is needed because SRAM contents are never initialized.
It uses the fill count, the number of valid words written since reset, saturating at 255. ``w >= 0`` is the same as
fill count > ``floor(D / 2)``, where the count includes pair ``p``'s own word.

Read and write spacing
~~~~~~~~~~~~~~~~~~~~~~

The read address for pair ``p`` is registered at ``E_(p+4)``, the edge at which word ``p`` is written, and the read
takes place at ``E_(p+5)``, the edge at which word ``p + 1`` is written. At that edge the read address trails the
write address by ``floor(D / 2) + 1`` words. The two addresses are equal modulo 256 only for an offset of 255, and an
offset of 255 would also mean that the word read is overwritten at the edge that reads it. The largest offset is
therefore 254 and the largest delay 509. A read and a write can reach one macro at one edge, but never one row.

Delay changes
~~~~~~~~~~~~~

A delay change acts on the delay-line output pairs, from the first pair that is read with the new delay. The FIR
window and the fast-axis offset work on the stream of delay-line output pairs, so for two pairs after a change the
window still holds pairs that were read with the old delay. Both samples of one delay-line output pair always come
from one word and one delay.

FIR and fast-axis offset
------------------------

The sample window holds the current delay-line output pair ``P_p`` and the two before it, ``P_(p-1)`` and
``P_(p-2)``, for each axis. The window is zero after reset, and the invalid stages of the pipeline fill enter it as
zeros. With ``u[2p]`` and ``u[2p+1]`` the samples of ``P_p``, ``u[2p-1]`` the second sample of ``P_(p-1)``, and so
on, and with ``h[0]`` to ``h[FD_TAPS-1]`` the taps in force for pair ``p``, the two output samples ``i = 2p`` and
``i = 2p + 1`` are computed as follows, for I and Q separately.

::

    y[i] = sat8(rhe(sum over k = 0 .. FD_TAPS-1 of h[k] * uY[i-k], 10))
    x[i] = sat8(uX[i - C])

Output pair ``p`` is sample 0 = (``x[2p]``.I, ``x[2p]``.Q, ``y[2p]``.I, ``y[2p]``.Q) and sample 1 = the same at
``2p + 1``. A unit tap at ``C`` (``h[C] = 1024``, every other tap 0) gives ``y[i] = uY[i - C]``, which aligns the
axes. A tap change acts from the first FIR output pair that uses the new taps, on the whole window at once, including
window pairs that were read before the change.

Configuration and commit
------------------------

The core works from a working copy of the configuration: ``DELAY_X``, ``DELAY_Y``, ``PHASE_INC``, ``PHASE_WALK``,
``DRIFT_STEP``, ``DRIFT_SEED``, ``PHASE_SEED`` and ``TAP0`` to ``TAP(FD_TAPS-1)``. You write these over APB into
shadow registers and then commit them. No other configuration reaches the core.

Commit handshake
~~~~~~~~~~~~~~~~

The commit is a four-phase level handshake.

1. A write of 1 to ``CTRL.COMMIT`` raises ``req`` in the ``apb_clk`` domain at the end of its access phase.
2. ``req`` passes through a two-stage synchronizer on ``core_clk``.
3. At a boundary edge at which the synchronized ``req`` is high and ``ack`` is low, the core loads every working
   register from the shadow registers in that one cycle. It records ``R = 8k``, the index of the first pair of the
   new period, clears ``DEFAULTS`` and raises ``ack``.
4. The APB side captures ``R`` into ``COMMIT_INDEX`` when its synchronized ``ack`` rises, and drops ``req`` while
   its synchronized ``ack`` is high.
5. The core drops ``ack`` when its synchronized ``req`` is low.

``PENDING`` is ``req`` OR the synchronized ``ack``, so it stays 1 until all four phases are complete. The request
synchronizer and ``ack`` run on the free-running ``core_clk``, so steps 4 and 5 complete whether pairs arrive or
not. Only step 3 waits for a boundary, so a commit written while the stream is stopped stays pending until the first
boundary after traffic resumes. Only a request that is still high when the core reaches a boundary counts, so a
reset on either side can cancel a commit and never create one.

While ``PENDING`` is 1, every shadow write and a second commit return PSLVERR and change nothing. The shadow values
are therefore stable whenever the core can load them. The recorded ``R`` is held stable from before ``ack`` rises
until the next commit.

First pair that each field acts on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The working registers load at the boundary edge ``E_(R-1)``. A field used by the logic in front of the register of
stage ``Sj`` first acts on the pair that enters ``Sj`` at the next adv edge ``E_R``, which is pair ``R + 1 - j``.
Since the fields are used at different depths, they start on different pairs.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Field
     - Used at
     - First pair it acts on
   * - ``DELAY_X``, ``DELAY_Y``
     - S5 (read address, sample select, fill mask)
     - delay-line output pair ``R - 4``
   * - ``TAP0`` to ``TAP4``
     - S8 (FIR products)
     - FIR output pair ``R - 7``
   * - ``PHASE_INC``, ``PHASE_WALK``, ``DRIFT_STEP``
     - the state step during period ``R/8``
     - matrix ``M_(R/8+2)``, which rotates input pairs from ``R + 16``
   * - ``DRIFT_SEED``, ``PHASE_SEED``
     - the LFSR load at ``E_(R-1)``
     - matrix ``M_(R/8+2)``, which rotates input pairs from ``R + 16``

Output pair ``p`` is built from delay-line output pairs ``P_p``, ``P_(p-1)`` and ``P_(p-2)``, which hold the rotated
samples ``2p - 4 - D`` to ``2p + 1 - D``, each with the delay in force when its pair was read. The pair counter is 32
bits and wraps, and so does ``R``.

Resets
------

Each clock domain has its own reset, and each acts alone. Both resets are asserted asynchronously and released
synchronously through a two-stage reset synchronizer. The synchronizers use flip-flops with an asynchronous reset.
Every other register uses a synchronous reset from a local registered copy of its domain's synchronized reset,
because ASAP7 scan flip-flops have no asynchronous reset. A synchronous reset only acts on a clock edge, so every
clock gate is enabled during its domain's reset (enable OR the local reset copy), and both clocks must run during
either reset. Outside the resets ``apb_clk`` may stop, and a commit in flight completes once it runs again.

Core reset
~~~~~~~~~~

A core reset (``core_rst_n`` low) clears the pipeline and its valid bits, ``adv``, the pair counter, the period
position, the quaternion, the phase, both LFSRs, the active matrix, the delay-line pointers, fill counts and sample
windows, the output register, ``dout_valid`` and ``ack``. It loads the working configuration with the defaults and
sets ``DEFAULTS``, which stays 1 until a commit acts. The SRAM contents are left as they are, and the fill mask hides
them. The SRAM clocks run during the reset because their gates are open, but nothing is written, since the write
enable needs ``adv``. The shadow registers are not touched.

The core reset also reaches the APB side through a reset synchronizer, where ``STATUS.CORE_RESET`` shows it.
While the APB side sees it, ``req`` is held low, so a pending commit is cancelled and never runs after the reset, and
a write of 1 to ``CTRL.COMMIT`` returns PSLVERR.

The first ``core_clk`` edge after ``core_rst_n`` falls loads the local reset copies, and the block still works
normally at that edge. The pairs sampled before ``core_rst_n`` falls make up the segment, and every output pair
they complete is sent, the last one no later than that first edge. A pair sampled at that edge or later is
discarded. A fall within the setup window of that first edge can move the boundary by one pair in silicon.

APB reset
~~~~~~~~~

An APB reset (``apb_rst_n`` low) returns the register file to its defaults, that is the shadow registers, ``req``,
``COMMIT_INDEX`` and the response registers. ``req`` clears at the first ``apb_clk`` edge of the reset and the shadow
registers one edge later, so a core that still sees ``req`` high loads settled shadow values, never a mixture of old
and default bits. The core keeps running on its working copy. A commit that meets an APB reset therefore either acts
with the values written before the reset or does not act at all.

Both resets
~~~~~~~~~~~

Each reset does its own part, in any overlap. The core comes out on the defaults with ``DEFAULTS`` set and no commit
pending, and the shadow registers are at their defaults.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Reset
     - ``apb_clk``
     - ``core_clk``
     - In func mode
   * - ``core_rst_n`` low
     - 4 periods
     - 8 periods
     - 40 ns
   * - ``apb_rst_n`` low
     - 4 periods
     - running
     - 40 ns

The core reset must clear the core and also the commit handshake on the APB side.

- On ``core_clk`` the first edge loads the local reset copies, and the next two are gated edges with the reset
  asserted, which clear every register. That is three edges, and eight periods leave five edges of margin.
- On ``apb_clk`` the core reset arrives through a reset synchronizer that is asserted as ``core_rst_n`` falls, so
  ``STATUS.CORE_RESET`` reads 1 at the first ``apb_clk`` edge after the fall, and ``req`` is held low from that
  edge. So ``req`` is low before ``core_rst_n`` rises. The core's request synchronizer shows the low request within
  three ``core_clk`` edges, long before the first boundary after the reset, which comes no earlier than the 13th
  ``core_clk`` edge after ``core_rst_n`` rises (four edges with ``din_valid`` low, then eight pairs).

In func mode the ``apb_clk`` part is the longer and sets 40 ns. This also covers the case in which a commit acts
just before a core reset. The APB side may not have seen ``ack`` yet and still holds ``req`` high, but the reset
holds ``req`` low before the core can reach another boundary, so the core stays on the defaults.

The APB reset clears ``req`` at the first ``apb_clk`` edge and the shadow registers at the second. The core sees
``req`` low within three ``core_clk`` edges of the first and drops ``ack``, and the APB side's ``ack`` synchronizer
shows ``ack`` low by the fourth edge, so four periods leave the handshake idle. The one ``apb_clk`` period (10 ns)
between clearing ``req`` and clearing the shadows is longer than the three ``core_clk`` periods (2.7 ns) that the
core needs to see ``req`` low plus the one ``core_clk`` period within which the shadow bus settles. The APB reset
needs no ``core_clk`` edge count of its own, but ``core_clk`` must run.

Inputs after reset
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edge after ``core_rst_n`` rises
     - Event
   * - 2 or 3
     - the reset synchronizer releases (3 if its first stage resolves late)
   * - 3 or 4
     - the local reset copies release
   * - 5
     - first edge at which a pair is accepted in both outcomes

``din_valid`` must be low at the first four ``core_clk`` rising edges after ``core_rst_n`` rises. A pair may be
presented from the fifth edge on, and it is then accepted whichever way the synchronizer resolves. A pair presented
earlier may or may not be accepted, which shifts every later matrix change against the data.

The APB side follows the same count on ``apb_clk``. ``apb_psel`` must be low at the first four ``apb_clk`` rising
edges after ``apb_rst_n`` rises, and a transfer whose setup phase is sampled at the fifth edge or later is served
normally. A setup phase sampled while the register file is still in reset is never answered.

No transfer while in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or request
     - While in reset
   * - ``din_valid``, ``din_data``
     - ``adv`` is forced to 0, so no pair is accepted during a core reset
   * - APB
     - no write takes effect at or after the first ``apb_clk`` edge of an APB reset, and ``apb_pready`` is 0 from
       that edge until the reset ends
   * - ``CTRL.COMMIT``
     - returns PSLVERR while the APB side sees the core in reset

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Signal
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - ``core_clk``
     - 888.8 ps (1,125 MHz) or 800 ps (1,250 MHz)
     - 10 ns
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
   * - ``core_rst_n``, ``apb_rst_n``
     - asserted asynchronously, synchronized
     - held inactive
   * - ``scan_en``
     - 0
     - 1

``scan_en`` drives the test enable of every clock gate, so every gated clock runs in shift mode. Full scan uses nine
chains, stitched by location after synthesis. Chains 0 to 7 are on ``core_clk`` (``scan_in[7:0]`` and
``scan_out[7:0]``) and chain 8 is on ``apb_clk``. The flip-flops of a clock are split into vertical strips of
equal count, one chain to a strip, and each link goes to the nearest flip-flop behind the same clock gate while one
lies within 25 um. A link between two gated branches sees their skew at the fast corner and needs hold buffers, so
the chains cross between branches 78 times in all (1,012 times in run r09). No chain ends on the first stage of a
synchronizer. The reset
synchronizers are the only flip-flops outside the chains, because their asynchronous reset has no scan form. In the
RTL ``scan_out`` is tied low and ``scan_in`` is unused. The capture cycle of a scan test runs with ``scan_en`` low
and is timed by the func mode.

Clocks and timing budget
------------------------

``core_clk`` runs in func mode at 888.8 ps in the 1,125 MHz grade and at 800 ps in the 1,250 MHz grade, with 27 ps
of setup uncertainty and 10 ps of hold uncertainty in both. ``apb_clk`` runs at 10 ns with the same uncertainty and
is asynchronous to ``core_clk``. Setup is met at SS (0.63 V, 100 C) with maximum RC and hold at SS and at FF with
minimum RC, in every mode, with 5% OCV early and late on cells and nets. The SRAM has a typical view only, so its
instances carry a 10% derate and every figure that rests on them is an estimate.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 14 12 42 32

   * - Grade
     - ``core_clk``
     - Constraints
     - Sign-off configuration and design file
   * - 1,125 MHz
     - 888.8 ps
     - ``constraints/eldfell_pce.func.sdc``, ``constraints/eldfell_pce.shift.sdc``
     - ``signoff/eldfell_pce.toml``, ``design.json``
   * - 1,250 MHz
     - 800 ps
     - ``constraints/eldfell_pce_1250.func.sdc``, ``constraints/eldfell_pce_1250.shift.sdc``
     - ``signoff/eldfell_pce_1250.toml``, ``design_1250.json``

Every stage of the flow, synthesis included, closes against the 1,250 MHz constraints (``flow_constraints`` in
``flow/settings.tcl``, and an ABC period of 800 ps), and the same database is then signed off at both grades.

LVT is the main flavour. Timing repair may also use SLVT, which is held to at most 25% of cells by the product's
leakage budget (the clock tree run r03 used 3 SLVT cells). On the routed block the Vt stage
(``flow/vt_recover.tcl``) first moves cells whose paths keep enough setup slack to a slower flavour to lower leakage,
SLVT back to LVT with 15 ps of margin and LVT to RVT with 80 ps. It then gives SLVT, round by round, to every LVT or
RVT cell on a path with less than 10 ps of setup slack at SS (``vt_speedup_target``), as long as SLVT stays within
its planned share of 20%, and puts back any cell that leaves a hold path short. Clock-tree cells keep their flavour.

Budget
~~~~~~

Three kinds of path set the budget. The OCV row is 5% of the launch clock, data and capture clock path that the two
ends do not share, about 1.1 ns for a flop-to-flop path across the block, 0.9 ns to a clock gate that sits near the
root of its branch, and 0.8 ns from an SRAM whose read time is derated on its own. At 800 ps the data part is
shorter by the difference of the periods, so OCV is about 5 ps less in each column. A clock gate's clock arrives
about 100 ps before the clocks of the flops it feeds, and the OR with the reset copy costs about 30 ps more.

.. list-table:: Timing budget at SS, ps
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Flop to flop
     - Flop to clock-gate enable
     - SRAM to flop
   * - Period, 1,125 MHz grade
     - 888.8
     - 888.8
     - 888.8
   * - Period, 1,250 MHz grade
     - 800
     - 800
     - 800
   * - Setup uncertainty
     - 27
     - 27
     - 27
   * - OCV, 5% early and late, at 888.8 ps
     - 55
     - 45
     - 40
   * - OCV, 5% early and late, at 800 ps
     - 50
     - 40
     - 35
   * - Clock to Q (SDFHx1 LVT, loaded), or SRAM read (218 plus 10%)
     - 90
     - 90
     - 240
   * - Setup (flop 30, ICG enable 50)
     - 30
     - 50
     - 30
   * - Early gate clock and OR with reset
     -
     - 130
     -
   * - Left for logic and wire at 888.8 ps
     - 687
     - 547
     - 552
   * - Left for logic and wire at 800 ps
     - 603
     - 463
     - 468

Two broadcasts reach across the block, and each gets one full cycle with no multicycle or false-path exception.
``adv`` goes from its replica to every clock-gate enable in its region, within the flop-to-clock-gate column. The
active matrix and the FIR taps go from their registers to the first register of every multiplier, within the
flop-to-flop column. The matrix register sits in the band between the two lanes, so its farthest load is about half
a lane height up or down and the width of the west half across. The SRAM read data leave the top of each macro in
the MX orientation and reach the sample window at the mouth of the pin channel, within the SRAM-to-flop column.

.. list-table:: Port budgets, counted from the mean clock arrival at the port registers
   :header-rows: 1
   :widths: 22 22 56

   * - Ports
     - Outside delay
     - Inside the block
   * - ``din_valid``, ``din_data``
     - 0 to 355 ps
     - 888.8 - 355 - 27 - 30 leaves about 475 ps from the pin to the input register, and 800 - 355 - 27 - 30
       about 390 ps, less OCV
   * - ``dout_valid``, ``dout_data``
     - 0 to 400 ps
     - 888.8 - 400 - 27 - 90 leaves about 370 ps from the output register to the pin, and 800 - 400 - 27 - 90
       about 285 ps, less OCV
   * - ``apb_p*``
     - 0 to 5 ns
     - about 4.9 ns each way on ``apb_clk``

The ``din`` and ``dout`` port registers are never behind a clock gate (a gated branch lands tens of ps off the
mean), and they stay within the sign-off window of 5% of the period around the mean clock arrival.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing has one of the schemes below. Each crossing path, and each path from a reset input, is bounded to one
``core_clk`` period of the grade (0.8888 ns at 1,125 MHz, 0.8 ns at 1,250 MHz) by a maximum delay with no hold check.
The bound is the same in both modes, so the shift SDC of each grade carries its own grade's period.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signal
     - Direction
     - Scheme
   * - ``req``
     - APB to core
     - two-stage synchronizer
   * - ``ack``, ``DEFAULTS``
     - core to APB
     - two-stage synchronizer each
   * - shadow registers
     - APB to core
     - held stable while ``req`` is high, loaded only after the synchronized ``req`` is high
   * - recorded ``R`` (32 bits)
     - core to APB
     - held stable from before ``ack`` rises, captured when the synchronized ``ack`` rises
   * - ``core_rst_n``, ``apb_rst_n``
     - pin to own domain
     - reset synchronizer, asserted at once, released at the second edge
   * - ``core_rst_n``
     - pin to APB
     - reset synchronizer on ``apb_clk``, asserted at once, released at the second edge

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of about 1.5:1 with its long sides north and south, at 54% starting utilization of cells
and SRAMs together. It was sized from the synthesized netlist of the frozen RTL and is now fixed in
``flow/settings.tcl``. With
``A_cells`` the synthesized cell area and ``A_macros`` the area of the four SRAMs (8.36 x 33.6 um each), the core
area and sides are as follows.

::

    A = (A_cells + A_macros) / 0.54
    W = sqrt(1.5 * A)       H = A / W

``W`` is then rounded to whole 0.054 um sites and ``H`` to whole 0.27 um rows. A margin of 1.08 um on every side
gives the die. The margin keeps the rows on the M2 rail grid and the pins of the mirrored SRAMs on their M4 tracks.

.. list-table:: Frozen outline, from the netlist of run r08
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Synthesized cell area ``A_cells``
     - 6,677.2 um2
   * - SRAM area ``A_macros``
     - 1,123.6 um2
   * - ``A``, ``W`` and ``H`` before rounding
     - 14,446 um2, 147.20 um, 98.14 um
   * - Core
     - 147.204 x 98.010 um, 363 rows
   * - Utilization of the core
     - 54.1%
   * - Die
     - 149.364 x 100.170 um

The RTL and this outline are frozen, so later RTL changes need a reason from a report, a review or a failing test.
Every position below is given for this outline and is measured from the south-west corner of the die.

SRAM row and pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The four SRAMs stand in one row along the south edge of the core, flush with it at y = 1.08 um, in the order X0, X1,
Y0, Y1 from the west. Each is in orientation MX, so its pins face west with the read data at the top, next to the
sample window. Every pin is an M4 stub on the west edge of the macro, 144 nm apart, and the macro blocks M1 to M4
over its whole area.

Each macro has a placement-blocked pin channel of 6.048 um on its west side. At the mouth of a channel the design
uses 140 nets: 60 read data, 60 write data, 14 address bits, two enables, two clocks, one tie-low net for write data
bits 63:60 and one tie-high net for the 64 write mask bits. The four unused read data bits stay open. A channel
holds 168 vertical M3 tracks and 126 vertical M5 tracks, 294 in all, so the nets take 48% of them and leave the rest
for vias, jogs and the M5 power straps. The hold buffers of the SRAM inputs sit at the channel mouth, outside the
blockage.

The clock pins are the exception. In MX they lie 1.8 um above the macro's south edge, at the foot of the channel, far
from its mouth. The lowest row of each channel is therefore kept open for the macro's clock buffer. It starts and ends
1.08 um from the macros on either side, and blockages cover it except at a tap at its west end and the buffer's place
at its east end, 1.08 um from the clock pins. The M5 straps of the core grid start 0.942 um from the core's west edge,
which puts one ``VSS`` and ``VDD`` pair into every channel clear of the macros' 1 um grid halo, where it feeds the
row's rails.

The row starts at the middle of the core with the channel of X0 and runs east. Each channel and macro take
6.048 + 8.36 = 14.408 um, so the row is 57.632 um long.

.. list-table:: SRAM row as built in run r08
   :header-rows: 1
   :widths: 12 46 21 21

   * - Macro
     - Instance
     - Channel from x, um
     - Macro at x, um
   * - X0
     - ``delay_line_x.memory_lower.memory``
     - 74.682
     - 80.730
   * - X1
     - ``delay_line_x.memory_upper.memory``
     - 89.090
     - 95.138
   * - Y0
     - ``delay_line_y.memory_lower.memory``
     - 103.498
     - 109.546
   * - Y1
     - ``delay_line_y.memory_upper.memory``
     - 117.906
     - 123.954

The row ends at x = 132.314 um. That leaves the west half free for the rotator lanes and 16.0 um at the east end of
the core for the output strip.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Region
     - Place
   * - Input registers and ``adv`` replicas
     - west strip, ``din`` pins along the west edge, sample 0 in the south half and sample 1 in the north half
   * - Rotator lanes
     - west half, lane 1 north and lane 0 south
   * - ``pce_coef``, ``pce_drift``, ``pce_phase``, active matrix
     - horizontal band between the lanes, so the matrix bus reaches both lanes over half the lane height
   * - SRAMs
     - one row of four along the south edge from its middle eastwards, X0 X1 Y0 Y1, orientation MX, each with a
       6.048 um pin channel on its west side
   * - Delay-line control, sample windows, FIR, output saturation
     - above the SRAM row, the sample windows at the channel mouths, the FIR directly above Y0 and Y1
   * - Output registers
     - east strip, ``dout`` pins along the east edge in the order of the ``din`` pins
   * - ``pce_regfile`` and synchronizers
     - north band, under the APB pins
   * - ``core_clk`` and the south pins
     - south edge, west of the SRAM row, ``core_clk`` nearest the middle

Pins sit on M4 on the west and east edges and on M5 on the north and south edges. The west and east edges carry 65
pins each, the north edge 83 and the south edge 21.

Routing layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 carry power only. One third of the M7 tracks are kept free of the block's wires and
vias for top-level buses that cross the block. M7 runs vertically at a 64 nm pitch, and the die of 149.364 um holds
2,334 M7 tracks. The floorplan stage divides them into vertical stripes of whole tracks with a repeat near 9.6 um.

::

    stripes = round(149.364 um / 9.6 um)     = 16
    period  = floor(2,334 / 16)               = 145 tracks (9.28 um)
    width   = ceil(2,334 / (3 * 16))          = 49 tracks

The 16 periods are centred in the die and each stripe is centred in its period. Stripe ``i`` (0 to 15) covers
``x = 3.520 + 9.28 i`` um to ``x = 6.624 + 9.28 i`` um and runs the full height of the die. The stripes hold 784 of
the 2,334 tracks (33.6%). Each stripe is blocked for M7 wires and for the V6 and V7 vias below and above it. The
period is also 116 pitches of the 80 nm M8 and M9 tracks.

Power grid
~~~~~~~~~~

.. list-table:: Power grid as built
   :header-rows: 1
   :widths: 12 88

   * - Layer
     - Use
   * - M1, M2
     - rails along the cell rows, at a 0.54 um pitch
   * - M5
     - vertical straps 0.12 um wide at a 5.4 um pitch, and at a 1.08 um pitch over the SRAMs, where they meet the
       SRAMs' M4 supply pins. Each SRAM draws its 4 mW through eight pairs of them.
   * - M6
     - horizontal straps 0.288 um wide at a 5.4 um pitch
   * - M7
     - one ``VDD`` and one ``VSS`` strap (0.544 um wide) in the middle of each part that the block keeps, with
       their via landings. The pairs repeat every 9.280 um from 8.040 um east of the core's west edge.
   * - M8
     - horizontal straps 1.6 um wide at a 10.8 um pitch
   * - M9
     - vertical straps 1.6 um wide at a 10.8 um pitch. They are the block's ``VDD`` and ``VSS`` pins.

M6 and M8 both run horizontally, so every connection down from M8 needs M7 metal. That is why M7 carries straps and
via landings, and why they stay out of the reserved stripes. The grid stage stops with an error if any supply shape
lies in a reserved stripe. The static drop limit is 2% of the supply on each of ``VDD`` and ``VSS``, measured from
the M9 pins at the workload's power, with 4 mW assumed for each SRAM (16 mW for the four). The chip's own grid adds
its drop above the pins, so the 2% is this block's share.

Clock tree
~~~~~~~~~~

The ``core_clk`` tree starts at the pin near the middle of the south edge. Clock gates sit with the register groups
they gate, one for each stage in each region and one for each impairment step, and their enables come from the
nearest ``adv`` replica. The SRAM clock pins hang on the register tree, not on a separate macro tree. Each SRAM has a
clock buffer of its own, driven from the same net as the nearest leaf buffer of its gated branch, and stands in the
open row at the foot of the SRAM's pin channel, a few um from its clock pins. The port registers are on ungated
branches.

The tree builder balances the gated branches with delay buffers ahead of each gate. Skew is used on purpose in one
place. The gate of the control branch (``control_gate``, 49 registers, among them the period counter ``pair_count``
and ``lower_ones``) joins its chain of delay buffers higher up, at the net whose arrival comes closest to 45 ps earlier
(``clock_branch_advance`` in ``flow/settings.tcl``, applied by ``flow/cts.tcl``), and buffers left without a load
are removed.

The reason is the 1,250 MHz grade. The period counter feeds the step selection of the drift and coefficient units,
and the balanced tree clocks it late. Timed at 800 ps, release 1.2's routed database has its worst paths there, from
``pair_count`` clocked at 307 ps to registers clocked at 241.5 ps, with 19.9 ps of reconvergence credit and -74.7 ps
of slack. With an advance of 20.5 ps (run r19) the same class still ended at +0.9 ps, while every path into the
control branch from another branch kept 57.6 ps and its worst capture (+18.9 ps) came from the counter itself, which
an advance does not change. The counter's paths into other branches lose as much hold margin, which the hold repair
covers.

Spare cells and the revision field
----------------------------------

The block carries what a late fix made in metal alone needs. After global placement and scan stitching, 48 spare
clusters are set on a grid of 16.8 x 16.2 um over the core, moved out of the SRAM row. Each holds four ``INVx2``,
four ``BUFx2``, four ``NAND2x1``, four ``NOR2x1``, two ``AOI21x1``, two ``OAI21x1``, two ``XOR2x1``, one ``SDFHx1``
and one ``TIEHIx1`` and ``TIELOx1`` each, all LVT, with one more ``TIELOx1`` that ties every input of the cluster;
the outputs stay open. The spare flop's clock pin is on ``core_clk``, so the tree clocks it like the other registers,
and its data, scan input and scan enable are tied, so it is on no chain. Spares are named ``spare_NN_KIND_N``, and
they and their tie nets are FIRM and dont_touch, so no later stage moves, resizes, buffers or removes them.

The set is 1,248 cells, about 1.7% of the placed cell area. A fix rarely needs more than a handful of gates, so the
size is set by reach rather than count: every logic cell must have each kind within 20 um (one short wire of a few
fF), and the cells in the SRAM pin channels, where no cluster fits, within 40 um. The count per cluster leaves
enough for two or three independent fixes in one region.

``ID[15:8]`` is the revision, 0x01 in release 1.1. Each bit comes from a tie pair of its own
(``rtl/pce_tie_pair.v``), one tie-high and one tie-low cell side by side, and the bit's net leaves one of them.
Synthesis keeps the pair as a module, so the constant is not folded into the read logic. A metal-only release
changes a bit by moving its net to the other cell of the pair.

A metal-only change is made by scripts in ``eco/`` that reconnect existing cells only (``make eco``): the stage
stops if a cell is added, removed, moved or resized, routes the changed nets again on the routed block and keeps
the fill. Its layout is proved metal-only by sign-off's ``frozen`` check (the same cells in the same places) and by
a comparison of every layer below M1 with the release's GDS. The trial revision 0x02 in ``trial/rev02`` was made
this way; *eldfell-pce integration notes*, section Metal-only changes, gives its figures.

Verification
------------

The block is verified against a bit-exact Python model of this specification in ``model/``. The model's case
generator writes the input pairs, the events and the expected output pairs of every bench case into ``tests/cases/``
at the built tap count. The self-checking testbench in ``tb/`` drives the stream with gaps of every length, including
none, applies commits and resets as the events say, and compares every output pair with the model. Its sustained
workload run prints ``FIGURE gsps_per_pol`` and ``FIGURE latency_cycles``. *eldfell-pce design review* names the
run or test that covers each hazard of the design.

Sign-off is the installed ``signoff`` command, with one configuration for each speed grade (see Clocks and timing
budget), both run on the same database. The project's own checks cover the rest: the floorplan check
(``make check-floorplan``) on the placed and the routed database, a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, the SLVT share and the latency on the final
netlist, the broadcast timing and the spare cells (*eldfell-pce own checks*). The block is one flat level with no
hardened levels below it, so timing across a hierarchy does not apply.

.. list-table:: Results of run r17 (release 1.2)
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Whole sign-off (``make signoff``), both modes, every corner
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; ``--release`` 31 passed
   * - Bench, eleven runs, and gate simulation on both netlists
     - every run passes
   * - Sustained workload (``+test=workload``)
     - 2.2502 GS/s for each polarization, latency 13 cycles
   * - Model tests
     - 44 pass
   * - Coverage
     - 97.6% of lines, 97.3% of branches
   * - Mutants
     - 29 of 30 caught over all modules, 18 of 20 caught in the control logic
   * - Timing with extracted parasitics
     - setup +14.1 ps at SS, hold +9.7 ps at FF
   * - Static drop at the workload's power
     - 1.09% on ``VDD``, 1.10% on ``VSS``
   * - Own checks on the final database and netlist
     - scan shift, four-state reset, latency, SLVT share, broadcast timing, spares and floorplan check pass
   * - Trial metal-only revision 0x02 (run r17t)
     - SIGNOFF PASS with the trial RTL, every layer below M1 equal to the release's

The timing, power and drop figures rest on the typical-only SRAM view with its 10% derate and the assumed 4 mW for
each SRAM, so they are estimates.

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants survive every bench run, two of them in the control logic. None changes an output for any input, so
no test can show them. A one-off comparison of each control mutant against the design, which is not part of the
bench, ran 1.1 million cycles with 400 core resets, random ``din_valid`` on every edge (the four forbidden edges
after a release included) and delays up to 509, and found no difference in the output stream.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Why no output shows it
   * - ``pce_delay_line.v:50``, the X delay line's ``write_enable_upper`` loads 1 in reset
     - While the delay line is in reset its clock gate is open, so X1 is written on every reset edge, and the stale
       enable writes X1 row 0 once more at the first ``adv`` edge after the reset. The fill count restarts at zero
       and the fill mask passes only words written since the reset, and every such row gets its own word at its
       write edge before any read can select it. The read enables are held low through the reset, so no read meets
       these writes.
   * - ``eldfell_pce.v:172``, ``adv_delay_y`` ignores ``delay_y_reset``
     - During a core reset the Y delay line's clock gates are already open through the reset copy. The only
       difference is one more Y delay-line edge when the reset copy releases, and only if ``din_valid`` is high at
       that edge, which the specification forbids. Even then the stage's valid bit is 0, every register with a reset
       keeps its value and both SRAM enables are low. Only ``write_word`` loads, and it reaches an SRAM only with a
       write enable loaded at the same edge, so the value is overwritten before use.
   * - ``eldfell_pce.v:397``, the enable of ``clk_phase_step`` stuck at 1
     - ``phase_step`` then loads at every edge. Its inputs change only at boundary edges and its one reader loads
       at ``pos`` 1, at least two edges later, so it reads the same value.
