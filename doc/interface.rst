Bullhead-RTE interface
======================

Bullhead-RTE (level ``bullhead_rte``) exchanges data with prediction and the quantizer over six valid/ready streams and is controlled over AXI4-Lite. This page gives everything that can be seen at the ports and in the registers. The internal structure is described in the specification.

All streams follow the usual rule: a beat is transferred at a rising edge of ``clk`` where ``PREFIX_valid`` and ``PREFIX_ready`` are both high. A source keeps ``valid`` and the data stable until the beat is taken. Every ``ready`` output of the block is driven from a register, so no ``ready`` output depends combinationally on any input. Every ``valid`` output of the block is driven from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - core reset, synchronous, active low
   * - ``axi_phase``
     - 1
     - in
     - ``clk``
     - phase of the 500 MHz AXI4-Lite clock, see `AXI4-Lite clock`_
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - scan shift enable; low in functional mode
   * - ``scan_in``
     - 16
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - scan chain outputs
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - 1, 1, 64
     - in, out, in
     - ``clk``
     - CU descriptor from prediction
   * - ``res_valid``, ``res_ready``, ``res_data``
     - 1, 1, 64
     - in, out, in
     - ``clk``
     - residual from prediction, four samples a beat
   * - ``res_tag``, ``res_region``, ``res_last``
     - 2, 2, 1
     - in
     - ``clk``
     - residual sideband: CU tag, region index, last beat of the CU
   * - ``coef_valid``, ``coef_ready``, ``coef_data``
     - 1, 1, 256
     - out, in, out
     - ``clk``
     - transform coefficients to the quantizer, sixteen a beat
   * - ``coef_tag``, ``coef_region``, ``coef_last``
     - 2, 2, 1
     - out
     - ``clk``
     - coefficient sideband: CU tag, region index, last beat of the region
   * - ``dq_valid``, ``dq_ready``, ``dq_data``
     - 1, 1, 256
     - in, out, in
     - ``clk``
     - dequantized coefficients from the quantizer, sixteen a beat
   * - ``dq_rate``
     - 16
     - in
     - ``clk``
     - rate estimate of the region, taken with the beat that has ``dq_last``
   * - ``dq_tag``, ``dq_region``, ``dq_last``
     - 2, 2, 1
     - in
     - ``clk``
     - dequantized sideband: CU tag, region index, last beat of the region
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - 1, 1, 64
     - out, in, out
     - ``clk``
     - reconstructed residual to prediction, four samples a beat
   * - ``rec_tag``, ``rec_region``, ``rec_last``
     - 2, 2, 1
     - out
     - ``clk``
     - reconstruction sideband: CU tag, region index, last beat of the region
   * - ``cost_valid``, ``cost_ready``, ``cost_data``
     - 1, 1, 64
     - out, in, out
     - ``clk``
     - region cost records
   * - ``s_axi_aresetn``
     - 1
     - in
     - ``axi_clk``
     - AXI4-Lite reset, synchronous, active low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 8 address, 32 data, 4 strobe, 2 response
     - AXI4-Lite
     - ``axi_clk``
     - write channels
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 8 address, 32 data, 2 response
     - AXI4-Lite
     - ``axi_clk``
     - read channels

The AXI4-Lite slave has no protection signals. Samples are 16-bit two's complement. Within a 64-bit beat, sample ``i`` (0 to 3) is in bits ``16*i+15`` to ``16*i``, and within a 256-bit beat sample ``i`` (0 to 15) is in bits ``16*i+15`` to ``16*i``.

CU descriptor
-------------

