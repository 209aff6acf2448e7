Interface of the MIMO detector tile
===================================

The tile ``mdet_tile`` takes 4x4 channel matrices and blocks of received vectors on two AXI4-Stream inputs, detects four spatial streams by MRC, linear MMSE or ordered MMSE-SIC, and returns max-log LLRs on one AXI4-Stream output. Control and status registers, and the configuration memory of the sequencer, are reached over an APB3 slave on its own clock. This document states what is seen at the ports and in the registers. The arithmetic behind each LLR value is defined bit for bit by the reference model described in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - \-
     - core clock, 800 MHz in mission mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - \-
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``h_axis_tdata``
     - in
     - 96
     - ``clk``
     - one row of a channel matrix
   * - ``h_axis_tuser``
     - in
     - 16
     - ``clk``
     - filter index and block exponent, read on the first beat of a matrix
   * - ``h_axis_tvalid``, ``h_axis_tlast``
     - in
     - 1 each
     - ``clk``
     - beat valid, last row of a matrix
   * - ``h_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when both valid and ready are high
   * - ``y_axis_tdata``
     - in
     - 96
     - ``clk``
     - one received vector
   * - ``y_axis_tuser``
     - in
     - 16
     - ``clk``
     - block header, read on the first beat of a block
   * - ``y_axis_tvalid``, ``y_axis_tlast``
     - in
     - 1 each
     - ``clk``
     - beat valid, last vector of a block
   * - ``y_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when both valid and ready are high
   * - ``llr_axis_tdata``
     - out
     - 64
     - ``clk``
     - eight signed 8-bit LLRs
   * - ``llr_axis_tvalid``, ``llr_axis_tlast``
     - out
     - 1 each
     - ``clk``
     - beat valid, last beat of a block's packet
   * - ``llr_axis_tready``
     - in
     - 1
     - ``clk``
     - decoder accepts the beat
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle that ``apb_pready`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - transfer complete, transfer refused
   * - ``scan_en``
     - in
     - 1
     - \-
     - scan shift enable, 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk``, ``pclk``
     - scan chains; ``scan_out`` is low until the chains are stitched

Every input is sampled on the rising edge of its clock, and every output changes only after a rising edge. The AXI4-Stream ports follow the usual rule: a beat moves in a cycle where ``tvalid`` and ``tready`` are both high, and ``tvalid`` never waits for ``tready``. The tile may lower ``h_axis_tready`` or ``y_axis_tready`` at any cycle, and never lowers ``llr_axis_tvalid`` before the beat is taken, except at a core reset.

Numbers
-------

A complex entry is 24 bits, with I in bits 11:0 and Q in bits 23:12, each a signed two's-complement fraction of 11 bits (value = integer / 2048). Entry ``c`` of a 96-bit beat lies in bits ``24c+23 : 24c``. Symbols are taken as having unit mean energy. N0 is the noise variance per received entry in the units of ``y_axis`` squared.

Channel matrix stream
---------------------

A matrix ``H`` is four beats. Beat ``r`` carries row ``r`` (receive antenna ``r``), and its entry ``c`` is ``H(r, c)``, the gain from stream ``c`` to antenna ``r``. The true channel is the integer matrix over 2048 times ``2^e``, where ``e`` is the block exponent. ``h_axis_tlast`` must be high on the fourth beat only.

.. list-table:: ``h_axis_tuser`` on the first beat of a matrix
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``index``
     - filter index, 0 to 255
   * - 15:8
     - ``exponent``
     - signed block exponent ``e``, -128 to 127

``tuser`` on the second to fourth beats is ignored. A matrix with ``tlast`` on an earlier beat is dropped at that ``tlast``. A matrix without ``tlast`` on its fourth beat is dropped, and beats are discarded up to and including the next beat with ``tlast``. Either case sets ``ERR.H_FRAME``, once every matrix ahead of it on ``h_axis`` has been written. A matrix is complete when its fourth beat is accepted, and it is then written to its index as one operation.

Received vector stream
----------------------

A block is 32 beats. Beat ``v`` carries received vector ``y_v``, whose entry ``j`` is the signal at antenna ``j``. ``y_axis_tlast`` must be high on the 32nd beat only.

.. list-table:: ``y_axis_tuser`` on the first beat of a block
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``index``
     - filter index of the channel matrix to use
   * - 9:8
     - ``mode``
     - 0 MRC, 1 linear MMSE, 2 ordered MMSE-SIC, 3 reserved
   * - 11:10
     - ``modulation``
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - 15:12
     - \-
     - ignored

A block is malformed when ``tlast`` comes before the 32nd beat, when the 32nd beat has no ``tlast``, or when ``mode`` is 3. A short block ends at its ``tlast``. A block without ``tlast`` on the 32nd beat ends there, and later beats are discarded up to and including the next beat with ``tlast``. A malformed block still produces a full packet of zero LLRs, in order with the other blocks, and sets ``ERR.Y_FRAME`` alone, whatever the state of its index.

The tile holds up to eight blocks of vectors, well formed or not, and the first beat of a ninth in its input buffer. ``y_axis_tready`` is low while all eight places are taken and that beat waits, and for one cycle whenever the detector reads the vector store in the same cycle as a beat would be written.

LLR stream
----------

Every block, well formed or not, gives one packet, and packets leave in the order in which their blocks' first beats arrived. This holds for programs of software's own only when they keep the rule at the end of the register section. With ``Q`` bits per symbol (2, 4, 6 or 8), a packet holds ``4 x 32 x Q`` LLRs in stream-major order: stream ``s`` from 0 to 3, then vector ``v`` from 0 to 31, then bit ``b`` from 0 to ``Q-1``. LLR number ``n`` of the packet is in bits ``8(n mod 8)+7 : 8(n mod 8)`` of beat ``n / 8``. A packet is therefore 32, 64, 96 or 128 beats, with ``tlast`` on its last beat.

Each LLR is a signed 8-bit value between -127 and 127. A positive value says that the bit is more likely 0. The bits of a symbol follow the modulation mapping of 3GPP TS 38.211 (NR, Physical channels and modulation, section 5.1), so that even bits ``b0, b2, ...`` are carried by the in-phase part and odd bits by the quadrature part. Stream ``s`` is column ``s`` of ``H`` in every mode, including ordered MMSE-SIC, whose detection order does not change the packet order.

The value of an LLR is the max-log ratio of the bit, scaled by the stream's post-equalization SINR, multiplied by ``2^(LLR_SHIFT - 3)``, rounded and saturated. The exact fixed-point computation is the reference model's.

Filter indices and their state
------------------------------

Each of the 256 filter indices holds one 4x4 matrix in the channel memory and a gain word in the gain memory, and has a state and a generation bit in flip-flops.

.. list-table:: State of a filter index
   :header-rows: 1

   * - State
     - Meaning
     - Entered by
   * - empty
     - nothing usable stored
     - core reset
   * - channel
     - ``H`` and its exponent are stored
     - a complete matrix on ``h_axis``
   * - filter
     - the linear MMSE filter built from the stored ``H``, its gains and its exponent are stored
     - the write-back of a linear MMSE block built on this index

Every complete matrix sets the state to channel and inverts the generation bit, whatever the state was.

Matrices and blocks on one index take effect in the order in which they are complete. A block is complete when its last beat is accepted. A block that is complete in the same cycle as, or before, a matrix for its index is detected with what the index held before that matrix. The complete matrix therefore waits, with ``h_axis_tready`` low once the input buffer is full, until every such block has read the index. Blocks that are complete later, and blocks on other indices, do not hold it. A matrix behind a waiting one on ``h_axis`` waits too. While ``CTRL.RUN`` is 0 no block reads its index, so a matrix for an index with a stored block waits until ``RUN`` is set.

.. list-table:: What a block does, by its mode and the index's state when its build reads the index
   :header-rows: 1

   * - Mode
     - empty
     - channel
     - filter
   * - MRC
     - zero LLRs, ``ERR.STATE``
     - build from ``H``, state unchanged
     - zero LLRs, ``ERR.STATE``
   * - linear MMSE
     - zero LLRs, ``ERR.STATE``
     - build from ``H``, write the filter back, state becomes filter
     - use the stored filter without a build
   * - ordered MMSE-SIC
     - zero LLRs, ``ERR.STATE``
     - build from ``H``, state unchanged
     - zero LLRs, ``ERR.STATE``

A block with zero LLRs still gives a full packet with ``tlast``. A linear MMSE block uses N0 as it was when its build read the index. A change of N0 therefore reaches an index only when a new matrix arrives for it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A matrix for index ``i`` is written after a linear MMSE block has read ``i`` for its build and before that block writes its filter back
     - The block is detected with the matrix it read. Its write-back is dropped, so the new matrix is kept, and ``ERR.WB_DROP`` is set. The next linear MMSE block on ``i`` builds from the new matrix. This holds for any number of matrices between the read and the write-back, including two, which restore the generation bit, because the index is marked as written at each of them.
   * - A matrix for index ``i`` completes while blocks on ``i`` that were complete in the same cycle as, or before, the matrix have not yet read ``i``
     - The matrix waits until each of those blocks has read ``i``, and they are detected with what ``i`` held before it. A filter that a linear MMSE block ahead of them writes back meanwhile is kept, and they use it.
   * - A matrix completes in the same cycle as the detector reads or writes the channel memory
     - The detector goes first. The matrix is written in a later cycle, and ``h_axis_tready`` stays low until it is.
   * - A vector beat arrives in the same cycle as the detector reads the vector store
     - The read goes first, ``y_axis_tready`` is low in that cycle, and the beat is taken later.
   * - Two blocks on the same index
     - They are detected in arrival order. A linear MMSE block that follows one which wrote the filter back uses that filter.
   * - A write of ``CMEM_WDATA_HI`` or a read of ``CMEM_RDATA_LO`` while the sequencer runs a block
     - ``apb_pready`` stays low until the sequencer reaches the boundary after its current block, then the access completes. The block runs wholly with the old words. The other configuration-memory registers answer at once.
   * - A write of ``N0``, ``LLR_SHIFT`` or ``PROG`` during a block
     - The block uses the values that it sampled when it started. Later blocks use the new values.
   * - ``CTRL.RUN`` cleared during a block
     - The block completes and its packet leaves. No new block starts until ``RUN`` is set again. Blocks keep arriving until the vector store is full.
   * - Matrices and blocks arrive while ``CTRL.RUN`` is 0, as after power-up or a core reset
     - Matrices are written and blocks are stored, but no block starts, so none runs with configuration words, ``N0``, ``LLR_SHIFT`` or ``PROG`` that software has not yet loaded. Configuration-memory accesses complete without waiting, because no block is running.

Resets
------

The two resets act alone. Each enters a two-flop synchroniser clocked by its own domain, so its effect begins two cycles after the pin falls. The internal APB reset ends two or three ``pclk`` cycles after ``presetn`` rises and lasts at least two ``pclk`` cycles. The internal core reset ends 49 or 50 ``clk`` cycles after ``rst_n`` rises and lasts at least 48 ``clk`` cycles (60 ns), however short the pulse on ``rst_n``, so that the APB domain sees every core reset: ``APB_STATUS.CORE_IN_RESET`` is 1 for at least four consecutive ``pclk`` cycles each time. A pulse on a reset pin must span a rising edge of its clock to be seen. The clock of a domain must run while its reset is low.

While the core reset is active, ``h_axis_tready``, ``y_axis_tready`` and ``llr_axis_tvalid`` are low, every core register returns to its reset value, every filter index becomes empty, the vector store and the LLR buffers are emptied, and a matrix or block that was partly received is lost. The contents of the configuration memory are kept. A packet that was leaving on ``llr_axis`` when the reset began ends without ``tlast``. The decoder must be reset together with the tile's core, or must drop a partial packet when it sees the core reset through the system's reset controller, because the first beat after the reset starts a new packet. The first beat offered in the first cycle that ``h_axis_tready`` or ``y_axis_tready`` is high after a reset is the first beat of a new matrix or block.

A source that is not reset with the core may go on with a matrix or block that the reset cut. The tile cannot tell its remainder from a new one, and takes it as such. The remainder of a matrix ends at its ``tlast`` before the fourth beat, so it is dropped and sets ``ERR.H_FRAME``. The remainder of a block ends at its ``tlast`` before the 32nd beat, so it is a short block, which gives one full packet of zero LLRs, with the modulation field of its first beat's ``tuser``, and sets ``ERR.Y_FRAME``. Every matrix and block after that ``tlast`` is received whole, so the streams are aligned again. ``CTRL.RUN`` is 0 after the reset, so the short block waits in the vector store until software sets ``RUN``.

While the APB reset is active, ``apb_pready`` and ``apb_pslverr`` are low. A transfer that starts in the first cycle after ``presetn`` rises waits with ``apb_pready`` low until the APB logic has left reset, and then completes normally. An APB reset alone cancels a core access that the core has not yet performed; one already performed keeps its effect.

An APB access to a core register or the configuration memory that starts while ``APB_STATUS.CORE_IN_RESET`` is 1 completes with ``apb_pslverr`` high and no effect, without reaching the core. An access that has been passed to the core and not yet performed when the core reset begins is refused by the core while the reset lasts, because the internal reset outlasts the crossing, and also completes with ``apb_pslverr`` high and no effect. Both set ``APB_STATUS.CORE_RESET_ERR``. An access that the core performed before its reset began completes without an error; the reset then returns a register that it wrote to its reset value, and a configuration-memory write that it made is kept. An access performed after the core reset has ended completes normally. An error therefore always means that the access had no effect. The registers in the APB domain (``ID`` and ``APB_STATUS``) answer normally during a core reset.

Registers
---------

All registers are 32 bits. Unlisted bits read as 0 and ignore writes. A write to a read-only register or field is ignored and completes without an error. An access to an address not in the table completes with ``apb_pslverr`` high and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 0x4D444554
     - tile identifier
   * - 0x004
     - ``APB_STATUS``
     - APB
     - RO, W1C
     - 0x1
     - bit 0 ``CORE_IN_RESET`` (RO, the core reset as seen in the APB domain), bit 1 ``CORE_RESET_ERR`` (sticky, write 1 to clear)
   * - 0x010
     - ``CTRL``
     - core
     - RW
     - 0x0
     - bit 0 ``RUN``: the sequencer starts blocks only while it is 1
   * - 0x014
     - ``STATUS``
     - core
     - RO
     - 0x0
     - bit 0 ``BUSY`` (a block is in the detector), bits 11:8 ``BLOCKS_STORED`` (complete blocks waiting in the vector store, malformed ones included, 0 to 8)
   * - 0x018
     - ``ERR``
     - core
     - W1C
     - 0x0
     - sticky flags, write 1 to clear: bit 0 ``H_FRAME``, bit 1 ``Y_FRAME``, bit 2 ``STATE``, bit 3 ``PIVOT_SAT``, bit 4 ``WB_DROP``
   * - 0x020
     - ``N0``
     - core
     - RW
     - 0x00010000
     - noise variance, unsigned, value ``N0 / 2^24``
   * - 0x024
     - ``LLR_SHIFT``
     - core
     - RW
     - 0x3
     - bits 2:0, output LLR scale ``2^(LLR_SHIFT - 3)``
   * - 0x028
     - ``PROG``
     - core
     - RW
     - see the specification
     - entry words of the sequencer programs: bits 6:0 MRC, bits 14:8 linear MMSE, bits 22:16 ordered MMSE-SIC
   * - 0x030
     - ``PIVOT_CYCLES``
     - core
     - RO, write clears
     - 0x0
     - bits 7:0, the longest pivot step since the last clear, in core cycles; any write clears it
   * - 0x034
     - ``BLOCKS_DONE``
     - core
     - RO
     - 0x0
     - packets whose last beat has left ``llr_axis``, modulo 2^32
   * - 0x040
     - ``CMEM_ADDR``
     - core
     - RW
     - 0x0
     - bits 6:0, configuration memory word address
   * - 0x044
     - ``CMEM_WDATA_LO``
     - core
     - RW
     - 0x0
     - bits 31:0 of the next word to write
   * - 0x048
     - ``CMEM_WDATA_HI``
     - core
     - WO
     - \-
     - a write stores ``{CMEM_WDATA_HI, CMEM_WDATA_LO}`` at ``CMEM_ADDR`` and then increments ``CMEM_ADDR`` modulo 128. A read returns 0.
   * - 0x04C
     - ``CMEM_RDATA_LO``
     - core
     - RO
     - \-
     - a read returns bits 31:0 of the word at ``CMEM_ADDR`` and captures bits 63:32 into ``CMEM_RDATA_HI``
   * - 0x050
     - ``CMEM_RDATA_HI``
     - core
     - RO
     - 0x0
     - bits 63:32 captured by the last read of ``CMEM_RDATA_LO``; a read increments ``CMEM_ADDR`` modulo 128

The configuration memory has no reset. Software loads it before setting ``CTRL.RUN``, either with the image of the specification or with programs of its own in the word format of the specification, and points ``PROG`` at their entry words. Any program may be written. The specification's section "Program execution" states what the sequencer does with it, and that a block gives its one packet only when its program runs one EQUALIZE word, with four passes in ordered MMSE-SIC and one in the linear modes. ``PIVOT_CYCLES`` counts from the cycle that the pivot leaves its element to the cycle that every element holds its updated value, both included.
