Bullhead-RTE specification
==========================

Bullhead-RTE is the residual tiling and transform engine of the VVC/AVS3 transcoder. The transcoder has eight encoder cores with two engines each, and this block is one engine. It takes a CU of up to 32x32 with its descriptor from the mode-decision loop, tiles it into transform regions, runs the forward transform towards the quantizer and the inverse transform on the dequantized result, and returns the reconstructed residual and a rate-distortion cost for every region. It is hardened as one flat block, ``bullhead_rte``, in ASAP7 at 1.0 GHz, with eight SRAM macros. The requirements estimate about 50,000 placed cells. The frozen RTL synthesizes to 58,621 cells, and the routed block holds 66,871 (sign-off build of commit ``3498641``), of which 2,375 are hold buffers.

This specification is the implementation plan. The behaviour at the ports and registers is given in the Bullhead-RTE interface, the matrices and stage shifts in Bullhead-RTE transform matrices, and the chip-level view in the Bullhead-RTE integration notes. The requirements are those of the Bullhead-RTE block implementation specification.

Data flow
---------

A descriptor enters ``rte_desc_in``, which checks it against the supported set, computes its regions and allocates the CU slot named by its tag. The residual enters ``rte_residual_in`` and is written into the residual banks by row parity. When a region's residual is complete, ``rte_scoreboard`` marks it ready, and ``rte_scheduler`` issues it to the forward lane in dependency order. The forward lane reads the region from the banks, transforms it and hands sixteen coefficients a round to ``rte_coef_out``, which packs them into 256-bit beats for the quantizer. Dequantized beats come back through ``rte_dq_in`` into the inverse lane. Its results leave through ``rte_recon_out``, and ``rte_distortion`` compares them with the original residual, read from the banks again, to form the cost record.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cells (first estimate)
     - cells (synthesized)
   * - ``rte_desc_in``
     - descriptor register, check, region table, four CU slots
     - 800
     - 570
   * - ``rte_residual_in``
     - residual intake, position count, bank write requests
     - 1,000
     - 659
   * - ``rte_residual_banks``
     - four single-port banks, arbitration, forward read stream, distortion reads
     - 1,500
     - 1,212
   * - ``rte_scheduler``
     - forward issue in dependency order, inverse order queue
     - 2,500
     - 914
   * - ``rte_scoreboard``
     - slot state, issue eligibility, slot release
     - 2,500
     - 162
   * - ``rte_coef_table``
     - broadcast coefficient table, one port for each lane
     - 8,000
     - 11,004
   * - ``rte_lane`` (``u_fwd_lane``, ``u_inv_lane``)
     - sequencer, input staging, 16 MAC columns, scaling, transpose
     - 2 x 13,000
     - 15,395 and 15,326
   * - ``rte_mac_column``
     - 16-bit by 8-bit signed multiply and accumulate
     - 500 each
     - about 620 each, inside the lanes
   * - ``rte_coef_out``
     - output buffer and skid for the registered ``coef_ready``
     - 1,800
     - 1,718
   * - ``rte_dq_in``
     - 256-bit intake with rate
     - 1,300
     - 1,202
   * - ``rte_recon_out``
     - four result entries of 16 samples, 64-bit output
     - 700
     - 1,897
   * - ``rte_distortion``
     - SSE, cost, cost queue
     - 3,500
     - 6,353
   * - ``rte_axi_regs``
     - AXI4-Lite slave and registers
     - 1,500
     - 674
   * - wrappers and top
     - ``rte_sram_sp_256x64``, ``rte_sram_2p_128x64``, ``rte_clock_gate``, glue
     - 300
     - 1,991
   * - total
     -
     - about 50,000
     - 58,621

The synthesized figures are from the trial netlist after the lane and output-stage timing fixes (registers kept as written, inferred register-group clock gates, LVT and RVT at the slow corner). The planned size is therefore about 59,000 cells, and the outline follows from it. The lanes and the table are larger than first estimated because every coefficient is computed per column from the magnitude lists and the control registers that reach all 16 columns are copied per quarter; the scoreboard is smaller because the order queue, the lanes and the distortion unit track a region after its issue.