A CU is described by one 64-bit descriptor.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 1:0
     - tag
     - CU tag, 0 to 3; selects the CU slot
   * - 2
     - standard
     - 0 VVC, 1 AVS3
   * - 5:3
     - log2 width
     - 2 to 5 (4 to 32 samples)
   * - 8:6
     - log2 height
     - 2 to 5
   * - 11:9
     - split
     - 0 none, 1 ISP horizontal, 2 ISP vertical, 3 SBT vertical, 4 SBT horizontal, 5 derived tree horizontal, 6 derived tree vertical
   * - 12
     - parts
     - ISP and derived tree: 0 two parts, 1 four parts. SBT: 0 half, 1 quarter
   * - 13
     - position
     - SBT: 0 the left or top part is coded, 1 the right or bottom part is coded
   * - 15:14
     - horizontal type
     - split none only: 0 DCT-II, 1 DST-VII, 2 DCT-VIII
   * - 17:16
     - vertical type
     - split none only: 0 DCT-II, 1 DST-VII, 2 DCT-VIII
   * - 41:18
     - lambda
     - unsigned, 16 integer and 8 fraction bits
   * - 63:42
     - reserved
     - ignored

Fields that a split does not use are ignored.

Regions
~~~~~~~

The block tiles each CU of width W and height H into transform regions. Regions are numbered from 0 and are coded in this order.

.. list-table::
   :header-rows: 1

   * - split
     - regions
     - region size
     - region origin (x, y) in the CU
     - horizontal and vertical type
   * - none
     - 1
     - W x H
     - (0, 0)
     - as given in the descriptor
   * - ISP horizontal
     - P (2 or 4)
     - W x H/P
     - (0, i*H/P)
     - each DST-VII where that side is 4 to 16, else DCT-II
   * - ISP vertical
     - P
     - W/P x H
     - (i*W/P, 0)
     - as ISP horizontal
   * - SBT vertical
     - 1
     - W/2 or W/4 x H
     - position 0: (0, 0); position 1: (W - width, 0)
     - position 0: DCT-VIII, DST-VII; position 1: DST-VII, DST-VII
   * - SBT horizontal
     - 1
     - W x H/2 or H/4
     - position 0: (0, 0); position 1: (0, H - height)
     - position 0: DST-VII, DCT-VIII; position 1: DST-VII, DST-VII
   * - derived tree horizontal
     - P
     - W x H/P
     - (0, i*H/P)
     - DCT-II, DCT-II
   * - derived tree vertical
     - P
     - W/P x H
     - (i*W/P, 0)
     - DCT-II, DCT-II

SBT is supported in both standards, with the same types. For SBT only the coded part is a region. The part outside it has a zero residual and is not sent, transformed or reconstructed.

A descriptor is unsupported when any of these holds:

- log2 width or log2 height is outside 2 to 5;
- split is 7;
- split is ISP and the standard is AVS3, or split is derived tree and the standard is VVC;
- a region side is below 4 samples (for example an 8x8 CU with four ISP parts, whose regions are 8x2);
- split is none and a type field is 3.

An unsupported descriptor is still accepted. The block records it in ``ERROR.UNSUPPORTED`` and ``REJECTED``, sends one error cost record for it, and drops its residual, see `Unsupported descriptors`_.

Transforms
~~~~~~~~~~

The forward transform of a region is a horizontal pass over its rows followed by a vertical pass over its columns. The inverse transform is a vertical pass followed by a horizontal pass. The matrices, stage shifts and clipping of both standards are given in Bullhead-RTE transform matrices. The residual bit depth is 10.

Residual stream
---------------

Prediction sends the residual of each region in region order, row by row from the top, and each row from the left in beats of four samples. A region of width w and height h takes w*h/4 beats. Every beat carries the CU's tag in ``res_tag`` and the region index in ``res_region``. ``res_last`` is high on the last beat of the CU, which is the last beat of its last region.

Rules for prediction:

- The first residual beat of a CU may be offered only after the CU's descriptor has been accepted.
- The beats of one CU come in order, but beats of different CUs may be interleaved in any way. The residual of a later ISP region is normally sent only after prediction has received the reconstruction of the region before it. The block does not require this.
- Every CU, supported or not, ends with one beat that has ``res_last`` high. For an unsupported CU, prediction may send a single closing beat with ``res_last`` high in place of its residual. The data of that beat is ignored.

Outside a core reset (R2 to F1+1), ``res_ready`` is high whenever no residual beat waits in the intake.

