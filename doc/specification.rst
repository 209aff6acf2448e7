Specification of the MIMO detector tile
=======================================

The tile detects four spatial streams from a 4x4 channel matrix ``H`` and blocks of 32 received vectors ``y``. A sequencer (``u_seq``) reads configuration words from the configuration memory and drives a 4x4 array of complex multiply-accumulate elements (``u_array``) and a pipelined reciprocal unit (``u_recip``). The array builds a 4x4 filter from ``H``, applies it to every vector of the block, and hands unbiased symbols, one vector every four cycles, to the LLR unit. This document defines the arithmetic bit for bit, the array operations, the configuration words and the schedules. Port behaviour is in the interface document. The bit-accurate reference is ``model/array.py``, whose function ``detect_block`` follows the steps below in the same order and with the same roundings.

Detection modes
---------------

Let ``H`` be the true channel and ``N0`` the noise variance per received entry, both in the units of the received vectors (interface document). The three modes follow FLEXDET: Flexible, Efficient Multi-Mode MIMO Detection using reconfigurable ASIP, section III.

Linear MMSE forms the regularized Gram matrix ``G = H^H H + N0 I``, its inverse ``A = G^-1`` and the filter ``W = A H^H``. Row ``k`` of ``W`` estimates stream ``k`` with the bias ``mu_k = 1 - N0 a_kk``. The tile removes it, so the symbol of stream ``k`` is ``z_k = (1/mu_k) w_k y``, and its gain is the post-equalization SINR ``SINR_k = 1/(N0 a_kk) - 1``.

MRC uses ``A = diag(1/||h_k||^2)`` in the same formula, so ``z_k = h_k^H y / ||h_k||^2``. It has no bias to remove, and its gain is ``||h_k||^2 / N0``.

Ordered MMSE-SIC detects one stream per stage. Stage ``m`` takes, among the streams not yet detected, the one with the smallest diagonal element of the current inverse, which is the one with the largest SINR. Its filter row is row ``o_m`` of ``A H^H`` over the remaining streams, scaled by ``1/mu``, and its gain is ``1/(N0 a) - 1`` with ``a`` that diagonal element. The stream is then removed from the inverse by one more pivot step at ``o_m`` on ``A`` (a downdate), which leaves the inverse of the Gram matrix of the remaining streams. The four filter rows form the matrix ``C``, row ``m`` for stage ``m``. The tile applies ``C`` to the original vectors, and the LLR unit cancels the streams already decided with the coefficients ``b'(m, l) = C_m h_(o_l)`` for ``l < m``.

Every mode uses the block exponent ``e`` of the stored matrix: with ``Hm`` the stored matrix (integer / 2048), ``H = Hm 2^e``. The array works on ``Hm`` and the scaled noise ``N0' = N0 2^(-2e)``, and the exponent reappears in the filter exponent.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Value
   * - channel entry, received entry
     - 12-bit signed I and Q
     - integer / 2048
   * - matrix element under inversion
     - 18-bit signed I and Q mantissa, one 7-bit signed exponent ``x`` (-64 to 63)
     - ``(I, Q) 2^x``
   * - accumulator
     - 36-bit signed per part
     - with an exponent held beside it
   * - noise operand
     - ``(v, j)``, ``v`` 17-bit unsigned, ``j`` 0 to 16
     - ``v 2^(j - 22)``
   * - reciprocal result
     - ``(M, delta)``, ``M`` 17-bit in 2^15 to 2^17 - 1, ``delta`` 5-bit signed
     - ``M 2^(2 delta - 15)``
   * - filter entry
     - 12-bit signed I and Q, one 8-bit signed exponent ``fe`` per row
     - ``integer / 2048 * 2^fe``
   * - row scale
     - ``(M_s, delta_s)`` as a reciprocal result
     - ``1/mu``, or 1 for MRC
   * - gain
     - 14 bits ``{x[3:0], m[9:0]}``
     - ``m 2^(x - 12)``
   * - symbol, cancellation coefficient
     - 16-bit signed I and Q
     - integer / 2048

Arithmetic rules
~~~~~~~~~~~~~~~~

Every rounding in the array is ``srs(v, s, n)``: add ``2^(s-1)`` when ``s > 0``, shift right arithmetically by ``s`` (left by ``-s`` when ``s < 0``), and saturate to ``n`` bits signed. It applies to the real and imaginary parts separately.

``normalize(z, x)`` turns an accumulator pair ``z`` with exponent ``x`` into a matrix element. With ``L`` the largest number of magnitude bits of the two parts (the bit length of ``v`` for ``v >= 0`` and of ``~v`` otherwise), the mantissa is ``srs(z, L - 17, 18)`` and the exponent ``x + L - 17``, clamped to 63 at the top. ``L = 0``, or an exponent below -64, gives the zero element (mantissa 0, exponent -64).

``align(v, s)`` is an arithmetic right shift by ``min(s, 39)`` without rounding.

Gram matrix
~~~~~~~~~~~

For every ``i, j``, the accumulator sums ``conj(Hm(r, i)) Hm(r, j)`` over ``r`` exactly (integer products, exponent -22). For linear MMSE and MMSE-SIC the diagonal adds ``v << j``, the noise operand. MRC keeps only the diagonal and adds no noise. Each element is ``normalize(acc, -22)``.

The noise operand is derived once per block from the ``N0`` register value ``n`` sampled at the block's start: with ``s = 2 + 2e`` and ``j = max(0, bitlength(n) - s - 17)``, ``v = round(n 2^(-s-j))`` (round half up, or a left shift when ``s + j < 0``). If ``v`` reaches 2^17 it is halved and ``j`` incremented. ``j > 16`` saturates the operand to ``(2^17 - 1, 16)``. ``n = 0`` gives ``(0, 0)`` at every exponent.

Pivot step
~~~~~~~~~~

The inversion is the in-place Gauss-Jordan sweep of FLEXDET, section IV, without pivot search, because every pivot of a Hermitian positive definite matrix is real and positive. A step at index ``k`` replaces each element ``a`` of the matrix by:

.. list-table::
   :header-rows: 1

   * - Element
     - New value
   * - pivot ``(k, k)``
     - ``p = 1/a_kk``
   * - row ``k``, ``j != k``
     - ``a_kj p``
   * - column ``k``, ``i != k``
     - ``-a_ik p``
   * - others
     - ``a_ij - a_ik a_kj p``

Four steps at ``k = 0, 1, 2, 3`` leave ``A = G^-1``. A step at an index already swept undoes it, which is the SIC downdate.

In fixed point, the reciprocal unit returns ``(M, delta)`` for the real mantissa and exponent of ``a_kk``, and ``sx = 2 delta - 15``. The products and roundings are:

- others: ``t = normalize(a_ik a_kj, x_ik + x_kj)`` with the exact complex product of the mantissas; the term ``u = t M`` has exponent ``x_u = x_t + sx``; with ``T = max(x_ij - 16, x_u)`` the new element is ``normalize(align(a_ij << 16, T - x_ij + 16) - align(u, T - x_u), T)``.
- row ``k``: ``normalize(a_kj M, x_kj + sx)``.
- column ``k``: ``normalize(-a_ik M, x_ik + sx)``.
- pivot: ``normalize(M, sx)``.

A pivot whose real mantissa is zero or negative is below the reciprocal's input range. The reciprocal then returns ``(2^17 - 1, 7)``, the step goes on with it, and ``ev_pivot_sat`` pulses, which sets ``ERR.PIVOT_SAT``. It pulses too for a positive pivot whose reciprocal saturates at ``delta > 7``, and never for the reciprocals of gains and row scales.

Filter
~~~~~~

For each row ``i`` of the filter, ``E_i`` is the largest exponent of ``A(i, m)`` over the columns ``m`` in use (all four, or the remaining streams for SIC). Each ``A(i, m)`` is aligned to it, ``srs(a_im, min(E_i - x_im, 31), 18)`` (no shift when ``x_im > E_i``), and the accumulator sums the exact products ``A_aligned(i, m) conj(Hm(j, m))`` into ``U(i, j)`` with exponent ``E_i - 11``.

With ``L_i`` the largest number of magnitude bits over row ``i`` of ``U``, the row's top is ``T_i = L_i + E_i - 11``. Linear MMSE and MRC use one exponent for the four rows, ``T = max T_i`` over the rows whose ``L_i`` is not zero. SIC stage ``m`` uses only row ``o_m``. The filter entry is ``F(i, j) = srs(U(i, j), T - E_i, 12)``, and the filter exponent is ``fe = T - e``, clamped to -128 to 127. A filter whose rows are all zero has ``F = 0`` and ``fe = -128``.

Gains and row scales
~~~~~~~~~~~~~~~~~~~~

For each row ``i`` (linear) or stage stream ``o_m`` (SIC), the diagonal element gives ``q = normalize(v a_ii, j - 22 + x_ii)`` taking only the real part. The reciprocal of ``q`` is ``(M, delta)``. The gain subtracts ``b = 1`` for MMSE and MMSE-SIC and ``b = 0`` for MRC: ``Z = M 2^(2 delta + 16) - b 2^31`` is the gain in units of 2^-31, with the product rounded down when ``2 delta + 16`` is negative. ``Z <= 0`` gives gain 0. Otherwise ``x = bitlength(Z) - 29``. For ``x <= 0`` the gain is ``{0, Z >> 19}``, for ``x > 15`` it saturates to ``{15, 1023}``, and otherwise it is ``{x, Z >> (19 + x)}``, so ``m`` lies in 512 to 1023.

The row scale ``1/mu = 1 + 1/gain`` is derived from the 14-bit gain, so a stored filter and a fresh build give the same symbols. The reciprocal of the gain value ``m 2^(x - 12)`` is ``(M, delta)``, ``Z = M 2^(2 delta + 16) + 2^31``, ``delta_s = (bitlength(Z) - 32) / 2`` rounded down and ``M_s = Z >> (16 + 2 delta_s)``. A gain of zero gives ``(2^17 - 1, 7)``. A FILTER with bit 10 gives its rows the unit row scale ``(2^15, 0)`` instead, in every mode. The standard MRC program sets that bit.

Row adders
~~~~~~~~~~

For each vector and row ``i``, element ``(i, j)`` forms the exact product ``F(i, j) y_j``, and the row adder sums the four products into ``Z``, rounds ``Z18 = srs(Z, 8, 18)`` and outputs ``srs(Z18 M_s, sh, 16)`` with ``sh = 18 - fe_i - 2 delta_s - extra``, clamped to -16 to 47. ``extra`` is 0 for symbols. The SIC coefficients ``b'(m, l)`` are the row adder outputs of row ``m`` for the column ``Hm(:, o_l)`` in place of a vector, with ``extra = e``.

Reciprocal
~~~~~~~~~~

The input is a mantissa ``X`` (18 bits, used when positive) and an exponent ``E``, value ``X 2^E``. With ``n`` the position of the leading one of ``X``:

#. ``d = X << (17 - n)``, in 2^17 to 2^18 - 1.
#. ``x0 = S[d[16:10]]`` from the seed table ``S[i] = floor((2^26 + 257 + 2i) / (2 (257 + 2i)))``, the reciprocal of the midpoint of each of 128 intervals, scaled by 2^17.
#. ``e1 = 2^18 - ((d x0) >> 17)``.
#. ``x1 = min((x0 e1) >> 17, 2^17 - 1)``, one Newton-Raphson iteration.
#. With ``k = -n - E - 2``: for even ``k``, ``delta = k/2`` and ``M = x1``; for odd ``k``, ``delta = (k + 1)/2`` and ``M = x1 >> 1``. ``delta > 7`` saturates to ``(2^17 - 1, 7)``.

Over all 17-bit inputs the relative error of ``M 2^(2 delta - 15)`` is below 3.3e-5.

Precision study
~~~~~~~~~~~~~~~

``model/precision.py`` compares the model with the floating-point reference ``model/reference.py`` on random Rayleigh channels (independent unit-variance entries scaled to an rms of 0.25, 0.5 or 0.9 of full scale per matrix before the block exponent is chosen), with 256-QAM symbols, received vectors rounded to 12 bits and SNR per receive antenna from 10 to 40 dB. The run ``python3 -m model.precision --trials 200 --seed 1 --rms 0.25 0.5 0.9`` (200 blocks of 32 vectors per point) gave these figures, taken over the three channel scales:

.. list-table::
   :header-rows: 1

   * - Mode
     - SNR (dB)
     - Loss of symbol error power (dB)
     - SQNR of the symbols against float (dB)
     - Gain error, 99th percentile (dB)
   * - MRC
     - 10 to 40
     - below 0.001
     - 66.7 to 67.4
     - 0.024
   * - linear MMSE
     - 10 to 30
     - below 0.005
     - 50.9 to 63.2
     - 0.009
   * - linear MMSE
     - 35 to 40
     - below 0.09
     - 44.3 to 54.1
     - 0.022
   * - ordered MMSE-SIC
     - 10 to 30
     - below 0.002
     - 60.5 to 67.9
     - 0.008
   * - ordered MMSE-SIC
     - 35 to 40
     - below 0.05
     - 55.5 to 62.1, and 18.8 at 40 dB and rms 0.9
     - 0.026