The size parameter is ``MAC_COLUMNS`` in ``rte_pkg``. The requirements allow 12 to 20 columns, but only 16 meets both the 4x4 latency and the throughput scaled to the column count (see `Sizes and margins`_), so it is 16. The synthesized count corrected the planned size above; the column count stayed.

Regions and transforms
----------------------

The descriptor format, the supported set and the tiling rules are given in the interface. Each region is transformed as a whole by one lane pass pair. A region of width w and height h has a horizontal transform of w points and a vertical one of h points, each of type DCT-II, DST-VII or DCT-VIII, with the matrices of the CU's standard.

The block provides these transforms only; the AVS3 dedicated 4x4 intra transform and secondary transforms are outside it. Forward, the first pass transforms the rows (w points) and the second the columns (h points). Inverse, the first pass transforms the columns and the second the rows. Each pass computes ``y = clip16((sum + offset) >> shift)``, where ``offset`` is ``1 << (shift - 1)`` and clip16 limits to -32768 to 32767. The shifts are given in Bullhead-RTE transform matrices (Stage shifts). The sums are exact: a product is at most 2^15 x 2^7 and a pass has at most 32 taps, so 28 bits and a sign suffice.

Lanes
-----

Both lanes are instances of ``rte_lane``, the forward one with ``INVERSE`` 0 and the inverse one with ``INVERSE`` 1. A lane has 16 MAC columns. A column multiplies a 16-bit sample by an 8-bit signed coefficient and accumulates over the taps of one output. It has two pipeline stages (multiply to carry-save, accumulate), and the scaling stage (carry-propagate add, arithmetic shift, clip) is a third. The rounding offset is the accumulator's start value at the first tap, and the saturation value is applied after the scaling register from a registered overflow mask. Control registers that reach all 16 columns (first-tap flag, shift, overflow mask) have one copy for each quarter of the lane.

Mapping
~~~~~~~

In an N-point pass, the columns form 16/N groups of N for N of 4, 8 and 16. Each group computes the N outputs of one input vector (a row or a column), so a round of N cycles computes 16/N vectors. For N of 32 one group of 16 columns computes outputs 0 to 15 of a vector in a round of 32 cycles and outputs 16 to 31 in the next. In each cycle of a round the sample at tap t of each group's vector is broadcast to that group (the choice of sample for each quarter of the lane is made in the input staging, so no size signal reaches the columns), and column c receives the coefficient of output ``c mod N`` (plus 16 in the second half of a 32-point vector) at tap t, from the coefficient table.

.. list-table::
   :header-rows: 1

   * - pass size N
     - groups
     - vectors a round
     - cycles a round
     - cycles for a square N x N pass
   * - 4
     - 4
     - 4
     - 4
     - 4
   * - 8
     - 2
     - 2
     - 8
     - 32
   * - 16
     - 1
     - 1
     - 16
     - 256
   * - 32
     - 1
     - 1/2
     - 32
     - 2,048

A round takes 16 input samples (32 for N of 32, over its two halves) and produces 16 results. The input of a round is the next 16 samples of the region in the order of the first pass: for the forward lane the residual row by row, which the bank read stream supplies as one 256-bit input beat of four consecutive words; for the inverse lane the coefficients column by column, which is exactly one dequantized beat. The 16 results of a round are also consecutive in the output order: one coefficient beat in the forward lane, and four reconstructed beats in the inverse lane. A w x h region has w*h/16 rounds in each pass.

The first pass writes its results into a transpose buffer, and the second pass reads them in tap order: at tap t of a round it reads the word that holds intermediate vector t for the round's groups. So the second pass can start in the cycle after the first pass ends wherever the intermediate vector that tap t needs has been written by then. For 8x8 that holds: the last round of the first pass writes vectors 6 and 7 by cycle 38 of the region and the second pass reads them in cycles 38 and 39. For smaller second passes the sequencer waits the few cycles that the last writes need. An 8x8 region therefore takes 64 cycles, and consecutive 8x8 regions follow with no gap.

Each lane has two ``rte_sram_2p_128x64`` transpose buffers, which alternate between regions. A buffer holds 512 samples, so a 32x32 region uses both and the next region starts its first pass after its second pass ends. A 4x4 region bypasses the buffers through a 16-entry register transpose.

Flow control
~~~~~~~~~~~~