A residual beat whose tag has no CU in the block is dropped and sets ``ERROR.RESIDUAL``. A beat of a supported CU whose ``res_region`` differs from the region that the block expects, or whose ``res_last`` does not match the end of the CU, also sets ``ERROR.RESIDUAL``, and its data is stored at the position that the block's own count gives.

Coefficient stream
------------------

The block sends the coefficients of each region as w*h/16 beats of sixteen coefficients. The coefficient block C has h rows and w columns, and its coefficients are sent column by column from the left, each column from the top: coefficient C[y][x] has the flat index ``f = x*h + y``, and beat ``b`` carries the flat indices ``16*b`` to ``16*b+15`` at sample positions 0 to 15. ``coef_tag`` and ``coef_region`` name the region on every beat, and ``coef_last`` is high on its last beat. Regions are sent whole, one after another, in the order in which the block issues them to the forward lane.

Dequantized stream
------------------

The quantizer returns every region that the block sent, as a whole, in the same order of regions, and may start returning a region before it has taken all of its coefficients. A region counts as sent from the edge that takes its first coefficient beat. It sends no dequantized beat that the block does not expect (a beat with no region sent and not yet returned is outside this interface). Each region returns with the same beat count and coefficient order. ``dq_tag`` and ``dq_region`` name the region on every beat, ``dq_last`` is high on its last beat, and ``dq_rate`` on that beat is the region's rate estimate R, unsigned. ``dq_rate`` is ignored on other beats. A beat whose tag or region differs from the region that the block expects sets ``ERROR.DQ``; the block processes it as a beat of the expected region.

The quantizer may hold ``coef_ready`` low for any time, and may make ``coef_ready`` depend on its own dequantized output being taken. The block keeps taking dequantized beats while ``coef_ready`` is low, and keeps sending coefficients while it is not taking dequantized beats.

Reconstructed residual stream
-----------------------------

The block sends the reconstructed residual of each region in the same order as the residual stream: w*h/4 beats, row by row from the top, each row from the left. ``rec_tag`` and ``rec_region`` name the region, and ``rec_last`` is high on its last beat. Regions are sent in the order in which their dequantized coefficients arrived.

Cost records
------------

The block sends one 64-bit cost record for every region, in the order in which the regions are reconstructed, and one error record for every unsupported descriptor.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - cost, unsigned
   * - 49:48
     - CU tag
   * - 51:50
     - region index
   * - 52
     - last: the last record of the CU
   * - 53
     - error: the descriptor was unsupported
   * - 63:54
     - zero

For a region, the distortion D is the sum over its samples of ``(s - r)^2``, where s is the residual sample as received and r the reconstructed sample as sent. The cost is ``D + floor((lambda*R + 128) / 256)``, where lambda is the descriptor's 24-bit field and R the region's rate: lambda*R is rounded half up to an integer and added to D. D is below 2^44 (1,024 samples, each difference below 2^17) and the rate term below 2^32, so the cost fits in 48 bits and no record saturates. An error record has cost 0, region 0, last 1 and error 1.

The cost record of a region and its reconstructed beats leave on separate ports, and their relative order is free: the record may be offered before or after the region's last ``rec`` beat is taken.

CU tags and slots
-----------------

The block holds up to four CUs, one in each slot, and the tag is the slot number. A tag is free after reset. It is busy from the edge that takes a descriptor with that tag until it is released, at the later of two edges: the edge after the one that takes the CU's last cost record (the one with the last bit), and the edge at which the CU's residual closes. The residual closes when its closing beat (the beat with ``res_last``, or its last beat by count if that comes first) is written into its bank, or, for an unsupported CU, when that beat leaves the residual intake. A beat leaves the intake after every beat taken before it, one or more cycles after it is taken, and is written in the cycle after it leaves or later, because the write waits while it loses its bank. The last cost record of a supported CU always follows its residual, so a supported CU's tag is released at the edge after its last cost record is taken. Beats of the CU that follow the closing beat, up to and including ``res_last``, are dropped with ``ERROR.RESIDUAL``.