The loss compares the error power of the model's symbols against the transmitted symbols with that of the float filter. The 12-bit filter with one exponent per block limits the SQNR of linear MMSE at high SNR, when the weak stream's row sets the exponent. The low SIC figure at 40 dB and rms 0.9 comes from few blocks and costs 0.04 dB of error power; its cause has not been analysed. No pivot saturated in the run. Gains above 8184 (39.1 dB) saturate by the format and are left out of the gain error.

The mantissa width follows from the 18x18 multipliers. Floating point per element was chosen over fixed formats for the matrix under inversion because the entries of ``G^-1`` span the ratio of the strongest to the weakest eigenvalue, about 2^10 at 30 dB for these channels, while the strong streams need about 12 bits of their own. An earlier version of the model, with one shared exponent per category of element (swept, mixed, unswept) and 2 to 4 bits of headroom, lost 0.4 to 15 dB of error power at 30 dB in the same study, so that choice was dropped.

Array
-----

The array holds 16 elements ``u_pe_<r>_<c>`` (module ``mdet_pe``, generate blocks ``g_row[r].g_col[c]``), four row broadcast buses, four column broadcast buses, a scalar bus, the channel word register, the vector register, the exponent logic and four row adders. Each element and each row adder sits behind its own ``mdet_clock_gate``. The buses follow FLEXDET, section IV: row bus ``i`` reaches the elements of row ``i`` and column bus ``j`` those of column ``j``. Every bus is driven from a registered source (an element's output register, the channel word register, the vector register or the reciprocal's output register) and captured once, in a bus register of the array that all elements of the row or column read, so each bus is one registered hop. The element controls are registered with the buses and reach the elements decoded (the operation one-hot, the pivot index as one bit for each row and column). The bus and control registers sit behind one more ``mdet_clock_gate``. Each row adder sums the low 28 bits of its row's accumulators, which hold every product of a 12-bit filter entry and a 12-bit vector or channel entry exactly, and has one multiplier and one output rounding, used for the real part and then for the imaginary part.

Element
~~~~~~~

An element holds the matrix element ``A`` (mantissa pair and exponent), the filter entry ``F`` (12-bit pair), the bus source register ``OUT`` and, on the diagonal, ``Q``. The temporary ``T`` of a pivot step is kept in ``OUT`` of the elements off row and column ``k``, whose ``OUT`` no bus reads during the step. Everywhere else ``OUT`` equals ``A`` from the end of a step until the filter alignment, so the multiplier takes its ``A`` operand from ``OUT``.

The datapath has ``MULTS_PER_PE`` real 18x18 multipliers, each forming its product in one stage from the bus and local registers. In the second stage the product passes a right shifter, which aligns it in the pivot update, and is added to a complex accumulator of 36 bits per part. With one multiplier, one adder serves both parts. The pivot update loads the aligned ``A`` through the same shifter, the real part in the cycle after ``pe_load`` and the imaginary part in the next. A complex product takes four multiplier cycles: real times real and imaginary times imaginary into the real part, the cross products into the imaginary part. A term reaches the accumulator two cycles after its controls leave the sequencer.

The normalization takes two stages. The first finds the leading bit of both parts in one search on the OR of their magnitudes, the second rounds each part through its own shifter. The same two shifters align ``A`` to the row exponent into ``OUT``. Every shift leaves at most 18 magnitude bits before rounding (by construction in a normalization, bounded by the row exponent for the filter, and right shifts only for the alignment), so each shifter keeps a 20-bit window of its result.

The element operations (``pe_kind``) are:

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Elements
   * - 0
     - ``acc += conj(row bus) col bus``, Gram products
     - all
   * - 1
     - ``acc += row bus col bus``, the products ``a_ik a_kj`` of a pivot step
     - ``i != k``, ``j != k``
   * - 2
     - pivot update: ``T M``, ``A M``, ``-A M`` or ``M`` by the element's place, one part per cycle, with the accumulator loaded with the aligned ``A`` for the others
     - all
   * - 3
     - ``acc += row bus conj(col bus)``, filter products
     - all
   * - 4
     - ``acc += F col bus``, equalization
     - all
   * - 5
     - ``acc.re += v 2^j``, noise
     - diagonal
   * - 6
     - ``acc.re = v a_ii.re``, noise times the diagonal
     - diagonal
   * - 7
     - as 0, with zero products off the diagonal (MRC)
     - all

The other controls select the part (``pe_part``), clear the accumulator part on its first term (``pe_clear``), load the aligned ``A`` (``pe_load``), start a normalization into ``A`` and ``OUT``, ``T``, ``Q``, ``F`` or ``OUT`` only (``pe_norm``, ``pe_dest``), align ``A`` to the row exponent into ``OUT`` (``pe_align``), copy ``A`` into ``OUT`` (``pe_restore``) and load ``F`` from the channel word register or from the column bus in row ``pe_m`` (``pe_fload``). ``pe_k`` is the pivot index against which each element finds its place.

With ``MULTS_PER_PE = 2`` the element has a second multiplier that takes the odd part of each product in the same cycle, so a complex product takes two cycles. The sequencer would then issue two parts a cycle, the equalization would take 64 cycles a block, and the LLR unit and the LLR store would need two symbols a cycle with a symbol buffer before them. Only the element supports the value today.