A lane has no stall that freezes its pipeline. Its sequencer starts a round only when the round can finish: a first-pass round needs its input beat in the lane's input staging, and a second-pass round needs one credit for its 16 results. Otherwise the sequencer issues an empty cycle, which flows down the pipeline with its valid bit low while earlier results drain. The consumer of a lane's results returns a credit whenever it frees a result entry. So missing input, a missing issue, a low ``coef_ready`` or ``rec_ready`` and a full cost queue all turn into gaps between rounds, and each lane waits only for its own input and its own output.

This replaces a lane-wide stall net. A stall taken from the registered quantizer ready would have to reach every register of the lane and its broadcast path in the next cycle, and a stall shared by both lanes deadlocks when the quantizer's input waits on its output. With credits the only wide control nets are the pipeline valid bits, which are registered at every stage.

The forward lane's consumer is ``rte_coef_out``, with four result entries, one of them the output register. The inverse lane's consumer is ``rte_recon_out``, with four entries of 16 samples and an output register, and an entry is freed only when its fourth beat has been loaded into the output register and the distortion unit has read it. When the output is idle, beat 0 of a new result goes straight into the output register, which holds the 4x4 latency. A full cost queue stops the distortion unit, which holds back the inverse lane's credits. The port's ready only advances the output register; everything behind it sees registered events, such as the lane credit one cycle after a beat is taken.

4x4 inverse latency
~~~~~~~~~~~~~~~~~~~

A 4x4 region is one dequantized beat. The inverse lane knows the region to expect from the inverse order queue before the beat arrives, so the coefficient table is addressed ahead of the data.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - beat accepted into the ``rte_dq_in`` register
   * - 1
     - lane input staging
   * - 2 to 5
     - first pass, four taps
   * - 6 to 7
     - multiply and accumulate drain
   * - 8
     - scaling, write to the register transpose
   * - 9 to 12
     - second pass, four taps
   * - 13 to 14
     - drain
   * - 15
     - scaling
   * - 16 to 19
     - four reconstructed beats, the last taken at the edge that ends cycle 19

The interface bounds the latency at 20 edges, and this pipeline reaches exactly 20 at the ports: one edge into the ``rte_dq_in`` register, 15 from the lane's input to its result, and the output register of ``rte_recon_out``. It holds only if the inverse lane has taken the region's command no later than the edge that takes the dequantized beat, so the inverse order queue offers each region to the lane as soon as it is queued.

The target is measured on the sustained workload. Behind its stream of 8x8 CUs, and outside the window that measures the 8x8 throughput, the workload sends 36 CUs made of 4x4 regions with no pause between them: VVC 4x8 and 8x4 CUs with two ISP sub-partitions, 4x16 and 16x4 CUs with four, and plain 4x4 CUs of both standards. Prediction sends the residual of a later ISP sub-partition only after the reconstruction of the one before has left the block, so these chains serialize through the inverse lane and the reconstruction loop, while the plain CUs queue behind one another.

A 4x4 region meets no contention when, at the edge that takes its dequantized beat, every region dequantized before it has had its last reconstructed beat and its cost record taken. The inverse lane, the result entries of ``rte_recon_out`` and the distortion unit then hold no other region's work. ``rec_ready`` and ``cost_ready`` stay high throughout the workload. The figure ``workload_4x4_latency`` is the largest latency over these regions, counted as above from the edge that takes the dequantized beat to the edge that takes the last reconstructed beat. The run fails if it has no such region or if the figure exceeds 20. Regions that do meet contention are reported beside it and not bounded. In the function checks of this revision (run ``signoff_mutants``), 30 of the 60 4x4 regions met no contention and ``workload_4x4_latency`` was 20 cycles, while the contended ones took up to 73. The isolated run (``inverse_4x4_latency``) sends 20 lone 4x4 regions with the engine drained between them and is kept as a check of the pipeline alone.

Coefficient table
-----------------

``rte_coef_table`` sits between the lanes and has one read port for each lane. A port is addressed by standard, type, size, direction, first output (0 or 16) and tap, and returns 16 coefficients of 8 bits, one for each MAC column, in a register. The lane registers them once more at its middle, so the broadcast never crosses more than half a lane in one cycle. For the forward direction column c gets ``T[first + (c mod N)][tap]``, and for the inverse direction ``T[tap][first + (c mod N)]``, where T is the N-point matrix with rows as basis functions.