Prediction offers a descriptor only with a free tag. A descriptor is judged against its tag as it stood when the descriptor was taken: it is dropped, with ``ERROR.TAG``, if its tag's last cost record was taken at the edge before the descriptor's or later (or not at all), or if its tag's residual is still open once every residual beat taken at an earlier edge has left the intake. So the ``res_last`` beat of an unsupported CU, taken before the descriptor, frees the tag for it even while that beat waits in the intake, and a beat taken at the same edge as the descriptor does not. The descriptor waits in the descriptor register until those earlier beats have left the intake, and is processed at the edge after that. Before release 4.1 that wait has no fixed bound, because a residual write loses its bank to every forward and distortion read of it. In release 4.1 a residual write that has waited 16 cycles goes ahead of the reads of its bank (`Requests that meet`_), so every beat leaves the intake, and the descriptor is processed, at most 36 edges after the edge that takes it. ``ERROR.TAG`` is set when the descriptor is processed, and the residual beats that prediction then sends for a dropped descriptor are judged against the CU in the slot: they are dropped with ``ERROR.RESIDUAL`` if that CU's residual is closed or the slot is free, and are otherwise taken as beats of that CU.

``desc_ready`` is high while the block is out of reset, ``CONTROL.ENABLE`` is 1, intake is not halted on an error (from release 3.1, `Halt on error`_) and the descriptor register is empty. It does not depend on the offered tag. The block takes at most one descriptor every two cycles. A descriptor whose tag is busy is only dropped with ``ERROR.TAG``, even if it is also unsupported.

Unsupported descriptors
~~~~~~~~~~~~~~~~~~~~~~~

The slot of an unsupported descriptor is allocated like any other. The block queues its error record at once, and drops every residual beat with its tag up to and including the beat with ``res_last``. The tag becomes free as stated above. The error record is not held back by other CUs' regions in the inverse lane, but is queued behind cost records that are already waiting. Against a region whose distortion has started, the order is free.

Ordering and throughput
-----------------------

The forward lane takes regions whose residual has fully arrived. Among the CUs in the block, the oldest CU (by descriptor acceptance) that has a region ready goes first, and the regions of one CU go in index order. Each lane completes one 8x8 region every 64 cycles in steady state, while the quantizer returns a region's first beat at most 64 cycles after taking its last coefficient beat and every ``ready`` is high.

The 4x4 inverse latency is the number of ``clk`` edges from the edge that takes the last (only) dequantized beat of a 4x4 region to the edge that takes its last reconstructed beat, with the inverse lane idle, the region's coefficients sent before and ``rec_ready`` high. It is at most 20.

Resets
------

``rst_n`` resets the core: the CU slots, the lanes, every stream and the core's status, error and count registers. ``s_axi_aresetn`` resets the AXI4-Lite slave and ``CONTROL``. The two resets are independent.

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - during the reset
     - after it
   * - ``rst_n`` low
     - 16 ``clk`` cycles
     - The core logic is in reset at every edge from R2, the edge after the first edge R1 that samples ``rst_n`` low, to F1, the first edge that samples it high again. ``desc_ready``, ``res_ready``, ``dq_ready``, ``coef_valid``, ``rec_valid`` and ``cost_valid`` are low at every edge from R2 to F1+1. A beat handshaken at R1 enters logic that is not yet in reset, and is lost at R2 with the beats in flight. The AXI4-Lite slave keeps working. A read accepted at ``axi_clk`` edge E shows the core as it stood after ``clk`` edge E-1 (Registers), so ``STATUS.CORE_RESET`` reads 1 for reads accepted from R1+1 to F1, and ``ERROR``, the counts and the other ``STATUS`` bits read 0 for reads accepted from R2+1 to F1+1. A read accepted at R1+1 shows ``CORE_RESET`` with the values from before the reset.
     - every tag is free; a beat or descriptor offered from F1 on is taken from F1+2 at the earliest, as soon as its ready rises
   * - ``s_axi_aresetn`` low
     - 4 ``axi_clk`` cycles, with ``axi_phase`` toggling
     - The slave's registers take their reset values at A1, the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low, so ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low at every edge from A1+1 to the first edge that samples it high again. The AXI4 reset rules require the master to drive ``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_arvalid`` low while ``s_axi_aresetn`` is low, so no request meets A1. A request that a master still hands over at A1 (one whose valids are cleared only by its own synchronous reset) is lost. A transfer in progress is lost. The core keeps working with ``CONTROL`` at its reset value.
     - ``CONTROL.ENABLE`` is 1 and, from release 3.1, ``CONTROL.HALT_ON_ERROR`` is 0; an access may be offered from the first ``axi_clk`` edge that samples ``s_axi_aresetn`` high, and is taken at the next edge at the earliest