Ports of ``mdet_array``
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``, ``test_en``
     - in
     - 1 each
     - clock, synchronous reset, clock gate test enable (``scan_en``)
   * - ``enable``
     - in
     - 1
     - opens the element clock gates
   * - ``pe_mac``, ``pe_kind``, ``pe_part``, ``pe_clear``, ``pe_load``, ``pe_norm``, ``pe_dest``, ``pe_align``, ``pe_restore``, ``pe_fload``, ``pe_k``, ``pe_m``
     - in
     - 1, 3, 2, 1, 1, 1, 3, 1, 1, 2, 2, 2
     - element controls, registered once in the array
   * - ``row_source``, ``col_source``, ``bus_index``, ``col_zero``
     - in
     - 2, 3, 2, 1
     - bus sources: row bus from element ``(i, index)`` or ``Hm(index, i)``; column bus from element ``(index, j)``, ``Hm(index, j)``, ``Hm(j, index)`` (zeroed by ``col_zero``) or ``y_j``
   * - ``p_from_recip``, ``p_mant``, ``p_delta``, ``recip_mant``, ``recip_delta``
     - in
     - 1, 17, 5, 17, 5
     - scalar bus: the noise operand or the reciprocal's result
   * - ``h_load``, ``h_word``
     - in
     - 1, 384
     - channel or stored filter word, entry ``(r, c)`` at bits ``24(4r+c)+23 : 24(4r+c)``
   * - ``y_load``, ``y_word``
     - in
     - 1, 96
     - received vector
   * - ``exp_capture``, ``exp_columns``, ``lead_capture``, ``lead_rows``
     - in
     - 1, 4, 1, 4
     - capture the row exponents over the given columns; capture the row leading bits and form the filter exponent over the given rows
   * - ``filter_top``
     - out
     - 8
     - ``T`` of the last filter, -128 when no row was nonzero
   * - ``pivot_send``
     - in
     - 1
     - the pivot in ``OUT(k, k)`` goes to the reciprocal unit this cycle
   * - ``pivot_mant``, ``pivot_exp``
     - out
     - 18, 7
     - real mantissa and exponent of ``OUT(pe_k, pe_k)``
   * - ``pivot_leave``
     - out
     - 1
     - high in the cycle the pivot leaves element ``(k, k)``
   * - ``pivot_done``
     - out
     - 1
     - high in the first cycle in which all 16 elements hold the result of the step
   * - ``diag_mant``, ``diag_exp``, ``q_mant``, ``q_exp``
     - out
     - 72, 28, 72, 28
     - diagonal elements of ``A`` and their ``Q`` registers, element ``(d, d)`` in slice ``d``
   * - ``ra_capture``, ``ra_emit``, ``ra_last``, ``ra_pass``, ``ra_extra``
     - in
     - 1, 1, 1, 2, 8
     - row adders take the element accumulators; mark symbols, the last vector, the pass and the extra shift
   * - ``scale_load``, ``scale_row``, ``scale_mant``, ``scale_shift``
     - in
     - 1, 2, 17, 9
     - row scale ``M_s`` and shift ``18 - fe - 2 delta_s`` of one row
   * - ``ra_valid``, ``sym_valid``, ``sym_data``, ``sym_last``, ``sym_pass``
     - out
     - 1, 1, 128, 1, 2
     - row adder results five cycles after ``ra_capture``; symbols to the LLR unit, row ``i`` at bits ``32i+31 : 32i``
   * - ``filter_word``
     - out
     - 384
     - the 16 filter entries in the channel word layout, for the write-back

The array-level testbench measures a pivot step from ``pivot_leave`` to ``pivot_done``, both cycles included, and checks it against ``pivot_cycles`` of the sequencer.

Reciprocal unit
---------------

``mdet_recip`` accepts one input a cycle and has its own clock gate, open while any stage holds a valid input. The input register is stage 0, the result ``(M, delta)`` leaves stage 8, eight cycles after the input register, and stays on ``out_mant`` and ``out_delta`` until the next result. Two more stages form the gain or the row scale.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - input register, mantissa, exponent, mode, tag
   * - 1
     - leading one, normalization of ``d``, ``k``
   * - 2
     - seed table
   * - 3, 4
     - ``d x0`` in two halves, then their sum
   * - 5
     - ``e1 = 2^18 - (d x0 >> 17)``
   * - 6, 7
     - ``x0 e1`` in two halves, then their sum and ``x1``
   * - 8
     - ``delta``, ``M``, saturation: ``out_valid``
   * - 9
     - ``Z`` with the bias subtracted or one added
   * - 10
     - gain format (``gain_valid``) or row scale (``scale_valid``)

.. list-table:: Ports of ``mdet_recip``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``, ``test_en``
     - in
     - 1 each
     - clock, reset, clock gate test enable
   * - ``in_valid``, ``in_mant``, ``in_exp``, ``in_mode``, ``in_tag``
     - in
     - 1, 18, 8, 2, 2
     - input ``X 2^E``; mode 0 reciprocal, 1 gain with ``b = 1``, 2 gain with ``b = 0``, 3 row scale from a gain
   * - ``out_valid``, ``out_tag``, ``out_mant``, ``out_delta``, ``out_sat``
     - out
     - 1, 2, 17, 5, 1
     - reciprocal result and saturation
   * - ``gain_valid``, ``gain_tag``, ``gain``
     - out
     - 1, 2, 14
     - gain
   * - ``scale_valid``, ``scale_tag``, ``scale_mant``, ``scale_delta``
     - out
     - 1, 2, 17, 5
     - row scale

The seed table is the generated module ``mdet_recip_seed`` (``python3 model/gen_seed.py``).

Sequencer
---------

``mdet_seq`` takes the next complete block from the vector store when ``CTRL.RUN`` is set and ``cm_hold`` is low, samples ``N0``, ``LLR_SHIFT`` and ``PROG``, reads the block's index from the channel memory and decides by the state table of the interface document. A malformed block, or one whose index state does not serve its mode, gets ``blk_start`` with ``blk_zero`` as soon as ``llr_ready`` is high, and its vector slot is freed at once. A mismatch also pulses ``ev_state_err``. Otherwise the sequencer runs the program of the block's mode from its entry word. ``seq_idle`` is high, and the configuration memory is free for APB, only between blocks.

Configuration words
~~~~~~~~~~~~~~~~~~~

A word is 64 bits. Unused bits are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - operation
   * - 8
     - GRAM: add the noise operand; FILTER: one SIC stage row
   * - 9
     - GRAM: diagonal only; FILTER: gain with ``b = 1``
   * - 10
     - FILTER: unit row scale on the word's rows, in every mode, and no scale from the gains
   * - 13:12
     - PIVOT index source: 1 the stream chosen at the current stage, any other value the index field
   * - 17:16
     - PIVOT index
   * - 21:20
     - EQUALIZE passes minus one
   * - 27:24
     - LOOP count
   * - 38:32
     - jump target

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Cycles
     - Function
   * - 0
     - END
     - 1
     - frees the block's vector slot and ends the block
   * - 1
     - GRAM
     - 22
     - Gram matrix into ``A``
   * - 2
     - PIVOT
     - 16
     - one pivot step; a stage-indexed step on the last SIC stage is skipped
   * - 3
     - FILTER
     - 26, or 28 for a stage row
     - row exponents, filter products, filter rounding, gains through the reciprocal unit; a stage row is moved to row ``m`` of ``F`` and ``OUT`` is restored from ``A``
   * - 4
     - SELECT
     - 1
     - stream of the current stage: smallest remaining diagonal of ``A`` by exponent, then mantissa, then lowest index
   * - 5
     - BCOEF
     - 22
     - waits for the gains and row scales that the block's FILTER or STORED words started, then takes the three columns ``Hm(:, o_l)`` through the row adders into ``b'``
   * - 6
     - EQUALIZE
     - 128 per pass
     - waits for the gains and row scales that the block's FILTER or STORED words started, and for ``llr_ready``, pulses ``blk_start``, then streams the block's vectors. The row scales that a FILTER derives from its gains reach the row adders before the first product, so only its gains are waited for
   * - 7
     - WRITEBACK
     - 1
     - writes ``F``, the gains and ``fe`` to the block's index with the generation bit read at the start
   * - 8
     - LOOP
     - 1
     - sets the stage counter to 0, the loop count from the word and all four streams remaining
   * - 9
     - NEXT
     - 1
     - removes the stream chosen at the current stage; advances the stage and jumps to the target while stages remain
   * - 10
     - STORED
     - 1
     - for a linear MMSE block on an index in the filter state, loads ``F`` from the stored word, starts the row scales from the stored gains and jumps to the target
   * - 11
     - JUMP
     - 1
     - jumps to the target
   * - 12 to 15
     - \-
     - 1
     - no effect