The port takes a request in one cycle and has the coefficients in its output register at the end of it. A round's requests run from tap 0 to N-1 in consecutive cycles with one standard, so each column steps its index by a constant instead of multiplying; assertions in the table check this order. The coefficients go to the lanes as sign and magnitude (bit 7 the sign, bits 6 to 0 the magnitude), and the MAC's Booth digits take the sign. The table stores no full matrices. Every matrix of both standards is built from a short list of magnitudes, one list for DCT-II of each standard and one for DST-VII of each size and standard, with a sign and an index that follow from the row and column numbers, and DCT-VIII rows are DST-VII rows reversed with alternating signs. Bullhead-RTE transform matrices gives the lists and the rules. Each column of a port computes its index and sign and selects from the lists, so the table holds a few hundred constants.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_residual_bank[0:3]``
     - ``fakeram_256x64``, single port
     - 16.72 x 42.0
     - original residual
   * - ``u_transpose[0:3]``
     - ``fakeregfile_128x64``, one read and one write port
     - 8.36 x 33.6
     - transpose buffers, two for each lane

Every macro is reached through its wrapper and has a behavioural model in rtl/macros/. The kit gives each macro one typical Liberty view (0.7 V, 25 C) and no GDS, so timing through them carries a 10% derate and figures that rest on them are estimates.

Residual banks
~~~~~~~~~~~~~~

A word holds four samples of one row. Slot s uses banks ``2*(s/2)`` (even rows) and ``2*(s/2)+1`` (odd rows). Row y and column x of the CU (in CU coordinates, not region coordinates) are at word ``128*(s mod 2) + 8*(y/2) + x/4`` of bank ``2*(s/2) + (y mod 2)``. A 32x32 CU fills 128 words in each of its two banks, and a CU never shares a word with another.

