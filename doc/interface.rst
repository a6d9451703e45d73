Interface specification
=======================

The MLSE margin monitor, ``mlse_monitor``, takes sample beats from eight
lanes and is controlled and read through an AXI4-Lite slave with an
interrupt.
Its lane partition, ``mlse_lane``, is hardened once and placed eight times.
The decoding is given in the MLSE margin monitor specification, and its
section Capture and readout defines which events a capture counts.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - both
     - Core clock, 1.25 ns. All lane ports and partition ports are on it.
   * - ``s_axi_aclk``
     - top
     - AXI clock, 2.5 ns, divided by two from the core clock and rising with
       a rising edge of ``clk``. All ``s_axi_*`` ports and ``irq`` are on it.
   * - ``rst_n``
     - both
     - Core reset, active low. At the top it is asynchronous and is released
       through a two-stage synchronizer on ``clk``. At the partition it is
       the synchronizer output ANDed with its copy registered in the stage
       of the partition column. A partition therefore enters reset with the
       core logic of the top, at power-up before any clock edge, and leaves
       it one core cycle after. A fall that reaches a partition after an
       edge is taken by the stage register on that edge, and the partition
       then enters reset at most one cycle late.
   * - ``s_axi_aresetn``
     - top
     - AXI reset, active low, asynchronous, released through a two-stage
       synchronizer on ``s_axi_aclk``.

All registers reset synchronously except the synchronizer stages. In
``shift`` mode both clock ports carry a 100 MHz scan clock.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``lane_data``
     - 192
     - in
     - Lane ``i`` in bits ``24i+23`` to ``24i``, four 6-bit samples, sample 0
       in the lowest bits
   * - ``lane_valid``
     - 8
     - in
     - A beat is offered on lane ``i``
   * - ``lane_ready``
     - 8
     - out
     - Lane ``i`` accepts the beat in this cycle
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - 16, 1, 1
     - in, in, out
     - AXI4-Lite write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - 32, 4, 1, 1
     - in, in, in, out
     - AXI4-Lite write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - 2, 1, 1
     - out, out, in
     - AXI4-Lite write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - 16, 1, 1
     - in, in, out
     - AXI4-Lite read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - 32, 2, 1, 1
     - out, out, out, in
     - AXI4-Lite read data channel
   * - ``irq``
     - 1
     - out
     - Interrupt, active high, on ``s_axi_aclk``
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - Scan shift enable and test mode, held low in functional mode
   * - ``scan_in``, ``scan_out``
     - 36, 36
     - in, out
     - Scan chains. Chains 0 to 3 belong to the top, and chain
       ``4 + 4i + c`` is chain ``c`` of lane ``i``.

A beat is accepted on lane ``i`` at a rising edge of ``clk`` where
``lane_valid[i]`` and ``lane_ready[i]`` are both high. ``lane_ready`` is low
while the core domain is in reset, and otherwise high except while the lane
would overwrite a beat that its engine has not read. With four engines and
``lane_valid`` high in every cycle, ``lane_ready`` stays high.

``lane_ready`` falls as soon as ``rst_n`` falls. After ``rst_n`` rises it
stays low until the partition has left reset. This is at the earliest after
the fourth rising edge of ``clk`` at which ``rst_n`` is high. Two of these
edges are taken by the synchronizer, one by the column stage and one by the
ready register of the partition.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - Core clock and core reset. The registers take ``rst_n`` as a
       synchronous reset. It can fall at any time and rises after a rising
       edge of ``clk``.
   * - ``smp_data``, ``smp_valid``, ``smp_ready``
     - 24, 1, 1
     - in, in, out
     - Sample beats, as ``lane_data``, ``lane_valid`` and ``lane_ready``
   * - ``cfg_ref``
     - 112
     - in
     - Reference level of pair ``r`` in bits ``7r+6`` to ``7r``
   * - ``cfg_bin_shift``
     - 3
     - in
     - Bin shift
   * - ``cap_clear``
     - 1
     - in
     - One-cycle pulse that loads ``cfg_ref`` and ``cfg_bin_shift`` into
       the copy in the partition and clears the histograms
   * - ``cap_enable``
     - 1
     - in
     - The capture window is open
   * - ``cap_stop``
     - 1
     - in
     - One-cycle pulse that discards unwritten events and restarts segment
       phase
   * - ``cap_idle``
     - 1
     - out
     - No clear is running and no counted event is waiting for its write.
       High after every edge that samples ``rst_n`` low.
   * - ``rd_req``, ``rd_addr``
     - 1, 7
     - in
     - Read summed word ``rd_addr`` (bank in bit 6, word in bits 5 to 0)
   * - ``rd_valid``, ``rd_data``
     - 1, 68
     - out
     - Summed word over all engines. Bits 33 to 0 are the sum of the even
       counters, and bits 67 to 34 that of the odd counters.
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - As at the top
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - Scan chains