Program execution
~~~~~~~~~~~~~~~~~

A block runs the program of its mode from the entry word that ``PROG`` held when the block started. Words run in address order, and word 0 follows word 127. JUMP, a NEXT that loops and a STORED that applies continue at their target instead. A word takes effect only when the program reaches it. The sequencer reads the next word in advance, so the word after a jump is read but has no effect. The block ends at its END word. A program that never reaches END holds the sequencer, and with it the configuration memory and every later block, until a core reset.

After EQUALIZE the program goes on in the same way with the next word, once the block's vectors have been streamed.

The stage state is the stage counter (0 to 3), the loop count (0 to 15), the set of remaining streams and the stream chosen at each stage. Only three words change it:

.. list-table::
   :header-rows: 1

   * - Word
     - Effect on the stage state
   * - LOOP
     - the stage becomes 0, the loop count takes the word's count and all four streams remain
   * - SELECT
     - the stream chosen at the current stage becomes the remaining stream with the smallest diagonal element
   * - NEXT
     - the stream chosen at the current stage leaves the remaining set; then, if the stage plus one is less than the loop count, the stage advances by one, from 3 to 0 after the last, and the program continues at the target

SELECT, a stage-row FILTER, a stage-indexed PIVOT and BCOEF read the stage state, and so does EQUALIZE, which hands the chosen streams of an ordered MMSE-SIC block to the LLR unit as its order. A stage-indexed PIVOT is skipped when the stage equals the loop count minus one, taken modulo 4. A loop count of 1 to 4 therefore runs the loop body that many times and skips the last downdate, while a count above 4 makes NEXT loop for ever. The stage state has no reset and is kept from block to block, through a core reset too. A word that reads it before the first LOOP of its block sees what an earlier block left, which is undefined after power-up.

Each EQUALIZE word that runs pulses ``blk_start`` once. A block therefore gives exactly one packet only if its program runs one EQUALIZE, with four passes in ordered MMSE-SIC and one pass in the linear modes. The LLR stream is not specified for a program that breaks this rule.

The tables above define the work of each data word (GRAM, PIVOT, FILTER, SELECT, BCOEF, EQUALIZE, WRITEBACK and a STORED that applies) in the order of the standard programs. Two programs that run the same data words in the same order, each reading the same stage state, give the same packet, because END, LOOP, NEXT, JUMP, a STORED that does not apply and codes 12 to 15 change nothing but the path through the memory and the stage state. The reference model computes a block's packet only for a program that runs the data words of the standard program of its mode and filter state in this way (``model/program.py``), and refuses any other. A program that runs data words in another order applies each word to what the words before it left in the array, and its result is not specified further.

Programs and the configuration memory image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/gen_cmem.py`` assembles the programs and writes the image ``tests/cases/cmem_image.hex`` and the package ``rtl/mdet_prog_pkg.sv``; ``python3 model/gen_cmem.py`` regenerates both. Software loads the 128 words of the image, or programs of its own as described above, before setting ``CTRL.RUN``. Every word not listed is zero (END). The reset value of ``PROG`` is 0x00201000: MRC at word 0, linear MMSE at word 16 and ordered MMSE-SIC at word 32.

.. list-table::
   :header-rows: 1

   * - Word
     - Value
     - Operation
   * - 0
     - 0x0000000000000201
     - GRAM, diagonal only
   * - 1 to 4
     - 0x0000000000000002, 0x0000000000010002, 0x0000000000020002, 0x0000000000030002
     - PIVOT 0, 1, 2, 3
   * - 5
     - 0x0000000000000403
     - FILTER, unit scale, gain with ``b = 0``
   * - 6
     - 0x0000000000000006
     - EQUALIZE, one pass
   * - 16
     - 0x000000180000000a
     - STORED, to word 24
   * - 17
     - 0x0000000000000101
     - GRAM with noise
   * - 18 to 21
     - as words 1 to 4
     - PIVOT 0, 1, 2, 3
   * - 22
     - 0x0000000000000203
     - FILTER, gain with ``b = 1``
   * - 23
     - 0x0000000000000007
     - WRITEBACK
   * - 24
     - 0x0000000000000006
     - EQUALIZE, one pass
   * - 32
     - 0x0000000000000101
     - GRAM with noise
   * - 33 to 36
     - as words 1 to 4
     - PIVOT 0, 1, 2, 3
   * - 37
     - 0x0000000004000008
     - LOOP, four stages
   * - 38
     - 0x0000000000000004
     - SELECT
   * - 39
     - 0x0000000000000303
     - FILTER, stage row, gain with ``b = 1``
   * - 40
     - 0x0000000000001002
     - PIVOT at the stage's stream (downdate)
   * - 41
     - 0x0000002600000009
     - NEXT, to word 38
   * - 42
     - 0x0000000000000005
     - BCOEF
   * - 43
     - 0x0000000000300006
     - EQUALIZE, four passes

Ports of ``mdet_seq``
~~~~~~~~~~~~~~~~~~~~~

The ports toward ``u_csr``, ``u_hin``, ``u_yin`` and ``u_llr`` are those of the internal contract, with ``blk_mode_in``, ``blk_mod_in`` and ``llr_shift_in`` for the inputs that share a name with an output. The sequencer drives every array control of the table above, the reciprocal inputs (``recip_valid``, ``recip_mant``, ``recip_exp``, ``recip_mode``, ``recip_tag``), and ``array_enable``, which stays high during a block and 15 cycles after it. It takes ``filter_top``, ``pivot_mant``, ``pivot_exp``, ``pivot_leave``, ``pivot_done``, ``diag_*``, ``q_*``, ``ra_valid``, ``sym_data`` and ``filter_word`` from the array, and ``out_valid``, ``out_sat``, the gain and the row scale from the reciprocal unit. The pivot goes from the array to the reciprocal's input register without a register in the sequencer. It has the reciprocal unit's input to itself in cycles 1 to 3 of its pivot step (see the schedule below): a gain or row-scale request of a FILTER or STORED word that falls due then waits and goes in after cycle 3, so that none is lost and the result on the scalar bus in cycles 10 to 12 is the pivot's.