Each bank serves one access a cycle, chosen in this order: forward read, distortion read, residual write. The forward read stream fetches the words of a region in row order, alternating between the even and odd bank, and assembles each four consecutive words into one input beat for the forward lane; it keeps two beats ahead of the lane. The distortion unit reads the four words behind each inverse result entry. A residual write that loses waits in the intake register, and ``res_ready`` falls while it waits. In release 4.1 a write that has lost its bank for 16 cycles (``WRITE_PRIORITY_WAIT``) goes ahead: the bank read stream issues no new read of that bank and the distortion read of it is refused until the write is done. A forward read already issued still goes first, so a write waits at most 17 cycles, and every residual beat leaves the intake, and every descriptor is processed, at most 36 edges (``INTAKE_BOUND``, twice the write bound and two edges for the intake register and a descriptor's hold) after the edge that takes it.

Transpose buffers
~~~~~~~~~~~~~~~~~

A word holds four samples of one intermediate vector. The first pass writes vector v, samples 4q to 4q+3, at word ``v*(n1/4) + q``, where n1 is the size of the first pass (the length of the vector). For a 32x32 region the words of vectors 0 to 15 go to the first buffer and those of vectors 16 to 31 to the second. The lane never reads a word in the cycle in which it writes it.

Scheduling and the scoreboard
-----------------------------

``rte_desc_in`` holds the descriptor of each slot and its region table (origin, size and types of up to four regions). ``rte_scoreboard`` keeps, for each slot, only the state that drives a decision:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - busy
     - the tag is allocated
   * - supported
     - the descriptor passed the check, so the slot has regions
   * - filled
     - one bit a region: its last residual word has been written to the bank
   * - next issue
     - the index of the next region to send to the forward lane
   * - residual closed
     - the beat with ``res_last`` (or the last beat by count) has been written into its bank, or dropped for an unsupported CU
   * - cost closed
     - the CU's last cost record has been accepted at the port, seen one edge later
   * - age
     - an age matrix over the four slots, set at allocation

A slot may issue when it is busy and supported, its next region exists and that region is filled. It is released at the edge at which the later of its two closed bits is set, whether the other was set earlier or at the same edge, so its tag is free from the next cycle. The residual's bit is set at the edge that writes the closing beat (``res_last`` or the last beat by count) into its bank, or, for an unsupported CU, at the edge at which that beat leaves the intake. The cost's bit is set at the edge after the one that takes the last cost record, because the distortion unit registers the handshake before it reports it. What happens to a region after its issue is tracked by the order queue, the lanes and the distortion unit, not by the scoreboard.

The scheduler issues one region at a time to the forward lane: among the slots that may issue, the oldest. The issue carries the region's tag, index, standard, size and types to the forward lane and the bank read stream, which take it in their own cycles, and pushes the same into the inverse order queue (16 entries, enough for every region in the block). The next issue waits until both have taken the last one, so issues are at least two cycles apart. The inverse lane takes its commands from that queue as soon as an entry is there, ahead of the region's data, because the quantizer returns regions in the order it received them. ``rte_dq_in`` counts w*h/16 beats a region itself and takes the rate from the last beat by that count. In releases 1.0 to 4.0 it sets ``ERROR.DQ`` when the lane takes a beat whose tag, region or ``dq_last`` disagrees with the queue head and the count. In release 4.1 a second pointer into the queue, with its own count, follows the beats as the port takes them, and a beat is judged against the entry there in the cycle after it is taken, so ``ERROR.DQ`` is set at the edge after the port's edge whatever the lane's backlog. A beat with no entry at that pointer sets it too. An entry is freed when the distortion unit starts its region.

A descriptor is processed in the cycle after it is taken, or later while residual beats taken before it are still being classified, so that a ``res_last`` that frees a tag is seen before a new descriptor for it. From release 1.1, the cost side of the tag is sampled when the descriptor is taken (``held_cost_open``), and while a descriptor with that sample set is held the scoreboard keeps the slot busy, so the tag is judged as it stood at the acceptance. Residual data always goes to the position of the block's own count, and a CU's residual closes at ``res_last`` or at its last beat by count, whichever comes first. An early ``res_last`` marks the remaining regions filled so that the slot drains.

An ISP region's residual depends on the reconstruction of the region before it, so it arrives late and is simply not ready until then. The scheduler needs no rule of its own for it, and other CUs' regions pass it meanwhile. An unsupported descriptor's slot has no regions; its error record is queued in the distortion unit's cost queue at once.

Distortion and cost
-------------------

A region starts in the distortion unit once its last dequantized beat has passed, its first result entry exists and the cost queue has room, which is reserved at the start so that a finished region never waits. For each inverse result entry the distortion unit reads the four original words from the banks and forms the difference of every sample as a 16-bit magnitude. It squares each magnitude from its 8-bit halves (high by high, low by low, and the cross product as two 8 by 4 products) and keeps the region's sum in carry-save form, resolved once at the region's end into the 44-bit D. The rate R of the region arrives with its last dequantized beat by count. The unit forms ``lambda*R`` (24 by 16 bits) from four 24 by 4 products over three stages, adds 128, shifts right by 8, adds D, and queues the record. The cost queue has four entries, its output register among them, and drives ``cost_valid`` from that register.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port ``clk``
     - 1.0 ns (func), 10.0 ns (shift)
     - core
   * - ``axi_clk``
     - output of ``u_axi_clock_gate``, a clock gate on ``clk`` enabled by the registered ``axi_phase``
     - 2.0 ns (func)
     - AXI4-Lite slave and ``CONTROL``

The modes are ``func`` and ``shift``. In shift mode ``scan_en`` is high, it opens every clock gate, and ``axi_clk`` is not defined. The AXI4-Lite clock is divided from the same source as the core clock, so the block forms ``axi_clk`` by gating ``clk`` with ``axi_phase`` and both clocks share one tree. Paths between the domains are timed as paths between related clocks, with one core cycle, and need no synchronizer. There is no asynchronous input.

Resets are synchronous and active low, because no ASAP7 scan flop has an asynchronous reset. A synchronous reset reaches only registers whose clock runs, so every unit clock gate's enable includes ``reset_active``, a register that samples ``!rst_n`` on the free-running clock. From release 1.1 the core logic is also reset from ``reset_active`` rather than from ``rst_n``, and the stream handshakes are held low while it is set, so that no port takes or gives a beat at an edge at which the logic behind it is in reset (Bullhead-RTE release 1.1 engineering change). ``rst_n`` then reaches only ``reset_active``. Once ``rst_n`` is low, every gate opens at the second edge, and the least reset length of 16 cycles leaves room for the deepest gated register group. The ``axi_clk`` gate is the exception: its enable is the registered ``axi_phase`` alone (``scan_en`` at its test pin), so ``axi_clk`` keeps its 2 ns period through a core reset, and the integrator keeps ``axi_phase`` toggling through ``s_axi_aresetn``. The ``axi_phase`` register has no reset.

Clock gating has two levels. Unit gates sit at the first level below the root: each lane, the coefficient table, the distortion unit and the residual path (intake and banks). A unit gate's enable is the unit's registered busy state, the request that wakes it, and ``reset_active``; it closes when the unit is idle, which is what brings parked power under 15% of full load. Register-group gates, inferred by synthesis from register enables, sit below them. From release 4.0 each macro's clock also passes an access gate inside its wrapper, enabled by the macro's own enable (a bank's chip enable, a transpose buffer's read and write enables for its two clock pins), so that a macro is clocked only in cycles in which it is read or written (Bullhead-RTE release 4.0 power recovery plan). Every gate takes ``scan_en`` as its test enable.

Scan
----

Every flop is a scan flop (ASAP7 SDFH) on one of 16 chains whose lengths differ by one flop at most. The register that release 1.1 adds follows ``u_desc_in.held_valid`` on its chain. Flops are swapped after the floorplan and stitched by location after the first global placement. ``scan_en`` is buffered as a tree. The scan ports stand in the RTL from the start, with ``scan_out`` tied low until the chains are stitched.

RTL freeze
----------

The RTL is frozen at commit ``0bfc62c``, the netlist that the first full sign-off passed. The outline follows from 54% utilization of its synthesized cells and the macros: a core of 195.3 x 122.0 um in a die of 197.4 x 124.2 um. A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

Sizes and margins
-----------------

Throughput. An 8x8 2-D transform is 2 x 8 x 8 x 8 = 1,024 multiply-accumulates, which is 64 cycles at 16 columns. With C columns it is 1,024/C cycles if C divides the rounds evenly. At 12 columns an 8-point round uses only 8 columns (one group), so an 8x8 takes 86 cycles, which scaled by 12/16 is 64.5 and misses 64. At 20 columns two groups of 8 use 16 columns and an 8x8 takes 52 cycles, 65 when scaled. At 12 columns a 4x4 pass also takes two rounds, which puts the last 4x4 sample at cycle 27. Only 16 meets the locked goals.

CU slots. A CU holds its slot from its residual to its last cost record: about 16 cycles of intake, 64 in the forward lane, the quantizer round trip Q, 64 in the inverse lane and about 10 for the cost, so about 154 + Q cycles. To keep both lanes busy on 8x8 CUs a CU must finish every 64 cycles, so the slots needed are (154 + Q)/64, which is 3.4 at the stated Q of 64. Two slots would leave each lane busy about 55% of the time. So the engine has four slots, and the banks are sized to hold four 32x32 CUs (4 x 1,024 samples of 16 bits, 64 Kbit (8 KB) in all).

Stage budget. Every flop is an SDFH scan flop. At the slow corner its clock-to-QN is about 125 ps in RVT (94 ps in LVT) and its setup about 37 ps (24 ps). With 30 ps of setup uncertainty and 5% OCV on the logic and on the part of the 350 ps tree that two registers do not share (about 30 ps), a stage has about 735 ps of logic with RVT flops and 778 ps with LVT flops. Synthesis chooses LVT or RVT for each flop by its slack, and SLVT is not used. A MAC column's multiply stage (a radix-4 Booth array of four partial products and a 4:2 compressor) and its accumulate stage (a carry-save add of 29 bits) each fit one stage, and the carry-propagate add is placed in the scaling stage with the shift and clip.

Port budgets. Input and output delays are counted from the mean clock arrival at the registers: 400 ps for the quantizer streams, 500 ps for prediction, 450 ps for reconstruction and cost, and 1.1 ns of ``axi_clk`` for AXI4-Lite. Every port goes straight to or from a register, so a port path has 500 to 600 ps for its wire, and the 256-bit quantizer buses, which converge on the north edge, meet their registers at the edge. In release 1.1 the six stream handshakes (``desc_ready``, ``res_ready``, ``dq_ready``, ``coef_valid``, ``rec_valid``, ``cost_valid``) pass one AND gate with the core reset, which comes from ``reset_active`` near the middle of the core. From the clock pin of ``reset_active`` they have 470 ps (prediction), 570 ps (quantizer) and 520 ps (reconstruction and cost) less the 30 ps of uncertainty already counted, and about 340 to 440 ps after its clock-to-output for up to 150 um of wire.

Floorplan
---------

The outline is a 1.6:1 rectangle with the long edges north and south. The frozen netlist has about 8,850 um2 of standard cells after synthesis, and the eight macros occupy 3,930 um2. At 54% utilization the core is then 23,830 um2, or 195.3 x 122.0 um, in a die of 197.4 x 124.2 um. The outline was fixed at RTL freeze from this measured area (RTL freeze, above), and the flow takes it as fixed figures, so that a later change to synthesis or an ECO can't move it. The floorplan stage reports the utilization that results (53.6% for the frozen netlist). Taps, the clock tree, scan and timing repair bring the routed design to 62% of the core (sign-off build of commit ``3498641``).

::

    north: coef_* (west half) ................ dq_* (east half)
    +----------------------------------------------------------------+
    | forward lane (MAC columns)    | coef  | inverse lane (MAC cols) |
    |   [T0][T1]         coef_out   | table |  dq_in        [T2][T3]  |
    |                               |       |                         |
    |----------------------------------------------------------------|
    | [B0]ch[B1][B2]ch[B3]  residual_in  scheduler   | distortion     |
    |                       desc_in  scoreboard  axi | recon_out      |
    +----------------------------------------------------------------+
    west: res_*, desc_*   south: s_axi_*, clk, rst_n, axi_phase, scan   east: rec_*, cost_*

The lanes lie under their quantizer pins, so the 256-bit buses enter straight down into them, and the coefficient table is centred between the lanes, so its broadcast spans both. The residual banks stand in one row of four along the south-west edge, about 42 um tall, mirrored in pairs so that each pair's pins face a shared channel where its multiplexers are placed. The south band is about 45 um tall and the lane band about 77 um. Each lane's transpose buffers stand inside the lane unrotated (R0 or MY), with their pin edge facing the lane's logic, because a rotated buffer's M4 supply rails would run parallel to the M5 macro grid and never meet it. North pins follow the quantizer's pin order (integration notes). Pins on the north and south edges use M5 and M7, and those on the east and west edges M4 and M6.

Signals route on M2 to M7. Power uses M1 rails, a macro grid on M5 over the macros' M4 supply pins, and a mesh on M8 and M9 whose straps are the block's supply pins. Static IR drop is at most 3% on each rail. The requirements give 4 mW for each 256x64 bank and 3 mW for each 128x64 buffer at full activity. The kit's Liberty already gives each buffer about 5.4 mW from its two clock pins, and sign-off adds its macro power on top of Liberty power, so the IR analysis adds only the shortfall of the banks, and the grid around the buffers is sized for 5.4 mW.

Verification
------------

The top-level bench (``bullhead_rte_tb``) is self-checking. A reference model computes every coefficient, reconstructed sample and cost record from the residual and the dequantized beats that cross the ports, and the bench compares each beat, register read and handshake rule as it happens. It drives the design only through its ports and reaches nothing inside it, so the same bench runs on the RTL and on the synthesized and routed netlists. It has twelve runs. The sustained workload run measures ``lane_cycles_8x8``, the busy and parked windows for power and ``workload_4x4_latency`` (see `4x4 inverse latency`_), and the latency run measures ``inverse_4x4_latency``.

Bank conflicts
~~~~~~~~~~~~~~

A region is marked filled only when its last residual word has been written, and a residual write loses every cycle to a forward or distortion read of its bank (for up to 16 cycles in release 4.1). The backpressure run ends with a directed phase that makes the last write of a region lose for several cycles in a row. A 32x8 region (tag 0) is held with its first four result entries waiting behind a full cost queue, while a 4x4 region (tag 1, same bank pair) has all but its last residual beat in the banks. When ``cost_ready`` rises, the distortion unit reads the 16 waiting words in a burst, and the last residual beat of the 4x4 region is sent 4 to 13 cycles later, once for each offset. If the region were issued before its word is in the bank, the forward lane would read the old word and the coefficient check would fail. The phase first checks that the 32x8 region has stopped after exactly 16 reconstructed beats, so a change of the queue depths or credits that removes the burst fails the run.

Unit clock gates
~~~~~~~~~~~~~~~~

Each unit gate must close while its unit is idle, because the parked power depends on it. The gate bench (``bullhead_rte_gate_tb``) wraps the top-level bench and attaches a monitor to every kit clock gate, which finds the five unit gates by instance name. Each of them must open under traffic and must give no clock edge while the engine is parked: through the workload's parked window of 5,000 cycles, and at the end of every run from the 64th cycle after the bench's model is drained to the end of the final register sweep. The gate bench runs as an extra bench of the sign-off configuration (runs ``test=latency`` and ``test=workload``), which counts for coverage and mutants but not for a release. The top-level bench cannot see the gates, so on its own, and on the netlists, it prints that the gate check was not made.

Mutants
~~~~~~~

The sign-off mutant draw left three survivors. Each is answered below.

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - ``rte_residual_in.sv:182``, ``write_grant`` stuck at 1 in ``region_filled_set``
     - caught by the bank conflict phase of the backpressure run
   * - ``rte_lane.sv:85``, ``result_credit`` stuck at 1 in the inverse lane's gate enable
     - caught by the gate bench in both of its runs (273 and 5,273 edges while parked)
   * - ``rte_lane_scaling.sv:34``, ``scale_load`` stuck at 1 for ``g_column[2].below`` of the inverse lane
     - proved to change no port, see below

The function checks with the gate bench (run ``signoff_mutants_gate``) catch 30 of the 30 drawn mutants and 19 of the 20 in control logic. The top-level bench alone (run ``signoff_mutants``), which is what binds at a release, catches 29 of 30 and 19 of 20. Coverage is 100% of lines and 99.8% of branches in both runs, with one branch of ``rte_coef_table`` not reached.

The scaling register of a column is read in three places only: by ``rte_recon_out`` when ``result_valid`` is high, which is the cycle after ``scale_load``; by the transpose buffer write of word 0, which holds columns 0 to 3 and is always the first of the four writes after ``scale_load``; and by the register transpose of a 4x4 region while its second pass is issued. With the mutant the register of column 2 loads at every edge of the lane clock, so at a read in cycle c it holds what the accumulators and the quarter's mask held in cycle c-1, where the design holds what they held in the cycle s of ``scale_load``. The accumulators change only at an edge where ``product_valid`` is high, and the mask and shift only when the sequencer takes a new round. The property in ``tb/formal/scaling_hold.sv`` states that at every such read either c is s+1, or ``product_valid`` was low and ``scale_mask`` and ``scale_shift`` of quarter 0 stayed unchanged in every cycle from s to c-2. It is proved on ``rte_lane_sequencer`` for both lanes (``sby -f --prefix build/formal/scaling_hold tb/formal/scaling_hold.sby`` from the project root) under three conditions: a reset at the start, supported region sizes, and a result credit only after a result. The proof was seen to fail, with a counterexample at step 15, when the transpose writes of words 1 to 3 were counted as reads, which they are not for column 2. The mutant therefore changes neither a port nor a register that the specification defines, and it remains in the sign-off count as an undecided survivor.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - measured by
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
     - sign-off timing
   * - uncertainty
     - 30 ps setup, 10 ps hold
     - sign-off timing
   * - core clock insertion delay
     - at most 350 ps
     - own script
   * - SLVT share
     - at most 28% of cells
     - own script
   * - standard-cell idle power
     - at most 15% of full load
     - own script, two windows of the sustained workload
   * - static IR drop
     - at most 3% per rail
     - sign-off ir
   * - 8x8 throughput
     - 64 cycles per lane, scaled to 16 columns
     - bench, ``lane_cycles_8x8``
   * - 4x4 inverse latency
     - at most 20 cycles without contention
     - bench, ``inverse_4x4_latency`` (isolated CUs) and ``workload_4x4_latency`` (sustained workload)
   * - outline
     - 197.424 x 124.2 um, at most 24,521 um2
     - sign-off goal ``die_area_um2``, floorplan check
