Histogram rebank
================

Each Viterbi engine counts its events in 256 counters of 32 bits, two to a
64-bit word. The architecture held them in one 1R1W ``fakeregfile_128x64``
macro per engine, and the memory release withdrew that macro. Each engine now
keeps its counters in two ``fakeregfile_64x64`` banks, which gives eight
macros a lane and 64 in the block. The update latency stays within the 6
cycles of the specification from the survivor exit to the counter write.

What changed
------------

Bit 7 of the counter index selects the bank, bits 6 to 1 the word and bit 0
the half, as given in the specification, section Histogram. An update writes
only its half of the word through the bit mask of the macro. Neighbouring
bins share a word, and an update often reads a word that an older update has
not written yet. Each update therefore carries the whole word it writes. The
increment stage compares its 7-bit bank and word address with the younger
writes and takes the youngest match in place of the read data. A read that
meets a write of its word on the same edge is not issued, because the macro
model returns unknown data for it. The clear writes all 64 words of both
banks in parallel.

Update pipeline
---------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``e``
     - event at the output of the exchange and drain select
   * - ``e + 1``
     - bin, bank and word registered, macro read issued
   * - ``e + 2``
     - read data registered after the bank select
   * - ``e + 3``
     - youngest word selected, saturating increment of one half
   * - ``e + 4``
     - masked write of the whole word

.. list-table::
   :header-rows: 1

   * - Evidence
     - Latency (cycles)
     - Run
   * - assertion in the update pipeline, on all events of all RTL
       simulations
     - at most 6
     - all bench runs
   * - ``tests/lane_latency.sh``, each of 12,800 exits at full rate matched
       to its write
     - 4
     - this pass, commit 593b72e
   * - workload run of the lane testbench, ``FIGURE update_latency_max``,
       measured at the ports on the last event of the capture, so that it
       also runs on the netlists
     - 4
     - partition sign-off in make signoff MS3 (signoff 1.6d), with its bench
       check on the RTL and its gatesim check on the synthesized and final
       netlists

Cost
----

No layout with the withdrawn macro was built. The cost is therefore given
for the rebanked design as it stands. Timing and power figures rest on the
typical-only view of the macro, derated by 10%, and are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Cells
     - 1,590 cells an engine for the update pipeline, including 2 macros,
       312 flip-flops and a clock gate, or 6,360 of the 47,148 in the lane
     - lane synthesis script on ``mlse_histogram`` alone in this pass, and
       the first synthesis of the lane (commit 9550848)
   * - Macro area
     - 1,873 um2 a lane (8 x 8.36 x 28.0 um) against 1,124 um2 for four
       withdrawn macros (8.36 x 33.6 um), a difference of 4.1% of the
       18,317 um2 partition
     - kit LEF of both macros
   * - Read path into the update pipeline
     - clock to output 239.8 ps, then 182.6 ps through the bank select to
       the read-data register, with a slack of +687.2 ps at SS (estimate)
     - final layout of the partition in make signoff MS3 (commit 51a786b),
       with its functional constraints and extraction
   * - Read path into the readout adder
     - slack +277.3 ps at SS (estimate)
     - as above
   * - Macro inputs
     - setup slack +558.8 ps at SS, hold +21.0 ps at FF (estimate)
     - as above
   * - Power
     - 24 mW a lane at 3 mW a macro, and 80.7 mW a lane on the workload in
       sign-off, of which 59.6 mW is in the macros (estimates)
     - the requirements, and the partition sign-off in MS3

The macros are clocked early so that their 50 ps hold time is met without
delay cells on their 1,136 inputs a lane, which the read path has room for.

No netlist names the withdrawn macro
------------------------------------

The setup step copies the kit without ``fakeregfile_128x64`` and stops if any
file of the copy still names it. No stage can therefore link it.
``scripts/check_withdrawn.sh`` then searches netlists, databases and layouts
for the name, and fails on any file that it is given and cannot find. CI
runs it on the RTL, the synthesized and placed netlists and database of the
lane, and the synthesized netlist of the top (``make check-withdrawn-ci``).
``make signoff`` adds the final netlist and database of the lane, the placed
and final databases and final netlist of the top, and the hand-off netlists
and GDS of both levels (``make check-withdrawn-all``). In this pass the check
rejected ``tests/cases/withdrawn_bad`` and a copy of the final netlist of S5
in which one macro was renamed to the withdrawn one. It found no reference
in the 39 files of S5, V1 and their hand-off folder.