Per-block outputs to the LLR unit change only at ``blk_start``. ``order`` is ``8'b11_10_01_00`` for the linear modes, ``gains`` holds the gain of row (linear) or stage (SIC) ``s`` at bits ``14s+13 : 14s``, and ``bcoef`` holds ``b'(1,0)``, ``b'(2,0)``, ``b'(2,1)``, ``b'(3,0)``, ``b'(3,1)``, ``b'(3,2)`` in slots 0 to 5.

``pivot_cycles_valid`` pulses at the end of every pivot step with ``pivot_cycles``, the number of cycles from ``pivot_leave`` to ``pivot_done``, both included.

Schedules
---------

Pivot step
~~~~~~~~~~

Cycle 1 is the cycle in which the pivot is in ``OUT(k, k)`` and leaves for the reciprocal unit. The step ends in the cycle in which every element holds its new value, which is cycle 1 of the next step.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Elements
     - Reciprocal unit
   * - 1
     - row ``k`` and column ``k`` on the buses from ``OUT``
     - pivot selected (``pivot_leave``)
   * - 2 to 5
     - four parts of ``a_ik a_kj`` issued
     - input register, normalization
   * - 8, 9
     - ``t`` complete, normalized into ``T``
     - stages 6 and 7
   * - 10
     - ``T`` available
     - ``(M, delta)`` in the output register, on the scalar bus
   * - 11
     - ``M`` in every element; accumulator real part loaded with the aligned ``A``
     -
   * - 12, 13
     - accumulator imaginary part loaded; real and imaginary update products issued
     -
   * - 15, 16
     - accumulator complete, normalized into ``A`` and ``OUT``
     -
   * - 17
     - every element holds its new value (``pivot_done``); the next pivot leaves
     -

A step takes 17 cycles counted as above (``P = 17``) and follows the previous one every 16 cycles. The specification's limit is 24, and the linear MMSE rate allows 21.

Linear MMSE block
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycles
     - Phase
   * - 4
     - header, channel and gain word read, state check, first word and noise operand
   * - 22
     - GRAM: 16 product cycles on the row and column buses fed from the channel word, one noise cycle on the diagonal, pipeline and normalization
   * - 64
     - four pivot steps
   * - 26
     - FILTER: noise times diagonal, row exponents and alignment, 16 product cycles, filter exponent and rounding; the four gains leave the reciprocal unit during the products and the row scales follow
   * - 1
     - WRITEBACK
   * - 2
     - EQUALIZE word and ``blk_start``
   * - 128
     - 32 vectors, one every four cycles, the row adders five cycles behind
   * - 8
     - end of the block and the next block's start, overlapped with the row adder drain

The build (GRAM to FILTER) takes 112 cycles, within the 128 of the budget ``G + 4P + W``. A simulation of ``u_seq``, ``u_array`` and ``u_recip`` with eight back-to-back linear MMSE blocks on different indices, all built from ``H``, and an LLR unit always ready, gave a period of 255 cycles between the blocks' slot releases. A linear MMSE block on an index in the filter state skips the build and took 154 cycles a block in the same simulation with blocks on two indices in the filter state.

MRC runs the same steps with a diagonal Gram matrix. Ordered MMSE-SIC adds, per stage, SELECT, a stage FILTER and a downdate, then BCOEF and four equalization passes of 128 cycles, about 1,000 cycles a block. Neither has a rate requirement.

LLR computation
---------------

The LLR unit ``mdet_llr`` turns every equalized symbol of a block into ``Q`` max-log LLRs, one complex symbol a cycle, and writes them into the output buffers of ``mdet_lout`` as whole 64-bit words. Each real dimension of a symbol carries ``k = Q/2`` bits and is handled alone, I and Q side by side. The computation below is exact integer arithmetic, and the reference model (``model/llr.py``) follows it bit for bit.

Max-log value
~~~~~~~~~~~~~

The constellations are the unit-energy ones of 3GPP TS 38.211 (NR, Physical channels and modulation, section 5.1). In one dimension the points are ``p d`` for odd integers ``p`` between ``-(M-1)`` and ``M-1``, with ``M = 2^k`` and the grid step ``d`` of the table below. A received value ``x`` is ``u = x / d`` in grid units. For bit ``b`` of the dimension the unit computes

   LLR_b = SINR d^2 (min over p with b = 1 of (u - p)^2  -  min over p with b = 0 of (u - p)^2) 2^(LLR_SHIFT - 3),

rounded to the nearest integer and saturated to -127..127, so that a positive value says the bit is more likely 0. ``SINR`` is the gain of the symbol's row (linear modes) or stage (ordered MMSE-SIC), ``m 2^(x - 12)`` for a gain word ``{x[3:0], m[9:0]}``.

For the Gray mapping this difference of squares is a product of two simple terms. Let ``p`` be the point nearest to ``u`` and ``q`` the point nearest to ``p`` whose bit ``b`` differs, and let ``n = |p - q| / 2``. Then the magnitude is ``4 n (rho + n - 1)``, where ``rho`` is the distance from ``u`` to the edge of the decision cell of ``p`` that faces ``q`` (0 to 2 inside the constellation, more beyond its outer points). The unit computes ``rho`` scaled by the gain and ``n`` from a table.

.. list-table:: Constants by modulation
   :header-rows: 1

   * - ``mod``
     - ``Q``
     - ``d^2``
     - thresholds ``T(t) = round(2 t d 2^14)``, ``t = 1 .. M/2``
     - ``D12 = round(d 2^(12 + mod))``
     - ``DSQ = round(d^2 2^(13 + 2 mod))``
   * - 0
     - 2
     - 1/2
     - 23170
     - 2896
     - 4096
   * - 1
     - 4
     - 1/10
     - 10362, 20724
     - 2591
     - 3277
   * - 2
     - 6
     - 1/42
     - 5056, 10112, 15169, 20225
     - 2528
     - 3121
   * - 3
     - 8
     - 1/170
     - 2513, 5026, 7540, 10053, 12566, 15079, 17592, 20106
     - 2513
     - 3084

Fixed-point steps
~~~~~~~~~~~~~~~~~