No streaming port takes or gives a beat at an edge at which the core logic is in reset. A source that keeps a beat offered through a core reset, and had it not taken at R1, gets it taken once the ready rises after the reset, and the beat is then judged like any beat after the reset: a descriptor with a free tag is allocated, a residual beat whose tag is free is dropped with ``ERROR.RESIDUAL``, and a dequantized beat that arrives while no region is expected sets ``ERROR.DQ`` and leaves the inverse results undefined until the next core reset. So prediction and the quantizer must drop the beats of CUs and regions from before a core reset, and are normally reset with ``rst_n``. ``rst_n`` is sampled by one register, so the ready at R1 still follows the state before the reset; a gate from ``rst_n`` to the readies would not meet the port budgets (Bullhead-RTE release 1.1 engineering change).

AXI4-Lite clock
---------------

``axi_clk`` is ``clk`` gated by ``axi_phase`` sampled in a register: ``axi_clk`` rises at the ``clk`` edge that follows the edge at which the register samples ``axi_phase`` high. The integrator drives ``axi_phase`` high during each ``clk`` cycle that begins at a rising edge of the system's 500 MHz AXI4-Lite clock, so that ``axi_clk`` rises with the next rising edge of that clock. Both clocks come from one source, so the master and the slave share the edges. No other enable or reset reaches the ``axi_clk`` gate, so ``axi_clk`` has a rising edge every second ``clk`` edge at all times, also during either reset. The phase register has no reset, so after power-up ``axi_clk`` is defined only from the edge that follows the first edge at which the register samples ``axi_phase`` high, and an earlier edge depends on the register's power-up state. The window of an ``s_axi_aresetn`` reset applied at power-up, A1 included, counts from that first defined edge. In shift mode ``scan_en`` opens the gate.

Registers
---------

The slave has 32-bit registers at word addresses. It accepts a write (``s_axi_awready`` and ``s_axi_wready`` together) by the second ``axi_clk`` edge that samples the address and the data valid while no write response waits (a response taken at an edge no longer waits at it), and answers on the B channel in the next cycle. It accepts a read by the second ``axi_clk`` edge that samples the address valid while no read response waits (a response taken at an edge no longer waits at it), and answers on the R channel in the next cycle. Reads and writes proceed independently.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read only
     - 0x52544501, or 0x52544502 from release 3.1
     - block identifier (bits 31:8) and register map version (bits 7:0)
   * - 0x04
     - ``CONTROL``
     - read and write
     - 0x00000001
     - bit 0 ``ENABLE``: descriptors are taken. Bit 1 ``HALT_ON_ERROR`` (from release 3.1): descriptors are not taken while an ``ERROR`` bit is 1, see `Halt on error`_. Other bits read 0.
   * - 0x08
     - ``STATUS``
     - read only
     - 0
     - bits 3:0 ``SLOT_BUSY`` (tag busy, or a descriptor with that tag in the descriptor register), bit 4 ``FORWARD_BUSY``, bit 5 ``INVERSE_BUSY``, bit 31 ``CORE_RESET`` (``rst_n`` is low). ``FORWARD_BUSY`` (``INVERSE_BUSY``) is 1 while the forward (inverse) lane has a region in progress; the edges at which it rises and falls around a region are free, and both are 0 while the block holds no region.
   * - 0x0C
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - bit 0 ``UNSUPPORTED``, bit 1 ``RESIDUAL``, bit 2 ``DQ``, bit 3 ``TAG``
   * - 0x10
     - ``CU_COUNT``
     - read only
     - 0
     - CUs whose last cost record has been accepted, wrapping
   * - 0x14
     - ``REGION_COUNT``
     - read only
     - 0
     - cost records accepted, error records included, wrapping
   * - 0x18
     - ``REJECTED``
     - read only
     - 0
     - unsupported descriptors accepted, wrapping

