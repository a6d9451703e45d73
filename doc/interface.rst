Interface specification
=======================

This document gives what is seen at the ports and registers of the MLSE margin
monitor, ``mlse_monitor``, and of its lane partition, ``mlse_lane``. The
decoding itself is given in the specification (``doc/specification.rst``),
whose section on capture and readout defines which events a capture counts.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - both
     - Core clock, 1.25 ns. Every lane port and every partition port is on it.
   * - ``s_axi_aclk``
     - top
     - AXI clock, 2.5 ns, divided by two from the core clock and rising with
       a rising edge of ``clk``. All ``s_axi_*`` ports and ``irq`` are on it.
   * - ``rst_n``
     - both
     - Core reset, active low. At the top it is asynchronous and is released
       through a two-stage synchronizer on ``clk``. At the partition it is
       the synchronizer's output ANDed with its copy registered in the stage
       of the partition's column. A partition therefore enters reset with
       the top's own core logic, at power-up before any clock edge, and
       leaves it one core cycle after. A fall that reaches a partition after
       an edge is taken by the stage's register on that edge, so the
       partition enters reset at most one cycle late.
   * - ``s_axi_aresetn``
     - top
     - AXI reset, active low, asynchronous, released through a two-stage
       synchronizer on ``s_axi_aclk``.

Every register resets synchronously except the synchronizer stages. In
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
     - Scan chains: 0 to 3 are the top's own, ``4 + 4i + c`` is chain ``c``
       of lane ``i``

A beat is accepted on lane ``i`` at a rising edge of ``clk`` where
``lane_valid[i]`` and ``lane_ready[i]`` are both high. ``lane_ready`` is low
while the core domain is in reset, and otherwise high except while the lane
would overwrite a beat that its engine has not read. With four engines and
``lane_valid`` high in every cycle, ``lane_ready`` stays high.

``lane_ready`` falls as soon as ``rst_n`` falls. After ``rst_n`` rises it
stays low until the partition has left reset, which is at the earliest after
the fourth rising edge of ``clk`` at which ``rst_n`` is high: two edges for
the synchronizer, one for the column stage and one for the partition's ready
register.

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
     - One-cycle pulse: load ``cfg_ref`` and ``cfg_bin_shift`` into the
       partition's copy and clear the histograms
   * - ``cap_enable``
     - 1
     - in
     - The capture window is open
   * - ``cap_stop``
     - 1
     - in
     - One-cycle pulse: discard unwritten events and restart segment phase
   * - ``cap_idle``
     - 1
     - out
     - No clear is running and no counted event is waiting for its write
   * - ``rd_req``, ``rd_addr``
     - 1, 7
     - in
     - Read summed word ``rd_addr`` (bank in bit 6, word in bits 5 to 0)
   * - ``rd_valid``, ``rd_data``
     - 1, 68
     - out
     - Summed word: bits 33 to 0 are the sum of the even counters, bits 67
       to 34 that of the odd counters, over all engines
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - As at the top
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - Scan chains

``NUM_ENGINES`` is the partition's only parameter (default 4, legal 3 to 6).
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
       cycle in which ``rd_req`` is high; a request can be made every cycle
   * - Clear
     - 65
     - ``cap_idle`` is low for 65 cycles from the cycle after ``cap_clear``
   * - Counted segment
     - see rule
     - ``cap_idle`` is low from the cycle after a counted segment's first beat
       is accepted until its last counter write
   * - Update latency
     - 4
     - from the cycle in which an event leaves the survivor to its counter
       write (the requirement is at most 6)

``cap_enable`` is sampled at the edge that accepts a segment's first beat. A
beat accepted on the edge that samples ``cap_clear`` counts as accepted before
the capture started. ``cap_clear`` is legal only while ``cap_idle`` is high and
``cap_enable`` is low. ``rd_req`` is legal only while ``cap_idle`` is high and
``cap_enable`` is low, and a read during a clear or a counted segment returns
unspecified data.

``cap_stop`` may come at any time and acts on the edge that samples it. A beat
accepted on that edge is discarded, and segment 0 begins with the next
accepted beat. A clear in progress is abandoned (a write already issued
completes). Counter writes up to and including that edge complete, and every
later one is discarded. ``cap_idle`` is high in the cycle after the stop.