``NUM_ENGINES`` is the only parameter of the partition (default 4, legal 3
to 6).
The top instantiates the partition with its default.

Partition timing
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
     - Rule
   * - Read latency
     - 4
     - ``rd_valid`` and ``rd_data`` are valid exactly 4 cycles after the
       cycle in which ``rd_req`` is high. A request can be made in every
       cycle.
   * - Clear
     - 65
     - ``cap_idle`` is low for 65 cycles from the cycle after ``cap_clear``
   * - Counted segment
     - see rule
     - ``cap_idle`` is low from the cycle after the first beat of a counted
       segment is accepted until its last counter write
   * - Update latency
     - 4
     - From the cycle in which an event leaves the survivor to its counter
       write (the requirement is at most 6)

``cap_enable`` is sampled at the edge that accepts the first beat of a
segment. A
beat accepted on the edge that samples ``cap_clear`` counts as accepted before
the capture started. ``cap_clear`` is legal only while ``cap_idle`` is high and
``cap_enable`` is low, and ``cap_enable`` must stay low from ``cap_clear``
until ``cap_idle`` is high again. ``rd_req`` is legal only while ``cap_idle``
is high and ``cap_enable`` is low, and a read during a clear or a counted
segment returns unspecified data.

``cap_stop`` may come at any time and acts on the edge that samples it. A beat
accepted on that edge is discarded, and segment 0 begins with the next
accepted beat. A clear in progress is abandoned (a write already issued
completes). Counter writes up to and including that edge complete, and all
later ones are discarded. ``cap_idle`` is high in the cycle after the stop.

``smp_ready`` is a register output, and therefore no path runs from a
partition input to ``smp_ready``. It is low after every edge that samples
``rst_n`` low and high after the first edge that samples it high again. The
top masks it with the output of the core reset synchronizer, which falls with
the ``rst_n`` of the top at least one edge before ``smp_ready`` does.
``lane_ready`` is therefore low in all cycles in which the core domain is in
reset. Otherwise ``smp_ready`` falls only while the next beat would overwrite
a beat that an engine, the warm-up or the look-ahead has not read.

The top reaches ``rd_req`` and ``rd_addr`` of each partition, and takes its
``rd_valid`` and ``rd_data``, through the registers of the stage of its
column. The ``rst_n`` of the partition is the reset register of that stage
ANDed with the synchronizer output. The partition timing above holds at the
partition pins.

Capture timing at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a beat accepted in every cycle and four engines, the timing of a segment
is fixed. Cycle ``c`` ends with the edge at which its event takes effect (a
beat accepted, an event leaving the survivor, a counter written), and cycles
count from the acceptance of the first beat of the segment (cycle 0). Each
event is written one update latency (see Partition timing) after it leaves
the survivor.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Last beat of the segment accepted
     - 15
   * - Third beat of the next segment accepted
     - 18
   * - Events of steps 0 to 53 leave the survivor
     - 28 to 81
   * - Events of steps 54 to 63 leave the survivor
     - 82 to 91
   * - Last counter write
     - 95
   * - ``cap_idle`` high, if this was the last counted segment
     - 96

The last event therefore leaves the survivor 76 cycles after the last beat
of the segment and 73 cycles after the third beat of the next segment. With
gaps in valid these depths grow by the gaps, and the drain of a segment waits
for the third beat of the next segment.

The summed counters of the read port are 34 bits wide. With five or six
engines a sum above ``2^34 - 1`` wraps.

Register map
------------