A symbol enters as ``X``, a signed value in units of 2^-14 (8 times the 16-bit symbol part in the linear modes, the cancelled value ``z'`` in ordered MMSE-SIC). With the gain word ``{x, m}`` of the symbol's row and ``s = LLR_SHIFT`` sampled at the block's start, the steps for one dimension are:

#. The gain gives the scale ``K = floor(m D12 / 2^9)``, the shift ``h = 24 + mod - x - s`` (2 to 27) and the grid term ``G = min(4096, floor(m DSQ 2^(x + s - 20 - 2 mod)))``.
#. The value is folded to ``a = |X|``, with ``neg = 1`` when ``X < 0``.
#. The slicer sets ``t`` to the number of thresholds ``T(1) .. T(M/2 - 1)`` that are at most ``a``. The nearest point is ``p = 2t + 1`` with the sign of ``X``, positive for ``X = 0``.
#. The distances to the two edges of the decision cell are ``r_down = a - T(t)``, with ``T(0) = 0``, and ``r_up = max(0, T(t + 1) - a)``.
#. Scaled by the gain they become ``eta_down = min(8192, floor(K r_down / 2^h))`` and ``eta_up = min(8192, floor(K r_up / 2^h))``, in units of 2^-8 of an output step.
#. For each bit ``j`` of the dimension, the hard bit ``c``, the side and ``n`` come from ``t``. For ``j = 0``: ``c = neg``, side down, ``n = t + 1``. For ``j >= 1``, with ``e = k - 1 - j`` and ``l = t mod 2^e``: when bit ``e`` of ``t`` is 1 the side is down and ``n = l + 1``, otherwise the side is up and ``n = 2^e - l``. The hard bit is bit ``k - 2`` of ``t`` for ``j = 1`` and the inverse of (bit ``e`` XOR bit ``e + 1``) of ``t`` for ``j >= 2``.
#. The magnitude is ``L = min(127, floor((n (eta + (n - 1) G) + 32) / 64))`` with the ``eta`` of the bit's side, and the LLR is ``-L`` when ``c = 1``, else ``L``.

The LLRs of a symbol are ordered ``b0, b1, ..., b(Q-1)``, where ``b(2j)`` is bit ``j`` of I and ``b(2j+1)`` bit ``j`` of Q.

The clamps at 8192 and 4096 change no output, because any term at its clamp already saturates the LLR. Per bit, the integer result differs from the rounded real-valued formula above only through the rounding of ``d`` and the truncations of steps 1 and 5.

Ordered MMSE-SIC
~~~~~~~~~~~~~~~~

Pass ``m`` of a block delivers 32 vectors, of which the unit takes row ``m``, the equalized symbol ``r'`` of stage ``m``. It removes the symbols already decided for the same vector in stages ``l < m``:

   A = sum over l < m of b'(m, l) P_l,      z' = sat(8 r' - floor((A D12 + 2^(8 + mod)) / 2^(9 + mod)))

``P_l`` is the complex odd-integer point ``p_I + j p_Q`` decided at stage ``l``, ``b'(m, l)`` the coefficient in the symbol format, ``A`` is computed exactly, and the saturation is to ``-2^18 .. 2^18 - 1``. ``z'`` then goes through the steps above as ``X``. Its nearest point is the decision of stage ``m`` and is kept in a store of 32 entries, one for each vector, with the decisions of stages 0 to 2 (``neg`` and ``t``, 4 bits for each dimension). The LLRs of stage ``m`` use the gain word of row ``m`` and belong to stream ``order[m]``. Pass 0 cancels nothing.

The store is a ring of 32 records that advances by one record each time a decision is written, so vectors must come in order, 32 to a pass. The record of a new vector is read past the vectors still between cancellation and slicing (at most two).

Packing and buffer writes
~~~~~~~~~~~~~~~~~~~~~~~~~

LLRs are stored stream-major, as the packet carries them. The ``Q`` bytes of the symbol of stream ``s`` and vector ``v`` take stream bytes ``vQ`` to ``vQ + Q - 1``, and stream byte ``i`` lies in word ``4Q s + floor(i / 8)``, byte ``i mod 8``. Four partial words, one for each stream, hold the bytes of a word that is not yet full, and a word is written with ``lb_we`` in the cycle after it fills. Every stream of a block ends on a word boundary, so no word is written twice or in part.

``lb_done``, with ``lb_mod``, is asserted in the same cycle as the block's last ``lb_we``. A write in the cycle of ``lb_done`` therefore belongs to the block that ``lb_done`` completes. A zero-LLR block writes nothing and gives ``lb_done`` with ``lb_zero`` two cycles after its ``blk_start``.

Block hand-over and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit holds one block at a time, from ``blk_start`` to ``lb_done``. In the ``blk_start`` cycle it samples ``blk_zero``, ``blk_mode``, ``blk_mod``, ``llr_shift``, ``gains`` and ``order``, and it keeps them for the whole block. ``bcoef`` is read while the block's SIC symbols are cancelled. ``llr_ready`` is high when all of the following hold:

* no block is held,
* fewer than three packets are counted from ``lb_done`` until their last beat leaves (``ev_blocks_done`` from ``mdet_lout``), because the output unit has three buffers,
* ``lb_ready`` is high.

A ``blk_start`` is given only while ``llr_ready`` is high. The sequencer keeps the parameters until its next ``blk_start``, which by the first condition comes after the last use of ``bcoef``. The next block can start in the cycle of ``lb_done``, 10 cycles after the last vector of a linear block. In the linear MMSE schedule the filter build of the next block lies between two blocks' vectors, so the unit never holds up the sequencer there.

.. list-table:: Cycle behaviour (vector accepted with ``sym_valid`` in cycle C)
   :header-rows: 1

   * - Event
     - Cycle
   * - symbols of rows 0 to 3 of a linear vector enter the pipeline
     - C to C + 3
   * - a word completed by row ``r`` of a linear vector is written
     - C + 7 + r
   * - ``lb_done`` of a linear block, with its last word
     - C + 10 after its last vector
   * - decision of an SIC symbol stored
     - C + 9
   * - a word completed by an SIC symbol is written
     - C + 14

The first ``sym_valid`` of a block comes at least one cycle after its ``blk_start``, and vectors come at least four cycles apart. In ordered MMSE-SIC the unit cancels and slices the row that ``sym_pass`` names. ``sym_last`` and ``sym_pass`` must agree with the unit's own count of vectors and passes, which assertions check.

The datapath registers are clocked through one ``mdet_clock_gate`` that is enabled while a block is held, in the cycle of ``blk_start`` and during reset. The decision store has a gate of its own, enabled when a decision is written. Control registers run on the free clock and are the only ones reset.

Planned size
------------

The requirements estimated about 50,000 placed instances before any synthesis. The estimate was corrected at trial synthesis, as the requirements allow: with ``MULTS_PER_PE`` at its smallest value of 1 and the floating point per element that the precision study chose, the tile synthesized to 92,874 cells at commit 57f8de8 (run record "Trial synthesis and the choice of MULTS_PER_PE") and placed at 109,158 cells in run ``lead-route-4`` (commit 6d70852). The planned size is therefore about 93,000 synthesized cells and 110,000 placed cells, and the sign-off limit of 100,000 cells is the planned synthesized size. No logic was added to reach a size, and no function was cut to shrink one.

Floorplan
---------

The tile is a strip with a 4:1 aspect ratio, long edges north and south, between the channel estimator to the north and the LDPC decoder to the south. Data enters on the north edge, passes through the array in the middle, and leaves on the south edge. Its size follows from 53% utilization of standard cells and macros over the core, measured on the netlist after the scan swap.

.. list-table:: Outline of run ``lead-place-2`` (RTL 8fa5e44, flow d5ae931)
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - standard cells after the scan swap
     - 13,200 um2
     - synthesis, scan flops swapped in
   * - macros
     - 7,765 um2
     - nine 16.72 x 42.0 um and four 16.72 x 21.6 um
   * - core area
     - 39,540 um2
     - (13,200 + 7,765) / 0.53
   * - core
     - 397.8 x 99.4 um
     - 4:1, rounded to sites of 0.054 um and rows of 0.270 um
   * - die
     - 399.9 x 101.5 um
     - 20 sites and 4 rows of margin on each side

The core is cut into three bands along its width. The west band (0 to 34.8% of the width) holds the six channel memories ``u_hmem0`` to ``u_hmem5`` in a row along the north edge, starting at the west edge, with the configuration memory ``u_cmem`` under them on the south edge, and the APB bridge, registers, reset synchronisers, matrix input and sequencer between. The middle band (to 71.9%) holds the array, with the reciprocal unit at its centre. The east band holds the vector memories ``u_ymem0`` and ``u_ymem1`` on the north edge, and the LLR buffers ``u_lmem0`` to ``u_lmem2`` and the gain memory ``u_gmem`` on the south edge, with the vector input and LLR unit between. A 42 um macro on one long edge never faces another on the opposite edge, because the core is only 99 um tall. Every macro keeps orientation R0 or MY, with its pin edge (all pins on M4) facing logic, and has a 2 um halo.

Pins are on M4 and M5: both input streams on the north edge, the LLR stream on the south edge, and APB, clocks, resets and scan on the west edge below the memory row.

Power grid
----------

Signal wires are drawn on M2 to M7, and M1 holds only the cells' pins, as in the platform's own flow, because router wire merged with a pin shape breaks the cell rules of the layout deck. M8 and M9 carry power only, and the supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch (um)
   * - M1, M2
     - cell rails
     - 0.018, every row
   * - M5
     - straps, and over each SRAM's M4 supply rails
     - 0.12 at 5.4; 0.216 at 2.7 over the macros
   * - M6
     - straps
     - 0.288 at 5.4
   * - M7
     - straps that join M6 to the mesh
     - 0.544 at 5.4
   * - M8
     - power-only mesh, in pairs on the feed rows
     - 2.0 at 6.25
   * - M9
     - power-only mesh and supply pins
     - 2.0 at 12.5

Static IR drop is analysed at SS (0.63 V) with each 256x64 macro drawing 2.0 mW and each 128x64 macro 1.2 mW, fed at points every 50 um along the M9 straps of each net, where the modem's upper grid lands. The limit is 2% of the supply, 12.6 mV, on each of VDD and VSS, from the modem's source to the tile's cells. The drop in the modem's grid up to the feed points adds to the tile's own, so the tile's figure must leave the rest of the limit to that grid, and the integration notes state how much is left. The SRAMs draw 52 of the tile's 63 mW (run ``ir-1``), so the worst drop is always at a macro, and the rails and the M2 to M5 via stacks carry little current.

The VDD straps of M9 are centred every 12.5 um from x = 12.5 um and the VSS straps 6.25 um east of them, so that the feed points (x = 25 + 50i for VDD, 31.25 + 50i for VSS, at y = 25 and 75) lie on their centres. The M8 straps are placed in VDD and VSS pairs every 6.25 um, with VDD centred 1.5 um below each feed row and VSS 1.5 um above it. The 2 um square of a feed point then overlaps an M8 strap of its own net. A feed point that must run along M9 to the next strap of its net loses millivolts on the way (15 to 17 mV on the two feeds next to ``u_lmem1`` in run ``ir-1``, 8 um from the strap). M8 and M9 stay at 2.0 um, the maximum width of both layers, and the M8 pairs keep the minimum spacing of 1.0 um. The M5 straps over the SRAMs are 0.216 um wide, the width at which the kit's wide via rules give four cuts to M6. They stay at a pitch of 2.7 um, because straps every 1.35 um lowered the worst drop by only 0.6 mV and raised the overflow of global routing by about 60% (runs ``ir-3``, ``ir-4`` and ``ir-7``).

The M6 to M7 and M8 to M9 vias are placed at a cut pitch of 0.078 and 0.114 um, because the default arrays break the via spacing rules of V6 and V8.

Clocks
------

``clk`` enters on the west edge and runs through a stem to the centre of the strip, where a trunk splits east and west along the centre line, with branches north and south. The clock is routed on M4 to M7, and its wires are estimated from the layer that the tree uses. Every clock gate (one for each array element, each row adder and each unit-level enable, all ``mdet_clock_gate``) drives a tree of its own below the trunk. The thirteen SRAM clock pins are sinks of the register tree from the start, each on its own leaf driver, so that their arrival is balanced with the flops'. The port registers (the stream skid buffers and the APB interface) are not gated, and must stay within 30 ps of the mean arrival at both SS and FF, because the port budgets count from that mean. ``pclk`` has its own small tree in the west band.

The setup uncertainty is 30 ps on ``clk`` and 200 ps on ``pclk``, the hold uncertainty 10 ps on both, with 5% derates on cells and nets at every corner and 10% on the SRAMs, whose Liberty is typical only.

Scan
----

Every flop is swapped for the scan flop of its flavour (``SDFH``) after the floorplan, and the flops are stitched by location after global placement into eight chains of equal length, within one flop. In run ``lead-place-2`` the 11,989 flops form chains of 1,498 and 1,499. The 84 ``pclk`` flops lead their chain, and a lockup latch (``DLLx1``) sits where the chain passes to ``clk`` flops. No chain ends on a synchroniser's first stage. ASAP7's scan flop has only an inverted output, so a chain inverts at each flop. Scan shifts at 100 MHz with ``clk`` and ``pclk`` in phase, and every port then has 45% of the 10 ns period. The reset synchronisers act through the scan multiplexers like any other flop, so no test control of the resets is needed.