The address is taken from bits 7:2, and bits 1:0 are ignored. A write takes effect only in the bytes whose strobe is high. An access to any other address gets the response SLVERR (2) and has no effect, and a read of it returns 0. All other accesses get OKAY (0). Writes to read-only registers have no effect.

Register map version 1 (``ID`` 0x52544501) is that of releases 1.0, 1.1, 2.0 and 3.0. Version 2 (``ID`` 0x52544502) is that of releases 3.1, 4.0 and 4.1 and adds ``CONTROL.HALT_ON_ERROR``. In version 1, ``CONTROL`` bit 1 reads 0 and a write to it has no effect.

``ID`` and ``CONTROL`` are in the AXI4-Lite domain. ``STATUS``, ``ERROR`` and the counts are kept in the core domain and reset by ``rst_n``. A read accepted at ``axi_clk`` edge E returns them as they stood after ``clk`` edge E-1, the ``clk`` edge between E and the ``axi_clk`` edge before it. ``SLOT_BUSY`` and ``CORE_RESET`` change at the edge of their event, so the read shows every descriptor taken and every tag freed up to edge E-1. An event at a port sets its ``ERROR`` bit or count within 64 ``clk`` cycles, except ``ERROR.TAG``, which is set when the descriptor is processed (see CU tags and slots). In release 4.1 ``ERROR.DQ`` is set at the edge after the edge that takes the beat, and ``ERROR.RESIDUAL``, ``ERROR.UNSUPPORTED``, ``ERROR.TAG`` and ``REJECTED`` at most 36 edges after the edge that takes the beat or the descriptor. Bits that the table does not name read 0.

Halt on error
~~~~~~~~~~~~~

From release 3.1 the block can stop taking descriptors by itself at the first error. Intake is halted while ``CONTROL.HALT_ON_ERROR`` and any ``ERROR`` bit are both 1. Descriptors are then not taken, exactly as when ``CONTROL.ENABLE`` is 0: ``desc_ready`` is low, a descriptor already in the descriptor register is processed, and the residual, coefficient, dequantized, reconstructed and cost streams of the CUs already taken go on, so that those CUs finish. Intake resumes when the ``ERROR`` bits are cleared (write 1 to clear) or ``HALT_ON_ERROR`` is cleared. ``HALT_ON_ERROR`` is reset to 0 by ``s_axi_aresetn``, with ``ENABLE``.

``ERROR`` changes at ``clk`` edges, and a write accepted at ``axi_clk`` edge W changes ``CONTROL`` at W, which is also a ``clk`` edge. ``desc_ready`` after a ``clk`` edge follows ``ENABLE``, ``HALT_ON_ERROR`` and ``ERROR`` as they stood after the edge before, so a change reaches the port at the second edge after it is made. In the table, a descriptor can be taken at an edge if nothing else (a full descriptor register, a core reset, ``ENABLE`` at 0) holds ``desc_ready`` low. A descriptor taken at edge T holds ``desc_ready`` low at T+1, and with no residual beat waiting ahead of it the register is free again for T+2.

.. list-table::
   :header-rows: 1

   * - event
     - last edge at which a descriptor can be taken
     - first edge at which a descriptor can be taken again
   * - an ``ERROR`` bit is set at ``clk`` edge E while ``HALT_ON_ERROR`` is 1
     - E+1 (``desc_ready`` is low from E+2)
     -
   * - ``HALT_ON_ERROR`` is set by a write accepted at W while an ``ERROR`` bit is 1
     - W+1
     -
   * - a write accepted at W clears the last ``ERROR`` bits that are 1
     -
     - W+3 (the bits clear at W+1)
   * - ``HALT_ON_ERROR`` is cleared by a write accepted at W
     -
     - W+2