Addresses are byte addresses in the 16-bit AXI space. All registers are 32
bits wide, and only full-word accesses are defined. ``s_axi_wstrb`` selects
the bytes that a write changes in every writable register except
``CONTROL``. A write to ``CONTROL`` acts only with all four strobes set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``CONTROL``
     - W
     - Bits 7 to 0 start lane ``i``, and bits 15 to 8 stop lane ``i``.
       Reads return 0.
   * - ``0x0004``
     - ``STATUS``
     - R
     - Busy in bits 7 to 0, done in bits 15 to 8, incomplete in bits 23 to
       16, and core domain in reset in bit 24
   * - ``0x0008``
     - ``IRQ_ENABLE``
     - RW
     - Bits 7 to 0, reset 0
   * - ``0x000C``
     - ``IRQ_STATUS``
     - RW1C
     - Bits 7 to 0, set when done of lane ``i`` rises and cleared by
       writing 1
   * - ``0x0100 + 0x20 i``
     - ``REF0`` of lane ``i``
     - RW
     - Reference levels of pairs 0 to 3 in bits 6:0, 14:8, 22:16 and 30:24
   * - ``0x0104 + 0x20 i``
     - ``REF1``
     - RW
     - Pairs 4 to 7, as ``REF0``
   * - ``0x0108 + 0x20 i``
     - ``REF2``
     - RW
     - Pairs 8 to 11
   * - ``0x010C + 0x20 i``
     - ``REF3``
     - RW
     - Pairs 12 to 15
   * - ``0x0110 + 0x20 i``
     - ``BINNING``
     - RW
     - Bin shift in bits 2 to 0, and threshold bin (0 to 16) in bits
       12 to 8
   * - ``0x0114 + 0x20 i``
     - ``DWELL``
     - RW
     - Window length in core cycles
   * - ``0x1000 + 0x100 i + 8 p``
     - ``RESULT_BIN`` of lane ``i``, pattern ``p``
     - R
     - Lowest occupied bin in bits 3 to 0 (0 when empty), and the empty
       flag in bit 8
   * - ``0x1004 + 0x100 i + 8 p``
     - ``RESULT_COUNT``
     - R
     - Count below the threshold bin, saturated at ``2^32 - 1``
   * - ``0x8000 + 0x800 i + 8 n``
     - ``RAW_LOW`` of lane ``i``, counter ``n``
     - R
     - Bits 31 to 0 of counter ``n`` summed over the engines
   * - ``0x8004 + 0x800 i + 8 n``
     - ``RAW_HIGH``
     - R
     - Bits 33 and 32 of that sum, in bits 1 to 0