``smp_ready`` is a register output, so no path runs from a partition input to
``smp_ready``. It is low after every edge that samples ``rst_n`` low and high
after the first edge that samples it high again. The top masks it with the
output of the core reset synchronizer, which falls with the top's ``rst_n``
at least one edge before ``smp_ready`` does, so ``lane_ready`` is low in every cycle
in which the core domain is in reset. Otherwise ``smp_ready`` falls only while
the next beat would overwrite a beat that an engine, the warm-up or the
look-ahead has not read.

The top reaches each partition's ``rd_req`` and ``rd_addr``, and takes its
``rd_valid`` and ``rd_data``, through the registers of the stage of its
column. The partition's ``rst_n`` is that stage's reset register ANDed with
the synchronizer's output. The partition timing above holds at the
partition's pins.

Capture timing at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a beat accepted in every cycle and four engines, the timing of a segment
is fixed. Cycle ``c`` ends with the edge at which its event takes effect (a
beat accepted, an event leaving the survivor, a counter written), and cycles
count from the acceptance of the segment's first beat (cycle 0). The events of
steps 0 to 53 leave in cycles 28 to 81 and those of steps 54 to 63 in cycles 82
to 91, and each is written 4 cycles after it leaves.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Last beat of the segment accepted
     - 15
   * - Third beat of the next segment accepted
     - 18
   * - First event leaves the survivor
     - 28
   * - Last event leaves the survivor
     - 91
   * - Last counter write
     - 95
   * - ``cap_idle`` high, if this was the last counted segment
     - 96

The last event therefore leaves the survivor 76 cycles after the segment's
last beat and 73 cycles after the third beat of the next segment. With gaps
in valid these depths grow by the gaps, and a segment's drain waits for the
third beat of the next segment.

The summed counters of the read port are 34 bits wide. With five or six
engines a sum above ``2^34 - 1`` wraps.

Register map
------------

Byte addresses in the 16-bit AXI space. Every register is 32 bits wide and
only full-word accesses are defined; ``s_axi_wstrb`` selects the bytes of the
configuration registers that a write changes, and a write to ``CONTROL`` acts
only with all four strobes set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``CONTROL``
     - W
     - bits 7 to 0: start lane ``i``; bits 15 to 8: stop lane ``i``. Reads
       return 0.
   * - ``0x0004``
     - ``STATUS``
     - R
     - bits 7 to 0: busy; bits 15 to 8: done; bits 23 to 16: incomplete;
       bit 24: core domain in reset
   * - ``0x0008``
     - ``IRQ_ENABLE``
     - RW
     - bits 7 to 0, reset 0
   * - ``0x000C``
     - ``IRQ_STATUS``
     - RW1C
     - bits 7 to 0: set when done of lane ``i`` rises, cleared by writing 1
   * - ``0x0100 + 0x20 i``
     - ``REF0`` of lane ``i``
     - RW
     - reference levels of pairs 0 to 3 in bits 6:0, 14:8, 22:16 and 30:24
   * - ``0x0104 + 0x20 i``
     - ``REF1``
     - RW
     - pairs 4 to 7, as ``REF0``
   * - ``0x0108 + 0x20 i``
     - ``REF2``
     - RW
     - pairs 8 to 11
   * - ``0x010C + 0x20 i``
     - ``REF3``
     - RW
     - pairs 12 to 15
   * - ``0x0110 + 0x20 i``
     - ``BINNING``
     - RW
     - bits 2 to 0: bin shift; bits 12 to 8: threshold bin (0 to 16; larger
       values count as 16)
   * - ``0x0114 + 0x20 i``
     - ``DWELL``
     - RW
     - window length in core cycles
   * - ``0x1000 + 0x100 i + 8 p``
     - ``RESULT_BIN`` of lane ``i``, pattern ``p``
     - R
     - bits 3 to 0: lowest occupied bin (0 when empty); bit 8: empty
   * - ``0x1004 + 0x100 i + 8 p``
     - ``RESULT_COUNT``
     - R
     - count below the threshold bin, saturated at ``2^32 - 1``
   * - ``0x8000 + 0x800 i + 8 n``
     - ``RAW_LOW`` of lane ``i``, counter ``n``
     - R
     - bits 31 to 0 of counter ``n`` summed over the engines
   * - ``0x8004 + 0x800 i + 8 n``
     - ``RAW_HIGH``
     - R
     - bits 1 to 0: bits 33 and 32 of that sum

