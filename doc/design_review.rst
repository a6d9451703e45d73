Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix that the specification now carries, and the test or run that covers it.
Findings P1 to P5 come from a second reading of the plan.

Findings U1 to U10 come from a reading of the later change to the top's RTL
(the column stages and the two-level result read) against the specification,
by someone who did not write it. Findings V1 to V13 come from the same kind of
reading of the change to the partitions' reset at power-up. V4 supersedes the
statement of U2 that the partitions enter reset on the same edge, which now
holds for release only, and V10 supersedes the path statement of U10.
Findings W1 to W10 come from the same kind of reading of the change to the
result store's reset. Rows whose case holds say so and need no fix.
Where reading did not settle a case, it was simulated on the top testbench with
added checks and runs. Those review simulations are not project tests, and a
row that rests on one alone says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Counters 0x5E and 0x5F share bank 0 word 0x2F. An update of 0x5F is
       written on the edge where an update of 0x5E reads the word, the indices
       differ, nothing is forwarded, and a stale count is written.
     - serious
     - Forward on the 7-bit bank and word address, carry whole words, take
       the youngest in-flight or same-edge word, keep the masked write.
     - Lane testbench run ``forward`` (bins 14 and 15 of one pattern
       alternating at distances 1 to 4)
   * - R2
     - The kit's model of ``fakeregfile_64x64`` is single-port, ORs its
       writes and has no mask, so benches cannot bind it and the clear is a
       no-op.
     - serious
     - The project's own model with the Liberty pins, a masked write, and X
       on a same-word read during a write and on a read with ``ren_in`` low.
     - Sign-off macros check at both levels; ``tests/model_x_collision.sh``
   * - R3
     - A pulse on ``s_axi_aresetn`` alone returns a command toggle to 0, and
       the core starts the lane again and clears unread histograms.
     - serious
     - Commands are one-AXI-cycle pulses detected by edge; detectors follow
       their input without acting while either domain is in reset; an access
       waiting on the core when it enters reset ends with ``SLVERR``.
     - Top testbench runs ``axi_reset`` and ``core_reset``
   * - R4
     - An AXI reset or a reference-level write during a capture changes the
       levels used for the rest of the window.
     - serious
     - The partition copies the levels and bin shift at the start.
     - Top testbench runs ``config_write`` and ``axi_reset``
   * - R5
     - Zeroed path metrics at every segment start give gaps of 6 where the
       steady-state gap of a clean 1+0.5D lane is 18.
     - serious
     - A warm-up add-compare-select hands each engine its starting metrics.
     - Model check against an unsegmented decoder; lane testbench run
       ``clean``
   * - R6
     - An engine that starts late still reads beat 15 when the next segment
       for it overwrites it; with three engines beats 11 to 15 are lost.
     - serious
     - The distributor lowers ready while the beat it would overwrite is
       unread.
     - Lane testbench run ``gaps``; ``tests/lane_engines.sh`` at 3 and 6
       engines
   * - R7
     - A build that writes 9 cycles after the survivor exit gives the same
       results, and the counted window cannot be predicted at the ports.
     - serious
     - The interface specification states the counted segments and the
       fixed depths; the latency is measured at the survivor exit.
     - Workload runs at both levels; ``tests/lane_latency.sh``
   * - R8
     - The last ten decisions of a segment wait up to 10 cycles in the drain,
       so some updates are written 12 to 14 cycles after they leave the
       exchange.
     - serious
     - The drain is the last stage of the survivor; the latency counts from
       the exchange and drain select.
     - ``tests/lane_latency.sh`` and the latency assertion in the engine
   * - R9
     - Point feeds on an M8 and M9 mesh at 2.8 W/mm2 give about 4.7% of drop
       at the top.
     - serious
     - Block power stated, each bump modelled as its 16 um pad, mesh sized
       for 3 W/mm2.
     - Drop run on the top floorplan; sign-off ``ir`` at the top
   * - R10
     - With M8 crossings 20 um apart, a macro's current along an M5 strap
       drops about 2.8% between them, and neither level counts it.
     - serious
     - Vias at most 10 um apart along each strap, wider M5 over the macros,
       and the partition's drop run fed at those via locations.
     - Drop run on the lane floorplan; sign-off ``ir`` at the lane
   * - R11
     - With one shared readout, lane 7's results are written about 1,000
       cycles after it finishes, and a start in that window clears
       histograms still being read.
     - minor
     - Done after the results are written; ``SLVERR`` for a start while the
       readout holds the lane.
     - Top testbench run ``all_lanes``
   * - R12
     - The macros' 50 ps hold time exceeds a scan flop's clock-to-output at
       FF on 1,136 inputs a lane.
     - minor
     - Clock the macros about 30 ps early.
     - Hold at FF in the lane's sign-off timing; hold buffer count in the
       run record
   * - P1
     - The last symbol of a segment is decided from no later sample: with
       a = 0.5, a segment ending +3, -1 with +1.1 of noise on the last sample
       drains state +1 and bins gap 1.2 under (+3, +1), where a continuous
       decoder bins 3.0 under (+3, -1).
     - serious
     - A shared look-ahead unit runs 12 steps backwards over the next
       segment's first samples, and the drained row is chosen by the final
       metric plus that cost.
     - Model check of the end-of-segment case; lane testbench runs
   * - P2
     - With a = 0.9, four warm-up steps leave a path of alternating symbols
       with a head start of 0.8, which gives a gap of 2.6 where a continuous
       decoder gives 3.8.
     - serious
     - Twelve warm-up steps, which cover ``a`` up to about 0.9.
     - Model check at a = 0.9 against an unsegmented decoder
   * - P3
     - An AXI reset while a raw read waits on the core lets that read's
       completion answer the first read after the reset.
     - serious
     - The core cancels the outstanding read on an AXI reset, and the AXI
       side holds its ready outputs low until the core has no read left.
     - Top testbench run ``axi_reset``
   * - P4
     - The threshold bin lives only in the AXI domain, so an AXI reset or a
       write during a capture changes the count below threshold.
     - serious
     - The core copies the threshold and the dwell time at the start.
     - Top testbench runs ``axi_reset`` and ``config_write``
   * - P5
     - A lane whose valid stops in mid-segment never ends its capture, and
       only a core reset recovers it.
     - serious
     - A per-lane stop command ends the capture as incomplete and restarts
       the segment phase.
     - Top testbench run ``stop``; lane testbench run ``stop``
   * - U1
     - The keep attribute holds the four copies of ``reset_n`` and
       ``address`` apart, but ``core_active`` of the command receiver is also
       a register loaded with the synchronizer's output. Synthesis with the
       flow's script merges it into ``gen_column[3].reset_n``, so the 7,242
       flip-flops are 450 new registers less this one. The placement step
       then moves that register and the 28 cells within three levels after
       it in the synthesized netlist, among them the AXI slave's logic that
       reads ``core_active``, beside column 3's west pins, about 650 um from
       the AXI ports.
     - minor
     - Put the keep attribute on the command receiver's verdict register as
       well. Synthesis then keeps 7,243 flip-flops, and
       ``gen_column[3].reset_n`` drives only the partitions' reset.
     - Review synthesis only, not a project test
   * - U2
     - Both lanes of one column returning in one cycle, which would corrupt
       the ORed word. This holds. ``rd_req`` is one register that is one-hot
       or zero, and all eight partitions leave and enter reset on the same
       edge and have the same read latency, so their ``rd_valid`` are one-hot
       too, also after a reset of either domain. A column stage must never
       get a reset delay of its own.
     - none
     - None needed.
     - Top testbench run ``all_lanes`` (lane 0 read raw while lane 1 is read
       out), which fails when a stage passes a word without its
       ``rd_valid``. A review check found both lanes of a column valid in no
       cycle of any run.
   * - U3
     - A start accepted as the core leaves reset. A start whose handshake is
       on the last edge with ``rst_n`` low is answered ``OKAY``, and its
       ``cap_clear`` reaches the partition on the partition's first edge with
       ``rst_n`` high, with no margin. One edge earlier it is answered
       ``SLVERR``. This holds.
     - none
     - None needed. A further delay of the partitions' reset must be matched
       on ``cap_clear``, as the specification states.
     - Top testbench run ``core_reset`` (starts at release edges -6 to 5).
       With the partitions' reset delayed one more edge, it fails with 16
       wrong results on the start at edge -1.
   * - U4
     - Core reset asserted in traffic. On its first edge the top already
       masks ``lane_ready``, but the partition still sees ``rst_n`` high, so a
       partition with ``smp_valid`` and ``smp_ready`` high takes one beat
       that the port never handed over. The partition's reset discards it on
       the next edge, and histogram contents are undefined after a core
       reset, so nothing is seen at the ports.
     - none
     - None needed.
     - Review simulation only, not a project test. The partition's accept
       and the port handshake differ on that edge alone, once a lane and
       reset.
   * - U5
     - ``lane_ready`` while a partition is in reset. Because the mask stays
       on the synchronizer's output, ``lane_ready`` is never high while a
       partition's ``rst_n`` is low, and after a release it rises after the
       fourth edge with ``rst_n`` high. This holds.
     - none
     - None needed.
     - Top testbench run ``core_reset`` (the edge of ``lane_ready`` after
       each release, and ``lane_ready`` low while ``rst_n`` is low)
   * - U6
     - Core reset during a raw read, 0 to 19 cycles after its address, for 1
       to 3 cycles, then raw reads of both lanes of the column from the first
       cycle after it ends. A column's ``valid`` left from before the reset
       is high at most until the edge after the partitions' reset, when the
       readout engine is still idle. The read is answered ``SLVERR`` when
       the reset comes while it waits and ``OKAY`` when it comes later, and
       the reads after the reset return the right words. This holds.
     - none
     - None needed.
     - Top testbench run ``core_reset`` (two raw reads cut by a core reset).
       Review simulation of the sweep, with a check that every word the
       readout engine takes comes from its own request six edges earlier.
   * - U7
     - Core reset 0 to 139 cycles into a readout, with raw reads of the other
       lane of the column beside it. ``STATUS`` clears, the lane's results
       return to their reset values, the raw reads return the right words,
       and a later capture of the lane is correct. This holds.
     - none
     - None needed in the RTL. The testbench has no core reset during a
       readout and should gain one.
     - Review simulation only, not a project test
   * - U8
     - AXI reset alone during a raw read, 0 to 19 core cycles after its
       address, which covers the two longer cycles of the core's wait, then a
       raw read in the first cycle after the reset ends. Reads are cancelled
       up to 15 cycles and answered from 16, and the read after the reset
       returns its own word. This holds.
     - none
     - None needed.
     - Top testbench run ``axi_reset`` (0 to 3 cycles), and a review
       simulation of the sweep
   * - U9
     - Stop during capture, and the read timing. ``cap_stop`` and
       ``cap_idle`` are not staged, and a stop does not touch the partition's
       read pipeline. ``done`` rose 139 edges after ``cap_idle`` for every
       lane served alone, raw reads took 7 AXI cycles with the readout idle,
       and other reads 2. A result read of one lane while another lane's
       results are written returns its own entry, because the second level
       is ready one core edge before the AXI slave samples it. This holds.
     - none
     - None needed.
     - Top testbench runs ``stop`` and ``all_lanes``, with the testbench's
       checks of the edge of ``done`` and of the raw read latency
   * - U10
     - Test mode. Each partition's ``rst_n`` follows the reset pin directly,
       as the top's core reset does, and ``lane_ready`` stays low while the
       pin is low. In the synthesized netlist the partitions' reset is a
       function of ``test_mode``, the stage's register and the pin alone, so
       no path runs from the synchronizer through the bypass to the
       partitions while the flow leaves ``test_mode`` free.
     - none
     - None needed.
     - Review simulation in test mode and review synthesis, not project
       tests
   * - V1
     - Power-up with ``rst_n`` low. The synchronizer's clear acts without a
       clock, so the partitions' pin is low before the first edge whatever
       value the stage's register starts with. This holds. In simulation a
       reset pin that starts at 0 gives no falling edge, so the testbench's
       reset pins start high and fall at time 0.
     - none
     - None needed.
     - ``tests/top_power_up.sh`` and sign-off's simulation of the netlists
   * - V2
     - The two-cycle path named ``-to`` the partitions' ``rst_n`` pins. In
       flat timing those pins are hierarchical, OpenSTA warns that they are
       not valid endpoints and drops the exception, so the direct path is
       timed in one cycle there.
     - serious
     - Name the path ``-through`` the pins, which holds on hierarchical and
       on leaf pins.
     - Review STA case only. Flat timing on a top with this RTL needs it.
   * - V3
     - A rise on the direct path. The stage's register takes 0 at the edge
       that launches the rise, so the pin cannot rise before the register
       rises one edge later, and the AND cannot glitch in any order of these
       edges. This holds.
     - none
     - None needed.
     - ``core_reset`` run, ``tests/top_power_up.sh``, and a review mutant
       that drives the pin from the synchronizer alone (``reset_rise_held``
       fails, and so does the testbench's ``lane_ready`` release check)
   * - V4
     - A fall that reaches a far partition after an edge. The fall comes
       from the synchronizer's asynchronous clear and is not timed. The
       stage's register takes it on that edge, so the partition enters
       reset at most one edge late, as before the change, and is held in
       reset for at least two edges before release. Registers that take the
       late fall and registers that miss it are all reset on the next edge.
     - minor
     - The documents no longer promise that the partitions enter reset on
       the same edge as the top's core logic.
     - Reading only
   * - V5
     - Core reset alone in mid-traffic. The partitions flush on the same
       edge as the top, ``lane_ready`` is masked at once, and release is
       unchanged (``lane_ready`` rises after the fourth edge with ``rst_n``
       high). This holds.
     - none
     - None needed.
     - ``core_reset`` run from a random initial state, and a review
       simulation
   * - V6
     - First access after reset ends. The partition's first edge out of
       reset is one after the top's, so a start's ``cap_clear`` and the
       first raw read behave as in U3 and U6. This holds.
     - none
     - None needed.
     - ``core_reset`` run (starts at release edges -6 to 5, raw reads after
       reset)
   * - V7
     - A core reset pulse shorter than one clock period. The top was reset
       on 2 edges and the partitions on 3, entering on the same edge. This
       holds.
     - none
     - None needed.
     - Review simulation only. The testbench's pulses last at least four
       cycles.
   * - V8
     - Stop during capture. These paths are untouched. This holds.
     - none
     - None needed.
     - ``stop`` run
   * - V9
     - Readout during capture. Untouched. This holds.
     - none
     - None needed.
     - ``all_lanes`` run
   * - V10
     - Test mode and scan shift. With ``test_mode`` high the pin is the
       ``rst_n`` port, as before. While the flow leaves ``test_mode`` free,
       the synchronizer's second stage now reaches the pins, under the
       two-cycle path, and the port reaches them through the bypass, which
       the flow bounds to one scan period.
     - minor
     - U10's path statement is superseded.
     - ``tests/top_four_state.sh``. The scan shift test was not run on this
       RTL.
   * - V11
     - AXI reset alone. Untouched. This holds.
     - none
     - None needed.
     - ``axi_reset`` run
   * - V12
     - Placement of the four AND gates, which add far loads to the core
       reset beside the single-cycle ``lane_ready`` masks.
     - minor
     - Checked on the next top placement and clock tree.
     - The next top run only
   * - V13
     - Stale text on the partitions' reset in the specification, the
       interface and the constraints' comment.
     - minor
     - Reworded.
     - Reading
   * - W1
     - Core reset alone in mid-traffic, with a result written on the first
       edge of the reset and the readout of lane 4 in progress. On that edge
       the store still samples ``store_rst_n`` high and takes the write
       (entry 69 held ``0x040000002d`` for one cycle), while the readout
       engine, the schedulers and the partitions are reset. On the next edge
       ``store_rst_n`` is low and all 128 entries return to their reset
       values, so the write is discarded one edge later than before. After
       release every lane is idle, ``STATUS`` reads 0 and the entries stay
       at their reset values. This holds.
     - none
     - None needed in the RTL. The testbench still has no core reset during
       a readout (U7).
     - Review simulation only, not a project test. ``core_reset`` run on the
       changed RTL.
   * - W2
     - AXI result read whose first core edge after the address handshake is
       the first edge of a core reset. The entry is reset one edge later
       than before, so the read returns the count from before the reset
       (``0x2a``) where the unchanged RTL returned 0. It can also return a
       result written on that edge (W1), which belongs to a lane in readout.
       No sentence of the interface is broken, because the reset row gives
       the outcome without its edge, but the documents do not say when the
       results reach their reset values.
     - minor
     - The interface's core reset row states the edge.
     - Review simulation on the changed and the unchanged RTL, not a project
       test
   * - W3
     - First access after a core reset ends. The store's last reset edge is
       the first edge at which the rest of the core logic is out of reset.
       ``result_write`` is the register ``pattern_last``, reset with the core
       logic, so it is low on that edge, and no start can lead to a write
       before its clear (65 cycles) and readout are done. Result reads
       handshaken from the last edge with the core logic in reset on return
       the reset values, as before, because the entries hold them after that
       edge and after the store's last reset edge alike. Starts at release
       edges -6 to 5 behave as in U3. This holds.
     - none
     - None needed.
     - ``core_reset`` run on the changed RTL (starts across the release,
       results after reset). Review simulation of result reads whose first
       core edge is the store's last reset edge and later.
   * - W4
     - Stop during capture. ``cap_stop``, the schedulers and the readout's
       writes outside a reset are untouched. This holds.
     - none
     - None needed.
     - ``stop`` run on the changed RTL
   * - W5
     - Readout during capture. The store's write and read paths outside a
       reset are untouched. This holds.
     - none
     - None needed.
     - ``all_lanes`` run on the changed RTL
   * - W6
     - Power-up with random register contents, and core reset pulses shorter
       than one cycle and of 1, 2, 3 and 5 cycles. The synchronizer holds the
       core logic in reset for at least its two release edges, so
       ``store_rst_n`` is low after both of them and the store is reset on at
       least two edges, the last one after the core logic's, whatever value
       ``store_rst_n`` starts with. A random ``pattern_last`` may write one
       entry on the first edge at power-up, which the next edge resets. In
       every case all 128 entries were at their reset values after release,
       with none unknown. This holds.
     - none
     - None needed. The sub-cycle pulse in traffic made the testbench report
       ``lane_ready`` falling under a full stream on both the changed and the
       unchanged RTL, because its ready check sees ``rst_n`` only at sample
       points. The design is not at fault.
     - ``tests/top_power_up.sh`` (8 of 8 seeds) and
       ``tests/top_four_state.sh`` (9 of 9) on the changed RTL. Review
       simulation of the pulses at power-up and in mid-readout, not a
       project test.
   * - W7
     - Test mode and scan shift. The new register has no test-mode bypass,
       so in test mode the store's reset follows the pin one edge late, while
       the rest of the core logic and the partitions take the pin directly.
       Nothing is worse. In shift the entries take scan data and their clock
       gates pass the clock, so the shifted value of ``store_rst_n`` does not
       matter. In capture the store's reset is a scan-controlled flop whose
       D is the pin, which ATPG can set and observe. A pin pulse over one
       edge reset the core logic on that edge and the store on the next,
       with no assertion. The specification's test section no longer holds
       as written.
     - minor
     - The specification's test section reworded.
     - Review simulation in test mode only. The scan shift test was not run
       on this RTL (it needs the top's netlists).
   * - W8
     - The assertion ``store_reset_write``. ``core_rst_n`` high with
       ``store_rst_n`` low occurs only on the first edge after the core
       logic's last reset edge, in functional and in test mode, and
       ``pattern_last`` was reset on the edge before, so the assertion cannot
       fail in a legal sequence. At power-up ``core_rst_n`` is low from time
       0, so unknown values of the other two terms still pass. It catches
       exactly the write that the store's late release would lose. A review
       mutant that resets ``pattern_last`` to 1 fails it at the first release
       (13 ns). It does not see the write taken on the store's late first
       reset edge (W1), which the next edge discards. Synthesis reads the RTL
       with ``--ignore-assertions``, so it is checked in RTL simulation only.
       This holds.
     - none
     - None needed.
     - Every project bench run on the changed RTL, ``tests/top_power_up.sh``,
       and the review mutant, not a project test
   * - W9
     - Placement and timing of ``store_rst_n``. Synthesis keeps it apart from
       the column stages' ``reset_n`` and ``core_active`` (one coarse
       flip-flop more, 471 against 470). No placement script places it, so
       its place beside the store rests on the placer, and the synchronizer
       is moved to the middle channel only after placement. It now launches
       the broadcast on the core tree beside entries that sit on deeper
       gated branches, so hold at FF into the entries and their clock gate
       enables has less wire than before. The 12.1 ps are not shown to be
       recovered.
     - minor
     - The place stage puts the register at the centroid of the store's
       entries (``place_store_reset`` in the top's interface placement
       script). Setup into bit 18 and hold into the entries are judged on
       the next top run.
     - V12 (make signoff MS6): the register stood at the centroid of the
       entries, the ECO stage's third round clocked it 58.5 ps earlier, and
       setup and hold met (+6.2 ps and +6.0 ps in S-top9). Review synthesis
       of the top's RTL with the partitions as black boxes.
   * - W10
     - Stale text. The specification's test section says each reset pin
       drives its resets directly, and the column stages section compares
       the partitions only with the top's core logic as a whole. The
       interface does not give the edge of the results' reset (W2). The
       draft of the specification's readout and RTL freeze sections had one
       wording slip and an endpoint count that mixed two reports.
     - minor
     - Reworded in the specification and the interface.
     - Reading