An ``ERROR`` bit is set up to 64 cycles after its event at a port, and ``ERROR.TAG`` when the descriptor is processed (Registers), so descriptors taken before the bit is set are processed like any other.

Each reset alone acts on intake as follows:

.. list-table::
   :header-rows: 1

   * - reset while intake is halted
     - outcome
   * - ``rst_n``
     - ``ERROR`` is cleared with the core (reads accepted from R2+1 show 0) and ``HALT_ON_ERROR`` keeps its value. ``desc_ready`` is low from R2 to F1+1 as for any core reset, and a descriptor can be taken from F1+2. With ``HALT_ON_ERROR`` still 1, the next error halts intake again.
   * - ``s_axi_aresetn``
     - ``HALT_ON_ERROR`` is 0 and ``ENABLE`` 1 from A1, and ``ERROR`` keeps its bits. A descriptor can be taken from A1+2.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write of the same register accepted at the same ``axi_clk`` edge
     - the read returns the value before the write
   * - an ``ERROR`` bit is set by the core at the ``clk`` edge where a write clears it (the edge after the ``axi_clk`` edge that accepts the write)
     - the bit stays set
   * - a count increments while it is read
     - the read returns the value after ``clk`` edge E-1, as stated above
   * - ``CONTROL.ENABLE`` is cleared while a descriptor is offered
     - a descriptor already in the descriptor register is processed; ``desc_ready`` is low from the second ``clk`` edge after the write
   * - a residual beat and a forward read or a distortion read on one bank in one cycle
     - the reads go first and the residual waits; ``res_ready`` may fall. In release 4.1, once a residual write has waited 16 cycles it goes first, and the forward read of its bank (the forward stream then issues none) and the distortion read wait
   * - a forward read and a distortion read on one bank in one cycle
     - the forward read goes first
   * - a descriptor whose tag is busy
     - accepted, dropped, ``ERROR.TAG`` set; the CU in the slot is not disturbed
   * - a residual beat for a free tag
     - dropped, ``ERROR.RESIDUAL`` set
   * - ``rst_n`` falls while a stream beat is offered or in flight
     - a beat handshaken at R1 is lost with the beats in flight inside the block; from R2 to F1+1 no beat is taken or given, and a beat still offered is taken after the reset
   * - a descriptor whose tag waits for its last cost record, and that record is taken after the descriptor but before the descriptor is processed
     - the descriptor is dropped and sets ``ERROR.TAG``; the tag is then free
   * - ``s_axi_aresetn`` falls during an AXI4-Lite transfer
     - the response is lost; the master restarts after the reset
   * - an ``ERROR`` bit is set at the ``clk`` edge where a write clears the ``ERROR`` bits (from release 3.1, ``HALT_ON_ERROR`` 1)
     - the bit stays set and intake stays halted
   * - an ``ERROR`` bit is set at the ``axi_clk`` edge W that accepts the write that clears it (from release 3.1)
     - the bit is cleared at W+1 with the others, and a descriptor can be taken from W+3
   * - ``HALT_ON_ERROR`` is set by a write accepted at the ``clk`` edge E at which an ``ERROR`` bit is set (from release 3.1)
     - the order is free: intake is halted as if either came first, and the last descriptor can be taken at E+1
   * - ``HALT_ON_ERROR`` is cleared by a write accepted at the ``clk`` edge at which the first ``ERROR`` bit is set (from release 3.1)
     - intake is not halted
   * - ``ENABLE`` and ``HALT_ON_ERROR`` written in one write (from release 3.1)
     - both take their new values at the same edge W and ``desc_ready`` follows both from W+2; writing 0x1 while halted lets a descriptor be taken at W+2, and writing 0x3 while an ``ERROR`` bit is 1 halts intake
   * - a descriptor is offered at the edge after which ``desc_ready`` falls for a halt (E+1 or W+1 above, from release 3.1)
     - it is taken at that edge and processed like any other; a descriptor offered from the next edge on waits until intake resumes
   * - ``rst_n`` or ``s_axi_aresetn`` while intake is halted (from release 3.1)
     - as given in `Halt on error`_