Unused fields read as 0. An access to any other address, an unaligned
address, and a write to a read-only register return ``SLVERR`` (``2'b10``),
and such reads return 0. Configuration registers reset to 0. The byte strobes
apply to every writable register except ``CONTROL``. The threshold is kept as
written, and any value from 16 to 31 counts every bin.

Lane status
~~~~~~~~~~~

Each lane is idle, capturing (clear, window and drain), in readout, or done.
``busy`` is high while capturing or in readout. ``done`` rises when the
lane's results are written and stays high until the next start or a core
reset. ``incomplete`` is set with ``done`` when the capture was stopped, and
cleared by the next start.

Commands
~~~~~~~~

A write of ``CONTROL`` with start bit ``i`` set:

- is answered ``SLVERR`` and does nothing when lane ``i`` is busy, when the
  same write also sets stop bit ``i``, or while the core domain is in reset;
- otherwise copies the dwell time and the threshold bin of lane ``i`` into the
  core domain, has the partition copy its reference levels and bin shift, and
  starts the capture. ``done`` and ``incomplete`` of the lane fall.

A write with several start bits starts each of those lanes if none of them is
refused, and otherwise answers ``SLVERR`` and does nothing, stop bits
included. A write with only stop bits is answered ``OKAY``, also while the
core domain is in reset, where it has no effect. A lane that waits for the
readout engine counts as in readout. A stop bit for a
capturing lane ends the capture as described in the specification and sets
``incomplete`` with ``done``. A stop for a lane that is idle, in readout or
done has no effect. A stop that the core sees in the same cycle as the drain
of the last counted segment ends is taken, and the result is marked
incomplete.

Command timing
~~~~~~~~~~~~~~

Cycles are core cycles, counted from the edge that completes both the address
and the data handshake of the ``CONTROL`` write (edge 0). The partition samples
``cap_clear`` at edge 4 and copies its configuration there. The window then
covers the beats accepted at edges 71 to ``70 + DWELL``: a segment whose first
beat is accepted at one of these edges is counted if the rule of the
specification allows it, and a dwell of 0 counts nothing. ``done`` rises 139 cycles after the first edge
at which the drained lane shows ``cap_idle`` high (one grant cycle, 128
reads, the partition's read latency and the column stage's two registers, and
the reduction pipeline), plus 139 cycles for each lane that the readout engine
serves first. The results are written before
``done`` rises. ``done`` is held for at least two core cycles, so the AXI
side sees every rise even when the lane is started again at once.

Raw counter reads
~~~~~~~~~~~~~~~~~

A read of ``RAW_LOW`` or ``RAW_HIGH`` passes through the partition's read port.
It returns ``SLVERR`` and 0 when the lane is busy, when a start of the same
lane reaches the core in the same cycle, when the core domain is in reset,
and when the core domain enters reset while the read waits for it. A start
that meets a raw read already issued to its lane waits until the read's data
has returned.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. A bit of
``IRQ_STATUS`` is set in the AXI cycle after the AXI domain sees ``done`` of
its lane rise. When a set and a write-1 clear of the same bit meet, the set
wins.

Accesses
~~~~~~~~

The slave takes one read and one write at a time. A write needs both its
address and its data, which may come in either order or together. When the
read address is accepted in the cycle that completes a write, the write is
performed first, so the read returns the value that the write leaves.

.. list-table::
   :header-rows: 1

   * - Access
     - Response valid, in AXI cycles after the handshake
   * - Register write
     - 1, after the later of the address and the data
   * - ``CONTROL`` write
     - 2
   * - Read, other than a raw counter
     - 2
   * - Raw counter read
     - 7, longer while the readout engine reads another lane, and never
       more than 64

Results and ``STATUS`` are core-domain state that AXI reads directly; a read
of a lane's results while it is capturing or in readout returns unspecified
data. A result read returns the entry as it stands after the first core edge
that follows the address handshake.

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
       left it, one core cycle after the top's own logic. Histogram contents are
       undefined until the next start clears them. The AXI configuration
       is kept. An AXI access that waits on the core ends with ``SLVERR``.
       ``IRQ_STATUS`` keeps its bits, and the fall of ``done`` sets none.
   * - AXI reset alone
     - The AXI ready outputs are low during the reset. Configuration,
       ``IRQ_ENABLE`` and ``IRQ_STATUS`` return to 0 and ``irq`` falls.
       Running captures and readouts go on with their copies and finish
       normally, and a lane that is already done raises no new interrupt.
       A raw read in flight is cancelled, and no response from before the
       reset is ever returned; the first access after the reset is served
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
     - Never issued: the update pipeline forwards the in-flight word
   * - Two updates of one engine to neighbouring counters of one word
     - Both counted; each writes only its own half
   * - Readout engine and a raw read on one partition read port
     - Cannot meet: raw reads are refused while a lane is busy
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