Unused fields read as 0. An access to any other address, an unaligned
address, and a write to a read-only register return ``SLVERR`` (``2'b10``),
and such reads return 0. Configuration registers reset to 0. The threshold is
kept as written, and any value from 16 to 31 counts all bins.

Lane status
~~~~~~~~~~~

Each lane is idle, capturing (clear, window and drain), in readout, or done.
``busy`` is high while capturing or in readout. ``done`` rises when the
results of the lane are written and stays high until the next start or a core
reset. ``incomplete`` is set with ``done`` when the capture was stopped, and
cleared by the next start.

Commands
~~~~~~~~

A write of ``CONTROL`` with start bit ``i`` set is answered ``SLVERR`` and
does nothing when lane ``i`` is busy, when the same write also sets stop bit
``i``, or while the core domain is in reset. Otherwise the write copies the
dwell time and the threshold bin of lane ``i`` into the core domain, has the
partition copy its reference levels and bin shift, and starts the capture.
``done`` and ``incomplete`` of the lane then fall.

A write with several start bits starts each of those lanes if none of them is
refused, and otherwise answers ``SLVERR`` and does nothing, stop bits
included. A write with only stop bits is answered ``OKAY``, also while the
core domain is in reset, where it has no effect. A lane that waits for the
readout engine counts as in readout. A stop bit for a capturing lane ends
the capture as described in the specification (Capture and readout) and sets
``incomplete`` with ``done``. A stop for a lane that is idle, in readout or
done has no effect. A stop whose edge 3 (see Command timing) is at or before
the first edge at which the drained lane shows ``cap_idle`` high is taken, and
the result is marked incomplete.

Command timing
~~~~~~~~~~~~~~

Cycles are core cycles, counted from the edge that completes both the address
and the data handshake of the ``CONTROL`` write (edge 0). The capture
scheduler acts on a start or stop at edge 3, and the partition samples
``cap_clear`` and ``cap_stop`` at edge 4 and copies its configuration with
the clear. The window then covers the beats accepted at edges 71 to
``70 + DWELL``. A segment whose first beat is accepted at one of these edges
is counted if the rule of the specification (Counted segments) allows it, and
a dwell of 0 counts nothing.

``done`` rises 139 cycles after the first edge at which the drained lane
shows ``cap_idle`` high. This time covers one grant cycle, 128 reads, the
read latency of the partition, the two registers of the column stage, and
the reduction pipeline. Each lane that the readout engine serves first adds
another 139 cycles. Each raw counter read that the core issues during a
readout delays that readout, and the lanes waiting behind it, by one cycle.
The results are written before ``done`` rises. ``done`` is held for at least
two core cycles, so that the AXI side sees every rise even when the lane is
started again at once.

Raw counter reads
~~~~~~~~~~~~~~~~~

A read of ``RAW_LOW`` or ``RAW_HIGH`` passes through the partition's read port.
A raw read reaches the core at the fifth core edge after its address
handshake.
It returns ``SLVERR`` and 0 when the lane is busy, when a start of the same
lane reaches the core in the same cycle, when the core domain is in reset,
and when the core domain enters reset while the read waits for it. A start
that meets a raw read already issued to its lane waits until the read's data
has returned.

Interrupt
~~~~~~~~~

``irq`` is a register that follows ``IRQ_STATUS & IRQ_ENABLE`` one AXI cycle
later. A bit of ``IRQ_STATUS`` is set on the AXI edge after the first one that
samples ``done`` of its lane high. A register write takes effect on the AXI
edge after its handshake. A set on that edge wins over a write-1 clear of the
same bit.

Accesses
~~~~~~~~

The slave takes one read and one write at a time. A write needs both its
address and its data, which may come in either order or together. When the
read address is accepted in the cycle that completes a write, the write is
performed first, so the read returns the value that the write leaves.
``N`` is the AXI edge, counted from the handshake edge, on which the valid
output rises.

.. list-table::
   :header-rows: 1

   * - Access
     - Response valid, ``N``
   * - Register write
     - 1, after the later of the address and the data
   * - ``CONTROL`` write
     - 2 with all four strobes and a start or stop bit, otherwise 1
   * - Read, other than a raw counter
     - 2
   * - Raw counter read
     - 7, or 2 to 7 when answered ``SLVERR``

Results and ``STATUS`` are core-domain state that AXI reads directly. A read
of the results of a lane while it is capturing or in readout returns
unspecified data. A result read returns the entry as it stands after the first
core edge that follows the address handshake. A ``STATUS`` read returns the
state as it stands after the third core edge that follows the address
handshake.

Resets of one domain
--------------------

A reset of one domain alone never creates a command in the other, and no port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Core reset alone
     - Every lane returns to idle with ``done`` and ``incomplete`` low and
       its results at their reset values (empty, bin 0, count 0). The
       results enter and leave reset one core edge after the rest of the
       core logic, so a result read whose first core edge after the address
       handshake is the first edge of the reset returns the entry as it
       stood before the reset, or a result written on that edge.
       ``lane_ready`` is low during the reset and until the partitions have
       left it (see Clocks and resets). Histogram contents are undefined until
       the next start clears them. The AXI configuration
       is kept. An AXI access that waits on the core ends with ``SLVERR``.
       ``IRQ_STATUS`` keeps its bits, and the fall of ``done`` sets none.
   * - AXI reset alone
     - The AXI ready outputs are low during the reset. Configuration,
       ``IRQ_ENABLE`` and ``IRQ_STATUS`` return to 0 and ``irq`` falls.
       Running captures and readouts go on with their copies and finish
       normally, and a lane that is already done raises no new interrupt.
       A raw read in flight is cancelled, and no response from before the
       reset is ever returned. A ``CONTROL`` write is carried out when
       ``s_axi_aresetn`` is still high on the AXI edge after its handshake,
       and dropped otherwise. The first access after the reset is served
       normally.
   * - Access in the first cycle after a reset
     - Served normally, with the ready outputs possibly low for a bounded
       number of cycles while the core side finishes any cancelled read. A
       start answered ``OKAY`` as the core leaves reset is carried out, since
       its ``cap_clear`` reaches the partition no earlier than the first edge
       at which the partition samples its ``rst_n`` high.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Update read and update write of one macro word on one edge
     - Never issued, because the update pipeline forwards the in-flight
       word
   * - Two updates of one engine to neighbouring counters of one word
     - Both counted. Each writes only its own half.
   * - Readout engine and a raw read on one partition read port
     - Cannot meet, because raw reads are refused while a lane is busy
   * - AXI read and write in one cycle
     - Write first
   * - Start while busy, in readout, or in core reset
     - ``SLVERR``, no effect
   * - Start and stop of one lane in one write
     - ``SLVERR``, no effect
   * - Stop and the end of the drain in one cycle
     - Stop taken, result incomplete
   * - Configuration write during a capture
     - Takes effect at the next start
   * - ``IRQ_STATUS`` set and clear of one bit in one cycle
     - Set wins
   * - Several lanes waiting for readout
     - Lowest lane number first
